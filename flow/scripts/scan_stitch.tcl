source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_1_global_place.odb

set register_modules [read_register_modules]
set chain_count $::env(SCAN_CHAINS)
set db [ord::get_db]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP)]
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set enable_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]

# SCAN FLOPS
set flops {}
set failures {}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_port [$inst findITerm CLK]] clock inversions
  if {$clock ni $::env(SCAN_CLOCKS) || $inversions % 2} {
    lappend failures "[inst_key $inst] (clock '$clock', $inversions inversions)"
    continue
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend flops [list $inst $clock $x $y [is_first_stage $inst]]
}
if {[llength $failures]} {
  error "[llength $failures] scan flops off the scan clocks, first: [join [lrange $failures 0 19] {, }]"
}

# PLACEMENT ORDER
# A serpentine over horizontal bands, cut into chains of equal length.
set band $::env(SCAN_BAND)
set keyed {}
foreach flop $flops {
  lassign $flop inst clock x y
  set row [expr {int(floor($y / $band))}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $flop]
}
set ordered {}
foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
  lappend ordered [lindex $item 2]
}

set total [llength $ordered]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
}

# DOMAIN ORDER
# Each chain takes the domain of its first flop first, then the other one,
# so it changes clock at most once. No segment may end on a synchronizer's
# first stage, since the last flop of a segment drives a scan output or a
# lockup latch, so such flops move ahead of the segment's last ordinary flop.
# The tie cell that held a scan output low, and the buffer that synthesis put after it, drive
# nothing once the chain takes the port. They are removed, or the netlist would show a second
# driver on a net named after the port.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      return
    }
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
  odb::dbNet_destroy $net
}

proc settle_end {segment} {
  set last -1
  for {set i [expr {[llength $segment] - 1}]} {$i >= 0} {incr i -1} {
    if {![lindex $segment $i 4]} {
      set last $i
      break
    }
  }
  if {$last < 0} {
    return ""
  }
  set tail [lrange $segment [expr {$last + 1}] end]
  return [concat [lrange $segment 0 [expr {$last - 1}]] $tail [list [lindex $segment $last]]]
}

set settled {}
foreach chain $chains {
  set segments [dict create]
  foreach flop $chain {
    dict lappend segments [lindex $flop 1] $flop
  }
  set order [dict keys $segments]
  set result ""
  foreach attempt [list $order [lreverse $order]] {
    set result {}
    foreach clock $attempt {
      set segment [settle_end [dict get $segments $clock]]
      if {$segment eq ""} {
        set result ""
        break
      }
      lappend result {*}$segment
    }
    if {$result ne ""} {
      break
    }
  }
  if {$result eq ""} {
    error "a chain holds only synchronizer first stages at its end"
  }
  lappend settled $result
}

# CONNECTIONS
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_qn_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

proc port {name index} {
  set bterm [[block] findBTerm "$name\[$index\]"]
  if {$bterm eq "NULL"} {
    error "no port $name\[$index\]"
  }
  return $bterm
}

proc place_near {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

set fh [open $flow_dir/scan_chains.txt w]
puts $fh "# chain CHAIN in PORT out PORT flops N lockups N inverting yes|no"
puts $fh "# CHAIN ORDER flop|lockup INSTANCE CLOCK, from scan_in to scan_out, lockups counted in ORDER"
puts $fh "# Every SDFH stores the inverse of SI and drives QN, so a chain of N flops"
puts $fh "# returns its input inverted when N is odd. Lockups are DLLx1 latches,"
puts $fh "# transparent while their clock is low, clocked by the flop before them."
set lockups 0
set summary {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $settled $chain]
  set previous ""
  set entries {}
  set chain_lockups 0
  foreach flop $members {
    lassign $flop inst clock x y
    if {$previous eq ""} {
      set source [[port $::env(SCAN_IN) $chain] getNet]
    } else {
      lassign $previous previous_inst previous_clock previous_x previous_y
      set source [output_net $previous_inst]
      if {$previous_clock ne $clock} {
        set lockup [odb::dbInst_create [block] $lockup_master "scan_lockup_$chain"]
        [$lockup findITerm D] connect $source
        [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set source [odb::dbNet_create [block] "scan_lockup_${chain}_q"]
        [$lockup findITerm Q] connect $source
        place_near $lockup $previous_x $previous_y
        lappend entries [list lockup [$lockup getName] $previous_clock]
        incr chain_lockups
      }
    }
    [$inst findITerm SI] connect $source
    lappend entries [list flop [inst_key $inst] $clock]
    set previous $flop
  }

  # The scan output replaces the tie cell that held the port low.
  set out_port [port $::env(SCAN_OUT) $chain]
  set old_net [$out_port getNet]
  set out_net [odb::dbNet_create [block] "scan_out_net_$chain"]
  $out_port connect $out_net
  set buffer [odb::dbInst_create [block] $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [output_net [lindex $previous 0]]
  [$buffer findITerm Y] connect $out_net
  place_near $buffer [lindex $previous 2] [lindex $previous 3]
  remove_dead_driver $old_net

  set length [llength $members]
  puts $fh [format "chain %d in %s\[%d\] out %s\[%d\] flops %d lockups %d inverting %s" \
    $chain $::env(SCAN_IN) $chain $::env(SCAN_OUT) $chain $length $chain_lockups \
    [expr {$length % 2 ? "yes" : "no"}]]
  set position 0
  foreach entry $entries {
    puts $fh "$chain $position [join $entry { }]"
    incr position
  }
  incr lockups $chain_lockups
  lappend summary $length
}
close $fh

# SCAN ENABLE TREE
# Placement buffers the enable of some ten thousand flops as one long string.
# Replace that by a tree built from the placed loads: groups of nearby loads
# share a buffer at their centre, level by level up to the port.
proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc collect_sinks {net buffers_name sinks_name} {
  upvar $buffers_name buffers $sinks_name sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_buffer $master] && ![is_inverter $master]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          collect_sinks [$output getNet] buffers sinks
        }
      }
    } else {
      lappend sinks [list $iterm {*}[iterm_location $iterm]]
    }
  }
}

proc group_by_place {items size} {
  set groups_wanted [expr {int(ceil(double([llength $items]) / $size))}]
  set columns [expr {int(ceil(sqrt($groups_wanted)))}]
  set per_column [expr {int(ceil(double([llength $items]) / $columns))}]
  set groups {}
  set by_x [lsort -real -index 1 $items]
  for {set start 0} {$start < [llength $by_x]} {incr start $per_column} {
    set column [lsort -real -index 2 [lrange $by_x $start [expr {$start + $per_column - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $size} {
      lappend groups [lrange $column $first [expr {$first + $size - 1}]]
    }
  }
  return $groups
}

set enable_net [[[block] findBTerm $::env(SCAN_ENABLE)] getNet]
set old_buffers {}
set sinks {}
collect_sinks $enable_net old_buffers sinks
foreach inst $old_buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach sink $sinks {
  [lindex $sink 0] disconnect
}

set level $sinks
set depth 0
set tree_buffers 0
while {[llength $level] > $::env(SCAN_ENABLE_FANOUT)} {
  set next {}
  set index 0
  foreach group [group_by_place $level $::env(SCAN_ENABLE_FANOUT)] {
    set name "scan_enable_${depth}_$index"
    set buffer [odb::dbInst_create [block] $enable_master $name]
    set net [odb::dbNet_create [block] "${name}_net"]
    [$buffer findITerm Y] connect $net
    set x 0.0
    set y 0.0
    foreach member $group {
      [lindex $member 0] connect $net
      set x [expr {$x + [lindex $member 1]}]
      set y [expr {$y + [lindex $member 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    place_near $buffer $x $y
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr tree_buffers
  }
  set level $next
  incr depth
}
foreach member $level {
  [lindex $member 0] connect $enable_net
}
puts "Scan enable: [llength $sinks] loads, [llength $old_buffers] buffers removed,\
  $tree_buffers placed in $depth levels"

connect_supplies

set fh [open $flow_dir/reports/scan_stitch.txt w]
puts $fh "flops $total"
puts $fh "chains $chain_count"
puts $fh "lengths $summary"
puts $fh "lockups $lockups"
puts $fh "enable_loads [llength $sinks]"
puts $fh "enable_buffers $tree_buffers"
puts $fh "enable_levels $depth"
close $fh
puts "Stitched $total flops into $chain_count chains of [lsort -integer -unique $summary] with $lockups lockups"

write_checkpoint 3_2_scan_stitch.odb
