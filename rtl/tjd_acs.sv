// Add-compare-select array with modulo path metrics, one trellis step per step strobe.
module tjd_acs #(
  parameter int STATES = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic step,
  input  logic branch_valid,
  input  logic branch_fill,
  input  logic branch_clear,
  input  logic [4*STATES-1:0][10:0]   branch_metric,
  input  logic [STATES-1:0][5:0][11:0] branch_difference,
  output logic [STATES-1:0][13:0]      path_metric,
  output logic [2*STATES-1:0]          decision,
  output logic                         decision_fill
);

  localparam int GROUPS = STATES / 4;

  logic [STATES-1:0][13:0] path_metric_next;
  logic [2*STATES-1:0] decision_next;
  logic update;
  logic metric_reset;
  logic metric_clk;

  // NODES
  for (genvar s = 0; s < STATES; s++) begin : g_node
    logic [3:0][13:0] predecessor_metric;
    logic [3:0][10:0] node_branch_metric;

    for (genvar j = 0; j < 4; j++) begin : g_predecessor
      assign predecessor_metric[j] = path_metric[j * GROUPS + s / 4];
      assign node_branch_metric[j] = branch_metric[j * STATES + s];
    end

    tjd_acs_node u_node (
      .path_metric       (predecessor_metric),
      .branch_metric     (node_branch_metric),
      .branch_difference (branch_difference[s]),
      .path_metric_next  (path_metric_next[s]),
      .decision          (decision_next[2*s +: 2])
    );
  end

  // PATH METRICS AND SURVIVOR WORD
  // The metrics stay at 0 until the first branch metrics arrive after reset. A fill step holds
  // them through the clock gate, and the fill step that completes a flush clears them through the
  // reset term, so neither puts a mux into the one-cycle loop.
  assign update = step & branch_valid & (~branch_fill | branch_clear);
  assign metric_reset = rst | branch_clear;

  tjd_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (update | rst),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    if (metric_reset) begin
      path_metric <= '0;
      decision <= '0;
    end else begin
      path_metric <= path_metric_next;
      decision <= decision_next;
    end
  end

  // FILL FLAG OF THE SURVIVOR WORD
  logic flag_clk;

  tjd_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (step | rst),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (rst) begin
      decision_fill <= 1'b0;
    end else begin
      decision_fill <= branch_fill;
    end
  end

endmodule
