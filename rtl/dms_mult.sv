// Signed multiplier in two pipeline stages
module dms_mult #(
  parameter int AW = 17,
  parameter int BW = 16
) (
  input  logic                 clk,
  input  logic signed [AW-1:0] a,
  input  logic signed [BW-1:0] b,
  output logic signed [AW+BW-1:0] p
);

  // The low byte of b is taken unsigned, the rest signed, so the two
  // partial products are half the depth of the full array.
  logic signed [AW+8:0]    low;
  logic signed [AW+BW-9:0] high;

  always_ff @(posedge clk) begin
    low  <= a * $signed({1'b0, b[7:0]});
    high <= a * $signed(b[BW-1:8]);
  end

  always_ff @(posedge clk) begin
    p <= ((AW+BW)'(high) <<< 8) + (AW+BW)'(low);
  end

endmodule
