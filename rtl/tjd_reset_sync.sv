// Core reset synchronizer from the asynchronous pin to a synchronous reset.
module tjd_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  // Both edges of the pin pass the two flops. The flops carry no reset pin
  // because no scan flop of the kit has an asynchronous reset.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= ~rst_n_async;
    rst <= meta;
  end

endmodule
