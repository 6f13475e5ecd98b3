source flow/scripts/common.tcl

# Only the memories and the spare clusters stay in this session's copy, so that the picture
# shows where the spares are.
read_db $::env(FINAL_ODB)
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_OUT)
