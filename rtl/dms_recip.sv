// Logarithmic ROM reciprocal and base-2 logarithm
//
// A value is normalised on its leading one, and the six bits below it index
// a logarithm table. The reciprocal is the antilogarithm of the negated
// logarithm, taken from a second table and shifted by the integer part.
module dms_recip (
  // test enable of the local clock gates
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        recip_start,
  input  logic [15:0] recip_in,
  input  logic        log_start,
  input  logic [35:0] log_in,
  output logic        recip_valid,
  output logic [15:0] recip_out,
  output logic        log_valid,
  output logic [13:0] log_out
);

  localparam logic signed [15:0] FLOOR = 16'sd1024;

  // pipeline clock
  // The gate is open only while a request or its result is in the pipeline.
  // The data flops hold their last values in between, which nothing reads,
  // because each result is read only in the cycle after its valid.
  logic recip_s1;
  logic log_s1;
  logic recip_s2;
  logic pipeline_enable;
  logic pipeline_gclk;

  assign pipeline_enable = recip_start || log_start || recip_s1 || log_s1
                        || recip_s2 || log_valid || recip_valid;

  dms_clock_gate u_cg_pipeline (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gclk        (pipeline_gclk)
  );

  // normalise
  logic [35:0] operand;
  logic [5:0]  lead;
  logic [5:0]  index;

  always_comb begin
    if (recip_start) begin
      if ($signed(recip_in) < FLOOR) begin
        operand = 36'(FLOOR);
      end else begin
        operand = 36'(recip_in);
      end
    end else begin
      operand = log_in;
    end
  end

  always_comb begin
    lead = 6'd0;
    for (int b = 0; b < 36; b++) begin
      if (operand[b]) begin
        lead = 6'(b);
      end
    end
  end

  assign index = 6'((operand[34:0] << (6'd35 - lead)) >> 29);

  logic [5:0] lead_q;
  logic [5:0] index_q;

  always_ff @(posedge pipeline_gclk or negedge rst_n) begin
    if (!rst_n) begin
      recip_s1 <= 1'b0;
      log_s1   <= 1'b0;
    end else begin
      recip_s1 <= recip_start;
      log_s1   <= log_start & ~recip_start;
    end
  end

  always_ff @(posedge pipeline_gclk) begin
    lead_q  <= lead;
    index_q <= index;
  end

  // logarithm table, round(256 log2(1 + (i + 0.5) / 64))
  logic [7:0] log_fraction;

  always_comb begin
    case (index_q)
      6'd0: log_fraction = 8'd3;
      6'd1: log_fraction = 8'd9;
      6'd2: log_fraction = 8'd14;
      6'd3: log_fraction = 8'd20;
      6'd4: log_fraction = 8'd25;
      6'd5: log_fraction = 8'd30;
      6'd6: log_fraction = 8'd36;
      6'd7: log_fraction = 8'd41;
      6'd8: log_fraction = 8'd46;
      6'd9: log_fraction = 8'd51;
      6'd10: log_fraction = 8'd56;
      6'd11: log_fraction = 8'd61;
      6'd12: log_fraction = 8'd66;
      6'd13: log_fraction = 8'd71;
      6'd14: log_fraction = 8'd75;
      6'd15: log_fraction = 8'd80;
      6'd16: log_fraction = 8'd85;
      6'd17: log_fraction = 8'd89;
      6'd18: log_fraction = 8'd94;
      6'd19: log_fraction = 8'd98;
      6'd20: log_fraction = 8'd103;
      6'd21: log_fraction = 8'd107;
      6'd22: log_fraction = 8'd111;
      6'd23: log_fraction = 8'd116;
      6'd24: log_fraction = 8'd120;
      6'd25: log_fraction = 8'd124;
      6'd26: log_fraction = 8'd128;
      6'd27: log_fraction = 8'd132;
      6'd28: log_fraction = 8'd136;
      6'd29: log_fraction = 8'd140;
      6'd30: log_fraction = 8'd144;
      6'd31: log_fraction = 8'd148;
      6'd32: log_fraction = 8'd152;
      6'd33: log_fraction = 8'd155;
      6'd34: log_fraction = 8'd159;
      6'd35: log_fraction = 8'd163;
      6'd36: log_fraction = 8'd167;
      6'd37: log_fraction = 8'd170;
      6'd38: log_fraction = 8'd174;
      6'd39: log_fraction = 8'd178;
      6'd40: log_fraction = 8'd181;
      6'd41: log_fraction = 8'd185;
      6'd42: log_fraction = 8'd188;
      6'd43: log_fraction = 8'd192;
      6'd44: log_fraction = 8'd195;
      6'd45: log_fraction = 8'd198;
      6'd46: log_fraction = 8'd202;
      6'd47: log_fraction = 8'd205;
      6'd48: log_fraction = 8'd208;
      6'd49: log_fraction = 8'd212;
      6'd50: log_fraction = 8'd215;
      6'd51: log_fraction = 8'd218;
      6'd52: log_fraction = 8'd221;
      6'd53: log_fraction = 8'd224;
      6'd54: log_fraction = 8'd228;
      6'd55: log_fraction = 8'd231;
      6'd56: log_fraction = 8'd234;
      6'd57: log_fraction = 8'd237;
      6'd58: log_fraction = 8'd240;
      6'd59: log_fraction = 8'd243;
      6'd60: log_fraction = 8'd246;
      6'd61: log_fraction = 8'd249;
      6'd62: log_fraction = 8'd252;
      6'd63: log_fraction = 8'd255;
      default: log_fraction = 8'd0;
    endcase
  end

  always_ff @(posedge pipeline_gclk or negedge rst_n) begin
    if (!rst_n) begin
      recip_s2  <= 1'b0;
      log_valid <= 1'b0;
    end else begin
      recip_s2  <= recip_s1;
      log_valid <= log_s1;
    end
  end

  always_ff @(posedge pipeline_gclk) begin
    log_out <= {lead_q, log_fraction};
  end

  // antilogarithm of the negated logarithm
  logic signed [14:0] negated;
  logic signed [6:0]  exponent;
  logic [12:0]        exp_mantissa;
  logic [16:0]        scaled;

  assign negated  = 15'sd3328 - $signed({1'b0, log_out});
  assign exponent = 7'(negated >>> 8);

  // table round(4096 2^((4 i + 2) / 256))
  always_comb begin
    case (negated[7:2])
      6'd0: exp_mantissa = 13'd4118;
      6'd1: exp_mantissa = 13'd4163;
      6'd2: exp_mantissa = 13'd4208;
      6'd3: exp_mantissa = 13'd4254;
      6'd4: exp_mantissa = 13'd4301;
      6'd5: exp_mantissa = 13'd4347;
      6'd6: exp_mantissa = 13'd4395;
      6'd7: exp_mantissa = 13'd4443;
      6'd8: exp_mantissa = 13'd4491;
      6'd9: exp_mantissa = 13'd4540;
      6'd10: exp_mantissa = 13'd4589;
      6'd11: exp_mantissa = 13'd4639;
      6'd12: exp_mantissa = 13'd4690;
      6'd13: exp_mantissa = 13'd4741;
      6'd14: exp_mantissa = 13'd4792;
      6'd15: exp_mantissa = 13'd4845;
      6'd16: exp_mantissa = 13'd4897;
      6'd17: exp_mantissa = 13'd4951;
      6'd18: exp_mantissa = 13'd5005;
      6'd19: exp_mantissa = 13'd5059;
      6'd20: exp_mantissa = 13'd5114;
      6'd21: exp_mantissa = 13'd5170;
      6'd22: exp_mantissa = 13'd5226;
      6'd23: exp_mantissa = 13'd5283;
      6'd24: exp_mantissa = 13'd5341;
      6'd25: exp_mantissa = 13'd5399;
      6'd26: exp_mantissa = 13'd5458;
      6'd27: exp_mantissa = 13'd5517;
      6'd28: exp_mantissa = 13'd5577;
      6'd29: exp_mantissa = 13'd5638;
      6'd30: exp_mantissa = 13'd5699;
      6'd31: exp_mantissa = 13'd5761;
      6'd32: exp_mantissa = 13'd5824;
      6'd33: exp_mantissa = 13'd5887;
      6'd34: exp_mantissa = 13'd5952;
      6'd35: exp_mantissa = 13'd6016;
      6'd36: exp_mantissa = 13'd6082;
      6'd37: exp_mantissa = 13'd6148;
      6'd38: exp_mantissa = 13'd6215;
      6'd39: exp_mantissa = 13'd6283;
      6'd40: exp_mantissa = 13'd6351;
      6'd41: exp_mantissa = 13'd6420;
      6'd42: exp_mantissa = 13'd6490;
      6'd43: exp_mantissa = 13'd6561;
      6'd44: exp_mantissa = 13'd6632;
      6'd45: exp_mantissa = 13'd6705;
      6'd46: exp_mantissa = 13'd6778;
      6'd47: exp_mantissa = 13'd6851;
      6'd48: exp_mantissa = 13'd6926;
      6'd49: exp_mantissa = 13'd7001;
      6'd50: exp_mantissa = 13'd7078;
      6'd51: exp_mantissa = 13'd7155;
      6'd52: exp_mantissa = 13'd7233;
      6'd53: exp_mantissa = 13'd7311;
      6'd54: exp_mantissa = 13'd7391;
      6'd55: exp_mantissa = 13'd7472;
      6'd56: exp_mantissa = 13'd7553;
      6'd57: exp_mantissa = 13'd7635;
      6'd58: exp_mantissa = 13'd7718;
      6'd59: exp_mantissa = 13'd7802;
      6'd60: exp_mantissa = 13'd7887;
      6'd61: exp_mantissa = 13'd7973;
      6'd62: exp_mantissa = 13'd8060;
      6'd63: exp_mantissa = 13'd8148;
      default: exp_mantissa = 13'd0;
    endcase
  end

  always_comb begin
    case (exponent)
      7'sd3:   scaled = 17'(exp_mantissa) << 3;
      7'sd2:   scaled = 17'(exp_mantissa) << 2;
      7'sd1:   scaled = 17'(exp_mantissa) << 1;
      7'sd0:   scaled = 17'(exp_mantissa);
      -7'sd1:  scaled = (17'(exp_mantissa) + 17'd1) >> 1;
      -7'sd2:  scaled = (17'(exp_mantissa) + 17'd2) >> 2;
      default: scaled = 17'd0;
    endcase
  end

  always_ff @(posedge pipeline_gclk or negedge rst_n) begin
    if (!rst_n) begin
      recip_valid <= 1'b0;
    end else begin
      recip_valid <= recip_s2;
    end
  end

  always_ff @(posedge pipeline_gclk) begin
    if (scaled > 17'd32767) begin
      recip_out <= 16'd32767;
    end else begin
      recip_out <= scaled[15:0];
    end
  end

endmodule
