// Unit test of the crossing buffer
`timescale 1ns/1ps
module tb_xbuf;

  localparam real SMP_PERIOD = 32.552;
  localparam int  WORDS = 256;

  // A read pointer step reaches the write side one core cycle later in
  // rd_gray and two sample cycles after that through the synchronizer. A
  // flush steps one word a core cycle, and 9 core edges fit in those 73.4 ns,
  // so a word can be refused while 9 freed words are still unseen.
  localparam int UNSEEN_WORDS = 9;

  real core_period = 8.333;
  logic smp_clk = 1'b0;
  logic core_clk = 1'b0;
  logic smp_ctl_rst_n = 1'b1;
  logic core_ctl_rst_n = 1'b1;
  logic core_rst_n = 1'b1;

  logic        wr_valid = 1'b0;
  logic [31:0] wr_data = '0;
  logic [31:0] accepted;
  logic [31:0] refused;
  logic        rd_avail;
  logic        rd_req = 1'b0;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        flush = 1'b0;
  logic        flush_busy;
  logic [31:0] delivered;
  logic [31:0] flushed;
  logic [8:0]  high_water;

  // stop gates as in the design
  logic smp_enable = 1'b1;
  logic core_enable = 1'b1;
  logic smp_gclk;
  logic core_gclk;

  dms_clock_gate u_smp_gate (
    .clk         (smp_clk),
    .enable      (smp_enable),
    .test_enable (1'b0),
    .gclk        (smp_gclk)
  );

  dms_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (core_enable),
    .test_enable (1'b0),
    .gclk        (core_gclk)
  );

  dms_xbuf u_dut (
    .scan_en        (1'b0),
    .smp_clk        (smp_gclk),
    .smp_free_clk   (smp_clk),
    .smp_ctl_rst_n  (smp_ctl_rst_n),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .accepted       (accepted),
    .refused        (refused),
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

  always #(SMP_PERIOD / 2.0) smp_clk = !smp_clk;

  initial begin
    #3.1;
    forever #(core_period / 2.0) core_clk = !core_clk;
  end

  // run control
  string inject = "none";
  int    errors = 0;
  int    read_percent = 100;
  int    valid_percent = 90;
  bit    running = 1'b0;
  // The checks start when the resets are first released.
  bit    checking = 1'b0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL %0t %s", $realtime, text);
  endtask

  // expected contents, mirrored from the pointer moves
  int unsigned expected[$];
  int unsigned sequence_number = 0;
  int unsigned valid_count = 0;
  int unsigned read_count = 0;
  int unsigned flush_count = 0;

  // sample side: a numbered word at random edges
  always @(posedge smp_gclk iff checking) begin
    if (u_dut.take) begin
      expected.push_back(wr_data);
      if (expected.size() > WORDS) begin
        fail("more than 256 words held");
      end
    end else if (wr_valid && smp_ctl_rst_n && u_dut.read_alive_seen) begin
      if (expected.size() < WORDS - UNSEEN_WORDS) begin
        fail($sformatf("word refused with only %0d held", expected.size()));
      end
    end

    if (wr_valid && smp_ctl_rst_n) begin
      valid_count++;
    end
  end

  always @(negedge smp_clk) begin
    bit valid;
    valid = running && ($urandom_range(99) < valid_percent);
    if (valid) begin
      sequence_number++;
    end
    wr_valid <= valid;
    wr_data  <= sequence_number;
  end

  // core side: requests at random when a word is there
  logic [1:0] request_age = '0;
  int unsigned pending_word;

  always @(posedge core_gclk iff checking) begin
    if (u_dut.step) begin
      if (expected.size() == 0) begin
        fail("flush stepped over an empty buffer");
      end else begin
        void'(expected.pop_front());
        flush_count++;
      end
      if (rd_avail) begin
        fail("rd_avail high during a flush");
      end
    end

    if (rd_req && rd_avail) begin
      if (expected.size() == 0) begin
        fail("read of an empty buffer");
      end else begin
        pending_word = expected.pop_front();
      end
      request_age <= 2'd1;
      read_count++;
    end else if (request_age == 2'd1) begin
      request_age <= 2'd2;
    end else begin
      request_age <= 2'd0;
    end

    if (rd_valid != (request_age == 2'd2)) begin
      fail("rd_valid not two cycles after rd_req");
    end
    if (rd_valid && (rd_data != pending_word)) begin
      fail($sformatf("read %0d, expected %0d", rd_data, pending_word));
    end
    if (rd_avail && (request_age != 2'd0)) begin
      fail("rd_avail high with a read in flight");
    end
    if (high_water > 9'(WORDS)) begin
      fail("high water over 256");
    end
  end

  always @(negedge core_clk) begin
    rd_req <= running && rd_avail && !rd_req && ($urandom_range(99) < read_percent);
  end

  // Gray pointers change by one bit a cycle
  logic [8:0] last_wr_gray = '0;
  logic [8:0] last_rd_gray = '0;

  always @(posedge smp_gclk iff checking) begin
    if ($countones(u_dut.wr_gray ^ last_wr_gray) > 1) begin
      fail("write pointer Gray code changed by more than one bit");
    end
    last_wr_gray <= u_dut.wr_gray;
  end

  always @(posedge core_gclk iff checking) begin
    if ($countones(u_dut.rd_gray ^ last_rd_gray) > 1) begin
      fail("read pointer Gray code changed by more than one bit");
    end
    last_rd_gray <= u_dut.rd_gray;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic pulse_flush();
    @(negedge core_clk);
    flush = 1'b1;
    @(negedge core_clk);
    flush = 1'b0;
    @(negedge core_clk);
    while (flush_busy) @(negedge core_clk);
  endtask

  task automatic check_counters(input string when);
    if ($isunknown({accepted, refused, delivered, flushed})) begin
      fail($sformatf("%s: unknown counters %h %h %h %h", when, accepted, refused, delivered, flushed));
    end
    if (accepted + refused != valid_count) begin
      fail($sformatf("%s: %0d accepted and %0d refused of %0d", when, accepted, refused, valid_count));
    end
    if (accepted != delivered + flushed + expected.size()) begin
      fail($sformatf("%s: %0d accepted, %0d delivered, %0d flushed, %0d held",
                     when, accepted, delivered, flushed, expected.size()));
    end
    if ((delivered != read_count) || (flushed != flush_count)) begin
      fail($sformatf("%s: counters %0d and %0d against %0d and %0d",
                     when, delivered, flushed, read_count, flush_count));
    end
  endtask

  // fault injection, to see the checks fail
  logic [8:0] forced_value;

  initial begin
    if ($value$plusargs("inject=%s", inject)) begin
      $display("injecting %s", inject);
    end
    wait (running);
    core_cycles(500);
    if (inject == "gray") begin
      @(negedge core_clk);
      forced_value = u_dut.rd_gray ^ 9'h003;
      force u_dut.rd_gray = forced_value;
      @(negedge core_clk);
      release u_dut.rd_gray;
    end else if (inject == "data") begin
      @(posedge rd_valid);
      force rd_data = 32'hFFFF_FFFF;
      @(posedge core_clk);
      #1;
      release rd_data;
    end else if (inject == "drop") begin
      @(posedge u_dut.take);
      @(negedge smp_clk);
      forced_value = u_dut.wr_ptr + 1'b1;
      force u_dut.wr_ptr = forced_value;
      @(negedge smp_clk);
      release u_dut.wr_ptr;
    end
  end

  initial begin
    #800_000;
    $error("FAIL watchdog");
    $finish;
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // The resets fall only after two edges of both clocks, so that registers
    // on a closed clock gate see the edge and leave X or their random start
    // value.
    fork
      repeat (2) @(negedge smp_clk);
      repeat (2) @(negedge core_clk);
    join
    smp_ctl_rst_n  = 1'b0;
    core_ctl_rst_n = 1'b0;
    core_rst_n     = 1'b0;
    #99;
    smp_ctl_rst_n  = 1'b1;
    core_ctl_rst_n = 1'b1;
    core_rst_n     = 1'b1;
    checking       = 1'b1;
    core_cycles(10);
    running = 1'b1;

    // steady flow
    core_cycles(3000);
    check_counters("steady flow");

    // reader stalls, buffer fills and refuses
    read_percent = 0;
    core_cycles(12_000);
    if (expected.size() != WORDS) begin
      fail($sformatf("stalled buffer holds %0d words", expected.size()));
    end
    if (refused == 0) begin
      fail("a full buffer refused nothing");
    end
    if (high_water != 9'(WORDS)) begin
      fail($sformatf("high water %0d after filling", high_water));
    end
    check_counters("full");

    // flush of a full buffer, one word a cycle
    begin
      automatic int unsigned flushed_before = flushed;
      automatic int cycles = 0;
      @(negedge core_clk);
      flush = 1'b1;
      @(negedge core_clk);
      flush = 1'b0;
      while (flush_busy) begin
        @(negedge core_clk);
        cycles++;
      end
      if (flushed - flushed_before < WORDS - 1) begin
        fail($sformatf("flush skipped %0d words", flushed - flushed_before));
      end
      if (cycles < flushed - flushed_before) begin
        fail("flush stepped faster than one word a cycle");
      end
      if (high_water >= 9'(WORDS)) begin
        fail($sformatf("high water %0d not cleared by the flush", high_water));
      end
    end

    // the reader catches up, no false full
    read_percent = 100;
    core_cycles(4000);
    check_counters("after flush");

    // flushes in running traffic
    repeat (20) begin
      core_cycles($urandom_range(50, 400));
      pulse_flush();
    end
    core_cycles(1000);

    // random stops of either side in running traffic
    read_percent = 60;
    fork
      repeat (30) begin
        repeat ($urandom_range(5, 60)) @(negedge smp_clk);
        smp_enable = 1'b0;
        repeat ($urandom_range(1, 30)) @(negedge smp_clk);
        smp_enable = 1'b1;
      end
      repeat (30) begin
        repeat ($urandom_range(10, 300)) @(negedge core_clk);
        core_enable = 1'b0;
        repeat ($urandom_range(1, 400)) @(negedge core_clk);
        core_enable = 1'b1;
      end
    join
    read_percent = 100;
    core_cycles(3000);
    check_counters("after stops");

    // drain
    running = 1'b0;
    read_percent = 100;
    core_cycles(20);
    running = 1'b1;
    wr_valid = 1'b0;
    valid_percent = 0;
    core_cycles(2000);
    check_counters("drained");
    if (expected.size() != 0) begin
      fail($sformatf("%0d words left after the drain", expected.size()));
    end

    $display("accepted %0d refused %0d delivered %0d flushed %0d", accepted, refused, delivered, flushed);
    if (errors == 0) begin
      $display("PASS tb_xbuf");
    end else begin
      $error("FAIL tb_xbuf: %0d errors", errors);
    end
    $finish;
  end

endmodule
