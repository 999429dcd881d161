// Member partition. The overhead unit classifies the member's blocks, the
// packer writes them six at a time into a 256-word deskew buffer of four
// SRAMs, and the reader, started at a recorded frame start, drops the OH
// blocks and delivers three data blocks on each group advance.
module fxdm_member
  import fxdm_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [197:0] rx_data,
  input  logic         rx_valid,
  output logic [197:0] rd_data,
  output logic         rd_ready,
  output logic         rd_frame,
  output logic         rd_frame_taken,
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
    .read_issue(read_issue),
    .read_copy_index(read_copy_index),
    .read_trim(read_trim),
    .unread(unread),
    .fill(fill),
    .overflow(overflow)
  );

  // Deskew buffer. The word is stored by bit: SRAM s holds bits 17s to 17s + 16
  // of all six blocks (SRAM 3 holds bits 51 to 65 and the tags), so each bit of
  // the packer and the repack queue talks to one SRAM. Only two horizontal
  // layers run under M5, and a word stored by block crossed the whole member.
  localparam int SLICE_BITS = 17;

  logic [3:0][127:0] sram_in;
  logic [3:0][127:0] sram_out;
  logic [408:0]      read_word;

  for (genvar bit_index = 0; bit_index < BLOCK_BITS; bit_index++) begin : g_word_bit
    for (genvar block = 0; block < WORD_BLOCKS; block++) begin : g_word_block
      localparam int SRAM = bit_index / SLICE_BITS;
      localparam int COLUMN = (bit_index - SLICE_BITS * SRAM) * WORD_BLOCKS + block;

      assign sram_in[SRAM][COLUMN] = word_data[BLOCK_BITS * block + bit_index];
      assign read_word[BLOCK_BITS * block + bit_index] = sram_out[SRAM][COLUMN];
    end
  end

  assign sram_in[0][127:102] = '0;
  assign sram_in[1][127:102] = '0;
  assign sram_in[2][127:102] = '0;
  assign sram_in[3][95:90] = word_drop;
  assign sram_in[3][102:96] = word_meta;
  assign sram_in[3][127:103] = '0;
  assign read_word[401:396] = sram_out[3][95:90];
  assign read_word[408:402] = sram_out[3][102:96];

  for (genvar sram = 0; sram < 4; sram++) begin : g_sram
    fxdm_sram_256x128 u_sram (
      .clk(core_clk),
      .enable(sram_enable),
      .write(sram_write),
      .address(sram_address),
      .write_data(sram_in[sram]),
      .read_data(sram_out[sram])
    );
  end

  // reader
  fxdm_member_reader u_reader (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .deliver_next(deliver_next),
    .read_issue(read_issue),
    .read_copy_index(read_copy_index),
    .unread(unread),
    .read_trim(read_trim),
    .tag_write(commit),
    .tag_address(write_copy_index),
    .tag_meta(word_meta),
    .read_word(read_word),
    .rd_advance(rd_advance),
    .read_request(read_request),
    .rd_data(rd_data),
    .rd_ready(rd_ready),
    .rd_frame(rd_frame),
    .rd_frame_taken(rd_frame_taken)
  );

  assign scan_out = 4'd0;

endmodule
