// OH CRC-16 of one instance, with the CR and CA that a passing frame releases
module fxdm_member_overhead_crc
  import fxdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        select,
  input  logic        select_first,
  input  logic        select_second,
  input  logic        select_third,
  input  logic        select_in_lock,
  input  logic [63:0] select_payload,
  output logic        crc_error,
  output logic        requested,
  output logic        acknowledged
);

  function automatic logic [15:0] crc_update(input logic [15:0] value, input logic [63:0] data);
    logic [15:0] result;
    logic        feedback;

    result = value;
    for (int position = 0; position < 64; position++) begin
      feedback = data[position] ^ result[15];
      result = {result[14:0], 1'b0} ^ (feedback ? CRC_POLY : 16'h0000);
    end
    return result;
  endfunction

  // remainder over OH blocks 1 to 3
  // Block 3 shifts in its received CRC after the 48 covered bits, most
  // significant bit first, so a good frame leaves a zero remainder and one
  // 64-bit update serves all three blocks.
  logic [63:0] crc_data;
  logic [15:0] remainder;
  logic        check;
  logic        check_in_lock;
  logic        pending_requested;
  logic        pending_acknowledged;

  always_comb begin
    crc_data = select_payload;
    if (select_third) begin
      for (int position = 0; position < 16; position++)
        crc_data[48 + position] = select_payload[63 - position];
    end
  end

  always_ff @(posedge clk) begin
    if (select & (select_first | select_second | select_third))
      remainder <= crc_update(select_first ? CRC_INIT : remainder, crc_data);
    if (select & select_second) begin
      pending_requested <= select_payload[0];
      pending_acknowledged <= select_payload[1];
    end
    check_in_lock <= select_in_lock;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      check <= 1'b0;
    else
      check <= select & select_third;
  end

  // result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_error <= 1'b0;
      requested <= 1'b0;
      acknowledged <= 1'b0;
    end else begin
      crc_error <= check & check_in_lock & (remainder != 16'h0000);
      if (check && remainder == 16'h0000) begin
        requested <= pending_requested;
        acknowledged <= pending_acknowledged;
      end
    end
  end

endmodule
