// One correlator lane: an eight-chip segment of one code added to its accumulator
module dms_corr_lane (
  input  logic [7:0]   chips,
  input  logic [127:0] segment,
  input  logic         first,
  input  logic [29:0]  acc_in,
  output logic [29:0]  acc_out
);

  // Chip j of a segment is chip 8s + j of the code, so its power of j depends
  // on j alone: the product takes I or Q for each part, with a sign. A negation
  // is done as an inversion here, and the count of inversions is added once.
  logic signed [7:0] re [8];
  logic signed [7:0] im [8];
  logic [3:0]        re_negated;
  logic [3:0]        im_negated;

  always_comb begin
    re_negated = '0;
    im_negated = '0;
    for (int j = 0; j < 8; j++) begin
      logic [7:0] i;
      logic [7:0] q;
      logic       re_flip;
      logic       im_flip;
      i = segment[16 * j + 8 +: 8];
      q = segment[16 * j +: 8];
      re_flip = chips[j] ^ (j % 4 >= 2);
      im_flip = chips[j] ^ ((j % 4 == 1) || (j % 4 == 2));
      if (j % 2 == 0) begin
        re[j] = signed'(re_flip ? ~i : i);
        im[j] = signed'(im_flip ? ~q : q);
      end else begin
        re[j] = signed'(re_flip ? ~q : q);
        im[j] = signed'(im_flip ? ~i : i);
      end
      re_negated = re_negated + 4'(re_flip);
      im_negated = im_negated + 4'(im_flip);
    end
  end

  // accumulate
  logic signed [14:0] base_re;
  logic signed [14:0] base_im;
  logic signed [14:0] sum_re;
  logic signed [14:0] sum_im;

  assign base_re = first ? 15'sd0 : signed'(acc_in[29:15]);
  assign base_im = first ? 15'sd0 : signed'(acc_in[14:0]);

  always_comb begin
    sum_re = base_re + 15'(re_negated);
    sum_im = base_im + 15'(im_negated);
    for (int j = 0; j < 8; j++) begin
      sum_re = sum_re + 15'(re[j]);
      sum_im = sum_im + 15'(im[j]);
    end
  end

  assign acc_out = {sum_re, sum_im};

endmodule
