// Client bus checker: every output half against the schedule tables, and
// every client's blocks in calendar order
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

  // table A gives this client slot 1 of instances 1 and 2
  localparam logic [15:0] SHARED_CLIENT = 16'h1000;

  logic [255:0] tables [TABLE_COUNT * CAL_ENTRIES];
  logic [65:0] source_block [16];
  int source_frame;
  int source_half;
  logic [20:0] fields [TABLE_COUNT * CAL_ENTRIES * 12];
  int content [2];

  bit enabled;
  mode_t mode;
  bit synced;
  int frame_now;
  int half_now;
  bit cal_now;
  bit second_due;
  int starts;
  int start_frame;
  int start_cycle;
  int halves;
  int last_half_cycle;
  int stall_limit;
  int hold_from;
  int quiet_from;
  int boundary_cycle [64];
  int alarm_count [8];
  logic [791:0] last_data;
  logic [191:0] last_id;
  logic [7:0] last_alarm;

  // calendar order of each client's blocks, as {frame, position}
  longint client_last [65536];
  longint ordered_blocks;
  int shared_in_order;

  // frame boundaries crossed in traffic, and those at which the last
  // groups of the frame reached the members at least two cycles apart
  int boundaries;
  int boundaries_apart;

  // throughput and latency window, in halves counted over frames
  int measure_from;
  int measure_to;
  int measure_start_cycle;
  int measure_end_cycle;
  int measure_valid_from [4];
  int measure_valid_to [4];
  longint measure_blocks;
  bit measuring;
  bit measured;
  bit [3:0] latency_members;
  int latency_max [4];
  int latency_min [4];

  // ECO revision: mux_alarm[7] follows the eight C at each frame's first
  // group. It rises a few cycles before that group's first half reaches
  // the bus, and falls only at a clear or a core reset.
  localparam int AGREEMENT_LEAD = 40;
  bit agreement_rule;
  bit agreement_expected;
  bit agreement_clearing;
  int agreement_rise;
  int agreement_alarms;

  // mux_alarm[6:0] must repeat the recorded trace of the run in every
  // revision, cycle by cycle. The trace lists each cycle in which bits 6:2
  // are not all 0 or bits 1:0 change, after a first entry that counts them.
  // tb/alarm_trace.py writes it from the log of a passing run, one for the
  // base revision and one that the ECO and metal revisions and the deep
  // derivative share, but for the derivative's errors run, whose longer
  // skew moves the alarms of the latest member.
  localparam int TRACE_ENTRIES = 256;
  logic [39:0] alarm_trace [TRACE_ENTRIES];
  bit trace_checked;
  int trace_next;
  logic [1:0] trace_levels;

  // lanes of the bus, taken apart once for every check below
  logic [65:0] lane_data [12];
  logic [15:0] lane_id [12];

  for (genvar lane = 0; lane < 12; lane++) begin : g_lane
    assign lane_data[lane] = client_data[66 * lane +: 66];
    assign lane_id[lane] = client_id[16 * lane +: 16];
  end

  // The reference model's client bus for sample halves of frame 16, per
  // table, half and lane: {valid, client, data}.
  localparam int MODEL_FRAME = 16;
  localparam int MODEL_HALVES = 16;
  logic [82:0] model_lanes [2 * MODEL_HALVES * 12];

  task automatic check_against_model();
    int samples [MODEL_HALVES];
    int table_of [2];
    samples = '{0, 1, 2, 3, 4, 5, 6, 7, 38, 39, 40, 41, HALVES_PER_PERIOD - 1, HALVES_PER_PERIOD,
                HALVES_PER_FRAME - 2, HALVES_PER_FRAME - 1};
    table_of = '{TABLE_FULL_A, TABLE_SPARSE};
    for (int t = 0; t < 2; t++)
      for (int h = 0; h < MODEL_HALVES; h++) begin
        load_sources(MODEL_FRAME, samples[h]);
        for (int lane = 0; lane < 12; lane++) begin
          logic [20:0] field;
          field = lane_field(table_of[t], samples[h], lane);
          if (model_lanes[(t * MODEL_HALVES + h) * 12 + lane] != {field[20], field[15:0], source_block[field[19:16]]})
            stop_run($sformatf("bench and reference model disagree: table %0d half %0d lane %0d", table_of[t],
                           samples[h], lane));
        end
      end
  endtask

  initial begin
    $readmemh("tests/cases/expect_halves.hex", model_lanes);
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
    half_now = 0;
    cal_now = 1'b0;
    second_due = 1'b0;
    starts = 0;
    start_frame = -1;
    start_cycle = 0;
    halves = 0;
    last_half_cycle = 0;
    stall_limit = 40;
    hold_from = 0;
    quiet_from = -1;
    ordered_blocks = 0;
    shared_in_order = 0;
    boundaries = 0;
    boundaries_apart = 0;
    measure_from = 0;
    measure_to = 0;
    measure_start_cycle = 0;
    measure_end_cycle = 0;
    measure_blocks = 0;
    measuring = 1'b0;
    measured = 1'b0;
    latency_members = '0;
    for (int m = 0; m < 4; m++) begin
      latency_max[m] = 0;
      latency_min[m] = 1 << 30;
    end
    source_frame = -1;
    source_half = -1;
    agreement_rule = 1'b0;
    agreement_expected = 1'b0;
    agreement_clearing = 1'b0;
    agreement_rise = -1;
    agreement_alarms = 0;
    trace_checked = 1'b0;
    trace_next = 1;
    trace_levels = 2'b00;
    last_data = '0;
    last_id = '0;
    last_alarm = '0;
    for (int f = 0; f < 64; f++)
      boundary_cycle[f] = 0;
    for (int b = 0; b < 8; b++)
      alarm_count[b] = 0;
    for (int client = 0; client < 65536; client++)
      client_last[client] = -1;
    check_against_model();
  end

  task automatic load_alarm_trace(string name);
    string file;
    int count;
    file = {"tb/alarm_trace_", name, ".hex"};
    for (int i = 0; i < TRACE_ENTRIES; i++)
      alarm_trace[i] = '1;
    $readmemh(file, alarm_trace);
    count = 0;
    while (count + 1 < TRACE_ENTRIES && alarm_trace[count + 1] != '1)
      count++;
    if (alarm_trace[0] == '1 || alarm_trace[0][39:8] != 32'(count))
      stop_run($sformatf("bench: %s holds no valid trace of %0d entries", file, count));
    trace_next = 1;
    trace_levels = 2'b00;
    trace_checked = 1'b1;
  endtask

  // first lane field of the entry that a half reads
  function automatic int unsigned entry_base(int table_index, int half);
    return (32'(table_index) * 32'(CAL_ENTRIES) + 32'(half) % 32'(CAL_ENTRIES)) * 32'd12;
  endfunction

  function automatic logic [20:0] lane_field(int table_index, int half, int lane);
    return fields[entry_base(table_index, half) + 32'(lane)];
  endfunction

  // A core reset cancels the valid bits of halves in flight, whose data
  // may still arrive. From quiet_from no output may be valid, and from
  // hold_from client data and id hold.

  // traffic from now on may stop and restart at a new alignment
  task automatic allow_restart();
    mode = RESTART;
  endtask

  task automatic expect_quiet();
    mode = QUIET;
    synced = 1'b0;
    second_due = 1'b0;
  endtask

  task automatic expect_run();
    mode = RUN;
  endtask

  // Faults in the data and order of the client bus, as against faults in
  // its valid bits, identifiers and timing.
  function automatic void data_fault(string text);
    stop_run(text);
  endfunction

  // One half against the expectation: the agree functions are the fast
  // test, difference() names the first lane that disagrees. Half h of a
  // frame reads entry h mod 40 and carries calendar positions 12h to
  // 12h + 11; sources 12 to 15 give a block of zeros.

  function automatic void load_sources(int data_frame, int half);
    int unsigned first;
    if (data_frame == source_frame && half == source_half)
      return;
    first = 32'(half) * 32'd12;
    for (int i = 0; i < 12; i++)
      source_block[i] = position_block(data_frame, first + 32'(i));
    for (int i = 12; i < 16; i++)
      source_block[i] = '0;
    source_frame = data_frame;
    source_half = half;
  endfunction

  function automatic bit control_agrees(int half, bit cal);
    int unsigned base;
    base = entry_base(content[cal], half);
    for (int lane = 0; lane < 12; lane++) begin
      logic [20:0] field;
      field = fields[base + 32'(lane)];
      if (client_valid[lane] != field[20] || lane_id[lane] != field[15:0])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit data_agrees(int data_frame, int half, bit cal);
    int unsigned base;
    load_sources(data_frame, half);
    base = entry_base(content[cal], half);
    for (int lane = 0; lane < 12; lane++)
      if (lane_data[lane] != source_block[fields[base + 32'(lane)][19:16]])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string difference(int data_frame, int half, bit cal);
    int table_index;
    load_sources(data_frame, half);
    table_index = content[cal];
    for (int lane = 0; lane < 12; lane++) begin
      logic [20:0] field;
      int source;
      field = lane_field(table_index, half, lane);
      source = int'(field[19:16]);
      if (client_valid[lane] != field[20])
        return $sformatf("lane %0d valid %0b, expected %0b (frame %0d half %0d calendar %0d)",
                         lane, client_valid[lane], field[20], data_frame, half, cal);
      if (lane_id[lane] != field[15:0])
        return $sformatf("lane %0d client %04h, expected %04h (frame %0d half %0d calendar %0d)",
                         lane, lane_id[lane], field[15:0], data_frame, half, cal);
      if (lane_data[lane] != source_block[source])
        return $sformatf("lane %0d data %017h, expected %017h from source %0d (frame %0d half %0d calendar %0d)",
                         lane, lane_data[lane], source_block[source], source, data_frame, half, cal);
    end
    return "no difference";
  endfunction

  task automatic check_half(int data_frame, int half, bit cal);
    if (!control_agrees(half, cal))
      stop_run($sformatf("cycle %0d: %s", cycle, difference(data_frame, half, cal)));
    if (!data_agrees(data_frame, half, cal))
      data_fault($sformatf("cycle %0d: %s", cycle, difference(data_frame, half, cal)));
  endtask

  // Frame of a block of ours from the first pair of an OH frame, or -1.
  // The blocks name themselves, so this holds whatever the order of the bus.
  function automatic int opening_frame();
    for (int lane = 0; lane < 12; lane++) begin
      logic [65:0] block;
      block = lane_data[lane];
      if (client_valid[lane] && block_is_ours(block) && block[46:44] == 3'd0 && block[43:29] < 15'd3)
        return block_frame(block);
    end
    return -1;
  endfunction

  // a frame's first half against the eight C
  task automatic agreement_check(int data_frame);
    logic [7:0] c;
    bit differ;
    if (!agreement_rule)
      return;
    c = fxdm_tb.streams.held_at_frame[data_frame % 64];
    differ = c != 8'h00 && c != 8'hFF;
    if (differ) begin
      if (!mux_alarm[ALARM_AGREEMENT])
        stop_run($sformatf("cycle %0d: frame %0d starts with C %02h on the eight instances and mux_alarm[7] at 0",
                           cycle, data_frame, c));
      agreement_expected = 1'b1;
      agreement_alarms++;
    end else if (agreement_rise >= 0) begin
      stop_run($sformatf("cycle %0d: mux_alarm[7] rose at cycle %0d, and frame %0d starts with the eight C equal (%02h)",
                         cycle, agreement_rise, data_frame, c));
    end
    agreement_rise = -1;
  endtask

  // first half of a new alignment, decoded from a block of ours
  task automatic restart();
    int found;
    logic [65:0] block;
    found = -1;
    for (int lane = 0; lane < 12; lane++) begin
      block = lane_data[lane];
      if (found < 0 && client_valid[lane] && block_is_ours(block))
        found = lane;
    end
    if (found < 0) begin
      stop_run($sformatf("cycle %0d: an output after alignment carries no known block", cycle));
      return;
    end
    block = lane_data[found];
    frame_now = block_frame(block);
    half_now = 0;
    cal_now = fxdm_tb.streams.c_sent[frame_now % 64][0];
    fxdm_tb.streams.cal_next = cal_now;
    fxdm_tb.streams.cal_of_frame[frame_now % 64] = cal_now;
    synced = 1'b1;
    starts++;
    start_frame = frame_now;
    start_cycle = cycle;
    mode = RUN;
    $display("cycle %0d: aligned, frame %0d on calendar %0d", cycle, frame_now, cal_now);
    agreement_check(frame_now);
    if (block_position(block) >= 12)
      data_fault($sformatf("cycle %0d: the first output after alignment carries calendar position %0d of frame %0d, not the first half",
                           cycle, block_position(block), frame_now));
    check_half(frame_now, half_now, cal_now);
  endtask

  // The frame's last groups reached the members' ports at these cycles. A
  // member that had its last block two cycles before another was ready
  // with the frame's last group while that one was not, because the read
  // path takes 12 or 13 cycles to rd_data.
  task automatic frame_boundary(int data_frame);
    int earliest;
    int latest;
    earliest = 1 << 30;
    latest = 0;
    for (int m = 0; m < 4; m++) begin
      int arrival;
      arrival = fxdm_tb.streams.last_data_history[m][(data_frame - 1) % 64];
      if (arrival < earliest)
        earliest = arrival;
      if (arrival > latest)
        latest = arrival;
    end
    boundaries++;
    if (latest - earliest >= 2)
      boundaries_apart++;
    $display("cycle %0d: frame %0d on calendar %0d, last groups of frame %0d %0d cycles apart", cycle, data_frame,
             cal_now, data_frame - 1, latest - earliest);
  endtask

  task automatic advance();
    if (mode == QUIET)
      stop_run($sformatf("cycle %0d: client traffic where none is expected (valid %03h)", cycle, client_valid));
    second_due = 1'b0;
    if (!synced) begin
      restart();
    end else begin
      int next_frame;
      int next_half;
      bit next_cal;
      bit control_ok;
      bit data_ok;
      next_frame = frame_now;
      next_half = half_now + 1;
      if (next_half == HALVES_PER_FRAME) begin
        next_half = 0;
        next_frame++;
      end
      next_cal = next_half == 0 ? fxdm_tb.streams.cal_of_frame[next_frame % 64] : cal_now;
      control_ok = control_agrees(next_half, next_cal);
      data_ok = control_ok && data_agrees(next_frame, next_half, next_cal);
      if (!data_ok && mode == RESTART && (!control_ok || opening_frame() >= 0)) begin
        restart();
      end else begin
        if (!data_ok)
          check_half(next_frame, next_half, next_cal);
        frame_now = next_frame;
        half_now = next_half;
        cal_now = next_cal;
        if (half_now == 0) begin
          frame_boundary(frame_now);
          agreement_check(frame_now);
        end
      end
    end
    if (half_now == 0)
      boundary_cycle[frame_now % 64] = cycle;
    second_due = half_now % 2 == 0 && mode == RUN;
    check_order();
    halves++;
    last_half_cycle = cycle;
    window();
  endtask

  // Every client's blocks in calendar order, from their own identity: the
  // rate adapter takes the lanes of one output in lane order.
  task automatic check_order();
    int shared_first;
    shared_first = -1;
    for (int lane = 0; lane < 12; lane++) begin
      logic [65:0] block;
      logic [15:0] client;
      longint key;
      int unsigned position;
      block = lane_data[lane];
      if (!client_valid[lane] || block[1:0] != 2'b10)
        continue;
      client = lane_id[lane];
      position = block_position(block);
      key = longint'({block[62:47], 21'(position)});
      if (key <= client_last[client])
        data_fault($sformatf("cycle %0d: lane %0d gives client %04h frame %0d position %0d after frame %0d position %0d",
                             cycle, lane, client, block_frame(block), position, client_last[client] >> 21,
                             client_last[client] & 64'h1F_FFFF));
      client_last[client] = key;
      ordered_blocks++;
      if (client == SHARED_CLIENT && (position >> 3) % 20 == 1) begin
        if (position[2:0] == 3'd1)
          shared_first = int'(position);
        else if (position[2:0] == 3'd2 && shared_first == int'(position) - 1)
          shared_in_order++;
      end
    end
  endtask

  // throughput, and latency of the latest members' blocks
  task automatic window();
    int position;
    position = frame_now * HALVES_PER_FRAME + half_now;
    if (position == measure_from) begin
      measuring = 1'b1;
      measure_start_cycle = cycle;
      measure_valid_from = fxdm_tb.streams.valid_cycles;
    end
    if (position == measure_to && measuring) begin
      measuring = 1'b0;
      measured = 1'b1;
      measure_end_cycle = cycle;
      measure_valid_to = fxdm_tb.streams.valid_cycles;
    end
    if (!measuring)
      return;
    measure_blocks += $countones(client_valid);
    for (int m = 0; m < 4; m++) begin
      if (!latency_members[m])
        continue;
      if (!fxdm_tb.streams.linear[m])
        stop_run($sformatf("latency window holds a gap of member %0d", m));
      for (int i = 0; i < 12; i++) begin
        int unsigned calendar;
        int latency;
        calendar = 32'(half_now) * 32'd12 + 32'(i);
        if (calendar[2:1] != 2'(m))
          continue;
        latency = cycle - fxdm_tb.streams.data_cycle(m, frame_now, int'(member_position(calendar)));
        if (latency > latency_max[m])
          latency_max[m] = latency;
        if (latency < latency_min[m])
          latency_min[m] = latency;
      end
    end
  endtask

  // the edge that ends a cycle sees that cycle's outputs
  always @(posedge clk) begin
    if (cycle == quiet_from)
      expect_quiet();
    if (enabled) begin
      for (int b = 0; b < 8; b++)
        if (mux_alarm[b])
          alarm_count[b]++;
      if (!agreement_rule && mux_alarm[ALARM_AGREEMENT])
        stop_run($sformatf("cycle %0d: reserved alarm bit 7 set", cycle));
      if (agreement_rule) begin
        if (mux_alarm[ALARM_AGREEMENT] && !last_alarm[ALARM_AGREEMENT] && agreement_rise < 0)
          agreement_rise = cycle;
        if (!mux_alarm[ALARM_AGREEMENT] && last_alarm[ALARM_AGREEMENT] && !agreement_clearing)
          stop_run($sformatf("cycle %0d: mux_alarm[7] fell with no clear and no core reset", cycle));
        if (agreement_rise >= 0 && cycle - agreement_rise > AGREEMENT_LEAD)
          stop_run($sformatf("cycle %0d: mux_alarm[7] rose at cycle %0d with no frame's first group after it",
                             cycle, agreement_rise));
      end
      if (mux_alarm[6:2] != '0 || mux_alarm[1:0] != last_alarm[1:0] || mux_alarm[7] != last_alarm[7])
        $display("cycle %0d: mux_alarm %08b", cycle, mux_alarm);
      if (trace_checked) begin
        logic [6:0] expected;
        expected = {5'b00000, trace_levels};
        if (alarm_trace[trace_next][39:8] == 32'(cycle)) begin
          expected = alarm_trace[trace_next][6:0];
          trace_levels = expected[1:0];
          trace_next++;
        end
        if (mux_alarm[6:0] !== expected)
          stop_run($sformatf("cycle %0d: mux_alarm[6:0] %07b, the recorded trace gives %07b", cycle, mux_alarm[6:0],
                             expected));
      end
      if (client_valid == '0) begin
        if (cycle >= hold_from && (client_data != last_data || client_id != last_id))
          stop_run($sformatf("cycle %0d: client data or id changed in a cycle with no output", cycle));
        if (second_due)
          data_fault($sformatf("cycle %0d: no second half after the first half of frame %0d half %0d", cycle,
                               frame_now, half_now));
        second_due = 1'b0;
        if (synced && mode == RUN && cycle - last_half_cycle > stall_limit)
          stop_run($sformatf("cycle %0d: no output for %0d cycles (frame %0d half %0d)",
                         cycle, cycle - last_half_cycle, frame_now, half_now));
      end else begin
        advance();
      end
    end
    last_data = client_data;
    last_id = client_id;
    last_alarm = mux_alarm;
  end

endmodule
