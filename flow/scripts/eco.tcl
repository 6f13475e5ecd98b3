source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Each round is a session of its own, on the block that the round before it wrote. The
# trial r18 ran its rounds in one session and crashed (signal 11) in the second round's
# repair, twice, at different steps.
set round $::env(ECO_ROUND)
load_corners [expr {$round == 1 ? "6_1_fill.odb" : "6_2_eco.odb"}]
set_tree_wire_rc
set_dont_use $::env(GPL_DONT_USE)
set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_CLOCK_LAYERS)
set reports $flow_dir/reports
define_process_corner -ext_model_index 0 X

# The block is timed on its extracted wires, with the SDC read after them.
proc time_routed_block {spef stage} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  read_tree_constraints
  report_corners $stage
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

# A round is the last one when setup and hold reach their targets and no pin is over the slew
# limit at SS. r16's single round met timing but left three pins at 0.330 ns against 0.32.
proc converged {} {
  set_max_transition $::env(ECO_SLEW_LIMIT_PS) [current_design]
  set slow [sta::max_slew_violation_count]
  puts "ECO slew pins over $::env(ECO_SLEW_LIMIT_PS) ps: $slow"
  return [expr {$slow == 0 && [corner_slack ss max] >= $::env(ECO_SETUP_TARGET) &&
    min([corner_slack ss min], [corner_slack ff min]) >= $::env(ECO_HOLD_TARGET)}]
}

if {$round == 1} {
  time_routed_block $flow_dir/6_2_eco_before.spef eco_before
} else {
  time_routed_block $flow_dir/6_2_eco_before_$round.spef eco_before_$round
}
set slew_limit [expr {$::env(ECO_SLEW_LIMIT_PS) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]

# ROUND
# A round repairs on extracted wires that include the cells of the rounds before it: insert,
# legalize, route, extract, time. The flow runs rounds until one reaches the targets.
set far_buffers 0
if 1 {
  # Only the fill goes. The decap stays fixed where the route stage placed it, and
  # legalization steps around it. remove_fillers would take the decap too, and a trial that
  # placed it again in every round crashed in its second round.
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
    }
  }
  set before [cell_state]
  global_route -start_incremental

  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

  # FAR-PIN SLEW
  # repair_design judges wires by its own estimate, so a net whose routed wire degrades the slew
  # only at its far loads escapes it (r09: 16 pins of one net at 0.340 ns against 0.32 at SS).
  # Pins over the limit less the slew margin on the extracted block are driven from a buffer
  # halfway between their driver and their centroid, which halves the wire on either side.
  set_max_transition $slew_limit [current_design]
  set report_file $reports/eco_far_slew_$round.txt
  report_check_types -max_slew -violators -corner ss > $report_file
  set fh [open $report_file]
  set far_loads [dict create]
  while {[gets $fh line] >= 0} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    dict lappend far_loads [get_full_name [get_nets -of_objects $pin]] $pin
  }
  close $fh

  dict for {net_name pins} $far_loads {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set count [llength $pins]
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set net [get_nets $net_name]
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found driver_x driver_y
        set x [expr {($x + $driver_x) / 2.0}]
        set y [expr {($y + $driver_y) / 2.0}]
      }
    }
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $net -load_pins $pins \
      -location [list [microns $x] [microns $y]] \
      -buffer_name eco_slew_${round}_$far_buffers -net_name eco_slew_net_${round}_$far_buffers
    puts "far-pin slew: $count loads of $net_name on eco_slew_${round}_$far_buffers"
    incr far_buffers
  }
  puts "far-pin slew: $far_buffers buffers after round $round"

  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  # Each round's listing keeps its own name; the first round's is eco_hold_before.txt.
  if {$round > 1} {
    file rename -force $reports/eco_hold_before.txt $reports/eco_hold_before_1.kept
  }
  report_hold_before eco $::env(ECO_HOLD_MARGIN)
  if {$round > 1} {
    file rename -force $reports/eco_hold_before.txt $reports/eco_hold_before_$round.txt
    file rename -force $reports/eco_hold_before_1.kept $reports/eco_hold_before.txt
  }
  repair_hold_paths $::env(ECO_HOLD_MARGIN)

  # Unchanged cells are locked while the new and resized ones are legalized.
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr touched
    }
  }
  puts "ECO round $round cells: [expr {[llength [[block] getInsts]] - [dict size $before]}] added, $touched new, resized or moved"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt

  # Every signal net loses its wires and keeps its guides. With only the touched nets
  # unrouted, the router's search on the routed block grew to 936,150 markers and did not
  # converge; from the guides it routes the whole block as the route stage does.
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/eco_drc.rpt -verbose 1

  filler_placement $::env(FILL_CELLS)
  connect_supplies
  check_placement -verbose

  # Extraction drops the router's patches, so the block is written before it is extracted. r16
  # wrote it after, and its GDS lost the M2 line-end patches (22,108 V1.M2.EN.2 markers).
  write_checkpoint 6_2_eco.odb
  write_def $flow_dir/6_2_eco.def
  time_routed_block $flow_dir/6_2_eco.spef eco_round_$round
}
file delete $reports/eco_converged
if {[converged]} {
  close [open $reports/eco_converged w]
}
puts "ECO rounds run: $round of $::env(ECO_ROUNDS)"

# REPORTS
set decap_area 0.0
set decap_cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[string match DECAP* [$master getName]]} {
    set decap_area [expr {$decap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr decap_cells
  }
}
set fh [open $reports/eco_decap.txt w]
puts $fh [format "decap_area_um2 %.1f" $decap_area]
puts $fh "decap_cells $decap_cells"
close $fh

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set fh [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
}
puts "ECO router violations: $violations"

report_corners eco
report_checks -path_delay max -group_path_count 5 -format end > $reports/eco_endpoints.txt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/eco_endpoints.txt
