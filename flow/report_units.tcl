# ==============================================================================
# report_units.tcl : cell count, flops and area per top-level unit
# ==============================================================================

read_db $::env(RESULTS_DIR)/1_synth.odb

set units {u_ring_stop u_request_dispatch u_response_queue u_pool_manager u_ingress_fifo
           u_flow_classifier u_enqueue_engine u_portal_queues u_config_regs}

foreach unit [concat $units top] {
  dict set cells $unit 0
  dict set flops $unit 0
  dict set buffers $unit 0
  dict set area  $unit 0.0
}
set macros 0
set macro_area 0.0

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit ni $units} { set unit top }
  dict incr cells $unit
  dict set area $unit [expr {[dict get $area $unit] + $size}]
  if {[regexp {^(DFF|SDF)} [$master getName]]} { dict incr flops $unit }
  if {[regexp {^BUF} [$master getName]]} { dict incr buffers $unit }
}

puts [format "%-20s %8s %8s %8s %12s" unit cells buffers flops area_um2]
set total_cells 0
set total_buffers 0
set total_flops 0
set total_area 0.0
foreach unit [concat $units top] {
  puts [format "%-20s %8d %8d %8d %12.1f" $unit [dict get $cells $unit] [dict get $buffers $unit] \
          [dict get $flops $unit] [dict get $area $unit]]
  incr total_cells [dict get $cells $unit]
  incr total_buffers [dict get $buffers $unit]
  incr total_flops [dict get $flops $unit]
  set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts [format "%-20s %8d %8d %8d %12.1f" total $total_cells $total_buffers $total_flops $total_area]
puts [format "%-20s %8d %8s %8s %12.1f" macros $macros "" "" $macro_area]
