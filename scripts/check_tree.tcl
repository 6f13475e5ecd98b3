source [file join [file dirname [info script]] .. flow scripts common.tcl]
source [file join [file dirname [info script]] .. flow scripts corners.tcl]

set corner $::env(CHECK_CORNER)
set stage $::env(CHECK_STAGE)
set latency_limit [expr {$::env(CHECK_CLOCK_LATENCY_PS) - $::env(TREE_LATENCY_MARGIN_PS)}]
set slew_limit [expr {$::env(TREE_SLEW_LIMIT_PS) - $::env(TREE_SLEW_MARGIN_PS)}]

# LAYOUT AND PARASITICS
# The stage's own estimate, written by the stage as it ended.
set flow_dir [file dirname $::env(CHECK_DB)]
load_corners [file tail $::env(CHECK_DB)] $corner
foreach file [list $::env(CHECK_SPEF) flow/sdc/latdec_func.sdc flow/sdc/latdec_scan.sdc] {
  if {![file exists $file]} {
    puts "FAIL $stage $corner: $file is missing"
    exit 1
  }
}
read_spef $::env(CHECK_SPEF)

set ::clock_tree_built 1
read_sdc flow/sdc/latdec_func.sdc
read_sdc flow/sdc/latdec_scan.sdc
set_propagated_clock [all_clocks]

# SINKS
# Flops and latches, memories and clock gates, each reported apart.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {![string match *u_macro/* [get_full_name $pin]]} {
    lappend sinks [list register $pin]
  }
}
foreach pin [get_pins *u_macro/$::env(CTS_MACRO_CLOCK_PIN)] {
  lappend sinks [list memory $pin]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"] {
  lappend sinks [list gate $pin]
}
sta::worst_slack_cmd max

# INSERTION DELAY AND SLEW
set latest [dict create]
set slowest [dict create]
set late 0
set slow 0
set count 0
set unclocked {}
set kinds [dict create]
foreach sink $sinks {
  lassign $sink kind pin
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set edges [::clock_arrival::edges $vertex $edge max]
  if {![dict size $edges]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  incr count
  dict incr kinds $kind
  dict for {key seconds} $edges {
    lassign $key clock
    set latency [expr {$seconds * 1e12}]
    if {![dict exists $latest "$clock $kind"] || $latency > [lindex [dict get $latest "$clock $kind"] 0]} {
      dict set latest "$clock $kind" [list $latency [get_full_name $pin]]
    }
    if {$clock eq "clk" && $latency > $latency_limit} {
      incr late
    }
  }
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  if {![dict exists $slowest $kind] || $slew > [lindex [dict get $slowest $kind] 0]} {
    dict set slowest $kind [list $slew [get_full_name $pin]]
  }
  if {$slew > $slew_limit} {
    incr slow
  }
}
# Every clock pin must take a clock, and every memory must be on the tree.
if {[llength $unclocked]} {
  puts "FAIL $stage $corner: [llength $unclocked] clock pins without a clock arrival, first [lindex $unclocked 0]"
  exit 1
}
set memories [llength [get_pins *u_macro/$::env(CTS_MACRO_CLOCK_PIN)]]
if {![dict exists $kinds memory] || [dict get $kinds memory] != $memories || $memories != $::env(TREE_MEMORIES)} {
  puts "FAIL $stage $corner: [expr {[dict exists $kinds memory] ? [dict get $kinds memory] : 0}] of $memories memory clock pins clocked, $::env(TREE_MEMORIES) expected"
  exit 1
}
if {![dict exists $latest "clk register"]} {
  puts "FAIL $stage $corner: no clk sink has a propagated arrival"
  exit 1
}

foreach key [lsort [dict keys $latest]] {
  puts [format "tree %s %s %s insertion_max_ps %.1f at %s" $stage $corner $key {*}[dict get $latest $key]]
}
foreach kind [lsort [dict keys $slowest]] {
  puts [format "tree %s %s %s clock_pin_slew_max_ps %.1f at %s" $stage $corner $kind {*}[dict get $slowest $kind]]
}
puts [format "tree %s %s sinks %d" $stage $corner $count]

# PORT REGISTERS
# Registers on port paths count their budgets from the mean arrival, and sign-off holds each to
# TREE_PORT_SKEW_LIMIT_PS of it. The mean and each register take the midpoint of early and late
# latency, as the SDC's mean does.
set port_skew_limit [expr {$::env(TREE_PORT_SKEW_LIMIT_PS) - $::env(TREE_PORT_SKEW_MARGIN_PS)}]
set mean [mean_clock_arrival clk]
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk reg_clk tck rst_n reg_rst_n trst_n}} {
    lappend inputs $port
  }
}
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]] {
  lappend port_cells [get_full_name $cell]
}
set port_cells [lsort -unique $port_cells]
set worst_offset [list 0.0 ""]
set port_count 0
foreach sink $sinks {
  lassign $sink kind pin
  if {$kind ne "register" || [lsearch -sorted -exact $port_cells [get_full_name [get_cells -of_objects $pin]]] < 0} {
    continue
  }
  set midway [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $midway clk]} {
    continue
  }
  dict for {scene seconds} [dict get $midway clk] {
    incr port_count
    set offset [expr {abs([sta::time_sta_ui $seconds] - $mean)}]
    if {$offset > [lindex $worst_offset 0]} {
      set worst_offset [list $offset [get_full_name $pin]]
    }
  }
}
if {!$port_count} {
  puts "FAIL $stage $corner: no clk register on a port path"
  exit 1
}
puts [format "tree %s %s clk port_register_offset_max_ps %.1f at %s (mean %.1f ps, %d registers)" $stage $corner \
  {*}$worst_offset $mean $port_count]

set status 0
if {[lindex $worst_offset 0] > $port_skew_limit} {
  puts [format "FAIL %s %s: a clk port register %.1f ps from the mean, over %.1f" $stage $corner \
    [lindex $worst_offset 0] $port_skew_limit]
  set status 1
}
if {$late} {
  puts [format "FAIL %s %s: %d clk sink edges over %.0f ps" $stage $corner $late $latency_limit]
  set status 1
}
if {$corner eq "tt" && $slow} {
  puts [format "FAIL %s %s: %d clock pins over %.0f ps of slew" $stage $corner $slow $slew_limit]
  set status 1
}
if {!$status} {
  puts [format "PASS %s %s: every clk sink within %.0f ps%s" $stage $corner $latency_limit \
    [expr {$corner eq "tt" ? [format ", every clock pin within %.0f ps of slew" $slew_limit] : ""}]]
}
exit $status
