// Calendar switch controller. It follows the lowest instance in Lock (the
// reference), raises the acknowledge toward the far end once an armed
// switch is requested, and moves cal_next when the reference's C then
// changes to the target. An alignment start that loads the target from the
// reference also ends the switch. Any other change of the reference's C
// pulses the unexpected calendar alarm and leaves cal_next alone.
module fxdm_top_calendar (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] oh_lock,
  input  logic [7:0] oh_c,
  input  logic [7:0] oh_cr,
  input  logic       cal_active,
  input  logic       start_pulse,
  input  logic       arm_write,
  input  logic       arm_value,
  output logic       cal_next,
  output logic       armed,
  output logic       target,
  output logic       ca_sent,
  output logic       reference_c,
  output logic       reference_cr,
  output logic       mux_ca,
  output logic       unexpected_pulse
);

  logic [7:0] reference;
  logic [7:0] previous_c;
  logic [7:0] lock_q1;
  logic [7:0] lock_q2;
  logic [7:0] settled;
  logic       c_change;
  logic       expected_change;
  logic       switch_end;

  // reference instance, one-hot
  always_ff @(posedge clk) begin
    if (!rst_n)
      reference <= '0;
    else
      reference <= oh_lock & (~oh_lock + 8'd1);
  end

  always_ff @(posedge clk) begin
    previous_c <= oh_c;
  end

  // A member reports C one cycle after the lock that the same OH block
  // gives, so C is judged only once the instance has been in Lock for two
  // cycles; otherwise the first C after lock counts as a change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_q1 <= '0;
      lock_q2 <= '0;
    end else begin
      lock_q1 <= oh_lock;
      lock_q2 <= lock_q1;
    end
  end

  assign settled = oh_lock & lock_q1 & lock_q2;

  assign reference_c = |(reference & oh_c);
  assign reference_cr = |(reference & oh_cr);
  assign c_change = |(reference & settled & (oh_c ^ previous_c));
  assign expected_change = armed && (ca_sent == target) && (reference_c == target);
  assign switch_end = (c_change && expected_change) || (start_pulse && (reference_c == target));

  // switch state; an ARM write takes effect after the change it meets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_next <= 1'b0;
      armed <= 1'b0;
      target <= 1'b0;
      ca_sent <= 1'b0;
      unexpected_pulse <= 1'b0;
    end else begin
      unexpected_pulse <= c_change && !expected_change;
      if (start_pulse)
        cal_next <= reference_c;
      else if (c_change && expected_change)
        cal_next <= target;
      if (armed && (reference_cr == target))
        ca_sent <= target;
      if (arm_write) begin
        armed <= arm_value;
        if (arm_value)
          target <= !cal_active;
      end else if (switch_end) begin
        armed <= 1'b0;
      end
    end
  end

  // pin register
  always_ff @(posedge clk) begin
    if (!rst_n)
      mux_ca <= 1'b0;
    else
      mux_ca <= ca_sent;
  end

endmodule
