// Three-multiplication complex product, (br + j bi)(c + j d)
module dms_cmul3 (
  input  logic               clk,
  input  logic signed [16:0] sum_b,
  input  logic signed [16:0] diff_w,
  input  logic signed [16:0] sum_w,
  input  logic signed [15:0] c,
  input  logic signed [15:0] br,
  input  logic signed [15:0] bi,
  output logic signed [34:0] pr,
  output logic signed [34:0] pi
);

  // k1 = c (br + bi), k2 = br (d - c), k3 = bi (c + d)
  logic signed [32:0] k1;
  logic signed [32:0] k2;
  logic signed [32:0] k3;

  dms_mult #(.AW(17), .BW(16)) u_k1 (.clk(clk), .a(sum_b),  .b(c),  .p(k1));
  dms_mult #(.AW(17), .BW(16)) u_k2 (.clk(clk), .a(diff_w), .b(br), .p(k2));
  dms_mult #(.AW(17), .BW(16)) u_k3 (.clk(clk), .a(sum_w),  .b(bi), .p(k3));

  always_ff @(posedge clk) begin
    pr <= 35'(k1) - 35'(k3);
    pi <= 35'(k1) + 35'(k2);
  end

endmodule
