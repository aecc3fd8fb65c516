// Unit testbench of the estimator against the model's vectors
`timescale 1ns / 1ps

module tb_est;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.1665 clk = ~clk;

  logic            est_start = 1'b0;
  logic [3:0]      est_cells = 4'd0;
  logic [7:0][6:0] est_code = '0;
  logic            est_phase = 1'b0;
  logic            est_bank = 1'b0;
  logic [2:0]      cfg_passes = 3'd4;
  logic [31:0]     cfg_prune = 32'd0;
  logic            est_busy;
  logic            est_done;
  logic [7:0]      est_pruned;
  logic            mid_rd_en;
  logic [7:0]      mid_rd_addr;
  logic [31:0]     mid_rd_data;
  logic            code_wr_req = 1'b0;
  logic [8:0]      code_wr_addr = 9'd0;
  logic [31:0]     code_wr_data = 32'd0;
  logic            code_wr_done;
  logic            resp_we;
  logic [7:0]      resp_addr;
  logic [31:0]     resp_wdata;

  dms_est u_est (
    .scan_en      (1'b0),
    .clk          (clk),
    .rst_n        (rst_n),
    .est_start    (est_start),
    .est_cells    (est_cells),
    .est_code     (est_code),
    .est_phase    (est_phase),
    .est_bank     (est_bank),
    .cfg_passes   (cfg_passes),
    .cfg_prune    (cfg_prune),
    .est_busy     (est_busy),
    .est_done     (est_done),
    .est_pruned   (est_pruned),
    .mid_rd_en    (mid_rd_en),
    .mid_rd_addr  (mid_rd_addr),
    .mid_rd_data  (mid_rd_data),
    .code_wr_req  (code_wr_req),
    .code_wr_addr (code_wr_addr),
    .code_wr_data (code_wr_data),
    .code_wr_done (code_wr_done),
    .resp_we      (resp_we),
    .resp_addr    (resp_addr),
    .resp_wdata   (resp_wdata)
  );

  // captured midamble, two-cycle read like the capture unit's memory
  logic [31:0] mid [256];
  logic [31:0] mid_stage;

  always_ff @(posedge clk) begin
    if (mid_rd_en) begin
      mid_stage <= mid[mid_rd_addr];
    end
    mid_rd_data <= mid_stage;
  end

  // response bank, filled with a marker before each case
  logic [31:0] resp [256];
  logic        resp_clear = 1'b0;

  always_ff @(posedge clk) begin
    if (resp_clear) begin
      for (int a = 0; a < 256; a++) begin
        resp[a] <= 32'hDEADBEEF;
      end
    end else if (resp_we) begin
      resp[resp_addr] <= resp_wdata;
    end
  end

  // cycles from est_start to est_done
  int cycles;
  logic counting = 1'b0;

  always_ff @(posedge clk) begin
    if (est_start) begin
      cycles   <= 1;
      counting <= 1'b1;
    end else if (counting) begin
      cycles <= cycles + 1;
      if (est_done) begin
        counting <= 1'b0;
      end
    end
  end

  logic [31:0] codes [512];
  logic [31:0] cfg [13];
  logic [31:0] expect_resp [128];
  logic [7:0]  expect_pruned [1];
  string       dir;
  int          errors = 0;

  task automatic run_case(input string name);
    int waited;
    int bad;
    $readmemh({dir, "/", name, "_mid.hex"}, mid);
    $readmemh({dir, "/", name, "_cfg.hex"}, cfg);
    $readmemh({dir, "/", name, "_resp.hex"}, expect_resp);
    $readmemh({dir, "/", name, "_pruned.hex"}, expect_pruned);
    resp_clear <= 1'b1;
    @(posedge clk);
    resp_clear <= 1'b0;
    est_cells  <= cfg[0][3:0];
    est_phase  <= cfg[1][0];
    cfg_passes <= cfg[2][2:0];
    cfg_prune  <= cfg[3];
    est_bank   <= cfg[4][0];
    for (int c = 0; c < 8; c++) begin
      est_code[c] <= cfg[5 + c][6:0];
    end
    est_start <= 1'b1;
    @(posedge clk);
    est_start <= 1'b0;
    waited = 0;
    while (counting || waited == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        $display("FAIL %s: no est_done", name);
        errors++;
        return;
      end
    end
    bad = 0;
    for (int a = 0; a < 128; a++) begin
      if (resp[{cfg[4][0], 7'(a)}] !== expect_resp[a]) begin
        if (bad < 8) begin
          $display("  %s slot %0d tap %0d: got %08h expected %08h", name, a / 16, a % 16,
                   resp[{cfg[4][0], 7'(a)}], expect_resp[a]);
        end
        bad++;
      end
    end
    if (est_pruned !== expect_pruned[0]) begin
      $display("  %s pruned %02h expected %02h", name, est_pruned, expect_pruned[0]);
      bad++;
    end
    $display("FIGURE estimate_cycles %0d (%s, %0d cells, %0d passes)", cycles, name, cfg[0], cfg[2]);
    if (est_busy) begin
      $display("  %s est_busy still high after est_done", name);
      bad++;
    end
    if (bad == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s: %0d mismatches", name, bad);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "tests/cases/est";
    end
    $readmemh({dir, "/codes.hex"}, codes);
    // The reset must fall, as at the top, because flops behind a closed clock
    // gate see no clock edge while it is held.
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // codes over the load port, as at boot
    for (int a = 0; a < 512; a++) begin
      code_wr_req  <= 1'b1;
      code_wr_addr <= 9'(a);
      code_wr_data <= codes[a];
      @(posedge clk);
      while (!code_wr_done) begin
        @(posedge clk);
      end
      code_wr_req <= 1'b0;
      @(posedge clk);
    end

    run_case("eight");
    run_case("prune");
    run_case("three");
    run_case("single");
    run_case("empty");
    run_case("nopass");
    run_case("seven");
    run_case("loud");

    // a code write waits for the end of an estimate
    est_start <= 1'b1;
    @(posedge clk);
    est_start    <= 1'b0;
    code_wr_req  <= 1'b1;
    code_wr_addr <= 9'd0;
    code_wr_data <= codes[0];
    @(posedge clk);
    while (!code_wr_done) begin
      @(posedge clk);
    end
    code_wr_req <= 1'b0;
    if (est_busy || counting) begin
      $display("FAIL code write performed while the estimator was busy");
      errors++;
    end else begin
      $display("PASS code write held until est_done");
    end

    // a reset in mid-estimate, then an estimate from the codes loaded at boot
    est_start <= 1'b1;
    @(posedge clk);
    est_start <= 1'b0;
    repeat (20000) @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    if (est_busy || est_done) begin
      $display("FAIL est_busy or est_done during reset");
      errors++;
    end
    rst_n <= 1'b1;
    @(posedge clk);
    run_case("prune");

    if (errors == 0) begin
      $display("TEST PASSED");
    end else begin
      $display("TEST FAILED");
      $fatal(1, "estimator unit test failed");
    end
    $finish;
  end

endmodule
