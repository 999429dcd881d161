// Behavioural model of the kit's 64x256 SRAM macro for simulation
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // A write leaves rd_out unchanged, so read data only ever follow a read.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end
  end

endmodule
