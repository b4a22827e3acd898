// CCKRX shared sizes and codes
package cckrx_pkg;

  // sizing
  localparam int N_LANES = 5;
  localparam int N_CHAN = 13;
  localparam int N_CHAINS = 4;
  localparam int N_TAPS = 8;
  localparam int N_SETS = 16;
  localparam int SCAN_CHAINS = 16;

  // widths
  localparam int SMP_W = 8;
  localparam int TAP_W = 16;
  localparam int CHIP_W = 16;
  localparam int IDX_W = 16;
  localparam int PT_W = 544;
  localparam int JOB_W = N_CHAINS * N_TAPS * 2 * SMP_W;
  localparam int TAP_WORD_W = N_TAPS * 2 * TAP_W;
  localparam int PAT_W = 84;

  // lane job modes
  localparam logic [1:0] JOB_SEARCH = 2'd0;
  localparam logic [1:0] JOB_LOCKED = 2'd1;
  localparam logic [1:0] JOB_TAPS = 2'd2;

  // rates
  localparam logic [1:0] RATE_1M = 2'd0;
  localparam logic [1:0] RATE_2M = 2'd1;
  localparam logic [1:0] RATE_5M5 = 2'd2;
  localparam logic [1:0] RATE_11M = 2'd3;

  // answers of the back end to one Barker symbol
  localparam logic [1:0] ACK_CONTINUE = 2'd0;
  localparam logic [1:0] ACK_MODE = 2'd1;
  localparam logic [1:0] ACK_PSDU = 2'd2;
  localparam logic [1:0] ACK_ABORT = 2'd3;

  // events counted by the register file
  localparam logic [1:0] EVT_FRAME_OK = 2'd0;
  localparam logic [1:0] EVT_HDR_FAIL = 2'd1;
  localparam logic [1:0] EVT_DROP = 2'd2;
  localparam logic [1:0] EVT_OVERRUN = 2'd3;

  // firmware tap commands
  localparam logic [1:0] TAP_OP_READ = 2'd0;
  localparam logic [1:0] TAP_OP_WRITE = 2'd1;
  localparam logic [1:0] TAP_OP_COMMIT = 2'd2;

endpackage
