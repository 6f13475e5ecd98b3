read_db $::env(PLANT_IN)
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)
set cluster $::env(PLANT_CLUSTER)

proc first_spare {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match "${::prefix}${::cluster}_*" [$inst getName]] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no $pattern spare in cluster $::cluster"
  }
  return [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found] 0]
}

# Spares are dont_touch and FIRM, so each case lifts that first.
switch -- $::env(PLANT_CASE) {
  floating {
    set inst [first_spare NAND2*]
    $inst setDoNotTouch 0
    [[$inst findITerm B] getNet] setDoNotTouch 0
    [$inst findITerm B] disconnect
    puts "planted: [$inst getName]/B disconnected"
  }
  cluster {
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match "${prefix}${cluster}_*" [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
          }
        }
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "planted: $removed instances of cluster $cluster destroyed"
  }
  moved {
    set inst [first_spare INV*]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $site}] $y
    $inst setPlacementStatus FIRM
    puts "planted: [$inst getName] moved by one site ($site dbu) to the right"
  }
  default {
    error "unknown case $::env(PLANT_CASE)"
  }
}
write_db $::env(PLANT_OUT)
