  // Power-up runs: each domain's reset alone, from running and from stopped

  // Start values, one line a seed
  initial begin
    #0.5;
    $display("START root gates core %b sample %b, local gate agc block %b, agc count %h, xbuf word %h, spec word %h, resp read %h, synchronizers %b",
             dut.u_clkrst.u_core_gate.u_cell.enable_latched, dut.u_clkrst.u_smp_gate.u_cell.enable_latched,
             dut.u_agc.u_cg_block.u_cell.enable_latched, dut.u_agc.count,
             dut.u_xbuf.u_xbuf.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[7],
             dut.u_est.u_spec.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300],
             dut.u_resp.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r,
             {dut.u_clkrst.u_ring_rst.sync, dut.u_clkrst.u_core_ctl_rst.sync, dut.u_clkrst.u_smp_ctl_rst.sync,
              dut.u_clkrst.u_core_rst.sync, dut.u_clkrst.u_smp_rst.sync});
  end

  // With +reset_trace, the sample domain's reset and the AGC's block counter around the
  // first chip reset
  bit reset_trace = 1'b0;

  initial begin
    reset_trace = $test$plusargs("reset_trace");
  end

  always @(rst_n or dut.smp_ctl_rst_n or dut.smp_rst_n or dut.u_clkrst.u_smp_rst.meta or
           dut.u_clkrst.u_smp_rst.sync or dut.u_clkrst.smp_enable or dut.u_agc.block_gclk or
           dut.u_agc.count) begin
    if (reset_trace && $realtime < 2000.0) begin
      $display("TRACE %0t rst_n %b smp_ctl_rst_n %b smp_rst_n %b u_smp_rst meta %b sync %b smp_enable %b block_gclk %b agc count %h",
               $time, rst_n, dut.smp_ctl_rst_n, dut.smp_rst_n, dut.u_clkrst.u_smp_rst.meta,
               dut.u_clkrst.u_smp_rst.sync, dut.u_clkrst.smp_enable, dut.u_agc.block_gclk, dut.u_agc.count);
    end
  end

  // Soft reset of a stopped domain in mid-traffic, after an odd or even number of writes
  // into it. The stop bit is cleared while the reset bit holds the domain, so the release
  // is the CTRL write that clears the reset bit, as from a running domain. The core has a
  // dwell in progress when it stops. The sample source runs through the stop and from
  // before the release, and the first sample taken must be that of smp_clk edge 6.
  task automatic stopped_soft_reset(input bit core, input int writes);
    int reset_bit;
    int stop_bit;
    int state_bit;
    logic [13:0] address;
    logic [31:0] kept[COUNTERS];
    logic [31:0] later[COUNTERS];
    logic [31:0] look;
    realtime look_at;
    realtime released;
    realtime core_edges[$];
    realtime smp_edges_seen[$];
    realtime ring_edges_seen[$];
    longint taken_before;
    longint restart_edges;
    longint taken;
    int first_taken;
    int dones;
    string what;
    reset_bit = core ? CTRL_CORE_RESET : CTRL_SMP_RESET;
    stop_bit = core ? CTRL_CORE_STOP : CTRL_SMP_STOP;
    state_bit = core ? STATE_CORE_IN_RESET : STATE_SMP_IN_RESET;
    address = core ? REG_DETECT : REG_AGC_BLOCK;
    what = $sformatf("copy over a reset of the stopped %s domain", core ? "core" : "sample");

    if (!core) begin
      restart_measure_begin();
    end
    for (int index = 0; index < writes; index++) begin
      write(address, 32'd256 + 32'(index));
    end
    wait_state(core ? STATE_CORE_PENDING : STATE_SMP_PENDING, 1'b0, 20, "write performed");
    if ((core ? core_snaps : smp_snaps) % 2 != writes % 2) begin
      snapshot(kept);
    end
    for (int index = 0; index < COUNTERS; index++) begin
      read(REG_COUNTERS + 14'(index), kept[index]);
    end

    // stop in mid-traffic
    dones = port.dones;
    if (core) begin
      port.start_when_idle(400, "before a stop and core reset");
      repeat (200) @(negedge core_clk);
      stop_core(1'b1);
    end else begin
      taken_before = valid_edges - restart_base_edges;
      stop_smp(1'b1);
      source.every_cycle();
    end

    // reset of the stopped domain, then its stop bit cleared under the reset
    set_ctrl(reset_bit, 1'b1);
    wait_state(state_bit, 1'b1, 20, "soft reset of a stopped domain");
    if (core) core_snaps = 0;
    else smp_snaps = 0;
    expect_copies(kept, core, what);
    set_ctrl(stop_bit, 1'b0);
    repeat ($urandom_range(5, 60)) @(negedge ring_clk);
    expect_read(REG_STATE, core ? 32'hA : 32'h5, core ? 32'hA : 32'h5,
                "domain held stopped and in reset by its reset bit alone");
    if (!core) smp_window = SMP_UNSURE;

    // release and first accesses
    if (core) begin
      start_taken = 1'b0;
      fork
        begin
          port.start_when_idle(1000, "after a reset of the stopped core");
          repeat (3) @(negedge core_clk);
          core_edges = core_edge_log;
          start_taken = 1'b1;
        end
      join_none
    end
    release_soft_reset(reset_bit, core ? 0 : writes, look, look_at);
    released = host.accept_time;
    if (core) begin
      write(address, 32'd400);
      port.wait_done(400, "dwell ended by a reset of the stopped core", dones);
      if (port.dones != dones + 1 || port.held_error !== 1'b1 || port.held_cells !== 4'h0) begin
        fail($sformatf("%0d dwell_done pulses, error %b cells %h for a dwell ended by a reset of the stopped core",
                       port.dones - dones, port.held_error, port.held_cells));
      end
      wait (start_taken);
      ring_edges_seen = ring_edge_log;
      check_core_soft_release(released, core_edges, ring_edges_seen, look[STATE_CORE_IN_RESET], look_at);
      port.abort();
      port.wait_done(300, "abort after a reset of the stopped core");
      expect_copies(kept, core, what);
    end else begin
      smp_edges_seen = edge_time_log;
      ring_edges_seen = ring_edge_log;
      restart_edges = count_edges_before(host.accept_time);
      while (valid_edges - restart_edges < RESTART_WINDOW) begin
        @(posedge smp_clk);
      end
      source.running = 1'b0;
      source.interval = 12;
      settle_smp();
      expect_copies(kept, core, what);
      snapshot(later, 2);
      taken = longint'((later[SMP_ACCEPTED] - restart_base[SMP_ACCEPTED])
                     + (later[SMP_REFUSED] - restart_base[SMP_REFUSED])) - taken_before;
      first_taken = int'((valid_edges - restart_edges) - taken) + 1;
      $display("%0t sample restart from a reset of the stopped domain at edge %0d", $time, first_taken);
      if (first_taken != SMP_SOFT_FIRST) begin
        fail($sformatf("first sample after a reset of the stopped sample domain taken at smp_clk edge %0d, where %0d was due",
                       first_taken, SMP_SOFT_FIRST));
      end

      // With the buffer draining, every sample from edge 6 on is accepted and none refused
      if (edge_at(smp_edges_seen, released)) begin
        $display("%0t sample reset release meets a smp_clk edge, accepted count not checked", $time);
      end else if (later[SMP_REFUSED] != restart_base[SMP_REFUSED] ||
                   longint'(later[SMP_ACCEPTED] - restart_base[SMP_ACCEPTED]) - taken_before
                   != (valid_edges - restart_edges) - (SMP_SOFT_FIRST - 1)) begin
        fail($sformatf("sample reset release: %0d accepted and %0d refused after the release, where %0d and 0 were due",
                       longint'(later[SMP_ACCEPTED] - restart_base[SMP_ACCEPTED]) - taken_before,
                       later[SMP_REFUSED] - restart_base[SMP_REFUSED],
                       (valid_edges - restart_edges) - (SMP_SOFT_FIRST - 1)));
      end else begin
        $display("%0t sample reset release: %0d samples accepted from smp_clk edge 6, none refused", $time,
                 (valid_edges - restart_edges) - (SMP_SOFT_FIRST - 1));
      end
      source.running = 1'b1;
      write(address, 32'd400);
      check_smp_soft_release(released, smp_edges_seen, ring_edges_seen, look[STATE_SMP_IN_RESET], look_at);
    end
    check_crossings($sformatf("reset of the stopped %s domain after %0d writes", core ? "core" : "sample", writes));
  endtask

  // rst_n pulsed in mid-traffic while one domain is stopped. The chip reset clears CTRL, so
  // both domains must come back running, with the release counts of a chip reset.
  task automatic chip_reset_stopped(input bit core);
    string what;
    what = $sformatf("chip reset with the %s domain stopped", core ? "core" : "sample");
    if (core) begin
      port.start();
      repeat (300) @(negedge core_clk);
      stop_core(1'b1);
    end else begin
      stop_smp(1'b1);
    end
    source.every_cycle();
    release_samples = 1'b1;
    @(posedge smp_clk);
    chip_reset(300.0 + $urandom_range(0, 100));
    expect_read(REG_ID, ID_VALUE, '1, $sformatf("ID after the %s", what));
    wait_state(STATE_SMP_IN_RESET, 1'b0, 20, $sformatf("sample reset after the %s", what));
    wait_state(STATE_CORE_IN_RESET, 1'b0, 20, $sformatf("core reset after the %s", what));
    expect_read(REG_STATE, 32'h0, 32'hF, $sformatf("both domains run after the %s", what));
    check_sample_release(what);
    port.starts_accepted = 0;
    port.dones = 0;
    settle_smp();
    rebase();
    configure_short();
    check_crossings(what);
    source.running = 1'b1;
    source.jitter = 1'b1;
  endtask

  // A model-checked dwell after the resets. Its expected reads hold the counters from a chip
  // reset, which soft resets keep, so it follows only resets that leave the core's counters
  // at their values from the chip reset. The soft_resets run checks dwells around a core
  // reset.
  task automatic checked_dwell(input string where);
    run_setup("soft_resets");
    run_dwell("soft_resets", 0);
    check_dwell("soft_resets", 0);
    release_bank();
    check_crossings(where);
  endtask

  // Seed of the start values, for the messages
  int powerup_seed = 0;

  initial begin
    void'($value$plusargs("powerup_seed=%d", powerup_seed));
  end

  // Dwell port after every core_clk edge, for release counts that are known only once the
  // CTRL write's reply is back
  typedef struct {
    realtime    at;
    logic       busy;
    logic       done;
    logic [3:0] cells;
    logic       error;
  } port_look_t;

  port_look_t port_log[$];

  always @(negedge core_clk) begin
    port_log.push_back('{last_core_edge, dwell_busy, dwell_done, dwell_cells, dwell_error});
    if (port_log.size() > 512) begin
      void'(port_log.pop_front());
    end
  end

  // The look after edge n from a release, or a look with an unknown time if the log ends first
  function automatic port_look_t look_after(input realtime released, input int number);
    port_look_t none;
    int count;
    count = 0;
    foreach (port_log[index]) begin
      if (port_log[index].at > released) begin
        count++;
        if (count == number) begin
          return port_log[index];
        end
      end
    end
    none = '{-1.0, 1'bx, 1'bx, 4'hx, 1'bx};
    return none;
  endfunction

  function automatic bit port_log_meets(input realtime moment);
    foreach (port_log[index]) begin
      if (port_log[index].at == moment) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Chip reset with the reset release checked at the dwell port and the ring beyond the
  // locked bench. dwell_start is high from before the rise through core_clk edge 5, so
  // starts at edges 1 to 4 meet dwell_busy high and that of edge 5 is taken. Frame strobes
  // go in at ring edges 1, 2 and 3, and only the third may come out, after edge 5. The rise
  // comes 10 ns after a falling ring edge, so no ring edge meets it.
  localparam int RING_STROBE_HOP = 8'h05;

  task automatic chip_reset_checked(input realtime length);
    logic [30:0] strobe;
    if (!powered_up) begin
      rst_n = 1'b1;
      powerup_edges();
      powered_up = 1'b1;
    end
    checking = 1'b0;
    smp_window = SMP_UNSURE;
    port.set_start(1'b1);
    rst_n = 1'b0;
    zero_sure = taken_sure;
    zero_unsure = taken_unsure;
    zero_banks = port.banks;
    core_snaps = 0;
    smp_snaps = 0;
    host.mark_idle = 1'b1;
    #(length);

    // strobes for ring edges 1 to 3, each driven at the falling edge before it
    @(negedge ring_clk);
    #1;
    // frame, data, position (idle), addressed, write and tag of the host's queue
    for (int number = 1; number <= 3; number++) begin
      strobe = {1'b1, 8'(RING_STROBE_HOP + number - 1), 4'd8, 1'b0, 1'b0, 16'h0};
      host.queue.push_back(strobe);
    end
    @(negedge ring_clk);
    #10;
    rst_n = 1'b1;
    reset_rise = $realtime;
    valid_at_rise = valid_edges;
    record_edges_after_rise();
    fork
      ring_strobes_after_rise();
      check_core_release(reset_rise, 1'b0);
      start_held_over_rise(reset_rise);
    join_none
    host.accepted_core = 0;
    host.accepted_smp = 0;
    host.ctrl_shadow = 4'h0;

    // the host's first frame comes eight cycles after the strobe of edge 3
    repeat (12) @(negedge ring_clk);
    fork
      begin
        repeat (4) @(negedge ring_clk);
        checking = 1'b1;
      end
    join_none
  endtask

  task automatic ring_strobes_after_rise();
    logic [8:0] sampled[1:6];
    logic [8:0] seen;
    logic [8:0] expected;
    for (int number = 1; number <= 6; number++) begin
      @(posedge ring_clk);
      sampled[number] = {ctl_in_data, ctl_in_frame};
      if (number <= 3 && sampled[number] !== {8'(RING_STROBE_HOP + number - 1), 1'b1}) begin
        fail($sformatf("rst_n release: ring edge %0d sampled %h %b, not the bench's strobe", number,
                       sampled[number][8:1], sampled[number][0]));
      end
      @(negedge ring_clk);
      seen = {ctl_out_data, ctl_out_frame};
      expected = 9'h0;
      if (number == 5) expected = {sampled[3][8:1] - 8'd1, 1'b1};
      if (number == 6) expected = {sampled[4][8:1], 1'b0};
      if (seen !== expected) begin
        fail($sformatf("rst_n release: ctl_out %h %b after ring edge %0d with strobes sampled at edges 1 to 3, where %h %b was due",
                       seen[8:1], seen[0], number, expected[8:1], expected[0]));
      end
    end
    host.mark_idle = 1'b0;
    $display("%0t rst_n release: strobes of ring edges 1 and 2 dropped, that of edge 3 out after edge 5 with hop %h",
             $time, 8'(RING_STROBE_HOP + 1));
  endtask

  task automatic start_held_over_rise(input realtime rise);
    logic expected;
    for (int number = 1; number <= 6; number++) begin
      @(posedge core_clk);
      if (number == 1 && $realtime == rise) begin
        $display("%0t rst_n rose at a core_clk edge, held dwell_start not counted", $time);
        port.set_start(1'b0);
        return;
      end
      @(negedge core_clk);
      expected = number < 4 || number == 6;
      if (dwell_busy !== expected) begin
        fail($sformatf("rst_n release with dwell_start held: dwell_busy %b after core_clk edge %0d, where %b was due",
                       dwell_busy, number, expected));
      end
      if (number == 5) begin
        port.set_start(1'b0);
      end
    end
    if (!checking) begin
      port.starts_accepted++;
    end
    $display("%0t rst_n release: dwell_start held from before the rise, dwell_busy low after edges 4 and 5, high after 6",
             $time);
  endtask

  task automatic boot_checked();
    source.running = 1'b0;
    chip_reset_checked(reset_hold_ns);
    expect_read(REG_ID, ID_VALUE, '1, "ID");
    wait_state(STATE_SMP_IN_RESET, 1'b0, 20, "sample reset after power-on");
    wait_state(STATE_CORE_IN_RESET, 1'b0, 20, "core reset after power-on");
    settle_smp();
    rebase();
  endtask

  // ENTRY over the ring after a dwell that ended before its search gave a result. Every
  // word must read 0, and the first that does not is reported with the seed.
  task automatic expect_entries_clear(input string what);
    logic [31:0] data;
    int wrong;
    int first;
    logic [31:0] first_data;
    wrong = 0;
    first = -1;
    for (int index = 0; index < 16; index++) begin
      read(REG_ENTRY + 14'(index), data);
      if (data !== 32'h0) begin
        wrong++;
        if (first < 0) begin
          first = index;
          first_data = data;
        end
      end
    end
    if (wrong > 0) begin
      fail($sformatf("ENTRY_%0d_%s at %h read %h where 00000000 was due %s, %0d of 16 words differ, start seed %0d",
                     first / 2, first % 2 ? "B" : "A", REG_ENTRY + 14'(first), first_data, what, wrong,
                     powerup_seed));
    end else begin
      $display("%0t ENTRY reads 0 in all 16 words %s", $time, what);
    end
  endtask

  task automatic expect_result_count(input logic [7:0] count, input bit aborted, input string what);
    expect_read(REG_RESULT, {18'h0, aborted, aborted, 4'h0, count}, aborted ? 32'h0000_30FF : 32'h0000_20FF, what);
  endtask

  // A model-checked dwell whose counters and dwell count follow from the state before it.
  // The expected reads hold the counters from a chip reset with no dwell before, so the
  // counters of the snapshot before the dwell are added, and RESULT counts on from the last
  // copied RESULT. That RESULT must come from a dwell after the last core soft reset.
  task automatic model_dwell(input string name, input int dwell, input string where);
    logic [31:0] counts_before[COUNTERS];
    logic [31:0] result;
    logic [31:0] expected;
    logic [13:0] address;
    int count;
    read(REG_RESULT, result);
    snapshot(counts_before);
    run_dwell(name, dwell);
    snapshot(counters);
    script[0] = '0;
    $readmemh($sformatf("tests/cases/%s/expect%0d.hex", name, dwell), script);
    count = int'(script[0]);
    if (count == 0) begin
      fail($sformatf("tests/cases/%s/expect%0d.hex holds no reads", name, dwell));
    end
    read(REG_RESULT, expected);
    for (int index = 0; index < count; index++) begin
      address = script[1 + 3 * index][13:0];
      if (address[12]) begin
        address[12] = 1'b0;
        address[7] = expected[20];
      end
      if (address >= REG_COUNTERS && address < REG_COUNTERS + 14'(COUNTERS)
          && address != REG_COUNTERS + 14'(CORE_HIGH_WATER)) begin
        script[2 + 3 * index] += counts_before[address - REG_COUNTERS];
      end
      if (address == REG_RESULT) begin
        script[2 + 3 * index][7:0] = result[7:0] + 8'd1;
      end
      expect_read(address, script[2 + 3 * index], script[3 + 3 * index], $sformatf("%s %s dwell %0d", where, name, dwell));
    end
    release_bank();
    check_crossings(where);
  endtask

  // Dwells that end before the search gives a result, then a full dwell, a core soft reset
  // of the stopped core and one more early abort
  task automatic run_entry_after_reset();
    int dones;
    release_report = 1'b1;
    boot_checked();
    for (int index = 0; index < COUNTERS; index++) begin
      if (baseline[index] !== 32'h0) begin
        fail($sformatf("counter %h reads %h after power-on", REG_COUNTERS + 14'(index), baseline[index]));
      end
    end
    $display("%0t entry_after_reset from start seed %0d", $time, powerup_seed);
    expect_entries_clear("after rst_n");

    // the dwell taken at the release starves, since no sample has been sent
    if (port.starts_accepted != 1 || dwell_busy !== 1'b1) begin
      fail($sformatf("%0d dwells taken with dwell_start held over the rise of rst_n, dwell_busy %b",
                     port.starts_accepted, dwell_busy));
    end
    configure_short();
    port.abort();
    port.wait_done(2000, "abort of the dwell taken at the release");
    if (port.dones != 1 || port.held_error !== 1'b1) begin
      fail($sformatf("%0d dwell_done pulses after the abort of the dwell taken at the release", port.dones));
    end
    expect_result_count(8'd1, 1'b1, "RESULT of the dwell taken at the release");
    expect_entries_clear("after a starved dwell aborted after rst_n");

    // abort in the hold
    source.running = 1'b1;
    source.jitter = 1'b1;
    port.wait_idle(200, "before an abort in the hold");
    dones = port.dones;
    port.start();
    port.abort();
    port.wait_done(2000, "abort in the hold", dones);
    expect_result_count(8'd2, 1'b1, "RESULT of an abort in the hold");
    expect_entries_clear("after an abort in the hold");

    // abort 20 samples into the search, long before the window has filled
    port.wait_idle(200, "before an abort in the search");
    dones = port.dones;
    port.start();
    repeat (300) @(posedge core_clk);
    repeat (20) @(posedge fe_valid);
    port.abort();
    port.wait_done(2000, "abort in the search", dones);
    expect_result_count(8'd3, 1'b1, "RESULT of an abort in the search");
    expect_entries_clear("after an abort 20 samples into the search");

    // a dwell that searches no lag
    write(REG_SEARCH_LEN, 32'd0);
    port.wait_idle(200, "before a dwell with SEARCH_LEN 0");
    dones = port.dones;
    port.start();
    port.wait_done(200000, "dwell with SEARCH_LEN 0", dones);
    expect_result_count(8'd4, 1'b0, "RESULT of a dwell with SEARCH_LEN 0");
    expect_entries_clear("after a dwell with SEARCH_LEN 0");
    check_crossings("dwells that end before a result");

    // a full dwell fills the entries
    run_setup("soft_resets");
    model_dwell("soft_resets", 0, "full dwell after the early ends");

    // core soft reset of the stopped core; the ring keeps its ENTRY copy
    stop_core(1'b1);
    set_ctrl(CTRL_CORE_RESET, 1'b1);
    wait_state(STATE_CORE_IN_RESET, 1'b1, 20, "core reset after a full dwell");
    core_snaps = 0;
    set_ctrl(CTRL_CORE_STOP, 1'b0);
    repeat ($urandom_range(5, 60)) @(negedge ring_clk);
    restart_core_from_reset();
    read_entry_kept("soft_resets", 0);

    // abort in the hold after the core reset, then 20 samples into the search
    source.from_vectors = 1'b0;
    source.interval = 12;
    source.jitter = 1'b1;
    source.running = 1'b1;
    port.wait_idle(200, "before an abort after the core reset");
    dones = port.dones;
    port.start();
    port.abort();
    port.wait_done(2000, "abort after the core reset", dones);
    expect_result_count(8'd1, 1'b1, "RESULT of an abort after the core reset");
    expect_entries_clear("after an abort in the hold after a core soft reset");
    port.wait_idle(200, "before an abort in the search after the core reset");
    dones = port.dones;
    port.start();
    repeat (300) @(posedge core_clk);
    repeat (20) @(posedge fe_valid);
    port.abort();
    port.wait_done(2000, "abort in the search after the core reset", dones);
    expect_result_count(8'd2, 1'b1, "RESULT of an abort in the search after the core reset");
    expect_entries_clear("after an abort 20 samples into the search after a core soft reset");
    check_crossings("entry_after_reset");
  endtask

  task automatic restart_core_from_reset();
    set_ctrl(CTRL_CORE_RESET, 1'b0);
    wait_state(STATE_CORE_STOPPED, 1'b0, 20, "core restart after its reset");
    wait_state(STATE_CORE_IN_RESET, 1'b0, 20, "core reset release");
  endtask

  // The ENTRY words of the model's expected reads, unchanged over a core soft reset
  task automatic read_entry_kept(input string name, input int dwell);
    int count;
    logic [13:0] address;
    script[0] = '0;
    $readmemh($sformatf("tests/cases/%s/expect%0d.hex", name, dwell), script);
    count = int'(script[0]);
    for (int index = 0; index < count; index++) begin
      address = script[1 + 3 * index][13:0];
      if (address >= REG_ENTRY && address < REG_ENTRY + 14'd16) begin
        expect_read(address, script[2 + 3 * index], script[3 + 3 * index], "ENTRY copy kept over a core soft reset");
      end
    end
  endtask

  // Core soft reset with a dwell in progress and dwell_start held high from before the CTRL
  // write that releases it. dwell_busy must be high after core_clk edges 1 to 6, low after 7
  // and 8 and high again after 9, dwell_done must pulse after edge 7 alone with error set,
  // and RESULT must not change. Samples go in at a fixed rate from before the reset until
  // 100 smp_clk edges after the release, and every one must be accepted.
  localparam int HELD_START_EDGES = 9;
  localparam int RELEASE_SAMPLE_EDGES = 100;

  task automatic core_reset_held_start();
    logic [31:0] counts_before[COUNTERS];
    logic [31:0] counts_after[COUNTERS];
    logic [31:0] result_before;
    port_look_t look;
    longint edges_before;
    longint release_edge;
    realtime released;
    int dones;
    int starts;
    bit busy_due;

    // A sample every third edge, so the buffer cannot fill while the core is in reset
    source.running = 1'b0;
    source.jitter = 1'b0;
    source.interval = 3;
    repeat (4) @(posedge smp_clk);
    snapshot(counts_before, 2);
    edges_before = valid_edges;
    source.running = 1'b1;

    port.start_when_idle(400, "before a core reset with dwell_start held");
    repeat (200) @(negedge core_clk);
    read(REG_RESULT, result_before);
    dones = port.dones;
    starts = port.starts_accepted;
    set_ctrl(CTRL_CORE_RESET, 1'b1);
    wait_state(STATE_CORE_IN_RESET, 1'b1, 20, "core reset with dwell_start held");
    core_snaps = 0;
    repeat ($urandom_range(5, 40)) @(negedge ring_clk);

    // release with dwell_start held, lowered once edge 10 has passed
    @(negedge core_clk);
    port.set_start(1'b1);
    set_ctrl(CTRL_CORE_RESET, 1'b0);
    released = host.accept_time;
    release_edge = edge_number_at(released);
    while (edges_between(core_edge_log, released, last_core_edge) < HELD_START_EDGES + 1) begin
      @(negedge core_clk);
    end
    port.set_start(1'b0);

    if (port_log_meets(released)) begin
      $display("%0t core reset release meets a core_clk edge, held dwell_start not counted", $time);
    end else begin
      for (int number = 1; number <= HELD_START_EDGES; number++) begin
        look = look_after(released, number);
        busy_due = number <= CORE_SOFT_BUSY_LOW - 1 || number == HELD_START_EDGES;
        if (look.at < 0.0 || look.busy !== busy_due || look.done !== (number == CORE_SOFT_BUSY_LOW)
            || look.cells !== 4'h0 || look.error !== (number == CORE_SOFT_BUSY_LOW || number == CORE_SOFT_FIRST_START)) begin
          fail($sformatf("core reset release with dwell_start held: busy %b done %b cells %h error %b after core_clk edge %0d, where %b %b 0 %b were due",
                         look.busy, look.done, look.cells, look.error, number, busy_due,
                         number == CORE_SOFT_BUSY_LOW, number == CORE_SOFT_BUSY_LOW || number == CORE_SOFT_FIRST_START));
        end
      end
      $display("%0t core reset release with dwell_start held: busy low after edges 7 and 8, dwell_done after edge 7, start taken at edge 8",
               $time);
    end

    // samples up to 100 edges after the release
    while (smp_edges < release_edge + RELEASE_SAMPLE_EDGES) begin
      @(posedge smp_clk);
    end
    source.running = 1'b0;
    repeat (4) @(posedge smp_clk);
    snapshot(counts_after, 2);
    if (counts_after[SMP_REFUSED] != counts_before[SMP_REFUSED] ||
        longint'(counts_after[SMP_ACCEPTED] - counts_before[SMP_ACCEPTED]) != valid_edges - edges_before) begin
      fail($sformatf("core reset: %0d samples accepted and %0d refused from before the reset to after the release, where %0d and 0 were due",
                     counts_after[SMP_ACCEPTED] - counts_before[SMP_ACCEPTED], counts_after[SMP_REFUSED] - counts_before[SMP_REFUSED],
                     valid_edges - edges_before));
    end else begin
      $display("%0t core reset: all %0d samples accepted across the reset and release", $time,
               valid_edges - edges_before);
    end

    // RESULT kept, one dwell ended by the reset and one taken
    expect_read(REG_RESULT, result_before, '1, "RESULT over a core reset with a dwell in progress");
    if (port.dones != dones + 1 || port.starts_accepted != starts + 1) begin
      fail($sformatf("core reset with dwell_start held: %0d dwell_done pulses and %0d starts taken, where 1 and 1 were due",
                     port.dones - dones, port.starts_accepted - starts));
    end
    port.abort();
    port.wait_done(2000, "abort of the dwell taken at the core release");
    expect_result_count(8'd1, 1'b1, "RESULT of the first dwell after a core reset");
    source.interval = 12;
    source.jitter = 1'b1;
    source.running = 1'b1;
  endtask

  // A sample soft reset leaves the idle dwell port alone: dwell_busy and dwell_done stay low
  // from the CTRL write that sets the reset bit, and a dwell_start at ring edge 10 after the
  // release is taken. dwell_done must stay low until ring edge 20.
  bit watch_idle_port = 1'b0;
  bit watch_done = 1'b0;

  always @(negedge core_clk) begin
    if ((watch_idle_port && (dwell_busy !== 1'b0 || dwell_done !== 1'b0)) || (watch_done && dwell_done !== 1'b0)) begin
      fail($sformatf("sample reset: dwell_busy %b dwell_done %b with the core idle", dwell_busy, dwell_done));
      watch_idle_port = 1'b0;
      watch_done = 1'b0;
    end
  end

  task automatic smp_reset_idle_port();
    realtime released;
    int starts;
    int dones;
    port.wait_idle(2000, "before a sample reset with the core idle");
    repeat (20) @(negedge core_clk);
    starts = port.starts_accepted;
    dones = port.dones;
    watch_idle_port = 1'b1;
    watch_done = 1'b1;
    smp_window = SMP_UNSURE;
    set_ctrl(CTRL_SMP_RESET, 1'b1);
    wait_state(STATE_SMP_IN_RESET, 1'b1, 20, "sample reset with the core idle");
    smp_snaps = 0;
    repeat ($urandom_range(5, 40)) @(negedge ring_clk);
    set_ctrl(CTRL_SMP_RESET, 1'b0);
    released = host.accept_time;
    while (edges_between(ring_edge_log, released, $realtime) < 10) begin
      @(negedge ring_clk);
    end
    @(negedge core_clk);
    watch_idle_port = 1'b0;
    port.start();
    while (edges_between(ring_edge_log, released, $realtime) < 20) begin
      @(negedge ring_clk);
    end
    watch_done = 1'b0;
    if (port.starts_accepted != starts + 1 || port.dones != dones) begin
      fail($sformatf("sample reset: %0d starts taken and %0d dwell_done pulses in the window, where 1 and 0 were due",
                     port.starts_accepted - starts, port.dones - dones));
    end else begin
      $display("%0t sample reset: dwell port idle through the reset, start taken at ring edge 10 after the release", $time);
    end
    port.abort();
    port.wait_done(4000, "abort after a sample reset");
    settle_smp();
    check_crossings("sample reset with the core idle");
  endtask

  task automatic run_core_resets();
    release_report = 1'b1;
    boot();
    configure_short();
    source.running = 1'b1;
    source.jitter = 1'b1;
    soft_reset(1'b1, 1);
    stopped_soft_reset(1'b1, 2);
    stopped_soft_reset(1'b1, 1);
    soft_reset(1'b1, 2);
    core_reset_held_start();
    check_crossings("core reset with dwell_start held");

    // CORE_SEARCHED kept the samples of the dwells that the resets ended, and model_dwell
    // adds them
    run_setup("soft_resets");
    model_dwell("soft_resets", 0, "dwell after core resets");
  endtask

  task automatic run_smp_resets();
    release_report = 1'b1;
    boot();
    configure_short();
    source.running = 1'b1;
    source.jitter = 1'b1;
    soft_reset(1'b0, 1);
    stopped_soft_reset(1'b0, 2);
    stopped_soft_reset(1'b0, 1);
    soft_reset(1'b0, 2, 1'b1);
    smp_reset_idle_port();
    run_setup("soft_resets");
    model_dwell("soft_resets", 0, "dwell after sample resets");
  endtask

  task automatic run_chip_reset_stopped();
    release_report = 1'b1;
    boot();
    configure_short();
    source.running = 1'b1;
    source.jitter = 1'b1;
    chip_reset_stopped(1'b1);
    chip_reset_stopped(1'b0);
    checked_dwell("dwell after chip resets of stopped domains");
  endtask

  // SYNC_CODE write cut by a core soft reset. The store takes a word's bytes at four cycles
  // of one rotation, and the rotation runs on the control reset, so a reset between them
  // leaves the word partly written, as the interface states. The soft reset first stops
  // the core, which freezes the rotation where the gate closes. To land that stop between
  // two bytes, core_clk is held five cycles before byte CUT until the ring asks for the
  // stop, as a CTRL write some ring cycles later would with the clock running. The gate
  // then closes three cycles on, two before the byte.
  localparam int CODE_WORD = 5;

  function automatic int code_pair(input int word, input int byte_index);
    return (word % 2) * 128 + byte_index * 32 + word / 2;
  endfunction

  function automatic logic [31:0] code_store_word(input int word);
    logic [31:0] value;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      value[8 * byte_index +: 8] = dut.u_corr.ring[code_pair(word, byte_index)];
    end
    return value;
  endfunction

  task automatic expect_code_word(input logic [31:0] expected, input string what);
    logic [31:0] seen;
    seen = code_store_word(CODE_WORD);
    if (seen !== expected) begin
      fail($sformatf("SYNC_CODE word %0d holds %h where %h was due %s", CODE_WORD, seen, expected, what));
    end
  endtask

  task automatic code_write_cut(input int cut, input logic [31:0] old_word, input logic [31:0] new_word);
    logic [31:0] expected;
    int waited;
    int frozen;
    int written_bytes;
    bit written;

    // The rotation can start before the ring's reply reaches the host, so the watch on it
    // starts with the write.
    written = 1'b0;
    fork
      begin
        write(REG_SYNC_CODE + 14'(CODE_WORD), new_word);
        written = 1'b1;
      end
    join_none
    waited = 0;
    while (!(dut.u_corr.writing && dut.u_corr.cycle == 6'(code_pair(CODE_WORD, cut) / 8 - 5))) begin
      @(posedge core_clk);
      #0.1;
      if (++waited > 4000) begin
        fail($sformatf("SYNC_CODE write to word %0d never reached byte %0d", CODE_WORD, cut));
        return;
      end
    end
    core_clock_held = 1'b1;
    wait (written);

    fork
      set_ctrl(CTRL_CORE_RESET, 1'b1);
    join_none
    wait (dut.u_clkrst.core_stop_req === 1'b1);
    core_clock_held = 1'b0;
    waited = 0;
    while (dut.u_corr.rst_n !== 1'b0 && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    frozen = dut.u_corr.cycle;
    if (dut.u_corr.rst_n !== 1'b0 || dut.u_corr.code_wr !== 1'b0 || dut.u_corr.writing !== 1'b1) begin
      fail($sformatf("core reset in a SYNC_CODE write: reset %b, write request %b, rotation %b",
                     dut.u_corr.rst_n, dut.u_corr.code_wr, dut.u_corr.writing));
    end
    wait_state(STATE_CORE_IN_RESET, 1'b1, 20, "core reset in a SYNC_CODE write");
    set_ctrl(CTRL_CORE_RESET, 1'b0);
    wait_state(STATE_CORE_IN_RESET, 1'b0, 20, "core reset release after a cut SYNC_CODE write");
    wait_state(STATE_CORE_PENDING, 1'b0, 20, "SYNC_CODE write dropped by the core reset");
    wait (!dut.u_corr.writing);

    // the bytes whose cycle had passed when the gate closed are new
    expected = old_word;
    written_bytes = 0;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      if (code_pair(CODE_WORD, byte_index) / 8 < frozen) begin
        expected[8 * byte_index +: 8] = new_word[8 * byte_index +: 8];
        written_bytes++;
      end
    end
    if (written_bytes != cut) begin
      fail($sformatf("SYNC_CODE write cut at rotation cycle %0d, after %0d bytes where %0d were due",
                     frozen, written_bytes, cut));
    end
    expect_code_word(expected, $sformatf("after a core reset at rotation cycle %0d", frozen));
    $display("%0t SYNC_CODE write of %h over %h cut by a core reset at rotation cycle %0d: word %0d holds %h",
             $time, new_word, old_word, frozen, CODE_WORD, code_store_word(CODE_WORD));
  endtask

  task automatic run_sync_code_reset();
    logic [31:0] word;
    boot();
    word = 32'h11223344;
    write(REG_SYNC_CODE + 14'(CODE_WORD), word);
    wait_state(STATE_CORE_PENDING, 1'b0, 20, "SYNC_CODE write");
    expect_code_word(word, "after its write");

    for (int cut = 1; cut <= 3; cut++) begin
      code_write_cut(cut, code_store_word(CODE_WORD), 32'ha5c35a3c ^ {4{8'(cut)}});
    end

    // the host writes the word again, or waits for STATE bit 4 before the reset
    word = 32'h5ee0c0de;
    write(REG_SYNC_CODE + 14'(CODE_WORD), word);
    wait_state(STATE_CORE_PENDING, 1'b0, 20, "SYNC_CODE write again");
    expect_code_word(word, "after it was written again");
    set_ctrl(CTRL_CORE_RESET, 1'b1);
    wait_state(STATE_CORE_IN_RESET, 1'b1, 20, "core reset after a finished SYNC_CODE write");
    set_ctrl(CTRL_CORE_RESET, 1'b0);
    wait_state(STATE_CORE_IN_RESET, 1'b0, 20, "core reset release after a finished SYNC_CODE write");
    expect_code_word(word, "over a core reset after the write finished");
    $display("%0t SYNC_CODE word %0d written in full before a core reset holds %h after it",
             $time, CODE_WORD, code_store_word(CODE_WORD));
  endtask

  // Core stops in a dwell with a valid sample every 12 smp_clk cycles. The search takes the
  // first 166 samples after the start and the capture samples 220 to 475. The samples keep
  // coming while the core is stopped, so a stop of 300 sample periods fills the buffer, which
  // then refuses samples. Such a dwell runs no estimate, whether the stop falls in the wait for
  // the capture, in the capture or in the search. It must end with dwell_error high and no
  // cells, with overflow and error in RESULT, and without a response bank. A stop of 100
  // periods leaves room, and that dwell must match the model.
  localparam string OVERFLOW_CASE = "capture_overflow";
  localparam int LONG_STOP_PERIODS = 300;
  localparam int SHORT_STOP_PERIODS = 100;

  // CTRL bit 1 set once the source has sent this many of the dwell's samples, and cleared a
  // number of sample periods after the write that set it
  task automatic core_stop_at_sample(input int sample, input int periods);
    realtime stopped_at;
    while (source.next_vector < source.pre_count + sample) begin
      @(posedge smp_clk);
    end
    stopped_at = $realtime;
    set_ctrl(CTRL_CORE_STOP, 1'b1);
    #(stopped_at + periods * source.interval * SMP_PERIOD - $realtime);
    set_ctrl(CTRL_CORE_STOP, 1'b0);
  endtask

  task automatic short_stop_dwell();
    int starts;
    starts = port.starts_accepted;
    fork
      model_dwell(OVERFLOW_CASE, 0, "short core stop before the capture");
      begin
        wait (port.starts_accepted != starts);
        core_stop_at_sample(200, SHORT_STOP_PERIODS);
      end
    join
  endtask

  // The source goes on with noise after the vectors, also during the stop, which makes up
  // for the samples that the full buffer refused, so that the capture ends.
  task automatic long_stop_dwell(input int sample, input string what);
    logic [31:0] at_start[COUNTERS];
    logic [31:0] at_end[COUNTERS];
    logic [31:0] last_result;
    logic [31:0] result;
    logic [31:0] est_cycles;
    int dones;

    read(REG_RESULT, last_result);
    snapshot(at_start);
    run_writes($sformatf("tests/cases/%s/config0.hex", OVERFLOW_CASE));
    source.running = 1'b0;
    source.from_vectors = 1'b1;
    source.jitter = 1'b0;
    source.load($sformatf("tests/cases/%s/dwell0.hex", OVERFLOW_CASE));
    source.interval = source.file_interval;
    source.limit = source.pre_count;
    source.running = 1'b1;
    while (source.next_vector < source.pre_count) begin
      @(posedge smp_clk);
    end
    repeat (source.interval + 4) @(posedge smp_clk);
    source.running = 1'b0;

    dones = port.dones;
    repeat (400) @(posedge core_clk);
    port.wait_idle(100000, what);
    port.start();
    repeat (300) @(posedge core_clk);
    source.limit = source.vector_count;
    source.running = 1'b1;
    fork
      core_stop_at_sample(sample, LONG_STOP_PERIODS);
      begin
        while (source.next_vector < source.vector_count) begin
          @(posedge smp_clk);
        end
        source.from_vectors = 1'b0;
      end
    join
    port.wait_done(200000, what, dones);
    source.running = 1'b0;
    @(negedge core_clk);
    if (dwell_error !== 1'b1 || dwell_cells !== 4'd0) begin
      fail($sformatf("%s: dwell_error %b, cells %0d", what, dwell_error, dwell_cells));
    end

    read(REG_RESULT, result);
    read(REG_EST_CYCLES, est_cycles);
    snapshot(at_end);
    $display("%0t %s: SMP_REFUSED grew by %0d, CORE_HIGH_WATER %0d, CORE_BANKS grew by %0d, RESULT %h",
             $time, what, at_end[SMP_REFUSED] - at_start[SMP_REFUSED], at_end[CORE_HIGH_WATER],
             at_end[CORE_BANKS] - at_start[CORE_BANKS], result);
    if (at_end[SMP_REFUSED] == at_start[SMP_REFUSED]) begin
      fail($sformatf("%s: no sample refused", what));
    end
    if (result[7:0] !== last_result[7:0] + 8'd1 || result[14:12] !== 3'b101
        || result[11:8] !== 4'd0) begin
      fail($sformatf("%s: RESULT %h, overflow and error due without cells", what, result));
    end
    if (est_cycles !== 32'd0) begin
      fail($sformatf("%s: EST_CYCLES %0d without an estimate", what, est_cycles));
    end
    if (at_end[CORE_BANKS] !== at_start[CORE_BANKS]) begin
      fail($sformatf("%s: CORE_BANKS went from %0d to %0d", what, at_start[CORE_BANKS],
                     at_end[CORE_BANKS]));
    end
    check_crossings(what);
  endtask

  task automatic run_capture_overflow();
    boot();
    run_setup(OVERFLOW_CASE);
    short_stop_dwell();
    long_stop_dwell(200, "long core stop before the capture");
    long_stop_dwell(300, "long core stop in the capture");
    long_stop_dwell(100, "long core stop in the search");
  endtask

  initial begin
    #1;
    if (test == "core_resets") begin
      run_core_resets();
      finished = 1'b1;
    end
  end

  initial begin
    #1;
    if (test == "smp_resets") begin
      run_smp_resets();
      finished = 1'b1;
    end
  end

  initial begin
    #1;
    if (test == "chip_reset_stopped") begin
      run_chip_reset_stopped();
      finished = 1'b1;
    end
  end

  initial begin
    #1;
    if (test == "entry_after_reset") begin
      run_entry_after_reset();
      finished = 1'b1;
    end
  end

  initial begin
    #1;
    if (test == "sync_code_reset") begin
      run_sync_code_reset();
      finished = 1'b1;
    end
  end

  initial begin
    #1;
    if (test == "capture_overflow") begin
      run_capture_overflow();
      finished = 1'b1;
    end
  end
