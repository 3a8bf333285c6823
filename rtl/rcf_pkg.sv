// Codes and formats shared by the top-level units.
package rcf_pkg;

  // SIZES
  localparam int SLICES = 4;
  localparam int PINS = 32;
  localparam int HALF_BITS = 72;
  localparam int CODE_BITS = 64;

  // CONTROL FIELD OF A HALF
  localparam int CTL_KIND_LSB = 64;      // [65:64] kind of half
  localparam int CTL_START = 66;
  localparam int CTL_END = 67;
  localparam int CTL_PKT_VALID = 68;
  localparam int CTL_PKT_LSB = 69;       // [71:69] narrow packet bits

  localparam logic [1:0] KIND_IDLE = 2'b00;
  localparam logic [1:0] KIND_SHIFT = 2'b01;
  localparam logic [1:0] KIND_WIDE = 2'b10;
  localparam logic [1:0] KIND_COMPARE = 2'b11;

  // CONFIGURATION PACKET
  localparam int PKT_BITS = 30;
  localparam int PKT_NIBBLES = 10;
  localparam int PKT_TARGETS = 5;        // four slices and the top registers
  localparam logic [2:0] TARGET_TOP = 3'd4;
  localparam logic [9:0] ADDR_MASK_COMMIT = 10'h007;

  // FAIL RECORD TYPES
  localparam logic [3:0] REC_NONE = 4'd0;
  localparam logic [3:0] REC_FAIL = 4'd1;
  localparam logic [3:0] REC_UNDERRUN = 4'd2;

  // HOST REQUEST TARGETS
  localparam logic [2:0] HOST_TARGET_TOP = 3'd4;
  localparam logic [2:0] HOST_TARGET_LOG = 3'd5;

  // RECORD QUEUES
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_POINTER_BITS = 3;
  localparam int SOURCES = SLICES + 1;    // slice queues, then the underrun queue
  localparam int SOURCE_BITS = 3;

  // FAIL LOG
  localparam int LOG_ADDR_BITS = 9;

  // TOP REGISTER ADDRESSES
  localparam logic [9:0] TOP_ID = 10'h000;
  localparam logic [9:0] TOP_CTRL = 10'h001;
  localparam logic [9:0] TOP_STATUS = 10'h002;
  localparam logic [9:0] TOP_PATTERN_COUNT = 10'h003;
  localparam logic [9:0] TOP_DROP_COUNT = 10'h004;
  localparam logic [9:0] TOP_PKT_COUNT = 10'h005;
  localparam logic [9:0] TOP_LOG_LEVEL = 10'h006;
  localparam logic [15:0] TOP_ID_VALUE = 16'hBEC1;

  // HOST RESPONSE STATUS
  localparam logic [1:0] HOST_OK = 2'b00;
  localparam logic [1:0] HOST_ABORTED = 2'b01;

endpackage
