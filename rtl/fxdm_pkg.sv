package fxdm_pkg;

  // block and stream sizes
  localparam int BLOCK_BITS = 66;
  localparam int BLOCKS_PER_CYCLE = 3;
  localparam int MEMBERS = 4;
  localparam int INSTANCES = 2 * MEMBERS;
  localparam int LANES = 12;

  // overhead structure per instance
  localparam int OH_PERIOD_BLOCKS = 20461;
  localparam int OH_BLOCKS_PER_FRAME = 8;
  localparam int FRAMES_PER_MULTIFRAME = 32;

  // deskew buffer
  localparam int WORD_BLOCKS = 6;
  localparam int BUFFER_WORDS = 256;
  localparam int RD_LAG = 4;
  localparam int RD_LAG_WORDS = RD_LAG / 2;
  localparam int DESKEW_DEPTH = 504;
  localparam int HALF_FRAME_CYCLES = 54562;

  // schedule tables
  localparam int CAL_ENTRIES = 40;
  localparam int ENTRY_BITS = 256;
  localparam int LANE_FIELD_BITS = 21;
  localparam int CLIENT_BITS = 16;

  // overhead field values
  localparam logic [1:0] SH_DATA = 2'b10;
  localparam logic [1:0] SH_CONTROL = 2'b01;
  localparam logic [7:0] OH_BLOCK_TYPE = 8'h4B;
  localparam logic [3:0] OH_O_CODE = 4'h5;
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

endpackage
