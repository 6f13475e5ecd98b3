source [file join [file dirname [info script]] common.tcl]

load_checkpoint final.odb

# LAYOUT VIEWS
write_abstract_lef $::env(VIEWS_DIR)/latdec.lef
write_verilog $::env(VIEWS_DIR)/latdec.v
