// Crossing buffer for samples from the sample domain to the core.
// Words go through the two-port RAM, with 9-bit binary pointers published in
// Gray code and synchronized both ways. A full buffer refuses the word, and a
// flush steps the read pointer by one word a cycle up to the write pointer
// seen at the flush, so the Gray code seen by the write side changes by one
// bit at a time. Pointers, their synchronizers and the counters are reset by
// the control resets alone and survive soft resets.
module dms_xbuf (
  // test enable of the local clock gates
  input  logic        scan_en,
  // write side, gated sample clock
  input  logic        smp_clk,
  input  logic        smp_free_clk,
  input  logic        smp_ctl_rst_n,
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  output logic [31:0] accepted,
  output logic [31:0] refused,

  // read side, gated core clock
  input  logic        core_clk,
  input  logic        core_free_clk,
  input  logic        core_ctl_rst_n,
  input  logic        core_rst_n,
  output logic        rd_avail,
  input  logic        rd_req,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  input  logic        flush,
  output logic        flush_busy,
  output logic [31:0] delivered,
  output logic [31:0] flushed,
  output logic [8:0]  high_water
);

  localparam int PTR_W = 9;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // write side
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] rd_gray_seen;
  logic [PTR_W-1:0] rd_ptr_seen;
  logic             read_alive_seen;
  logic             full;
  logic             take;
  logic             ram_we;
  logic [7:0]       ram_waddr;
  logic [31:0]      ram_wdata;
  logic             word_gclk;
  logic             accepted_gclk;
  logic             refused_gclk;

  // read side
  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] wr_gray_seen;
  logic [PTR_W-1:0] wr_ptr_seen;
  logic [PTR_W-1:0] level;
  logic [PTR_W-1:0] flush_target;
  logic             read_alive;
  logic             flushing;
  logic             step;
  logic             read_taken;
  logic             read_stage;
  logic             delivered_gclk;
  logic             flushed_gclk;
  logic             flush_target_gclk;
  logic             high_water_gclk;

  // write side pointers
  // The pointer synchronizers run on the ungated clocks, so a side that
  // restarts sees the other side's pointer as it is now, not as it was when
  // the stop began.
  dms_sync #(.WIDTH(PTR_W)) u_rd_gray_sync (
    .clk   (smp_free_clk),
    .rst_n (smp_ctl_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  dms_sync u_read_alive_sync (
    .clk   (smp_free_clk),
    .rst_n (smp_ctl_rst_n),
    .d     (read_alive),
    .q     (read_alive_seen)
  );

  assign rd_ptr_seen = from_gray(rd_gray_seen);
  assign full = (wr_ptr[PTR_W-1] != rd_ptr_seen[PTR_W-1]) && (wr_ptr[PTR_W-2:0] == rd_ptr_seen[PTR_W-2:0]);

  // The write side takes nothing until the read side is seen out of reset
  assign take = wr_valid && !full && read_alive_seen;

  always_ff @(posedge smp_clk or negedge smp_ctl_rst_n) begin
    if (!smp_ctl_rst_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
      ram_we  <= 1'b0;
    end else begin
      ram_we <= take;

      // The pointer is published in the cycle the RAM writes the word
      wr_gray <= to_gray(wr_ptr);

      if (take) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
    end
  end

  // The RAM reads address and data only with ram_we, so they are loaded only
  // with a valid word and hold the last one in between.
  dms_clock_gate u_cg_word (
    .clk         (smp_clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gclk        (word_gclk)
  );

  always_ff @(posedge word_gclk or negedge smp_ctl_rst_n) begin
    if (!smp_ctl_rst_n) begin
      ram_waddr <= '0;
      ram_wdata <= '0;
    end else begin
      ram_waddr <= wr_ptr[PTR_W-2:0];
      ram_wdata <= wr_data;
    end
  end

  // write side counters
  dms_clock_gate u_cg_accepted (
    .clk         (smp_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (accepted_gclk)
  );

  always_ff @(posedge accepted_gclk or negedge smp_ctl_rst_n) begin
    if (!smp_ctl_rst_n) begin
      accepted <= '0;
    end else begin
      accepted <= accepted + 1'b1;
    end
  end

  dms_clock_gate u_cg_refused (
    .clk         (smp_clk),
    .enable      (wr_valid && !take),
    .test_enable (scan_en),
    .gclk        (refused_gclk)
  );

  always_ff @(posedge refused_gclk or negedge smp_ctl_rst_n) begin
    if (!smp_ctl_rst_n) begin
      refused <= '0;
    end else begin
      refused <= refused + 1'b1;
    end
  end

  // buffer RAM
  // The wrapper instance takes the unit's name too, so the flat macro name
  // ends in u_xbuf/u_macro like those of the other memories.
  dms_ram_256x32_2p u_xbuf (
    .a_clk   (smp_clk),
    .a_we    (ram_we),
    .a_addr  (ram_waddr),
    .a_wdata (ram_wdata),
    .b_clk   (core_clk),
    .b_re    (rd_req),
    .b_addr  (rd_ptr[PTR_W-2:0]),
    .b_rdata (rd_data)
  );

  // read side pointers
  dms_sync #(.WIDTH(PTR_W)) u_wr_gray_sync (
    .clk   (core_free_clk),
    .rst_n (core_ctl_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  assign wr_ptr_seen = from_gray(wr_gray_seen);
  assign level = wr_ptr_seen - rd_ptr;
  assign read_taken = rd_req && rd_avail;
  assign step = flushing && (rd_ptr != flush_target);

  always_ff @(posedge core_clk or negedge core_ctl_rst_n) begin
    if (!core_ctl_rst_n) begin
      read_alive <= 1'b0;
      rd_ptr     <= '0;
      rd_gray    <= '0;
    end else begin
      read_alive <= 1'b1;
      rd_gray    <= to_gray(rd_ptr);

      if (read_taken || step) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
    end
  end

  // Words skipped by a flush are no backlog, so the mark starts after it
  dms_clock_gate u_cg_high_water (
    .clk         (core_clk),
    .enable      (flush || (!flushing && (level > high_water))),
    .test_enable (scan_en),
    .gclk        (high_water_gclk)
  );

  always_ff @(posedge high_water_gclk or negedge core_ctl_rst_n) begin
    if (!core_ctl_rst_n) begin
      high_water <= '0;
    end else if (flush) begin
      high_water <= '0;
    end else begin
      high_water <= level;
    end
  end

  // read side counters
  dms_clock_gate u_cg_delivered (
    .clk         (core_clk),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gclk        (delivered_gclk)
  );

  always_ff @(posedge delivered_gclk or negedge core_ctl_rst_n) begin
    if (!core_ctl_rst_n) begin
      delivered <= '0;
    end else begin
      delivered <= delivered + 1'b1;
    end
  end

  dms_clock_gate u_cg_flushed (
    .clk         (core_clk),
    .enable      (step),
    .test_enable (scan_en),
    .gclk        (flushed_gclk)
  );

  always_ff @(posedge flushed_gclk or negedge core_ctl_rst_n) begin
    if (!core_ctl_rst_n) begin
      flushed <= '0;
    end else begin
      flushed <= flushed + 1'b1;
    end
  end

  // read requests and flush
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_stage <= 1'b0;
      rd_valid   <= 1'b0;
      rd_avail   <= 1'b0;
      flushing   <= 1'b0;
    end else begin
      read_stage <= read_taken;
      rd_valid   <= read_stage;
      rd_avail   <= !flush && !flushing && !read_taken && !read_stage && (level != '0);

      if (flush) begin
        flushing <= 1'b1;
      end else if (flushing && !step) begin
        flushing <= 1'b0;
      end
    end
  end

  dms_clock_gate u_cg_flush_target (
    .clk         (core_clk),
    .enable      (flush),
    .test_enable (scan_en),
    .gclk        (flush_target_gclk)
  );

  always_ff @(posedge flush_target_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_target <= '0;
    end else begin
      flush_target <= wr_ptr_seen;
    end
  end

  assign flush_busy = flushing;

endmodule
