// Four member streams as the far end and the PHY adaptation send them
module fxdm_tb_streams
  import fxdm_tb_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,
  input  int               cycle,
  input  logic             mux_ca,
  output logic [3:0][197:0] rx_data,
  output logic [3:0]       rx_valid
);

  // OH blocks 1 to 3 by {inst, variant, C, OMF, CR, CA}, blocks 4 to 8 by {inst, variant}
  logic [197:0] oh_head [128];
  logic [329:0] oh_tail [8];

  // what the far end sends in each frame, indexed by frame mod 64, a bit per flexe_instance
  logic [7:0]  plan_c [64];
  logic [7:0]  plan_cr [64];
  logic [7:0]  plan_ca [64];
  logic [7:0]  plan_crc_bad [64];
  logic [7:0]  plan_c_flip [64];
  logic [7:0]  plan_omf_flip [64];
  logic [63:0] plan_bad_oh [64];

  // start of each member: blocks ahead of the frame start, cycles of delay
  int lead [4];
  int delay [4];

  // position of the next block of each member
  int frame [4];
  int period [4];
  int offset [4];
  int hold [4];
  bit running [4];
  int sent [4];
  // valid cycles since the start, two to a deskew word
  int valid_cycles [4];

  // what was sent
  int frame_start_cycle [4];
  int frame_start_frame [4];
  int frame_start_history [4][64];
  int last_data_history [4][64];
  int base_cycle [4];
  int base_position [4];
  bit linear [4];
  logic [7:0] c_sent [64];

  // calendar controller as the specification describes it, kept frame by frame
  bit armed;
  bit target;
  bit cal_next;
  bit reference_valid;
  bit reference_c;
  bit mux_ca_expected;
  int mux_ca_due;
  int unexpected_changes;
  bit cal_of_frame [64];

  // C of the last good OH block 1 of each instance, and as the group's
  // first advance of each frame finds it. With agreement_rule set (ECO
  // revision) an armed switch waits until all eight show the target.
  bit agreement_rule;
  logic [7:0] held_c;
  logic [7:0] held_valid;
  logic [7:0] held_at_frame [64];

  localparam logic [65:0] POISON = {28'hABC_DEF1, 4'h5, 22'h15_5555, 1'b1, 1'b0, 8'h4B, 2'b01};

  initial begin
    rx_data = '0;
    rx_valid = '0;
    $readmemh("tests/cases/oh_blocks.hex", oh_head);
    $readmemh("tests/cases/oh_tail.hex", oh_tail);
    for (int f = 0; f < 64; f++) begin
      plan_c[f] = '0;
      plan_cr[f] = '0;
      plan_ca[f] = '0;
      plan_crc_bad[f] = '0;
      plan_c_flip[f] = '0;
      plan_omf_flip[f] = '0;
      plan_bad_oh[f] = '0;
      c_sent[f] = '0;
      cal_of_frame[f] = 1'b0;
      held_at_frame[f] = '0;
    end
    for (int m = 0; m < 4; m++) begin
      frame[m] = 0;
      period[m] = 0;
      offset[m] = 0;
      hold[m] = 0;
      running[m] = 1'b0;
      sent[m] = 0;
      valid_cycles[m] = 0;
      frame_start_cycle[m] = 0;
      frame_start_frame[m] = -1;
      lead[m] = 30;
      delay[m] = 0;
      for (int f = 0; f < 64; f++) begin
        frame_start_history[m][f] = 0;
        last_data_history[m][f] = 0;
      end
      base_cycle[m] = 0;
      base_position[m] = 0;
      linear[m] = 1'b0;
    end
    agreement_rule = 1'b0;
    held_c = '0;
    clear_reference();
  end

  task automatic clear_reference();
    armed = 1'b0;
    target = 1'b0;
    cal_next = 1'b0;
    reference_valid = 1'b0;
    reference_c = 1'b0;
    mux_ca_expected = 1'b0;
    mux_ca_due = 0;
    unexpected_changes = 0;
    held_valid = '0;
  endtask

  // plan from a frame on
  task automatic set_c_from(int first, int flexe_instance, bit value);
    for (int f = first; f < first + 32; f++)
      plan_c[f % 64][flexe_instance] = value;
  endtask

  task automatic set_all_c_from(int first, bit value);
    for (int k = 0; k < 8; k++)
      set_c_from(first, k, value);
  endtask

  task automatic set_all_cr_from(int first, bit value);
    for (int f = first; f < first + 32; f++)
      plan_cr[f % 64] = {8{value}};
  endtask

  // Streams start just before a frame, each after its own delay. The lead
  // counts blocks before the frame start and must be even, so that the
  // first block is an flexe_instance A block, and hold the lookalikes.
  task automatic start(int first_frame);
    for (int m = 0; m < 4; m++) begin
      if (lead[m] % 2 != 0 || lead[m] < 18)
        fail($sformatf("bench: member %0d starts %0d blocks ahead of its frame start", m, lead[m]));
      frame[m] = first_frame - 1;
      period[m] = 7;
      offset[m] = MEMBER_PERIOD_BLOCKS - lead[m];
      hold[m] = delay[m];
      running[m] = 1'b1;
      linear[m] = 1'b0;
      sent[m] = 0;
      valid_cycles[m] = 0;
    end
  endtask

  task automatic stop();
    for (int m = 0; m < 4; m++) begin
      running[m] = 1'b0;
      hold[m] = 0;
    end
  endtask

  task automatic gap(int member, int length);
    hold[member] = hold[member] + length;
  endtask

  function automatic int absolute_position(int member);
    return frame[member] * MEMBER_FRAME_BLOCKS + period[member] * MEMBER_PERIOD_BLOCKS + offset[member];
  endfunction

  // port cycle of a data block of a frame, valid while the member has had no gap
  function automatic int data_cycle(int member, int data_frame, int position);
    int absolute;
    absolute = data_frame * MEMBER_FRAME_BLOCKS + (position / PERIOD_DATA) * MEMBER_PERIOD_BLOCKS
               + 2 + position % PERIOD_DATA;
    return base_cycle[member] + (absolute - base_position[member]) / 3;
  endfunction

  // cycle in which the next frame start block will be on the port, with no
  // gaps, as seen from the edge that ends the current cycle
  function automatic int next_frame_start_cycle(int member);
    int remaining;
    remaining = MEMBER_FRAME_BLOCKS - (period[member] * MEMBER_PERIOD_BLOCKS + offset[member]);
    return cycle + 1 + hold[member] + remaining / 3;
  endfunction

  function automatic logic [65:0] oh_block(int member, int inst, int oh_frame, int number);
    int flexe_instance;
    int index;
    int f;
    logic omf;
    logic [65:0] block;
    flexe_instance = 2 * member + inst;
    f = oh_frame % 64;
    omf = ((oh_frame % 32) >= 16) ^ plan_omf_flip[f][flexe_instance];
    index = {inst[0], oh_frame[1:0], plan_c[f][flexe_instance], omf, plan_cr[f][flexe_instance],
             plan_ca[f][flexe_instance]};
    if (number < 3)
      block = oh_head[index][66 * number +: 66];
    else
      block = oh_tail[{inst[0], oh_frame[1:0]}][66 * (number - 3) +: 66];
    if (number == 0 && plan_c_flip[f][flexe_instance])
      block[10] = ~block[10];
    if (number == 2 && plan_crc_bad[f][flexe_instance])
      block[50] = ~block[50];
    if (plan_bad_oh[f][8 * flexe_instance + number])
      block[1:0] = 2'b00;
    return block;
  endfunction

  // The reference flexe_instance (0A) drives the calendar controller.
  task automatic reference_oh(int oh_frame, int number);
    int f;
    bit c;
    bit crc_good;
    f = oh_frame % 64;
    if (number == 0) begin
      c = plan_c[f][0] ^ plan_c_flip[f][0];
      c_sent[f] = plan_c[f] ^ plan_c_flip[f];
      if (reference_valid && c != reference_c) begin
        if (armed && mux_ca == target && c == target) begin
          if (!agreement_rule) begin
            cal_next = target;
            armed = 1'b0;
          end
        end else begin
          unexpected_changes++;
        end
      end
      reference_valid = 1'b1;
      reference_c = c;
    end
    if (number == 2) begin
      crc_good = !plan_crc_bad[f][0] && !plan_c_flip[f][0] && plan_bad_oh[f][2:0] == 3'b000;
      if (crc_good && armed && plan_cr[f][0] == target && mux_ca_expected != target) begin
        mux_ca_expected = target;
        mux_ca_due = cycle + 1;
      end
    end
  endtask

  // OH block 1 of any instance. A bad block carries no C.
  task automatic instance_oh(int member, int inst, int oh_frame);
    int f;
    int flexe_instance;
    bit c;
    bit changed;
    f = oh_frame % 64;
    flexe_instance = 2 * member + inst;
    c = plan_c[f][flexe_instance] ^ plan_c_flip[f][flexe_instance];
    if (!plan_bad_oh[f][8 * flexe_instance]) begin
      changed = held_valid[flexe_instance] && held_c[flexe_instance] != c;
      held_c[flexe_instance] = c;
      held_valid[flexe_instance] = 1'b1;
      if (agreement_rule && changed && armed && mux_ca == target && held_valid == 8'hFF
          && held_c == {8{target}}) begin
        cal_next = target;
        armed = 1'b0;
      end
    end
    held_at_frame[f] = held_c;
    cal_of_frame[f] = cal_next;
  endtask

  // Blocks that only resemble a frame start go first after a start: a data
  // block, an ordered set and an idle block, six of each, so that both
  // instances meet each kind in every lane.
  function automatic logic [65:0] lookalike(int index);
    logic [65:0] block;
    block = POISON;
    case (index / 6)
      0: block[1:0] = 2'b10;
      1: block[37:34] = 4'h0;
      default: block[9:2] = 8'h1E;
    endcase
    return block;
  endfunction

  function automatic logic [65:0] next_block(int member);
    logic [65:0] block;
    if (offset[member] < 2)
      block = oh_block(member, offset[member], frame[member], period[member]);
    else
      block = data_block(member, offset[member] & 1, frame[member], period[member], (offset[member] - 2) >> 1);
    return block;
  endfunction

  task automatic step(int member);
    offset[member]++;
    if (offset[member] == MEMBER_PERIOD_BLOCKS) begin
      offset[member] = 0;
      period[member]++;
      if (period[member] == 8) begin
        period[member] = 0;
        frame[member]++;
      end
    end
  endtask

  // A block assigned at the edge that ends cycle c is on the port in cycle c + 1.
  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (!core_rst_n) begin
        rx_valid[m] <= 1'b1;
        rx_data[m] <= {3{POISON}};
      end else if (!running[m] || hold[m] != 0) begin
        rx_valid[m] <= 1'b0;
        rx_data[m] <= {3{POISON}};
        if (hold[m] != 0)
          hold[m]--;
        linear[m] = 1'b0;
      end else begin
        logic [197:0] word;
        if (!linear[m]) begin
          linear[m] = 1'b1;
          base_cycle[m] = cycle + 1;
          base_position[m] = absolute_position(m);
        end
        // Three data blocks away from the OH blocks and the period's end
        // need none of the bookkeeping below, and are most cycles.
        if (sent[m] >= 18 && offset[m] >= 2 && offset[m] < MEMBER_PERIOD_BLOCKS - 3) begin
          for (int k = 0; k < 3; k++)
            word[66 * k +: 66] = data_block(m, (offset[m] + k) & 1, frame[m], period[m], (offset[m] + k - 2) >> 1);
          offset[m] += 3;
          sent[m] += 3;
        end else for (int k = 0; k < 3; k++) begin
          word[66 * k +: 66] = sent[m] < 18 ? lookalike(sent[m]) : next_block(m);
          sent[m]++;
          if (offset[m] == 0 && period[m] == 0) begin
            frame_start_cycle[m] = cycle + 1;
            frame_start_frame[m] = frame[m];
            frame_start_history[m][frame[m] % 64] = cycle + 1;
          end
          if (offset[m] == MEMBER_PERIOD_BLOCKS - 1 && period[m] == 7)
            last_data_history[m][frame[m] % 64] = cycle + 1;
          if (m == 0 && offset[m] == 0 && period[m] < 3)
            reference_oh(frame[m], period[m]);
          if (offset[m] < 2 && period[m] == 0)
            instance_oh(m, offset[m], frame[m]);
          step(m);
        end
        valid_cycles[m]++;
        rx_valid[m] <= 1'b1;
        rx_data[m] <= word;
      end
    end
  end

endmodule
