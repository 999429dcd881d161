// Scheduled crossbar from the four members' groups onto the twelve client lanes. Each advance
// reads one schedule entry from the calendar's SRAM, whose lane fields become member and
// position selects one cycle later. The crossbar is sliced by bit and runs in two registered
// stages, a member select and then a position select, with the client lanes four cycles
// after the advance.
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

  logic             schedule_calendar;
  logic [1:0]       schedule_read;
  logic [5:0]       schedule_entry;
  logic [5:0]       next_entry;
  logic [5:0]       following_entry;
  logic [LANES-1:0] calendar_copy;
  logic [3:1]       advance_q;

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

  // schedule read
  assign schedule_calendar = frame ? cal_next : cal_active;
  assign schedule_read[0] = advance & ~schedule_calendar;
  assign schedule_read[1] = advance & schedule_calendar;
  assign schedule_entry = frame ? '0 : next_entry;
  assign following_entry = (next_entry == 6'(CAL_ENTRIES - 1)) ? '0 : next_entry + 6'd1;

  // The lane copies of cal_active select the fields of the SRAM that the last advance read.
  // A single register would drive 252 selects, and taking them off the schedule read keeps
  // the SRAM pins close behind the ports.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      next_entry <= '0;
      cal_active <= 1'b0;
      calendar_copy <= '0;
      advance_q <= '0;
    end else begin
      if (advance) begin
        next_entry <= frame ? 6'd1 : following_entry;
      end
      if (advance && frame) begin
        cal_active <= cal_next;
        calendar_copy <= {LANES{cal_next}};
      end
      advance_q <= {advance_q[2:1], advance};
    end
  end

  // schedule tables
  fxdm_sram_64x256 u_table_a (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .schedule_read(schedule_read[0]),
    .schedule_address(schedule_entry),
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
    .schedule_address(schedule_entry),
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
      for (int member = 0; member < MEMBERS; member++) begin
        for (int position = 0; position < BLOCKS_PER_CYCLE; position++) begin
          if (source == 4'(BLOCKS_PER_CYCLE*member + position)) begin
            member_select[lane][member] = 1'b1;
            position_select[lane][position] = 1'b1;
          end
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
      client_valid <= valid_stage3_q & {LANES{advance_q[3]}};
    end
  end

  fxdm_clock_gate u_id_gate (
    .clk(core_clk),
    .enable(advance_q[3]),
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
      .input_load(advance_q[1]),
      .stage_load(advance_q[2]),
      .client_load(advance_q[3]),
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

  // A frame advance takes cal_next, which must have settled two cycles before.
  a_cal_next_stable : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !checks_on)
    advance && frame |-> cal_next == $past(cal_next) && cal_next == $past(cal_next, 2)
  );

endmodule
