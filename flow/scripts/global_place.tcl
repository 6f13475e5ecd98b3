source [file join [file dirname [info script]] common.tcl]

load_checkpoint 2_7_spares.odb

# The functional constraints hold scan_en, whose tree is built only at
# stitching, once the loads are placed.
read_constraints $::env(FUNC_SDC)
set_dont_use $::env(GPL_DONT_USE)

set args [list -density $::env(GPL_DENSITY) -pad_left $::env(GPL_PAD) -pad_right $::env(GPL_PAD)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend args -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend args -routability_driven
}
global_placement {*}$args

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_checkpoint 3_1_global_place.odb
