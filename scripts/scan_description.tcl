set final_odb $::env(FINAL_ODB)
set description $::env(SCAN_DESCRIPTION)
set sdc_dir [file normalize [file join [file dirname [info script]] .. flow sdc]]

read_db $final_odb
set block [ord::get_db_block]
set problems {}

# MODE SETTINGS
# scan_en, test_mode and the clock periods are taken from the shift and capture
# constraints, so that the description states what the timing sign-off assumed.
proc read_mode {sdc} {
  set fh [open $sdc]
  set text [read $fh]
  close $fh
  set mode [dict create]
  foreach name {clk_period reg_clk_period} {
    if {![regexp "set $name (\[0-9.\]+)" $text -> value]} {
      error "no $name in $sdc"
    }
    dict set mode $name $value
  }
  foreach {-> value port} [regexp -all -inline {set_case_analysis ([01]) \[get_ports (\w+)\]} $text] {
    dict set mode $port $value
  }
  foreach port {scan_en test_mode} {
    if {![dict exists $mode $port]} {
      error "no case analysis of $port in $sdc"
    }
  }
  return $mode
}

set shift [read_mode $sdc_dir/latdec_shift.sdc]
set capture [read_mode $sdc_dir/latdec_capture.sdc]
if {[dict get $shift clk_period] != [dict get $shift reg_clk_period]} {
  lappend problems "shift periods of clk and reg_clk differ, but both come from one tester source"
}
set shift_mhz [format %g [expr {1.0e6 / [dict get $shift clk_period]}]]

# The resets are not in the constraints. trst_n is held low in both modes so that
# the TAP, which is off scan, stays in Test-Logic-Reset and holds its MBIST request
# low. In test mode rst_n and reg_rst_n drive the domain resets directly, so the
# pattern sets them in capture.
set settings [list \
  scan_en [dict get $shift scan_en] [dict get $capture scan_en] \
  test_mode [dict get $shift test_mode] [dict get $capture test_mode] \
  rst_n 1 pattern \
  reg_rst_n 1 pattern \
  trst_n 0 0]
foreach {port shift_value capture_value} $settings {
  if {[$block findBTerm $port] eq "NULL"} {
    lappend problems "no port $port"
  }
}

# TRACING
proc instance_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Back from an input pin through repeaters and clock gates to the port that drives it.
proc source_port {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      incr inversions [is_inverter $master]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" 0]
}

# Forward from a net through repeaters to the one scan input that it feeds: a scan
# flop's SI, a lockup latch's D or a scan_out port. A scan path also feeds
# functional logic, which is passed over.
proc next_element {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
        lappend found [list lockup $inst $inversions]
      } elseif {[is_repeater $master]} {
        lappend queue [list [output_net $inst] [expr {$inversions + [is_inverter $master]}]]
      }
    }
  }
  return $found
}

proc element_text {element} {
  lassign $element kind object
  if {$kind eq "port"} {
    return "port [$object getName]"
  }
  return "$kind [instance_name $object]"
}

# CHAINS
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chain_ports $index
  }
}
set chain_ports [lsort -integer $chain_ports]

set chains {}
set on_chain [dict create]
foreach chain $chain_ports {
  set scan_out "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inversions 0
  set flops {}
  set lockups {}
  while 1 {
    set found [next_element $net]
    if {[llength $found] != 1} {
      set after [expr {[llength $flops] ? "flop [lindex $flops end 0]" : "scan_in\[$chain\]"}]
      set reached [lmap element $found {element_text $element}]
      lappend problems "chain $chain: after $after the scan path reaches [llength $found] scan inputs ([join $reached {, }])"
      break
    }
    lassign [lindex $found 0] kind object repeater_inversions
    incr inversions $repeater_inversions
    if {$kind eq "port"} {
      if {[$object getName] ne $scan_out} {
        lappend problems "chain $chain ends at [$object getName], not at $scan_out"
      }
      break
    }
    set name [instance_name $object]
    lassign [source_port [$object findITerm CLK]] clock clock_inversions
    if {$clock ni {clk reg_clk} || $clock_inversions % 2} {
      lappend problems "chain $chain: $kind $name is clocked from '$clock' with $clock_inversions inversions"
    }
    if {$kind eq "lockup"} {
      if {![llength $flops] || $clock ne [lindex $flops end 1]} {
        lappend problems "chain $chain: lockup $name is not clocked by the flop before it"
      }
      lappend lockups [list $name $clock [expr {[llength $flops] - 1}]]
      set net [output_net $object]
      continue
    }
    if {[dict exists $on_chain $name]} {
      lappend problems "chain $chain: flop $name is already on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $chain
    lassign [source_port [$object findITerm SE]] enable enable_inversions
    if {$enable ne "scan_en" || $enable_inversions % 2} {
      lappend problems "chain $chain: SE of $name comes from '$enable' with $enable_inversions inversions"
    }
    lappend flops [list $name $clock $inversions]
    incr inversions
    set net [output_net $object]
  }
  lappend chains [list $chain $flops $lockups $inversions]
}

# CHECKS
# A chain that changes clock without a lockup latch would need the two clock trees
# balanced at shift, which nothing in the flow holds.
foreach entry $chains {
  lassign $entry chain flops lockups
  set crossings 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[lindex $flops $i 1] ne [lindex $flops [expr {$i - 1}] 1]} {
      incr crossings
      if {[lsearch -exact -index 2 $lockups [expr {$i - 1}]] < 0} {
        lappend problems "chain $chain changes clock after position [expr {$i - 1}] without a lockup latch"
      }
    }
  }
  if {$crossings != [llength $lockups]} {
    lappend problems "chain $chain has [llength $lockups] lockup latches for $crossings clock changes"
  }
}

set off_chain 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [instance_name $inst]]} {
    if {$off_chain < 10} {
      lappend problems "scan flop [instance_name $inst] is on no chain"
    }
    incr off_chain
  }
}
if {$off_chain > 10} {
  lappend problems "[expr {$off_chain - 10}] more scan flops are on no chain"
}

if {![llength $chains]} {
  lappend problems "no scan_in ports"
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "SCAN FAIL: $problem"
  }
  puts "SCAN FAIL: no description written"
  exit 1
}

# DESCRIPTION
set fh [open $description w]
puts $fh "# Scan description of [$block getName], generated by scripts/scan_description.tcl"
puts $fh "# from [file tail $final_odb] by tracing each chain from scan_in to scan_out."
puts $fh "# Edit the script, not this file."
puts $fh "#"
puts $fh "# One record a line, fields separated by blanks, '#' to the end of a line a comment."
puts $fh "#   block NAME"
puts $fh "#   shift_frequency MHZ                    clk and reg_clk in phase from one source"
puts $fh "#   clock PORT shift_period NS capture_period NS"
puts $fh "#   setting PORT shift VALUE capture VALUE  0, 1, or pattern (set by each pattern)"
puts $fh "#   chains N flops N"
puts $fh "#   chain INDEX scan_in PORT scan_out PORT length FLOPS lockups N inversions N polarity P"
puts $fh "#     segment INDEX clock PORT first POSITION last POSITION"
puts $fh "#     lockup INSTANCE clock PORT after POSITION"
puts $fh "#     flop POSITION INSTANCE CLOCK LOAD UNLOAD"
puts $fh "#   end chain INDEX"
puts $fh "#"
puts $fh "# Flops are listed in shift order. Position 0 takes scan_in; the flop at position"
puts $fh "# length-1 drives scan_out, and its bit is the first out of an unload. A chain"
puts $fh "# shifts one bit a cycle of its clocks, so it loads and unloads in length cycles."
puts $fh "# SDFH scan flops drive only QN, so each flop inverts on the way along the chain."
puts $fh "# LOAD counts the inversions from scan_in to the value that a flop holds, UNLOAD"
puts $fh "# those from that value to scan_out (its own QN included). A value is inverted"
puts $fh "# when the count is odd. The chain's inversions are LOAD + UNLOAD of every flop,"
puts $fh "# and polarity says whether scan_out returns scan_in inverted."
puts $fh "# Lockups are DLLx1 latches, transparent while their clock is low, clocked by the"
puts $fh "# flop before them, and add no cycle. Instance names are those of the netlist,"
puts $fh "# without the backslash of an escaped identifier."
puts $fh ""
puts $fh "block [$block getName]"
puts $fh "shift_frequency $shift_mhz"
foreach {clock key} {clk clk_period reg_clk reg_clk_period} {
  puts $fh [format "clock %s shift_period %g capture_period %g" $clock \
    [expr {[dict get $shift $key] / 1000.0}] [expr {[dict get $capture $key] / 1000.0}]]
}
foreach {port shift_value capture_value} $settings {
  puts $fh "setting $port shift $shift_value capture $capture_value"
}
puts $fh "chains [llength $chains] flops [dict size $on_chain]"

set lengths {}
set lockup_count 0
foreach entry $chains {
  lassign $entry chain flops lockups inversions
  set length [llength $flops]
  puts $fh ""
  puts $fh [format "chain %d scan_in scan_in\[%d\] scan_out scan_out\[%d\] length %d lockups %d inversions %d polarity %s" \
    $chain $chain $chain $length [llength $lockups] $inversions \
    [expr {$inversions % 2 ? "inverting" : "non-inverting"}]]

  set segment 0
  set first 0
  for {set i 1} {$i <= $length} {incr i} {
    if {$i == $length || [lindex $flops $i 1] ne [lindex $flops $first 1]} {
      puts $fh "segment $segment clock [lindex $flops $first 1] first $first last [expr {$i - 1}]"
      incr segment
      set first $i
    }
  }
  foreach lockup $lockups {
    lassign $lockup name clock after
    puts $fh "lockup $name clock $clock after $after"
  }

  set position 0
  foreach flop $flops {
    lassign $flop name clock load
    puts $fh "flop $position $name $clock $load [expr {$inversions - $load}]"
    incr position
  }
  puts $fh "end chain $chain"
  lappend lengths $length
  incr lockup_count [llength $lockups]
}
close $fh

puts "SCAN DESCRIPTION of [llength $chains] chains of [join [lsort -integer -unique $lengths] { or }] flops\
  with $lockup_count lockup latches in $description"
