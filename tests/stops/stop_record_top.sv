// The bench with a monitor on each root gate
`timescale 1ns/1ps
module stop_record_top;

  moers_dms_tb bench ();

  // CTRL bits 1 and 3 stop the core, bits 0 and 2 the sample domain
  stop_monitor #(.DOMAIN("core")) core_monitor (
    .clock       (bench.dut.core_clk),
    .gated_clock (bench.dut.u_clkrst.core_gclk),
    .logic_rst_n (bench.dut.u_clkrst.core_rst_n),
    .request     (bench.dut.u_ring.ctrl[1] | bench.dut.u_ring.ctrl[3]),
    .ring_clock  (bench.dut.ring_clk),
    .rst_n       (bench.dut.rst_n)
  );

  stop_monitor #(.DOMAIN("sample")) sample_monitor (
    .clock       (bench.dut.smp_clk),
    .gated_clock (bench.dut.u_clkrst.smp_gclk),
    .logic_rst_n (bench.dut.u_clkrst.smp_rst_n),
    .request     (bench.dut.u_ring.ctrl[0] | bench.dut.u_ring.ctrl[2]),
    .ring_clock  (bench.dut.ring_clk),
    .rst_n       (bench.dut.rst_n)
  );

endmodule
