// Packer of the deskew buffer. Two valid cycles of classified blocks make one
// word of six. A word whose second half arrives in a write slot is written in
// that cycle straight from the classifier's output register; otherwise the
// second half waits one cycle here. Each block carries a drop tag (OH), and
// the word carries its kept count and the rank of an OH frame's first data
// block, the first block after a frame start that is not OH.
module fxdm_member_packer
  import fxdm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cls_valid,
  input  logic [197:0] cls_data,
  input  logic [2:0]   cls_oh,
  input  logic [2:0]   cls_frame_start,
  input  logic         write_slot,
  output logic         write_intent,
  output logic         word_present,
  output logic [395:0] word_data,
  output logic [5:0]   word_drop,
  output logic [6:0]   word_meta,
  output logic [8:0]   record_number,
  output logic         record_new,
  output logic         frame_start
);

  logic       second_half;
  logic       pending;
  logic       complete;
  logic [8:0] word_count;

  assign complete = cls_valid && second_half;

  // first data block after a frame start
  logic       frame_open;
  logic [3:0] frame_chain;
  logic [2:0] lane_first;

  assign frame_chain[0] = frame_open;

  for (genvar lane = 0; lane < BLOCKS_PER_CYCLE; lane++) begin : g_lane
    assign lane_first[lane] = frame_chain[lane] && !cls_oh[lane];
    assign frame_chain[lane+1] = cls_frame_start[lane] || (frame_chain[lane] && cls_oh[lane]);
  end

  // lower half of the word
  logic         lower_clk;
  logic [197:0] lower_data;
  logic [2:0]   lower_oh;
  logic [2:0]   lower_first;

  fxdm_clock_gate u_lower_gate (
    .clk(clk),
    .enable(cls_valid && !second_half),
    .test_enable(scan_en),
    .gated_clk(lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    lower_data <= cls_data;
    lower_oh <= cls_oh;
    lower_first <= lane_first;
  end

  // upper half that completed its word in a read slot
  logic         upper_clk;
  logic [197:0] upper_data;
  logic [2:0]   upper_oh;
  logic [2:0]   upper_first;

  fxdm_clock_gate u_upper_gate (
    .clk(clk),
    .enable(complete && !write_slot),
    .test_enable(scan_en),
    .gated_clk(upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_data <= cls_data;
    upper_oh <= cls_oh;
    upper_first <= lane_first;
  end

  // word of the write slot, the SRAM write data
  assign word_present = write_slot && (pending || complete);
  assign word_data = pending ? {upper_data, lower_data} : {cls_data, lower_data};
  assign word_drop = pending ? {upper_oh, lower_oh} : {cls_oh, lower_oh};

  // kept count, frame flag and frame rank
  logic [5:0] word_first;
  logic [2:0] kept_count;
  logic       frame_seen;
  logic [2:0] frame_rank;

  always_comb begin
    word_first = pending ? {upper_first, lower_first} : {lane_first, lower_first};
    kept_count = '0;
    frame_seen = 1'b0;
    frame_rank = '0;
    for (int b = 0; b < WORD_BLOCKS; b++) begin
      if (word_first[b] && !frame_seen) begin
        frame_seen = 1'b1;
        frame_rank = kept_count;
      end
      kept_count = kept_count + {2'b00, !word_drop[b]};
    end
  end

  assign word_meta = {kept_count, frame_seen, frame_rank};

  // A write slot is set up for any word that may be complete by then.
  assign write_intent = (complete && !write_slot) || (second_half != cls_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      pending <= 1'b0;
      frame_open <= 1'b0;
      word_count <= '0;
    end else begin
      if (cls_valid) begin
        second_half <= !second_half;
        frame_open <= frame_chain[BLOCKS_PER_CYCLE];
      end
      pending <= complete && !write_slot;
      if (complete)
        word_count <= word_count + 9'd1;
    end
  end

  // frame start record
  logic frame_found;

  assign frame_found = cls_valid && (|cls_frame_start);

  always_ff @(posedge clk) begin
    if (frame_found)
      record_number <= word_count;
  end

  // The port has a register of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_new <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      record_new <= frame_found;
      frame_start <= frame_found;
    end
  end

endmodule
