// A demux of its own, driven at its ports, with a calendar boundary every few cycles
module fxdm_tb_demux_unit (
  input logic core_clk
);
  import fxdm_tb_pkg::*;

  localparam int LANES = 12;
  localparam int BLOCK_BITS = 66;
  localparam int FIELD_BITS = 21;
  localparam int WORDS = 8;
  localparam int SEGMENT = 32;
  localparam int BOUNDARY = 14;
  localparam int OFFSETS = 17;

  // The clock follows the core clock during the test alone. Edges of its own would cost
  // the rest of the bench an evaluation each, and a clock gated by a continuous assignment
  // would wake the demux's clock gates at every core edge in the other runs.
  bit running = 1'b0;
  logic clk = 1'b0;

  always @(core_clk)
    clk = core_clk & running;

  // demux ports, at rest and in reset until the first falling edge
  logic         rst_n = 1'b0;
  logic [791:0] member_data = '0;
  logic         advance = 1'b0;
  logic         frame = 1'b0;
  logic         cal_next = 1'b0;
  logic         cal_active;
  logic         sched_req = 1'b0;
  logic         sched_write = 1'b0;
  logic         sched_table = 1'b0;
  logic [5:0]   sched_entry = '0;
  logic [2:0]   sched_word = '0;
  logic [31:0]  sched_wdata = '0;
  logic         sched_done;
  logic         sched_error;
  logic [31:0]  sched_rdata;
  logic [791:0] client_data;
  logic [11:0]  client_valid;
  logic [191:0] client_id;
  logic [3:0]   scan_out;

  fxdm_demux u_demux (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .member_data(member_data),
    .advance(advance),
    .frame(frame),
    .cal_next(cal_next),
    .cal_active(cal_active),
    .sched_req(sched_req),
    .sched_write(sched_write),
    .sched_table(sched_table),
    .sched_entry(sched_entry),
    .sched_word(sched_word),
    .sched_wdata(sched_wdata),
    .sched_done(sched_done),
    .sched_error(sched_error),
    .sched_rdata(sched_rdata),
    .client_data(client_data),
    .client_valid(client_valid),
    .client_id(client_id),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out)
  );

  // stimulus generator, independent of the simulator's seed
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [791:0] random_group();
    logic [799:0] bits;
    for (int word = 0; word < 25; word++)
      bits[32 * word +: 32] = next_random();
    return bits[791:0];
  endfunction

  // reference model: table contents and the words the bench knows
  logic [31:0] table_words [2][CAL_ENTRIES][WORDS];
  bit          word_known [2][CAL_ENTRIES][WORDS];

  // schedule
  bit           expect_odd;
  bit           frame_pair;
  bit           entry_known;
  bit           active;
  bit           even_due;
  bit           odd_due;
  bit           second_due;
  int           last_entry;
  logic [255:0] first_entry;
  logic [255:0] second_entry;
  logic [791:0] even_group;

  // halves on their way to the client bus, by the edge after which they show
  bit           half_due [8];
  logic [11:0]  half_valid [8];
  logic [191:0] half_id [8];
  logic [791:0] half_data [8];

  // table access in flight
  bit          access_busy;
  int          access_start;
  int          access_offset;
  bit          access_write;
  bit          access_table;
  int          access_entry;
  int          access_word;
  logic [31:0] access_wdata;
  bit          access_refused;
  logic [31:0] access_rdata;
  bit          access_rdata_known;
  int          request_offset = 99;

  // expected outputs in the cycle after each edge
  bit           checking = 1'b0;
  int           edges = 0;
  logic         expected_active;
  logic         expected_done;
  logic         expected_error;
  logic [31:0]  expected_rdata;
  bit           rdata_known;
  logic [11:0]  expected_valid;
  logic [191:0] expected_id;
  logic [791:0] expected_data;
  bit           lanes_known;

  // tallies
  int halves;
  int accesses;
  int refusals;
  int met [OFFSETS][2][2][2];

  function automatic logic [255:0] entry_of(bit calendar, int entry);
    logic [255:0] bits;
    for (int word = 0; word < WORDS; word++) begin
      if (!word_known[calendar][entry][word])
        stop_run($sformatf("bench: demux unit reads table %0d entry %0d, which it has not written", calendar, entry));
      bits[32 * word +: 32] = table_words[calendar][entry][word];
    end
    return bits;
  endfunction

  // Calendar position n of a pair is slot n div 8 of instance n mod 8 within the pair.
  // Member m carries A(s), B(s), A(s+1) in its even group and B(s+1), A(s+2), B(s+2) in
  // its odd group.
  function automatic logic [65:0] position_block(int position, logic [791:0] even, logic [791:0] odd);
    int member;
    int place;
    member = (position % 8) / 2;
    place = 2 * (position / 8) + position % 2;
    return place < 3 ? even[BLOCK_BITS * (3 * member + place) +: BLOCK_BITS]
                     : odd[BLOCK_BITS * (3 * member + place - 3) +: BLOCK_BITS];
  endfunction

  function automatic void queue_half(int due, logic [255:0] entry, bit second, logic [791:0] odd);
    int slot;
    slot = due % 8;
    if (half_due[slot])
      stop_run("bench: demux unit halves overlap");
    half_due[slot] = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [FIELD_BITS-1:0] field;
      int source;
      field = entry[FIELD_BITS * lane +: FIELD_BITS];
      source = int'(field[19:16]);
      half_valid[slot][lane] = field[20];
      half_id[slot][16 * lane +: 16] = field[15:0];
      half_data[slot][BLOCK_BITS * lane +: BLOCK_BITS] =
        source < 12 ? position_block(12 * int'(second) + source, even_group, odd) : '0;
    end
  endfunction

  function automatic void reset_model();
    if (access_busy && access_write)
      word_known[access_table][access_entry][access_word] = 1'b0;
    access_busy = 1'b0;
    expect_odd = 1'b0;
    frame_pair = 1'b0;
    entry_known = 1'b0;
    active = 1'b0;
    even_due = 1'b0;
    odd_due = 1'b0;
    second_due = 1'b0;
    for (int slot = 0; slot < 8; slot++)
      half_due[slot] = 1'b0;
    expected_active = 1'b0;
    expected_done = 1'b0;
    expected_error = 1'b0;
    expected_valid = '0;
    rdata_known = 1'b0;
    lanes_known = 1'b0;
    checking = 1'b1;
  endfunction

  // One edge of the reference model, from the inputs of the cycle that it ends
  function automatic void model_edge();
    logic [1:0] reads;
    edges++;
    if (!rst_n) begin
      reset_model();
      return;
    end
    reads = 2'b00;
    expected_done = 1'b0;
    expected_error = 1'b0;
    expected_valid = '0;

    // second half, the entry after the first in the calendar now in use
    if (second_due) begin
      second_due = 1'b0;
      last_entry = (last_entry + 1) % CAL_ENTRIES;
      reads[active] = 1'b1;
      second_entry = entry_of(active, last_entry);
    end

    // groups at the ports one cycle after their advance
    if (even_due) begin
      even_due = 1'b0;
      even_group = member_data;
    end
    if (odd_due) begin
      odd_due = 1'b0;
      queue_half(edges + 2, first_entry, 1'b0, member_data);
      queue_half(edges + 3, second_entry, 1'b1, member_data);
    end

    // pairs
    if (advance) begin
      if (frame || !expect_odd) begin
        expect_odd = 1'b1;
        frame_pair = frame;
        even_due = 1'b1;
      end else begin
        bit calendar;
        expect_odd = 1'b0;
        calendar = frame_pair ? cal_next : active;
        if (frame_pair) begin
          last_entry = 0;
          entry_known = 1'b1;
          active = cal_next;
        end else begin
          if (!entry_known)
            stop_run("bench: demux unit pair before its first frame");
          last_entry = (last_entry + 1) % CAL_ENTRIES;
        end
        reads[calendar] = 1'b1;
        first_entry = entry_of(calendar, last_entry);
        second_due = 1'b1;
        odd_due = 1'b1;
      end
    end
    expected_active = active;

    // A read uses its table in the cycle after the request and a write in that cycle
    // and the next; a schedule read of the same table in any of them refuses it.
    if (access_busy) begin
      if (edges == access_start + 1) begin
        access_refused = reads[access_table];
        access_rdata = table_words[access_table][access_entry][access_word];
        access_rdata_known = word_known[access_table][access_entry][access_word];
      end else begin
        if (access_write && !access_refused) begin
          if (reads[access_table]) begin
            access_refused = 1'b1;
          end else begin
            table_words[access_table][access_entry][access_word] = access_wdata;
            word_known[access_table][access_entry][access_word] = 1'b1;
          end
        end
        expected_done = 1'b1;
        expected_error = access_refused;
        if (!access_write && !access_refused) begin
          expected_rdata = access_rdata;
          rdata_known = access_rdata_known;
        end
        access_busy = 1'b0;
        accesses++;
        if (access_refused)
          refusals++;
        if (access_offset >= -8 && access_offset <= 8)
          met[access_offset + 8][access_write][access_table][access_refused]++;
      end
    end
    if (sched_req) begin
      if (access_busy)
        stop_run("bench: demux unit request while an access is in flight");
      access_busy = 1'b1;
      access_start = edges;
      access_offset = request_offset;
      access_write = sched_write;
      access_table = sched_table;
      access_entry = int'(sched_entry);
      access_word = int'(sched_word);
      access_wdata = sched_wdata;
      if (access_entry >= CAL_ENTRIES)
        stop_run("bench: demux unit request beyond the table");
    end

    // client bus
    if (half_due[edges % 8]) begin
      half_due[edges % 8] = 1'b0;
      expected_valid = half_valid[edges % 8];
      expected_id = half_id[edges % 8];
      expected_data = half_data[edges % 8];
      lanes_known = 1'b1;
      halves++;
    end
  endfunction

  always @(posedge clk)
    if (running)
      model_edge();

  // Outputs without a reset are judged once loaded. scan_out is left out, because the
  // chains are stitched after placement and then show their last flop.
  function automatic void check_outputs();
    if (cal_active !== expected_active || sched_done !== expected_done || sched_error !== expected_error
        || (rdata_known && sched_rdata !== expected_rdata) || client_valid !== expected_valid
        || (lanes_known && (client_id !== expected_id || client_data !== expected_data)))
      report_mismatch();
  endfunction

  function automatic void report_mismatch();
    string where;
    where = $sformatf("demux unit cycle %0d", edges);
    if (cal_active !== expected_active)
      stop_run($sformatf("%s: cal_active %b, expected %b", where, cal_active, expected_active));
    if (sched_done !== expected_done || sched_error !== expected_error)
      stop_run($sformatf("%s: sched_done %b sched_error %b, expected %b %b", where, sched_done, sched_error,
                         expected_done, expected_error));
    if (rdata_known && sched_rdata !== expected_rdata)
      stop_run($sformatf("%s: sched_rdata %08h, expected %08h", where, sched_rdata, expected_rdata));
    if (client_valid !== expected_valid)
      stop_run($sformatf("%s: client_valid %03h, expected %03h", where, client_valid, expected_valid));
    if (lanes_known)
      for (int lane = 0; lane < LANES; lane++) begin
        if (client_id[16 * lane +: 16] !== expected_id[16 * lane +: 16])
          stop_run($sformatf("%s: lane %0d client_id %04h, expected %04h", where, lane, client_id[16 * lane +: 16],
                             expected_id[16 * lane +: 16]));
        if (client_data[BLOCK_BITS * lane +: BLOCK_BITS] !== expected_data[BLOCK_BITS * lane +: BLOCK_BITS])
          stop_run($sformatf("%s: lane %0d client_data %017h, expected %017h", where, lane,
                             client_data[BLOCK_BITS * lane +: BLOCK_BITS],
                             expected_data[BLOCK_BITS * lane +: BLOCK_BITS]));
      end
  endfunction

  always @(negedge clk)
    if (running && checking)
      check_outputs();

  // Inputs are set after a rising edge and applied at the falling edge. Applying them
  // from a clocked process keeps the demux's input logic out of every other evaluation
  // of the bench.
  logic         next_reset;
  logic [791:0] next_member_data;
  logic         next_advance;
  logic         next_frame;
  logic         next_cal;
  logic         next_request;
  logic         next_write;
  logic         next_table;
  logic [5:0]   next_entry;
  logic [2:0]   next_word;
  logic [31:0]  next_wdata;
  int           next_offset;
  bit           calendar_driven;

  always @(negedge clk) begin
    rst_n <= next_reset;
    member_data <= next_member_data;
    advance <= next_advance;
    frame <= next_frame;
    cal_next <= next_cal;
    sched_req <= next_request;
    sched_write <= next_write;
    sched_table <= next_table;
    sched_entry <= next_entry;
    sched_word <= next_word;
    sched_wdata <= next_wdata;
    request_offset <= next_offset;
  end

  bit          plan_advance [SEGMENT];
  bit          plan_frame [SEGMENT];
  bit          plan_cal [SEGMENT];
  int          plan_request;
  bit          plan_write;
  bit          plan_table;
  int          plan_entry;
  int          plan_word;

  // idle inputs carry changing values that the demux must ignore
  task automatic drive_cycle(bit advance_now, bit frame_now, bit cal_now);
    logic [31:0] junk;
    @(posedge clk);
    junk = next_random();
    next_member_data = random_group();
    next_advance = advance_now;
    next_frame = frame_now;
    next_cal = cal_now;
    next_request = 1'b0;
    next_write = junk[0];
    next_table = junk[1];
    next_entry = junk[7:2];
    next_word = junk[10:8];
    next_wdata = next_random();
    next_offset = 99;
    if (advance_now && frame_now)
      calendar_driven = cal_now;
  endtask

  task automatic request(bit write, bit table_index, int entry, int word, int offset);
    next_request = 1'b1;
    next_write = write;
    next_table = table_index;
    next_entry = 6'(entry);
    next_word = 3'(word);
    next_offset = offset;
  endtask

  task automatic idle(int count);
    repeat (count)
      drive_cycle(1'b0, 1'b0, next_random() > 32'h8000_0000);
  endtask

  // one access with no schedule read near it, and the three cycles to its end
  task automatic lone_access(bit write, bit table_index, int entry, int word);
    drive_cycle(1'b0, 1'b0, next_cal);
    request(write, table_index, entry, word, 99);
    idle(3);
  endtask

  // a frame pair alone, which makes cal_next the calendar in use
  task automatic take_calendar(bit calendar);
    drive_cycle(1'b0, 1'b0, calendar);
    drive_cycle(1'b1, 1'b1, calendar);
    drive_cycle(1'b0, 1'b0, calendar);
    drive_cycle(1'b1, 1'b0, calendar);
    idle(6);
  endtask

  task automatic clear_plan();
    for (int index = 0; index < SEGMENT; index++) begin
      plan_advance[index] = 1'b0;
      plan_frame[index] = 1'b0;
      plan_cal[index] = next_random() > 32'h8000_0000;
    end
    plan_request = -1;
  endtask

  // pairs from first to last, up to one idle cycle inside a pair and two between pairs
  task automatic plan_pairs(int first, int last);
    int index;
    index = first;
    forever begin
      int odd;
      odd = index + 1 + int'(next_random() % 2);
      if (odd > last)
        break;
      plan_advance[index] = 1'b1;
      plan_advance[odd] = 1'b1;
      index = odd + 1 + int'(next_random() % 3);
    end
  endtask

  // Traffic around a boundary: 0 full rate, 1 the frame pair alone, 2 pairs with gaps.
  // The boundary is the odd advance of the frame pair, at which the schedule reads
  // entry 0 of the new calendar, and an access's offset counts from it to the request.
  task automatic plan_boundary(int pattern, bit new_cal, int lead);
    clear_plan();
    case (pattern)
      0: for (int index = BOUNDARY - 11; index <= BOUNDARY + 10; index++)
           plan_advance[index] = 1'b1;
      1: plan_advance[BOUNDARY] = 1'b1;
      default: begin
        plan_pairs(0, BOUNDARY - 3 - lead);
        plan_pairs(BOUNDARY + 1 + int'(next_random() % 2), SEGMENT - 3);
        plan_advance[BOUNDARY] = 1'b1;
      end
    endcase
    plan_advance[BOUNDARY - 1 - (pattern == 0 ? 0 : lead)] = 1'b1;
    plan_frame[BOUNDARY - 1 - (pattern == 0 ? 0 : lead)] = 1'b1;
    for (int index = BOUNDARY - 3; index <= BOUNDARY; index++)
      plan_cal[index] = new_cal;
  endtask

  task automatic play_plan();
    for (int index = 0; index < SEGMENT; index++) begin
      drive_cycle(plan_advance[index], plan_frame[index], plan_cal[index]);
      if (index == plan_request)
        request(plan_write, plan_table, plan_entry, plan_word, index - BOUNDARY);
    end
  endtask

  // One access at an offset from a boundary, then a read of the word it touched.
  task automatic boundary_access(int pattern, bit new_cal, bit table_index, bit write, int offset, int lead,
                                 int entry, int word);
    if (calendar_driven == new_cal)
      take_calendar(~new_cal);
    plan_boundary(pattern, new_cal, lead);
    plan_request = BOUNDARY + offset;
    plan_write = write;
    plan_table = table_index;
    plan_entry = entry;
    plan_word = word;
    play_plan();
    idle(3);
    if (write)
      lone_access(1'b0, table_index, entry, word);
  endtask

  // A write in its second cycle when the reset comes may or may not take effect, so
  // the bench writes that word again before the schedule reads it.
  task automatic reset_in_traffic();
    drive_cycle(1'b0, 1'b0, 1'b1);
    for (int index = 0; index < 6; index++)
      drive_cycle(1'b1, index == 0, 1'b1);
    request(1'b1, 1'b0, 0, 3, 99);
    drive_cycle(1'b1, 1'b0, 1'b1);
    drive_cycle(1'b1, 1'b0, 1'b1);
    next_reset = 1'b0;
    calendar_driven = 1'b0;
    idle(3);
    next_reset = 1'b1;
    idle(2);
    lone_access(1'b1, 1'b0, 0, 3);
    lone_access(1'b0, 1'b0, 0, 3);
    take_calendar(1'b0);
  endtask

  task automatic run();
    int cases;
    random_state = 32'h1D87_2A5C;
    for (int calendar = 0; calendar < 2; calendar++)
      for (int entry = 0; entry < CAL_ENTRIES; entry++)
        for (int word = 0; word < WORDS; word++)
          word_known[calendar][entry][word] = 1'b0;
    for (int slot = 0; slot < 8; slot++)
      half_due[slot] = 1'b0;
    foreach (met[offset, write, table_index, refused])
      met[offset][write][table_index][refused] = 0;
    halves = 0;
    accesses = 0;
    refusals = 0;
    access_busy = 1'b0;
    calendar_driven = 1'b0;
    next_reset = 1'b0;
    next_member_data = '0;
    next_advance = 1'b0;
    next_frame = 1'b0;
    next_cal = 1'b0;
    next_request = 1'b0;
    next_write = 1'b0;
    next_table = 1'b0;
    next_entry = '0;
    next_word = '0;
    next_wdata = '0;
    next_offset = 99;
    @(negedge core_clk);
    running = 1'b1;

    // reset, then both tables written with the schedule idle
    idle(4);
    next_reset = 1'b1;
    idle(2);
    for (int calendar = 0; calendar < 2; calendar++)
      for (int entry = 0; entry < CAL_ENTRIES; entry++)
        for (int word = 0; word < WORDS; word++) begin
          drive_cycle(1'b0, 1'b0, 1'b0);
          request(1'b1, calendar[0], entry, word, 99);
          idle(3);
        end
    for (int calendar = 0; calendar < 2; calendar++)
      for (int word = 0; word < WORDS; word++) begin
        lone_access(1'b0, calendar[0], 0, word);
        lone_access(1'b0, calendar[0], CAL_ENTRIES - 1, word);
      end
    take_calendar(1'b0);

    // every offset, both tables, reads and writes, in both directions and three kinds of traffic
    cases = 0;
    for (int pattern = 0; pattern < 3; pattern++)
      for (int offset = -8; offset <= 8; offset++)
        for (int kind = 0; kind < 8; kind++) begin
          boundary_access(pattern, kind[2], kind[1], kind[0], offset, int'(next_random() % 3),
                          int'(next_random() % 4), int'(next_random() % WORDS));
          cases++;
        end

    // 21 pairs at full rate after a frame, so the entries wrap
    drive_cycle(1'b0, 1'b0, 1'b1);
    for (int index = 0; index < 42; index++)
      drive_cycle(1'b1, index == 0, index < 3 ? 1'b1 : next_random() > 32'h8000_0000);
    idle(6);

    // an even group whose odd partner never comes, overtaken by a frame
    drive_cycle(1'b1, 1'b0, 1'b0);
    drive_cycle(1'b0, 1'b0, 1'b0);
    drive_cycle(1'b1, 1'b1, 1'b0);
    drive_cycle(1'b1, 1'b0, 1'b0);
    idle(6);

    reset_in_traffic();

    for (int offset = 0; offset < OFFSETS; offset++)
      for (int write = 0; write < 2; write++)
        for (int table_index = 0; table_index < 2; table_index++)
          if (met[offset][write][table_index][0] + met[offset][write][table_index][1] == 0)
            stop_run($sformatf("bench: demux unit met no %s of table %0d at offset %0d",
                               write != 0 ? "write" : "read", table_index, offset - 8));
    idle(2);
    @(negedge core_clk);
    running = 1'b0;
    $display("demux unit: %0d cycles, %0d halves, %0d accesses, %0d refused, %0d at offsets -8 to 8",
             edges, halves, accesses, refusals, cases);
  endtask

endmodule
