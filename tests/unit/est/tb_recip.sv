// Unit testbench of the logarithmic ROM divider against a plain reference
`timescale 1ns / 1ps

module tb_recip;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  // The checks start when the reset first falls.
  logic checking = 1'b0;

  always #4.1665 clk = ~clk;

  logic        recip_start = 1'b0;
  logic [15:0] recip_in = 16'd0;
  logic        log_start = 1'b0;
  logic [35:0] log_in = 36'd0;
  logic        recip_valid;
  logic [15:0] recip_out;
  logic        log_valid;
  logic [13:0] log_out;

  dms_recip u_recip (
    .scan_en     (1'b0),
    .clk         (clk),
    .rst_n       (rst_n),
    .recip_start (recip_start),
    .recip_in    (recip_in),
    .log_start   (log_start),
    .log_in      (log_in),
    .recip_valid (recip_valid),
    .recip_out   (recip_out),
    .log_valid   (log_valid),
    .log_out     (log_out)
  );

  // reference tables from their formulas
  int log_table [64];
  int exp_table [64];

  initial begin
    for (int i = 0; i < 64; i++) begin
      log_table[i] = int'($floor(256.0 * $ln(1.0 + (i + 0.5) / 64.0) / $ln(2.0) + 0.5));
      exp_table[i] = int'($floor(4096.0 * $pow(2.0, (4.0 * i + 2.0) / 256.0) + 0.5));
    end
  end

  // base-2 logarithm with eight fractional bits, of a value above zero
  function automatic int log_of(input logic [35:0] value);
    int lead;
    int index;
    lead = 0;
    for (int b = 0; b < 36; b++) begin
      if (value[b]) begin
        lead = b;
      end
    end
    if (lead >= 6) begin
      index = int'((value >> (lead - 6)) & 36'd63);
    end else begin
      index = int'((value << (6 - lead)) & 36'd63);
    end
    return lead * 256 + log_table[index];
  endfunction

  // 2 to the power of (3328 - l) / 256 in Q4.12, saturated, zero outside
  // the shifts the divider has
  function automatic int antilog_of(input int l);
    int negated;
    int exponent;
    int mantissa;
    int value;
    negated  = 3328 - l;
    exponent = negated >>> 8;
    mantissa = exp_table[(negated & 255) >> 2];
    if (exponent > 3 || exponent < -2) begin
      return 0;
    end
    if (exponent >= 0) begin
      value = mantissa << exponent;
    end else begin
      value = (mantissa + (1 << (-exponent - 1))) >> -exponent;
    end
    return (value > 32767) ? 32767 : value;
  endfunction

  function automatic int recip_of(input logic [15:0] value);
    return antilog_of(log_of(($signed(value) < 16'sd1024) ? 36'd1024 : 36'(value)));
  endfunction

  // results in request order
  int   recip_expected [$];
  int   log_expected [$];
  int   errors = 0;
  int   recip_checked = 0;
  int   log_checked = 0;
  logic log_antilog_due = 1'b0;
  int   log_antilog;

  always @(negedge clk) begin
    if (checking && rst_n) begin
      if (log_antilog_due) begin
        if (int'(recip_out) != log_antilog) begin
          if (errors < 10) begin
            $display("  antilog after a logarithm: got %0d expected %0d", recip_out, log_antilog);
          end
          errors++;
        end
      end
      log_antilog_due = 1'b0;
      if (recip_valid) begin
        if (recip_expected.size() == 0) begin
          $display("  reciprocal result with no request");
          errors++;
        end else begin
          int expected;
          expected = recip_expected.pop_front();
          if (int'(recip_out) != expected) begin
            if (errors < 10) begin
              $display("  reciprocal: got %0d expected %0d", recip_out, expected);
            end
            errors++;
          end
          recip_checked++;
        end
      end
      if (log_valid) begin
        if (log_expected.size() == 0) begin
          $display("  logarithm result with no request");
          errors++;
        end else begin
          int expected;
          expected = log_expected.pop_front();
          if (int'(log_out) != expected) begin
            if (errors < 10) begin
              $display("  logarithm: got %0d expected %0d", log_out, expected);
            end
            errors++;
          end
          log_checked++;
          // The reciprocal output of a log request is never read by the
          // estimator, but it is formed from the same table and must follow it.
          log_antilog_due = 1'b1;
          log_antilog     = antilog_of(expected);
        end
      end
    end
  end

  // Table entries and shifts reached by requests. The gate holds the
  // pipeline between requests, so only a request's own operand reaches the
  // tables, and each is counted in the cycle that its request is there.
  bit log_seen [64];
  bit exp_seen [64];
  bit recip_shift_seen [int];
  bit log_shift_seen [int];
  bit saturated = 1'b0;
  bit out_of_range = 1'b0;

  always @(posedge clk) begin
    if (checking && rst_n) begin
      if (u_recip.recip_s1 || u_recip.log_s1) begin
        log_seen[u_recip.index_q] = 1'b1;
      end
      if (u_recip.recip_s2) begin
        exp_seen[u_recip.negated[7:2]] = 1'b1;
        recip_shift_seen[int'(u_recip.exponent)] = 1'b1;
      end
      if (u_recip.log_valid) begin
        exp_seen[u_recip.negated[7:2]] = 1'b1;
        log_shift_seen[int'(u_recip.exponent)] = 1'b1;
        if (u_recip.scaled > 17'd32767) begin
          saturated = 1'b1;
        end
        if (u_recip.exponent > 7'sd3 || u_recip.exponent < -7'sd2) begin
          out_of_range = 1'b1;
        end
      end
    end
  end

  // The pipeline gate passes no edge once the last result is out
  logic idle = 1'b0;
  int   idle_edges = 0;

  always @(posedge u_recip.pipeline_gclk) begin
    if (idle) begin
      idle_edges++;
    end
  end

  task automatic request_recip(input logic [15:0] value);
    recip_start = 1'b1;
    recip_in    = value;
    recip_expected.push_back(recip_of(value));
    @(negedge clk);
    recip_start = 1'b0;
  endtask

  task automatic request_log(input logic [35:0] value);
    log_start = 1'b1;
    log_in    = value;
    log_expected.push_back(log_of(value));
    @(negedge clk);
    log_start = 1'b0;
  endtask

  // a value with its leading one at lead, the six bits below it set to
  // index and random bits under those
  function automatic logic [35:0] operand(input int lead, input int index);
    logic [35:0] value;
    value = 36'd1 << lead;
    if (lead >= 6) begin
      value = value | (36'(index) << (lead - 6));
      value = value | (36'({$urandom, $urandom}) & ((36'd1 << (lead - 6)) - 36'd1));
    end else begin
      value = value | (36'(index) >> (6 - lead));
    end
    return value;
  endfunction

  // operands below the floor, negative ones included
  logic [15:0] low [6] = '{16'd0, 16'd1, 16'd1023, 16'h8000, 16'hFFFF, 16'd1024};

  task automatic drain();
    repeat (6) @(negedge clk);
  endtask

  initial begin
    string missing;

    // The reset falls after two clock edges with it released, so that
    // registers behind a closed clock gate see it fall from a random start.
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    checking = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // every index at every lead of the reciprocal's range, one at a time
    // and back to back
    for (int lead = 10; lead <= 14; lead++) begin
      for (int index = 0; index < 64; index++) begin
        request_recip(16'(operand(lead, index)));
        if (index % 2 == 0) begin
          drain();
        end
      end
    end

    foreach (low[k]) begin
      request_recip(low[k]);
    end
    drain();

    // logarithms over the whole operand width
    for (int lead = 0; lead < 36; lead++) begin
      for (int index = 0; index < 64; index++) begin
        if (lead < 6 && index % (1 << (6 - lead)) != 0) begin
          continue;
        end
        request_log(operand(lead, index));
        if (index % 3 == 0) begin
          drain();
        end
      end
    end
    drain();

    // mixed requests, as the recursion and the pruning issue them
    for (int n = 0; n < 400; n++) begin
      case ($urandom_range(3))
        0: request_recip(16'($urandom_range(32767)));
        1: request_log(36'({$urandom, $urandom}) >> $urandom_range(35));
        default: @(negedge clk);
      endcase
    end
    drain();

    idle = 1'b1;
    repeat (16) @(negedge clk);
    idle = 1'b0;

    // results
    if (recip_expected.size() != 0 || log_expected.size() != 0) begin
      $display("FAIL %0d reciprocals and %0d logarithms never came out", recip_expected.size(),
               log_expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS %0d reciprocals and %0d logarithms against the reference", recip_checked,
               log_checked);
    end else begin
      $display("FAIL %0d results differ from the reference", errors);
    end
    if (idle_edges == 0) begin
      $display("PASS no pipeline edge after the last result");
    end else begin
      $display("FAIL %0d pipeline edges after the last result", idle_edges);
      errors++;
    end

    // reach of the tables and shifts
    missing = "";
    for (int i = 0; i < 64; i++) begin
      if (!log_seen[i]) begin
        missing = {missing, $sformatf(" log %0d", i)};
      end
    end
    // An antilogarithm entry is reached only as 256 minus a logarithm entry,
    // so five of the 64 can never be.
    for (int i = 0; i < 64; i++) begin
      bit reachable;
      reachable = 1'b0;
      for (int j = 0; j < 64; j++) begin
        if (((256 - log_table[j]) & 255) >> 2 == i) begin
          reachable = 1'b1;
        end
      end
      if (reachable && !exp_seen[i]) begin
        missing = {missing, $sformatf(" antilog %0d", i)};
      end
      if (!reachable) begin
        $display("  antilog entry %0d is unreachable", i);
      end
    end
    for (int shift = -2; shift <= 2; shift++) begin
      if (!recip_shift_seen.exists(shift)) begin
        missing = {missing, $sformatf(" reciprocal shift %0d", shift)};
      end
    end
    if (!log_shift_seen.exists(3)) begin
      missing = {missing, " shift 3"};
    end
    if (!out_of_range) begin
      missing = {missing, " shift out of range"};
    end
    if (!saturated) begin
      missing = {missing, " saturation"};
    end
    if (missing == "") begin
      $display("PASS every logarithm entry, reachable antilogarithm entry, shift and the saturation reached");
    end else begin
      $display("FAIL not reached:%s", missing);
      errors++;
    end

    if (errors == 0) begin
      $display("TEST PASSED");
    end else begin
      $display("TEST FAILED");
      $fatal(1, "reciprocal unit test failed");
    end
    $finish;
  end

endmodule
