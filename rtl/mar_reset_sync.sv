// Two-flop reset synchronizer; gives an active-high synchronous reset
module mar_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  // Both stages sample the reset pin as it is, so that nothing but the first stage
  // sees the asynchronous level. Assertion and release each take two edges.
  always_ff @(posedge clk) begin
    stage1_n <= rst_n_async;
    stage2_n <= stage1_n;
  end

  assign rst = ~stage2_n;

endmodule
