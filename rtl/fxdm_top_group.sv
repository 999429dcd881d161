// Group advance and frame mismatch check
module fxdm_top_group (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,
  input  logic [3:0] rd_ready,
  input  logic [3:0] rd_frame,
  input  logic [3:0] rd_frame_taken,
  output logic       grp_advance,
  output logic       grp_frame,
  output logic       mismatch_pulse
);

  logic [3:0] frame_flags;

  // Advance only while the readers run. Each reader sends a frame flag for
  // either value of the advance now out, and the top picks one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_advance <= 1'b0;
      frame_flags <= '0;
    end else begin
      grp_advance <= run && (&rd_ready);
      frame_flags <= grp_advance ? rd_frame_taken : rd_frame;
    end
  end

  assign grp_frame = frame_flags[0];

  // mismatch
  always_ff @(posedge clk) begin
    if (!rst_n)
      mismatch_pulse <= 1'b0;
    else
      mismatch_pulse <= grp_advance && (frame_flags != 4'b0000) && (frame_flags != 4'b1111);
  end

endmodule
