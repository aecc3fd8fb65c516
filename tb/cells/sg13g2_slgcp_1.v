// Behavioral clock gate for RTL simulation of the kit cell
`timescale 1ns/1ps
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  // Transparent while CLK is low, so the enable is frozen over the high phase
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
