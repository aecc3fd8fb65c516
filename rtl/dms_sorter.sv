// Sorter of the eight strongest codes, one entry a code at its best lag. Two
// insertion units take one result a cycle each, codes 0 to 15 and codes 16 to 31.
// At the end of the search the merge feeds the second list into the first unit,
// one entry a cycle, so the first unit then holds the final list.
module dms_sorter (
  // test enable of the local clock gates
  input  logic        scan_en,
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              res_valid,
  input  logic [13:0]       res_lag,
  input  logic [3:0]        res_index,
  input  logic [23:0]       res_mag_low,
  input  logic [23:0]       res_mag_high,
  input  logic              merge,
  output logic              busy,
  output logic [7:0]        entry_valid,
  output logic [7:0][4:0]   entry_code,
  output logic [7:0][13:0]  entry_lag,
  output logic [7:0][23:0]  entry_mag
);

  logic              merging;

  // Only the head of the second list is read, by the merge.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]        high_valid;
  logic [7:0][4:0]   high_code;
  logic [7:0][13:0]  high_lag;
  logic [7:0][23:0]  high_mag;
  /* verilator lint_on UNUSEDSIGNAL */

  // merge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merging <= 1'b0;
    end else if (clear) begin
      merging <= 1'b0;
    end else if (merge) begin
      merging <= 1'b1;
    end else if (merging && !high_valid[0]) begin
      merging <= 1'b0;
    end
  end

  assign busy = merging;

  // first unit
  logic        low_in_valid;
  logic [4:0]  low_in_code;
  logic [13:0] low_in_lag;
  logic [23:0] low_in_mag;

  assign low_in_valid = merging ? high_valid[0] : res_valid;
  assign low_in_code  = merging ? high_code[0] : {1'b0, res_index};
  assign low_in_lag   = merging ? high_lag[0] : res_lag;
  assign low_in_mag   = merging ? high_mag[0] : res_mag_low;

  // The ring copies the first list at dwell end as a held crossing, so its
  // entries stay on the ungated clock, and their fields have a reset.
  dms_sorter_insert #(
    .GATE_ENTRIES  (1'b0),
    .RESET_ENTRIES (1'b1)
  ) u_low (
    .scan_en  (scan_en),
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .in_valid (low_in_valid),
    .in_code  (low_in_code),
    .in_lag   (low_in_lag),
    .in_mag   (low_in_mag),
    .pop      (1'b0),
    .valid    (entry_valid),
    .code     (entry_code),
    .lag      (entry_lag),
    .mag      (entry_mag)
  );

  // second unit
  dms_sorter_insert u_high (
    .scan_en  (scan_en),
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .in_valid (res_valid && !merging),
    .in_code  ({1'b1, res_index}),
    .in_lag   (res_lag),
    .in_mag   (res_mag_high),
    .pop      (merging),
    .valid    (high_valid),
    .code     (high_code),
    .lag      (high_lag),
    .mag      (high_mag)
  );

endmodule
