// Sample-domain side of the ring writes and of the counter snapshot.
// A ring write arrives as a request toggle with held address and data, is
// performed in the first cycle that sees the synchronized toggle change, and
// is acknowledged by returning the toggle. A snapshot request copies the
// crossing buffer's write-side counters and the write count in one cycle.
module dms_regs_smp (
  // test enable of the local clock gates
  input  logic        scan_en,
  input  logic             clk,
  input  logic             ctl_rst_n,
  input  logic             rst_n,

  // ring writes
  input  logic             rs_wr_tgl,
  input  logic [13:0]      rs_wr_addr,
  input  logic [13:0]      rs_wr_data,
  output logic             sr_wr_ack_tgl,

  // snapshot
  input  logic             rs_snap_tgl,
  output logic             sr_snap_ack_tgl,
  output logic [2:0][31:0] sr_snap_count,
  input  logic [31:0]      accepted,
  input  logic [31:0]      refused,

  // configuration
  output logic [13:0]      agc_block,
  output logic             agc_fixed,
  output logic [4:0]       agc_gain
);

  logic        write_seen;
  logic        snap_seen;
  logic        write_now;
  logic [31:0] writes;
  logic        writes_gclk;
  logic        block_gclk;
  logic        fixed_gclk;

  dms_sync u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rs_wr_tgl),
    .q     (write_seen)
  );

  dms_sync u_snap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rs_snap_tgl),
    .q     (snap_seen)
  );

  assign write_now = write_seen != sr_wr_ack_tgl;

  // handshakes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sr_wr_ack_tgl   <= 1'b0;
      sr_snap_ack_tgl <= 1'b0;
      sr_snap_count   <= '0;
    end else begin
      sr_wr_ack_tgl <= write_seen;

      if (snap_seen != sr_snap_ack_tgl) begin
        sr_snap_ack_tgl  <= snap_seen;
        sr_snap_count[0] <= accepted;
        sr_snap_count[1] <= refused;
        sr_snap_count[2] <= writes;
      end
    end
  end

  // Configuration and the write count keep their values through a soft reset
  dms_clock_gate u_cg_writes (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .gclk        (writes_gclk)
  );

  always_ff @(posedge writes_gclk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      writes <= '0;
    end else begin
      writes <= writes + 1'b1;
    end
  end

  // Open in reset as well, so that the default is loaded on a clock edge where
  // a simulator sees no falling edge of the reset.
  dms_clock_gate u_cg_block (
    .clk         (clk),
    .enable      ((write_now && rs_wr_addr == dms_pkg::ADDR_AGC_BLOCK) || !ctl_rst_n),
    .test_enable (scan_en),
    .gclk        (block_gclk)
  );

  always_ff @(posedge block_gclk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      agc_block <= dms_pkg::AGC_BLOCK_DEFAULT;
    end else begin
      agc_block <= rs_wr_data[13:0];
    end
  end

  dms_clock_gate u_cg_fixed (
    .clk         (clk),
    .enable      (write_now && rs_wr_addr == dms_pkg::ADDR_AGC_FIXED),
    .test_enable (scan_en),
    .gclk        (fixed_gclk)
  );

  always_ff @(posedge fixed_gclk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      agc_fixed <= 1'b0;
      agc_gain  <= '0;
    end else begin
      agc_fixed <= rs_wr_data[0];
      agc_gain  <= rs_wr_data[5:1];
    end
  end

endmodule
