// Capture start phase and the words in u_mid, against the model's start indices
`timescale 1ns / 1ps

module dms_capture_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #2 clk = !clk;

  logic [79:0] cases [5];

  initial begin
    $readmemh("tests/cases/search/capture.hex", cases);
  end

  logic        cap_clear = 1'b0;
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic        cap_arm = 1'b0;
  logic [13:0] cap_lag = '0;
  logic [13:0] cap_offset = '0;
  logic [13:0] subframe_len = '0;
  logic        cap_armed;
  logic        cap_done;
  logic        mid_rd_en = 1'b0;
  logic [7:0]  mid_rd_addr = '0;
  logic [31:0] mid_rd_data;

  dms_capture u_capture (
    .scan_en      (1'b0),
    .clk          (clk),
    .rst_n        (rst_n),
    .cap_clear    (cap_clear),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .cap_arm      (cap_arm),
    .cap_lag      (cap_lag),
    .cap_offset   (cap_offset),
    .subframe_len (subframe_len),
    .cap_armed    (cap_armed),
    .cap_done     (cap_done),
    .mid_rd_en    (mid_rd_en),
    .mid_rd_addr  (mid_rd_addr),
    .mid_rd_data  (mid_rd_data)
  );

  int errors = 0;

  task automatic feed(input int index);
    smp_valid = 1'b1;
    smp_data  = 32'(index);
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  initial begin
    // The reset falls after two clock edges with it released, so that
    // registers behind a closed clock gate see it fall from a random start.
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int number = 0; number < 5; number++) begin
      int length;
      int start;
      int index;

      length       = int'(cases[number][79:64]);
      cap_lag      = cases[number][61:48];
      cap_offset   = cases[number][45:32];
      subframe_len = cases[number][29:16];
      start        = int'(cases[number][15:0]);

      cap_clear = 1'b1;
      @(negedge clk);
      cap_clear = 1'b0;

      for (index = 0; index < length + 126; index++) begin
        feed(index);
      end
      cap_arm = 1'b1;
      @(negedge clk);
      cap_arm = 1'b0;
      while (!cap_armed) begin
        @(negedge clk);
      end
      while (!cap_done && index < 40000) begin
        feed(index);
        index++;
        @(negedge clk);
      end

      for (int address = 0; address < 256; address++) begin
        mid_rd_en   = 1'b1;
        mid_rd_addr = 8'(address);
        @(negedge clk);
        mid_rd_en = 1'b0;
        @(negedge clk);
        if (mid_rd_data !== 32'(start + address)) begin
          errors++;
          if (errors < 10) begin
            $display("lag %0d word %0d: sample %0d, model %0d", cap_lag, address,
                     mid_rd_data, start + address);
          end
        end
      end
      $display("lag %0d: capture from sample %0d", cap_lag, mid_rd_data - 255);
    end

    if (errors != 0) begin
      $fatal(1, "dms_capture_tb: %0d errors", errors);
    end
    $display("dms_capture_tb: 5 captures checked, PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "dms_capture_tb: watchdog");
  end

endmodule
