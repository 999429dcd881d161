// Behavioural model of the kit's 256x128 SRAM macro for simulation
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // A write replaces the word and leaves rd_out unchanged, so read data only
  // ever follow a read.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end
  end

endmodule
