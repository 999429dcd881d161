// CATTAIL-FXDM top level. Four member partitions lock and buffer the members,
// and the demux partition steers the aligned groups onto the client bus. The
// top's own logic aligns the group, issues the group advance, runs the
// calendar switch and serves the register port on its own clock.
module fxdm_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [197:0] rx0_data,
  input  logic [197:0] rx1_data,
  input  logic [197:0] rx2_data,
  input  logic [197:0] rx3_data,
  input  logic         rx0_valid,
  input  logic         rx1_valid,
  input  logic         rx2_valid,
  input  logic         rx3_valid,
  output logic [791:0] client_data,
  output logic [11:0]  client_valid,
  output logic [191:0] client_id,
  output logic         mux_ca,
  output logic [7:0]   mux_alarm,
  input  logic         ahb_clk,
  input  logic         ahb_resetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // resets
  logic [3:0] member_rst_n;
  logic       demux_rst_n;
  logic       own_rst_n;
  logic       ahb_rst_n;

  // member outputs, as they arrive
  logic [3:0][197:0] rd_data;
  logic [3:0]        rd_ready;
  logic [3:0]        rd_frame;
  logic [3:0]        rd_frame_taken;
  logic [3:0][1:0]   member_oh_lock;
  logic [3:0][1:0]   member_mf_lock;
  logic [3:0][1:0]   member_crc_error;
  logic [3:0][1:0]   member_oh_c;
  logic [3:0][1:0]   member_oh_cr;
  logic [3:0][1:0]   member_oh_ca;
  logic [3:0]        member_frame_start;
  logic [3:0][8:0]   member_fill;
  logic [3:0]        member_overflow;
  logic              demux_cal_active;

  // captured status
  logic [3:0]      frame_start;
  logic [3:0]      overflow;
  logic [7:0]      oh_lock;
  logic [7:0]      mf_lock;
  logic [7:0]      crc_error;
  logic [7:0]      oh_c;
  logic [7:0]      oh_cr;
  logic [7:0]      oh_ca;
  logic [3:0][8:0] fill;
  logic            cal_active;

  // group control
  logic rd_start;
  logic start_pulse;
  logic skew_pulse;
  logic grp_advance;
  logic grp_frame;
  logic mismatch_pulse;
  logic cal_next;
  logic armed;
  logic target;
  logic ca_sent;
  logic reference_c;
  logic reference_cr;
  logic unexpected_pulse;

  // registers and table access
  logic             enable;
  logic             arm_write;
  logic             arm_value;
  logic [13:0]      counter_clear;
  logic [13:0][15:0] count;
  logic             sched_req;
  logic             sched_write;
  logic             sched_table;
  logic [5:0]       sched_entry;
  logic [2:0]       sched_word;
  logic [31:0]      sched_wdata;
  logic             sched_done;
  logic             sched_error;
  logic [31:0]      sched_rdata;

  // register port crossing
  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        core_ready;

  fxdm_top_reset u_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ahb_clk(ahb_clk),
    .ahb_resetn(ahb_resetn),
    .member_rst_n(member_rst_n),
    .demux_rst_n(demux_rst_n),
    .own_rst_n(own_rst_n),
    .ahb_rst_n(ahb_rst_n)
  );

  // member partitions
  fxdm_member u_member0 (
    .core_clk(core_clk),
    .core_rst_n(member_rst_n[0]),
    .rx_data(rx0_data),
    .rx_valid(rx0_valid),
    .rd_data(rd_data[0]),
    .rd_ready(rd_ready[0]),
    .rd_frame(rd_frame[0]),
    .rd_frame_taken(rd_frame_taken[0]),
    .rd_advance(grp_advance),
    .rd_start(rd_start),
    .oh_lock(member_oh_lock[0]),
    .mf_lock(member_mf_lock[0]),
    .crc_error(member_crc_error[0]),
    .oh_c(member_oh_c[0]),
    .oh_cr(member_oh_cr[0]),
    .oh_ca(member_oh_ca[0]),
    .frame_start(member_frame_start[0]),
    .fill(member_fill[0]),
    .overflow(member_overflow[0]),
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out()
  );

  fxdm_member u_member1 (
    .core_clk(core_clk),
    .core_rst_n(member_rst_n[1]),
    .rx_data(rx1_data),
    .rx_valid(rx1_valid),
    .rd_data(rd_data[1]),
    .rd_ready(rd_ready[1]),
    .rd_frame(rd_frame[1]),
    .rd_frame_taken(rd_frame_taken[1]),
    .rd_advance(grp_advance),
    .rd_start(rd_start),
    .oh_lock(member_oh_lock[1]),
    .mf_lock(member_mf_lock[1]),
    .crc_error(member_crc_error[1]),
    .oh_c(member_oh_c[1]),
    .oh_cr(member_oh_cr[1]),
    .oh_ca(member_oh_ca[1]),
    .frame_start(member_frame_start[1]),
    .fill(member_fill[1]),
    .overflow(member_overflow[1]),
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out()
  );

  fxdm_member u_member2 (
    .core_clk(core_clk),
    .core_rst_n(member_rst_n[2]),
    .rx_data(rx2_data),
    .rx_valid(rx2_valid),
    .rd_data(rd_data[2]),
    .rd_ready(rd_ready[2]),
    .rd_frame(rd_frame[2]),
    .rd_frame_taken(rd_frame_taken[2]),
    .rd_advance(grp_advance),
    .rd_start(rd_start),
    .oh_lock(member_oh_lock[2]),
    .mf_lock(member_mf_lock[2]),
    .crc_error(member_crc_error[2]),
    .oh_c(member_oh_c[2]),
    .oh_cr(member_oh_cr[2]),
    .oh_ca(member_oh_ca[2]),
    .frame_start(member_frame_start[2]),
    .fill(member_fill[2]),
    .overflow(member_overflow[2]),
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out()
  );

  fxdm_member u_member3 (
    .core_clk(core_clk),
    .core_rst_n(member_rst_n[3]),
    .rx_data(rx3_data),
    .rx_valid(rx3_valid),
    .rd_data(rd_data[3]),
    .rd_ready(rd_ready[3]),
    .rd_frame(rd_frame[3]),
    .rd_frame_taken(rd_frame_taken[3]),
    .rd_advance(grp_advance),
    .rd_start(rd_start),
    .oh_lock(member_oh_lock[3]),
    .mf_lock(member_mf_lock[3]),
    .crc_error(member_crc_error[3]),
    .oh_c(member_oh_c[3]),
    .oh_cr(member_oh_cr[3]),
    .oh_ca(member_oh_ca[3]),
    .frame_start(member_frame_start[3]),
    .fill(member_fill[3]),
    .overflow(member_overflow[3]),
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out()
  );

  // demux partition, fed straight from the readers
  fxdm_demux u_demux (
    .core_clk(core_clk),
    .core_rst_n(demux_rst_n),
    .member_data(rd_data),
    .advance(grp_advance),
    .frame(grp_frame),
    .cal_next(cal_next),
    .cal_active(demux_cal_active),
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
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out()
  );

  fxdm_top_capture u_capture (
    .clk(core_clk),
    .rst_n(own_rst_n),
    .member_frame_start(member_frame_start),
    .member_overflow(member_overflow),
    .member_oh_lock(member_oh_lock),
    .member_mf_lock(member_mf_lock),
    .member_crc_error(member_crc_error),
    .member_oh_c(member_oh_c),
    .member_oh_cr(member_oh_cr),
    .member_oh_ca(member_oh_ca),
    .member_fill(member_fill),
    .demux_cal_active(demux_cal_active),
    .frame_start(frame_start),
    .overflow(overflow),
    .oh_lock(oh_lock),
    .mf_lock(mf_lock),
    .crc_error(crc_error),
    .oh_c(oh_c),
    .oh_cr(oh_cr),
    .oh_ca(oh_ca),
    .fill(fill),
    .cal_active(cal_active)
  );

  fxdm_top_alignment u_alignment (
    .clk(core_clk),
    .rst_n(own_rst_n),
    .enable(enable),
    .oh_lock(oh_lock),
    .frame_start(frame_start),
    .overflow(overflow),
    .rd_start(rd_start),
    .start_pulse(start_pulse),
    .skew_pulse(skew_pulse)
  );

  fxdm_top_group u_group (
    .clk(core_clk),
    .rst_n(own_rst_n),
    .run(rd_start),
    .rd_ready(rd_ready),
    .rd_frame(rd_frame),
    .rd_frame_taken(rd_frame_taken),
    .grp_advance(grp_advance),
    .grp_frame(grp_frame),
    .mismatch_pulse(mismatch_pulse)
  );

  fxdm_top_calendar u_calendar (
    .clk(core_clk),
    .rst_n(own_rst_n),
    .oh_lock(oh_lock),
    .oh_c(oh_c),
    .oh_cr(oh_cr),
    .cal_active(cal_active),
    .start_pulse(start_pulse),
    .arm_write(arm_write),
    .arm_value(arm_value),
    .cal_next(cal_next),
    .armed(armed),
    .target(target),
    .ca_sent(ca_sent),
    .reference_c(reference_c),
    .reference_cr(reference_cr),
    .mux_ca(mux_ca),
    .unexpected_pulse(unexpected_pulse)
  );

  fxdm_top_alarm_counters u_alarm_counters (
    .clk(core_clk),
    .rst_n(own_rst_n),
    .enable(enable),
    .oh_lock(oh_lock),
    .mf_lock(mf_lock),
    .crc_error(crc_error),
    .overflow(overflow),
    .skew_pulse(skew_pulse),
    .mismatch_pulse(mismatch_pulse),
    .unexpected_pulse(unexpected_pulse),
    .clear(counter_clear),
    .count(count),
    .mux_alarm(mux_alarm)
  );

  fxdm_top_register_file u_register_file (
    .clk(core_clk),
    .rst_n(own_rst_n),
    .scan_en(scan_en),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .core_ready(core_ready),
    .enable(enable),
    .arm_write(arm_write),
    .arm_value(arm_value),
    .counter_clear(counter_clear),
    .aligned(rd_start),
    .armed(armed),
    .target(target),
    .cal_active(cal_active),
    .cal_next(cal_next),
    .ca_sent(ca_sent),
    .reference_cr(reference_cr),
    .reference_c(reference_c),
    .oh_lock(oh_lock),
    .mf_lock(mf_lock),
    .oh_c(oh_c),
    .oh_cr(oh_cr),
    .oh_ca(oh_ca),
    .fill(fill),
    .count(count),
    .sched_req(sched_req),
    .sched_write(sched_write),
    .sched_table(sched_table),
    .sched_entry(sched_entry),
    .sched_word(sched_word),
    .sched_wdata(sched_wdata),
    .sched_done(sched_done),
    .sched_error(sched_error),
    .sched_rdata(sched_rdata)
  );

  fxdm_top_ahb_slave u_ahb_slave (
    .clk(ahb_clk),
    .rst_n(ahb_rst_n),
    .scan_en(scan_en),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .core_ready(core_ready)
  );

  // chains are stitched after placement
  assign scan_out = 8'h00;

endmodule
