`timescale 1ns / 1ps

// Clock gate with test enable for simulation, since neither the Liberty read nor the kit's model gives a usable one
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  // Enable latch, open while the clock is low
  always @(*) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
