source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

if {![llength $::env(VIEWS_SDC)]} {
  error "no SDC file for this mode in signoff/latdec.toml"
}

set corners $::env(VIEWS_CORNERS)
set views $::env(VIEWS_DIR)

load_corners final.odb $corners
foreach corner $corners {
  read_spef -corner $corner $views/latdec_$corner.spef
}

# MODE CONSTRAINTS
# The port budgets count from the mean clock arrival of the built tree. Read with every corner and
# its parasitics loaded, the SDC picks the reference register that is nearest the mean at all of
# them, and write_sdc keeps that register in place of the procedure that found it.
set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $views/latdec_$::env(VIEWS_MODE).sdc
