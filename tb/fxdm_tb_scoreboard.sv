// Client bus checker: every advance against the schedule tables
module fxdm_tb_scoreboard
  import fxdm_tb_pkg::*;
(
  input logic         clk,
  input int           cycle,
  input logic [791:0] client_data,
  input logic [11:0]  client_valid,
  input logic [191:0] client_id,
  input logic [7:0]   mux_alarm
);

  typedef enum int {QUIET, RUN, RESTART} mode_t;

  logic [255:0] tables [TABLE_COUNT * CAL_ENTRIES];
  logic [65:0] source_block [16];
  int source_frame;
  int source_group;
  logic [20:0] fields [TABLE_COUNT * CAL_ENTRIES * 12];
  int content [2];

  bit enabled;
  mode_t mode;
  bit synced;
  int frame_now;
  int group_now;
  bit cal_now;
  int starts;
  int start_frame;
  int advances;
  int last_advance_cycle;
  int stall_limit;
  int hold_from;
  int boundary_cycle [64];
  int alarm_count [8];
  logic [791:0] last_data;
  logic [191:0] last_id;
  logic [7:0] last_alarm;

  // throughput and latency window, in groups counted over frames
  int measure_from;
  int measure_to;
  int measure_start_cycle;
  int measure_end_cycle;
  longint measure_blocks;
  bit measuring;
  bit measured;
  int latency_member;
  int latency_max;
  int latency_min;

  // The reference model's client bus for sample groups of frame 16, per
  // table, group and lane: {valid, client, data}.
  localparam int MODEL_FRAME = 16;
  localparam int MODEL_GROUPS = 14;
  logic [82:0] model_lanes [2 * MODEL_GROUPS * 12];

  task automatic check_against_model();
    int groups [MODEL_GROUPS];
    int table_of [2];
    groups = '{0, 1, 2, 3, 4, 5, 6, 7, 38, 39, 40, GROUPS_PER_PERIOD - 1, GROUPS_PER_PERIOD, GROUPS_PER_FRAME - 1};
    table_of = '{TABLE_FULL_A, TABLE_SPARSE};
    for (int t = 0; t < 2; t++)
      for (int g = 0; g < MODEL_GROUPS; g++) begin
        load_sources(MODEL_FRAME, groups[g]);
        for (int lane = 0; lane < 12; lane++) begin
          logic [20:0] field;
          field = lane_field(table_of[t], groups[g], lane);
          if (model_lanes[(t * MODEL_GROUPS + g) * 12 + lane] != {field[20], field[15:0], source_block[field[19:16]]})
            fail($sformatf("bench and reference model disagree: table %0d group %0d lane %0d", table_of[t],
                           groups[g], lane));
        end
      end
  endtask

  initial begin
    $readmemh("tests/cases/expect_groups.hex", model_lanes);
    $readmemh("tests/cases/tables.hex", tables);
    for (int entry = 0; entry < TABLE_COUNT * CAL_ENTRIES; entry++)
      for (int lane = 0; lane < 12; lane++)
        fields[entry * 12 + lane] = tables[entry][21 * lane +: 21];
    content[0] = TABLE_FULL_A;
    content[1] = TABLE_FULL_B;
    enabled = 1'b0;
    mode = QUIET;
    synced = 1'b0;
    frame_now = 0;
    group_now = 0;
    cal_now = 1'b0;
    starts = 0;
    start_frame = -1;
    advances = 0;
    last_advance_cycle = 0;
    stall_limit = 40;
    hold_from = 0;
    measure_from = 0;
    measure_to = 0;
    measure_start_cycle = 0;
    measure_end_cycle = 0;
    measure_blocks = 0;
    measuring = 1'b0;
    measured = 1'b0;
    latency_member = -1;
    latency_max = 0;
    latency_min = 1 << 30;
    source_frame = -1;
    source_group = -1;
    last_data = '0;
    last_id = '0;
    last_alarm = '0;
    for (int f = 0; f < 64; f++)
      boundary_cycle[f] = 0;
    for (int b = 0; b < 8; b++)
      alarm_count[b] = 0;
    check_against_model();
  end

  function automatic logic [20:0] lane_field(int table_index, int group, int lane);
    return fields[(table_index * CAL_ENTRIES + group % CAL_ENTRIES) * 12 + lane];
  endfunction

  // A core reset cancels the valid bits of advances in flight, whose data
  // may still arrive; hold_from marks where the hold rule applies again.

  // traffic from now on may stop and restart at a new alignment
  task automatic allow_restart();
    mode = RESTART;
  endtask

  task automatic expect_quiet();
    mode = QUIET;
    synced = 1'b0;
  endtask

  task automatic expect_run();
    mode = RUN;
  endtask

  // One advance against the expectation for a group: agrees() is the fast
  // test, difference() names the first lane that disagrees. Sources 12 to 15
  // give a block of zeros.

  function automatic void load_sources(int data_frame, int group);
    if (data_frame == source_frame && group == source_group)
      return;
    for (int i = 0; i < 12; i++)
      source_block[i] = frame_block(i / 3, data_frame, 3 * group + i % 3);
    for (int i = 12; i < 16; i++)
      source_block[i] = '0;
    source_frame = data_frame;
    source_group = group;
  endfunction

  function automatic bit agrees(int data_frame, int group, bit cal);
    int table_index;
    load_sources(data_frame, group);
    table_index = content[cal];
    for (int lane = 0; lane < 12; lane++) begin
      logic [20:0] field;
      field = lane_field(table_index, group, lane);
      if (client_valid[lane] != field[20] || client_id[16 * lane +: 16] != field[15:0])
        return 1'b0;
      if (client_data[66 * lane +: 66] != source_block[field[19:16]])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string difference(int data_frame, int group, bit cal);
    int table_index;
    load_sources(data_frame, group);
    table_index = content[cal];
    for (int lane = 0; lane < 12; lane++) begin
      logic [20:0] field;
      int source;
      field = lane_field(table_index, group, lane);
      source = int'(field[19:16]);
      if (client_valid[lane] != field[20])
        return $sformatf("lane %0d valid %0b, expected %0b (frame %0d group %0d calendar %0d)",
                         lane, client_valid[lane], field[20], data_frame, group, cal);
      if (client_id[16 * lane +: 16] != field[15:0])
        return $sformatf("lane %0d client %04h, expected %04h (frame %0d group %0d calendar %0d)",
                         lane, client_id[16 * lane +: 16], field[15:0], data_frame, group, cal);
      if (client_data[66 * lane +: 66] != source_block[source])
        return $sformatf("lane %0d data %017h, expected %017h from source %0d (frame %0d group %0d calendar %0d)",
                         lane, client_data[66 * lane +: 66], source_block[source], source, data_frame, group,
                         cal);
    end
    return "no difference";
  endfunction

  // first group of a new alignment, decoded from a block of ours
  task automatic restart();
    int found;
    logic [65:0] block;
    found = -1;
    for (int lane = 0; lane < 12; lane++) begin
      block = client_data[66 * lane +: 66];
      if (found < 0 && client_valid[lane] && block_is_ours(block))
        found = lane;
    end
    if (found < 0)
      fail($sformatf("cycle %0d: an advance after alignment carries no known block", cycle));
    block = client_data[66 * found +: 66];
    if (block_position(block) / 3 != 0)
      fail($sformatf("cycle %0d: the first advance after alignment delivers group %0d of frame %0d, not group 0",
                     cycle, block_position(block) / 3, block_frame(block)));
    frame_now = block_frame(block);
    group_now = 0;
    cal_now = fxdm_tb.streams.c_sent[frame_now % 64][0];
    fxdm_tb.streams.cal_next = cal_now;
    fxdm_tb.streams.cal_of_frame[frame_now % 64] = cal_now;
    synced = 1'b1;
    starts++;
    start_frame = frame_now;
    mode = RUN;
    $display("cycle %0d: aligned, frame %0d on calendar %0d", cycle, frame_now, cal_now);
    if (!agrees(frame_now, group_now, cal_now))
      fail($sformatf("cycle %0d: %s", cycle, difference(frame_now, group_now, cal_now)));
  endtask

  task automatic advance();
    if (mode == QUIET)
      fail($sformatf("cycle %0d: client traffic where none is expected (valid %03h)", cycle, client_valid));
    if (!synced) begin
      restart();
    end else begin
      int next_frame;
      int next_group;
      bit next_cal;
      next_frame = frame_now;
      next_group = group_now + 1;
      if (next_group == GROUPS_PER_FRAME) begin
        next_group = 0;
        next_frame++;
      end
      next_cal = next_group == 0 ? fxdm_tb.streams.cal_of_frame[next_frame % 64] : cal_now;
      if (!agrees(next_frame, next_group, next_cal)) begin
        if (mode != RESTART)
          fail($sformatf("cycle %0d: %s", cycle, difference(next_frame, next_group, next_cal)));
        restart();
      end else begin
        frame_now = next_frame;
        group_now = next_group;
        cal_now = next_cal;
      end
    end
    if (group_now == 0)
      boundary_cycle[frame_now % 64] = cycle;
    advances++;
    last_advance_cycle = cycle;
    window();
  endtask

  // throughput and latency of the latest member
  task automatic window();
    int arrival;
    int position;
    position = frame_now * GROUPS_PER_FRAME + group_now;
    if (position == measure_from) begin
      measuring = 1'b1;
      measure_start_cycle = cycle;
    end
    if (position == measure_to && measuring) begin
      measuring = 1'b0;
      measured = 1'b1;
      measure_end_cycle = cycle;
    end
    if (!measuring)
      return;
    measure_blocks += $countones(client_valid);
    if (latency_member >= 0) begin
      if (!fxdm_tb.streams.linear[latency_member])
        fail("latency window holds a gap of the latest member");
      arrival = fxdm_tb.streams.data_cycle(latency_member, frame_now, 3 * group_now);
      if (cycle - arrival > latency_max)
        latency_max = cycle - arrival;
      if (cycle - arrival < latency_min)
        latency_min = cycle - arrival;
    end
  endtask

  // the edge that ends a cycle sees that cycle's outputs
  always @(posedge clk) begin
    if (enabled) begin
      for (int b = 0; b < 8; b++)
        if (mux_alarm[b])
          alarm_count[b]++;
      if (mux_alarm[7])
        fail($sformatf("cycle %0d: reserved alarm bit 7 set", cycle));
      if (mux_alarm[6:2] != '0 || mux_alarm[1:0] != last_alarm[1:0])
        $display("cycle %0d: mux_alarm %08b", cycle, mux_alarm);
      if (client_valid == '0) begin
        if (cycle >= hold_from && (client_data != last_data || client_id != last_id))
          fail($sformatf("cycle %0d: client data or id changed in a cycle with no advance", cycle));
        if (synced && mode == RUN && cycle - last_advance_cycle > stall_limit)
          fail($sformatf("cycle %0d: no advance for %0d cycles (frame %0d group %0d)",
                         cycle, cycle - last_advance_cycle, frame_now, group_now));
      end else begin
        advance();
      end
    end
    last_data = client_data;
    last_id = client_id;
    last_alarm = mux_alarm;
  end

endmodule
