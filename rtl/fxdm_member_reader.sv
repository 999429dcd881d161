// Reader of the deskew buffer. A word read from the SRAMs lands in a register,
// loses its OH blocks (and in the first word after a record the blocks ahead
// of the frame's first data block) and joins a queue, while rd_data takes its
// group from the queue or straight from the landed word. rd_ready is planned
// one cycle ahead from the queue and the next word to land.
module fxdm_member_reader
  import fxdm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         deliver_next,
  input  logic         read_issue,
  input  logic [2:0]   read_copy_index,
  input  logic [8:0]   unread,
  input  logic         read_trim,
  input  logic         tag_write,
  input  logic [2:0]   tag_address,
  input  logic [6:0]   tag_meta,
  input  logic [408:0] read_word,
  input  logic         rd_advance,
  output logic         read_request,
  output logic [197:0] rd_data,
  output logic         rd_ready,
  output logic         rd_frame,
  output logic         rd_frame_taken
);

  // A reader beyond the tag copy sets the size. It must read in every read
  // slot while the group runs, since the slots only just keep pace with its
  // writer, and it counts a word only once the word lands. After the group
  // leaving in that cycle it still needs two groups for back-to-back offers
  // and room for the word at a full six blocks, 12 blocks, and the rest takes
  // up the swing between the group's stalls (a group each) and its own OH
  // blocks (two per OH period). Seven groups leave nine blocks for it, and the
  // deskew depth also counts on what the earliest member holds here.
  localparam int GROUPS = 7;
  localparam int SLOTS = GROUPS * BLOCKS_PER_CYCLE;
  localparam int TAG_WORDS = 8;

  typedef struct packed {
    logic       known;
    logic [2:0] count;
    logic       frame;
    logic [2:0] frame_rank;
  } word_meta_t;

  // The first word read after a record keeps only the frame's first data
  // block and those behind it, or none if that block is in the next word.
  function automatic word_meta_t trimmed(input logic [6:0] stored, input logic trim);
    word_meta_t meta;
    meta = {1'b1, stored};
    if (trim) begin
      meta.count = meta.frame ? meta.count - meta.frame_rank : 3'd0;
      meta.frame_rank = 3'd0;
    end
    return meta;
  endfunction

  function automatic logic in_group(input logic [4:0] position, input logic [4:0] first);
    return position >= first && position < first + 5'd3;
  endfunction

  function automatic logic [2:0] ones(input logic [5:0] bits);
    logic [2:0] total;
    total = '0;
    for (int b = 0; b < WORD_BLOCKS; b++)
      total = total + {2'b00, bits[b]};
    return total;
  endfunction

  // counts of the last eight words written
  logic [6:0] copy_meta [TAG_WORDS];

  always_ff @(posedge clk) begin
    if (tag_write)
      copy_meta[tag_address] <= tag_meta;
  end

  // The counts of the next word to read are looked up a cycle ahead, which is
  // in time since reads are two cycles apart. A word more than eight behind
  // the writer is no longer in the copy, and one whose address has just
  // changed not yet looked up, so its blocks count only once it has landed.
  logic [6:0] next_stored;
  logic       next_known;
  logic       next_trim;
  word_meta_t next_meta;

  always_ff @(posedge clk) begin
    next_stored <= copy_meta[read_copy_index];
    next_known <= unread <= 9'(TAG_WORDS) && !read_issue && !flush;
    next_trim <= read_trim;
  end

  always_comb begin
    next_meta = trimmed(next_stored, next_trim);
    next_meta.known = next_known;
  end

  // read pipeline
  logic       present_valid;
  logic       output_valid;
  word_meta_t present_meta;
  word_meta_t output_meta;
  logic       present_trim;
  logic       output_trim;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      present_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      present_valid <= read_issue;
      output_valid <= present_valid;
    end
  end

  always_ff @(posedge clk) begin
    present_meta <= next_meta;
    present_trim <= read_trim;
    output_meta <= present_meta;
    output_trim <= present_trim;
  end

  // Landing register, the SRAM output register. Only the word's counts pass
  // through logic first, the trim of the first word.
  logic         landing_clk;
  logic         landed_valid;
  logic [395:0] landed_data;
  logic [5:0]   landed_drop;
  logic         landed_frame;
  logic [2:0]   landed_frame_rank;
  logic         landed_trim;
  word_meta_t   landed_plan;
  word_meta_t   landed_expect;

  fxdm_clock_gate u_landing_gate (
    .clk(clk),
    .enable(output_valid),
    .test_enable(scan_en),
    .gated_clk(landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landed_data <= read_word[395:0];
    landed_drop <= read_word[401:396];
    landed_frame <= read_word[405];
    landed_frame_rank <= read_word[404:402];
    landed_trim <= output_trim;
    landed_plan <= trimmed(read_word[408:402], output_trim);
    landed_expect <= output_meta;
  end

  // blocks kept from the landed word, and their ranks in the queue
  logic [5:0] landed_keep;
  logic [2:0] landed_rank [WORD_BLOCKS];

  always_comb begin
    logic [2:0] kept_below;
    kept_below = '0;
    for (int b = 0; b < WORD_BLOCKS; b++) begin
      landed_keep[b] = !landed_drop[b]
                    && (!landed_trim || (landed_frame && kept_below >= landed_frame_rank));
      landed_rank[b] = landed_trim ? kept_below - landed_frame_rank : kept_below;
      kept_below = kept_below + {2'b00, !landed_drop[b]};
    end
  end

  // Queue state. The tail is kept beside the count so that the slot loads
  // need no sum of head and count.
  logic [2:0] head;
  logic [4:0] count;
  logic [4:0] tail;
  logic       frame_held;
  logic [4:0] frame_position;
  logic       landed_fits;
  logic       append;
  logic [5:0] tail_sum;

  // Whether the landed word fits is judged a cycle ahead in the plan, for a
  // word not found in the tag copy as if it kept all six blocks.
  assign append = landed_valid && landed_fits;
  assign tail_sum = {1'b0, tail} + (append ? {3'b000, landed_plan.count} : 6'd0);

  // queue slots, each loaded from the landed block of its rank
  logic [65:0] slot_value [SLOTS];

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic [4:0]  offset;
    logic [5:0]  select;
    logic [65:0] value;
    logic        load;
    logic        slot_clk;
    logic [65:0] stored;

    always_comb begin
      offset = (5'(j) >= tail) ? 5'(j) - tail : 5'(j + SLOTS) - tail;
      value = '0;
      for (int b = 0; b < WORD_BLOCKS; b++) begin
        select[b] = landed_keep[b] && ({2'b00, landed_rank[b]} == offset);
        value = value | ({66{select[b]}} & landed_data[66*b +: 66]);
      end
    end

    assign load = append && (|select);

    fxdm_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= value;
    end

    assign slot_value[j] = stored;
  end

  // group at the head, from the queue or the landed word
  logic [65:0] group_block [BLOCKS_PER_CYCLE];

  always_comb begin
    for (int i = 0; i < BLOCKS_PER_CYCLE; i++) begin
      group_block[i] = '0;
      if (count > 5'(i)) begin
        for (int g = 0; g < GROUPS; g++)
          if (head == 3'(g))
            group_block[i] = slot_value[BLOCKS_PER_CYCLE * g + i];
      end else begin
        for (int b = 0; b < WORD_BLOCKS; b++)
          if (landed_keep[b] && landed_rank[b] == 3'(i) - count[2:0])
            group_block[i] = landed_data[66*b +: 66];
      end
    end
  end

  // Delivery. The port register rd_ready drives the port alone, and offer is
  // its twin for the logic inside.
  logic offer;
  logic offered;
  logic advance;
  logic data_clk;

  assign advance = rd_advance && offered;

  fxdm_clock_gate u_data_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= {group_block[2], group_block[1], group_block[0]};
  end

  // Next word to land, with the landed word appended or held for room: in
  // flight, held, or just read.
  word_meta_t incoming_appended;
  word_meta_t incoming_held;

  always_comb begin
    incoming_appended = '{known: 1'b1, count: 3'd0, frame: 1'b0, frame_rank: 3'd0};
    if (output_valid)
      incoming_appended = output_meta;
    else if (present_valid)
      incoming_appended = present_meta;
    incoming_held = incoming_appended;
    if (!output_valid && landed_valid)
      incoming_held = landed_plan;
  end

  // The queue sums are formed from registers for both outcomes of the
  // append, and the append and then the late advance only select.
  logic [4:0] queue_base [2];
  logic [4:0] known_sum [2];
  logic [4:0] room_sum [2];
  logic [4:0] incoming_position [2];
  logic       incoming_frame [2];
  logic       incoming_lands [2];

  for (genvar held = 0; held < 2; held++) begin : g_sum
    word_meta_t incoming;
    logic [4:0] landed_count;

    always_comb begin
      incoming = (held == 1) ? incoming_held : incoming_appended;
      landed_count = (held == 1) ? 5'd0 : {2'b00, landed_plan.count};
      queue_base[held] = count + landed_count;
      known_sum[held] = count + landed_count + (incoming.known ? {2'b00, incoming.count} : 5'd0);
      room_sum[held] = count + landed_count + (incoming.known ? {2'b00, incoming.count} : 5'(WORD_BLOCKS));
      incoming_position[held] = count + landed_count + {2'b00, incoming.frame_rank};
      incoming_frame[held] = incoming.known && incoming.frame;
      incoming_lands[held] = output_valid || (held == 1 && landed_valid);
    end
  end

  logic [4:0] base;
  logic [4:0] known;
  logic [4:0] room;
  logic [4:0] position;
  logic       frame_new;
  logic       lands;
  logic       frame_in;
  logic [4:0] frame_in_position;

  always_comb begin
    base = append ? queue_base[0] : queue_base[1];
    known = append ? known_sum[0] : known_sum[1];
    room = append ? room_sum[0] : room_sum[1];
    position = append ? incoming_position[0] : incoming_position[1];
    frame_new = append ? incoming_frame[0] : incoming_frame[1];
    lands = append ? incoming_lands[0] : incoming_lands[1];
    frame_in = frame_held || (append && landed_plan.frame);
    frame_in_position = frame_held ? frame_position : count + {2'b00, landed_plan.frame_rank};
  end

  // the next cycle without and with an advance
  typedef struct packed {
    logic [4:0] count;
    logic [2:0] head;
    logic       held;
    logic [4:0] position;
    logic       ready;
    logic       frame;
    logic       frame_taken;
    logic       fits;
    logic       request;
  } plan_t;

  plan_t plan [2];

  for (genvar take = 0; take < 2; take++) begin : g_plan
    localparam logic [4:0] GONE = 5'(3 * take);
    logic frame_first;
    logic frame_second;

    always_comb begin
      plan[take].count = base - GONE;
      plan[take].head = (take == 0) ? head : (head == 3'(GROUPS - 1)) ? 3'd0 : head + 3'd1;
      plan[take].held = frame_in && !(take == 1 && in_group(frame_in_position, 5'd0));
      plan[take].position = frame_in_position - GONE;
      frame_first = (frame_in && in_group(frame_in_position, GONE))
                 || (frame_new && in_group(position, GONE));
      frame_second = (frame_in && in_group(frame_in_position, GONE + 5'd3))
                  || (frame_new && in_group(position, GONE + 5'd3));
      plan[take].ready = known >= GONE + (offer ? 5'd6 : 5'd3);

      // flags for both answers to the offer now out
      plan[take].frame = frame_first;
      plan[take].frame_taken = frame_second;

      // The landed word must join the queue before the next read lands behind it.
      plan[take].fits = room <= 5'(SLOTS) + GONE;
      plan[take].request = !lands || plan[take].fits;
    end
  end

  plan_t chosen;

  assign chosen = advance ? plan[1] : plan[0];
  assign read_request = chosen.request;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head <= '0;
      count <= '0;
      tail <= '0;
      frame_held <= 1'b0;
      landed_valid <= 1'b0;
      landed_fits <= 1'b0;
    end else begin
      landed_fits <= chosen.fits;
      head <= chosen.head;
      count <= chosen.count;
      tail <= (tail_sum >= 6'(SLOTS)) ? 5'(tail_sum - 6'(SLOTS)) : tail_sum[4:0];
      frame_held <= chosen.held;
      landed_valid <= output_valid || (landed_valid && !append);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !deliver_next) begin
      rd_ready <= 1'b0;
      offer <= 1'b0;
      rd_frame <= 1'b0;
      rd_frame_taken <= 1'b0;
      offered <= 1'b0;
    end else begin
      rd_ready <= chosen.ready;
      offer <= chosen.ready;
      rd_frame <= chosen.frame;
      rd_frame_taken <= chosen.frame_taken;
      offered <= offer;
    end
  end

  always_ff @(posedge clk) begin
    frame_position <= chosen.position;
  end

  // checks
  // Checks start at the first reset, because the state before it is arbitrary.
  // The flag only feeds assertions, so synthesis leaves no cell for it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  a_enough_blocks : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    advance |-> count + (landed_valid ? {2'b00, landed_plan.count} : 5'd0) >= 5'd3);
  a_landing_free : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    output_valid |-> !(landed_valid && !append));
  a_taken_once : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    (advance && count < 5'd3) |-> append);
  a_counts_copied : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    (landed_valid && landed_expect.known) |-> landed_expect == landed_plan);
  a_counts_kept : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    landed_valid |-> landed_plan.count == ones(landed_keep));
  // The fit test a cycle ahead keeps every append within the slots. All 21
  // are used when a landed word joins in the pause after a start, so the
  // bound has no margin below the size.
  a_queue_bound : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    count <= 5'(SLOTS));
  a_frame_flag : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    advance |-> (frame_in && in_group(frame_in_position, 5'd0))
                == ($past(advance) ? $past(rd_frame_taken) : $past(rd_frame)));

endmodule
