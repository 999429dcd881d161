// Arrival registers for the partition status that crosses the top
module fxdm_top_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  member_frame_start,
  input  logic [3:0]  member_overflow,
  input  logic [7:0]  member_oh_lock,
  input  logic [7:0]  member_mf_lock,
  input  logic [7:0]  member_crc_error,
  input  logic [7:0]  member_oh_c,
  input  logic [7:0]  member_oh_cr,
  input  logic [7:0]  member_oh_ca,
  input  logic [35:0] member_fill,
  input  logic        demux_cal_active,
  output logic [3:0]  frame_start,
  output logic [3:0]  overflow,
  output logic [7:0]  oh_lock,
  output logic [7:0]  mf_lock,
  output logic [7:0]  crc_error,
  output logic [7:0]  oh_c,
  output logic [7:0]  oh_cr,
  output logic [7:0]  oh_ca,
  output logic [35:0] fill,
  output logic        cal_active
);

  // events and lock flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= '0;
      overflow <= '0;
      oh_lock <= '0;
      mf_lock <= '0;
      crc_error <= '0;
    end else begin
      frame_start <= member_frame_start;
      overflow <= member_overflow;
      oh_lock <= member_oh_lock;
      mf_lock <= member_mf_lock;
      crc_error <= member_crc_error;
    end
  end

  // status values
  always_ff @(posedge clk) begin
    oh_c <= member_oh_c;
    oh_cr <= member_oh_cr;
    oh_ca <= member_oh_ca;
    fill <= member_fill;
    cal_active <= demux_cal_active;
  end

endmodule
