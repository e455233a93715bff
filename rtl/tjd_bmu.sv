// Branch-metric unit: weighted squared errors of both samples under every pattern.
module tjd_bmu #(
  parameter int STATES = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic step,
  input  logic [STATES/2-1:0][5:0] sample0,  // one copy per four slices
  input  logic [STATES/2-1:0][5:0] sample1,
  input  logic                     fill,
  input  logic                     clear,
  input  logic [$clog2(STATES):0]  bc_index,
  input  logic [7:0]               bc_weight,
  input  logic [7:0]               bc_log,
  input  logic                     tw_en,
  input  logic [$clog2(STATES):0]  tw_index,
  input  logic [5:0]               tw_value,
  output logic [2*STATES-1:0][9:0] lane_metric0,
  output logic [2*STATES-1:0][9:0] lane_metric1,
  output logic                     lane_valid,
  output logic                     lane_fill,
  output logic                     lane_clear
);

  localparam int K = $clog2(STATES);
  localparam int PATTERNS = 2 * STATES;
  localparam int STAGES = 4;

  logic step_clk;

  tjd_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step | rst),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // BROADCAST DELAY
  // A bus value seen during step n is loaded into the weight at step n+2 and into the log term
  // at step n+3, the edges after which step n+1 reaches the multiplier and the log adder.
  logic         bus_valid1;
  logic [K:0]   bus_index1;
  logic [7:0]   bus_weight1;
  logic [7:0]   bus_log1;
  logic         bus_valid2;
  logic [K:0]   bus_index2;
  logic [7:0]   bus_weight2;
  logic [7:0]   bus_log2;
  logic         bus_valid3;
  logic [K:0]   bus_index3;
  logic [7:0]   bus_log3;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      bus_valid1 <= 1'b0;
      bus_valid2 <= 1'b0;
      bus_valid3 <= 1'b0;
    end else begin
      bus_valid1 <= 1'b1;
      bus_valid2 <= bus_valid1;
      bus_valid3 <= bus_valid2;
    end
  end

  always_ff @(posedge step_clk) begin
    bus_index1 <= bc_index;
    bus_weight1 <= bc_weight;
    bus_log1 <= bc_log;
    bus_index2 <= bus_index1;
    bus_weight2 <= bus_weight1;
    bus_log2 <= bus_log1;
    bus_index3 <= bus_index2;
    bus_log3 <= bus_log2;
  end

  // LANE VALID, FILL AND CLEAR FLAGS
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_fill;
  logic [STAGES-1:0] stage_clear;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_fill <= '0;
      stage_clear <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], 1'b1};
      stage_fill <= {stage_fill[STAGES-2:0], fill};
      stage_clear <= {stage_clear[STAGES-2:0], clear};
    end
  end

  assign lane_valid = stage_valid[STAGES-1];
  assign lane_fill = stage_fill[STAGES-1];
  assign lane_clear = stage_clear[STAGES-1];

  // SLICES
  for (genvar p = 0; p < PATTERNS; p++) begin : g_slice
    tjd_bmu_slice #(
      .STATES  (STATES),
      .PATTERN (p)
    ) u_slice (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .step         (step),
      .sample0      (sample0[p / 4]),
      .sample1      (sample1[p / 4]),
      .weight_valid (bus_valid2),
      .weight_index (bus_index2),
      .weight       (bus_weight2),
      .log_valid    (bus_valid3),
      .log_index    (bus_index3),
      .log_term     (bus_log3),
      .tw_en        (tw_en),
      .tw_index     (tw_index),
      .tw_value     (tw_value),
      .lane_metric0 (lane_metric0[p]),
      .lane_metric1 (lane_metric1[p])
    );
  end

endmodule
