// Table access to the schedule SRAMs. A request is registered first, the entry is read in
// the next cycle and, for a write, written back with the new word merged in the cycle after.
// Whenever the schedule reads the same SRAM in one of these cycles the access is dropped and
// ends with an error. Every access ends three cycles after its request.
module fxdm_demux_access
  import fxdm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  sched_req,
  input  logic                  sched_write,
  input  logic                  sched_table,
  input  logic [5:0]            sched_entry,
  input  logic [2:0]            sched_word,
  input  logic [31:0]           sched_wdata,
  input  logic [1:0]            schedule_read,
  input  logic [ENTRY_BITS-1:0] table_a_data,
  input  logic [ENTRY_BITS-1:0] table_b_data,
  output logic [1:0]            access_enable,
  output logic                  access_write,
  output logic [5:0]            access_address,
  output logic [ENTRY_BITS-1:0] write_data_a,
  output logic [ENTRY_BITS-1:0] write_data_b,
  output logic                  sched_done,
  output logic                  sched_error,
  output logic [31:0]           sched_rdata
);

  localparam int WORDS = ENTRY_BITS / 32;

  logic request_clk;
  logic rdata_clk;

  logic        request_q;
  logic        merge_q;
  logic        refused_q;
  logic        write_q;
  logic        table_q;
  logic [5:0]  entry_q;
  logic [2:0]  word_q;
  logic [31:0] wdata_q;

  logic                   conflict;
  logic                   needs_sram;
  logic                   rdata_load;
  logic [WORDS-1:0][31:0] words_a;
  logic [WORDS-1:0][31:0] words_b;

  // request capture
  fxdm_clock_gate u_request_gate (
    .clk(clk),
    .enable(sched_req),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_q <= sched_write;
    table_q <= sched_table;
    entry_q <= sched_entry;
    word_q <= sched_word;
    wdata_q <= sched_wdata;
  end

  // access phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      merge_q <= 1'b0;
      sched_done <= 1'b0;
      sched_error <= 1'b0;
    end else begin
      request_q <= sched_req;
      merge_q <= request_q;
      sched_done <= merge_q;
      sched_error <= merge_q & (refused_q | (write_q & conflict));
    end
  end

  always_ff @(posedge clk) begin
    refused_q <= conflict;
  end

  // SRAM side
  assign conflict = schedule_read[table_q];
  assign needs_sram = request_q | (merge_q & write_q & ~refused_q);
  assign access_enable[0] = needs_sram & ~table_q & ~schedule_read[0];
  assign access_enable[1] = needs_sram & table_q & ~schedule_read[1];
  assign access_write = merge_q;
  assign access_address = entry_q;

  // Merge the word into each SRAM's own output. Two merges cost the same as one behind
  // a table mux, and keep table_q off 256 mux selects.
  assign words_a = table_a_data;
  assign words_b = table_b_data;

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      write_data_a[32*word +: 32] = (word_q == 3'(word)) ? wdata_q : words_a[word];
      write_data_b[32*word +: 32] = (word_q == 3'(word)) ? wdata_q : words_b[word];
    end
  end

  // read data
  assign rdata_load = merge_q & ~write_q & ~refused_q;

  fxdm_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(rdata_load),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    sched_rdata <= table_q ? words_b[word_q] : words_a[word_q];
  end

endmodule
