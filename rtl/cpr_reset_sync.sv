// Reset synchronizer from an asynchronous active-low reset to a synchronous active-high one.
module cpr_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  // The kit's scan flops have no asynchronous reset, so the reset is sampled
  // like any other input and asserts two edges after it falls.
  logic meta;
  logic released;

  always_ff @(posedge clk) begin
    meta <= rst_n_async;
    released <= meta;
  end

  assign rst = ~released;

endmodule
