// SYNC-DL correlator. Each new sample enters a 127-sample window and completes one
// lag for all 32 codes. The 256 (code, segment) pairs of that lag go through LANES
// lanes in segment order, and both the code store and the 32 accumulators are
// rotating registers, so lane i always reads position i and no lane needs a
// selector. After the last pair the accumulators are copied to a result bank,
// which two magnitude units drain during the next sample (codes g and 16 + g).
module dms_corr #(
  parameter int LANES = 8
) (
  // test enable of the local clock gates
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_rst_n,
  input  logic        search_start,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  output logic        smp_ready,
  input  logic        code_wr,
  input  logic [5:0]  code_wr_addr,
  input  logic [31:0] code_wr_data,
  output logic        code_wr_done,
  output logic        res_valid,
  output logic [13:0] res_lag,
  output logic [3:0]  res_index,
  output logic [23:0] res_mag_low,
  output logic [23:0] res_mag_high,
  output logic        idle
);

  localparam int PAIRS   = 256;
  localparam int CYCLES  = (PAIRS + LANES - 1) / LANES;
  localparam int RING    = CYCLES * LANES;
  localparam int LAST    = PAIRS - (CYCLES - 1) * LANES;
  localparam int COPIES  = (LANES + 1) / 2;
  localparam int FILL    = 126;
  localparam bit ALIGNED = (32 % LANES) == 0;

  // sequencing
  logic        active;
  logic        writing;
  logic [5:0]  cycle;
  logic [8:0]  pair_base;
  logic        last_cycle;
  logic        final_cycle;
  logic        write_begin;
  logic        start;
  logic        fill;
  logic [14:0] count;
  logic        wanted;
  logic [13:0] lag_current;
  logic        advance;
  logic [8:0]  pair_next;

  assign last_cycle  = cycle == 6'(CYCLES - 1);
  assign final_cycle = active && last_cycle;
  assign write_begin = code_wr && !active && !writing && !code_wr_done;
  assign smp_ready   = (!active || final_cycle) && !code_wr && !writing;
  assign start       = smp_valid && smp_ready;
  assign fill        = count < 15'(FILL);
  assign pair_next   = pair_base + 9'(LANES);
  assign advance     = active && !final_cycle && (pair_next[8:5] != pair_base[8:5]);

  logic sequence_gclk;
  logic count_gclk;
  logic window_gclk;

  dms_clock_gate u_cg_sequence (
    .clk         (clk),
    .enable      ((start && !fill) || write_begin || active || writing),
    .test_enable (scan_en),
    .gclk        (sequence_gclk)
  );

  dms_clock_gate u_cg_count (
    .clk         (clk),
    .enable      (search_start || (start && count != '1)),
    .test_enable (scan_en),
    .gclk        (count_gclk)
  );

  dms_clock_gate u_cg_window (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (window_gclk)
  );

  // The code store rotates with the lanes, so the pair counter is reset with
  // the store, and a rotation cut by a soft reset completes after it.
  always_ff @(posedge sequence_gclk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      active    <= 1'b0;
      writing   <= 1'b0;
      cycle     <= '0;
      pair_base <= '0;
    end else if (start && !fill) begin
      active    <= 1'b1;
      cycle     <= '0;
      pair_base <= '0;
    end else if (write_begin) begin
      writing   <= 1'b1;
      cycle     <= '0;
      pair_base <= '0;
    end else if (last_cycle) begin
      active  <= 1'b0;
      writing <= 1'b0;
    end else begin
      cycle     <= cycle + 6'd1;
      pair_base <= pair_next;
    end
  end

  always_ff @(posedge count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (search_start) begin
      count <= '0;
    end else begin
      count <= count + 15'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wanted <= 1'b0;
    end else if (start) begin
      wanted <= !fill;
    end else if (final_cycle) begin
      wanted <= 1'b0;
    end
  end

  // The window gate also clocks the lag of the entering sample.
  always_ff @(posedge window_gclk) begin
    lag_current <= 14'(count - 15'(FILL));
  end

  // window, index 0 oldest
  logic [15:0] window [127];

  function automatic logic [7:0] round_component(input logic [15:0] x);
    logic signed [16:0] wide;
    logic signed [8:0]  top;
    wide = 17'(signed'(x)) + 17'sd128;
    top  = 9'(wide >>> 8);
    if (top > 9'sd127) begin
      return 8'h7F;
    end
    return top[7:0];
  endfunction

  always_ff @(posedge window_gclk) begin
    for (int k = 0; k < 126; k++) begin
      window[k] <= window[k + 1];
    end
    window[126] <= {round_component(smp_data[31:16]), round_component(smp_data[15:0])};
  end

  // segment registers
  logic [127:0] segment_first;
  logic [127:0] segment_ahead;
  logic [2:0]   ahead_select;
  logic [127:0] segment_current [COPIES];
  logic [127:0] segment_next [COPIES];
  logic         segment_gclk;

  // With LANES dividing 32 a cycle never spans two segments, and the current
  // segment register is loaded straight from the window.
  assign ahead_select = pair_base[7:5] + (ALIGNED ? 3'd1 : 3'd2);

  // At a start the window shifts in the same cycle, so the first two segments
  // are taken one sample further on.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      segment_first[16 * j +: 16]  = window[2 * j + 1];
      segment_ahead[16 * j +: 16]  = window[16 * int'(ahead_select) + 2 * j];
    end
  end

  dms_clock_gate u_cg_segment (
    .clk         (clk),
    .enable      (start || advance),
    .test_enable (scan_en),
    .gclk        (segment_gclk)
  );

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_segment
    if (ALIGNED) begin : g_aligned
      always_ff @(posedge segment_gclk) begin
        if (start) begin
          segment_current[copy] <= segment_first;
        end else begin
          segment_current[copy] <= segment_ahead;
        end
      end

      assign segment_next[copy] = segment_current[copy];
    end else begin : g_spanning
      logic [127:0] segment_second;

      always_comb begin
        for (int j = 0; j < 8; j++) begin
          segment_second[16 * j +: 16] = window[2 * j + 17];
        end
      end

      always_ff @(posedge segment_gclk) begin
        if (start) begin
          segment_current[copy] <= segment_first;
          segment_next[copy]    <= segment_second;
        end else begin
          segment_current[copy] <= segment_next[copy];
          segment_next[copy]    <= segment_ahead;
        end
      end
    end
  end

  // code store
  // A write rotates the store once, like a sample, and replaces the code's
  // bytes as they wrap from the lanes' end back to the far end.
  logic [7:0] ring [RING];
  logic [7:0] wrap [LANES];
  logic       code_store_gclk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_wrap
    logic [8:0] pair;
    logic       hit;

    assign pair = pair_base + 9'(lane);
    assign hit  = writing && code_wr && !pair[8] && (pair[4:0] == code_wr_addr[5:1]) && (pair[7] == code_wr_addr[0]);
    assign wrap[lane] = hit ? code_wr_data[8 * pair[6:5] +: 8] : ring[lane];
  end

  dms_clock_gate u_cg_code_store (
    .clk         (clk),
    .enable      (active || writing),
    .test_enable (scan_en),
    .gclk        (code_store_gclk)
  );

  always_ff @(posedge code_store_gclk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      for (int p = 0; p < RING; p++) begin
        ring[p] <= '0;
      end
    end else begin
      for (int p = 0; p < RING - LANES; p++) begin
        ring[p] <= ring[p + LANES];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        ring[RING - LANES + lane] <= wrap[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_wr_done <= 1'b0;
    end else begin
      code_wr_done <= writing && last_cycle;
    end
  end

  // lanes and accumulators
  logic [29:0] acc [32];
  logic [29:0] lane_out [LANES];
  logic        accumulator_gclk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic use_next;
    logic first;

    assign use_next = ALIGNED ? 1'b0 : ({1'b0, pair_base[4:0]} + 6'(lane) >= 6'd32);
    assign first    = pair_base + 9'(lane) < 9'd32;

    dms_corr_lane u_lane (
      .chips   (ring[lane]),
      .segment (use_next ? segment_next[lane / 2] : segment_current[lane / 2]),
      .first   (first),
      .acc_in  (acc[lane]),
      .acc_out (lane_out[lane])
    );
  end

  dms_clock_gate u_cg_accumulator (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (accumulator_gclk)
  );

  // Every cycle moves the accumulators by LANES positions, and the last cycle of
  // a sample by the pairs left over, so that code g is back at position g.
  for (genvar k = 0; k < 32; k++) begin : g_acc
    logic [29:0] value;
    logic [29:0] step_normal;
    logic [29:0] step_last;

    if (k < 32 - LANES) begin : g_normal_shift
      assign step_normal = acc[k + LANES];
    end else begin : g_normal_lane
      assign step_normal = lane_out[k - (32 - LANES)];
    end

    if (k < 32 - LAST) begin : g_last_shift
      assign step_last = acc[k + LAST];
    end else begin : g_last_lane
      assign step_last = lane_out[k - (32 - LAST)];
    end

    always_ff @(posedge accumulator_gclk) begin
      value <= final_cycle ? step_last : step_normal;
    end

    assign acc[k] = value;
  end

  // result bank
  logic        copy;
  logic [29:0] bank [32];
  logic        draining;
  logic [3:0]  drain_index;
  logic [3:0]  index_abs;
  logic [3:0]  index_square;
  logic        mag_high_valid;
  logic [1:0]  pipe;
  logic        drain_gclk;
  logic        bank_gclk;
  logic        result_lag_gclk;
  logic        index_gclk;

  dms_clock_gate u_cg_drain (
    .clk         (clk),
    .enable      (copy || draining),
    .test_enable (scan_en),
    .gclk        (drain_gclk)
  );

  dms_clock_gate u_cg_bank (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gclk        (bank_gclk)
  );

  dms_clock_gate u_cg_result_lag (
    .clk         (clk),
    .enable      (final_cycle && wanted),
    .test_enable (scan_en),
    .gclk        (result_lag_gclk)
  );

  dms_clock_gate u_cg_index (
    .clk         (clk),
    .enable      (draining || (pipe != 2'b00)),
    .test_enable (scan_en),
    .gclk        (index_gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy <= 1'b0;
    end else begin
      copy <= final_cycle && wanted;
    end
  end

  always_ff @(posedge drain_gclk or negedge rst_n) begin
    if (!rst_n) begin
      draining    <= 1'b0;
      drain_index <= '0;
    end else if (copy) begin
      draining    <= 1'b1;
      drain_index <= '0;
    end else begin
      drain_index <= drain_index + 4'd1;
      if (drain_index == 4'd15) begin
        draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge bank_gclk) begin
    for (int k = 0; k < 32; k++) begin
      bank[k] <= acc[k];
    end
  end

  always_ff @(posedge result_lag_gclk) begin
    res_lag <= lag_current;
  end

  // The index stages move only with a drain and its two following cycles, and
  // the sorter reads res_index only with res_valid, so the value held between
  // drains is never used.
  always_ff @(posedge index_gclk) begin
    index_abs    <= drain_index;
    index_square <= index_abs;
    res_index    <= index_square;
  end

  dms_corr_mag u_mag_low (
    .scan_en   (scan_en),
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (draining),
    .in_sum    (bank[{1'b0, drain_index}]),
    .out_valid (res_valid),
    .out_mag   (res_mag_low)
  );

  dms_corr_mag u_mag_high (
    .scan_en   (scan_en),
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (draining),
    .in_sum    (bank[{1'b1, drain_index}]),
    .out_valid (mag_high_valid),
    .out_mag   (res_mag_high)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe <= '0;
    end else begin
      pipe <= {pipe[0], draining};
    end
  end

  assign idle = !active && !copy && !draining && (pipe == 2'b00) && !res_valid && !mag_high_valid;

endmodule
