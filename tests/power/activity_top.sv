// Activity of every net of the design, from a given time to the end of the run
`timescale 1ns/1ps
`ifndef POWER_BENCH
`define POWER_BENCH moers_dms_tb
`endif
module power_activity_top;

  `POWER_BENCH bench ();

  initial begin
    string path;
    realtime from_ns;
    if (!$value$plusargs("activity=%s", path)) begin
      path = "activity.saif";
    end
    if (!$value$plusargs("activity_from_ns=%f", from_ns)) begin
      from_ns = 0.0;
    end
    #(from_ns);
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
