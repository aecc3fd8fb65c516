// Block AGC of the sample path. Each valid sample is scaled by the current gain
// code, (4 + m) * 2**e / 4 with e = gain[4:2] and m = gain[1:0], as a signed-digit
// shift-add product, then saturated to 16 bits and written to the crossing buffer.
// At the end of every block of AGC_BLOCK samples the gain is chosen again from the
// block's peak. A hold request from the core freezes the gain for a dwell.
module dms_agc (
  // test enable of the local clock gates
  input  logic        scan_en,
  input  logic        clk,
  input  logic        ctl_rst_n,
  input  logic        rst_n,
  input  logic        fe_valid,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  input  logic [13:0] agc_block,
  input  logic        agc_fixed,
  input  logic [4:0]  agc_fixed_gain,
  input  logic        agc_hold_req,
  output logic        agc_hold_ack,
  output logic [4:0]  agc_gain,
  output logic        wr_valid,
  output logic [31:0] wr_data
);

  localparam logic [4:0] GAIN_RESET = 5'd16;

  logic               valid_q;
  logic signed [11:0] i_q;
  logic signed [11:0] q_q;
  logic               hold;
  logic               hold_d1;
  logic               hold_d2;
  logic [13:0]        count;
  logic [11:0]        peak;
  logic [4:0]         gain;
  logic               block_gclk;
  logic               scaled_gclk;

  // port flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= fe_valid;
    end
  end

  always_ff @(posedge clk) begin
    i_q <= fe_i;
    q_q <= fe_q;
  end

  // hold request from the core
  dms_sync u_hold_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (agc_hold_req),
    .q     (hold)
  );

  // The acknowledge trails the freeze by two more cycles so that every word
  // scaled with the old gain has reached the buffer before the core flushes it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_d1      <= 1'b0;
      hold_d2      <= 1'b0;
      agc_hold_ack <= 1'b0;
    end else begin
      hold_d1      <= hold;
      hold_d2      <= hold_d1;
      agc_hold_ack <= hold_d2;
    end
  end

  // block peak
  logic [11:0] abs_i;
  logic [11:0] abs_q;
  logic [11:0] level;
  logic        block_end;

  assign abs_i = i_q[11] ? 12'(-i_q) : 12'(i_q);
  assign abs_q = q_q[11] ? 12'(-q_q) : 12'(q_q);

  always_comb begin
    level = peak;
    if (abs_i > level) begin
      level = abs_i;
    end
    if (abs_q > level) begin
      level = abs_q;
    end
  end

  assign block_end = valid_q && (count == agc_block - 14'd1);

  dms_clock_gate u_cg_block (
    .clk         (clk),
    .enable      (hold || valid_q),
    .test_enable (scan_en),
    .gclk        (block_gclk)
  );

  always_ff @(posedge block_gclk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      peak  <= '0;
    end else if (hold) begin
      count <= '0;
      peak  <= '0;
    end else if (block_end) begin
      count <= '0;
      peak  <= '0;
    end else begin
      count <= count + 14'd1;
      peak  <= level;
    end
  end

  // largest gain code that keeps the peak at 16384 or below
  logic [14:0] peak_x4;
  logic [14:0] peak_x5;
  logic [14:0] peak_x6;
  logic [14:0] peak_x7;
  logic [4:0]  chosen;

  assign peak_x4 = {1'b0, level, 2'b00};
  assign peak_x5 = {1'b0, level, 2'b00} + {3'b000, level};
  assign peak_x6 = {1'b0, level, 2'b00} + {2'b00, level, 1'b0};
  assign peak_x7 = {level, 3'b000} - {3'b000, level};

  function automatic logic fits(input logic [14:0] product, input int exponent);
    logic [16:0] limit;
    limit = 17'h10000 >> exponent;
    return {2'b00, product} <= limit;
  endfunction

  always_comb begin
    chosen = '0;
    for (int code = 0; code < 32; code++) begin
      logic [14:0] product;
      case (code % 4)
        0:       product = peak_x4;
        1:       product = peak_x5;
        2:       product = peak_x6;
        default: product = peak_x7;
      endcase
      if (fits(product, code / 4)) begin
        chosen = 5'(code);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= GAIN_RESET;
    end else if (!hold) begin
      if (agc_fixed) begin
        gain <= agc_fixed_gain;
      end else if (block_end) begin
        gain <= chosen;
      end
    end
  end

  // The core reads the frozen gain on its own clock, which runs through a soft
  // reset of this domain. The copy is therefore kept on the control reset, so
  // that the soft reset never changes it under that read.
  logic [4:0] gain_held;
  logic       gain_held_gclk;

  dms_clock_gate u_cg_gain_held (
    .clk         (clk),
    .enable      (hold_d2 && !agc_hold_ack),
    .test_enable (scan_en),
    .gclk        (gain_held_gclk)
  );

  always_ff @(posedge gain_held_gclk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      gain_held <= GAIN_RESET;
    end else begin
      gain_held <= gain;
    end
  end

  assign agc_gain = gain_held;

  // scaling
  function automatic logic [15:0] scale(input logic signed [11:0] x, input logic [4:0] code);
    logic signed [14:0] times;
    logic signed [21:0] shifted;
    logic signed [19:0] quarter;
    case (code[1:0])
      2'd0:    times = 15'(x) <<< 2;
      2'd1:    times = (15'(x) <<< 2) + 15'(x);
      2'd2:    times = (15'(x) <<< 2) + (15'(x) <<< 1);
      default: times = (15'(x) <<< 3) - 15'(x);
    endcase
    shifted = 22'(times) <<< code[4:2];
    quarter = 20'(shifted >>> 2);
    if (quarter > 20'sd32767) begin
      return 16'h7FFF;
    end else if (quarter < -20'sd32768) begin
      return 16'h8000;
    end
    return quarter[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= valid_q;
    end
  end

  // The buffer takes wr_data only with wr_valid, so it is loaded only then.
  dms_clock_gate u_cg_scaled (
    .clk         (clk),
    .enable      (valid_q),
    .test_enable (scan_en),
    .gclk        (scaled_gclk)
  );

  always_ff @(posedge scaled_gclk) begin
    wr_data <= {scale(i_q, gain), scale(q_q, gain)};
  end

endmodule
