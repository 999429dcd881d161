// Input register and overhead classifier of one member. Every accepted cycle
// carries two blocks of one instance and one of the other, alternating, and a
// lock machine per instance follows its overhead. The blocks leave unchanged
// three cycles after they arrive, each marked when it sits on an expected OH
// position or is instance A's frame start.
module fxdm_member_overhead
  import fxdm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [197:0] rx_data,
  input  logic         rx_valid,
  output logic         cls_valid,
  output logic [197:0] cls_data,
  output logic [2:0]   cls_oh,
  output logic [2:0]   cls_frame_start,
  output logic [1:0]   oh_lock,
  output logic [1:0]   mf_lock,
  output logic [1:0]   crc_error,
  output logic [1:0]   oh_c,
  output logic [1:0]   oh_cr,
  output logic [1:0]   oh_ca
);

  localparam int STREAM_BITS = BLOCKS_PER_CYCLE * BLOCK_BITS;

  // input register
  logic [STREAM_BITS-1:0] in_data;
  logic                   in_valid;
  logic                   in_reset_n;

  always_ff @(posedge clk) begin
    in_data <= rx_data;
    in_valid <= rx_valid;
    in_reset_n <= rst_n;
  end

  // The reset is registered beside the data rather than gated in front of it,
  // so a block taken in the last cycle of reset is dropped here.
  logic accept;
  assign accept = in_valid & in_reset_n;

  // interleave phase
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= 1'b0;
    else if (accept)
      phase <= ~phase;
  end

  // lane patterns
  logic [BLOCKS_PER_CYCLE-1:0] lane_frame_start;
  logic [BLOCKS_PER_CYCLE-1:0] lane_data_header;

  for (genvar lane = 0; lane < BLOCKS_PER_CYCLE; lane++) begin : g_lane
    logic [BLOCK_BITS-1:0] block;

    assign block = in_data[lane*BLOCK_BITS +: BLOCK_BITS];
    assign lane_frame_start[lane] = block[1:0] == SH_CONTROL && block[9:2] == OH_BLOCK_TYPE && block[37:34] == OH_O_CODE;
    assign lane_data_header[lane] = block[1:0] == SH_DATA;
  end

  // lock machines
  logic [BLOCKS_PER_CYCLE-1:0] mark_oh_a;
  logic [BLOCKS_PER_CYCLE-1:0] mark_oh_b;
  logic [BLOCKS_PER_CYCLE-1:0] mark_frame_start_a;
  logic [1:0]                  select;
  logic [1:0]                  select_first;
  logic [1:0]                  select_second;
  logic [1:0]                  select_third;
  logic [1:0]                  select_in_lock;
  logic [1:0][63:0]            select_payload;

  fxdm_member_overhead_lock #(
    .SECOND(1'b0)
  ) u_lock_a (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .accept(accept),
    .phase(phase),
    .lanes(in_data),
    .lane_frame_start(lane_frame_start),
    .lane_data_header(lane_data_header),
    .mark_oh(mark_oh_a),
    .mark_frame_start(mark_frame_start_a),
    .select(select[0]),
    .select_first(select_first[0]),
    .select_second(select_second[0]),
    .select_third(select_third[0]),
    .select_in_lock(select_in_lock[0]),
    .select_payload(select_payload[0]),
    .locked(oh_lock[0]),
    .multiframe_locked(mf_lock[0]),
    .calendar(oh_c[0])
  );

  fxdm_member_overhead_lock #(
    .SECOND(1'b1)
  ) u_lock_b (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .accept(accept),
    .phase(phase),
    .lanes(in_data),
    .lane_frame_start(lane_frame_start),
    .lane_data_header(lane_data_header),
    .mark_oh(mark_oh_b),
    .mark_frame_start(),
    .select(select[1]),
    .select_first(select_first[1]),
    .select_second(select_second[1]),
    .select_third(select_third[1]),
    .select_in_lock(select_in_lock[1]),
    .select_payload(select_payload[1]),
    .locked(oh_lock[1]),
    .multiframe_locked(mf_lock[1]),
    .calendar(oh_c[1])
  );

  // CRC units
  for (genvar side = 0; side < 2; side++) begin : g_crc
    fxdm_member_overhead_crc u_crc (
      .clk(clk),
      .rst_n(rst_n),
      .select(select[side]),
      .select_first(select_first[side]),
      .select_second(select_second[side]),
      .select_third(select_third[side]),
      .select_in_lock(select_in_lock[side]),
      .select_payload(select_payload[side]),
      .crc_error(crc_error[side]),
      .requested(oh_cr[side]),
      .acknowledged(oh_ca[side])
    );
  end

  // classified stream
  logic [STREAM_BITS-1:0] stage_data;
  logic                   stage_valid;

  always_ff @(posedge clk) begin
    stage_data <= in_data;
    cls_data <= stage_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      cls_valid <= 1'b0;
      cls_oh <= '0;
      cls_frame_start <= '0;
    end else begin
      stage_valid <= accept;
      cls_valid <= stage_valid;
      cls_oh <= mark_oh_a | mark_oh_b;
      cls_frame_start <= mark_frame_start_a;
    end
  end

endmodule
