// Unit test of the ring node, the stop gates and the soft-reset sequencing
`timescale 1ns/1ps
module tb_ring;

  localparam real RING_PERIOD = 50.0;
  localparam real SMP_PERIOD = 32.552;
  localparam real CORE_PERIOD = 8.333;

  localparam logic [2:0] DONE    = 3'b001;
  localparam logic [2:0] REFUSED = 3'b010;
  localparam logic [2:0] BAD     = 3'b100;

  logic ring_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  // The checks start when the reset is first released.
  logic checking = 1'b0;

  always #(RING_PERIOD / 2.0) ring_clk = !ring_clk;

  initial begin
    #7.7;
    forever #(SMP_PERIOD / 2.0) smp_clk = !smp_clk;
  end

  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  // design under test
  logic [7:0]        ctl_in_data = '0;
  logic              ctl_in_frame = 1'b0;
  logic [7:0]        ctl_out_data;
  logic              ctl_out_frame;
  logic              core_stop_req;
  logic              smp_stop_req;
  logic              core_soft_reset;
  logic              smp_soft_reset;
  logic              core_gclk;
  logic              smp_gclk;
  logic              ring_rst_n;
  logic              core_ctl_rst_n;
  logic              smp_ctl_rst_n;
  logic              core_rst_n;
  logic              smp_rst_n;
  logic              core_ready;
  logic              core_open;
  logic              core_stopped;
  logic              smp_stopped;
  logic              core_released;
  logic              smp_released;
  logic              rc_wr_tgl;
  logic [13:0]       rc_wr_addr;
  logic [31:0]       rc_wr_data;
  logic              cr_wr_ack_tgl;
  logic              rs_wr_tgl;
  logic [13:0]       rs_wr_addr;
  logic [13:0]       rs_wr_data;
  logic              sr_wr_ack_tgl;
  logic              rc_snap_tgl;
  logic              cr_snap_ack_tgl;
  logic [5:0][31:0]  cr_snap_count;
  logic              rs_snap_tgl;
  logic              sr_snap_ack_tgl;
  logic [2:0][31:0]  sr_snap_count;
  logic              cr_res_tgl;
  logic [31:0]       cr_res_status;
  logic [31:0]       cr_res_cycles;
  logic [15:0][31:0] cr_res_entry;
  logic              rc_res_ack_tgl;
  logic              cr_bank_tgl;
  logic              cr_bank_tgl_late;
  logic              cr_bank;
  logic [1:0]        rc_release_tgl;
  logic              resp_rd_en;
  logic [7:0]        resp_rd_addr;
  logic [31:0]       resp_rd_data;
  logic              resp_we = 1'b0;
  logic [7:0]        resp_addr = '0;
  logic [31:0]       resp_wdata = '0;
  logic [13:0]       agc_block;
  logic              agc_fixed;
  logic [4:0]        agc_gain;
  logic [31:0]       smp_accepted = 32'd1000;
  logic [31:0]       smp_refused = 32'd7;

  dms_clkrst u_clkrst (
    .core_clk        (core_clk),
    .smp_clk         (smp_clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .scan_mode       (1'b0),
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

  dms_ring u_ring (
    .scan_en         (1'b0),
    .clk             (ring_clk),
    .rst_n           (ring_rst_n),
    .ctl_in_data     (ctl_in_data),
    .ctl_in_frame    (ctl_in_frame),
    .ctl_out_data    (ctl_out_data),
    .ctl_out_frame   (ctl_out_frame),
    .core_stop_req   (core_stop_req),
    .smp_stop_req    (smp_stop_req),
    .core_soft_reset (core_soft_reset),
    .smp_soft_reset  (smp_soft_reset),
    .core_stopped    (core_stopped),
    .smp_stopped     (smp_stopped),
    .core_released   (core_released),
    .smp_released    (smp_released),
    .rc_wr_tgl       (rc_wr_tgl),
    .rc_wr_addr      (rc_wr_addr),
    .rc_wr_data      (rc_wr_data),
    .cr_wr_ack_tgl   (cr_wr_ack_tgl),
    .rs_wr_tgl       (rs_wr_tgl),
    .rs_wr_addr      (rs_wr_addr),
    .rs_wr_data      (rs_wr_data),
    .sr_wr_ack_tgl   (sr_wr_ack_tgl),
    .rc_snap_tgl     (rc_snap_tgl),
    .cr_snap_ack_tgl (cr_snap_ack_tgl),
    .cr_snap_count   (cr_snap_count),
    .rs_snap_tgl     (rs_snap_tgl),
    .sr_snap_ack_tgl (sr_snap_ack_tgl),
    .sr_snap_count   (sr_snap_count),
    .cr_res_tgl      (cr_res_tgl),
    .cr_res_status   (cr_res_status),
    .cr_res_cycles   (cr_res_cycles),
    .cr_res_entry    (cr_res_entry),
    .rc_res_ack_tgl  (rc_res_ack_tgl),
    .cr_bank_tgl     (cr_bank_tgl_late),
    .cr_bank         (cr_bank),
    .rc_release_tgl  (rc_release_tgl),
    .resp_rd_en      (resp_rd_en),
    .resp_rd_addr    (resp_rd_addr),
    .resp_rd_data    (resp_rd_data)
  );

  dms_regs_smp u_regs_smp (
    .scan_en         (1'b0),
    .clk             (smp_gclk),
    .ctl_rst_n       (smp_ctl_rst_n),
    .rst_n           (smp_rst_n),
    .rs_wr_tgl       (rs_wr_tgl),
    .rs_wr_addr      (rs_wr_addr),
    .rs_wr_data      (rs_wr_data),
    .sr_wr_ack_tgl   (sr_wr_ack_tgl),
    .rs_snap_tgl     (rs_snap_tgl),
    .sr_snap_ack_tgl (sr_snap_ack_tgl),
    .sr_snap_count   (sr_snap_count),
    .accepted        (smp_accepted),
    .refused         (smp_refused),
    .agc_block       (agc_block),
    .agc_fixed       (agc_fixed),
    .agc_gain        (agc_gain)
  );

  dms_ram_256x32_2p u_resp (
    .a_clk   (core_gclk),
    .a_we    (resp_we),
    .a_addr  (resp_addr),
    .a_wdata (resp_wdata),
    .b_clk   (ring_clk),
    .b_re    (resp_rd_en),
    .b_addr  (resp_rd_addr),
    .b_rdata (resp_rd_data)
  );

  int errors = 0;
  string inject = "none";

  task automatic fail(input string text);
    errors++;
    $display("FAIL %0t %s", $realtime, text);
  endtask

  // core side stand-in: performs writes, answers snapshots, hands over banks
  logic        core_wr_meta;
  logic        core_wr_seen;
  logic        core_snap_meta;
  logic        core_snap_seen;
  int          core_delay;
  int          core_writes = 0;
  logic [13:0] core_last_addr;
  logic [31:0] core_last_data;
  bit          core_hold_ack = 1'b0;
  logic        present_result = 1'b0;
  logic        present_bank = 1'b0;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_wr_meta    <= 1'b0;
      core_wr_seen    <= 1'b0;
      core_snap_meta  <= 1'b0;
      core_snap_seen  <= 1'b0;
      cr_wr_ack_tgl   <= 1'b0;
      cr_snap_ack_tgl <= 1'b0;
      cr_snap_count   <= '0;
      core_delay      <= 0;
      // writes taken from the random start state are not counted
      if (!checking) begin
        core_writes <= 0;
      end
    end else begin
      core_wr_meta   <= rc_wr_tgl;
      core_wr_seen   <= core_wr_meta;
      core_snap_meta <= rc_snap_tgl;
      core_snap_seen <= core_snap_meta;

      if ((core_wr_seen != cr_wr_ack_tgl) && !core_hold_ack) begin
        if (core_delay == 5) begin
          cr_wr_ack_tgl  <= core_wr_seen;
          core_last_addr <= rc_wr_addr;
          core_last_data <= rc_wr_data;
          core_writes    <= core_writes + 1;
          core_delay     <= 0;
        end else begin
          core_delay <= core_delay + 1;
        end
      end

      if (core_snap_seen != cr_snap_ack_tgl) begin
        cr_snap_ack_tgl <= core_snap_seen;
        for (int i = 0; i < 6; i++) begin
          cr_snap_count[i] <= 32'h100 * (i + 1) + core_writes;
        end
      end
    end
  end

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cr_res_tgl  <= 1'b0;
      cr_bank_tgl <= 1'b0;
    end else begin
      if (present_result) begin
        cr_res_tgl <= !cr_res_tgl;
      end
      if (present_bank) begin
        cr_bank_tgl <= !cr_bank_tgl;
      end
    end
  end

  // The bank toggle reaches the ring one cycle late, as after a synchronizer
  // that resolved late, so a hand-over at the last edge before a stop is seen
  // only after the stop.
  always_ff @(posedge ring_clk) begin
    cr_bank_tgl_late <= cr_bank_tgl;
  end

  // Banks the core believes the ring holds. Like the dwell sequencer's record
  // it survives a soft reset, and a change of a release toggle frees the bank.
  logic [1:0] core_release_meta;
  logic [1:0] core_release_sync;
  logic [1:0] core_release_seen;
  logic [1:0] core_bank_held;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_release_meta <= '0;
      core_release_sync <= '0;
      core_release_seen <= '0;
    end else begin
      core_release_meta <= rc_release_tgl;
      core_release_sync <= core_release_meta;
      core_release_seen <= core_release_sync;
    end
  end

  always_ff @(posedge core_gclk or negedge core_ctl_rst_n) begin
    if (!core_ctl_rst_n) begin
      core_bank_held <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (core_release_sync[b] != core_release_seen[b]) begin
          core_bank_held[b] <= 1'b0;
        end
      end
      if (present_bank) begin
        core_bank_held[cr_bank] <= 1'b1;
      end
    end
  end

  task automatic fill_bank(input logic bank);
    for (int slot = 0; slot < 128; slot++) begin
      @(negedge core_gclk);
      resp_we    = 1'b1;
      resp_addr  = {bank, slot[6:0]};
      resp_wdata = {8'hB0 | {7'd0, bank}, 8'h00, 8'h00, slot[7:0]};
    end
    @(negedge core_gclk);
    resp_we = 1'b0;
  endtask

  task automatic hand_over(input logic bank);
    fill_bank(bank);
    cr_bank      = bank;
    present_bank = 1'b1;
    @(negedge core_gclk);
    present_bank = 1'b0;
  endtask

  task automatic give_result(input logic [31:0] status);
    @(negedge core_gclk);
    cr_res_status = status;
    cr_res_cycles = status + 32'd5;
    for (int i = 0; i < 16; i++) begin
      cr_res_entry[i] = status ^ (32'h1111 * i);
    end
    present_result = 1'b1;
    @(negedge core_gclk);
    present_result = 1'b0;
  endtask

  // ring host: one byte a cycle, checked three falling edges later
  typedef struct {
    logic [7:0] data;
    logic       frame;
    logic [7:0] expected;
    bit         check;
  } ring_byte_t;

  ring_byte_t to_send[$];
  ring_byte_t in_flight[$];
  logic [7:0] reply[8];
  int         reply_count = 0;
  int         frame_byte = 8;
  bit         set_reserved = 1'b0;

  always @(negedge ring_clk) begin
    ring_byte_t sent;
    ring_byte_t next;

    if (in_flight.size() == 3) begin
      sent = in_flight.pop_front();
      if (ctl_out_frame !== sent.frame) begin
        fail("frame strobe out of place");
      end
      if (sent.check && (ctl_out_data !== sent.expected)) begin
        fail($sformatf("byte out %02h, expected %02h", ctl_out_data, sent.expected));
      end
      if (ctl_out_frame) begin
        frame_byte = 0;
      end
      if (frame_byte < 8) begin
        reply[frame_byte] = ctl_out_data;
        frame_byte++;
        if (frame_byte == 8) begin
          reply_count++;
        end
      end
    end

    if (to_send.size() != 0) begin
      next = to_send.pop_front();
    end else begin
      next.data     = 8'($urandom_range(255));
      next.frame    = 1'b0;
      next.expected = next.data;
      next.check    = checking && ring_rst_n;
    end
    ctl_in_data  <= next.data;
    ctl_in_frame <= next.frame;
    in_flight.push_back(next);
  end

  task automatic push_byte(input logic [7:0] data, input logic frame, input logic [7:0] expected, input bit check);
    ring_byte_t item;
    item.data     = data;
    item.frame    = frame;
    item.expected = expected;
    item.check    = check;
    to_send.push_back(item);
  endtask

  // one frame, whose read data is checked if check_data is set
  task automatic frame(input logic [7:0] hops, input bit write, input logic [13:0] addr, input logic [31:0] data,
                       input logic [31:0] expected_data, input logic [2:0] expected_status, input bit check_data,
                       output logic [31:0] read_data, output logic [2:0] status);
    logic [7:0] in_bytes[8];
    logic [7:0] out_bytes[8];
    int         wait_for;
    bit         addressed;

    addressed   = hops == 8'd0;
    in_bytes[0] = hops;
    in_bytes[1] = {write, set_reserved, addr[13:8]};
    in_bytes[2] = addr[7:0];
    in_bytes[3] = data[31:24];
    in_bytes[4] = data[23:16];
    in_bytes[5] = data[15:8];
    in_bytes[6] = data[7:0];
    in_bytes[7] = 8'd0;
    out_bytes   = in_bytes;
    out_bytes[0] = addressed ? 8'hFF : hops - 8'd1;
    if (addressed && !write) begin
      out_bytes[3] = expected_data[31:24];
      out_bytes[4] = expected_data[23:16];
      out_bytes[5] = expected_data[15:8];
      out_bytes[6] = expected_data[7:0];
    end
    if (addressed) begin
      out_bytes[7] = {5'd0, expected_status};
    end

    wait_for = reply_count + 1;
    for (int i = 0; i < 8; i++) begin
      push_byte(in_bytes[i], i == 0, out_bytes[i],
                (i == 7) ? addressed : (i < 3) || write || !addressed || check_data);
    end
    wait (reply_count >= wait_for);
    read_data = {reply[3], reply[4], reply[5], reply[6]};
    status    = reply[7][2:0];

    // idle bytes between frames
    repeat ($urandom_range(0, 3)) @(negedge ring_clk);
  endtask

  task automatic read_check(input logic [13:0] addr, input logic [31:0] expected, input logic [2:0] expected_status);
    logic [31:0] value;
    logic [2:0]  status;
    frame(8'd0, 1'b0, addr, 32'd0, expected, expected_status, 1'b1, value, status);
  endtask

  task automatic read_word(input logic [13:0] addr, output logic [31:0] value);
    logic [2:0] status;
    frame(8'd0, 1'b0, addr, 32'd0, 32'd0, DONE, 1'b0, value, status);
  endtask

  task automatic write_check(input logic [13:0] addr, input logic [31:0] data, input logic [2:0] expected_status);
    logic [31:0] value;
    logic [2:0]  status;
    frame(8'd0, 1'b1, addr, data, 32'd0, expected_status, 1'b0, value, status);
  endtask

  task automatic wait_state(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] state;
    int          polls = 0;
    do begin
      read_word(14'h002, state);
      polls++;
      if (polls > 200) begin
        fail($sformatf("STATE %08h never matched %08h under %08h", state, value, mask));
        return;
      end
    end while ((state & mask) != value);
  endtask

  // the core's record of held banks against the ring's ready bits
  task automatic check_banks(input string when);
    ring_cycles(4);
    if (core_bank_held != u_ring.bank_ready) begin
      fail($sformatf("%s: core holds banks %b for the ring, ring has %b ready", when, core_bank_held,
                     u_ring.bank_ready));
    end
  endtask

  // stop and restart figures, counted from the ring edge at which CTRL changes
  int  smp_edge_count = 0;
  int  smp_edge_mark = 0;
  int  smp_gated = 0;
  int  smp_first_live = 0;
  int  core_edges = 0;
  int  core_gated = 0;
  int  core_ready_edge = 0;
  int  max_stop = 0;
  int  max_restart = 0;

  // The sample edges are a free-running count that the ring edge marks. It
  // changes with a nonblocking assignment because smp_gclk rises in the same
  // time step as smp_clk, and a blocking count would be read before or after
  // its increment, as the simulator orders the two processes.
  always @(posedge ring_clk) begin
    if (u_ring.ctrl != u_ring.ctrl_next) begin
      smp_edge_mark   = smp_edge_count;
      smp_gated       = 0;
      smp_first_live  = 0;
      core_edges      = 0;
      core_gated      = 0;
      core_ready_edge = 0;
    end
  end

  always @(posedge smp_clk) begin
    smp_edge_count <= smp_edge_count + 1;
  end

  always @(posedge smp_gclk) begin
    smp_gated++;
    if ((smp_first_live == 0) && smp_rst_n) begin
      smp_first_live = smp_edge_count + 1 - smp_edge_mark;
    end
  end

  always @(posedge core_clk) begin
    core_edges++;
    if ((core_ready_edge == 0) && core_ready) begin
      core_ready_edge = core_edges;
    end
  end

  always @(posedge core_gclk) begin
    core_gated++;
  end

  // core_ready only while the core logic is clocked and out of reset
  always @(posedge core_clk) begin
    if (checking && rst_n && core_ready && (!core_rst_n || !u_clkrst.core_enable)) begin
      fail("core_ready high while the core logic is stopped or in reset");
    end
  end

  // The dwell port reads the core logic while the gate's enable is high or was
  // high one edge before, so a soft reset must assert at least two core_clk
  // edges after the enable fell.
  int core_closed_edges = 0;

  always @(posedge core_clk) begin
    if (core_open) begin
      core_closed_edges = 0;
    end else begin
      core_closed_edges++;
    end
  end

  always @(negedge core_rst_n) begin
    if (checking && rst_n && core_closed_edges < 2) begin
      fail($sformatf("core soft reset asserted %0d core_clk edges after core_open fell", core_closed_edges));
    end
  end

  // a soft reset may only assert behind a closed gate
  always @(negedge core_rst_n) begin
    if (checking && rst_n && u_clkrst.core_enable) begin
      fail("core soft reset asserted with the gate open");
    end
  end

  always @(negedge smp_rst_n) begin
    if (checking && rst_n && u_clkrst.smp_enable) begin
      fail("sample soft reset asserted with the gate open");
    end
  end

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic check_stop(input string name, input int gated);
    $display("stop_cycles %s %0d", name, gated);
    if (gated > max_stop) begin
      max_stop = gated;
    end
    if ((gated < 3) || (gated > 4)) begin
      fail($sformatf("%s stop took %0d edges", name, gated));
    end
  endtask

  task automatic check_restart(input string name, input int first, input int low, input int high);
    $display("restart_cycles %s %0d", name, first);
    if (first > max_restart) begin
      max_restart = first;
    end
    if ((first < low) || (first > high)) begin
      fail($sformatf("%s restart took %0d edges", name, first));
    end
  endtask

  initial begin
    #2_000_000;
    $error("FAIL watchdog");
    $finish;
  end

  initial begin
    logic [31:0] value;
    logic [2:0]  status;
    logic [1:0]  release_before;
    int          seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($value$plusargs("inject=%s", inject)) begin
      $display("injecting %s", inject);
    end

    // rst_n falls only after two edges of every clock, so that each reset
    // synchronizer leaves its random start value and sees the reset fall.
    fork
      repeat (2) @(negedge ring_clk);
      repeat (2) @(negedge smp_clk);
      repeat (2) @(negedge core_clk);
    join
    rst_n = 1'b0;
    #120;
    rst_n = 1'b1;
    checking = 1'b1;
    ring_cycles(6);

    // reset values and reads
    read_check(14'h000, 32'h444D_5301, DONE);
    read_check(14'h001, 32'h0, DONE);
    wait_state(32'h0000_07FF, 32'h0);
    read_check(14'h005, 32'h0, DONE);
    read_check(14'h010, 32'h0, DONE);
    read_check(14'h045, 32'h0, DONE);

    // Sample registers after the power-on reset. AGC_BLOCK is write-only, so
    // its value is taken at the register's output.
    if ((agc_block != 14'd12800) || agc_fixed || (agc_gain != 5'd0)) begin
      fail($sformatf("sample registers after reset: AGC_BLOCK %0d, AGC_FIXED %0d gain %0d",
                     agc_block, agc_fixed, agc_gain));
    end

    // frames for other nodes pass with the hop count stepped down
    frame(8'd3, 1'b0, 14'h000, 32'h1234_5678, 32'h1234_5678, 3'd0, 1'b1, value, status);
    frame(8'd1, 1'b1, 14'h001, 32'h0000_000F, 32'd0, 3'd0, 1'b0, value, status);
    read_check(14'h001, 32'h0, DONE);

    // bad addresses
    read_check(14'h006, 32'h0, BAD);
    read_check(14'h049, 32'h0, BAD);
    read_check(14'h100, 32'h0, BAD);
    read_check(14'h003, 32'h0, BAD);
    read_check(14'h3FFF, 32'h0, BAD);
    write_check(14'h000, 32'h1, BAD);
    write_check(14'h002, 32'h1, BAD);
    write_check(14'h800, 32'h1, BAD);
    write_check(14'h108, 32'h1, BAD);
    write_check(14'h182, 32'h1, BAD);
    set_reserved = 1'b1;
    read_check(14'h000, 32'h0, BAD);
    write_check(14'h001, 32'h2, BAD);
    set_reserved = 1'b0;
    read_check(14'h001, 32'h0, DONE);

    // a strobe inside a frame abandons it before its write
    push_byte(8'h00, 1'b1, 8'hFF, 1'b1);
    push_byte(8'h80, 1'b0, 8'h80, 1'b1);
    push_byte(8'h01, 1'b0, 8'h01, 1'b1);
    push_byte(8'h00, 1'b0, 8'h00, 1'b1);
    push_byte(8'h00, 1'b0, 8'h00, 1'b1);
    push_byte(8'h00, 1'b0, 8'h00, 1'b1);
    read_check(14'h001, 32'h0, DONE);

    // writes into the core: one pending, then the next
    core_hold_ack = 1'b1;
    write_check(14'h100, 32'h0000_0123, DONE);
    write_check(14'h101, 32'h0000_0456, REFUSED);
    read_check(14'h002, 32'h0000_0010, DONE);
    core_hold_ack = 1'b0;
    wait_state(32'h0000_0010, 32'h0);
    if ((core_last_addr != 14'h100) || (core_last_data != 32'h123)) begin
      fail("core write performed with wrong address or data");
    end
    write_check(14'h225, 32'hCAFE_0001, DONE);
    write_check(14'h2A5, 32'hCAFE_0001, BAD);
    wait_state(32'h0000_0010, 32'h0);
    write_check(14'h5FF, 32'hCAFE_0002, DONE);
    wait_state(32'h0000_0010, 32'h0);
    if (core_writes != 3) begin
      fail($sformatf("%0d core writes performed of 3", core_writes));
    end
    read_check(14'h005, 32'h0000_0003, DONE);

    // writes into the sample domain
    write_check(14'h180, 32'h0000_0200, DONE);
    wait_state(32'h0000_0020, 32'h0);
    write_check(14'h181, 32'h0000_0017, DONE);
    wait_state(32'h0000_0020, 32'h0);
    if ((agc_block != 14'h200) || !agc_fixed || (agc_gain != 5'd11)) begin
      fail("sample-domain registers not written");
    end
    read_check(14'h005, 32'h0002_0003, DONE);

    // snapshot
    write_check(14'h003, 32'h0, DONE);
    wait_state(32'h0000_0040, 32'h0);
    read_check(14'h040, 32'd1000, DONE);
    read_check(14'h041, 32'd7, DONE);
    read_check(14'h042, 32'd2, DONE);
    for (int i = 0; i < 6; i++) begin
      read_check(14'h043 + 14'(i), 32'h100 * (i + 1) + 3, DONE);
    end

    // results
    give_result(32'h0012_3456);
    ring_cycles(6);
    read_check(14'h010, 32'h0012_3456, DONE);
    read_check(14'h011, 32'h0012_345B, DONE);
    read_check(14'h025, 32'h0012_3456 ^ (32'h1111 * 5), DONE);

    // response banks
    read_check(14'h800, 32'h0, REFUSED);
    read_check(14'h880, 32'h0, REFUSED);
    hand_over(1'b0);
    ring_cycles(6);
    read_check(14'h002, 32'h0000_0100, DONE);
    read_check(14'h805, 32'hB000_0005, DONE);
    read_check(14'h87F, 32'hB000_007F, DONE);
    read_check(14'h880, 32'h0, REFUSED);
    hand_over(1'b1);
    ring_cycles(6);
    read_check(14'h002, 32'h0000_0300, DONE);
    read_check(14'h8C3, 32'hB100_0043, DONE);
    release_before = rc_release_tgl;
    write_check(14'h004, 32'h0, DONE);
    read_check(14'h002, 32'h0000_0600, DONE);
    read_check(14'h805, 32'h0, REFUSED);
    if (rc_release_tgl != (release_before ^ 2'b01)) begin
      fail("bank 0 release not passed on");
    end
    write_check(14'h004, 32'h0, DONE);
    read_check(14'h002, 32'h0000_0000, DONE);
    write_check(14'h004, 32'h0, DONE);
    if (rc_release_tgl != (release_before ^ 2'b11)) begin
      fail("releases not passed on once each");
    end
    hand_over(1'b0);
    ring_cycles(6);
    read_check(14'h002, 32'h0000_0100, DONE);
    check_banks("after the hand-overs");

    // sample stop and restart
    write_check(14'h001, 32'h1, DONE);
    ring_cycles(4);
    check_stop("smp", smp_gated);
    wait_state(32'h0000_0001, 32'h1);
    write_check(14'h180, 32'h0000_0300, REFUSED);
    write_check(14'h003, 32'h0, REFUSED);
    write_check(14'h001, 32'h0, DONE);
    ring_cycles(4);
    check_restart("smp", smp_first_live, 4, 5);
    wait_state(32'h0000_0001, 32'h0);
    write_check(14'h180, 32'h0000_0300, DONE);
    wait_state(32'h0000_0020, 32'h0);

    // core stop and restart, with releases refused while stopping and stopped
    release_before = rc_release_tgl;
    write_check(14'h001, 32'h2, DONE);
    ring_cycles(4);
    check_stop("core", core_gated);
    if (core_ready) begin
      fail("core_ready high while stopped");
    end
    write_check(14'h004, 32'h0, REFUSED);
    wait_state(32'h0000_0002, 32'h2);
    write_check(14'h100, 32'h0, REFUSED);
    write_check(14'h004, 32'h0, REFUSED);
    read_check(14'h002, 32'h0000_0102, DONE);
    if (rc_release_tgl != release_before) begin
      fail("release passed on to a stopped core");
    end
    write_check(14'h001, 32'h0, DONE);
    ring_cycles(4);
    check_restart("core", core_ready_edge, 4, 5);
    wait_state(32'h0000_0002, 32'h0);

    // core soft reset from running, with a write pending
    core_hold_ack = 1'b1;
    write_check(14'h103, 32'h0000_0042, DONE);
    write_check(14'h001, 32'h8, DONE);
    wait_state(32'h0000_071A, 32'h0000_010A);
    if (rc_wr_tgl || u_ring.core_pending) begin
      fail("pending core write not dropped by the reset");
    end
    if (rc_release_tgl != 2'b00) begin
      fail("release toggles not cleared by the core reset");
    end
    write_check(14'h100, 32'h0, REFUSED);
    write_check(14'h004, 32'h0, REFUSED);
    read_check(14'h805, 32'hB000_0005, DONE);
    core_hold_ack = 1'b0;
    write_check(14'h001, 32'h0, DONE);
    ring_cycles(4);
    check_restart("core after reset", core_ready_edge, 7, 8);

    // the first frame after the release is served
    begin
      automatic int polls = 0;
      do begin
        read_word(14'h002, value);
        polls++;
      end while (value[3] && (polls < 50));
      write_check(14'h100, 32'h0000_0077, DONE);
      wait_state(32'h0000_0010, 32'h0);
      if (core_last_data != 32'h77) begin
        fail("first write after the core reset lost");
      end
    end

    // the bank kept through the reset is released to the core
    check_banks("after the core reset");
    write_check(14'h004, 32'h0, DONE);
    read_check(14'h002, 32'h0000_0400, DONE);
    if (rc_release_tgl != 2'b01) begin
      fail("release after the core reset not passed on");
    end
    check_banks("after the release that followed the core reset");

    // A hand-over at the last core edge before the stop of a core reset. The
    // ring must take the bank before it clears its side of the crossing.
    fill_bank(1'b1);
    cr_bank = 1'b1;
    fork
      write_check(14'h001, 32'h8, DONE);
      begin
        @(negedge core_clk iff u_clkrst.core_stop_seen);
        present_bank = 1'b1;
        @(negedge core_clk);
        present_bank = 1'b0;
        if (core_bank_held != 2'b10) begin
          fail("hand-over at the stop did not reach the core's record");
        end
      end
    join
    wait_state(32'h0000_070A, 32'h0000_060A);
    write_check(14'h001, 32'h0, DONE);
    wait_state(32'h0000_000A, 32'h0);
    check_banks("after a hand-over at the stop");
    read_check(14'h8C3, 32'hB100_0043, DONE);
    write_check(14'h004, 32'h0, DONE);
    read_check(14'h002, 32'h0000_0000, DONE);
    check_banks("after the last release");

    // sample soft reset of a stopped domain keeps the configuration
    write_check(14'h001, 32'h1, DONE);
    wait_state(32'h0000_0001, 32'h1);
    write_check(14'h001, 32'h5, DONE);
    wait_state(32'h0000_0005, 32'h5);
    if (smp_rst_n) begin
      fail("sample soft reset not asserted");
    end
    write_check(14'h001, 32'h0, DONE);
    ring_cycles(4);
    check_restart("smp after reset", smp_first_live, 6, 7);
    wait_state(32'h0000_0005, 32'h0);
    if (agc_block != 14'h300) begin
      fail("sample configuration lost in the soft reset");
    end
    write_check(14'h003, 32'h0, DONE);
    wait_state(32'h0000_0040, 32'h0);
    read_check(14'h042, 32'd3, DONE);

    // a snapshot refused while a domain is stopped
    write_check(14'h001, 32'h2, DONE);
    wait_state(32'h0000_0002, 32'h2);
    write_check(14'h003, 32'h0, REFUSED);
    write_check(14'h001, 32'h0, DONE);
    wait_state(32'h0000_000F, 32'h0);

    if (inject == "latency") begin
      push_byte(8'h55, 1'b0, 8'h56, 1'b1);
      ring_cycles(6);
    end

    $display("max stop_cycles %0d, max restart_cycles %0d", max_stop, max_restart);
    if (errors == 0) begin
      $display("PASS tb_ring");
    end else begin
      $error("FAIL tb_ring: %0d errors", errors);
    end
    $finish;
  end

endmodule
