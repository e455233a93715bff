// Sample input register with step strobe, fill control and zone-change detection.
module tjd_input #(
  parameter int STATES = 16,
  parameter int FILL_DEPTH = 522,
  parameter int FILL_BUDGET = 504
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
  output logic fill_active,
  output logic flush_clear,                      // fill step that completes a flush
  output logic flush_cut                         // real step that cuts a running flush short
);

  localparam int REP = STATES / 2;
  localparam int DEPTH_BITS = $clog2(FILL_DEPTH + 1);
  localparam logic [8:0] IDLE_MAX = 9'd511;
  localparam int GROUPS = 6;
  localparam int WINDOW_BITS = 13;
  localparam logic [9:0] GROUP_IDLE_MAX = 10'd1023;

  logic [8:0] idle;
  logic [DEPTH_BITS-1:0] since_real;
  logic zone_seen;
  logic real_now;
  logic gap_reached;                             // the idle count has reached FILL_GAP
  logic flushing;                                // fewer than FILL_DEPTH steps since the last real step
  logic fill_now;
  logic step_now;
  logic zone_change_now;
  logic idle_now;
  logic [6:0] group_step;                        // next step within its group of 128
  logic [2:0] group_slot;                        // slot of the current group
  logic [2:0] next_slot;
  logic group_enter;
  logic [9:0] group_idle [GROUPS];
  logic [GROUPS-1:0] slot_full;
  logic [9:0] leaving_idle;                      // count of the group that leaves the window
  logic slot_saturated;
  logic [WINDOW_BITS-1:0] window_idle;           // sum of the six group counts
  logic budget_reached;

  // STEP DECISION
  assign real_now = smp_valid & ctrl_enable;
  assign gap_reached = idle >= fill_gap;
  assign flushing = since_real < DEPTH_BITS'(FILL_DEPTH);
  assign fill_now = ~real_now & (gap_reached | budget_reached) & flushing;
  assign step_now = real_now | fill_now;
  assign idle_now = ~step_now;
  assign zone_change_now = real_now & smp_sector_start & (~zone_seen | (smp_zone != zone));

  // FLUSH CUT SHORT
  // A real step after a gap of at least FILL_GAP idle cycles, once fill has started and before the
  // flush has completed. A shorter gap is a pause within the stream.
  assign flush_cut = real_now & gap_reached & (since_real != '0) & flushing;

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

  // GROUP POSITION
  assign next_slot = (group_slot == 3'(GROUPS - 1)) ? 3'd0 : group_slot + 3'd1;
  assign group_enter = step_now & (group_step == 7'd127);

  always_ff @(posedge depth_clk) begin
    if (rst) begin
      group_step <= '0;
      group_slot <= '0;
    end else begin
      group_step <= group_step + 7'd1;
      if (group_step == 7'd127) begin
        group_slot <= next_slot;
      end
    end
  end

  // IDLE COUNT PER GROUP
  // The slot that a new group takes over holds the group six before it, which leaves the window.
  // Both selects decode the slot against each group, so no read falls past the last slot.
  assign slot_saturated = |slot_full;

  always_comb begin
    leaving_idle = '0;
    for (int slot = 0; slot < GROUPS; slot++) begin
      if (next_slot == 3'(slot)) begin
        leaving_idle = group_idle[slot];
      end
    end
  end

  for (genvar i = 0; i < GROUPS; i++) begin : g_group
    logic count_clear;
    logic count_up;
    logic count_clk;
    logic [9:0] count;

    assign count_clear = group_enter & (next_slot == 3'(i));
    assign count_up = idle_now & (group_slot == 3'(i)) & ~slot_saturated;

    tjd_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_clear | count_up | rst),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst | count_clear) begin
        count <= '0;
      end else begin
        count <= count + 10'd1;
      end
    end

    assign group_idle[i] = count;
    assign slot_full[i] = (group_slot == 3'(i)) & (count == GROUP_IDLE_MAX);
  end

  // IDLE WINDOW
  // A running total of the six counts replaces their sum, so the budget compare reads one
  // register and the fill decision stays short.
  logic window_clk;

  tjd_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (group_enter | (idle_now & ~slot_saturated) | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      window_idle <= '0;
    end else if (group_enter) begin
      window_idle <= window_idle - WINDOW_BITS'(leaving_idle);
    end else begin
      window_idle <= window_idle + 1'b1;
    end
  end

  assign budget_reached = window_idle >= WINDOW_BITS'(FILL_BUDGET);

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
      flush_clear <= 1'b0;
    end else begin
      step_bmu <= step_now;
      step_trellis <= step_now;
      step_back <= step_now;
      step_adapt <= step_now;
      real_step <= real_now;
      sector_start <= real_now & smp_sector_start;
      zone_change <= zone_change_now;
      fill_active <= fill_now;
      flush_clear <= fill_now & (since_real == DEPTH_BITS'(FILL_DEPTH - 1));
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
