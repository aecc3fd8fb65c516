// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int CORE_CHAINS = 8;
  localparam realtime HALF_PERIOD = 20.0;
  localparam int RANDOM_BITS = 1024;

  // Ports
  logic       core_clk = 1'b0;
  logic       smp_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [9:0] scan_in = '0;
  wire  [9:0] scan_out;
  wire  [7:0] ctl_out_data;
  wire        ctl_out_frame;
  wire        dwell_busy;
  wire        dwell_done;
  wire  [3:0] dwell_cells;
  wire        dwell_error;

  moers_dms dut (
    .core_clk      (core_clk),
    .smp_clk       (smp_clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .fe_valid      (1'b0),
    .fe_i          (12'd0),
    .fe_q          (12'd0),
    .ctl_in_data   (8'd0),
    .ctl_in_frame  (1'b0),
    .ctl_out_data  (ctl_out_data),
    .ctl_out_frame (ctl_out_frame),
    .dwell_start   (1'b0),
    .dwell_abort   (1'b0),
    .dwell_busy    (dwell_busy),
    .dwell_done    (dwell_done),
    .dwell_cells   (dwell_cells),
    .dwell_error   (dwell_error)
  );

  // Expected lengths and the streams
  int length [CHAINS];
  int fill;
  int cycles;
  bit sent [CHAINS][];
  logic seen [CHAINS][];
  bit running = 1'b0;
  int finished = 0;

  // Each chain gets its own xorshift sequence, so a swap of two chains shows.
  function automatic void make_stream(int chain);
    bit [31:0] state;
    state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    sent[chain] = new[cycles];
    seen[chain] = new[cycles];
    for (int k = 0; k < cycles; k++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      if (k < fill) begin
        sent[chain][k] = 1'b1;
      end else if (k < 2 * fill) begin
        sent[chain][k] = 1'b0;
      end else begin
        sent[chain][k] = state[7];
      end
    end
  endfunction

  // Shift
  // Each chain takes a bit and gives one at every falling edge of its own
  // clock, half a period away from the capture edge. After k capture edges
  // seen[k] holds what sent[k - length] should have become.
  for (genvar c = 0; c < CHAINS; c++) begin : shift
    wire clock = c < CORE_CHAINS ? core_clk : (c == CORE_CHAINS ? smp_clk : ring_clk);
    int cycle = 0;

    always @(negedge clock) begin
      if (running && cycle < cycles - 1) begin
        cycle++;
        seen[c][cycle] = scan_out[c];
        scan_in[c] = sent[c][cycle];
        if (cycle == cycles - 1) begin
          finished++;
        end
      end
    end
  end

  // Clocks
  // The three shift clocks run at 25 MHz with unrelated phases.
  initial begin
    wait (running);
    forever #HALF_PERIOD core_clk = ~core_clk;
  end

  initial begin
    wait (running);
    #7.0;
    forever #HALF_PERIOD smp_clk = ~smp_clk;
  end

  initial begin
    wait (running);
    #13.0;
    forever #HALF_PERIOD ring_clk = ~ring_clk;
  end

  // Result of one chain
  function automatic bit check_chain(int chain);
    int expected = length[chain];
    int errors = 0;
    int unknown = 0;
    int first = -1;
    int found = -1;

    for (int k = expected; k < cycles; k++) begin
      if (seen[chain][k] !== sent[chain][k - expected]) begin
        errors++;
        if ($isunknown(seen[chain][k])) begin
          unknown++;
        end
        if (first < 0) begin
          first = k;
        end
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS chain %0d: length %0d, %0d bits shifted through", chain, expected, cycles - expected);
      return 1'b1;
    end

    // Find the length that the chain shows, over the random part of the stream.
    for (int delay = 0; delay < cycles - 2 * fill - 64 && found < 0; delay++) begin
      bit fits = 1'b1;
      for (int k = 2 * fill + delay; k < cycles && fits; k++) begin
        fits = seen[chain][k] === sent[chain][k - delay];
      end
      if (fits) begin
        found = delay;
      end
    end
    $error("SCAN FAIL chain %0d: %0d of %0d bits wrong (%0d unknown), first at shift %0d (scan_out[%0d] = %b, expected %b)",
           chain, errors, cycles - expected, unknown, first, chain, seen[chain][first], sent[chain][first - expected]);
    if (found >= 0) begin
      $display("SCAN FAIL chain %0d: expected length %0d, the stream comes out after %0d shifts", chain, expected, found);
    end else begin
      $display("SCAN FAIL chain %0d: expected length %0d, no length fits the stream", chain, expected);
    end
    return 1'b0;
  endfunction

  initial begin
    int longest;
    int passed;

    longest = 0;
    passed = 0;

    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d (+length%0d=N)", c, c);
      end
      longest = length[c] > longest ? length[c] : longest;
    end
    fill = longest + 8;
    cycles = 3 * fill + RANDOM_BITS;
    for (int c = 0; c < CHAINS; c++) begin
      make_stream(c);
    end

    // Reset with scan_mode high reaches every flop through the bypass.
    #100.0;
    rst_n = 1'b1;
    #100.0;

    for (int c = 0; c < CHAINS; c++) begin
      seen[c][0] = scan_out[c];
      scan_in[c] = sent[c][0];
    end
    running = 1'b1;
    wait (finished == CHAINS);

    for (int c = 0; c < CHAINS; c++) begin
      passed += check_chain(c);
    end
    $display("scan: %0d passed, %0d failed", passed, CHAINS - passed);
    $finish;
  end

endmodule
