// Scheduled crossbar from the four members' groups onto the twelve client lanes in calendar
// order. The even group of each pair waits in the even register until the odd group arrives,
// and two blocks then change places so that the even register holds the first half of the
// pair and the odd register the second. Each half reads its own schedule entry, whose lane
// fields become half, member and position selects, and the two halves follow each other one
// cycle apart through the two crossbar stages, reaching the lanes four and five cycles after
// the odd advance.
module fxdm_demux
  import fxdm_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [791:0] member_data,
  input  logic         advance,
  input  logic         frame,
  input  logic         cal_next,
  output logic         cal_active,
  input  logic         sched_req,
  input  logic         sched_write,
  input  logic         sched_table,
  input  logic [5:0]   sched_entry,
  input  logic [2:0]   sched_word,
  input  logic [31:0]  sched_wdata,
  output logic         sched_done,
  output logic         sched_error,
  output logic [31:0]  sched_rdata,
  output logic [791:0] client_data,
  output logic [11:0]  client_valid,
  output logic [191:0] client_id,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int BLOCKS = MEMBERS * BLOCKS_PER_CYCLE;
  localparam int GROUP_SLICES = 11;
  localparam int GROUPS = BLOCK_BITS / GROUP_SLICES;

  // Calendar position within the half held by register block 3m + p. The first half is in
  // the even register and the second half in the odd register, after the exchange of
  // position 2 of members 2 and 3 with position 0 of members 0 and 1.
  localparam logic [3:0] FIRST_HALF_SOURCE [BLOCKS] = '{
    4'd0, 4'd1, 4'd8, 4'd2, 4'd3, 4'd10, 4'd4, 4'd5, 4'd9, 4'd6, 4'd7, 4'd11
  };
  localparam logic [3:0] SECOND_HALF_SOURCE [BLOCKS] = '{
    4'd0, 4'd4, 4'd5, 4'd2, 4'd6, 4'd7, 4'd1, 4'd8, 4'd9, 4'd3, 4'd10, 4'd11
  };

  logic             expect_odd;
  logic             frame_pair;
  logic             even_advance;
  logic             first_read;
  logic             second_read;
  logic             first_calendar;
  logic [1:0]       schedule_read;
  logic [5:0]       next_entry;
  logic [5:0]       following_entry;
  logic             read_calendar;
  logic [LANES-1:0] calendar_copy;
  logic             even_load;
  logic             second_half;
  logic [3:1]       read_q;

  logic [1:0]            access_enable;
  logic                  access_write;
  logic [5:0]            access_address;
  logic [ENTRY_BITS-1:0] write_data_a;
  logic [ENTRY_BITS-1:0] write_data_b;
  logic [ENTRY_BITS-1:0] table_a_data;
  logic [ENTRY_BITS-1:0] table_b_data;

  logic [LANES-1:0][MEMBERS-1:0]          member_select;
  logic [LANES-1:0][BLOCKS_PER_CYCLE-1:0] position_select;
  logic [LANES-1:0][BLOCKS_PER_CYCLE-1:0] position_select_q;
  logic [LANES-1:0][CLIENT_BITS-1:0]      id_next;
  logic [LANES-1:0][CLIENT_BITS-1:0]      id_stage2_q;
  logic [LANES-1:0][CLIENT_BITS-1:0]      id_stage3_q;
  logic [LANES-1:0]                       valid_next;
  logic [LANES-1:0]                       valid_stage2_q;
  logic [LANES-1:0]                       valid_stage3_q;
  logic                                   id_clk;

  logic [BLOCK_BITS-1:0][BLOCKS-1:0] slice_in;
  logic [BLOCK_BITS-1:0][LANES-1:0]  slice_out;

  assign scan_out = '0;

  // pair parity
  assign even_advance = advance & (frame | ~expect_odd);
  assign first_read = advance & ~frame & expect_odd;

  // schedule reads, the first half at the odd advance and the second half in the next cycle
  assign first_calendar = frame_pair ? cal_next : read_calendar;
  assign schedule_read[0] = (first_read & ~first_calendar) | (second_read & ~read_calendar);
  assign schedule_read[1] = (first_read & first_calendar) | (second_read & read_calendar);
  assign following_entry = (next_entry == 6'(CAL_ENTRIES - 1)) ? '0 : next_entry + 6'd1;

  // The entry counter returns to 0 at a frame's even advance, so the first half of that pair
  // reads entry 0 with no mux on the SRAM address. cal_active drives its port alone, because
  // the port's budget leaves almost nothing after the clock edge, and read_calendar is its
  // copy for the schedule reads. The lane copies select the fields of the SRAM that the last
  // half read. A single register would drive 252 selects, and taking them off the schedule
  // read keeps the SRAM pins close behind the ports.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      expect_odd <= 1'b0;
      frame_pair <= 1'b0;
      next_entry <= '0;
      cal_active <= 1'b0;
      read_calendar <= 1'b0;
      calendar_copy <= '0;
      even_load <= 1'b0;
      second_read <= 1'b0;
      second_half <= 1'b0;
      read_q <= '0;
    end else begin
      if (advance) begin
        expect_odd <= ~first_read;
      end
      if (even_advance) begin
        frame_pair <= frame;
      end
      if (even_advance && frame) begin
        next_entry <= '0;
      end else if (first_read || second_read) begin
        next_entry <= following_entry;
      end
      if (first_read && frame_pair) begin
        cal_active <= cal_next;
        read_calendar <= cal_next;
        calendar_copy <= {LANES{cal_next}};
      end
      even_load <= even_advance;
      second_read <= first_read;
      second_half <= second_read;
      read_q <= {read_q[2:1], first_read | second_read};
    end
  end

  // schedule tables
  fxdm_sram_64x256 u_table_a (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .schedule_read(schedule_read[0]),
    .schedule_address(next_entry),
    .access_enable(access_enable[0]),
    .access_write(access_write),
    .access_address(access_address),
    .write_data(write_data_a),
    .read_data(table_a_data)
  );

  fxdm_sram_64x256 u_table_b (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .schedule_read(schedule_read[1]),
    .schedule_address(next_entry),
    .access_enable(access_enable[1]),
    .access_write(access_write),
    .access_address(access_address),
    .write_data(write_data_b),
    .read_data(table_b_data)
  );

  fxdm_demux_access u_access (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sched_req(sched_req),
    .sched_write(sched_write),
    .sched_table(sched_table),
    .sched_entry(sched_entry),
    .sched_word(sched_word),
    .sched_wdata(sched_wdata),
    .schedule_read(schedule_read),
    .table_a_data(table_a_data),
    .table_b_data(table_b_data),
    .access_enable(access_enable),
    .access_write(access_write),
    .access_address(access_address),
    .write_data_a(write_data_a),
    .write_data_b(write_data_b),
    .sched_done(sched_done),
    .sched_error(sched_error),
    .sched_rdata(sched_rdata)
  );

  // entry decode
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [LANE_FIELD_BITS-1:0] field;
      logic [3:0]                 source;
      field = calendar_copy[lane] ? table_b_data[LANE_FIELD_BITS*lane +: LANE_FIELD_BITS]
                                  : table_a_data[LANE_FIELD_BITS*lane +: LANE_FIELD_BITS];
      source = field[CLIENT_BITS +: 4];
      id_next[lane] = field[CLIENT_BITS-1:0];
      valid_next[lane] = field[CLIENT_BITS + 4];
      member_select[lane] = '0;
      position_select[lane] = '0;
      // sources 12 to 15 match no block, so the lane carries zeros
      for (int block = 0; block < BLOCKS; block++) begin
        if (source == (second_half ? SECOND_HALF_SOURCE[block] : FIRST_HALF_SOURCE[block])) begin
          member_select[lane][block / BLOCKS_PER_CYCLE] = 1'b1;
          position_select[lane][block % BLOCKS_PER_CYCLE] = 1'b1;
        end
      end
    end
  end

  // lane field pipeline
  always_ff @(posedge core_clk) begin
    position_select_q <= position_select;
    id_stage2_q <= id_next;
    id_stage3_q <= id_stage2_q;
    valid_stage2_q <= valid_next;
    valid_stage3_q <= valid_stage2_q;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      client_valid <= '0;
    end else begin
      client_valid <= valid_stage3_q & {LANES{read_q[3]}};
    end
  end

  fxdm_clock_gate u_id_gate (
    .clk(core_clk),
    .enable(read_q[3]),
    .test_enable(scan_en),
    .gated_clk(id_clk)
  );

  always_ff @(posedge id_clk) begin
    client_id <= id_stage3_q;
  end

  // crossbar slices, west to east by bit
  always_comb begin
    for (int bit_index = 0; bit_index < BLOCK_BITS; bit_index++) begin
      for (int block = 0; block < BLOCKS; block++) begin
        slice_in[bit_index][block] = member_data[BLOCK_BITS*block + bit_index];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        client_data[BLOCK_BITS*lane + bit_index] = slice_out[bit_index][lane];
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    fxdm_demux_group #(
      .SLICES(GROUP_SLICES)
    ) u_group (
      .clk(core_clk),
      .scan_en(scan_en),
      .even_load(even_load),
      .odd_load(second_read),
      .odd_advance(first_read),
      .stage_load(read_q[2]),
      .client_load(read_q[3]),
      .half_next(second_half),
      .member_select_next(member_select),
      .position_select_next(position_select_q),
      .block_bits(slice_in[GROUP_SLICES*group +: GROUP_SLICES]),
      .lane_bits(slice_out[GROUP_SLICES*group +: GROUP_SLICES])
    );
  end

  // Checks start at the first reset, because the state before it is arbitrary.
  // The flag only feeds assertions, so synthesis leaves no cell for it.
  logic checks_on = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      checks_on <= 1'b1;
  end

  // The first half of a frame takes cal_next, which must have settled two cycles before.
  a_cal_next_stable : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !checks_on)
    first_read && frame_pair |-> cal_next == $past(cal_next) && cal_next == $past(cal_next, 2)
  );

endmodule
