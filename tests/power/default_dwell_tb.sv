// One dwell with the reset configuration, after a boot over the ring
`timescale 1ns/1ps
module dms_default_dwell_tb;
  import dms_tb_pkg::*;

  localparam real SMP_PERIOD = 32.552;
  localparam real RING_PERIOD = 50.0;
  localparam int MAX_SAMPLES = 32768;

  real core_period = 8.333;
  int seed = 1;
  string folder = "build/power/default_dwell";

  // The dwell starts at a fixed time, so that a power run can take its activity from there.
  realtime dwell_at = 500.0e3;

  // With stop_at_done the run ends at dwell_done, and the results are not read.
  bit stop_at_done = 1'b0;

  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;

  logic        fe_valid = 1'b0;
  logic [11:0] fe_i = '0;
  logic [11:0] fe_q = '0;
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
  bit          checking = 1'b0;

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

  dms_tb_dwell_port port (
    .core_clk    (core_clk),
    .checking    (checking),
    .core_quiet  (1'b1),
    .trace       (1'b0),
    .dwell_start (dwell_start),
    .dwell_abort (dwell_abort),
    .dwell_busy  (dwell_busy),
    .dwell_done  (dwell_done),
    .dwell_cells (dwell_cells),
    .dwell_error (dwell_error)
  );

  // Clocks with random phases
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    #($urandom_range(0, 8000) * 0.001);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #($urandom_range(0, 30000) * 0.001);
    forever #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
  end

  initial begin
    #($urandom_range(0, 45000) * 0.001);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Sample player
  // A file holds the sample count, the samples sent ahead of dwell_start, the interval in
  // smp_clk cycles and two unused words, then one {I, Q} word a sample.
  logic [23:0] words[MAX_SAMPLES + 5];
  int sample_count;
  int ahead_count;
  int interval;
  int next_sample = 0;
  int sample_limit = 0;
  int countdown = 1;

  always @(negedge smp_clk) begin
    fe_valid <= 1'b0;
    if (next_sample < sample_limit) begin
      if (countdown <= 1) begin
        fe_valid <= 1'b1;
        fe_i <= words[5 + next_sample][23:12];
        fe_q <= words[5 + next_sample][11:0];
        next_sample++;
        countdown = interval;
      end else begin
        countdown--;
      end
    end
  end

  // Ring writes of a file, a count and then address and data pairs
  logic [31:0] script[1 + 3 * 4096];

  task automatic run_writes(input string file);
    int count;
    script[0] = '0;
    $readmemh(file, script);
    count = int'(script[0]);
    if (count == 0) begin
      fail($sformatf("%s holds no writes", file));
    end
    for (int index = 0; index < count; index++) begin
      host.write(script[1 + 2 * index][13:0], script[2 + 2 * index]);
    end
  endtask

  task automatic wait_state(input int index, input bit value);
    logic [31:0] state;
    for (int attempt = 0; attempt < 20; attempt++) begin
      host.read(REG_STATE, state);
      if (state[index] == value) begin
        return;
      end
    end
    fail($sformatf("STATE bit %0d not %b after 20 reads", index, value));
  endtask

  // Expected reads, a count and then address, data and mask triples. Address bit 12 marks a
  // response read in the bank that RESULT names.
  task automatic check_results(input string file);
    int count;
    logic [31:0] result;
    logic [13:0] address;
    script[0] = '0;
    $readmemh(file, script);
    count = int'(script[0]);
    if (count == 0) begin
      fail($sformatf("%s holds no reads", file));
    end
    host.read(REG_RESULT, result);
    for (int index = 0; index < count; index++) begin
      address = script[1 + 3 * index][13:0];
      if (address[12]) begin
        address[12] = 1'b0;
        address[7] = result[20];
      end
      host.expect_read(address, script[2 + 3 * index], script[3 + 3 * index], "default dwell");
    end
  endtask

  initial begin
    realtime started;
    logic [31:0] estimate_cycles;
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("folder=%s", folder));
    void'($value$plusargs("dwell_at_ns=%f", dwell_at));
    stop_at_done = $test$plusargs("stop_at_done");
    words[0] = '0;
    $readmemh({folder, "/dwell.hex"}, words);
    sample_count = int'(words[0]);
    ahead_count = int'(words[1]);
    interval = int'(words[2]);
    if (sample_count == 0 || sample_count > MAX_SAMPLES || ahead_count > sample_count || interval == 0) begin
      fail($sformatf("%s/dwell.hex has no usable header", folder));
      $finish;
    end

    // Boot
    #1;
    rst_n = 1'b0;
    #300;
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    fork
      begin
        repeat (4) @(negedge ring_clk);
        checking = 1'b1;
      end
    join_none
    host.expect_read(REG_ID, ID_VALUE, '1, "ID");
    wait_state(STATE_SMP_IN_RESET, 1'b0);
    wait_state(STATE_CORE_IN_RESET, 1'b0);
    run_writes({folder, "/setup.hex"});

    // Samples ahead of the dwell, with the gain free
    sample_limit = ahead_count;
    while (next_sample < ahead_count) begin
      @(posedge smp_clk);
    end
    repeat (interval + 4) @(posedge smp_clk);

    // Dwell
    if ($realtime > dwell_at) begin
      fail($sformatf("the boot ended at %t, after the dwell's start time %t", $realtime, dwell_at));
      $finish;
    end
    #(dwell_at - $realtime);
    port.wait_idle(100000, "before the dwell");
    started = $realtime;
    port.start();
    repeat (300) @(posedge core_clk);
    sample_limit = sample_count;
    port.wait_done(longint'(sample_count) * interval * 4 * 4 + 200000, "default dwell");
    $display("%t dwell from %t: cells %0d error %b, %0d samples sent", $realtime, started, dwell_cells,
             dwell_error, next_sample - ahead_count);
    if (dwell_cells !== 4'd8 || dwell_error !== 1'b0) begin
      fail($sformatf("dwell ended with %0d cells and error %b", dwell_cells, dwell_error));
    end
    if (!stop_at_done) begin
      check_results({folder, "/expect.hex"});
      host.read(REG_EST_CYCLES, estimate_cycles);
      $display("FIGURE estimate_cycles %0d", estimate_cycles);
      repeat (10) @(negedge ring_clk);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
