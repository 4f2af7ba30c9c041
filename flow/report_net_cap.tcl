# ==============================================================================
# report_net_cap.tcl : estimated against extracted net capacitance
# ==============================================================================
# Run through the flow's environment (make run) with NET_CAP_STAGE set, after
# scripts/net_length.py has written FLOW_REPORTS/net_length.csv from the
# final database. Wire capacitance at the slow corner, for the nets of that
# file (fF):
#   grt    global-route estimate on 5_1_grt.odb, whose guides are kept in
#          the database, to FLOW_REPORTS/net_cap_grt.csv
#   final  Steiner length, placement estimate and extraction (6_final.spef)
#          on 6_final.odb, joined with the first file to FLOW_REPORTS/net_cap.csv
# The RC is the flow's own, LAYER_PARASITICS_FILE.

source $::env(SCRIPTS_DIR)/load.tcl
set stage   $::env(NET_CAP_STAGE)
set reports $::env(FLOW_REPORTS)

# ---- nets of 10 um and more (scripts/net_length.py)
source [file dirname [info script]]/net_cap_common.tcl
set lengths [read_net_lengths $reports report_net_cap]

switch $stage {
  grt {
    load_design 5_1_grt.odb 5_1_grt.sdc
    estimate_parasitics -global_routing
    set out [open $reports/net_cap_grt.csv w]
    puts $out "net,grt_ff"
    dict for {name entry} $lengths {
      puts $out "$name,[wire_cap $name]"
    }
    close $out
  }
  final {
    load_design 6_final.odb 6_final.sdc

    # Steiner length, as a placement estimate at 1 fF/um
    set_wire_rc -signal -resistance 0 -capacitance 1
    set_wire_rc -clock  -resistance 0 -capacitance 1
    estimate_parasitics -placement
    set steiner [dict create]
    dict for {name entry} $lengths {
      dict set steiner $name [wire_cap $name]
    }

    # ---- placement estimate with the flow's RC
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    set placement [dict create]
    dict for {name entry} $lengths {
      dict set placement $name [wire_cap $name]
    }

    # ---- global-route estimate from the first run
    set grt [dict create]
    set in [open $reports/net_cap_grt.csv]
    gets $in
    while {[gets $in line] >= 0} {
      lassign [split $line ,] name value
      dict set grt $name $value
    }
    close $in

    # ---- extracted
    read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
    set out [open $reports/net_cap.csv w]
    puts $out "net,type,length_um,steiner_um,placement_ff,grt_ff,extracted_ff"
    dict for {name entry} $lengths {
      lassign $entry type length
      set grt_ff [expr {[dict exists $grt $name] ? [dict get $grt $name] : ""}]
      puts $out [join [list $name $type $length [dict get $steiner $name] \
        [dict get $placement $name] $grt_ff [wire_cap $name]] ,]
    }
    close $out
  }
  default {
    error "report_net_cap: NET_CAP_STAGE is grt or final, not '$stage'"
  }
}
puts "net_cap $stage: [dict size $lengths] nets of 10 um and more"
