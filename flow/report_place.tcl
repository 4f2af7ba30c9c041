# ==============================================================================
# report_place.tcl : timing, area and picture of the placed design
# ==============================================================================
# Run through the flow's environment (make run). Func mode, slow corner.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(FLOW_REPORTS)
file mkdir $reports

# ---- timing
report_checks -path_delay max -group_path_count 40 -format end > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format summary > $reports/place_summary_paths.txt

puts "func mode, slow corner, after placement"
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 1 -format summary

# ---- worst path into each unit
set units {u_ring_stop u_request_dispatch u_response_queue u_pool_manager u_ingress_fifo
           u_flow_classifier u_enqueue_engine u_portal_queues u_config_regs}
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set unit [lindex [split $endpoint /] 0]
  if {$unit ni $units} { set unit top }
  set slack [get_property $path_end slack]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack [get_full_name [get_property $path_end startpoint]] $endpoint]
  }
}
puts "worst path by endpoint unit (ps)"
foreach unit [concat $units top] {
  if {[dict exists $worst $unit]} {
    lassign [dict get $worst $unit] slack from to
    puts [format "%-20s %8.1f  %s -> %s" $unit $slack $from $to]
  }
}

# ---- area
report_design_area
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit ni $units} { set unit top }
  dict incr counts $unit
}
foreach unit [concat $units top] {
  if {[dict exists $counts $unit]} { puts [format "%-20s %8d cells" $unit [dict get $counts $unit]] }
}

