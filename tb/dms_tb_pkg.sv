`timescale 1ns/1ps
// Register addresses, fields and the failure count of the testbench
package dms_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // ring registers
  localparam logic [13:0] REG_ID           = 14'h000;
  localparam logic [13:0] REG_CTRL         = 14'h001;
  localparam logic [13:0] REG_STATE        = 14'h002;
  localparam logic [13:0] REG_SNAP         = 14'h003;
  localparam logic [13:0] REG_RELEASE      = 14'h004;
  localparam logic [13:0] REG_RING_COUNT   = 14'h005;
  localparam logic [13:0] REG_RESULT       = 14'h010;
  localparam logic [13:0] REG_EST_CYCLES   = 14'h011;
  localparam logic [13:0] REG_ENTRY        = 14'h020;

  // snapshot counters, in address order from 0x040
  localparam logic [13:0] REG_COUNTERS     = 14'h040;
  localparam int SMP_ACCEPTED    = 0;
  localparam int SMP_REFUSED     = 1;
  localparam int SMP_WRITES      = 2;
  localparam int CORE_DELIVERED  = 3;
  localparam int CORE_FLUSHED    = 4;
  localparam int CORE_HIGH_WATER = 5;
  localparam int CORE_WRITES     = 6;
  localparam int CORE_BANKS      = 7;
  localparam int CORE_SEARCHED   = 8;
  localparam int COUNTERS        = 9;

  // core and sample configuration
  localparam logic [13:0] REG_SEARCH_LEN   = 14'h100;
  localparam logic [13:0] REG_SUBFRAME_LEN = 14'h101;
  localparam logic [13:0] REG_CAP_OFFSET   = 14'h102;
  localparam logic [13:0] REG_EST_CTRL     = 14'h103;
  localparam logic [13:0] REG_PRUNE        = 14'h104;
  localparam logic [13:0] REG_DETECT       = 14'h105;
  localparam logic [13:0] REG_MID_K0       = 14'h106;
  localparam logic [13:0] REG_MID_K1       = 14'h107;
  localparam logic [13:0] REG_AGC_BLOCK    = 14'h180;
  localparam logic [13:0] REG_AGC_FIXED    = 14'h181;
  localparam logic [13:0] REG_SYNC_CODE    = 14'h200;
  localparam logic [13:0] REG_MID_CODE     = 14'h400;
  localparam logic [13:0] REG_RESPONSE     = 14'h800;

  localparam logic [31:0] ID_VALUE = 32'h444D_5301;

  // CTRL bits
  localparam int CTRL_SMP_STOP   = 0;
  localparam int CTRL_CORE_STOP  = 1;
  localparam int CTRL_SMP_RESET  = 2;
  localparam int CTRL_CORE_RESET = 3;

  // STATE bits
  localparam int STATE_SMP_STOPPED     = 0;
  localparam int STATE_CORE_STOPPED    = 1;
  localparam int STATE_SMP_IN_RESET    = 2;
  localparam int STATE_CORE_IN_RESET   = 3;
  localparam int STATE_CORE_PENDING    = 4;
  localparam int STATE_SMP_PENDING     = 5;
  localparam int STATE_SNAP_PENDING    = 6;
  localparam int STATE_BANK0_READY     = 8;
  localparam int STATE_BANK1_READY     = 9;
  localparam int STATE_READ_BANK       = 10;

  // frame status bits
  localparam int STATUS_DONE    = 0;
  localparam int STATUS_REFUSED = 1;
  localparam int STATUS_BAD     = 2;

  typedef enum int {DOMAIN_RING, DOMAIN_CORE, DOMAIN_SMP, DOMAIN_NONE} domain_t;

  // Which domain performs a write to this address
  function automatic domain_t write_domain(input logic [13:0] address);
    if (address >= 14'h100 && address <= 14'h107) return DOMAIN_CORE;
    if (address >= 14'h200 && address <= 14'h23F) return DOMAIN_CORE;
    if (address >= 14'h400 && address <= 14'h5FF) return DOMAIN_CORE;
    if (address == 14'h180 || address == 14'h181) return DOMAIN_SMP;
    if (address >= 14'h001 && address <= 14'h004 && address != 14'h002) return DOMAIN_RING;
    return DOMAIN_NONE;
  endfunction

  // Failure count
  int errors = 0;

  // The first $error ends a run in Verilator, so the verdict goes out ahead of it.
  function automatic void fail(input string message);
    errors++;
    $display("%0.1f ns MISMATCH %s", $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endfunction

endpackage
