source [file join [file dirname [info script]] .. flow scripts common.tcl]
source [file join [file dirname [info script]] .. flow scripts corners.tcl]

proc fail {message} {
  puts stderr "flow_endpoint_slack: $message"
  exit 1
}

foreach name {FLOW_SLACK_ENDPOINTS FLOW_SLACK_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set spef $flow_dir/6_2_eco.spef
foreach path [list $flow_dir/final.odb $spef $::env(FLOW_SLACK_ENDPOINTS)] {
  if {![file exists $path]} {
    fail "missing input $path"
  }
}

set endpoints {}
set fh [open $::env(FLOW_SLACK_ENDPOINTS)]
while {[gets $fh line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend endpoints [string trim $line]
  }
}
close $fh
if {![llength $endpoints]} {
  fail "$::env(FLOW_SLACK_ENDPOINTS) names no endpoint"
}

# LAST TIMING OF THE ECO STAGE
# The parasitics go in before the SDC, so that the port budgets count from the extracted
# clock arrivals that at_mean_arrival measures.
load_corners final.odb
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
read_tree_constraints

if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-18} {
  fail "the session's time unit is not 1 ps"
}

# CLOCK ARRIVALS
set out [open $::env(FLOW_SLACK_OUT).part w]
foreach corner {ss ff} {
  puts $out [format "mean\tclk\t%s\t%.2f" $corner [mean_clock_arrival clk $corner]]
}
if {![array exists ::clock_arrival::chosen]} {
  fail "at_mean_arrival chose no reference register"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set pin $::clock_arrival::chosen($key)
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach corner {ss ff} {
    if {![dict exists $arrivals $clock $corner]} {
      fail "no $clock arrival at [get_full_name $pin] for corner $corner"
    }
    puts $out [format "chosen\t%s\t%s\t%s\t%.2f" $clock [get_full_name $pin] $corner \
      [expr {[dict get $arrivals $clock $corner] * 1e12}]]
  }
}

# ENDPOINT SLACK
# The worst slack over the path groups that end at the pin, or "untimed" where no group does.
proc endpoint_slack {pin side corner} {
  set worst ""
  foreach end [find_timing_paths -to $pin -path_delay $side -corner $corner -group_path_count 1] {
    set slack [$end slack]
    if {abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return untimed
  }
  return [format %.2f [expr {$worst * 1e12}]]
}

foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
    puts $out "endpoint\t$name\tnot_found\tnot_found"
    continue
  }
  puts $out "endpoint\t$name\t[endpoint_slack $pin max ss]\t[endpoint_slack $pin min ff]"
}
puts $out end
close $out
file rename -force $::env(FLOW_SLACK_OUT).part $::env(FLOW_SLACK_OUT)
puts "flow_endpoint_slack: [llength $endpoints] endpoints written to $::env(FLOW_SLACK_OUT)"
