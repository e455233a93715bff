// Shift harness that sends a random pattern through every scan chain of a tjd netlist.
`timescale 1ns/1ps

module tjd_scan_tb;

  import tjd_scan_chains::*;

  localparam real PERIOD_NS = 10.0;
  localparam real DRIVE_NS = 1.0;
  localparam int REPORT_LIMIT = 4;

  // CLOCKS
  // Both clocks run at the shift frequency in phase, since no chain crosses
  // between them.

  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial forever #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  initial forever #(PERIOD_NS / 2.0) hclk = ~hclk;

  // DESIGN

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        dec_valid;
  logic [1:0]  dec_bits;
  logic        dec_sector_start;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  tjd dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b1),
    .hclk             (hclk),
    .smp_valid        (1'b0),
    .smp_sample0      (6'd0),
    .smp_sample1      (6'd0),
    .smp_sector_start (1'b0),
    .smp_zone         (6'd0),
    .dec_valid        (dec_valid),
    .dec_bits         (dec_bits),
    .dec_sector_start (dec_sector_start),
    .ahb_hresetn      (1'b1),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (12'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // SHIFT AND COMPARE
  // Bit k enters before rising edge k + 1. Every scan flop drives only QN,
  // so a chain of L flops returns it inverted when L is odd, after edge k + L.
  // The run lasts twice the longest chain and 64 edges more, so every chain
  // flushes at least its own length of pattern.

  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int longest = 0;
  int shortest = 1 << 30;
  int failed_chains = 0;
  int total_compared = 0;

  initial begin
    void'($urandom(11));
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
      shortest = (LENGTH[chain] < shortest) ? LENGTH[chain] : shortest;
      first_mismatch[chain] = -1;
    end

    for (int edge_count = 0; edge_count <= 2 * longest + 64; edge_count++) begin
      if (edge_count > 0) begin
        @(posedge core_clk);
        #(DRIVE_NS);
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][edge_count - LENGTH[chain]] ^ LENGTH[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = edge_count;
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = 1'($urandom);
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_compared += compared[chain];
      if (mismatches[chain] != 0) begin
        failed_chains++;
        if (failed_chains <= REPORT_LIMIT) begin
          $display("chain %0d of %0d flops: %0d of %0d bits wrong, first after edge %0d", chain, LENGTH[chain],
                   mismatches[chain], compared[chain], first_mismatch[chain]);
        end
      end
    end
    if (failed_chains != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains do not return their pattern", failed_chains, CHAINS);
      $error("scan shift mismatch");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains of %0d to %0d flops, %0d bits compared", CHAINS, shortest, longest,
               total_compared);
    end
    $finish;
  end

endmodule
