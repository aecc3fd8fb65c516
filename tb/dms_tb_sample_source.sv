// Front-end sample source: noise or model vectors at a set rate
`timescale 1ns/1ps
module dms_tb_sample_source (
  input  logic        smp_clk,
  output logic        fe_valid,
  output logic [11:0] fe_i,
  output logic [11:0] fe_q
);

  localparam int VECTORS = 16384;

  // settings
  bit running = 1'b0;
  bit paused = 1'b0;
  bit from_vectors = 1'b0;
  bit jitter = 1'b0;
  int interval = 12;

  // probe drives noise at every edge and forced at the next edge only, whatever else is set
  bit probe = 1'b0;
  bit forced = 1'b0;

  // vector memory, one {I, Q} sample a word, and the file's dwell settings
  logic [23:0] vectors[VECTORS];
  int vector_count = 0;
  int next_vector = 0;
  int limit = 0;
  int pre_count = 0;
  int file_interval = 12;
  int abort_mode = 0;
  int abort_value = 0;

  int countdown = 1;

  initial begin
    fe_valid = 1'b0;
    fe_i = '0;
    fe_q = '0;
  end

  always @(negedge smp_clk) begin
    fe_valid <= 1'b0;
    if (probe || forced) begin
      fe_valid <= 1'b1;
      fe_i <= 12'($urandom);
      fe_q <= 12'($urandom);
      forced = 1'b0;
    end else if (running && !paused && !(from_vectors && next_vector >= limit)) begin
      if (countdown <= 1) begin
        fe_valid <= 1'b1;
        if (from_vectors) begin
          fe_i <= vectors[next_vector][23:12];
          fe_q <= vectors[next_vector][11:0];
          next_vector++;
        end else begin
          fe_i <= 12'($urandom);
          fe_q <= 12'($urandom);
        end
        countdown = jitter ? interval - 4 + int'($urandom_range(0, 8)) : interval;
      end else begin
        countdown--;
      end
    end
  end

  // A valid sample at every edge from the next one on
  task automatic every_cycle();
    interval = 1;
    countdown = 1;
    jitter = 1'b0;
    from_vectors = 1'b0;
    running = 1'b1;
  endtask

  // Load a sample file written by the vector generator. Its header holds the sample count,
  // the samples that go ahead of dwell_start, the sample interval and the abort settings.
  localparam int HEADER = 5;

  task automatic load(input string file);
    logic [23:0] words[VECTORS + HEADER];
    words[0] = '0;
    $readmemh(file, words);
    vector_count = int'(words[0]);
    pre_count = int'(words[1]);
    file_interval = int'(words[2]);
    abort_mode = int'(words[3]);
    abort_value = int'(words[4]);
    if (vector_count == 0 || vector_count > VECTORS || pre_count > vector_count ||
        file_interval == 0) begin
      dms_tb_pkg::fail($sformatf("source: %s has no usable header", file));
      vector_count = 0;
    end
    for (int index = 0; index < vector_count; index++) begin
      vectors[index] = words[index + HEADER];
    end
    next_vector = 0;
    limit = 0;
  endtask

endmodule
