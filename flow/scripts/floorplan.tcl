source [file join [file dirname [info script]] common.tcl]

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_libraries
read_verilog $flow_dir/synth.v
link_design $::env(SYNTH_TOP)

# CORE SIZE
# The standard cell area is the synthesis report's, the macro area the LEF's.
set fh [open $flow_dir/reports/synth_stat_cells.txt]
set report [read $fh]
close $fh
if {![regexp {Chip area for [a-z ]*'\\?[^']*':\s+([0-9.]+)} $report -> cell_area]} {
  error "no cell area in the synthesis report"
}
set macro_area 0.0
foreach inst [macros] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The outline is fixed since the RTL freeze, so a new synthesis changes the utilization and
# not the die. Width and height are whole steps of 0.054 and 2.16 um, the latter common to
# the rows (0.27) and the M4 tracks (0.048), so that memories flush with the north and
# south edges keep their pins on track.
set core_width $::env(FLOORPLAN_CORE_WIDTH)
set core_height $::env(FLOORPLAN_CORE_HEIGHT)
foreach {size grid} [list $core_width $::env(FLOORPLAN_WIDTH_GRID) $core_height $::env(FLOORPLAN_HEIGHT_GRID)] {
  set steps [expr {$size / $grid}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "core size $size um is not a whole number of $grid um steps"
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set margin $::env(FLOORPLAN_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(SITE)
source $::env(TRACKS_TCL)

# ROUTING LAYERS
set_routing_layers -signal $::env(FLOORPLAN_SIGNAL_LAYERS) -clock $::env(FLOORPLAN_CLOCK_LAYERS)

# TIE CELLS
set tielo [lindex $::env(SYNTH_TIELO) 0]
set tiehi [lindex $::env(SYNTH_TIEHI) 0]
repair_tie_fanout -separation $::env(FLOORPLAN_TIE_SEPARATION) [get_lib_pins */$tielo/[lindex $::env(SYNTH_TIELO) 1]]
repair_tie_fanout -separation $::env(FLOORPLAN_TIE_SEPARATION) [get_lib_pins */$tiehi/[lindex $::env(SYNTH_TIEHI) 1]]

# REPORT
set fh [open $flow_dir/reports/floorplan.txt w]
puts $fh [format "cell_area_um2 %.2f" $cell_area]
puts $fh [format "macro_area_um2 %.2f" $macro_area]
puts $fh [format "core_width_um %.3f" $core_width]
puts $fh [format "core_height_um %.3f" $core_height]
puts $fh [format "die_width_um %.3f" $die_width]
puts $fh [format "die_height_um %.3f" $die_height]
puts $fh [format "utilization %.4f" $utilization]
close $fh
puts [format "Core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100 * $utilization}]]

write_checkpoint 2_1_floorplan.odb
