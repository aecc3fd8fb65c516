// Four-state check that no output of moers_dms is unknown after the chip reset
`timescale 1ns/1ps
module moers_dms_xcheck;

  localparam real CORE_PERIOD = 8.333;
  localparam real SMP_PERIOD = 32.552;
  localparam real RING_PERIOD = 50.0;

  // Two edges for the reset synchronizers, one for core_ready and one to spare
  localparam int SETTLE_EDGES = 4;

  localparam int IDLE_RING_CYCLES = 200;
  localparam int MIN_CHECKS = 300;
  localparam int REPORTED = 10;

  localparam logic [13:0] REG_CTRL = 14'h001;
  localparam logic [13:0] REG_STATE = 14'h002;

  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;

  // idle inputs
  logic        fe_valid = 1'b0;
  logic [11:0] fe_i = '0;
  logic [11:0] fe_q = '0;
  logic [7:0]  ctl_in_data = '0;
  logic        ctl_in_frame = 1'b0;
  logic        dwell_start = 1'b0;
  logic        dwell_abort = 1'b0;

  logic [9:0]  scan_out;
  logic [7:0]  ctl_out_data;
  logic        ctl_out_frame;
  logic        dwell_busy;
  logic        dwell_done;
  logic [3:0]  dwell_cells;
  logic        dwell_error;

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

  // clocks, with fixed phases
  initial begin
    #1.1;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #5.3;
    forever #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
  end

  initial begin
    #13.7;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // failures
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORTED) begin
      $display("%0.3f ns: %s", $realtime, message);
    end
  endfunction

  // outputs by clock, with scan_out split by chain domain
  bit released = 1'b0;
  int core_edges = 0;
  int smp_edges = 0;
  int ring_edges = 0;
  int core_checks = 0;
  int smp_checks = 0;
  int ring_checks = 0;

  always @(posedge core_clk) begin
    if (released) begin
      core_edges++;
      if (core_edges >= SETTLE_EDGES) begin
        core_checks++;
        if ($isunknown({dwell_busy, dwell_done, dwell_cells, dwell_error, scan_out[7:0]})) begin
          fail($sformatf("core_clk edge %0d: dwell_busy %b dwell_done %b dwell_cells %b dwell_error %b scan_out[7:0] %b",
                         core_edges, dwell_busy, dwell_done, dwell_cells, dwell_error, scan_out[7:0]));
        end
      end
    end
  end

  always @(posedge smp_clk) begin
    if (released) begin
      smp_edges++;
      if (smp_edges >= SETTLE_EDGES) begin
        smp_checks++;
        if ($isunknown(scan_out[8])) begin
          fail($sformatf("smp_clk edge %0d: scan_out[8] %b", smp_edges, scan_out[8]));
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (released) begin
      ring_edges++;
      if (ring_edges >= SETTLE_EDGES) begin
        ring_checks++;
        if ($isunknown({ctl_out_data, ctl_out_frame, scan_out[9]})) begin
          fail($sformatf("ring_clk edge %0d: ctl_out_data %b ctl_out_frame %b scan_out[9] %b",
                         ring_edges, ctl_out_data, ctl_out_frame, scan_out[9]));
        end
      end
    end
  end

  // ring replies
  logic [7:0] reply[8];
  int reply_count = 0;
  int reply_index = 8;

  always @(posedge ring_clk) begin
    if (ctl_out_frame === 1'b1) begin
      reply_index = 0;
    end
    if (reply_index < 8) begin
      reply[reply_index] = ctl_out_data;
      reply_index++;
      if (reply_index == 8) begin
        reply_count++;
      end
    end
  end

  // One frame to this node, the first on the ring
  task automatic transfer(input bit write, input logic [13:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic [7:0] status);
    logic [7:0] frame[8];
    int count;
    frame = '{8'h00, {write, 1'b0, address[13:8]}, address[7:0], data[31:24], data[23:16],
              data[15:8], data[7:0], 8'h00};
    count = reply_count;
    for (int index = 0; index < 8; index++) begin
      @(negedge ring_clk);
      ctl_in_frame = (index == 0);
      ctl_in_data = frame[index];
    end
    @(negedge ring_clk);
    ctl_in_frame = 1'b0;
    ctl_in_data = '0;
    for (int wait_cycles = 0; wait_cycles < 16 && reply_count == count; wait_cycles++) begin
      @(negedge ring_clk);
    end
    if (reply_count == count) begin
      fail($sformatf("no reply to the frame for address %h", address));
      read_data = 'x;
      status = 'x;
    end else begin
      if (reply[0] !== 8'hFF) begin
        fail($sformatf("reply B0 %h, expected FF", reply[0]));
      end
      read_data = {reply[3], reply[4], reply[5], reply[6]};
      status = reply[7];
    end
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic write_ctrl(input logic [3:0] value);
    logic [31:0] unused;
    logic [7:0] status;
    transfer(1'b1, REG_CTRL, {28'h0, value}, unused, status);
    if (status !== 8'h01) begin
      fail($sformatf("CTRL write %h came back with status %h", value, status));
    end
  endtask

  task automatic expect_stopped(input logic [1:0] stopped, input string what);
    logic [31:0] state;
    logic [7:0] status;
    repeat (20) @(negedge ring_clk);
    transfer(1'b0, REG_STATE, 32'h0, state, status);
    if (status !== 8'h01 || state[1:0] !== stopped) begin
      fail($sformatf("%s: STATE %h status %h, expected stopped bits %b", what, state, status, stopped));
    end
    if (dwell_busy !== stopped[1]) begin
      fail($sformatf("%s: dwell_busy %b", what, dwell_busy));
    end
  endtask

  // watchdog
  initial begin
    #200_000;
    $error("watchdog: the check did not end");
    $display("XCHECK FAIL");
    $finish;
  end

  // rst_n falls after time 0 so that every asynchronous reset sees an edge
  initial begin
    #1;
    rst_n = 1'b0;
    #300;
    rst_n = 1'b1;
    released = 1'b1;

    // idle after the reset
    repeat (IDLE_RING_CYCLES) @(negedge ring_clk);

    // stop and restart both domains
    write_ctrl(4'b0011);
    expect_stopped(2'b11, "after the stop");
    write_ctrl(4'b0000);
    expect_stopped(2'b00, "after the restart");
    repeat (IDLE_RING_CYCLES) @(negedge ring_clk);

    // verdict
    $display("checked edges after the reset: core_clk %0d, smp_clk %0d, ring_clk %0d",
             core_checks, smp_checks, ring_checks);
    if (core_checks < MIN_CHECKS || smp_checks < MIN_CHECKS || ring_checks < MIN_CHECKS) begin
      fail($sformatf("fewer than %0d edges checked in a domain", MIN_CHECKS));
    end
    if (errors > 0) begin
      $display("%0d failures", errors);
      $error("unknown output or ring fault after the reset");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
