// Agadir-FPI shared definitions

package fpi_pkg;

  // sizes
  localparam int CONTEXTS = 8;
  localparam int TILES = 8;
  localparam int COORD_BITS = 12;
  localparam int INDEX_BITS = 10;
  localparam int DIST_BITS = 26;
  localparam int TAG_BITS = 16;
  localparam int ROW_BITS = 6;
  localparam int LEAF_BITS = 7;
  localparam int ENTRY_BITS = DIST_BITS + INDEX_BITS;
  localparam int RECORD_BITS = 192;
  localparam int BEAT_BITS = 64;
  localparam int BANK_ROW_BITS = 256;
  localparam int STACK_DEPTH = 8;
  localparam int MAX_FETCHES = 64;

  // empty best-list entry
  localparam logic [DIST_BITS-1:0] EMPTY_DISTANCE = '1;
  localparam logic [INDEX_BITS-1:0] EMPTY_INDEX = '1;
  localparam logic [ENTRY_BITS-1:0] EMPTY_ENTRY = '1;

  // query record fields
  localparam int REC_TAG_LSB = 0;
  localparam int REC_X_LSB = 16;
  localparam int REC_Y_LSB = 28;
  localparam int REC_Z_LSB = 40;
  localparam int REC_ROOT_LSB = 52;
  localparam int REC_LEAF_LSB = 58;
  localparam int REC_BEST0_LSB = 65;
  localparam int REC_BEST1_LSB = 101;
  localparam int REC_BEST2_LSB = 137;
  localparam int REC_ERROR_BIT = 173;

  // bank row fields
  localparam int SLOTS = 5;
  localparam int SLOT_BITS = 46;
  localparam int ROW_COUNT_LSB = 230;
  localparam int ROW_AXIS_LSB = 233;
  localparam int ROW_SPLIT_LSB = 235;
  localparam int ROW_LEFT_LSB = 247;
  localparam logic [1:0] AXIS_LEAF = 2'd3;

  // load packets
  localparam logic [31:0] LOAD_MARKER = 32'h4650_494C;
  localparam logic [7:0] PACKET_NOP = 8'h00;
  localparam logic [7:0] PACKET_BANK = 8'h01;
  localparam logic [7:0] PACKET_FEATURE = 8'h02;
  localparam logic [7:0] PACKET_TREE = 8'h03;
  localparam logic [7:0] PACKET_BEGIN = 8'h04;
  localparam logic [7:0] PACKET_COMMIT = 8'h05;

endpackage
