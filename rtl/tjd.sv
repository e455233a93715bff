// Transition-jitter trellis detector top level, wiring only.

module tjd #(
  parameter int STATES = 16
) (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,

  // SAMPLES
  input  logic        smp_valid,
  input  logic [5:0]  smp_sample0,
  input  logic [5:0]  smp_sample1,
  input  logic        smp_sector_start,
  input  logic [5:0]  smp_zone,

  // DECISIONS
  output logic        dec_valid,
  output logic [1:0]  dec_bits,
  output logic        dec_sector_start,

  // AHB-LITE SLAVE
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // SCAN
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,          // connected when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int K = $clog2(STATES);

  // Steps from the input unit's output to the survivor word: four BMU
  // stages, the branch adders and the add-compare-select register.
  localparam int DECISION_DELAY = 6;

  // Fill runs until the last real step has reached the output register,
  // which loads at the step edge that ends the traceback's four blocks, its
  // read capture and its reversal register.
  localparam int FILL_DEPTH = DECISION_DELAY + 4 * 128 + 4;

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // ==========================================================================
  // CORE RESET
  // ==========================================================================

  logic rst;

  tjd_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (rst)
  );

  // ==========================================================================
  // INPUT AND STEP STROBES
  // ==========================================================================

  logic                     ctrl_enable;
  logic [8:0]               fill_gap;
  logic                     step_bmu;
  logic                     step_trellis;
  logic                     step_back;
  logic                     step_adapt;
  logic [STATES/2-1:0][5:0] sample0_bmu;
  logic [STATES/2-1:0][5:0] sample1_bmu;
  logic [5:0]               sample0;
  logic [5:0]               sample1;
  logic                     real_step;
  logic                     sector_start;
  logic                     zone_change;
  logic [5:0]               zone;
  logic                     fill_active;
  logic                     flush_clear;
  logic                     flush_cut;

  tjd_input #(
    .STATES     (STATES),
    .FILL_DEPTH (FILL_DEPTH)
  ) u_input (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .smp_valid        (smp_valid),
    .smp_sample0      (smp_sample0),
    .smp_sample1      (smp_sample1),
    .smp_sector_start (smp_sector_start),
    .smp_zone         (smp_zone),
    .ctrl_enable      (ctrl_enable),
    .fill_gap         (fill_gap),
    .step_bmu         (step_bmu),
    .step_trellis     (step_trellis),
    .step_back        (step_back),
    .step_adapt       (step_adapt),
    .sample0_bmu      (sample0_bmu),
    .sample1_bmu      (sample1_bmu),
    .sample0          (sample0),
    .sample1          (sample1),
    .real_step        (real_step),
    .sector_start     (sector_start),
    .zone_change      (zone_change),
    .zone             (zone),
    .fill_active      (fill_active),
    .flush_clear      (flush_clear),
    .flush_cut        (flush_cut)
  );

  // ==========================================================================
  // BRANCH METRICS AND ADD-COMPARE-SELECT
  // ==========================================================================

  logic [K:0]                   bc_index;
  logic [7:0]                   bc_weight;
  logic [7:0]                   bc_log;
  logic                         tw_en;
  logic [K:0]                   tw_index;
  logic [5:0]                   tw_value;
  logic [2*STATES-1:0][9:0]     lane_metric0;
  logic [2*STATES-1:0][9:0]     lane_metric1;
  logic                         lane_valid;
  logic                         lane_fill;
  logic                         lane_clear;
  logic [4*STATES-1:0][10:0]    branch_metric;
  logic [STATES-1:0][5:0][11:0] branch_difference;
  logic                         branch_valid;
  logic                         branch_fill;
  logic                         branch_clear;
  logic [STATES-1:0][13:0]      path_metric;
  logic [2*STATES-1:0]          decision;
  logic                         decision_fill;

  tjd_bmu #(
    .STATES (STATES)
  ) u_bmu (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .step         (step_bmu),
    .sample0      (sample0_bmu),
    .sample1      (sample1_bmu),
    .fill         (fill_active),
    .clear        (flush_clear),
    .bc_index     (bc_index),
    .bc_weight    (bc_weight),
    .bc_log       (bc_log),
    .tw_en        (tw_en),
    .tw_index     (tw_index),
    .tw_value     (tw_value),
    .lane_metric0 (lane_metric0),
    .lane_metric1 (lane_metric1),
    .lane_valid   (lane_valid),
    .lane_fill    (lane_fill),
    .lane_clear   (lane_clear)
  );

  tjd_branch #(
    .STATES (STATES)
  ) u_branch (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .step              (step_trellis),
    .lane_valid        (lane_valid),
    .lane_fill         (lane_fill),
    .lane_clear        (lane_clear),
    .lane_metric0      (lane_metric0),
    .lane_metric1      (lane_metric1),
    .branch_metric     (branch_metric),
    .branch_difference (branch_difference),
    .branch_valid      (branch_valid),
    .branch_fill       (branch_fill),
    .branch_clear      (branch_clear)
  );

  tjd_acs #(
    .STATES (STATES)
  ) u_acs (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .step              (step_trellis),
    .branch_valid      (branch_valid),
    .branch_fill       (branch_fill),
    .branch_clear      (branch_clear),
    .branch_metric     (branch_metric),
    .branch_difference (branch_difference),
    .path_metric       (path_metric),
    .decision          (decision),
    .decision_fill     (decision_fill)
  );

  // ==========================================================================
  // SURVIVORS, TRACEBACK AND SAMPLE DELAY
  // ==========================================================================

  logic [2*STATES-1:0] merge_word;
  logic [2*STATES-1:0] decode_word;
  logic                merge_fill;
  logic                decode_fill;
  logic [7:0]          trace_index;
  logic [5:0]          delayed_y0;
  logic [5:0]          delayed_y1;
  logic                delayed_real;
  logic                delayed_sector_start;
  logic                delayed_zone_change;
  logic [1:0]          decided_bits;
  logic                decided_real;
  logic                decided_zone_change;

  tjd_survivor #(
    .STATES         (STATES),
    .DECISION_DELAY (DECISION_DELAY)
  ) u_survivor (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .step          (step_back),
    .decision      (decision),
    .decision_fill (decision_fill),
    .merge_word    (merge_word),
    .decode_word   (decode_word),
    .merge_fill    (merge_fill),
    .decode_fill   (decode_fill),
    .trace_index   (trace_index)
  );

  tjd_traceback #(
    .STATES         (STATES),
    .DECISION_DELAY (DECISION_DELAY)
  ) u_traceback (
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .step                 (step_back),
    .path_metric          (path_metric),
    .merge_word           (merge_word),
    .decode_word          (decode_word),
    .merge_fill           (merge_fill),
    .decode_fill          (decode_fill),
    .trace_index          (trace_index),
    .delayed_real         (delayed_real),
    .delayed_sector_start (delayed_sector_start),
    .delayed_zone_change  (delayed_zone_change),
    .dec_valid            (dec_valid),
    .dec_bits             (dec_bits),
    .dec_sector_start     (dec_sector_start),
    .decided_bits         (decided_bits),
    .decided_real         (decided_real),
    .decided_zone_change  (decided_zone_change)
  );

  tjd_delay #(
    .DECISION_DELAY (DECISION_DELAY)
  ) u_delay (
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .step                 (step_back),
    .y0                   (sample0),
    .y1                   (sample1),
    .real_step            (real_step),
    .sector_start         (sector_start),
    .zone_change          (zone_change),
    .delayed_y0           (delayed_y0),
    .delayed_y1           (delayed_y1),
    .delayed_real         (delayed_real),
    .delayed_sector_start (delayed_sector_start),
    .delayed_zone_change  (delayed_zone_change)
  );

  // ==========================================================================
  // ADAPTATION AND ZONE TABLE
  // ==========================================================================

  logic         adapt_enable;
  logic [2:0]   mu;
  logic [K:0]   tr_index;
  logic [5:0]   tr_value;
  logic [K:0]   var_index;
  logic [19:0]  var_value;
  logic         zt_req;
  logic         zt_write;
  logic [5:0]   zt_row;
  logic [255:0] zt_wdata;
  logic         zt_done;
  logic [255:0] zt_rdata;
  logic         zone_loaded;
  logic         zone_in_flight;
  logic [5:0]   bmu_zone;
  logic [5:0]   adapt_zone;

  tjd_adapt #(
    .STATES     (STATES),
    .FILL_DEPTH (FILL_DEPTH)
  ) u_adapt (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .adapt_enable        (adapt_enable),
    .mu                  (mu),
    .step                (step_adapt),
    .zone_change         (zone_change),
    .zone                (zone),
    .decided_bits        (decided_bits),
    .decided_y0          (delayed_y0),
    .decided_y1          (delayed_y1),
    .decided_real        (decided_real),
    .decided_zone_change (decided_zone_change),
    .bc_index            (bc_index),
    .bc_weight           (bc_weight),
    .bc_log              (bc_log),
    .tw_en               (tw_en),
    .tw_index            (tw_index),
    .tw_value            (tw_value),
    .tr_index            (tr_index),
    .tr_value            (tr_value),
    .var_index           (var_index),
    .var_value           (var_value),
    .zt_req              (zt_req),
    .zt_write            (zt_write),
    .zt_row              (zt_row),
    .zt_wdata            (zt_wdata),
    .zt_done             (zt_done),
    .zt_rdata            (zt_rdata),
    .zone_loaded         (zone_loaded),
    .zone_in_flight      (zone_in_flight),
    .bmu_zone            (bmu_zone),
    .adapt_zone          (adapt_zone)
  );

  // ==========================================================================
  // REGISTERS AND AHB CROSSING
  // ==========================================================================

  logic        reg_request;
  logic [9:0]  reg_address;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        core_reset_flag;
  logic        request_start;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        bridge_ready;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        core_in_reset;

  tjd_regs #(
    .STATES (STATES)
  ) u_regs (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .request         (reg_request),
    .address         (reg_address),
    .write           (reg_write),
    .wdata           (reg_wdata),
    .done            (reg_done),
    .rdata           (reg_rdata),
    .core_reset_flag (core_reset_flag),
    .ctrl_enable     (ctrl_enable),
    .adapt_enable    (adapt_enable),
    .fill_gap        (fill_gap),
    .mu              (mu),
    .tw_en           (tw_en),
    .tw_index        (tw_index),
    .tw_value        (tw_value),
    .tr_index        (tr_index),
    .tr_value        (tr_value),
    .var_index       (var_index),
    .var_value       (var_value),
    .zt_req          (zt_req),
    .zt_write        (zt_write),
    .zt_row          (zt_row),
    .zt_wdata        (zt_wdata),
    .zt_done         (zt_done),
    .zt_rdata        (zt_rdata),
    .zone_loaded     (zone_loaded),
    .fill_active     (fill_active),
    .flush_cut       (flush_cut),
    .zone_in_flight  (zone_in_flight),
    .bmu_zone        (bmu_zone),
    .adapt_zone      (adapt_zone)
  );

  tjd_ahb #(
    .STATES (STATES)
  ) u_ahb (
    .hclk            (hclk),
    .hresetn         (ahb_hresetn),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .request_start   (request_start),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .bridge_ready    (bridge_ready),
    .bridge_ack      (bridge_ack),
    .bridge_rdata    (bridge_rdata),
    .core_in_reset   (core_in_reset)
  );

  tjd_cdc_bridge u_cdc (
    .scan_en           (scan_en),
    .hclk              (hclk),
    .hresetn           (ahb_hresetn),
    .ahb_start         (request_start),
    .ahb_address       (request_address),
    .ahb_write         (request_write),
    .ahb_wdata         (request_wdata),
    .ahb_ready         (bridge_ready),
    .ahb_ack           (bridge_ack),
    .ahb_rdata         (bridge_rdata),
    .ahb_core_in_reset (core_in_reset),
    .clk               (core_clk),
    .rst               (rst),
    .reg_request       (reg_request),
    .reg_address       (reg_address),
    .reg_write         (reg_write),
    .reg_wdata         (reg_wdata),
    .reg_done          (reg_done),
    .reg_rdata         (reg_rdata),
    .core_reset_flag   (core_reset_flag)
  );

endmodule
