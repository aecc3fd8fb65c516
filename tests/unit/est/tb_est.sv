// Unit testbench of the estimator against the model's vectors
`timescale 1ns / 1ps

module tb_est;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  // The checks start when the reset first falls.
  logic checking = 1'b0;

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
  logic            scan_en = 1'b0;

  dms_est u_est (
    .scan_en      (scan_en),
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

  // An idle estimator passes no clock edge through any of its local gates.
  // Each gate has a check bound to it, which counts here.
  logic idle = 1'b0;
  int   idle_edges = 0;

  // The estimate and recursion gates must open while the reset is asserted,
  // because a simulation that holds the reset from time 0 resets the
  // registers behind them only on a clock edge.
  int estimate_reset_edges = 0;
  int recursion_reset_edges = 0;
  int closed_resets = 0;

  always @(posedge u_est.estimate_gclk) begin
    if (!rst_n) begin
      estimate_reset_edges++;
    end
  end

  always @(posedge u_est.u_gram.recursion_gclk) begin
    if (!rst_n) begin
      recursion_reset_edges++;
    end
  end

  // A merge gives the transform engine two operands a bin, the product for
  // the next cell and the update of E, so 256 in its 280 cycles.
  int merge_operands = 0;
  int bad_merges = 0;

  always @(posedge clk) begin
    if (u_est.state != u_est.S_MERGE) begin
      merge_operands = 0;
    end else begin
      merge_operands += int'(u_est.push_valid);
      if (u_est.tick == 10'd279 && merge_operands != 256) begin
        if (bad_merges == 0) begin
          $display("  a merge gave the transform engine %0d operands", merge_operands);
        end
        bad_merges++;
      end
    end
  end

  // Branches that the top-level bench leaves unreached, each counted where
  // the estimator takes it, so that a case that stops reaching one fails.
  int clamped_starts = 0;
  int idle_holds = 0;
  int first_writes = 0;
  int merge_writes = 0;
  int last_pass_prunes = 0;
  int writes_after_addback = 0;
  int done_waits = 0;
  int addbacks = 0;

  always @(posedge u_est.config_gclk) begin
    if (checking && rst_n && u_est.start_accept && est_cells > 4'd8) begin
      clamped_starts++;
    end
  end

  always @(posedge u_est.estimate_gclk) begin
    if (checking && rst_n) begin
      case (u_est.state)
        u_est.S_IDLE: begin
          if (!est_start) begin
            idle_holds++;
          end
        end
        u_est.S_FIRST: begin
          if (u_est.cells == 4'd0 || u_est.passes == 3'd0) begin
            first_writes++;
          end
        end
        u_est.S_MERGE: begin
          if (u_est.tick == 10'd279 && u_est.next_op == u_est.OP_WRITE) begin
            merge_writes++;
          end
        end
        u_est.S_DECIDE: begin
          if (u_est.decide_phase && u_est.active[u_est.energy_cell]
              && (u_est.cell_zero[u_est.energy_cell]
                  || {2'b00, u_est.log_max - u_est.cell_log[u_est.energy_cell]} > u_est.prune)
              && u_est.pass == u_est.passes - 3'd1) begin
            last_pass_prunes++;
          end
        end
        u_est.S_NEXT: begin
          if (u_est.doing_addback && u_est.addback == 8'd0 && u_est.active == 8'd0) begin
            writes_after_addback++;
          end
        end
        u_est.S_ADDBACK: begin
          if (u_est.tick == 10'd0) begin
            addbacks++;
          end
        end
        u_est.S_DONE: begin
          if (!u_est.finish) begin
            done_waits++;
          end
        end
        default: begin
        end
      endcase
    end
  end

  logic [31:0] codes [512];
  logic [31:0] cfg [13];
  logic [31:0] expect_resp [128];
  logic [7:0]  expect_pruned [1];
  string       dir;
  int          errors = 0;
  int          empty_cycles = 0;

  // One estimate from the arrays above, with the cell count given apart so
  // that a count above eight can be tried on the eight-cell vectors.
  task automatic estimate(input string name, input logic [3:0] cells);
    int waited;
    int bad;
    @(negedge clk);
    resp_clear = 1'b1;
    @(negedge clk);
    resp_clear = 1'b0;
    est_cells  = cells;
    est_phase  = cfg[1][0];
    cfg_passes = cfg[2][2:0];
    cfg_prune  = cfg[3];
    est_bank   = cfg[4][0];
    for (int c = 0; c < 8; c++) begin
      est_code[c] = cfg[5 + c][6:0];
    end
    est_start = 1'b1;
    @(negedge clk);
    est_start = 1'b0;
    waited = 0;
    while (counting || waited == 0) begin
      @(negedge clk);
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
    $display("FIGURE estimate_cycles %0d (%s, %0d cells, %0d passes)", cycles, name, cells, cfg[2]);
    if (est_busy) begin
      $display("  %s est_busy still high after est_done", name);
      bad++;
    end

    // idle window
    idle = 1'b1;
    repeat (16) @(negedge clk);
    idle = 1'b0;

    if (bad == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s: %0d mismatches", name, bad);
      errors++;
    end
  endtask

  task automatic load_case(input string name);
    $readmemh({dir, "/", name, "_mid.hex"}, mid);
    $readmemh({dir, "/", name, "_cfg.hex"}, cfg);
    $readmemh({dir, "/", name, "_resp.hex"}, expect_resp);
    $readmemh({dir, "/", name, "_pruned.hex"}, expect_pruned);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    estimate(name, cfg[0][3:0]);
  endtask

  task automatic check_reset_edges(input string name);
    if (estimate_reset_edges == 0 || recursion_reset_edges == 0) begin
      $display("  %s: the estimate gate passed %0d clock edges and the recursion gate %0d", name,
               estimate_reset_edges, recursion_reset_edges);
      closed_resets++;
    end
    estimate_reset_edges = 0;
    recursion_reset_edges = 0;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "tests/cases/est";
    end
    $readmemh({dir, "/codes.hex"}, codes);
    // The reset must fall, after two clock edges with it released, because
    // flops behind a closed clock gate see no clock edge while it is held.
    // Inputs change on the falling edge. Changed on the rising edge, they
    // race the gated clocks in Verilator, whose registers then see them a
    // cycle early.
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    checking = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check_reset_edges("reset at start");

    // codes over the load port, as at boot
    for (int a = 0; a < 512; a++) begin
      code_wr_req  = 1'b1;
      code_wr_addr = 9'(a);
      code_wr_data = codes[a];
      do begin
        @(negedge clk);
      end while (!code_wr_done);
      code_wr_req = 1'b0;
      @(negedge clk);
    end

    run_case("eight");
    run_case("prune");
    run_case("three");
    run_case("single");
    run_case("empty");
    empty_cycles = cycles;
    run_case("nopass");
    run_case("seven");
    run_case("loud");

    // a code write waits for the end of an estimate
    est_start = 1'b1;
    @(negedge clk);
    est_start    = 1'b0;
    code_wr_req  = 1'b1;
    code_wr_addr = 9'd0;
    code_wr_data = codes[0];
    do begin
      @(negedge clk);
    end while (!code_wr_done);
    code_wr_req = 1'b0;
    if (est_busy || counting) begin
      $display("FAIL code write performed while the estimator was busy");
      errors++;
    end else begin
      $display("PASS code write held until est_done");
    end

    // a reset in mid-estimate, then an estimate from the codes loaded at boot
    est_start = 1'b1;
    @(negedge clk);
    est_start = 1'b0;
    repeat (20000) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    if (est_busy || est_done) begin
      $display("FAIL est_busy or est_done during reset");
      errors++;
    end
    rst_n = 1'b1;
    @(negedge clk);
    check_reset_edges("reset in mid-estimate");
    run_case("prune");

    // A soft reset of a core stopped in mid-estimate reaches the estimator
    // with no clock edge and holds for the synchronizer's two edges after the
    // restart. A result left in the recursion's lanes would stall the next
    // recursion, so the reset falls in the fill of the first inverse, at
    // three successive cycles to meet every kind of result. A hung estimator
    // never starts again, so the loop ends at the first failure.
    for (int offset = 0; offset < 3 && errors == 0; offset++) begin
      est_start = 1'b1;
      @(negedge clk);
      est_start = 1'b0;
      do begin
        @(negedge clk);
      end while (!u_est.fill_write && est_busy);
      repeat (offset) @(negedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
      @(negedge clk);
      check_reset_edges($sformatf("reset in the fill, cycle %0d", offset));
      run_case("single");
    end

    // With no cells, the first estimate after a reset transforms the
    // received midamble before any code spectrum, so that run alone sets the
    // last stage of its transform. It must take as many cycles as the same
    // case after other estimates.
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check_reset_edges("reset before an estimate with no cells");
    run_case("empty");
    if (cycles == empty_cycles) begin
      $display("PASS empty after a reset took %0d cycles, as after other estimates", cycles);
    end else begin
      $display("FAIL empty after a reset took %0d cycles, %0d after other estimates", cycles,
               empty_cycles);
      errors++;
    end

    // A cell count above eight is taken as eight.
    load_case("eight");
    estimate("eight given 15 cells", 4'd15);

    // With the test enable high every local gate is open, and an idle
    // estimator must stay idle through it.
    @(negedge clk);
    scan_en = 1'b1;
    repeat (32) begin
      @(negedge clk);
      if (est_busy || est_done || resp_we || mid_rd_en || u_est.state != u_est.S_IDLE) begin
        $display("FAIL the estimator left idle with the test enable high");
        errors++;
        break;
      end
    end
    scan_en = 1'b0;
    run_case("three");

    // A silent midamble leaves every tap at zero, so every cell is pruned
    // after the first pass. In the last pass a pruned cell is not added back,
    // and after the add-backs of an earlier pass nothing is left to estimate.
    for (int passes = 1; passes <= 2; passes++) begin
      int expected;
      load_case("three");
      for (int a = 0; a < 256; a++) begin
        mid[a] = 32'h0;
      end
      for (int a = 0; a < 128; a++) begin
        expect_resp[a] = 32'h0;
      end
      expect_pruned[0] = 8'h07;
      cfg[2] = 32'(passes);
      cfg[3] = 32'd1024;
      addbacks = 0;
      estimate((passes == 1) ? "silent, one pass" : "silent, two passes", cfg[0][3:0]);
      expected = (passes == 1) ? 0 : 3;
      if (addbacks != expected) begin
        $display("FAIL silent, %0d passes: %0d add-backs, expected %0d", passes, addbacks, expected);
        errors++;
      end
    end

    // gate and merge checks
    if (idle_edges == 0) begin
      $display("PASS no local gate opened while the estimator was idle");
    end else begin
      $display("FAIL local gates passed %0d clock edges while the estimator was idle", idle_edges);
      errors++;
    end
    if (closed_resets == 0) begin
      $display("PASS estimate and recursion gates open during every reset");
    end else begin
      $display("FAIL %0d resets passed no clock edge to the estimate or recursion registers", closed_resets);
      errors++;
    end
    if (bad_merges == 0) begin
      $display("PASS every merge gave the transform engine 256 operands");
    end else begin
      $display("FAIL %0d merges gave the transform engine other than 256 operands", bad_merges);
      errors++;
    end

    if (clamped_starts == 0 || idle_holds == 0 || first_writes == 0 || merge_writes == 0
        || last_pass_prunes == 0 || writes_after_addback == 0 || done_waits == 0) begin
      $display("FAIL branches not reached: %0d starts above eight cells, %0d idle edges, %0d writes without a step, %0d merges into the write, %0d prunes in the last pass, %0d writes after the add-backs, %0d cycles waiting for the recursions",
               clamped_starts, idle_holds, first_writes, merge_writes, last_pass_prunes,
               writes_after_addback, done_waits);
      errors++;
    end else begin
      $display("PASS branches reached: %0d starts above eight cells, %0d idle edges, %0d writes without a step, %0d merges into the write, %0d prunes in the last pass, %0d writes after the add-backs, %0d cycles waiting for the recursions",
               clamped_starts, idle_holds, first_writes, merge_writes, last_pass_prunes,
               writes_after_addback, done_waits);
    end

    if (errors == 0) begin
      $display("TEST PASSED");
    end else begin
      $display("TEST FAILED");
      $fatal(1, "estimator unit test failed");
    end
    $finish;
  end

endmodule

// Idle check of one local gate of the estimator
module tb_est_gate_idle (
  input logic gclk
);

  logic reported = 1'b0;

  always @(posedge gclk) begin
    if (tb_est.idle) begin
      if (!reported) begin
        $display("  %m: clock edge while the estimator was idle");
      end
      reported = 1'b1;
      tb_est.idle_edges++;
    end
  end

endmodule

bind dms_clock_gate tb_est_gate_idle u_idle_check (.gclk(gclk));
