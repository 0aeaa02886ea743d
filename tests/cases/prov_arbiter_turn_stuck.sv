// Bad case for the bench's provider arbitration checker: the turn never passes, so port 0 wins every conflict

module prov_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  // port_tx reads
  input  logic [1:0]      tx_req,
  input  logic [1:0][8:0] tx_addr,
  output logic [1:0]      tx_gnt,
  output logic [1:0]      tx_valid,

  // host
  input  logic        host_req,
  input  logic        host_we,
  input  logic [8:0]  host_addr,
  input  logic [63:0] host_wdata,
  input  logic [7:0]  host_wbe,
  output logic        host_gnt,

  // macro
  output logic        mem_en,
  output logic        mem_we,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  output logic [7:0]  mem_wbe
);

  logic            turn_q;
  logic            conflict;
  logic [2:0][1:0] read_pipe_q;

  // turn_q names the port that wins the next conflict
  assign conflict = tx_req[0] & tx_req[1];
  assign tx_gnt[0] = tx_req[0] & (~tx_req[1] | ~turn_q);
  assign tx_gnt[1] = tx_req[1] & (~tx_req[0] | turn_q);
  assign host_gnt = host_req & ~tx_req[0] & ~tx_req[1];
  assign tx_valid = read_pipe_q[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_q <= 1'b0;
    end else if (conflict) begin
      turn_q <= 1'b0;
    end
  end

  // macro inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      mem_wdata <= '0;
      mem_wbe <= '0;
    end else begin
      mem_en <= tx_req[0] | tx_req[1] | host_req;
      mem_we <= host_gnt & host_we;
      mem_wdata <= host_wdata;
      mem_wbe <= host_wbe;
      if (tx_gnt[0]) begin
        mem_addr <= tx_addr[0];
      end else if (tx_gnt[1]) begin
        mem_addr <= tx_addr[1];
      end else begin
        mem_addr <= host_addr;
      end
    end
  end

  // read data valid three cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe_q <= '0;
    end else begin
      read_pipe_q <= {read_pipe_q[1:0], tx_gnt};
    end
  end

endmodule
