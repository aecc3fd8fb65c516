// Registers without reset: never unknown where their reader uses them
// Bound into moers_dms, so every name below is found from the design's top.
// The simulation starts them unknown, and every logic reset of the core or
// sample domain makes them unknown again, because a soft reset comes with the
// root gate closed and leaves them holding stale values.
module noreset_checks;

  // clocks and resets
  wire core_clk = u_clkrst.core_gclk;
  wire smp_clk = u_clkrst.smp_gclk;
  wire ring_clk = u_clkrst.ring_clk;
  wire core_rst_n = u_clkrst.core_rst_n;
  wire smp_rst_n = u_clkrst.smp_rst_n;
  wire ring_rst_n = u_clkrst.ring_rst_n;

  // unknown again at every logic reset
  event core_reset;
  event smp_reset;

  always @(negedge core_rst_n) -> core_reset;
  always @(negedge smp_rst_n) -> smp_reset;

  always @(smp_reset) begin
    force u_agc.i_q = 'x;
    force u_agc.q_q = 'x;
    force u_agc.wr_data = 'x;
    release u_agc.i_q;
    release u_agc.q_q;
    release u_agc.wr_data;
  end

  always @(core_reset) begin
    force u_xbuf.u_xbuf.b_rdata = 'x;
    force u_dwell.smp_data = 'x;
    force u_dwell.est_code = 'x;
    force u_dwell.est_cells = 'x;
    force u_dwell.est_phase = 'x;
    force u_dwell.cr_snap_delivered = 'x;
    force u_dwell.cr_snap_flushed = 'x;
    force u_dwell.cr_snap_high_water = 'x;
    force u_dwell.cr_snap_writes = 'x;
    force u_dwell.cr_snap_banks = 'x;
    force u_dwell.cr_snap_searched = 'x;
    force u_corr.lag_current = 'x;
    force u_corr.res_lag = 'x;
    force u_corr.index_abs = 'x;
    force u_corr.index_square = 'x;
    force u_corr.res_index = 'x;
    force u_corr.u_mag_low.abs_re = 'x;
    force u_corr.u_mag_low.abs_im = 'x;
    force u_corr.u_mag_low.square_re = 'x;
    force u_corr.u_mag_low.square_im = 'x;
    force u_corr.u_mag_low.out_mag = 'x;
    force u_corr.u_mag_high.abs_re = 'x;
    force u_corr.u_mag_high.abs_im = 'x;
    force u_corr.u_mag_high.square_re = 'x;
    force u_corr.u_mag_high.square_im = 'x;
    force u_corr.u_mag_high.out_mag = 'x;
    force u_sorter.u_high.code = 'x;
    force u_sorter.u_high.lag = 'x;
    force u_sorter.u_high.mag = 'x;
    force u_capture.dividend = 'x;
    force u_capture.remainder = 'x;
    force u_capture.write_address = 'x;
    force u_capture.write_data = 'x;
    force u_capture.u_mid.rdata = 'x;
    force u_est.code_reg = 'x;
    force u_est.u_codes.rdata = 'x;
    force u_est.u_spec.rdata = 'x;
    force u_est.u_recip.rdata = 'x;
    force u_est.u_resid.rdata = 'x;
    force u_est.u_fft.u_fft0.rdata = 'x;
    force u_est.u_fft.u_fft1.rdata = 'x;
    force u_est.u_fft.twiddle_q = 'x;
    force u_est.u_fft.op_sum_b = 'x;
    force u_est.u_fft.op_diff_w = 'x;
    force u_est.u_fft.op_sum_w = 'x;
    force u_est.u_fft.op_c = 'x;
    force u_est.u_fft.op_br = 'x;
    force u_est.u_fft.op_bi = 'x;
    force u_est.u_fft.op_a = 'x;
    force u_est.u_fft.u_cmul.u_k1.low = 'x;
    force u_est.u_fft.u_cmul.u_k1.high = 'x;
    force u_est.u_fft.u_cmul.u_k1.p = 'x;
    force u_est.u_fft.u_cmul.u_k2.low = 'x;
    force u_est.u_fft.u_cmul.u_k2.high = 'x;
    force u_est.u_fft.u_cmul.u_k2.p = 'x;
    force u_est.u_fft.u_cmul.u_k3.low = 'x;
    force u_est.u_fft.u_cmul.u_k3.high = 'x;
    force u_est.u_fft.u_cmul.u_k3.p = 'x;
    force u_est.u_fft.u_cmul.pr = 'x;
    force u_est.u_fft.u_cmul.pi = 'x;
    force u_est.u_fft.a_re_rounded = 'x;
    force u_est.u_fft.a_im_rounded = 'x;
    force u_est.u_fft.sum_top_re = 'x;
    force u_est.u_fft.sum_top_im = 'x;
    force u_est.u_fft.sum_bot_re = 'x;
    force u_est.u_fft.sum_bot_im = 'x;
    force u_est.u_fft.out_top = 'x;
    force u_est.u_fft.out_bottom = 'x;
    force u_est.u_fft.even_top = 'x;
    force u_est.u_fft.even_bottom = 'x;
    force u_est.u_fft.pending_addr = 'x;
    force u_est.u_fft.pending_data = 'x;
    force u_est.u_fft.pending_dest = 'x;
    force u_est.u_fft.pending_write = 'x;
    force u_est.u_fft.pair_addr = 'x;
    force u_est.u_fft.pair_data = 'x;
    force u_est.u_fft.bank_addr = 'x;
    force u_est.u_fft.bank_wdata = 'x;
    force u_est.u_gram.lane_x0_q = 'x;
    force u_est.u_gram.lane_y0_q = 'x;
    force u_est.u_gram.lane_base_q = 'x;
    force u_est.u_gram.u_lane0.low = 'x;
    force u_est.u_gram.u_lane0.high = 'x;
    force u_est.u_gram.u_lane0.p = 'x;
    force u_est.u_gram.post_in = 'x;
    force u_est.u_recip_div.lead_q = 'x;
    force u_est.u_recip_div.index_q = 'x;
    force u_est.u_recip_div.log_out = 'x;
    force u_est.u_recip_div.recip_out = 'x;
    release u_xbuf.u_xbuf.b_rdata;
    release u_dwell.smp_data;
    release u_dwell.est_code;
    release u_dwell.est_cells;
    release u_dwell.est_phase;
    release u_dwell.cr_snap_delivered;
    release u_dwell.cr_snap_flushed;
    release u_dwell.cr_snap_high_water;
    release u_dwell.cr_snap_writes;
    release u_dwell.cr_snap_banks;
    release u_dwell.cr_snap_searched;
    release u_corr.lag_current;
    release u_corr.res_lag;
    release u_corr.index_abs;
    release u_corr.index_square;
    release u_corr.res_index;
    release u_corr.u_mag_low.abs_re;
    release u_corr.u_mag_low.abs_im;
    release u_corr.u_mag_low.square_re;
    release u_corr.u_mag_low.square_im;
    release u_corr.u_mag_low.out_mag;
    release u_corr.u_mag_high.abs_re;
    release u_corr.u_mag_high.abs_im;
    release u_corr.u_mag_high.square_re;
    release u_corr.u_mag_high.square_im;
    release u_corr.u_mag_high.out_mag;
    release u_sorter.u_high.code;
    release u_sorter.u_high.lag;
    release u_sorter.u_high.mag;
    release u_capture.dividend;
    release u_capture.remainder;
    release u_capture.write_address;
    release u_capture.write_data;
    release u_capture.u_mid.rdata;
    release u_est.code_reg;
    release u_est.u_codes.rdata;
    release u_est.u_spec.rdata;
    release u_est.u_recip.rdata;
    release u_est.u_resid.rdata;
    release u_est.u_fft.u_fft0.rdata;
    release u_est.u_fft.u_fft1.rdata;
    release u_est.u_fft.twiddle_q;
    release u_est.u_fft.op_sum_b;
    release u_est.u_fft.op_diff_w;
    release u_est.u_fft.op_sum_w;
    release u_est.u_fft.op_c;
    release u_est.u_fft.op_br;
    release u_est.u_fft.op_bi;
    release u_est.u_fft.op_a;
    release u_est.u_fft.u_cmul.u_k1.low;
    release u_est.u_fft.u_cmul.u_k1.high;
    release u_est.u_fft.u_cmul.u_k1.p;
    release u_est.u_fft.u_cmul.u_k2.low;
    release u_est.u_fft.u_cmul.u_k2.high;
    release u_est.u_fft.u_cmul.u_k2.p;
    release u_est.u_fft.u_cmul.u_k3.low;
    release u_est.u_fft.u_cmul.u_k3.high;
    release u_est.u_fft.u_cmul.u_k3.p;
    release u_est.u_fft.u_cmul.pr;
    release u_est.u_fft.u_cmul.pi;
    release u_est.u_fft.a_re_rounded;
    release u_est.u_fft.a_im_rounded;
    release u_est.u_fft.sum_top_re;
    release u_est.u_fft.sum_top_im;
    release u_est.u_fft.sum_bot_re;
    release u_est.u_fft.sum_bot_im;
    release u_est.u_fft.out_top;
    release u_est.u_fft.out_bottom;
    release u_est.u_fft.even_top;
    release u_est.u_fft.even_bottom;
    release u_est.u_fft.pending_addr;
    release u_est.u_fft.pending_data;
    release u_est.u_fft.pending_dest;
    release u_est.u_fft.pending_write;
    release u_est.u_fft.pair_addr;
    release u_est.u_fft.pair_data;
    release u_est.u_fft.bank_addr;
    release u_est.u_fft.bank_wdata;
    release u_est.u_gram.lane_x0_q;
    release u_est.u_gram.lane_y0_q;
    release u_est.u_gram.lane_base_q;
    release u_est.u_gram.u_lane0.low;
    release u_est.u_gram.u_lane0.high;
    release u_est.u_gram.u_lane0.p;
    release u_est.u_gram.post_in;
    release u_est.u_recip_div.lead_q;
    release u_est.u_recip_div.index_q;
    release u_est.u_recip_div.log_out;
    release u_est.u_recip_div.recip_out;
  end

  // Arrays are made unknown element by element.
  for (genvar k = 0; k < 127; k++) begin : g_window
    always @(core_reset) begin
      force u_corr.window[k] = 'x;
      release u_corr.window[k];
    end
  end

  for (genvar k = 0; k < 32; k++) begin : g_accumulator
    always @(core_reset) begin
      force u_corr.g_acc[k].value = 'x;
      force u_corr.bank[k] = 'x;
      release u_corr.g_acc[k].value;
      release u_corr.bank[k];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_segment
    always @(core_reset) begin
      force u_corr.segment_current[k] = 'x;
      release u_corr.segment_current[k];
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_base
    always @(core_reset) begin
      force u_est.u_gram.base_d[k] = 'x;
      release u_est.u_gram.base_d[k];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_mult
    always @(core_reset) begin
      force u_est.u_fft.mult_a[k] = 'x;
      release u_est.u_fft.mult_a[k];
    end
  end

  // Each antecedent is a let that its check and its counter share. A part that
  // holds in no run leaves its check passing without checking anything.

  // sample domain
  let agc_port_read = u_agc.valid_q;
  let agc_word_write = u_agc.wr_valid;

  a_agc_port: assert property (@(posedge smp_clk) disable iff (!smp_rst_n)
    agc_port_read |-> !$isunknown({u_agc.i_q, u_agc.q_q}))
    else $error("NORESET a_agc_port: i_q or q_q unknown with valid_q");

  a_agc_word: assert property (@(posedge smp_clk) disable iff (!smp_rst_n)
    agc_word_write |-> !$isunknown(u_agc.wr_data))
    else $error("NORESET a_agc_word: wr_data unknown with wr_valid");

  noreset_fired #("a_agc_port") f_agc_port (smp_clk, smp_rst_n, agc_port_read);
  noreset_fired #("a_agc_word") f_agc_word (smp_clk, smp_rst_n, agc_word_write);

  // crossing buffer and dwell sequencer
  let xbuf_read = u_xbuf.rd_valid;
  let dwell_sample_taken = u_corr.start || u_capture.take;
  let dwell_estimate_start = u_est.start_accept;
  let dwell_snapshot_copy = u_ring.core_copy_load;

  a_xbuf_read: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    xbuf_read |-> !$isunknown(u_xbuf.u_xbuf.b_rdata))
    else $error("NORESET a_xbuf_read: crossing buffer word unknown with rd_valid");

  a_dwell_sample: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    dwell_sample_taken |-> !$isunknown(u_dwell.smp_data))
    else $error("NORESET a_dwell_sample: smp_data unknown where a sample is taken");

  function automatic bit codes_known(input logic [7:0][6:0] codes, input logic [3:0] cells);
    for (int slot = 0; slot < 8; slot++) begin
      if (slot < cells && $isunknown(codes[slot])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  a_dwell_estimate: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    dwell_estimate_start |-> !$isunknown({u_dwell.est_cells, u_dwell.est_phase})
                             && codes_known(u_dwell.est_code, u_dwell.est_cells))
    else $error("NORESET a_dwell_estimate: estimator configuration unknown at its start");

  a_dwell_snapshot: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    dwell_snapshot_copy |-> !$isunknown(u_ring.cr_snap_count))
    else $error("NORESET a_dwell_snapshot: counter snapshot unknown as the ring copies it");

  noreset_fired #("a_xbuf_read") f_xbuf_read (core_clk, core_rst_n, xbuf_read);
  noreset_fired #("a_dwell_sample") f_dwell_sample (core_clk, core_rst_n, dwell_sample_taken);
  noreset_fired #("a_dwell_estimate") f_dwell_estimate (core_clk, core_rst_n, dwell_estimate_start);
  noreset_fired #("a_dwell_snapshot") f_dwell_snapshot (ring_clk, ring_rst_n, dwell_snapshot_copy);

  // correlator
  logic [127:0] segment_ahead;
  logic [127:0] segment_first;

  assign segment_ahead = u_corr.segment_ahead;
  assign segment_first = u_corr.segment_first;

  let corr_first_load = u_corr.start && !u_corr.fill;
  let corr_ahead_load = u_corr.advance && u_corr.wanted;
  let corr_lanes_busy = u_corr.active && u_corr.wanted;
  let corr_copy = u_corr.copy;
  let corr_drain = u_corr.draining;
  let corr_lag_load = u_corr.final_cycle && u_corr.wanted;
  let corr_result = u_corr.res_valid;
  let corr_abs_stage = u_corr.u_mag_low.valid_abs;
  let corr_square_stage = u_corr.u_mag_low.valid_square;

  a_corr_window: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (corr_first_load |-> !$isunknown(segment_first))
    and (corr_ahead_load |-> !$isunknown(segment_ahead)))
    else $error("NORESET a_corr_window: window position unknown as a segment loads");

  a_corr_segment: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    corr_lanes_busy |-> !$isunknown({u_corr.segment_current[0], u_corr.segment_current[1],
                                     u_corr.segment_current[2], u_corr.segment_current[3]}))
    else $error("NORESET a_corr_segment: segment register unknown while the lanes use it");

  logic [32 * 30 - 1:0] accumulators;
  logic [32 * 30 - 1:0] bank_words;

  for (genvar k = 0; k < 32; k++) begin : g_flat
    assign accumulators[30 * k +: 30] = u_corr.acc[k];
    assign bank_words[30 * k +: 30] = u_corr.bank[k];
  end

  a_corr_accumulator: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    corr_copy |-> !$isunknown(accumulators))
    else $error("NORESET a_corr_accumulator: accumulator unknown as the bank copies it");

  a_corr_bank: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    corr_drain |-> !$isunknown({u_corr.bank[{1'b0, u_corr.drain_index}], u_corr.bank[{1'b1, u_corr.drain_index}]}))
    else $error("NORESET a_corr_bank: result bank word unknown as it drains");

  a_corr_lag: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (corr_lag_load |-> !$isunknown(u_corr.lag_current))
    and (corr_result |-> !$isunknown(u_corr.res_lag)))
    else $error("NORESET a_corr_lag: lag unknown where it is taken");

  a_corr_index: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (corr_abs_stage |-> !$isunknown(u_corr.index_abs))
    and (corr_square_stage |-> !$isunknown(u_corr.index_square))
    and (corr_result |-> !$isunknown(u_corr.res_index)))
    else $error("NORESET a_corr_index: result index unknown with its stage valid");

  a_corr_magnitude: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (corr_abs_stage |-> !$isunknown({u_corr.u_mag_low.abs_re, u_corr.u_mag_low.abs_im,
                                     u_corr.u_mag_high.abs_re, u_corr.u_mag_high.abs_im}))
    and (corr_square_stage |-> !$isunknown({u_corr.u_mag_low.square_re, u_corr.u_mag_low.square_im,
                                            u_corr.u_mag_high.square_re, u_corr.u_mag_high.square_im}))
    and (corr_result |-> !$isunknown({u_corr.u_mag_low.out_mag, u_corr.u_mag_high.out_mag})))
    else $error("NORESET a_corr_magnitude: magnitude stage unknown with its valid");

  noreset_fired #("a_corr_window.first") f_corr_window_first (core_clk, core_rst_n, corr_first_load);
  noreset_fired #("a_corr_window.ahead") f_corr_window_ahead (core_clk, core_rst_n, corr_ahead_load);
  noreset_fired #("a_corr_segment") f_corr_segment (core_clk, core_rst_n, corr_lanes_busy);
  noreset_fired #("a_corr_accumulator") f_corr_accumulator (core_clk, core_rst_n, corr_copy);
  noreset_fired #("a_corr_bank") f_corr_bank (core_clk, core_rst_n, corr_drain);
  noreset_fired #("a_corr_lag.current") f_corr_lag_current (core_clk, core_rst_n, corr_lag_load);
  noreset_fired #("a_corr_lag.result") f_corr_lag_result (core_clk, core_rst_n, corr_result);
  noreset_fired #("a_corr_index.abs") f_corr_index_abs (core_clk, core_rst_n, corr_abs_stage);
  noreset_fired #("a_corr_index.square") f_corr_index_square (core_clk, core_rst_n, corr_square_stage);
  noreset_fired #("a_corr_index.result") f_corr_index_result (core_clk, core_rst_n, corr_result);
  noreset_fired #("a_corr_magnitude.abs") f_corr_magnitude_abs (core_clk, core_rst_n, corr_abs_stage);
  noreset_fired #("a_corr_magnitude.square") f_corr_magnitude_square (core_clk, core_rst_n, corr_square_stage);
  noreset_fired #("a_corr_magnitude.result") f_corr_magnitude_result (core_clk, core_rst_n, corr_result);

  // sorter
  function automatic bit entries_known(input logic [7:0] valid, input logic [7:0][4:0] code,
                                       input logic [7:0][13:0] lag, input logic [7:0][23:0] mag);
    for (int k = 0; k < 8; k++) begin
      if (valid[k] && $isunknown({code[k], lag[k], mag[k]})) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The functions look only at valid entries, so an edge without one checks
  // nothing and is not counted.
  let sorter_entry_valid = |{u_sorter.u_low.valid, u_sorter.u_high.valid};

  a_sorter_entry: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    sorter_entry_valid |->
      entries_known(u_sorter.u_low.valid, u_sorter.u_low.code, u_sorter.u_low.lag, u_sorter.u_low.mag)
      && entries_known(u_sorter.u_high.valid, u_sorter.u_high.code, u_sorter.u_high.lag, u_sorter.u_high.mag))
    else $error("NORESET a_sorter_entry: a valid sorter entry holds an unknown field");

  noreset_fired #("a_sorter_entry") f_sorter_entry (core_clk, core_rst_n, sorter_entry_valid);

  // capture
  let capture_dividing = u_capture.dividing;
  let capture_phase_match = u_capture.cap_armed && !u_capture.cap_done && !u_capture.capturing
                            && u_capture.smp_valid;
  let capture_write = u_capture.write;

  a_capture_divider: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (capture_dividing |-> !$isunknown({u_capture.dividend, u_capture.remainder}))
    and (capture_phase_match |-> !$isunknown(u_capture.remainder)))
    else $error("NORESET a_capture_divider: start phase unknown where it is read");

  a_capture_write: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    capture_write |-> !$isunknown({u_capture.write_address, u_capture.write_data}))
    else $error("NORESET a_capture_write: midamble write unknown");

  noreset_fired #("a_capture_divider.dividing") f_capture_divider_dividing (core_clk, core_rst_n, capture_dividing);
  noreset_fired #("a_capture_divider.armed") f_capture_divider_armed (core_clk, core_rst_n, capture_phase_match);
  noreset_fired #("a_capture_write") f_capture_write (core_clk, core_rst_n, capture_write);

  // SRAM read captures, two edges after a read
  let mid_ram_read = u_capture.u_mid.en && !u_capture.u_mid.we;
  let codes_read = u_est.u_codes.en && !u_est.u_codes.we;
  let spec_read = u_est.u_spec.en && !u_est.u_spec.we;
  let recip_read = u_est.u_recip.en && !u_est.u_recip.we;
  let resid_kept = u_est.row_read && u_est.row_l_d[2] == 4'd8 && u_est.pass != 3'd0;
  let resp_write = u_resp.a_we;
  let fft0_read = u_est.u_fft.u_fft0.en && !u_est.u_fft.u_fft0.we;
  let fft1_read = u_est.u_fft.u_fft1.en && !u_est.u_fft.u_fft1.we;

  a_mid_read: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    mid_ram_read |=> ##1 !$isunknown(u_capture.u_mid.rdata))
    else $error("NORESET a_mid_read: u_mid read data unknown");

  a_codes_read: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    codes_read |=> ##1 !$isunknown(u_est.u_codes.rdata))
    else $error("NORESET a_codes_read: u_codes read data unknown");

  a_spec_read: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    spec_read |=> ##1 !$isunknown(u_est.u_spec.rdata))
    else $error("NORESET a_spec_read: u_spec read data unknown");

  a_recip_read: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    recip_read |=> ##1 !$isunknown(u_est.u_recip.rdata))
    else $error("NORESET a_recip_read: u_recip read data unknown");

  // u_resid is read for the old taps on the first pass and for the taps of a
  // pruned cell, and both are discarded, so its read data is checked where it
  // is kept: the old taps after the first pass and every response write. The
  // FFT operand check covers the rest.
  a_resid_read: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (resid_kept |-> !$isunknown(u_est.u_resid.rdata))
    and (resp_write |-> !$isunknown({u_resp.a_addr, u_resp.a_wdata})))
    else $error("NORESET a_resid_read: u_resid read data unknown where it is kept");

  a_fft_bank_read: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (fft0_read |=> ##1 !$isunknown(u_est.u_fft.u_fft0.rdata))
    and (fft1_read |=> ##1 !$isunknown(u_est.u_fft.u_fft1.rdata)))
    else $error("NORESET a_fft_bank_read: FFT bank read data unknown");

  noreset_fired #("a_mid_read") f_mid_read (core_clk, core_rst_n, mid_ram_read);
  noreset_fired #("a_codes_read") f_codes_read (core_clk, core_rst_n, codes_read);
  noreset_fired #("a_spec_read") f_spec_read (core_clk, core_rst_n, spec_read);
  noreset_fired #("a_recip_read") f_recip_read (core_clk, core_rst_n, recip_read);
  noreset_fired #("a_resid_read.taps") f_resid_read_taps (core_clk, core_rst_n, resid_kept);
  noreset_fired #("a_resid_read.response") f_resid_read_response (core_clk, core_rst_n, resp_write);
  noreset_fired #("a_fft_bank_read.fft0") f_fft_bank_read_fft0 (core_clk, core_rst_n, fft0_read);
  noreset_fired #("a_fft_bank_read.fft1") f_fft_bank_read_fft1 (core_clk, core_rst_n, fft1_read);

  // FFT pipeline
  let fft_operand = u_est.u_fft.op_tag.valid;
  let fft_multiply0 = u_est.u_fft.mult_tag[0].valid;
  let fft_multiply1 = u_est.u_fft.mult_tag[1].valid;
  let fft_multiply2 = u_est.u_fft.mult_tag[2].valid;
  let fft_sum = u_est.u_fft.sum_tag.valid;
  let fft_output = u_est.u_fft.out_valid;
  let fft_odd = u_est.u_fft.odd_result;
  let fft_odd_bottom = u_est.u_fft.odd_result && !u_est.u_fft.out_tops;
  let fft_pending = u_est.u_fft.pending;
  let fft_pair = u_est.u_fft.pair_valid;
  let fft_bank0 = u_est.u_fft.bank_en[0];
  let fft_bank1 = u_est.u_fft.bank_en[1];
  let fft_bank0_write = u_est.u_fft.bank_en[0] && u_est.u_fft.bank_we[0];
  let fft_bank1_write = u_est.u_fft.bank_en[1] && u_est.u_fft.bank_we[1];

  a_fft_operand: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    fft_operand |-> !$isunknown({u_est.u_fft.op_sum_b, u_est.u_fft.op_diff_w, u_est.u_fft.op_sum_w,
                                 u_est.u_fft.op_c, u_est.u_fft.op_br, u_est.u_fft.op_bi,
                                 u_est.u_fft.op_a}))
    else $error("NORESET a_fft_operand: operand unknown with op_tag.valid");

  a_fft_multiply: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (fft_multiply0 |-> !$isunknown({u_est.u_fft.mult_a[0],
        u_est.u_fft.u_cmul.u_k1.low, u_est.u_fft.u_cmul.u_k1.high, u_est.u_fft.u_cmul.u_k2.low,
        u_est.u_fft.u_cmul.u_k2.high, u_est.u_fft.u_cmul.u_k3.low, u_est.u_fft.u_cmul.u_k3.high}))
    and (fft_multiply1 |-> !$isunknown({u_est.u_fft.mult_a[1],
        u_est.u_fft.u_cmul.u_k1.p, u_est.u_fft.u_cmul.u_k2.p, u_est.u_fft.u_cmul.u_k3.p}))
    and (fft_multiply2 |-> !$isunknown({u_est.u_fft.u_cmul.pr, u_est.u_fft.u_cmul.pi})))
    else $error("NORESET a_fft_multiply: multiplier stage unknown with its valid");

  a_fft_sum: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (fft_multiply2 |-> !$isunknown({u_est.u_fft.a_re_rounded, u_est.u_fft.a_im_rounded}))
    and (fft_sum |-> !$isunknown({u_est.u_fft.sum_top_re, u_est.u_fft.sum_top_im,
                                  u_est.u_fft.sum_bot_re, u_est.u_fft.sum_bot_im})))
    else $error("NORESET a_fft_sum: butterfly sum unknown with its valid");

  a_fft_output: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (fft_output |-> !$isunknown({u_est.u_fft.out_top, u_est.u_fft.out_bottom}))
    and (fft_odd |-> !$isunknown(u_est.u_fft.even_top))
    and (fft_odd_bottom |-> !$isunknown(u_est.u_fft.even_bottom)))
    else $error("NORESET a_fft_output: butterfly output unknown where it is written");

  a_fft_pending: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    fft_pending |-> !$isunknown({u_est.u_fft.pending_addr, u_est.u_fft.pending_data,
                                 u_est.u_fft.pending_dest, u_est.u_fft.pending_write}))
    else $error("NORESET a_fft_pending: pending write unknown with pending");

  a_fft_pair: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    fft_pair |-> !$isunknown({u_est.u_fft.pair_addr, u_est.u_fft.pair_data}))
    else $error("NORESET a_fft_pair: result pair unknown with pair_valid");

  a_fft_bank_port: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (fft_bank0 |-> !$isunknown(u_est.u_fft.bank_addr[0]))
    and (fft_bank1 |-> !$isunknown(u_est.u_fft.bank_addr[1]))
    and (fft_bank0_write |-> !$isunknown(u_est.u_fft.bank_wdata[0]))
    and (fft_bank1_write |-> !$isunknown(u_est.u_fft.bank_wdata[1])))
    else $error("NORESET a_fft_bank_port: FFT bank address or data unknown with its enable");

  noreset_fired #("a_fft_operand") f_fft_operand (core_clk, core_rst_n, fft_operand);
  noreset_fired #("a_fft_multiply.stage0") f_fft_multiply_stage0 (core_clk, core_rst_n, fft_multiply0);
  noreset_fired #("a_fft_multiply.stage1") f_fft_multiply_stage1 (core_clk, core_rst_n, fft_multiply1);
  noreset_fired #("a_fft_multiply.stage2") f_fft_multiply_stage2 (core_clk, core_rst_n, fft_multiply2);
  noreset_fired #("a_fft_sum.rounded") f_fft_sum_rounded (core_clk, core_rst_n, fft_multiply2);
  noreset_fired #("a_fft_sum.sum") f_fft_sum_sum (core_clk, core_rst_n, fft_sum);
  noreset_fired #("a_fft_output.output") f_fft_output_output (core_clk, core_rst_n, fft_output);
  noreset_fired #("a_fft_output.odd") f_fft_output_odd (core_clk, core_rst_n, fft_odd);
  noreset_fired #("a_fft_output.odd_bottom") f_fft_output_odd_bottom (core_clk, core_rst_n, fft_odd_bottom);
  noreset_fired #("a_fft_pending") f_fft_pending (core_clk, core_rst_n, fft_pending);
  noreset_fired #("a_fft_pair") f_fft_pair (core_clk, core_rst_n, fft_pair);
  noreset_fired #("a_fft_bank_port.address0") f_fft_bank_port_address0 (core_clk, core_rst_n, fft_bank0);
  noreset_fired #("a_fft_bank_port.address1") f_fft_bank_port_address1 (core_clk, core_rst_n, fft_bank1);
  noreset_fired #("a_fft_bank_port.data0") f_fft_bank_port_data0 (core_clk, core_rst_n, fft_bank0_write);
  noreset_fired #("a_fft_bank_port.data1") f_fft_bank_port_data1 (core_clk, core_rst_n, fft_bank1_write);

  // recursion lane and divider
  let gram_stage0 = u_est.u_gram.lane_tag[0].kind != '0;
  let gram_stage1 = u_est.u_gram.lane_tag[1].kind != '0;
  let gram_stage2 = u_est.u_gram.lane_tag[2].kind != '0;
  let gram_post = u_est.u_gram.post_valid;
  let gram_post_base = u_est.u_gram.post_valid && u_est.u_gram.post_source == 2'd2;
  let recip_stage1 = u_est.u_recip_div.recip_s1 || u_est.u_recip_div.log_s1;
  let recip_log = u_est.u_recip_div.log_valid;
  let recip_result = u_est.u_recip_div.recip_valid;
  let est_autocorrelation = u_est.corr_running;

  a_gram_lane: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (gram_stage0 |-> !$isunknown({u_est.u_gram.lane_x0_q, u_est.u_gram.lane_y0_q, u_est.u_gram.lane_base_q}))
    and (gram_stage1 |-> !$isunknown({u_est.u_gram.u_lane0.low, u_est.u_gram.u_lane0.high,
                                      u_est.u_gram.base_d[0]}))
    and (gram_stage2 |-> !$isunknown({u_est.u_gram.u_lane0.p, u_est.u_gram.base_d[1]}))
    and (gram_post |-> !$isunknown(u_est.u_gram.post_in))
    and (gram_post_base |-> !$isunknown(u_est.u_gram.base_d[2])))
    else $error("NORESET a_gram_lane: recursion lane stage unknown with its tag");

  a_recip_pipeline: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (recip_stage1 |-> !$isunknown({u_est.u_recip_div.lead_q, u_est.u_recip_div.index_q}))
    and (recip_log |-> !$isunknown(u_est.u_recip_div.log_out))
    and (recip_result |-> !$isunknown(u_est.u_recip_div.recip_out)))
    else $error("NORESET a_recip_pipeline: divider stage unknown with its valid");

  a_est_code: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    est_autocorrelation |-> !$isunknown(u_est.code_reg))
    else $error("NORESET a_est_code: midamble code register unknown in the autocorrelation");

  noreset_fired #("a_gram_lane.stage0") f_gram_lane_stage0 (core_clk, core_rst_n, gram_stage0);
  noreset_fired #("a_gram_lane.stage1") f_gram_lane_stage1 (core_clk, core_rst_n, gram_stage1);
  noreset_fired #("a_gram_lane.stage2") f_gram_lane_stage2 (core_clk, core_rst_n, gram_stage2);
  noreset_fired #("a_gram_lane.post") f_gram_lane_post (core_clk, core_rst_n, gram_post);
  noreset_fired #("a_gram_lane.post_base") f_gram_lane_post_base (core_clk, core_rst_n, gram_post_base);
  noreset_fired #("a_recip_pipeline.stage1") f_recip_pipeline_stage1 (core_clk, core_rst_n, recip_stage1);
  noreset_fired #("a_recip_pipeline.log") f_recip_pipeline_log (core_clk, core_rst_n, recip_log);
  noreset_fired #("a_recip_pipeline.recip") f_recip_pipeline_recip (core_clk, core_rst_n, recip_result);
  noreset_fired #("a_est_code") f_est_code (core_clk, core_rst_n, est_autocorrelation);

  // ring reads
  let resp_ring_read = u_ring.u_frame.mid_read && u_ring.u_frame.read_from_ram;

  a_resp_read: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    resp_ring_read |-> !$isunknown(u_resp.b_rdata))
    else $error("NORESET a_resp_read: response word unknown as the ring returns it");

  noreset_fired #("a_resp_read") f_resp_read (ring_clk, ring_rst_n, resp_ring_read);

  // The ring's copies and output must never be unknown after its reset.
  function automatic bit valid_entries_known(input logic [15:0][31:0] entry);
    for (int k = 0; k < 8; k++) begin
      if ($isunknown(entry[2 * k][31]) || (entry[2 * k][31] && $isunknown({entry[2 * k], entry[2 * k + 1]}))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  a_ring_entry: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    !$isunknown({u_ring.result, u_ring.est_cycles}) && valid_entries_known(u_ring.entry))
    else $error("NORESET a_ring_entry: a ring copy of RESULT, EST_CYCLES or a valid ENTRY is unknown");

  // Every field of an entry that the ring copies, valid or not, is known.
  a_ring_invalid_entry: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    !$isunknown(u_ring.entry))
    else $error("NORESET a_ring_invalid_entry: an invalid ENTRY holds unknown fields");

  a_ring_output: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    !$isunknown({u_ring.u_frame.ctl_out_data, u_ring.u_frame.ctl_out_frame}))
    else $error("NORESET a_ring_output: ring output unknown");

  // These three hold at every ring edge. The fields of a valid ENTRY copy are
  // counted apart, since the entry check looks at them only then.
  function automatic bit entry_valid(input logic [15:0][31:0] entry);
    for (int k = 0; k < 8; k++) begin
      if (entry[2 * k][31] === 1'b1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  noreset_fired #("a_ring_entry.copy") f_ring_entry_copy (ring_clk, ring_rst_n, 1'b1);
  noreset_fired #("a_ring_entry.valid") f_ring_entry_valid (ring_clk, ring_rst_n, entry_valid(u_ring.entry));
  noreset_fired #("a_ring_invalid_entry") f_ring_invalid_entry (ring_clk, ring_rst_n, 1'b1);
  noreset_fired #("a_ring_output") f_ring_output (ring_clk, ring_rst_n, 1'b1);

endmodule

// Edges at which a check's antecedent holds out of reset, counted by a cover
// with the check's own clock and disable and printed when the run ends
module noreset_fired #(
  parameter string NAME = ""
) (
  input logic clock,
  input logic reset_n,
  input logic condition
);

  longint count = 0;

  c_fired: cover property (@(posedge clock) disable iff (!reset_n) condition)
    count++;

  final begin
    $display("NORESET fired %s %0d", NAME, count);
  end

endmodule

bind moers_dms noreset_checks u_noreset_checks ();
