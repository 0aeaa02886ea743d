// Synthesized netlist for the cell growth bad case
module small(clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire d_n;
  sg13g2_inv_1 u_inv (
    .A(d),
    .Y(d_n)
  );
  sg13g2_dfrbpq_1 u_q (
    .CLK(clk),
    .D(d_n),
    .RESET_B(rst_n),
    .Q(q)
  );
endmodule
