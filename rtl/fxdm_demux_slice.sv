// One bit of the crossbar, taking bit b of the 24 register blocks of a pair to bit b of the twelve lanes
module fxdm_demux_slice
  import fxdm_pkg::*;
(
  input  logic                                     even_clk,
  input  logic                                     exchange_clk,
  input  logic                                     odd_clk,
  input  logic                                     stage_clk,
  input  logic                                     client_clk,
  input  logic                                     exchange_select,
  input  logic [MEMBERS-1:0]                       half_select,
  input  logic [MEMBERS-1:0][BLOCKS_PER_CYCLE-1:0] block_bits,
  input  logic [LANES-1:0][MEMBERS-1:0]            member_select,
  input  logic [LANES-1:0][BLOCKS_PER_CYCLE-1:0]   position_select,
  output logic [LANES-1:0]                         lane_bits
);

  logic [1:0][BLOCKS_PER_CYCLE-1:0]         even_low_q;
  logic [3:2][BLOCKS_PER_CYCLE-2:0]         even_high_q;
  logic [3:2]                               exchange_q;
  logic [MEMBERS-1:0][BLOCKS_PER_CYCLE-1:0] even_blocks;
  logic [MEMBERS-1:0][BLOCKS_PER_CYCLE-1:0] odd_q;
  logic [MEMBERS-1:0][BLOCKS_PER_CYCLE-1:0] half_blocks;
  logic [LANES-1:0][BLOCKS_PER_CYCLE-1:0]   stage_q;

  // even register
  always_ff @(posedge even_clk) begin
    even_low_q <= block_bits[1:0];
    even_high_q[2] <= block_bits[2][1:0];
    even_high_q[3] <= block_bits[3][1:0];
  end

  // Position 2 of members 2 and 3 loads with the even group and again with the odd group,
  // when it swaps places with position 0 of members 0 and 1. Each register then holds
  // one half of the pair.
  always_ff @(posedge exchange_clk) begin
    exchange_q[2] <= exchange_select ? block_bits[0][0] : block_bits[2][2];
    exchange_q[3] <= exchange_select ? block_bits[1][0] : block_bits[3][2];
  end

  assign even_blocks[1:0] = even_low_q;
  assign even_blocks[2] = {exchange_q[2], even_high_q[2]};
  assign even_blocks[3] = {exchange_q[3], even_high_q[3]};

  // odd register
  always_ff @(posedge odd_clk) begin
    odd_q[0] <= {block_bits[0][2:1], exchange_q[2]};
    odd_q[1] <= {block_bits[1][2:1], exchange_q[3]};
    odd_q[3:2] <= block_bits[3:2];
  end

  // stage 1, half and then member select per position
  always_comb begin
    for (int member = 0; member < MEMBERS; member++) begin
      half_blocks[member] = half_select[member] ? odd_q[member] : even_blocks[member];
    end
  end

  always_ff @(posedge stage_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < BLOCKS_PER_CYCLE; position++) begin
        stage_q[lane][position] <=
            (member_select[lane][0] & half_blocks[0][position])
          | (member_select[lane][1] & half_blocks[1][position])
          | (member_select[lane][2] & half_blocks[2][position])
          | (member_select[lane][3] & half_blocks[3][position]);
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
