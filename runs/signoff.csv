name,figure,value
bpm_tile,bench_acquire_latency_cycles,6
bpm_tile,bench_burst_acquires_per_cycle,1
bpm_tile,bench_burst_releases_per_cycle,1
bpm_tile,bench_mix_acquires_per_cycle,0.907
bpm_tile,bench_mix_predicted_acquires_per_cycle,0.926
bpm_tile,bench_mix_predicted_releases_per_cycle,0.925
bpm_tile,bench_mix_releases_per_cycle,0.925
bpm_tile,cell_area_um2,12834
bpm_tile,core_area_um2,36334.7
bpm_tile,die_area_um2,37170
bpm_tile,excepted_endpoints,108
bpm_tile,exceptions,14
bpm_tile,hold_slack_ns,0.00376
bpm_tile,max_delays_ns,1.16
bpm_tile,period_ns,1.16257
bpm_tile,power_mw,70.853
bpm_tile,setup_slack_ns,0.022625
bpm_tile,synth_cells,76682
bpm_tile,timed_endpoints,64328
bpm_tile,wire_length_um,796505
