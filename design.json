{
  "top": "bpm_tile",
  "files": [
    "rtl/bpm_pkg.sv",
    "rtl/lib/bpm_clock_gate.sv",
    "rtl/lib/bpm_sync.sv",
    "rtl/lib/bpm_reset_sync.sv",
    "rtl/lib/bpm_sram_256x64.sv",
    "rtl/lib/bpm_sram_256x128.sv",
    "rtl/lib/bpm_sram_256x32.sv",
    "rtl/lib/bpm_regfile_64x64.sv",
    "rtl/register_fifo.sv",
    "rtl/ring_direction.sv",
    "rtl/ring_stop.sv",
    "rtl/request_dispatch.sv",
    "rtl/response_queue.sv",
    "rtl/pool_cache.sv",
    "rtl/pool_bank_scheduler.sv",
    "rtl/pool_manager.sv",
    "rtl/ingress_fifo.sv",
    "rtl/flow_classifier.sv",
    "rtl/enqueue_engine.sv",
    "rtl/portal_queues.sv",
    "rtl/config_regs.sv",
    "rtl/bpm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.162574,
      "target_ns": 1.162574
    },
    {
      "port": "ingress_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ingress_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bpm_tile_tb",
    "files": [
      "tb/bpm_model.sv",
      "tb/bpm_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mix +seed=2 +stops=8 +stop_id=5",
      "+test=saturate +seed=3 +stops=9 +stop_id=0",
      "+test=reset_credit +seed=4",
      "+test=ingress_reset +seed=5 +stops=6 +stop_id=2",
      "+test=core_reset +seed=6 +stops=10 +stop_id=9",
      "+test=misaddressed +seed=7 +stops=6 +stop_id=2",
      "+test=memories +seed=8 +stops=4 +stop_id=1",
      "+test=fairness +seed=9",
      "+test=config +seed=10 +stops=12 +stop_id=7",
      "+test=pool_limits +seed=11 +stops=5 +stop_id=0",
      "+test=front_end +seed=12 +stops=8 +stop_id=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bpm_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_acquires_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}