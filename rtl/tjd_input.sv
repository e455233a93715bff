// Sample input register with step strobe, fill control and zone-change detection.
module tjd_input #(
  parameter int STATES = 16,
  parameter int FILL_DEPTH = 522
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic smp_valid,
  input  logic [5:0] smp_sample0,
  input  logic [5:0] smp_sample1,
  input  logic smp_sector_start,
  input  logic [5:0] smp_zone,
  input  logic ctrl_enable,
  input  logic [8:0] fill_gap,
  output logic step_bmu,
  output logic step_trellis,
  output logic step_back,
  output logic step_adapt,
  output logic [STATES/2-1:0][5:0] sample0_bmu,  // one copy per four slices
  output logic [STATES/2-1:0][5:0] sample1_bmu,
  output logic [5:0] sample0,
  output logic [5:0] sample1,
  output logic real_step,
  output logic sector_start,
  output logic zone_change,
  output logic [5:0] zone,                       // current zone, the new one during a change
  output logic fill_active
);

  localparam int REP = STATES / 2;
  localparam int DEPTH_BITS = $clog2(FILL_DEPTH + 1);
  localparam logic [8:0] IDLE_MAX = 9'd511;

  logic [8:0] idle;
  logic [DEPTH_BITS-1:0] since_real;
  logic zone_seen;
  logic real_now;
  logic fill_now;
  logic step_now;
  logic zone_change_now;

  // STEP DECISION
  assign real_now = smp_valid & ctrl_enable;
  assign fill_now = ~real_now & (idle >= fill_gap) & (since_real < DEPTH_BITS'(FILL_DEPTH));
  assign step_now = real_now | fill_now;
  assign zone_change_now = real_now & smp_sector_start & (~zone_seen | (smp_zone != zone));

  // IDLE COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= '0;
    end else if (real_now) begin
      idle <= '0;
    end else if (idle != IDLE_MAX) begin
      idle <= idle + 9'd1;
    end
  end

  // STEPS SINCE THE LAST REAL STEP
  // The count starts full, so no fill is inserted before the first real step.
  logic depth_clk;

  tjd_clock_gate u_depth_gate (
    .clk         (clk),
    .enable      (step_now | rst),
    .test_enable (scan_en),
    .gated_clk   (depth_clk)
  );

  always_ff @(posedge depth_clk) begin
    if (rst) begin
      since_real <= DEPTH_BITS'(FILL_DEPTH);
    end else if (real_now) begin
      since_real <= '0;
    end else begin
      since_real <= since_real + 1'b1;
    end
  end

  // ZONE
  logic zone_clk;

  tjd_clock_gate u_zone_gate (
    .clk         (clk),
    .enable      (zone_change_now | rst),
    .test_enable (scan_en),
    .gated_clk   (zone_clk)
  );

  always_ff @(posedge zone_clk) begin
    if (rst) begin
      zone_seen <= 1'b0;
      zone <= '0;
    end else begin
      zone_seen <= 1'b1;
      zone <= smp_zone;
    end
  end

  // STEP STROBES AND FLAGS
  // Each consumer gets its own copy of the strobe to bound its fan-out.
  always_ff @(posedge clk) begin
    if (rst) begin
      step_bmu <= 1'b0;
      step_trellis <= 1'b0;
      step_back <= 1'b0;
      step_adapt <= 1'b0;
      real_step <= 1'b0;
      sector_start <= 1'b0;
      zone_change <= 1'b0;
      fill_active <= 1'b0;
    end else begin
      step_bmu <= step_now;
      step_trellis <= step_now;
      step_back <= step_now;
      step_adapt <= step_now;
      real_step <= real_now;
      sector_start <= real_now & smp_sector_start;
      zone_change <= zone_change_now;
      fill_active <= fill_now;
    end
  end

  // SAMPLES
  // Fill steps carry zero samples.
  always_ff @(posedge clk) begin
    for (int g = 0; g < REP; g++) begin
      sample0_bmu[g] <= real_now ? smp_sample0 : 6'd0;
      sample1_bmu[g] <= real_now ? smp_sample1 : 6'd0;
    end
    sample0 <= real_now ? smp_sample0 : 6'd0;
    sample1 <= real_now ? smp_sample1 : 6'd0;
  end

endmodule
