# ==============================================================================
# synth_keep.tcl : keep each top-level unit as a module of its own
# ==============================================================================
# The SystemVerilog front end names a module after its instance path
# (ring_stop$bpm_tile.u_ring_stop), so the units are marked here by that name.

foreach unit {ring_stop request_dispatch response_queue pool_manager ingress_fifo
              flow_classifier enqueue_engine portal_queues config_regs} {
  setattr -mod -set keep_hierarchy 1 "$unit\$$::env(DESIGN_NAME).u_$unit"
}
