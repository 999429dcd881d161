// Self-checking testbench of fxdm_top and of its deep derivative (FXDM_DEEP)
module fxdm_tb;
  import fxdm_tb_pkg::*;

  // clocks, resets and time
  logic core_clk;
  logic ahb_clk;
  logic core_rst_n;
  logic ahb_resetn;
  real period_ns;
  real ahb_stretch;
  real core_edge_time;
  real ahb_edge_time;
  int cycle;
  int run_limit;
  string test;
  string revision;
  bit eco;
  bit metal;
  bit deep;
  logic [31:0] config_value;
  string deferred;
  int cal_baseline;
  bit parking;
  bit ahb_parked;

  // design ports
  logic [3:0][197:0] rx_data;
  logic [3:0] rx_valid;
  logic [791:0] client_data;
  logic [11:0] client_valid;
  logic [191:0] client_id;
  logic mux_ca;
  logic [7:0] mux_alarm;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0] scan_out;

  fxdm_tb_demux_unit demux_unit (
    .core_clk(core_clk)
  );

`ifdef FXDM_DEEP
  fxdm_top_deep dut (
`else
  fxdm_top dut (
`endif
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx0_data(rx_data[0]),
    .rx1_data(rx_data[1]),
    .rx2_data(rx_data[2]),
    .rx3_data(rx_data[3]),
    .rx0_valid(rx_valid[0]),
    .rx1_valid(rx_valid[1]),
    .rx2_valid(rx_valid[2]),
    .rx3_valid(rx_valid[3]),
    .client_data(client_data),
    .client_valid(client_valid),
    .client_id(client_id),
    .mux_ca(mux_ca),
    .mux_alarm(mux_alarm),
    .ahb_clk(ahb_clk),
    .ahb_resetn(ahb_resetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  fxdm_tb_streams streams (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .cycle(cycle),
    .mux_ca(mux_ca),
    .rx_data(rx_data),
    .rx_valid(rx_valid)
  );

  fxdm_tb_ahb ahb (
    .clk(ahb_clk),
    .resetn(ahb_resetn),
    .core_cycle(cycle),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  fxdm_tb_scoreboard scoreboard (
    .clk(core_clk),
    .cycle(cycle),
    .client_data(client_data),
    .client_valid(client_valid),
    .client_id(client_id),
    .mux_alarm(mux_alarm)
  );

  // core clock from +period_ns
  initial begin
    period_ns = 0.96;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // AHB clock at 2.5 ns; a timed access may stretch one low phase. The
  // clock stops low while parked and restarts on its own grid of edges.
  initial begin
    ahb_clk = 1'b0;
    ahb_stretch = 0.0;
    #0.37;
    forever begin
      ahb_clk = 1'b1;
      #1.25;
      ahb_clk = 1'b0;
      #(1.25 + ahb_stretch);
      ahb_stretch = 0.0;
      if (ahb_parked) begin
        real parked_at;
        parked_at = $realtime;
        wait (!ahb_parked);
        #(2.5 * $ceil(($realtime - parked_at) / 2.5) - ($realtime - parked_at));
      end
    end
  end

  initial begin
    cycle = 0;
    core_edge_time = 0.0;
    ahb_edge_time = 0.0;
    run_limit = 1_000_000;
    deferred = "";
    cal_baseline = 0;
    parking = 1'b0;
    ahb_parked = 1'b0;
    core_rst_n = 1'b0;
    ahb_resetn = 1'b0;
  end

  // At a rising edge, cycle numbers the cycle that the edge ends.
  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    cycle <= cycle + 1;
  end

  always @(posedge ahb_clk)
    ahb_edge_time = $realtime;

  // Each reset must stay low across three rising edges of its own clock,
  // because its synchronizer samples it like any other input.
  int core_reset_edges;
  int ahb_reset_edges;
  initial begin
    core_reset_edges = 0;
    ahb_reset_edges = 0;
  end

  always @(posedge core_clk)
    if (!core_rst_n)
      core_reset_edges++;

  always @(posedge ahb_clk)
    if (!ahb_resetn)
      ahb_reset_edges++;

  always @(posedge core_rst_n) begin
    if (core_reset_edges < 3)
      stop_run($sformatf("bench: core_rst_n low across %0d core_clk edges", core_reset_edges));
    core_reset_edges = 0;
  end

  always @(posedge ahb_resetn) begin
    if (ahb_reset_edges < 3)
      stop_run($sformatf("bench: ahb_resetn low across %0d ahb_clk edges", ahb_reset_edges));
    ahb_reset_edges = 0;
  end

  // watchdog and mux_ca against the calendar controller's rules
  bit mux_ca_checked;
  logic last_mux_ca;
  initial begin
    mux_ca_checked = 1'b0;
    last_mux_ca = 1'b0;
  end

  always @(posedge core_clk) begin
    if (cycle > run_limit)
      stop_run($sformatf("watchdog: test %s still running after %0d cycles", test, run_limit));
    if (mux_ca_checked) begin
      if (mux_ca != last_mux_ca && mux_ca != streams.mux_ca_expected)
        stop_run($sformatf("cycle %0d: mux_ca changed to %0b with no acknowledge due", cycle, mux_ca));
      if (mux_ca != streams.mux_ca_expected && cycle > streams.mux_ca_due + 32)
        stop_run($sformatf("cycle %0d: mux_ca still %0b, %0d cycles after the CR that sets it",
                       cycle, mux_ca, cycle - streams.mux_ca_due));
    end
    last_mux_ca = mux_ca;
  end

  // outputs at their reset values while a core reset holds them
  int reset_outputs_from;
  bit reset_outputs_checked;
  initial begin
    reset_outputs_from = 0;
    reset_outputs_checked = 1'b0;
  end

  always @(posedge core_clk)
    if (reset_outputs_checked && cycle >= reset_outputs_from && (mux_ca != 1'b0 || mux_alarm != 8'h00))
      stop_run($sformatf("cycle %0d: mux_ca %0b mux_alarm %08b, %0d cycles after a core reset reached them", cycle,
                         mux_ca, mux_alarm, cycle - reset_outputs_from));

  // A failure that leaves the rest of the run meaningful is reported at its end.
  task automatic defer(string text);
    $display("cycle %0d: %s", cycle, text);
    if (deferred == "")
      deferred = text;
  endtask

  // waiting

  // A run that sets parking stops the AHB clock in long waits, where no
  // access is under way, because its edges cost simulation time and move
  // nothing in the design. The regs run keeps it running throughout.
  task automatic park_ahb();
    if (parking)
      ahb_parked = 1'b1;
  endtask

  task automatic unpark_ahb();
    ahb_parked = 1'b0;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_aligned(int limit, string what);
    int starts;
    int deadline;
    starts = scoreboard.starts;
    deadline = cycle + limit;
    park_ahb();
    while (scoreboard.starts == starts) begin
      @(posedge core_clk);
      if (cycle > deadline)
        fail($sformatf("cycle %0d: %s: no alignment within %0d cycles", cycle, what, limit));
    end
    unpark_ahb();
  endtask

  task automatic wait_half(int data_frame, int half);
    park_ahb();
    while (scoreboard.frame_now < data_frame || (scoreboard.frame_now == data_frame && scoreboard.half_now < half))
      @(posedge core_clk);
    unpark_ahb();
  endtask

  // until a member has sent the frame start of a frame
  task automatic wait_frame_start(int member, int data_frame);
    park_ahb();
    while (streams.frame_start_frame[member] < data_frame)
      @(posedge core_clk);
    unpark_ahb();
  endtask

  // register port

  task automatic access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                        output bit error);
    bit dropped;
    ahb.transfer(write, address, 3'b010, wdata, rdata, error, dropped);
    if (dropped)
      fail($sformatf("transfer to %03h dropped with no reset intended", address));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    access(1'b1, address, data, rdata, error);
    if (error)
      fail($sformatf("cycle %0d: write of %08h to %03h answered ERROR", cycle, data, address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    access(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("cycle %0d: read of %03h answered ERROR", cycle, address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("cycle %0d: register %03h reads %08h, expected %08h (mask %08h)",
                     cycle, address, data, expected, mask));
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size = 3'b010,
                              logic [31:0] wdata = 32'hFFFF_FFFF);
    logic [31:0] rdata;
    bit error;
    bit dropped;
    string kind;
    kind = write ? "write" : "read";
    ahb.transfer(write, address, size, wdata, rdata, error, dropped);
    if (!error)
      fail($sformatf("cycle %0d: %s of %03h with size %0d answered OKAY, expected ERROR",
                     cycle, kind, address, size));
  endtask

  // Poll the ID register until the core side answers; while the core is
  // in reset each access must end in a two-cycle ERROR.
  task automatic wait_core_ready(int limit = 400);
    logic [31:0] data;
    bit error;
    for (int i = 0; i < limit; i++) begin
      access(1'b0, ADDR_ID, 32'h0, data, error);
      if (!error) begin
        if (data != ID_VALUE)
          fail($sformatf("cycle %0d: ID reads %08h", cycle, data));
        return;
      end
    end
    fail("the core side never became ready");
  endtask

  // Place the next address phase in a given core cycle, its sampling edge
  // a given time after the core edge, by stretching one low phase of
  // ahb_clk. Returns right after the rising edge before it.
  task automatic align_address_phase(int target_cycle, real edge_offset = 0.31);
    real target_time;
    real lead_time;
    forever begin
      @(posedge ahb_clk);
      target_time = core_edge_time + (target_cycle - cycle) * period_ns + edge_offset;
      lead_time = target_time - $realtime;
      // A lead of exactly two periods can come out a rounding error short.
      if (lead_time < 2.499)
        fail($sformatf("cycle %0d: too late to place an access in cycle %0d", cycle, target_cycle));
      if (lead_time < 5.0)
        break;
    end
    ahb_stretch = lead_time - 2.5;
  endtask

  task automatic write_table(int cal, int table_index);
    for (int entry = 0; entry < CAL_ENTRIES; entry++)
      for (int word = 0; word < 8; word++)
        reg_write(table_address(cal, entry, word)[11:0],
                  scoreboard.tables[table_index * CAL_ENTRIES + entry][32 * word +: 32]);
    scoreboard.content[cal] = table_index;
  endtask

  task automatic expect_table_word(int cal, int entry, int word, int table_index);
    reg_expect(table_address(cal, entry, word)[11:0],
               scoreboard.tables[table_index * CAL_ENTRIES + entry][32 * word +: 32]);
  endtask

  // duration of an ordinary access in core cycles
  function automatic int access_cycles();
    return ahb.end_cycle - ahb.address_cycle;
  endfunction

  // reset values of every register
  task automatic expect_reset_values();
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_CONFIG, config_value);
    reg_expect(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CAL_CTRL, 32'h0);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_RX_CAL, 32'h0);
    reg_expect(ADDR_FILL01, 32'h0);
    reg_expect(ADDR_FILL23, 32'h0);
    reg_expect(ADDR_HWM01, 32'h0);
    reg_expect(ADDR_HWM23, 32'h0);
    for (int k = 0; k < 8; k++)
      reg_expect(ADDR_CRC_COUNT0 + 12'(4 * k), 32'h0);
    for (logic [11:0] address = ADDR_LOCK_LOSS_COUNT; address <= ADDR_MF_LOSS_COUNT; address += 4)
      reg_expect(address, 32'h0);
    reg_expect(ADDR_HEADROOM, 32'h0);
    reg_expect(ADDR_ECO_ALARM, 32'h0);
  endtask

  task automatic expect_counters(int crc [8], int lock_loss, int skew, int overflow, int frame_alarms,
                                 int cal, int mf_loss);
    for (int k = 0; k < 8; k++)
      reg_expect(ADDR_CRC_COUNT0 + 12'(4 * k), 32'(crc[k]));
    reg_expect(ADDR_LOCK_LOSS_COUNT, 32'(lock_loss));
    reg_expect(ADDR_SKEW_COUNT, 32'(skew));
    reg_expect(ADDR_OVERFLOW_COUNT, 32'(overflow));
    reg_expect(ADDR_FRAME_COUNT, 32'(frame_alarms));
    reg_expect(ADDR_CAL_COUNT, 32'(cal + cal_baseline));
    reg_expect(ADDR_MF_LOSS_COUNT, 32'(mf_loss));
  endtask

  // alarms and counters at 0, but for one CRC error on each instance if
  // crc_errors is 8
  task automatic expect_no_alarms(int crc_errors = 0);
    int crc [8];
    for (int k = 0; k < 8; k++)
      crc[k] = crc_errors / 8;
    expect_counters(crc, 0, 0, 0, 0, 0, 0);
    for (int b = ALARM_CRC; b <= ALARM_CAL; b++)
      if (scoreboard.alarm_count[b] != (b == ALARM_CRC ? crc_errors : 0))
        fail($sformatf("mux_alarm bit %0d pulsed %0d times", b, scoreboard.alarm_count[b]));
  endtask

  // CRC seen flags as the metal revision must hold them. The scenarios set
  // them where they plant CRC errors, and writes of ECO_ALARM and core
  // resets clear them.
  logic [3:0] crc_seen_expected;
  initial crc_seen_expected = 4'h0;

  always @(negedge core_rst_n)
    crc_seen_expected = 4'h0;

  task automatic eco_alarm_write(logic [31:0] data);
    reg_write(ADDR_ECO_ALARM, data);
    crc_seen_expected &= ~data[11:8];
  endtask

  // ECO_ALARM with the headroom flags given, and the agreement alarm and
  // CRC seen flags as the bench expects them. Both ECO registers read 0 in
  // the base revision, and the CRC seen flags read 0 in the ECO revision.
  task automatic expect_eco_alarm(logic [3:0] flags);
    logic [31:0] expected;
    expected = eco ? {20'h0, metal ? crc_seen_expected : 4'h0, flags, 3'b000, scoreboard.agreement_expected} : 32'h0;
    reg_expect(ADDR_ECO_ALARM, expected);
    if (mux_alarm[ALARM_AGREEMENT] != expected[0])
      fail($sformatf("cycle %0d: mux_alarm[7] %0b while ECO_ALARM reads %08h", cycle, mux_alarm[ALARM_AGREEMENT],
                     expected));
  endtask

  // Writing 0, and 1 to every other bit, leaves the agreement alarm set; a
  // 1 in bit 0 clears it and mux_alarm[7] falls before the write is answered.
  task automatic clear_agreement();
    eco_alarm_write(32'h0);
    expect_eco_alarm(4'h0);
    eco_alarm_write(32'hFFFF_FFFE);
    expect_eco_alarm(4'h0);
    scoreboard.agreement_clearing = 1'b1;
    eco_alarm_write(32'h1);
    scoreboard.agreement_clearing = 1'b0;
    scoreboard.agreement_expected = 1'b0;
    if (mux_alarm[ALARM_AGREEMENT])
      fail($sformatf("cycle %0d: mux_alarm[7] still set once its clear is answered", cycle));
    expect_eco_alarm(4'h0);
  endtask

  // an agreement alarm that the bench's scenario must have set, then its clear
  task automatic agreement_alarm_seen(string what);
    if (eco && !scoreboard.agreement_expected)
      fail($sformatf("bench: %s raised no agreement alarm", what));
    expect_eco_alarm(4'h0);
    clear_agreement();
  endtask

  // Two members' fills or high-water marks in one register, each in
  // FILL_BITS from bit 0 and bit 16, the bits above them reserved.
  localparam logic [31:0] PAIR_RESERVED = ~{{(16 - FILL_BITS){1'b0}}, {FILL_BITS{1'b1}}, {(16 - FILL_BITS){1'b0}},
                                            {FILL_BITS{1'b1}}};

  task automatic read_pair(logic [11:0] address, output int low, output int high);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & PAIR_RESERVED) != 0)
      fail($sformatf("cycle %0d: register %03h reads %08h, reserved bits set", cycle, address, data));
    low = int'(data[FILL_BITS - 1:0]);
    high = int'(data[16 +: FILL_BITS]);
  endtask

  // high-water marks of the four deskew buffers
  task automatic read_high_water(output int marks [4]);
    read_pair(ADDR_HWM01, marks[0], marks[1]);
    read_pair(ADDR_HWM23, marks[2], marks[3]);
  endtask

  // bring-up

  task automatic power_on();
    core_rst_n = 1'b0;
    ahb_resetn = 1'b0;
    core_cycles(20);
    #0.2;
    core_rst_n = 1'b1;
    ahb_resetn = 1'b1;
    ahb.monitor_on = 1'b1;
    repeat (4) @(posedge ahb_clk);
    wait_core_ready();
    scoreboard.enabled = 1'b1;
    mux_ca_checked = 1'b1;
  endtask

  // Streams start just before frame 15, so that Lock comes at frame 16 with
  // the multiframe edge; both tables are written while the streams lock,
  // and the group aligns at the first frame start that finds all in Lock.
  task automatic bring_up(bit c_value, int table_a, int table_b, int first_frame = 15);
    streams.set_all_c_from(first_frame - 1, c_value);
    streams.start(first_frame);
    write_table(0, table_a);
    write_table(1, table_b);
    reg_write(ADDR_CTRL, 32'h1);
    scoreboard.expect_run();
    wait_aligned(3 * FRAME_CYCLES_MIN, "bring-up");
    if (scoreboard.start_frame > first_frame + 2)
      fail($sformatf("aligned only at frame %0d, streams started before frame %0d", scoreboard.start_frame,
                     first_frame));
    if (scoreboard.cal_now != c_value)
      fail($sformatf("bring-up with C %0b started on calendar %0b", c_value, scoreboard.cal_now));
    check_bring_up_alarms();
  endtask

  // The first C after Lock is not a change of C; an alarm for it is reported
  // at the end of the run and later counts are taken from it.
  task automatic check_bring_up_alarms();
    logic [31:0] count;
    reg_read(ADDR_CAL_COUNT, count);
    if (count != 0 || scoreboard.alarm_count[ALARM_CAL] != 0)
      defer($sformatf("bring-up: CAL_COUNT %0d and %0d unexpected-change alarms with no change of C",
                      count, scoreboard.alarm_count[ALARM_CAL]));
    cal_baseline = int'(count);
    scoreboard.alarm_count[ALARM_CAL] = 0;
  endtask

  task automatic set_start(int lead0, int lead1, int lead2, int lead3, int delay0, int delay1, int delay2,
                           int delay3);
    streams.lead[0] = lead0;
    streams.lead[1] = lead1;
    streams.lead[2] = lead2;
    streams.lead[3] = lead3;
    streams.delay[0] = delay0;
    streams.delay[1] = delay1;
    streams.delay[2] = delay2;
    streams.delay[3] = delay3;
  endtask

  function automatic int skew_of_frame(int data_frame);
    int earliest;
    int latest;
    earliest = 1 << 30;
    latest = 0;
    for (int m = 0; m < 4; m++) begin
      int start;
      start = streams.frame_start_history[m][data_frame % 64];
      if (start < earliest)
        earliest = start;
      if (start > latest)
        latest = start;
    end
    return latest - earliest;
  endfunction

  task automatic expect_status(bit aligned, logic [7:0] oh_lock, logic [7:0] mf_lock, logic [7:0] c);
    reg_expect(ADDR_STATUS, {c, mf_lock, oh_lock, 7'h0, aligned});
  endtask

  task automatic expect_cal_ctrl(bit arm, bit target, bit active, bit next, bit ca, bit cr, bit c);
    reg_expect(ADDR_CAL_CTRL, {21'h0, c, cr, ca, 2'b00, next, active, 2'b00, target, arm});
  endtask

  // tests

  // calendar switches

  // ARM and check that CAL_CTRL shows it
  task automatic arm_switch(bit new_cal);
    reg_write(ADDR_CAL_CTRL, 32'h1);
    streams.armed = 1'b1;
    streams.target = new_cal;
    reg_expect(ADDR_CAL_CTRL, {30'h0, new_cal, 1'b1}, 32'h3);
  endtask

  // During the frame before the switch: the far end requests the calendar
  // that is not in use, software arms, the acknowledge goes out, and C
  // changes at the next frame, a frame later on the instances in late.
  task automatic prepare_switch(int switch_frame, bit new_cal, logic [7:0] late = 8'h00);
    if (streams.frame[0] != switch_frame - 1 || streams.period[0] != 0)
      fail($sformatf("bench: preparing the switch into frame %0d too late", switch_frame));
    streams.set_all_cr_from(switch_frame - 1, new_cal);
    streams.set_all_c_from(switch_frame, new_cal);
    for (int k = 0; k < 8; k++)
      if (late[k])
        streams.plan_c[switch_frame % 64][k] = ~new_cal;
    arm_switch(new_cal);
    while (mux_ca != new_cal)
      @(posedge core_clk);
  endtask

  // Offsets from the boundary, nearest first; each switch takes the first
  // one not yet reached.
  int offsets_seen [17];
  int prediction_error;

  function automatic int next_offset();
    for (int index = 0; index < 17; index++) begin
      int offset;
      offset = index % 2 == 0 ? index / 2 : -(index + 1) / 2;
      if (offsets_seen[offset + 8] == 0)
        return offset;
    end
    return 0;
  endfunction

  // member whose next frame start comes last, gaps under way included
  function automatic int latest_member();
    int latest;
    latest = 0;
    for (int m = 1; m < 4; m++)
      if (streams.next_frame_start_cycle(m) > streams.next_frame_start_cycle(latest))
        latest = m;
    return latest;
  endfunction

  function automatic int latest_start(int data_frame);
    int latest;
    latest = 0;
    for (int m = 0; m < 4; m++)
      if (streams.frame_start_history[m][data_frame % 64] > latest)
        latest = streams.frame_start_history[m][data_frame % 64];
    return latest;
  endfunction

  // The boundary is the odd advance of the new frame's first pair, at which
  // the schedule takes cal_next, four cycles before the first half. It is
  // predicted from the latest member's next frame start and the delay from
  // frame start to client bus seen three frames earlier (same place in the
  // word) or else one frame earlier, less the error of the last prediction.
  // The offset counts from the boundary to the middle of the access, which
  // is where the core side takes it.
  task automatic boundary_access(int switch_frame, bit new_cal, int duration, int wanted, output int offset);
    int latest;
    int earlier;
    int predicted;
    int address_target;
    logic [31:0] rdata;
    bit error;
    bit dropped;
    bit write;
    string kind;
    latest = latest_member();
    park_ahb();
    while (!(streams.frame[latest] == switch_frame - 1 && streams.period[latest] == 7))
      @(posedge core_clk);
    @(negedge core_clk);
    earlier = switch_frame - 3 >= scoreboard.start_frame ? switch_frame - 3 : switch_frame - 1;
    predicted = streams.next_frame_start_cycle(latest) + scoreboard.boundary_cycle[earlier % 64] - 4;
    predicted += prediction_error - latest_start(earlier);
    address_target = predicted + wanted - duration / 2;
    while (cycle < address_target - 40)
      @(posedge core_clk);
    unpark_ahb();
    align_address_phase(address_target);
    write = (wanted & 1) != 0;
    kind = write ? "write" : "read";
    ahb.transfer(write, table_address(new_cal, 39, 7)[11:0], 3'b010, 32'hDEAD_BEEF, rdata, error, dropped, 1'b1);
    if (!error)
      fail($sformatf("cycle %0d: %s of the new table %0d cycles from the boundary answered OKAY",
                     cycle, kind, wanted));
    wait_half(switch_frame, 0);
    offset = ahb.address_cycle + duration / 2 - (scoreboard.boundary_cycle[switch_frame % 64] - 4);
    prediction_error += scoreboard.boundary_cycle[switch_frame % 64] - 4 - predicted;
    if (offset >= -8 && offset <= 8)
      offsets_seen[offset + 8]++;
    $display("frame %0d: boundary at cycle %0d (predicted %0d), %s of the new table at offset %0d refused",
             switch_frame, scoreboard.boundary_cycle[switch_frame % 64] - 4, predicted, kind, offset);
  endtask

  task automatic poll_active(bit new_cal);
    logic [31:0] data;
    do
      reg_read(ADDR_CAL_CTRL, data);
    while (data[4] != new_cal);
  endtask

  // The old table gets contents that neither table holds, so that a leak
  // of the rewrite into the schedule would show on the client bus.
  task automatic rewrite_old(bit old_cal);
    int fresh;
    fresh = TABLE_FULL_A;
    while (fresh == scoreboard.content[0] || fresh == scoreboard.content[1])
      fresh++;
    write_table(old_cal, fresh);
  endtask

  // One whole switch into a frame, with a refused access at the boundary
  // and the old table rewritten as soon as CAL_CTRL shows the switch.
  task automatic switch_into(int switch_frame, int duration);
    int offset;
    bit new_cal;
    bit old_cal;
    old_cal = scoreboard.cal_now;
    new_cal = ~old_cal;
    boundary_access(switch_frame, new_cal, duration, next_offset(), offset);
    if (streams.cal_of_frame[switch_frame % 64] != new_cal) begin
      switch_held(switch_frame, new_cal);
      return;
    end
    poll_active(new_cal);
    rewrite_old(old_cal);
    reg_expect(ADDR_CAL_CTRL, {21'h0, new_cal, new_cal, new_cal, 2'b00, new_cal, new_cal, 4'b0000},
               32'hFFFF_FFFD);
    reg_expect(ADDR_CAL_COUNT, 32'(cal_baseline));
  endtask

  // ECO revision, an instance a frame late: the calendar holds, the switch
  // stays armed and the agreement alarm is set. Software clears the alarm,
  // disarms while the instances still disagree, and arms again, so that the
  // switch completes when the late instance follows.
  task automatic switch_held(int switch_frame, bit new_cal);
    bit old_cal;
    old_cal = ~new_cal;
    if (!eco || !streams.armed)
      fail($sformatf("bench: frame %0d expected on calendar %0b with no switch pending", switch_frame, old_cal));
    $display("frame %0d: instances %02h still on calendar %0b, the switch holds", switch_frame,
             streams.held_at_frame[switch_frame % 64] ^ {8{new_cal}}, old_cal);
    expect_cal_ctrl(1'b1, new_cal, old_cal, old_cal, new_cal, new_cal, new_cal);
    agreement_alarm_seen($sformatf("the disagreement at frame %0d", switch_frame));
    reg_write(ADDR_CAL_CTRL, 32'h0);
    streams.armed = 1'b0;
    reg_expect(ADDR_CAL_CTRL, {21'h0, new_cal, new_cal, new_cal, 2'b00, old_cal, old_cal, 4'b0000}, 32'hFFFF_FFFD);
    expect_table_word(new_cal, 5, 2, scoreboard.content[new_cal]);
    arm_switch(new_cal);
    expect_cal_ctrl(1'b1, new_cal, old_cal, old_cal, new_cal, new_cal, new_cal);
    reg_expect(ADDR_CAL_COUNT, 32'(cal_baseline));
  endtask

  // A switch still armed completes at the next frame start of the latest
  // member, also with the group stopped; the demux has not taken it yet.
  task automatic finish_held_switch(int next_frame);
    bit new_cal;
    new_cal = streams.target;
    for (int m = 0; m < 4; m++)
      wait_frame_start(m, next_frame);
    core_cycles(60);
    if (streams.armed || streams.cal_next != new_cal)
      fail($sformatf("bench: the switch to calendar %0b is still pending at frame %0d", new_cal, next_frame));
    expect_cal_ctrl(1'b0, new_cal, ~new_cal, new_cal, new_cal, new_cal, new_cal);
    expect_eco_alarm(4'h0);
    reg_expect(ADDR_CAL_COUNT, 32'(cal_baseline));
    $display("frame %0d: the late instance follows, calendar %0b is next", next_frame, new_cal);
  endtask

  // ECO revision, the workload's second switch, held by instance 0B. The
  // readers are stopped by then. Software disarms again while 0B still
  // lags, so 0B follows with no switch armed, and cal_next stays although
  // the eight now agree. Software arms again before the frame start of
  // members 1 to 3, 400 cycles later, where instance 1B goes back to the
  // old calendar for one frame.
  localparam logic [7:0] RELAPSE_INSTANCE = 8'h08;

  task automatic follow_disarmed(int data_frame, bit new_cal);
    reg_write(ADDR_CAL_CTRL, 32'h0);
    streams.armed = 1'b0;
    expect_cal_ctrl(1'b0, new_cal, ~new_cal, ~new_cal, new_cal, new_cal, new_cal);
    wait_frame_start(0, data_frame);
    core_cycles(60);
    if (streams.held_c != {8{new_cal}} || streams.cal_next == new_cal)
      fail($sformatf("bench: frame %0d with C %02h and calendar %0b next", data_frame, streams.held_c,
                     streams.cal_next));
    expect_cal_ctrl(1'b0, new_cal, ~new_cal, ~new_cal, new_cal, new_cal, new_cal);
    expect_eco_alarm(4'h0);
    expect_status(1'b0, 8'hFF, 8'hFF, {8{new_cal}});
    reg_expect(ADDR_CAL_COUNT, 32'(cal_baseline));
    $display("frame %0d: the eight instances agree on calendar %0b after the disarm, calendar %0b stays", data_frame,
             new_cal, ~new_cal);
    arm_switch(new_cal);
    if (streams.frame_start_frame[1] >= data_frame)
      fail($sformatf("bench: armed again after the frame start of member 1 in frame %0d", data_frame));
  endtask

  // The relapse of 1B holds the switch again: it stays armed, and with
  // ENABLE = 1 again neither table takes an access. With no group there is
  // no first group to raise the agreement alarm; the errors run shows it
  // set again in the frame after its clear. The readers could align again
  // at the next frame start, but the core reset comes first.
  task automatic held_frame(int data_frame, bit new_cal);
    logic [7:0] held;
    held = {8{new_cal}} ^ RELAPSE_INSTANCE;
    for (int m = 1; m < 4; m++)
      wait_frame_start(m, data_frame);
    core_cycles(60);
    if (streams.held_at_frame[data_frame % 64] != held || streams.cal_of_frame[data_frame % 64] == new_cal)
      fail($sformatf("bench: frame %0d starts with C %02h on calendar %0b", data_frame,
                     streams.held_at_frame[data_frame % 64], streams.cal_of_frame[data_frame % 64]));
    expect_cal_ctrl(1'b1, new_cal, ~new_cal, ~new_cal, new_cal, new_cal, new_cal);
    expect_eco_alarm(4'h0);
    reg_write(ADDR_CTRL, 32'h1);
    expect_error(1'b0, table_address(new_cal, 5, 2)[11:0]);
    expect_error(1'b0, table_address(~new_cal, 5, 2)[11:0]);
    reg_expect(ADDR_CAL_COUNT, 32'(cal_baseline));
    $display("frame %0d: C %02h on the eight instances, the switch to calendar %0b holds", data_frame, held,
             new_cal);
  endtask

  // CRC errors pulse mux_alarm[2] in the cycle after the one in which the
  // register file sees them.
  int crc_pulses;
  int crc_pulse_cycle;
  initial begin
    crc_pulses = 0;
    crc_pulse_cycle = 0;
  end

  always @(posedge core_clk)
    if (mux_alarm[ALARM_CRC]) begin
      crc_pulses++;
      crc_pulse_cycle = cycle;
    end

  task automatic wait_crc_pulses(int count, string what);
    park_ahb();
    while (crc_pulses < count)
      @(posedge core_clk);
    unpark_ahb();
    if (crc_pulses != count)
      fail($sformatf("bench: %0d CRC alarms by %s, expected %0d", crc_pulses, what, count));
  endtask

  // The CRC error of one member's instance sets that member's flag alone,
  // and a write of 1 clears it.
  task automatic crc_seen_alone(int member, int pulses, string instance_name);
    wait_crc_pulses(pulses, instance_name);
    crc_seen_expected[member] = 1'b1;
    expect_eco_alarm(4'h0);
    eco_alarm_write(32'h100 << member);
    expect_eco_alarm(4'h0);
  endtask

  // A clear of a member's flag that commits in the cycle of its CRC error
  // (delay 0) leaves it set; one a cycle later clears it. The error cycle
  // is the member's frame start plus the latency that the members before
  // it showed in the same frame.
  task automatic crc_seen_race(int member, int data_frame, int latency, int delay, int pulses);
    int error_cycle;
    logic [31:0] rdata;
    bit error;
    bit dropped;
    error_cycle = streams.frame_start_history[member][data_frame % 64] + latency;
    align_address_phase(error_cycle + delay - COMMIT_LAG);
    ahb.transfer(1'b1, ADDR_ECO_ALARM, 3'b010, 32'h100 << member, rdata, error, dropped, 1'b1);
    if (error || dropped)
      fail($sformatf("cycle %0d: clear of CRC_SEEN answered error %0b dropped %0b", cycle, error, dropped));
    wait_crc_pulses(pulses, $sformatf("the clear of member %0d", member));
    if (crc_pulse_cycle - 1 != error_cycle)
      fail($sformatf("bench: the CRC error of member %0d came in cycle %0d, predicted %0d", member,
                     crc_pulse_cycle - 1, error_cycle));
    crc_seen_expected[member] = delay == 0;
    expect_eco_alarm(4'h0);
  endtask

  // members by their frame start in a frame, earliest first
  task automatic order_members(int data_frame, output int order [4]);
    for (int m = 0; m < 4; m++)
      order[m] = m;
    for (int i = 1; i < 4; i++)
      for (int j = i; j > 0; j--)
        if (streams.frame_start_history[order[j]][data_frame % 64] <
            streams.frame_start_history[order[j - 1]][data_frame % 64]) begin
          int earlier;
          earlier = order[j];
          order[j] = order[j - 1];
          order[j - 1] = earlier;
        end
  endtask

  // CRC seen flags in a frame in which every A or every B instance sends a
  // bad CRC, the members' frame starts at least 100 cycles apart. The
  // first two members' flags are set and cleared alone, and give the
  // latency from frame start to error, which must be equal. The third
  // member, with the same frame start phase in the cycle, gets a clear
  // that commits in the cycle of its error for the A instances and in the
  // cycle after it for the B instances. The last member's flag is set and
  // cleared alone for the A instances, and is left set for the B ones.
  task automatic crc_seen_frame(int data_frame, bit instance_b);
    int order [4];
    int pulses;
    int latency [2];
    string name;
    order_members(data_frame, order);
    for (int i = 1; i < 4; i++)
      if (streams.frame_start_history[order[i]][data_frame % 64] -
          streams.frame_start_history[order[i - 1]][data_frame % 64] < 100)
        fail($sformatf("bench: frame starts of members %0d and %0d too close for the CRC seen flags", order[i - 1],
                       order[i]));
    if ((streams.lead[order[2]] - streams.lead[order[0]]) % 3 != 0 ||
        (streams.lead[order[1]] - streams.lead[order[0]]) % 3 != 0)
      fail("bench: the first three members of the CRC seen flags differ in frame start phase");
    pulses = crc_pulses;
    for (int i = 0; i < 2; i++) begin
      name = $sformatf("instance %0d%s", order[i], instance_b ? "B" : "A");
      wait_crc_pulses(pulses + i + 1, name);
      latency[i] = crc_pulse_cycle - 1 - streams.frame_start_history[order[i]][data_frame % 64];
      crc_seen_alone(order[i], pulses + i + 1, name);
    end
    if (latency[0] != latency[1])
      fail($sformatf("bench: CRC errors %0d and %0d cycles after the frame start", latency[0], latency[1]));
    crc_seen_race(order[2], data_frame, latency[0], instance_b ? 1 : 0, pulses + 3);
    if (!instance_b) begin
      eco_alarm_write(32'h100 << order[2]);
      expect_eco_alarm(4'h0);
      crc_seen_alone(order[3], pulses + 4, $sformatf("instance %0dA", order[3]));
    end else begin
      wait_crc_pulses(pulses + 4, $sformatf("instance %0dB", order[3]));
      crc_seen_expected[order[3]] = 1'b1;
      expect_eco_alarm(4'h0);
    end
    $display("frame %0d: CRC seen flags from the %s instances, %0d cycles from frame start to error, a clear in the cycle %s an error",
             data_frame, instance_b ? "B" : "A", latency[0], instance_b ? string'("after") : string'("of"));
  endtask

  // window from an OH period to another, latency from some members' arrivals
  task automatic open_window(int from_frame, int from_period, int to_frame, int to_period, logic [3:0] members);
    scoreboard.latency_members = members;
    scoreboard.measure_from = from_frame * HALVES_PER_FRAME + from_period * HALVES_PER_PERIOD;
    scoreboard.measure_to = to_frame * HALVES_PER_FRAME + to_period * HALVES_PER_PERIOD;
    scoreboard.measure_blocks = 0;
    scoreboard.measuring = 1'b0;
    scoreboard.measured = 1'b0;
    for (int m = 0; m < 4; m++) begin
      scoreboard.latency_min[m] = 1 << 30;
      scoreboard.latency_max[m] = 0;
    end
  endtask

  task automatic check_window_blocks();
    longint expected;
    expected = longint'(scoreboard.measure_to - scoreboard.measure_from) * 12;
    if (!scoreboard.measured)
      fail($sformatf("bench: the window from half %0d was not measured", scoreboard.measure_from));
    if (scoreboard.measure_blocks != expected)
      fail($sformatf("%0d client blocks in %0d halves, expected %0d", scoreboard.measure_blocks,
                     scoreboard.measure_to - scoreboard.measure_from, expected));
  endtask

  // A block is on rd_data 12 or 13 cycles after it reached the port, and a
  // first half is on the bus three cycles after the odd group of its pair
  // is on rd_data, so no block comes sooner than LATENCY_FLOOR. The worst
  // of every window is the figure.
  localparam int LATENCY_FLOOR = 15;
  int latency_worst;

  task automatic check_latency(int member, int min_low, int min_high, int max_low, int max_high, string what);
    int lowest;
    int highest;
    lowest = scoreboard.latency_min[member];
    highest = scoreboard.latency_max[member];
    $display("%s: member %0d latency %0d to %0d cycles", what, member, lowest, highest);
    if (highest > latency_worst)
      latency_worst = highest;
    if (lowest < LATENCY_FLOOR || highest > LATENCY_LIMIT)
      fail($sformatf("%s: member %0d latency %0d to %0d cycles, outside %0d to %0d", what, member, lowest, highest,
                     LATENCY_FLOOR, LATENCY_LIMIT));
    if (lowest < min_low || lowest > min_high || highest < max_low || highest > max_high)
      fail($sformatf("%s: member %0d latency %0d to %0d cycles, expected a least of %0d to %0d and a most of %0d to %0d",
                     what, member, lowest, highest, min_low, min_high, max_low, max_high));
  endtask

  // Instance 0B follows the last switch a frame late. The base revision
  // switches with the reference instance and never notices; the ECO
  // revision holds the calendar and raises the agreement alarm.
  localparam logic [7:0] LATE_INSTANCE = 8'h02;

  // The sustained workload: four members at full rate, all 160 slots in
  // use. Throughput is taken over three whole OH periods, after which the
  // input repeats exactly, from the fourth OH period of the first frame:
  // the readers start with slack that absorbs the stalls of the first OH
  // pairs. Latency over the same window is that of the latest member's
  // blocks, and the three periods meet every place of a pair in a deskew
  // word. Table A gives client 1000 slot 1 of instances 1 and 2, whose
  // blocks come from the odd and the even group of a pair.
  //
  // The calendar switches into the two frames after alignment. Before the
  // first, member 0 is the latest and has gaps of 1, 3 and 6 cycles in the
  // OH period before last, and a second window spans the frame start,
  // where the readers do not stall. Before the second switch, member 0
  // leads by 400 cycles, and a third window in the frame between them
  // measures the three others, in step. Member 1 takes the places of
  // member 0 in a pair and must match the first window; members 2 and 3
  // have A(s+1) and B(s+1) in the second half, so their blocks come as in
  // the first window or one cycle later. Each boundary gets one refused
  // access to the new table, and +switches=N adds switches in the
  // following frames, each at the next offset from the boundary. All
  // eight instances change C at the first switch, within the 300 cycles of
  // skew. The run ends with ENABLE = 0 while aligned, a held switch
  // completing with the group stopped, and a core reset in traffic. With
  // the two switches of a plain run, the ECO revision's readers stay
  // stopped into the next frame, in which 0B follows with the switch
  // disarmed and 1B holds the switch again once it is armed. The core
  // reset then meets that switch still armed, and the errors run completes
  // one with the readers stopped.
  task automatic test_workload();
    int first;
    int duration;
    int switches;
    int marks [4];
    int window;
    int latency_min;
    int latency_max;
    real throughput;
    run_limit = 30 * FRAME_CYCLES_MIN;
    parking = 1'b1;
    switches = 2;
    void'($value$plusargs("switches=%d", switches));
    for (int k = 0; k < 17; k++)
      offsets_seen[k] = 0;
    prediction_error = 0;
    latency_worst = 0;
    set_start(30, 30, 30, 30, 300, 0, 100, 200);
    bring_up(1'b0, TABLE_FULL_A, TABLE_FULL_B);
    first = scoreboard.start_frame;
    open_window(first, 3, first, 6, 4'b0001);
    expect_status(1'b1, 8'hFF, 8'hFF, 8'h00);
    expect_cal_ctrl(0, 0, 0, 0, 0, 0, 0);
    duration = access_cycles();
    $display("an ordinary access takes %0d core cycles", duration);

    // first switch armed while the throughput window runs
    prepare_switch(first + 1, 1'b1);
    park_ahb();
    while (!scoreboard.measured)
      @(posedge core_clk);
    unpark_ahb();
    check_window_blocks();
    check_banks("first window");
    read_high_water(marks);
    for (int m = 0; m < 4; m++)
      if (marks[m] > BUFFER_WORDS)
        fail($sformatf("member %0d high-water mark %0d words", m, marks[m]));
    window = scoreboard.measure_end_cycle - scoreboard.measure_start_cycle;
    throughput = real'(scoreboard.measure_blocks) / (real'(window) * period_ns);
    $display("skew %0d cycles, high-water marks %0d %0d %0d %0d words", skew_of_frame(first), marks[0], marks[1],
             marks[2], marks[3]);
    $display("%0d blocks in %0d cycles", scoreboard.measure_blocks, window);
    $display("FIGURE client_gblocks_per_s %.5f", throughput);
    check_latency(0, LATENCY_FLOOR, LATENCY_LIMIT, LATENCY_FLOOR, LATENCY_LIMIT, "first window");
    latency_min = scoreboard.latency_min[0];
    latency_max = scoreboard.latency_max[0];

    // Gaps on the latest member two OH periods before the first switch, of
    // an even sum, so that its words meet the write slots as before, and a
    // window across the frame start that follows. Its two OH periods meet
    // two of the three places of a pair in a word, so its latency lies
    // within that of the first window.
    while (!(streams.frame[0] == first && streams.period[0] == 6))
      @(posedge core_clk);
    streams.gap(0, 1);
    core_cycles(3000);
    streams.gap(0, 3);
    core_cycles(3000);
    streams.gap(0, 6);
    open_window(first, 7, first + 1, 1, 4'b0001);
    switch_into(first + 1, duration);
    prepare_switch(first + 2, 1'b0, switches == 2 ? LATE_INSTANCE : 8'h00);
    if (switches == 2)
      streams.plan_c[(first + 3) % 64] = RELAPSE_INSTANCE;
    if (!scoreboard.measured)
      fail("bench: the window across the frame start is still open");
    check_window_blocks();
    check_latency(0, latency_min, latency_max, latency_min, latency_max, "across a frame start");

    // Member 0 moves 400 cycles ahead of the other three, which are then
    // in step and hold the same read lag as member 0 did.
    scoreboard.stall_limit = 1000;
    streams.gap(1, 710);
    streams.gap(2, 610);
    streams.gap(3, 510);
    core_cycles(1200);
    scoreboard.stall_limit = 40;
    open_window(first + 1, 3, first + 1, 6, 4'b1110);

    // second frame after alignment
    switch_into(first + 2, duration);
    check_window_blocks();
    check_latency(1, latency_min, latency_min, latency_max, latency_max, "members 1 to 3 the latest");
    check_latency(2, latency_min, latency_min + 1, latency_max, latency_max + 1, "members 1 to 3 the latest");
    check_latency(3, latency_min, latency_min + 1, latency_max, latency_max + 1, "members 1 to 3 the latest");
    if (scoreboard.latency_min[2] != scoreboard.latency_min[3] || scoreboard.latency_max[2] != scoreboard.latency_max[3])
      fail("members 2 and 3 in step with different latencies");
    for (int m = 1; m < 4; m++)
      if (streams.frame_start_history[m][(first + 2) % 64] - streams.frame_start_history[0][(first + 2) % 64] != 400)
        fail($sformatf("bench: member 0 does not lead member %0d by 400 cycles", m));
    $display("FIGURE latency_cycles %0d", latency_worst);

    // further switches, one frame each
    for (int n = 2; n < switches; n++) begin
      prepare_switch(first + 1 + n, ~scoreboard.cal_now, n == switches - 1 ? LATE_INSTANCE : 8'h00);
      switch_into(first + 1 + n, duration);
    end
    for (int k = 0; k < 17; k++)
      if (offsets_seen[k] != 0)
        $display("offset %0d: %0d refused accesses", k - 8, offsets_seen[k]);
    expect_no_alarms();
    expect_status(1'b1, 8'hFF, 8'hFF, streams.held_c);
    check_shared_client();
    check_boundaries();
    stop_readers();

    // The ECO revision's errors run completes a switch with the readers
    // stopped, so the switch that 1B holds here is left to the core reset.
    if (eco && switches == 2) begin
      follow_disarmed(first + 3, 1'b0);
      held_frame(first + 3, 1'b0);
    end else if (streams.armed) begin
      finish_held_switch(first + switches + 1);
    end

    core_reset_in_streams();
  endtask

  // ENABLE = 0 while aligned stops the readers for good
  task automatic stop_readers();
    scoreboard.allow_restart();
    reg_write(ADDR_CTRL, 32'h0);
    core_cycles(20);
    scoreboard.expect_quiet();
    core_cycles(300);
    expect_status(1'b0, 8'hFF, 8'hFF, streams.held_c);
    reg_expect(ADDR_FILL01, 32'h0);
    reg_expect(ADDR_FILL23, 32'h0);
  endtask

  task automatic check_shared_client();
    $display("client %04h: %0d times slot 1 of instance 1 then slot 1 of instance 2", scoreboard.SHARED_CLIENT,
             scoreboard.shared_in_order);
    if (scoreboard.shared_in_order == 0)
      fail($sformatf("client %04h never received slot 1 of instances 1 and 2 in calendar order",
                     scoreboard.SHARED_CLIENT));
  endtask

  // Frame flags: the bench sees member 0's flag in the pairs and entries
  // of the client bus, and the agreement of all four in the frame alarm.
  task automatic check_boundaries();
    $display("frame flags: %0d frame boundaries in traffic, %0d with the last groups two or more cycles apart",
             scoreboard.boundaries, scoreboard.boundaries_apart);
    if (scoreboard.boundaries_apart == 0)
      fail("bench: no frame boundary with one member ready with the last group while another was not");
  endtask

  // Core reset alone, in traffic, and an access in the first AHB cycle
  // after core_rst_n rises; registers return to reset, tables keep their
  // contents. The PHY adaptation shares the reset, so the streams stop.
  task automatic core_reset_in_streams();
    logic [31:0] rdata;
    bit error;
    bit dropped;
    scoreboard.allow_restart();
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    mux_ca_checked = 1'b0;
    scoreboard.agreement_clearing = 1'b1;
    streams.stop();

    // The reset reaches the demux and the top's own registers at the fifth
    // edge: two synchronizer edges, the stretch register and the copy for
    // each partition. Halves in flight may come until then. From the next
    // cycle no lane is valid and mux_ca and mux_alarm read 0, and client
    // data and id hold from the cycle after, when the last half's data has
    // landed with its valid bits cancelled.
    scoreboard.quiet_from = cycle + 5;
    scoreboard.hold_from = cycle + 6;
    reset_outputs_from = cycle + 5;
    reset_outputs_checked = 1'b1;
    $display("cycle %0d: core reset", cycle);
    core_cycles(20);
    @(posedge ahb_clk);
    fork
      #0.2 core_rst_n = 1'b1;
    join_none
    ahb.transfer(1'b0, ADDR_ID, 3'b010, 32'h0, rdata, error, dropped, 1'b1);
    if (!error && rdata != ID_VALUE)
      fail($sformatf("first access after a core reset: ID reads %08h", rdata));
    if (error)
      $display("first access after the core reset: ERROR");
    else
      $display("first access after the core reset: OKAY");
    streams.clear_reference();
    wait_core_ready();
    scoreboard.expect_quiet();
    scoreboard.agreement_clearing = 1'b0;
    scoreboard.agreement_expected = 1'b0;
    mux_ca_checked = 1'b1;
    expect_reset_values();
    reset_outputs_checked = 1'b0;
    if (mux_ca != 1'b0 || mux_alarm != 8'h00)
      fail($sformatf("after a core reset: mux_ca %0b mux_alarm %08b", mux_ca, mux_alarm));
    for (int cal = 0; cal < 2; cal++)
      for (int entry = 0; entry < CAL_ENTRIES; entry += 13)
        expect_table_word(cal, entry, entry % 8, scoreboard.content[cal]);
    core_cycles(200);
  endtask

  // errors

  // AHB reset alone, in traffic, cutting a pending write; the access in
  // the first cycle after it must be served.
  task automatic ahb_reset_in_traffic();
    logic [31:0] rdata;
    bit error;
    bit dropped;
    logic [31:0] cut_rdata;
    bit cut_error;
    bit cut_dropped;
    fork
      ahb.transfer(1'b1, ADDR_CTRL, 3'b010, 32'h1, cut_rdata, cut_error, cut_dropped);
      begin
        repeat (3) @(posedge ahb_clk);
        #0.2;
        ahb_resetn = 1'b0;
        repeat (5) @(posedge ahb_clk);
        fork
          #0.2 ahb_resetn = 1'b1;
        join_none
        ahb.transfer(1'b0, ADDR_ID, 3'b010, 32'h0, rdata, error, dropped, 1'b1);
        if (error || dropped || rdata != ID_VALUE)
          defer($sformatf("first access after an AHB reset: error %0b, ID reads %08h", error, rdata));
      end
    join
    reg_expect(ADDR_CTRL, 32'h1);
  endtask

  task automatic read_fill(output int fill [4]);
    read_pair(ADDR_FILL01, fill[0], fill[1]);
    read_pair(ADDR_FILL23, fill[2], fill[3]);
  endtask

  // Headroom flags at the steady fill of an aligned group. For each member
  // the threshold goes just below, to and just above its headroom, and the
  // flags of all four are judged at every step. Then all four are set, held
  // once the threshold drops to 0, and cleared one at a time.
  task automatic headroom_flags();
    int fill [4];
    int after [4];
    logic [3:0] flags;
    read_fill(fill);
    for (int m = 0; m < 4; m++)
      for (int step = -1; step <= 1; step++) begin
        int threshold;
        threshold = BUFFER_WORDS - fill[m] + step;
        if (threshold < 0 || threshold > THRESHOLD_MAX || fill[m] == 0)
          fail($sformatf("bench: member %0d with a fill of %0d words", m, fill[m]));
        reg_write(ADDR_HEADROOM, ~THRESHOLD_MASK | 32'(threshold));
        reg_expect(ADDR_HEADROOM, eco ? 32'(threshold) : 32'h0);
        eco_alarm_write(32'hF0);
        for (int n = 0; n < 4; n++)
          flags[n] = fill[n] + threshold >= BUFFER_WORDS;
        expect_eco_alarm(flags);
      end

    // held and cleared
    reg_write(ADDR_HEADROOM, 32'(THRESHOLD_MAX));
    expect_eco_alarm(4'hF);
    reg_write(ADDR_HEADROOM, 32'h0);
    core_cycles(1000);
    expect_eco_alarm(4'hF);
    eco_alarm_write(32'hFFFF_FF0F);
    expect_eco_alarm(4'hF);
    flags = 4'hF;
    for (int m = 0; m < 4; m++) begin
      eco_alarm_write(32'h10 << m);
      flags[m] = 1'b0;
      expect_eco_alarm(flags);
    end
    read_fill(after);
    for (int m = 0; m < 4; m++)
      if (after[m] != fill[m])
        fail($sformatf("bench: fill of member %0d moved from %0d to %0d words", m, fill[m], after[m]));
    $display("headroom flags: fills %0d %0d %0d %0d words, each flag below, at and above its threshold", fill[0],
             fill[1], fill[2], fill[3]);
  endtask

  // The register map, the AHB reset sweeps and the table accesses run
  // while the streams lock, with a skew of DESKEW_DEPTH + 1, ENABLE = 1 and
  // no table written: the skew alarm comes at each OH frame (one by default,
  // +skew_frames=N for more) and nothing reaches the client bus. Instance
  // 1A shows C = 0 up to the last of these frames, in which the ECO
  // revisions arm a switch to calendar B, and 1A follows at the next frame
  // start, which completes the switch before the group aligns. With one
  // cycle less skew and both tables written, the group aligns on calendar
  // B at that frame with the earliest buffer nearly full, while OMF is
  // wrong on every instance and instance 3B shows C = 0 for that frame
  // alone, which sets the agreement alarm of the ECO revisions. Every A
  // instance sends a bad CRC there for the CRC seen flags of the metal
  // revision, and the headroom flags are tried at that steady fill. Then
  // an AHB reset in traffic, and in one frame
  // C flips on instance 0A with nothing armed, a CRC fails on instance 2B
  // (whose CR is dropped), instance 2A sends CR and CA, one OH block of 3B
  // is bad, OMF is wrong again on 3A and the B instances, and 3A loses
  // Lock. In the next frame OMF is wrong once more on the other A instances
  // and 0B to 2B send a bad OH block 1. Alignment restarts once 3A is back
  // in Lock, in the other write phase, where every B instance sends a bad
  // CRC for the CRC seen flags and the races of their clears. The core
  // alone is then reset in traffic, with C = 1 on every instance, and the
  // group realigns on calendar B once the restarted streams lock, now with
  // member 3 the latest. In the ECO revisions members 0 to 2 then pause
  // while the group reads on from their buffers. A long gap on member 3
  // then overflows the others, which sets the headroom flag of member 0 at
  // the reset threshold.
  localparam int STRAGGLER = 2;
  localparam int LAGGARD = 7;

  // ECO revision: a switch to calendar B is armed in the last frame of
  // skew, where instance 1A still shows C = 0, and the far end requests B
  // from instance 0A in that frame. It must be armed before the OH block 3
  // of 0A, which carries the request.
  task automatic arm_before_alignment(int aligning);
    if (streams.frame[0] != aligning - 1 || streams.period[0] >= 2)
      fail($sformatf("bench: arming before the alignment at frame %0d too late", aligning));
    arm_switch(1'b1);
    park_ahb();
    while (mux_ca != 1'b1)
      @(posedge core_clk);
    unpark_ahb();
    expect_cal_ctrl(1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1);
  endtask

  // The switch completes when 1A follows, at the frame start of member 1,
  // with the readers still stopped. The group aligns at the frame start of
  // member 2, the latest, over 300 cycles later, so the switch is not yet
  // active. 3B changes to C = 0 in between, which no armed switch awaits.
  task automatic switch_before_alignment(int aligning);
    wait_frame_start(1, aligning);
    core_cycles(60);
    if (streams.armed || streams.cal_next != 1'b1)
      fail($sformatf("bench: the switch to calendar B is still pending at frame %0d", aligning));
    expect_cal_ctrl(1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1);
    expect_eco_alarm(4'h0);
    reg_expect(ADDR_CAL_COUNT, 32'(cal_baseline));
    if (scoreboard.starts != 0 || streams.frame_start_frame[2] >= aligning)
      fail($sformatf("bench: the switch before the alignment at frame %0d was checked too late", aligning));
    $display("frame %0d: instance 1A follows, the switch to calendar B completes with the readers stopped",
             aligning);
  endtask

  // A switch to calendar B armed after a core reset, while no instance is
  // in Lock. The streams' calendar model is not told, because no change of
  // C will complete the switch, so mux_ca goes unchecked until it ends.
  task automatic arm_before_lock(int lock_frame);
    if (streams.frame[0] >= lock_frame || mux_ca != 1'b0)
      fail($sformatf("bench: the switch before the Lock at frame %0d was armed too late", lock_frame));
    mux_ca_checked = 1'b0;
    reg_write(ADDR_CAL_CTRL, 32'h1);
    reg_expect(ADDR_CAL_CTRL, 32'h3);
  endtask

  // The alignment start has loaded the armed target, so ARM reads 0, and
  // table A, the one not in use, takes a read and a write with ENABLE = 1.
  task automatic switch_ended_by_alignment(bit ca_at_alignment);
    logic [31:0] data;
    logic [31:0] word;
    bit error;
    if (mux_ca != 1'b1)
      fail("bench: mux_ca did not follow the request of calendar B");
    reg_read(ADDR_CAL_CTRL, data);
    if (data[0])
      fail($sformatf("the alignment start loaded the armed target B into cal_next, yet ARM still reads 1 (CAL_CTRL %08h)",
                     data));
    expect_cal_ctrl(1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1);
    word = scoreboard.tables[scoreboard.content[0] * CAL_ENTRIES + 7][32 * 3 +: 32];
    access(1'b0, table_address(0, 7, 3)[11:0], 32'h0, data, error);
    if (error || data != word)
      fail($sformatf("table A after the switch ended: read answered %s with %08h, expected OKAY with %08h",
                     answer_name(error), data, word));
    access(1'b1, table_address(0, 7, 3)[11:0], word, data, error);
    if (error)
      fail("table A after the switch ended: write answered ERROR");
    expect_table_word(0, 7, 3, scoreboard.content[0]);
    streams.mux_ca_expected = 1'b1;
    streams.mux_ca_due = cycle;
    last_mux_ca = mux_ca;
    mux_ca_checked = 1'b1;
    $display("frame %0d: the alignment start ended the switch to calendar B armed before Lock, mux_ca %0b at the alignment",
             scoreboard.start_frame, ca_at_alignment);
  endtask

  // Words written in a window, counted from the streams, two valid cycles
  // to a word from the start that followed a core reset. In the deep
  // derivative each member's write address must cross from bank 0 to bank 1
  // (word 255 to 256) and wrap (511 to 0) within the window.
  task automatic check_banks(string what);
    for (int m = 0; m < 4; m++) begin
      int from;
      int to;
      int crossings;
      int wraps;
      from = scoreboard.measure_valid_from[m] / 2;
      to = scoreboard.measure_valid_to[m] / 2;
      crossings = (to + BUFFER_WORDS / 2) / BUFFER_WORDS - (from + BUFFER_WORDS / 2) / BUFFER_WORDS;
      wraps = to / BUFFER_WORDS - from / BUFFER_WORDS;
      if (deep) begin
        $display("%s: member %0d wrote words %0d to %0d, %0d bank crossings and %0d wraps", what, m, from, to,
                 crossings, wraps);
        if (crossings == 0 || wraps == 0)
          fail($sformatf("bench: %s: the write address of member %0d missed the bank boundary or the wrap", what,
                         m));
      end
    end
  endtask

  // The first three OH periods after an alignment at DESKEW_DEPTH meet every
  // place of an OH pair in a deskew word. Every block must reach the client
  // bus, and the latest member's within the latency limit. The largest skew
  // of such a window, from the streams' frame starts, is the deskew figure.
  int deskew_delivered;
  initial deskew_delivered = 0;

  task automatic full_skew_window(int latest, string what);
    longint expected;
    int per_schedule;
    int skew;
    per_schedule = 0;
    for (int entry = 0; entry < CAL_ENTRIES; entry++)
      for (int lane = 0; lane < 12; lane++)
        per_schedule += scoreboard.lane_field(scoreboard.content[scoreboard.cal_now], entry, lane) >> 20;
    expected = longint'(scoreboard.measure_to - scoreboard.measure_from) / CAL_ENTRIES * per_schedule;
    if (!scoreboard.measured)
      fail($sformatf("bench: the window from half %0d was not measured", scoreboard.measure_from));
    if (scoreboard.measure_blocks != expected)
      fail($sformatf("skew %0d, %s: %0d client blocks in %0d halves, expected %0d", DESKEW_DEPTH, what,
                     scoreboard.measure_blocks, scoreboard.measure_to - scoreboard.measure_from, expected));
    check_latency(latest, LATENCY_FLOOR, LATENCY_LIMIT, LATENCY_FLOOR, LATENCY_LIMIT,
                  $sformatf("skew %0d, %s", DESKEW_DEPTH, what));
    check_banks($sformatf("skew %0d, %s", DESKEW_DEPTH, what));
    skew = skew_of_frame(scoreboard.measure_from / HALVES_PER_FRAME);
    if (skew > deskew_delivered)
      deskew_delivered = skew;
  endtask

  // Members 0 to 2 pause together while member 3, the latest, runs on, so
  // the group keeps reading the three from their buffers with nothing
  // written. Each of their fills must fall by the words not written, and
  // member 3's must stay. At the deep derivative's skew the fills pass
  // from bank 1 to bank 0 on the way down.
  task automatic far_readers_drain();
    int fill_before [4];
    int fill_after [4];
    int length;
    length = 2 * (DESKEW_DEPTH / 10);
    read_fill(fill_before);
    for (int m = 0; m < 3; m++)
      streams.gap(m, length);
    core_cycles(length + 20);
    read_fill(fill_after);
    $display("members 0 to 2 paused for %0d cycles: fills %0d %0d %0d %0d words before, %0d %0d %0d %0d after",
             length, fill_before[0], fill_before[1], fill_before[2], fill_before[3], fill_after[0], fill_after[1],
             fill_after[2], fill_after[3]);
    for (int m = 0; m < 4; m++) begin
      int expected;
      expected = m < 3 ? fill_before[m] - length / 2 : fill_before[m];
      if (fill_after[m] < expected - 2 || fill_after[m] > expected + 2)
        fail($sformatf("member %0d: fill %0d words after a pause of %0d cycles, expected %0d", m, fill_after[m], length,
                       expected));
    end
  endtask

  task automatic test_errors();
    int aligning;
    int first;
    bit ca_at_alignment;
    int crc [8];
    int marks [4];
    int skew_frames;
    for (int k = 0; k < 8; k++)
      crc[k] = 0;

    // Members 0 and 2 span the skew. At the alignment the frame start of
    // member 2, the latest, is on block 0 of its deskew word and those of
    // the three others on block 4, which fills the repack queue of a member
    // far ahead of the latest to its size. Member 2 moves by a cycle against
    // the others as the place of its frame start in the cycle turns.
    skew_frames = 1;
    void'($value$plusargs("skew_frames=%d", skew_frames));
    run_limit = (7 + skew_frames) * FRAME_CYCLES_MIN;
    aligning = 16 + skew_frames;
    set_start(32, 38, 34, 32, 0, 198, DESKEW_DEPTH + 1, 349);
    streams.set_all_c_from(14, 1'b1);
    for (int f = 14; f < aligning; f++)
      streams.plan_c[f % 64][STRAGGLER] = 1'b0;
    streams.plan_c[aligning % 64][LAGGARD] = 1'b0;
    streams.plan_cr[(aligning - 1) % 64] = 8'h01;
    streams.plan_crc_bad[aligning % 64] = 8'h55;
    streams.start(15);

    // register port checks while the streams lock
    register_map();
    ahb_reset_sweep();
    ahb_cut_sweep();
    table_access();
    reg_write(ADDR_CTRL, 32'h1);
    parking = 1'b1;

    // OMF misses on every instance in the frame that aligns
    streams.plan_omf_flip[(16 + skew_frames) % 64] = 8'hFF;
    for (int f = 16; f < 16 + skew_frames; f++) begin
      wait_frame_start(2, f);
      core_cycles(60);
      if (f == 16 ? skew_of_frame(f) != DESKEW_DEPTH + 1 : skew_of_frame(f) <= DESKEW_DEPTH)
        fail($sformatf("bench: skew %0d in frame %0d, intended %0d", skew_of_frame(f), f, DESKEW_DEPTH + 1));
      if (scoreboard.alarm_count[ALARM_SKEW] != f - 15)
        fail($sformatf("frame %0d: %0d skew alarms at a skew of %0d", f, scoreboard.alarm_count[ALARM_SKEW],
                       DESKEW_DEPTH + 1));
      if (f == 16)
        check_bring_up_alarms();
      expect_status(1'b0, 8'hFF, 8'hFF, streams.held_c);
      expect_counters(crc, 0, f - 15, 0, 0, 0, 0);
      reg_expect(ADDR_FILL01, 32'h0);
      reg_expect(ADDR_FILL23, 32'h0);
    end

    // skew of DESKEW_DEPTH, tables, enable
    reg_write(ADDR_CTRL, 32'h0);
    write_table(0, TABLE_FULL_A);
    write_table(1, TABLE_SPARSE);
    reg_write(ADDR_CTRL, 32'h1);
    if (eco)
      arm_before_alignment(aligning);
    streams.gap(0, streams.next_frame_start_cycle(2) - streams.next_frame_start_cycle(0) - DESKEW_DEPTH);
    open_window(aligning, 0, aligning, 3, 4'b0100);
    scoreboard.expect_run();
    if (eco)
      switch_before_alignment(aligning);
    wait_aligned(FRAME_CYCLES_MIN + 2000, "at a skew of DESKEW_DEPTH");
    first = scoreboard.start_frame;
    if (first != aligning || skew_of_frame(first) != DESKEW_DEPTH)
      fail($sformatf("bench: aligned at frame %0d with a skew of %0d", first, skew_of_frame(first)));
    if (scoreboard.cal_now != 1'b1)
      fail("bring-up with C = 1 started on calendar A");
    expect_status(1'b1, 8'hFF, 8'hFF, streams.held_c);
    reg_expect(ADDR_CAL_CTRL, eco ? 32'h0000_0730 : 32'h0000_0630, 32'hFFFF_FFFD);
    agreement_alarm_seen("instance 3B on calendar A at the alignment");
    wait_half(first, HALVES_PER_PERIOD + 100);
    read_high_water(marks);
    $display("skew %0d: high-water marks %0d %0d %0d %0d words", DESKEW_DEPTH, marks[0], marks[1], marks[2],
             marks[3]);
    for (int m = 0; m < 4; m++)
      if (marks[m] > BUFFER_WORDS)
        fail($sformatf("member %0d high-water mark %0d words at a skew of %0d", m, marks[m], DESKEW_DEPTH));
    if (scoreboard.alarm_count[ALARM_OVERFLOW] != 0)
      fail("overflow at a skew of DESKEW_DEPTH");
    crc_seen_frame(first, 1'b0);
    headroom_flags();
    ahb_reset_in_traffic();

    // the error frame
    streams.plan_c_flip[(first + 1) % 64] = 8'h01;
    streams.plan_crc_bad[(first + 1) % 64] = 8'h20;
    streams.plan_cr[(first + 1) % 64] = 8'h30;
    streams.plan_ca[(first + 1) % 64] = 8'h10;
    streams.plan_omf_flip[(first + 1) % 64] = 8'hEA;
    streams.plan_omf_flip[(first + 2) % 64] = 8'h15;
    streams.plan_bad_oh[(first + 1) % 64] = 64'h1 << (8 * 7 + 1) | 64'h3 << (8 * 6 + 1);

    // In the next frame 0B, 1B and 2B send a bad OH block 1 with C = 0,
    // which counts for neither C nor the change of OMF. 3B, whose OH block
    // 2 was bad, regains multiframe lock there.
    streams.plan_bad_oh[(first + 2) % 64] = 64'h0000_0100_0100_0100;
    streams.plan_c[(first + 2) % 64] = 8'hD5;
    for (int f = first + 2; f < first + 8; f++) begin
      streams.plan_cr[f % 64] = 8'h10;
      streams.plan_ca[f % 64] = 8'h10;
    end

    // routing unchanged through the first OH period of the flipped frame
    park_ahb();
    while (!(streams.frame[3] == first + 1 && streams.period[3] == 1 && streams.offset[3] > 600))
      @(posedge core_clk);
    unpark_ahb();
    if (streams.cal_of_frame[(first + 1) % 64] != 1'b1)
      fail("bench: the flipped C was taken for the routing");
    full_skew_window(2, "first write phase");

    // 3A and the B instances leave multiframe lock at their second OMF
    // miss, 3A still in Lock
    expect_status(1'b1, 8'hFF, 8'h15, 8'hFE);
    reg_expect(ADDR_MF_LOSS_COUNT, 32'h5);

    // 3A loses Lock at OH blocks 2 and 3, the single bad block of 3B does
    // not count. The straggler's OH block 3, with the bad CRC of 2B, must
    // have passed too, which at the deep derivative's skew comes later.
    scoreboard.allow_restart();
    park_ahb();
    while (!(streams.frame[3] == first + 1 && streams.period[3] == 2 && streams.offset[3] > 600 &&
             streams.period[STRAGGLER] == 2 && streams.offset[STRAGGLER] > 60))
      @(posedge core_clk);
    unpark_ahb();
    scoreboard.expect_quiet();
    for (int k = 0; k < 8; k += 2)
      crc[k] = 1;
    crc[0] = 2;
    crc[5] = 1;
    crc_seen_expected = 4'b0101;
    expect_counters(crc, 1, skew_frames, 0, 0, 1, 5);
    // CR of 0A from the last frame of skew stays, as its CRC has failed since
    reg_expect(ADDR_RX_CAL, 32'h0000_1011);
    if (scoreboard.alarm_count[ALARM_CRC] != 6 || scoreboard.alarm_count[ALARM_CAL] != 1)
      fail($sformatf("%0d CRC alarms and %0d calendar alarms, expected 6 and 1",
                     scoreboard.alarm_count[ALARM_CRC], scoreboard.alarm_count[ALARM_CAL]));
    expect_status(1'b0, 8'hBF, 8'h15, 8'hFE);
    if (!mux_alarm[ALARM_LOCK] || !mux_alarm[ALARM_MF_LOCK])
      fail($sformatf("lock alarms %02b while 3A hunts", mux_alarm[1:0]));
    agreement_alarm_seen("the wrong C on instance 0A");

    // C back on 0A. A single OMF miss after a good frame keeps the A
    // instances of members 0 to 2 in multiframe lock.
    park_ahb();
    while (!(streams.frame[3] == first + 2 && streams.period[3] == 1))
      @(posedge core_clk);
    unpark_ahb();
    expect_counters(crc, 1, skew_frames, 0, 0, 2, 5);
    expect_status(1'b0, 8'hBF, 8'h95, 8'hFF);

    // Every member pauses for one cycle while the group is stopped. The skew
    // stays, and each member's words now complete in the other slot of the
    // write phase, so the realignment runs the second write phase.
    for (int m = 0; m < 4; m++)
      streams.gap(m, 1);
    reg_write(ADDR_HWM01, 32'h0);
    reg_write(ADDR_HWM23, 32'h0);
    open_window(first + 3, 0, first + 3, 3, 4'b0100);
    streams.plan_crc_bad[(first + 3) % 64] = 8'hAA;

    // back in Lock, alignment restarts
    scoreboard.expect_run();
    wait_aligned(FRAME_CYCLES_MIN + 2000, "after the loss of Lock");
    if (scoreboard.start_frame != first + 3)
      fail($sformatf("realigned at frame %0d, expected %0d", scoreboard.start_frame, first + 3));
    if (skew_of_frame(first + 3) != DESKEW_DEPTH)
      fail($sformatf("bench: realigned with a skew of %0d", skew_of_frame(first + 3)));
    expect_status(1'b1, 8'hFF, 8'hBF, 8'hFF);
    crc_seen_frame(first + 3, 1'b1);
    park_ahb();
    while (!scoreboard.measured)
      @(posedge core_clk);
    unpark_ahb();
    full_skew_window(2, "second write phase");
    reg_expect(ADDR_CRC_COUNT0 + 12'h14, 32'h2);
    read_high_water(marks);
    $display("skew %0d, second write phase: high-water marks %0d %0d %0d %0d words", DESKEW_DEPTH, marks[0],
             marks[1], marks[2], marks[3]);
    for (int m = 0; m < 4; m++)
      if (marks[m] > BUFFER_WORDS)
        fail($sformatf("member %0d high-water mark %0d words at a skew of %0d", m, marks[m], DESKEW_DEPTH));
    if (scoreboard.alarm_count[ALARM_OVERFLOW] != 0)
      fail("overflow at a skew of DESKEW_DEPTH in the second write phase");

    // counters clear on any write
    reg_write(ADDR_CRC_COUNT0, 32'h0);
    reg_write(ADDR_CRC_COUNT0 + 12'h14, 32'hFFFF_FFFF);
    reg_write(ADDR_CAL_COUNT, 32'h1234_5678);
    cal_baseline = 0;
    reg_write(ADDR_LOCK_LOSS_COUNT, 32'h0);
    reg_write(ADDR_MF_LOSS_COUNT, 32'h0);
    reg_write(ADDR_SKEW_COUNT, 32'h0);
    crc = '{0, 1, 1, 1, 1, 0, 1, 1};
    expect_counters(crc, 0, 0, 0, 0, 0, 0);
    expect_eco_alarm(4'h0);

    // The core alone is reset in traffic on calendar B, and enabled again.
    // The CRC seen flag of member 2, set by a CRC error on 2B in the
    // realigned frame, must not survive it.
    // The streams restart on an instance A block, here just before the next
    // frame and again with a skew of DESKEW_DEPTH, so the instances lock
    // anew one frame later. The first aligned frame must take table B, and
    // no change of C may be seen. In the base revision member 0 restarts a
    // cycle late. In the ECO and metal revisions table B is made full, and
    // the members restart with member 3 the latest and a lead of 32 blocks,
    // which puts every frame start of the alignment on block 0 of its deskew
    // word, so the three members ahead of the latest refill their repack
    // queues from there, which the alignments above never do. Their first
    // three OH periods are then measured. The base revision keeps the
    // shorter restart, so that its bench stays within its time.

    core_reset_in_streams();
    for (int b = 0; b < 8; b++)
      scoreboard.alarm_count[b] = 0;
    for (int k = 0; k < 8; k++)
      crc[k] = 0;
    if (eco) begin
      set_start(32, 32, 32, 32, 0, 168, 336, DESKEW_DEPTH);
      streams.start(first + 4);
      write_table(1, TABLE_FULL_B);
      open_window(first + 5, 0, first + 5, 3, 4'b1000);
    end else begin
      streams.delay[0] = 1;
      streams.start(first + 4);
    end

    // 0A requests B from the restart on, and software arms a switch to B
    // before any instance is in Lock. C is B already, so no change of C is
    // seen and only the alignment start loads B, which must end the switch.
    for (int f = first + 4; f < first + 8; f++)
      streams.plan_cr[f % 64][0] = 1'b1;
    reg_write(ADDR_CTRL, 32'h1);
    arm_before_lock(first + 5);
    scoreboard.expect_run();
    wait_aligned(FRAME_CYCLES_MIN + 2000, "after a core reset in traffic");
    ca_at_alignment = mux_ca;
    if (scoreboard.start_frame != first + 5 || scoreboard.cal_now != 1'b1)
      fail($sformatf("after a core reset: aligned at frame %0d on calendar %0b, expected frame %0d on calendar 1",
                     scoreboard.start_frame, scoreboard.cal_now, first + 5));
    if (skew_of_frame(first + 5) != DESKEW_DEPTH)
      fail($sformatf("bench: aligned after a core reset with a skew of %0d", skew_of_frame(first + 5)));
    wait_half(first + 5, 3 * CAL_ENTRIES);
    switch_ended_by_alignment(ca_at_alignment);
    expect_status(1'b1, 8'hFF, 8'h00, 8'hFF);
    expect_counters(crc, 0, 0, 0, 0, 0, 0);
    if (scoreboard.alarm_count[ALARM_CAL] != 0)
      fail($sformatf("%0d unexpected-calendar alarms after a core reset", scoreboard.alarm_count[ALARM_CAL]));
    $display("core reset in traffic: realigned at frame %0d on calendar B", scoreboard.start_frame);
    if (eco) begin
      park_ahb();
      while (!scoreboard.measured)
        @(posedge core_clk);
      unpark_ahb();
      full_skew_window(3, "after a core reset");
      read_high_water(marks);
      $display("skew %0d, member 3 the latest: high-water marks %0d %0d %0d %0d words", DESKEW_DEPTH, marks[0],
               marks[1], marks[2], marks[3]);
      for (int m = 0; m < 4; m++)
        if (marks[m] > BUFFER_WORDS)
          fail($sformatf("member %0d high-water mark %0d words at a skew of %0d", m, marks[m], DESKEW_DEPTH));
      far_readers_drain();
    end

    // overflow: member 3 stops for 800 cycles while the others write on
    scoreboard.allow_restart();
    scoreboard.stall_limit = 2000;
    streams.gap(3, 800);
    core_cycles(1000);
    scoreboard.expect_quiet();
    if (scoreboard.alarm_count[ALARM_OVERFLOW] == 0)
      fail("no overflow after 800 cycles without member 3");
    reg_expect(ADDR_OVERFLOW_COUNT, 32'(scoreboard.alarm_count[ALARM_OVERFLOW]));
    expect_status(1'b0, 8'hFF, 8'h00, 8'hFF);
    read_high_water(marks);
    $display("overflow: %0d alarms, high-water marks %0d %0d %0d %0d words", scoreboard.alarm_count[ALARM_OVERFLOW],
             marks[0], marks[1], marks[2], marks[3]);
    if (marks[0] != BUFFER_WORDS)
      fail($sformatf("member 0 high-water mark %0d words after an overflow", marks[0]));
    expect_eco_alarm({marks[3] == BUFFER_WORDS, marks[2] == BUFFER_WORDS, marks[1] == BUFFER_WORDS,
                      marks[0] == BUFFER_WORDS});
    reg_write(ADDR_HWM01, 32'h0);
    reg_expect(ADDR_HWM01, 32'h0);
    check_boundaries();
    if (deep)
      $display("FIGURE deskew_cycles %0d", deskew_delivered);
  endtask

  // register port

  // Core reset at sixteen offsets across one pending table write and one
  // pending read, low across 3 and 50 core_clk edges. Each transfer ends in a
  // two-cycle ERROR or in OKAY, and a write is read back with its entry.
  logic [31:0] shadow [16][8];

  task automatic reset_sweep();
    int duration;
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    bit dropped;
    int taken;
    int refused;
    for (int entry = 0; entry < 16; entry++)
      for (int word = 0; word < 8; word++) begin
        shadow[entry][word] = {8'(entry), 8'(word), 16'hA5C3};
        reg_write(table_address(0, entry, word)[11:0], shadow[entry][word]);
      end
    reg_expect(table_address(0, 0, 0)[11:0], shadow[0][0]);
    duration = access_cycles();
    taken = 0;
    refused = 0;
    mux_ca_checked = 1'b0;
    for (int pass = 0; pass < 4; pass++) begin
      int width;
      bit write;
      width = pass < 2 ? 3 : 50;
      write = pass % 2 == 0;
      for (int k = 0; k < 16; k++) begin
        int target;
        int reset_cycle;
        int word;
        word = (k + pass) % 8;
        value = {8'(k), 8'(pass), 16'h5A3C};
        target = cycle + 60;
        reset_cycle = target - 2 + k * (duration + 4) / 16;
        fork
          begin
            align_address_phase(target);
            ahb.transfer(write, table_address(0, k, word)[11:0], 3'b010, value, rdata, error, dropped, 1'b1);
          end
          begin
            while (cycle < reset_cycle)
              @(posedge core_clk);
            #0.3;
            core_rst_n = 1'b0;
            repeat (width) @(posedge core_clk);
            #0.3;
            core_rst_n = 1'b1;
          end
        join
        if (error)
          refused++;
        else
          taken++;
        if (!write && !error && rdata != shadow[k][word])
          fail($sformatf("read during a core reset (offset %0d, %0d cycles) returned %08h, expected %08h",
                         reset_cycle - target, width, rdata, shadow[k][word]));
        wait_core_ready();
        if (write) begin
          logic [31:0] now;
          reg_read(table_address(0, k, word)[11:0], now);
          if (!error && now != value)
            fail($sformatf("write answered OKAY across a core reset (offset %0d, %0d cycles) reads back %08h",
                           reset_cycle - target, width, now));
          if (now != value && now != shadow[k][word])
            fail($sformatf("write across a core reset (offset %0d, %0d cycles) left %08h", reset_cycle - target,
                           width, now));
          shadow[k][word] = now;
          for (int other = 0; other < 8; other++)
            if (other != word)
              reg_expect(table_address(0, k, other)[11:0], shadow[k][other]);
        end
      end
    end
    mux_ca_checked = 1'b1;
    $display("core reset across 64 transfers: %0d answered OKAY, %0d ERROR", taken, refused);
    expect_reset_values();
  endtask

  function automatic string answer_name(bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  // A write of CTRL.ENABLE = 1 cut by the shortest core reset allowed,
  // core_rst_n low across three core_clk edges. The fall moves from before
  // the request reaches the core to after the core has answered, in steps
  // of a core cycle and at two phases of ahb_clk. The port raises the
  // request at the third ahb_clk edge after the address phase, which the
  // first fall follows by about 7 ns. The core answers no later
  // than three core cycles after the fall, and its acknowledge then takes
  // two ahb_clk edges through the synchronizer and a third to reach
  // hreadyout, so an OKAY that ends later was served after the reset.
  // ERROR is always allowed. ENABLE, and the headroom threshold written
  // before, must read 0 after every reset.
  task automatic short_reset_sweep();
    logic [31:0] rdata;
    bit error;
    bit dropped;
    int answered;
    int late_answers;
    string first_late;
    answered = 0;
    late_answers = 0;
    first_late = "";
    for (int k = 0; k < 16; k++) begin
      int target;
      int reset_cycle;
      real edge_offset;
      real fall_time;
      real bound_time;
      real address_time;
      real answer_time;
      real ahb_phase;
      edge_offset = k % 2 == 0 ? 0.31 : 0.79;
      reg_write(ADDR_HEADROOM, 32'(k + 1));
      target = cycle + 60;
      reset_cycle = target - 3 + int'($ceil((edge_offset + 7.2) / period_ns)) + k / 2;
      fall_time = 0.0;
      bound_time = 0.0;
      ahb_phase = 0.0;
      fork
        begin
          align_address_phase(target, edge_offset);
          ahb.transfer(1'b1, ADDR_CTRL, 3'b010, 32'h1, rdata, error, dropped, 1'b1);
        end
        begin
          while (cycle < reset_cycle)
            @(posedge core_clk);
          #0.3;
          core_rst_n = 1'b0;
          fall_time = $realtime;
          ahb_phase = $realtime - ahb_edge_time;
          repeat (3) @(posedge core_clk);
          #0.3;
          core_rst_n = 1'b1;
        end
        begin
          @(negedge core_rst_n);
          #(3.0 * period_ns);
          repeat (3) @(posedge ahb_clk);
          bound_time = $realtime;
        end
      join
      address_time = ahb.address_time;
      answer_time = ahb.answer_time;
      if (dropped)
        fail($sformatf("CTRL write dropped by a core reset %0.2f ns after an ahb_clk edge", ahb_phase));
      if (answer_time < fall_time)
        fail($sformatf("bench: the CTRL write ended at %0.3f ns, before the core reset at %0.3f ns", answer_time,
                       fall_time));
      if (!error)
        answered++;
      if (!error && answer_time > bound_time) begin
        if (late_answers++ == 0)
          first_late = $sformatf("CTRL write cut by a core reset at %0.3f ns answered OKAY at the ahb_clk edge of %0.3f ns, after the last edge for an answer given before the reset, %0.3f ns",
                                 fall_time, answer_time, bound_time);
      end
      wait_core_ready();
      reg_read(ADDR_CTRL, rdata);
      $display("core reset %0.2f ns after the address phase, %0.2f ns after an ahb_clk edge: %s at %0.2f ns (bound %0.2f ns), CTRL reads %08h",
               fall_time - address_time, ahb_phase, answer_name(error), answer_time - fall_time,
               bound_time - fall_time, rdata);
      if (rdata != 32'h0)
        fail($sformatf("CTRL reads %08h after a core reset across its write", rdata));
      reg_expect(ADDR_HEADROOM, 32'h0);
    end
    if (late_answers != 0)
      fail($sformatf("%0d of 16 writes cut by a core reset answered OKAY too late; first: %s", late_answers,
                     first_late));
    if (answered == 0 || answered == 16)
      fail($sformatf("bench: %0d of 16 writes cut by a core reset answered OKAY; the sweep misses the answer", answered));
  endtask

  // An access cut by ahb_resetn one to four ahb_clk cycles into its data
  // phase, and a new access in the first cycle after the release, while
  // the port's synchronized reset still runs. An ID read (OKAY) and a read
  // of an unmapped address (ERROR) take turns, so that the new access
  // cannot pass with the answer of the one cut.
  task automatic ahb_cut_sweep();
    logic [11:0] unmapped;
    unmapped = 12'hF30;
    for (int k = 0; k < 8; k++) begin
      logic [31:0] rdata;
      logic [31:0] cut_rdata;
      bit error;
      bit dropped;
      bit cut_error;
      bit cut_dropped;
      bit cut_mapped;
      cut_mapped = k % 2 == 0;
      fork
        ahb.transfer(1'b0, cut_mapped ? ADDR_ID : unmapped, 3'b010, 32'h0, cut_rdata, cut_error, cut_dropped);
        begin
          repeat (2 + 1 + k / 2) @(posedge ahb_clk);
          #0.2;
          ahb_resetn = 1'b0;
          repeat (3) @(posedge ahb_clk);
          #0.2;
          ahb_resetn = 1'b1;
        end
      join
      if (!cut_dropped)
        fail($sformatf("bench: the access was not cut %0d cycles into its data phase", 1 + k / 2));
      ahb.transfer(1'b0, cut_mapped ? unmapped : ADDR_CONFIG, 3'b010, 32'h0, rdata, error, dropped, 1'b1);
      if (dropped || error != cut_mapped || (!cut_mapped && rdata != config_value))
        fail($sformatf("access right after an AHB reset that cut a read of %03h %0d cycles in: error %0b, data %08h",
                       cut_mapped ? ADDR_ID : unmapped, 1 + k / 2, error, rdata));
    end
    reg_expect(ADDR_ID, ID_VALUE);
    $display("AHB reset across 8 reads: the access right after each got its own answer");
  endtask

  // table words of the AHB reset sweep
  function automatic logic [31:0] sweep_word(int entry, int word);
    return {8'(entry), 8'(word), 16'h3CC3};
  endfunction

  // transfers right after the release of an AHB reset
  task automatic after_ahb_release(int variant, int entry, int word, ref logic [31:0] words [8]);
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    bit dropped;
    logic [11:0] address;
    address = table_address(0, entry, word)[11:0];
    value = {8'(entry), 8'(word), 16'h9669};
    case (variant)
      0: begin
        ahb.transfer(1'b1, address, 3'b010, value, rdata, error, dropped, 1'b1);
        if (error || dropped)
          fail($sformatf("write in the first cycle after an AHB reset: error %0b dropped %0b", error, dropped));
        words[word] = value;
      end
      1: begin
        ahb.transfer(1'b0, address, 3'b010, 32'h0, rdata, error, dropped);
        if (error || dropped || rdata != words[word])
          fail($sformatf("read in the second cycle after an AHB reset: error %0b dropped %0b, %08h, expected %08h",
                         error, dropped, rdata, words[word]));
      end
      default: begin
        ahb.transfer(1'b0, address + 12'h2, 3'b010, 32'h0, rdata, error, dropped, 1'b1);
        if (!error || dropped)
          fail($sformatf("unaligned read in the first cycle after an AHB reset: error %0b dropped %0b", error,
                         dropped));
        ahb.transfer(1'b0, address, 3'b010, 32'h0, rdata, error, dropped, 1'b1);
        if (error || dropped || rdata != words[word])
          fail($sformatf("read right after an ERROR after an AHB reset: error %0b dropped %0b, %08h, expected %08h",
                         error, dropped, rdata, words[word]));
      end
    endcase
  endtask

  // AHB reset at twelve offsets across one pending table write; the write
  // is dropped or taken whole. A write due during the reset goes out as
  // ahb_resetn rises. Where the bus is free by then, the port gets a write,
  // a read, or an unaligned read and a read, from the first or second cycle
  // after the release, while its synchronized reset still runs.
  task automatic ahb_reset_sweep();
    int duration;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] now;
    bit error;
    bit dropped;
    int taken;
    int served;
    for (int entry = 20; entry < 32; entry++)
      for (int word = 0; word < 8; word++)
        reg_write(table_address(0, entry, word)[11:0], sweep_word(entry, word));
    duration = access_cycles();
    taken = 0;
    served = 0;
    for (int k = 0; k < 12; k++) begin
      int target;
      int reset_cycle;
      int entry;
      int word;
      bit finished;
      logic [31:0] words [8];
      entry = 20 + k;
      word = k % 8;
      for (int other = 0; other < 8; other++)
        words[other] = sweep_word(entry, other);
      value = {8'(k), 8'hAB, 16'hC33C};
      target = cycle + 60;
      reset_cycle = target - 8 + k * (duration + 8) / 12;
      finished = 1'b0;
      fork
        begin
          align_address_phase(target);
          ahb.transfer(1'b1, table_address(0, entry, word)[11:0], 3'b010, value, rdata, error, dropped, 1'b1);
          finished = 1'b1;
        end
        begin
          while (cycle < reset_cycle)
            @(posedge core_clk);
          #0.3;
          ahb_resetn = 1'b0;
          repeat (3) @(posedge ahb_clk);
          #0.2;
          ahb_resetn = 1'b1;
          if (finished) begin
            after_ahb_release(k % 3, entry, (word + 1) % 8, words);
            served++;
          end
        end
      join
      if (!dropped && error)
        fail($sformatf("write not cut by an AHB reset (offset %0d) answered ERROR", reset_cycle - target));
      repeat (4) @(posedge ahb_clk);
      reg_read(table_address(0, entry, word)[11:0], now);
      if (!dropped && now != value)
        fail($sformatf("write answered OKAY around an AHB reset (offset %0d) reads back %08h", reset_cycle - target,
                       now));
      if (now != value && now != words[word])
        fail($sformatf("write cut by an AHB reset (offset %0d) left %08h", reset_cycle - target, now));
      if (now == value)
        taken++;
      for (int other = 0; other < 8; other++)
        if (other != word)
          reg_expect(table_address(0, entry, other)[11:0], words[other]);
    end
    $display("AHB reset across 12 writes: %0d taken, %0d dropped, %0d with transfers right after the release", taken,
             12 - taken, served);
  endtask

  function automatic logic [31:0] pattern(int cal, int entry, int word);
    return {cal[3:0], 4'(word), 8'(entry), 16'h0F0F ^ 16'(entry * 8 + word)};
  endfunction

  // every table word written and read back with ENABLE = 0, then the
  // refusals with ENABLE = 1 and with ARM
  task automatic table_access();
    logic [31:0] rdata;
    for (int cal = 0; cal < 2; cal++)
      for (int entry = 0; entry < CAL_ENTRIES; entry++)
        for (int word = 0; word < 8; word++)
          reg_write(table_address(cal, entry, word)[11:0], pattern(cal, entry, word));
    for (int cal = 0; cal < 2; cal++)
      for (int entry = 0; entry < CAL_ENTRIES; entry++)
        for (int word = 0; word < 8; word++)
          reg_expect(table_address(cal, entry, word)[11:0], pattern(cal, entry, word));
    reg_write(ADDR_CTRL, 32'h1);
    expect_error(1'b0, table_address(0, 3, 1)[11:0]);
    expect_error(1'b1, table_address(0, 3, 1)[11:0]);
    reg_write(table_address(1, 3, 1)[11:0], 32'h1234_5678);
    reg_expect(table_address(1, 3, 1)[11:0], 32'h1234_5678);
    reg_write(ADDR_CAL_CTRL, 32'h1);
    reg_expect(ADDR_CAL_CTRL, 32'h3);
    expect_error(1'b0, table_address(1, 3, 1)[11:0]);
    expect_error(1'b1, table_address(1, 3, 2)[11:0]);
    expect_error(1'b0, table_address(0, 3, 1)[11:0]);
    reg_write(ADDR_CAL_CTRL, 32'h0);
    reg_expect(ADDR_CAL_CTRL, 32'h0, 32'hFFFF_FFFD);
    reg_expect(table_address(1, 3, 2)[11:0], pattern(1, 3, 2));
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(table_address(0, 3, 1)[11:0], pattern(0, 3, 1));
  endtask

  // The ECO registers read 0 and ignore writes in the base revision. In the
  // ECO revision the threshold keeps bits 7:0 (8:0 in the deep derivative),
  // and with the readers stopped no threshold sets a flag, the largest
  // included. The last threshold stays for the core reset sweep, which must
  // return it to 0.
  task automatic eco_registers();
    logic [31:0] values [5];
    values = '{32'hFFFF_FFFF, 32'h1234_5600, 32'hFFFF_FFA5, 32'h0000_005A, 32'h8000_00FF};
    foreach (values[i]) begin
      reg_write(ADDR_HEADROOM, values[i]);
      reg_expect(ADDR_HEADROOM, eco ? values[i] & THRESHOLD_MASK : 32'h0);
      eco_alarm_write(32'hFFFF_FFFF);
      expect_eco_alarm(4'h0);
    end
  endtask

  // Register map: unmapped addresses, transfers that are not a word,
  // reserved bits and read-only writes. It needs no traffic and no lock,
  // so the errors run makes it while its streams lock.
  task automatic register_map();
    logic [11:0] unmapped [14];
    logic [11:0] read_only [7];
    unmapped = '{12'h500, 12'h7FC, 12'hD00, 12'hEFC, 12'hF28, 12'hF2C, 12'hF3C, 12'hF78, 12'hF7C, 12'hF88,
                 12'hF90, 12'hFC0, 12'hFFC, 12'hF30};
    read_only = '{ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_RX_CAL, ADDR_FILL01, ADDR_FILL23, ADDR_STATUS};
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i]);
      expect_error(1'b1, unmapped[i]);
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1'b1, ADDR_CTRL, 3'(size), 32'h1);
        expect_error(1'b0, ADDR_ID, 3'(size));
      end
    for (int low = 1; low < 4; low++) begin
      expect_error(1'b1, ADDR_CTRL + 12'(low), 3'b010, 32'h1);
      expect_error(1'b0, ADDR_ID + 12'(low));
      expect_error(1'b1, 12'(low), 3'b010, 32'h1);
    end
    reg_expect(ADDR_CTRL, 32'h0);
    ahb.idle_cycles(3, 1'b0);
    ahb.idle_cycles(3, 1'b1);

    // reserved bits and read-only registers
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 32'h0);
    reg_write(ADDR_CAL_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CAL_CTRL, 32'h0000_0003, 32'hFFFF_F8FF);
    reg_write(ADDR_CAL_CTRL, 32'h0);
    reg_expect(ADDR_CAL_CTRL, 32'h0, 32'hFFFF_F8FD);
    foreach (read_only[i]) begin
      logic [31:0] previous;
      reg_read(read_only[i], previous);
      reg_write(read_only[i], ~previous);
      reg_expect(read_only[i], previous, read_only[i] == ADDR_STATUS ? 32'h0000_0001 : 32'hFFFF_FFFF);
    end
    for (logic [11:0] address = ADDR_HWM01; address <= ADDR_HWM23; address += 4) begin
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, 32'h0);
    end
    for (logic [11:0] address = ADDR_CRC_COUNT0; address <= ADDR_MF_LOSS_COUNT; address += 4)
      if (address < ADDR_CRC_COUNT0 + 32 || address >= ADDR_LOCK_LOSS_COUNT) begin
        reg_write(address, 32'hFFFF_FFFF);
        reg_expect(address, 32'h0);
      end
  endtask

  // A word write cut by ahb_resetn between its address phase and the next
  // ahb_clk edge, at four phases of the fall, to a table B word and in the
  // ECO revisions also to HEADROOM_THRESHOLD. The master drives IDLE and
  // HWDATA = 5A5A5A5A from the fall on, which must never reach the core: the
  // word must read back its old value or the one written. The monitor holds
  // ahb_hreadyout high from the second edge after each fall.
  task automatic ahb_reset_write_data();
    real phases [4];
    phases = '{0.3, 0.9, 1.6, 2.2};
    for (int k = 0; k < 8; k++) begin
      logic [11:0] address;
      logic [31:0] mask;
      logic [31:0] previous;
      logic [31:0] value;
      logic [31:0] now;
      logic [31:0] rdata;
      bit error;
      bit dropped;
      bit threshold;
      threshold = eco && k % 2 == 1;
      address = threshold ? ADDR_HEADROOM : table_address(1, 8 + k, k)[11:0];
      mask = threshold ? THRESHOLD_MASK : 32'hFFFF_FFFF;
      previous = {8'(k), 24'h1E_2D4B} & mask;
      value = {24'hC3_0F96, 8'(k + 1)} & mask;
      reg_write(address, previous);

      @(posedge ahb_clk);
      fork
        ahb.transfer(1'b1, address, 3'b010, value, rdata, error, dropped, 1'b1);
        begin
          @(posedge ahb_clk);
          #(phases[k % 4]);
          ahb_resetn = 1'b0;
          #0.01;
          ahb.hwdata = 32'h5A5A_5A5A;
          repeat (3) @(posedge ahb_clk);
          #0.2;
          ahb_resetn = 1'b1;
        end
      join
      if (!dropped)
        fail($sformatf("bench: the write to %03h was not cut by the AHB reset", address));

      reg_read(address, now);
      if (now == (32'h5A5A_5A5A & mask))
        fail($sformatf("write to %03h cut by an AHB reset %0.1f ns after its address phase took the HWDATA driven in reset: reads %08h",
                       address, phases[k % 4], now));
      if (now != previous && now != value)
        fail($sformatf("write to %03h cut by an AHB reset %0.1f ns after its address phase left %08h, expected %08h or %08h",
                       address, phases[k % 4], now, previous, value));
    end
    $display("AHB reset across 8 writes in their first data cycle: none took the data driven in reset");
  endtask

  // A read of an unmapped address cut by the shortest core reset, the fall
  // moved by a core cycle at a time from before the address phase to the
  // end of the access, at two phases of ahb_clk. The core either answers
  // ERROR before its reset takes effect or not at all, and then the port
  // answers ERROR for a core in reset, so every read must end in ERROR.
  task automatic unmapped_reset_sweep();
    logic [31:0] rdata;
    bit error;
    bit dropped;
    int duration;
    int reads;
    expect_error(1'b0, ADDR_UNMAPPED);
    duration = access_cycles();
    reads = 0;
    for (int k = 0; k <= duration; k++) begin
      int target;
      int reset_cycle;
      real edge_offset;
      real ahb_phase;
      edge_offset = k % 2 == 0 ? 0.31 : 0.79;
      target = cycle + 12;
      reset_cycle = target - 2 + k;
      ahb_phase = 0.0;
      fork
        begin
          align_address_phase(target, edge_offset);
          ahb.transfer(1'b0, ADDR_UNMAPPED, 3'b010, 32'h0, rdata, error, dropped, 1'b1);
        end
        begin
          while (cycle < reset_cycle)
            @(posedge core_clk);
          #0.3;
          core_rst_n = 1'b0;
          ahb_phase = $realtime - ahb_edge_time;
          repeat (3) @(posedge core_clk);
          #0.3;
          core_rst_n = 1'b1;
        end
      join
      if (dropped || !error)
        fail($sformatf("read of %03h cut by a core reset %0d cycles after its address phase, %0.2f ns after an ahb_clk edge, answered %s with %08h",
                       ADDR_UNMAPPED, reset_cycle - target, ahb_phase, dropped ? string'("nothing") : string'("OKAY"), rdata));
      reads++;
      wait_core_ready();
    end
    $display("core reset across %0d reads of %03h: all answered ERROR", reads, ADDR_UNMAPPED);
  endtask

  // Reset values, the ECO registers, the core reset sweeps and writes cut
  // by an AHB reset. The register map, the other AHB reset sweeps and the
  // table accesses run in the errors run, while its streams lock.
  task automatic test_regs();
    run_limit = 100000;
    expect_reset_values();
    eco_registers();
    reset_sweep();
    short_reset_sweep();
    unmapped_reset_sweep();
    ahb_reset_write_data();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("revision=%s", revision))
      revision = "base";
    case (revision)
      "base": config_value = CONFIG_VALUE;
      "eco": config_value = CONFIG_VALUE | 32'h0100_0000;
      "metal": config_value = CONFIG_VALUE | 32'h0200_0000;
      "deep": config_value = CONFIG_VALUE;
      default: fail($sformatf("unknown revision %s", revision));
    endcase
`ifdef FXDM_DEEP
    deep = 1'b1;
`else
    deep = 1'b0;
`endif
    if (deep != (revision == "deep"))
      fail($sformatf("revision %s on the %s design", revision, deep ? string'("deep") : string'("release 1.1")));
    eco = revision != "base";
    metal = revision == "metal" || deep;
    streams.agreement_rule = eco;
    scoreboard.agreement_rule = eco;

    // The deep derivative shares the ECO revisions' traces where its
    // depth does not move an alarm, and has its own for the errors run.
    if ($test$plusargs("record_trace"))
      $display("mux_alarm[6:0] not held to a recorded trace: +record_trace, the run records a new one");
    else if ($test$plusargs("switches=") || $test$plusargs("skew_frames="))
      $display("mux_alarm[6:0] not held to a recorded trace: the run differs from the recorded one");
    else if (deep && test == "errors")
      scoreboard.load_alarm_trace("errors_deep");
    else
      scoreboard.load_alarm_trace(eco ? {test, "_eco"} : test);
    power_on();
    case (test)
      "workload": test_workload();
      "errors": test_errors();
      "regs": fork
        test_regs();
        demux_unit.run();
      join
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (deferred != "")
      fail(deferred);
    if (scoreboard.trace_checked && scoreboard.alarm_trace[scoreboard.trace_next] != '1)
      fail($sformatf("mux_alarm trace: the run ended before the recorded cycle %0d",
                     scoreboard.alarm_trace[scoreboard.trace_next][39:8]));
    if (failures == 0) begin
      $display("test %s, %s revision: %0d cycles, %0d output halves, %0d register transfers, %0d agreement alarms",
               test, revision, cycle, scoreboard.halves, ahb.transfers, scoreboard.agreement_alarms);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
