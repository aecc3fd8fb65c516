// Dwell sequencer of the core. A dwell freezes the AGC gain, flushes the crossing
// buffer, feeds SEARCH_LEN + 126 samples to the correlator, merges the sorter's
// lists, captures the midamble, waits for a free response bank and runs the
// estimator, then hands the bank and the results to the ring. The dwell port itself
// runs on the ungated core clock so that it answers while the core is stopped.
// The module also holds the core configuration registers and the core side of the
// ring crossings.
module dms_dwell (
  // test enable of the local clock gates
  input  logic        scan_en,
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_clk,
  input  logic              ctl_rst_n,
  input  logic              core_ready,
  input  logic              core_open,

  input  logic              dwell_start,
  input  logic              dwell_abort,
  output logic              dwell_busy,
  output logic              dwell_done,
  output logic [3:0]        dwell_cells,
  output logic              dwell_error,

  input  logic              rd_avail,
  output logic              rd_req,
  input  logic              rd_valid,
  input  logic [31:0]       rd_data,
  output logic              flush,
  input  logic              flush_busy,
  input  logic [31:0]       delivered,
  input  logic [31:0]       flushed,
  input  logic [8:0]        high_water,

  output logic              agc_hold_req,
  input  logic              agc_hold_ack,
  input  logic [4:0]        agc_gain,

  output logic              search_start,
  output logic              smp_valid,
  output logic [31:0]       smp_data,
  input  logic              smp_ready,
  output logic              corr_code_wr,
  output logic [5:0]        corr_code_wr_addr,
  output logic [31:0]       corr_code_wr_data,
  input  logic              corr_code_wr_done,
  input  logic              corr_idle,

  output logic              sorter_merge,
  input  logic              sorter_busy,
  input  logic [7:0]        entry_valid,
  input  logic [7:0][4:0]   entry_code,
  input  logic [7:0][13:0]  entry_lag,
  input  logic [7:0][23:0]  entry_mag,

  output logic              cap_smp_valid,
  output logic              cap_arm,
  output logic [13:0]       cap_lag,
  output logic [13:0]       cap_offset,
  output logic [13:0]       subframe_len,
  input  logic              cap_armed,
  input  logic              cap_done,

  output logic              est_start,
  output logic [3:0]        est_cells,
  output logic [7:0][6:0]   est_code,
  output logic              est_phase,
  output logic              est_bank,
  output logic [2:0]        cfg_passes,
  output logic [31:0]       cfg_prune,
  input  logic              est_busy,
  input  logic              est_done,
  input  logic [7:0]        est_pruned,
  output logic              code_wr_req,
  output logic [8:0]        code_wr_addr,
  output logic [31:0]       code_wr_data,
  input  logic              code_wr_done,

  input  logic              rc_wr_tgl,
  input  logic [13:0]       rc_wr_addr,
  input  logic [31:0]       rc_wr_data,
  output logic              cr_wr_ack_tgl,
  input  logic              rc_snap_tgl,
  output logic              cr_snap_ack_tgl,
  output logic [31:0]       cr_snap_delivered,
  output logic [31:0]       cr_snap_flushed,
  output logic [8:0]        cr_snap_high_water,
  output logic [31:0]       cr_snap_writes,
  output logic [31:0]       cr_snap_banks,
  output logic [31:0]       cr_snap_searched,
  output logic              cr_res_tgl,
  output logic [31:0]       cr_res_result,
  output logic [31:0]       cr_res_est_cycles,
  output logic [15:0][31:0] cr_res_entry,
  input  logic              rc_res_ack_tgl,
  output logic              cr_bank_tgl,
  output logic              cr_bank,
  input  logic [1:0]        rc_release_tgl
);

  import dms_pkg::*;

  localparam int FILL = 126;

  typedef enum logic [3:0] {
    IDLE,
    HOLD,
    FLUSH,
    FLUSH_WAIT,
    SEARCH,
    DRAIN,
    MERGE,
    ARM,
    CAPTURE,
    BANK,
    ESTIMATE,
    ABORT,
    REPORT
  } state_t;

  state_t state;

  // dwell port, ungated clock

  logic start_q;
  logic start_while_busy;
  logic abort_q;
  logic run;
  logic start_tgl;
  logic abort_tgl;
  logic done_seen;
  logic reset_seen;
  logic accept;
  logic done_event;
  logic reset_event;
  logic fsm_fresh;
  logic fsm_done_tgl;
  logic [3:0] fsm_cells;
  logic fsm_error;
  logic open_q;
  logic view;

  // The port reads the sequencer's flops only while view is high. The ring
  // asserts the core's logic reset at a time unrelated to this clock, and only
  // after it has seen the root gate closed through a two-flop synchronizer and
  // one more ring cycle, over 100 ns after core_open falls. view is core_open
  // and its value one cycle before, so it falls one cycle after the gate closes,
  // which lets the port take an event from the last edge before the gate closed.
  // The reset releases on the gated clock, in step with this one.
  assign view = core_open || open_q;

  // A start is judged by the busy level in its own cycle at the pin.
  assign accept      = start_q && !start_while_busy && !run;
  assign done_event  = view && (fsm_done_tgl != done_seen) && !fsm_fresh;
  assign reset_event = view && reset_seen && !fsm_fresh;

  // The sequencer's flops keep their values while the core clock is stopped,
  // so the port takes events from it as toggles, never as levels.
  always_ff @(posedge port_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      start_q          <= 1'b0;
      start_while_busy <= 1'b1;
      abort_q          <= 1'b0;
      open_q           <= 1'b1;
      run         <= 1'b0;
      start_tgl   <= 1'b0;
      abort_tgl   <= 1'b0;
      done_seen   <= 1'b0;
      reset_seen  <= 1'b0;
      dwell_busy  <= 1'b1;
      dwell_done  <= 1'b0;
    end else begin
      start_q          <= dwell_start;
      start_while_busy <= dwell_busy;
      abort_q          <= dwell_abort;
      open_q           <= core_open;
      if (view) begin
        done_seen <= fsm_done_tgl;
      end
      dwell_done <= done_event || reset_event;
      dwell_busy <= !core_ready || ((run || accept) && !done_event && !reset_event);

      if (done_event || reset_event) begin
        run <= 1'b0;
      end else if (accept) begin
        run <= 1'b1;
      end

      // A soft reset of the core ends a running dwell when the core leaves reset.
      if (view && fsm_fresh && run) begin
        reset_seen <= 1'b1;
      end else if (reset_event) begin
        reset_seen <= 1'b0;
      end

      // A soft reset of the core clears the sequencer's side of both toggles.
      if (view && fsm_fresh) begin
        start_tgl <= 1'b0;
        abort_tgl <= 1'b0;
      end else begin
        start_tgl <= start_tgl ^ accept;
        abort_tgl <= abort_tgl ^ (abort_q && run);
      end
    end
  end

  logic port_result_gclk;

  dms_clock_gate u_cg_port_result (
    .clk         (port_clk),
    .enable      (accept || reset_event || done_event),
    .test_enable (scan_en),
    .gclk        (port_result_gclk)
  );

  always_ff @(posedge port_result_gclk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      dwell_cells <= '0;
      dwell_error <= 1'b0;
    end else if (accept) begin
      dwell_cells <= '0;
      dwell_error <= 1'b0;
    end else if (reset_event) begin
      dwell_cells <= '0;
      dwell_error <= 1'b1;
    end else begin
      dwell_cells <= fsm_cells;
      dwell_error <= fsm_error;
    end
  end

  // ring crossings in

  logic wr_sync;
  logic wr_seen;
  logic snap_sync;
  logic res_ack_sync;
  logic [1:0] release_sync;
  logic [1:0] release_seen;
  logic hold_ack_sync;

  dms_sync u_wr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rc_wr_tgl),
    .q     (wr_sync)
  );

  dms_sync u_snap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rc_snap_tgl),
    .q     (snap_sync)
  );

  dms_sync u_res_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rc_res_ack_tgl),
    .q     (res_ack_sync)
  );

  dms_sync #(
    .WIDTH (2)
  ) u_release_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rc_release_tgl),
    .q     (release_sync)
  );

  dms_sync u_hold_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (agc_hold_ack),
    .q     (hold_ack_sync)
  );

  // ring writes

  logic        write_pending;
  logic        write_config;
  logic        write_sync_code;
  logic        write_mid_code;
  logic        write_finish;
  logic [31:0] write_count;
  logic [31:0] searched;

  assign write_pending   = wr_sync != wr_seen;
  assign write_config    = rc_wr_addr[13:3] == ADDR_SEARCH_LEN[13:3];
  assign write_sync_code = rc_wr_addr[13:6] == ADDR_SYNC_CODE[13:6];
  assign write_mid_code  = rc_wr_addr[13:9] == ADDR_MID_CODE[13:9];

  always_comb begin
    if (write_sync_code) begin
      write_finish = corr_code_wr_done;
    end else if (write_mid_code) begin
      write_finish = code_wr_done;
    end else begin
      write_finish = 1'b1;
    end
  end

  // The ring holds address and data until the acknowledge comes back.
  assign corr_code_wr_addr = rc_wr_addr[5:0];
  assign corr_code_wr_data = rc_wr_data;
  assign code_wr_addr      = rc_wr_addr[8:0];
  assign code_wr_data      = rc_wr_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_code_wr <= 1'b0;
      code_wr_req  <= 1'b0;
    end else begin
      corr_code_wr <= write_pending && write_sync_code && !corr_code_wr_done;
      code_wr_req  <= write_pending && write_mid_code && !code_wr_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_seen       <= 1'b0;
      cr_wr_ack_tgl <= 1'b0;
    end else if (write_pending && write_finish) begin
      wr_seen       <= wr_sync;
      cr_wr_ack_tgl <= !cr_wr_ack_tgl;
    end
  end

  // The counters for the snapshots are reset only by the chip reset.
  logic write_count_gclk;
  logic searched_gclk;

  dms_clock_gate u_cg_write_count (
    .clk         (clk),
    .enable      (write_pending && write_finish),
    .test_enable (scan_en),
    .gclk        (write_count_gclk)
  );

  always_ff @(posedge write_count_gclk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 32'd1;
    end
  end

  dms_clock_gate u_cg_searched (
    .clk         (clk),
    .enable      (smp_valid && smp_ready),
    .test_enable (scan_en),
    .gclk        (searched_gclk)
  );

  always_ff @(posedge searched_gclk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      searched <= '0;
    end else begin
      searched <= searched + 32'd1;
    end
  end

  // configuration, kept through a soft reset
  logic [13:0] search_len;
  logic [3:0]  max_cells;
  logic [23:0] detect;
  logic [31:0] mid_k0;
  logic [31:0] mid_k1;
  logic        search_len_gclk;
  logic        subframe_len_gclk;
  logic        cap_offset_gclk;
  logic        limits_gclk;
  logic        prune_gclk;
  logic        detect_gclk;
  logic        mid_k0_gclk;
  logic        mid_k1_gclk;

  // The configuration gates also open in reset. A reset that is low from time
  // zero has no falling edge in a two-state simulator, so these registers take
  // their defaults only on a clock edge in reset.
  dms_clock_gate u_cg_search_len (
    .clk         (clk),
    .enable      ((write_pending && write_config && rc_wr_addr[2:0] == 3'd0) || !ctl_rst_n),
    .test_enable (scan_en),
    .gclk        (search_len_gclk)
  );

  always_ff @(posedge search_len_gclk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      search_len <= SEARCH_LEN_DEFAULT;
    end else begin
      search_len <= rc_wr_data[13:0];
    end
  end

  dms_clock_gate u_cg_subframe_len (
    .clk         (clk),
    .enable      ((write_pending && write_config && rc_wr_addr[2:0] == 3'd1) || !ctl_rst_n),
    .test_enable (scan_en),
    .gclk        (subframe_len_gclk)
  );

  always_ff @(posedge subframe_len_gclk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      subframe_len <= SUBFRAME_LEN_DEFAULT;
    end else begin
      subframe_len <= rc_wr_data[13:0];
    end
  end

  dms_clock_gate u_cg_cap_offset (
    .clk         (clk),
    .enable      ((write_pending && write_config && rc_wr_addr[2:0] == 3'd2) || !ctl_rst_n),
    .test_enable (scan_en),
    .gclk        (cap_offset_gclk)
  );

  always_ff @(posedge cap_offset_gclk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      cap_offset <= CAP_OFFSET_DEFAULT;
    end else begin
      cap_offset <= rc_wr_data[13:0];
    end
  end

  dms_clock_gate u_cg_limits (
    .clk         (clk),
    .enable      ((write_pending && write_config && rc_wr_addr[2:0] == 3'd3) || !ctl_rst_n),
    .test_enable (scan_en),
    .gclk        (limits_gclk)
  );

  always_ff @(posedge limits_gclk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      cfg_passes <= PASSES_DEFAULT;
      max_cells  <= MAX_CELLS_DEFAULT;
    end else begin
      cfg_passes <= rc_wr_data[2:0];
      max_cells  <= rc_wr_data[7:4];
    end
  end

  dms_clock_gate u_cg_prune (
    .clk         (clk),
    .enable      (write_pending && write_config && rc_wr_addr[2:0] == 3'd4),
    .test_enable (scan_en),
    .gclk        (prune_gclk)
  );

  always_ff @(posedge prune_gclk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      cfg_prune <= '0;
    end else begin
      cfg_prune <= rc_wr_data;
    end
  end

  dms_clock_gate u_cg_detect (
    .clk         (clk),
    .enable      (write_pending && write_config && rc_wr_addr[2:0] == 3'd5),
    .test_enable (scan_en),
    .gclk        (detect_gclk)
  );

  always_ff @(posedge detect_gclk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      detect <= '0;
    end else begin
      detect <= rc_wr_data[23:0];
    end
  end

  dms_clock_gate u_cg_mid_k0 (
    .clk         (clk),
    .enable      (write_pending && write_config && rc_wr_addr[2:0] == 3'd6),
    .test_enable (scan_en),
    .gclk        (mid_k0_gclk)
  );

  always_ff @(posedge mid_k0_gclk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      mid_k0 <= '0;
    end else begin
      mid_k0 <= rc_wr_data;
    end
  end

  dms_clock_gate u_cg_mid_k1 (
    .clk         (clk),
    .enable      (write_pending && write_config && rc_wr_addr[2:0] == 3'd7),
    .test_enable (scan_en),
    .gclk        (mid_k1_gclk)
  );

  always_ff @(posedge mid_k1_gclk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      mid_k1 <= '0;
    end else begin
      mid_k1 <= rc_wr_data;
    end
  end

  // sequencer

  logic        start_seen;
  logic        abort_seen;
  logic        abort_request;
  logic        in_flight;
  logic        read_pipe;
  logic        sample_full;
  logic        discard;
  logic        consume;
  logic        want;
  logic [14:0] requested;
  logic [14:0] needed;
  logic [1:0]  guard;
  logic [3:0]  cells;
  logic        aborted;
  logic        overflow;
  logic [4:0]  gain;
  logic [7:0]  pruned;
  logic        bank;
  logic        report_sent;
  logic [1:0]  bank_free;
  logic [31:0] est_counter;
  logic [31:0] bank_count;
  logic [7:0]  dwell_count;

  assign abort_request = abort_tgl != abort_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fsm_fresh <= 1'b1;
    end else begin
      fsm_fresh <= 1'b0;
    end
  end

  // cells over the detection threshold, strongest first
  logic [3:0] found;
  logic [3:0] limit;

  always_comb begin
    found = '0;
    for (int k = 0; k < 8; k++) begin
      if (entry_valid[k] && entry_mag[k] >= detect) begin
        found = found + 4'd1;
      end
    end
    limit = (max_cells > 4'd8) ? 4'd8 : max_cells;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      start_seen   <= 1'b0;
      abort_seen   <= 1'b0;
      fsm_done_tgl <= 1'b0;
      agc_hold_req <= 1'b0;
      flush        <= 1'b0;
      search_start <= 1'b0;
      sorter_merge <= 1'b0;
      cap_arm      <= 1'b0;
      est_start    <= 1'b0;
      guard        <= '0;
      cells        <= '0;
      aborted      <= 1'b0;
      overflow     <= 1'b0;
      gain         <= '0;
      pruned       <= '0;
      report_sent  <= 1'b0;
      cr_res_tgl   <= 1'b0;
      dwell_count  <= '0;
    end else begin
      flush        <= 1'b0;
      search_start <= 1'b0;
      sorter_merge <= 1'b0;
      cap_arm      <= 1'b0;
      est_start    <= 1'b0;
      if (guard != 2'd0) begin
        guard <= guard - 2'd1;
      end

      if (abort_request) begin
        abort_seen <= abort_tgl;
      end

      if (abort_request && state != IDLE && state != ABORT && state != REPORT) begin
        state        <= ABORT;
        guard        <= 2'd3;
        aborted      <= 1'b1;
        agc_hold_req <= 1'b0;
        cells        <= '0;
      end else begin
        case (state)
          IDLE: begin
            if (start_tgl != start_seen) begin
              start_seen <= start_tgl;
              aborted    <= 1'b0;
              overflow   <= 1'b0;
              cells      <= '0;
              gain       <= '0;
              pruned     <= '0;
              state      <= HOLD;
            end
          end

          // The request rises only once the previous acknowledge has fallen,
          // so a stale acknowledge never starts a search.
          HOLD: begin
            if (!agc_hold_req) begin
              agc_hold_req <= !hold_ack_sync;
            end else if (hold_ack_sync) begin
              gain  <= agc_gain;
              state <= FLUSH;
            end
          end

          FLUSH: begin
            if (!in_flight && !read_pipe && !sample_full) begin
              flush <= 1'b1;
              guard <= 2'd3;
              state <= FLUSH_WAIT;
            end
          end

          FLUSH_WAIT: begin
            if (guard == 2'd0 && !flush_busy) begin
              search_start <= 1'b1;
              state        <= SEARCH;
            end
          end

          SEARCH: begin
            if (requested == needed && !in_flight && !read_pipe && !sample_full) begin
              overflow <= high_water[8];
              state    <= DRAIN;
            end
          end

          DRAIN: begin
            if (corr_idle && !search_start) begin
              sorter_merge <= 1'b1;
              guard        <= 2'd1;
              state        <= MERGE;
            end
          end

          // A dwell that lost samples ends in error without an estimate, so it
          // hands over no bank.
          MERGE: begin
            if (guard == 2'd0 && !sorter_busy) begin
              if (overflow) begin
                cells <= '0;
              end else if (found < limit) begin
                cells <= found;
              end else begin
                cells <= limit;
              end
              if (found == 4'd0 || limit == 4'd0 || overflow) begin
                agc_hold_req <= 1'b0;
                state        <= REPORT;
              end else begin
                cap_arm <= 1'b1;
                state   <= ARM;
              end
            end
          end

          ARM: begin
            if (cap_armed) begin
              state <= CAPTURE;
            end
          end

          // The buffer can fill between the search and the capture's last
          // sample, so the high-water mark is taken again.
          CAPTURE: begin
            if (cap_done) begin
              agc_hold_req <= 1'b0;
              if (high_water[8]) begin
                overflow <= 1'b1;
                cells    <= '0;
                state    <= REPORT;
              end else begin
                state <= BANK;
              end
            end
          end

          BANK: begin
            if (bank_free[bank]) begin
              est_start <= 1'b1;
              state     <= ESTIMATE;
            end
          end

          ESTIMATE: begin
            if (est_done) begin
              pruned <= est_pruned;
              state  <= REPORT;
            end
          end

          // An abort waits for the units to come to rest, so that nothing of
          // this dwell reaches the next one.
          ABORT: begin
            if (guard == 2'd0 && corr_idle && !sorter_busy && !flush_busy && !est_busy) begin
              state <= REPORT;
            end
          end

          // The results go out once, and the dwell ends when they are acknowledged.
          default: begin
            if (cr_res_tgl == res_ack_sync) begin
              if (!report_sent) begin
                report_sent <= 1'b1;
                dwell_count <= dwell_count + 8'd1;
                cr_res_tgl  <= !cr_res_tgl;
              end else begin
                report_sent  <= 1'b0;
                fsm_done_tgl <= !fsm_done_tgl;
                state        <= IDLE;
              end
            end
          end
        endcase
      end
    end
  end

  // outcome for the dwell port
  logic outcome_gclk;

  dms_clock_gate u_cg_outcome (
    .clk         (clk),
    .enable      (state == REPORT && report_sent && cr_res_tgl == res_ack_sync),
    .test_enable (scan_en),
    .gclk        (outcome_gclk)
  );

  always_ff @(posedge outcome_gclk or negedge rst_n) begin
    if (!rst_n) begin
      fsm_cells <= '0;
      fsm_error <= 1'b0;
    end else begin
      fsm_cells <= cells;
      fsm_error <= aborted || overflow;
    end
  end

  // samples from the crossing buffer

  // A word read before the flush is old, so FLUSH drops it like the idle states
  always_comb begin
    case (state)
      IDLE, HOLD, FLUSH, BANK, ESTIMATE, ABORT, REPORT: discard = 1'b1;
      default: discard = 1'b0;
    endcase
  end

  always_comb begin
    case (state)
      IDLE, HOLD, BANK, ESTIMATE, ABORT, REPORT: want = 1'b1;
      SEARCH: want = requested != needed;
      CAPTURE: want = cap_armed && !cap_done;
      default: want = 1'b0;
    endcase
  end

  assign smp_valid     = sample_full && (state == SEARCH);
  assign cap_smp_valid = sample_full && ((state == SEARCH && smp_ready) || state == CAPTURE);
  assign consume       = sample_full && (discard || (state == SEARCH && smp_ready) || state == CAPTURE);
  assign rd_req        = rd_avail && want && !in_flight && !read_pipe && !sample_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight   <= 1'b0;
      read_pipe   <= 1'b0;
      sample_full <= 1'b0;
    end else begin
      in_flight <= rd_req;
      read_pipe <= in_flight;
      if (rd_valid) begin
        sample_full <= 1'b1;
      end else if (consume) begin
        sample_full <= 1'b0;
      end
    end
  end

  // search length and requests
  // SEARCH_LEN is read once, as the search begins, so a ring write during
  // a search can neither end it early nor move its end past the count.
  logic needed_gclk;
  logic requested_gclk;

  dms_clock_gate u_cg_needed (
    .clk         (clk),
    .enable      (state == FLUSH_WAIT),
    .test_enable (scan_en),
    .gclk        (needed_gclk)
  );

  always_ff @(posedge needed_gclk or negedge rst_n) begin
    if (!rst_n) begin
      needed <= '0;
    end else begin
      needed <= (search_len == 14'd0) ? 15'(FILL) : {1'b0, search_len} + 15'(FILL);
    end
  end

  dms_clock_gate u_cg_requested (
    .clk         (clk),
    .enable      (state == FLUSH_WAIT || (rd_req && state == SEARCH)),
    .test_enable (scan_en),
    .gclk        (requested_gclk)
  );

  always_ff @(posedge requested_gclk or negedge rst_n) begin
    if (!rst_n) begin
      requested <= '0;
    end else if (state == FLUSH_WAIT) begin
      requested <= '0;
    end else begin
      requested <= requested + 15'd1;
    end
  end

  // sample register
  logic sample_gclk;

  dms_clock_gate u_cg_sample (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gclk        (sample_gclk)
  );

  always_ff @(posedge sample_gclk) begin
    smp_data <= rd_data;
  end

  // estimator and response banks

  logic [1:0] mid_k [32];

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      mid_k[g]      = mid_k0[2 * g +: 2];
      mid_k[16 + g] = mid_k1[2 * g +: 2];
    end
  end

  logic arm_gclk;

  dms_clock_gate u_cg_arm (
    .clk         (clk),
    .enable      (state == ARM),
    .test_enable (scan_en),
    .gclk        (arm_gclk)
  );

  always_ff @(posedge arm_gclk) begin
    for (int slot = 0; slot < 8; slot++) begin
      est_code[slot] <= {entry_code[slot], mid_k[entry_code[slot]]};
    end
    est_phase <= entry_lag[0][0];
    est_cells <= cells;
  end

  assign cap_lag  = entry_lag[0];
  assign est_bank = bank;

  // The count stops at est_done and is held as EST_CYCLES until the next dwell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_counter <= '0;
    end else if (state == IDLE && start_tgl != start_seen) begin
      est_counter <= '0;
    end else if (est_start) begin
      est_counter <= 32'd1;
    end else if (state == ESTIMATE && !est_done) begin
      est_counter <= est_counter + 32'd1;
    end
  end

  assign cr_res_est_cycles = est_counter;

  // Banks are handed over in turn, and the ring returns each one with its own
  // toggle. Which banks the ring holds survives a soft reset of the core, while
  // the toggles restart from zero together with the ring's side of them.
  logic       hand_over;
  logic [1:0] released;

  assign hand_over = state == ESTIMATE && est_done && !abort_request;
  assign released  = release_sync ^ release_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_seen <= '0;
      cr_bank_tgl  <= 1'b0;
    end else begin
      release_seen <= release_sync;
      if (hand_over) begin
        cr_bank_tgl <= !cr_bank_tgl;
      end
    end
  end

  always_ff @(posedge clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      bank      <= 1'b0;
      bank_free <= 2'b11;
      cr_bank   <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (released[b]) begin
          bank_free[b] <= 1'b1;
        end
      end
      if (hand_over) begin
        bank_free[bank] <= 1'b0;
        cr_bank         <= bank;
        bank            <= !bank;
      end
    end
  end

  logic bank_count_gclk;

  dms_clock_gate u_cg_bank_count (
    .clk         (clk),
    .enable      (hand_over),
    .test_enable (scan_en),
    .gclk        (bank_count_gclk)
  );

  always_ff @(posedge bank_count_gclk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      bank_count <= '0;
    end else begin
      bank_count <= bank_count + 32'd1;
    end
  end

  // results and counters to the ring

  always_comb begin
    cr_res_result        = '0;
    cr_res_result[7:0]   = dwell_count;
    cr_res_result[11:8]  = cells;
    cr_res_result[12]    = aborted || overflow;
    cr_res_result[13]    = aborted;
    cr_res_result[14]    = overflow;
    cr_res_result[19:15] = gain;
    cr_res_result[20]    = cr_bank;
    cr_res_result[28:21] = pruned;
    for (int k = 0; k < 8; k++) begin
      cr_res_entry[2 * k]     = {entry_valid[k], 2'b00, entry_code[k], 10'd0, entry_lag[k]};
      cr_res_entry[2 * k + 1] = {8'd0, entry_mag[k]};
    end
  end

  logic snap_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_seen       <= 1'b0;
      cr_snap_ack_tgl <= 1'b0;
    end else if (snap_sync != snap_seen) begin
      snap_seen       <= snap_sync;
      cr_snap_ack_tgl <= !cr_snap_ack_tgl;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_sync != snap_seen) begin
      cr_snap_delivered  <= delivered;
      cr_snap_flushed    <= flushed;
      cr_snap_high_water <= high_water;
      cr_snap_writes     <= write_count;
      cr_snap_banks      <= bank_count;
      cr_snap_searched   <= searched;
    end
  end

endmodule
