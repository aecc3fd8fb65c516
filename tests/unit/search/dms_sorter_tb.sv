// Sorter alone: every code in every burst, many equal magnitudes, then the merge
`timescale 1ns / 1ps

module dms_sorter_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #2 clk = !clk;

  logic [63:0] stream [640];
  logic [31:0] entries [16];

  initial begin
    $readmemh("tests/cases/search/sorter_stream.hex", stream);
    $readmemh("tests/cases/search/sorter_entries.hex", entries);
  end

  logic              clear = 1'b0;
  logic              res_valid = 1'b0;
  logic [13:0]       res_lag = '0;
  logic [3:0]        res_index = '0;
  logic [23:0]       res_mag_low = '0;
  logic [23:0]       res_mag_high = '0;
  logic              merge = 1'b0;
  logic              busy;
  logic [7:0]        entry_valid;
  logic [7:0][4:0]   entry_code;
  logic [7:0][13:0]  entry_lag;
  logic [7:0][23:0]  entry_mag;

  dms_sorter u_sorter (
    .scan_en      (1'b0),
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .res_valid    (res_valid),
    .res_lag      (res_lag),
    .res_index    (res_index),
    .res_mag_low  (res_mag_low),
    .res_mag_high (res_mag_high),
    .merge        (merge),
    .busy         (busy),
    .entry_valid  (entry_valid),
    .entry_code   (entry_code),
    .entry_lag    (entry_lag),
    .entry_mag    (entry_mag)
  );

  int errors = 0;

  initial begin
    // The reset falls after two clock edges with it released, so that
    // registers behind a closed clock gate see it fall from a random start.
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // a partial list first, to check that clear empties it
    res_valid    = 1'b1;
    res_mag_low  = 24'hFFFFFF;
    res_mag_high = 24'hFFFFFF;
    @(negedge clk);
    res_valid = 1'b0;
    clear     = 1'b1;
    @(negedge clk);
    clear = 1'b0;

    // results back to back, 32 codes in 16 cycles for every lag
    for (int cycle = 0; cycle < 640; cycle++) begin
      res_valid    = 1'b1;
      res_lag      = 14'(stream[cycle][63:52]);
      res_index    = stream[cycle][51:48];
      res_mag_low  = stream[cycle][47:24];
      res_mag_high = stream[cycle][23:0];
      @(negedge clk);
    end
    res_valid = 1'b0;

    merge = 1'b1;
    @(negedge clk);
    merge = 1'b0;
    @(negedge clk);
    while (busy) begin
      @(negedge clk);
    end

    for (int k = 0; k < 8; k++) begin
      logic [31:0] word_a;
      logic [31:0] word_b;
      word_a = {entry_valid[k], 2'b00, entry_code[k], 10'd0, entry_lag[k]};
      word_b = {8'd0, entry_mag[k]};
      if (word_a !== entries[2 * k] || word_b !== entries[2 * k + 1]) begin
        errors++;
        $display("entry %0d: %08x %08x, model %08x %08x", k, word_a, word_b,
                 entries[2 * k], entries[2 * k + 1]);
      end
    end
    if (errors != 0) begin
      $fatal(1, "dms_sorter_tb: %0d errors", errors);
    end
    $display("dms_sorter_tb: 1280 results, 8 entries checked, PASS");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "dms_sorter_tb: watchdog");
  end

endmodule
