// AHB-Lite slave that decodes the register map and starts crossing handshakes.

module tjd_ahb #(
  parameter int STATES = 16
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  // AHB-LITE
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

  // CROSSING
  output logic        request_start,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        bridge_ready,     // previous handshake fully returned
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        core_in_reset
);

  localparam int PATTERNS = 2 * STATES;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  typedef enum logic [1:0] {
    IDLE,
    START,
    HANDSHAKE,
    ERROR
  } state_t;

  state_t      state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [9:0]  address_q;
  logic        write_q;
  logic [31:0] hrdata_q;

  // ADDRESS DECODE
  logic [9:0] word;
  logic       entry_in_range;
  logic       read_only;
  logic       writable;
  logic       accept;
  logic       legal;

  assign word = ahb_haddr[11:2];
  assign entry_in_range = {1'b0, word[4:0]} < 6'(PATTERNS);

  always_comb begin
    read_only = 1'b0;
    writable = 1'b0;
    case (word[9:5])
      5'd0: begin
        read_only = word[4:0] == 5'd0 || word[4:0] == 5'd3;
        writable = word[4:0] == 5'd1 || word[4:0] == 5'd2 || word[4:0] == 5'd4 || word[4:3] == 2'd1;
      end
      5'd1: writable = entry_in_range;
      5'd2: read_only = entry_in_range;
      default: ;
    endcase
  end

  assign accept = ahb_hsel && ahb_hready && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
  assign legal = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00 && !core_in_reset && (writable || (read_only && !ahb_hwrite));

  // HANDSHAKE START
  assign request_start = state == START && bridge_ready && !core_in_reset;
  assign request_address = address_q;
  assign request_write = write_q;
  assign request_wdata = ahb_hwdata;

  // TRANSFER STATE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          if (accept && legal) begin
            state <= START;
            hreadyout_q <= 1'b0;
          end else if (accept) begin
            state <= ERROR;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b1;
          end
        end
        START: begin
          if (core_in_reset) begin
            state <= ERROR;
            hresp_q <= 1'b1;
          end else if (bridge_ready) begin
            state <= HANDSHAKE;
          end
        end
        HANDSHAKE: begin
          if (bridge_ack) begin
            state <= IDLE;
            hreadyout_q <= 1'b1;
          end else if (core_in_reset) begin
            state <= ERROR;
            hresp_q <= 1'b1;
          end
        end
        ERROR: begin
          state <= IDLE;
          hreadyout_q <= 1'b1;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // ADDRESS PHASE REGISTERS
  logic address_enable;
  logic address_clk;

  assign address_enable = (state == IDLE && accept && legal) || !hresetn;

  tjd_clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!hresetn) begin
      address_q <= '0;
      write_q <= 1'b0;
    end else begin
      address_q <= word;
      write_q <= ahb_hwrite;
    end
  end

  // READ DATA
  // HRDATA is 0 except in the last cycle of a read. The returned word is
  // stable from the synchronized acknowledge on and is taken in that cycle
  // only.
  logic read_done;
  logic read_shown;
  logic rdata_enable;
  logic rdata_clk;

  assign read_done = state == HANDSHAKE && bridge_ack && !write_q;
  assign rdata_enable = read_done || read_shown || !hresetn;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_shown <= 1'b0;
    end else begin
      read_shown <= read_done;
    end
  end

  tjd_clock_gate u_rdata_gate (
    .clk         (hclk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!hresetn || !read_done) begin
      hrdata_q <= '0;
    end else begin
      hrdata_q <= bridge_rdata;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

endmodule
