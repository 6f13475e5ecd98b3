# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
create_clock -name tck -period 20000 [get_ports tck]

# Setup uncertainty is 3% of each period, rounded up to the next 0.1 ps.
set_clock_uncertainty -setup [expr {ceil(0.3 * $clk_period) / 10.0}] [get_clocks clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $reg_clk_period) / 10.0}] [get_clocks reg_clk]
set_clock_uncertainty -setup 600 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk tck}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# CLOCK CROSSINGS
# clk, reg_clk and tck are asynchronous to each other. Each crossing is bounded by one period of
# the clock that reads it and has no hold check, since unrelated edges have no fixed order.

# Scan shift is the exception. The tester drives clk and reg_clk from one source on the same
# edges, so there they are timed as one clock, and the chain hops between them through the
# lockup latches get setup and hold checks. Only the shift mode sets tester_clock.
if {![info exists tester_clock]} {
    set tester_clock 0
}

if {!$tester_clock} {
    # The request level and the register fields and staging words that it holds enter the
    # core within a core period, so the held words settle before the synchronised request.
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

    # The acknowledge level and the read data that it holds return within a register clock
    # period.
    set_max_delay -ignore_clock_latency $reg_clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
} else {
    # The D pin of every scan flop in a domain, which shift does not sample.
    proc scan_data_pins {clock} {
        set pins {}
        foreach flop [all_registers -clock $clock -edge_triggered -cells] {
            if {[string match SDFH* [get_property $flop ref_name]]} {
                lappend pins {*}[get_pins -of_objects $flop -filter "lib_pin_name == D"]
            }
        }
        return $pins
    }

    # Case analysis on scan_en turns off the two checks on D that the library conditions on SE,
    # but SDFH also has an unconditional setup and hold check on D. Functional paths between the
    # clocks therefore reach D with hold checks that shift never needs, since every flop takes
    # SI. They keep setup as their bound and lose hold.
    set_false_path -hold -from [get_clocks reg_clk] -to [scan_data_pins clk]
    set_false_path -hold -from [get_clocks clk] -to [scan_data_pins reg_clk]

    # The memories' enables, addresses and write data all come from flops that are shifting, so
    # whatever a memory writes during shift is never used. The staging words from reg_clk keep
    # setup at the memories' data pins as their bound and lose hold.
    set_false_path -hold -from [get_clocks reg_clk] \
        -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "lib_pin_name =~ wd_in*"]
}

# The MBIST_RUN level from the TAP reaches the core's synchroniser within a core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The MBIST status bits reach the TAP's synchronisers within a core period. DONE rises two core
# cycles after FAIL and three after the last fail bit, so a capture that sees DONE also sees them.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# RESETS
# rst_n, reg_rst_n and trst_n are asynchronous. A zero input delay on the clock of each reset's
# domain gives the timer a start for the bound, and the bound replaces the port budget.

# rst_n enters a reset_sync chain, or in test mode drives the core resets directly. It is bounded
# by a core clock period and has no hold check because no clock launches it.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n does the same for the register port, bounded by a register clock period. It also
# enters a chain in the core clock, which holds the core side of the register crossing, and
# that path takes a core period.
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency $reg_clk_period -from [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports reg_rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports reg_rst_n]

# trst_n clears TAP flops of both tck edges, so a budget against one edge fails at the other.
# It is released while tms is high and the TAP stays in Test-Logic-Reset, so the release is
# bounded by half a tck period in place of recovery and removal checks.
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Scan shift gives every port half the period of its clock.
if {$shift_budgets} {
    set bitstream_budget [expr {$clk_period / 2.0}]
    set hyperprior_budget [expr {$clk_period / 2.0}]
    set feature_budget [expr {$clk_period / 2.0}]
    set latent_budget [expr {$clk_period / 2.0}]
    set register_budget [expr {$reg_clk_period / 2.0}]
} else {
    set bitstream_budget 590
    set hyperprior_budget 470
    set feature_budget 645
    set latent_budget 470
    set register_budget 2500
}

# CORE CLOCK PORTS
set core_clock [at_mean_arrival clk]

# Bitstream
set_input_delay {*}$core_clock -max $bitstream_budget [get_ports {bs_tdata[*] bs_tvalid bs_tlast}]
set_input_delay {*}$core_clock -min 0 [get_ports {bs_tdata[*] bs_tvalid bs_tlast}]
set_output_delay {*}$core_clock -max $bitstream_budget [get_ports bs_tready]
set_output_delay {*}$core_clock -min 0 [get_ports bs_tready]

# Hyperprior
set_input_delay {*}$core_clock -max $hyperprior_budget [get_ports {hp_data[*] hp_valid}]
set_input_delay {*}$core_clock -min 0 [get_ports {hp_data[*] hp_valid}]
set_output_delay {*}$core_clock -max $hyperprior_budget [get_ports hp_ready]
set_output_delay {*}$core_clock -min 0 [get_ports hp_ready]

# Feature tiles
set_input_delay {*}$core_clock -max $feature_budget [get_ports {ft_data[*] ft_valid ft_last}]
set_input_delay {*}$core_clock -min 0 [get_ports {ft_data[*] ft_valid ft_last}]
set_output_delay {*}$core_clock -max $feature_budget [get_ports ft_ready]
set_output_delay {*}$core_clock -min 0 [get_ports ft_ready]

# Latents
set_input_delay {*}$core_clock -max $latent_budget [get_ports lat_ready]
set_input_delay {*}$core_clock -min 0 [get_ports lat_ready]
set_output_delay {*}$core_clock -max $latent_budget [get_ports {lat_data[*] lat_valid lat_last}]
set_output_delay {*}$core_clock -min 0 [get_ports {lat_data[*] lat_valid lat_last}]

# REGISTER CLOCK PORTS
set register_clock [at_mean_arrival reg_clk]

set_input_delay {*}$register_clock -max $register_budget [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_clock -max $register_budget [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata[*]}]

# TAP PORTS
set tap_clock [at_mean_arrival tck]

set_input_delay {*}$tap_clock -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tap_clock -min 0 [get_ports {tms tdi}]

# tdo is launched on the falling edge of tck (IEEE 1149.1), so its half-period budget counts from
# that edge and not from the rising edge at which the next device samples it.
set_output_delay {*}$tap_clock -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$tap_clock -clock_fall -min 0 [get_ports tdo]
