source flow/scripts/common.tcl

# The session's copy keeps the memories, the cells that the metal-only change touches (used
# spares and rewired cells) and the wires of the nets that it rerouted.
set touched_nets {}
set touched_insts {}
set fh [open $::env(METAL_ECO_REPORT)]
foreach line [split [read $fh] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "touched_net"} {
    lappend touched_nets [lindex $words 1]
  }
}
close $fh
set fh [open $::env(METAL_ECO_EDITS)]
foreach line [split [read $fh] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] in {connect disconnect}} {
    lappend touched_insts [lindex $words 1]
  }
}
close $fh
if {![llength $touched_nets] || ![llength $touched_insts]} {
  error "draw_metal_eco: no touched nets or cells in $::env(METAL_ECO_REPORT) and $::env(METAL_ECO_EDITS)"
}

read_db $::env(FINAL_ODB)
foreach net [[block] getNets] {
  $net setDoNotTouch 0
}
foreach inst [[block] getInsts] {
  $inst setDoNotTouch 0
}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getName] ni $touched_insts} {
    odb::dbInst_destroy $inst
  }
}
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getName] ni $touched_nets} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_OUT)
