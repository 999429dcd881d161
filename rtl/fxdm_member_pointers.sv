// Write and read pointers of the deskew buffer. A free-running phase bit
// gives writes the even cycles and reads the odd ones. While stopped, the
// reader already reads from the latest recorded frame start, so a start only
// turns on delivery. A word is read once the two words after it are written,
// and a word due while fill is 256 is dropped and stops the reader.
module fxdm_member_pointers (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rd_start,
  input  logic       record_new,
  input  logic       write_intent,
  input  logic       word_present,
  input  logic [8:0] record_number,
  input  logic       read_request,
  output logic       write_slot,
  output logic       commit,
  output logic [2:0] write_copy_index,
  output logic       sram_enable,
  output logic       sram_write,
  output logic [7:0] sram_address,
  output logic       flush,
  output logic       deliver_next,
  output logic       read_issue,
  output logic [2:0] read_copy_index,
  output logic       read_trim,
  output logic [8:0] unread,
  output logic [8:0] fill,
  output logic       overflow
);

  localparam logic [8:0] FULL = 9'd256;
  localparam logic [8:0] LAG_WORDS = 9'd3;

  logic       phase;
  logic       start;
  logic       start_request;
  logic       start_seen;
  logic       reading;
  logic       delivering;
  logic [8:0] write_number;
  logic [7:0] read_address;

  // write slot
  logic full;
  logic drop;

  assign write_slot = !phase;
  assign full = delivering && (unread == FULL);
  assign commit = word_present && !full;
  assign drop = word_present && full;

  // Start and stop. rd_start is registered first, since it crosses from the
  // top with most of the cycle spent, and a dropped word stops delivery one
  // cycle later, beside the overflow pulse.
  logic dropped;
  logic stop;
  logic reload_wait;
  logic start_valid;

  assign start = start_request && !start_seen;
  assign start_valid = reading && !reload_wait;
  assign deliver_next = start_request && !dropped && (delivering || (start && start_valid));
  assign stop = delivering && !deliver_next;

  // Before a start, the reader goes back to the latest record whenever a new
  // one is made or delivery stops. It does so at the end of a read slot,
  // when no word is written, so a request in a write slot waits a cycle. The
  // recorded word may still wait for its slot (distance -1). Before a start
  // the writer never waits, so a 257th unread word overwrites the one at the
  // read position.
  logic       reload_request;
  logic       reload;
  logic [8:0] reload_distance;
  logic [8:0] reload_unread;
  logic       record_valid;
  logic       record_valid_next;

  // A dropped word leaves a hole behind the record, so only a later frame
  // start can be read from.
  assign record_valid_next = !drop && (record_valid || record_new);
  assign reload_request = (record_new && !deliver_next) || stop;
  assign reload = (reload_request || reload_wait) && !write_slot;
  assign reload_distance = write_number - record_number;
  assign reload_unread = (reload_distance == 9'h1FF) ? 9'd0 : reload_distance;

  // The word written in this slot counts toward the lag of the read that
  // follows it. Both counts are formed ahead, so the late read request only
  // selects.
  logic [8:0] unread_up;
  logic [8:0] unread_down;
  logic       lag_met;
  logic       words_kept;

  assign unread_up = unread + 9'd1;
  assign unread_down = unread - 9'd1;
  assign lag_met = commit ? (unread >= LAG_WORDS - 9'd1) : (unread >= LAG_WORDS);
  assign words_kept = commit ? (unread < FULL) : (unread <= FULL);
  assign read_issue = write_slot && reading && !reload_request && !reload_wait && lag_met && words_kept
                   && read_request;
  assign read_copy_index = read_address[2:0];

  logic [8:0] unread_next;
  logic       reading_next;

  always_comb begin
    if (reload) begin
      unread_next = reload_unread;
      reading_next = record_valid_next && (reload_unread <= FULL);
    end else begin
      if (commit)
        unread_next = read_issue ? unread : unread_up;
      else
        unread_next = read_issue ? unread_down : unread;
      reading_next = reading && words_kept;
    end
  end

  assign flush = reload || !reading_next;

  // A write slot is blocked while delivery has all 256 words unread. Before
  // a write slot the count cannot change, since only a write slot commits
  // and delivery goes on without a reload.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      start_request <= 1'b0;
      start_seen <= 1'b0;
      reading <= 1'b0;
      delivering <= 1'b0;
      reload_wait <= 1'b0;
      record_valid <= 1'b0;
      unread <= '0;
      write_number <= '0;
      fill <= '0;
      overflow <= 1'b0;
      dropped <= 1'b0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      read_trim <= 1'b0;
    end else begin
      phase <= !phase;
      start_request <= rd_start;
      start_seen <= start_request;
      reading <= reading_next;
      delivering <= deliver_next;
      reload_wait <= (reload_request || reload_wait) && write_slot;
      record_valid <= record_valid_next;
      unread <= unread_next;
      fill <= deliver_next ? unread_next : 9'd0;
      overflow <= drop || (start && !start_valid);
      dropped <= drop;
      sram_enable <= write_slot ? read_issue : write_intent && !(deliver_next && unread == FULL);
      sram_write <= !write_slot && write_intent && !(deliver_next && unread == FULL);
      if (word_present)
        write_number <= write_number + 9'd1;
      if (reload)
        read_trim <= 1'b1;
      else if (read_issue)
        read_trim <= 1'b0;
    end
  end

  assign write_copy_index = write_number[2:0];

  // A write slot is set up before it is known whether the word completes, so
  // the SRAM may write a word that no pointer covers yet.
  always_ff @(posedge clk) begin
    sram_address <= write_slot ? read_address : write_number[7:0];
    if (reload)
      read_address <= record_number[7:0];
    else if (read_issue)
      read_address <= read_address + 8'd1;
  end

endmodule
