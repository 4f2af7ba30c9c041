# ==============================================================================
# vt_share.tcl : standard cells by threshold voltage, SLVT share limit
# ==============================================================================
# Run as: openroad -no_init -exit vt_share.tcl, with VT_DATABASE set to a
# database (default: the flow's newest stage database) and VT_CASE to a Tcl
# file applied before counting (a test input). The database is copied to
# build/owncheck/vt_share first. Taps, fill and decap cells do not count.
# Prints the counts, the SLVT share and a final PASS or FAIL line, and exits
# non-zero on failure.

set root         [file normalize [file join [file dirname [info script]] ..]]
set flow_results [file join $root build/flow/results/asap7/bpm_tile/base]
set stages       {3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb}
set out          [file join $root build/owncheck/vt_share]
set slvt_limit   35.0

proc finish {passed message} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $message"
  exit [expr {$passed ? 0 : 1}]
}

# ---- database
if {[info exists ::env(VT_DATABASE)] && $::env(VT_DATABASE) ne ""} {
  set database [file normalize $::env(VT_DATABASE)]
} else {
  set database ""
  foreach stage $stages {
    set candidate [file join $flow_results $stage]
    if {[file exists $candidate] &&
        ($database eq "" || [file mtime $candidate] > [file mtime $database])} {
      set database $candidate
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  finish 0 "vt share: no database found"
}
file mkdir $out
set copy [file join $out [file tail $database]]
if {$copy ne $database} {
  file copy -force $database $copy
}
read_db $copy
puts "     database $database"

if {[info exists ::env(VT_CASE)] && $::env(VT_CASE) ne ""} {
  source $::env(VT_CASE)
  puts "     case $::env(VT_CASE) applied"
}

# ---- counts
array set count {SL 0 L 0 R 0}
set unplaced 0
set unknown  {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    lappend unknown $name
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr count($vt)
}

set total [expr {$count(SL) + $count(L) + $count(R)}]
foreach {vt label} {SL SLVT L LVT R RVT} {
  set share [expr {$total > 0 ? 100.0 * $count($vt) / $total : 0.0}]
  puts [format "     %-5s %7d  %5.1f%%" $label $count($vt) $share]
}
puts [format "     %-5s %7d" all $total]

# ---- verdict
if {[llength $unknown] > 0} {
  finish 0 "vt share: [llength $unknown] instances of masters without a threshold voltage, such as [lindex $unknown 0]"
}
if {$unplaced > 0} {
  finish 0 "vt share: $unplaced standard cells not placed"
}
if {$total == 0} {
  finish 0 "vt share: no standard cells"
}
set slvt_share [expr {100.0 * $count(SL) / $total}]
finish [expr {$slvt_share <= $slvt_limit}] \
  [format "vt share: SLVT %.1f%% of %d standard cells (limit %.0f%%)" $slvt_share $total $slvt_limit]
