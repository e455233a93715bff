// Four-state harness that watches the control outputs of tjd for unknown values after reset.
`timescale 1ns/1ps

module tjd_xprop_tb;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_PHASE_NS = 0.37;
  localparam real DRIVE_NS = 0.2;
  localparam int FIRST_STEPS = 400;
  localparam int SECOND_STEPS = 700;
  localparam int MIN_DECISIONS = 100;
  localparam int WAIT_STATE_LIMIT = 200;
  localparam real TIME_LIMIT_NS = 20000.0;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] ZT_CMD = 12'h010;
  localparam logic [11:0] ROWBUF = 12'h020;
  localparam logic [11:0] TARGET = 12'h080;
  localparam logic [11:0] VAR = 12'h100;

  // CLOCKS

  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(HCLK_PHASE_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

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
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [15:0] scan_out;

  // The only slave on the bus, so its own ready closes the loop.
  assign ahb_hready = ahb_hreadyout;

  tjd dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .hclk             (hclk),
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
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  // MONITORS
  // Each domain is watched from the release of its first reset on, and
  // through every later reset.

  bit     core_watch = 1'b0;
  bit     ahb_watch = 1'b0;
  int     core_samples = 0;
  int     ahb_samples = 0;
  int     decisions = 0;
  int     markers = 0;
  int     read_checks = 0;
  int     unknown_count = 0;
  string  first_unknown = "";

  function automatic void report_unknown(input string name, input logic [31:0] value);
    unknown_count++;
    if (first_unknown == "") begin
      first_unknown = $sformatf("%s is %b at %0.3f ns", name, value, $realtime);
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_watch) begin
      core_samples++;
      if ($isunknown(dec_valid)) report_unknown("dec_valid", 32'(dec_valid));
      if ($isunknown(dec_sector_start)) report_unknown("dec_sector_start", 32'(dec_sector_start));
      if (dec_valid === 1'b1) begin
        decisions++;
        if ($isunknown(dec_bits)) report_unknown("dec_bits", 32'(dec_bits));
      end
      if (dec_sector_start === 1'b1) markers++;
    end
  end

  always @(negedge hclk) begin
    if (ahb_watch) begin
      ahb_samples++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", 32'(ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", 32'(ahb_hresp));
    end
  end

  // AHB MASTER

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    int wait_states = 0;

    @(posedge hclk);
    #(DRIVE_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;

    @(posedge hclk);
    #(DRIVE_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : '0;

    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      wait_states++;
      if (wait_states > WAIT_STATE_LIMIT) begin
        finish_run($sformatf("transfer to 0x%03h stalled for %0d hclk cycles", address, wait_states));
      end
      @(negedge hclk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;

    // Read data is a register value here, so it must be known when it is taken.
    if (!write && !error) begin
      read_checks++;
      if ($isunknown(ahb_hrdata)) report_unknown($sformatf("ahb_hrdata of 0x%03h", address), ahb_hrdata);
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;

    transfer(1'b1, address, wdata, rdata, error);
    if (error !== 1'b0) finish_run($sformatf("write to 0x%03h got ERROR", address));
  endtask

  task automatic read_register(input logic [11:0] address);
    logic [31:0] rdata;
    logic error;

    transfer(1'b0, address, '0, rdata, error);
    if (error !== 1'b0) finish_run($sformatf("read of 0x%03h got ERROR", address));
  endtask

  // A row of reset codes, so that a sector in this zone loads known variances.
  task automatic load_zone_row(input int row);
    for (int word = 0; word < 8; word++) begin
      write_register(ROWBUF + 12'(4 * word), 32'h6060_6060);
    end
    write_register(ZT_CMD, 32'(row) | 32'h0000_0200);
  endtask

  task automatic register_traffic();
    read_register(ID);
    read_register(CTRL);
    read_register(STATUS);
    read_register(TARGET + 12'h014);
    read_register(VAR + 12'h03C);
  endtask

  // Transfers get ERROR until the core-reset flag has fallen and crossed.
  task automatic wait_core_flag();
    repeat (40) @(posedge hclk);
  endtask

  // SAMPLES

  int steps_sent = 0;

  task automatic send_steps(input int count, input logic [5:0] zone);
    for (int step = 0; step < count; step++) begin
      @(posedge core_clk);
      #(DRIVE_NS);
      smp_valid = (step == 0) || ($urandom_range(9) != 0);
      smp_sample0 = 6'($urandom);
      smp_sample1 = 6'($urandom);
      smp_sector_start = (step == 0);
      smp_zone = (step == 0) ? zone : 6'($urandom);
      if (smp_valid) steps_sent++;
    end
    @(posedge core_clk);
    #(DRIVE_NS);
    smp_valid = 1'b0;
    smp_sector_start = 1'b0;
  endtask

  // VERDICT

  task automatic finish_run(input string abort_reason);
    if (abort_reason != "") begin
      $display("XPROP FAIL: %s", abort_reason);
      $error("four-state check aborted");
    end else if (unknown_count != 0) begin
      $display("XPROP FAIL: %0d unknown control samples, first %s", unknown_count, first_unknown);
      $error("unknown control output");
    end else if (decisions < MIN_DECISIONS) begin
      $display("XPROP FAIL: only %0d decisions seen, at least %0d needed to check dec_bits", decisions,
               MIN_DECISIONS);
      $error("too few decisions");
    end else begin
      $display("XPROP PASS: 0 unknown in %0d core and %0d hclk samples, %0d steps, %0d decisions, %0d markers, %0d reads",
               core_samples, ahb_samples, steps_sent, decisions, markers, read_checks);
    end
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    finish_run($sformatf("no verdict after %0.0f ns", TIME_LIMIT_NS));
  end

  // SEQUENCE

  initial begin
    void'($urandom(7));

    // Reset both domains
    repeat (8) @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    core_watch = 1'b1;
    @(posedge hclk);
    #(DRIVE_NS);
    ahb_hresetn = 1'b1;
    ahb_watch = 1'b1;
    wait_core_flag();

    // Configure and load zone rows
    register_traffic();
    write_register(CTRL, 32'h0020_0003);
    load_zone_row(3);
    load_zone_row(5);

    // Traffic, then a core reset in mid-stream
    fork
      send_steps(FIRST_STEPS, 6'd3);
      register_traffic();
    join
    @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    wait_core_flag();
    write_register(CTRL, 32'h0020_0003);

    // Traffic through to the output, then an AHB reset
    fork
      send_steps(SECOND_STEPS, 6'd5);
      register_traffic();
    join
    @(posedge hclk);
    #(DRIVE_NS);
    ahb_hresetn = 1'b0;
    @(posedge hclk);
    #(DRIVE_NS);
    ahb_hresetn = 1'b1;
    register_traffic();

    // Drain through fill
    repeat (900) @(posedge core_clk);
    register_traffic();
    finish_run("");
  end

endmodule
