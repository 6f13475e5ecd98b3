source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners 4_cts.odb
set_tree_wire_rc
set_dont_use $::env(GPL_DONT_USE)

# LAYERS
# Signals and clocks end on M7, and M8 and M9 carry the supplies only.
set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTING
set reports $flow_dir/reports
pin_access
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose

# PICTURES
save_layout_image $flow_dir/images/grt_layout.png
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} $flow_dir/images/grt_congestion.png

# ANTENNAS
# The kit has no antenna rules, so the check must find nothing and the repair must add no cell.
set cells [llength [[block] getInsts]]
check_antennas -report_file $reports/grt_antennas.txt
if {[llength [[block] getInsts]] != $cells} {
  error "antenna repair changed the design"
}

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
read_tree_constraints
report_corners grt_routed

# REPAIR AT GLOBAL ROUTE
# Slew and capacitance are repaired on the global routes' parasitics, which are close to the
# routed ones, and timing where it misses.
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
estimate_parasitics -global_routing
# A listing left by an earlier build would pass for this one's when the repair is skipped.
file delete $reports/grt_hold_before.txt
if {[corner_slack ss max] < 0 || [corner_slack ff min] < $::env(GRT_HOLD_MARGIN) || [corner_slack ss min] < $::env(GRT_HOLD_MARGIN)} {
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS)
  report_hold_before grt $::env(GRT_HOLD_MARGIN)
  repair_hold_paths $::env(GRT_HOLD_MARGIN)
}
detailed_placement
check_placement -verbose
connect_supplies
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt -allow_congestion
estimate_parasitics -global_routing
read_tree_constraints
report_corners grt_repaired

# SECOND SETUP PASS
# The repaired nets, routed again, can read worse than the repair's own estimate (trial: +10.0 ps
# in the repair, -23.0 ps once rerouted, on lane 1's rANS stage). A second setup repair works on
# the rerouted block.
if {[corner_slack ss max] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS)
  detailed_placement
  check_placement -verbose
  connect_supplies
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_setup.rpt -allow_congestion
  estimate_parasitics -global_routing
  read_tree_constraints
}

write_checkpoint 5_1_grt.odb
estimate_parasitics -global_routing -spef_file $flow_dir/5_1_grt_estimate.spef

# REPORTS
report_corners grt
report_checks -path_delay max -group_path_count 5 -format end > $reports/grt_endpoints.txt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/grt_endpoints.txt
