// Sample and flag delay line over two banks, four steps to a row.
module tjd_delay #(
  parameter int DECISION_DELAY = 6  // steps from the input unit's output to the survivor word
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       step,
  input  logic [5:0] y0,
  input  logic [5:0] y1,
  input  logic       real_step,
  input  logic       sector_start,
  input  logic       zone_change,
  output logic [5:0] delayed_y0,
  output logic [5:0] delayed_y1,
  output logic       delayed_real,
  output logic       delayed_sector_start,
  output logic       delayed_zone_change
);

  // Same figure as the traceback's decided delay
  localparam int DELAY = DECISION_DELAY + 516;

  // Row q is written at step 4q + 4 and read two to four steps before it is
  // loaded into the output register at step 4q + DELAY - 1. The read moves
  // one step earlier where it would fall in the write's step slot.
  localparam int READ_SHIFT = ((DELAY - 3) % 4 == 0) ? 1 : 0;
  localparam int READ_LEAD = DELAY - 3 - READ_SHIFT;
  localparam logic [1:0] LOAD_SLOT = 2'(2 + READ_SHIFT);
  localparam logic [10:0] WRITE_RESET = 11'(2048 - 4);
  localparam logic [10:0] READ_BEHIND = 11'(READ_LEAD - 4);

  // STEP COUNTER
  // Both positions are a row over both banks and a step slot.

  logic        control_clk;
  logic [10:0] write_step;
  logic [10:0] read_step;

  tjd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (step | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      write_step <= WRITE_RESET;
    end else begin
      write_step <= write_step + 11'd1;
    end
  end

  assign read_step = write_step - READ_BEHIND;

  // ROW ASSEMBLY

  localparam int ENTRY = 15;

  logic [ENTRY-1:0] entry;
  logic [ENTRY-1:0] lane [4];

  assign entry = {zone_change, sector_start, real_step, y1, y0};

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic             lane_clk;
    logic [ENTRY-1:0] lane_data;

    tjd_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (step & (write_step[1:0] == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= entry;
    end

    assign lane[i] = lane_data;
  end

  // BANKS
  // The row is written in slot 0 of the following group, while lane 0 takes
  // the group's first step at the same edge.

  logic        write_slot;
  logic        read_slot;
  logic [63:0] row_wdata;
  logic [63:0] row_rdata [2];

  assign write_slot = write_step[1:0] == 2'd0;
  assign read_slot = read_step[1:0] == 2'd0;
  assign row_wdata = {1'b0, lane[3], 1'b0, lane[2], 1'b0, lane[1], 1'b0, lane[0]};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       bank_enable;
    logic       bank_write;
    logic [7:0] bank_address;

    assign bank_write = write_slot & (write_step[10] == 1'(b));
    assign bank_enable = step & (bank_write | (read_slot & (read_step[10] == 1'(b))));
    assign bank_address = write_slot ? write_step[9:2] : read_step[9:2];

    tjd_sram_256x64 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_enable),
      .we      (bank_write),
      .addr    (bank_address),
      .wdata   (row_wdata),
      .rdata   (row_rdata[b])
    );
  end

  // READ CAPTURE
  // The row is taken into the holding register in the cycle after its read.
  // The read's bank is still in the counter because only the slot has moved.

  logic             read_done;
  logic             hold_clk;
  logic [63:0]      read_row;
  logic [ENTRY-1:0] hold [4];
  logic [3:0]       unused_spare;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= step & read_slot;
    end
  end

  tjd_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  assign read_row = row_rdata[read_step[10]];
  assign unused_spare = {read_row[63], read_row[47], read_row[31], read_row[15]};

  always_ff @(posedge hold_clk) begin
    for (int i = 0; i < 4; i++) begin
      hold[i] <= read_row[16*i +: ENTRY];
    end
  end

  // OUTPUT SHIFT REGISTER

  logic             data_clk;
  logic [ENTRY-1:0] out_lane [4];

  tjd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (read_step[1:0] == LOAD_SLOT) begin
      out_lane <= hold;
    end else begin
      out_lane[0] <= out_lane[1];
      out_lane[1] <= out_lane[2];
      out_lane[2] <= out_lane[3];
      out_lane[3] <= '0;
    end
  end

  assign delayed_y0 = out_lane[0][5:0];
  assign delayed_y1 = out_lane[0][11:6];
  assign delayed_real = out_lane[0][12];
  assign delayed_sector_start = out_lane[0][13];
  assign delayed_zone_change = out_lane[0][14];

endmodule
