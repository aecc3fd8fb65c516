// Self-checking top-level testbench of moers_dms
`timescale 1ns/1ps
module moers_dms_tb;
  import dms_tb_pkg::*;

  // Clocks
  localparam real SMP_PERIOD = 32.552;
  localparam real RING_PERIOD = 50.0;
  localparam real SAMPLE_NS = 390.625;

  real core_period = 8.333;
  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;

  // Ports
  logic        fe_valid;
  logic [11:0] fe_i;
  logic [11:0] fe_q;
  logic [7:0]  ctl_in_data;
  logic        ctl_in_frame;
  logic [7:0]  ctl_out_data;
  logic        ctl_out_frame;
  logic        dwell_start;
  logic        dwell_abort;
  logic        dwell_busy;
  logic        dwell_done;
  logic [3:0]  dwell_cells;
  logic        dwell_error;
  logic [9:0]  scan_out;

  // The chip clock source can hold core_clk low for a while
  bit core_clock_held = 1'b0;

  // Run control
  bit      starting_dwell = 1'b0;
  bit      dwell_samples_sent = 1'b0;
  realtime reset_fall = 0.0;
  realtime core_ctrl_change = 0.0;
  logic    core_quiet;
  bit      trace = 1'b0;
  string   test = "workload";
  int      seed = 1;
  bit      checking = 1'b0;
  realtime watchdog_ns = 3.0e6;
  longint  core_cycles = 0;

  moers_dms dut (
    .core_clk      (core_clk),
    .smp_clk       (smp_clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (10'b0),
    .scan_out      (scan_out),
    .fe_valid      (fe_valid),
    .fe_i          (fe_i),
    .fe_q          (fe_q),
    .ctl_in_data   (ctl_in_data),
    .ctl_in_frame  (ctl_in_frame),
    .ctl_out_data  (ctl_out_data),
    .ctl_out_frame (ctl_out_frame),
    .dwell_start   (dwell_start),
    .dwell_abort   (dwell_abort),
    .dwell_busy    (dwell_busy),
    .dwell_done    (dwell_done),
    .dwell_cells   (dwell_cells),
    .dwell_error   (dwell_error)
  );

  dms_tb_ring_host host (
    .ring_clk      (ring_clk),
    .checking      (checking),
    .ctl_in_data   (ctl_in_data),
    .ctl_in_frame  (ctl_in_frame),
    .ctl_out_data  (ctl_out_data),
    .ctl_out_frame (ctl_out_frame)
  );

  dms_tb_sample_source source (
    .smp_clk  (smp_clk),
    .fe_valid (fe_valid),
    .fe_i     (fe_i),
    .fe_q     (fe_q)
  );

  dms_tb_dwell_port port (
    .core_clk    (core_clk),
    .checking    (checking),
    .core_quiet  (core_quiet),
    .trace       (trace),
    .dwell_start (dwell_start),
    .dwell_abort (dwell_abort),
    .dwell_busy  (dwell_busy),
    .dwell_done  (dwell_done),
    .dwell_cells (dwell_cells),
    .dwell_error (dwell_error)
  );

  // Clock generation with random phases
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    #($urandom_range(0, 8000) * 0.001);
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
      if (!core_clk) begin
        wait (!core_clock_held);
      end
    end
  end

  // The front end can hold smp_clk low for a while
  bit smp_clock_held = 1'b0;

  initial begin
    #($urandom_range(0, 30000) * 0.001);
    forever begin
      #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
      if (!smp_clk) begin
        wait (!smp_clock_held);
      end
    end
  end

  initial begin
    #($urandom_range(0, 45000) * 0.001);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) begin
    core_cycles++;
  end

  // Watchdog
  initial begin
    #1;
    while ($realtime < watchdog_ns) begin
      #1000;
    end
    fail($sformatf("watchdog: %s still running at %0.0f ns", test, $realtime));
    $finish;
  end

  // Unknown outputs
  always @(posedge core_clk or posedge ring_clk or posedge smp_clk) begin
    if (checking && rst_n && $isunknown({ctl_out_data, ctl_out_frame, dwell_busy, dwell_done,
                                          dwell_cells, dwell_error, scan_out})) begin
      fail($sformatf("unknown output: ctl_out %h %b dwell %b %b %h %b scan %h", ctl_out_data,
                     ctl_out_frame, dwell_busy, dwell_done, dwell_cells, dwell_error, scan_out));
    end
  end

  always @(ctl_out_data or ctl_out_frame or dwell_busy or dwell_done or dwell_cells or
           dwell_error) begin
    if (checking && rst_n && $isunknown({ctl_out_data, ctl_out_frame, dwell_busy, dwell_done,
                                          dwell_cells, dwell_error})) begin
      fail("unknown output between clock edges");
    end
  end

  // Outputs while rst_n is low, once three ring cycles have passed, because with a random
  // start a flop may first take its reset at a clock edge
  always @(posedge core_clk or posedge ring_clk) begin
    if (!rst_n && ($realtime - reset_fall) > 3.0 * RING_PERIOD &&
        ({ctl_out_data, ctl_out_frame} !== 9'h0 || dwell_busy !== 1'b1 || dwell_done !== 1'b0 ||
         dwell_cells !== 4'h0 || dwell_error !== 1'b0)) begin
      fail($sformatf("outputs during the chip reset: ctl_out %h %b dwell %b %b %h %b", ctl_out_data,
                     ctl_out_frame, dwell_busy, dwell_done, dwell_cells, dwell_error));
    end
  end

  always @(negedge rst_n) begin
    reset_fall = $realtime;
  end

  // Edge times for the release counts

  realtime ring_edge_log[$];
  realtime smp_after_rise[$];
  realtime core_after_rise[$];
  realtime reset_rise = 0.0;
  longint  valid_at_rise = 0;
  bit      start_at_release = 1'b0;
  bit      release_report = 1'b0;

  // With release_samples, the source stops after smp_clk edge 30 after the rise
  localparam int RELEASE_SAMPLES = 30;
  bit release_samples = 1'b0;

  always @(posedge ring_clk) begin
    ring_edge_log.push_back($realtime);
    if (ring_edge_log.size() > 64) begin
      void'(ring_edge_log.pop_front());
    end
  end

  // Number of the edges of a log after one moment up to and including another
  function automatic int edges_between(input realtime log[$], input realtime after,
                                       input realtime last);
    int count;
    count = 0;
    foreach (log[index]) begin
      if (log[index] > after && log[index] <= last) begin
        count++;
      end
    end
    return count;
  endfunction

  // Time of the nth edge of a log after a moment, or -1 if the log does not reach it
  function automatic realtime edge_after(input realtime log[$], input realtime after,
                                         input int number);
    int count;
    count = 0;
    foreach (log[index]) begin
      if (log[index] > after) begin
        count++;
        if (count == number) begin
          return log[index];
        end
      end
    end
    return -1.0;
  endfunction

  // An edge at the very moment of a release may fall on either side of it
  function automatic bit edge_at(input realtime log[$], input realtime moment);
    foreach (log[index]) begin
      if (log[index] == moment) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Release of rst_n at the ring port. The bytes sampled at ring edges 1 and 2 after the rise
  // are lost and ctl_out stays 0, and the byte of edge 3 is the first to be forwarded.
  task automatic check_ring_release(input realtime rise);
    logic [7:0] sampled[1:5];
    for (int number = 1; number <= 5; number++) begin
      @(posedge ring_clk);
      if (number == 1 && $realtime == rise) begin
        $display("%0t rst_n rose at a ring edge, ring release not counted", $time);
        host.mark_idle = 1'b0;
        return;
      end
      sampled[number] = ctl_in_data;
      @(negedge ring_clk);
      if (number < 5 && {ctl_out_data, ctl_out_frame} !== 9'h0) begin
        fail($sformatf("rst_n release: ctl_out %h %b after ring edge %0d, where 0 was due",
                       ctl_out_data, ctl_out_frame, number));
      end
      if (number == 5 && {ctl_out_data, ctl_out_frame} !== {sampled[3], 1'b0}) begin
        fail($sformatf("rst_n release: ctl_out %h %b after ring edge 5, where %h, the byte of edge 3, was due",
                       ctl_out_data, ctl_out_frame, sampled[3]));
      end
    end
    host.mark_idle = 1'b0;
    if (release_report) begin
      $display("%0t rst_n release: ring bytes of edges 1 and 2 dropped, byte %h of edge 3 forwarded after edge 5",
               $time, sampled[3]);
    end
  endtask

  // Release of rst_n at the dwell port. dwell_busy falls at core_clk edge 4 after the rise. With
  // start_at_release, dwell_start is high for edges 4 and 5, so the start of edge 4 is ignored,
  // that of edge 5 is accepted and dwell_busy rises at edge 6.
  task automatic check_core_release(input realtime rise, input bit start);
    logic expected;
    for (int number = 1; number <= (start ? 6 : 4); number++) begin
      @(posedge core_clk);
      if (number == 1 && $realtime == rise) begin
        $display("%0t rst_n rose at a core_clk edge, dwell port release not counted", $time);
        return;
      end
      @(negedge core_clk);
      expected = number < 4 || number == 6;
      if (dwell_busy !== expected) begin
        fail($sformatf("rst_n release: dwell_busy %b after core_clk edge %0d, where %b was due", dwell_busy,
                       number, expected));
      end
      if (start && number == 3) begin
        port.set_start(1'b1);
      end
      if (start && number == 5) begin
        port.set_start(1'b0);
      end
    end

    // the port monitor is not yet checking, so the bench counts the start itself
    if (start && !checking) begin
      port.starts_accepted++;
    end
    if (release_report && start) begin
      $display("%0t rst_n release: dwell_busy low at core_clk edge 4, dwell_start ignored at edge 4 and taken at edge 5",
               $time);
    end else if (release_report) begin
      $display("%0t rst_n release: dwell_busy low at core_clk edge 4", $time);
    end
  endtask

  task automatic record_edges_after_rise();
    smp_after_rise.delete();
    core_after_rise.delete();
    fork
      repeat (48) begin
        @(posedge smp_clk);
        smp_after_rise.push_back($realtime);
        if (release_samples && smp_after_rise.size() == RELEASE_SAMPLES) begin
          source.running = 1'b0;
          source.interval = 12;
          release_samples = 1'b0;
        end
      end
      repeat (8) begin
        @(posedge core_clk);
        core_after_rise.push_back($realtime);
      end
    join_none
  endtask

  // Sample tally

  // Samples are counted as surely taken only while the sample domain surely runs. Around a
  // stop, a restart or a soft reset the bench cannot tell from the ports, so those samples
  // only widen the range that the counters must fall into.
  typedef enum int {SMP_RUNNING, SMP_UNSURE, SMP_HALTED} smp_window_t;
  smp_window_t smp_window = SMP_RUNNING;
  longint taken_sure = 0;
  longint taken_unsure = 0;
  longint taken_never = 0;
  longint valid_edges = 0;
  longint smp_edges = 0;

  // valid edges up to a recent time, for the stop figures
  longint edge_log[$];
  realtime edge_time_log[$];

  always @(posedge smp_clk) begin
    smp_edges++;
    if (fe_valid === 1'b1) begin
      valid_edges++;
      case (smp_window)
        SMP_RUNNING: taken_sure++;
        SMP_UNSURE:  taken_unsure++;
        default:     taken_never++;
      endcase
    end
    edge_log.push_back(valid_edges);
    edge_time_log.push_back($realtime);
    if (edge_log.size() > 64) begin
      void'(edge_log.pop_front());
      void'(edge_time_log.pop_front());
    end
  end

  // Ring access

  task automatic write(input logic [13:0] address, input logic [31:0] data);
    host.write(address, data);
  endtask

  task automatic read(input logic [13:0] address, output logic [31:0] data);
    host.read(address, data);
  endtask

  task automatic write_status(input logic [13:0] address, input logic [31:0] data,
                              output logic [7:0] status);
    host.write_once(address, data, status);
  endtask

  task automatic read_status(input logic [13:0] address, output logic [31:0] data,
                             output logic [7:0] status);
    host.read_once(address, data, status);
  endtask

  task automatic expect_read(input logic [13:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    host.expect_read(address, expected, mask, what);
  endtask

  task automatic set_ctrl(input int index, input bit value);
    if (index == CTRL_CORE_STOP || index == CTRL_CORE_RESET) begin
      core_ctrl_change = $realtime;
    end
    host.write_ctrl(index, value);
    if (index == CTRL_CORE_STOP || index == CTRL_CORE_RESET) begin
      core_ctrl_change = $realtime;
    end
    if (trace) begin
      $display("%0t CTRL %h", $time, host.ctrl_shadow);
    end
  endtask

  // No core stop or reset requested, and none released within the last microsecond, so
  // dwell_busy follows the dwell alone

  always @(negedge core_clk) begin
    core_quiet <= host.ctrl_shadow[CTRL_CORE_STOP] == 1'b0 && host.ctrl_shadow[CTRL_CORE_RESET] == 1'b0 &&
                  $realtime - core_ctrl_change > 1000.0;
  end

  task automatic read_state(output logic [31:0] state);
    read(REG_STATE, state);
  endtask

  // Poll STATE until one bit has a value
  task automatic wait_state(input int index, input bit value, input int tries, input string what);
    logic [31:0] state;
    for (int attempt = 0; attempt < tries; attempt++) begin
      read_state(state);
      if (state[index] == value) begin
        return;
      end
    end
    fail($sformatf("STATE bit %0d not %b after %0d reads (%s), STATE %h",
                   index, value, tries, what, state));
  endtask

  // Stop and restart
  task automatic stop_smp(input bit wait_until_stopped);
    smp_window = SMP_UNSURE;
    set_ctrl(CTRL_SMP_STOP, 1'b1);
    if (wait_until_stopped) begin
      wait_state(STATE_SMP_STOPPED, 1'b1, 20, "sample stop");
      smp_window = SMP_HALTED;
    end
  endtask

  task automatic restart_smp(input bit wait_until_running);
    smp_window = SMP_UNSURE;
    set_ctrl(CTRL_SMP_STOP, 1'b0);
    if (wait_until_running) begin
      settle_smp();
    end
  endtask

  // The sample domain surely runs once STATE says so and eight of its cycles have passed
  task automatic settle_smp();
    wait_state(STATE_SMP_STOPPED, 1'b0, 20, "sample restart");
    wait_state(STATE_SMP_IN_RESET, 1'b0, 20, "sample reset release");
    repeat (8) @(posedge smp_clk);
    smp_window = SMP_RUNNING;
  endtask

  task automatic stop_core(input bit wait_until_stopped);
    set_ctrl(CTRL_CORE_STOP, 1'b1);
    if (wait_until_stopped) begin
      wait_state(STATE_CORE_STOPPED, 1'b1, 20, "core stop");
    end
  endtask

  task automatic restart_core(input bit wait_until_running);
    set_ctrl(CTRL_CORE_STOP, 1'b0);
    if (wait_until_running) begin
      wait_state(STATE_CORE_STOPPED, 1'b0, 20, "core restart");
      wait_state(STATE_CORE_IN_RESET, 1'b0, 20, "core reset release");
    end
  endtask

  // Snapshots and crossing checks

  logic [31:0] counters[COUNTERS];
  logic [31:0] baseline[COUNTERS];
  longint base_sure = 0;
  longint base_unsure = 0;
  int base_core_writes = 0;
  int base_smp_writes = 0;
  int base_banks = 0;
  int snapshots = 0;

  // bench counts at the last chip reset, for the counters' absolute values
  longint zero_sure = 0;
  longint zero_unsure = 0;
  int zero_banks = 0;

  // snapshots accepted since each domain's side of the crossing was last cleared
  int core_snaps = 0;
  int smp_snaps = 0;

  task automatic snapshot(output logic [31:0] values[COUNTERS], input int count = COUNTERS);
    logic [7:0] status;
    logic [31:0] state;
    int attempt;
    attempt = 0;
    do begin
      write_status(REG_SNAP, 32'h0, status);
      attempt++;
    end while (!status[STATUS_DONE] && attempt < 100);
    if (!status[STATUS_DONE] || status[STATUS_BAD]) begin
      fail($sformatf("SNAP came back with status %h", status));
    end
    core_snaps++;
    smp_snaps++;
    wait_state(STATE_SNAP_PENDING, 1'b0, 20, "snapshot");
    for (int index = 0; index < count; index++) begin
      read(REG_COUNTERS + 14'(index), values[index]);
    end
    snapshots++;
  endtask

  // Take the counters as they are now as the start of the next window
  task automatic rebase();
    bit was_running;
    was_running = source.running;
    source.running = 1'b0;
    repeat (4) @(posedge smp_clk);
    snapshot(baseline);
    base_sure = taken_sure;
    base_unsure = taken_unsure;
    base_core_writes = host.accepted_core;
    base_smp_writes = host.accepted_smp;
    base_banks = port.banks;
    source.running = was_running;
  endtask

  // With the source quiet and the core running, every accepted word must reach the read
  // side exactly once, and the counters must agree with what the bench drove and wrote.
  task automatic check_crossings(input string where);
    logic [31:0] ring_count;
    logic [31:0] accepted;
    logic [31:0] refused;
    logic [31:0] gone;
    longint sure;
    longint unsure;
    int attempt;
    bit was_running;

    was_running = source.running;
    source.running = 1'b0;
    repeat (4) @(posedge smp_clk);
    attempt = 0;
    do begin
      repeat (200) @(posedge core_clk);
      snapshot(counters);
      accepted = counters[SMP_ACCEPTED] - baseline[SMP_ACCEPTED];
      gone = (counters[CORE_DELIVERED] - baseline[CORE_DELIVERED])
           + (counters[CORE_FLUSHED] - baseline[CORE_FLUSHED]);
      attempt++;
    end while (accepted != gone && attempt < 8);

    refused = counters[SMP_REFUSED] - baseline[SMP_REFUSED];
    sure = taken_sure - base_sure;
    unsure = taken_unsure - base_unsure;
    $display("%0t crossings %s: accepted %0d refused %0d delivered+flushed %0d, driven %0d (+%0d unsure)",
             $time, where, accepted, refused, gone, sure, unsure);
    if (accepted != gone) begin
      fail($sformatf("%s: %0d words accepted but %0d delivered or flushed", where, accepted, gone));
    end
    if (longint'(accepted) + longint'(refused) < sure ||
        longint'(accepted) + longint'(refused) > sure + unsure) begin
      fail($sformatf("%s: %0d accepted and %0d refused against %0d to %0d samples driven",
                     where, accepted, refused, sure, sure + unsure));
    end
    if (counters[CORE_HIGH_WATER] > 256) begin
      fail($sformatf("%s: high water %0d", where, counters[CORE_HIGH_WATER]));
    end
    if (counters[CORE_WRITES] - baseline[CORE_WRITES] != 32'(host.accepted_core - base_core_writes)) begin
      fail($sformatf("%s: %0d core writes performed, %0d accepted", where,
                     counters[CORE_WRITES] - baseline[CORE_WRITES], host.accepted_core - base_core_writes));
    end
    if (counters[SMP_WRITES] - baseline[SMP_WRITES] != 32'(host.accepted_smp - base_smp_writes)) begin
      fail($sformatf("%s: %0d sample writes performed, %0d accepted", where,
                     counters[SMP_WRITES] - baseline[SMP_WRITES], host.accepted_smp - base_smp_writes));
    end
    if (counters[CORE_BANKS] - baseline[CORE_BANKS] != 32'(port.banks - base_banks)) begin
      fail($sformatf("%s: %0d response banks handed over, %0d dwells ended with cells", where,
                     counters[CORE_BANKS] - baseline[CORE_BANKS], port.banks - base_banks));
    end
    read(REG_RING_COUNT, ring_count);
    if (ring_count != {16'(host.accepted_smp), 16'(host.accepted_core)}) begin
      fail($sformatf("%s: RING_COUNT %h, the bench counted %0d core and %0d sample writes",
                     where, ring_count, host.accepted_core, host.accepted_smp));
    end

    // absolute values, counted from the chip reset
    sure = taken_sure - zero_sure;
    unsure = taken_unsure - zero_unsure;
    if (counters[SMP_ACCEPTED] != counters[CORE_DELIVERED] + counters[CORE_FLUSHED]) begin
      fail($sformatf("%s: SMP_ACCEPTED %0d, CORE_DELIVERED %0d and CORE_FLUSHED %0d", where,
                     counters[SMP_ACCEPTED], counters[CORE_DELIVERED], counters[CORE_FLUSHED]));
    end
    if (longint'(counters[SMP_ACCEPTED]) + longint'(counters[SMP_REFUSED]) < sure ||
        longint'(counters[SMP_ACCEPTED]) + longint'(counters[SMP_REFUSED]) > sure + unsure) begin
      fail($sformatf("%s: SMP_ACCEPTED %0d and SMP_REFUSED %0d against %0d to %0d samples since the chip reset",
                     where, counters[SMP_ACCEPTED], counters[SMP_REFUSED], sure, sure + unsure));
    end
    if (counters[SMP_WRITES] != 32'(host.accepted_smp) ||
        counters[CORE_WRITES] != 32'(host.accepted_core)) begin
      fail($sformatf("%s: SMP_WRITES %0d and CORE_WRITES %0d, the bench made %0d and %0d since the chip reset",
                     where, counters[SMP_WRITES], counters[CORE_WRITES], host.accepted_smp,
                     host.accepted_core));
    end
    if (counters[CORE_BANKS] != 32'(port.banks - zero_banks)) begin
      fail($sformatf("%s: CORE_BANKS %0d, %0d dwells with cells since the chip reset", where,
                     counters[CORE_BANKS], port.banks - zero_banks));
    end
    for (int index = 0; index < COUNTERS; index++) begin
      baseline[index] = counters[index];
    end
    base_sure = taken_sure;
    base_unsure = taken_unsure;
    base_core_writes = host.accepted_core;
    base_smp_writes = host.accepted_smp;
    base_banks = port.banks;
    source.running = was_running;
  endtask

  // Power-on

  // rst_n starts high for a moment, so the asynchronous resets see a falling edge. The task
  // returns four ring cycles after rst_n rises, when the host may start its first frame, and
  // the ring's bytes are checked from that frame on.
  task automatic chip_reset(input realtime length);
    checking = 1'b0;
    if ($realtime < 1.0) begin
      rst_n = 1'b1;
      #1;
    end
    smp_window = SMP_UNSURE;
    rst_n = 1'b0;
    zero_sure = taken_sure;
    zero_unsure = taken_unsure;
    zero_banks = port.banks;
    core_snaps = 0;
    smp_snaps = 0;
    host.mark_idle = 1'b1;
    #(length);
    rst_n = 1'b1;
    reset_rise = $realtime;
    valid_at_rise = valid_edges;
    record_edges_after_rise();
    fork
      check_ring_release(reset_rise);
      check_core_release(reset_rise, start_at_release);
    join_none
    host.accepted_core = 0;
    host.accepted_smp = 0;
    host.ctrl_shadow = 4'h0;
    repeat (4) @(negedge ring_clk);
    fork
      begin
        repeat (4) @(negedge ring_clk);
        checking = 1'b1;
      end
    join_none
  endtask

  task automatic boot();
    source.running = 1'b0;
    chip_reset(300.0);
    expect_read(REG_ID, ID_VALUE, '1, "ID");
    wait_state(STATE_SMP_IN_RESET, 1'b0, 20, "sample reset after power-on");
    wait_state(STATE_CORE_IN_RESET, 1'b0, 20, "core reset after power-on");
    settle_smp();
    rebase();

    // nothing has been sampled or written yet
    for (int index = 0; index < COUNTERS; index++) begin
      if (baseline[index] !== 32'h0) begin
        fail($sformatf("counter %h reads %h after power-on", REG_COUNTERS + 14'(index),
                       baseline[index]));
      end
    end
  endtask

  // Short windows for the control runs, with a fixed gain
  task automatic configure_short();
    write(REG_SEARCH_LEN, 32'd256);
    write(REG_SUBFRAME_LEN, 32'd512);
    write(REG_CAP_OFFSET, 32'd100);
    write(REG_AGC_BLOCK, 32'd256);
    write(REG_AGC_FIXED, {26'h0, 5'd8, 1'b1});
  endtask

  // Dwells from the model's vectors

  logic [31:0] script[1 + 3 * 4096];

  // Ring writes of a case, a count and then address and data pairs
  task automatic run_writes(input string file);
    int count;
    script[0] = '0;
    $readmemh(file, script);
    count = int'(script[0]);
    if (count == 0) begin
      fail($sformatf("%s holds no writes", file));
    end
    for (int index = 0; index < count; index++) begin
      write(script[1 + 2 * index][13:0], script[2 + 2 * index]);
    end
  endtask

  task automatic run_setup(input string name);
    run_writes($sformatf("tests/cases/%s/setup.hex", name));
  endtask

  // One dwell on a vector file. The samples that go ahead of the dwell are sent first, and
  // the source then stays quiet until the flush is over, so the search starts exactly at the
  // first sample after them. A prompt dwell starts in the first cycle that allows it.
  task automatic run_dwell(input string name, input int dwell, input bit prompt = 1'b0,
                           input bit configure = 1'b1);
    longint limit;
    int dones;
    if (configure) begin
      run_writes($sformatf("tests/cases/%s/config%0d.hex", name, dwell));
    end
    source.running = 1'b0;
    source.from_vectors = 1'b1;
    source.jitter = 1'b0;
    source.load($sformatf("tests/cases/%s/dwell%0d.hex", name, dwell));
    source.interval = source.file_interval;
    if (source.pre_count > 0) begin
      source.limit = source.pre_count;
      source.running = 1'b1;
      while (source.next_vector < source.pre_count) begin
        @(posedge smp_clk);
      end
      repeat (source.interval + 4) @(posedge smp_clk);
      source.running = 1'b0;
    end
    dones = port.dones;
    dwell_samples_sent = 1'b0;

    // no stop may delay the flush beyond the point where the dwell's samples begin
    starting_dwell = 1'b1;
    if (prompt) begin
      port.start_when_idle(100000, "prompt dwell");
    end else begin
      repeat (400) @(posedge core_clk);
      port.wait_idle(100000, "before a dwell");
      port.start();
    end
    fork
      begin
        repeat (300) @(posedge core_clk);
        source.limit = source.vector_count;
        source.running = 1'b1;
        repeat (64) @(posedge smp_clk);
        starting_dwell = 1'b0;
        while (source.next_vector < source.vector_count) begin
          @(posedge smp_clk);
        end
        dwell_samples_sent = 1'b1;
      end
      dwell_event(name, dwell);
    join
    limit = longint'(source.vector_count) * 4 * longint'(source.interval) + 120000;
    port.wait_done(limit, $sformatf("%s dwell %0d", name, dwell), dones);
    source.running = 1'b0;
    source.interval = 12;
  endtask

  // Event modes of a vector file: abort in the hold and flush (1), after a number of dwell
  // samples (2) or a number of microseconds after the last sample (3), and the ring writes
  // of duringk.hex a number of microseconds after the last sample (4).
  task automatic dwell_event(input string name, input int dwell);
    case (source.abort_mode)
      1: begin
        repeat (2) @(negedge core_clk);
        port.abort();
      end
      2: begin
        while (source.next_vector < source.pre_count + source.abort_value) begin
          @(posedge smp_clk);
        end
        port.abort();
      end
      3: begin
        repeat (300) @(posedge core_clk);
        while (source.next_vector < source.vector_count) begin
          @(posedge smp_clk);
        end
        #(source.abort_value * 1000.0);
        port.abort();
      end
      4: begin
        repeat (300) @(posedge core_clk);
        while (source.next_vector < source.vector_count) begin
          @(posedge smp_clk);
        end
        #(source.abort_value * 1000.0);
        run_writes($sformatf("tests/cases/%s/during%0d.hex", name, dwell));
      end
      default: ;
    endcase
  endtask

  // Ring reads after a dwell, a count and then address, data and mask triples, read after a
  // snapshot so that the counters are current. Address bit 12 marks a response read whose
  // bank is the one that RESULT names.
  task automatic check_dwell(input string name, input int dwell, input bit fresh = 1'b1);
    int count;
    logic [31:0] result;
    logic [13:0] address;
    if (fresh) begin
      snapshot(counters);
    end
    script[0] = '0;
    $readmemh($sformatf("tests/cases/%s/expect%0d.hex", name, dwell), script);
    count = int'(script[0]);
    if (count == 0) begin
      fail($sformatf("tests/cases/%s/expect%0d.hex holds no reads", name, dwell));
    end
    read(REG_RESULT, result);
    for (int index = 0; index < count; index++) begin
      address = script[1 + 3 * index][13:0];
      if (address[12]) begin
        address[12] = 1'b0;
        address[7] = result[20];
      end
      expect_read(address, script[2 + 3 * index], script[3 + 3 * index],
                  $sformatf("%s dwell %0d", name, dwell));
    end
  endtask

  task automatic print_estimate_cycles();
    logic [31:0] cycles;
    read(REG_EST_CYCLES, cycles);
    $display("FIGURE estimate_cycles %0d", cycles);
  endtask

  task automatic release_bank();
    write(REG_RELEASE, 32'h0);
  endtask

  // Runs

  // Stop and restart figures, in cycles of the stopped domain
  localparam int STOP_LIMIT = 6;
  localparam int RESTART_LIMIT = 8;
  int stop_cycles_worst = 0;
  int restart_cycles_worst = 0;

  // Stop figure: samples are driven every cycle across a stop, and those that the counters
  // show as taken after the edge at which the ring accepted the CTRL write are the cycles that
  // the domain still ran.
  task automatic measure_smp_stop();
    logic [31:0] earlier[COUNTERS];
    logic [31:0] later[COUNTERS];
    longint edges_before;
    longint edges_at_accept;
    longint unsure_before;
    longint taken;
    int cycles;
    source.running = 1'b0;
    source.from_vectors = 1'b0;
    source.jitter = 1'b0;
    repeat (4) @(posedge smp_clk);
    snapshot(earlier, 2);
    edges_before = valid_edges;
    unsure_before = taken_unsure;
    smp_window = SMP_UNSURE;
    source.every_cycle();
    repeat (4) @(posedge smp_clk);
    set_ctrl(CTRL_SMP_STOP, 1'b1);
    edges_at_accept = count_edges_before(host.accept_time);
    wait_state(STATE_SMP_STOPPED, 1'b1, 20, "measured sample stop");
    source.running = 1'b0;
    smp_window = SMP_HALTED;
    set_ctrl(CTRL_SMP_STOP, 1'b0);
    settle_smp();
    snapshot(later, 2);
    taken = longint'((later[SMP_ACCEPTED] - earlier[SMP_ACCEPTED]) + (later[SMP_REFUSED] - earlier[SMP_REFUSED]));
    cycles = int'(taken - (edges_at_accept - edges_before));
    $display("%0t sample stop after %0d cycles (%0d taken, %0d driven before the CTRL edge at %0t)",
             $time, cycles, taken, edges_at_accept - edges_before, host.accept_time);
    if (cycles < 0) begin
      fail($sformatf("sample stop: %0d taken but %0d driven before the stop", taken,
                     edges_at_accept - edges_before));
    end
    if (cycles > STOP_LIMIT) begin
      fail($sformatf("sample stop after %0d cycles", cycles));
    end
    if (cycles > stop_cycles_worst) begin
      stop_cycles_worst = cycles;
    end

    // the counters have told the fate of every sample of the window
    taken_sure += taken;
    taken_unsure = unsure_before;
    source.interval = 12;
  endtask

  // Restart figure: the caller takes the first snapshot while both domains run, and every
  // sample driven from then to the stop is taken. Samples are then driven every cycle from
  // before the restart, and those after the accepting edge that were not taken are the cycles
  // before the domain ran again. The core must be running again before the second snapshot.
  localparam int RESTART_WINDOW = 24;

  logic [31:0] restart_base[COUNTERS];
  longint restart_base_edges;

  task automatic restart_measure_begin();
    source.running = 1'b0;
    repeat (4) @(posedge smp_clk);
    snapshot(restart_base, 2);
    restart_base_edges = valid_edges;
  endtask

  task automatic measure_smp_restart(input bit core_stopped = 1'b0);
    logic [31:0] later[COUNTERS];
    longint taken_before;
    longint restart_edges;
    longint unsure_before;
    longint taken;
    int missed;
    source.running = 1'b0;
    repeat (4) @(posedge smp_clk);
    taken_before = valid_edges - restart_base_edges;
    stop_smp(1'b1);
    unsure_before = taken_unsure;
    source.every_cycle();
    smp_window = SMP_UNSURE;
    set_ctrl(CTRL_SMP_STOP, 1'b0);
    restart_edges = count_edges_before(host.accept_time);
    while (valid_edges - restart_edges < RESTART_WINDOW) begin
      @(posedge smp_clk);
    end
    source.running = 1'b0;
    source.interval = 12;
    settle_smp();
    if (core_stopped) begin
      restart_core(1'b1);
    end
    snapshot(later, 2);
    taken = longint'((later[SMP_ACCEPTED] - restart_base[SMP_ACCEPTED])
                   + (later[SMP_REFUSED] - restart_base[SMP_REFUSED])) - taken_before;
    missed = int'((valid_edges - restart_edges) - taken) + 1;
    $display("%0t sample restart at edge %0d", $time, missed);
    if (missed < 1) begin
      fail($sformatf("sample restart: %0d taken but %0d driven after the restart", taken,
                     valid_edges - restart_edges));
    end
    if (missed > RESTART_LIMIT) begin
      fail($sformatf("sample restart at edge %0d", missed));
    end
    if (missed > restart_cycles_worst) begin
      restart_cycles_worst = missed;
    end
    taken_sure += taken;
    taken_unsure = unsure_before;
  endtask

  // Core stop figure: core_clk edges after the CTRL change up to the one at which dwell_busy
  // rises. That edge is counted, because dwell_busy rises at the last edge that reaches the
  // core logic. A running dwell holds dwell_busy high, so only a stop of an idle core can be
  // measured.
  realtime core_edge_log[$];
  realtime last_core_edge = 0.0;
  realtime busy_rise_edge = 0.0;
  realtime busy_fall_edge = 0.0;
  logic    busy_seen = 1'b1;
  int      core_stops_measured = 0;
  int      core_stops_hidden = 0;

  always @(posedge core_clk) begin
    core_edge_log.push_back($realtime);
    last_core_edge = $realtime;
    if (core_edge_log.size() > 256) begin
      void'(core_edge_log.pop_front());
    end
  end

  always @(negedge core_clk) begin
    if (dwell_busy === 1'b1 && busy_seen === 1'b0) begin
      busy_rise_edge = last_core_edge;
    end
    if (dwell_busy === 1'b0 && busy_seen === 1'b1) begin
      busy_fall_edge = last_core_edge;
    end
    busy_seen = dwell_busy;
  end

  task automatic measure_core_stop(input int number, input realtime accepted_at, input bit was_idle);
    int cycles;
    int waited;
    if (!was_idle) begin
      core_stops_hidden++;
      $display("%0t core stop %0d in a dwell, not measured", $time, number);
      return;
    end
    waited = 0;
    while (busy_rise_edge <= accepted_at && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    if (busy_rise_edge <= accepted_at) begin
      fail($sformatf("dwell_busy did not rise after core stop %0d", number));
      return;
    end
    cycles = 0;
    foreach (core_edge_log[index]) begin
      if (core_edge_log[index] > accepted_at && core_edge_log[index] <= busy_rise_edge) begin
        cycles++;
      end
    end
    core_stops_measured++;
    $display("%0t core stop %0d after %0d cycles", $time, number, cycles);
    if (cycles > STOP_LIMIT) begin
      fail($sformatf("core stop %0d after %0d cycles", number, cycles));
    end
    if (cycles > stop_cycles_worst) begin
      stop_cycles_worst = cycles;
    end
  endtask

  // Valid edges up to a time in the recent past
  function automatic longint count_edges_before(input realtime moment);
    longint count;
    count = 0;
    foreach (edge_time_log[index]) begin
      if (edge_time_log[index] <= moment) begin
        count = edge_log[index];
      end
    end
    return count;
  endfunction

  // Number of the last smp_clk edge at or before a time in the recent past
  function automatic longint edge_number_at(input realtime moment);
    longint number;
    number = smp_edges;
    for (int index = edge_time_log.size() - 1; index >= 0; index--) begin
      if (edge_time_log[index] <= moment) begin
        return number;
      end
      number--;
    end
    return -1;
  endfunction

  // Wait for an edge of smp_clk after a CTRL change, so that the source changes fe_valid from
  // the edge after it on. The reply to the CTRL write comes back only just ahead of the sixth
  // edge, so the caller checks with probe_landed that the change landed where it was due.
  task automatic wait_edge(input realtime changed_at, input int edges, input string what,
                           output longint due);
    longint start;
    start = edge_number_at(changed_at);
    due = start + edges + 1;
    if (start < 0 || smp_edges >= due) begin
      fail($sformatf("%s: edge %0d after the CTRL change passed before the bench could act",
                     what, edges + 1));
    end
    wait (smp_edges >= due - 1);
  endtask

  task automatic probe_landed(input longint due, input string what);
    wait (smp_edges >= due);
    if (smp_edges != due || fe_valid !== 1'b1) begin
      fail($sformatf("%s: no probe at edge %0d after the CTRL change", what, due));
    end
  endtask

  // Random stops and restarts of both domains

  // One sample stop and restart, checked against both limits. Nothing is driven from the
  // CTRL write to the limit. From the edge after the stop limit to the restart write a probe
  // goes in at every edge, and none may be taken. The sample at the restart limit and all
  // that follow must be. The counters show a miss only as a total at the next crossing check.
  int smp_probed = 0;

  task automatic sample_event(input int number);
    longint never_before;
    longint probes;
    longint due;
    if (source.from_vectors && source.next_vector < source.vector_count) begin
      fail("a sample stop while the dwell's samples are still sent");
    end
    #($urandom_range(30, 250) * 1.0);

    source.paused = 1'b1;
    @(negedge smp_clk);
    smp_window = SMP_UNSURE;
    set_ctrl(CTRL_SMP_STOP, 1'b1);
    wait_edge(host.accept_time, STOP_LIMIT, $sformatf("sample stop %0d", number), due);
    smp_window = SMP_HALTED;
    never_before = taken_never;
    source.probe = 1'b1;
    probe_landed(due, $sformatf("sample stop %0d", number));
    #($urandom_range(30, 250) * 1.0);

    // the last probe lands at the next edge, still ahead of the restart
    source.probe = 1'b0;
    @(negedge smp_clk);
    probes = taken_never - never_before;
    smp_window = SMP_UNSURE;
    $display("%0t sample stop %0d probed from edge %0d with %0d samples", $time, number,
             STOP_LIMIT + 1, probes);
    if (probes < 1) begin
      fail($sformatf("sample stop %0d got no probe", number));
    end
    set_ctrl(CTRL_SMP_STOP, 1'b0);
    wait_edge(host.accept_time, RESTART_LIMIT - 1, $sformatf("sample restart %0d", number), due);
    smp_window = SMP_RUNNING;
    source.forced = 1'b1;
    source.paused = 1'b0;
    probe_landed(due, $sformatf("sample restart %0d", number));
    $display("%0t sample restart %0d probed at edge %0d", $time, number, RESTART_LIMIT);
    smp_probed++;
  endtask

  // One core stop and restart, measured if the core is idle. Every fifth one also writes into
  // the stopping core, which must refuse.
  task automatic core_event(input int number, input bit idle_only);
    bit idle;
    logic [7:0] status;
    #($urandom_range(30, 250) * 1.0);
    idle = (dwell_busy === 1'b0);
    if (idle_only && !idle) begin
      fail($sformatf("core stop %0d finds dwell_busy high", number));
    end
    stop_core(1'b0);
    measure_core_stop(number, host.accept_time, idle);
    #($urandom_range(30, 250) * 1.0);
    if (number % 5 == 0) begin
      write_status(REG_DETECT, 32'h0, status);
      if (status != 8'h02) fail($sformatf("write into a stopping core: status %h", status));
    end
    restart_core(1'b0);
  endtask

  // With no sample of unknown fate, the counters must match the tally exactly, so every probe
  // after a stop was refused by the gate and every sample due after a restart was taken. A
  // probe taken and a sample missed in the same half would cancel, which needs a late stop and
  // a late restart at once.
  task automatic check_probes(input string where);
    longint due;
    longint taken;
    logic [31:0] taken_base;
    int errors_before;
    int probed;
    if (taken_unsure != base_unsure) begin
      fail($sformatf("%s: %0d samples of unknown fate", where, taken_unsure - base_unsure));
    end
    due = taken_sure - base_sure;
    taken_base = baseline[SMP_ACCEPTED] + baseline[SMP_REFUSED];
    errors_before = errors;
    check_crossings(where);
    taken = longint'(counters[SMP_ACCEPTED] + counters[SMP_REFUSED] - taken_base);
    if (taken > due) begin
      fail($sformatf("%s: %0d samples taken where %0d were due, so a stop let a probe through",
                     where, taken, due));
    end else if (taken < due) begin
      fail($sformatf("%s: %0d samples taken where %0d were due, so a restart missed its sample",
                     where, taken, due));
    end
    probed = smp_probed;
    smp_probed = 0;
    if (errors == errors_before) begin
      $display("%0t probes %s: %0d sample stops and restarts, %0d samples taken as due", $time,
               where, probed, taken);
    end
  endtask

  // Stops of both domains at random points, with waits short enough to keep the run under
  // 50,000 core cycles. The core is stopped 25 times while the dwell runs, where dwell_busy
  // hides the stop, and 100 times while it is idle. The sample domain is stopped 100 times
  // once the dwell's last sample is out, and the source sends noise after the dwell. No stop
  // comes between dwell_start and the end of the flush, which would delay the flush past the
  // first samples of the dwell where the bench cannot see it from the ports.
  bit dwell_finished = 1'b0;

  task automatic noise_traffic();
    source.from_vectors = 1'b0;
    source.jitter = 1'b1;
    source.interval = 12;
    source.running = 1'b1;
  endtask

  task automatic run_stop_restart();
    int smp_events;
    int core_events;
    int starts;
    int dones;
    boot();
    run_setup("stop_restart");
    source.running = 1'b1;
    source.jitter = 1'b1;
    smp_events = 0;
    core_events = 0;
    starts = port.starts_accepted;
    dones = port.dones;
    fork
      begin
        run_dwell("stop_restart", 0, 1'b1);
        dwell_finished = 1'b1;
        check_dwell("stop_restart", 0, 1'b0);
        release_bank();
      end
      begin
        wait (dwell_samples_sent);
        while (!dwell_finished && smp_events < 50) begin
          sample_event(smp_events);
          smp_events++;
        end
        wait (dwell_finished);
        measure_smp_stop();
        restart_measure_begin();
        measure_smp_restart();
        noise_traffic();
        while (smp_events < 50) begin
          sample_event(smp_events);
          smp_events++;
        end
      end
      begin
        while (port.starts_accepted == starts || starting_dwell) begin
          @(negedge core_clk);
        end
        for (int index = 0; index < 25; index++) begin
          core_event(core_events, 1'b0);
          core_events++;
        end
        while (port.dones == dones || dwell_busy !== 1'b0) begin
          @(negedge core_clk);
        end
        for (int index = 0; index < 50; index++) begin
          core_event(core_events, 1'b1);
          core_events++;
        end
      end
    join
    settle_smp();
    restart_core(1'b1);
    check_probes("stop_restart, first half");

    fork
      begin
        while (smp_events < 100) begin
          sample_event(smp_events);
          smp_events++;
        end
      end
      begin
        for (int index = 0; index < 50; index++) begin
          core_event(core_events, 1'b1);
          core_events++;
        end
      end
    join
    settle_smp();
    restart_core(1'b1);
    check_probes("stop_restart, second half");
    $display("%0d sample and %0d core stops in %0d core cycles", smp_events, core_events,
             core_cycles);
    if (core_cycles > 50000) begin
      fail($sformatf("stop_restart took %0d core cycles", core_cycles));
    end
    if (smp_events != 100 || core_events != 125) begin
      fail("stop_restart did not make its stops");
    end
    if (core_stops_measured < 100 || core_stops_measured + core_stops_hidden != core_events) begin
      fail($sformatf("%0d of %0d core stops measured", core_stops_measured, core_events));
    end
    $display("FIGURE stop_cycles %0d", stop_cycles_worst);
    $display("FIGURE restart_cycles %0d", restart_cycles_worst);
  endtask

  task automatic run_ring_protocol();
    logic [31:0] data;
    logic [7:0] status;
    logic [15:0] tag;
    logic [31:0] state;
    boot();

    // other nodes' frames pass with the hop count stepped down
    host.transfer(8'h03, 1'b1, REG_CTRL, 32'h0000_000F, data, status);
    host.transfer(8'h01, 1'b0, REG_ID, 32'h0, data, status);
    expect_read(REG_CTRL, 32'h0, '1, "CTRL after a frame for another node");

    // unmapped addresses and wrong directions
    read_status(14'h3FFF, data, status);
    if (status != 8'h04) fail($sformatf("read of an unmapped address: status %h", status));
    write_status(REG_ID, 32'h1, status);
    if (status != 8'h04) fail($sformatf("write to ID: status %h", status));
    write_status(REG_STATE, 32'h1, status);
    if (status != 8'h04) fail($sformatf("write to STATE: status %h", status));
    read_status(REG_SEARCH_LEN, data, status);
    if (status != 8'h04) fail($sformatf("read of SEARCH_LEN: status %h", status));
    write_status(REG_RESULT, 32'h1, status);
    if (status != 8'h04) fail($sformatf("write to RESULT: status %h", status));
    read_status(14'h0600, data, status);
    if (status != 8'h04) fail($sformatf("read of 0x600: status %h", status));

    // an abandoned frame performs nothing
    host.send(8'h00, 1'b1, REG_CTRL, 32'h0000_0003, 6, tag);
    host.transfer(8'h00, 1'b0, REG_CTRL, 32'h0, data, status);
    if (data != 32'h0 || status != 8'h01) begin
      fail($sformatf("CTRL after an abandoned write: %h status %h", data, status));
    end

    // CTRL reads back
    set_ctrl(CTRL_SMP_STOP, 1'b1);
    expect_read(REG_CTRL, 32'h1, '1, "CTRL");
    wait_state(STATE_SMP_STOPPED, 1'b1, 20, "sample stop");

    // writes into a stopped domain are refused and not counted
    write_status(REG_AGC_BLOCK, 32'd300, status);
    if (status != 8'h02) fail($sformatf("write into a stopped sample domain: status %h", status));
    stop_core(1'b1);
    write_status(REG_SEARCH_LEN, 32'd300, status);
    if (status != 8'h02) fail($sformatf("write into a stopped core: status %h", status));
    write_status(REG_SNAP, 32'h0, status);
    if (status != 8'h02) fail($sformatf("SNAP while stopped: status %h", status));
    expect_read(REG_RING_COUNT, 32'h0, '1, "RING_COUNT after refused writes");
    restart_core(1'b1);
    restart_smp(1'b1);

    // accepted writes are counted in the ring and in the domain
    configure_short();
    expect_read(REG_RING_COUNT, {16'd2, 16'd3}, '1, "RING_COUNT");

    // no bank is ready, so response reads are refused
    read_status(REG_RESPONSE, data, status);
    if (status != 8'h02 || data != 32'h0) fail($sformatf("response read with no bank: %h status %h", data, status));
    read_status(REG_RESPONSE | 14'h0080, data, status);
    if (status != 8'h02 || data != 32'h0) fail($sformatf("bank 1 read with no bank: %h status %h", data, status));
    write_status(REG_RELEASE, 32'h0, status);
    if (status != 8'h01) fail($sformatf("RELEASE with no bank: status %h", status));
    read_state(state);
    if (state[10:8] != 3'b000) fail($sformatf("STATE %h with no bank", state));

    // back-to-back frames, eight cycles apart
    for (int index = 0; index < 4; index++) begin
      host.send(8'h00, 1'b0, REG_ID, 32'h0, 8, tag);
    end
    host.transfer(8'h00, 1'b0, REG_ID, 32'h0, data, status);
    if (data != ID_VALUE || status != 8'h01) fail($sformatf("ID after a burst: %h status %h", data, status));

    // B1 bit 6 set
    host.force_reserved = 1'b1;
    host.transfer(8'h00, 1'b0, REG_ID, 32'h0, data, status);
    host.force_reserved = 1'b0;
    if (status != 8'h04) fail($sformatf("read with B1 bit 6 set: status %h", status));
    check_crossings("ring_protocol");

    // two dwells fill both response banks, which are then released in turn
    run_setup("ring_protocol");
    run_dwell("ring_protocol", 0);
    check_dwell("ring_protocol", 0);
    run_dwell("ring_protocol", 1);
    check_dwell("ring_protocol", 1);
    expect_read(REG_STATE, 32'h300, 32'h700, "STATE with both banks ready");
    release_bank();
    expect_read(REG_STATE, 32'h600, 32'h700, "STATE after the first release");
    read_status(REG_RESPONSE, data, status);
    if (status != 8'h02 || data != 32'h0) fail($sformatf("read of a released bank: %h status %h", data, status));
    read_status(REG_RESPONSE | 14'h0085, data, status);
    if (status != 8'h01) fail($sformatf("read of the held bank: status %h", status));
    release_bank();
    expect_read(REG_STATE, 32'h000, 32'h300, "STATE after the second release");
    check_crossings("ring_protocol banks");
  endtask

  task automatic run_dwell_port();
    logic [31:0] state;

    // the first dwell starts in the first cycle after the chip reset
    start_at_release = 1'b1;
    release_report = 1'b1;
    boot();
    start_at_release = 1'b0;
    if (port.starts_accepted != 1) fail("no dwell started in the first cycle after the chip reset");
    configure_short();
    source.running = 1'b1;

    // an aborted dwell ends with the error flag
    if (dwell_busy !== 1'b1) fail("dwell_busy low after an accepted dwell_start");
    repeat (200) @(negedge core_clk);
    port.start();
    port.abort();
    port.wait_done(200, "abort");
    if (dwell_error !== 1'b1) fail("aborted dwell without dwell_error");
    if (port.dones != 1) fail("a dwell_start while busy started a dwell");
    repeat (3) @(negedge core_clk);
    if (dwell_busy !== 1'b0) fail("dwell_busy high after dwell_done");

    // a stopped core shows busy and ignores dwell_start
    stop_core(1'b1);
    if (dwell_busy !== 1'b1) fail("dwell_busy low while the core is stopped");
    port.start();
    repeat (100) @(negedge core_clk);
    restart_core(1'b1);
    port.wait_idle(200, "after the restart");
    repeat (500) @(negedge core_clk);
    if (port.dones != 1 || port.starts_accepted != 1) begin
      fail($sformatf("%0d dwells started and %0d ended after a dwell_start into a stopped core",
                     port.starts_accepted, port.dones));
    end

    // aborts spread across a stop of the core give exactly one dwell_done each
    for (int offset = 0; offset < 12; offset++) begin
      port.wait_idle(200, "before an abort at a stop");
      port.start();
      repeat (50) @(negedge core_clk);
      fork
        stop_core(1'b0);
        begin
          repeat (offset * 7) @(negedge core_clk);
          port.abort();
        end
      join
      wait_state(STATE_CORE_STOPPED, 1'b1, 20, "stop after an abort");
      repeat ($urandom_range(0, 40)) @(negedge core_clk);
      restart_core(1'b1);
      repeat (300) @(negedge core_clk);

      // an abort taken while the core is stopped acts after the restart
      if (port.dones != port.starts_accepted) begin
        fail($sformatf("%0d dwells started and %0d ended", port.starts_accepted, port.dones));
      end
    end

    // RESULT counts every dwell, aborted ones too, well past 32. Three in four are aborted
    // at once, and the others search one lag and find no cell.
    write(REG_SEARCH_LEN, 32'd1);
    write(REG_DETECT, 32'h00FF_FFFF);
    for (int index = 0; index < 28; index++) begin
      bit aborted;
      int dones;
      logic [31:0] expected;
      logic [31:0] mask;
      aborted = index % 4 != 3;
      port.wait_idle(2000, "before a counted dwell");
      dones = port.dones;
      port.start();
      if (aborted) begin
        port.abort();
      end
      port.wait_done(40000, "counted dwell", dones);
      expected = {3'b000, 8'h00, 1'b0, aborted ? 5'd0 : 5'd8, 1'b0, aborted, aborted, 4'h0,
                  8'(port.dones)};
      mask = aborted ? 32'h1FF0_7FFF : 32'h1FFF_FFFF;
      expect_read(REG_RESULT, expected, mask, $sformatf("RESULT of dwell %0d", port.dones));
    end
    check_crossings("dwell_port");
  endtask

  // The reset domain's counter copies in the ring change only with a snapshot.
  task automatic expect_copies(input logic [31:0] kept[COUNTERS], input bit core,
                               input string what);
    int first;
    int last;
    first = core ? CORE_DELIVERED : SMP_ACCEPTED;
    last = core ? CORE_SEARCHED : SMP_WRITES;
    for (int index = first; index <= last; index++) begin
      expect_read(REG_COUNTERS + 14'(index), kept[index], '1, what);
    end
  endtask

  // Release of a soft reset, counted from the ring edge at which CTRL clears the reset bit.
  // For the core, dwell_busy falls at core_clk edge 7 after it, and a dwell_start in the
  // first cycle with dwell_busy low is taken at edge 8, so dwell_busy rises again at edge 9.
  // The sample domain takes its first sample at smp_clk edge 6. STATE shows the domain out
  // of reset from the third ring edge after the first edge with its logic out of reset
  // (core_clk edge 6, smp_clk edge 6).
  localparam int CORE_SOFT_BUSY_LOW = 7;
  localparam int CORE_SOFT_FIRST_START = 8;
  localparam int SMP_SOFT_FIRST = 6;
  localparam int RING_SEES_RELEASE = 3;

  bit start_taken = 1'b0;

  task automatic release_soft_reset(input int reset_bit, input int gap, output logic [31:0] state,
                                    output realtime read_at);
    logic [7:0] status;
    if (reset_bit == CTRL_CORE_RESET) begin
      core_ctrl_change = $realtime;
    end
    host.write_ctrl_then_read(reset_bit, 1'b0, gap, REG_STATE, state, status, read_at);
    if (reset_bit == CTRL_CORE_RESET) begin
      core_ctrl_change = $realtime;
    end
    if (status != 8'h01) begin
      fail($sformatf("STATE read after a reset release came back with status %h", status));
    end
    if (trace) begin
      $display("%0t CTRL %h", $time, host.ctrl_shadow);
    end
  endtask

  // STATE read at one ring edge against the ring edge from which it must show the release
  function automatic void check_ring_look(input string what, input realtime released, input logic in_reset,
                                          input realtime read_at, input realtime ring_edges[$],
                                          input realtime first_out);
    realtime shown;
    shown = edge_after(ring_edges, first_out, RING_SEES_RELEASE);
    if (first_out < 0.0 || shown < 0.0) begin
      fail($sformatf("%s: the edge logs end before the release shows", what));
      return;
    end
    if (edge_at(ring_edges, first_out)) begin
      $display("%0t %s: a ring edge meets the release, STATE not checked", $time, what);
      return;
    end
    $display("%0t %s: STATE read at ring edge %0d after the release, in reset %b, released from edge %0d",
             $time, what, edges_between(ring_edges, released, read_at), in_reset,
             edges_between(ring_edges, released, shown));
    if (in_reset !== (read_at < shown)) begin
      fail($sformatf("%s: STATE shows in reset %b at %0t, where the release shows from %0t", what,
                     in_reset, read_at, shown));
    end
  endfunction

  task automatic check_core_soft_release(input realtime released, input realtime core_edges[$],
                                         input realtime ring_edges[$], input logic in_reset,
                                         input realtime read_at);
    int low_at;
    int start_at;
    if (edge_at(core_edges, released)) begin
      $display("%0t core reset release meets a core_clk edge, not counted", $time);
      return;
    end
    low_at = edges_between(core_edges, released, busy_fall_edge);
    start_at = edges_between(core_edges, released, busy_rise_edge) - 1;
    $display("%0t core reset release: dwell_busy low at core_clk edge %0d, first dwell_start taken at edge %0d",
             $time, low_at, start_at);
    if (low_at != CORE_SOFT_BUSY_LOW || start_at != CORE_SOFT_FIRST_START) begin
      fail($sformatf("core reset release: dwell_busy low at edge %0d and first start at edge %0d, where %0d and %0d were due",
                     low_at, start_at, CORE_SOFT_BUSY_LOW, CORE_SOFT_FIRST_START));
    end
    check_ring_look("core reset release", released, in_reset, read_at, ring_edges,
                    edge_after(core_edges, released, CORE_SOFT_BUSY_LOW - 1));
  endtask

  task automatic check_smp_soft_release(input realtime released, input realtime smp_edges[$],
                                        input realtime ring_edges[$], input logic in_reset,
                                        input realtime read_at);
    if (edge_at(smp_edges, released)) begin
      $display("%0t sample reset release meets a smp_clk edge, not counted", $time);
      return;
    end
    check_ring_look("sample reset release", released, in_reset, read_at, ring_edges,
                    edge_after(smp_edges, released, SMP_SOFT_FIRST));
  endtask

  // Soft reset of one domain in mid-traffic, after an odd or even number of writes into it.
  // With measure set, the sample domain's restart figure is taken across the release, which
  // needs the source quiet from the first snapshot to the release.
  task automatic soft_reset(input bit core, input int writes, input bit measure = 1'b0);
    int reset_bit;
    int state_bit;
    logic [13:0] address;
    logic [31:0] later[COUNTERS];
    logic [31:0] kept[COUNTERS];
    logic [31:0] state;
    string what;
    longint restart_edges;
    longint taken;
    int first_taken;
    int dones;
    logic [31:0] look;
    realtime look_at;
    realtime released;
    realtime core_edges[$];
    realtime smp_edges_seen[$];
    realtime ring_edges_seen[$];
    reset_bit = core ? CTRL_CORE_RESET : CTRL_SMP_RESET;
    state_bit = core ? STATE_CORE_IN_RESET : STATE_SMP_IN_RESET;
    address = core ? REG_DETECT : REG_AGC_BLOCK;
    if (measure) begin
      restart_measure_begin();
    end
    for (int index = 0; index < writes; index++) begin
      write(address, 32'd256 + 32'(index));
    end
    wait_state(core ? STATE_CORE_PENDING : STATE_SMP_PENDING, 1'b0, 20, "write performed");

    // The ring's snapshot toggle for the domain is left at 1 for the first reset and at 0
    // for the second, and the copies it holds must come through the reset as they are.
    if ((core ? core_snaps : smp_snaps) % 2 != writes % 2) begin
      snapshot(kept);
    end
    for (int index = 0; index < COUNTERS; index++) begin
      read(REG_COUNTERS + 14'(index), kept[index]);
    end
    what = $sformatf("copy over a %s reset", core ? "core" : "sample");

    // a core reset in the middle of a dwell ends it with an error once the core is back
    dones = port.dones;
    if (core && writes == 2) begin
      port.start_when_idle(400, "before a core reset");
      repeat (200) @(negedge core_clk);
    end
    if (!core) smp_window = SMP_UNSURE;
    set_ctrl(reset_bit, 1'b1);
    wait_state(state_bit, 1'b1, 20, "soft reset asserted");
    if (!core) smp_window = SMP_HALTED;
    if (core) core_snaps = 0;
    else smp_snaps = 0;
    read_state(state);
    if (state[STATE_SNAP_PENDING]) fail($sformatf("STATE %h shows a snapshot pending in a soft reset", state));
    expect_copies(kept, core, what);
    repeat ($urandom_range(5, 60)) @(negedge ring_clk);
    if (!core) begin
      smp_window = SMP_UNSURE;
      source.every_cycle();
    end

    // The release, with a STATE read that follows the CTRL write directly for the core and
    // one or two ring cycles later for the sample domain. A dwell_start waits for the first
    // cycle in which dwell_busy is low.
    if (core) begin
      start_taken = 1'b0;
      fork
        begin
          port.start_when_idle(1000, "after a core reset");
          repeat (3) @(negedge core_clk);
          core_edges = core_edge_log;
          start_taken = 1'b1;
        end
      join_none
    end
    release_soft_reset(reset_bit, core ? 0 : writes, look, look_at);
    released = host.accept_time;
    if (!core) begin
      smp_edges_seen = edge_time_log;
      ring_edges_seen = ring_edge_log;
    end

    // first access after the release
    if (core) begin
      write(address, 32'd400);
      if (writes == 2) begin
        port.wait_done(400, "dwell ended by a core reset", dones);
        if (port.dones != dones + 1 || port.held_error !== 1'b1 || port.held_cells !== 4'h0) begin
          fail($sformatf("%0d dwell_done pulses, error %b cells %h for a dwell ended by a core reset",
                         port.dones - dones, port.held_error, port.held_cells));
        end
      end
      wait (start_taken);
      ring_edges_seen = ring_edge_log;
      check_core_soft_release(released, core_edges, ring_edges_seen, look[STATE_CORE_IN_RESET], look_at);
      port.abort();
      port.wait_done(300, "abort after a core reset");
      expect_copies(kept, core, what);
    end else if (measure) begin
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
                     + (later[SMP_REFUSED] - restart_base[SMP_REFUSED]));
      first_taken = int'((valid_edges - restart_edges) - taken) + 1;
      $display("%0t sample restart with a reset release at edge %0d", $time, first_taken);
      if (first_taken != SMP_SOFT_FIRST) begin
        fail($sformatf("first sample after a sample reset taken at smp_clk edge %0d, where %0d was due",
                       first_taken, SMP_SOFT_FIRST));
      end
      if (first_taken > restart_cycles_worst) restart_cycles_worst = first_taken;
      source.running = 1'b1;
      write(address, 32'd400);
    end else begin
      settle_smp();
      expect_copies(kept, core, what);
      source.interval = 12;
      write(address, 32'd400);
    end
    if (!core) begin
      check_smp_soft_release(released, smp_edges_seen, ring_edges_seen, look[STATE_SMP_IN_RESET], look_at);
    end
    check_crossings($sformatf("%s reset after %0d writes", core ? "core" : "sample", writes));
  endtask

  // The front end holds smp_clk while the host asks for a snapshot and then a sample reset,
  // so the domain returns its copy at the edge that closes its gate. The reset overtakes that
  // copy, and the ring must keep its old sample counters.
  task automatic snapshot_into_smp_reset();
    logic [31:0] kept[COUNTERS];
    logic [31:0] state;
    logic [7:0] status;
    source.running = 1'b0;
    smp_window = SMP_UNSURE;

    // one more write, so the domain's counters differ from the ring's copy
    write(REG_AGC_BLOCK, 32'd256);
    wait_state(STATE_SMP_PENDING, 1'b0, 20, "write ahead of the held clock");
    for (int index = 0; index < COUNTERS; index++) begin
      read(REG_COUNTERS + 14'(index), kept[index]);
    end

    @(negedge smp_clk);
    smp_clock_held = 1'b1;
    write_status(REG_SNAP, 32'h0, status);
    if (status != 8'h01) fail($sformatf("SNAP with smp_clk held: status %h", status));
    core_snaps++;
    set_ctrl(CTRL_SMP_RESET, 1'b1);
    repeat (4) @(negedge ring_clk);
    smp_clock_held = 1'b0;

    wait_state(STATE_SMP_IN_RESET, 1'b1, 20, "sample reset over a snapshot");
    smp_snaps = 0;
    read_state(state);
    if (state[STATE_SNAP_PENDING]) fail($sformatf("STATE %h shows the snapshot still pending", state));
    expect_copies(kept, 1'b0, "sample copy of a snapshot met by a reset");
    set_ctrl(CTRL_SMP_RESET, 1'b0);
    settle_smp();
    expect_copies(kept, 1'b0, "sample copy after the release");
    source.running = 1'b1;
  endtask

  // Samples across a release of rst_n, driven at every smp_clk edge from before the rise
  // until edge 30 after it. The sample domain takes them from smp_clk edge 3 after the rise
  // on. The crossing buffer accepts them once it sees its read side out of reset, from the
  // first smp_clk edge after core_clk edge 3 on, and refuses those taken before.
  task automatic check_sample_release(input string what);
    logic [31:0] values[COUNTERS];
    longint driven;
    int first;
    realtime core_third;
    bit exact;
    while (smp_after_rise.size() < RELEASE_SAMPLES + 2) begin
      @(posedge smp_clk);
    end
    driven = valid_edges - valid_at_rise;
    if (driven != RELEASE_SAMPLES || core_after_rise.size() < 3) begin
      fail($sformatf("%s: %0d samples driven and %0d core_clk edges after the rise of rst_n",
                     what, driven, core_after_rise.size()));
      return;
    end
    core_third = core_after_rise[2];
    exact = smp_after_rise[0] != reset_rise && !edge_at(smp_after_rise, core_third);
    first = 3;
    for (int index = 0; index < smp_after_rise.size(); index++) begin
      if (smp_after_rise[index] > core_third) begin
        if (index + 1 > first) begin
          first = index + 1;
        end
        break;
      end
    end
    snapshot(values, 2);
    $display("%0t %s: first sample accepted at smp_clk edge %0d after the rise of rst_n, %0d accepted and %0d refused",
             $time, what, first, values[SMP_ACCEPTED], values[SMP_REFUSED]);
    if (!exact) begin
      $display("%0t %s: a smp_clk edge meets the release, counts not checked", $time, what);
    end else if (values[SMP_ACCEPTED] != 32'(driven - first + 1) || values[SMP_REFUSED] != 32'(first - 3)) begin
      fail($sformatf("%s: %0d samples accepted and %0d refused, where %0d and %0d were due",
                     what, values[SMP_ACCEPTED], values[SMP_REFUSED], driven - first + 1, first - 3));
    end
  endtask

  task automatic run_soft_resets();
    logic [31:0] cycles;
    release_report = 1'b1;
    boot();
    configure_short();
    source.running = 1'b1;
    source.jitter = 1'b1;
    for (int writes = 1; writes <= 2; writes++) begin
      soft_reset(1'b0, writes, writes == 2);
      soft_reset(1'b1, writes);
    end

    // reset a stopped domain, then restart it
    stop_smp(1'b1);
    set_ctrl(CTRL_SMP_RESET, 1'b1);
    wait_state(STATE_SMP_IN_RESET, 1'b1, 20, "reset of the stopped sample domain");
    smp_snaps = 0;
    set_ctrl(CTRL_SMP_RESET, 1'b0);
    repeat (40) @(negedge ring_clk);
    expect_read(REG_STATE, 32'h5, 32'h5, "stopped sample domain stays stopped and in reset");
    restart_smp(1'b1);
    stop_core(1'b1);
    set_ctrl(CTRL_CORE_RESET, 1'b1);
    wait_state(STATE_CORE_IN_RESET, 1'b1, 20, "reset of the stopped core");
    core_snaps = 0;
    set_ctrl(CTRL_CORE_RESET, 1'b0);
    repeat (40) @(negedge ring_clk);
    expect_read(REG_STATE, 32'hA, 32'hA, "stopped core stays stopped and in reset");
    restart_core(1'b1);
    snapshot_into_smp_reset();
    check_crossings("resets of stopped domains");

    // chip reset in mid-traffic and a frame right after it, with a sample at every edge
    // across the release
    port.start();
    repeat (300) @(negedge core_clk);
    source.every_cycle();
    release_samples = 1'b1;
    @(posedge smp_clk);
    chip_reset(300.0 + $urandom_range(0, 100));
    expect_read(REG_ID, ID_VALUE, '1, "ID after the chip reset");
    wait_state(STATE_SMP_IN_RESET, 1'b0, 20, "sample reset after the chip reset");
    wait_state(STATE_CORE_IN_RESET, 1'b0, 20, "core reset after the chip reset");
    check_sample_release("chip reset");
    port.starts_accepted = 0;
    port.dones = 0;

    // The chip clock starts only after the sample domain has left reset. Its edge 3 comes
    // 2 ns after a sample edge and its edges 1 and 2 before that sample edge, so a core
    // control reset released any earlier lets the buffer accept one sample more.
    source.every_cycle();
    release_samples = 1'b1;
    @(negedge core_clk);
    core_clock_held = 1'b1;
    @(negedge core_clk);
    chip_reset(300.0);
    while (smp_after_rise.size() < 10) begin
      @(posedge smp_clk);
    end
    #(SMP_PERIOD + 2.0 - 2.5 * core_period);
    core_clock_held = 1'b0;
    wait_state(STATE_SMP_IN_RESET, 1'b0, 20, "sample reset with core_clk held");
    wait_state(STATE_CORE_IN_RESET, 1'b0, 20, "core reset with core_clk held");
    check_sample_release("chip reset with core_clk held");
    settle_smp();
    rebase();
    configure_short();
    check_crossings("after the chip reset");

    // A core reset between two model-checked dwells, with the codes and the configuration
    // loaded once. Bank 0 is held over the reset, so the second dwell must use bank 1, and
    // the first dwell's results must still read back after the reset.
    run_setup("soft_resets");
    run_dwell("soft_resets", 0);
    check_dwell("soft_resets", 0);
    read(REG_EST_CYCLES, cycles);
    set_ctrl(CTRL_CORE_RESET, 1'b1);
    wait_state(STATE_CORE_IN_RESET, 1'b1, 20, "core reset between dwells");
    set_ctrl(CTRL_CORE_RESET, 1'b0);
    wait_state(STATE_CORE_STOPPED, 1'b0, 20, "core restart between dwells");
    wait_state(STATE_CORE_IN_RESET, 1'b0, 20, "core reset release between dwells");
    check_dwell("soft_resets", 0);
    expect_read(REG_EST_CYCLES, cycles, '1, "EST_CYCLES after a core reset");
    run_dwell("soft_resets", 1, 1'b0, 1'b0);
    check_dwell("soft_resets", 1);
    release_bank();
    release_bank();
    check_crossings("dwells around a core reset");
    $display("FIGURE restart_cycles %0d", restart_cycles_worst);
  endtask

  task automatic run_flush();
    logic [31:0] earlier[COUNTERS];
    logic [31:0] later[COUNTERS];
    boot();
    configure_short();
    source.running = 1'b1;
    stop_core(1'b1);
    #(300 * SAMPLE_NS);
    restart_core(1'b0);
    port.start_when_idle(2000, "flush");
    repeat (2000) @(negedge core_clk);
    snapshot(earlier);
    $display("%0t after the flush: accepted %0d refused %0d delivered %0d flushed %0d high water %0d",
             $time, earlier[SMP_ACCEPTED] - baseline[SMP_ACCEPTED],
             earlier[SMP_REFUSED] - baseline[SMP_REFUSED],
             earlier[CORE_DELIVERED] - baseline[CORE_DELIVERED],
             earlier[CORE_FLUSHED] - baseline[CORE_FLUSHED], earlier[CORE_HIGH_WATER]);
    if (earlier[SMP_REFUSED] == baseline[SMP_REFUSED]) fail("the buffer never filled");
    if (earlier[CORE_FLUSHED] == baseline[CORE_FLUSHED]) fail("dwell_start flushed nothing");
    if (earlier[CORE_HIGH_WATER] > 8) fail($sformatf("high water %0d after the flush", earlier[CORE_HIGH_WATER]));
    #(20 * SAMPLE_NS);
    snapshot(later);
    if (later[SMP_REFUSED] != earlier[SMP_REFUSED]) fail("samples refused after the flush");
    port.abort();
    port.wait_done(300, "abort after the flush");
    check_crossings("flush");
  endtask

  // The core stays stopped while the buffer fills and the front end retunes, and the next
  // dwell must search only samples that arrive after its dwell_start.
  task automatic run_long_stop();
    boot();
    run_setup("long_stop");
    run_writes("tests/cases/long_stop/config0.hex");
    source.from_vectors = 1'b0;
    source.running = 1'b1;
    restart_measure_begin();
    source.running = 1'b1;
    stop_core(1'b1);
    #(150000.0);
    measure_smp_restart(1'b1);
    $display("FIGURE restart_cycles %0d", restart_cycles_worst);
    check_crossings("long stop");
    source.from_vectors = 1'b0;
    source.running = 1'b1;
    stop_core(1'b1);
    #(120000.0);
    source.running = 1'b0;
    restart_core(1'b0);
    run_dwell("long_stop", 0, 1'b1, 1'b0);
    check_dwell("long_stop", 0);
  endtask

  // Data runs on the model's vectors
  task automatic run_cases(input string name, input int dwells);
    boot();
    run_setup(name);
    for (int dwell = 0; dwell < dwells; dwell++) begin
      run_dwell(name, dwell);
      check_dwell(name, dwell);
      release_bank();
    end
    check_crossings(name);
  endtask

  // Each run starts from its own process, which keeps the compiled processes small
  bit finished = 1'b0;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    #1;
    $display("test %s seed %0d core period %0.3f ns", test, seed, core_period);
    if (!(test inside {"workload", "stop_restart", "soft_resets", "long_stop", "capture_lags",
                       "backlog", "ring_protocol", "few_cells", "abort", "flush", "dwell_port",
                       "agc_hold"})) begin
      fail($sformatf("no run named %s", test));
      finished = 1'b1;
    end
  end

  initial begin
    #1;
    if (test == "workload") begin
      watchdog_ns = 2.0e6;
      run_cases("workload", 1);
      print_estimate_cycles();
      finished = 1'b1;
    end
  end

  initial begin
    #1;
    if (test == "stop_restart") begin
      watchdog_ns = 1.0e6;
      run_stop_restart();
      finished = 1'b1;
    end
  end

  initial begin
    #1;
    if (test == "soft_resets") begin
      run_soft_resets();
      finished = 1'b1;
    end
  end

  initial begin
    #1;
    if (test == "long_stop") begin
      run_long_stop();
      finished = 1'b1;
    end
  end

  initial begin
    #1;
    if (test == "ring_protocol") begin
      run_ring_protocol();
      finished = 1'b1;
    end
  end

  initial begin
    #1;
    if (test == "flush") begin
      run_flush();
      finished = 1'b1;
    end
  end

  initial begin
    #1;
    if (test == "dwell_port") begin
      run_dwell_port();
      finished = 1'b1;
    end
  end

  initial begin
    #1;
    if (test inside {"capture_lags", "backlog", "few_cells", "abort", "agc_hold"}) begin
      watchdog_ns = test == "capture_lags" ? 5.0e6 : 3.0e6;
      run_cases(test, dwells_of(test));
      finished = 1'b1;
    end
  end

  function automatic int dwells_of(input string name);
    case (name)
      "capture_lags": return 3;
      "few_cells":    return 4;
      "abort":        return 4;
      default:        return 1;
    endcase
  endfunction

  // Verdict
  initial begin
    wait (finished);
    repeat (10) @(negedge ring_clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
