# ==============================================================================
# pdn.tcl : power grid for bpm_tile
# ==============================================================================
# Rails on M1 and M2, straps on M5 to M7, and M8 and M9 straps that are the
# block's supply pins. M8 and M9 carry no signal.

# ---- supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.200 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.000 -pitch 21.60 -offset 5.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.000 -pitch 21.60 -offset 5.000

# The stock via arrays above M6 break the cut spacing of the rule deck
# (V6.S at 45 nm and the M8 to M9 stack), so their cut pitch is set here.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---- macro grid
# Each macro gets its own M5 straps over its M4 supply pins, joined to the
# M6 straps of the core grid.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}

define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.000
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
