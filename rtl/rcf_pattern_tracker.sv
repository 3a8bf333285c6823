// Pattern state, pattern number and cell position of the half in the split register.
module rcf_pattern_tracker
  import rcf_pkg::*;
(
  input  logic                 cclk,
  input  logic                 rst_n,
  input  logic [HALF_BITS-1:0] half,
  input  logic                 slot_missed,

  // to the slices, cycle m
  output logic [CODE_BITS-1:0] exp_code,
  output logic                 exp_shift,
  output logic                 exp_compare,
  output logic                 exp_first,
  output logic                 pat_active,

  // numbering of the halves
  output logic [15:0]          half_cell,         // cycle m
  output logic [15:0]          left_pattern,      // the half that left the split register, cycle m+1

  // underrun, with the position of the first missing half
  output logic                 underrun_seen,     // any slot missed in a pattern
  output logic                 underrun,          // the first one, which is logged
  output logic [15:0]          underrun_pattern,
  output logic [15:0]          underrun_cell,

  // status
  output logic                 pattern_active,
  output logic [15:0]          pattern_count
);

  logic [1:0] kind;
  logic start;
  logic finish;
  logic in_pattern;
  logic suppressed;       // an underrun stopped the compare of this pattern
  logic [15:0] position;  // cell position that the previous half left
  logic [15:0] pattern_current;
  logic [15:0] pattern_next;

  assign kind = half[CTL_KIND_LSB+1:CTL_KIND_LSB];
  assign start = half[CTL_START];
  assign finish = half[CTL_END];

  // HALF PRESENTED TO THE SLICES
  assign exp_code = half[CODE_BITS-1:0];
  assign exp_shift = kind[0];
  assign exp_first = start;
  assign pat_active = start || in_pattern;
  assign exp_compare = (kind == KIND_COMPARE) && (start || (in_pattern && !suppressed));

  assign half_cell = start ? 16'd0 : position;

  // UNDERRUN
  // Every missing slot in a pattern sets the status, but only the first one
  // is logged, because the compare stays off until the next start.
  assign underrun_seen = slot_missed && in_pattern;
  assign underrun = underrun_seen && !suppressed;
  assign underrun_pattern = pattern_current;
  assign underrun_cell = position;

  // PATTERN STATE
  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      in_pattern <= 1'b0;
      suppressed <= 1'b0;
    end else begin
      in_pattern <= (start || in_pattern) && !finish;
      if (start) begin
        suppressed <= 1'b0;
      end else if (underrun) begin
        suppressed <= 1'b1;
      end
    end
  end

  // CELL POSITION
  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      position <= half_cell + {15'd0, kind[0]};
    end
  end

  // PATTERN NUMBER
  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_current <= '0;
      pattern_next <= '0;
    end else if (start) begin
      pattern_current <= pattern_next;
      pattern_next <= pattern_next + 16'd1;
    end
  end

  assign left_pattern = pattern_current;
  assign pattern_active = in_pattern;
  assign pattern_count = pattern_next;

endmodule
