source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

if {![llength $::env(VIEWS_SDC)]} {
  error "no SDC file for this mode in signoff/latdec.toml"
}

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

load_corners final.odb $corner

# EXTRACTION
# The kit's rules hold a single model, so every corner extracts with it and the three SPEF files
# carry the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/latdec_$corner.spef
read_spef $views/latdec_$corner.spef

# TIMING MODEL
# The SDC's port drivers are dropped before it is read. write_timing_model would count the clock
# port's driver into every arc and hide hold at the top, which adds its own drivers.
rename set_driving_cell ""
proc set_driving_cell {args} {}

set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

write_timing_model -library_name latdec_$corner -cell_name latdec $views/latdec_$corner.lib
