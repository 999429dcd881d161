// Schedule table SRAM with a schedule read side and a table access side
module fxdm_sram_64x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         schedule_read,
  input  logic [5:0]   schedule_address,
  input  logic         access_enable,
  input  logic         access_write,
  input  logic [5:0]   access_address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic [5:0] address;

  assign address = schedule_read ? schedule_address : access_address;

  fakeram7_64x256 u_ram (
    .clk(clk),
    .ce_in(schedule_read | access_enable),
    .we_in(access_enable & access_write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

  // Checks start at the first reset, because the state before it is arbitrary.
  // The flag only feeds assertions, so synthesis leaves no cell for it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // The port is single, so the two sides must never meet. Case equality keeps the unknown
  // inputs before reset from failing the check.
  a_single_port : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on) !(schedule_read === 1'b1 && access_enable === 1'b1)
  );

endmodule
