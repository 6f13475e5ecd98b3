source [file join [file dirname [info script]] .. flow scripts common.tcl]
source [file join [file dirname [info script]] .. flow scripts corners.tcl]

set work $::env(HOLD_WORK)
set step $::env(HOLD_STEP)
set stages {cts grt eco}
set stage_db {cts 4_cts.odb grt 5_1_grt.odb eco 6_2_eco.odb}
set classes {scan_branch scan_cross lockup functional memory other}

proc fail {message} {
  puts stderr "hold_buffers: $message"
  exit 1
}

proc need_file {path} {
  if {![file exists $path]} {
    fail "missing input $path"
  }
  return $path
}

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc margin_of {stage} {
  return $::env([string toupper [string range $stage 0 2]]_HOLD_MARGIN)
}

proc pin_key {iterm} {
  return "[inst_key [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# Hold buffer names of a stage database, read into a database of its own.
proc hold_names {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db [need_file $path]
  set names [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[is_hold $inst]} {
      dict set names [$inst getName] 1
    }
  }
  odb::dbDatabase_destroy $db
  return $names
}

# ECO ROUNDS
# Each round runs in a session of its own, and each session logs the round it ran, so the log
# must count 1, 2 and so on against one limit, and the last line gives the rounds. A single line
# may count more than one round (a flow that ran its rounds in one session). Every round after
# the first must have left its pre-repair listing, and a listing of a round that the log does
# not count is stale.
proc eco_rounds {} {
  set log $::flow_dir/logs/eco.log
  set fh [open [need_file $log]]
  set lines [regexp -all -inline -line {^ECO rounds run:.*$} [read $fh]]
  close $fh
  if {![llength $lines]} {
    fail "$log has no line 'ECO rounds run', so the rounds of the ECO are not known"
  }
  set counts {}
  set limits {}
  foreach line $lines {
    if {![regexp {^ECO rounds run: ([0-9]+) of ([0-9]+)$} $line -> count limit]} {
      fail "$log: cannot parse '$line'"
    }
    lappend counts $count
    lappend limits $limit
  }
  set rounds [lindex $counts end]
  set limit [lindex $limits end]
  if {[llength [lsort -unique $limits]] > 1} {
    fail "$log counts the ECO rounds against different limits: [join $lines {, }]"
  }
  if {[llength $counts] > 1} {
    set expected 0
    foreach count $counts {
      if {$count != [incr expected]} {
        fail "$log counts rounds [join $counts {, }] in its sessions, not 1, 2 and so on"
      }
    }
  }
  if {$rounds < 1 || $rounds > $limit} {
    fail "$log counts $rounds ECO rounds of $limit"
  }
  for {set round 2} {$round <= $rounds} {incr round} {
    need_file $::flow_dir/reports/eco_hold_before_$round.txt
  }
  foreach path [glob -nocomplain $::flow_dir/reports/eco_hold_before_*.txt] {
    if {![regexp {eco_hold_before_([0-9]+)\.txt$} $path -> round] || $round < 2 || $round > $rounds} {
      fail "$path is no listing of the $rounds ECO rounds that logs/eco.log counts"
    }
  }
  return $rounds
}

proc hold_number {name} {
  if {![regexp {^hold([0-9]+)$} $name -> number]} {
    fail "$name is not numbered as the resizer numbers hold buffers"
  }
  return $number
}

# BRANCHES
# The clock gate whose GCLK a clock pin traces back to through buffers and inverters, or else
# the clock port.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[dict exists $::branch_of $net]} {
      return [dict get $::branch_of $net]
    }
    set branch ""
    foreach bterm [$net getBTerms] {
      set branch [$bterm getName]
    }
    if {$branch eq ""} {
      set source [driver $net]
      if {$source ne "NULL"} {
        set inst [$source getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
          set branch [inst_key $inst]
        } elseif {[is_buffer $master]} {
          set branch [clock_branch [signal_input $inst]]
        }
      }
    }
    if {$branch eq ""} {
      break
    }
    dict set ::branch_of $net $branch
    return $branch
  }
  fail "clock pin [pin_key $iterm] reaches neither a clock gate nor a clock port"
}

# CHAINS OF BUFFERS
# Forward through buffers and inverters to the pins that take the signal, back to the pin or
# port that drives it.
proc chain_sinks {inst} {
  set sinks {}
  set frontier [list [[$inst findITerm Y] getNet]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer [$load getMaster]]} {
        set output [[$load findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      } else {
        lappend sinks [list pin $iterm]
      }
    }
  }
  return $sinks
}

proc chain_source {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      fail "[inst_key $inst]/A is not connected"
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      fail "no driver for [inst_key $inst]/A"
    }
    set inst [$source getInst]
    if {![is_buffer [$inst getMaster]]} {
      return [list pin $source]
    }
  }
}

# CLASSES
# A scan hop is a sink at SI, split by the branches of the two flops. A hop into or out of a
# lockup latch is a lockup hop. Memory pins, flop D pins and logic inputs take their own class,
# and a chain that reaches several classes takes the first of the list in this order.
proc sink_class {sink source} {
  lassign $sink kind object
  if {$kind eq "port"} {
    return [list other "output port"]
  }
  set inst [$object getInst]
  set master [$inst getMaster]
  set cell [$master getName]
  set pin [[$object getMTerm] getName]
  if {[$master isBlock]} {
    return [list memory "memory pin"]
  }
  if {[string match DLL* $cell] && [string match scan_lockup_* [$inst getName]]} {
    return [list lockup "into lockup"]
  }
  if {[string match SDFH* $cell] && $pin eq "SI"} {
    lassign $source source_kind source_object
    if {$source_kind eq "port"} {
      return [list other "scan input port"]
    }
    set driver [$source_object getInst]
    set driver_cell [[$driver getMaster] getName]
    if {[string match DLL* $driver_cell] && [string match scan_lockup_* [$driver getName]]} {
      return [list lockup "out of lockup"]
    }
    if {![string match SDFH* $driver_cell]} {
      fail "[pin_key $object] is driven by [pin_key $source_object], not by a scan flop or a lockup"
    }
    set from [clock_branch [$driver findITerm CLK]]
    set to [clock_branch [$inst findITerm CLK]]
    if {$from eq $to} {
      return [list scan_branch "scan hop"]
    }
    if {[lindex [clock_port [$driver findITerm CLK]] 0] ne [lindex [clock_port [$inst findITerm CLK]] 0]} {
      return [list scan_cross "scan hop between clocks"]
    }
    return [list scan_cross "scan hop between branches"]
  }
  if {$pin eq "SE"} {
    return [list other "scan enable"]
  }
  if {[string match scan_out_buffer_* [$inst getName]]} {
    return [list other "scan output"]
  }
  if {[$master isSequential] && $pin eq "D"} {
    return [list functional "flop D"]
  }
  if {[$master isSequential] || [string match ICG* $cell]} {
    return [list functional "sequential $pin"]
  }
  return [list functional "logic input"]
}

# NETLIST STEP
# Every hold buffer of the final layout with its stage, class, driver and sink pins.
if {$step eq "netlist"} {
  set names {}
  foreach {stage file} $stage_db {
    dict set names $stage [hold_names $flow_dir/$file]
  }
  if {[dict size [hold_names $flow_dir/3_place.odb]]} {
    fail "3_place.odb already holds hold buffers, so the clock-tree stage is not the first"
  }

  # The resizer numbers hold buffers in order, and a later session numbers its own above those
  # already in the block (checked on the stages below). The block behind round k's listing
  # holds the buffers of the rounds before it, so the highest ECO buffer with a pin in that
  # listing is the last one inserted before round k.
  set rounds [eco_rounds]
  set last_before {}
  for {set round 2} {$round <= $rounds} {incr round} {
    set highest ""
    set fh [open $flow_dir/reports/eco_hold_before_$round.txt]
    while {[gets $fh line] >= 0} {
      if {[regexp {^(hold[0-9]+)/} $line -> name] && [dict exists $names eco $name] &&
          ![dict exists $names grt $name]} {
        set number [hold_number $name]
        if {$highest eq "" || $number > [hold_number $highest]} {
          set highest $name
        }
      }
    }
    close $fh
    if {$highest eq ""} {
      fail "eco_hold_before_$round.txt names no ECO hold buffer, so the round of the ECO's buffers is not known"
    }
    if {[llength $last_before] && [hold_number $highest] < [hold_number [lindex $last_before end]]} {
      fail "eco_hold_before_$round.txt names no ECO buffer above $highest, fewer than the listing before it"
    }
    lappend last_before $highest
  }
  set fh [open $work/rounds.txt w]
  puts $fh "rounds $rounds"
  set round 1
  foreach name $last_before {
    puts $fh "before [incr round] $name"
  }
  close $fh

  need_file $flow_dir/final.odb
  load_checkpoint final.odb

  set branch_of [dict create]
  set records {}
  foreach inst [[block] getInsts] {
    if {![is_hold $inst]} {
      continue
    }
    set name [$inst getName]
    set master [$inst getMaster]
    set cell [$master getName]
    if {![is_buffer $master] || [is_inverter $master]} {
      fail "$name is an instance of $cell, which is neither a buffer nor a delay cell"
    }

    # The first stage database holding it put it in, and every later one must keep it.
    set stage ""
    foreach candidate $stages {
      set present [dict exists [dict get $names $candidate] $name]
      if {$stage eq "" && $present} {
        set stage $candidate
      } elseif {$stage ne "" && !$present} {
        fail "$name is in the $stage database but not in the $candidate one"
      }
    }
    if {$stage eq ""} {
      fail "$name is in no stage database"
    }
    if {$stage eq "eco" && $rounds > 1} {
      set round 1
      foreach highest $last_before {
        incr round [expr {[hold_number $name] > [hold_number $highest]}]
      }
      set stage eco$round
    }

    set source [chain_source $inst]
    set sinks [chain_sinks $inst]
    if {![llength $sinks]} {
      fail "$name drives no pin"
    }
    set found {}
    set pins {}
    foreach sink $sinks {
      lappend found [sink_class $sink $source]
      lassign $sink kind object
      lappend pins [expr {$kind eq "port" ? $object : [pin_key $object]}]
    }
    set class ""
    foreach candidate $classes {
      set match [lsearch -index 0 -inline $found $candidate]
      if {$match ne ""} {
        set class $candidate
        set detail [lindex $match 1]
        break
      }
    }
    if {$class eq ""} {
      fail "$name cannot be classified: $found"
    }
    set kinds [lsort -unique [lmap item $found {lindex $item 0}]]
    lassign $source kind object
    set driver [expr {$kind eq "port" ? $object : [pin_key $object]}]
    lappend records [list $name $stage $class $detail [llength $kinds] $driver [join [lsort -unique $pins] ,] $cell]
  }

  # Stage numbering
  set previous ""
  foreach stage $stages {
    set numbers [lsort -integer [lmap record $records {
      if {![string match $stage* [lindex $record 1]]} continue
      hold_number [lindex $record 0]
    }]]
    if {![llength $numbers]} {
      continue
    }
    if {$previous ne "" && [lindex $numbers 0] < [lindex $previous 1]} {
      fail "$stage buffer hold[lindex $numbers 0] is numbered below [lindex $previous 0] buffer hold[lindex $previous 1],\
        so the numbers do not give the order of insertion"
    }
    set previous [list $stage [lindex $numbers end]]
  }

  # Every scan hop of the layout, buffered or not, by the branches at its two ends.
  set hops [dict create]
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    set buffered 0
    while {[set source [driver $net]] ne "NULL" && [is_buffer [[$source getInst] getMaster]]} {
      incr buffered [is_hold [$source getInst]]
      set net [[signal_input [$source getInst]] getNet]
    }
    if {$source eq "NULL" || ![string match SDFH* [[[$source getInst] getMaster] getName]]} {
      continue
    }
    set same [expr {[clock_branch [[$source getInst] findITerm CLK]] eq [clock_branch [$inst findITerm CLK]]}]
    set key [expr {$same ? "scan_branch" : "scan_cross"}]
    dict incr hops "$key hops"
    dict incr hops "$key buffered" [expr {$buffered > 0}]
    dict incr hops "$key buffers" $buffered
  }
  set fh [open $work/hops.txt w]
  dict for {key count} $hops {
    puts $fh "$key $count"
  }
  close $fh

  set fh [open $work/buffers.txt w]
  puts $fh "# buffer stage class detail classes_reached driver sinks master"
  foreach record [lsort -dictionary -index 0 $records] {
    puts $fh [join [lmap field $record {string map {" " _} $field}] " "]
  }
  close $fh
  puts "hold buffers: [llength $records]"
  exit 0
}

proc read_buffers {} {
  set records {}
  set fh [open [need_file $::work/buffers.txt]]
  while {[gets $fh line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 8} {
      fail "buffers.txt: cannot parse '$line'"
    }
    lappend records $line
  }
  close $fh
  return $records
}

# The delay that each hold buffer of the block adds at FF, with its own slew and load.
proc write_delays {path} {
  set fh [open $path w]
  puts $fh "# buffer master delay_rise_ps delay_fall_ps input_slew_ps load_ff"
  set names [lmap cell [get_cells hold*] {get_full_name $cell}]
  foreach inst [lsort $names] {
    set master [get_property [get_cells $inst] ref_name]
    sta::redirect_string_begin
    report_dcalc -from [get_pins $inst/A] -to [get_pins $inst/Y] -scene ff -min
    set text [sta::redirect_string_end]
    set delays [regexp -all -inline {Delay = ([-0-9.]+)} $text]
    set slews [regexp -all -inline {input_net_transition = ([0-9.]+)} $text]
    set loads [regexp -all -inline {total_output_net_capacitance = ([0-9.]+)} $text]
    if {[llength $delays] != 4 || [llength $slews] < 2 || [llength $loads] < 2} {
      fail "report_dcalc for $inst: cannot parse '$text'"
    }
    puts $fh [format "%s %s %s %s %s %s" $inst $master [lindex $delays 1] [lindex $delays 3] [lindex $slews 1] \
      [lindex $loads 1]]
  }
  close $fh
}

# SLACK STEP
# The clock-tree and global-route databases already hold their own stage's buffers. They are
# removed by name and the block is timed on placement parasitics. remove_buffers given an empty
# or unmatched list removes every buffer of the block, and a list of cells passed as one argument
# matches nothing, so the names go in as separate arguments and the cell count is checked after.
if {$step eq "slack"} {
  set stage $::env(HOLD_STAGE)
  set records [read_buffers]
  set own {}
  foreach record $records {
    if {[string match $stage* [lindex $record 1]]} {
      lappend own [lindex $record 0]
    }
  }
  set margin [margin_of $stage]

  if {$stage eq "eco"} {
    load_corners [file tail [need_file $flow_dir/6_1_fill.odb]]
    set_tree_wire_rc
    foreach corner {ss ff} {
      read_spef -corner $corner [need_file $flow_dir/6_1_fill.spef]
    }
    read_tree_constraints
    foreach name $own {
      if {[[block] findInst $name] ne "NULL"} {
        fail "$name is already in 6_1_fill.odb"
      }
    }
  } else {
    load_corners [file tail [need_file $flow_dir/[dict get $stage_db $stage]]]
    set_tree_wire_rc
    foreach name $own {
      if {[[block] findInst $name] eq "NULL"} {
        fail "$stage: $name is not in [dict get $stage_db $stage]"
      }
    }
    set before [llength [[block] getInsts]]
    if {[llength $own]} {
      remove_buffers {*}$own
    }
    set removed [expr {$before - [llength [[block] getInsts]]}]
    if {$removed != [llength $own]} {
      fail "$stage: remove_buffers took out $removed instances for [llength $own] named buffers"
    }
    set remaining 0
    foreach inst [[block] getInsts] {
      incr remaining [is_hold $inst]
    }
    puts "$stage: removed [llength $own], [format %d $remaining] earlier hold buffers kept"
    estimate_parasitics -placement
    read_tree_constraints
  }

  set saved $flow_dir
  set flow_dir $work
  file mkdir $work/reports
  report_hold_before $stage $margin
  set flow_dir $saved

  if {$stage eq "eco"} {
    write_delays $work/buffer_delay_fill.txt
  }
  exit 0
}

# DELAY STEP
# Every hold buffer of the ECO's output on its extracted wires. The ECO's input lacks the masters
# that only its rounds leave on hold paths.
if {$step eq "delay"} {
  load_corners [file tail [need_file $flow_dir/6_2_eco.odb]]
  foreach corner {ss ff} {
    read_spef -corner $corner [need_file $flow_dir/6_2_eco.spef]
  }
  read_tree_constraints
  write_delays $work/buffer_delay_eco.txt
  exit 0
}

# TABLE STEP
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# Slack a pin, and the listing limit for pins not in the file.
proc read_slack {path} {
  set slack [dict create]
  set limit ""
  set fh [open [need_file $path]]
  while {[gets $fh line] >= 0} {
    if {[regexp {^# \S+ hold slack before repair_timing -hold, margin \S+ ps, inputs below ([-0-9.]+) ps$} $line -> limit]} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      fail "$path: cannot parse '$line'"
    }
    dict set slack {*}$line
  }
  close $fh
  if {$limit eq ""} {
    fail "$path has no header line"
  }
  return [list $slack $limit]
}

# Liberty table lookup, bilinear and extrapolated at the edges.
proc interpolate {axis value} {
  set last [expr {[llength $axis] - 2}]
  for {set i 0} {$i < $last && $value > [lindex $axis [expr {$i + 1}]]} {incr i} {}
  set low [lindex $axis $i]
  set high [lindex $axis [expr {$i + 1}]]
  return [list $i [expr {($value - $low) / ($high - $low)}]]
}

proc table_value {table slew load} {
  lassign $table slews loads rows
  lassign [interpolate $slews $slew] i u
  lassign [interpolate $loads $load] j v
  set a [lindex $rows $i $j]
  set b [lindex $rows $i [expr {$j + 1}]]
  set c [lindex $rows [expr {$i + 1}] $j]
  set d [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
  return [expr {(1 - $u) * ((1 - $v) * $a + $v * $b) + $u * ((1 - $v) * $c + $v * $d)}]
}

# The FF library of a cell is the INVBUF library of its threshold voltage, read once.
proc library_of {cell} {
  set suffix [lindex [split $cell _] end]
  if {![dict exists {R RVT L LVT SL SLVT} $suffix]} {
    fail "$cell: no threshold voltage in its name"
  }
  set vt [dict get {R RVT L LVT SL SLVT} $suffix]
  if {![dict exists $::library_text $vt]} {
    set path [lsearch -inline $::env(FAST_LIB) *INVBUF_${vt}_FF*]
    if {$path eq ""} {
      fail "FAST_LIB has no INVBUF library for $cell"
    }
    set fh [open [need_file $path]]
    if {[string match *.gz $path]} {
      zlib push gunzip $fh
    }
    dict set ::library_text $vt [read $fh]
    close $fh
  }
  return [dict get $::library_text $vt]
}

proc cell_delay {text cell slew load} {
  set start [string first "cell ($cell)" $text]
  if {$start < 0} {
    fail "no cell $cell in the FF library"
  }
  set end [string first "  cell (" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set delays {}
  foreach arc {cell_rise cell_fall} {
    set pattern [string map [list ARC $arc] {ARC \([^)]*\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^;]*)\);}]
    if {![regexp $pattern $body -> index_1 index_2 values]} {
      fail "$cell: cannot parse $arc"
    }
    set rows {}
    foreach {-> row} [regexp -all -inline {"([^"]*)"} $values] {
      lappend rows [split [string map {" " ""} $row] ,]
    }
    lappend delays [table_value [list [split [string map {" " ""} $index_1] ,] \
      [split [string map {" " ""} $index_2] ,] $rows] $slew $load]
  }
  return $delays
}

if {$step eq "table"} {
  set run $::env(HOLD_RUN)
  set records [read_buffers]

  # The ECO's rounds as the netlist step found them, each a stage of its own when there are several.
  set last_before [dict create]
  set fh [open [need_file $work/rounds.txt]]
  while {[gets $fh line] >= 0} {
    if {[regexp {^rounds ([0-9]+)$} $line -> rounds]} {
      continue
    }
    if {![regexp {^before ([0-9]+) (hold[0-9]+)$} $line -> round name]} {
      fail "rounds.txt: cannot parse '$line'"
    }
    dict set last_before $round $name
  }
  close $fh
  if {![info exists rounds] || [dict size $last_before] != $rounds - 1} {
    fail "rounds.txt does not match its own round count"
  }
  set stages {cts grt eco}
  if {$rounds > 1} {
    set stages {cts grt}
    for {set round 1} {$round <= $rounds} {incr round} {
      lappend stages eco$round
    }
  }

  # Pre-repair slack: the flow's own listing when the stage wrote one, otherwise this script's.
  # Rounds after the first always leave theirs, eco_hold_before_<round>.txt.
  set source_of [dict create]
  foreach stage $stages {
    set listing [string trimright $stage 0123456789]
    set later [expr {[regexp {^eco([0-9]+)$} $stage -> round] && $round > 1}]
    set flow_report $flow_dir/reports/${listing}_hold_before.txt
    if {$later} {
      set flow_report $flow_dir/reports/eco_hold_before_$round.txt
    }
    if {$later || [file exists $flow_report]} {
      dict set slack_of $stage [read_slack $flow_report]
      dict set source_of $stage flow
    } else {
      dict set slack_of $stage [read_slack $work/reports/${listing}_hold_before.txt]
      dict set source_of $stage [expr {$listing eq "eco" ? "fill" : "rebuilt"}]
    }
  }

  # Per buffer, the worst pre-repair slack over its sink pins.
  set counts [dict create]
  set masters_of [dict create]
  set by_master [dict create]
  set spread [dict create]
  set unlisted [dict create]
  set details [dict create]
  set mixed 0
  set endpoints [dict create]
  foreach record $records {
    lassign $record name stage class detail reached driver sinks master
    if {$stage ni $stages || $class ni $classes} {
      fail "buffers.txt: stage '$stage' or class '$class' unknown for $name"
    }
    lassign [dict get $slack_of $stage] slack limit
    set worst ""
    set listed 0
    foreach pin [split $sinks ,] {
      if {[dict exists $slack $pin]} {
        set value [dict get $slack $pin]
        incr listed
      } else {
        set value $limit
      }
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
    if {!$listed} {
      dict incr unlisted "$stage $class"
    }
    dict incr counts "$stage $class"
    dict lappend masters_of "$stage $class" $master
    dict incr by_master "$stage $master"
    dict lappend spread "$stage $class" $worst
    dict incr details "$class [string map {_ " "} $detail]"
    dict set endpoints "$stage $class" $sinks 1
    incr mixed [expr {$reached > 1}]
  }

  # Buffers of a later stage on pins that an earlier stage had buffered already.
  set first_stage [dict create]
  set repeats [dict create]
  foreach stage $stages {
    dict set repeats $stage 0
    foreach record $records {
      lassign $record name buffer_stage class detail reached driver sinks
      if {$buffer_stage ne $stage} {
        continue
      }
      set again 0
      foreach pin [split $sinks ,] {
        if {[dict exists $first_stage $pin] && [dict get $first_stage $pin] ne $stage} {
          set again 1
        }
      }
      dict incr repeats $stage $again
    }
    foreach record $records {
      lassign $record name buffer_stage class detail reached driver sinks
      if {$buffer_stage ne $stage} {
        continue
      }
      foreach pin [split $sinks ,] {
        if {![dict exists $first_stage $pin]} {
          dict set first_stage $pin $stage
        }
      }
    }
  }

  set hops [dict create]
  set fh [open [need_file $work/hops.txt]]
  while {[gets $fh line] >= 0} {
    if {[llength $line] != 3 || ![string is integer -strict [lindex $line 2]]} {
      fail "hops.txt: cannot parse '$line'"
    }
    dict set hops [lrange $line 0 1] [lindex $line 2]
  }
  close $fh

  # BUFFER DELAY AT FF
  # Median delay, slew and load of each master in each database, and its step as the mean of
  # rise and fall. The steps take a master's figures from the ECO's input where it holds that
  # master, as the earlier tables did, and otherwise from the ECO's output.
  set measured_in [dict create]
  foreach database {fill eco} {
    set path $work/buffer_delay_$database.txt
    set measured [dict create]
    set fh [open [need_file $path]]
    while {[gets $fh line] >= 0} {
      if {[string match "#*" $line]} {
        continue
      }
      if {[llength $line] != 6} {
        fail "[file tail $path]: cannot parse '$line'"
      }
      dict lappend measured [lindex $line 1] [lrange $line 2 end]
    }
    close $fh
    if {$database eq "eco" && ![dict size $measured]} {
      fail "[file tail $path] lists no buffer"
    }
    foreach master [lsort [dict keys $measured]] {
      set rows [dict get $measured $master]
      set medians [dict create count [llength $rows]]
      foreach field {rise fall slew load} column {0 1 2 3} {
        dict set medians $field [median [lmap row $rows {lindex $row $column}]]
      }
      dict set medians step [expr {([dict get $medians rise] + [dict get $medians fall]) / 2.0}]
      dict set measured_in $database $master $medians
    }
  }

  set delay_of [dict create]
  set delay_source [dict create]
  dict for {key names} $masters_of {
    foreach master [lsort -unique $names] {
      foreach database {fill eco} {
        if {![dict exists $delay_of $master] && [dict exists $measured_in $database $master]} {
          dict set delay_of $master [dict get $measured_in $database $master]
          dict set delay_source $master $database
        }
      }
      if {![dict exists $delay_of $master]} {
        fail "no $master hold buffer in 6_1_fill.odb or 6_2_eco.odb, so its delay is not measured"
      }
    }
  }

  set library_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
    HB4xp67_ASAP7_75t_R}
  foreach cell [concat [dict keys $delay_of] $::env(HOLD_CELLS)] {
    if {$cell ni $library_cells} {
      lappend library_cells $cell
    }
  }
  set library_text [dict create]
  set cell_delays [dict create]
  dict for {master medians} $delay_of {
    foreach cell $library_cells {
      dict set cell_delays $master $cell [cell_delay [library_of $cell] $cell [dict get $medians slew] \
        [dict get $medians load]]
    }
  }

  # WRITE
  set out $work/hold_buffers_$run.txt
  set fh [open $out w]
  puts $fh "Generated by scripts/hold_buffers.tcl (make hold-table) from $flow_dir, run $run."
  puts $fh ""
  puts $fh "Pre-repair slack is the worst hold slack over SS and FF at the buffer's sink pins, in ps."
  puts $fh "Its source for each stage:"
  foreach stage $stages {
    lassign [dict get $slack_of $stage] slack limit
    set text [dict get {
      flow {the flow's own listing, written just before repair_timing -hold}
      fill {6_1_fill.odb with 6_1_fill.spef, the ECO's input, before its slew, far-pin
            and setup repair}
      rebuilt {the stage's output database with that stage's hold buffers removed by name,
            timed on placement parasitics}
    } [dict get $source_of $stage]]
    if {$stage eq "grt" && [dict get $source_of $stage] eq "rebuilt"} {
      append text ", where the stage itself\n            repaired on global-routing parasitics"
    }
    puts $fh [format "  %-5s margin %3s ps: %s" $stage [margin_of $stage] $text]
  }
  puts $fh "The hold uncertainty of 8 ps is inside every slack. A pin missing from a listing counts at"
  puts $fh "the listing's upper limit."
  puts $fh ""
  if {$rounds > 1} {
    puts $fh "The ECO ran $rounds rounds (logs/eco.log), and each round is a stage of its own (eco1 for the"
    puts $fh "first). The resizer numbers hold buffers in order, and each session above the buffers already"
    puts $fh "in the block, so a buffer numbered above the last ECO buffer that a round's pre-repair listing"
    puts $fh "names was inserted in that round or a later one:"
    dict for {round name} $last_before {
      puts $fh "  eco$round after $name"
    }
    puts $fh ""
  }

  puts $fh [format "%-5s %-12s %6s %6s %8s %8s %8s %6s %6s %6s %8s" stage class buffers pins \
    slack_min median slack_max "<0" "0..m" ">=m" steps]
  set totals [dict create]
  foreach stage $stages {
    set margin [margin_of $stage]
    foreach class $classes {
      set key "$stage $class"
      if {![dict exists $counts $key]} {
        puts $fh [format "%-5s %-12s %6d" $stage $class 0]
        continue
      }
      set values [dict get $spread $key]
      set negative 0
      set within 0
      set above 0
      foreach value $values {
        if {$value < 0} {
          incr negative
        } elseif {$value < $margin} {
          incr within
        } else {
          incr above
        }
      }
      set middle [median $values]
      set delay 0.0
      foreach master [dict get $masters_of $key] {
        set delay [expr {$delay + [dict get $delay_of $master step]}]
      }
      set delay [expr {$delay / [llength [dict get $masters_of $key]]}]
      set pins [dict size [dict get $endpoints $key]]
      puts $fh [format "%-5s %-12s %6d %6d %8.1f %8.1f %8.1f %6d %6d %6d %8.2f" $stage $class \
        [dict get $counts $key] $pins [lindex [lsort -real $values] 0] $middle \
        [lindex [lsort -real $values] end] $negative $within $above \
        [expr {($margin - $middle) / $delay}]]
      dict incr totals $stage [dict get $counts $key]
    }
  }
  puts $fh ""
  set total 0
  set eco_total 0
  foreach stage $stages {
    set count [expr {[dict exists $totals $stage] ? [dict get $totals $stage] : 0}]
    puts $fh [format "%-5s %6d buffers" $stage $count]
    incr total $count
    if {[string match eco* $stage]} {
      incr eco_total $count
    }
  }
  if {$rounds > 1} {
    puts $fh [format "%-5s %6d buffers in %d rounds" eco $eco_total $rounds]
  }
  puts $fh [format "%-5s %6d buffers" all $total]
  puts $fh ""
  puts $fh "pins: distinct sink-pin sets (endpoints) served. <0, 0..m, >=m: buffers by pre-repair slack"
  puts $fh "below zero, between zero and the stage margin, and at or above it. steps: (margin - median"
  puts $fh "slack) / buffer delay, the buffers that the median gap takes, where the delay is the mean"
  puts $fh "over the row's buffers of their master's measured step (below)."
  puts $fh ""

  set used [lsort -unique [lmap key [dict keys $by_master] {lindex $key 1}]]
  puts $fh "Buffers by master:"
  puts $fh [format "  %-5s %s" stage [join [lmap master $used {format %20s $master}] " "]]
  foreach stage $stages {
    set row {}
    foreach master $used {
      set count [expr {[dict exists $by_master "$stage $master"] ? [dict get $by_master "$stage $master"] : 0}]
      lappend row [format %20d $count]
    }
    puts $fh [format "  %-5s %s" $stage [join $row " "]]
  }
  puts $fh ""

  puts $fh "Buffers on sink pins that an earlier stage had buffered already:"
  foreach stage [lrange $stages 1 end] {
    set count [expr {[dict exists $totals $stage] ? [dict get $totals $stage] : 0}]
    puts $fh [format "  %-5s %6d of %6d" $stage [dict get $repeats $stage] $count]
  }
  puts $fh ""

  puts $fh "Scan hops (SDFH QN to SDFH SI) in the final layout:"
  puts $fh [format "  %-28s %6s %9s %8s" "" hops buffered buffers]
  foreach {class label} {scan_branch "within one clock-gate branch" scan_cross "between branches"} {
    set count [expr {[dict exists $hops "$class hops"] ? [dict get $hops "$class hops"] : 0}]
    set buffered [expr {[dict exists $hops "$class buffered"] ? [dict get $hops "$class buffered"] : 0}]
    set buffers [expr {[dict exists $hops "$class buffers"] ? [dict get $hops "$class buffers"] : 0}]
    puts $fh [format "  %-28s %6d %9d %8d" $label $count $buffered $buffers]
  }
  puts $fh ""

  puts $fh "Class contents:"
  foreach key [lsort [dict keys $details]] {
    puts $fh [format "  %-12s %-28s %6d" [lindex $key 0] [lrange $key 1 end] [dict get $details $key]]
  }
  puts $fh "Buffers whose chain reaches pins of more than one class: $mixed (counted in the first class"
  puts $fh "of the list scan_branch, scan_cross, lockup, functional, memory, other)."
  if {[dict size $unlisted]} {
    puts $fh "Buffers with no sink pin in the pre-repair listing: [dict get $unlisted]"
  }
  puts $fh ""

  puts $fh "Delay at FF of the hold buffers by master, medians of report_dcalc without derate (ps, fF),"
  puts $fh "in the ECO's input (fill: 6_1_fill.odb with 6_1_fill.spef, the buffers of the tree and"
  puts $fh "global-route stages) and in its output (eco: 6_2_eco.odb with 6_2_eco.spef, every buffer)."
  puts $fh "The steps above take the figures marked *, those of the ECO's input where it holds the master."
  puts $fh [format "  %-20s %-9s %7s %6s %6s %6s %6s %6s" master database buffers rise fall step slew load]
  foreach master [lsort [dict keys $delay_of]] {
    foreach database {fill eco} {
      if {![dict exists $measured_in $database $master]} {
        continue
      }
      set label [expr {[dict get $delay_source $master] eq $database ? "$database *" : $database}]
      puts $fh [format "  %-20s %-9s %7d %6.2f %6.2f %6.2f %6.2f %6.3f" $master $label {*}[lmap field {
        count rise fall step slew load} {dict get $measured_in $database $master $field}]]
    }
  }
  puts $fh "The hold check takes 0.95 of these delays (early cell derate)."
  dict for {master delays} $cell_delays {
    puts $fh "FF library table delay at the median slew and load of $master in [dict get $delay_source $master] (rise, fall, ps):"
    dict for {cell pair} $delays {
      puts $fh [format "  %-20s %6.2f %6.2f" $cell {*}$pair]
    }
  }
  close $fh
  puts "wrote $out"
  exit 0
}

fail "HOLD_STEP '$step' is none of netlist, slack, delay, table"
