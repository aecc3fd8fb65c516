// Joint least-squares channel estimator for up to eight cells
//
// After est_start we transform each cell's code into u_spec and build its
// inverse Gram matrix in u_recip by the Levinson-Trench recursion (u_gram),
// which runs while the next code is transformed, and then transform
// the received midamble into the residual E. Each Gauss-Seidel step forms
// t = IFFT(E conj(M)) for 16 taps, adds G^-1 t to the taps and subtracts
// M FFT(change) from E, merged with the product for the next cell. Weak
// cells are pruned after each pass, and the taps go to the response bank.
module dms_est (
  // test enable of the local clock gates
  input  logic        scan_en,
  input  logic            clk,
  input  logic            rst_n,
  input  logic            est_start,
  input  logic [3:0]      est_cells,
  input  logic [7:0][6:0] est_code,
  input  logic            est_phase,
  input  logic            est_bank,
  input  logic [2:0]      cfg_passes,
  // bits 31:16 of the pruning register are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     cfg_prune,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            est_busy,
  output logic            est_done,
  output logic [7:0]      est_pruned,
  output logic            mid_rd_en,
  output logic [7:0]      mid_rd_addr,
  input  logic [31:0]     mid_rd_data,
  input  logic            code_wr_req,
  input  logic [8:0]      code_wr_addr,
  input  logic [31:0]     code_wr_data,
  output logic            code_wr_done,
  output logic            resp_we,
  output logic [7:0]      resp_addr,
  output logic [31:0]     resp_wdata
);

  // stages that halve their outputs, bit 7 unused
  localparam logic [7:0] SCALE_Y = 8'b01010101;
  localparam logic [7:0] SCALE_D = 8'b00000001;
  localparam logic [7:0] SCALE_I = 8'b00011111;
  localparam logic [31:0] UNITY = 32'h4000_0000;

  typedef enum logic [4:0] {
    S_IDLE, S_Y0, S_CODE_LOAD, S_CODE_WAIT, S_C0, S_PUSH_WAIT, S_STAGE_START, S_STAGE_WAIT,
    S_FIRST, S_MERGE, S_GRAM_WAIT, S_ROWS, S_ROWS_END, S_ENERGY, S_DECIDE,
    S_NEXT, S_ADDBACK, S_WRITE, S_DONE
  } state_t;

  typedef enum logic [1:0] {
    RUN_Y, RUN_M, RUN_I, RUN_D
  } run_t;

  typedef enum logic [1:0] {
    OP_STEP, OP_ADDBACK, OP_WRITE
  } op_t;

  state_t state;
  state_t stage_return;
  run_t   run_kind;
  logic [2:0] run_stage;
  logic [2:0] run_last;
  logic [9:0] tick;
  logic       cur;

  // configuration
  logic [3:0]      cells;
  logic [7:0][6:0] codes;
  logic            phase;
  logic            bank;
  logic [2:0]      passes;
  logic [15:0]     prune;

  // Gauss-Seidel bookkeeping
  logic [2:0] pass;
  logic [2:0] step_cell;
  logic [7:0] active;
  logic [7:0] pruned;
  logic [7:0] addback;
  logic [3:0] spec_cell;
  op_t        next_op;
  logic [2:0] next_cell;
  logic [2:0] next_pass;
  logic [2:0] merge_cell;
  logic       merge_use_d;

  // estimate clock
  // The gate is open from est_start to the end of the estimate, and during
  // reset, so that a netlist simulation that starts with the reset already
  // low still clocks the reset in. Behind it, tick and the row positions keep
  // their last values while the estimator is idle, and both are written again
  // before they are read.
  logic start_accept;
  logic estimate_enable;
  logic estimate_gclk;

  assign start_accept    = state == S_IDLE && est_start;
  assign estimate_enable = state != S_IDLE || est_start || !rst_n;

  dms_clock_gate u_cg_estimate (
    .clk         (clk),
    .enable      (estimate_enable),
    .test_enable (scan_en),
    .gclk        (estimate_gclk)
  );

  function automatic logic [5:0] rev6(input logic [5:0] v);
    return {v[0], v[1], v[2], v[3], v[4], v[5]};
  endfunction

  function automatic logic [3:0] rev4(input logic [3:0] v);
    return {v[0], v[1], v[2], v[3]};
  endfunction

  function automatic logic [15:0] sat16(input logic signed [39:0] v);
    if (v > 40'sd32767) begin
      return 16'h7FFF;
    end else if (v < -40'sd32768) begin
      return 16'h8000;
    end else begin
      return v[15:0];
    end
  endfunction

  function automatic logic [15:0] sat_tap(input logic signed [17:0] v);
    if (v > 18'sd32767) begin
      return 16'h7FFF;
    end else if (v < -18'sd32767) begin
      return 16'h8001;
    end else begin
      return v[15:0];
    end
  endfunction

  function automatic logic signed [39:0] rnd(input logic signed [39:0] v, input int shift);
    return (v + (40'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic logic [15:0] neg16(input logic [15:0] v);
    if (v == 16'h8000) begin
      return 16'h7FFF;
    end else begin
      return 16'(-$signed(v));
    end
  endfunction

  // j^-n rotation of a received sample
  function automatic logic [31:0] derotate(input logic [31:0] s, input logic [1:0] n);
    case (n)
      2'd0:    return s;
      2'd1:    return {s[15:0], neg16(s[31:16])};
      2'd2:    return {neg16(s[31:16]), neg16(s[15:0])};
      default: return {neg16(s[15:0]), s[31:16]};
    endcase
  endfunction

  // j^i rotation of a tap
  function automatic logic [31:0] rotate(input logic [31:0] h, input logic [1:0] i);
    case (i)
      2'd0:    return h;
      2'd1:    return {neg16(h[15:0]), h[31:16]};
      2'd2:    return {neg16(h[31:16]), neg16(h[15:0])};
      default: return {h[15:0], neg16(h[31:16])};
    endcase
  endfunction

  function automatic logic [2:0] lowest(input logic [7:0] mask);
    logic [2:0] found;
    found = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (mask[c]) begin
        found = 3'(c);
      end
    end
    return found;
  endfunction

  // index of entry (i, l) among the 72 stored values
  function automatic logic [6:0] stored_index(input logic [3:0] i, input logic [3:0] l);
    logic [2:0] row;
    logic [3:0] col;
    logic [3:0] low;
    logic [3:0] high;
    logic [6:0] base;
    low  = (i < l) ? i : l;
    high = (i < l) ? l : i;
    if (5'(low) + 5'(high) > 5'd15) begin
      row = 3'(4'd15 - high);
      col = 4'd15 - low;
    end else begin
      row = low[2:0];
      col = high;
    end
    case (row)
      3'd0:    base = 7'd0;
      3'd1:    base = 7'd15;
      3'd2:    base = 7'd28;
      3'd3:    base = 7'd39;
      3'd4:    base = 7'd48;
      3'd5:    base = 7'd55;
      3'd6:    base = 7'd60;
      default: base = 7'd63;
    endcase
    return base + 7'(col);
  endfunction

  // memories
  logic        spec_en;
  logic        spec_we;
  logic [8:0]  spec_addr;
  logic [63:0] spec_wdata;
  logic [63:0] spec_rdata;
  logic        recip_en;
  logic        recip_we;
  logic [8:0]  recip_addr;
  logic [15:0] recip_value;
  logic        recip_high;
  logic        recip_low;
  // the Q halves of the stored values are zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] recip_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        codes_en;
  logic        codes_we;
  logic [7:0]  codes_addr;
  logic [31:0] codes_word;
  logic        codes_high;
  logic        codes_low;
  logic [63:0] codes_rdata;
  logic        resid_en;
  logic        resid_we;
  logic [7:0]  resid_addr;
  logic [31:0] resid_wdata;
  logic [31:0] resid_rdata;

  dms_ram_512x64 u_spec (
    .clk   (clk),
    .en    (spec_en),
    .we    (spec_we),
    .addr  (spec_addr),
    .wdata (spec_wdata),
    .wmask ({64{1'b1}}),
    .rdata (spec_rdata)
  );

  dms_ram_512x64 u_recip (
    .clk   (clk),
    .en    (recip_en),
    .we    (recip_we),
    .addr  (recip_addr),
    .wdata ({recip_value, 16'h0000, recip_value, 16'h0000}),
    .wmask ({{32{recip_high}}, {32{recip_low}}}),
    .rdata (recip_rdata)
  );

  dms_ram_256x64 u_codes (
    .clk   (clk),
    .en    (codes_en),
    .we    (codes_we),
    .addr  (codes_addr),
    .wdata ({codes_word, codes_word}),
    .wmask ({{32{codes_high}}, {32{codes_low}}}),
    .rdata (codes_rdata)
  );

  dms_ram_256x32 u_resid (
    .clk   (clk),
    .en    (resid_en),
    .we    (resid_we),
    .addr  (resid_addr),
    .wdata (resid_wdata),
    .wmask ({32{1'b1}}),
    .rdata (resid_rdata)
  );

  // transform engine
  logic        fft_start;
  logic [2:0]  fft_stage;
  logic        fft_inverse;
  logic        fft_shift;
  logic [6:0]  fft_count;
  logic        fft_tops;
  logic        fft_slow;
  logic        fft_sink;
  logic        fft_busy;
  logic        push_valid;
  logic [31:0] push_a;
  logic [31:0] push_b;
  logic [31:0] push_w;
  logic        push_conj;
  logic        push_shift;
  logic        push_align;
  logic        push_write;
  logic [5:0]  push_index;
  logic        out_valid;
  logic [31:0] out_top;
  logic [31:0] out_bottom;
  logic [5:0]  out_index;
  logic        pair_valid;
  logic [5:0]  pair_addr;
  logic [63:0] pair_data;
  logic signed [34:0] prod_re;
  logic signed [34:0] prod_im;
  logic        mem_en;
  logic        mem_we;
  logic        mem_bank;
  logic [5:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] bank0_rdata;
  logic [63:0] bank1_rdata;
  logic [63:0] cur_rdata;

  dms_fft u_fft (
    .scan_en     (scan_en),
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (fft_start),
    .stage       (fft_stage),
    .inverse     (fft_inverse),
    .shift       (fft_shift),
    .count       (fft_count),
    .tops_only   (fft_tops),
    .slow        (fft_slow),
    .sink_bank   (fft_sink),
    .bank        (cur),
    .busy        (fft_busy),
    .ext_valid   (push_valid),
    .ext_a       (push_a),
    .ext_b       (push_b),
    .ext_w       (push_w),
    .ext_conj    (push_conj),
    .ext_shift   (push_shift),
    .ext_align   (push_align),
    .ext_write   (push_write),
    .ext_bank    (~cur),
    .ext_index   (push_index),
    .out_valid   (out_valid),
    .out_top     (out_top),
    .out_bottom  (out_bottom),
    .out_index   (out_index),
    .pair_valid  (pair_valid),
    .pair_addr   (pair_addr),
    .pair_data   (pair_data),
    .prod_re     (prod_re),
    .prod_im     (prod_im),
    .mem_en      (mem_en),
    .mem_we      (mem_we),
    .mem_bank    (mem_bank),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .bank0_rdata (bank0_rdata),
    .bank1_rdata (bank1_rdata)
  );

  assign cur_rdata = cur ? bank1_rdata : bank0_rdata;

  // reciprocal and logarithm
  logic        recip_start;
  logic [15:0] recip_in;
  logic        log_start;
  logic [35:0] log_in;
  logic        recip_valid;
  logic [15:0] recip_out;
  logic        log_valid;
  logic [13:0] log_out;

  dms_recip u_recip_div (
    .scan_en     (scan_en),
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

  // positions of the reads for the row product and the energies
  logic [3:0]  row_l_d [8];
  logic [3:0]  row_r_d [8];
  logic        row_half_d [8];
  logic        row_read_d [8];

  // code register and autocorrelation
  logic [127:0] code_reg;
  logic         corr_request;
  logic         corr_running;
  logic         corr_full;
  logic [6:0]   corr_count;
  logic [7:0]   mismatch [16];
  logic         corr_go;
  logic         gram_take;
  logic         code_load;
  logic [1:0]   code_load_phase;

  always_ff @(posedge estimate_gclk or negedge rst_n) begin
    if (!rst_n) begin
      corr_request <= 1'b0;
      corr_running <= 1'b0;
      corr_full    <= 1'b0;
    end else begin
      if (corr_go) begin
        corr_request <= 1'b1;
      end
      if (gram_take) begin
        corr_full <= 1'b0;
      end
      if (corr_request && !corr_running && !corr_full && !gram_take) begin
        corr_request <= 1'b0;
        corr_running <= 1'b1;
      end else if (corr_running) begin
        if (corr_count == 7'd127) begin
          corr_running <= 1'b0;
          corr_full    <= 1'b1;
        end
      end
    end
  end

  // The start of a correlation needs no take term here, because a take
  // needs corr_full.
  logic autocorrelation_gclk;
  logic code_gclk;

  dms_clock_gate u_cg_autocorrelation (
    .clk         (clk),
    .enable      (corr_running || (corr_request && !corr_full)),
    .test_enable (scan_en),
    .gclk        (autocorrelation_gclk)
  );

  always_ff @(posedge autocorrelation_gclk or negedge rst_n) begin
    if (!rst_n) begin
      corr_count <= 7'd0;
      for (int k = 0; k < 16; k++) begin
        mismatch[k] <= 8'd0;
      end
    end else if (corr_running) begin
      for (int k = 1; k < 16; k++) begin
        mismatch[k] <= mismatch[k] + 8'(code_reg[0] ^ code_reg[k]);
      end
      corr_count <= corr_count + 7'd1;
    end else begin
      corr_count <= 7'd0;
      for (int k = 0; k < 16; k++) begin
        mismatch[k] <= 8'd0;
      end
    end
  end

  // Both words of a code enter from the top, so the two loads are one shift.
  // The first word reaches the low half only with the second load, and nothing
  // reads the register between the two.
  dms_clock_gate u_cg_code (
    .clk         (clk),
    .enable      (corr_running || (code_load && code_load_phase[1])),
    .test_enable (scan_en),
    .gclk        (code_gclk)
  );

  always_ff @(posedge code_gclk) begin
    if (corr_running) begin
      code_reg <= {code_reg[0], code_reg[127:1]};
    end else begin
      code_reg <= {codes_rdata, code_reg[127:64]};
    end
  end

  // inverse Gram matrices
  logic             gram_busy;
  logic [3:0]       gram_done;
  logic             fill_write;
  logic [8:0]       fill_addr;
  logic             fill_half;
  logic [15:0]      fill_value;
  logic [15:0][7:0] mismatch_packed;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      mismatch_packed[k] = mismatch[k];
    end
  end

  dms_gram u_gram (
    .scan_en     (scan_en),
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (start_accept),
    .corr_full   (corr_full),
    .mismatch    (mismatch_packed),
    .take        (gram_take),
    .busy        (gram_busy),
    .done_count  (gram_done),
    .recip_start (recip_start),
    .recip_in    (recip_in),
    .recip_valid (recip_valid),
    .recip_out   (recip_out),
    .coef_write  (fill_write),
    .coef_addr   (fill_addr),
    .coef_half   (fill_half),
    .coef_value  (fill_value)
  );

  // main sequencer registers
  logic               doing_addback;
  // each cell's entry has a clock gate of its own
  /* verilator lint_off MULTIDRIVEN */
  logic [7:0][13:0]   cell_log;
  logic [7:0]         cell_zero;
  /* verilator lint_on MULTIDRIVEN */
  logic [13:0]        log_max;
  logic signed [35:0] mac_re;
  logic signed [35:0] mac_im;
  logic [35:0]        energy;
  logic [31:0]        h_old;
  logic [31:0]        h_new;
  logic [31:0]        delta;
  logic               delta_valid;
  logic               h_valid;
  logic [3:0]         delta_row;
  logic [3:0]         h_row;
  logic [2:0]         stage0_count;
  logic [3:0]         stage0_row;
  logic [31:0]        stage0_value;
  logic [31:0]        t_hold;
  logic               row_busy;
  logic [31:0]        hold_k;
  logic [31:0]        hold_k64;
  logic [31:0]        z_k;
  logic [31:0]        z_k64;
  logic               resid_second;
  logic [5:0]         resid_index;
  logic [2:0]         energy_cell;
  logic               decide_phase;

  // rounded half, stage 0 of the change transform with its zero partner
  function automatic logic [15:0] halve(input logic [15:0] v);
    return 16'((17'($signed(v)) + 17'sd1) >>> 1);
  endfunction

  function automatic logic active_after(input logic [7:0] mask, input logic [2:0] c);
    return |(mask & ~((8'd2 << c) - 8'd1));
  endfunction

  function automatic logic in_window(input logic [9:0] now, input logic [9:0] offset,
                                     input logic [1:0] slot);
    logic [9:0] rel;
    rel = now - offset;
    return now >= offset && rel < 10'd256 && rel[1:0] == slot;
  endfunction

  // sequence positions
  logic [3:0] row_r;
  logic [3:0] row_l;
  logic [3:0] row_i;
  logic [6:0] row_index;
  logic [5:0] y_w;
  logic [5:0] y_n;
  logic [6:0] y_late;
  logic [5:0] y_w_late;
  logic [1:0] y_n_late;
  logic [5:0] ev_late;
  logic [5:0] ev_zw;
  logic [5:0] k_rd;
  logic [5:0] k_late;
  logic       k_push_z;
  logic [5:0] p_zw;
  logic [6:0] write_pos;
  logic [2:0] write_slot;
  logic [3:0] write_tap;
  logic       write_keep;

  assign row_r     = tick[7:4];
  assign row_l     = tick[3:0];
  assign row_i     = rev4(row_r);
  assign row_index = stored_index(row_i, row_l);
  assign y_w       = tick[6:1];
  assign y_n       = rev6(y_w);
  assign y_late    = tick[6:0] - 7'd3;
  assign y_w_late  = y_late[6:1];
  assign y_n_late  = {y_w_late[4], y_w_late[5]};
  assign ev_late   = 6'((tick[7:0] - 8'd10) >> 2);
  assign ev_zw     = 6'((tick[7:0] - 8'd22) >> 2);
  assign k_rd      = rev6(tick[7:2]);
  assign k_late    = rev6(ev_late);
  assign k_push_z  = tick[7:0] - 8'd13 >= 8'd128;
  assign p_zw      = ev_zw;
  assign write_pos  = tick[6:0] - 7'd3;
  assign write_slot = write_pos[6:4];
  assign write_tap  = write_pos[3:0];
  assign write_keep = {1'b0, write_slot} < cells && !pruned[write_slot] && passes != 3'd0;

  assign row_busy = row_read_d[0] || row_read_d[1] || row_read_d[2] || row_read_d[3]
                 || row_read_d[4] || row_read_d[5] || row_read_d[6] || row_read_d[7];

  // read positions travel with the data
  always_ff @(posedge estimate_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        row_l_d[s]    <= 4'd0;
        row_r_d[s]    <= 4'd0;
        row_half_d[s] <= 1'b0;
        row_read_d[s] <= 1'b0;
      end
    end else begin
      row_read_d[0] <= (state == S_ROWS && tick < 10'd256)
                    || (state == S_ENERGY && tick < 10'd16 && active[energy_cell]);
      row_l_d[0]    <= row_l;
      row_r_d[0]    <= row_r;
      row_half_d[0] <= (state == S_MERGE) ? k_rd[0] : row_index[0];
      for (int s = 1; s < 8; s++) begin
        row_l_d[s]    <= row_l_d[s-1];
        row_r_d[s]    <= row_r_d[s-1];
        row_half_d[s] <= row_half_d[s-1];
        row_read_d[s] <= row_read_d[s-1];
      end
    end
  end

  // transform bank requests, registered in the engine
  always_comb begin
    mem_en    = 1'b0;
    mem_we    = 1'b0;
    mem_bank  = cur;
    mem_addr  = 6'd0;
    mem_wdata = {z_k64, z_k};
    if (state == S_MERGE) begin
      if (in_window(tick, 10'd0, 2'd0) || in_window(tick, 10'd0, 2'd1)) begin
        mem_en   = 1'b1;
        mem_addr = {tick[0], k_rd[5:1]};
      end
      if (in_window(tick, 10'd22, 2'd0) && next_op == OP_STEP) begin
        mem_en   = 1'b1;
        mem_we   = 1'b1;
        mem_bank = ~cur;
        mem_addr = p_zw;
      end
    end
    if (state == S_ROWS && tick < 10'd256 && !tick[0]) begin
      mem_en   = 1'b1;
      mem_addr = {3'd0, row_l[3:1]};
    end
    if (state == S_ROWS && tick[0] && stage0_count != 3'd0) begin
      mem_en    = 1'b1;
      mem_we    = 1'b1;
      mem_bank  = ~cur;
      mem_addr  = {stage0_count[0], stage0_row, stage0_count < 3'd3};
      mem_wdata = {32'h0, (stage0_count >= 3'd3) ? stage0_value : 32'h0};
    end
  end

  // product, tap update and energy results
  logic [31:0] spec_half;
  logic [31:0] d_half;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;

  assign spec_half = row_half_d[2] ? spec_rdata[63:32] : spec_rdata[31:0];
  assign d_half    = row_half_d[2] ? cur_rdata[63:32] : cur_rdata[31:0];
  assign sum_re    = 18'($signed(h_old[31:16])) + 18'($signed(delta[31:16]));
  assign sum_im    = 18'($signed(h_old[15:0])) + 18'($signed(delta[15:0]));

  logic product_add;
  logic delta_load;
  logic energy_add;
  logic product_gclk;
  logic delta_gclk;
  logic new_tap_gclk;
  logic energy_gclk;

  assign product_add = state == S_ROWS && row_read_d[7];
  assign delta_load  = product_add && row_l_d[7] == 4'd15;
  assign energy_add  = state == S_ENERGY && row_read_d[7];

  dms_clock_gate u_cg_product (
    .clk         (clk),
    .enable      (product_add),
    .test_enable (scan_en),
    .gclk        (product_gclk)
  );

  dms_clock_gate u_cg_delta (
    .clk         (clk),
    .enable      (delta_load),
    .test_enable (scan_en),
    .gclk        (delta_gclk)
  );

  dms_clock_gate u_cg_new_tap (
    .clk         (clk),
    .enable      (delta_valid),
    .test_enable (scan_en),
    .gclk        (new_tap_gclk)
  );

  dms_clock_gate u_cg_energy (
    .clk         (clk),
    .enable      (energy_add),
    .test_enable (scan_en),
    .gclk        (energy_gclk)
  );

  always_ff @(posedge estimate_gclk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
      h_valid     <= 1'b0;
    end else begin
      delta_valid <= delta_load;
      h_valid     <= delta_valid;
    end
  end

  always_ff @(posedge product_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mac_re <= '0;
      mac_im <= '0;
    end else if (row_l_d[7] == 4'd0) begin
      mac_re <= 36'(prod_re);
      mac_im <= 36'(prod_im);
    end else begin
      mac_re <= mac_re + 36'(prod_re);
      mac_im <= mac_im + 36'(prod_im);
    end
  end

  always_ff @(posedge delta_gclk or negedge rst_n) begin
    if (!rst_n) begin
      delta     <= '0;
      delta_row <= 4'd0;
    end else begin
      delta_row <= row_r_d[7];
      delta     <= {sat16(rnd(40'(mac_re + 36'(prod_re)), 14)),
                    sat16(rnd(40'(mac_im + 36'(prod_im)), 14))};
    end
  end

  always_ff @(posedge new_tap_gclk or negedge rst_n) begin
    if (!rst_n) begin
      h_new <= '0;
      h_row <= 4'd0;
    end else begin
      h_new <= {sat_tap(sum_re), sat_tap(sum_im)};
      h_row <= delta_row;
    end
  end

  always_ff @(posedge energy_gclk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else if (row_l_d[7] == 4'd0) begin
      energy <= 36'($unsigned(prod_re));
    end else begin
      energy <= energy + 36'($unsigned(prod_re));
    end
  end

  assign log_in = energy;

  // stage starts
  logic [2:0] go_stage;
  logic       stage_quiet;

  assign go_stage    = (state == S_STAGE_START) ? run_stage : run_stage + 3'd1;
  assign stage_quiet = !fft_busy && !out_valid && !pair_valid && !resid_second;
  assign fft_start   = state == S_STAGE_START
                    || (state == S_STAGE_WAIT && stage_quiet && run_stage != run_last);

  always_comb begin
    fft_stage   = go_stage;
    fft_inverse = run_kind == RUN_I;
    fft_shift   = 1'b0;
    fft_count   = 7'd64;
    fft_tops    = 1'b0;
    fft_slow    = 1'b0;
    fft_sink    = 1'b1;
    case (run_kind)
      RUN_Y: begin
        fft_shift = SCALE_Y[go_stage];
        fft_slow  = go_stage == 3'd6;
        fft_sink  = go_stage != 3'd6;
      end
      RUN_M: begin
        fft_shift = 1'b1;
        fft_sink  = go_stage != 3'd6;
      end
      RUN_I: begin
        fft_shift = SCALE_I[go_stage];
        fft_tops  = go_stage >= 3'd4;
        if (go_stage == 3'd5) begin
          fft_count = 7'd32;
        end else if (go_stage == 3'd6) begin
          fft_count = 7'd16;
        end
      end
      default: begin
        fft_shift = SCALE_D[go_stage];
      end
    endcase
  end

  // shared load conditions of the banks below
  logic code_write;
  logic code_read;
  logic finish;
  logic y_result;
  logic sample_hold;
  logic merge_result;
  logic row_read;
  logic spectrum_store;
  logic residual_store;
  logic response_store;
  logic midamble_read;
  logic log_store;

  assign code_write     = state == S_IDLE && !est_start && code_wr_req && !code_wr_done;
  assign code_read      = (state == S_CODE_LOAD && spec_cell != cells && !corr_running && !corr_request)
                       || (state == S_CODE_WAIT && code_load_phase == 2'd0);
  assign finish         = state == S_DONE && !gram_busy && gram_done == cells
                       && !corr_request && !corr_running && !corr_full;
  assign y_result       = run_kind == RUN_Y && run_stage == 3'd6 && out_valid;
  assign sample_hold    = state == S_Y0 && tick >= 10'd3 && tick < 10'd131 && tick[0];
  assign merge_result   = in_window(tick, 10'd10, 2'd0) || in_window(tick, 10'd10, 2'd1);
  assign row_read       = state == S_ROWS && row_read_d[2];
  assign spectrum_store = state == S_STAGE_WAIT && run_kind == RUN_M && run_stage == 3'd6 && pair_valid;
  assign residual_store = (state == S_STAGE_WAIT && (y_result || resid_second))
                       || (state == S_MERGE && merge_result) || (state == S_ROWS && h_valid);
  assign response_store = state == S_WRITE && tick >= 10'd3 && tick < 10'd131;
  assign midamble_read  = state == S_Y0 && tick < 10'd128;
  assign log_store      = state == S_ENERGY && log_valid;

  // transform operands
  logic        push_load;
  logic [31:0] push_a_next;
  logic [31:0] push_b_next;
  logic [31:0] push_w_next;
  logic        push_conj_next;
  logic        push_shift_next;
  logic        push_align_next;
  logic        push_write_next;

  always_comb begin
    push_load       = 1'b0;
    push_a_next     = 32'h0;
    push_b_next     = 32'h0;
    push_w_next     = UNITY;
    push_conj_next  = 1'b0;
    push_shift_next = 1'b0;
    push_align_next = 1'b0;
    push_write_next = 1'b0;
    case (state)
      S_Y0: begin
        if (tick >= 10'd3 && tick < 10'd131 && !tick[0]) begin
          push_load       = 1'b1;
          push_a_next     = hold_k;
          push_b_next     = derotate(mid_rd_data, y_n_late);
          push_shift_next = SCALE_Y[0];
          push_write_next = 1'b1;
        end
      end
      S_C0: begin
        if (tick < 10'd64) begin
          push_load       = 1'b1;
          push_a_next     = {code_reg[{1'b0, rev6(tick[5:0])}] ? 16'hC000 : 16'h4000, 16'h0000};
          push_b_next     = {code_reg[{1'b1, rev6(tick[5:0])}] ? 16'hC000 : 16'h4000, 16'h0000};
          push_shift_next = 1'b1;
          push_write_next = 1'b1;
        end
      end
      S_MERGE: begin
        if (in_window(tick, 10'd3, 2'd0) || in_window(tick, 10'd3, 2'd1)) begin
          push_load       = 1'b1;
          push_a_next     = resid_rdata;
          push_b_next     = merge_use_d ? d_half : 32'h0;
          push_w_next     = spec_half;
          push_align_next = 1'b1;
        end
        if (in_window(tick, 10'd13, 2'd0) || in_window(tick, 10'd13, 2'd1)) begin
          push_load       = 1'b1;
          push_a_next     = 32'h0;
          push_b_next     = tick[0] ? hold_k : hold_k64;
          push_w_next     = k_push_z ? spec_rdata[63:32] : spec_rdata[31:0];
          push_conj_next  = 1'b1;
          push_shift_next = 1'b1;
          push_align_next = 1'b1;
        end
      end
      // B t as (0, t) times (B, 0) on the engine's complex product
      S_ROWS: begin
        if (row_read_d[2]) begin
          push_load   = 1'b1;
          push_b_next = row_l_d[2][0] ? t_hold : cur_rdata[31:0];
          push_w_next = {row_half_d[2] ? recip_rdata[63:48] : recip_rdata[31:16], 16'h0000};
        end
      end
      S_ENERGY: begin
        if (row_read_d[2]) begin
          push_load      = 1'b1;
          push_b_next    = resid_rdata;
          push_w_next    = resid_rdata;
          push_conj_next = 1'b1;
        end
      end
      S_ADDBACK: begin
        if (tick >= 10'd3 && tick < 10'd67) begin
          push_load       = 1'b1;
          push_a_next     = (tick[1:0] == 2'd3) ? {neg16(resid_rdata[31:16]), neg16(resid_rdata[15:0])}
                                                 : 32'h0;
          push_shift_next = SCALE_D[0];
          push_write_next = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // bank clocks
  logic config_gclk;
  logic code_write_gclk;
  logic code_address_gclk;
  logic push_gclk;
  logic midamble_read_gclk;
  logic spectrum_write_gclk;
  logic inverse_write_gclk;
  logic residual_write_gclk;
  logic response_gclk;
  logic hold_k_gclk;
  logic hold_k64_gclk;
  logic z_k_gclk;
  logic z_k64_gclk;
  logic row_hold_gclk;
  logic old_tap_gclk;
  logic stage0_gclk;
  logic result_gclk;

  dms_clock_gate u_cg_config (
    .clk         (clk),
    .enable      (start_accept),
    .test_enable (scan_en),
    .gclk        (config_gclk)
  );

  dms_clock_gate u_cg_code_write (
    .clk         (clk),
    .enable      (code_write),
    .test_enable (scan_en),
    .gclk        (code_write_gclk)
  );

  dms_clock_gate u_cg_code_address (
    .clk         (clk),
    .enable      (code_write || code_read),
    .test_enable (scan_en),
    .gclk        (code_address_gclk)
  );

  dms_clock_gate u_cg_push (
    .clk         (clk),
    .enable      (push_load),
    .test_enable (scan_en),
    .gclk        (push_gclk)
  );

  dms_clock_gate u_cg_midamble_read (
    .clk         (clk),
    .enable      (midamble_read),
    .test_enable (scan_en),
    .gclk        (midamble_read_gclk)
  );

  dms_clock_gate u_cg_spectrum_write (
    .clk         (clk),
    .enable      (spectrum_store),
    .test_enable (scan_en),
    .gclk        (spectrum_write_gclk)
  );

  dms_clock_gate u_cg_inverse_write (
    .clk         (clk),
    .enable      (fill_write),
    .test_enable (scan_en),
    .gclk        (inverse_write_gclk)
  );

  dms_clock_gate u_cg_residual_write (
    .clk         (clk),
    .enable      (residual_store),
    .test_enable (scan_en),
    .gclk        (residual_write_gclk)
  );

  dms_clock_gate u_cg_response (
    .clk         (clk),
    .enable      (response_store),
    .test_enable (scan_en),
    .gclk        (response_gclk)
  );

  logic hold_k_load;

  assign hold_k_load = sample_hold || (state == S_STAGE_WAIT && y_result)
                    || (state == S_MERGE && merge_result && !tick[0]);

  dms_clock_gate u_cg_hold_k (
    .clk         (clk),
    .enable      (hold_k_load),
    .test_enable (scan_en),
    .gclk        (hold_k_gclk)
  );

  dms_clock_gate u_cg_hold_k64 (
    .clk         (clk),
    .enable      (state == S_MERGE && merge_result && tick[0]),
    .test_enable (scan_en),
    .gclk        (hold_k64_gclk)
  );

  dms_clock_gate u_cg_z_k (
    .clk         (clk),
    .enable      (state == S_MERGE && in_window(tick, 10'd20, 2'd0)),
    .test_enable (scan_en),
    .gclk        (z_k_gclk)
  );

  dms_clock_gate u_cg_z_k64 (
    .clk         (clk),
    .enable      (state == S_MERGE && in_window(tick, 10'd20, 2'd1)),
    .test_enable (scan_en),
    .gclk        (z_k64_gclk)
  );

  dms_clock_gate u_cg_row_hold (
    .clk         (clk),
    .enable      (row_read && !row_l_d[2][0]),
    .test_enable (scan_en),
    .gclk        (row_hold_gclk)
  );

  dms_clock_gate u_cg_old_tap (
    .clk         (clk),
    .enable      (row_read && row_l_d[2] == 4'd8),
    .test_enable (scan_en),
    .gclk        (old_tap_gclk)
  );

  dms_clock_gate u_cg_stage0 (
    .clk         (clk),
    .enable      (state == S_ROWS && h_valid),
    .test_enable (scan_en),
    .gclk        (stage0_gclk)
  );

  dms_clock_gate u_cg_result (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gclk        (result_gclk)
  );

  // configuration
  always_ff @(posedge config_gclk or negedge rst_n) begin
    if (!rst_n) begin
      cells  <= 4'd0;
      codes  <= '0;
      phase  <= 1'b0;
      bank   <= 1'b0;
      passes <= 3'd0;
      prune  <= 16'd0;
    end else begin
      cells  <= (est_cells > 4'd8) ? 4'd8 : est_cells;
      codes  <= est_code;
      phase  <= est_phase;
      bank   <= est_bank;
      passes <= cfg_passes;
      prune  <= cfg_prune[15:0];
    end
  end

  // code loads at boot and done strobes, also while no estimate runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_done     <= 1'b0;
      code_wr_done <= 1'b0;
      codes_en     <= 1'b0;
      codes_we     <= 1'b0;
    end else begin
      est_done     <= finish;
      code_wr_done <= code_write;
      codes_en     <= code_write || code_read;
      codes_we     <= code_write;
    end
  end

  always_ff @(posedge code_write_gclk or negedge rst_n) begin
    if (!rst_n) begin
      codes_word <= '0;
      codes_high <= 1'b0;
      codes_low  <= 1'b0;
    end else begin
      codes_word <= code_wr_data;
      codes_high <= code_wr_addr[0];
      codes_low  <= ~code_wr_addr[0];
    end
  end

  always_ff @(posedge code_address_gclk or negedge rst_n) begin
    if (!rst_n) begin
      codes_addr <= 8'd0;
    end else if (code_write) begin
      codes_addr <= code_wr_addr[8:1];
    end else begin
      codes_addr <= {codes[spec_cell[2:0]], state == S_CODE_WAIT};
    end
  end

  // memory writes and held operands
  always_ff @(posedge push_gclk or negedge rst_n) begin
    if (!rst_n) begin
      push_a     <= '0;
      push_b     <= '0;
      push_w     <= '0;
      push_conj  <= 1'b0;
      push_shift <= 1'b0;
      push_align <= 1'b0;
      push_write <= 1'b0;
    end else begin
      push_a     <= push_a_next;
      push_b     <= push_b_next;
      push_w     <= push_w_next;
      push_conj  <= push_conj_next;
      push_shift <= push_shift_next;
      push_align <= push_align_next;
      push_write <= push_write_next;
    end
  end

  always_ff @(posedge midamble_read_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mid_rd_addr <= 8'd0;
    end else begin
      mid_rd_addr <= {tick[0], y_n, phase};
    end
  end

  always_ff @(posedge spectrum_write_gclk or negedge rst_n) begin
    if (!rst_n) begin
      spec_wdata <= '0;
    end else begin
      spec_wdata <= pair_data;
    end
  end

  always_ff @(posedge inverse_write_gclk or negedge rst_n) begin
    if (!rst_n) begin
      recip_value <= '0;
      recip_high  <= 1'b0;
      recip_low   <= 1'b0;
    end else begin
      recip_value <= fill_value;
      recip_high  <= fill_half;
      recip_low   <= ~fill_half;
    end
  end

  always_ff @(posedge residual_write_gclk or negedge rst_n) begin
    if (!rst_n) begin
      resid_wdata <= '0;
    end else if (state == S_ROWS) begin
      resid_wdata <= h_new;
    end else if (state == S_MERGE) begin
      resid_wdata <= out_bottom;
    end else if (y_result) begin
      resid_wdata <= out_top;
    end else begin
      resid_wdata <= hold_k;
    end
  end

  always_ff @(posedge response_gclk or negedge rst_n) begin
    if (!rst_n) begin
      resp_addr  <= 8'd0;
      resp_wdata <= '0;
    end else begin
      resp_addr  <= {bank, write_slot, write_tap};
      resp_wdata <= write_keep ? rotate(resid_rdata, write_tap[1:0]) : 32'h0;
    end
  end

  always_ff @(posedge hold_k_gclk or negedge rst_n) begin
    if (!rst_n) begin
      hold_k <= '0;
    end else if (state == S_Y0) begin
      hold_k <= derotate(mid_rd_data, y_n_late);
    end else begin
      hold_k <= out_bottom;
    end
  end

  always_ff @(posedge hold_k64_gclk or negedge rst_n) begin
    if (!rst_n) begin
      hold_k64 <= '0;
    end else begin
      hold_k64 <= out_bottom;
    end
  end

  always_ff @(posedge z_k_gclk or negedge rst_n) begin
    if (!rst_n) begin
      z_k <= '0;
    end else begin
      z_k <= out_top;
    end
  end

  always_ff @(posedge z_k64_gclk or negedge rst_n) begin
    if (!rst_n) begin
      z_k64 <= '0;
    end else begin
      z_k64 <= out_top;
    end
  end

  always_ff @(posedge row_hold_gclk or negedge rst_n) begin
    if (!rst_n) begin
      t_hold <= '0;
    end else begin
      t_hold <= cur_rdata[63:32];
    end
  end

  always_ff @(posedge old_tap_gclk or negedge rst_n) begin
    if (!rst_n) begin
      h_old <= '0;
    end else begin
      h_old <= (pass == 3'd0) ? 32'h0 : resid_rdata;
    end
  end

  always_ff @(posedge stage0_gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_row   <= 4'd0;
      stage0_value <= '0;
    end else begin
      stage0_row   <= h_row;
      stage0_value <= {halve(16'($signed(h_new[31:16]) - $signed(h_old[31:16]))),
                       halve(16'($signed(h_new[15:0]) - $signed(h_old[15:0])))};
    end
  end

  always_ff @(posedge result_gclk or negedge rst_n) begin
    if (!rst_n) begin
      est_pruned <= 8'd0;
    end else begin
      est_pruned <= pruned;
    end
  end

  // tap energies, one bank for each cell
  for (genvar c = 0; c < 8; c++) begin : g_cell
    logic cell_log_gclk;

    dms_clock_gate u_cg_cell_log (
      .clk         (clk),
      .enable      (log_store && energy_cell == 3'(c)),
      .test_enable (scan_en),
      .gclk        (cell_log_gclk)
    );

    always_ff @(posedge cell_log_gclk or negedge rst_n) begin
      if (!rst_n) begin
        cell_log[c]  <= 14'd0;
        cell_zero[c] <= 1'b0;
      end else begin
        cell_log[c]  <= log_out;
        cell_zero[c] <= energy == 36'd0;
      end
    end
  end

  // main sequencer
  always_ff @(posedge estimate_gclk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= S_IDLE;
      stage_return    <= S_IDLE;
      run_kind        <= RUN_Y;
      run_stage       <= 3'd0;
      run_last        <= 3'd0;
      tick            <= 10'd0;
      cur             <= 1'b0;
      pass            <= 3'd0;
      step_cell       <= 3'd0;
      active          <= 8'd0;
      pruned          <= 8'd0;
      addback         <= 8'd0;
      spec_cell       <= 4'd0;
      next_op         <= OP_WRITE;
      next_cell       <= 3'd0;
      next_pass       <= 3'd0;
      merge_cell      <= 3'd0;
      merge_use_d     <= 1'b0;
      doing_addback   <= 1'b0;
      est_busy        <= 1'b0;
      code_load       <= 1'b0;
      code_load_phase <= 2'd0;
      corr_go         <= 1'b0;
      push_valid      <= 1'b0;
      push_index      <= 6'd0;
      mid_rd_en       <= 1'b0;
      spec_en         <= 1'b0;
      spec_we         <= 1'b0;
      spec_addr       <= 9'd0;
      recip_en        <= 1'b0;
      recip_we        <= 1'b0;
      recip_addr      <= 9'd0;
      resid_en        <= 1'b0;
      resid_we        <= 1'b0;
      resid_addr      <= 8'd0;
      resp_we         <= 1'b0;
      stage0_count    <= 3'd0;
      energy_cell     <= 3'd0;
      decide_phase    <= 1'b0;
      log_start       <= 1'b0;
      log_max         <= 14'd0;
      resid_second    <= 1'b0;
      resid_index     <= 6'd0;
    end else begin
      corr_go      <= 1'b0;
      push_valid   <= push_load;
      mid_rd_en    <= 1'b0;
      spec_en      <= 1'b0;
      spec_we      <= 1'b0;
      recip_en     <= 1'b0;
      recip_we     <= 1'b0;
      resid_en     <= 1'b0;
      resid_we     <= 1'b0;
      resp_we      <= 1'b0;
      log_start    <= 1'b0;
      resid_second <= 1'b0;
      tick         <= tick + 10'd1;

      // coefficients from the recursion
      if (fill_write) begin
        recip_en   <= 1'b1;
        recip_we   <= 1'b1;
        recip_addr <= fill_addr;
      end

      case (state)
        S_IDLE: begin
          if (est_start) begin
            est_busy  <= 1'b1;
            pruned    <= 8'd0;
            addback   <= 8'd0;
            active    <= 8'hFF >> (4'd8 - ((est_cells > 4'd8) ? 4'd8 : est_cells));
            pass      <= 3'd0;
            spec_cell <= 4'd0;
            tick      <= 10'd0;
            state     <= S_CODE_LOAD;
          end
        end

        // received spectrum, stage 0 straight from the capture memory
        S_Y0: begin
          if (midamble_read) begin
            mid_rd_en <= 1'b1;
          end
          if (tick >= 10'd3 && tick < 10'd131 && !tick[0]) begin
            push_index <= y_w_late;
          end
          if (tick == 10'd131) begin
            run_kind     <= RUN_Y;
            run_stage    <= 3'd1;
            run_last     <= 3'd6;
            stage_return <= S_FIRST;
            state        <= S_PUSH_WAIT;
          end
        end

        // code spectra
        S_CODE_LOAD: begin
          if (spec_cell == cells) begin
            tick  <= 10'd0;
            state <= S_Y0;
          end else if (!corr_running && !corr_request) begin
            code_load       <= 1'b1;
            code_load_phase <= 2'd0;
            state           <= S_CODE_WAIT;
          end
        end
        S_CODE_WAIT: begin
          code_load_phase <= code_load_phase + 2'd1;
          if (code_load_phase == 2'd3) begin
            code_load <= 1'b0;
            tick      <= 10'd0;
            state     <= S_C0;
          end
        end
        S_C0: begin
          if (tick < 10'd64) begin
            push_index <= tick[5:0];
          end
          if (tick == 10'd64) begin
            corr_go      <= 1'b1;
            run_kind     <= RUN_M;
            run_stage    <= 3'd1;
            run_last     <= 3'd6;
            stage_return <= S_CODE_LOAD;
            state        <= S_PUSH_WAIT;
          end
        end

        // stage runner
        S_PUSH_WAIT: begin
          if (!fft_busy && !push_valid) begin
            cur   <= ~cur;
            state <= S_STAGE_START;
          end
        end
        S_STAGE_START: begin
          run_stage <= go_stage;
          cur       <= ~cur;
          state     <= S_STAGE_WAIT;
        end
        S_STAGE_WAIT: begin
          if (y_result) begin
            resid_en     <= 1'b1;
            resid_we     <= 1'b1;
            resid_addr   <= {2'b00, out_index};
            resid_second <= 1'b1;
            resid_index  <= out_index;
          end else if (resid_second) begin
            resid_en   <= 1'b1;
            resid_we   <= 1'b1;
            resid_addr <= {2'b01, resid_index};
          end
          if (spectrum_store) begin
            spec_en   <= 1'b1;
            spec_we   <= 1'b1;
            spec_addr <= {spec_cell[2:0], pair_addr};
          end
          if (stage_quiet) begin
            if (run_stage == run_last) begin
              tick <= 10'd0;
              if (run_kind == RUN_M) begin
                spec_cell <= spec_cell + 4'd1;
              end
              state <= stage_return;
            end else begin
              run_stage <= go_stage;
              cur       <= ~cur;
            end
          end
        end

        // the first product needs no update, and the recursion may still run
        S_FIRST: begin
          tick        <= 10'd0;
          merge_use_d <= 1'b0;
          next_op     <= (cells == 4'd0 || passes == 3'd0) ? OP_WRITE : OP_STEP;
          next_cell   <= 3'd0;
          next_pass   <= 3'd0;
          state       <= S_MERGE;
        end

        // the row product reads u_recip, which the recursion may still write
        S_GRAM_WAIT: begin
          tick <= 10'd0;
          if (gram_done == cells && !gram_busy) begin
            state <= S_ROWS;
          end
        end

        // E update merged with the next cell's product
        S_MERGE: begin
          if (in_window(tick, 10'd0, 2'd0) || in_window(tick, 10'd0, 2'd1)) begin
            resid_en   <= 1'b1;
            resid_addr <= {1'b0, tick[0], k_rd};
            spec_en    <= 1'b1;
            spec_addr  <= {merge_cell, tick[0], k_rd[5:1]};
          end
          if (merge_result) begin
            resid_en   <= 1'b1;
            resid_we   <= 1'b1;
            resid_addr <= {1'b0, tick[0], k_late};
            spec_en    <= 1'b1;
            spec_addr  <= {next_cell, tick[0], k_late[5:1]};
          end
          if (tick == 10'd279) begin
            cur           <= ~cur;
            step_cell     <= next_cell;
            pass          <= next_pass;
            tick          <= 10'd0;
            doing_addback <= next_op == OP_ADDBACK;
            case (next_op)
              OP_STEP: begin
                run_kind     <= RUN_I;
                run_stage    <= 3'd0;
                run_last     <= 3'd6;
                stage_return <= S_GRAM_WAIT;
                state        <= S_STAGE_START;
              end
              OP_ADDBACK: begin
                addback[next_cell] <= 1'b0;
                state              <= S_ADDBACK;
              end
              default: begin
                state <= S_WRITE;
              end
            endcase
          end
        end

        // 16 by 16 product, tap update and stage 0 of FFT(change)
        S_ROWS: begin
          if (tick < 10'd256) begin
            recip_en   <= 1'b1;
            recip_addr <= 9'({step_cell, 5'd0}) + 9'({step_cell, 2'd0}) + 9'(row_index[6:1]);
            if (row_l == 4'd8) begin
              resid_en   <= 1'b1;
              resid_addr <= {1'b1, step_cell, row_i};
            end
          end
          if (h_valid) begin
            resid_en     <= 1'b1;
            resid_we     <= 1'b1;
            resid_addr   <= {1'b1, step_cell, rev4(h_row)};
            stage0_count <= 3'd4;
          end
          if (tick[0] && stage0_count != 3'd0) begin
            stage0_count <= stage0_count - 3'd1;
          end
          if (tick > 10'd256 && !row_busy && !delta_valid && !h_valid && stage0_count == 3'd0) begin
            state <= S_ROWS_END;
          end
        end
        S_ROWS_END: begin
          if (!fft_busy && !push_valid) begin
            tick <= 10'd0;
            if (!doing_addback && !active_after(active, step_cell) && prune != 16'd0) begin
              energy_cell <= 3'd0;
              state       <= S_ENERGY;
            end else begin
              state <= S_NEXT;
            end
          end
        end

        // tap energies and pruning after a pass
        S_ENERGY: begin
          if (tick < 10'd16 && active[energy_cell]) begin
            resid_en   <= 1'b1;
            resid_addr <= {1'b1, energy_cell, tick[3:0]};
          end
          if (tick == 10'd28) begin
            log_start <= 1'b1;
          end
          if (log_valid) begin
            tick <= 10'd0;
            if (energy_cell == 3'd7) begin
              decide_phase <= 1'b0;
              log_max      <= 14'd0;
              energy_cell  <= 3'd0;
              state        <= S_DECIDE;
            end else begin
              energy_cell <= energy_cell + 3'd1;
            end
          end
        end
        // first the strongest log over the cells, then the threshold for each
        S_DECIDE: begin
          energy_cell <= energy_cell + 3'd1;
          if (!decide_phase) begin
            if (active[energy_cell] && !cell_zero[energy_cell] && cell_log[energy_cell] > log_max) begin
              log_max <= cell_log[energy_cell];
            end
            if (energy_cell == 3'd7) begin
              decide_phase <= 1'b1;
            end
          end else begin
            if (active[energy_cell]
                && (cell_zero[energy_cell] || {2'b00, log_max - cell_log[energy_cell]} > prune)) begin
              active[energy_cell] <= 1'b0;
              pruned[energy_cell] <= 1'b1;
              if (pass != passes - 3'd1) begin
                addback[energy_cell] <= 1'b1;
              end
            end
            if (energy_cell == 3'd7) begin
              state <= S_NEXT;
            end
          end
        end

        // what follows the current step
        S_NEXT: begin
          if (!doing_addback && pass == passes - 3'd1 && !active_after(active, step_cell)
              && addback == 8'd0) begin
            tick  <= 10'd0;
            state <= S_WRITE;
          end else begin
            merge_cell  <= step_cell;
            merge_use_d <= 1'b1;
            if (!doing_addback && active_after(active, step_cell)) begin
              next_op   <= OP_STEP;
              next_cell <= lowest(active & ~((8'd2 << step_cell) - 8'd1));
              next_pass <= pass;
            end else if (addback != 8'd0) begin
              next_op   <= OP_ADDBACK;
              next_cell <= lowest(addback);
              next_pass <= pass;
            end else if (pass != passes - 3'd1 && active != 8'd0) begin
              next_op   <= OP_STEP;
              next_cell <= lowest(active);
              next_pass <= pass + 3'd1;
            end else begin
              next_op   <= OP_WRITE;
              next_cell <= 3'd0;
              next_pass <= pass;
            end
            run_kind     <= RUN_D;
            run_stage    <= 3'd1;
            run_last     <= 3'd6;
            stage_return <= S_MERGE;
            state        <= S_PUSH_WAIT;
          end
        end

        // a pruned cell's contribution goes back into E
        S_ADDBACK: begin
          if (tick < 10'd64 && tick[1:0] == 2'd0) begin
            resid_en   <= 1'b1;
            resid_addr <= {1'b1, step_cell, rev4(tick[5:2])};
          end
          if (tick >= 10'd3 && tick < 10'd67) begin
            push_index <= y_late[5:0];
          end
          if (tick == 10'd67) begin
            state <= S_ROWS_END;
          end
        end

        // responses
        S_WRITE: begin
          if (tick < 10'd128) begin
            resid_en   <= 1'b1;
            resid_addr <= {1'b1, tick[6:0]};
          end
          if (response_store) begin
            resp_we <= 1'b1;
          end
          if (tick == 10'd131) begin
            state <= S_DONE;
          end
        end
        // with no pass the recursions may still run and must finish first
        S_DONE: begin
          if (finish) begin
            est_busy <= 1'b0;
            state    <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
