// Ring host: sends frames, checks the forwarded bytes and collects replies
`timescale 1ns/1ps
module dms_tb_ring_host
  import dms_tb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       checking,
  output logic [7:0] ctl_in_data,
  output logic       ctl_in_frame,
  input  logic [7:0] ctl_out_data,
  input  logic       ctl_out_frame
);

  // Bytes are driven at the falling edge and read back at the falling edge, so a byte
  // sampled at edge n and driven after edge n+2 is seen three falling edges later.
  localparam int LATENCY = 3;
  localparam int POSITION_IDLE = 8;

  typedef struct packed {
    logic        frame;
    logic [7:0]  data;
    logic [3:0]  position;
    logic        addressed;
    logic        write;
    logic [15:0] tag;
  } ring_byte_t;

  ring_byte_t queue[$];
  ring_byte_t history[$];

  // reply of the last finished frame
  logic [15:0] reply_tag = '1;
  logic [31:0] reply_data;
  logic [7:0]  reply_status;
  logic [31:0] collected;
  logic [15:0] next_tag = '0;

  // Edge at which the node took byte 7 of a frame, where writes take effect. Frames of
  // two threads can follow each other back to back, so the time is kept for each tag.
  int          driven_position = POSITION_IDLE;
  logic [15:0] driven_tag;
  realtime     accept_times[16];
  realtime     accept_time = 0;

  // One thread at a time queues a frame; the reply is awaited outside the lock
  bit          sending = 1'b0;
  logic [3:0]  ctrl_shadow = 4'h0;

  // sets bit 6 of B1, which the node must answer with bad address
  bit force_reserved = 1'b0;

  // Idle bytes count up from 0x40 instead of being random, so that each byte around a
  // release can be told from the others and from the 0 of a node in reset
  bit         mark_idle = 1'b0;
  logic [7:0] mark = 8'h40;

  // counts for the crossing checks
  int accepted_core = 0;
  int accepted_smp = 0;

  initial begin
    ctl_in_data = '0;
    ctl_in_frame = 1'b0;
  end

  // Checker before driver
  always @(negedge ring_clk) begin
    ring_byte_t current;
    ring_byte_t seen;
    logic [7:0] expected;

    if (history.size() == LATENCY) begin
      seen = history.pop_front();
      if (checking && !$isunknown(seen)) begin
        expected = seen.data;
        if (seen.position == 0) begin
          expected = seen.addressed ? 8'hFF : seen.data - 8'd1;
        end
        if (ctl_out_frame !== seen.frame) begin
          fail($sformatf("ring: ctl_out_frame %b where %b was due (tag %0d position %0d)",
                         ctl_out_frame, seen.frame, seen.tag, seen.position));
        end
        if (seen.addressed && !seen.write && seen.position >= 3 && seen.position <= 6) begin
          collected = {collected[23:0], ctl_out_data};
        end else if (seen.addressed && seen.position == 7) begin
          reply_data = collected;
          reply_status = ctl_out_data;
          reply_tag = seen.tag;
          if (!(ctl_out_data inside {8'h01, 8'h02, 8'h04})) begin
            fail($sformatf("ring: status %h is not exactly one of done, refused and bad (tag %0d)",
                           ctl_out_data, seen.tag));
          end
          if (!seen.write && ctl_out_data != 8'h01 && collected != 32'h0) begin
            fail($sformatf("ring: a read with status %h returned %h, not zero", ctl_out_data,
                           collected));
          end
        end else if (ctl_out_data !== expected) begin
          fail($sformatf("ring: ctl_out_data %h where %h was due (tag %0d position %0d)",
                         ctl_out_data, expected, seen.tag, seen.position));
        end
      end
    end

    if (queue.size() > 0) begin
      current = queue.pop_front();
    end else begin
      current = '0;
      current.data = 8'($urandom);
      current.position = 4'(POSITION_IDLE);
      if (mark_idle) begin
        current.data = mark;
        mark = mark == 8'h7F ? 8'h40 : mark + 8'd1;
      end
    end
    ctl_in_data <= current.data;
    ctl_in_frame <= current.frame;
    driven_position = int'(current.position);
    driven_tag = current.tag;
    history.push_back(current);
  end

  // A read takes its data at the edge that samples B3
  realtime     capture_times[16];

  always @(posedge ring_clk) begin
    if (driven_position == 7) begin
      accept_times[driven_tag[3:0]] = $realtime;
    end
    if (driven_position == 3) begin
      capture_times[driven_tag[3:0]] = $realtime;
    end
  end

  // Queue one frame, or its first bytes only when length is under 8
  task automatic send(input logic [7:0] hop, input logic write, input logic [13:0] address,
                      input logic [31:0] data, input int length, output logic [15:0] tag);
    logic [7:0] bytes[8];
    ring_byte_t item;

    bytes[0] = hop;
    bytes[1] = {write, force_reserved, address[13:8]};
    bytes[2] = address[7:0];
    bytes[3] = data[31:24];
    bytes[4] = data[23:16];
    bytes[5] = data[15:8];
    bytes[6] = data[7:0];
    bytes[7] = 8'h00;
    tag = next_tag;
    next_tag++;
    for (int position = 0; position < length; position++) begin
      item = '0;
      item.frame = (position == 0);
      item.data = bytes[position];
      item.position = 4'(position);
      item.addressed = (hop == 8'h00);
      item.write = write;
      item.tag = tag;
      queue.push_back(item);
    end
  endtask

  task automatic acquire();
    while (sending) begin
      @(negedge ring_clk);
    end
    sending = 1'b1;
  endtask

  // Queue a frame under the lock, and give the lock up once its last byte is on the ring
  task automatic queue_frame(input logic [7:0] hop, input logic write, input logic [13:0] address,
                             input logic [31:0] data, output logic [15:0] tag);
    send(hop, write, address, data, 8, tag);
    while (queue.size() > 0) begin
      @(negedge ring_clk);
    end
    sending = 1'b0;
  endtask

  task automatic await_reply(input logic [15:0] tag, input logic [13:0] address,
                             output logic [31:0] read_data, output logic [7:0] status);
    int waited;
    waited = 0;
    while (reply_tag != tag && waited < LATENCY + 4) begin
      @(negedge ring_clk);
      waited++;
    end
    if (reply_tag != tag) begin
      fail($sformatf("ring: no reply to the frame for address %h", address));
      read_data = 'x;
      status = 'x;
      return;
    end
    read_data = reply_data;
    status = reply_status;
    accept_time = accept_times[tag[3:0]];
  endtask

  // One complete frame and its reply
  task automatic transfer(input logic [7:0] hop, input logic write, input logic [13:0] address,
                          input logic [31:0] data, output logic [31:0] read_data,
                          output logic [7:0] status);
    logic [15:0] tag;
    acquire();
    queue_frame(hop, write, address, data, tag);
    if (hop != 8'h00) begin
      repeat (LATENCY + 1) @(negedge ring_clk);
      read_data = '0;
      status = '0;
      return;
    end
    await_reply(tag, address, read_data, status);
  endtask

  // CTRL takes the shadow as it stands when the frame is queued, so two threads that each
  // change their own bit never undo each other
  task automatic write_ctrl(input int index, input bit value);
    logic [15:0] tag;
    logic [31:0] unused;
    logic [7:0] status;
    acquire();
    ctrl_shadow[index] = value;
    queue_frame(8'h00, 1'b1, REG_CTRL, {28'h0, ctrl_shadow}, tag);
    await_reply(tag, REG_CTRL, unused, status);
    if (status != 8'h01) begin
      fail($sformatf("ring: CTRL write came back with status %h", status));
    end
  endtask

  // A CTRL write followed by a read, with a number of idle bytes between the two frames, so
  // that the read takes its data a set number of ring cycles after the CTRL change. The
  // accept time stays that of the CTRL write.
  task automatic write_ctrl_then_read(input int index, input bit value, input int gap,
                                      input logic [13:0] address, output logic [31:0] read_data,
                                      output logic [7:0] status, output realtime read_at);
    logic [15:0] ctrl_tag;
    logic [15:0] read_tag;
    ring_byte_t item;
    realtime ctrl_time;
    int waited;
    acquire();
    ctrl_shadow[index] = value;
    send(8'h00, 1'b1, REG_CTRL, {28'h0, ctrl_shadow}, 8, ctrl_tag);
    for (int count = 0; count < gap; count++) begin
      item = '0;
      item.data = 8'($urandom);
      item.position = 4'(POSITION_IDLE);
      queue.push_back(item);
    end
    send(8'h00, 1'b0, address, 32'h0, 8, read_tag);

    waited = 0;
    while (reply_tag != ctrl_tag && waited < 8 + gap + LATENCY + 4) begin
      @(negedge ring_clk);
      waited++;
    end
    if (reply_tag != ctrl_tag || reply_status != 8'h01) begin
      fail($sformatf("ring: CTRL write ahead of a read came back with status %h", reply_status));
    end
    ctrl_time = accept_times[ctrl_tag[3:0]];
    while (queue.size() > 0) begin
      @(negedge ring_clk);
    end
    sending = 1'b0;
    await_reply(read_tag, address, read_data, status);
    read_at = capture_times[read_tag[3:0]];
    accept_time = ctrl_time;
  endtask

  // Single attempts
  task automatic write_once(input logic [13:0] address, input logic [31:0] data,
                            output logic [7:0] status);
    logic [31:0] unused;
    transfer(8'h00, 1'b1, address, data, unused, status);
    if (status[STATUS_DONE] && !status[STATUS_REFUSED] && !status[STATUS_BAD]) begin
      count_write(address);
    end
  endtask

  task automatic read_once(input logic [13:0] address, output logic [31:0] data,
                           output logic [7:0] status);
    transfer(8'h00, 1'b0, address, 32'h0, data, status);
  endtask

  function automatic void count_write(input logic [13:0] address);
    case (write_domain(address))
      DOMAIN_CORE: accepted_core++;
      DOMAIN_SMP:  accepted_smp++;
      default: ;
    endcase
  endfunction

  // A write that a stopped or busy domain refuses is repeated, as the host must
  task automatic write(input logic [13:0] address, input logic [31:0] data,
                       input int tries = 400);
    logic [7:0] status;
    for (int attempt = 0; attempt < tries; attempt++) begin
      write_once(address, data, status);
      if (status[STATUS_BAD]) begin
        fail($sformatf("ring: write to %h came back with bad address", address));
        return;
      end
      if (status[STATUS_DONE] && !status[STATUS_REFUSED]) begin
        return;
      end
      if (!status[STATUS_REFUSED]) begin
        fail($sformatf("ring: write to %h came back with status %h", address, status));
        return;
      end
    end
    fail($sformatf("ring: write to %h refused %0d times", address, tries));
  endtask

  task automatic read(input logic [13:0] address, output logic [31:0] data);
    logic [7:0] status;
    read_once(address, data, status);
    if (status != 8'h01) begin
      fail($sformatf("ring: read of %h came back with status %h", address, status));
    end
  endtask

  task automatic expect_read(input logic [13:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = '1, input string what = "");
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("ring: %s read %h at %h where %h was due (mask %h)",
                     what, data, address, expected, mask));
    end
  endtask

endmodule
