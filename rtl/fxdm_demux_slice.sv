// One bit of the crossbar, taking bit b of the twelve input blocks to bit b of the twelve lanes
module fxdm_demux_slice
  import fxdm_pkg::*;
(
  input  logic                                     input_clk,
  input  logic                                     stage_clk,
  input  logic                                     client_clk,
  input  logic [MEMBERS*BLOCKS_PER_CYCLE-1:0]      block_bits,
  input  logic [LANES-1:0][MEMBERS-1:0]            member_select,
  input  logic [LANES-1:0][BLOCKS_PER_CYCLE-1:0]   position_select,
  output logic [LANES-1:0]                         lane_bits
);

  logic [MEMBERS*BLOCKS_PER_CYCLE-1:0]    block_q;
  logic [LANES-1:0][BLOCKS_PER_CYCLE-1:0] stage_q;

  // input register
  always_ff @(posedge input_clk) begin
    block_q <= block_bits;
  end

  // stage 1, member select per position
  always_ff @(posedge stage_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < BLOCKS_PER_CYCLE; position++) begin
        stage_q[lane][position] <=
            (member_select[lane][0] & block_q[position])
          | (member_select[lane][1] & block_q[BLOCKS_PER_CYCLE + position])
          | (member_select[lane][2] & block_q[2 * BLOCKS_PER_CYCLE + position])
          | (member_select[lane][3] & block_q[3 * BLOCKS_PER_CYCLE + position]);
      end
    end
  end

  // stage 2, position select into the client register
  always_ff @(posedge client_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bits[lane] <= |(position_select[lane] & stage_q[lane]);
    end
  end

endmodule
