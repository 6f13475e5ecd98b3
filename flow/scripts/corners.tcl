# ANALYSIS CORNERS
# The memories have a typical view only, so each corner reads that one.
proc load_corners {name {corners {ss ff}}} {
  read_db $::flow_dir/$name
  define_corners {*}$corners
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach corner $corners {
    set libraries [dict get {ss SLOW_LIB tt TYPICAL_LIB ff FAST_LIB} $corner]
    foreach lib [concat $::env($libraries) $::env(MACRO_LIB)] {
      read_liberty -corner $corner $lib
    }
  }
}

# Estimates take the kit's layer values, and clock wires the tree's layer.
proc set_tree_wire_rc {} {
  source $::env(RC_TCL)
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
}

# Port budgets count from the mean clock arrival of the built tree, which the SDC measures on the
# parasitics in place when it is read. Every stage after the tree reads it once its parasitics are
# loaded, and again after it inserts cells. r12's ECO read it before extraction and picked a
# reference register 4.7 ps earlier than sign-off's, which hid a 4.2 ps setup miss on ft_valid.
# scan_en and test_mode hold one value in every sign-off mode, but the flow SDC times them at the
# core period, where test_mode to ft_ready alone misses by 0.58 ns. Their setup paths are left out
# here and their hold paths kept.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_false_path -setup -from [get_ports {scan_en test_mode}]
  set_propagated_clock [all_clocks]
}

proc corner_slack {corner side} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}

proc corner_tns {corner} {
  return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] * 1e12}]
}

# One line a corner, setup and hold in ps.
proc report_corners {stage {corners {ss ff}}} {
  set fh [open $::flow_dir/reports/${stage}_timing.txt w]
  foreach corner $corners {
    set line [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f mean_clk_ps %.1f" $stage $corner \
      [expr {min(0.0, [corner_slack $corner max])}] [corner_tns $corner] [corner_slack $corner min] \
      [mean_clock_arrival clk $corner]]
    puts $line
    puts $fh $line
  }
  close $fh
}

# HOLD SLACK BEFORE REPAIR
# Worst hold slack over the corners at every signal input up to 50 ps above the margin, one pin
# a line in name order. Hold repair can buffer a load anywhere along a short path, not only at
# its endpoint, so the inputs are listed and not just the endpoints.
proc report_hold_before {stage margin} {
  set limit [expr {$margin + 50.0}]
  set found {}
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $limit} {
      lappend found [list [string map {\\ {}} [get_full_name $pin]] $slack]
    }
  }
  set fh [open $::flow_dir/reports/${stage}_hold_before.txt w]
  puts $fh [format "# %s hold slack before repair_timing -hold, margin %s ps, inputs below %.1f ps" $stage $margin $limit]
  foreach item [lsort -index 0 $found] {
    puts $fh [format "%s %.2f" {*}$item]
  }
  close $fh
}

# Hold repair alone may use the delay cells of HOLD_CELLS.
proc repair_hold_paths {margin} {
  set cells [get_lib_cells $::env(HOLD_CELLS)]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells
}
