// Core-domain configuration, status and zone-table command registers.

module tjd_regs #(
  parameter int STATES = 16,
  parameter int K = $clog2(STATES)
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // REGISTER ACCESS
  input  logic         request,
  input  logic [9:0]   address,          // word address
  input  logic         write,
  input  logic [31:0]  wdata,
  output logic         done,
  output logic [31:0]  rdata,
  output logic         core_reset_flag,

  // CONFIGURATION
  output logic         ctrl_enable,
  output logic         adapt_enable,
  output logic [8:0]   fill_gap,
  output logic [2:0]   mu,

  // TARGETS
  output logic         tw_en,
  output logic [K:0]   tw_index,
  output logic [5:0]   tw_value,
  output logic [K:0]   tr_index,
  input  logic [5:0]   tr_value,

  // VARIANCE WINDOW
  output logic [K:0]   var_index,
  input  logic [19:0]  var_value,

  // ZONE TABLE
  output logic         zt_req,
  output logic         zt_write,
  output logic [5:0]   zt_row,
  output logic [255:0] zt_wdata,
  input  logic         zt_done,
  input  logic [255:0] zt_rdata,

  // STATUS
  input  logic         zone_loaded,
  input  logic         fill_active,
  input  logic         flush_cut,
  input  logic         zone_in_flight,
  input  logic [5:0]   bmu_zone,
  input  logic [5:0]   adapt_zone
);

  localparam logic [15:0] ID_CODE = 16'h544A;
  localparam logic [7:0]  VERSION = 8'h02;

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_ADAPT = 10'd2;
  localparam logic [9:0] WORD_STATUS = 10'd3;
  localparam logic [9:0] WORD_ZT_CMD = 10'd4;

  localparam logic [1:0] CMD_READ = 2'd1;
  localparam logic [1:0] CMD_WRITE = 2'd2;

  // WRITE DECODE
  logic       write_request;
  logic       write_ctrl;
  logic       write_adapt;
  logic       write_zt_cmd;
  logic       write_target;
  logic [7:0] write_rowbuf;
  logic       zt_start;
  logic       zt_read_done;

  assign write_request = request && write;
  assign write_ctrl = write_request && address == WORD_CTRL;
  assign write_adapt = write_request && address == WORD_ADAPT;
  assign write_zt_cmd = write_request && address == WORD_ZT_CMD;
  assign write_target = write_request && address[9:5] == 5'd1;
  assign zt_start = write_zt_cmd && (wdata[9:8] == CMD_READ || wdata[9:8] == CMD_WRITE);
  assign zt_read_done = zt_req && zt_done && !zt_write;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_rowbuf[i] = write_request && address == 10'(8 + i);
    end
  end

  // CORE RESET FLAG
  // Held high in reset and for sixteen cycles after it. The AHB side sees it
  // and drops a request raised just before within about ten core cycles, and
  // the crossing waits for the flag to fall before it takes a request.
  logic [3:0] flag_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_count <= 4'd15;
      core_reset_flag <= 1'b1;
    end else begin
      if (flag_count != 4'd0) begin
        flag_count <= flag_count - 4'd1;
      end
      core_reset_flag <= flag_count != 4'd0;
    end
  end

  // ACCESS COMPLETION
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      zt_req <= 1'b0;
    end else begin
      done <= (request && !zt_start) || (zt_req && zt_done);
      if (zt_start) begin
        zt_req <= 1'b1;
      end else if (zt_done) begin
        zt_req <= 1'b0;
      end
    end
  end

  // FLUSH_CUT
  // Sticky. A STATUS read returns it in the cycle that completes the read, which clears it; a cut
  // in that same cycle is kept for the next read.
  logic status_read;
  logic flush_cut_seen;

  assign status_read = done && !write && address == WORD_STATUS;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_cut_seen <= 1'b0;
    end else begin
      flush_cut_seen <= flush_cut || (flush_cut_seen && !status_read);
    end
  end

  // CTRL
  logic ctrl_clk;

  tjd_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_ctrl || rst),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      ctrl_enable <= 1'b1;
      adapt_enable <= 1'b0;
      fill_gap <= 9'd256;
    end else begin
      ctrl_enable <= wdata[0];
      adapt_enable <= wdata[1];
      fill_gap <= wdata[24:16];
    end
  end

  // ADAPT
  logic adapt_clk;

  tjd_clock_gate u_adapt_gate (
    .clk         (clk),
    .enable      (write_adapt || rst),
    .test_enable (scan_en),
    .gated_clk   (adapt_clk)
  );

  always_ff @(posedge adapt_clk) begin
    if (rst) begin
      mu <= 3'd5;
    end else begin
      mu <= wdata[2:0];
    end
  end

  // ZT_CMD
  // The row and operation stay in place while the command waits for the port.
  logic zt_cmd_clk;

  tjd_clock_gate u_zt_cmd_gate (
    .clk         (clk),
    .enable      (write_zt_cmd || rst),
    .test_enable (scan_en),
    .gated_clk   (zt_cmd_clk)
  );

  always_ff @(posedge zt_cmd_clk) begin
    if (rst) begin
      zt_row <= '0;
      zt_write <= 1'b0;
    end else begin
      zt_row <= wdata[5:0];
      zt_write <= wdata[9:8] == CMD_WRITE;
    end
  end

  // ROW BUFFER
  logic [31:0] rowbuf [8];

  for (genvar i = 0; i < 8; i++) begin : g_rowbuf
    logic        word_clk;
    logic [31:0] word_q;

    tjd_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (write_rowbuf[i] || zt_read_done || rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        word_q <= '0;
      end else if (zt_read_done) begin
        word_q <= zt_rdata[32*i +: 32];
      end else begin
        word_q <= wdata;
      end
    end

    assign rowbuf[i] = word_q;
    assign zt_wdata[32*i +: 32] = word_q;
  end

  // TARGET WRITE BUS
  logic target_clk;

  tjd_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (write_target || rst),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    if (rst) begin
      tw_index <= '0;
      tw_value <= '0;
    end else begin
      tw_index <= address[K:0];
      tw_value <= wdata[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tw_en <= 1'b0;
    end else begin
      tw_en <= write_target;
    end
  end

  // READ MUX
  // Table read-back and the variance window are combinational in the
  // adaptation unit and are sampled with done, a cycle after the request.
  assign tr_index = address[K:0];
  assign var_index = address[K:0];

  always_comb begin
    rdata = '0;
    case (address[9:5])
      5'd0: begin
        case (address[4:0])
          WORD_ID[4:0]: rdata = {ID_CODE, VERSION, 8'(STATES)};
          WORD_CTRL[4:0]: rdata = {7'd0, fill_gap, 14'd0, adapt_enable, ctrl_enable};
          WORD_ADAPT[4:0]: rdata = {29'd0, mu};
          WORD_STATUS[4:0]: rdata = {10'd0, adapt_zone, 2'd0, bmu_zone, 4'd0, flush_cut_seen, zone_in_flight, fill_active,
                                     zone_loaded};
          WORD_ZT_CMD[4:0]: rdata = {26'd0, zt_row};
          default: begin
            if (address[4:3] == 2'd1) begin
              rdata = rowbuf[address[2:0]];
            end
          end
        endcase
      end
      5'd1: rdata = {26'd0, tr_value};
      5'd2: rdata = {12'd0, var_value};
      default: ;
    endcase
  end

endmodule
