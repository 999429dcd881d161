// Reset synchronizer. The raw reset is sampled like any asynchronous input,
// because the kit's scan flops have no asynchronous reset; the clock runs
// during reset, and the logic behind stretches the reset.
module fxdm_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
