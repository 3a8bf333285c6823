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
  localparam logic [2:0] TARGET_TOP = 3'd4;

  // FAIL RECORD TYPES
  localparam logic [3:0] REC_NONE = 4'd0;
  localparam logic [3:0] REC_FAIL = 4'd1;
  localparam logic [3:0] REC_UNDERRUN = 4'd2;

  // HOST REQUEST TARGETS
  localparam logic [2:0] HOST_TARGET_TOP = 3'd4;
  localparam logic [2:0] HOST_TARGET_LOG = 3'd5;

  // HOST RESPONSE STATUS
  localparam logic [1:0] HOST_OK = 2'b00;
  localparam logic [1:0] HOST_ABORTED = 2'b01;

endpackage
