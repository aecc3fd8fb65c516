// AGC against the model's words, with a gain hold in the middle of the stream and
// the held gain through a soft reset
`timescale 1ns / 1ps

module dms_agc_tb;

  logic clk = 1'b0;
  logic ctl_rst_n = 1'b1;
  logic rst_n = 1'b1;
  // The checks start when the reset first falls.
  logic checking = 1'b0;

  always #16 clk = !clk;

  logic [31:0] params [8];
  logic [23:0] samples [4096];
  logic [31:0] words [4096];
  logic [7:0]  gains [4096];
  logic [31:0] fixed [64];

  initial begin
    $readmemh("tests/cases/search/params.hex", params);
    $readmemh("tests/cases/search/samples.hex", samples);
    $readmemh("tests/cases/search/words.hex", words);
    $readmemh("tests/cases/search/gains.hex", gains);
    $readmemh("tests/cases/search/fixed.hex", fixed);
  end

  logic        fe_valid = 1'b0;
  logic [11:0] fe_i = '0;
  logic [11:0] fe_q = '0;
  logic        agc_fixed = 1'b0;
  logic [4:0]  agc_fixed_gain = '0;
  logic        agc_hold_req = 1'b0;
  logic        agc_hold_ack;
  logic [4:0]  agc_gain;
  logic        wr_valid;
  logic [31:0] wr_data;

  dms_agc u_agc (
    .scan_en        (1'b0),
    .clk            (clk),
    .ctl_rst_n      (ctl_rst_n),
    .rst_n          (rst_n),
    .fe_valid       (fe_valid),
    .fe_i           (fe_i),
    .fe_q           (fe_q),
    .agc_block      (params[1][13:0]),
    .agc_fixed      (agc_fixed),
    .agc_fixed_gain (agc_fixed_gain),
    .agc_hold_req   (agc_hold_req),
    .agc_hold_ack   (agc_hold_ack),
    .agc_gain       (agc_gain),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data)
  );

  int errors = 0;
  int received = 0;
  int total = 0;

  // words scaled by a gain code of mantissa 2, (4 + 2) 2^e / 4, which no
  // top-level test applies
  int mantissa_two = 0;

  always @(posedge u_agc.scaled_gclk) begin
    if (checking && rst_n && u_agc.gain[1:0] == 2'd2) begin
      mantissa_two++;
    end
  end

  // agc_gain must not move while it is watched
  logic       watching = 1'b0;
  logic [4:0] watched;

  always @(agc_gain) begin
    if (watching) begin
      errors++;
      $display("agc_gain %0d at %0t, held %0d", agc_gain, $time, watched);
    end
  end

  always @(negedge clk) begin
    if (checking && rst_n && wr_valid) begin
      logic [31:0] expected;
      expected = agc_fixed ? fixed[received] : words[received];
      if (wr_data !== expected) begin
        errors++;
        if (errors < 10) begin
          $display("word %0d: %08x, model %08x", received, wr_data, expected);
        end
      end
      received++;
      total++;
    end
  end

  initial begin
    int count;
    int first;
    int last;
    logic [4:0] held;
    logic [4:0] frozen;
    logic [4:0] moved;

    count = int'(params[2]);
    first = int'(params[4]);
    last  = int'(params[5]);
    // The reset falls after two clock edges with it released, so that
    // registers behind a closed clock gate see it fall from a random start.
    repeat (2) @(negedge clk);
    ctl_rst_n = 1'b0;
    rst_n     = 1'b0;
    checking  = 1'b1;
    repeat (3) @(negedge clk);
    ctl_rst_n = 1'b1;
    rst_n     = 1'b1;
    repeat (2) @(negedge clk);

    for (int index = 0; index < count; index++) begin
      if (index == first) begin
        agc_hold_req = 1'b1;
        while (!agc_hold_ack) begin
          @(negedge clk);
        end
        held = agc_gain;
        if (held !== gains[index][4:0]) begin
          errors++;
          $display("held gain %0d, model %0d", held, gains[index]);
        end
      end
      if (index == last + 1) begin
        if (agc_gain !== held) begin
          errors++;
          $display("gain moved during the hold");
        end
        agc_hold_req = 1'b0;
        while (agc_hold_ack) begin
          @(negedge clk);
        end
      end
      fe_valid = 1'b1;
      fe_i     = samples[index][23:12];
      fe_q     = samples[index][11:0];
      @(negedge clk);
      fe_valid = 1'b0;
      repeat (index % 3) @(negedge clk);
    end
    repeat (4) @(negedge clk);
    if (received != count) begin
      errors++;
      $display("%0d words written, expected %0d", received, count);
    end

    // fixed gain from the first samples again
    agc_fixed      = 1'b1;
    agc_fixed_gain = params[7][4:0];
    received       = 0;
    repeat (2) @(negedge clk);
    for (int index = 0; index < int'(params[6]); index++) begin
      fe_valid = 1'b1;
      fe_i     = samples[index][23:12];
      fe_q     = samples[index][11:0];
      @(negedge clk);
      fe_valid = 1'b0;
    end
    repeat (4) @(negedge clk);
    if (received != int'(params[6]) || u_agc.gain != params[7][4:0]) begin
      errors++;
      $display("fixed gain: %0d words, gain %0d", received, u_agc.gain);
    end

    // hold the fixed gain
    agc_hold_req = 1'b1;
    while (!agc_hold_ack) begin
      @(negedge clk);
    end
    frozen = agc_gain;
    if (frozen !== agc_fixed_gain) begin
      errors++;
      $display("held gain %0d, fixed gain %0d", frozen, agc_fixed_gain);
    end
    watched  = frozen;
    watching = 1'b1;
    agc_hold_req = 1'b0;
    while (agc_hold_ack) begin
      @(negedge clk);
    end

    // move the working gain away from the held one
    moved = (frozen == 5'd12) ? 5'd13 : 5'd12;
    agc_fixed_gain = moved;
    repeat (3) @(negedge clk);
    if (u_agc.gain !== moved) begin
      errors++;
      $display("working gain %0d, fixed gain %0d", u_agc.gain, moved);
    end

    // soft resets of the sample logic alone
    // Each pulse falls and rises between clock edges, at a different phase.
    for (int pulse = 0; pulse < 3; pulse++) begin
      @(negedge clk);
      #(5 + 7 * pulse);
      rst_n = 1'b0;
      #(3 * 32 + 11 * pulse + 3);
      rst_n = 1'b1;
      repeat (4) @(negedge clk);
    end
    if (agc_gain !== frozen || u_agc.gain !== moved) begin
      errors++;
      $display("after the soft resets: agc_gain %0d, held %0d, working gain %0d",
               agc_gain, frozen, u_agc.gain);
    end
    watching = 1'b0;

    // the next hold takes the new gain
    agc_hold_req = 1'b1;
    while (!agc_hold_ack) begin
      @(negedge clk);
    end
    if (agc_gain !== moved) begin
      errors++;
      $display("held gain after the soft resets %0d, fixed gain %0d", agc_gain, moved);
    end
    agc_hold_req = 1'b0;
    while (agc_hold_ack) begin
      @(negedge clk);
    end

    // The control reset is asserted alone, so that only the copy's own reset
    // can bring agc_gain to 16 while the working gain stays elsewhere.
    @(negedge clk);
    #9;
    ctl_rst_n = 1'b0;
    #(2 * 32 + 5);
    if (agc_gain !== 5'd16) begin
      errors++;
      $display("agc_gain %0d in the control reset, expected 16", agc_gain);
    end
    ctl_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (agc_gain !== 5'd16) begin
      errors++;
      $display("agc_gain %0d after the control reset, expected 16", agc_gain);
    end

    if (mantissa_two == 0) begin
      errors++;
      $display("no word scaled by a gain code of mantissa 2");
    end
    if (errors != 0) begin
      $fatal(1, "dms_agc_tb: %0d errors", errors);
    end
    $display("dms_agc_tb: %0d words checked, %0d of them scaled by a gain code of mantissa 2, PASS",
             total, mantissa_two);
    $finish;
  end

  initial begin
    #10000000;
    $fatal(1, "dms_agc_tb: watchdog");
  end

endmodule
