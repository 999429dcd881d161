// Overhead lock machine of one instance. A down-counter holds the number of
// the instance's blocks before its next expected OH block, and two flags
// registered beside it say whether that block is the first or the second of
// the coming cycle. Each checked OH block (or the frame start found in Hunt)
// is registered for the CRC unit and for the C and multiframe logic behind it.
module fxdm_member_overhead_lock
  import fxdm_pkg::*;
#(
  parameter bit SECOND = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept,
  input  logic         phase,
  input  logic [197:0] lanes,
  input  logic [2:0]   lane_frame_start,
  input  logic [2:0]   lane_data_header,
  output logic [2:0]   mark_oh,
  output logic [2:0]   mark_frame_start,
  output logic         select,
  output logic         select_first,
  output logic         select_second,
  output logic         select_third,
  output logic         select_in_lock,
  output logic [63:0]  select_payload,
  output logic         locked,
  output logic         multiframe_locked,
  output logic         calendar
);

  localparam logic [14:0] LAST_POSITION = 15'(OH_PERIOD_BLOCKS - 1);

  // this instance's blocks
  // Instance A carries lanes 0 and 2 in even cycles and lane 1 in odd ones.
  logic        major;
  logic        first_frame_start;
  logic        second_frame_start;
  logic        first_data_header;
  logic        second_data_header;
  logic [63:0] first_payload;
  logic [63:0] second_payload;

  assign major = SECOND ? phase : ~phase;
  assign first_frame_start = major ? lane_frame_start[0] : lane_frame_start[1];
  assign second_frame_start = major & lane_frame_start[2];
  assign first_data_header = major ? lane_data_header[0] : lane_data_header[1];
  assign second_data_header = lane_data_header[2];
  assign first_payload = major ? lanes[65:2] : lanes[131:68];
  assign second_payload = lanes[197:134];

  // hunt and check
  logic        verifying;
  logic        missed;
  logic [14:0] remaining;
  logic        due_first;
  logic        due_second;
  logic [2:0]  index;
  logic        tracking;
  logic        hunt_first;
  logic        hunt_second;
  logic        start;
  logic        due_now;
  logic        check;
  logic        good;
  logic        locked_after;

  assign tracking = verifying | locked;
  assign hunt_first = accept & ~tracking & first_frame_start;
  assign hunt_second = accept & ~tracking & ~first_frame_start & second_frame_start;
  assign start = hunt_first | hunt_second;

  assign due_now = due_first | (due_second & major);
  assign check = accept & tracking & due_now;
  assign good = (index == 3'd0) ? (due_first ? first_frame_start : second_frame_start)
                                : (due_first ? first_data_header : second_data_header);
  assign locked_after = good | (locked & ~missed);

  // lock state
  // Only a good OH block 1 clears a miss, because blocks 2 to 8 are checked by
  // their sync header alone and a slipped stream would pass them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verifying <= 1'b0;
      locked <= 1'b0;
      missed <= 1'b0;
    end else if (start) begin
      verifying <= 1'b1;
    end else if (check) begin
      if (locked) begin
        locked <= good | ~missed;
        missed <= good ? (missed & (index != 3'd0)) : ~missed;
      end else begin
        verifying <= good & (index != 3'd0);
        locked <= good & (index == 3'd0);
      end
    end
  end

  // OH position
  // The counter only runs while tracking and is reloaded by every frame
  // start, so it carries no reset.
  always_ff @(posedge clk) begin
    if (start) begin
      remaining <= (hunt_first & major) ? LAST_POSITION - 15'd1 : LAST_POSITION;
      due_first <= 1'b0;
      due_second <= 1'b0;
      index <= 3'd1;
    end else if (accept & tracking) begin
      if (due_now) begin
        remaining <= (due_first & major) ? LAST_POSITION - 15'd1 : LAST_POSITION;
        index <= index + 3'd1;
      end else if (major) begin
        remaining <= remaining - 15'd2;
      end else begin
        remaining <= remaining - 15'd1;
      end
      due_first <= remaining == (major ? 15'd2 : 15'd1);
      due_second <= remaining == (major ? 15'd3 : 15'd2);
    end
  end

  // lane marks
  logic [2:0] checked_lanes;

  assign checked_lanes = {~due_first, due_first & ~major, due_first & major};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_oh <= '0;
      mark_frame_start <= '0;
      select <= 1'b0;
    end else begin
      mark_oh <= check ? checked_lanes : '0;
      mark_frame_start <= (check && index == 3'd0 && locked_after) ? checked_lanes : '0;
      select <= check | start;
    end
  end

  // selected OH block
  logic gated_clk;
  logic select_good;
  logic select_start;

  fxdm_clock_gate u_select_gate (
    .clk(clk),
    .enable(check | start),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    select_payload <= (tracking ? ~due_first : hunt_second) ? second_payload : first_payload;
    select_first <= ~tracking | (index == 3'd0);
    select_second <= tracking & (index == 3'd1);
    select_third <= tracking & (index == 3'd2);
    select_good <= ~tracking | good;
    select_start <= ~tracking;
    select_in_lock <= locked;
  end

  // C and multiframe
  logic       omf;
  logic       first_oh;
  logic       gain;
  logic       previous_omf;
  logic [4:0] frame;
  logic       multiframe_missed;

  assign omf = select_payload[9];
  assign first_oh = select & select_first;
  assign gain = first_oh & select_good & locked & ~multiframe_locked & (omf != previous_omf);

  // The frame number is that of the next OH frame.
  always_ff @(posedge clk) begin
    if (first_oh & select_good)
      previous_omf <= omf;
    if (gain)
      frame <= {omf, 4'd1};
    else if (first_oh)
      frame <= frame + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calendar <= 1'b0;
      multiframe_locked <= 1'b0;
      multiframe_missed <= 1'b0;
    end else begin
      if (first_oh & select_good & ~select_start)
        calendar <= select_payload[8];
      if (!locked) begin
        multiframe_locked <= 1'b0;
        multiframe_missed <= 1'b0;
      end else if (gain) begin
        multiframe_locked <= 1'b1;
        multiframe_missed <= 1'b0;
      end else if (first_oh & multiframe_locked) begin
        multiframe_locked <= ~(multiframe_missed & (omf != frame[4]));
        multiframe_missed <= ~multiframe_missed & (omf != frame[4]);
      end
    end
  end

endmodule
