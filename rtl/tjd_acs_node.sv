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

  // PREFIX CARRIES
  // The compares keep only the carry into the sign bit, so it is written as a Sklansky tree.
  function automatic logic [12:0] prefix_carries(input logic [12:0] generate_in,
                                                 input logic [12:0] propagate_in);
    logic [15:0] group_generate;
    logic [15:0] group_propagate;
    logic [3:0] low;
    group_generate = {3'b000, generate_in};
    group_propagate = {3'b000, propagate_in};
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (((i >> level) & 1) == 1) begin
          low = 4'(((i >> level) << level) - 1);
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[low]);
          group_propagate[i] = group_propagate[i] & group_propagate[low];
        end
      end
    end
    return group_generate[12:0];
  endfunction

  // CANDIDATES
  for (genvar j = 0; j < 4; j++) begin : g_candidate
    assign candidate[j] = path_metric[j] + {3'b000, branch_metric[j]};
  end

  // PAIRWISE COMPARES
  // Each compare needs only the sign of later minus earlier candidate. The branch part of that
  // difference arrives precomputed, so one carry-save row and the carry into bit 13 give it.
  for (genvar q = 0; q < PAIRS; q++) begin : g_compare
    logic [13:0] later_metric;
    logic [13:0] earlier_inverted;
    logic [13:0] difference;
    logic [13:0] sum;
    logic [13:0] carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [12:0] carries;
    /* verilator lint_on UNUSEDSIGNAL */

    assign later_metric = path_metric[LATER[q]];
    assign earlier_inverted = ~path_metric[EARLIER[q]];
    assign difference = {{2{branch_difference[q][11]}}, branch_difference[q]};

    // Carry-save row, with the +1 of the subtraction in the free carry bit
    assign sum = later_metric ^ earlier_inverted ^ difference;
    assign carry = {(later_metric[12:0] & earlier_inverted[12:0])
                  | (later_metric[12:0] & difference[12:0])
                  | (earlier_inverted[12:0] & difference[12:0]), 1'b1};

    assign carries = prefix_carries(sum[12:0] & carry[12:0], sum[12:0] | carry[12:0]);
    assign later_wins[q] = sum[13] ^ carry[13] ^ carries[12];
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
