source [file join [file dirname [info script]] common.tcl]

set start_time [clock seconds]
set base [file normalize $::env(METAL_ECO_BASE)]
set edits_file $::env(METAL_ECO_EDITS)
set out_dir [file normalize $::env(METAL_ECO_DIR)]
set prefix $::env(SPARE_PREFIX)
if {[file normalize [file join $out_dir final.odb]] eq $base} {
  error "metal ECO: the base $base would be overwritten"
}
file mkdir $out_dir

read_db $base
set units [[block] getDbUnitsPerMicron]

# EDIT FILE
set edits {}
set fh [open $edits_file]
set line_number 0
while {[gets $fh line] >= 0} {
  incr line_number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set command [lindex $words 0]
  set arguments [lrange $words 1 end]
  set expected [dict create create_net 1 disconnect 2 connect 3]
  if {![dict exists $expected $command]} {
    error "$edits_file:$line_number: unknown edit '$command'"
  }
  if {[llength $arguments] != [dict get $expected $command]} {
    error "$edits_file:$line_number: $command takes [dict get $expected $command] arguments, got '$line'"
  }
  lappend edits [list $line_number $command {*}$arguments]
}
close $fh
if {![llength $edits]} {
  error "$edits_file holds no edit"
}

proc is_spare {inst} {
  return [expr {[string first $::prefix [$inst getName]] == 0}]
}

# An instance pin of a logic cell, never of fill, decap, taps or a supply pin
proc find_pin {where inst_name pin_name} {
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "$where: no instance $inst_name"
  }
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]] ||
      [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    error "$where: $inst_name ([$master getName]) is no logic cell"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$where: [$master getName] has no pin $pin_name"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "$where: $inst_name/$pin_name is a supply pin"
  }
  return $iterm
}

proc find_net {where name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "$where: no net $name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "$where: $name is a supply net"
  }
  return $net
}

# BASE STATE
proc cell_state {} {
  set state [dict create]
  foreach inst [[block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

# A net's wire as a sorted list of its segments and vias, so that a wire that the router
# writes again in another order still compares equal. Length runs along the points.
set decoder [odb::dbWireDecoder]
proc wire_record {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list {} 0 0]
  }
  $::decoder begin $wire
  set shapes {}
  set length 0
  set vias 0
  set previous {}
  while {[set opcode [$::decoder next]] != 12} {
    switch -- $opcode {
      0 - 1 - 2 - 3 {
        set previous {}
      }
      4 - 5 {
        set point [lrange [$::decoder getPoint] 0 1]
        if {$previous ne "" && $point ne $previous} {
          incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          lappend shapes [list [[$::decoder getLayer] getName] {*}[lsort [list $previous $point]]]
        }
        set previous $point
      }
      6 {
        incr vias
        lappend shapes [list via [[$::decoder getVia] getName] $previous]
      }
      7 {
        incr vias
        lappend shapes [list via [[$::decoder getTechVia] getName] $previous]
      }
    }
  }
  return [list [lsort $shapes] $length $vias]
}

proc wire_state {} {
  set state [dict create]
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      dict set state [$net getName] [wire_record $net]
    }
  }
  return $state
}

set cells_before [cell_state]
set wires_before [wire_state]
puts "metal ECO: base $base, [dict size $cells_before] cells, [dict size $wires_before] signal nets"

# EDITS
set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_CLOCK_LAYERS)
global_route -start_incremental

set touched_nets {}
set touched_insts {}
set freed_pins {}
set spares_used {}
foreach edit $edits {
  set arguments [lassign $edit line_number command]
  set where "$edits_file:$line_number"
  switch -- $command {
    create_net {
      set name [lindex $arguments 0]
      if {[[block] findNet $name] ne "NULL"} {
        error "$where: net $name exists already"
      }
      set net [odb::dbNet_create [block] $name]
      $net setSigType SIGNAL
      lappend touched_nets $net
    }
    disconnect {
      lassign $arguments inst_name pin_name
      set iterm [find_pin $where $inst_name $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "$where: $inst_name/$pin_name is not connected"
      }
      set inst [$iterm getInst]

      # Spares, their ties and tie nets are dont_touch, which odb enforces on connect and
      # disconnect. The flags are lifted for the edit and set again after it.
      set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch [lindex $held 0]
      $net setDoNotTouch [lindex $held 1]
      lappend touched_nets $net
      lappend touched_insts $inst
      lappend freed_pins "$inst_name/$pin_name"
    }
    connect {
      lassign $arguments inst_name pin_name net_name
      set iterm [find_pin $where $inst_name $pin_name]
      set net [find_net $where $net_name]
      set inst [$iterm getInst]
      if {![is_spare $inst] && "$inst_name/$pin_name" ni $freed_pins} {
        error "$where: $inst_name is no spare, and only pins that this change disconnects may be connected"
      }
      if {[$iterm getNet] ne "NULL"} {
        error "$where: $inst_name/$pin_name is on [[$iterm getNet] getName], disconnect it first"
      }
      set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch [lindex $held 0]
      $net setDoNotTouch [lindex $held 1]
      lappend touched_nets $net
      lappend touched_insts $inst
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
set touched_insts [lsort -unique $touched_insts]

# CONNECTIVITY
# Every touched net has one driver and a load, and no input of a touched cell is left open.
foreach net $touched_nets {
  set drivers 0
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  # A spare tie whose every input was taken keeps its net without a load.
  set tie_net [expr {$drivers == 1 && [llength [$net getITerms]] == 1 &&
    [is_spare [[lindex [$net getITerms] 0] getInst]] && [$net getBTerms] eq ""}]
  if {$drivers != 1 || ($loads == 0 && !$tie_net)} {
    error "metal ECO: net [$net getName] has $drivers drivers and $loads loads after the edits"
  }
}
foreach inst $touched_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "metal ECO: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
  if {[is_spare $inst]} {
    lappend spares_used $inst
  }
}

# ROUTING
# Only the touched nets lose their wires. The router keeps the segments and vias of every other
# net, but writes the clock nets under the spaced rule back without their TAPER marks. The rule's
# widths are the defaults, so their drawn shapes stay the same.
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $out_dir/drc.rpt -verbose 1

# PLACEMENT CHECK
set cells_after [cell_state]
if {$cells_after ne $cells_before} {
  set changed 0
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      incr changed
    }
  }
  error "metal ECO: the placement changed: [expr {[dict size $cells_after] - [dict size $cells_before]}] cells added,\
    $changed new, moved, resized or re-placed"
}

write_db $out_dir/final.odb
write_def $out_dir/final.def

# REPORT
set wires_after [wire_state]
set rerouted {}
set length_added 0
set vias_added 0
dict for {name record} $wires_after {
  lassign $record shapes length vias
  set old [list {} 0 0]
  if {[dict exists $wires_before $name]} {
    set old [dict get $wires_before $name]
  }
  if {$shapes ne [lindex $old 0]} {
    lappend rerouted [list $name [expr {$length - [lindex $old 1]}] [expr {$vias - [lindex $old 2]}]]
    incr length_added [expr {$length - [lindex $old 1]}]
    incr vias_added [expr {$vias - [lindex $old 2]}]
  }
}

set violations -1
if {[file exists $out_dir/drc.rpt]} {
  set fh [open $out_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
} else {
  set violations 0
}
set unrouted {}
foreach net $touched_nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}

set fh [open $out_dir/metal_eco.txt w]
puts $fh "# generated by flow/scripts/metal_eco.tcl"
puts $fh "base $base"
puts $fh "edits [file normalize $edits_file]"
puts $fh "touched_nets [llength $touched_nets]"
foreach net $touched_nets {
  puts $fh "touched_net [$net getName]"
}
puts $fh "rerouted_nets [llength $rerouted]"
foreach entry $rerouted {
  lassign $entry name length vias
  puts $fh [format "rerouted_net %s wire_um %+.3f vias %+d" $name [expr {double($length) / $units}] $vias]
}
puts $fh [format "wire_added_um %.3f" [expr {double($length_added) / $units}]]
puts $fh "vias_added $vias_added"
puts $fh "router_violations $violations"
puts $fh "unrouted_nets [llength $unrouted] $unrouted"
puts $fh "spares_used [llength $spares_used]"
foreach inst $spares_used {
  lassign [$inst getLocation] x y
  puts $fh [format "spare %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
puts $fh "cells_changed 0"
puts $fh "seconds [expr {[clock seconds] - $start_time}]"
close $fh
puts [exec cat $out_dir/metal_eco.txt]

if {[llength $unrouted] || $violations != 0} {
  error "metal ECO: [llength $unrouted] touched nets unrouted, $violations router violations"
}
