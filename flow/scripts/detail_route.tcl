source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] decap.tcl]

load_checkpoint 5_1_grt.odb
set reports $flow_dir/reports

# DECAP
# Placed ahead of the router, so that it routes around the decap's first-metal shapes.
place_decap $reports/decap.txt
check_placement -verbose

# ROUTING
set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_CLOCK_LAYERS)
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/route_drc.rpt -verbose 1

# ANTENNAS
check_antennas -report_file $reports/route_antennas.txt

write_checkpoint 5_2_route.odb

# DRC COUNT
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set fh [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
}
set fh [open $reports/route_drc_count.txt w]
puts $fh "route drc_violations $violations"
close $fh
puts "Router violations: $violations"
