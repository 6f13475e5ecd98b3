set clk_period 1176
set reg_clk_period 5000
set shift_budgets 0

# Placement and repair leave scan_en and test_mode free, so that the scan shift paths get hold
# repair and the reset bypass is timed. Sign-off holds them by mode.
source [file join [file dirname [info script]] latdec_common.sdc]
source [file join [file dirname [info script]] latdec_scan.sdc]

# FANOUT
# Every stage of the flow repairs nets above 32 loads. A 105-load select net left for the
# routed block read 0.331 ns of slew at its far pins, and buffering it that late cost setup.
set_max_fanout 32 [current_design]
