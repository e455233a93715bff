// Variance adaptation, zone switching and weight lookup of the trellis detector.
module tjd_adapt #(
  parameter int STATES = 16,
  parameter int FILL_DEPTH = 522,
  localparam int PATTERN_BITS = $clog2(STATES) + 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // CONFIGURATION
  input  logic                    adapt_enable,
  input  logic [2:0]              mu,                   // step size less one

  // INPUT SIDE
  input  logic                    step,
  input  logic                    zone_change,
  input  logic [5:0]              zone,

  // DECIDED STEP
  input  logic [1:0]              decided_bits,
  input  logic [5:0]              decided_y0,
  input  logic [5:0]              decided_y1,
  input  logic                    decided_real,
  input  logic                    decided_zone_change,

  // WEIGHT BROADCAST
  output logic [PATTERN_BITS-1:0] bc_index,
  output logic [7:0]              bc_weight,
  output logic [7:0]              bc_log,

  // TARGETS
  input  logic                    tw_en,
  input  logic [PATTERN_BITS-1:0] tw_index,
  input  logic [5:0]              tw_value,
  input  logic [PATTERN_BITS-1:0] tr_index,
  output logic [5:0]              tr_value,

  // VARIANCE WINDOW
  input  logic [PATTERN_BITS-1:0] var_index,
  output logic [19:0]             var_value,

  // ZONE TABLE COMMANDS
  input  logic                    zt_req,
  input  logic                    zt_write,
  input  logic [5:0]              zt_row,
  input  logic [255:0]            zt_wdata,
  output logic                    zt_done,
  output logic [255:0]            zt_rdata,

  // STATUS
  output logic                    zone_loaded,
  output logic                    zone_in_flight,
  output logic [5:0]              bmu_zone,
  output logic [5:0]              adapt_zone
);

  localparam int K = PATTERN_BITS - 1;
  localparam int PATTERNS = 2 * STATES;
  localparam logic [19:0] RESET_VARIANCE = 20'd1024;
  localparam logic [7:0] RESET_CODE = 8'h60;
  localparam logic [7:0] RESET_WEIGHT = 8'd128;        // weight of code 8'h60
  localparam logic [7:0] RESET_LOG = 8'd62;            // log term of code 8'h60

  // CODE CONVERSION

  // The top set bit is found in groups of four so that the encoder stays shallow on the
  // lookup path.
  function automatic logic [7:0] encode(input logic [19:0] value);
    logic [3:0]  group_any;
    logic [3:0]  group_top;
    logic [19:0] above;
    logic [7:0]  code;
    group_any[3] = |value[19:16];
    group_any[2] = |value[15:12];
    group_any[1] = |value[11:8];
    group_any[0] = |value[7:5];
    group_top[3] = group_any[3];
    group_top[2] = group_any[2] & ~group_any[3];
    group_top[1] = group_any[1] & ~|group_any[3:2];
    group_top[0] = group_any[0] & ~|group_any[3:1];
    code = {8{~|group_any}} & {4'd0, value[4:1]};
    for (int n = 5; n < 20; n++) begin
      above = (20'hfffff << (n + 1)) & ~(20'hfffff << ((n | 3) + 1));
      code = code | ({8{group_top[n/4-1] & value[n] & ~|(value & above)}} & {4'(n - 4), value[n-1 -: 4]});
    end
    return code;
  endfunction

  function automatic logic [19:0] decode(input logic [7:0] code);
    logic [19:0] value;
    if (code[7:4] == 4'd0) begin
      value = {15'd0, code[3:0], 1'b0};
    end else begin
      value = 20'({1'b1, code[3:0]}) << code[7:4];
    end
    return value;
  endfunction

  function automatic logic [5:0] target_default(input int pattern);
    logic [5:0] response [5];
    logic [5:0] sum;
    if (STATES == 8) begin
      response = '{6'd2, 6'd6, 6'd6, 6'd2, 6'd0};
    end else begin
      response = '{6'd2, 6'd6, 6'd8, 6'd6, 6'd2};
    end
    sum = '0;
    for (int i = 0; i < 5; i++) begin
      if (((pattern >> i) & 1) == 1) begin
        sum = sum + response[i];
      end else begin
        sum = sum - response[i];
      end
    end
    return sum;
  endfunction

  // DECLARATIONS

  logic                    step_clk;
  logic                    hold_clk;
  logic                    bmu_set_clk;

  logic [K-1:0]            history;                     // last decided real bits, oldest first
  logic [PATTERN_BITS-1:0] rr;
  logic [PATTERNS-1:0]     rr_select;                   // one-hot copy of rr
  logic [PATTERNS-1:0]     rr_select_next;
  logic [19:0]             lookup_variance_next;
  logic [19:0]             lookup_variance;             // working entry rr, fetched a step ahead
  logic [7:0]              lookup_bmu_code;             // BMU entry rr, fetched a step ahead
  logic                    lookup_from_bmu;
  logic [9:0]              in_flight;
  logic                    adapt_open;                  // working set loaded and adaptable
  logic                    bmu_pending;
  logic                    work_stale;                  // bus wrote the working set's row
  logic                    reload_ready;
  logic                    marked_1;
  logic                    marked_2;
  logic                    marked_3;
  logic                    write_back_1;
  logic                    write_back_2;
  logic                    write_back_3;
  logic                    load_1;
  logic                    load_2;
  logic                    load_3;
  logic                    load_4;
  logic [5:0]              load_row;
  logic                    read_last_step;
  logic                    work_commit_1;
  logic                    work_commit_2;
  logic                    load_commit_1;               // the working-set read is a load
  logic                    load_commit_2;
  logic                    bmu_commit_1;
  logic                    bmu_commit_2;
  logic                    read_done;
  logic [8*PATTERNS-1:0]   hold;

  logic                    error_valid0;
  logic                    error_valid1;
  logic                    error_same;
  logic [PATTERN_BITS-1:0] error_p0;
  logic [PATTERN_BITS-1:0] error_p1;
  logic signed [6:0]       error0;
  logic signed [6:0]       error1;
  logic [2:0]              error_mu;
  logic [7:0]              error_shift;                 // one-hot left shift of the squares

  logic                    square_valid0;
  logic                    square_valid1;
  logic                    square_same;
  logic [PATTERN_BITS-1:0] square_p0;
  logic [PATTERN_BITS-1:0] square_p1;
  logic [11:0]             square0;
  logic [11:0]             square1;
  logic [2:0]              square_mu;
  logic [7:0]              square_shift;

  logic [PATTERNS-1:0]     term_select0;                // one-hot pattern, zero when idle
  logic [PATTERNS-1:0]     term_select1;
  logic [19:0]             term_old0;                   // variance before the update
  logic [19:0]             term_old1;
  logic [19:0]             term_inc0;
  logic [18:0]             term_inc1;
  logic [8:0]              term_decay0;                 // one-hot right shift
  logic [8:0]              term_decay1;
  logic                    term_even0;                  // clear bit 0 of the decay
  logic [19:0]             decay0;
  logic [19:0]             decay1;
  logic [19:0]             next0;
  logic [19:0]             next1;

  logic [19:0]             variance [PATTERNS];
  logic [7:0]              work_code [PATTERNS];
  logic [7:0]              bmu_code [PATTERNS];
  logic [5:0]              target [PATTERNS];

  // STEP BANK GATE

  tjd_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step | rst),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // SKIP AFTER A COMPLETED FLUSH
  // A completed flush arrives as FILL_DEPTH decided fill steps in a row. The first two decided real
  // steps after it are not adapted, because their patterns reach into the stream before. Steps
  // decided before the first real one after reset are pipeline priming and are not counted.
  localparam int RUN_BITS = $clog2(FILL_DEPTH + 1);

  logic                flush_clk;
  logic                real_seen;
  logic [RUN_BITS-1:0] fill_run;       // decided fill steps in a row, saturating
  logic                flush_done;
  logic                skip_second;
  logic                flush_skip;

  assign flush_done = fill_run == RUN_BITS'(FILL_DEPTH);
  assign flush_skip = flush_done | skip_second;

  tjd_clock_gate u_flush_gate (
    .clk         (clk),
    .enable      ((step & (decided_real | (real_seen & ~flush_done))) | rst),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    if (rst) begin
      real_seen <= 1'b0;
      fill_run <= '0;
      skip_second <= 1'b0;
    end else if (decided_real) begin
      real_seen <= 1'b1;
      fill_run <= '0;
      skip_second <= flush_done;
    end else begin
      fill_run <= fill_run + 1'b1;
    end
  end

  // PATTERNS OF THE DECIDED STEP

  logic                    marked;
  logic                    adapt_step;
  logic [K+1:0]            decided_sequence;
  logic [PATTERN_BITS-1:0] pattern0;
  logic [PATTERN_BITS-1:0] pattern1;

  assign marked = decided_zone_change;
  assign adapt_step = decided_real & adapt_enable & adapt_open & ~decided_zone_change & ~flush_skip & ~work_stale;
  assign decided_sequence = {history, decided_bits[0], decided_bits[1]};
  assign pattern0 = decided_sequence[K+1:1];
  assign pattern1 = decided_sequence[K:0];

  // DECIDED-BIT HISTORY
  // A fill step leaves the history as it was, so its gate opens on decided real steps only.
  logic history_clk;

  tjd_clock_gate u_history_gate (
    .clk         (clk),
    .enable      ((step & decided_real) | rst),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (rst) begin
      history <= '0;
    end else begin
      history <= decided_sequence[K-1:0];
    end
  end

  // ERROR STAGE

  logic [5:0] target0;
  logic [5:0] target1;

  assign target0 = target[pattern0];
  assign target1 = target[pattern1];

  always_ff @(posedge step_clk) begin
    if (rst) begin
      error_valid0 <= 1'b0;
      error_valid1 <= 1'b0;
      error_same <= 1'b0;
      error_p0 <= '0;
      error_p1 <= '0;
      error0 <= '0;
      error1 <= '0;
      error_mu <= '0;
      error_shift <= '0;
    end else begin
      error_valid0 <= adapt_step;
      error_valid1 <= adapt_step & (pattern0 != pattern1);
      error_same <= pattern0 == pattern1;
      error_p0 <= pattern0;
      error_p1 <= pattern1;
      error0 <= $signed({decided_y0[5], decided_y0}) - $signed({target0[5], target0});
      error1 <= $signed({decided_y1[5], decided_y1}) - $signed({target1[5], target1});
      error_mu <= mu;
      error_shift <= 8'h80 >> mu;
    end
  end

  // SQUARE STAGE

  always_ff @(posedge step_clk) begin
    if (rst) begin
      square_valid0 <= 1'b0;
      square_valid1 <= 1'b0;
      square_same <= 1'b0;
      square_p0 <= '0;
      square_p1 <= '0;
      square0 <= '0;
      square1 <= '0;
      square_mu <= '0;
      square_shift <= '0;
    end else begin
      square_valid0 <= error_valid0;
      square_valid1 <= error_valid1;
      square_same <= error_same;
      square_p0 <= error_p0;
      square_p1 <= error_p1;
      square0 <= 12'(error0) * 12'(error0);
      square1 <= 12'(error1) * 12'(error1);
      square_mu <= error_mu;
      square_shift <= error_shift;
    end
  end

  // UPDATE TERM STAGE

  logic [12:0] square_sum;
  logic [19:0] shifted_sum;
  logic [18:0] shifted_square;
  logic [8:0]  decay_single;
  logic [8:0]  decay_double;

  assign square_sum = square_same ? 13'(square0) + 13'(square1) : 13'(square0);
  assign decay_single = 9'd2 << square_mu;
  assign decay_double = 9'd1 << square_mu;

  always_comb begin
    shifted_sum = '0;
    shifted_square = '0;
    for (int j = 0; j < 8; j++) begin
      shifted_sum = shifted_sum | ({20{square_shift[j]}} & (20'(square_sum) << j));
      shifted_square = shifted_square | ({19{square_shift[j]}} & (19'(square1) << j));
    end
  end

  // OPERAND FETCH
  // The operands are read a step ahead and taken from the update that lands at the same edge when
  // it hits the same pattern, which keeps the 32-way select off the variance loop.

  logic [PATTERNS-1:0] square_select0;
  logic [PATTERNS-1:0] square_select1;
  logic [19:0]         operand0;
  logic [19:0]         operand1;

  assign square_select0 = square_valid0 ? PATTERNS'(1) << square_p0 : '0;
  assign square_select1 = square_valid1 ? PATTERNS'(1) << square_p1 : '0;

  // The two updates of one edge never hit the same pattern.
  function automatic logic [19:0] fetch(input logic [PATTERNS-1:0] select);
    logic [19:0] value;
    logic        from_next0;
    logic        from_next1;
    value = '0;
    for (int p = 0; p < PATTERNS; p++) begin
      value = value | ({20{select[p]}} & variance[p]);
    end
    from_next0 = |(term_select0 & select);
    from_next1 = |(term_select1 & select);
    value = ({20{from_next0}} & next0) | ({20{from_next1}} & next1) | ({20{~from_next0 & ~from_next1}} & value);
    return value;
  endfunction

  // Written as always_comb because fetch reads module signals that an assign would not wait on.
  // A commit restarts the round robin, so the lookup then takes entry 0 of the loaded row, and no
  // update lands at a commit edge.
  always_comb begin
    operand0 = fetch(square_select0);
    operand1 = fetch(square_select1);
    lookup_variance_next = work_commit_2 ? decode(hold[7:0]) : fetch(rr_select_next);
  end

  always_ff @(posedge step_clk) begin
    if (rst) begin
      term_select0 <= '0;
      term_select1 <= '0;
      term_old0 <= '0;
      term_old1 <= '0;
      term_inc0 <= '0;
      term_inc1 <= '0;
      term_decay0 <= '0;
      term_decay1 <= '0;
      term_even0 <= 1'b0;
    end else begin
      term_select0 <= square_select0;
      term_select1 <= square_select1;
      term_old0 <= operand0;
      term_old1 <= operand1;
      term_inc0 <= shifted_sum;
      term_inc1 <= shifted_square;
      term_decay0 <= square_same ? decay_double : decay_single;
      term_decay1 <= decay_single;
      term_even0 <= square_same;
    end
  end

  // VARIANCE UPDATE

  // Twice (v >> mu) is taken as (v >> (mu - 1)) with bit 0 cleared, so the combined update
  // keeps a single shift in the loop.
  always_comb begin
    decay0 = '0;
    decay1 = '0;
    for (int j = 0; j < 9; j++) begin
      decay0 = decay0 | ({20{term_decay0[j]}} & (term_old0 >> j));
      decay1 = decay1 | ({20{term_decay1[j]}} & (term_old1 >> j));
    end
    decay0[0] = decay0[0] & ~term_even0;
  end

  assign next0 = term_old0 - decay0 + term_inc0;
  assign next1 = term_old1 - decay1 + 20'(term_inc1);

  // ZONE TABLE PORT

  logic         write_back_issue;
  logic         work_read_issue;
  logic         reload_issue;
  logic         bmu_read_issue;
  logic         detector_issue;
  logic         ahb_issue;
  logic         work_commit;
  logic         bmu_commit;
  logic [255:0] write_back_row;
  logic         table_ce;
  logic         table_we;
  logic [5:0]   table_addr;
  logic [255:0] table_wdata;
  logic [255:0] table_rdata;

  // A set load may not follow a read in the next step, because its data would replace the
  // holding register before the earlier read commits. The BMU read skips the write-back step on
  // marked_3 even when no write-back is made, since the working-set load that follows it is not
  // held back by read_last_step. A write-back is dropped once the bus has written the row, so that
  // it cannot restore the old codes.
  assign write_back_issue = step & write_back_3 & ~work_stale;
  assign work_read_issue = step & load_4;
  assign reload_issue = step & reload_ready & adapt_open & ~read_last_step;
  assign bmu_read_issue = step & bmu_pending & ~marked_3 & ~load_4 & ~read_last_step & ~reload_issue;
  assign detector_issue = write_back_issue | work_read_issue | reload_issue | bmu_read_issue;
  assign ahb_issue = zt_req & ~zt_done & ~detector_issue;
  assign work_commit = step & work_commit_2;
  assign bmu_commit = step & bmu_commit_2;

  always_comb begin
    write_back_row = '0;
    for (int p = 0; p < PATTERNS; p++) begin
      write_back_row[8*p +: 8] = work_code[p];
    end
  end

  // No access starts in reset, because the issuing flags may still hold values from before it.
  assign table_ce = (detector_issue | ahb_issue) & ~rst;
  assign table_we = write_back_issue | (ahb_issue & zt_write);

  always_comb begin
    if (write_back_issue) begin
      table_addr = adapt_zone;
    end else if (work_read_issue | reload_issue) begin
      table_addr = load_row;
    end else if (bmu_read_issue) begin
      table_addr = bmu_zone;
    end else begin
      table_addr = zt_row;
    end
  end

  assign table_wdata = write_back_issue ? write_back_row : zt_wdata;

  tjd_sram_64x256 u_zone_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce),
    .we      (table_we),
    .addr    (table_addr),
    .wdata   (table_wdata),
    .rdata   (table_rdata)
  );

  assign zt_rdata = table_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
      zt_done <= 1'b0;
    end else begin
      read_done <= work_read_issue | reload_issue | bmu_read_issue;
      zt_done <= ahb_issue;
    end
  end

  // HOLDING REGISTER
  // Loaded in the cycle after a detector read, since the macro output is not held until commit.

  tjd_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= table_rdata[8*PATTERNS-1:0];
  end

  // ZONE LOGIC

  logic [9:0] in_flight_next;

  assign in_flight_next = in_flight + 10'(zone_change) - 10'(marked);

  always_ff @(posedge step_clk) begin
    if (rst) begin
      in_flight <= '0;
      bmu_zone <= '0;
      adapt_open <= 1'b0;
      marked_1 <= 1'b0;
      marked_2 <= 1'b0;
      marked_3 <= 1'b0;
      write_back_1 <= 1'b0;
      write_back_2 <= 1'b0;
      write_back_3 <= 1'b0;
      load_1 <= 1'b0;
      load_2 <= 1'b0;
      load_3 <= 1'b0;
      load_4 <= 1'b0;
      load_row <= '0;
      read_last_step <= 1'b0;
      reload_ready <= 1'b0;
      work_commit_1 <= 1'b0;
      work_commit_2 <= 1'b0;
      load_commit_1 <= 1'b0;
      load_commit_2 <= 1'b0;
      bmu_commit_1 <= 1'b0;
      bmu_commit_2 <= 1'b0;
      zone_loaded <= 1'b0;
      adapt_zone <= '0;
    end else begin
      in_flight <= in_flight_next;
      if (zone_change) begin
        bmu_zone <= zone;
      end

      // Adaptation reopens with the load's read, so the first update after a load fetches its
      // operand after the commit and needs no bypass from the holding register.
      if (marked) begin
        adapt_open <= 1'b0;
      end else if (load_4) begin
        adapt_open <= 1'b1;
      end
      marked_1 <= marked;
      marked_2 <= marked_1;
      marked_3 <= marked_2;
      write_back_1 <= marked & adapt_open;
      write_back_2 <= write_back_1;
      write_back_3 <= write_back_2;
      load_1 <= marked & (in_flight_next == 10'd0);
      load_2 <= load_1;
      load_3 <= load_2;
      load_4 <= load_3;
      if (marked & (in_flight_next == 10'd0)) begin
        load_row <= bmu_zone;
      end

      read_last_step <= work_read_issue | reload_issue | bmu_read_issue;
      reload_ready <= work_stale & ~work_read_issue & ~reload_issue;
      work_commit_1 <= work_read_issue | reload_issue;
      work_commit_2 <= work_commit_1;
      load_commit_1 <= work_read_issue;
      load_commit_2 <= load_commit_1;
      bmu_commit_1 <= bmu_read_issue;
      bmu_commit_2 <= bmu_commit_1;

      // A reload keeps the adapted zone, because a zone change that arrives before its commit has
      // already moved load_row on to the next zone.
      if (work_commit & load_commit_2) begin
        zone_loaded <= 1'b1;
        adapt_zone <= load_row;
      end
    end
  end

  assign zone_in_flight = in_flight != 10'd0;

  // BUS WRITES INTO A HELD ROW
  // These flags follow the bus in every cycle, gaps included, and act only through step cycles.
  // A write in a step cycle is ordered after that step, so the BMU set's hold is taken as it will
  // stand after the step edge.

  logic       bus_row_write;
  logic [5:0] work_row;
  logic       work_hit;
  logic       bmu_held;
  logic       bmu_hit;

  assign bus_row_write = ahb_issue & zt_write;
  assign work_row = adapt_open ? load_row : adapt_zone;
  assign work_hit = bus_row_write & (adapt_open | zone_loaded) & (zt_row == work_row);
  assign bmu_held = step ? (in_flight_next != 10'd0) : zone_in_flight;
  assign bmu_hit = bus_row_write & bmu_held & (zt_row == bmu_zone);

  always_ff @(posedge clk) begin
    if (rst) begin
      work_stale <= 1'b0;
      bmu_pending <= 1'b0;
    end else begin
      work_stale <= work_hit | (work_stale & ~work_read_issue & ~reload_issue);
      bmu_pending <= (step & zone_change) | bmu_hit | (bmu_pending & ~bmu_read_issue);
    end
  end

  // WORKING SET

  for (genvar p = 0; p < PATTERNS; p++) begin : g_work
    logic        hit0;
    logic        hit1;
    logic        variance_clk;
    logic [19:0] value;

    assign hit0 = step & term_select0[p];
    assign hit1 = step & term_select1[p];

    tjd_clock_gate u_variance_gate (
      .clk         (clk),
      .enable      (rst | work_commit | hit0 | hit1),
      .test_enable (scan_en),
      .gated_clk   (variance_clk)
    );

    // The data select leaves out the step strobe, which already gates the clock, to keep it off
    // the variance loop.
    always_ff @(posedge variance_clk) begin
      if (rst) begin
        value <= RESET_VARIANCE;
      end else begin
        value <= ({20{work_commit_2}} & decode(hold[8*p +: 8])) | ({20{term_select0[p]}} & next0) | ({20{term_select1[p]}} & next1);
      end
    end

    assign variance[p] = value;

    assign work_code[p] = encode(variance[p]);
  end

  // BMU SET

  tjd_clock_gate u_bmu_set_gate (
    .clk         (clk),
    .enable      (rst | bmu_commit),
    .test_enable (scan_en),
    .gated_clk   (bmu_set_clk)
  );

  for (genvar p = 0; p < PATTERNS; p++) begin : g_bmu_set
    always_ff @(posedge bmu_set_clk) begin
      if (rst) begin
        bmu_code[p] <= RESET_CODE;
      end else begin
        bmu_code[p] <= hold[8*p +: 8];
      end
    end
  end

  // TARGET COPY

  for (genvar p = 0; p < PATTERNS; p++) begin : g_target
    logic       target_clk;
    logic [5:0] value;

    tjd_clock_gate u_target_gate (
      .clk         (clk),
      .enable      (rst | (tw_en & (tw_index == PATTERN_BITS'(p)))),
      .test_enable (scan_en),
      .gated_clk   (target_clk)
    );

    always_ff @(posedge target_clk) begin
      if (rst) begin
        value <= target_default(p);
      end else begin
        value <= tw_value;
      end
    end

    assign target[p] = value;
  end

  assign tr_value = target[tr_index];
  assign var_value = variance[var_index];

  // ROUND-ROBIN LOOKUP
  // Entry rr of each set is fetched at the step before, as it will stand after that step's
  // edge, so the lookup itself holds only the encoder and the table. This keeps the broadcast
  // exactly that of the source set during the step.
  // The BMU set is the source while any zone change is in flight and, once the last one has
  // arrived, until the working-set load that ends it commits: from the arrival's edge (marked)
  // through the load's read (load_1 to load_4) to the step before the commit (load_commit_1).

  logic [7:0]          lookup_bmu_next;
  logic [7:0]          lookup_code;
  logic [7:0]          lookup_weight;
  logic [7:0]          lookup_log;

  assign rr_select_next = (work_commit_2 | bmu_commit_2) ? PATTERNS'(1) : {rr_select[PATTERNS-2:0], rr_select[PATTERNS-1]};

  always_comb begin
    lookup_bmu_next = '0;
    for (int p = 0; p < PATTERNS; p++) begin
      lookup_bmu_next = lookup_bmu_next | ({8{rr_select_next[p]}} & bmu_code[p]);
    end
    if (bmu_commit_2) begin
      lookup_bmu_next = hold[7:0];
    end
  end

  assign lookup_code = lookup_from_bmu ? lookup_bmu_code : encode(lookup_variance);

  tjd_lookup u_lookup (
    .code     (lookup_code),
    .weight   (lookup_weight),
    .log_term (lookup_log)
  );

  always_ff @(posedge step_clk) begin
    if (rst) begin
      rr <= '0;
      rr_select <= PATTERNS'(1);
      lookup_variance <= RESET_VARIANCE;
      lookup_bmu_code <= RESET_CODE;
      lookup_from_bmu <= 1'b0;
      bc_index <= '0;
      bc_weight <= RESET_WEIGHT;
      bc_log <= RESET_LOG;
    end else begin
      rr <= (work_commit_2 | bmu_commit_2) ? '0 : rr + 1'b1;
      rr_select <= rr_select_next;
      lookup_variance <= lookup_variance_next;
      lookup_bmu_code <= lookup_bmu_next;
      lookup_from_bmu <= (in_flight_next != 10'd0) | marked | load_1 | load_2 | load_3 | load_4 | load_commit_1;
      bc_index <= rr;
      bc_weight <= lookup_weight;
      bc_log <= lookup_log;
    end
  end

endmodule
