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
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# TREE
# The builder balances the gated branches only when it finds them itself, from the clock ports.
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(CTS_BUFFER) -root_buf $::env(CTS_BUFFER) \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load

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

# MEMORIES ON THE REGISTER TREE
# Each memory takes the leaf net of the ungated clk tree whose buffer stands nearest its clock
# pin. Where that buffer is far, a buffer beside the pin hangs on the leaf's parent net instead,
# so that the long wire does not make the memory the latest sink.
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
  set parent [[signal_input [[driver $best] getInst]] getNet]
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

# REPORTS
report_corners cts
report_clock_latency -clocks {clk reg_clk tck} > $flow_dir/reports/cts_latency.txt
report_clock_skew > $flow_dir/reports/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/reports/cts_endpoints.txt
save_layout_image $flow_dir/images/cts.png
