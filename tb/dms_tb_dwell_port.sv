// Dwell port driver and monitor on core_clk
`timescale 1ns/1ps
module dms_tb_dwell_port
  import dms_tb_pkg::*;
(
  input  logic       core_clk,
  input  logic       checking,
  input  logic       core_quiet,
  input  logic       trace,
  output logic       dwell_start,
  output logic       dwell_abort,
  input  logic       dwell_busy,
  input  logic       dwell_done,
  input  logic [3:0] dwell_cells,
  input  logic       dwell_error
);

  // counts
  int starts_accepted = 0;
  int dones = 0;
  int banks = 0;

  // status of the last dwell
  logic [3:0] held_cells;
  logic       held_error;
  bit         holding = 1'b0;
  logic       last_done = 1'b0;
  logic       last_busy = 1'b1;
  bit         accept_check = 1'b0;
  bit         last_accepted = 1'b0;

  initial begin
    dwell_start = 1'b0;
    dwell_abort = 1'b0;
  end

  // Port rules, read at the falling edge
  always @(negedge core_clk) begin
    if (checking) begin
      if (dwell_done && last_done) begin
        fail("dwell: dwell_done high for two cycles");
      end
      if (holding && (dwell_cells !== held_cells || dwell_error !== held_error)) begin
        fail($sformatf("dwell: cells %h error %b changed from %h %b before the next dwell_start",
                       dwell_cells, dwell_error, held_cells, held_error));
        holding = 1'b0;
      end
      // A start is judged by dwell_busy in its own cycle. dwell_busy rises two cycles later,
      // and a start in the cycle right after an accepted one is ignored.
      if (accept_check) begin
        if (dwell_busy !== 1'b1) begin
          fail("dwell: dwell_busy low two cycles after an accepted dwell_start");
        end
        if (dwell_cells !== 4'h0 || dwell_error !== 1'b0) begin
          fail($sformatf("dwell: cells %h error %b after an accepted dwell_start", dwell_cells,
                         dwell_error));
        end
      end
      accept_check = 1'b0;
      if (dwell_start && !last_busy && !last_accepted) begin
        starts_accepted++;
        holding = 1'b0;
        accept_check = 1'b1;
      end
      if (trace && dwell_busy !== last_busy) begin
        $display("%0t dwell_busy %b", $time, dwell_busy);
      end
      if (trace && dwell_done) begin
        $display("%0t dwell_done cells %h error %b", $time, dwell_cells, dwell_error);
      end
      if (trace && dwell_start) begin
        $display("%0t dwell_start taken with dwell_busy %b", $time, last_busy);
      end
      if (trace && dwell_abort) begin
        $display("%0t dwell_abort taken with dwell_busy %b", $time, last_busy);
      end
      if (dwell_done) begin
        if (core_quiet && dwell_busy !== 1'b0) begin
          fail("dwell: dwell_busy high in the cycle of dwell_done");
        end
        if (dwell_error === 1'b1 && dwell_cells !== 4'h0) begin
          fail($sformatf("dwell: %0d cells reported with dwell_error", dwell_cells));
        end
        dones++;
        if (dwell_cells !== 4'h0) begin
          banks++;
        end
        held_cells = dwell_cells;
        held_error = dwell_error;
        holding = 1'b1;
        if (dones > starts_accepted) begin
          fail("dwell: dwell_done without an accepted dwell_start");
        end
      end
    end
    last_done = dwell_done;
    last_busy = dwell_busy;
    last_accepted = accept_check;
  end

  // One-cycle pulses. They change 1 ns after the falling edge, so the monitor, which reads
  // the port at the falling edge, never sees a new value early.
  task automatic start();
    @(negedge core_clk);
    #1;
    dwell_start = 1'b1;
    @(negedge core_clk);
    #1;
    dwell_start = 1'b0;
  endtask

  // Drive dwell_start in the first cycle that shows dwell_busy low
  task automatic start_when_idle(input longint limit, input string what);
    longint waited;
    waited = 0;
    @(negedge core_clk);
    while (dwell_busy !== 1'b0 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (dwell_busy !== 1'b0) begin
      fail($sformatf("dwell: dwell_busy still high after %0d cycles (%s)", limit, what));
    end
    #1;
    dwell_start = 1'b1;
    @(negedge core_clk);
    #1;
    dwell_start = 1'b0;
  endtask

  // dwell_start from 1 ns after the present falling edge on
  task automatic set_start(input bit value);
    #1;
    dwell_start = value;
  endtask

  task automatic abort();
    @(negedge core_clk);
    #1;
    dwell_abort = 1'b1;
    @(negedge core_clk);
    #1;
    dwell_abort = 1'b0;
  endtask

  // Wait until dwell_done has pulsed more than count times (by default, from now on), or
  // fail after a number of cycles
  task automatic wait_done(input longint limit, input string what, input int count = -1);
    int count_at_start;
    longint waited;
    count_at_start = count < 0 ? dones : count;
    waited = 0;
    while (dones == count_at_start && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (dones == count_at_start) begin
      fail($sformatf("dwell: no dwell_done within %0d cycles (%s)", limit, what));
    end
  endtask

  // Wait until dwell_busy is low
  task automatic wait_idle(input longint limit, input string what);
    longint waited;
    waited = 0;
    while (dwell_busy !== 1'b0 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (dwell_busy !== 1'b0) begin
      fail($sformatf("dwell: dwell_busy still high after %0d cycles (%s)", limit, what));
    end
  endtask

endmodule
