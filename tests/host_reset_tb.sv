`timescale 1ns / 1ps

// Host writes cut by reg_rst_n with part of their request fields cleared
module host_reset_tb;

  localparam int Edges = 8;
  localparam logic [15:0] Control = 16'h0002;
  localparam logic [15:0] EntryCommit = 16'h6008;
  localparam logic [15:0] EntrySelect = 16'h6009;
  localparam logic [31:0] ControlBefore = 32'h24;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rx_clk0 = 1'b0;
  logic rx_clk1 = 1'b0;
  logic tx_clk0 = 1'b0;
  logic tx_clk1 = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [15:0] host_addr = 16'h0;
  logic [31:0] host_wdata = 32'h0;
  logic        host_ack;
  logic [31:0] host_rdata;

  logic [3:0]  txd0;
  logic [3:0]  txd1;
  logic        tx_en0;
  logic        tx_en1;
  logic        app_cycle_start;
  logic [3:0]  app_sync;
  logic [31:0] app_time_sec;
  logic [29:0] app_time_ns;
  logic        host_irq;
  logic [15:0] scan_out;

  // Core rises at 4 + 8n, reg_clk at 10 + 20n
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
    .core_rst_n      (core_rst_n),
    .rx_clk0         (rx_clk0),
    .rx_clk1         (rx_clk1),
    .rx_rst0_n       (core_rst_n),
    .rx_rst1_n       (core_rst_n),
    .tx_clk0         (tx_clk0),
    .tx_clk1         (tx_clk1),
    .tx_rst0_n       (core_rst_n),
    .tx_rst1_n       (core_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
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
    .host_req        (host_req),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack),
    .host_rdata      (host_rdata),
    .host_irq        (host_irq),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0),
    .scan_out        (scan_out)
  );

  // Each case is a host write and the request bits that have reached 0 at the core edge
  typedef enum int {
    SCHED_AS_CONTROL,
    CONTROL_HALF_DATA,
    PROV_WORD,
    ENTRY_INDEX
  } case_t;

  typedef struct {
    string       name;
    logic [15:0] addr;
    logic [31:0] data;
    logic [15:0] cleared_addr;
    logic [31:0] cleared_data;
  } cut_t;

  cut_t cuts[4];
  int failures = 0;
  int points = 0;
  int mixed_points = 0;

  // Force values, static since a force takes no automatic operand
  logic        forced_we;
  logic [15:0] forced_addr;
  logic [31:0] forced_wdata;

  function automatic cut_t make_cut(string name, logic [15:0] addr, logic [31:0] data, logic [15:0] cleared_addr,
                                    logic [31:0] cleared_data);
    cut_t c;
    c.name = name;
    c.addr = addr;
    c.data = data;
    c.cleared_addr = cleared_addr;
    c.cleared_data = cleared_data;
    return c;
  endfunction

  function void fail(string message);
    failures++;
    $display("HOST RESET FAIL: %s", message);
  endfunction

  // One access with the pin protocol
  task automatic host_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    int cycles;
    @(negedge reg_clk);
    host_we = we;
    host_addr = addr;
    host_wdata = wdata;
    host_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (host_ack !== 1'b1 && cycles < 2000);
    rdata = host_rdata;
    host_req = 1'b0;
    if (host_ack !== 1'b1) begin
      fail($sformatf("no host_ack for the %s of %04x", we ? "write" : "read", addr));
    end
    repeat (8) @(negedge reg_clk);
  endtask

  task automatic host_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    host_access(1'b1, addr, data, unused);
  endtask

  task automatic host_read(input logic [15:0] addr, output logic [31:0] data);
    host_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic read_entry(input int index, output logic [31:0] word0, output logic [31:0] word1);
    host_write(EntrySelect, 32'(index));
    host_read(16'h6010, word0);
    host_read(16'h6011, word1);
  endtask

  // Entries 3 and 7 hold B before each point, and X is staged for the cut commit
  localparam logic [31:0] StageB0 = 32'h0018_0123;
  localparam logic [31:0] StageB4 = 32'h0000_0100;
  localparam logic [31:0] StageX0 = 32'h0015_0456;
  localparam logic [31:0] StageX4 = 32'h0000_0777;

  logic [31:0] entry_before[2][2];

  task automatic prepare(input case_t which);
    host_write(Control, ControlBefore);
    case (which)
      SCHED_AS_CONTROL: host_write(16'h4002, 32'h1111_2222);
      PROV_WORD: begin
        host_write(16'h3105, 32'h1234_5678);
        host_write(16'h3005, 32'h0F0F_F0F0);
      end
      ENTRY_INDEX: begin
        host_write(16'h6000, StageB0);
        host_write(16'h6004, StageB4);
        host_write(EntryCommit, 32'd3);
        host_write(EntryCommit, 32'd7);
        host_write(16'h6000, StageX0);
        host_write(16'h6004, StageX4);
        read_entry(3, entry_before[0][0], entry_before[0][1]);
        read_entry(7, entry_before[1][0], entry_before[1][1]);
      end
      default: begin
      end
    endcase
  endtask

  // Whole or not at all, and nothing written elsewhere
  task automatic check(input case_t which, input string point);
    logic [31:0] value;
    logic [31:0] word0;
    logic [31:0] word1;
    host_read(Control, value);
    if (which == CONTROL_HALF_DATA) begin
      if (value !== ControlBefore && value !== cuts[which].data) begin
        fail($sformatf("%s, %s: CONTROL %08x, neither %08x nor %08x", cuts[which].name, point, value, ControlBefore,
                       cuts[which].data));
      end
    end else if (value !== ControlBefore) begin
      fail($sformatf("%s, %s: CONTROL %08x, expected %08x, a write the host never made", cuts[which].name, point,
                     value, ControlBefore));
    end
    case (which)
      SCHED_AS_CONTROL: begin
        host_read(16'h4002, value);
        if (value !== 32'h1111_2222 && value !== cuts[which].data) begin
          fail($sformatf("%s, %s: schedule word %08x, neither %08x nor %08x", cuts[which].name, point, value,
                         32'h1111_2222, cuts[which].data));
        end
      end
      PROV_WORD: begin
        host_read(16'h3005, value);
        if (value !== 32'h0F0F_F0F0) begin
          fail($sformatf("%s, %s: provider word 3005 is %08x, expected %08x, a write the host never made",
                         cuts[which].name, point, value, 32'h0F0F_F0F0));
        end
        host_read(16'h3105, value);
        if (value !== 32'h1234_5678 && value !== cuts[which].data) begin
          fail($sformatf("%s, %s: provider word 3105 is %08x, neither %08x nor %08x", cuts[which].name, point,
                         value, 32'h1234_5678, cuts[which].data));
        end
      end
      ENTRY_INDEX: begin
        read_entry(3, word0, word1);
        if (word0 !== entry_before[0][0] || word1 !== entry_before[0][1]) begin
          fail($sformatf("%s, %s: entry 3 reads %08x %08x, expected %08x %08x, a load the host never made",
                         cuts[which].name, point, word0, word1, entry_before[0][0], entry_before[0][1]));
        end
        read_entry(7, word0, word1);
        if (!(word0 === entry_before[1][0] && word1 === entry_before[1][1]) &&
            !(word0 === {11'h0, StageX0[20:0]} && word1[15:0] === StageX4[15:0] &&
              word1[26:25] === entry_before[1][1][26:25] + 2'd1)) begin
          fail($sformatf("%s, %s: entry 7 reads %08x %08x, neither as before (%08x %08x) nor loaded with the staged entry",
                         cuts[which].name, point, word0, word1, entry_before[1][0], entry_before[1][1]));
        end
      end
      default: begin
      end
    endcase
  endtask

  // The write starts at a reg_clk fall, and the next rise takes it into the request fields. reg_rst_n falls
  // 1 ns before core edge k after that rise. Of the field bits that the reset changes, the case's bits show
  // the reset's value and the others their earlier value until 1 ns past the edge, as if their clear came
  // late. Bits that the reset leaves alone keep their value.
  task automatic cut(input case_t which, input int k);
    logic        we_before;
    logic [15:0] addr_before;
    logic [31:0] wdata_before;
    real edge_at;
    string point;
    point = $sformatf("reg_rst_n 1 ns before core edge %0d", k);
    prepare(which);

    @(negedge reg_clk);
    host_we = 1'b1;
    host_addr = cuts[which].addr;
    host_wdata = cuts[which].data;
    host_req = 1'b1;
    @(posedge reg_clk);
    edge_at = 4.0 + 8.0 * ($floor(($realtime - 4.0) / 8.0) + 1.0) + 8.0 * real'(k - 1);
    #(edge_at - 1.0 - $realtime);
    we_before = dut.req_we;
    addr_before = dut.req_addr;
    wdata_before = dut.req_wdata;
    reg_rst_n = 1'b0;
    host_req = 1'b0;
    #0.1;
    forced_we = we_before;
    forced_addr = (dut.req_addr & cuts[which].cleared_addr) | (addr_before & ~cuts[which].cleared_addr);
    forced_wdata = (dut.req_wdata & cuts[which].cleared_data) | (wdata_before & ~cuts[which].cleared_data);
    if ({forced_addr, forced_wdata} !== {addr_before, wdata_before} &&
        {forced_addr, forced_wdata} !== {dut.req_addr, dut.req_wdata}) begin
      mixed_points++;
    end
    force dut.req_we = forced_we;
    force dut.req_addr = forced_addr;
    force dut.req_wdata = forced_wdata;
    #(edge_at + 1.0 - $realtime);
    release dut.req_we;
    release dut.req_addr;
    release dut.req_wdata;

    // Reset held past its minimum, released at a reg_clk fall
    #200;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    #400;
    points++;
    check(which, point);
  endtask

  // Without a reset each write takes effect where the checks look for it
  task automatic whole_write(input case_t which);
    logic [31:0] value;
    logic [31:0] word1;
    logic [31:0] expected;
    prepare(which);
    host_write(cuts[which].addr, cuts[which].data);
    expected = cuts[which].data;
    case (which)
      SCHED_AS_CONTROL: host_read(16'h4002, value);
      CONTROL_HALF_DATA: host_read(Control, value);
      PROV_WORD: host_read(16'h3105, value);
      default: begin
        read_entry(7, value, word1);
        expected = {11'h0, StageX0[20:0]};
      end
    endcase
    if (value !== expected) begin
      fail($sformatf("%s: the write without a reset reads back %08x, expected %08x", cuts[which].name, value,
                     expected));
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    cuts[SCHED_AS_CONTROL] = make_cut("schedule word 4002 with address bit 14 cleared", 16'h4002, 32'h6C5A_0019,
                                      16'h4000, 32'h0);
    cuts[CONTROL_HALF_DATA] = make_cut("CONTROL with data bits 3 to 0 cleared", Control, 32'h0000_003B, 16'h0,
                                       32'h0000_000F);
    cuts[PROV_WORD] = make_cut("provider word 3105 with address bit 8 and data bits 31 to 16 cleared", 16'h3105,
                               32'hA5C3_3C5A, 16'h0100, 32'hFFFF_0000);
    cuts[ENTRY_INDEX] = make_cut("ENTRY_COMMIT of entry 7 with data bit 2 cleared", EntryCommit, 32'd7, 16'h0,
                                 32'h0000_0004);

    // Every reset long enough for every domain
    #200;
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #400;

    for (int which = 0; which < 4; which++) begin
      whole_write(case_t'(which));
      for (int k = 1; k <= Edges; k++) begin
        cut(case_t'(which), k);
      end
    end

    if (failures > 0) begin
      $display("HOST RESET FAIL: %0d problems in %0d points, %0d of them with mixed request fields", failures, points,
               mixed_points);
      $error("%0d problems", failures);
    end else begin
      $display("HOST RESET PASS: %0d points, %0d of them with mixed request fields, every write whole or not at all",
               points, mixed_points);
    end
    $finish;
  end

endmodule
