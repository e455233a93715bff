// Survivor store of four banks that rotate through write, merge and decode.
module tjd_survivor #(
  parameter int STATES = 16,
  parameter int DECISION_DELAY = 6  // steps from the input unit's output to the survivor word
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                step,
  input  logic [2*STATES-1:0] decision,
  input  logic                decision_fill,
  output logic [2*STATES-1:0] merge_word,
  output logic [2*STATES-1:0] decode_word,
  output logic                merge_fill,
  output logic                decode_fill,
  output logic [7:0]          trace_index
);

  localparam int WORD = 2 * STATES;
  localparam int BANKS = 4;

  // The tracebacks use the word of step N - DECISION_DELAY - 3 during the
  // cycle of step N, so the step counter starts that far below zero.
  localparam logic [9:0] COUNT_RESET = 10'(1024 - DECISION_DELAY - 3);

  // STEP COUNTER AND WRITE REGISTER

  logic       control_clk;
  logic       data_clk;
  logic [9:0] trace_step;  // step of the words the tracebacks use, modulo 8 blocks
  logic [9:0] write_step;

  logic [WORD-1:0] write_word;

  tjd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (step | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  tjd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      trace_step <= COUNT_RESET;
    end else begin
      trace_step <= trace_step + 10'd1;
    end
  end

  assign write_step = trace_step + 10'd2;
  assign trace_index = trace_step[7:0];

  always_ff @(posedge data_clk) begin
    write_word <= decision;
  end

  // BANK ROLES
  // Block h is written in its own period, merged in the next and decoded
  // three periods later. Both tracebacks walk their block from its last step.

  logic [2:0] write_block;
  logic [2:0] merge_block;
  logic [2:0] decode_block;
  logic [6:0] read_offset;

  assign write_block = write_step[9:7];
  assign merge_block = write_block - 3'd1;
  assign decode_block = write_block - 3'd3;
  assign read_offset = ~write_step[6:0];

  // BANKS

  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [7:0]       bank_address [BANKS];
  logic [31:0]      bank_wdata;
  logic [31:0]      bank_rdata [BANKS];

  assign bank_wdata = 32'(write_word);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic is_write;
    logic is_merge;
    logic is_decode;

    assign is_write = write_block[1:0] == 2'(b);
    assign is_merge = merge_block[1:0] == 2'(b);
    assign is_decode = decode_block[1:0] == 2'(b);

    assign bank_enable[b] = step & (is_write | is_merge | is_decode);
    assign bank_write[b] = is_write;

    always_comb begin
      if (is_merge) begin
        bank_address[b] = {merge_block[2], read_offset};
      end else if (is_decode) begin
        bank_address[b] = {decode_block[2], read_offset};
      end else begin
        bank_address[b] = {write_step[9], write_step[6:0]};
      end
    end

    tjd_sram_256x32 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_enable[b]),
      .we      (bank_write[b]),
      .addr    (bank_address[b]),
      .wdata   (bank_wdata),
      .rdata   (bank_rdata[b])
    );
  end

  // READ CAPTURE
  // Read data is taken into a holding register in the cycle after the read
  // and used two steps after the read. Two registers alternate by step parity
  // so that a gap of any length gives the same data at that step edge.

  logic       read_done;
  logic [1:0] merge_select;
  logic [1:0] decode_select;  // two banks behind the merge

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= step;
    end
  end

  always_ff @(posedge data_clk) begin
    merge_select <= merge_block[1:0];
  end

  assign decode_select = {~merge_select[1], merge_select[0]};

  logic [WORD-1:0] merge_hold [2];
  logic [WORD-1:0] decode_hold [2];

  // After the read's step edge the counter has moved on by one, so the
  // read's own parity is the complement of the counter's. Two steps later
  // the parity is the read's again.
  for (genvar i = 0; i < 2; i++) begin : g_hold
    logic            capture;
    logic            hold_clk;
    logic [WORD-1:0] merge_data;
    logic [WORD-1:0] decode_data;

    assign capture = read_done & (trace_step[0] != 1'(i));

    tjd_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      merge_data <= bank_rdata[merge_select][WORD-1:0];
      decode_data <= bank_rdata[decode_select][WORD-1:0];
    end

    assign merge_hold[i] = merge_data;
    assign decode_hold[i] = decode_data;
  end

  assign merge_word = merge_hold[trace_step[0]];
  assign decode_word = decode_hold[trace_step[0]];

  // FILL FLAGS
  // The banks have no spare bit, so the flags stand in registers that rotate with the blocks.
  // Writes run two steps ahead of the tracebacks. At a period's last step edge bit 0 already holds
  // the next block's first step, and the block that ends lies in bits 128 to 1.

  localparam int DEPTH = 128;

  logic             write_fill;
  logic [DEPTH:0]   write_flags;   // newest in bit 0
  logic [DEPTH-1:0] merge_flags;   // bit i is step 127 - i of the block
  logic [DEPTH-1:0] waiting_flags;
  logic [DEPTH-1:0] decode_flags;
  logic             period_end;
  logic             rotate_clk;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      write_fill <= 1'b0;
      write_flags <= '0;
    end else begin
      write_fill <= decision_fill;
      write_flags <= {write_flags[DEPTH-1:0], write_fill};
    end
  end

  assign period_end = trace_step[6:0] == 7'd127;

  tjd_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      ((step & period_end) | rst),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    if (rst) begin
      merge_flags <= '0;
      waiting_flags <= '0;
      decode_flags <= '0;
    end else begin
      merge_flags <= write_flags[DEPTH:1];
      waiting_flags <= merge_flags;
      decode_flags <= waiting_flags;
    end
  end

  assign merge_fill = merge_flags[trace_step[6:0]];
  assign decode_fill = decode_flags[trace_step[6:0]];

endmodule
