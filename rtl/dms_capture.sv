// Midamble capture. The sample index after the flush is counted modulo the
// subframe length, and at the end of the search the start phase (L + CAP_OFFSET)
// modulo the subframe length is found by a 15-step restoring division. The first
// later sample at that phase and the 255 after it are written to u_mid, which the
// estimator then reads.
module dms_capture (
  // test enable of the local clock gates
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cap_clear,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic        cap_arm,
  input  logic [13:0] cap_lag,
  input  logic [13:0] cap_offset,
  input  logic [13:0] subframe_len,
  output logic        cap_armed,
  output logic        cap_done,
  input  logic        mid_rd_en,
  input  logic [7:0]  mid_rd_addr,
  output logic [31:0] mid_rd_data
);

  // A subframe length of 0 counts as 16384.
  logic [14:0] period;

  assign period = {subframe_len == 14'd0, subframe_len};

  // sample phase
  logic [13:0] phase;
  logic [14:0] phase_next;
  logic        phase_gclk;

  assign phase_next = {1'b0, phase} + 15'd1;

  dms_clock_gate u_cg_phase (
    .clk         (clk),
    .enable      (cap_clear || smp_valid),
    .test_enable (scan_en),
    .gclk        (phase_gclk)
  );

  always_ff @(posedge phase_gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (cap_clear) begin
      phase <= '0;
    end else begin
      phase <= (phase_next == period) ? 14'd0 : phase_next[13:0];
    end
  end

  // start phase
  logic        dividing;
  logic [3:0]  step;
  logic [14:0] dividend;
  logic [14:0] remainder;
  logic [14:0] partial;
  logic        step_gclk;
  logic        divider_gclk;

  assign partial = {remainder[13:0], dividend[14]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing  <= 1'b0;
      cap_armed <= 1'b0;
    end else if (cap_clear) begin
      dividing  <= 1'b0;
      cap_armed <= 1'b0;
    end else if (cap_arm) begin
      dividing <= 1'b1;
    end else if (dividing && step == 4'd0) begin
      dividing  <= 1'b0;
      cap_armed <= 1'b1;
    end
  end

  dms_clock_gate u_cg_step (
    .clk         (clk),
    .enable      (!cap_clear && (cap_arm || dividing)),
    .test_enable (scan_en),
    .gclk        (step_gclk)
  );

  always_ff @(posedge step_gclk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (cap_arm) begin
      step <= 4'd14;
    end else begin
      step <= step - 4'd1;
    end
  end

  dms_clock_gate u_cg_divider (
    .clk         (clk),
    .enable      (cap_arm || dividing),
    .test_enable (scan_en),
    .gclk        (divider_gclk)
  );

  always_ff @(posedge divider_gclk) begin
    if (cap_arm) begin
      dividend  <= {1'b0, cap_lag} + {1'b0, cap_offset};
      remainder <= '0;
    end else begin
      dividend  <= {dividend[13:0], 1'b0};
      remainder <= (partial >= period) ? partial - period : partial;
    end
  end

  // capture
  logic        capturing;
  logic [7:0]  address;
  logic        take;
  logic        write;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        address_gclk;
  logic        write_gclk;

  assign take = smp_valid && cap_armed && !cap_done && (capturing || ({1'b0, phase} == remainder));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write    <= 1'b0;
      cap_done <= 1'b0;
    end else if (cap_clear) begin
      write    <= 1'b0;
      cap_done <= 1'b0;
    end else begin
      write <= take;
      if (write && write_address == 8'd255) begin
        cap_done <= 1'b1;
      end
    end
  end

  dms_clock_gate u_cg_address (
    .clk         (clk),
    .enable      (cap_clear || take),
    .test_enable (scan_en),
    .gclk        (address_gclk)
  );

  always_ff @(posedge address_gclk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      address   <= '0;
    end else if (cap_clear) begin
      capturing <= 1'b0;
      address   <= '0;
    end else begin
      address   <= address + 8'd1;
      capturing <= address != 8'd255;
    end
  end

  dms_clock_gate u_cg_write (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    write_address <= address;
    write_data    <= smp_data;
  end

  // The estimator reads only after the last word is written, so a flop-driven
  // select hands the port over.
  dms_ram_256x32 u_mid (
    .clk   (clk),
    .en    (cap_done ? mid_rd_en : write),
    .we    (!cap_done && write),
    .addr  (cap_done ? mid_rd_addr : write_address),
    .wdata (write_data),
    .wmask ('1),
    .rdata (mid_rd_data)
  );

endmodule
