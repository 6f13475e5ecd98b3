# SCAN PORTS
source /opt/signoff/sdc.tcl

set scan_clock [at_mean_arrival clk]
set scan_budget [expr {[get_property [get_clocks clk] period] / 2.0}]

set_input_delay {*}$scan_clock -max $scan_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$scan_clock -min 0 [get_ports {scan_en test_mode scan_in[*]}]
# In shift a chain that ends on a reg_clk flop hands its last bit out on the reg_clk tree, so
# its scan output counts the budget from reg_clk's mean arrival. The chains are stitched in
# placement order, so the ports are sorted by the flop that drives them.
set core_scan_outputs [get_ports {scan_out[*]}]
set register_scan_outputs {}
if {$tester_clock} {
    set register_flops [all_registers -clock reg_clk -edge_triggered -cells]
    set core_scan_outputs {}
    foreach port [get_ports {scan_out[*]}] {
        set last [lindex [get_fanin -to $port -startpoints_only -flat -only_cells] 0]
        if {[lsearch -exact $register_flops $last] >= 0} {
            lappend register_scan_outputs $port
        } else {
            lappend core_scan_outputs $port
        }
    }
}

set_output_delay {*}$scan_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$scan_clock -min 0 $core_scan_outputs

if {[llength $register_scan_outputs]} {
    set register_scan_clock [at_mean_arrival reg_clk]
    set_output_delay {*}$register_scan_clock -max $scan_budget $register_scan_outputs
    set_output_delay {*}$register_scan_clock -min 0 $register_scan_outputs
}
