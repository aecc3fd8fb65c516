// Unit testbench of the stop gates and resets in scan mode
`timescale 1ns / 1ps

module tb_clkrst;

  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #4.1665 core_clk = ~core_clk;
  always #16.276 smp_clk = ~smp_clk;
  always #25.0 ring_clk = ~ring_clk;

  logic rst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic core_stop_req = 1'b0;
  logic smp_stop_req = 1'b0;
  logic core_soft_reset = 1'b0;
  logic smp_soft_reset = 1'b0;
  logic core_gclk;
  logic smp_gclk;
  logic ring_rst_n;
  logic core_ctl_rst_n;
  logic smp_ctl_rst_n;
  logic core_rst_n;
  logic smp_rst_n;
  logic core_ready;
  logic core_open;
  logic core_stopped;
  logic smp_stopped;
  logic core_released;
  logic smp_released;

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

  int errors = 0;

  // Samples at which the bypass gave a reset other than its synchronizer's,
  // one count for each of the five synchronizers
  int bypassed [5];

  task automatic check_scan(input string when);
    logic [4:0] resets;
    logic [4:0] synced;
    #1;
    resets = {ring_rst_n, core_ctl_rst_n, smp_ctl_rst_n, core_rst_n, smp_rst_n};
    synced = {u_clkrst.u_ring_rst.sync, u_clkrst.u_core_ctl_rst.sync, u_clkrst.u_smp_ctl_rst.sync,
              u_clkrst.u_core_rst.sync, u_clkrst.u_smp_rst.sync};
    if (resets !== {5{rst_n}}) begin
      $display("FAIL %s: resets %b with rst_n %b in scan mode", when, resets, rst_n);
      errors++;
    end
    for (int k = 0; k < 5; k++) begin
      if (synced[k] !== resets[k]) begin
        bypassed[k]++;
      end
    end
  endtask

  // clock edges behind each root gate while its stop is requested
  int core_edges = 0;
  int smp_edges = 0;

  always @(posedge core_gclk) begin
    if (core_stop_req) begin
      core_edges++;
    end
  end

  always @(posedge smp_gclk) begin
    if (smp_stop_req) begin
      smp_edges++;
    end
  end

  initial begin
    // rst_n falls only after two edges of every clock, so that each reset
    // synchronizer leaves its random start value and sees the reset fall.
    fork
      repeat (2) @(negedge core_clk);
      repeat (2) @(negedge smp_clk);
      repeat (2) @(negedge ring_clk);
    join
    rst_n = 1'b0;

    // power-on in functional mode, then stop both domains
    repeat (3) @(negedge ring_clk);
    rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
    if (!(ring_rst_n && core_ctl_rst_n && smp_ctl_rst_n && core_rst_n && smp_rst_n)) begin
      $display("FAIL resets still asserted after power-on");
      errors++;
    end
    core_stop_req = 1'b1;
    smp_stop_req  = 1'b1;
    repeat (6) @(negedge ring_clk);
    core_edges = 0;
    smp_edges  = 0;
    repeat (4) @(negedge ring_clk);
    if (core_edges != 0 || smp_edges != 0) begin
      $display("FAIL stopped domains passed %0d core and %0d sample edges", core_edges, smp_edges);
      errors++;
    end

    // In scan mode the tester drives every reset through rst_n, between
    // clock edges, with the soft resets and stops still requested, and the
    // root gates pass the shift clocks.
    @(negedge core_clk);
    core_soft_reset = 1'b1;
    smp_soft_reset  = 1'b1;
    scan_mode       = 1'b1;
    check_scan("scan mode entered");
    rst_n = 1'b0;
    check_scan("rst_n asserted");
    rst_n = 1'b1;
    check_scan("rst_n released before any edge");
    repeat (4) @(negedge ring_clk);
    check_scan("rst_n released after the edges");
    if (core_edges == 0 || smp_edges == 0) begin
      $display("FAIL the root gates held the clocks in scan mode");
      errors++;
    end
    @(negedge smp_clk);
    rst_n = 1'b0;
    check_scan("rst_n asserted again");
    repeat (3) @(negedge ring_clk);
    check_scan("rst_n held");
    @(posedge core_clk);
    #2;
    rst_n = 1'b1;
    check_scan("rst_n released between edges");

    // out of scan mode the soft resets act again
    scan_mode = 1'b0;
    #1;
    if (core_rst_n || smp_rst_n) begin
      $display("FAIL soft resets not asserted after scan mode");
      errors++;
    end

    for (int k = 0; k < 5; k++) begin
      if (bypassed[k] == 0) begin
        $display("FAIL bypass of reset synchronizer %0d never differed from its synchronizer", k);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS every reset followed rst_n in scan mode, %0d %0d %0d %0d %0d samples bypassed",
               bypassed[0], bypassed[1], bypassed[2], bypassed[3], bypassed[4]);
      $display("TEST PASSED");
    end else begin
      $display("TEST FAILED");
      $fatal(1, "clock and reset unit test failed");
    end
    $finish;
  end

endmodule
