// Four-phase request and acknowledge handshake between hclk and core_clk.

module tjd_cdc_bridge (
  input  logic        scan_en,

  // AHB SIDE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_start,
  input  logic [9:0]  ahb_address,
  input  logic        ahb_write,
  input  logic [31:0] ahb_wdata,
  output logic        ahb_ready,
  output logic        ahb_ack,
  output logic [31:0] ahb_rdata,
  output logic        ahb_core_in_reset,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst,
  output logic        reg_request,
  output logic [9:0]  reg_address,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        core_reset_flag
);

  // ==========================================================================
  // AHB SIDE
  // ==========================================================================

  logic        request_q;
  logic        ack_sync;
  logic        flag_sync;
  logic [9:0]  hold_address;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic [31:0] hold_rdata;
  logic        ack_q;

  // ACKNOWLEDGE SYNCHRONIZER
  // Resets high. After an AHB reset a new request then waits until the
  // acknowledge of a cut handshake has been seen low.
  tjd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (hclk),
    .rst      (!hresetn),
    .async_in (ack_q),
    .sync_out (ack_sync)
  );

  // CORE RESET FLAG SYNCHRONIZER
  // Resets low because a transfer in the first cycle after an AHB reset must
  // be served.
  tjd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_flag_sync (
    .clk      (hclk),
    .rst      (!hresetn),
    .async_in (core_reset_flag),
    .sync_out (flag_sync)
  );

  // REQUEST
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request_q <= 1'b0;
    end else if (ahb_start) begin
      request_q <= 1'b1;
    end else if (ack_sync || flag_sync) begin
      request_q <= 1'b0;
    end
  end

  assign ahb_ready = !request_q && !ack_sync;
  assign ahb_ack = request_q && ack_sync;
  assign ahb_rdata = hold_rdata;
  assign ahb_core_in_reset = flag_sync;

  // REQUEST HOLDING REGISTERS
  // Not reset, to avoid changing a word that the core may still sample.
  logic hold_clk;

  tjd_clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (ahb_start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address <= ahb_address;
    hold_write <= ahb_write;
    hold_wdata <= ahb_wdata;
  end

  // ==========================================================================
  // CORE SIDE
  // ==========================================================================

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    BUSY,
    ACK
  } core_state_t;

  core_state_t core_state;
  logic        request_sync;
  logic        abandoned;
  logic        capture;
  logic        finish;
  logic        rdata_load;

  // REQUEST SYNCHRONIZER
  // Resets high. After a core reset a request left over from before is taken
  // only once it has been seen low.
  tjd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  assign capture = core_state == IDLE && request_sync;
  assign finish = core_state == BUSY && reg_done;
  assign rdata_load = finish && request_sync && !abandoned;

  // HANDSHAKE STATE
  // A request that drops while the core is busy was cut by an AHB reset.
  // The operation still completes once but raises no acknowledge, which a
  // new request already waiting would otherwise take as its own.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_state <= WAIT_LOW;
      ack_q <= 1'b0;
      abandoned <= 1'b0;
      reg_request <= 1'b0;
    end else begin
      reg_request <= capture;
      case (core_state)
        // A request raised before the AHB side saw the flag is answered ERROR
        // there, so it must not run here: wait for the flag to fall as well.
        WAIT_LOW: begin
          if (!request_sync && !core_reset_flag) begin
            core_state <= IDLE;
          end
        end
        IDLE: begin
          abandoned <= 1'b0;
          if (request_sync) begin
            core_state <= BUSY;
          end
        end
        BUSY: begin
          if (!request_sync) begin
            abandoned <= 1'b1;
          end
          if (rdata_load) begin
            core_state <= ACK;
            ack_q <= 1'b1;
          end else if (finish) begin
            core_state <= IDLE;
          end
        end
        ACK: begin
          if (!request_sync) begin
            core_state <= IDLE;
            ack_q <= 1'b0;
          end
        end
        default: core_state <= WAIT_LOW;
      endcase
    end
  end

  // CAPTURED REQUEST
  // The held request is copied at the first edge that sees the synchronized
  // request high, at most four core cycles after it rose. After a reset cuts
  // a request the AHB side waits at least three hclk cycles before it reloads
  // the holding registers, which covers that time at the specified clocks.
  logic capture_enable;
  logic capture_clk;

  assign capture_enable = capture || rst;

  tjd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      reg_address <= '0;
      reg_write <= 1'b0;
      reg_wdata <= '0;
    end else begin
      reg_address <= hold_address;
      reg_write <= hold_write;
      reg_wdata <= hold_wdata;
    end
  end

  // READ DATA HOLDING REGISTER
  // No reset, and loaded only as the acknowledge rises.
  logic rdata_clk;

  tjd_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    hold_rdata <= reg_rdata;
  end

endmodule
