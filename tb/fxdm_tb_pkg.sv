// Testbench constants, data block identity and register addresses
package fxdm_tb_pkg;

  // stream structure
  localparam int MEMBER_PERIOD_BLOCKS = 40922;
  localparam int MEMBER_FRAME_BLOCKS = 8 * MEMBER_PERIOD_BLOCKS;
  localparam int PERIOD_DATA = 40920;
  localparam int GROUPS_PER_PERIOD = 13640;
  localparam int GROUPS_PER_FRAME = 8 * GROUPS_PER_PERIOD;
  localparam int INSTANCE_DATA = PERIOD_DATA / 2;
  localparam int HALVES_PER_PERIOD = GROUPS_PER_PERIOD;
  localparam int HALVES_PER_FRAME = GROUPS_PER_FRAME;
  localparam int FRAME_CYCLES_MIN = 109125;
  localparam int CAL_ENTRIES = 40;
  localparam int TABLE_COUNT = 4;
`ifdef FXDM_DEEP
  localparam int DESKEW_DEPTH = 1016;
  localparam int BUFFER_WORDS = 512;
  localparam int FILL_BITS = 10;
  localparam int THRESHOLD_BITS = 9;
`else
  localparam int DESKEW_DEPTH = 504;
  localparam int BUFFER_WORDS = 256;
  localparam int FILL_BITS = 9;
  localparam int THRESHOLD_BITS = 8;
`endif
  localparam int LATENCY_LIMIT = 18;
  localparam int THRESHOLD_MAX = (1 << THRESHOLD_BITS) - 1;
  localparam logic [31:0] THRESHOLD_MASK = 32'(THRESHOLD_MAX);

  // vector tables in tests/cases/tables.hex
  localparam int TABLE_FULL_A = 0;
  localparam int TABLE_FULL_B = 1;
  localparam int TABLE_REWRITE = 2;
  localparam int TABLE_SPARSE = 3;

  // register map
  localparam logic [11:0] ADDR_TABLE_A = 12'h000;
  localparam logic [11:0] ADDR_TABLE_B = 12'h800;
  localparam logic [11:0] ADDR_ID = 12'hF00;
  localparam logic [11:0] ADDR_CONFIG = 12'hF04;
  localparam logic [11:0] ADDR_CTRL = 12'hF08;
  localparam logic [11:0] ADDR_CAL_CTRL = 12'hF0C;
  localparam logic [11:0] ADDR_STATUS = 12'hF10;
  localparam logic [11:0] ADDR_RX_CAL = 12'hF14;
  localparam logic [11:0] ADDR_FILL01 = 12'hF18;
  localparam logic [11:0] ADDR_FILL23 = 12'hF1C;
  localparam logic [11:0] ADDR_HWM01 = 12'hF20;
  localparam logic [11:0] ADDR_HWM23 = 12'hF24;
  localparam logic [11:0] ADDR_CRC_COUNT0 = 12'hF40;
  localparam logic [11:0] ADDR_LOCK_LOSS_COUNT = 12'hF60;
  localparam logic [11:0] ADDR_SKEW_COUNT = 12'hF64;
  localparam logic [11:0] ADDR_OVERFLOW_COUNT = 12'hF68;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'hF6C;
  localparam logic [11:0] ADDR_CAL_COUNT = 12'hF70;
  localparam logic [11:0] ADDR_MF_LOSS_COUNT = 12'hF74;
  localparam logic [11:0] ADDR_HEADROOM = 12'hF80;
  localparam logic [11:0] ADDR_ECO_ALARM = 12'hF84;
  localparam logic [11:0] ADDR_UNMAPPED = 12'hE00;
  // identification; the deep derivative has an ID of its own
`ifdef FXDM_DEEP
  localparam logic [31:0] ID_VALUE = 32'h4658_4431;
`else
  localparam logic [31:0] ID_VALUE = 32'h4658_4D31;
`endif
  localparam logic [31:0] CONFIG_VALUE = {8'h00, 8'h04, 16'(DESKEW_DEPTH)};
  // A register write whose address phase align_address_phase places in a
  // core cycle commits in the core this many cycles later.
  localparam int COMMIT_LAG = 11;

  // mux_alarm bits
  localparam int ALARM_LOCK = 0;
  localparam int ALARM_MF_LOCK = 1;
  localparam int ALARM_CRC = 2;
  localparam int ALARM_SKEW = 3;
  localparam int ALARM_OVERFLOW = 4;
  localparam int ALARM_FRAME = 5;
  localparam int ALARM_CAL = 6;
  localparam int ALARM_AGREEMENT = 7;

  // The first failure ends the run. The calling process would go on to the
  // end of the time step, so fail() waits there until the simulation stops.
  // The monitors call stop_run() instead, which keeps their processes free
  // of delays and so faster to simulate.
  int failures = 0;

  function automatic void stop_run(string text);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    $finish;
  endfunction

  task automatic fail(string text);
    stop_run(text);
    #1;
  endtask

  // A data block names its member, instance, frame, OH period and index,
  // and a check field over them, so the client bus tells where each came from.
  function automatic logic [65:0] data_block(int member, int inst, int frame, int period, int index);
    logic [36:0] identity;
    logic [63:0] product;
    identity = {member[1:0], inst[0], frame[15:0], period[2:0], index[14:0]};
    product = 64'(identity) * 64'h9E37_79B9_7F4A_7C15;
    return {identity, product[63:37], 2'b10};
  endfunction

  // check field agrees, so the block is one of ours
  function automatic bit block_is_ours(logic [65:0] block);
    logic [36:0] identity;
    identity = block[65:29];
    return block == data_block(int'(identity[36:35]), int'(identity[34]), int'(identity[33:18]),
                               int'(identity[17:15]), int'(identity[14:0]));
  endfunction

  function automatic int block_frame(logic [65:0] block);
    return int'(block[62:47]);
  endfunction

  // Calendar position n from the first data of an OH frame: slot
  // (n div 8) mod 20 of instance n mod 8, instance 2m + 1 being B of member m.
  // Unsigned arithmetic here and below simulates several times faster.
  function automatic int unsigned block_position(logic [65:0] block);
    int unsigned index;
    index = 32'(block[46:44]) * 32'(INSTANCE_DATA) + 32'(block[43:29]);
    return {index[28:0], block[65:63]};
  endfunction

  function automatic logic [65:0] position_block(int frame, int unsigned position);
    int unsigned index;
    int unsigned period;
    index = position >> 3;
    period = index / 32'(INSTANCE_DATA);
    return data_block(int'(position[2:1]), int'(position[0]), frame, int'(period), int'(index - period * 32'(INSTANCE_DATA)));
  endfunction

  // position of a calendar position's block over its member's data
  function automatic int unsigned member_position(int unsigned position);
    int unsigned index;
    int unsigned period;
    index = position >> 3;
    period = index / 32'(INSTANCE_DATA);
    return period * 32'(PERIOD_DATA) + 2 * (index - period * 32'(INSTANCE_DATA)) + 32'(position[0]);
  endfunction

  function automatic logic [31:0] table_address(int cal, int entry, int word);
    return 32'((cal != 0 ? ADDR_TABLE_B : ADDR_TABLE_A) + 32 * entry + 4 * word);
  endfunction

endpackage
