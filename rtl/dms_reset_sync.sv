// Reset synchronizer with scan bypass
module dms_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  input  logic scan_rst_n,
  output logic rst_n
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // In scan mode the tester drives every reset from rst_n directly
  assign rst_n = scan_mode ? scan_rst_n : sync;

endmodule
