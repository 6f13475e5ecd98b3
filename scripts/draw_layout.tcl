source flow/scripts/common.tcl

read_db $::env(FINAL_ODB)
save_layout_image $::env(PICTURE_OUT)
