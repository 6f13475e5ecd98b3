# DECAP
# Free row gaps are scored by the clock-edge current around them and filled whole, best
# first, until decap covers DECAP_SHARE of the free row area. The gaps near spares are left
# to fill, so that an ECO wire to a spare meets no decap shapes on M1.
proc place_decap {report} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set masters {}
  foreach name $::env(DECAP_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no decap cell $name"
    }
    lappend masters $master
  }
  set masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]
  set smallest [[lindex $masters end] getWidth]

  # Occupancy by row, with spares widened by the halo
  set halo [dbu $::env(DECAP_SPARE_HALO)]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set occupied [dict create]
  set spares [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
      set y0 [expr {[$box yMin] - $halo}]
      for {set y [expr {$y0 - $y0 % $row_height}]} {$y < [$box yMax] + $halo} {incr y $row_height} {
        dict lappend spares $y [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
      }
    }
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set y0 [expr {[$box yMin] - [$box yMin] % $row_height}]
    for {set y $y0} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }

  # Clock-edge current, binned
  set bin_x [dbu 3.0]
  set bin_y [expr {5 * $row_height}]
  set weights [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match ICG* $name] || [string match clkbuf* [$inst getName]] ||
        [string match clkload* [$inst getName]]} {
      set weight 4
    } elseif {[$master isSequential] && ![$master isBlock]} {
      set weight 1
    } else {
      continue
    }
    set box [$inst getBBox]
    dict incr weights "[expr {[$box xMin] / $bin_x}] [expr {[$box yMin] / $bin_y}]" $weight
  }

  # Gaps
  set gaps {}
  set free_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set spans {}
    if {[dict exists $occupied $y]} {
      set spans [lsort -integer -index 0 [dict get $occupied $y]]
    }
    set x [$box xMin]
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span a b
      set end [expr {min($a, [$box xMax])}]
      if {$end - $x >= $smallest} {
        set free_area [expr {$free_area + double($end - $x) * $row_height}]
        set cx [expr {($x + $end) / 2}]
        set score 0
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            set key "[expr {$cx / $bin_x + $dx}] [expr {$y / $bin_y + $dy}]"
            if {[dict exists $weights $key]} {
              incr score [dict get $weights $key]
            }
          }
        }
        set near_spare 0
        if {[dict exists $spares $y]} {
          foreach spare [dict get $spares $y] {
            lassign $spare s0 s1
            if {$x < $s1 && $s0 < $end} {
              set near_spare 1
              break
            }
          }
        }
        if {!$near_spare && $score > 0} {
          lappend gaps [list $score $y $x $end [$row getOrient]]
        }
      }
      set x [expr {max($x, $b)}]
      if {$x >= [$box xMax]} {
        break
      }
    }
  }

  # Fill, best score first
  set target [expr {$::env(DECAP_SHARE) * $free_area}]
  set area 0
  set counts [dict create]
  set index 0
  foreach gap [lsort -integer -decreasing -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $gaps]]] {
    if {$area >= $target} {
      break
    }
    lassign $gap score y x end orient
    foreach master $masters {
      while {$end - $x >= [$master getWidth]} {
        set inst [odb::dbInst_create $block $master "decap_$index"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr index
        dict incr counts [$master getName]
        set x [expr {$x + [$master getWidth]}]
        set area [expr {$area + double([$master getWidth]) * $row_height}]
      }
    }
  }
  connect_supplies

  set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set fh [open $report w]
  puts $fh [format "free_row_area_um2 %.1f" [expr {$free_area / $units}]]
  puts $fh [format "decap_area_um2 %.1f" [expr {$area / $units}]]
  puts $fh "decap_cells $index"
  dict for {name count} $counts {
    puts $fh "cell $name $count"
  }
  close $fh
  puts [format "Decap: %d cells, %.1f um2 of %.1f um2 free" $index [expr {$area / $units}] [expr {$free_area / $units}]]
}
