// Core side of the register port and the register map. A request seen
// through the synchronizer is decoded in one cycle and answered in the next,
// or passed to the demux when it addresses a schedule table. The answer is
// held with the acknowledge until the request falls, and a request that
// falls before its answer is dropped.
module fxdm_top_register_file
  import fxdm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request,
  input  logic [9:0]       request_address,
  input  logic             request_write,
  input  logic [31:0]      request_wdata,
  output logic             acknowledge,
  output logic             response_error,
  output logic [31:0]      response_rdata,
  output logic             core_ready,
  output logic             enable,
  output logic             arm_write,
  output logic             arm_value,
  output logic [13:0]      counter_clear,
  input  logic             aligned,
  input  logic             armed,
  input  logic             target,
  input  logic             cal_active,
  input  logic             cal_next,
  input  logic             ca_sent,
  input  logic             reference_cr,
  input  logic             reference_c,
  input  logic [7:0]       oh_lock,
  input  logic [7:0]       mf_lock,
  input  logic [7:0]       oh_c,
  input  logic [7:0]       oh_cr,
  input  logic [7:0]       oh_ca,
  input  logic [3:0][8:0]  fill,
  input  logic [13:0][15:0] count,
  output logic             sched_req,
  output logic             sched_write,
  output logic             sched_table,
  output logic [5:0]       sched_entry,
  output logic [2:0]       sched_word,
  output logic [31:0]      sched_wdata,
  input  logic             sched_done,
  input  logic             sched_error,
  input  logic [31:0]      sched_rdata
);

  // readable registers, by select bit
  localparam int ID = 0;
  localparam int CONFIG = 1;
  localparam int CTRL = 2;
  localparam int CAL_CTRL = 3;
  localparam int STATUS = 4;
  localparam int RX_CAL = 5;
  localparam int FILL01 = 6;
  localparam int FILL23 = 7;
  localparam int HWM01 = 8;
  localparam int HWM23 = 9;
  localparam int COUNTERS = 10;
  localparam int SELECTS = 24;

  // word offsets from 0xF00 of the counters and reserved registers
  localparam int COUNTER_OFFSET = 16;
  localparam int HEADROOM_OFFSET = 32;
  localparam int ECO_OFFSET = 33;

  localparam logic [31:0] ID_VALUE = 32'h4658_4D31;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(RD_LAG), 16'(DESKEW_DEPTH)};

  typedef enum logic [2:0] {
    SETTLE,
    IDLE,
    RESPOND,
    TABLE_WAIT,
    ANSWER
  } state_t;

  state_t                state;
  logic                  request_sync;
  logic                  aborted;
  logic [SELECTS-1:0]    decoded_select;
  logic [SELECTS-1:0]    select;
  logic                  register_region;
  logic [5:0]            offset;
  logic                  decoded_table;
  logic                  decoded_mapped;
  logic                  table_hit;
  logic                  mapped;
  logic                  write;
  logic                  capture;
  logic                  capture_clk;
  logic [31:0]           wdata;
  logic                  commit;
  logic                  refused;
  logic [3:0][8:0]       high_water;
  logic [3:0]            high_water_clear;
  logic [SELECTS-1:0][31:0] value;
  logic [31:0]           read_data;
  logic [7:0]            revision;
  logic                  done;
  logic                  done_error;
  logic [31:0]           done_rdata;
  logic                  answer_enable;
  logic                  answer_clk;

  fxdm_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  assign capture = (state == IDLE) && request_sync;
  assign commit = (state == RESPOND) && request_sync;

  // decode from the held payload
  assign register_region = (request_address[9:6] == 4'hF);
  assign offset = request_address[5:0];

  always_comb begin
    for (int i = 0; i < COUNTERS; i++)
      decoded_select[i] = register_region && (offset == 6'(i));
    for (int i = 0; i < 14; i++)
      decoded_select[COUNTERS + i] = register_region && (offset == 6'(COUNTER_OFFSET + i));
    decoded_table = (request_address[8:3] < 6'(CAL_ENTRIES));
    decoded_mapped = decoded_table || (|decoded_select)
                  || (register_region && (offset == 6'(HEADROOM_OFFSET)))
                  || (register_region && (offset == 6'(ECO_OFFSET)));
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      select <= decoded_select;
      table_hit <= decoded_table;
      mapped <= decoded_mapped;
      write <= request_write;
      sched_table <= request_address[9];
      sched_entry <= request_address[8:3];
      sched_word <= request_address[2:0];
    end
  end

  fxdm_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    wdata <= request_wdata;
  end

  assign sched_write = write;
  assign sched_wdata = wdata;

  // demux answer, registered on arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      done_error <= 1'b0;
    end else begin
      done <= sched_done;
      done_error <= sched_error;
    end
  end

  always_ff @(posedge clk) begin
    done_rdata <= sched_rdata;
  end

  // table access rules
  assign refused = enable && ((sched_table == cal_active) || armed || (cal_next != cal_active));

  // Access sequence. After a core reset a request from before it may still be
  // up, so SETTLE waits for the request to fall and never serves a stale one.
  // The response error has no reset, because the AHB side may still decode it
  // behind a synchronized acknowledge that the reset has already cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      acknowledge <= 1'b0;
      sched_req <= 1'b0;
      aborted <= 1'b0;
    end else begin
      sched_req <= 1'b0;
      case (state)
        SETTLE: begin
          if (!request_sync)
            state <= IDLE;
        end
        IDLE: begin
          if (request_sync)
            state <= RESPOND;
        end
        RESPOND: begin
          if (!request_sync) begin
            state <= IDLE;
          end else if (table_hit && !refused) begin
            state <= TABLE_WAIT;
            sched_req <= 1'b1;
            aborted <= 1'b0;
          end else begin
            state <= ANSWER;
            acknowledge <= 1'b1;
            response_error <= !mapped || table_hit;
          end
        end
        TABLE_WAIT: begin
          if (!request_sync)
            aborted <= 1'b1;
          if (done && (aborted || !request_sync)) begin
            state <= IDLE;
          end else if (done) begin
            state <= ANSWER;
            acknowledge <= 1'b1;
            response_error <= done_error;
          end
        end
        ANSWER: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= SETTLE;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

  // read data, held with the acknowledge
  assign answer_enable = commit || ((state == TABLE_WAIT) && done);

  fxdm_clock_gate u_answer_gate (
    .clk(clk),
    .enable(answer_enable),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (state == RESPOND)
      response_rdata <= read_data;
    else
      response_rdata <= done_rdata;
  end

  // register writes
  assign arm_write = commit && write && select[CAL_CTRL];
  assign arm_value = wdata[0];
  assign high_water_clear = {{2{commit && write && select[HWM23]}}, {2{commit && write && select[HWM01]}}};

  always_comb begin
    for (int i = 0; i < 14; i++)
      counter_clear[i] = commit && write && select[COUNTERS + i];
  end

  // datapath enable
  always_ff @(posedge clk) begin
    if (!rst_n)
      enable <= 1'b0;
    else if (commit && write && select[CTRL])
      enable <= wdata[0];
  end

  // core-ready level for the AHB side
  always_ff @(posedge clk) begin
    if (!rst_n)
      core_ready <= 1'b0;
    else
      core_ready <= 1'b1;
  end

  // high-water marks
  always_ff @(posedge clk) begin
    for (int m = 0; m < MEMBERS; m++) begin
      if (!rst_n || high_water_clear[m])
        high_water[m] <= '0;
      else if (fill[m] > high_water[m])
        high_water[m] <= fill[m];
    end
  end

  // Revision number, from tie cells beside the read mux (design review R21)
  fxdm_top_revision u_revision (
    .revision(revision)
  );

  // read values
  always_comb begin
    value = '0;
    value[ID] = ID_VALUE;
    value[CONFIG] = {revision, CONFIG_VALUE[23:0]};
    value[CTRL] = {31'd0, enable};
    value[CAL_CTRL] = {21'd0, reference_c, reference_cr, ca_sent, 2'b00, cal_next, cal_active, 2'b00, target, armed};
    value[STATUS] = {oh_c, mf_lock, oh_lock, 7'd0, aligned};
    value[RX_CAL] = {16'd0, oh_ca, oh_cr};
    value[FILL01] = {7'd0, fill[1], 7'd0, fill[0]};
    value[FILL23] = {7'd0, fill[3], 7'd0, fill[2]};
    value[HWM01] = {7'd0, high_water[1], 7'd0, high_water[0]};
    value[HWM23] = {7'd0, high_water[3], 7'd0, high_water[2]};
    for (int i = 0; i < 14; i++)
      value[COUNTERS + i] = {16'd0, count[i]};
  end

  // read mux
  always_comb begin
    read_data = '0;
    for (int i = 0; i < SELECTS; i++)
      read_data = read_data | (value[i] & {32{select[i]}});
  end

endmodule
