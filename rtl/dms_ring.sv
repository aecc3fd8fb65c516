// Control ring node: ring registers, stop and soft-reset control, and the
// ring side of every crossing with the core and sample domains.
// Writes for the other domains are held here and passed on by request toggles,
// one pending per domain. Results and counters come back as held data behind
// toggles and are copied into ring flops, and response reads go to the
// response RAM's port B while the host holds a ready bank.
module dms_ring (
  // test enable of the local clock gates
  input  logic        scan_en,
  input  logic             clk,
  input  logic             rst_n,

  // ring ports
  input  logic [7:0]       ctl_in_data,
  input  logic             ctl_in_frame,
  output logic [7:0]       ctl_out_data,
  output logic             ctl_out_frame,

  // stop and reset control
  output logic             core_stop_req,
  output logic             smp_stop_req,
  output logic             core_soft_reset,
  output logic             smp_soft_reset,
  input  logic             core_stopped,
  input  logic             smp_stopped,
  input  logic             core_released,
  input  logic             smp_released,

  // writes into the core
  output logic             rc_wr_tgl,
  output logic [13:0]      rc_wr_addr,
  output logic [31:0]      rc_wr_data,
  input  logic             cr_wr_ack_tgl,

  // writes into the sample domain
  output logic             rs_wr_tgl,
  output logic [13:0]      rs_wr_addr,
  output logic [13:0]      rs_wr_data,
  input  logic             sr_wr_ack_tgl,

  // counter snapshots
  output logic             rc_snap_tgl,
  input  logic             cr_snap_ack_tgl,
  input  logic [5:0][31:0] cr_snap_count,
  output logic             rs_snap_tgl,
  input  logic             sr_snap_ack_tgl,
  input  logic [2:0][31:0] sr_snap_count,

  // dwell results
  input  logic             cr_res_tgl,
  input  logic [31:0]      cr_res_status,
  input  logic [31:0]      cr_res_cycles,
  input  logic [15:0][31:0] cr_res_entry,
  output logic             rc_res_ack_tgl,

  // response banks
  input  logic             cr_bank_tgl,
  input  logic             cr_bank,
  output logic [1:0]       rc_release_tgl,
  output logic             resp_rd_en,
  output logic [7:0]       resp_rd_addr,
  input  logic [31:0]      resp_rd_data
);

  localparam logic [2:0] STATUS_DONE    = 3'b001;
  localparam logic [2:0] STATUS_REFUSED = 3'b010;
  localparam logic [2:0] STATUS_BAD     = 3'b100;

  // frame interface
  logic [13:0] read_addr;
  logic [31:0] read_data;
  logic        read_ram;
  logic [2:0]  read_status;
  logic        write;
  logic [13:0] write_addr;
  logic [31:0] write_data;
  logic [2:0]  write_status;

  // registers
  logic [3:0]       ctrl;
  logic [3:0]       ctrl_next;
  logic [15:0]      core_count;
  logic [15:0]      smp_count;
  logic [31:0]      result;
  logic [31:0]      est_cycles;
  logic [15:0][31:0] entry;
  logic [8:0][31:0] counter_copy;
  logic [1:0]       bank_ready;
  logic             read_bank;

  // crossing state
  logic core_soft_next;
  logic core_stop_held;
  logic smp_soft_next;
  logic core_clear;
  logic smp_clear;
  logic core_ack_seen;
  logic smp_ack_seen;
  logic core_snap_seen;
  logic smp_snap_seen;
  logic core_snap_done;
  logic smp_snap_done;
  logic result_seen;
  logic bank_seen;
  logic bank_done;
  logic core_pending;
  logic smp_pending;
  logic snap_pending;
  logic core_in_reset;
  logic smp_in_reset;
  logic core_open;
  logic smp_open;
  logic handover;
  logic [1:0] ready_next;
  logic reading_next;
  logic [1:0] release_next;
  logic core_copy_load;
  logic smp_copy_load;
  logic result_load;

  // gated clocks
  logic core_count_gclk;
  logic smp_count_gclk;
  logic core_copy_gclk;
  logic smp_copy_gclk;
  logic result_gclk;

  // write decode
  logic is_ctrl;
  logic is_snap;
  logic is_release;
  logic is_core;
  logic is_smp;
  logic ctrl_write;
  logic snap_write;
  logic release_write;
  logic core_write;
  logic smp_write;

  dms_ring_frame u_frame (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctl_in_data   (ctl_in_data),
    .ctl_in_frame  (ctl_in_frame),
    .ctl_out_data  (ctl_out_data),
    .ctl_out_frame (ctl_out_frame),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .read_ram      (read_ram),
    .read_status   (read_status),
    .write         (write),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_status  (write_status),
    .ram_read      (resp_rd_en),
    .ram_addr      (resp_rd_addr),
    .ram_data      (resp_rd_data)
  );

  // domain state
  assign core_in_reset = core_soft_reset || !core_released;
  assign smp_in_reset  = smp_soft_reset || !smp_released;
  assign core_open     = !ctrl[1] && !ctrl[3] && !core_stopped && !core_in_reset;
  assign smp_open      = !ctrl[0] && !ctrl[2] && !smp_stopped && !smp_in_reset;
  assign core_pending  = rc_wr_tgl != core_ack_seen;
  assign smp_pending   = rs_wr_tgl != smp_ack_seen;
  assign snap_pending  = (rc_snap_tgl != core_snap_done) || (rs_snap_tgl != smp_snap_done);

  // reads
  always_comb begin
    read_data   = '0;
    read_ram    = 1'b0;
    read_status = STATUS_DONE;

    if (read_addr == dms_pkg::ADDR_ID) begin
      read_data = dms_pkg::ID_VALUE;
    end else if (read_addr == dms_pkg::ADDR_CTRL) begin
      read_data = {28'd0, ctrl};
    end else if (read_addr == dms_pkg::ADDR_STATE) begin
      read_data = {21'd0, read_bank, bank_ready, 1'b0, snap_pending, smp_pending, core_pending,
                   core_in_reset, smp_in_reset, core_stopped, smp_stopped};
    end else if (read_addr == dms_pkg::ADDR_RING_COUNT) begin
      read_data = {smp_count, core_count};
    end else if (read_addr == dms_pkg::ADDR_RESULT) begin
      read_data = result;
    end else if (read_addr == dms_pkg::ADDR_EST_CYCLES) begin
      read_data = est_cycles;
    end else if (read_addr[13:4] == dms_pkg::ADDR_ENTRY[13:4]) begin
      read_data = entry[read_addr[3:0]];
    end else if (read_addr[13:4] == dms_pkg::ADDR_COUNTERS[13:4]) begin
      case (read_addr[3:0])
        4'd0:    read_data = counter_copy[0];
        4'd1:    read_data = counter_copy[1];
        4'd2:    read_data = counter_copy[2];
        4'd3:    read_data = counter_copy[3];
        4'd4:    read_data = counter_copy[4];
        4'd5:    read_data = counter_copy[5];
        4'd6:    read_data = counter_copy[6];
        4'd7:    read_data = counter_copy[7];
        4'd8:    read_data = counter_copy[8];
        default: read_status = STATUS_BAD;
      endcase
    end else if (read_addr[13:8] == dms_pkg::ADDR_RESPONSE[13:8]) begin
      if (bank_ready[read_addr[7]]) begin
        read_ram = 1'b1;
      end else begin
        read_status = STATUS_REFUSED;
      end
    end else begin
      read_status = STATUS_BAD;
    end
  end

  // writes
  assign is_ctrl    = write_addr == dms_pkg::ADDR_CTRL;
  assign is_snap    = write_addr == dms_pkg::ADDR_SNAP;
  assign is_release = write_addr == dms_pkg::ADDR_RELEASE;
  assign is_core    = (write_addr[13:3] == dms_pkg::ADDR_SEARCH_LEN[13:3])
                   || (write_addr[13:6] == dms_pkg::ADDR_SYNC_CODE[13:6])
                   || (write_addr[13:9] == dms_pkg::ADDR_MID_CODE[13:9]);
  assign is_smp     = write_addr[13:1] == dms_pkg::ADDR_AGC_BLOCK[13:1];

  always_comb begin
    ctrl_write    = 1'b0;
    snap_write    = 1'b0;
    release_write = 1'b0;
    core_write    = 1'b0;
    smp_write     = 1'b0;
    write_status  = STATUS_DONE;

    if (is_ctrl) begin
      ctrl_write = write;
    end else if (is_snap) begin
      if (core_open && smp_open && !snap_pending) begin
        snap_write = write;
      end else begin
        write_status = STATUS_REFUSED;
      end
    end else if (is_release) begin
      if (core_open) begin
        release_write = write;
      end else begin
        write_status = STATUS_REFUSED;
      end
    end else if (is_core) begin
      if (core_open && !core_pending) begin
        core_write = write;
      end else begin
        write_status = STATUS_REFUSED;
      end
    end else if (is_smp) begin
      if (smp_open && !smp_pending) begin
        smp_write = write;
      end else begin
        write_status = STATUS_REFUSED;
      end
    end else begin
      write_status = STATUS_BAD;
    end
  end

  // stop and soft reset
  // A soft reset asserts only once the domain is seen stopped. It holds the
  // stop until the reset bit is cleared and the ring has seen the domain in
  // reset, so a short reset pulse cannot slip past the release check.
  assign ctrl_next = ctrl_write ? write_data[3:0] : ctrl;

  // The core reset waits one more cycle after the stop is seen. A bank toggle
  // from the last edge before the gate closed can resolve one cycle after the
  // gate status, and it must be taken before the clear drops it.
  always_comb begin
    if (core_soft_reset) begin
      core_soft_next = ctrl_next[3] || core_released;
    end else begin
      core_soft_next = ctrl_next[3] && core_stopped && core_stop_held;
    end

    if (smp_soft_reset) begin
      smp_soft_next = ctrl_next[2] || smp_released;
    end else begin
      smp_soft_next = ctrl_next[2] && smp_stopped;
    end
  end

  // Our side of every crossing with a domain is cleared while its soft reset
  // is asserted, from the cycle it asserts on.
  assign core_clear = core_soft_next;
  assign smp_clear  = smp_soft_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl            <= '0;
      core_stop_held  <= 1'b0;
      core_soft_reset <= 1'b0;
      smp_soft_reset  <= 1'b0;
      core_stop_req   <= 1'b0;
      smp_stop_req    <= 1'b0;
    end else begin
      ctrl            <= ctrl_next;
      core_stop_held  <= core_stopped;
      core_soft_reset <= core_soft_next;
      smp_soft_reset  <= smp_soft_next;
      core_stop_req   <= ctrl_next[1] || ctrl_next[3] || core_soft_next;
      smp_stop_req    <= ctrl_next[0] || ctrl_next[2] || smp_soft_next;
    end
  end

  // synchronizers from the domains
  dms_sync_clear u_core_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (core_clear),
    .d     (cr_wr_ack_tgl),
    .q     (core_ack_seen)
  );

  dms_sync_clear u_smp_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (smp_clear),
    .d     (sr_wr_ack_tgl),
    .q     (smp_ack_seen)
  );

  dms_sync_clear u_core_snap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (core_clear),
    .d     (cr_snap_ack_tgl),
    .q     (core_snap_seen)
  );

  dms_sync_clear u_smp_snap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (smp_clear),
    .d     (sr_snap_ack_tgl),
    .q     (smp_snap_seen)
  );

  dms_sync_clear u_result_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (core_clear),
    .d     (cr_res_tgl),
    .q     (result_seen)
  );

  dms_sync_clear u_bank_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (core_clear),
    .d     (cr_bank_tgl),
    .q     (bank_seen)
  );

  // writes into the domains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rc_wr_tgl  <= 1'b0;
      rc_wr_addr <= '0;
      rc_wr_data <= '0;
      rs_wr_tgl  <= 1'b0;
      rs_wr_addr <= '0;
      rs_wr_data <= '0;
    end else begin
      if (core_clear) begin
        rc_wr_tgl <= 1'b0;
      end else if (core_write) begin
        rc_wr_tgl  <= !rc_wr_tgl;
        rc_wr_addr <= write_addr;
        rc_wr_data <= write_data;
      end

      if (smp_clear) begin
        rs_wr_tgl <= 1'b0;
      end else if (smp_write) begin
        rs_wr_tgl  <= !rs_wr_tgl;
        rs_wr_addr <= write_addr;
        rs_wr_data <= write_data[13:0];
      end
    end
  end

  // write counts
  dms_clock_gate u_cg_core_count (
    .clk         (clk),
    .enable      (core_write),
    .test_enable (scan_en),
    .gclk        (core_count_gclk)
  );

  always_ff @(posedge core_count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      core_count <= '0;
    end else begin
      core_count <= core_count + 1'b1;
    end
  end

  dms_clock_gate u_cg_sample_count (
    .clk         (clk),
    .enable      (smp_write),
    .test_enable (scan_en),
    .gclk        (smp_count_gclk)
  );

  always_ff @(posedge smp_count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      smp_count <= '0;
    end else begin
      smp_count <= smp_count + 1'b1;
    end
  end

  // counter snapshots
  // Each copy loads on the same synchronized toggle that marks its snapshot
  // done, so its gate opens in exactly the cycle of the old load.
  assign core_copy_load = !core_clear && (core_snap_seen != core_snap_done);
  assign smp_copy_load  = !smp_clear && (smp_snap_seen != smp_snap_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rc_snap_tgl    <= 1'b0;
      rs_snap_tgl    <= 1'b0;
      core_snap_done <= 1'b0;
      smp_snap_done  <= 1'b0;
    end else begin
      if (core_clear) begin
        rc_snap_tgl    <= 1'b0;
        core_snap_done <= 1'b0;
      end else begin
        if (snap_write) begin
          rc_snap_tgl <= !rc_snap_tgl;
        end
        if (core_snap_seen != core_snap_done) begin
          core_snap_done <= core_snap_seen;
        end
      end

      if (smp_clear) begin
        rs_snap_tgl   <= 1'b0;
        smp_snap_done <= 1'b0;
      end else begin
        if (snap_write) begin
          rs_snap_tgl <= !rs_snap_tgl;
        end
        if (smp_snap_seen != smp_snap_done) begin
          smp_snap_done <= smp_snap_seen;
        end
      end
    end
  end

  dms_clock_gate u_cg_core_copy (
    .clk         (clk),
    .enable      (core_copy_load),
    .test_enable (scan_en),
    .gclk        (core_copy_gclk)
  );

  always_ff @(posedge core_copy_gclk or negedge rst_n) begin
    if (!rst_n) begin
      counter_copy[8:3] <= '0;
    end else begin
      counter_copy[8:3] <= cr_snap_count;
    end
  end

  dms_clock_gate u_cg_sample_copy (
    .clk         (clk),
    .enable      (smp_copy_load),
    .test_enable (scan_en),
    .gclk        (smp_copy_gclk)
  );

  always_ff @(posedge smp_copy_gclk or negedge rst_n) begin
    if (!rst_n) begin
      counter_copy[2:0] <= '0;
    end else begin
      counter_copy[2:0] <= sr_snap_count;
    end
  end

  // dwell results
  assign result_load = !core_clear && (result_seen != rc_res_ack_tgl);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rc_res_ack_tgl <= 1'b0;
    end else if (core_clear) begin
      rc_res_ack_tgl <= 1'b0;
    end else if (result_seen != rc_res_ack_tgl) begin
      rc_res_ack_tgl <= result_seen;
    end
  end

  dms_clock_gate u_cg_result (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gclk        (result_gclk)
  );

  always_ff @(posedge result_gclk or negedge rst_n) begin
    if (!rst_n) begin
      result     <= '0;
      est_cycles <= '0;
      entry      <= '0;
    end else begin
      result     <= cr_res_status;
      est_cycles <= cr_res_cycles;
      entry      <= cr_res_entry;
    end
  end

  // response banks
  // A release frees the read bank before a hand-over in the same cycle is
  // applied, so the handed bank becomes the read bank if none is left ready.
  // The ready banks survive a core soft reset, because the core keeps its own
  // record of the banks the ring holds. Only the toggles restart from zero.
  assign handover = bank_seen != bank_done;

  always_comb begin
    ready_next   = bank_ready;
    reading_next = read_bank;
    release_next = rc_release_tgl;

    if (release_write && bank_ready[read_bank]) begin
      ready_next[read_bank]   = 1'b0;
      reading_next            = !read_bank;
      release_next[read_bank] = !rc_release_tgl[read_bank];
    end

    if (handover) begin
      if (ready_next == 2'b00) begin
        reading_next = cr_bank;
      end
      ready_next[cr_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_done      <= 1'b0;
      bank_ready     <= '0;
      read_bank      <= 1'b0;
      rc_release_tgl <= '0;
    end else if (core_clear) begin
      bank_done      <= 1'b0;
      bank_ready     <= ready_next;
      read_bank      <= reading_next;
      rc_release_tgl <= '0;
    end else begin
      bank_done      <= bank_seen;
      bank_ready     <= ready_next;
      read_bank      <= reading_next;
      rc_release_tgl <= release_next;
    end
  end

endmodule
