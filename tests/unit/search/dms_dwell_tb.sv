// Dwell sequencer with the correlator, sorter and capture, against the model's
// entries and capture start, then aborts, core stops and core soft resets
`timescale 1ns / 1ps

module dms_dwell_tb;

  localparam int SEARCH_LEN   = 200;
  localparam int SUBFRAME_LEN = 300;
  localparam int CAP_OFFSET   = 100;
  localparam int EST_DELAY    = 500;
  localparam int SAMPLE_GAP   = 36;
  localparam logic [31:0] MID_K0 = 32'h0000_0C00;
  localparam logic [31:0] MID_K1 = 32'h0000_3000;

  // clk is the ungated core clock and rst_n the chip reset, which also stands
  // for the core's control reset.
  localparam realtime PERIOD = 4.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  // The checks start when the reset first falls.
  logic checking = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  // Core stop and soft reset
  // A model of the root gate and the core's logic reset as the clock and reset
  // block builds them. The ring's stop request crosses a two-flop synchronizer,
  // and the gate enable follows one edge later. The soft reset is asserted at
  // once and released by a synchronizer on the gated clock.
  logic core_stop_req = 1'b0;
  logic core_soft_reset = 1'b0;
  logic stop_meta;
  logic core_stop_seen;
  logic core_enable;
  logic core_gclk;
  logic core_soft_rst_n;
  logic core_rst_meta;
  logic core_rst_n;
  logic core_live;
  logic core_ready;
  logic core_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_meta      <= 1'b0;
      core_stop_seen <= 1'b0;
      core_enable    <= 1'b1;
    end else begin
      stop_meta      <= core_stop_req;
      core_stop_seen <= stop_meta;
      core_enable    <= !core_stop_seen;
    end
  end

  dms_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (1'b0),
    .gclk        (core_gclk)
  );

  assign core_soft_rst_n = rst_n && !core_soft_reset;

  always_ff @(posedge core_gclk or negedge core_soft_rst_n) begin
    if (!core_soft_rst_n) begin
      core_rst_meta <= 1'b0;
      core_rst_n    <= 1'b0;
    end else begin
      core_rst_meta <= 1'b1;
      core_rst_n    <= core_rst_meta;
    end
  end

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_live <= 1'b0;
    end else begin
      core_live <= 1'b1;
    end
  end

  assign core_ready = core_enable && !core_stop_seen && core_live;
  assign core_open  = core_enable;

  logic [31:0] codes [64];
  logic [31:0] words [4096];
  logic [31:0] entries [16];

  initial begin
    $readmemh("tests/cases/search/codes.hex", codes);
    $readmemh("tests/cases/search/words.hex", words);
    $readmemh("tests/cases/search/entries.hex", entries);
  end

  // units

  logic              dwell_start = 1'b0;
  logic              dwell_abort = 1'b0;
  logic              dwell_busy;
  logic              dwell_done;
  logic [3:0]        dwell_cells;
  logic              dwell_error;
  logic              rd_avail = 1'b0;
  logic              rd_req;
  logic              rd_valid = 1'b0;
  logic [31:0]       rd_data = '0;
  logic              flush;
  logic              flush_busy = 1'b0;
  logic [31:0]       delivered = '0;
  logic [31:0]       flushed = '0;
  logic [8:0]        high_water = '0;
  logic              agc_hold_req;
  logic              agc_hold_ack = 1'b0;
  logic              search_start;
  logic              smp_valid;
  logic [31:0]       smp_data;
  logic              smp_ready;
  logic              corr_code_wr;
  logic [5:0]        corr_code_wr_addr;
  logic [31:0]       corr_code_wr_data;
  logic              corr_code_wr_done;
  logic              corr_idle;
  logic              sorter_merge;
  logic              sorter_busy;
  logic [7:0]        entry_valid;
  logic [7:0][4:0]   entry_code;
  logic [7:0][13:0]  entry_lag;
  logic [7:0][23:0]  entry_mag;
  logic              cap_smp_valid;
  logic              cap_arm;
  logic [13:0]       cap_lag;
  logic [13:0]       cap_offset;
  logic [13:0]       subframe_len;
  logic              cap_armed;
  logic              cap_done;
  logic              est_start;
  logic [3:0]        est_cells;
  logic [7:0][6:0]   est_code;
  logic              est_phase;
  logic              est_bank;
  logic [2:0]        cfg_passes;
  logic [31:0]       cfg_prune;
  logic              est_busy = 1'b0;
  logic              est_done = 1'b0;
  logic [7:0]        est_pruned = '0;
  logic              code_wr_req;
  logic [8:0]        code_wr_addr;
  logic [31:0]       code_wr_data;
  logic              code_wr_done = 1'b0;
  logic              rc_wr_tgl = 1'b0;
  logic [13:0]       rc_wr_addr = '0;
  logic [31:0]       rc_wr_data = '0;
  logic              cr_wr_ack_tgl;
  logic              rc_snap_tgl = 1'b0;
  logic              cr_snap_ack_tgl;
  logic [31:0]       cr_snap_delivered;
  logic [31:0]       cr_snap_flushed;
  logic [8:0]        cr_snap_high_water;
  logic [31:0]       cr_snap_writes;
  logic [31:0]       cr_snap_banks;
  logic [31:0]       cr_snap_searched;
  logic              cr_res_tgl;
  logic [31:0]       cr_res_result;
  logic [31:0]       cr_res_est_cycles;
  logic [15:0][31:0] cr_res_entry;
  logic              rc_res_ack_tgl = 1'b0;
  logic              cr_bank_tgl;
  logic              cr_bank;
  logic [1:0]        rc_release_tgl = '0;
  logic              mid_rd_en = 1'b0;
  logic [7:0]        mid_rd_addr = '0;
  logic [31:0]       mid_rd_data;
  logic              res_valid;
  logic [13:0]       res_lag;
  logic [3:0]        res_index;
  logic [23:0]       res_mag_low;
  logic [23:0]       res_mag_high;

  dms_dwell u_dwell (
    .scan_en            (1'b0),
    .clk                (core_gclk),
    .rst_n              (core_rst_n),
    .port_clk           (clk),
    .ctl_rst_n          (rst_n),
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
    .agc_gain           (5'd14),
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

  dms_corr u_corr (
    .scan_en      (1'b0),
    .clk          (core_gclk),
    .rst_n        (core_rst_n),
    .ctl_rst_n    (rst_n),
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
    .scan_en      (1'b0),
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
    .scan_en      (1'b0),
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

  // crossing buffer read side, AGC hold and estimator stand-ins

  localparam int DEPTH = 256;

  logic [31:0] queue [$];
  int          sample_index = 0;
  int          gap = 0;
  int          refused = 0;
  int          flush_count = 0;
  logic        feeding = 1'b0;
  logic        read_stage = 1'b0;
  logic [5:0]  hold_delay = '0;
  int          est_count = 0;
  int          est_starts = 0;
  int          code_delay = 0;

  function automatic logic [31:0] sample_word(input int index);
    if (index < SEARCH_LEN + 126) begin
      return words[index];
    end
    return 32'hCA00_0000 | 32'(index);
  endfunction

  // Samples arrive in real time once the flush is over, also while the core is
  // stopped, and a full buffer refuses them.
  always @(posedge clk) begin
    if (feeding) begin
      if (gap == 0) begin
        if (queue.size() < DEPTH) begin
          queue.push_back(sample_word(sample_index));
        end else begin
          refused <= refused + 1;
        end
        sample_index <= sample_index + 1;
        gap <= SAMPLE_GAP;
      end else begin
        gap <= gap - 1;
      end
    end

    hold_delay   <= {hold_delay[4:0], agc_hold_req};
    agc_hold_ack <= hold_delay[5];
  end

  // read side of the buffer, estimator and code store, on the gated clock
  always @(posedge core_gclk) begin
    if (flush) begin
      flushed     <= flushed + 32'(queue.size());
      queue.delete();
      flush_busy  <= 1'b1;
      flush_count <= 4;
      high_water  <= '0;
    end else if (flush_count > 0) begin
      flush_count <= flush_count - 1;
      if (flush_count == 1) begin
        flush_busy <= 1'b0;
      end
    end

    // read data two cycles after the request, one read at a time
    rd_valid   <= read_stage;
    read_stage <= rd_req;
    if (read_stage) begin
      rd_data   <= queue.pop_front();
      delivered <= delivered + 32'd1;
    end
    rd_avail <= !flush && !flush_busy && !rd_req && !read_stage && queue.size() > 0;
    if (queue.size() > int'(high_water)) begin
      high_water <= 9'(queue.size());
    end

    est_done <= 1'b0;
    if (est_start) begin
      est_starts++;
      est_busy  <= 1'b1;
      est_count <= EST_DELAY - 1;
    end else if (est_busy) begin
      if (est_count == 1) begin
        est_done <= 1'b1;
        est_busy <= 1'b0;
      end
      est_count <= est_count - 1;
    end

    code_wr_done <= 1'b0;
    if (code_wr_req && !code_wr_done) begin
      if (code_delay == 3) begin
        code_wr_done <= 1'b1;
        code_delay   <= 0;
      end else begin
        code_delay <= code_delay + 1;
      end
    end
  end

  // ring stand-in: results acknowledged some cycles after they change
  logic [7:0] res_delay = '0;

  always @(posedge clk) begin
    res_delay <= {res_delay[6:0], cr_res_tgl};
    rc_res_ack_tgl <= res_delay[7];
  end

  // sequence

  int errors = 0;
  int writes = 0;

  // Branches that the top-level bench leaves unreached: a dwell waiting for
  // a free bank, and a cell limit above eight taken as eight
  int bank_waits = 0;
  int limits_above_eight = 0;

  always @(posedge clk) begin
    if (checking && core_rst_n) begin
      if (u_dwell.state == u_dwell.BANK && !u_dwell.bank_free[u_dwell.bank]) begin
        bank_waits++;
      end
      if (u_dwell.state == u_dwell.MERGE && u_dwell.guard == 2'd0 && !u_dwell.sorter_busy
          && u_dwell.max_cells > 4'd8) begin
        limits_above_eight++;
      end
    end
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("%0t: %s", $time, what);
    end
  endtask

  task automatic ring_write(input logic [13:0] address, input logic [31:0] data);
    @(negedge clk);
    rc_wr_addr = address;
    rc_wr_data = data;
    rc_wr_tgl  = !rc_wr_tgl;
    while (cr_wr_ack_tgl != rc_wr_tgl) begin
      @(negedge clk);
    end
    writes++;
  endtask

  task automatic pulse_start();
    @(negedge clk);
    dwell_start = 1'b1;
    @(negedge clk);
    dwell_start = 1'b0;
  endtask

  task automatic restart_feed();
    sample_index = 0;
    gap          = 0;
    feeding      = 1'b1;
  endtask

  task automatic wait_done(output int cycles);
    cycles = 0;
    while (!dwell_done && cycles < 200000) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  task automatic snapshot_banks(output logic [31:0] banks);
    @(negedge clk);
    rc_snap_tgl = !rc_snap_tgl;
    while (cr_snap_ack_tgl != rc_snap_tgl) begin
      @(negedge clk);
    end
    banks = cr_snap_banks;
  endtask

  task automatic free_banks();
    for (int b = 0; b < 2; b++) begin
      if (!u_dwell.bank_free[b]) begin
        rc_release_tgl[b] = !rc_release_tgl[b];
      end
    end
    repeat (8) @(negedge clk);
  endtask

  // Core stops and soft resets

  // The ring asserts the soft reset once it has seen the gate closed through a
  // synchronizer, over 100 ns after core_open falls.
  localparam int RING_SEES_STOP = 30;
  // Counted from the release, dwell_busy is low after this clk edge.
  localparam int RELEASE_EDGE = 7;
  // The reset tree can reach fsm_done_tgl this much earlier than fsm_fresh.
  localparam realtime RESET_SKEW = 0.4;

  bit         core_held = 1'b0;
  bit         held_failed = 1'b0;
  string      held_what;
  logic [3:0] held_cells;
  logic       held_error;
  int         dones = 0;

  // Stops whose gate closes at the edge that ends a dwell
  logic open_before = 1'b1;
  logic toggle_before = 1'b0;
  int   last_edge_ends = 0;

  always @(negedge clk) begin
    if (open_before && !core_open && u_dwell.fsm_done_tgl != toggle_before) begin
      last_edge_ends++;
    end
    open_before   <= core_open;
    toggle_before <= u_dwell.fsm_done_tgl;
  end

  // one message for each hold
  always @(negedge clk) begin
    if (dwell_done) begin
      dones++;
    end
    if (core_held && !held_failed && !(dwell_busy && !dwell_done && dwell_cells == held_cells
                                       && dwell_error == held_error)) begin
      errors++;
      held_failed = 1'b1;
      $display("%0t: %s: busy %b, done %b, cells %0d, error %b while the core is held", $time,
               held_what, dwell_busy, dwell_done, dwell_cells, dwell_error);
    end
  end

  // The port may still take an event from the last edge of the gated clock, so
  // the port is judged from the second edge after the gate closes.
  task automatic stop_core(input string what, input bit wait_for_ring = 1'b1);
    @(negedge clk);
    core_stop_req = 1'b1;
    while (core_open) begin
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
    held_cells  = dwell_cells;
    held_error  = dwell_error;
    held_failed = 1'b0;
    held_what   = what;
    core_held   = 1'b1;
    if (wait_for_ring) begin
      repeat (RING_SEES_STOP) @(negedge clk);
    end
  endtask

  task automatic restart_core();
    @(negedge clk);
    core_stop_req = 1'b0;
    core_held     = 1'b0;
  endtask

  // The soft reset comes at a time unrelated to clk. Given a lead, it reaches
  // fsm_done_tgl RESET_SKEW before the other flops, and a clk edge falls lead
  // after that early arrival.
  task automatic assert_core_reset(input realtime lead = 0.0);
    @(posedge clk);
    if (lead > 0.0) begin
      #(PERIOD - lead);
      force u_dwell.fsm_done_tgl = 1'b0;
      #(RESET_SKEW);
      core_soft_reset = 1'b1;
      #0.01;
      release u_dwell.fsm_done_tgl;
    end else begin
      #1.3;
      core_soft_reset = 1'b1;
    end

    // the ring clears its side of the core crossings at once
    rc_wr_tgl      = 1'b0;
    rc_snap_tgl    = 1'b0;
    rc_release_tgl = '0;
    res_delay      = '0;
    rc_res_ack_tgl = 1'b0;
  endtask

  // The ring drops the soft reset and the stop at one edge. A dwell cut by the
  // reset ends with dwell_done after RELEASE_EDGE alone, with error set, and
  // nothing else may pulse.
  task automatic release_core(input bit cut, input string what);
    int earlier;
    @(negedge clk);
    core_soft_reset = 1'b0;
    core_stop_req   = 1'b0;
    core_held       = 1'b0;
    earlier = dones;
    for (int edge_count = 1; edge_count < RELEASE_EDGE; edge_count++) begin
      @(negedge clk);
      if (!held_failed && !(dwell_busy && !dwell_done && dwell_cells == held_cells
                            && dwell_error == held_error)) begin
        check(1'b0, $sformatf("%s: busy %b, done %b, cells %0d, error %b after edge %0d of the release",
                              what, dwell_busy, dwell_done, dwell_cells, dwell_error, edge_count));
        held_failed = 1'b1;
      end
    end
    @(negedge clk);
    check(!dwell_busy && dwell_done == cut,
          $sformatf("%s: busy %b, done %b after edge %0d of the release", what, dwell_busy,
                    dwell_done, RELEASE_EDGE));
    if (cut) begin
      check(dwell_error && dwell_cells == 4'd0,
            $sformatf("%s: outcome cells %0d, error %b", what, dwell_cells, dwell_error));
    end
    repeat (100) @(negedge clk);
    check(dones - earlier == int'(cut),
          $sformatf("%s: %0d dwell_done pulses after the release, %0d due", what, dones - earlier,
                    int'(cut)));
  endtask

  // A dwell aborted in its hold, which leaves the done toggle odd
  task automatic short_dwell(input string what);
    int cycles;
    pulse_start();
    repeat (2) @(negedge clk);
    dwell_abort = 1'b1;
    @(negedge clk);
    dwell_abort = 1'b0;
    wait_done(cycles);
    check(dwell_done && dwell_error, $sformatf("%s: aborted dwell did not end", what));
    repeat (2) @(negedge clk);
  endtask

  initial begin
    int cycles;
    logic [31:0] expected;

    // The reset falls after two clock edges with it released, so that
    // registers behind a closed clock gate see it fall from a random start.
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    checking = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check(dwell_busy, "busy low before edge 4 after the reset");
    @(negedge clk);
    check(!dwell_busy, "busy after edge 4 after the reset");

    // Configuration after the first reset. The registers are write-only, so
    // their values are taken inside the sequencer.
    check(u_dwell.search_len == 14'd12800, $sformatf("SEARCH_LEN %0d after reset", u_dwell.search_len));
    check(subframe_len == 14'd12800, $sformatf("SUBFRAME_LEN %0d after reset", subframe_len));
    check(cap_offset == 14'd11744, $sformatf("CAP_OFFSET %0d after reset", cap_offset));
    check(cfg_passes == 3'd4 && u_dwell.max_cells == 4'd8,
          $sformatf("EST_CTRL passes %0d, maximum cells %0d after reset", cfg_passes, u_dwell.max_cells));

    // configuration and codes over the ring
    ring_write(14'h100, 32'(SEARCH_LEN));
    ring_write(14'h101, 32'(SUBFRAME_LEN));
    ring_write(14'h102, 32'(CAP_OFFSET));
    ring_write(14'h103, 32'h84);
    ring_write(14'h105, {8'd0, entries[7][23:0]});
    ring_write(14'h106, MID_K0);
    ring_write(14'h107, MID_K1);
    for (int address = 0; address < 64; address++) begin
      ring_write(14'h200 + 14'(address), codes[address]);
    end
    ring_write(14'h400, 32'h1234_5678);

    // first dwell, four cells above the threshold
    pulse_start();
    @(negedge clk);
    check(dwell_busy, "busy two cycles after an accepted start");
    while (!flush) begin
      @(negedge clk);
    end
    while (!search_start) begin
      @(negedge clk);
    end
    restart_feed();
    wait_done(cycles);
    check(dwell_done, "first dwell did not end");
    @(negedge clk);
    check(!dwell_done, "dwell_done longer than one cycle");
    check(dwell_cells == 4'd4 && !dwell_error, "first dwell outcome");
    for (int k = 0; k < 16; k++) begin
      check(cr_res_entry[k] == entries[k], $sformatf("entry word %0d", k));
    end
    expected = {11'd0, 1'b0, 5'd14, 1'b0, 1'b0, 1'b0, 4'd4, 8'd1};
    check(cr_res_result == expected, $sformatf("RESULT %08x, expected %08x", cr_res_result, expected));
    check(cr_res_est_cycles == 32'(EST_DELAY), $sformatf("EST_CYCLES %0d", cr_res_est_cycles));
    check(est_cells == 4'd4 && est_phase == entries[0][0], "estimator cells and phase");
    check(est_code[0] == 7'(4 * 5 + 3) && est_code[1] == 7'(4 * 22 + 3), "midamble codes");
    check(cr_bank_tgl && !cr_bank, "bank 0 handed over");

    // the capture starts at sample 440 for L = 40
    mid_rd_en   = 1'b1;
    mid_rd_addr = 8'd0;
    @(negedge clk);
    mid_rd_addr = 8'd255;
    @(negedge clk);
    check(mid_rd_data == 32'hCA00_0000 + 32'd440, $sformatf("first captured word %08x", mid_rd_data));
    @(negedge clk);
    mid_rd_en = 1'b0;
    check(mid_rd_data == 32'hCA00_0000 + 32'd695, $sformatf("last captured word %08x", mid_rd_data));

    // snapshot of the core counters
    @(negedge clk);
    rc_snap_tgl = 1'b1;
    while (cr_snap_ack_tgl != rc_snap_tgl) begin
      @(negedge clk);
    end
    check(cr_snap_searched == 32'(SEARCH_LEN + 126), $sformatf("searched %0d", cr_snap_searched));
    check(cr_snap_writes == 32'(writes), $sformatf("writes %0d of %0d", cr_snap_writes, writes));
    check(cr_snap_banks == 32'd1, "banks");

    // aborts in each step, each ending without a bank
    for (int point = 0; point < 5; point++) begin
      logic bank_toggle;
      logic [7:0] count;
      bank_toggle = cr_bank_tgl;
      count       = cr_res_result[7:0];
      feeding     = 1'b0;
      pulse_start();
      case (point)
        0: repeat (2) @(negedge clk);
        1: begin
          while (!flush) begin
            @(negedge clk);
          end
        end
        2: begin
          while (!search_start) begin
            @(negedge clk);
          end
          restart_feed();
          repeat (3000) @(negedge clk);
        end
        3: begin
          while (!search_start) begin
            @(negedge clk);
          end
          restart_feed();
          while (!cap_armed) begin
            @(negedge clk);
          end
          repeat (2000) @(negedge clk);
        end
        default: begin
          while (!search_start) begin
            @(negedge clk);
          end
          restart_feed();
          while (!est_busy) begin
            @(negedge clk);
          end
          repeat (100) @(negedge clk);
        end
      endcase
      dwell_abort = 1'b1;
      @(negedge clk);
      dwell_abort = 1'b0;
      wait_done(cycles);
      check(dwell_done && dwell_error && dwell_cells == 4'd0, $sformatf("abort %0d outcome", point));
      check(cr_res_result[13] && cr_res_result[12] && cr_res_result[7:0] == count + 8'd1,
            $sformatf("RESULT after abort %0d", point));
      check(cr_bank_tgl == bank_toggle, $sformatf("bank handed over after abort %0d", point));
      check(!est_busy, $sformatf("estimator still busy after abort %0d", point));
      @(negedge clk);
      check(!dwell_busy, $sformatf("busy after abort %0d", point));
    end

    // a normal dwell afterwards finds the same entries and takes bank 1
    feeding = 1'b0;
    pulse_start();
    while (!search_start) begin
      @(negedge clk);
    end
    restart_feed();
    wait_done(cycles);
    check(dwell_done && dwell_cells == 4'd4 && !dwell_error, "last dwell outcome");
    for (int k = 0; k < 16; k++) begin
      check(cr_res_entry[k] == entries[k], $sformatf("last dwell entry word %0d", k));
    end
    check(!cr_bank_tgl && cr_bank, "bank 1 handed over");

    // With both banks held the next dwell waits for a release before
    // estimating. CAP_DONE of the last dwell is still high in the cycle of
    // search_start, so the wait for this capture starts one cycle later.
    feeding = 1'b0;
    pulse_start();
    while (!search_start) begin
      @(negedge clk);
    end
    restart_feed();
    do begin
      @(negedge clk);
    end while (!cap_done);
    repeat (2000) begin
      @(negedge clk);
      check(!est_start && !est_busy, "estimate without a free bank");
    end
    rc_release_tgl[0] = 1'b1;
    wait_done(cycles);
    check(dwell_done && dwell_cells == 4'd4, "dwell after the release");
    check(cr_bank_tgl && !cr_bank && cr_res_result[20] == 1'b0, "bank 0 handed over again");

    // A soft reset in mid-search ends the dwell when the core leaves reset. The
    // ring clears its side of the toggles at the same time.
    feeding = 1'b0;
    pulse_start();
    while (!search_start) begin
      @(negedge clk);
    end
    restart_feed();
    repeat (1500) @(negedge clk);
    stop_core("soft reset in mid-search");
    assert_core_reset();
    repeat (20) @(negedge clk);
    release_core(1'b1, "soft reset in mid-search");

    // codes and configuration survive, and the banks the ring holds stay held
    rc_release_tgl[1] = 1'b1;
    feeding = 1'b0;
    pulse_start();
    while (!search_start) begin
      @(negedge clk);
    end
    restart_feed();
    wait_done(cycles);
    check(dwell_done && dwell_cells == 4'd4 && !dwell_error, "dwell after the soft reset");
    for (int k = 0; k < 16; k++) begin
      check(cr_res_entry[k] == entries[k], $sformatf("entry word %0d after the soft reset", k));
    end
    check(cr_res_result[7:0] == 8'd1 && cr_bank, "RESULT and bank after the soft reset");

    // A cell limit of 15 is taken as eight. With the threshold at zero all
    // eight entries count, so the dwell estimates eight cells.
    rc_release_tgl[0] = !rc_release_tgl[0];
    ring_write(14'h103, 32'hF4);
    ring_write(14'h105, 32'h0);
    feeding = 1'b0;
    pulse_start();
    while (!search_start) begin
      @(negedge clk);
    end
    restart_feed();
    while (!est_start) begin
      @(negedge clk);
    end
    check(est_cells == 4'd8, $sformatf("estimator cells %0d with a limit of 15", est_cells));
    for (int k = 0; k < 8; k++) begin
      logic [4:0]  g;
      logic [31:0] mid_k;
      g     = entries[2 * k][28:24];
      mid_k = g[4] ? MID_K1 : MID_K0;
      check(est_code[k] == {g, mid_k[2 * g[3:0] +: 2]}, $sformatf("midamble code of slot %0d", k));
    end
    wait_done(cycles);
    check(dwell_done && dwell_cells == 4'd8 && !dwell_error, "dwell outcome with a limit of 15");
    check(cr_res_result[11:8] == 4'd8, "RESULT cells with a limit of 15");

    // Core stops in a dwell. Samples keep coming while the core is stopped, so a
    // stop of 300 sample periods fills the buffer and it refuses samples. Such a
    // dwell runs no estimate and hands over no bank, whether the stop falls in
    // the search, in the wait for the capture or in the capture, and it ends in
    // error with no cells. A stop of 100 periods leaves room, and that dwell ends
    // clean with its estimate.
    ring_write(14'h103, 32'h84);
    ring_write(14'h105, {8'd0, entries[7][23:0]});
    for (int point = 0; point < 4; point++) begin
      string       what;
      int          periods;
      int          refused_before;
      int          starts_before;
      logic        bank_toggle;
      logic [31:0] banks_before;
      logic [31:0] banks_after;
      bit          fills;
      case (point)
        0: what = "long stop before the capture";
        1: what = "long stop in the capture";
        2: what = "short stop before the capture";
        default: what = "long stop in the search";
      endcase
      periods = point == 2 ? 100 : 300;
      fills   = point != 2;
      free_banks();
      snapshot_banks(banks_before);
      bank_toggle   = cr_bank_tgl;
      starts_before = est_starts;
      feeding = 1'b0;
      pulse_start();
      while (!search_start) begin
        @(negedge clk);
      end
      restart_feed();
      case (point)
        0, 2: begin
          while (!(u_dwell.state == u_dwell.CAPTURE && !u_capture.capturing)) begin
            @(negedge clk);
          end
        end
        1: begin
          while (!(u_dwell.state == u_dwell.CAPTURE && u_capture.capturing
                   && u_capture.address >= 8'd64)) begin
            @(negedge clk);
          end
        end
        default: repeat (3000) @(negedge clk);
      endcase
      check(!high_water[8], $sformatf("%s: buffer full before the stop", what));
      refused_before = refused;
      stop_core(what, 1'b0);
      repeat (periods * (SAMPLE_GAP + 1)) @(negedge clk);
      restart_core();
      wait_done(cycles);
      check(dwell_done, $sformatf("%s: dwell did not end", what));
      check((refused > refused_before) == fills,
            $sformatf("%s: %0d samples refused", what, refused - refused_before));
      if (fills) begin
        check(dwell_error && dwell_cells == 4'd0,
              $sformatf("%s: dwell_error %b, dwell_cells %0d", what, dwell_error, dwell_cells));
        check(cr_res_result[14:12] == 3'b101 && cr_res_result[11:8] == 4'd0,
              $sformatf("%s: RESULT %08x", what, cr_res_result));
        check(cr_res_est_cycles == 32'd0, $sformatf("%s: EST_CYCLES %0d", what, cr_res_est_cycles));
        check(est_starts == starts_before,
              $sformatf("%s: %0d estimates started", what, est_starts - starts_before));
        check(cr_bank_tgl == bank_toggle, $sformatf("%s: bank handed over", what));
      end else begin
        check(!dwell_error && dwell_cells == 4'd4,
              $sformatf("%s: dwell_error %b, dwell_cells %0d", what, dwell_error, dwell_cells));
        check(cr_res_result[14:12] == 3'b000 && cr_res_result[11:8] == 4'd4,
              $sformatf("%s: RESULT %08x", what, cr_res_result));
        check(cr_res_est_cycles == 32'(EST_DELAY),
              $sformatf("%s: EST_CYCLES %0d", what, cr_res_est_cycles));
        check(est_starts == starts_before + 1,
              $sformatf("%s: %0d estimates started", what, est_starts - starts_before));
        check(cr_bank_tgl != bank_toggle, $sformatf("%s: no bank handed over", what));
      end
      snapshot_banks(banks_after);
      check(banks_after - banks_before == 32'(!fills),
            $sformatf("%s: CORE_BANKS grew by %0d", what, banks_after - banks_before));
    end
    feeding = 1'b0;

    // Core stops around the end of an aborted dwell, one for each cycle of a
    // window, so that in one of them the gate closes at the edge that ends the
    // dwell. Each dwell must end with exactly one dwell_done, before the stop or
    // after the restart.
    for (int delay = 0; delay < 40; delay++) begin
      int earlier;
      earlier = dones;
      pulse_start();
      repeat (2) @(negedge clk);
      dwell_abort = 1'b1;
      @(negedge clk);
      dwell_abort = 1'b0;
      repeat (delay) @(negedge clk);
      core_stop_req = 1'b1;
      while (core_open) begin
        @(negedge clk);
      end
      repeat (40) @(negedge clk);
      restart_core();
      repeat (100) @(negedge clk);
      check(dones - earlier == 1 && !dwell_busy && dwell_error && dwell_cells == 4'd0,
            $sformatf("stop %0d cycles after an abort: %0d dwell_done pulses, busy %b, error %b",
                      delay, dones - earlier, dwell_busy, dwell_error));
    end
    check(last_edge_ends > 0, "no stop closed the gate at the edge that ended a dwell");

    // Soft reset reaching fsm_done_tgl RESET_SKEW before fsm_fresh, with a clk
    // edge in between, after an odd number of dwells since the last reset, both
    // with a dwell in progress and with none. Nothing may show at the port while
    // the core is held, and after the release only a cut dwell ends.
    for (int index = 0; index < 11; index++) begin
      realtime lead;
      lead = index == 0 ? 0.23 : 0.02 + 0.04 * (index - 1);
      for (int pass = 0; pass < 2; pass++) begin
        string what;
        bit    running;
        running = pass == 0;
        what = $sformatf("reset at fsm_done_tgl %0.2f ns before a clk edge, ", lead);
        if (running) begin
          what = {what, "a dwell in progress"};
        end else begin
          what = {what, "no dwell"};
        end
        short_dwell(what);
        check(u_dwell.fsm_done_tgl && u_dwell.done_seen,
              $sformatf("%s: done toggle %b and its copy %b", what, u_dwell.fsm_done_tgl,
                        u_dwell.done_seen));
        if (running) begin
          pulse_start();
          repeat (10) @(negedge clk);
        end
        stop_core(what);
        assert_core_reset(lead);
        repeat (20) @(negedge clk);
        release_core(running, what);
      end
    end

    check(bank_waits > 0, "no dwell waited for a free bank");
    check(limits_above_eight > 0, "no dwell had a cell limit above eight");

    if (errors != 0) begin
      $fatal(1, "dms_dwell_tb: %0d errors", errors);
    end
    $display("dms_dwell_tb: dwells, core stops and soft resets checked, %0d cycles waiting for a bank, PASS",
             bank_waits);
    $finish;
  end

  initial begin
    #4000000;
    $fatal(1, "dms_dwell_tb: watchdog");
  end

endmodule
