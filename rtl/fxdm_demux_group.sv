// A group of crossbar slices with its own copy of the select registers and clock gates.
// The member select of a lane and each copy of the half select drive three stage 1 gates in
// every slice, so a group of 11 slices keeps each select register at 33 loads and lets the
// copy sit beside its slices.
module fxdm_demux_group
  import fxdm_pkg::*;
#(
  parameter int SLICES = 11
) (
  input  logic                                                    clk,
  input  logic                                                    scan_en,
  input  logic                                                    even_load,
  input  logic                                                    odd_load,
  input  logic                                                    odd_advance,
  input  logic                                                    stage_load,
  input  logic                                                    client_load,
  input  logic                                                    half_next,
  input  logic [LANES-1:0][MEMBERS-1:0]                           member_select_next,
  input  logic [LANES-1:0][BLOCKS_PER_CYCLE-1:0]                  position_select_next,
  input  logic [SLICES-1:0][MEMBERS-1:0][BLOCKS_PER_CYCLE-1:0]    block_bits,
  output logic [SLICES-1:0][LANES-1:0]                            lane_bits
);

  logic even_clk;
  logic exchange_clk;
  logic odd_clk;
  logic stage_clk;
  logic client_clk;

  logic                                   exchange_select;
  logic [MEMBERS-1:0]                     half_select;
  logic [LANES-1:0][MEMBERS-1:0]          member_select;
  logic [LANES-1:0][BLOCKS_PER_CYCLE-1:0] position_select;

  // input clock gates
  fxdm_clock_gate u_even_gate (
    .clk(clk),
    .enable(even_load),
    .test_enable(scan_en),
    .gated_clk(even_clk)
  );

  fxdm_clock_gate u_exchange_gate (
    .clk(clk),
    .enable(even_load | odd_load),
    .test_enable(scan_en),
    .gated_clk(exchange_clk)
  );

  fxdm_clock_gate u_odd_gate (
    .clk(clk),
    .enable(odd_load),
    .test_enable(scan_en),
    .gated_clk(odd_clk)
  );

  // stage clock gates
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
    exchange_select <= odd_advance;
    half_select <= {MEMBERS{half_next}};
    member_select <= member_select_next;
    position_select <= position_select_next;
  end

  // slices
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    fxdm_demux_slice u_slice (
      .even_clk(even_clk),
      .exchange_clk(exchange_clk),
      .odd_clk(odd_clk),
      .stage_clk(stage_clk),
      .client_clk(client_clk),
      .exchange_select(exchange_select),
      .half_select(half_select),
      .block_bits(block_bits[slice]),
      .member_select(member_select),
      .position_select(position_select),
      .lane_bits(lane_bits[slice])
    );
  end

endmodule
