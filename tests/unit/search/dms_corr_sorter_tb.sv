// Correlator and sorter against the model's magnitudes and entries
`timescale 1ns / 1ps

module dms_corr_sorter_tb;

  parameter int LANES = 8;

  localparam int CYCLES = (256 + LANES - 1) / LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  // The checks start when the reset first falls.
  logic checking = 1'b0;

  always #2 clk = !clk;

  // vectors
  logic [31:0] params [8];
  logic [31:0] codes [64];
  logic [31:0] words [4096];
  logic [23:0] mags [131072];
  logic [31:0] entries [16];

  initial begin
    $readmemh("tests/cases/search/params.hex", params);
    $readmemh("tests/cases/search/codes.hex", codes);
    $readmemh("tests/cases/search/words.hex", words);
    $readmemh("tests/cases/search/mags.hex", mags);
    $readmemh("tests/cases/search/entries.hex", entries);
  end

  // units
  logic        search_start = 1'b0;
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic        smp_ready;
  logic        code_wr = 1'b0;
  logic [5:0]  code_wr_addr = '0;
  logic [31:0] code_wr_data = '0;
  logic        code_wr_done;
  logic        res_valid;
  logic [13:0] res_lag;
  logic [3:0]  res_index;
  logic [23:0] res_mag_low;
  logic [23:0] res_mag_high;
  logic        idle;
  logic        clear = 1'b0;
  logic        merge = 1'b0;
  logic        busy;
  logic [7:0]        entry_valid;
  logic [7:0][4:0]   entry_code;
  logic [7:0][13:0]  entry_lag;
  logic [7:0][23:0]  entry_mag;

  dms_corr #(.LANES(LANES)) u_corr (
    .scan_en      (1'b0),
    .clk          (clk),
    .rst_n        (rst_n),
    .ctl_rst_n    (rst_n),
    .search_start (search_start),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_ready    (smp_ready),
    .code_wr      (code_wr),
    .code_wr_addr (code_wr_addr),
    .code_wr_data (code_wr_data),
    .code_wr_done (code_wr_done),
    .res_valid    (res_valid),
    .res_lag      (res_lag),
    .res_index    (res_index),
    .res_mag_low  (res_mag_low),
    .res_mag_high (res_mag_high),
    .idle         (idle)
  );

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

  // result checks
  int errors = 0;
  int checked = 0;

  always @(negedge clk) begin
    if (checking && rst_n && res_valid) begin
      int base;
      base = 32 * int'(res_lag);
      if (res_mag_low !== mags[base + int'(res_index)]) begin
        errors++;
        if (errors < 10) begin
          $display("lag %0d code %0d: magnitude %0d, model %0d", res_lag, res_index,
                   res_mag_low, mags[base + int'(res_index)]);
        end
      end
      if (res_mag_high !== mags[base + 16 + int'(res_index)]) begin
        errors++;
        if (errors < 10) begin
          $display("lag %0d code %0d: magnitude %0d, model %0d", res_lag, 16 + res_index,
                   res_mag_high, mags[base + 16 + int'(res_index)]);
        end
      end
      checked += 2;
    end
  end

  // sample period in the backlog
  int cycle_count = 0;
  int last_accept = -1;
  int longest = 0;
  int shortest = 1000;
  int accepted = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  task automatic write_code(input int address, input logic [31:0] data);
    @(negedge clk);
    code_wr      = 1'b1;
    code_wr_addr = 6'(address);
    code_wr_data = data;
    while (!code_wr_done) begin
      @(negedge clk);
    end
    code_wr = 1'b0;
  endtask

  task automatic send(input logic [31:0] word);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_data  = word;
    while (!smp_ready) begin
      @(negedge clk);
    end
    if (accepted > 126 && last_accept >= 0) begin
      if (cycle_count - last_accept > longest) begin
        longest = cycle_count - last_accept;
      end
      if (cycle_count - last_accept < shortest) begin
        shortest = cycle_count - last_accept;
      end
    end
    last_accept = cycle_count;
    accepted++;
  endtask

  initial begin
    int samples;
    int lags;
    int timeout;

    // The reset falls after two clock edges with it released, so that
    // registers behind a closed clock gate see it fall from a random start.
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    checking = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int address = 0; address < 64; address++) begin
      write_code(address, codes[address]);
    end

    @(negedge clk);
    search_start = 1'b1;
    clear        = 1'b1;
    @(negedge clk);
    search_start = 1'b0;
    clear        = 1'b0;

    samples = int'(params[2]);
    lags    = int'(params[3]);
    for (int index = 0; index < samples; index++) begin
      send(words[index]);
    end
    @(negedge clk);
    smp_valid = 1'b0;

    timeout = 0;
    while (!idle && timeout < 1000) begin
      @(negedge clk);
      timeout++;
    end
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

    if (checked != 32 * lags) begin
      errors++;
      $display("checked %0d magnitudes, expected %0d", checked, 32 * lags);
    end
    if (longest != CYCLES || shortest != CYCLES) begin
      errors++;
      $display("sample period %0d to %0d cycles, expected %0d", shortest, longest, CYCLES);
    end

    $display("LANES %0d: %0d magnitudes checked, sample period %0d cycles, entry 0 code %0d lag %0d",
             LANES, checked, longest, entry_code[0], entry_lag[0]);
    if (errors != 0) begin
      $fatal(1, "dms_corr_sorter_tb: %0d errors", errors);
    end
    $display("dms_corr_sorter_tb LANES=%0d PASS", LANES);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "dms_corr_sorter_tb: watchdog");
  end

endmodule
