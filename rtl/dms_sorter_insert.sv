// One insertion unit of the sorter: eight entries in rank order, one result a cycle
module dms_sorter_insert #(
  parameter bit GATE_ENTRIES  = 1'b1,
  parameter bit RESET_ENTRIES = 1'b0
) (
  input  logic              scan_en,
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              in_valid,
  input  logic [4:0]        in_code,
  input  logic [13:0]       in_lag,
  input  logic [23:0]       in_mag,
  input  logic              pop,
  output logic [7:0]        valid,
  output logic [7:0][4:0]   code,
  output logic [7:0][13:0]  lag,
  output logic [7:0][23:0]  mag
);

  // compares against every entry
  logic [7:0] hit;
  logic [7:0] greater;
  logic [7:0] equal;
  logic [7:0] ahead;
  logic [7:0] weaker;
  logic [7:0] at_or_above_hit;
  logic [7:0] place;
  logic [7:0] move;
  logic       hit_any;
  logic       insert;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      hit[k]     = valid[k] && (code[k] == in_code);
      greater[k] = mag[k] > in_mag;
      equal[k]   = mag[k] == in_mag;
      ahead[k]   = valid[k] && (greater[k] || (equal[k] && (code[k] < in_code)));
      weaker[k]  = !greater[k] && !equal[k];
    end
  end

  assign hit_any = |hit;

  // Entries stand in rank order, so ahead is a thermometer and the new entry
  // goes where it ends. A code already listed only moves up, and only when
  // its magnitude grows, so an equal magnitude keeps the earlier lag.
  assign insert = in_valid && (hit_any ? |(hit & weaker) : !ahead[7]);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      at_or_above_hit[k] = |(hit >> k);
      place[k] = insert && !ahead[k] && ((k == 0) || ahead[k - 1]);
      move[k]  = insert && !ahead[k] && !place[k] && (!hit_any || at_or_above_hit[k]);
    end
  end

  // entries
  logic entries_clk;

  // The gate opens on the input's valid, not on insert, because insert
  // follows the eight magnitude compares and would settle too late for it.
  if (GATE_ENTRIES) begin : g_gated
    dms_clock_gate u_cg_entries (
      .clk         (clk),
      .enable      (clear || pop || in_valid),
      .test_enable (scan_en),
      .gclk        (entries_clk)
    );
  end else begin : g_free
    assign entries_clk = clk;
  end

  always_ff @(posedge entries_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (clear) begin
      valid <= '0;
    end else if (pop) begin
      valid <= {1'b0, valid[7:1]};
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (place[k]) begin
          valid[k] <= 1'b1;
        end else if (move[k] && k > 0) begin
          valid[k] <= valid[k - 1];
        end
      end
    end
  end

  // next entry fields
  logic [7:0][4:0]  code_next;
  logic [7:0][13:0] lag_next;
  logic [7:0][23:0] mag_next;

  always_comb begin
    code_next = code;
    lag_next  = lag;
    mag_next  = mag;
    if (pop) begin
      for (int k = 0; k < 7; k++) begin
        code_next[k] = code[k + 1];
        lag_next[k]  = lag[k + 1];
        mag_next[k]  = mag[k + 1];
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (place[k]) begin
          code_next[k] = in_code;
          lag_next[k]  = in_lag;
          mag_next[k]  = in_mag;
        end else if (move[k] && k > 0) begin
          code_next[k] = code[k - 1];
          lag_next[k]  = lag[k - 1];
          mag_next[k]  = mag[k - 1];
        end
      end
    end
  end

  // The ring copies every field of a listed unit's entries, valid or not, so
  // there the fields are reset and a dwell that ends before its search shows
  // zeros rather than their power-up values.
  if (RESET_ENTRIES) begin : g_reset_fields
    always_ff @(posedge entries_clk or negedge rst_n) begin
      if (!rst_n) begin
        code <= '0;
        lag  <= '0;
        mag  <= '0;
      end else begin
        code <= code_next;
        lag  <= lag_next;
        mag  <= mag_next;
      end
    end
  end else begin : g_plain_fields
    always_ff @(posedge entries_clk) begin
      code <= code_next;
      lag  <= lag_next;
      mag  <= mag_next;
    end
  end

endmodule
