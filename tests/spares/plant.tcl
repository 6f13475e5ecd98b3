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

# EDIT CASES
# An OR2 spare of the cluster goes in front of the nearest logic input A, with B left on its
# tie, and each edit is written to PLANT_EDITS as a metal-only change names it.
set edit_lines {}

proc edit {command args} {
  set block $::block
  lappend ::edit_lines [join [concat $command $args] " "]
  if {$command eq "create_net"} {
    [odb::dbNet_create $block [lindex $args 0]] setSigType SIGNAL
    return
  }
  lassign $args inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set net [expr {$command eq "connect" ? [$block findNet $net_name] : [$iterm getNet]}]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$command eq "connect"} {
    $iterm connect $net
  } else {
    $iterm disconnect
  }
}

proc logic_pin_near {spare} {
  lassign [$spare getLocation] sx sy
  set best ""
  set best_distance inf
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[string match "${::prefix}*" [$inst getName]] || [$master isBlock] || [$master isSequential] ||
        [regexp {^(FILLER|DECAP|TAPCELL|TIE|ICG)} [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source ""
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set source [$pin getInst]
      }
    }
    if {$source eq "" || [regexp {^TIE} [[$source getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no logic input A near [$spare getName]"
  }
  return $best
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
  used_clean - used_tied - used_open - bad_line - missing_spare - unnamed {
    set case $::env(PLANT_CASE)
    set spare [first_spare OR2*]
    set name [$spare getName]
    set pin [logic_pin_near $spare]
    set load [[$pin getInst] getName]
    set net [[$pin getNet] getName]
    if {$case ne "used_tied"} {
      edit disconnect $name A
      edit connect $name A $net
    }
    edit create_net planted_${cluster}_net
    edit connect $name Y planted_${cluster}_net
    if {$case ne "used_open"} {
      edit disconnect $load A
      edit connect $load A planted_${cluster}_net
    }
    switch -- $case {
      bad_line {
        lappend edit_lines "swap $name A B"
      }
      missing_spare {
        lappend edit_lines "disconnect ${prefix}${cluster}_or29 A"
      }
      unnamed {
        set other [first_spare NAND2*]
        $other setDoNotTouch 0
        [[$other findITerm A] getNet] setDoNotTouch 0
        [$other findITerm A] disconnect
        [$other findITerm A] connect [$block findNet $net]
        puts "planted: [$other getName]/A on $net, not in the edit file"
      }
    }
    set fh [open $::env(PLANT_EDITS) w]
    puts $fh "# planted $case"
    puts $fh [join $edit_lines \n]
    close $fh
    puts "planted: $case, $name in front of $load/A, edits in $::env(PLANT_EDITS)"
  }
  default {
    error "unknown case $::env(PLANT_CASE)"
  }
}
write_db $::env(PLANT_OUT)
