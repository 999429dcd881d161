// Member partition. The overhead unit classifies the member's blocks, the
// packer writes them six at a time into a 256-word deskew buffer of four
// SRAMs, and the reader, started at a recorded frame start, drops the OH
// blocks and delivers three data blocks on each group advance.
module fxdm_member (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [197:0] rx_data,
  input  logic         rx_valid,
  output logic [197:0] rd_data,
  output logic         rd_ready,
  output logic         rd_frame,
  input  logic         rd_advance,
  input  logic         rd_start,
  output logic [1:0]   oh_lock,
  output logic [1:0]   mf_lock,
  output logic [1:0]   crc_error,
  output logic [1:0]   oh_c,
  output logic [1:0]   oh_cr,
  output logic [1:0]   oh_ca,
  output logic         frame_start,
  output logic [8:0]   fill,
  output logic         overflow,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // classified blocks
  logic         cls_valid;
  logic [197:0] cls_data;
  logic [2:0]   cls_oh;
  logic [2:0]   cls_frame_start;

  fxdm_member_overhead u_overhead (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .cls_valid(cls_valid),
    .cls_data(cls_data),
    .cls_oh(cls_oh),
    .cls_frame_start(cls_frame_start),
    .oh_lock(oh_lock),
    .mf_lock(mf_lock),
    .crc_error(crc_error),
    .oh_c(oh_c),
    .oh_cr(oh_cr),
    .oh_ca(oh_ca)
  );

  // packer
  logic         write_slot;
  logic         write_intent;
  logic         word_present;
  logic [395:0] word_data;
  logic [5:0]   word_drop;
  logic [6:0]   word_meta;
  logic [8:0]   record_number;
  logic         record_new;

  fxdm_member_packer u_packer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cls_valid(cls_valid),
    .cls_data(cls_data),
    .cls_oh(cls_oh),
    .cls_frame_start(cls_frame_start),
    .write_slot(write_slot),
    .write_intent(write_intent),
    .word_present(word_present),
    .word_data(word_data),
    .word_drop(word_drop),
    .word_meta(word_meta),
    .record_number(record_number),
    .record_new(record_new),
    .frame_start(frame_start)
  );

  // pointers
  logic       read_request;
  logic       commit;
  logic [2:0] write_copy_index;
  logic       sram_enable;
  logic       sram_write;
  logic [7:0] sram_address;
  logic       flush;
  logic       deliver_next;
  logic       start;
  logic       read_issue;
  logic [2:0] read_copy_index;
  logic       read_trim;
  logic [8:0] unread;

  fxdm_member_pointers u_pointers (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rd_start(rd_start),
    .record_new(record_new),
    .write_intent(write_intent),
    .word_present(word_present),
    .record_number(record_number),
    .read_request(read_request),
    .write_slot(write_slot),
    .commit(commit),
    .write_copy_index(write_copy_index),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .flush(flush),
    .deliver_next(deliver_next),
    .start(start),
    .read_issue(read_issue),
    .read_copy_index(read_copy_index),
    .read_trim(read_trim),
    .unread(unread),
    .fill(fill),
    .overflow(overflow)
  );

  // deskew buffer, with the unused top bits of the word written 0
  logic [511:0] sram_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [511:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sram_word = {103'd0, word_meta, word_drop, word_data};

  fxdm_sram_256x128 u_sram0 (
    .clk(core_clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_word[127:0]),
    .read_data(read_word[127:0])
  );

  fxdm_sram_256x128 u_sram1 (
    .clk(core_clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_word[255:128]),
    .read_data(read_word[255:128])
  );

  fxdm_sram_256x128 u_sram2 (
    .clk(core_clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_word[383:256]),
    .read_data(read_word[383:256])
  );

  fxdm_sram_256x128 u_sram3 (
    .clk(core_clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_word[511:384]),
    .read_data(read_word[511:384])
  );

  // reader
  fxdm_member_reader u_reader (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .deliver_next(deliver_next),
    .start(start),
    .read_issue(read_issue),
    .read_copy_index(read_copy_index),
    .unread(unread),
    .read_trim(read_trim),
    .tag_write(commit),
    .tag_address(write_copy_index),
    .tag_meta(word_meta),
    .read_word(read_word[408:0]),
    .rd_advance(rd_advance),
    .read_request(read_request),
    .rd_data(rd_data),
    .rd_ready(rd_ready),
    .rd_frame(rd_frame)
  );

  assign scan_out = 4'd0;

endmodule
