// 128-point FFT and IFFT engine with bin-wise complex products
//
// The engine runs one radix-2 decimation-in-time butterfly a cycle in
// constant geometry: a stage reads word k = (a[2k], a[2k+1]) of one bank and
// the butterflies k and k+1 write words k/2 and 32+k/2 of the other bank.
// Operands come either from the source bank or from the ext port, which the
// estimator also uses for stage 0 and for its bin-wise products. Every
// result is rounded once, (a 2^s +- b w + half) >> (s + shift), and saturated.
module dms_fft (
  // test enable of the local clock gates
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [2:0]  stage,
  input  logic        inverse,
  input  logic        shift,
  input  logic [6:0]  count,
  input  logic        tops_only,
  input  logic        slow,
  input  logic        sink_bank,
  input  logic        bank,
  output logic        busy,

  input  logic        ext_valid,
  input  logic [31:0] ext_a,
  input  logic [31:0] ext_b,
  input  logic [31:0] ext_w,
  input  logic        ext_conj,
  input  logic        ext_shift,
  input  logic        ext_align,
  input  logic        ext_write,
  input  logic        ext_bank,
  input  logic [5:0]  ext_index,

  output logic        out_valid,
  output logic [31:0] out_top,
  output logic [31:0] out_bottom,
  output logic [5:0]  out_index,
  output logic        pair_valid,
  output logic [5:0]  pair_addr,
  output logic [63:0] pair_data,
  output logic signed [34:0] prod_re,
  output logic signed [34:0] prod_im,

  input  logic        mem_en,
  input  logic        mem_we,
  input  logic        mem_bank,
  input  logic [5:0]  mem_addr,
  input  logic [63:0] mem_wdata,
  output logic [63:0] bank0_rdata,
  output logic [63:0] bank1_rdata
);

  typedef struct packed {
    logic       valid;
    logic [5:0] index;
    logic       write;
    logic       tops_only;
    logic       dest;
    logic       shift;
    logic       align;
  } tag_t;

  // stage sequencing
  logic       running;
  logic [6:0] issued;
  logic       pace;
  logic [2:0] run_stage;
  logic       run_inverse;
  logic       run_shift;
  logic [6:0] run_count;
  logic       run_tops;
  logic       run_slow;
  logic       run_sink;
  logic       run_bank;
  logic       source_bank;
  logic       issue;

  assign issue = running && (issued != run_count) && (!run_slow || !pace);

  // stage clocks
  logic sequence_gclk;
  logic stage_gclk;

  dms_clock_gate u_cg_sequence (
    .clk         (clk),
    .enable      (start || running),
    .test_enable (scan_en),
    .gclk        (sequence_gclk)
  );

  dms_clock_gate u_cg_stage (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (stage_gclk)
  );

  always_ff @(posedge sequence_gclk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      issued  <= 7'd0;
      pace    <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      issued  <= 7'd0;
      pace    <= 1'b0;
    end else begin
      pace <= ~pace;
      if (issue) begin
        issued <= issued + 7'd1;
      end
      if (issued == run_count) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge stage_gclk or negedge rst_n) begin
    if (!rst_n) begin
      run_stage   <= 3'd0;
      run_inverse <= 1'b0;
      run_shift   <= 1'b0;
      run_count   <= 7'd0;
      run_tops    <= 1'b0;
      run_slow    <= 1'b0;
      run_sink    <= 1'b0;
      run_bank    <= 1'b0;
      source_bank <= 1'b0;
    end else begin
      run_stage   <= stage;
      run_inverse <= inverse;
      run_shift   <= shift;
      run_count   <= count;
      run_tops    <= tops_only;
      run_slow    <= slow;
      run_sink    <= sink_bank;
      run_bank    <= bank;
      source_bank <= bank;
    end
  end

  // pipeline clock
  // The gate is open while anything is in flight, so every valid bit clears
  // as before. The data stages hold their last values in between, which
  // nothing reads, because each is read only together with its valid.
  logic pipeline_enable;
  logic pipeline_gclk;

  assign pipeline_enable = busy || ext_valid || pair_valid;

  dms_clock_gate u_cg_pipeline (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gclk        (pipeline_gclk)
  );

  // read tags down to the capture register
  tag_t       read_tag [3];
  logic [5:0] read_exponent [2];
  logic       read_conj [3];
  logic [31:0] twiddle;
  logic [31:0] twiddle_q;
  logic [5:0] issue_exponent;
  logic [5:0] issue_index;

  assign issue_index    = issued[5:0];
  assign issue_exponent = 6'((issue_index >> (3'd6 - run_stage)) << (3'd6 - run_stage));

  always_ff @(posedge pipeline_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        read_tag[s] <= '0;
        read_conj[s] <= 1'b0;
      end
      for (int s = 0; s < 2; s++) begin
        read_exponent[s] <= 6'd0;
      end
    end else begin
      read_tag[0].valid     <= issue;
      read_tag[0].index     <= issue_index;
      read_tag[0].write     <= run_sink;
      read_tag[0].tops_only <= run_tops;
      read_tag[0].dest      <= ~run_bank;
      read_tag[0].shift     <= run_shift;
      read_tag[0].align     <= 1'b0;
      read_conj[0]          <= run_inverse;
      read_exponent[0]      <= issue_exponent;
      read_tag[1]           <= read_tag[0];
      read_conj[1]          <= read_conj[0];
      read_exponent[1]      <= read_exponent[0];
      read_tag[2]           <= read_tag[1];
      read_conj[2]          <= read_conj[1];
    end
  end

  dms_twiddle_rom u_twiddle (
    .exponent (read_exponent[1]),
    .value    (twiddle)
  );

  always_ff @(posedge pipeline_gclk) begin
    twiddle_q <= twiddle;
  end

  // banks
  logic        bank_en [2];
  logic        bank_we [2];
  // each bank's port has clock gates of its own
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][5:0]  bank_addr;
  logic [1:0][63:0] bank_wdata;
  /* verilator lint_on MULTIDRIVEN */

  dms_ram_64x64 u_fft0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .wmask ({64{1'b1}}),
    .rdata (bank0_rdata)
  );

  dms_ram_64x64 u_fft1 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .wmask ({64{1'b1}}),
    .rdata (bank1_rdata)
  );

  // operand selection and pre-additions
  tag_t        op_tag;
  logic [63:0] source_word;
  logic [31:0] sel_a;
  logic [31:0] sel_b;
  logic [31:0] sel_w;
  logic        sel_conj;
  tag_t        sel_tag;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  assign source_word = source_bank ? bank1_rdata : bank0_rdata;

  always_comb begin
    if (read_tag[2].valid) begin
      sel_a    = source_word[31:0];
      sel_b    = source_word[63:32];
      sel_w    = twiddle_q;
      sel_conj = read_conj[2];
      sel_tag  = read_tag[2];
    end else begin
      sel_a           = ext_a;
      sel_b           = ext_b;
      sel_w           = ext_w;
      sel_conj        = ext_conj;
      sel_tag.valid     = ext_valid;
      sel_tag.index     = ext_index;
      sel_tag.write     = ext_write;
      sel_tag.tops_only = 1'b0;
      sel_tag.dest      = ext_bank;
      sel_tag.shift     = ext_shift;
      sel_tag.align     = ext_align;
    end
  end

  assign w_re = $signed(sel_w[31:16]);
  assign b_re = $signed(sel_b[31:16]);
  assign b_im = $signed(sel_b[15:0]);

  always_comb begin
    if (sel_conj) begin
      if (sel_w[15:0] == 16'h8000) begin
        w_im = 16'sh7FFF;
      end else begin
        w_im = -$signed(sel_w[15:0]);
      end
    end else begin
      w_im = $signed(sel_w[15:0]);
    end
  end

  logic signed [16:0] op_sum_b;
  logic signed [16:0] op_diff_w;
  logic signed [16:0] op_sum_w;
  logic signed [15:0] op_c;
  logic signed [15:0] op_br;
  logic signed [15:0] op_bi;
  logic [31:0]        op_a;

  always_ff @(posedge pipeline_gclk or negedge rst_n) begin
    if (!rst_n) begin
      op_tag <= '0;
    end else begin
      op_tag <= sel_tag;
    end
  end

  always_ff @(posedge pipeline_gclk) begin
    op_sum_b  <= 17'(b_re) + 17'(b_im);
    op_diff_w <= 17'(w_im) - 17'(w_re);
    op_sum_w  <= 17'(w_re) + 17'(w_im);
    op_c      <= w_re;
    op_br     <= b_re;
    op_bi     <= b_im;
    op_a      <= sel_a;
  end

  // complex product, also given out raw four cycles after an ext operand
  tag_t               mult_tag [3];
  logic [31:0]        mult_a [2];

  dms_cmul3 u_cmul (
    .clk    (pipeline_gclk),
    .sum_b  (op_sum_b),
    .diff_w (op_diff_w),
    .sum_w  (op_sum_w),
    .c      (op_c),
    .br     (op_br),
    .bi     (op_bi),
    .pr     (prod_re),
    .pi     (prod_im)
  );

  always_ff @(posedge pipeline_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        mult_tag[s] <= '0;
      end
    end else begin
      mult_tag[0] <= op_tag;
      mult_tag[1] <= mult_tag[0];
      mult_tag[2] <= mult_tag[1];
    end
  end

  always_ff @(posedge pipeline_gclk) begin
    mult_a[0] <= op_a;
    mult_a[1] <= mult_a[0];
  end

  // a 2^s plus the rounding constant, formed a stage early so that the sum
  // stage adds only two operands
  logic signed [36:0] a_re_rounded;
  logic signed [36:0] a_im_rounded;

  function automatic logic signed [36:0] align_round(input logic [15:0] value, input logic narrow,
                                                     input logic halve);
    logic signed [36:0] wide;
    wide = 37'($signed(value));
    if (halve) begin
      wide = wide + 37'sd1;
    end
    if (narrow) begin
      wide = halve ? (wide <<< 10) : ((wide <<< 10) | 37'sd512);
    end else begin
      wide = halve ? (wide <<< 14) : ((wide <<< 14) | 37'sd8192);
    end
    return wide;
  endfunction

  always_ff @(posedge pipeline_gclk) begin
    a_re_rounded <= align_round(mult_a[1][31:16], mult_tag[1].align, mult_tag[1].shift);
    a_im_rounded <= align_round(mult_a[1][15:0], mult_tag[1].align, mult_tag[1].shift);
  end

  // sums
  tag_t               sum_tag;
  logic signed [36:0] sum_top_re;
  logic signed [36:0] sum_top_im;
  logic signed [36:0] sum_bot_re;
  logic signed [36:0] sum_bot_im;

  always_ff @(posedge pipeline_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_tag <= '0;
    end else begin
      sum_tag <= mult_tag[2];
    end
  end

  always_ff @(posedge pipeline_gclk) begin
    sum_top_re <= a_re_rounded + 37'(prod_re);
    sum_top_im <= a_im_rounded + 37'(prod_im);
    sum_bot_re <= a_re_rounded - 37'(prod_re);
    sum_bot_im <= a_im_rounded - 37'(prod_im);
  end

  // shift and saturate
  logic [4:0] drop;

  assign drop = (sum_tag.align ? 5'd10 : 5'd14) + {4'd0, sum_tag.shift};

  function automatic logic [15:0] saturate(input logic signed [36:0] value, input logic [4:0] amount);
    logic signed [36:0] shifted;
    shifted = value >>> amount;
    if (shifted > 37'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -37'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  logic       out_write;
  logic       out_tops;
  logic       out_dest;

  always_ff @(posedge pipeline_gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= 6'd0;
      out_write <= 1'b0;
      out_tops  <= 1'b0;
      out_dest  <= 1'b0;
    end else begin
      out_valid <= sum_tag.valid;
      out_index <= sum_tag.index;
      out_write <= sum_tag.write;
      out_tops  <= sum_tag.tops_only;
      out_dest  <= sum_tag.dest;
    end
  end

  always_ff @(posedge pipeline_gclk) begin
    out_top    <= {saturate(sum_top_re, drop), saturate(sum_top_im, drop)};
    out_bottom <= {saturate(sum_bot_re, drop), saturate(sum_bot_im, drop)};
  end


  // pairing of butterflies k and k+1 into words k/2 and 32+k/2
  logic [31:0] even_top;
  logic [31:0] even_bottom;
  logic        pending;
  logic [5:0]  pending_addr;
  logic [63:0] pending_data;
  logic        pending_dest;
  logic        pending_write;
  logic        write_now;
  logic [5:0]  write_addr;
  logic [63:0] write_data;
  logic        write_dest;
  logic        write_bank;
  logic        odd_result;

  assign odd_result = out_valid && out_index[0];

  logic even_gclk;
  logic pending_gclk;

  dms_clock_gate u_cg_even (
    .clk         (clk),
    .enable      (out_valid && !out_index[0]),
    .test_enable (scan_en),
    .gclk        (even_gclk)
  );

  dms_clock_gate u_cg_pending (
    .clk         (clk),
    .enable      (odd_result),
    .test_enable (scan_en),
    .gclk        (pending_gclk)
  );

  always_ff @(posedge even_gclk) begin
    even_top    <= out_top;
    even_bottom <= out_bottom;
  end

  always_comb begin
    if (odd_result) begin
      write_now  = 1'b1;
      write_addr = {1'b0, out_index[5:1]};
      write_data = {out_top, even_top};
      write_dest = out_dest;
      write_bank = out_write;
    end else begin
      write_now  = pending;
      write_addr = pending_addr;
      write_data = pending_data;
      write_dest = pending_dest;
      write_bank = pending_write;
    end
  end

  always_ff @(posedge pipeline_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= odd_result && !out_tops;
    end
  end

  always_ff @(posedge pending_gclk) begin
    pending_addr  <= {1'b1, out_index[5:1]};
    pending_data  <= {out_bottom, even_bottom};
    pending_dest  <= out_dest;
    pending_write <= out_write;
  end

  always_ff @(posedge pipeline_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= write_now;
    end
  end

  always_ff @(posedge pipeline_gclk) begin
    pair_addr <= write_addr;
    pair_data <= write_data;
  end

  // bank ports, every input straight from a flop
  logic write_hit [2];
  logic issue_hit [2];
  logic memory_hit [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_hit[b]  = write_now && write_bank && write_dest == 1'(b);
      issue_hit[b]  = issue && run_bank == 1'(b);
      memory_hit[b] = mem_en && mem_bank == 1'(b);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        bank_en[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_hit[b]) begin
          bank_en[b] <= 1'b1;
          bank_we[b] <= 1'b1;
        end else if (issue_hit[b]) begin
          bank_en[b] <= 1'b1;
          bank_we[b] <= 1'b0;
        end else if (memory_hit[b]) begin
          bank_en[b] <= 1'b1;
          bank_we[b] <= mem_we;
        end else begin
          bank_en[b] <= 1'b0;
          bank_we[b] <= 1'b0;
        end
      end
    end
  end

  // A read by the engine loads the address alone, so the data keeps its own gate.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic address_gclk;
    logic data_gclk;

    dms_clock_gate u_cg_address (
      .clk         (clk),
      .enable      (write_hit[b] || issue_hit[b] || memory_hit[b]),
      .test_enable (scan_en),
      .gclk        (address_gclk)
    );

    dms_clock_gate u_cg_data (
      .clk         (clk),
      .enable      (write_hit[b] || (!issue_hit[b] && memory_hit[b])),
      .test_enable (scan_en),
      .gclk        (data_gclk)
    );

    always_ff @(posedge address_gclk) begin
      if (write_hit[b]) begin
        bank_addr[b] <= write_addr;
      end else if (issue_hit[b]) begin
        bank_addr[b] <= issue_index;
      end else begin
        bank_addr[b] <= mem_addr;
      end
    end

    always_ff @(posedge data_gclk) begin
      if (write_hit[b]) begin
        bank_wdata[b] <= write_data;
      end else begin
        bank_wdata[b] <= mem_wdata;
      end
    end
  end

  assign busy = running || read_tag[0].valid || read_tag[1].valid || read_tag[2].valid
              || op_tag.valid || mult_tag[0].valid || mult_tag[1].valid || mult_tag[2].valid
              || sum_tag.valid || out_valid || pending;

endmodule
