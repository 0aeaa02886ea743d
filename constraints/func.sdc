# Valance-IRT constraints, functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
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
# The layout flow reads this file with the test controls left free, so that its hold repair also
# covers the shift paths from each scan flop to the next; the sign-off modes hold them.
if {![info exists ::env(LAYOUT_TEST_CONTROLS_FREE)]} {
    # Functional mode: the reset synchronizers drive every reset, not the pins.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: every clock gate follows its own enable.
    set_case_analysis 0 [get_ports scan_en]
}

# Drive and load at the pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# MII receive, from the rx_clk pin
set rx_ports0 [get_ports {rxd0[*] rx_dv0 rx_er0}]
set rx_ports1 [get_ports {rxd1[*] rx_dv1 rx_er1}]
set_input_delay -clock rx_clk0 -max 18.0 $rx_ports0
set_input_delay -clock rx_clk0 -min 5.0 $rx_ports0
set_input_delay -clock rx_clk1 -max 18.0 $rx_ports1
set_input_delay -clock rx_clk1 -min 5.0 $rx_ports1

# MII transmit, to the tx_clk pin
set tx_ports0 [get_ports {txd0[*] tx_en0}]
set tx_ports1 [get_ports {txd1[*] tx_en1}]
set_output_delay -clock tx_clk0 -max 20.0 $tx_ports0
set_output_delay -clock tx_clk0 -min 0.0 $tx_ports0
set_output_delay -clock tx_clk1 -max 20.0 $tx_ports1
set_output_delay -clock tx_clk1 -min 0.0 $tx_ports1

# Application, east, from the mean core_clk arrival
# The east neighbour's registers see core_clk at 2.7 ns at the slow corner. Its tree is taken to
# scale with the corner as ours does. Our mean arrival at the typical and fast corners is 0.646 and
# 0.444 of the slow corner's on the routed block, which puts the neighbour's edge at 1.75 and
# 1.20 ns there. Where our own mean arrival is earlier, the difference is added to the input setup
# budget and taken off the output hold budget, so both hold against the neighbour's later clock. A
# session with several corners loaded takes the slow corner's lag, the largest.
set core_edge [at_mean_arrival core_clk]
set east_insertion [dict create slow 2.7 typical 1.75 fast 1.20]
set east_lag 0.0
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne "slow"} {
        set east_lag [expr {max(0.0, [dict get $east_insertion $::env(SIGNOFF_ROLE)] - [mean_clock_arrival core_clk $::env(SIGNOFF_ROLE)])}]
    } else {
        set east_lag [expr {max(0.0, [dict get $east_insertion slow] - [mean_clock_arrival core_clk slow])}]
    }
}
set app_inputs [get_ports app_capture]
set app_outputs [get_ports {app_cycle_start app_sync[*] app_time_sec[*] app_time_ns[*]}]
set_input_delay {*}$core_edge -max [expr {3.2 + $east_lag}] $app_inputs
set_input_delay {*}$core_edge -min 0.0 $app_inputs
set_output_delay {*}$core_edge -max 3.6 $app_outputs
set_output_delay {*}$core_edge -min [expr {0.0 - $east_lag}] $app_outputs

# Host port, north, from the mean reg_clk arrival
set reg_edge [at_mean_arrival reg_clk]
set host_inputs [get_ports {host_req host_we host_addr[*] host_wdata[*]}]
set host_outputs [get_ports {host_ack host_rdata[*]}]
set_input_delay {*}$reg_edge -max 8.0 $host_inputs
set_input_delay {*}$reg_edge -min 0.0 $host_inputs
set_output_delay {*}$reg_edge -max 10.0 $host_outputs
set_output_delay {*}$reg_edge -min 0.0 $host_outputs

# Interrupt
# host_irq is a core_clk level that the host synchronizes itself, so only its wire delay is bounded.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports host_irq]
# The host samples host_irq on its own clock, so there is no hold relation to keep.
set_false_path -hold -to [get_ports host_irq]

# Raw reset pins
# Synthesis reads them as core_clk inputs, at the end of this file.
if {![info exists ::env(SYNTHESIS_CLOCK_GATING)]} {
    set raw_resets [get_ports {core_rst_n rx_rst0_n rx_rst1_n tx_rst0_n tx_rst1_n reg_rst_n}]
    set reset_sync_stages {}
    foreach release [get_cells *.release_q*] {
        set sync_unit [regsub {\.release_q.*$} [get_full_name $release] {}]
        lappend reset_sync_stages {*}[get_pins $sync_unit.sync_q*/RESET_B] [get_pins $sync_unit.release_q*/RESET_B]
    }
    set reset_samplers [get_pins {u_rx0_clear_sync.meta_q*/D u_rx1_clear_sync.meta_q*/D u_tx0_clear_sync.meta_q*/D
        u_tx1_clear_sync.meta_q*/D u_reg_clear_sync.meta_q*/D}]
    # The reset pins are asynchronous to every clock. They clear the reset_sync stages at once and reach
    # the core as levels through bit_sync, so only their spread across the die is bounded.
    set_max_delay 8.0 -ignore_clock_latency -from $raw_resets -to [concat $reset_sync_stages $reset_samplers]
    # Release is resolved by the synchronizer stages, so removal at these first stages is not a timing relation.
    set_false_path -hold -from $raw_resets -to [concat $reset_sync_stages $reset_samplers]
}

# Scan ports
# The layout flow stitches chains 0 to 10 on core_clk and chains 11 to 15 on rx_clk0, rx_clk1,
# tx_clk0, tx_clk1 and reg_clk, so each scan port is timed against the clock of its own chain.
# The tester holds them still in func, so they get a quarter of the core_clk period.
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
    set_input_delay {*}$edge -max 2.0 $chain_inputs
    set_input_delay {*}$edge -min 0.0 $chain_inputs
    set_output_delay {*}$edge -max 2.0 $chain_outputs
    set_output_delay {*}$edge -min 0.0 $chain_outputs
}

# Crossings between the clock domains
source [file join [file dirname [info script]] crossings.sdc]

# Reset pins and test controls in synthesis
# Synthesis turns an enable into a clock gate only where the registers' clear is timed to their
# clock. The reset pins assert at once and release through the reset_sync stages, and the test
# controls are static in func, so synthesis takes them as core_clk inputs.
if {[info exists ::env(SYNTHESIS_CLOCK_GATING)]} {
    set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n rx_rst0_n rx_rst1_n tx_rst0_n tx_rst1_n reg_rst_n test_mode scan_en}]
}
