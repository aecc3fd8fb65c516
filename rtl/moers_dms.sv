// Moers-DMS, TD-SCDMA DwPTS and midamble scanner
module moers_dms #(
  parameter int LANES = 8
) (
  input  logic        core_clk,
  input  logic        smp_clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]  scan_out,

  // samples
  input  logic        fe_valid,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,

  // control ring
  input  logic [7:0]  ctl_in_data,
  input  logic        ctl_in_frame,
  output logic [7:0]  ctl_out_data,
  output logic        ctl_out_frame,

  // dwell port
  input  logic        dwell_start,
  input  logic        dwell_abort,
  output logic        dwell_busy,
  output logic        dwell_done,
  output logic [3:0]  dwell_cells,
  output logic        dwell_error
);

  // clocks and resets
  logic core_gclk;
  logic smp_gclk;
  logic ring_rst_n;
  logic core_ctl_rst_n;
  logic smp_ctl_rst_n;
  logic core_rst_n;
  logic smp_rst_n;
  logic core_ready;
  logic core_open;
  logic core_stop_req;
  logic smp_stop_req;
  logic core_soft_reset;
  logic smp_soft_reset;
  logic core_stopped;
  logic smp_stopped;
  logic core_released;
  logic smp_released;

  // ring crossings
  logic              rc_wr_tgl;
  logic [13:0]       rc_wr_addr;
  logic [31:0]       rc_wr_data;
  logic              cr_wr_ack_tgl;
  logic              rs_wr_tgl;
  logic [13:0]       rs_wr_addr;
  logic [13:0]       rs_wr_data;
  logic              sr_wr_ack_tgl;
  logic              rc_snap_tgl;
  logic              cr_snap_ack_tgl;
  logic [5:0][31:0]  cr_snap_count;
  logic [31:0]       cr_snap_delivered;
  logic [31:0]       cr_snap_flushed;
  logic [8:0]        cr_snap_high_water;
  logic [31:0]       cr_snap_writes;
  logic [31:0]       cr_snap_banks;
  logic [31:0]       cr_snap_searched;
  logic              rs_snap_tgl;
  logic              sr_snap_ack_tgl;
  logic [2:0][31:0]  sr_snap_count;
  logic              cr_res_tgl;
  logic [31:0]       cr_res_result;
  logic [31:0]       cr_res_est_cycles;
  logic [15:0][31:0] cr_res_entry;
  logic              rc_res_ack_tgl;
  logic              cr_bank_tgl;
  logic              cr_bank;
  logic [1:0]        rc_release_tgl;

  // sample path
  logic [13:0] agc_block;
  logic        agc_fixed;
  logic [4:0]  agc_fixed_gain;
  logic        agc_hold_req;
  logic        agc_hold_ack;
  logic [4:0]  agc_gain;
  logic        wr_valid;
  logic [31:0] wr_data;
  logic [31:0] smp_accepted;
  logic [31:0] smp_refused;

  // crossing buffer read side
  logic        rd_avail;
  logic        rd_req;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        flush;
  logic        flush_busy;
  logic [31:0] delivered;
  logic [31:0] flushed;
  logic [8:0]  high_water;

  // search
  logic        search_start;
  logic        smp_valid;
  logic [31:0] smp_data;
  logic        smp_ready;
  logic        corr_code_wr;
  logic [5:0]  corr_code_wr_addr;
  logic [31:0] corr_code_wr_data;
  logic        corr_code_wr_done;
  logic        corr_idle;
  logic        res_valid;
  logic [13:0] res_lag;
  logic [3:0]  res_index;
  logic [23:0] res_mag_low;
  logic [23:0] res_mag_high;
  logic        sorter_merge;
  logic        sorter_busy;
  logic [7:0]        entry_valid;
  logic [7:0][4:0]   entry_code;
  logic [7:0][13:0]  entry_lag;
  logic [7:0][23:0]  entry_mag;

  // capture
  logic        cap_smp_valid;
  logic        cap_arm;
  logic [13:0] cap_lag;
  logic [13:0] cap_offset;
  logic [13:0] subframe_len;
  logic        cap_armed;
  logic        cap_done;
  logic        mid_rd_en;
  logic [7:0]  mid_rd_addr;
  logic [31:0] mid_rd_data;

  // estimator
  logic              est_start;
  logic [3:0]        est_cells;
  logic [7:0][6:0]   est_code;
  logic              est_phase;
  logic              est_bank;
  logic [2:0]        cfg_passes;
  logic [31:0]       cfg_prune;
  logic              est_busy;
  logic              est_done;
  logic [7:0]        est_pruned;
  logic              code_wr_req;
  logic [8:0]        code_wr_addr;
  logic [31:0]       code_wr_data;
  logic              code_wr_done;

  // response RAM
  logic        resp_we;
  logic [7:0]  resp_addr;
  logic [31:0] resp_wdata;
  logic        resp_rd_en;
  logic [7:0]  resp_rd_addr;
  logic [31:0] resp_rd_data;

  // The chains are stitched after placement, so the RTL leaves them open
  assign scan_out = '0;

  dms_clkrst u_clkrst (
    .core_clk        (core_clk),
    .smp_clk         (smp_clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .core_stop_req   (core_stop_req),
    .smp_stop_req    (smp_stop_req),
    .core_soft_reset (core_soft_reset),
    .smp_soft_reset  (smp_soft_reset),
    .core_gclk       (core_gclk),
    .smp_gclk        (smp_gclk),
    .ring_rst_n      (ring_rst_n),
    .core_ctl_rst_n  (core_ctl_rst_n),
    .smp_ctl_rst_n   (smp_ctl_rst_n),
    .core_rst_n      (core_rst_n),
    .smp_rst_n       (smp_rst_n),
    .core_ready      (core_ready),
    .core_open       (core_open),
    .core_stopped    (core_stopped),
    .smp_stopped     (smp_stopped),
    .core_released   (core_released),
    .smp_released    (smp_released)
  );

  // ring domain
  assign cr_snap_count = {cr_snap_searched, cr_snap_banks, cr_snap_writes, {23'd0, cr_snap_high_water},
                          cr_snap_flushed, cr_snap_delivered};

  dms_ring u_ring (
    .scan_en         (scan_en),
    .clk             (ring_clk),
    .rst_n           (ring_rst_n),
    .ctl_in_data     (ctl_in_data),
    .ctl_in_frame    (ctl_in_frame),
    .ctl_out_data    (ctl_out_data),
    .ctl_out_frame   (ctl_out_frame),
    .core_stop_req   (core_stop_req),
    .smp_stop_req    (smp_stop_req),
    .core_soft_reset (core_soft_reset),
    .smp_soft_reset  (smp_soft_reset),
    .core_stopped    (core_stopped),
    .smp_stopped     (smp_stopped),
    .core_released   (core_released),
    .smp_released    (smp_released),
    .rc_wr_tgl       (rc_wr_tgl),
    .rc_wr_addr      (rc_wr_addr),
    .rc_wr_data      (rc_wr_data),
    .cr_wr_ack_tgl   (cr_wr_ack_tgl),
    .rs_wr_tgl       (rs_wr_tgl),
    .rs_wr_addr      (rs_wr_addr),
    .rs_wr_data      (rs_wr_data),
    .sr_wr_ack_tgl   (sr_wr_ack_tgl),
    .rc_snap_tgl     (rc_snap_tgl),
    .cr_snap_ack_tgl (cr_snap_ack_tgl),
    .cr_snap_count   (cr_snap_count),
    .rs_snap_tgl     (rs_snap_tgl),
    .sr_snap_ack_tgl (sr_snap_ack_tgl),
    .sr_snap_count   (sr_snap_count),
    .cr_res_tgl      (cr_res_tgl),
    .cr_res_status   (cr_res_result),
    .cr_res_cycles   (cr_res_est_cycles),
    .cr_res_entry    (cr_res_entry),
    .rc_res_ack_tgl  (rc_res_ack_tgl),
    .cr_bank_tgl     (cr_bank_tgl),
    .cr_bank         (cr_bank),
    .rc_release_tgl  (rc_release_tgl),
    .resp_rd_en      (resp_rd_en),
    .resp_rd_addr    (resp_rd_addr),
    .resp_rd_data    (resp_rd_data)
  );

  // sample domain
  dms_regs_smp u_regs_smp (
    .scan_en         (scan_en),
    .clk             (smp_gclk),
    .ctl_rst_n       (smp_ctl_rst_n),
    .rst_n           (smp_rst_n),
    .rs_wr_tgl       (rs_wr_tgl),
    .rs_wr_addr      (rs_wr_addr),
    .rs_wr_data      (rs_wr_data),
    .sr_wr_ack_tgl   (sr_wr_ack_tgl),
    .rs_snap_tgl     (rs_snap_tgl),
    .sr_snap_ack_tgl (sr_snap_ack_tgl),
    .sr_snap_count   (sr_snap_count),
    .accepted        (smp_accepted),
    .refused         (smp_refused),
    .agc_block       (agc_block),
    .agc_fixed       (agc_fixed),
    .agc_gain        (agc_fixed_gain)
  );

  dms_agc u_agc (
    .scan_en         (scan_en),
    .clk            (smp_gclk),
    .ctl_rst_n      (smp_ctl_rst_n),
    .rst_n          (smp_rst_n),
    .fe_valid       (fe_valid),
    .fe_i           (fe_i),
    .fe_q           (fe_q),
    .agc_block      (agc_block),
    .agc_fixed      (agc_fixed),
    .agc_fixed_gain (agc_fixed_gain),
    .agc_hold_req   (agc_hold_req),
    .agc_hold_ack   (agc_hold_ack),
    .agc_gain       (agc_gain),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data)
  );

  // crossing buffer
  dms_xbuf u_xbuf (
    .scan_en         (scan_en),
    .smp_clk        (smp_gclk),
    .smp_free_clk   (smp_clk),
    .smp_ctl_rst_n  (smp_ctl_rst_n),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .accepted       (smp_accepted),
    .refused        (smp_refused),
    .core_clk       (core_gclk),
    .core_free_clk  (core_clk),
    .core_ctl_rst_n (core_ctl_rst_n),
    .core_rst_n     (core_rst_n),
    .rd_avail       (rd_avail),
    .rd_req         (rd_req),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .flush          (flush),
    .flush_busy     (flush_busy),
    .delivered      (delivered),
    .flushed        (flushed),
    .high_water     (high_water)
  );

  // core domain
  dms_dwell u_dwell (
    .scan_en         (scan_en),
    .clk                (core_gclk),
    .rst_n              (core_rst_n),
    .port_clk           (core_clk),
    .ctl_rst_n          (core_ctl_rst_n),
    .core_ready         (core_ready),
    .core_open          (core_open),
    .dwell_start        (dwell_start),
    .dwell_abort        (dwell_abort),
    .dwell_busy         (dwell_busy),
    .dwell_done         (dwell_done),
    .dwell_cells        (dwell_cells),
    .dwell_error        (dwell_error),
    .rd_avail           (rd_avail),
    .rd_req             (rd_req),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .flush              (flush),
    .flush_busy         (flush_busy),
    .delivered          (delivered),
    .flushed            (flushed),
    .high_water         (high_water),
    .agc_hold_req       (agc_hold_req),
    .agc_hold_ack       (agc_hold_ack),
    .agc_gain           (agc_gain),
    .search_start       (search_start),
    .smp_valid          (smp_valid),
    .smp_data           (smp_data),
    .smp_ready          (smp_ready),
    .corr_code_wr       (corr_code_wr),
    .corr_code_wr_addr  (corr_code_wr_addr),
    .corr_code_wr_data  (corr_code_wr_data),
    .corr_code_wr_done  (corr_code_wr_done),
    .corr_idle          (corr_idle),
    .sorter_merge       (sorter_merge),
    .sorter_busy        (sorter_busy),
    .entry_valid        (entry_valid),
    .entry_code         (entry_code),
    .entry_lag          (entry_lag),
    .entry_mag          (entry_mag),
    .cap_smp_valid      (cap_smp_valid),
    .cap_arm            (cap_arm),
    .cap_lag            (cap_lag),
    .cap_offset         (cap_offset),
    .subframe_len       (subframe_len),
    .cap_armed          (cap_armed),
    .cap_done           (cap_done),
    .est_start          (est_start),
    .est_cells          (est_cells),
    .est_code           (est_code),
    .est_phase          (est_phase),
    .est_bank           (est_bank),
    .cfg_passes         (cfg_passes),
    .cfg_prune          (cfg_prune),
    .est_busy           (est_busy),
    .est_done           (est_done),
    .est_pruned         (est_pruned),
    .code_wr_req        (code_wr_req),
    .code_wr_addr       (code_wr_addr),
    .code_wr_data       (code_wr_data),
    .code_wr_done       (code_wr_done),
    .rc_wr_tgl          (rc_wr_tgl),
    .rc_wr_addr         (rc_wr_addr),
    .rc_wr_data         (rc_wr_data),
    .cr_wr_ack_tgl      (cr_wr_ack_tgl),
    .rc_snap_tgl        (rc_snap_tgl),
    .cr_snap_ack_tgl    (cr_snap_ack_tgl),
    .cr_snap_delivered  (cr_snap_delivered),
    .cr_snap_flushed    (cr_snap_flushed),
    .cr_snap_high_water (cr_snap_high_water),
    .cr_snap_writes     (cr_snap_writes),
    .cr_snap_banks      (cr_snap_banks),
    .cr_snap_searched   (cr_snap_searched),
    .cr_res_tgl         (cr_res_tgl),
    .cr_res_result      (cr_res_result),
    .cr_res_est_cycles  (cr_res_est_cycles),
    .cr_res_entry       (cr_res_entry),
    .rc_res_ack_tgl     (rc_res_ack_tgl),
    .cr_bank_tgl        (cr_bank_tgl),
    .cr_bank            (cr_bank),
    .rc_release_tgl     (rc_release_tgl)
  );

  dms_corr #(
    .LANES (LANES)
  ) u_corr (
    .scan_en         (scan_en),
    .clk          (core_gclk),
    .rst_n        (core_rst_n),
    .ctl_rst_n    (core_ctl_rst_n),
    .search_start (search_start),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_ready    (smp_ready),
    .code_wr      (corr_code_wr),
    .code_wr_addr (corr_code_wr_addr),
    .code_wr_data (corr_code_wr_data),
    .code_wr_done (corr_code_wr_done),
    .res_valid    (res_valid),
    .res_lag      (res_lag),
    .res_index    (res_index),
    .res_mag_low  (res_mag_low),
    .res_mag_high (res_mag_high),
    .idle         (corr_idle)
  );

  dms_sorter u_sorter (
    .scan_en         (scan_en),
    .clk          (core_gclk),
    .rst_n        (core_rst_n),
    .clear        (search_start),
    .res_valid    (res_valid),
    .res_lag      (res_lag),
    .res_index    (res_index),
    .res_mag_low  (res_mag_low),
    .res_mag_high (res_mag_high),
    .merge        (sorter_merge),
    .busy         (sorter_busy),
    .entry_valid  (entry_valid),
    .entry_code   (entry_code),
    .entry_lag    (entry_lag),
    .entry_mag    (entry_mag)
  );

  dms_capture u_capture (
    .scan_en         (scan_en),
    .clk          (core_gclk),
    .rst_n        (core_rst_n),
    .cap_clear    (search_start),
    .smp_valid    (cap_smp_valid),
    .smp_data     (smp_data),
    .cap_arm      (cap_arm),
    .cap_lag      (cap_lag),
    .cap_offset   (cap_offset),
    .subframe_len (subframe_len),
    .cap_armed    (cap_armed),
    .cap_done     (cap_done),
    .mid_rd_en    (mid_rd_en),
    .mid_rd_addr  (mid_rd_addr),
    .mid_rd_data  (mid_rd_data)
  );

  dms_est u_est (
    .scan_en         (scan_en),
    .clk          (core_gclk),
    .rst_n        (core_rst_n),
    .est_start    (est_start),
    .est_cells    (est_cells),
    .est_code     (est_code),
    .est_phase    (est_phase),
    .est_bank     (est_bank),
    .cfg_passes   (cfg_passes),
    .cfg_prune    (cfg_prune),
    .est_busy     (est_busy),
    .est_done     (est_done),
    .est_pruned   (est_pruned),
    .mid_rd_en    (mid_rd_en),
    .mid_rd_addr  (mid_rd_addr),
    .mid_rd_data  (mid_rd_data),
    .code_wr_req  (code_wr_req),
    .code_wr_addr (code_wr_addr),
    .code_wr_data (code_wr_data),
    .code_wr_done (code_wr_done),
    .resp_we      (resp_we),
    .resp_addr    (resp_addr),
    .resp_wdata   (resp_wdata)
  );

  // response RAM, written by the estimator and read by the ring
  dms_ram_256x32_2p u_resp (
    .a_clk   (core_gclk),
    .a_we    (resp_we),
    .a_addr  (resp_addr),
    .a_wdata (resp_wdata),
    .b_clk   (ring_clk),
    .b_re    (resp_rd_en),
    .b_addr  (resp_rd_addr),
    .b_rdata (resp_rd_data)
  );

endmodule
