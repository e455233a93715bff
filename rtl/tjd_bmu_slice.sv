// Weighted squared-error lanes of one pattern, with that pattern's target, weight and log term.
module tjd_bmu_slice #(
  parameter int STATES = 16,
  parameter int PATTERN = 0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    step,
  input  logic [5:0]              sample0,
  input  logic [5:0]              sample1,
  input  logic                    weight_valid,
  input  logic [$clog2(STATES):0] weight_index,
  input  logic [7:0]              weight,
  input  logic                    log_valid,
  input  logic [$clog2(STATES):0] log_index,
  input  logic [7:0]              log_term,
  input  logic                    tw_en,
  input  logic [$clog2(STATES):0] tw_index,
  input  logic [5:0]              tw_value,
  output logic [9:0]              lane_metric0,
  output logic [9:0]              lane_metric1
);

  localparam int K = $clog2(STATES);

  // Code 8'h60 (variance 4.0) gives these lookup values.
  localparam logic [7:0] RESET_WEIGHT = 8'd128;
  localparam logic [7:0] RESET_LOG = 8'd62;

  function automatic logic [5:0] default_target(int pattern, int length);
    int tap [5];
    int sum;
    if (length == 5) begin
      tap = '{2, 6, 8, 6, 2};
    end else begin
      tap = '{2, 6, 6, 2, 0};
    end
    sum = 0;
    for (int i = 0; i < length; i++) begin
      sum += ((pattern >> i) & 1) == 1 ? tap[i] : -tap[i];
    end
    return 6'(sum);
  endfunction

  localparam logic [5:0] RESET_TARGET = default_target(PATTERN, K + 1);

  logic [5:0] target;
  logic [7:0] slice_weight;
  logic [7:0] slice_log;
  logic target_clk;
  logic weight_clk;
  logic log_clk;
  logic target_load;
  logic weight_load;
  logic log_load;

  // TARGET
  assign target_load = tw_en & (tw_index == (K + 1)'(PATTERN));

  tjd_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (target_load | rst),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    if (rst) begin
      target <= RESET_TARGET;
    end else begin
      target <= tw_value;
    end
  end

  // WEIGHT AND LOG TERM
  // The bus arrives already delayed so that the weight and the log term change between the
  // same two steps, although they are used one stage apart.
  assign weight_load = step & weight_valid & (weight_index == (K + 1)'(PATTERN));
  assign log_load = step & log_valid & (log_index == (K + 1)'(PATTERN));

  tjd_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_load | rst),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (rst) begin
      slice_weight <= RESET_WEIGHT;
    end else begin
      slice_weight <= weight;
    end
  end

  tjd_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (log_load | rst),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (rst) begin
      slice_log <= RESET_LOG;
    end else begin
      slice_log <= log_term;
    end
  end

  // LANES
  logic step_clk;

  tjd_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [5:0] sample;
    logic [6:0] error;
    logic [5:0] error_negated;
    logic [5:0] magnitude;
    logic [5:0] half_rounded;
    logic [9:0] square;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [14:0] scaled;
    logic [15:0] sum;
    logic [9:0] metric;

    assign sample = lane == 0 ? sample0 : sample1;

    // Error magnitude
    assign error = {sample[5], sample} - {target[5], target};
    assign error_negated = target - sample;

    always_ff @(posedge step_clk) begin
      magnitude <= error[6] ? error_negated : error[5:0];
    end

    // Square
    // With m = 2a + b, floor(m * m / 4) equals a * (a + b), a narrower product than the square.
    assign half_rounded = {1'b0, magnitude[5:1]} + {5'b00000, magnitude[0]};

    always_ff @(posedge step_clk) begin
      square <= magnitude[5:1] * half_rounded;
    end

    // Weight
    assign product = square * slice_weight;

    always_ff @(posedge step_clk) begin
      scaled <= product[17:3];
    end

    // Log term and saturate
    // The scaled product is saturated here rather than after the multiplier, where it would
    // lengthen the slowest stage of the lane.
    assign sum = {1'b0, scaled} + {8'h00, slice_log};

    always_ff @(posedge step_clk) begin
      metric <= |sum[15:10] ? 10'd1023 : sum[9:0];
    end

    if (lane == 0) begin : g_out0
      assign lane_metric0 = metric;
    end else begin : g_out1
      assign lane_metric1 = metric;
    end
  end

endmodule
