# Valance-IRT constraints, scan shift mode
source /opt/signoff/sdc.tcl

# Clocks, every one at the 25 MHz shift rate
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
create_clock -name rx_clk0 -period 40.0 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 40.0 [get_ports rx_clk1]
create_clock -name tx_clk0 -period 40.0 [get_ports tx_clk0]
create_clock -name tx_clk1 -period 40.0 [get_ports tx_clk1]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Test controls
# Shift mode: the reset pins drive every flip-flop past its reset_sync, so the tester owns them.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every clock gate is held open so the chains shift through gated registers.
set_case_analysis 1 [get_ports scan_en]

# Drive and load at the pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Functional ports on their own clocks, from the mean arrival
set port_clocks {
    rx_clk0 {rxd0[*] rx_dv0 rx_er0}
    rx_clk1 {rxd1[*] rx_dv1 rx_er1}
    tx_clk0 {txd0[*] tx_en0}
    tx_clk1 {txd1[*] tx_en1}
    core_clk {app_* host_irq}
    reg_clk {host_req host_we host_addr[*] host_wdata[*] host_ack host_rdata[*]}
}
foreach {clock names} $port_clocks {
    set edge [at_mean_arrival $clock]
    set ports [get_ports $names]
    set inputs [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$edge -max 10.0 $inputs
        set_input_delay {*}$edge -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$edge -max 10.0 $outputs
        set_output_delay {*}$edge -min 0.0 $outputs
    }
}

# Resets and test controls on every clock
# The tester drives these against all six shift clocks, since each reaches registers of every domain.
set test_inputs [get_ports {core_rst_n rx_rst0_n rx_rst1_n tx_rst0_n tx_rst1_n reg_rst_n test_mode scan_en}]
set add {}
foreach clock {core_clk reg_clk rx_clk0 rx_clk1 tx_clk0 tx_clk1} {
    set edge [at_mean_arrival $clock]
    set_input_delay {*}$edge -max 10.0 {*}$add $test_inputs
    set_input_delay {*}$edge -min 0.0 {*}$add $test_inputs
    set add -add_delay
}

# Scan chains
# The layout flow stitches chains 0 to 10 on core_clk and chains 11 to 15 on rx_clk0, rx_clk1,
# tx_clk0, tx_clk1 and reg_clk, so each scan port is timed against the clock of its own chain.
set scan_chain_clocks {
    core_clk {0 1 2 3 4 5 6 7 8 9 10}
    rx_clk0 {11}
    rx_clk1 {12}
    tx_clk0 {13}
    tx_clk1 {14}
    reg_clk {15}
}
foreach {clock chains} $scan_chain_clocks {
    set edge [at_mean_arrival $clock]
    set chain_inputs [get_ports [lmap chain $chains {string cat "scan_in\[$chain\]"}]]
    set chain_outputs [get_ports [lmap chain $chains {string cat "scan_out\[$chain\]"}]]
    set_input_delay {*}$edge -max 10.0 $chain_inputs
    set_input_delay {*}$edge -min 0.0 $chain_inputs
    set_output_delay {*}$edge -max 10.0 $chain_outputs
    set_output_delay {*}$edge -min 0.0 $chain_outputs
}

# Crossings between the clock domains
source [file join [file dirname [info script]] crossings.sdc]
