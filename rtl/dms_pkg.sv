// Shared widths, defaults and ring addresses
// verilator lint_off UNUSEDPARAM
package dms_pkg;

  // sample path
  localparam int FE_W      = 12;
  localparam int SAMPLE_W  = 16;
  localparam int WINDOW_W  = 8;
  localparam int GAIN_W    = 5;

  // search
  localparam int CODES     = 32;
  localparam int CHIPS     = 64;
  localparam int CODE_W    = 5;
  localparam int LAG_W     = 14;
  localparam int MAG_W     = 24;
  localparam int ENTRIES   = 8;

  // estimator
  localparam int CELL_W    = 4;
  localparam int TAPS      = 16;
  localparam int MID_CODES = 128;

  // configuration defaults
  localparam logic [13:0] SEARCH_LEN_DEFAULT   = 14'd12800;
  localparam logic [13:0] SUBFRAME_LEN_DEFAULT = 14'd12800;
  localparam logic [13:0] CAP_OFFSET_DEFAULT   = 14'd11744;
  localparam logic [2:0]  PASSES_DEFAULT       = 3'd4;
  localparam logic [3:0]  MAX_CELLS_DEFAULT    = 4'd8;
  localparam logic [13:0] AGC_BLOCK_DEFAULT    = 14'd12800;

  // ring word addresses
  localparam logic [13:0] ADDR_ID           = 14'h0000;
  localparam logic [13:0] ADDR_CTRL         = 14'h0001;
  localparam logic [13:0] ADDR_STATE        = 14'h0002;
  localparam logic [13:0] ADDR_SNAP         = 14'h0003;
  localparam logic [13:0] ADDR_RELEASE      = 14'h0004;
  localparam logic [13:0] ADDR_RING_COUNT   = 14'h0005;
  localparam logic [13:0] ADDR_RESULT       = 14'h0010;
  localparam logic [13:0] ADDR_EST_CYCLES   = 14'h0011;
  localparam logic [13:0] ADDR_ENTRY        = 14'h0020;
  localparam logic [13:0] ADDR_COUNTERS     = 14'h0040;
  localparam logic [13:0] ADDR_SEARCH_LEN   = 14'h0100;
  localparam logic [13:0] ADDR_SUBFRAME_LEN = 14'h0101;
  localparam logic [13:0] ADDR_CAP_OFFSET   = 14'h0102;
  localparam logic [13:0] ADDR_EST_CTRL     = 14'h0103;
  localparam logic [13:0] ADDR_PRUNE        = 14'h0104;
  localparam logic [13:0] ADDR_DETECT       = 14'h0105;
  localparam logic [13:0] ADDR_MID_K0       = 14'h0106;
  localparam logic [13:0] ADDR_MID_K1       = 14'h0107;
  localparam logic [13:0] ADDR_AGC_BLOCK    = 14'h0180;
  localparam logic [13:0] ADDR_AGC_FIXED    = 14'h0181;
  localparam logic [13:0] ADDR_SYNC_CODE    = 14'h0200;
  localparam logic [13:0] ADDR_MID_CODE     = 14'h0400;
  localparam logic [13:0] ADDR_RESPONSE     = 14'h0800;

  localparam logic [31:0] ID_VALUE          = 32'h444D_5301;

endpackage
// verilator lint_on UNUSEDPARAM
