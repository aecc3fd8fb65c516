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
    checked_dwell("dwell after sample resets");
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
