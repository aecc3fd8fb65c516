// Inverse Gram matrix of one cell by the Levinson-Trench recursion
//
// Each start takes the code's autocorrelation (as mismatch counts) and writes
// the 72 values of the inverse into the next cell's part of u_recip. Every
// operation is a product or a sum of products on one 16x16 multiplier,
// followed by a shared rounding unit, sat16(base +- rnd(x, s)). The constants
// 2^13 c[k+1], 2^20 and 2^13 y[d] of the recursion enter the sums as products
// with y[0] = 8192 and c[0] = 128.
module dms_gram (
  // test enable of the local clock gates
  input  logic            scan_en,
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            corr_full,
  input  logic [15:0][7:0] mismatch,
  output logic            take,
  output logic            busy,
  output logic [3:0]      done_count,
  output logic            recip_start,
  output logic [15:0]     recip_in,
  input  logic            recip_valid,
  input  logic [15:0]     recip_out,
  output logic            coef_write,
  output logic [8:0]      coef_addr,
  output logic            coef_half,
  output logic [15:0]     coef_value
);

  function automatic logic [15:0] sat16(input logic signed [39:0] v);
    if (v > 40'sd32767) begin
      return 16'h7FFF;
    end else if (v < -40'sd32768) begin
      return 16'h8000;
    end else begin
      return v[15:0];
    end
  endfunction

  // index of entry (i, i + d) among the 72 stored values, for i + (i + d) <= 15
  function automatic logic [6:0] entry_index(input logic [3:0] i, input logic [3:0] d);
    logic [6:0] base;
    case (i[2:0])
      3'd0:    base = 7'd0;
      3'd1:    base = 7'd15;
      3'd2:    base = 7'd28;
      3'd3:    base = 7'd39;
      3'd4:    base = 7'd48;
      3'd5:    base = 7'd55;
      3'd6:    base = 7'd60;
      default: base = 7'd63;
    endcase
    return base + 7'(i) + 7'(d);
  endfunction

  // operations on the multiplier
  typedef enum logic [0:0] {
    L_NONE, L_GRAM
  } lane_t;

  typedef enum logic [2:0] {
    D_NONE, D_OMB, D_BETA, D_NUM, D_ALPHA, D_Y, D_S16, D_FILL
  } gram_dest_t;

  typedef struct packed {
    gram_dest_t dest;
    logic [3:0] target;
    logic       first;
    logic       subtract;
    logic       direct;
    logic [1:0] shift;
    logic [1:0] base;
    logic       negate;
  } gram_op_t;

  typedef struct packed {
    lane_t      kind;
    logic [7:0] index;
    gram_op_t   op;
  } lane_tag_t;

  logic signed [15:0] lane_x0;
  logic signed [15:0] lane_y0;
  logic signed [15:0] lane_base;
  logic signed [15:0] lane_x0_q;
  logic signed [15:0] lane_y0_q;
  logic signed [15:0] lane_base_q;
  lane_tag_t          lane_issue;
  lane_tag_t          lane_tag [3];
  logic signed [31:0] lane_p0;
  logic               lane_empty;
  logic               lane_draining;
  logic               recursion_gclk;

  dms_mult #(.AW(16), .BW(16)) u_lane0 (.clk(recursion_gclk), .a(lane_x0_q), .b(lane_y0_q), .p(lane_p0));

  always_ff @(posedge recursion_gclk) begin
    lane_x0_q   <= lane_x0;
    lane_y0_q   <= lane_y0;
    lane_base_q <= lane_base;
  end

  always_ff @(posedge recursion_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        lane_tag[s] <= '0;
      end
    end else begin
      lane_tag[0] <= lane_issue;
      lane_tag[1] <= lane_tag[0];
      lane_tag[2] <= lane_tag[1];
    end
  end


  typedef enum logic [3:0] {
    G_IDLE, G_A2, G_BETA, G_DOT, G_RECIP, G_ALPHA, G_Z, G_DELTA, G_GAMMA, G_FILL, G_END
  } gram_t;

  gram_t              gram;
  logic [2:0]         gram_cell;
  logic [3:0]         gram_done;
  logic signed [8:0]  rho [16];
  logic signed [15:0] y [16];
  logic signed [15:0] alpha;
  logic signed [15:0] beta;
  logic signed [15:0] omb;
  logic signed [15:0] num;
  logic signed [15:0] rb;
  logic signed [15:0] gamma;
  logic signed [35:0] gacc;
  logic [3:0]         gk;
  logic [4:0]         gi;
  logic               gissue_done;
  logic               grecip_wait;
  logic [3:0]         fill_d;
  logic [3:0]         fill_i;
  logic [1:0]         fill_phase;
  logic               gram_busy;
  logic signed [8:0]  rho_new [16];
  logic signed [15:0] base_d [3];
  logic signed [15:0] s16;
  logic               s16_valid;
  logic [7:0]         s16_index;
  logic [4:0]         gram_last;

  logic               gram_take;

  assign gram_busy = gram != G_IDLE;

  // recursion clocks
  // The recursion's gate opens from the take of a correlation to the end of
  // its fill, and for the clear at est_start. The lane and rounding stages
  // hold their last operands in between, which nothing reads, because every
  // result is taken only with its tag. The gate is also open during reset,
  // so that a netlist simulation that starts with the reset already low
  // still clocks the reset into the recursion's state.
  logic recursion_enable;
  logic rho_gclk;

  assign recursion_enable = gram_busy || corr_full || clear || !rst_n;

  dms_clock_gate u_cg_recursion (
    .clk         (clk),
    .enable      (recursion_enable),
    .test_enable (scan_en),
    .gclk        (recursion_gclk)
  );

  dms_clock_gate u_cg_rho (
    .clk         (clk),
    .enable      (gram_take),
    .test_enable (scan_en),
    .gclk        (rho_gclk)
  );

  always_ff @(posedge rho_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        rho[k] <= '0;
      end
    end else begin
      for (int k = 1; k < 16; k++) begin
        rho[k] <= rho_new[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      rho_new[k] = 9'sd128 - $signed({mismatch[k], 1'b0});
    end
  end

  function automatic logic signed [15:0] y_at(input logic [3:0] index);
    if (index == 4'd0) begin
      return 16'sd8192;
    end else begin
      return y[index];
    end
  endfunction

  function automatic logic signed [15:0] rho_at(input logic [3:0] index);
    if (index == 4'd0) begin
      return 16'sd128;
    end else begin
      return 16'(rho[index]);
    end
  endfunction

  // shared rounding unit, one stage behind the products
  logic               sum_valid;
  gram_op_t           sum_op;
  logic signed [35:0] gacc_next;
  logic               post_valid;
  gram_dest_t         post_dest;
  logic [3:0]         post_target;
  logic [1:0]         post_shift;
  logic [1:0]         post_source;
  logic               post_negate;
  logic [7:0]         post_index;
  logic signed [35:0] post_in;
  logic signed [35:0] post_half;
  logic signed [35:0] post_round;
  logic signed [15:0] post_base;
  logic signed [35:0] post_sum;
  logic signed [15:0] post_out;
  logic [3:0]         y_write;

  assign sum_valid = lane_tag[2].kind == L_GRAM;
  assign sum_op    = lane_tag[2].op;

  // The last result is written at the end of a draining cycle, so the next
  // operation of the recursion may be chosen in that cycle.
  assign lane_draining = lane_issue.kind == L_NONE && lane_tag[0].kind == L_NONE
                      && lane_tag[1].kind == L_NONE && lane_tag[2].kind == L_NONE && !s16_valid;
  assign lane_empty    = lane_draining && !post_valid;
  assign y_write    = (post_dest == D_ALPHA) ? gk + 4'd1 : post_target;

  always_comb begin
    if (sum_op.subtract) begin
      gacc_next = (sum_op.first ? 36'sd0 : gacc) - 36'(lane_p0);
    end else begin
      gacc_next = (sum_op.first ? 36'sd0 : gacc) + 36'(lane_p0);
    end
  end

  always_ff @(posedge recursion_gclk or negedge rst_n) begin
    if (!rst_n) begin
      post_valid  <= 1'b0;
      post_dest   <= D_NONE;
      post_target <= 4'd0;
      post_shift  <= 2'd0;
      post_source <= 2'd0;
      post_negate <= 1'b0;
      post_index  <= 8'd0;
    end else begin
      post_valid  <= sum_valid;
      post_dest   <= sum_op.dest;
      post_target <= sum_op.target;
      post_shift  <= sum_op.shift;
      post_source <= sum_op.base;
      post_negate <= sum_op.negate;
      post_index  <= lane_tag[2].index;
    end
  end

  always_ff @(posedge recursion_gclk) begin
    post_in <= sum_op.direct ? 36'(lane_p0) : gacc_next;
  end

  always_comb begin
    case (post_shift)
      2'd0:    post_half = 36'sd64;
      2'd1:    post_half = 36'sd2048;
      default: post_half = 36'sd4096;
    endcase
    case (post_shift)
      2'd0:    post_round = (post_in + post_half) >>> 7;
      2'd1:    post_round = (post_in + post_half) >>> 12;
      default: post_round = (post_in + post_half) >>> 13;
    endcase
    case (post_source)
      2'd0:    post_base = 16'sd0;
      2'd1:    post_base = 16'sd8192;
      default: post_base = base_d[2];
    endcase
    if (post_negate) begin
      post_sum = 36'(post_base) - post_round;
    end else begin
      post_sum = 36'(post_base) + post_round;
    end
    post_out = sat16(40'(post_sum));
  end

  always_ff @(posedge recursion_gclk) begin
    base_d[0] <= lane_base_q;
    base_d[1] <= base_d[0];
    base_d[2] <= base_d[1];
  end

  logic signed [15:0] fill_value;
  logic               fill_write;
  logic [8:0]         fill_addr;
  logic               fill_half;
  logic [6:0]         fill_index;

  always_ff @(posedge recursion_gclk or negedge rst_n) begin
    if (!rst_n) begin
      gram        <= G_IDLE;
      gram_cell   <= 3'd0;
      gram_done   <= 4'd0;
      alpha       <= '0;
      beta        <= '0;
      omb         <= '0;
      num         <= '0;
      rb          <= '0;
      gamma       <= '0;
      gacc        <= '0;
      gk          <= 4'd0;
      gi          <= 5'd0;
      gissue_done <= 1'b0;
      grecip_wait <= 1'b0;
      fill_d      <= 4'd0;
      fill_i      <= 4'd0;
      fill_phase  <= 2'd0;
      fill_write  <= 1'b0;
      fill_value  <= '0;
      fill_index  <= 7'd0;
      s16         <= '0;
      s16_valid   <= 1'b0;
      s16_index   <= 8'd0;
      for (int k = 0; k < 16; k++) begin
        y[k] <= '0;
      end
    end else begin
      fill_write <= 1'b0;

      // results
      if (sum_valid && !sum_op.direct) begin
        gacc <= gacc_next;
      end
      if (gram == G_FILL && fill_phase == 2'd2 && s16_valid) begin
        s16_valid <= 1'b0;
      end
      if (post_valid && (post_dest == D_ALPHA || post_dest == D_Y)) begin
        y[y_write] <= post_out;
      end
      if (post_valid) begin
        case (post_dest)
          D_OMB: begin
            omb <= post_out;
          end
          D_BETA: begin
            beta <= post_out;
          end
          D_NUM: begin
            num <= post_out;
          end
          D_ALPHA: begin
            alpha <= post_out;
          end
          D_S16: begin
            s16       <= post_out;
            s16_valid <= 1'b1;
            s16_index <= post_index;
          end
          D_FILL: begin
            fill_write <= 1'b1;
            fill_value <= post_out;
            fill_index <= entry_index(post_index[3:0], post_index[7:4]);
          end
          default: begin
          end
        endcase
      end

      case (gram)
        G_IDLE: begin
          if (gram_take) begin
            y[1]        <= -(16'(rho_new[1]) <<< 6);
            alpha       <= -(16'(rho_new[1]) <<< 6);
            beta        <= 16'sd8192;
            gk          <= 4'd1;
            gi          <= 5'd0;
            gissue_done <= 1'b0;
            gram        <= G_A2;
          end
        end
        G_A2, G_BETA, G_ALPHA: begin
          if (!gissue_done) begin
            gissue_done <= 1'b1;
          end else if (lane_draining) begin
            gissue_done <= 1'b0;
            gi          <= 5'd0;
            case (gram)
              G_A2: begin
                gram <= G_BETA;
              end
              G_BETA: begin
                gram <= G_DOT;
              end
              default: begin
                gram <= G_Z;
              end
            endcase
          end
        end
        G_DOT, G_DELTA, G_Z: begin
          if (!gissue_done) begin
            gi <= gi + 5'd1;
            if (gi == gram_last) begin
              gissue_done <= 1'b1;
            end
          end else if (lane_draining) begin
            gissue_done <= 1'b0;
            gi          <= 5'd0;
            grecip_wait <= 1'b0;
            case (gram)
              G_DOT: begin
                gram <= G_RECIP;
              end
              G_DELTA: begin
                gram <= G_GAMMA;
              end
              default: begin
                gk <= gk + 4'd1;
                if (gk == 4'd14) begin
                  gram <= G_DELTA;
                end else begin
                  gram <= G_A2;
                end
              end
            endcase
          end
        end
        G_RECIP, G_GAMMA: begin
          grecip_wait <= 1'b1;
          if (recip_valid) begin
            if (gram == G_RECIP) begin
              rb   <= recip_out;
              gram <= G_ALPHA;
            end else begin
              gamma       <= recip_out;
              fill_d      <= 4'd0;
              fill_i      <= 4'd0;
              fill_phase  <= 2'd0;
              gissue_done <= 1'b0;
              gram        <= G_FILL;
            end
          end
        end
        // a value takes three cycles: the two products of y, then the product
        // by gamma of the value two before, whose sum is ready by then
        G_FILL: begin
          fill_phase <= (fill_phase == 2'd2) ? 2'd0 : fill_phase + 2'd1;
          if (fill_phase == 2'd1 && !gissue_done) begin
            if (5'(fill_i) + 5'(fill_i) + 5'(fill_d) >= 5'd14) begin
              fill_i <= 4'd0;
              if (fill_d == 4'd15) begin
                gissue_done <= 1'b1;
              end else begin
                fill_d <= fill_d + 4'd1;
              end
            end else begin
              fill_i <= fill_i + 4'd1;
            end
          end
          if (gissue_done && lane_empty && !fill_write) begin
            gissue_done <= 1'b0;
            gram        <= G_END;
          end
        end
        G_END: begin
          gram_cell <= gram_cell + 3'd1;
          gram_done <= gram_done + 4'd1;
          gram      <= G_IDLE;
        end
        default: begin
          gram <= G_IDLE;
        end
      endcase

      if (clear) begin
        gram_cell <= 3'd0;
        gram_done <= 4'd0;
      end
    end
  end

  // operations of the recursion
  logic [3:0] z_pair;
  logic [3:0] z_target;
  logic [3:0] z_other;

  assign z_pair   = gi[4:1] + 4'd1;
  assign z_target = gi[0] ? gk + 4'd1 - z_pair : z_pair;
  assign z_other  = gi[0] ? z_pair : gk + 4'd1 - z_pair;

  always_comb begin
    case (gram)
      G_DOT:   gram_last = {1'b0, gk};
      G_Z:     gram_last = {1'b0, gk} - 5'd1;
      default: gram_last = 5'd15;
    endcase
  end

  assign gram_take   = gram == G_IDLE && corr_full;
  assign take        = gram_take;
  assign busy        = gram_busy;
  assign done_count  = gram_done;
  assign coef_write  = fill_write;
  assign coef_addr   = fill_addr;
  assign coef_half   = fill_half;
  assign coef_value  = fill_value;
  assign fill_half   = fill_index[0];
  assign fill_addr   = 9'({gram_cell, 5'd0}) + 9'({gram_cell, 2'd0}) + 9'(fill_index[6:1]);
  assign recip_start = (gram == G_RECIP || gram == G_GAMMA) && !grecip_wait;
  assign recip_in    = (gram == G_GAMMA) ? num : beta;


  // lane issue, one read port of y for each multiplier operand
  gram_op_t   gram_issue;
  logic [7:0] lane_index;
  logic [3:0] port_x0;
  logic [3:0] port_y0;
  logic [3:0] port_base;

  always_comb begin
    port_x0   = fill_i;
    port_y0   = fill_i + fill_d;
    port_base = z_target;
    if (gram == G_FILL && fill_phase == 2'd1 && fill_i != 4'd0) begin
      port_x0 = 4'd0 - fill_i;
      port_y0 = 4'd0 - fill_i - fill_d;
    end else if (gram == G_Z) begin
      port_y0 = z_other;
    end else if (gram == G_DOT || gram == G_DELTA) begin
      port_y0 = gi[3:0];
    end
  end

  always_comb begin
    lane_x0    = '0;
    lane_y0    = '0;
    lane_base  = y_at(port_base);
    lane_index = 8'd0;
    lane_issue = '0;
    gram_issue = '0;
    case (gram)
      G_A2: begin
        if (!gissue_done) begin
          lane_x0    = alpha;
          lane_y0    = alpha;
          gram_issue = '{dest: D_OMB, target: 4'd0, first: 1'b0, subtract: 1'b0, direct: 1'b1,
                         shift: 2'd2, base: 2'd1, negate: 1'b1};
        end
      end
      G_BETA: begin
        if (!gissue_done) begin
          lane_x0    = omb;
          lane_y0    = beta;
          gram_issue = '{dest: D_BETA, target: 4'd0, first: 1'b0, subtract: 1'b0, direct: 1'b1,
                         shift: 2'd2, base: 2'd0, negate: 1'b0};
        end
      end
      G_ALPHA: begin
        if (!gissue_done) begin
          lane_x0    = num;
          lane_y0    = rb;
          gram_issue = '{dest: D_ALPHA, target: 4'd0, first: 1'b0, subtract: 1'b0, direct: 1'b1,
                         shift: 2'd1, base: 2'd0, negate: 1'b1};
        end
      end
      G_DOT, G_DELTA: begin
        if (!gissue_done) begin
          lane_x0    = rho_at((gram == G_DOT) ? gk + 4'd1 - gi[3:0] : gi[3:0]);
          lane_y0    = y_at(port_y0);
          gram_issue = '{dest: (gi == gram_last) ? D_NUM : D_NONE, target: 4'd0,
                         first: gi == 5'd0, subtract: 1'b0, direct: 1'b0,
                         shift: 2'd0, base: 2'd0, negate: 1'b0};
        end
      end
      G_Z: begin
        if (!gissue_done) begin
          lane_x0    = alpha;
          lane_y0    = y_at(port_y0);
          gram_issue = '{dest: D_Y, target: z_target, first: 1'b0, subtract: 1'b0, direct: 1'b1,
                         shift: 2'd2, base: 2'd2, negate: 1'b0};
        end
      end
      G_FILL: begin
        if (fill_phase == 2'd0 && !gissue_done && fill_i != 4'd0) begin
          lane_x0    = y_at(port_x0);
          lane_y0    = y_at(port_y0);
          gram_issue = '{dest: D_NONE, target: 4'd0, first: 1'b0, subtract: 1'b0, direct: 1'b0,
                         shift: 2'd2, base: 2'd0, negate: 1'b0};
        end else if (fill_phase == 2'd1 && !gissue_done) begin
          lane_x0    = y_at(port_x0);
          lane_y0    = y_at(port_y0);
          lane_index = {fill_d, fill_i};
          gram_issue = '{dest: D_S16, target: 4'd0, first: fill_i == 4'd0, subtract: fill_i != 4'd0,
                         direct: 1'b0, shift: 2'd2, base: 2'd0, negate: 1'b0};
        end else if (fill_phase == 2'd2 && s16_valid) begin
          lane_x0    = s16;
          lane_y0    = gamma;
          lane_index = s16_index;
          gram_issue = '{dest: D_FILL, target: 4'd0, first: 1'b0, subtract: 1'b0, direct: 1'b1,
                         shift: 2'd1, base: 2'd0, negate: 1'b0};
        end
      end
      default: begin
      end
    endcase
    if (gram_issue.dest != D_NONE || (gram == G_DOT || gram == G_DELTA) && !gissue_done
        || gram == G_FILL && fill_phase == 2'd0 && !gissue_done && fill_i != 4'd0) begin
      lane_issue = '{kind: L_GRAM, index: lane_index, op: gram_issue};
    end
  end

endmodule
