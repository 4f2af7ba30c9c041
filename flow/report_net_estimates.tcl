# ==============================================================================
# report_net_estimates.tcl : the estimates' wire length by direction and layer
# ==============================================================================
# Run through the flow's environment (make run) with NET_EST_STAGE set, after
# make net-rc has written FLOW_REPORTS/net_length.csv. For the nets of that
# file, the estimate's wire length (um) is read as its capacitance with 1
# fF/um on one direction or one layer and none elsewhere:
#   final  placement estimate on 6_final.odb, horizontal and vertical Steiner
#          length, and the pin capacitance of each net (fF) at the slow
#          corner, to FLOW_REPORTS/net_est_place.csv
#   grt    global-route estimate on 5_1_grt.odb, length on each routing layer
#          of the guides, to FLOW_REPORTS/net_est_grt.csv
# scripts/net_rc_bounds.py fits tables to these lengths.

source $::env(SCRIPTS_DIR)/load.tcl
set stage   $::env(NET_EST_STAGE)
set reports $::env(FLOW_REPORTS)
set nothing 1e-10

source [file dirname [info script]]/net_cap_common.tcl
set names [dict keys [read_net_lengths $reports report_net_estimates]]
set scene [sta::find_scene slow]

# measure COLUMN: one column of lengths, kept in the array lengths
proc measure {column estimate} {
  estimate_parasitics $estimate
  foreach name $::names {
    set ::lengths($name,$column) [wire_cap $name]
  }
}

switch $stage {
  final {
    load_design 6_final.odb 6_final.sdc
    set columns {horizontal vertical}
    foreach column $columns {
      set h [expr {$column eq "horizontal" ? 1 : $nothing}]
      set v [expr {$column eq "vertical"   ? 1 : $nothing}]
      set_wire_rc -signal -h_resistance 0 -v_resistance 0 -h_capacitance $h -v_capacitance $v
      set_wire_rc -clock  -h_resistance 0 -v_resistance 0 -h_capacitance $h -v_capacitance $v
      measure $column -placement
    }
    foreach name $names {
      set net [get_nets -quiet $name]
      set lengths($name,pin) [expr {$net eq "" ? "" :
        [format %.3f [sta::capacitance_sta_ui [$net pin_capacitance $scene max]]]}]
    }
    set file $reports/net_est_place.csv
  }
  grt {
    load_design 5_1_grt.odb 5_1_grt.sdc
    set columns {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING"} {
        lappend columns [$layer getName]
      }
    }
    foreach column $columns {
      foreach layer $columns {
        set_layer_rc -layer $layer -resistance 0 \
          -capacitance [expr {$layer eq $column ? 1 : $nothing}]
      }
      measure $column -global_routing
    }
    set file $reports/net_est_grt.csv
  }
  default {
    error "report_net_estimates: NET_EST_STAGE is final or grt, not '$stage'"
  }
}

set out [open $file w]
set header [lmap column $columns {set _ ${column}_um}]
if {$stage eq "final"} {
  lappend columns pin
  lappend header pin_ff
}
puts $out [join [concat net $header] ,]
foreach name $names {
  puts $out [join [concat [list $name] [lmap column $columns {set lengths($name,$column)}]] ,]
}
close $out
puts "net_estimates $stage: [llength $names] nets, columns $columns"
