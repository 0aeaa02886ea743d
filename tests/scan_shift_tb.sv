// Scan shift through every chain of the routed netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam int MaxLength = 2048;
  localparam int WordBits = 64;

  logic clk;
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;
  logic [Chains-1:0] captured [0:MaxLength+WordBits+1];
  logic [WordBits-1:0] word [Chains];
  int length [Chains];
  int errors;

  // Every clock runs in phase at 40 ns, which is the same for shift
  valance_irt dut (
    .core_clk        (clk),
    .rx_clk0         (clk),
    .rx_clk1         (clk),
    .tx_clk0         (clk),
    .tx_clk1         (clk),
    .reg_clk         (clk),
    .core_rst_n      (1'b1),
    .rx_rst0_n       (1'b1),
    .rx_rst1_n       (1'b1),
    .tx_rst0_n       (1'b1),
    .tx_rst1_n       (1'b1),
    .reg_rst_n       (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .app_capture     (1'b0),
    .host_req        (1'b0),
    .host_we         (1'b0),
    .host_addr       (16'h0),
    .host_wdata      (32'h0),
    .rx_dv0          (1'b0),
    .rx_dv1          (1'b0),
    .rx_er0          (1'b0),
    .rx_er1          (1'b0),
    .rxd0            (4'h0),
    .rxd1            (4'h0),
    .app_cycle_start (),
    .host_ack        (),
    .host_irq        (),
    .tx_en0          (),
    .tx_en1          (),
    .app_sync        (),
    .app_time_ns     (),
    .app_time_sec    (),
    .host_rdata      (),
    .txd0            (),
    .txd1            ()
  );

  // One 40 ns shift: new data while the clocks are low, outputs read just after the rising edge
  task automatic shift(input logic [Chains-1:0] data, output logic [Chains-1:0] out);
    scan_in = data;
    #10 clk = 1'b1;
    #1 out = scan_out;
    #19 clk = 1'b0;
    #10;
  endtask

  initial begin
    logic [Chains-1:0] out;
    clk = 1'b0;
    scan_in = '0;
    errors = 0;
    #30;

    // Flush
    for (int cycle = 0; cycle < MaxLength; cycle++) begin
      shift('0, out);
    end

    // Walking one, the first bit out gives the length
    for (int chain = 0; chain < Chains; chain++) begin
      length[chain] = 0;
    end
    for (int cycle = 1; cycle <= MaxLength + 1; cycle++) begin
      shift(cycle == 1 ? '1 : '0, out);
      for (int chain = 0; chain < Chains; chain++) begin
        if (out[chain] && length[chain] == 0) begin
          length[chain] = cycle;
        end
      end
    end

    // Random word, which must come out unchanged after the same length
    for (int chain = 0; chain < Chains; chain++) begin
      word[chain] = {$urandom, $urandom};
    end
    for (int cycle = 1; cycle <= MaxLength + WordBits + 1; cycle++) begin
      logic [Chains-1:0] data;
      for (int chain = 0; chain < Chains; chain++) begin
        data[chain] = cycle <= WordBits ? word[chain][cycle-1] : 1'b0;
      end
      shift(data, out);
      captured[cycle] = out;
    end

    for (int chain = 0; chain < Chains; chain++) begin
      int mismatches;
      mismatches = 0;
      if (length[chain] == 0) begin
        $display("CHAIN %0d BROKEN no bit out in %0d shifts", chain, MaxLength + 1);
        errors++;
        continue;
      end
      for (int cycle = 1; cycle <= MaxLength + WordBits + 1; cycle++) begin
        int bit_index;
        logic expected;
        bit_index = cycle - length[chain];
        expected = bit_index >= 0 && bit_index < WordBits ? word[chain][bit_index] : 1'b0;
        if (captured[cycle][chain] !== expected) begin
          mismatches++;
        end
      end
      if (mismatches > 0) begin
        $display("CHAIN %0d CORRUPT length %0d, %0d of %0d bits wrong", chain, length[chain], mismatches,
                 MaxLength + WordBits + 1);
        errors++;
      end else begin
        $display("CHAIN %0d LENGTH %0d", chain, length[chain]);
      end
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d chains", errors);
    end
    $finish;
  end

endmodule
