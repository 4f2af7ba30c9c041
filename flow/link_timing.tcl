# ==============================================================================
# link_timing.tcl : the worst path of each ring link into each tile
# ==============================================================================
# Sourced by flat_timing.tcl and model_timing.tcl. The ring inputs of every
# tile are driven by the other tile, so each group of input pins gives the
# worst setup and hold path of its link, found by find_timing_paths with
# OPTION (-through for a netlist, -to for a model, whose input pins end the
# path) on the group's pins. One "link" line a tile, group and check.

proc link_timing {out tiles option} {
  set groups {
    cw_in          {cw_in_valid cw_in_flit[*]}
    cw_out_credit  {cw_out_credit[*]}
    ccw_in         {ccw_in_valid ccw_in_flit[*]}
    ccw_out_credit {ccw_out_credit[*]}
  }
  foreach tile $tiles {
    foreach {group names} $groups {
      set pins [get_pins [lmap name $names {string cat $tile / $name}]]
      foreach {check delay} {setup max hold min} {
        set path_end [lindex [find_timing_paths -path_delay $delay $option $pins -group_path_count 1] 0]
        if {$path_end eq ""} {
          error "link_timing: no $check path into $tile through $group"
        }
        puts $out [format "link %s %s %s %.2f %s %s" $tile $group $check [get_property $path_end slack] \
                     [get_full_name [get_property $path_end startpoint]] \
                     [get_full_name [get_property $path_end endpoint]]]
      }
    }
  }
}
