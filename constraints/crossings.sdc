# Crossings between the clock domains, read by both modes
# Every crossing has core_clk on one side, so one core_clk period bounds each of them.
set crossing_delay 8.0

# Receive and transmit FIFOs
set fifo_pointer_stages [get_pins {u_rx_fifo*.u_*_ptr_sync.meta_q*/D u_tx_fifo*.u_*_ptr_sync.meta_q*/D}]
# Gray pointers change one bit at a time, so only their skew into the first synchronizer stage matters.
set_max_delay $crossing_delay -ignore_clock_latency -to $fifo_pointer_stages
# The synchronizer resolves the sampling edge, so there is no hold relation across the crossing.
set_false_path -hold -to $fifo_pointer_stages
set fifo_storage {
    u_rx_fifo0 core_clk
    u_rx_fifo1 core_clk
    u_tx_fifo0 tx_clk0
    u_tx_fifo1 tx_clk1
}
foreach {fifo read_clock} $fifo_storage {
    set words [get_cells $fifo.storage_q*]
    # A word is read only after its pointer has passed the synchronizer, two read clocks or more after the write.
    set_max_delay $crossing_delay -ignore_clock_latency -from $words -to [get_clocks $read_clock]
    # The word stays stable while the read side looks at it.
    set_false_path -hold -from $words -to [get_clocks $read_clock]
}

# Host handshake
set handshake_stages [get_pins {u_host_regs.u_req_sync.meta_q*/D u_host_port.u_ack_sync.meta_q*/D}]
# req_level and ack_level are four-phase levels into synchronizers, so each bit only needs a bounded wire.
set_max_delay $crossing_delay -ignore_clock_latency -to $handshake_stages
# The synchronizer resolves the sampling edge, so there is no hold relation across the crossing.
set_false_path -hold -to $handshake_stages
set request_data [get_cells {u_host_port.req_we* u_host_port.req_addr* u_host_port.req_wdata*}]
# The request fields are held while req_level is up and are read only after it has been synchronized.
set_max_delay $crossing_delay -ignore_clock_latency -from $request_data -to [get_clocks core_clk]
# They do not change while the core reads them.
set_false_path -hold -from $request_data -to [get_clocks core_clk]
set ack_data [get_cells u_host_regs.rdata_q*]
# ack_rdata is held while ack_level is up and is read only after it has been synchronized.
set_max_delay $crossing_delay -ignore_clock_latency -from $ack_data -to [get_clocks reg_clk]
# It does not change while host_port reads it.
set_false_path -hold -from $ack_data -to [get_clocks reg_clk]

# Transmit release into the core
set tx_release [get_cells {u_tx0_reset.release_q* u_tx1_reset.release_q*}]
set tx_ready_stages [get_pins {u_tx0_ready_sync.meta_q*/D u_tx1_ready_sync.meta_q*/D}]
# The tx_clk domain's own reset release comes back to the core as a level through bit_sync.
set_max_delay $crossing_delay -ignore_clock_latency -from $tx_release -to $tx_ready_stages
# The synchronizer resolves the sampling edge, so there is no hold relation across the crossing.
set_false_path -hold -from $tx_release -to $tx_ready_stages
