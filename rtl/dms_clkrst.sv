// Stop gates, reset synchronizers and stop status of the three clock domains.
// The core and sample clocks each pass a root gate whose enable is a ring
// request synchronized on the ungated clock, so a stopped domain still sees
// its restart. Each stoppable domain has a control reset on the ungated clock
// from rst_n alone, and a logic reset behind its gate that the ring's soft
// reset also asserts. In scan mode the gates are open and every reset is rst_n.
module dms_clkrst (
  input  logic core_clk,
  input  logic smp_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic scan_mode,

  // requests from the ring, ring_clk
  input  logic core_stop_req,
  input  logic smp_stop_req,
  input  logic core_soft_reset,
  input  logic smp_soft_reset,

  // gated clocks
  output logic core_gclk,
  output logic smp_gclk,

  // resets
  output logic ring_rst_n,
  output logic core_ctl_rst_n,
  output logic smp_ctl_rst_n,
  output logic core_rst_n,
  output logic smp_rst_n,

  // core runs and is out of reset, ungated core_clk
  output logic core_ready,
  // the core's root gate is open, ungated core_clk
  output logic core_open,

  // status for the ring, ring_clk
  output logic core_stopped,
  output logic smp_stopped,
  output logic core_released,
  output logic smp_released
);

  logic core_stop_seen;
  logic smp_stop_seen;
  logic core_enable;
  logic smp_enable;
  logic core_enable_ring;
  logic smp_enable_ring;
  logic core_soft_rst_n;
  logic smp_soft_rst_n;
  logic core_live;
  logic smp_live;

  // control resets
  dms_reset_sync u_ring_rst (
    .clk        (ring_clk),
    .arst_n     (rst_n),
    .scan_mode  (scan_mode),
    .scan_rst_n (rst_n),
    .rst_n      (ring_rst_n)
  );

  dms_reset_sync u_core_ctl_rst (
    .clk        (core_clk),
    .arst_n     (rst_n),
    .scan_mode  (scan_mode),
    .scan_rst_n (rst_n),
    .rst_n      (core_ctl_rst_n)
  );

  dms_reset_sync u_smp_ctl_rst (
    .clk        (smp_clk),
    .arst_n     (rst_n),
    .scan_mode  (scan_mode),
    .scan_rst_n (rst_n),
    .rst_n      (smp_ctl_rst_n)
  );

  // core stop gate
  dms_sync u_core_stop_sync (
    .clk   (core_clk),
    .rst_n (core_ctl_rst_n),
    .d     (core_stop_req),
    .q     (core_stop_seen)
  );

  // The enable resets to open, so the logic reset can release after power-on
  always_ff @(posedge core_clk or negedge core_ctl_rst_n) begin
    if (!core_ctl_rst_n) begin
      core_enable <= 1'b1;
    end else begin
      core_enable <= !core_stop_seen;
    end
  end

  dms_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (core_enable),
    .test_enable (scan_mode),
    .gclk        (core_gclk)
  );

  // sample stop gate
  dms_sync u_smp_stop_sync (
    .clk   (smp_clk),
    .rst_n (smp_ctl_rst_n),
    .d     (smp_stop_req),
    .q     (smp_stop_seen)
  );

  always_ff @(posedge smp_clk or negedge smp_ctl_rst_n) begin
    if (!smp_ctl_rst_n) begin
      smp_enable <= 1'b1;
    end else begin
      smp_enable <= !smp_stop_seen;
    end
  end

  dms_clock_gate u_smp_gate (
    .clk         (smp_clk),
    .enable      (smp_enable),
    .test_enable (scan_mode),
    .gclk        (smp_gclk)
  );

  // logic resets behind the gates
  // The soft reset is kept off the synchronizer in scan mode, so the tester
  // alone controls its asynchronous reset there.
  assign core_soft_rst_n = rst_n & (scan_mode | !core_soft_reset);
  assign smp_soft_rst_n  = rst_n & (scan_mode | !smp_soft_reset);

  dms_reset_sync u_core_rst (
    .clk        (core_gclk),
    .arst_n     (core_soft_rst_n),
    .scan_mode  (scan_mode),
    .scan_rst_n (rst_n),
    .rst_n      (core_rst_n)
  );

  dms_reset_sync u_smp_rst (
    .clk        (smp_gclk),
    .arst_n     (smp_soft_rst_n),
    .scan_mode  (scan_mode),
    .scan_rst_n (rst_n),
    .rst_n      (smp_rst_n)
  );

  // out of reset, one edge after the release
  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_live <= 1'b0;
    end else begin
      core_live <= 1'b1;
    end
  end

  always_ff @(posedge smp_gclk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_live <= 1'b0;
    end else begin
      smp_live <= 1'b1;
    end
  end

  // A soft reset clears core_live only after the stop has closed the gate,
  // when core_ready is already low, so its asynchronous edge is masked here.
  assign core_ready = core_enable & !core_stop_seen & core_live;
  assign core_open  = core_enable;

  // status back to the ring
  dms_sync #(.RESET_VALUE(1'b1)) u_core_enable_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_enable),
    .q     (core_enable_ring)
  );

  dms_sync #(.RESET_VALUE(1'b1)) u_smp_enable_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (smp_enable),
    .q     (smp_enable_ring)
  );

  dms_sync u_core_release_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_live),
    .q     (core_released)
  );

  dms_sync u_smp_release_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (smp_live),
    .q     (smp_released)
  );

  assign core_stopped = !core_enable_ring;
  assign smp_stopped  = !smp_enable_ring;

endmodule
