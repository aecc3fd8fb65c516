// Unit testbench of the transform engine's operand port against a plain reference
`timescale 1ns / 1ps

module tb_fft;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  // The checks start when the reset first falls.
  logic checking = 1'b0;

  always #4.1665 clk = ~clk;

  logic        ext_valid = 1'b0;
  logic [31:0] ext_a = 32'd0;
  logic [31:0] ext_b = 32'd0;
  logic [31:0] ext_w = 32'd0;
  logic        ext_conj = 1'b0;
  logic        ext_shift = 1'b0;
  logic        ext_align = 1'b0;
  logic [5:0]  ext_index = 6'd0;
  logic        busy;
  logic        out_valid;
  logic [31:0] out_top;
  logic [31:0] out_bottom;
  logic [5:0]  out_index;
  logic        pair_valid;
  logic [5:0]  pair_addr;
  logic [63:0] pair_data;
  logic signed [34:0] prod_re;
  logic signed [34:0] prod_im;
  logic [63:0] bank0_rdata;
  logic [63:0] bank1_rdata;

  // The engine is never started here, so every operand takes the ext port.
  dms_fft u_fft (
    .scan_en     (1'b0),
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (1'b0),
    .stage       (3'd0),
    .inverse     (1'b0),
    .shift       (1'b0),
    .count       (7'd64),
    .tops_only   (1'b0),
    .slow        (1'b0),
    .sink_bank   (1'b0),
    .bank        (1'b0),
    .busy        (busy),
    .ext_valid   (ext_valid),
    .ext_a       (ext_a),
    .ext_b       (ext_b),
    .ext_w       (ext_w),
    .ext_conj    (ext_conj),
    .ext_shift   (ext_shift),
    .ext_align   (ext_align),
    .ext_write   (1'b0),
    .ext_bank    (1'b0),
    .ext_index   (ext_index),
    .out_valid   (out_valid),
    .out_top     (out_top),
    .out_bottom  (out_bottom),
    .out_index   (out_index),
    .pair_valid  (pair_valid),
    .pair_addr   (pair_addr),
    .pair_data   (pair_data),
    .prod_re     (prod_re),
    .prod_im     (prod_im),
    .mem_en      (1'b0),
    .mem_we      (1'b0),
    .mem_bank    (1'b0),
    .mem_addr    (6'd0),
    .mem_wdata   (64'd0),
    .bank0_rdata (bank0_rdata),
    .bank1_rdata (bank1_rdata)
  );

  // reference butterfly, a 2^s +- b w rounded once, shifted and saturated
  function automatic longint saturate(input longint value);
    if (value > 32767) begin
      return 32767;
    end else if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic longint rounded(input longint value, input int amount);
    return (value + (64'sd1 <<< (amount - 1))) >>> amount;
  endfunction

  typedef struct {
    longint prod_re;
    longint prod_im;
    logic [31:0] top;
    logic [31:0] bottom;
    logic [5:0]  index;
  } result_t;

  function automatic result_t butterfly(input logic [31:0] a, input logic [31:0] b,
                                        input logic [31:0] w, input logic conj,
                                        input logic shift, input logic narrow, input logic [5:0] index);
    result_t r;
    longint ar;
    longint ai;
    longint br;
    longint bi;
    longint c;
    longint d;
    int     amount;
    ar = longint'($signed(a[31:16]));
    ai = longint'($signed(a[15:0]));
    br = longint'($signed(b[31:16]));
    bi = longint'($signed(b[15:0]));
    c  = longint'($signed(w[31:16]));
    d  = longint'($signed(w[15:0]));
    if (conj) begin
      d = saturate(-d);
    end
    r.prod_re = br * c - bi * d;
    r.prod_im = br * d + bi * c;
    amount = narrow ? 10 : 14;
    r.top    = {16'(saturate(rounded((ar <<< amount) + r.prod_re, amount + int'(shift)))),
                16'(saturate(rounded((ai <<< amount) + r.prod_im, amount + int'(shift))))};
    r.bottom = {16'(saturate(rounded((ar <<< amount) - r.prod_re, amount + int'(shift)))),
                16'(saturate(rounded((ai <<< amount) - r.prod_im, amount + int'(shift))))};
    r.index  = index;
    return r;
  endfunction

  result_t products [$];
  result_t outputs [$];
  int      errors = 0;
  int      checked = 0;

  // The product comes out with the third multiplier tag, the butterfly with out_valid.
  always @(negedge clk) begin
    if (checking && rst_n && u_fft.mult_tag[2].valid) begin
      result_t expected;
      expected = products.pop_front();
      if (longint'(prod_re) != expected.prod_re || longint'(prod_im) != expected.prod_im) begin
        if (errors < 10) begin
          $display("  product %0d: got %0d %0d expected %0d %0d", expected.index, prod_re, prod_im,
                   expected.prod_re, expected.prod_im);
        end
        errors++;
      end
    end
    if (checking && rst_n && out_valid) begin
      result_t expected;
      expected = outputs.pop_front();
      if (out_top !== expected.top || out_bottom !== expected.bottom || out_index !== expected.index) begin
        if (errors < 10) begin
          $display("  butterfly %0d: got %08h %08h expected %08h %08h", expected.index, out_top,
                   out_bottom, expected.top, expected.bottom);
        end
        errors++;
      end
      checked++;
    end
  end

  // conjugates of a weight whose imaginary part is -32768, which saturate
  int conj_saturations = 0;

  always @(posedge u_fft.pipeline_gclk) begin
    if (checking && rst_n && u_fft.sel_tag.valid && u_fft.sel_conj && u_fft.sel_w[15:0] == 16'h8000) begin
      conj_saturations++;
    end
  end

  task automatic push(input logic [31:0] a, input logic [31:0] b, input logic [31:0] w,
                      input logic conj, input logic shift, input logic narrow);
    result_t expected;
    expected = butterfly(a, b, w, conj, shift, narrow, ext_index);
    products.push_back(expected);
    outputs.push_back(expected);
    ext_valid = 1'b1;
    ext_a     = a;
    ext_b     = b;
    ext_w     = w;
    ext_conj  = conj;
    ext_shift = shift;
    ext_align = narrow;
    @(negedge clk);
    ext_valid = 1'b0;
    ext_index = ext_index + 6'd1;
  endtask

  // operand values at and near the ends of the range
  logic [15:0] edges [8] = '{16'h8000, 16'h8001, 16'hC000, 16'hFFFF, 16'h0000, 16'h0001, 16'h4000, 16'h7FFF};

  initial begin
    // The reset falls after two clock edges with it released, so that
    // registers behind a closed clock gate see it fall from a random start.
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    checking = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // random operands in both forms, back to back
    for (int n = 0; n < 2000; n++) begin
      push($urandom, $urandom, $urandom, 1'($urandom_range(1)), 1'($urandom_range(1)),
           1'($urandom_range(1)));
    end

    // a weight of imaginary part -32768, with and without the conjugate,
    // against operands at the ends of the range
    foreach (edges[i]) begin
      foreach (edges[j]) begin
        for (int form = 0; form < 8; form++) begin
          push({edges[j], edges[i]}, {edges[i], edges[j]}, {edges[(i + j) % 8], 16'h8000},
               1'(form), 1'(form >> 1), 1'(form >> 2));
        end
      end
    end
    repeat (12) @(negedge clk);

    if (products.size() != 0 || outputs.size() != 0) begin
      $display("FAIL %0d products and %0d butterflies never came out", products.size(), outputs.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS %0d butterflies and their products against the reference", checked);
    end else begin
      $display("FAIL %0d results differ from the reference", errors);
    end
    if (conj_saturations == 0) begin
      $display("FAIL no conjugate of a weight with imaginary part -32768 reached the engine");
      errors++;
    end else begin
      $display("PASS %0d conjugates of a weight with imaginary part -32768", conj_saturations);
    end
    if (busy) begin
      $display("FAIL engine still busy after the last result");
      errors++;
    end

    if (errors == 0) begin
      $display("TEST PASSED");
    end else begin
      $display("TEST FAILED");
      $fatal(1, "transform engine unit test failed");
    end
    $finish;
  end

endmodule
