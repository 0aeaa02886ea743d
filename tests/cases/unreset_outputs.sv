// Bad case for the reset check: a stand-in top whose interrupt register has no reset
module valance_irt (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_rst0_n,
  input  logic        rx_rst1_n,
  input  logic        tx_clk0,
  input  logic        tx_clk1,
  input  logic        tx_rst0_n,
  input  logic        tx_rst1_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic [3:0]  rxd0,
  input  logic [3:0]  rxd1,
  input  logic        rx_dv0,
  input  logic        rx_dv1,
  input  logic        rx_er0,
  input  logic        rx_er1,
  output logic [3:0]  txd0,
  output logic [3:0]  txd1,
  output logic        tx_en0,
  output logic        tx_en1,
  output logic        app_cycle_start,
  output logic [3:0]  app_sync,
  output logic [31:0] app_time_sec,
  output logic [29:0] app_time_ns,
  input  logic        app_capture,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [15:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  output logic        host_irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  assign txd0 = '0;
  assign txd1 = '0;
  assign tx_en0 = 1'b0;
  assign tx_en1 = 1'b0;
  assign app_cycle_start = 1'b0;
  assign app_sync = '0;
  assign app_time_sec = '0;
  assign app_time_ns = '0;
  assign host_ack = 1'b0;
  assign host_rdata = '0;
  assign scan_out = '0;

  // Holds its start value, which is unknown
  always_ff @(posedge core_clk) begin
    host_irq <= host_irq;
  end

endmodule
