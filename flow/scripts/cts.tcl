source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners 3_place.odb
read_constraints
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(GPL_DONT_USE)

# MEMORY CLOCK PINS
# The tree builder gives the memories a macro tree of their own, clocked well apart from the
# flops. Their clock pins leave the net here and join the register tree once it is built.
set memory_clock_pins {}
foreach inst [macros] {
  set pin [$inst findITerm $::env(CTS_MACRO_CLOCK_PIN)]
  lappend memory_clock_pins $pin
  $pin disconnect
}

# CLOCK GATES
# Synthesis maps every gate to the RTL's ICGx1. On the routed block of the first gated run the
# latest flop sat behind one, whose stage took 43 ps at SS, and the insertion delay reached
# 352.6 ps. Each gate becomes CTS_GATE_CELL before the tree is built.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set gates {}
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gates $inst
  }
}

# GATE CLONES
# One gate drives up to 64 flops spread over 70 um, and the builder gave such nets subtrees whose
# leaf buffers stood up to 45 um from their flops (r12: 212 ps of slew, 60 ps of leaf wire). Its
# estimate of those subtrees set the latency that every other branch was padded to. Each gate is
# cloned instead, one copy for each cluster of at most CTS_GATE_SINKS flops within
# CTS_GATE_DIAMETER, placed at the cluster's centre, so that the builder sees small compact nets.
proc split_sinks {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  if {$count < 2 || ($count <= $::env(CTS_GATE_SINKS) && max($width, $height) <= [dbu $::env(CTS_GATE_DIAMETER)])} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -index 0 $sinks]]
  set half [expr {$count / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

proc place_at_centre {inst sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x / [llength $sinks] - [$master getWidth] / 2}] \
    [expr {$y / [llength $sinks] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set clones 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list [$iterm getName] $x $y $iterm]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set parts [split_sinks $sinks]
  place_at_centre $gate [lindex $parts 0]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set clone [odb::dbInst_create [block] $gate_master "[$gate getName]_clone$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create [block] "[$net getName]_clone$index"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $part {
      set iterm [lindex $sink 3]
      $iterm disconnect
      $iterm connect $clone_net
    }
    place_at_centre $clone $part
    incr clones
  }
}
puts "Clock gates: [llength $gates], clones added: $clones"
connect_supplies
detailed_placement

# TREE
# Named clock nets get a tree and the nets behind the gates don't, so every gate drives its
# flops directly and sits where a leaf buffer would.
repair_clock_inverters
set tree_options [list -buf_list $::env(CTS_BUFFER) -root_buf $::env(CTS_BUFFER) -sink_clustering_enable \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
  -apply_ndr none -dont_use_dummy_load]
if {!$::env(CTS_GATE_TREES)} {
  lappend tree_options -clk_nets {clk reg_clk tck}
}
clock_tree_synthesis {*}$tree_options

# LEAF BUFFERS AT THEIR LOADS
# The builder can leave a buffer far from the loads that it drives (r12: a gated leaf buffer 45 um
# from its six flops). Every tree buffer more than CTS_BUFFER_RECENTRE from the centre of its loads
# moves there, leaves first, so that the long wire is the one into the buffer and not the one
# that fans out to the flops.
proc tree_level {inst} {
  set level 0
  set frontier [list $inst]
  while {[llength $frontier] && $level < 20} {
    set next {}
    foreach buffer $frontier {
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [string match clkbuf_* [$load getName]]} {
          lappend next $load
        }
      }
    }
    if {![llength $next]} {
      break
    }
    set frontier $next
    incr level
  }
  return $level
}

set tree_buffers {}
foreach inst [[block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    lappend tree_buffers [list [tree_level $inst] [$inst getName] $inst]
  }
}
set moved 0
foreach entry [lsort -integer -index 0 [lsort -index 1 $tree_buffers]] {
  set inst [lindex $entry 2]
  set output [$inst findITerm Y]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [$iterm getName] $x $y]
    }
  }
  if {![llength $loads]} {
    continue
  }
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  set old [list $x $y]
  place_at_centre $inst $loads
  lassign [$inst getLocation] x y
  set distance [expr {abs($x + [$master getWidth] / 2 - [lindex $old 0]) + abs($y + [$master getHeight] / 2 - [lindex $old 1])}]
  if {$distance <= [dbu $::env(CTS_BUFFER_RECENTRE)]} {
    $inst setLocation [expr {[lindex $old 0] - [$master getWidth] / 2}] [expr {[lindex $old 1] - [$master getHeight] / 2}]
  } else {
    incr moved
  }
}
puts "Tree buffers moved to their loads: $moved of [llength $tree_buffers]"

# GATES OUT OF REACH
# A gate's clock pin loads its net four times as much as a flop's. The builder's clusters can
# leave one gate 20 um from a leaf buffer whose other loads stand within 8 um, and that pin then
# had the worst slew of the block on the trial's global routes (55.5 ps at TT). Gates farther than
# CTS_GATE_REACH from their driver get a buffer of their own at their centre,
# fed from the driver's input net, so they keep the same depth.
set reach [dbu $::env(CTS_GATE_REACH)]
set far_gates [dict create]
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set source [driver [$clock_pin getNet]]
  if {$source eq "NULL" || ![string match clkbuf_* [[$source getInst] getName]]} {
    continue
  }
  lassign [$source getAvgXY] found source_x source_y
  lassign [$clock_pin getAvgXY] found x y
  if {abs($x - $source_x) + abs($y - $source_y) > $reach} {
    dict lappend far_gates [[$source getInst] getName] [list [$clock_pin getName] $x $y $clock_pin]
  }
}
set reach_buffers 0
foreach name [lsort [dict keys $far_gates]] {
  set source_inst [[block] findInst $name]
  set input_net [[signal_input $source_inst] getNet]
  foreach group [split_sinks [dict get $far_gates $name]] {
    set buffer [odb::dbInst_create [block] [$source_inst getMaster] "clkbuf_reach_$reach_buffers"]
    set net [odb::dbNet_create [block] "clknet_reach_$reach_buffers"]
    $net setSigType CLOCK
    [signal_input $buffer] connect $input_net
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      set pin [lindex $sink 3]
      $pin disconnect
      $pin connect $net
    }
    place_at_centre $buffer $group
    incr reach_buffers
  }
}
puts "Gates out of reach: [dict size $far_gates] leaf nets, $reach_buffers buffers added"

# GATES ABOVE THE LEAVES
# The builder can hang a gate on a buffer one level above the leaves. In the trial r22 such a
# gate clocked the feature port's data registers 70 ps before the mean at SS, past the port skew
# that sign-off allows. A clk gate with fewer tree buffers above it than most gates have gets
# buffers at its own place until it has as many.
proc buffers_above {pin} {
  set count 0
  set net [$pin getNet]
  while {1} {
    set source [driver $net]
    if {$source eq "NULL" || ![string match clkbuf_* [[$source getInst] getName]]} {
      return [list $count [$net getName]]
    }
    incr count
    set net [[signal_input [$source getInst]] getNet]
  }
}

set gate_depths {}
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [buffers_above [$inst findITerm CLK]] count root
    if {$root eq "clk"} {
      lappend gate_depths [list $count $inst]
    }
  }
}
set depth_count [dict create]
foreach entry $gate_depths {
  dict incr depth_count [lindex $entry 0]
}
set usual_depth [lindex [lsort -integer -stride 2 -index 1 -decreasing $depth_count] 0]
set raise_buffers 0
foreach entry $gate_depths {
  lassign $entry count inst
  set clock_pin [$inst findITerm CLK]
  lassign [$clock_pin getAvgXY] found x y
  for {} {$count < $usual_depth} {incr count} {
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::env(CTS_BUFFER)] "clkbuf_raise_$raise_buffers"]
    set net [odb::dbNet_create [block] "clknet_raise_$raise_buffers"]
    $net setSigType CLOCK
    [signal_input $buffer] connect [$clock_pin getNet]
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    place_at_centre $buffer [list [list [$clock_pin getName] $x $y]]
    incr raise_buffers
  }
}
puts "Gates above the leaves: $raise_buffers buffers added, most clk gates $usual_depth buffers deep"
connect_supplies
detailed_placement

# TRUNK
# clk enters at the middle of the south edge. A root buffer at the port drives the trunk north
# to the die centre, where it meets the register tree and the clock gates' tree. The centre lies
# on the south edge of a memory column, so the trunk ends in the first free row below the halo.
proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

lassign [centre_of [lindex [[lindex [[[block] findBTerm clk] getBPins] 0] getBoxes] 0]] port_x port_y
lassign [centre_of [[block] getDieArea]] centre_x centre_y
set halo [dbu $::env(MACRO_HALO)]
foreach inst [macros] {
  set box [$inst getBBox]
  if {$port_x > [$box xMin] - $halo && $port_x < [$box xMax] + $halo &&
      $centre_y > [$box yMin] - $halo && $centre_y < [$box yMax] + $halo} {
    set centre_y [expr {[$box yMin] - $halo - [dbu 1.0]}]
  }
}
set root_y [expr {[[[block] getCoreArea] yMin] + [dbu 0.5]}]

insert_buffer -net clk -buffer_cell $::env(CTS_ROOT_BUFFER) \
  -location [list [microns $port_x] [microns $root_y]] -buffer_name clk_trunk_root -net_name clk_trunk
set trunk_root [[lindex [[[block] findNet clk] getITerms] 0] getInst]
set trunk_net [[$trunk_root findITerm Y] getNet]

# The builder strung the delay buffers that balance the register tree against the gated one
# along the way from the port. With the trunk in place they gather at its end.
set net $trunk_net
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match delaybuf* [$inst getName]]} {
      $inst setLocation $port_x $centre_y
      set next [[$inst findITerm Y] getNet]
    }
  }
  if {$next eq ""} {
    break
  }
  set net $next
}
detailed_placement

# MEMORIES ON THE TREE
# Each memory finds the leaf net whose buffer stands nearest its clock pin. A memory's clock pin
# loads 25 fF, ten gates' worth, and hung on a leaf of gates it gave that leaf's gates the worst
# slew of the trial's global routes (58.7 ps at TT). Beyond CTS_MACRO_REACH of the leaf buffer,
# which is 0 so that it holds for every memory, a buffer beside the pin hangs CTS_MACRO_CLIMB
# levels above the leaf instead.
proc tree_source {net} {
  while {[set source [driver $net]] ne "NULL"} {
    set inst [$source getInst]
    if {![is_buffer [$inst getMaster]]} {
      break
    }
    set net [[signal_input $inst] getNet]
  }
  return $net
}

set leaves {}
foreach net [[block] getNets] {
  set source [driver $net]
  if {$source eq "NULL" || ![is_buffer [[$source getInst] getMaster]]} {
    continue
  }
  set clocks_flops 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      set clocks_flops 1
      break
    }
  }
  if {$clocks_flops && [[tree_source $net] getName] eq "clk"} {
    lassign [[$source getInst] getLocation] x y
    lappend leaves [list $net $x $y]
  }
}
puts "Leaf nets of the clk register tree: [llength $leaves]"

set reach [dbu $::env(CTS_MACRO_REACH)]
foreach pin $memory_clock_pins {
  lassign [centre_of [$pin getBBox]] pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set inst [$pin getInst]
  if {$best_distance <= $reach} {
    $pin connect $best
    puts [format "%s on %s, %.1f um from its buffer" [$inst getName] [$best getName] [microns $best_distance]]
    continue
  }
  set parent $best
  for {set level 0} {$level < $::env(CTS_MACRO_CLIMB)} {incr level} {
    set parent [[signal_input [[driver $parent] getInst]] getNet]
  }
  $pin connect $parent
  set side [expr {[$inst getOrient] in {MY R180} ? 1 : -1}]
  set box [$inst getBBox]
  set x [expr {$side > 0 ? [$box xMax] + $halo + [dbu 1.0] : [$box xMin] - $halo - [dbu 1.0]}]
  insert_buffer -load_pins [get_pins [$inst getName]/[[$pin getMTerm] getName]] -buffer_cell $::env(CTS_MACRO_BUFFER) \
    -location [list [microns $x] [microns $pin_y]] -buffer_name [$inst getName]_clock_buffer
  puts [format "%s through a buffer on %s, %.1f um from the leaf buffer" [$inst getName] [$parent getName] \
    [microns $best_distance]]
}
detailed_placement

# TIMING REPAIR
set_tree_wire_rc
estimate_parasitics -placement
read_tree_constraints
report_corners cts_tree
report_clock_latency -clocks clk > $flow_dir/reports/cts_latency.txt

# Slew and capacitance first, with a margin for the wires that routing adds: the routed
# block of the first pass still had 120 pins over the slew limit at the slow corner.
repair_design -slew_margin $::env(CTS_SLEW_MARGIN) -cap_margin $::env(CTS_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS)
report_hold_before cts $::env(CTS_HOLD_MARGIN)
repair_hold_paths $::env(CTS_HOLD_MARGIN)

detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement
read_tree_constraints

# CLOCK WIRING RULE
# Double spacing on the trunk and every clock net that drives only tree cells. The width stays
# the default, since M5 and M6 allow only the widths of their width tables (0.024 and then
# 0.12 um on M5), and double-width wires left thousands of markers in detailed routing. The rule
# goes on after repair, which stops on nets that carry one (ODB-0445).
proc clock_nets {roots} {
  set found {}
  set frontier $roots
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend frontier [[$inst findITerm GCLK] getNet]
      } elseif {[is_buffer $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

create_ndr -name clock_spaced -spacing [list $::env(CTS_NDR_LAYERS) *2]
set ndr [[block] findNonDefaultRule clock_spaced]
set ruled 0
foreach net [concat [list [[block] findNet clk]] [clock_nets [list $trunk_net [[block] findNet reg_clk] [[block] findNet tck]]]] {
  set trunk 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && ![is_buffer $master] && ![string match ICG* [$master getName]]} {
      set trunk 0
      break
    }
  }
  if {$trunk} {
    $net setNonDefaultRule $ndr
    incr ruled
  }
}
puts "Clock nets with the double rule: $ruled"

write_checkpoint 4_cts.odb

# The tree check reads the stage's last estimate. One set of wire values serves every corner, so
# the slow corner's file serves the check's three.
estimate_parasitics -placement -spef_file $flow_dir/4_cts_estimate.spef

# REPORTS
report_corners cts
report_clock_latency -clocks {clk reg_clk tck} > $flow_dir/reports/cts_latency.txt
report_clock_skew > $flow_dir/reports/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/reports/cts_endpoints.txt
save_layout_image $flow_dir/images/cts.png
