// A group of crossbar slices with its own copy of the select registers and clock gates.
// The member select of a lane drives three stage 1 gates in every slice, so a group of
// 11 slices keeps each select register at 33 loads and lets the copy sit beside its slices.
module fxdm_demux_group
  import fxdm_pkg::*;
#(
  parameter int SLICES = 11
) (
  input  logic                                                 clk,
  input  logic                                                 scan_en,
  input  logic                                                 input_load,
  input  logic                                                 stage_load,
  input  logic                                                 client_load,
  input  logic [LANES-1:0][MEMBERS-1:0]                        member_select_next,
  input  logic [LANES-1:0][BLOCKS_PER_CYCLE-1:0]               position_select_next,
  input  logic [SLICES-1:0][MEMBERS*BLOCKS_PER_CYCLE-1:0]      block_bits,
  output logic [SLICES-1:0][LANES-1:0]                         lane_bits
);

  logic input_clk;
  logic stage_clk;
  logic client_clk;

  logic [LANES-1:0][MEMBERS-1:0]          member_select;
  logic [LANES-1:0][BLOCKS_PER_CYCLE-1:0] position_select;

  // stage clock gates
  fxdm_clock_gate u_input_gate (
    .clk(clk),
    .enable(input_load),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  fxdm_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  fxdm_clock_gate u_client_gate (
    .clk(clk),
    .enable(client_load),
    .test_enable(scan_en),
    .gated_clk(client_clk)
  );

  // select copies
  always_ff @(posedge clk) begin
    member_select <= member_select_next;
    position_select <= position_select_next;
  end

  // slices
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    fxdm_demux_slice u_slice (
      .input_clk(input_clk),
      .stage_clk(stage_clk),
      .client_clk(client_clk),
      .block_bits(block_bits[slice]),
      .member_select(member_select),
      .position_select(position_select),
      .lane_bits(lane_bits[slice])
    );
  end

endmodule
