source [file join [file dirname [info script]] .. flow scripts common.tcl]

read_db $::env(CHECK_DB)
read_libraries
set register_modules [read_register_modules]
set excluded [excluded_scopes]
puts "Checking $::env(CHECK_DB)"

# OPEN ITEMS
# A row 'floorplan:NAME reason' in signoff/pending lists a known miss. It is still judged and
# printed as OPEN, and a listed item that passes fails, so that its row is removed.
set open_items [dict create]
if {[file exists signoff/pending]} {
  set fh [open signoff/pending]
  foreach line [split [read $fh] \n] {
    if {[regexp {^floorplan:(\S+)\s+(\S.*)$} $line -> name reason]} {
      dict set open_items $name $reason
    } elseif {[regexp {^floorplan:} $line]} {
      error "signoff/pending: a floorplan row needs a name and a reason: '$line'"
    }
  }
  close $fh
}

set failures 0
set opened 0
proc verdict {name ok detail} {
  set listed [dict exists $::open_items $name]
  if {$ok && !$listed} {
    puts [format "PASS %-22s %s" $name $detail]
  } elseif {$ok} {
    puts [format "FAIL %-22s %s, but signoff/pending lists it as open" $name $detail]
    incr ::failures
  } elseif {$listed} {
    puts [format "OPEN %-22s %s (signoff/pending: %s)" $name $detail [dict get $::open_items $name]]
    incr ::opened
  } else {
    puts [format "FAIL %-22s %s" $name $detail]
    incr ::failures
  }
}

if {[info exists ::env(CHECK_ONLY_SDC)]} {
  set sdc $::env(CHECK_ONLY_SDC)
  set mode [string map {latdec_ {}} [file rootname [file tail $sdc]]]
  # Each sign-off mode reads its own file and then the scan ports' file; the flow's file
  # sources both itself.
  set scan_sdc [file join [file dirname $sdc] latdec_scan.sdc]
  sta::redirect_string_begin
  set failed [catch {
    read_sdc $sdc
    if {$sdc ne $::env(FLOW_SDC)} {
      read_sdc $scan_sdc
    }
  } message]
  set output [sta::redirect_string_end]
  set unmatched {}
  foreach line [split $output \n] {
    if {[regexp {not found|no valid objects|STA-0132} $line]} {
      lappend unmatched [string trim $line]
    }
  }
  if {$failed} {
    lappend unmatched $message
  }
  verdict "sdc_objects $mode" [expr {[llength $unmatched] == 0}] \
    [expr {[llength $unmatched] ? [join [lrange $unmatched 0 9] {; }] : "every name matches"}]
  if {$::env(CHECK_SETUP) && !$failed} {
    sta::redirect_string_begin
    check_setup -verbose
    set setup [sta::redirect_string_end]
    set warnings [regexp -all -line {^Warning} $setup]
    verdict "constrained $mode" [expr {$warnings == 0}] \
      [expr {$warnings ? [join [lrange [split [string trim $setup] \n] 0 9] {; }] : "check_setup clean"}]
  }
  exit $failures
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set core [box_microns [[block] getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set die [box_microns [[block] getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# OUTLINE
set margin $::env(FLOORPLAN_MARGIN)
set want_core [list $margin $margin [expr {$margin + $::env(FLOORPLAN_CORE_WIDTH)}] [expr {$margin + $::env(FLOORPLAN_CORE_HEIGHT)}]]
set want_die [list 0 0 [expr {$::env(FLOORPLAN_CORE_WIDTH) + 2 * $margin}] [expr {$::env(FLOORPLAN_CORE_HEIGHT) + 2 * $margin}]]
set outline_ok 1
foreach have [concat $core $die] want [concat $want_core $want_die] {
  if {abs($have - $want) > 0.0005} {
    set outline_ok 0
  }
}
verdict outline $outline_ok [format "die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}] \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# UTILIZATION AT THE FLOORPLAN
# Cells as synthesized plus macros, over the core.
set fh [open $flow_dir/reports/synth_stat_cells.txt]
regexp {Chip area for [a-z ]*'\\?[^']*':\s+([0-9.]+)} [read $fh] -> cell_area
close $fh
set macro_area 0.0
foreach inst [macros] {
  set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
set target $::env(FLOORPLAN_UTILIZATION)
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - $target) <= $::env(CHECK_UTILIZATION_TOLERANCE)}] \
  [format "%.1f%% against %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * $utilization}] [expr {100 * $target}] $cell_area $macro_area $core_area]

set placed_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "     %-22s %.1f%% with taps, scan and buffers" "utilization now" [expr {100 * $placed_area / $core_area}]]

# MACROS
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set halo $::env(MACRO_HALO)
set allowed $::env(MACRO_ORIENTS)
set placement_problems {}
set boxes [dict create]
foreach inst [macros] {
  set name [inst_key $inst]
  set box [box_microns [$inst getBBox]]
  dict set boxes $inst $box
  lassign $box x0 y0 x1 y1
  if {[$inst getOrient] ni $allowed} {
    lappend placement_problems "$name orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend placement_problems "$name status [$inst getPlacementStatus]"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend placement_problems "$name outside the core"
  }
  set origin [$inst getLocation]
  if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
    lappend placement_problems "$name off the manufacturing grid"
  }
}
dict for {inst box} $boxes {
  dict for {other other_box} $boxes {
    if {$inst ne $other && [overlaps $box $other_box]} {
      lappend placement_problems "[inst_key $inst] overlaps [inst_key $other]"
    }
  }
}
verdict macro_placement [expr {[llength $placement_problems] == 0}] \
  [expr {[llength $placement_problems] ? [join $placement_problems {, }] : "[dict size $boxes] macros legal, orientations in $allowed"}]

# Keep-outs: a blockage over each macro and its halo, and no cell inside
# once the cells are legalized. Global placement still overlaps them.
set legal [expr {![catch {check_placement}]}]
set missing {}
dict for {inst box} $boxes {
  lassign $box x0 y0 x1 y1
  set want [list [expr {max($x0 - $halo, $core_x0)}] [expr {max($y0 - $halo, $core_y0)}] \
    [expr {min($x1 + $halo, $core_x1)}] [expr {min($y1 + $halo, $core_y1)}]]
  set covered 0
  foreach blockage [[block] getBlockages] {
    lassign [box_microns [$blockage getBBox]] bx0 by0 bx1 by1
    lassign $want wx0 wy0 wx1 wy1
    if {$bx0 <= $wx0 + 1e-3 && $by0 <= $wy0 + 1e-3 && $bx1 >= $wx1 - 1e-3 && $by1 >= $wy1 - 1e-3} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend missing [inst_key $inst]
  }
  dict set boxes $inst [list {*}$box $want]
}
set intruders 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {!$legal || [$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [box_microns [$inst getBBox]]
  dict for {macro entry} $boxes {
    lassign [lindex $entry 4] wx0 wy0 wx1 wy1
    if {[overlaps $cell [list [expr {$wx0 + 1e-3}] [expr {$wy0 + 1e-3}] [expr {$wx1 - 1e-3}] [expr {$wy1 - 1e-3}]]]} {
      incr intruders
      break
    }
  }
}
verdict macro_halos [expr {[llength $missing] == 0 && $intruders == 0}] \
  "halo $halo um, [llength $missing] macros without a keep-out, [expr {$legal ? "$intruders cells inside one" : "cells not legalized yet"}]"

# Pin edges: each memory's signal pins face a free channel of the stated
# width, and a memory across it must face back.
proc pin_side {inst} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set distances {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    lassign [box_microns $box] px0 py0 px1 py1
    set x [expr {($px0 + $px1) / 2}]
    set y [expr {($py0 + $py1) / 2}]
    lappend distances [list left [expr {$x - $x0}]] [list right [expr {$x1 - $x}]] \
      [list bottom [expr {$y - $y0}]] [list top [expr {$y1 - $y}]]
  }
  set votes [dict create left 0 right 0 bottom 0 top 0]
  foreach {l r b t} $distances {
    set nearest [lindex [lsort -real -index 1 [list $l $r $b $t]] 0 0]
    dict incr votes $nearest
  }
  set best left
  dict for {side votes_for} $votes {
    if {$votes_for > [dict get $votes $best]} {
      set best $side
    }
  }
  return $best
}

set channel $::env(MACRO_CHANNEL)
set tolerance $::env(MACRO_CHANNEL_TOLERANCE)
set facing_problems {}
set sides [dict create]
foreach inst [macros] {
  dict set sides $inst [pin_side $inst]
}
foreach inst [macros] {
  lassign [dict get $boxes $inst] x0 y0 x1 y1
  set side [dict get $sides $inst]
  set depth [expr {$channel - $tolerance}]
  set reach [expr {$channel + $tolerance}]
  switch $side {
    left {set strip [list [expr {$x0 - $depth}] $y0 $x0 $y1]; set far [list [expr {$x0 - $reach}] $y0 $x0 $y1]; set back right}
    right {set strip [list $x1 $y0 [expr {$x1 + $depth}] $y1]; set far [list $x1 $y0 [expr {$x1 + $reach}] $y1]; set back left}
    bottom {set strip [list $x0 [expr {$y0 - $depth}] $x1 $y0]; set far [list $x0 [expr {$y0 - $reach}] $x1 $y0]; set back top}
    top {set strip [list $x0 $y1 $x1 [expr {$y1 + $depth}]]; set far [list $x0 $y1 $x1 [expr {$y1 + $reach}]]; set back bottom}
  }
  lassign $strip sx0 sy0 sx1 sy1
  if {$sx0 < $core_x0 - 1e-3 || $sy0 < $core_y0 - 1e-3 || $sx1 > $core_x1 + 1e-3 || $sy1 > $core_y1 + 1e-3} {
    lappend facing_problems "[inst_key $inst] faces the core edge"
  }
  foreach other [macros] {
    if {$other eq $inst} {
      continue
    }
    set other_box [lrange [dict get $boxes $other] 0 3]
    set shrunk [list [expr {$sx0 + 1e-3}] [expr {$sy0 + 1e-3}] [expr {$sx1 - 1e-3}] [expr {$sy1 - 1e-3}]]
    if {[overlaps $shrunk $other_box]} {
      lappend facing_problems "[inst_key $inst] has [inst_key $other] in its channel"
    } elseif {[overlaps $far $other_box] && [dict get $sides $other] ne $back} {
      lappend facing_problems "[inst_key $inst] faces the back of [inst_key $other]"
    }
  }
}
set orientations {}
foreach inst [macros] {
  lappend orientations "[inst_key $inst]:[$inst getOrient]/[dict get $sides $inst]"
}
verdict macro_channels [expr {[llength $facing_problems] == 0}] \
  [expr {[llength $facing_problems] ? [join $facing_problems {, }] : "every pin edge faces [expr {$channel - $tolerance}] um or more of free channel, no back across one"}]
puts "     [join $orientations {, }]"

# PINS
set expected_sides [list \
  top {ft_*} \
  left {bs_* hp_*} \
  right {lat_*} \
  bottom {reg_* tck trst_n tms tdi tdo scan_* test_mode clk rst_n}]
proc bterm_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set nearest ""
  foreach pin [$bterm getBPins] {
    lassign [box_microns [$pin getBBox]] x0 y0 x1 y1
    set distances [list [list left [expr {$x0 - $die_x0}]] [list right [expr {$die_x1 - $x1}]] \
      [list bottom [expr {$y0 - $die_y0}]] [list top [expr {$die_y1 - $y1}]]]
    set nearest [lindex [lsort -real -index 1 $distances] 0 0]
  }
  return $nearest
}
set pin_problems {}
set counted [dict create]
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  foreach {side patterns} $expected_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  set have [bterm_side $bterm]
  if {$want eq "" || $have ne $want} {
    lappend pin_problems "$name on '$have', wants '$want'"
  }
  dict incr counted $have
}
set clk_pin [[[block] findBTerm clk] getBPins]
lassign [box_microns [[lindex $clk_pin 0] getBBox]] x0 y0 x1 y1
set clk_offset [expr {($x0 + $x1) / 2 - ($die_x0 + $die_x1) / 2}]
if {abs($clk_offset) > 1.0} {
  lappend pin_problems [format "clk %.2f um off the middle of the south edge" $clk_offset]
}
verdict pin_sides [expr {[llength $pin_problems] == 0}] \
  [expr {[llength $pin_problems] ? [join [lrange $pin_problems 0 19] {, }] : "pins by side: $counted"}]

# SCAN CHAINS
# The chains as written are traced again in the database.
set chains [dict create]
set listed [dict create]
# A metal-only change keeps its base's chains, which the base's stitch listed.
set chains_file [expr {[info exists ::env(CHECK_SCAN_CHAINS)] ? $::env(CHECK_SCAN_CHAINS) : "$flow_dir/scan_chains.txt"}]
set fh [open $chains_file]
while {[gets $fh line] >= 0} {
  if {[string match #* $line] || [string match chain* $line]} {
    continue
  }
  lassign $line chain order kind name clock
  dict lappend chains $chain [list $kind $name $clock]
}
close $fh

# Port and repair buffers may sit on a chain: look through them.
proc upstream {net} {
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set master [[$source getInst] getMaster]
    if {![is_buffer $master] || [is_inverter $master]} {
      break
    }
    set net [[signal_input [$source getInst]] getNet]
  }
  return $net
}

set by_name [dict create]
foreach inst [[block] getInsts] {
  dict set by_name [inst_key $inst] $inst
}
set scan_problems {}
set lengths {}
set chain_count $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $chains $chain]} {
    lappend scan_problems "chain $chain missing"
    continue
  }
  set net [[[block] findBTerm "$::env(SCAN_IN)\[$chain\]"] getNet]
  set flops 0
  set crossings 0
  set previous_clock ""
  set last ""
  set last_kind ""
  foreach entry [dict get $chains $chain] {
    lassign $entry kind name clock
    set inst NULL
    if {[dict exists $by_name $name]} {
      set inst [dict get $by_name $name]
    }
    if {$inst eq "NULL"} {
      lappend scan_problems "chain $chain: no instance $name"
      break
    }
    set input [expr {$kind eq "flop" ? "SI" : "D"}]
    set output [expr {$kind eq "flop" ? "QN" : "Q"}]
    if {[upstream [[$inst findITerm $input] getNet]] ne $net} {
      lappend scan_problems "chain $chain broken before $name"
      break
    }
    if {$kind eq "flop"} {
      incr flops
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        incr crossings
        if {$last_kind ne "lockup"} {
          lappend scan_problems "chain $chain changes clock at $name without a lockup"
        }
      }
      lassign [clock_port [$inst findITerm CLK]] traced
      if {$traced ne $clock} {
        lappend scan_problems "chain $chain: $name is clocked by '$traced'"
      }
      set previous_clock $clock
      dict set listed $name $chain
      set last $inst
    }
    set last_kind $kind
    set net [[$inst findITerm $output] getNet]
  }
  if {$crossings > 1} {
    lappend scan_problems "chain $chain changes clock $crossings times"
  }
  if {$last ne "" && [is_first_stage $last]} {
    lappend scan_problems "chain $chain ends on the synchronizer stage [inst_key $last]"
  }
  set out_net [[[block] findBTerm "$::env(SCAN_OUT)\[$chain\]"] getNet]
  if {[upstream $out_net] ne $net} {
    lappend scan_problems "chain $chain does not reach $::env(SCAN_OUT)\[$chain\]"
  }
  lappend lengths $flops
}
set unchained 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [inst_key $inst]
  if {[is_excluded $inst $excluded] || [string match DLL* [$master getName]]} {
    continue
  }
  if {![dict exists $listed $name]} {
    incr unchained
  }
}
if {$unchained} {
  lappend scan_problems "$unchained registers on no chain"
}
set enable_net [[[block] findBTerm $::env(SCAN_ENABLE)] getNet]
set loose_enables 0
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]
      && [upstream [[$inst findITerm SE] getNet]] ne $enable_net} {
    incr loose_enables
  }
}
if {$loose_enables} {
  lappend scan_problems "$loose_enables scan enables not reached from $::env(SCAN_ENABLE)"
}
set longest [tcl::mathfunc::max {*}[concat 0 $lengths]]
set shortest [tcl::mathfunc::min {*}[concat $longest $lengths]]
if {[llength $lengths] != $chain_count} {
  lappend scan_problems "[llength $lengths] chains, wants $chain_count"
} elseif {$longest - $shortest > $::env(SCAN_LENGTH_TOLERANCE) * $longest} {
  lappend scan_problems "lengths $shortest to $longest differ by more than [expr {100 * $::env(SCAN_LENGTH_TOLERANCE)}]%"
}
verdict scan_chains [expr {[llength $scan_problems] == 0}] \
  [expr {[llength $scan_problems] ? [join [lrange $scan_problems 0 19] {, }] : "[llength $lengths] chains of $shortest to $longest flops"}]

# LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry only the supplies.
set tech [[ord::get_db] getTech]
set top_signal [$tech findLayer $::env(FLOORPLAN_TOP_SIGNAL_LAYER)]
lassign [split $::env(FLOORPLAN_SIGNAL_LAYERS) -] low_name high_name
set layer_problems {}
if {[[$tech findLayer $high_name] getRoutingLevel] > [$top_signal getRoutingLevel]} {
  lappend layer_problems "signal routing up to $high_name"
}
if {[[block] getMaxRoutingLayer] > [$top_signal getRoutingLevel]} {
  lappend layer_problems "the database routes signals up to level [[block] getMaxRoutingLayer]"
}
foreach net [[block] getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {!$power && $level > [$top_signal getRoutingLevel]} {
          lappend layer_problems "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {$power} {
    continue
  }
  # A routed wire is read path by path; opcodes 0 to 3 start a path on a layer and 12 ends it.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set opcode [$decoder next]
    while {$opcode != 12} {
      if {$opcode <= 3 && [[$decoder getLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
        lappend layer_problems "[$net getName] wired on [[$decoder getLayer] getName]"
        break
      }
      set opcode [$decoder next]
    }
  }
}
set supply_layers {}
foreach net [[block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        dict set supply_layers [$layer getName] 1
      }
    }
  }
}
foreach layer $::env(FLOORPLAN_POWER_ONLY_LAYERS) {
  if {![dict exists $supply_layers $layer]} {
    lappend layer_problems "no supply straps on $layer"
  }
}
verdict layers [expr {[llength $layer_problems] == 0}] \
  [expr {[llength $layer_problems] ? [join [lrange $layer_problems 0 19] {, }] : "signals $::env(FLOORPLAN_SIGNAL_LAYERS), supply straps on [lsort [dict keys $supply_layers]]"}]

# SUPPLIES
set unconnected {}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[inst_key $inst]/[[$iterm getMTerm] getName]"
    }
  }
}
set grid_ok 1
set grid_args [expr {$legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args}]} {
    set grid_ok 0
  }
}
verdict supplies [expr {[llength $unconnected] == 0 && $grid_ok}] \
  "[llength $unconnected] supply pins unconnected [lrange $unconnected 0 9], grid check [expr {$grid_ok ? {clean} : {failed}}][expr {$legal ? {} : { without cells, not legalized yet}}]"

# CONSTRAINTS
# Every name in each mode's SDC must match, and under the flow's and the
# functional mode's constraints every endpoint must be timed. Each SDC gets a
# timing session of its own.
foreach sdc $::env(CHECK_SDCS) {
  set ::env(CHECK_ONLY_SDC) $sdc
  set ::env(CHECK_SETUP) [expr {$sdc in [list $::env(FLOW_SDC) $::env(FUNC_SDC)]}]
  catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} output
  set seen 0
  foreach line [split $output \n] {
    if {[regexp {^(PASS|FAIL) } $line]} {
      puts $line
      incr seen
      if {[string match FAIL* $line]} {
        incr failures
      }
    }
  }
  if {$seen == 0} {
    verdict "sdc [file tail $sdc]" 0 "the check session gave no verdict"
  }
}
unset ::env(CHECK_ONLY_SDC)

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
if {$opened} {
  puts "check_floorplan: all checks passed but $opened listed open"
} else {
  puts "check_floorplan: all checks passed"
}
