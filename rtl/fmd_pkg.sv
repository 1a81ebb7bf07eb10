// Shared widths and SRAM identifiers
package fmd_pkg;

  // memory test request bus, registered in fmd_bist and fanned out to every wrapper
  localparam int BIST_BUS_BITS = 81;
  // opens the wrappers' memory test register clocks, in memory test and in core reset
  localparam int BIST_OPEN_BIT = 80;
  localparam int BIST_EN_BIT = 79;
  localparam int BIST_SEL_LSB = 75;
  localparam int BIST_PORT_BIT = 74;
  localparam int BIST_WE_BIT = 73;
  localparam int BIST_RE_BIT = 72;
  localparam int BIST_ADDR_LSB = 64;
  localparam int BIST_WDATA_LSB = 0;

  // bist_sel codes
  localparam int ID_HIST0 = 0;
  localparam int ID_HIST1 = 1;
  localparam int ID_HIST2 = 2;
  localparam int ID_COEF0 = 3;
  localparam int ID_COEF1 = 4;
  localparam int ID_COEF2 = 5;
  localparam int ID_XFORM0 = 6;
  localparam int ID_XFORM1 = 7;
  localparam int ID_BIN0 = 8;
  localparam int ID_BIN1 = 9;
  localparam int ID_LOOP0 = 10;
  localparam int ID_LOOP1 = 11;
  localparam int ID_DEC0 = 12;
  localparam int ID_DEC1 = 13;
  localparam int ID_DEC2 = 14;

  // output word kinds
  localparam logic [1:0] KIND_AUDIO = 2'd0;
  localparam logic [1:0] KIND_RDS = 2'd1;
  localparam logic [3:0] DISC_KP_RESET = 4'd0;
  localparam logic [3:0] DISC_KI_RESET = 4'd8;

  // RDS_GAINS reset values: Costas loop shift, timing loop shift
  localparam logic [3:0] COSTAS_RESET = 4'd3;
  localparam logic [3:0] TIMING_RESET = 4'd6;

  // PILOT_GAINS and PILOT_THRESHOLD reset values: loop shifts kp + 12 and ki + 8, amplitude in MPX LSB
  localparam logic [3:0] PILOT_KP_RESET = 4'd3;
  localparam logic [3:0] PILOT_KI_RESET = 4'd8;
  localparam logic [15:0] PILOT_THRESHOLD_RESET = 16'd512;

endpackage
