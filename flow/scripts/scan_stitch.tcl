source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_1_global_place.odb

set register_modules [read_register_modules]
set chain_count $::env(SCAN_CHAINS)
set out_clock [lindex $::env(SCAN_CLOCKS) 0]  ;# scan_out is timed against it outside shift
set db [ord::get_db]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP)]
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set enable_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]

# CLOCK BRANCHES
# The branch of a clock pin is the clock gate whose output reaches it through buffers and
# inverters, or the clock port where no gate is passed. Flops of one branch share their
# insertion delay, so a hop between them needs no hold buffer of its own.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      return [inst_key $inst]
    }
    if {![is_buffer $master]} {
      break
    }
    set net [[signal_input $inst] getNet]
  }
  return ""
}

# SCAN FLOPS
# A flop is a list: instance, clock, x, y, first stage, branch, and from the placement
# order on, its position along the serpentine.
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
  lappend flops [list $inst $clock $x $y [is_first_stage $inst] [clock_branch [$inst findITerm CLK]]]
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
  lappend ordered [list {*}[lindex $item 2] [llength $ordered]]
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

# CLOCK ENDS
# A chain that holds reg_clk flops shifts them first and ends on clk flops, because
# outside shift scan_out is timed against clk. Each segment must end on a flop that is
# not a synchronizer's first stage, since that flop drives a lockup latch or scan_out.
# A chain without such a flop of a clock it needs trades one flop with the nearest
# chain that can spare one, so the lengths stay as cut.
proc ordinary_count {chain clock} {
  set count 0
  foreach flop $chain {
    if {[lindex $flop 1] eq $clock && ![lindex $flop 4]} {
      incr count
    }
  }
  return $count
}

proc missing_clock {chain} {
  foreach clock [lsort -unique [concat $::out_clock [lmap flop $chain {lindex $flop 1}]]] {
    if {[ordinary_count $chain $clock] == 0} {
      return $clock
    }
  }
  return ""
}

proc mean_position {chain} {
  set sum 0
  foreach flop $chain {
    incr sum [lindex $flop 6]
  }
  return [expr {double($sum) / [llength $chain]}]
}

proc nearest {candidates position} {
  set best ""
  foreach flop $candidates {
    set distance [expr {abs([lindex $flop 6] - $position)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# Only flops that are not first stages move, and neither chain gives up its last one of
# a clock.
proc trade {chain clock} {
  set receiver [lindex $::chains $chain]
  for {set step 1} {$step < $::chain_count} {incr step} {
    foreach donor [list [expr {$chain + $step}] [expr {$chain - $step}]] {
      if {$donor < 0 || $donor >= $::chain_count} {
        continue
      }
      set giver [lindex $::chains $donor]
      if {[ordinary_count $giver $clock] < 2} {
        continue
      }
      set wanted [lmap flop $giver {
        if {[lindex $flop 1] ne $clock || [lindex $flop 4]} continue
        set flop
      }]
      set spare [lmap flop $receiver {
        if {[lindex $flop 1] eq $clock || [lindex $flop 4]} continue
        if {[ordinary_count $receiver [lindex $flop 1]] < 2} continue
        set flop
      }]
      set taken [nearest $wanted [mean_position $receiver]]
      set given [nearest $spare [mean_position $giver]]
      if {$given eq ""} {
        return 0
      }
      lset ::chains $chain [lreplace $receiver [lsearch -exact $receiver $given] \
        [lsearch -exact $receiver $given] $taken]
      lset ::chains $donor [lreplace $giver [lsearch -exact $giver $taken] \
        [lsearch -exact $giver $taken] $given]
      return 1
    }
  }
  return 0
}

set trades 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  while {[set clock [missing_clock [lindex $chains $chain]]] ne ""
         && $trades < 4 * $chain_count && [trade $chain $clock]} {
    incr trades
  }
}
if {$trades} {
  puts "Scan chains traded $trades flops to end on ordinary flops"
}

# BRANCH ORDER
# Within a segment the flops of a branch stay together. Branches follow their mean
# position along the serpentine, each run in the direction that starts nearer to the
# end of the one before.
proc distance {from to} {
  expr {abs([lindex $from 2] - [lindex $to 2]) + abs([lindex $from 3] - [lindex $to 3])}
}

proc order_branches {segment previous} {
  set branches [dict create]
  foreach flop [lsort -integer -index 6 $segment] {
    dict lappend branches [lindex $flop 5] $flop
  }
  set keyed {}
  dict for {branch members} $branches {
    lappend keyed [list [mean_position $members] $members]
  }
  set result {}
  foreach item [lsort -real -index 0 $keyed] {
    set members [lindex $item 1]
    if {$previous ne "" && [distance $previous [lindex $members end]] < [distance $previous [lindex $members 0]]} {
      set members [lreverse $members]
    }
    lappend result {*}$members
    set previous [lindex $members end]
  }
  return $result
}

# Synchronizer first stages after the segment's last ordinary flop move ahead of it.
proc settle_end {segment} {
  for {set last [expr {[llength $segment] - 1}]} {$last >= 0} {incr last -1} {
    if {![lindex $segment $last 4]} {
      break
    }
  }
  if {$last < 0} {
    return $segment
  }
  set tail [lrange $segment [expr {$last + 1}] end]
  return [concat [lrange $segment 0 [expr {$last - 1}]] $tail [list [lindex $segment $last]]]
}

# A lockup latch goes wherever the clock changes.
set entries {}
foreach chain $chains {
  set segments [dict create]
  foreach flop $chain {
    dict lappend segments [lindex $flop 1] $flop
  }
  set clocks [lsort [dict keys $segments]]
  if {[dict exists $segments $out_clock]} {
    set clocks [concat [lsearch -all -inline -not -exact $clocks $out_clock] $out_clock]
  }
  set chain_entries {}
  set previous ""
  foreach clock $clocks {
    if {$previous ne ""} {
      lappend chain_entries lockup
    }
    set segment [settle_end [order_branches [dict get $segments $clock] $previous]]
    lappend chain_entries {*}$segment
    set previous [lindex $segment end]
  }
  lappend entries $chain_entries
}

# PLANTED ORDER
# SCAN_ORDER_FILE names a file in the form of scan_chains.txt whose order replaces the
# one above. It is there to show that the rule check stops a bad order.
if {[info exists ::env(SCAN_ORDER_FILE)]} {
  set by_name [dict create]
  foreach flop $ordered {
    dict set by_name [inst_key [lindex $flop 0]] $flop
  }
  set planted [dict create]
  set fh [open $::env(SCAN_ORDER_FILE)]
  while {[gets $fh line] >= 0} {
    lassign $line chain position kind name
    if {[string match #* $line] || $chain in {"" chain}} {
      continue
    } elseif {$kind eq "lockup"} {
      dict lappend planted $chain lockup
    } elseif {$kind eq "flop" && [dict exists $by_name $name]} {
      dict lappend planted $chain [dict get $by_name $name]
    } else {
      error "$::env(SCAN_ORDER_FILE): no scan flop in '$line'"
    }
  }
  close $fh
  set entries [lmap chain [lsort -integer [dict keys $planted]] {dict get $planted $chain}]
  puts "Planted scan order from $::env(SCAN_ORDER_FILE)"
}

# HOPS
# A hop through a lockup latch counts as one hop between clocks. Wire is measured from
# centre to centre.
set within 0
set between_branches 0
set between_clocks 0
set wire 0.0
foreach chain_entries $entries {
  set previous ""
  foreach flop [lsearch -all -inline -not -exact $chain_entries lockup] {
    if {$previous ne ""} {
      if {[lindex $previous 1] ne [lindex $flop 1]} {
        incr between_clocks
      } elseif {[lindex $previous 5] ne [lindex $flop 5]} {
        incr between_branches
      } else {
        incr within
      }
      set wire [expr {$wire + [distance $previous $flop]}]
    }
    set previous $flop
  }
}
set hops [format "hops within a branch %d, between branches %d, between clocks %d, %.0f um" \
  $within $between_branches $between_clocks $wire]
puts "Scan $hops"

# RULE CHECK
set problems {}
if {[llength $entries] != $chain_count} {
  lappend problems "[llength $entries] chains, not $chain_count"
}
set placed [dict create]
set lengths {}
set index 0
foreach chain_entries $entries {
  set chain_flops [lsearch -all -inline -not -exact $chain_entries lockup]
  lappend lengths [llength $chain_flops]
  foreach flop $chain_flops {
    dict incr placed [lindex $flop 0]
  }
  set last [lindex $chain_entries end]
  if {![llength $chain_flops] || [lindex $chain_entries 0] eq "lockup" || $last eq "lockup"} {
    lappend problems "chain $index does not begin and end on a flop"
    incr index
    continue
  }
  if {[lindex $last 1] ne $out_clock} {
    lappend problems "chain $index ends on the [lindex $last 1] flop [inst_key [lindex $last 0]]"
  }
  for {set i 0} {$i < [llength $chain_entries]} {incr i} {
    set entry [lindex $chain_entries $i]
    set next [lindex $chain_entries [expr {$i + 1}]]
    if {$entry eq "lockup"} {
      set before [lindex $chain_entries [expr {$i - 1}]]
      if {"lockup" in [list $before $next] || [lindex $before 1] eq [lindex $next 1]} {
        lappend problems "chain $index has a lockup latch where the clock does not change"
      }
    } elseif {$next in {"" lockup}} {
      if {[lindex $entry 4]} {
        lappend problems "chain $index ends a segment on the synchronizer first stage [inst_key [lindex $entry 0]]"
      }
    } elseif {[lindex $next 1] ne [lindex $entry 1]} {
      lappend problems "chain $index changes clock after [inst_key [lindex $entry 0]] without a lockup latch"
    }
  }
  set changes 0
  foreach before [lrange $chain_flops 0 end-1] after [lrange $chain_flops 1 end] {
    incr changes [expr {[lindex $before 1] ne [lindex $after 1]}]
  }
  if {$changes > 1} {
    lappend problems "chain $index changes clock $changes times"
  }
  incr index
}
set repeated 0
dict for {inst count} $placed {
  incr repeated [expr {$count > 1}]
}
set missing [expr {$total - [dict size $placed]}]
if {$repeated || $missing} {
  lappend problems "$missing scan flops on no chain, $repeated on more than one"
}
set longest [tcl::mathfunc::max 0 {*}$lengths]
set shortest [tcl::mathfunc::min $longest {*}$lengths]
if {$longest - $shortest > $::env(SCAN_LENGTH_TOLERANCE) * $longest} {
  lappend problems "chain lengths $shortest to $longest differ by more than\
    [expr {100 * $::env(SCAN_LENGTH_TOLERANCE)}]%"
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "Scan order: $problem"
  }
  error "the scan order breaks [llength $problems] rules"
}

# CONNECTIONS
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
  set source [[port $::env(SCAN_IN) $chain] getNet]
  set lines {}
  set chain_lockups 0
  foreach entry [lindex $entries $chain] {
    if {$entry eq "lockup"} {
      lassign $previous previous_inst previous_clock previous_x previous_y
      set lockup [odb::dbInst_create [block] $lockup_master "scan_lockup_$chain"]
      [$lockup findITerm D] connect $source
      [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set source [odb::dbNet_create [block] "scan_lockup_${chain}_q"]
      [$lockup findITerm Q] connect $source
      place_near $lockup $previous_x $previous_y
      lappend lines [list lockup [$lockup getName] $previous_clock]
      incr chain_lockups
      continue
    }
    lassign $entry inst clock
    [$inst findITerm SI] connect $source
    set source [output_net $inst]
    lappend lines [list flop [inst_key $inst] $clock]
    set previous $entry
  }

  # The scan output replaces the tie cell that held the port low.
  set out_port [port $::env(SCAN_OUT) $chain]
  set old_net [$out_port getNet]
  set out_net [odb::dbNet_create [block] "scan_out_net_$chain"]
  $out_port connect $out_net
  set buffer [odb::dbInst_create [block] $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $out_net
  place_near $buffer [lindex $previous 2] [lindex $previous 3]
  remove_dead_driver $old_net

  set length [expr {[llength $lines] - $chain_lockups}]
  puts $fh [format "chain %d in %s\[%d\] out %s\[%d\] flops %d lockups %d inverting %s" \
    $chain $::env(SCAN_IN) $chain $::env(SCAN_OUT) $chain $length $chain_lockups \
    [expr {$length % 2 ? "yes" : "no"}]]
  set position 0
  foreach line $lines {
    puts $fh "$chain $position [join $line { }]"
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
puts $fh "trades $trades"
puts $fh "hops_within_branch $within"
puts $fh "hops_between_branches $between_branches"
puts $fh "hops_between_clocks $between_clocks"
puts $fh [format "hop_wire_um %.0f" $wire]
puts $fh "enable_loads [llength $sinks]"
puts $fh "enable_buffers $tree_buffers"
puts $fh "enable_levels $depth"
close $fh
puts "Stitched $total flops into $chain_count chains of [lsort -integer -unique $summary] with $lockups lockups"

write_checkpoint 3_2_scan_stitch.odb
