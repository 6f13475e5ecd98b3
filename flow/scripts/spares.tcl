source [file join [file dirname [info script]] common.tcl]

load_checkpoint 2_6_scan_swap.odb

set db [ord::get_db]
set prefix $::env(SPARE_PREFIX)
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set core [[block] getCoreArea]
set clock_net [[[block] findBTerm $::env(SPARE_CLOCK)] getNet]
set enable_net [[[block] findBTerm $::env(SCAN_ENABLE)] getNet]
set tie_master [$db findMaster $::env(SPARE_TIE)]

# CLUSTER
# Rows from the bottom. Each group is one tie and the spares that it holds low; the tie
# stands in the middle of its group.
set cluster_rows {}
foreach row [split [string trim $::env(SPARE_CLUSTER)] "/"] {
  set groups {}
  foreach group [split [string trim $row] "|"] {
    set cells {}
    foreach cell [string trim $group] {
      set master [$db findMaster ${cell}_ASAP7_75t_$::env(SPARE_VT)]
      if {$master eq "NULL"} {
        error "spare cell $cell has no $::env(SPARE_VT) master"
      }
      lappend cells $master
    }
    set half [expr {[llength $cells] / 2}]
    lappend groups [concat [lrange $cells 0 [expr {$half - 1}]] tie [lrange $cells $half end]]
  }
  lappend cluster_rows $groups
}

proc row_width {groups} {
  set width [expr {[llength $groups] * [$::tie_master getWidth]}]
  foreach group $groups {
    foreach master $group {
      if {$master ne "tie"} {
        incr width [$master getWidth]
      }
    }
  }
  return $width
}
set cluster_width [tcl::mathfunc::max {*}[lmap groups $cluster_rows {row_width $groups}]]
set cluster_height [expr {[llength $cluster_rows] * $row_height}]

# KEEP-OUTS
# A cluster keeps clear of every memory and of the strip in front of its pin edge. The pins
# of a memory are on its left edge at R0 and R180, and on its right edge mirrored.
set clearance [dbu $::env(SPARE_MACRO_CLEARANCE)]
set front [dbu $::env(SPARE_PIN_FRONT)]
set halo [dbu $::env(MACRO_HALO)]
set keep_outs {}
set memories {}
foreach inst [macros] {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  lappend memories [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  lappend keep_outs [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
    [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
  if {[$inst getOrient] in {MY R180}} {
    lappend keep_outs [list $x1 $y0 [expr {$x1 + $front}] $y1]
  } else {
    lappend keep_outs [list [expr {$x0 - $front}] $y0 $x0 $y1]
  }
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# A centre is legal when its cluster lies inside the core, clear of the keep-outs and
# at least one pitch from every other centre.
proc cluster_box {x y} {
  set x0 [expr {$x - $::cluster_width / 2}]
  set y0 [expr {$y - $::cluster_height / 2}]
  return [list $x0 $y0 [expr {$x0 + $::cluster_width}] [expr {$y0 + $::cluster_height}]]
}

proc legal {x y centres} {
  lassign [cluster_box $x $y] x0 y0 x1 y1
  set margin [dbu 1.0]
  if {$x0 < [$::core xMin] + $margin || $x1 > [$::core xMax] - $margin ||
      $y0 < [$::core yMin] + $margin || $y1 > [$::core yMax] - $margin} {
    return 0
  }
  if {[overlaps [list $x0 $y0 $x1 $y1] $::keep_outs]} {
    return 0
  }
  set spacing [dbu $::env(SPARE_MIN_SPACING)]
  foreach centre $centres {
    if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) < $spacing} {
      return 0
    }
  }
  return 1
}

# CHECKERBOARD
set pitch [dbu $::env(SPARE_PITCH)]
set centres {}
for {set line 0} {[$core yMin] + $pitch / 2 + $line * $pitch < [$core yMax]} {incr line} {
  set y [expr {[$core yMin] + $pitch / 2 + $line * $pitch}]
  for {set column 0} {[$core xMin] + $pitch / 2 + $column * $pitch < [$core xMax]} {incr column} {
    set x [expr {[$core xMin] + $pitch / 2 + $column * $pitch}]
    if {($line + $column) % 2 == 0 && [legal $x $y $centres]} {
      lappend centres [list $x $y]
    }
  }
}
set lattice [llength $centres]

# ADDED CLUSTERS
# Points of the core outside the memories and their halos, on a 1 um grid, keep their distance to the nearest centre. While
# the farthest is beyond the reach, a cluster goes to the legal point nearest to it.
set step [dbu 1.0]
set points {}
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    if {![overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $memories]} {
      lappend points [list $x $y]
    }
  }
}
set distances {}
foreach point $points {
  lassign $point x y
  set best inf
  foreach centre $centres {
    set best [expr {min($best, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
  }
  lappend distances $best
}

set reach [dbu $::env(SPARE_REACH)]
set search [dbu $::env(SPARE_SEARCH)]
set search_step [dbu 0.5]
while 1 {
  set worst 0
  set index -1
  set i 0
  foreach distance $distances {
    if {$distance > $worst} {
      set worst $distance
      set index $i
    }
    incr i
  }
  if {$worst <= $reach} {
    break
  }
  lassign [lindex $points $index] px py
  set found {}
  for {set ring 0} {$ring * $search_step <= $search && ![llength $found]} {incr ring} {
    for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} {
      foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
        set x [expr {$px + $dx * $search_step}]
        set y [expr {$py + $dy * $search_step}]
        if {[legal $x $y $centres]} {
          set found [list $x $y]
          break
        }
      }
      if {[llength $found]} {
        break
      }
    }
  }
  if {![llength $found]} {
    error "no legal cluster place within $::env(SPARE_SEARCH) um of ([microns $px], [microns $py]),\
      [microns $worst] um from the nearest cluster"
  }
  lappend centres $found
  lassign $found cx cy
  set updated {}
  foreach point $points distance $distances {
    lappend updated [expr {min($distance, abs($cx - [lindex $point 0]) + abs($cy - [lindex $point 1]))}]
  }
  set distances $updated
}
puts [format "Spare clusters: %d on the checkerboard, %d added, farthest free point %.1f um" \
  $lattice [expr {[llength $centres] - $lattice}] [microns $worst]]

# ROWS
# Placed cells such as taps block sites; a cluster's cells step past them.
set rows [dict create]
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied [dict create]
foreach inst [[block] getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_x {y x width} {
  set moved 1
  while {$moved} {
    set moved 0
    if {[dict exists $::occupied $y]} {
      foreach span [dict get $::occupied $y] {
        lassign $span a b
        if {$x < $b && $a < $x + $width} {
          set x $b
          set moved 1
        }
      }
    }
  }
  return $x
}

proc row_at {y x0 x1} {
  if {[dict exists $::rows $y]} {
    foreach row [dict get $::rows $y] {
      lassign $row a b orient
      if {$a <= $x0 && $x1 <= $b} {
        return $row
      }
    }
  }
  return ""
}

# PLACEMENT AND TIES
set plan [open $flow_dir/spares_plan.txt w]
puts $plan "# generated by flow/scripts/spares.tcl: cluster instance cell x_um y_um orient tie"
set counts [dict create]
set spare_area 0
set tie_area 0
set cluster 0
set untouchable {}
foreach centre [lsort -integer -index 1 [lsort -integer -index 0 $centres]] {
  lassign $centre cx cy
  set base [expr {[$core yMin] + int(floor(double($cy - $::cluster_height / 2 - [$core yMin]) / $row_height)) * $row_height}]
  set ties 0
  set kinds [dict create]
  set row_index 0
  foreach groups $cluster_rows {
    set y [expr {$base + $row_index * $row_height}]
    set width [row_width $groups]
    set x [expr {$cx - $width / 2}]
    set x [expr {[$core xMin] + int(round(double($x - [$core xMin]) / $site_width)) * $site_width}]
    foreach group $groups {
      set tie_net [odb::dbNet_create [block] "${prefix}${cluster}_tie${ties}_net"]
      set members {}
      foreach master $group {
        set x [free_x $y $x [expr {$master eq "tie" ? [$tie_master getWidth] : [$master getWidth]}]]
        if {$master eq "tie"} {
          set inst [odb::dbInst_create [block] $tie_master "${prefix}${cluster}_tie${ties}"]
          [$inst findITerm L] connect $tie_net
          set tie_name [$inst getName]
          set tie_area [expr {$tie_area + [$tie_master getWidth] * $row_height}]
        } else {
          regexp {^([A-Z0-9]+?)x} [$master getName] -> kind
          set kind [string tolower $kind]
          dict incr kinds $kind
          set number [dict get $kinds $kind]
          set inst [odb::dbInst_create [block] $master "${prefix}${cluster}_${kind}$number"]
          lappend members $inst
          dict incr counts [$master getName]
          set spare_area [expr {$spare_area + [$master getWidth] * $row_height}]
        }
        set row [row_at $y $x [expr {$x + [[$inst getMaster] getWidth]}]]
        if {$row eq ""} {
          error "no row under [$inst getName] at ([microns $x], [microns $y])"
        }
        $inst setOrient [lindex $row 2]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend occupied $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
        if {$master eq "tie"} {
          puts $plan [list $cluster [$inst getName] [$tie_master getName] [microns $x] [microns $y] \
            [$inst getOrient] -]
        }
        set x [expr {$x + [[$inst getMaster] getWidth]}]
      }

      # Spare flops join the scan chains and the clk tree; their D is tied like any input.
      foreach inst $members {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          switch -- [[$iterm getMTerm] getName] {
            CLK {$iterm connect $clock_net}
            SE {$iterm connect $enable_net}
            SI {}
            default {$iterm connect $tie_net}
          }
        }
        if {![[$inst getMaster] isSequential]} {
          lappend untouchable $inst
        }
        lassign [$inst getLocation] ix iy
        puts $plan [list $cluster [$inst getName] [[$inst getMaster] getName] [microns $ix] [microns $iy] \
          [$inst getOrient] $tie_name]
      }
      lappend untouchable $tie_net [[block] findInst $tie_name]
      incr ties
    }
    incr row_index
  }
  incr cluster
}
close $plan

# The share is taken against the synthesized cells here and again on the final block by the
# spare check.
set cell_area 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP" &&
      ![string match $prefix* [$inst getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set share [expr {100.0 * $spare_area / ($cell_area + $spare_area)}]
puts [format "Spare share of the standard-cell area: %.2f%%" $share]
if {$share < $::env(SPARE_AREA_MIN_PCT) || $share > $::env(SPARE_AREA_MAX_PCT)} {
  error [format "spares take %.2f%% of the cell area, outside %s to %s%%" $share \
    $::env(SPARE_AREA_MIN_PCT) $::env(SPARE_AREA_MAX_PCT)]
}

# Global connections skip dont_touch cells, so the supplies are joined first.
connect_supplies
foreach object $untouchable {
  $object setDoNotTouch 1
}

set fh [open $flow_dir/reports/spares.txt w]
puts $fh "clusters $cluster"
puts $fh "clusters_checkerboard $lattice"
puts $fh [format "farthest_free_point_um %.1f" [microns $worst]]
dict for {master count} $counts {
  puts $fh "cell $master $count"
}
puts $fh [format "spare_area_um2 %.2f" [expr {$spare_area / 1e6}]]
puts $fh [format "tie_area_um2 %.2f" [expr {$tie_area / 1e6}]]
puts $fh [format "spare_share_pct %.2f" $share]
close $fh
puts "Spares: $cluster clusters, [format %.1f [expr {$spare_area / 1e6}]] um2 of spares and\
  [format %.1f [expr {$tie_area / 1e6}]] um2 of ties"

write_checkpoint 2_7_spares.odb
