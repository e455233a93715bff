// Merge and decode tracebacks, reversal buffer and decision output register.
module tjd_traceback #(
  parameter int STATES = 16,
  parameter int DECISION_DELAY = 6  // steps from the input unit's output to the survivor word
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                step,
  input  logic [STATES-1:0][13:0] path_metric,     // for the best-state snapshot
  input  logic [2*STATES-1:0] merge_word,
  input  logic [2*STATES-1:0] decode_word,
  input  logic                merge_fill,
  input  logic                decode_fill,
  input  logic [7:0]          trace_index,
  input  logic                delayed_real,
  input  logic                delayed_sector_start,
  input  logic                delayed_zone_change,
  output logic                dec_valid,
  output logic [1:0]          dec_bits,
  output logic                dec_sector_start,
  output logic [1:0]          decided_bits,
  output logic                decided_real,
  output logic                decided_zone_change
);

  localparam int K = $clog2(STATES);
  localparam int DEPTH = 128;

  // Step m is decided during the cycle of step m + DECIDED_DELAY, counted at
  // the input unit's output: the survivor pipeline, the write register, four
  // blocks, the read capture and the reversal register.
  localparam int DECIDED_DELAY = DECISION_DELAY + 4 * DEPTH + 4;

  // TRACEBACK POSITION

  logic [6:0] trace_offset;  // words consumed in this block, from its last step
  logic       first_word;
  logic       trace_period;

  assign trace_offset = trace_index[6:0];
  assign first_word = trace_offset == 7'd0;
  assign trace_period = trace_index[7];

  // BEST STATE
  // Snapshot, group winners and best state load at offsets 124, 125 and 126, while the ACS
  // register holds the metrics after the block's last step. The snapshot is the only load that
  // the search adds to the path metrics.

  localparam int GROUPS = STATES / 4;
  localparam int GROUP_BITS = K - 2;

  logic [STATES-1:0][13:0]           snapshot_metric;
  logic [GROUPS-1:0][13:0]           group_metric;     // winner of each group of four states
  logic [GROUPS-1:0][1:0]            group_member;
  logic [STATES-1:0][13:0]           first_metric;
  logic [STATES-1:0][1:0]            first_member;
  logic [GROUPS-1:0][13:0]           second_metric;
  logic [GROUPS-1:0][GROUP_BITS-1:0] second_group;
  logic [K-1:0]                      best_state;
  logic [K-1:0]                      best_state_next;
  logic                              snapshot_clk;
  logic                              group_clk;
  logic                              best_clk;

  // Modulo compare of the add-compare-select, exact within the metric spread
  function automatic logic less(input logic [13:0] left, input logic [13:0] right);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [13:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    difference = left - right;
    return difference[13];
  endfunction

  tjd_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      ((step & (trace_offset == 7'd124)) | rst),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      snapshot_metric <= '0;
    end else begin
      snapshot_metric <= path_metric;
    end
  end

  // Two compare levels within each group, the lower state winning a tie
  always_comb begin
    first_metric = snapshot_metric;
    for (int s = 0; s < STATES; s++) begin
      first_member[s] = 2'(s);
    end
    for (int span = 1; span < 4; span = span * 2) begin
      for (int s = 0; s < STATES; s = s + 2 * span) begin
        if (less(first_metric[s + span], first_metric[s])) begin
          first_metric[s] = first_metric[s + span];
          first_member[s] = first_member[s + span];
        end
      end
    end
  end

  tjd_clock_gate u_group_gate (
    .clk         (clk),
    .enable      ((step & (trace_offset == 7'd125)) | rst),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge group_clk) begin
      if (rst) begin
        group_metric[g] <= '0;
        group_member[g] <= '0;
      end else begin
        group_metric[g] <= first_metric[4 * g];
        group_member[g] <= first_member[4 * g];
      end
    end
  end

  // Remaining levels across the groups
  always_comb begin
    second_metric = group_metric;
    for (int g = 0; g < GROUPS; g++) begin
      second_group[g] = GROUP_BITS'(g);
    end
    for (int span = 1; span < GROUPS; span = span * 2) begin
      for (int g = 0; g < GROUPS; g = g + 2 * span) begin
        if (less(second_metric[g + span], second_metric[g])) begin
          second_metric[g] = second_metric[g + span];
          second_group[g] = second_group[g + span];
        end
      end
    end
  end

  assign best_state_next = {second_group[0], group_member[second_group[0]]};

  tjd_clock_gate u_best_gate (
    .clk         (clk),
    .enable      ((step & (trace_offset == 7'd126)) | rst),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (rst) begin
      best_state <= '0;
    end else begin
      best_state <= best_state_next;
    end
  end

  // MERGE AND DECODE TRACEBACKS
  // The merge starts from the best state at the last step of its block. The decode of the older
  // block starts from the state the merge has just reached. Both keep their state across a fill
  // step, whose survivor word only repeats the one before it.

  logic         control_clk;
  logic [K-1:0] merge_state;
  logic [K-1:0] decode_state;
  logic [K-1:0] merge_current;
  logic [K-1:0] decode_current;
  logic [1:0]   merge_choice;
  logic [1:0]   decode_choice;
  logic [1:0]   trace_bits;

  tjd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (step | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  assign merge_current = first_word ? best_state : merge_state;
  assign decode_current = first_word ? merge_state : decode_state;

  assign merge_choice = merge_word[2*merge_current +: 2];
  assign decode_choice = decode_word[2*decode_current +: 2];

  // The two youngest state bits are the step's bits, the older one first
  assign trace_bits = {decode_current[0], decode_current[1]};

  always_ff @(posedge control_clk) begin
    if (rst) begin
      merge_state <= '0;
      decode_state <= '0;
    end else begin
      merge_state <= merge_fill ? merge_current : {merge_choice, merge_current[K-1:2]};
      decode_state <= decode_fill ? decode_current : {decode_choice, decode_current[K-1:2]};
    end
  end

  // REVERSAL BUFFER
  // Each slot is read and written at the same step edge. The address runs
  // down in one period and up in the next, so the block decoded backwards
  // leaves forwards one period later.

  logic [6:0] slot;
  logic [1:0] reversal [DEPTH];
  logic       data_clk;
  logic [1:0] reversal_out;

  assign slot = trace_period ? ~trace_offset : trace_offset;

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic       slot_clk;
    logic [1:0] slot_bits;

    tjd_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (step & (slot == 7'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_bits <= trace_bits;
    end

    assign reversal[i] = slot_bits;
  end

  tjd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    reversal_out <= reversal[slot];
  end

  // PRIMED COUNTER
  // Decisions and delayed flags mean nothing until the first step after
  // reset has come through, so everything handed on is forced to zero before.

  localparam int PRIME_LAST = DECIDED_DELAY - 1;

  logic        prime_clk;
  logic        primed;
  logic [10:0] prime_count;

  tjd_clock_gate u_prime_gate (
    .clk         (clk),
    .enable      ((step & ~primed) | rst),
    .test_enable (scan_en),
    .gated_clk   (prime_clk)
  );

  always_ff @(posedge prime_clk) begin
    if (rst) begin
      primed <= 1'b0;
      prime_count <= '0;
    end else if (prime_count == 11'(PRIME_LAST)) begin
      primed <= 1'b1;
    end else begin
      prime_count <= prime_count + 11'd1;
    end
  end

  // DECIDED STEP

  assign decided_bits = primed ? reversal_out : 2'b00;
  assign decided_real = primed & delayed_real;
  assign decided_zone_change = primed & delayed_zone_change;

  // OUTPUT REGISTER
  // The valid and marker outputs are one-cycle pulses, so they load every
  // cycle. The bits hold between steps.

  logic output_clk;

  tjd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (step | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
      dec_sector_start <= 1'b0;
    end else begin
      dec_valid <= step & decided_real;
      dec_sector_start <= step & decided_real & delayed_sector_start;
    end
  end

  always_ff @(posedge output_clk) begin
    if (rst) begin
      dec_bits <= 2'b00;
    end else begin
      dec_bits <= decided_bits;
    end
  end

endmodule
