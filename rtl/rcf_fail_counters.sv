// Saturating fail counter of each chain, clock-gated in groups.
module rcf_fail_counters
  import rcf_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [CHAINS-1:0]     hit_chains,
  input  logic                  clear,
  output logic [COUNT_BITS-1:0] count [CHAINS]
);

  localparam int GROUPS = CHAINS / COUNTER_GROUP;

  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group

    assign group_enable[g] = clear || (|hit_chains[g*COUNTER_GROUP +: COUNTER_GROUP]);

    rcf_clock_gate u_gate (
      .clk        (clk),
      .enable     (group_enable[g]),
      .test_enable(scan_en),
      .gclk       (group_clk[g])
    );

    for (genvar i = 0; i < COUNTER_GROUP; i++) begin : g_counter
      localparam int N = g*COUNTER_GROUP + i;

      logic [COUNT_BITS-1:0] value;

      always_ff @(posedge group_clk[g] or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else if (clear) begin
          value <= '0;
        end else if (hit_chains[N] && value != '1) begin
          value <= value + 1'b1;
        end
      end

      assign count[N] = value;
    end

  end

endmodule
