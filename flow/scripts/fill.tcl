source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners 5_2_route.odb

# FILLER CELLS
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose

write_checkpoint 6_1_fill.odb
write_def $flow_dir/6_1_fill.def

# TIMING ON EXTRACTED PARASITICS
# Extraction drops the router's patches, so it follows the writes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/6_1_fill.spef
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/6_1_fill.spef
}
read_tree_constraints
report_corners fill
report_clock_latency -clocks {clk reg_clk tck} > $flow_dir/reports/fill_latency.txt
report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/reports/fill_endpoints.txt
report_checks -path_delay min -group_path_count 5 -format end >> $flow_dir/reports/fill_endpoints.txt

# AREA
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set areas [dict create cell 0.0 tap 0.0 decap 0.0 fill 0.0 macro 0.0]
set cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set areas macro [expr {[dict get $areas macro] + $area}]
  } elseif {[string match DECAP* [$master getName]]} {
    dict set areas decap [expr {[dict get $areas decap] + $area}]
  } elseif {[$master isFiller]} {
    dict set areas fill [expr {[dict get $areas fill] + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict set areas tap [expr {[dict get $areas tap] + $area}]
  } else {
    dict set areas cell [expr {[dict get $areas cell] + $area}]
    incr cells
  }
}
set fh [open $flow_dir/reports/final_summary.txt w]
puts $fh [format "cells %d" $cells]
dict for {kind area} $areas {
  puts $fh [format "%s_area_um2 %.1f" $kind $area]
}
puts $fh [format "core_area_um2 %.1f" $core_area]
puts $fh [format "utilization_pct %.1f" [expr {100.0 * ([dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]) / $core_area}]]
close $fh

save_layout_image $flow_dir/images/final_layout.png
