`timescale 1ns / 1ps

// Four-state reset check of the RTL: every control output is known after the shortest resets
module reset_x_tb;

  localparam int CheckedCycles = 128;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rx_clk0 = 1'b0;
  logic rx_clk1 = 1'b0;
  logic tx_clk0 = 1'b0;
  logic tx_clk1 = 1'b0;
  logic resets_n;

  logic [3:0]  txd0;
  logic [3:0]  txd1;
  logic        tx_en0;
  logic        tx_en1;
  logic        app_cycle_start;
  logic [3:0]  app_sync;
  logic [31:0] app_time_sec;
  logic [29:0] app_time_ns;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        host_irq;
  logic [15:0] scan_out;

  // Clocks with unrelated phases
  always #4 core_clk = ~core_clk;
  always #10 reg_clk = ~reg_clk;
  initial begin
    #3;
    forever #20 rx_clk0 = ~rx_clk0;
  end
  initial begin
    #7;
    forever #20 rx_clk1 = ~rx_clk1;
  end
  initial begin
    #11;
    forever #20 tx_clk0 = ~tx_clk0;
  end
  initial begin
    #17;
    forever #20 tx_clk1 = ~tx_clk1;
  end

  valance_irt dut (
    .core_clk        (core_clk),
    .core_rst_n      (resets_n),
    .rx_clk0         (rx_clk0),
    .rx_clk1         (rx_clk1),
    .rx_rst0_n       (resets_n),
    .rx_rst1_n       (resets_n),
    .tx_clk0         (tx_clk0),
    .tx_clk1         (tx_clk1),
    .tx_rst0_n       (resets_n),
    .tx_rst1_n       (resets_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (resets_n),
    .rxd0            (4'h0),
    .rxd1            (4'h0),
    .rx_dv0          (1'b0),
    .rx_dv1          (1'b0),
    .rx_er0          (1'b0),
    .rx_er1          (1'b0),
    .txd0            (txd0),
    .txd1            (txd1),
    .tx_en0          (tx_en0),
    .tx_en1          (tx_en1),
    .app_cycle_start (app_cycle_start),
    .app_sync        (app_sync),
    .app_time_sec    (app_time_sec),
    .app_time_ns     (app_time_ns),
    .app_capture     (1'b0),
    .host_req        (1'b0),
    .host_we         (1'b0),
    .host_addr       (16'h0),
    .host_wdata      (32'h0),
    .host_ack        (host_ack),
    .host_rdata      (host_rdata),
    .host_irq        (host_irq),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0),
    .scan_out        (scan_out)
  );

  initial begin
    int unknown_cycles;
    unknown_cycles = 0;
    $timeformat(-9, 0, " ns", 0);

    // Shortest resets: three cycles of the 40 ns clocks cover four core cycles too
    resets_n = 1'b0;
    #121 resets_n = 1'b1;

    for (int cycle = 0; cycle < CheckedCycles; cycle++) begin
      @(negedge core_clk);
      if ($isunknown({txd0, txd1, tx_en0, tx_en1, app_cycle_start, app_sync, app_time_sec, app_time_ns,
                      host_ack, host_rdata, host_irq, scan_out})) begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $display("X at %0t: txd0 %b txd1 %b tx_en %b%b app_cycle_start %b app_sync %b host_ack %b host_irq %b",
                   $time, txd0, txd1, tx_en0, tx_en1, app_cycle_start, app_sync, host_ack, host_irq);
          $display("  app_time_sec %h app_time_ns %h host_rdata %h scan_out %h",
                   app_time_sec, app_time_ns, host_rdata, scan_out);
        end
      end
    end

    if (unknown_cycles > 0) begin
      $error("RESET X FAIL: unknown outputs in %0d of %0d core cycles", unknown_cycles, CheckedCycles);
    end else begin
      $display("RESET X PASS: outputs known for %0d core cycles after the resets", CheckedCycles);
    end
    $finish;
  end

endmodule
