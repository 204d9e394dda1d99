// UPC engine package

package upc_pkg;

  // sizing
  localparam int LANES = 16;
  localparam int BEAT_CYCLES = 16 / LANES;

  // stream geometry
  localparam int ELEMENTS = 16;
  localparam int CHUNKS = 8;
  localparam int BANKS = 8;
  localparam int TOKENS = 128;
  localparam int TILES = 2;
  localparam int TOKEN_BITS = 7;
  localparam int CHUNK_BITS = 3;
  localparam int BEAT_BITS = 256;
  localparam int WORD_BITS = 512;
  localparam int BANK_ADDR_BITS = 8;

  // pipeline distances, all derived from the write edge
  localparam int WRITE_EDGE = 7 + BEAT_CYCLES;
  localparam int FORWARD_FIRST = 2;
  localparam int FORWARD_LAST = WRITE_EDGE - 3;
  localparam int SAME_BANK_REFUSE = WRITE_EDGE - 2;
  localparam int HISTORY_LAST = WRITE_EDGE + 1;

  // clear sweep after reset
  localparam int CLEAR_WORDS = 256;

  // bank commands
  typedef enum logic [2:0] {
    BANK_IDLE       = 3'd0,
    BANK_ACC_READ   = 3'd1,
    BANK_DRAIN_READ = 3'd2,
    BANK_WRITE_SUM  = 3'd3,
    BANK_WRITE_ZERO = 3'd4
  } bank_op_t;

endpackage
