// Radix-4 branch metrics and the per-state branch differences for the compares.
module tjd_branch #(
  parameter int STATES = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic step,
  input  logic lane_valid,
  input  logic lane_fill,
  input  logic lane_clear,
  input  logic [2*STATES-1:0][9:0]     lane_metric0,
  input  logic [2*STATES-1:0][9:0]     lane_metric1,
  output logic [4*STATES-1:0][10:0]    branch_metric,
  output logic [STATES-1:0][5:0][11:0] branch_difference,  // pairs 01 02 03 12 13 23
  output logic                         branch_valid,
  output logic                         branch_fill,
  output logic                         branch_clear
);

  localparam int PATTERNS = 2 * STATES;
  localparam int BRANCHES = 4 * STATES;
  localparam int PAIRS = 6;
  localparam int EARLIER [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int LATER [PAIRS] = '{1, 2, 3, 2, 3, 3};

  // BRANCH SUMS
  logic [BRANCHES-1:0][10:0] branch_sum;

  for (genvar b = 0; b < BRANCHES; b++) begin : g_sum
    assign branch_sum[b] = {1'b0, lane_metric0[b / 2]} + {1'b0, lane_metric1[b % PATTERNS]};
  end

  // REGISTERS PER STATE
  for (genvar s = 0; s < STATES; s++) begin : g_state
    logic state_clk;
    logic [3:0][10:0] metric;
    logic [PAIRS-1:0][11:0] difference;

    tjd_clock_gate u_gate (
      .clk         (clk),
      .enable      (step),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    for (genvar j = 0; j < 4; j++) begin : g_branch
      always_ff @(posedge state_clk) begin
        metric[j] <= branch_sum[j * STATES + s];
      end

      assign branch_metric[j * STATES + s] = metric[j];
    end

    for (genvar q = 0; q < PAIRS; q++) begin : g_pair
      always_ff @(posedge state_clk) begin
        difference[q] <= {1'b0, branch_sum[LATER[q] * STATES + s]}
                       - {1'b0, branch_sum[EARLIER[q] * STATES + s]};
      end
    end

    assign branch_difference[s] = difference;
  end

  // VALID, FILL AND CLEAR FLAGS
  logic valid_clk;

  tjd_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (step | rst),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      branch_valid <= 1'b0;
      branch_fill <= 1'b0;
      branch_clear <= 1'b0;
    end else begin
      branch_valid <= lane_valid;
      branch_fill <= lane_fill;
      branch_clear <= lane_clear;
    end
  end

endmodule
