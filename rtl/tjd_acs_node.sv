// Radix-4 add-compare-select of one trellis state.
module tjd_acs_node (
  input  logic [3:0][13:0]  path_metric,        // predecessor j = 0..3
  input  logic [3:0][10:0]  branch_metric,      // branch {j, state}
  input  logic [5:0][11:0]  branch_difference,  // pairs 01 02 03 12 13 23, later minus earlier
  output logic [13:0]       path_metric_next,
  output logic [1:0]        decision
);

  localparam int PAIRS = 6;
  localparam int EARLIER [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int LATER [PAIRS] = '{1, 2, 3, 2, 3, 3};

  logic [3:0][13:0] candidate;
  logic [PAIRS-1:0] later_wins;
  logic [3:0] winner;

  // CANDIDATES
  for (genvar j = 0; j < 4; j++) begin : g_candidate
    assign candidate[j] = path_metric[j] + {3'b000, branch_metric[j]};
  end

  // PAIRWISE COMPARES
  // Each compare takes the sign of the later candidate minus the earlier one. The branch part of
  // that difference arrives precomputed, so only the path metrics are added here.
  for (genvar q = 0; q < PAIRS; q++) begin : g_compare
    /* verilator lint_off UNUSEDSIGNAL */
    logic [13:0] margin;
    /* verilator lint_on UNUSEDSIGNAL */
    assign margin = path_metric[LATER[q]] - path_metric[EARLIER[q]]
                  + {{2{branch_difference[q][11]}}, branch_difference[q]};
    assign later_wins[q] = margin[13];
  end

  // WINNER DECODE
  assign winner[0] = ~later_wins[0] & ~later_wins[1] & ~later_wins[2];
  assign winner[1] = later_wins[0] & ~later_wins[3] & ~later_wins[4];
  assign winner[2] = later_wins[1] & later_wins[3] & ~later_wins[5];
  assign winner[3] = later_wins[2] & later_wins[4] & later_wins[5];

  assign decision[1] = winner[2] | winner[3];
  assign decision[0] = winner[1] | winner[3];

  // SELECT
  always_comb begin
    path_metric_next = '0;
    for (int j = 0; j < 4; j++) begin
      path_metric_next = path_metric_next | ({14{winner[j]}} & candidate[j]);
    end
  end

endmodule
