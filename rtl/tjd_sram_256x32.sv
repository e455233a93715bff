// Survivor macro wrapper, read data one cycle after the access.
// The macro's clock passes a clock gate opened by the access enable, so the clock pin, whose
// energy is spent at every edge, toggles only in cycles with an access (specification, "Power
// plan", step P1). Scan shift opens the gate as it does every other gated bank's.
module tjd_sram_256x32 (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [31:0]    wdata,
  output logic [31:0]    rdata
);

  logic macro_clk;

  tjd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
