// Sizes and register map of the slice.
package rcf_slice_pkg;

  // SIZES
  localparam int CANDIDATES = 8;         // map entries per pin, 4 to 8
  localparam int PINS = 8;
  localparam int CHAINS = 64;
  localparam int CHAIN_BITS = 6;
  localparam int WORDS = 512;
  localparam int WORD_BITS = 9;
  localparam int CELL_BITS = 10;         // bit 9 marks a position beyond the bitmap
  localparam int COUNT_BITS = 16;
  localparam int COUNTER_GROUP = 8;      // counters behind one clock gate

  // ELASTIC BUFFER
  localparam int EB_DEPTH = 8;
  localparam int EB_PTR_BITS = 4;        // one wrap bit above the entry index
  localparam int DELAY_STAGES = 15;

  // REGISTER ADDRESSES
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_MASK_STAGE = 10'h004;   // 0x004 to 0x007
  localparam logic [9:0] ADDR_MASK_ACTIVE = 10'h008;  // 0x008 to 0x00B
  localparam logic [9:0] ADDR_BM_ADDR = 10'h010;
  localparam logic [9:0] ADDR_BM_CLEAR = 10'h011;
  localparam logic [9:0] ADDR_BM_DATA = 10'h014;      // 0x014 to 0x017
  localparam logic [9:0] ADDR_CNT_CLEAR = 10'h018;
  localparam logic [9:0] ADDR_MAP = 10'h040;          // 0x040 + 8p + c
  localparam logic [9:0] ADDR_COUNT = 10'h080;        // 0x080 + n

  // REGISTER CONTENTS
  localparam logic [15:0] ID_VALUE = {8'h5C, 4'(CANDIDATES), 4'h1};
  localparam logic [2:0] FILL_LEVEL_RESET = 3'd4;

  // STATUS BITS
  localparam int STATUS_SLIP = 0;
  localparam int STATUS_CLEAR_REFUSED = 1;
  localparam int STATUS_CELL_RANGE = 2;
  localparam int STATUS_EB_RUNNING = 3;
  localparam int STATUS_FILL_LSB = 4;    // [6:4]
  localparam int STATUS_CLEAR_BUSY = 7;
  localparam int STATUS_MASK_PENDING = 8;

endpackage
