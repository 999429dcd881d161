// Alarm pins and the saturating alarm counters of the register map
module fxdm_top_alarm_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [7:0]       oh_lock,
  input  logic [7:0]       mf_lock,
  input  logic [7:0]       crc_error,
  input  logic [3:0]       overflow,
  input  logic             skew_pulse,
  input  logic             mismatch_pulse,
  input  logic             unexpected_pulse,
  input  logic [13:0]      clear,
  output logic [13:0][15:0] count,
  output logic [7:0]       mux_alarm
);

  localparam int CRC = 0;
  localparam int LOCK_LOSS = 8;
  localparam int SKEW = 9;
  localparam int OVERFLOW = 10;
  localparam int FRAME = 11;
  localparam int CAL = 12;
  localparam int MF_LOSS = 13;

  logic [7:0]       previous_lock;
  logic [7:0]       previous_mf_lock;
  logic [3:0]       lock_losses;
  logic [3:0]       mf_losses;
  logic [2:0]       overflows;
  logic [13:0][3:0] increment;
  logic [3:0]       lock_loss_sum;
  logic [3:0]       mf_loss_sum;
  logic [2:0]       overflow_sum;

  // events of this cycle, added up
  always_comb begin
    lock_loss_sum = '0;
    mf_loss_sum = '0;
    overflow_sum = '0;
    for (int k = 0; k < 8; k++) begin
      lock_loss_sum = lock_loss_sum + {3'b000, previous_lock[k] && !oh_lock[k]};
      mf_loss_sum = mf_loss_sum + {3'b000, previous_mf_lock[k] && !mf_lock[k]};
    end
    for (int m = 0; m < 4; m++)
      overflow_sum = overflow_sum + {2'b00, overflow[m]};
  end

  // registered event counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_lock <= '0;
      previous_mf_lock <= '0;
      lock_losses <= '0;
      mf_losses <= '0;
      overflows <= '0;
    end else begin
      previous_lock <= oh_lock;
      previous_mf_lock <= mf_lock;
      lock_losses <= lock_loss_sum;
      mf_losses <= mf_loss_sum;
      overflows <= overflow_sum;
    end
  end

  // increment per counter
  always_comb begin
    for (int k = 0; k < 8; k++)
      increment[CRC + k] = {3'b000, crc_error[k]};
    increment[LOCK_LOSS] = lock_losses;
    increment[SKEW] = {3'b000, skew_pulse};
    increment[OVERFLOW] = {1'b0, overflows};
    increment[FRAME] = {3'b000, mismatch_pulse};
    increment[CAL] = {3'b000, unexpected_pulse};
    increment[MF_LOSS] = mf_losses;
  end

  // counters stop at 0xFFFF, a register write clears
  for (genvar i = 0; i < 14; i++) begin : gen_counter
    logic [16:0] sum;

    assign sum = {1'b0, count[i]} + {13'd0, increment[i]};

    always_ff @(posedge clk) begin
      if (!rst_n || clear[i])
        count[i] <= '0;
      else if (sum[16])
        count[i] <= 16'hFFFF;
      else
        count[i] <= sum[15:0];
    end
  end

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mux_alarm[6:0] <= '0;
    end else begin
      mux_alarm[0] <= enable && !(&oh_lock);
      mux_alarm[1] <= enable && !(&mf_lock);
      mux_alarm[2] <= |crc_error;
      mux_alarm[3] <= skew_pulse;
      mux_alarm[4] <= |overflow;
      mux_alarm[5] <= mismatch_pulse;
      mux_alarm[6] <= unexpected_pulse;
    end
  end

  assign mux_alarm[7] = 1'b0;

endmodule
