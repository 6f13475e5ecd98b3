source [file join [file dirname [info script]] .. flow scripts common.tcl]

read_db $::env(SURVEY_DB)
read_libraries
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
puts "Survey of $::env(SURVEY_DB)"

set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set halo $::env(MACRO_HALO)

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

# BLOCKED AREA
set blocked {}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc free_area {region} {
  lassign $region x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach box $::blocked {
    set area [expr {$area - [overlap $region $box]}]
  }
  return $area
}

# STANDARD CELLS
# Taps are left out: they sit on a fixed grid whatever the placer does.
set cells {}
set unplaced 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  lassign [box_of $inst] x0 y0 x1 y1
  lappend cells [list [inst_key $inst] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
    [expr {($x1 - $x0) * ($y1 - $y0)}]]
}

if {$unplaced} {
  error "$unplaced standard cells are not placed"
}

proc cell_area_in {region {pattern *}} {
  lassign $region x0 y0 x1 y1
  set area 0.0
  set count 0
  foreach cell $::cells {
    lassign $cell name x y a
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 && [string match $pattern $name]} {
      set area [expr {$area + $a}]
      incr count
    }
  }
  return [list $area $count]
}

# DENSITY MAP
# Cell area over free area per bin, north row first. A dot is a bin with
# less than a tenth of its area free.
set columns 20
set rows 16
set bin_width [expr {($core_right - $core_left) / $columns}]
set bin_height [expr {($core_top - $core_bottom) / $rows}]
set grid [dict create]
foreach cell $cells {
  lassign $cell name x y a
  set column [expr {min($columns - 1, int(($x - $core_left) / $bin_width))}]
  set row [expr {min($rows - 1, int(($y - $core_bottom) / $bin_height))}]
  set key "$column,$row"
  dict set grid $key [expr {([dict exists $grid $key] ? [dict get $grid $key] : 0.0) + $a}]
}
puts [format "\nDENSITY MAP (%.1f x %.1f um bins, percent of free area)" $bin_width $bin_height]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%6.1f " [expr {$core_bottom + $row * $bin_height}]]
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {$core_left + $column * $bin_width}]
    set y0 [expr {$core_bottom + $row * $bin_height}]
    set free [free_area [list $x0 $y0 [expr {$x0 + $bin_width}] [expr {$y0 + $bin_height}]]]
    set area [expr {[dict exists $grid "$column,$row"] ? [dict get $grid "$column,$row"] : 0.0}]
    if {$free < 0.1 * $bin_width * $bin_height} {
      append line "   ."
    } else {
      append line [format " %3.0f" [expr {100.0 * $area / $free}]]
    }
  }
  puts $line
}

# NORTH-EAST BAND
# East of the weight memory's halo and north of the group memories' halos.
set wt_right 0.0
set grp_top 0.0
foreach inst [macros] {
  lassign [box_of $inst] x0 y0 x1 y1
  if {[string match u_wt_mem* [inst_key $inst]]} {
    set wt_right [expr {max($wt_right, $x1 + $halo)}]
  }
  if {[string match u_grp_mem* [inst_key $inst]]} {
    set grp_top [expr {max($grp_top, $y1 + $halo)}]
  }
}
set band [list $wt_right $grp_top $core_right $core_top]
lassign [cell_area_in $band] band_cells band_count
set band_free [free_area $band]
puts [format "\nNE region x %.1f-%.1f y %.1f-%.1f: free %.0f um2, cells %d, cell area %.0f um2, density %.1f%%" \
  $wt_right $core_right $grp_top $core_top $band_free $band_count $band_cells [expr {100.0 * $band_cells / $band_free}]]
puts "NE region by height (5.4 um slices, north first)"
for {set y [expr {$core_top - 5.4}]} {$y > $grp_top - 5.4} {set y [expr {$y - 5.4}]} {
  set slice [list $wt_right [expr {max($y, $grp_top)}] $core_right [expr {$y + 5.4}]]
  lassign [cell_area_in $slice] area count
  puts [format "  y %6.1f-%6.1f  cells %5d  density %5.1f%%" [lindex $slice 1] [lindex $slice 3] \
    $count [expr {100.0 * $area / [free_area $slice]}]]
}
set whole [list $core_left $core_bottom $core_right $core_top]
lassign [cell_area_in $whole] all_cells all_count
puts [format "Core: free %.0f um2, cell area %.0f um2, mean density %.1f%%" \
  [free_area $whole] $all_cells [expr {100.0 * $all_cells / [free_area $whole]}]]

# WHAT SITS IN THE REGION
set owners [dict create]
foreach cell $cells {
  lassign $cell name x y a
  if {$x >= $wt_right && $y >= $grp_top} {
    regexp {^([^.]+)} $name -> top
    dict incr owners $top
  }
}
puts "Cells in the NE region by top-level scope"
foreach {top count} [lsort -stride 2 -index 1 -integer -decreasing $owners] {
  if {$count >= 20} {
    puts [format "  %-40s %6d" $top $count]
  }
}

# LANES
# Only registers keep their scope after synthesis. Gates are given to a lane
# when they lie in the fan-in cone of that lane's registers and of no other.
proc is_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

set lane_of [dict create]
foreach lane {0 1 2} {
  set seen [dict create]
  set frontier {}
  foreach inst [[block] getInsts] {
    if {[string match "u_lane\\\[$lane\\\].*" [inst_key $inst]] && [[$inst getMaster] isSequential]} {
      dict set seen $inst 1
      lappend frontier $inst
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        set source [driver $net]
        if {$source eq "NULL"} {
          continue
        }
        set gate [$source getInst]
        if {[dict exists $seen $gate]} {
          continue
        }
        dict set seen $gate 1
        if {![is_stop $gate]} {
          lappend next $gate
        }
      }
    }
    set frontier $next
  }
  dict for {inst flag} $seen {
    set name [inst_key $inst]
    if {[[$inst getMaster] isSequential] && ![string match "u_lane\\\[$lane\\\].*" $name]} {
      continue
    }
    if {[dict exists $lane_of $name] && [dict get $lane_of $name] != $lane} {
      dict set lane_of $name shared
    } else {
      dict set lane_of $name $lane
    }
  }
}

puts "\nLANES (own cells, centroid, spread as standard deviation, box of the middle 90%, share in the NE region)"
foreach lane {0 1 2} {
  set xs {}
  set ys {}
  set in_band 0
  foreach cell $cells {
    lassign $cell name x y a
    if {[dict exists $lane_of $name] && [dict get $lane_of $name] eq $lane} {
      lappend xs $x
      lappend ys $y
      if {$x >= $wt_right && $y >= $grp_top} {
        incr in_band
      }
    }
  }
  set count [llength $xs]
  if {$count == 0} {
    error "no cells found for lane $lane"
  }
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set var_x 0.0
  set var_y 0.0
  foreach x $xs y $ys {
    set var_x [expr {$var_x + ($x - $mean_x) ** 2}]
    set var_y [expr {$var_y + ($y - $mean_y) ** 2}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int(0.05 * $count)}]
  set high [expr {int(0.95 * $count)}]
  set lane_box($lane) [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
  puts [format "  lane %d  cells %5d  centre (%6.1f, %6.1f)  spread (%5.1f, %5.1f)  x %6.1f-%6.1f  y %6.1f-%6.1f  NE %d" \
    $lane $count $mean_x $mean_y [expr {sqrt($var_x / $count)}] [expr {sqrt($var_y / $count)}] \
    [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high] $in_band]
}
set shared 0
foreach {name lane} $lane_of {
  if {$lane eq "shared"} {
    incr shared
  }
}
puts "  cells in the cones of more than one lane: $shared"

# NET LENGTH
proc net_hpwl {net} {
  set box [$net getTermBBox]
  if {$box eq "NULL"} {
    return 0.0
  }
  return [expr {[microns [$box dx]] + [microns [$box dy]]}]
}

puts "\nHalf-perimeter wire of nets driven by each lane's own cells"
foreach lane {0 1 2} {
  set total 0.0
  set count 0
  set long 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      continue
    }
    set name [inst_key [$source getInst]]
    if {![dict exists $lane_of $name] || [dict get $lane_of $name] ne $lane} {
      continue
    }
    set length [net_hpwl $net]
    set total [expr {$total + $length}]
    incr count
    if {$length > 50.0} {
      incr long
    }
  }
  puts [format "  lane %d  nets %5d  total %8.0f um  nets over 50 um %d" $lane $count $total $long]
}

# ROUTE GUIDES
# After global routing, the guide length per unit of area stands for the
# routing demand of a region.
set regions [list "NE region" $band "lane 1 box" $lane_box(1) "lane 2 box" $lane_box(2) "core" $whole]
set guide_count 0
set demand [dict create]
foreach net [[block] getNets] {
  foreach guide [$net getGuides] {
    incr guide_count
    set box [$guide getBox]
    set guide_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    foreach {label region} $regions {
      lassign $region x0 y0 x1 y1
      lassign $guide_box gx0 gy0 gx1 gy1
      set dx [expr {min($x1, $gx1) - max($x0, $gx0)}]
      set dy [expr {min($y1, $gy1) - max($y0, $gy0)}]
      if {$dx > 0 && $dy > 0} {
        dict set demand $label [expr {([dict exists $demand $label] ? [dict get $demand $label] : 0.0) + max($dx, $dy)}]
      }
    }
  }
}
if {$guide_count} {
  puts "\nRoute guide length per free area ($guide_count guides)"
  foreach {label region} $regions {
    lassign $region x0 y0 x1 y1
    set length [expr {[dict exists $demand $label] ? [dict get $demand $label] : 0.0}]
    puts [format "  %-12s x %6.1f-%6.1f y %6.1f-%6.1f  %8.0f um  %5.2f um/um2" $label $x0 $x1 $y0 $y1 \
      $length [expr {$length / [free_area $region]}]]
  }
} else {
  puts "\nNo route guides in this database, routing demand not reported"
}

# LANE PATHS
# Each path is read from the timing report, so stage delays include the
# wire. A net's length is its half perimeter on the placed pins.
proc path_stages {path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]
  set stages {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
      continue
    }
    lappend stages [list $pin $cell $delay $time]
  }
  return $stages
}

proc report_lane_path {label path_end} {
  set stages [path_stages $path_end]
  if {[llength $stages] < 2} {
    error "could not read the path for $label"
  }
  set wire 0.0
  set rows {}
  set longest {0 "" 0 0}
  for {set i 0} {$i < [llength $stages] - 1} {incr i} {
    lassign [lindex $stages $i] pin cell delay time
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {![dict exists $::instances $inst_name]} {
      continue
    }
    set inst [dict get $::instances $inst_name]
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    lassign [lindex $stages [expr {$i + 1}]] next_pin next_cell wire_delay next_time
    lassign [lindex $stages [expr {$i + 2}]] out_pin out_cell cell_delay out_time
    if {$out_time eq ""} {
      set out_time $next_time
    }
    set length [net_hpwl [$iterm getNet]]
    set wire [expr {$wire + $length}]
    set stage [expr {$out_time - $time}]
    lassign [box_of $inst] x0 y0 x1 y1
    lappend rows [format "    %-48s %-22s (%5.1f, %5.1f)  hpwl %6.1f um  wire %5.1f ps  stage %5.1f ps" \
      $pin $cell [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $length $wire_delay $stage]
    if {$stage > [lindex $longest 0]} {
      set longest [list $stage $pin $length $cell]
    }
  }
  puts [format "  %s  slack %7.1f ps  wire %6.1f um  longest stage %5.1f ps at %s (%s, %.1f um)" $label \
    [expr {[sta::PathEnd_slack $path_end] * 1e12}] $wire {*}[lrange $longest 0 0] \
    [lindex $longest 1] [lindex $longest 3] [lindex $longest 2]]
  return $rows
}

set instances [dict create]
foreach inst [[block] getInsts] {
  dict set instances [inst_key $inst] $inst
}
# Names with brackets do not match as patterns, so registers are picked by
# their full names.
proc lane_cells {lane pattern} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[string match "u_lane\\\[$lane\\\].u_rans_lane.*" [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

sta::set_report_path_format full
sta::set_report_path_fields 1 0 0 0 0 0 0 0
puts "\nLANE PATHS (func, SS, ideal clocks)"
set detail {}
foreach lane {0 1 2} {
  set from [lane_cells $lane *slot_s1*_reg]
  set to [lane_cells $lane *symbol*_reg]
  if {[llength $from] == 0 || [llength $to] == 0} {
    error "lane $lane: slot_s1 or symbol registers not found"
  }
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    error "lane $lane: no path from slot_s1 to symbol"
  }
  set label "lane $lane slot_s1 -> symbol"
  lappend detail $label [report_lane_path $label [lindex $ends 0]]
}

set count 5
set ends [lrange [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] 0 [expr {$count - 1}]]
set index 0
foreach path_end $ends {
  incr index
  set endpoint [get_full_name [sta::PathEnd_pin $path_end]]
  set label "worst $index to $endpoint"
  lappend detail $label [report_lane_path $label $path_end]
}

puts "\nSTAGES"
foreach {label rows} $detail {
  puts "  $label"
  puts [join $rows \n]
}
puts [format "\nWorst setup slack %.1f ps, TNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
