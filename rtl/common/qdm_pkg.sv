package qdm_pkg;

  // sizes
  localparam int BANKS = 8;
  localparam int LANES = 4;
  localparam int QID_WIDTH = 12;
  localparam int INDEX_WIDTH = 9;
  localparam int CELL_WIDTH = 17;
  localparam int LENGTH_WIDTH = 18;
  localparam int CREDIT_WIDTH = 22;
  localparam int TIME_WIDTH = 24;
  localparam int PROFILE_WIDTH = 6;
  localparam int RATE_WIDTH = 12;
  localparam int BURST_WIDTH = 11;
  localparam int PENDING_ENTRIES = 16;
  localparam int ENTRY_WIDTH = 4;
  localparam int ROWS = 128;
  localparam int DATA_BITS = 57;
  localparam int WORD_BITS = 64;

  // profile index written when codeword 1 is lost
  localparam logic [PROFILE_WIDTH-1:0] PROFILE_LOST = 6'd63;

  // reconciler walk bound
  localparam int WALK_LIMIT = 131072;

  // bank command operations
  localparam logic [1:0] OP_ENQUEUE = 2'd0;
  localparam logic [1:0] OP_DEQUEUE = 2'd1;
  localparam logic [1:0] OP_CONFIG = 2'd2;

  // response status codes
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_LAST = 3'd1;
  localparam logic [2:0] STATUS_EMPTY = 3'd2;
  localparam logic [2:0] STATUS_RETRY = 3'd3;
  localparam logic [2:0] STATUS_PAUSED = 3'd4;
  localparam logic [2:0] STATUS_FAILED = 3'd5;
  localparam logic [2:0] STATUS_NOPROFILE = 3'd6;
  localparam logic [2:0] STATUS_ERROR = 3'd7;

  // configuration opcodes
  localparam logic [3:0] CFG_READ_QUEUE = 4'd0;
  localparam logic [3:0] CFG_SET_QUEUE_PROFILE = 4'd1;
  localparam logic [3:0] CFG_RESET_QUEUE = 4'd2;
  localparam logic [3:0] CFG_INJECT_ERROR = 4'd3;
  localparam logic [3:0] CFG_READ_PROFILE = 4'd4;
  localparam logic [3:0] CFG_WRITE_RATE = 4'd5;
  localparam logic [3:0] CFG_WRITE_BURST = 4'd6;

endpackage
