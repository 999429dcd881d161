// Reset synchronizers, core reset stretch and per-partition reset registers
module fxdm_top_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       ahb_clk,
  input  logic       ahb_resetn,
  output logic [3:0] member_rst_n,
  output logic       demux_rst_n,
  output logic       own_rst_n,
  output logic       ahb_rst_n
);

  logic       core_sync_rst_n;
  logic [2:0] stretch_count;
  logic       stretched_rst_n;

  fxdm_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .raw_rst_n(core_rst_n),
    .rst_n(core_sync_rst_n)
  );

  fxdm_reset_sync u_ahb_reset_sync (
    .clk(ahb_clk),
    .raw_rst_n(ahb_resetn),
    .rst_n(ahb_rst_n)
  );

  // hold the core reset 8 cycles longer
  always_ff @(posedge core_clk) begin
    if (!core_sync_rst_n) begin
      stretch_count <= '0;
      stretched_rst_n <= 1'b0;
    end else begin
      if (stretch_count != 3'd7)
        stretch_count <= stretch_count + 3'd1;
      stretched_rst_n <= (stretch_count == 3'd7);
    end
  end

  // one register per partition and one for the top's own logic
  always_ff @(posedge core_clk) begin
    member_rst_n <= {4{stretched_rst_n}};
    demux_rst_n <= stretched_rst_n;
    own_rst_n <= stretched_rst_n;
  end

endmodule
