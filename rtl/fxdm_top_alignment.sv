// Group alignment keeps the age of each member's last frame start and judges
// the skew whenever a frame start arrives. Four ages within the deskew depth
// start the readers, and four within half an OH frame with one beyond the
// depth pulse the skew alarm. Losing the enable, a lock or a buffer stops the
// readers until a later frame start passes the test.
module fxdm_top_alignment
  import fxdm_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic [7:0] oh_lock,
  input  logic [3:0] frame_start,
  input  logic [3:0] overflow,
  output logic       rd_start,
  output logic       start_pulse,
  output logic       skew_pulse
);

  localparam logic [15:0] AGE_LIMIT = 16'hFFFF;
  localparam logic [15:0] DEPTH = 16'(DESKEW_DEPTH);
  localparam logic [15:0] HALF_FRAME = 16'(HALF_FRAME_CYCLES);

  logic [3:0][15:0] age;
  logic [3:0]       within_depth;
  logic [3:0]       within_half;
  logic             allowed;
  logic             arrival;
  logic             aligned_arrival;
  logic             skewed_arrival;

  // ages, 1 in the cycle after a frame start
  always_ff @(posedge clk) begin
    for (int m = 0; m < MEMBERS; m++) begin
      if (!rst_n)
        age[m] <= AGE_LIMIT;
      else if (frame_start[m])
        age[m] <= 16'd1;
      else if (age[m] != AGE_LIMIT)
        age[m] <= age[m] + 16'd1;
    end
  end

  // a member whose frame start arrives now has age 0
  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      within_depth[m] = frame_start[m] || (age[m] <= DEPTH);
      within_half[m] = frame_start[m] || (age[m] < HALF_FRAME);
    end
  end

  assign allowed = enable && (&oh_lock) && !(|overflow);
  assign arrival = |frame_start;
  assign aligned_arrival = arrival && (&within_depth);
  assign skewed_arrival = arrival && (&within_half) && !(&within_depth);

  // controller
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_start <= 1'b0;
      start_pulse <= 1'b0;
      skew_pulse <= 1'b0;
    end else begin
      start_pulse <= 1'b0;
      skew_pulse <= 1'b0;
      if (!allowed) begin
        rd_start <= 1'b0;
      end else if (skewed_arrival) begin
        rd_start <= 1'b0;
        skew_pulse <= 1'b1;
      end else if (aligned_arrival && !rd_start) begin
        rd_start <= 1'b1;
        start_pulse <= 1'b1;
      end
    end
  end

endmodule
