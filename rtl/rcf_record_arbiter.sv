// Builds fail and underrun records, queues them and takes one a cycle into the log.
module rcf_record_arbiter
  import rcf_pkg::*;
(
  input  logic              cclk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              host_down,       // host reset seen on cclk
  input  logic              record_enable,

  // numbering of the half in the split register
  input  logic [15:0]       left_pattern,    // cycle m+1
  input  logic [15:0]       half_cell,       // cycle m

  // elbow registers, cycle m+3
  input  logic [PINS-1:0]   elbow_fail,
  input  logic [2*PINS-1:0] elbow_rsp,

  // underrun, cycle m
  input  logic              underrun,
  input  logic [15:0]       underrun_pattern,
  input  logic [15:0]       underrun_cell,

  // fail log write side
  input  logic              log_full,
  output logic              log_push,
  output logic [63:0]       log_record,

  // drops
  output logic [2:0]        drop_count,
  output logic [SLICES-1:0] record_drop,
  output logic              log_overflow
);

  localparam int ENTRY_BITS = 56;  // pattern, cell, fail mask, comparator bits

  logic [15:0] pattern_delay [2];
  logic [15:0] cell_delay [3];

  logic [ENTRY_BITS-1:0] queue [SLICES][QUEUE_DEPTH];
  logic [QUEUE_POINTER_BITS-1:0] write_pointer [SLICES];
  logic [QUEUE_POINTER_BITS-1:0] read_pointer [SLICES];
  logic [QUEUE_POINTER_BITS:0] fill [SLICES];
  logic [SLICES-1:0] queue_push;
  logic [SLICES-1:0] queue_drop;
  logic [SLICES-1:0] queue_pending;
  logic [ENTRY_BITS-1:0] queue_head [SLICES];

  logic underrun_full;
  logic underrun_take;
  logic [31:0] underrun_entry;
  logic underrun_drop;

  logic [SOURCES-1:0] pending;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] after_last;
  logic [SOURCES-1:0] candidates;
  logic [SOURCE_BITS-1:0] last_grant;
  logic [SOURCE_BITS-1:0] grant_index;
  logic grant_valid;
  logic log_drop;

  // HALF NUMBERING TO THE ELBOW STAGE
  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_delay[0] <= '0;
      pattern_delay[1] <= '0;
      cell_delay[0] <= '0;
      cell_delay[1] <= '0;
      cell_delay[2] <= '0;
    end else begin
      pattern_delay[0] <= left_pattern;
      pattern_delay[1] <= pattern_delay[0];
      cell_delay[0] <= half_cell;
      cell_delay[1] <= cell_delay[0];
      cell_delay[2] <= cell_delay[1];
    end
  end

  // SLICE QUEUES
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_queue
    logic produced;
    logic pop;
    logic [QUEUE_POINTER_BITS:0] fill_next;
    logic [ENTRY_BITS-1:0] entry_data;

    assign produced = record_enable && !host_down && (elbow_fail[8*slice+7:8*slice] != 8'd0);
    assign queue_push[slice] = produced && (fill[slice] != (QUEUE_POINTER_BITS+1)'(QUEUE_DEPTH));
    assign queue_drop[slice] = produced && (fill[slice] == (QUEUE_POINTER_BITS+1)'(QUEUE_DEPTH));
    assign pop = grant[slice];
    assign queue_head[slice] = queue[slice][read_pointer[slice]];
    assign entry_data = {pattern_delay[1], cell_delay[2], elbow_fail[8*slice+7:8*slice],
                         elbow_rsp[16*slice+15:16*slice]};

    // Each entry has its own clock gate, so the 56 bits of a record are
    // written without a hold multiplexer in front of every flop.
    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
      logic entry_enable;
      logic entry_clk;
      logic [ENTRY_BITS-1:0] stored;

      assign entry_enable = queue_push[slice] && (write_pointer[slice] == QUEUE_POINTER_BITS'(entry));

      rcf_clock_gate u_entry_gate (
        .clk        (cclk),
        .enable     (entry_enable),
        .test_enable(scan_en),
        .gclk       (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= entry_data;
        end
      end

      assign queue[slice][entry] = stored;
    end

    always_comb begin
      fill_next = fill[slice];
      if (host_down) begin
        fill_next = '0;
      end else if (queue_push[slice] && !pop) begin
        fill_next = fill[slice] + 1'b1;
      end else if (pop && !queue_push[slice]) begin
        fill_next = fill[slice] - 1'b1;
      end
    end

    // The not-empty flag is kept as a register of its own, so the round robin
    // starts from flops rather than from a compare of the fill.
    always_ff @(posedge cclk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[slice] <= '0;
        read_pointer[slice] <= '0;
        fill[slice] <= '0;
        queue_pending[slice] <= 1'b0;
      end else begin
        fill[slice] <= fill_next;
        queue_pending[slice] <= (fill_next != '0);
        if (host_down) begin
          read_pointer[slice] <= write_pointer[slice];
        end else begin
          if (queue_push[slice]) begin
            write_pointer[slice] <= write_pointer[slice] + 1'b1;
          end
          if (pop) begin
            read_pointer[slice] <= read_pointer[slice] + 1'b1;
          end
        end
      end
    end
  end

  // UNDERRUN QUEUE
  assign underrun_take = underrun && !host_down;
  assign underrun_drop = underrun_take && underrun_full && !grant[SLICES];

  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_full <= 1'b0;
      underrun_entry <= '0;
    end else if (host_down) begin
      underrun_full <= 1'b0;
    end else begin
      if (underrun_take && !underrun_drop) begin
        underrun_full <= 1'b1;
        underrun_entry <= {underrun_pattern, underrun_cell};
      end else if (grant[SLICES]) begin
        underrun_full <= 1'b0;
      end
    end
  end

  assign pending = {underrun_full, queue_pending};

  // ROUND ROBIN
  // The lowest pending source after the last grant wins, else the lowest one.
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      after_last[source] = pending[source] && (source > int'(last_grant));
    end
    candidates = (after_last != '0) ? after_last : pending;
    grant_valid = (pending != '0);
    grant_index = '0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (candidates[source]) begin
        grant_index = (SOURCE_BITS)'(source);
      end
    end
  end

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      grant[source] = grant_valid && (grant_index == (SOURCE_BITS)'(source));
    end
  end

  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= (SOURCE_BITS)'(SOURCES - 1);
    end else if (grant_valid) begin
      last_grant <= grant_index;
    end
  end

  // RECORD TO THE LOG
  // While the host reset is being cleared on cclk the queues are emptied and
  // new records are lost without counting, so the log starts empty.
  always_comb begin
    if (grant_index == (SOURCE_BITS)'(SLICES)) begin
      log_record = {REC_UNDERRUN, 2'd0, 2'd0, underrun_entry, 24'd0};
    end else begin
      log_record = {REC_FAIL, grant_index[1:0], 2'd0, queue_head[grant_index[1:0]]};
    end
  end

  assign log_push = grant_valid && !log_full && !host_down;
  assign log_drop = grant_valid && log_full && !host_down;

  // DROPS
  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      record_drop <= '0;
      log_overflow <= 1'b0;
    end else begin
      drop_count <= 3'(queue_drop[0]) + 3'(queue_drop[1]) + 3'(queue_drop[2]) + 3'(queue_drop[3])
                  + 3'(underrun_drop) + 3'(log_drop);
      record_drop <= queue_drop;
      log_overflow <= log_drop;
    end
  end

endmodule
