set clk_period 10000
set reg_clk_period 10000
set shift_budgets 1
set tester_clock 1

# MODE
# Scan shift at 100 MHz. Every flop takes its scan input and the reset ports drive the domain
# resets directly. The tester runs clk and reg_clk from its one shift clock.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] latdec_common.sdc]
