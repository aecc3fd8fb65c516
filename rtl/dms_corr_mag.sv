// Power of one finished correlation, (I*I + Q*Q) / 16, in three pipeline stages
module dms_corr_mag (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [29:0] in_sum,
  output logic        out_valid,
  output logic [23:0] out_mag
);

  logic signed [14:0] re;
  logic signed [14:0] im;

  assign re = signed'(in_sum[29:15]);
  assign im = signed'(in_sum[14:0]);

  logic        valid_abs;
  logic        valid_square;
  logic [13:0] abs_re;
  logic [13:0] abs_im;
  logic [25:0] square_re;
  logic [25:0] square_im;
  logic        abs_gclk;
  logic        square_gclk;
  logic        magnitude_gclk;

  // A correlation lies within +-8192, so its magnitude fits 14 bits. Bit 1 of
  // a square is always 0 and bits 0 of both squares cannot carry into the
  // result, so the squares are kept without their two low bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_abs    <= 1'b0;
      valid_square <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      valid_abs    <= in_valid;
      valid_square <= valid_abs;
      out_valid    <= valid_square;
    end
  end

  dms_clock_gate u_cg_abs (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (abs_gclk)
  );

  dms_clock_gate u_cg_square (
    .clk         (clk),
    .enable      (valid_abs),
    .test_enable (scan_en),
    .gclk        (square_gclk)
  );

  dms_clock_gate u_cg_magnitude (
    .clk         (clk),
    .enable      (valid_square),
    .test_enable (scan_en),
    .gclk        (magnitude_gclk)
  );

  // Each stage loads only with valid data, and out_mag is read only with
  // out_valid, so what the stages hold between results is never used.
  always_ff @(posedge abs_gclk) begin
    abs_re <= re[14] ? 14'(-re) : 14'(re);
    abs_im <= im[14] ? 14'(-im) : 14'(im);
  end

  always_ff @(posedge square_gclk) begin
    square_re <= 26'((28'(abs_re) * 28'(abs_re)) >> 2);
    square_im <= 26'((28'(abs_im) * 28'(abs_im)) >> 2);
  end

  always_ff @(posedge magnitude_gclk) begin
    out_mag <= 24'((27'(square_re) + 27'(square_im)) >> 2);
  end

endmodule
