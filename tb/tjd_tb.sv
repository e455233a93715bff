`timescale 1ns/1ps

module tjd_tb;

  // COMMAND CODES
  localparam logic [3:0] OP_END        = 4'd0;
  localparam logic [3:0] OP_CYCLE      = 4'd1;
  localparam logic [3:0] OP_WRITE      = 4'd2;
  localparam logic [3:0] OP_READ       = 4'd3;
  localparam logic [3:0] OP_CORE_RESET = 4'd4;
  localparam logic [3:0] OP_AHB_RESET  = 4'd5;
  localparam logic [3:0] OP_WAIT_AHB   = 4'd6;
  localparam logic [3:0] OP_MARK       = 4'd7;

  localparam int KIND_DECISION = 0;
  localparam int KIND_REGISTER = 1;
  localparam int KIND_PROTOCOL = 2;
  localparam int KIND_RUN      = 3;

  localparam int RESULT_OKAY  = 0;
  localparam int RESULT_ERROR = 1;
  localparam int RESULT_CUT   = 2;

  // Flags of ahb.hex beside the allowed responses. A flush cut whose place against a read's
  // completing cycle is unknown must be returned by exactly one of the two STATUS reads so marked.
  localparam int CUT_FIRST = 2;
  localparam int CUT_LAST  = 3;
  localparam int STATUS_FLUSH_CUT = 3;

  localparam int STIM_WORDS = 65536;
  localparam int DEC_WORDS = 65536;
  localparam int AHB_WORDS = 4096;
  localparam int MAX_SEGMENTS = 256;
  localparam int MAX_STEPS = 262144;

  // Bench inputs change this long after a rising edge, and outputs are
  // sampled at the falling edge, so that no simulator ordering between the
  // edge, gated clocks and cell models can matter.
  localparam real DRIVE_NS = 0.1;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_PHASE_NS = 0.37;   // keeps hclk edges off the core_clk grid

  localparam int BLOCKING_LIMIT = 40;      // core cycles
  localparam int WAIT_STATE_LIMIT = 2000;  // hclk cycles
  localparam int DRAIN_LIMIT = 4000;       // core cycles
  localparam int TAIL_CYCLES = 64;
  localparam int SETTLE_CYCLES = 32;       // after the initial reset
  localparam int LATENCY_BASE = 512 + 24;  // block traceback plus the pipeline allowance
  localparam int FILL_GAP_RESET = 256;
  localparam int FILL_BUDGET = 504;        // idle cycles that fill lets a step wait
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam int PRINT_LIMIT = 12;

  // CLOCKS
  real core_period_ns = 1.176;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(HCLK_PHASE_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  int core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // DESIGN
  logic        core_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [5:0]  smp_sample0 = '0;
  logic [5:0]  smp_sample1 = '0;
  logic        smp_sector_start = 1'b0;
  logic [5:0]  smp_zone = '0;
  logic        dec_valid;
  logic [1:0]  dec_bits;
  logic        dec_sector_start;
  logic        ahb_hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // The bench builds for STATES = 8 with TB_STATES defined as 8. Left undefined, the design takes
  // its default, and a netlist, which has no parameter, fits the same instance.
`ifdef TB_STATES
  tjd #(.STATES(`TB_STATES)) dut (
`else
  tjd dut (
`endif
    .core_clk         (core_clk),
    .hclk             (hclk),
    .core_rst_n       (core_rst_n),
    .smp_valid        (smp_valid),
    .smp_sample0      (smp_sample0),
    .smp_sample1      (smp_sample1),
    .smp_sector_start (smp_sector_start),
    .smp_zone         (smp_zone),
    .dec_valid        (dec_valid),
    .dec_bits         (dec_bits),
    .dec_sector_start (dec_sector_start),
    .ahb_hresetn      (ahb_hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // VECTORS
  string test_name;
  logic [63:0] stim [0:STIM_WORDS-1];
  logic [7:0]  dec_expected [0:DEC_WORDS-1];
  logic [99:0] ahb_expected [0:AHB_WORDS-1];

  int segment_first [0:MAX_SEGMENTS-1];
  int segment_length [0:MAX_SEGMENTS-1];
  bit segment_complete [0:MAX_SEGMENTS-1];
  int segment_step_base [0:MAX_SEGMENTS-1];
  int segment_total = 0;
  int core_resets_in_stim = 0;
  longint stim_cycles = 0;

  // RESULTS
  int errors [0:3] = '{0, 0, 0, 0};   // by kind
  int worst_latency = 0;
  int best_latency = MAX_STEPS;
  int window_first_step = -1;    // first step of the sustained window
  int window_first_cycle = -1;   // its output cycle
  int window_last_cycle = -1;    // last input cycle of the window
  int window_outputs = 0;

  // TRANSFERS CUT BY AN AHB RESET
  // Counted by the bus cycle in which ahb_hresetn first goes low. A run that marks them (OP_MARK 3)
  // must cut transfers in all three, so that its offsets reach the cycle in which a read completes.
  int cuts_in_address = 0;
  int cuts_in_wait = 0;
  int cuts_in_completion = 0;
  bit cuts_required = 1'b0;

  task automatic count_cut(input bit address_taken);
    if (!address_taken)
      cuts_in_address++;
    else if (ahb_hreadyout === 1'b1)
      cuts_in_completion++;
    else
      cuts_in_wait++;
  endtask

  task automatic fail(input int kind, input string message);
    errors[kind]++;
    if (errors[kind] <= PRINT_LIMIT)
      $display("BENCH FAIL t=%0.3f ns: %s", $realtime, message);
  endtask

  task automatic print_figures();
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (window_first_cycle >= 0 && window_last_cycle >= window_first_cycle)
      $display("FIGURE bits_per_cycle %0.3f",
               2.0 * window_outputs / (window_last_cycle - window_first_cycle + 1));
  endtask

  task automatic finish_run();
    int total;
    print_figures();
    if (cuts_required) begin
      $display("AHB reset cuts: %0d in the address phase, %0d in a wait state, %0d in the completing cycle",
               cuts_in_address, cuts_in_wait, cuts_in_completion);
      if (cuts_in_address == 0 || cuts_in_wait == 0 || cuts_in_completion == 0)
        fail(KIND_RUN, "the AHB resets did not cut a transfer in each bus cycle");
    end

    // The fastest step shows the pipeline depth, and no gap pattern may
    // delay any step by more than the fill budget beyond it.
    if (worst_latency > best_latency + FILL_BUDGET)
      fail(KIND_DECISION, $sformatf("worst latency %0d exceeds the gapless %0d plus %0d",
                                    worst_latency, best_latency, FILL_BUDGET));

    total = errors[KIND_DECISION] + errors[KIND_REGISTER] + errors[KIND_PROTOCOL]
            + errors[KIND_RUN];
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s: %0d decision, %0d register, %0d protocol and %0d run errors",
               test_name, errors[KIND_DECISION], errors[KIND_REGISTER], errors[KIND_PROTOCOL],
               errors[KIND_RUN]);
    $finish;
  endtask

  // Park the caller after $finish, because some simulators run the rest of
  // the time step and would go on to act on bad vectors.
  task automatic abort_run(input string message);
    fail(KIND_RUN, message);
    finish_run();
    forever #1000;
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_vectors();
    string cases;
    string path;
    int first;
    logic [63:0] word;

    if (!$value$plusargs("test=%s", test_name))
      abort_run("no +test=NAME given");
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";

    path = $sformatf("%s/%s/stim.hex", cases, test_name);
    if (!file_exists(path))
      abort_run({"missing ", path});
    $readmemh(path, stim);

    path = $sformatf("%s/%s/dec.hex", cases, test_name);
    if (!file_exists(path))
      abort_run({"missing ", path});
    $readmemh(path, dec_expected);

    path = $sformatf("%s/%s/ahb.hex", cases, test_name);
    if (!file_exists(path))
      abort_run({"missing ", path});
    $readmemh(path, ahb_expected);

    // segments of the expected outputs
    first = 0;
    for (int i = 0; i < DEC_WORDS; i++) begin
      if ($isunknown(dec_expected[i]))
        abort_run($sformatf("dec.hex word %0d is unknown before the last segment end", i));
      if (dec_expected[i][7]) begin
        if (segment_total == MAX_SEGMENTS)
          abort_run("dec.hex has too many segments");
        segment_first[segment_total] = first;
        segment_length[segment_total] = i - first;
        segment_complete[segment_total] = dec_expected[i][0];
        segment_total++;
        first = i + 1;
        if (dec_expected[i][6])
          break;
      end
      if (i == DEC_WORDS - 1)
        abort_run("dec.hex has no last segment end");
    end

    // length of the stream
    for (int i = 0; i < STIM_WORDS; i++) begin
      word = stim[i];
      if ($isunknown(word))
        abort_run($sformatf("stim.hex word %0d is unknown before END", i));
      if (word[63:60] == OP_END)
        break;
      if (word[63:60] == OP_CYCLE)
        stim_cycles += longint'(word[47:32]);
      if (word[63:60] == OP_CORE_RESET) begin
        core_resets_in_stim++;
        stim_cycles += longint'(word[15:0]);
      end
      if (i == STIM_WORDS - 1)
        abort_run("stim.hex has no END");
    end

    if (segment_total != core_resets_in_stim + 1)
      abort_run($sformatf("dec.hex has %0d segments for %0d core resets",
                          segment_total, core_resets_in_stim));
  endtask

  // WATCHDOG
  bit vectors_loaded = 1'b0;

  initial begin
    real limit_ns;
    wait (vectors_loaded);
    limit_ns = (stim_cycles + 50000) * core_period_ns * 2.0;
    #(limit_ns);
    abort_run($sformatf("watchdog after %0.0f ns", limit_ns));
  end

  // IDLE ACCOUNTING
  // A gap delays every pending step by its length, but by at most FILL_GAP
  // cycles once fill takes over, and all gaps together by at most the fill
  // budget. counted_idle sums the gap cycles up to FILL_GAP each, so that
  // each step's latency can be held to the bound.
  bit pin_real = 1'b0;   // the pins carry a real step in this cycle
  int fill_gap = FILL_GAP_RESET;
  int gap_length = 0;
  int counted_idle = 0;

  always @(posedge core_clk) begin
    if (pin_real) begin
      gap_length <= 0;
    end else begin
      if (gap_length < fill_gap)
        counted_idle <= counted_idle + 1;
      gap_length <= gap_length + 1;
    end
  end

  // AHB QUEUE
  logic [63:0] ahb_item [0:AHB_WORDS-1];
  int  ahb_item_line [0:AHB_WORDS-1];
  bit  ahb_item_started [0:AHB_WORDS-1];
  int  ahb_item_start_core [0:AHB_WORDS-1];
  int  ahb_queued = 0;
  int  ahb_done = 0;
  int  last_transfer = -1;   // most recently queued read or write
  int  hclk_count = 0;
  int  last_address_hclk = 0;
  bit  ahb_running = 1'b0;

  logic        bus_ready;   // slave outputs at the end of the last cycle
  logic        bus_response;
  logic [31:0] bus_rdata;

  task automatic ahb_edge();
    @(negedge hclk);
    bus_ready = ahb_hreadyout;
    bus_response = ahb_hresp;
    bus_rdata = ahb_hrdata;
    @(posedge hclk);
    hclk_count++;
  endtask

  function automatic string describe_item(input int index);
    logic [63:0] word;
    string kind;
    word = ahb_item[index];
    kind = word[63:60] == OP_WRITE ? "write" : "read";
    return $sformatf("AHB item %0d (stim word %0d, %s 0x%03h)", index, ahb_item_line[index],
                     kind, word[43:32]);
  endfunction

  int cut_returns = 0;          // FLUSH_CUT returns since the last CUT_FIRST read
  int cut_first_item = -1;

  function automatic bit cut_due(input int index);
    logic [63:0] next;
    if (index + 1 >= ahb_queued)
      return 1'b0;
    next = ahb_item[index + 1];
    if (next[63:60] != OP_AHB_RESET || next[31:16] == 16'hFFFF)
      return 1'b0;
    return hclk_count - last_address_hclk >= next[31:16];
  endfunction

  task automatic check_response(input int index, input int result, input logic [31:0] rdata);
    logic [99:0] expected;
    logic [3:0] allowed;
    logic [31:0] mask;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [63:0] word;

    expected = ahb_expected[index];
    word = ahb_item[index];
    if ($isunknown(expected)) begin
      fail(KIND_REGISTER, $sformatf("%s has no expected result in ahb.hex",
                                    describe_item(index)));
      return;
    end
    allowed = expected[99:96];
    mask = expected[95:64];
    value_a = expected[63:32];
    value_b = expected[31:0];
    if (allowed == 4'd0)
      return;

    if (result == RESULT_CUT)
      fail(KIND_REGISTER, $sformatf("%s was cut by a reset but has an expected result",
                                    describe_item(index)));
    else if (result == RESULT_OKAY && !allowed[0])
      fail(KIND_REGISTER, $sformatf("%s got OKAY, expected ERROR", describe_item(index)));
    else if (result == RESULT_ERROR && !allowed[1])
      fail(KIND_REGISTER, $sformatf("%s got ERROR, expected OKAY", describe_item(index)));
    else if (result == RESULT_OKAY && word[63:60] == OP_READ
             && (rdata & mask) !== (value_a & mask) && (rdata & mask) !== (value_b & mask))
      fail(KIND_REGISTER, $sformatf("%s read 0x%08h, expected 0x%08h or 0x%08h under mask 0x%08h",
                                    describe_item(index), rdata, value_a, value_b, mask));

    // FLUSH_CUT SHARED BY TWO READS
    if (allowed[CUT_FIRST]) begin
      cut_returns = 0;
      cut_first_item = index;
    end
    if ((allowed[CUT_FIRST] || allowed[CUT_LAST]) && result == RESULT_OKAY
        && rdata[STATUS_FLUSH_CUT] === 1'b1)
      cut_returns++;
    if (allowed[CUT_LAST] && cut_returns != 1)
      fail(KIND_REGISTER, $sformatf("%s and AHB item %0d returned FLUSH_CUT %0d times, expected once",
                                    describe_item(index), cut_first_item, cut_returns));
  endtask

  // Between transfers the bus carries IDLE with HSEL set in every other
  // cycle and a write to CTRL on the address lines, and HWDATA is only valid
  // in a write's data phase, so a slave that starts on anything but
  // HTRANS[1] or samples write data early is caught by later reads.
  task automatic drive_idle_bus();
    ahb_hsel = hclk_count[0];
    ahb_htrans = 2'b00;
    ahb_haddr = CTRL_ADDRESS;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
  endtask

  task automatic run_transfer(input int index);
    logic [63:0] word;
    bit address_taken;
    int wait_states;
    int result;
    logic [31:0] rdata;

    word = ahb_item[index];
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = word[43:32];
    ahb_hwrite = word[63:60] == OP_WRITE;
    ahb_hsize = word[50:48];
    ahb_hwdata = ~word[31:0];
    ahb_item_started[index] = 1'b1;
    ahb_item_start_core[index] = core_cycle;
    last_address_hclk = hclk_count;

    address_taken = 1'b0;
    wait_states = 0;
    result = RESULT_CUT;
    rdata = '0;
    forever begin
      if (cut_due(index))
        count_cut(address_taken);
      if (cut_due(index))
        break;
      ahb_edge();
      if (address_taken && bus_ready === 1'b1) begin
        result = bus_response === 1'b1 ? RESULT_ERROR : RESULT_OKAY;
        rdata = bus_rdata;
        #(DRIVE_NS);
        break;
      end
      if (!address_taken && bus_ready === 1'b1) begin
        address_taken = 1'b1;
        #(DRIVE_NS);
        drive_idle_bus();
        ahb_hwdata = word[63:60] == OP_WRITE ? word[31:0] : 32'h0;
        continue;
      end
      #(DRIVE_NS);
      wait_states++;
      if (wait_states > WAIT_STATE_LIMIT)
        abort_run($sformatf("%s stalled for %0d hclk cycles", describe_item(index), wait_states));
    end

    drive_idle_bus();
    ahb_hwdata = 32'h0;
    if (result == RESULT_OKAY && word[63:60] == OP_WRITE && word[43:32] == CTRL_ADDRESS)
      fill_gap = int'(word[24:16]);
    check_response(index, result, rdata);
  endtask

  task automatic run_ahb_reset(input int index);
    logic [63:0] word;
    word = ahb_item[index];
    if (word[31:16] != 16'hFFFF) begin
      while (hclk_count - last_address_hclk < word[31:16]) begin
        ahb_edge();
        #(DRIVE_NS);
        drive_idle_bus();
      end
    end
    ahb_hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (int'(word[15:0])) ahb_edge();
    #(DRIVE_NS);
    ahb_hresetn = 1'b1;
  endtask

  // The master always acts DRIVE_NS after an hclk edge, so the next item's
  // address phase goes out at the edge that ends the previous one.
  initial begin
    wait (ahb_running);
    forever begin
      if (ahb_done < ahb_queued) begin
        if (ahb_item[ahb_done][63:60] == OP_AHB_RESET)
          run_ahb_reset(ahb_done);
        else
          run_transfer(ahb_done);
        ahb_done++;
      end else begin
        ahb_edge();
        #(DRIVE_NS);
        drive_idle_bus();
      end
    end
  end

  // AHB PROTOCOL
  bit ahb_checks_on = 1'b0;
  bit monitor_data_phase = 1'b0;
  bit monitor_read = 1'b0;
  bit monitor_error_first = 1'b0;

  always @(negedge hclk) begin
    if (ahb_checks_on) begin
      if (ahb_hresetn !== 1'b1) begin
        monitor_data_phase = 1'b0;
        monitor_error_first = 1'b0;
      end else if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail(KIND_PROTOCOL, $sformatf("unknown hreadyout %b or hresp %b",
                                      ahb_hreadyout, ahb_hresp));
      end else begin
        if (monitor_error_first && !(ahb_hresp && ahb_hreadyout))
          fail(KIND_PROTOCOL, "first ERROR cycle not followed by the second");
        if (ahb_hresp && ahb_hreadyout && !monitor_error_first)
          fail(KIND_PROTOCOL, "ERROR completed without its first cycle");
        if (!monitor_data_phase && (!ahb_hreadyout || ahb_hresp))
          fail(KIND_PROTOCOL, "wait state or ERROR while no transfer is in its data phase");
        if (ahb_hrdata !== 32'h0
            && !(monitor_data_phase && monitor_read && ahb_hreadyout && !ahb_hresp))
          fail(KIND_PROTOCOL, $sformatf("hrdata 0x%08h outside the last cycle of a read",
                                        ahb_hrdata));
        monitor_error_first = ahb_hresp && !ahb_hreadyout;
        if (monitor_data_phase && ahb_hreadyout)
          monitor_data_phase = 1'b0;
        if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
          monitor_data_phase = 1'b1;
          monitor_read = !ahb_hwrite;
        end
      end
    end
  end

  // OUTPUT CHECK
  int step_cycle [0:MAX_STEPS-1];
  int step_idle [0:MAX_STEPS-1];
  int steps_applied = 0;
  int stream_segment = 0;
  int output_segment = 0;
  int output_index = 0;
  bit output_checks_on = 1'b0;

  task automatic close_segment();
    if (output_segment < segment_total && segment_complete[output_segment]
        && output_index != segment_length[output_segment])
      fail(KIND_DECISION, $sformatf("segment %0d ended with %0d of %0d outputs",
                                    output_segment, output_index, segment_length[output_segment]));
    output_segment++;
    output_index = 0;
  endtask

  always @(negedge core_clk) begin
    int step;
    int latency;
    int waited;
    logic [7:0] expected;

    if (output_checks_on) begin
      while (output_segment < stream_segment)
        close_segment();

      if ($isunknown({dec_valid, dec_sector_start})) begin
        fail(KIND_DECISION, $sformatf("unknown dec_valid %b or dec_sector_start %b at cycle %0d",
                                      dec_valid, dec_sector_start, core_cycle));
      end else if (dec_valid) begin
        if (output_segment >= segment_total || output_index >= segment_length[output_segment]) begin
          fail(KIND_DECISION, $sformatf("unexpected output %0d of segment %0d at cycle %0d",
                                        output_index, output_segment, core_cycle));
        end else begin
          expected = dec_expected[segment_first[output_segment] + output_index];
          if (dec_bits !== expected[1:0] || dec_sector_start !== expected[2])
            fail(KIND_DECISION, $sformatf(
                "segment %0d step %0d: expected bits %b sector %b, got bits %b sector %b",
                output_segment, output_index, expected[1:0], expected[2], dec_bits,
                dec_sector_start));

          step = segment_step_base[output_segment] + output_index;
          if (step >= steps_applied) begin
            fail(KIND_DECISION, $sformatf("segment %0d step %0d left before it was applied",
                                          output_segment, output_index));
          end else begin
            latency = core_cycle - step_cycle[step];
            if (latency > worst_latency)
              worst_latency = latency;
            if (latency < best_latency)
              best_latency = latency;
            waited = counted_idle - step_idle[step];
            if (waited > FILL_BUDGET)
              waited = FILL_BUDGET;
            if (latency > LATENCY_BASE + waited)
              fail(KIND_DECISION, $sformatf(
                  "segment %0d step %0d: latency %0d cycles after %0d counted idle cycles",
                  output_segment, output_index, latency, waited));
            if (window_first_step >= 0 && step == window_first_step)
              window_first_cycle = core_cycle;
          end
        end

        // Output rate is counted while both ends are busy, so the stream
        // end that follows the window does not count against it.
        if (window_first_cycle >= 0
            && (window_last_cycle < 0 || core_cycle <= window_last_cycle))
          window_outputs++;
        output_index++;
      end
    end
  end

  // STREAM
  bit off_grid = 1'b0;   // stream stands at a reset release, not DRIVE_NS after an edge

  task automatic next_core_edge();
    @(posedge core_clk);
    #(DRIVE_NS);
    off_grid = 1'b0;
  endtask

  task automatic hold_samples();
    smp_valid = 1'b0;
    pin_real = 1'b0;
  endtask

  task automatic wait_for_item(input int index);
    int cycles;
    cycles = 0;
    while (ahb_done <= index) begin
      next_core_edge();
      cycles++;
    end
    if (cycles > BLOCKING_LIMIT)
      fail(KIND_RUN, $sformatf("blocking %s took %0d core cycles", describe_item(index),
                               cycles));
  endtask

  task automatic queue_item(input logic [63:0] word, input int line);
    int index;
    if (ahb_queued == AHB_WORDS)
      abort_run("AHB queue full");
    index = ahb_queued;
    ahb_item[index] = word;
    ahb_item_line[index] = line;
    ahb_item_started[index] = 1'b0;
    if (word[63:60] != OP_AHB_RESET)
      last_transfer = index;
    ahb_queued++;
    if (word[56]) begin
      hold_samples();
      wait_for_item(index);
    end
  endtask

  task automatic apply_cycles(input logic [63:0] word);
    if (off_grid)
      next_core_edge();
    for (int n = 0; n < word[47:32]; n++) begin
      smp_valid = word[28];
      smp_sector_start = word[24];
      smp_zone = word[21:16];
      smp_sample1 = word[13:8];
      smp_sample0 = word[5:0];
      pin_real = word[29];
      if (word[29]) begin
        if (steps_applied == MAX_STEPS)
          abort_run("too many steps");
        step_cycle[steps_applied] = core_cycle;
        step_idle[steps_applied] = counted_idle;
        steps_applied++;
      end
      next_core_edge();
    end
  endtask

  task automatic core_reset(input logic [63:0] word);
    int target;
    hold_samples();
    if (off_grid)
      next_core_edge();
    if (word[31:16] != 16'hFFFF && last_transfer >= 0) begin
      while (!ahb_item_started[last_transfer])
        next_core_edge();
      target = ahb_item_start_core[last_transfer] + 1 + int'(word[31:16]);
      while (core_cycle < target)
        next_core_edge();
    end

    // The pin is asynchronous, so both of its edges fall a quarter period
    // after a clock edge, away from the synchronizer's sampling edge.
    #(core_period_ns / 4.0 - DRIVE_NS);
    core_rst_n = 1'b0;
    repeat (int'(word[15:0])) @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
    fill_gap = FILL_GAP_RESET;
    stream_segment++;
    segment_step_base[stream_segment] = steps_applied;
    off_grid = 1'b1;
  endtask

  task automatic drain();
    int cycles;
    int last;

    hold_samples();
    cycles = 0;
    while (ahb_done < ahb_queued) begin
      next_core_edge();
      cycles++;
      if (cycles > DRAIN_LIMIT)
        abort_run("AHB queue did not drain after END");
    end

    last = segment_total - 1;
    cycles = 0;
    while (output_segment < stream_segment
           || (segment_complete[last] && output_index < segment_length[last])) begin
      next_core_edge();
      cycles++;
      if (cycles > DRAIN_LIMIT) begin
        fail(KIND_DECISION, $sformatf("segment %0d gave %0d of %0d outputs", output_segment,
                                      output_index, segment_length[output_segment]));
        finish_run();
      end
    end
    repeat (TAIL_CYCLES) next_core_edge();

    if (stream_segment != last)
      fail(KIND_RUN, $sformatf("stream ended in segment %0d, dec.hex has %0d", stream_segment,
                               segment_total));
    close_segment();
  endtask

  initial begin
    logic [63:0] word;
    int line;
    bit running;

    load_vectors();
    segment_step_base[0] = 0;
    vectors_loaded = 1'b1;

    // INITIAL RESET
    repeat (20) @(posedge core_clk);
    @(posedge hclk);
    #(DRIVE_NS);
    ahb_hresetn = 1'b1;
    ahb_running = 1'b1;
    ahb_checks_on = 1'b1;
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
    output_checks_on = 1'b1;

    // Let the core-reset flag clear, which holds off register access for
    // some core and hclk cycles after the release.
    repeat (SETTLE_CYCLES) next_core_edge();

    // COMMANDS
    line = 0;
    running = 1'b1;
    while (running) begin
      word = stim[line];
      case (word[63:60])
        OP_END:
          running = 1'b0;
        OP_CYCLE:
          apply_cycles(word);
        OP_WRITE, OP_READ, OP_AHB_RESET:
          queue_item(word, line);
        OP_CORE_RESET:
          core_reset(word);
        OP_WAIT_AHB: begin
          hold_samples();
          while (ahb_done < ahb_queued)
            next_core_edge();
        end
        OP_MARK: begin
          if (word[7:0] == 8'd1)
            window_first_step = steps_applied;
          else if (word[7:0] == 8'd2)
            window_last_cycle = off_grid ? core_cycle : core_cycle - 1;
          else if (word[7:0] == 8'd3)
            cuts_required = 1'b1;
        end
        default:
          abort_run($sformatf("stim.hex word %0d has unknown op %0d", line, word[63:60]));
      endcase
      line++;
    end

    drain();
    finish_run();
  end

endmodule
