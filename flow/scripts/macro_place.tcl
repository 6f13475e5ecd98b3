source [file join [file dirname [info script]] common.tcl]

load_checkpoint 2_1_floorplan.odb

set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_HALO)

# FIND THE MEMORIES
# Each memory is found by its master and the generate block that holds it.
proc find_memories {master pattern} {
  set found [dict create]
  foreach inst [macros] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp $pattern [inst_key $inst] -> index]} {
      if {$index eq ""} {
        set index 0
      }
      dict set found $index $inst
    }
  }
  set ordered {}
  foreach index [lsort -integer [dict keys $found]] {
    lappend ordered [dict get $found $index]
  }
  return $ordered
}

set ft_mems [find_memories fakeram_256x128 {^u_ft_mem\[(\d+)\]\.}]
set wt_mems [find_memories fakeram_256x128 {^u_wt_mem(?:\[(\d+)\])?\.}]
set cdf_mems [find_memories fakeram7_64x256 {^u_cdf_mem\[(\d+)\]\.}]
set grp_mems [find_memories fakeram7_128x64 {^u_grp_mem\[(\d+)\]\.}]

if {[llength $ft_mems] != 4 || [llength $wt_mems] != 1 || [llength $grp_mems] != 4
    || [llength $cdf_mems] < 1} {
  error "memories found: ft [llength $ft_mems], wt [llength $wt_mems],\
    cdf [llength $cdf_mems], grp [llength $grp_mems]"
}
set placed_count [expr {[llength $ft_mems] + 1 + [llength $cdf_mems] + [llength $grp_mems]}]
if {$placed_count != [llength [macros]]} {
  error "[llength [macros]] macros in the design, $placed_count matched by name"
}

# PLACEMENT
# Every signal pin of these memories is on the left edge, so R0 faces the pins
# west and MY faces them east. Rotation by 90 degrees is not allowed.
proc place_memory {inst x y orient} {
  set x [expr {round($x / $::env(MACRO_X_GRID)) * $::env(MACRO_X_GRID)}]
  set y [expr {round($y / $::env(MACRO_Y_GRID)) * $::env(MACRO_Y_GRID)}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "%-40s %-4s %9.3f %9.3f" [inst_key $inst] $orient $x $y]
}

proc width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# North row, flush with the top edge: two feature pairs about their channels,
# then the weights facing the logic to the east.
set x $core_left
foreach {west east} $ft_mems {
  set y [expr {$core_top - [height $west]}]
  place_memory $west $x $y MY
  set x [expr {$x + [width $west] + $channel}]
  place_memory $east $x $y R0
  set x [expr {$x + [width $east]}]
}
set wt [lindex $wt_mems 0]
place_memory $wt $x [expr {$core_top - [height $wt]}] MY

# South row, flush with the bottom edge: CDF pairs about their channels, the
# first half from the west edge and the rest from the east edge, so that the
# middle of the south edge stays free for the register port, scan and clock.
set pairs {}
foreach {west east} $cdf_mems {
  lappend pairs [list $west $east]
}
set west_pairs [expr {([llength $pairs] + 1) / 2}]
set x $core_left
foreach pair [lrange $pairs 0 [expr {$west_pairs - 1}]] {
  lassign $pair west east
  place_memory $west $x $core_bottom MY
  set x [expr {$x + [width $west] + $channel}]
  if {$east ne ""} {
    place_memory $east $x $core_bottom R0
    set x [expr {$x + [width $east]}]
  }
}
set south_west_right $x
set x $core_right
set south_east_top $core_bottom
foreach pair [lreverse [lrange $pairs $west_pairs end]] {
  lassign $pair west east
  if {$east eq ""} {
    set x [expr {$x - [width $west]}]
    place_memory $west $x $core_bottom R0
    set south_east_top [expr {max($south_east_top, $core_bottom + [height $west])}]
    continue
  }
  set x [expr {$x - [width $east]}]
  place_memory $east $x $core_bottom R0
  set south_east_top [expr {max($south_east_top, $core_bottom + [height $east])}]
  set x [expr {$x - $channel - [width $west]}]
  place_memory $west $x $core_bottom MY
}
if {$x - $south_west_right < $channel} {
  error "the south row does not fit: [format %.1f [expr {$x - $south_west_right}]] um left in the middle"
}

# East column: the group memories in mirrored pairs about one channel, flush
# with the east edge and stacked above the eastern CDF pair, with a street
# between them that joins the CDF channel to the group channel. Stacked pairs
# stand a gap apart: a pin at the corner of the upper memory's pin edge is
# otherwise reached only past the lower memory's M4 obstruction.
set y [expr {$south_east_top + $::env(MACRO_STREET)}]
foreach {west east} $grp_mems {
  place_memory $east [expr {$core_right - [width $east]}] $y R0
  place_memory $west [expr {$core_right - [width $east] - $channel - [width $west]}] $y MY
  set y [expr {$y + [height $east] + $::env(MACRO_STACK_GAP)}]
}

# OVERLAPS
foreach inst [macros] {
  foreach other [macros] {
    if {$inst eq $other} {
      continue
    }
    set a [$inst getBBox]
    set b [$other getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "[inst_key $inst] overlaps [inst_key $other]"
    }
  }
}

# KEEP-OUTS
# A hard blockage over each memory and its halo keeps cells clear of the pins.
foreach inst [macros] {
  set box [$inst getBBox]
  odb::dbBlockage_create [block] \
    [expr {max([$box xMin] - [dbu $halo], [$core xMin])}] \
    [expr {max([$box yMin] - [dbu $halo], [$core yMin])}] \
    [expr {min([$box xMax] + [dbu $halo], [$core xMax])}] \
    [expr {min([$box yMax] + [dbu $halo], [$core yMax])}] $inst
}

write_checkpoint 2_2_macros.odb
