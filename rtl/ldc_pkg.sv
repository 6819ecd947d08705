// Paragonite-LDC shared types

package ldc_pkg;

  // sizing
  localparam int LOOKAHEAD = 16;
  localparam int ENTRIES = LOOKAHEAD / 8 + 3;
  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int SEQ_W = 16;
  localparam int BANKS = 8;
  localparam int SLOTS = 16;
  localparam int WORD_PIXELS = 8;
  localparam int DATA_W = 240;

  // fixed unit latencies
  localparam int POLY_LATENCY = 4;
  localparam int READ_LATENCY = 4;
  localparam int INTERP_LATENCY = 2;

  // error bits
  localparam int ERR_CLAMP = 0;
  localparam int ERR_SLOT = 1;
  localparam int ERR_SHORT_ROW = 2;
  localparam int ERR_LONG_ROW = 3;
  localparam int ERR_OUTSIDE = 4;
  localparam int ERR_MID_FRAME = 5;
  localparam int ERR_W = 6;

  // one frame configuration
  typedef struct packed {
    logic enable;
    logic clear_errors;
    logic [10:0] out_w;
    logic [11:0] out_h;
    logic [10:0] src_w;
    logic [11:0] src_h;
    logic [10:0] wx;
    logic [10:0] wy;
    logic [10:0] cx;
    logic [10:0] cy;
    logic [3:0] rsq_shift;
    logic [2:0][15:0] k1;
    logic [2:0][15:0] k2;
    logic [2:0][15:0] k3;
    logic [2:0][10:0] ccx;
    logic [2:0][11:0] ccy;
    logic [2:0][16:0] stat0;
    logic [2:0][16:0] stat1;
  } cfg_t;

  // pixel request from the bounds stage to the scheduler
  typedef struct packed {
    logic frame_first;
    logic frame_last;
    logic row_first;
    logic row_last;
    logic [SEQ_W-1:0] row_keep_seq;
    logic [2:0] black;
    logic [2:0][9:0] x0;
    logic [2:0][5:0] fx;
    logic [2:0][SEQ_W-1:0] y0_seq;
    logic [2:0][5:0] fy;
    logic [2:0] fetch_right;
    logic [2:0] fetch_bottom;
  } px_t;

  // head pixel from the scheduler to the selection network
  typedef struct packed {
    logic frame_first;
    logic frame_last;
    logic row_last;
    logic [2:0] black;
    logic [2:0][5:0] fx;
    logic [2:0][5:0] fy;
    logic [2:0][2:0] x0_low;
    logic [2:0] straddle;
    logic [2:0] fetch_right;
    logic [2:0] fetch_bottom;
    logic [2:0][ENTRY_W-1:0] top_index;
    logic [2:0][ENTRY_W-1:0] bottom_index;
  } head_t;

endpackage
