// Four-state reset check of the top
`timescale 1ns / 1ps

module reset_tb;

  localparam int OH_PERIOD = 20461;
  localparam int FRAME_BLOCKS = 8 * OH_PERIOD;
  localparam int FRAME_CYCLES = (2 * FRAME_BLOCKS + 2) / 3;
  localparam int RESET_CYCLES = 40;
  localparam int CHECK_FROM = 24;
  localparam int IDLE_CYCLES = 400;
  localparam int LOCK_LIMIT = 3 * FRAME_CYCLES;

  localparam logic [11:0] ID = 12'hF00;
  localparam logic [11:0] CTRL = 12'hF08;
  localparam logic [11:0] STATUS = 12'hF10;

  // the deep derivative answers with an ID of its own
`ifdef FXDM_DEEP
  localparam logic [31:0] ID_VALUE = 32'h4658_4431;
`else
  localparam logic [31:0] ID_VALUE = 32'h4658_4D31;
`endif

  logic core_clk = 1'b0;
  logic ahb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_resetn = 1'b0;

  logic [3:0][197:0] rx_data = '0;
  logic [3:0]        rx_valid = '0;

  logic [791:0] client_data;
  logic [11:0]  client_valid;
  logic [191:0] client_id;
  logic         mux_ca;
  logic [7:0]   mux_alarm;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0]  scan_out;

  always #0.48 core_clk = ~core_clk;
  always #1.25 ahb_clk = ~ahb_clk;

`ifdef FXDM_DEEP
  fxdm_top_deep dut (
`else
  fxdm_top dut (
`endif
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx0_data(rx_data[0]),
    .rx1_data(rx_data[1]),
    .rx2_data(rx_data[2]),
    .rx3_data(rx_data[3]),
    .rx0_valid(rx_valid[0]),
    .rx1_valid(rx_valid[1]),
    .rx2_valid(rx_valid[2]),
    .rx3_valid(rx_valid[3]),
    .client_data(client_data),
    .client_valid(client_valid),
    .client_id(client_id),
    .mux_ca(mux_ca),
    .mux_alarm(mux_alarm),
    .ahb_clk(ahb_clk),
    .ahb_resetn(ahb_resetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Unknown control outputs

  int  core_cycle = 0;
  bit  checking = 1'b0;
  int  unknown_count = 0;
  int  client_count = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle == CHECK_FROM)
      checking <= 1'b1;
  end

  task automatic unknown(string name, int cycle);
    if (unknown_count < 10)
      $display("FAIL %s unknown at core cycle %0d", name, cycle);
    unknown_count++;
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(client_valid))
        unknown("client_valid", core_cycle);
      else if (client_valid != '0) begin
        if (client_count < 10)
          $display("FAIL client_valid %h with the enable at 0, core cycle %0d", client_valid, core_cycle);
        client_count++;
      end
      if ($isunknown(mux_ca))
        unknown("mux_ca", core_cycle);
      if ($isunknown(mux_alarm))
        unknown("mux_alarm", core_cycle);
    end
  end

  always @(negedge ahb_clk) begin
    if (checking) begin
      if ($isunknown(ahb_hreadyout))
        unknown("ahb_hreadyout", core_cycle);
      if ($isunknown(ahb_hresp))
        unknown("ahb_hresp", core_cycle);
    end
  end

  // Member streams. Each member starts on OH block 1 of instance A, with
  // instance B's OH block right behind it, and all four are in step.

  function automatic logic [15:0] oh_crc(logic [65:0] first, logic [65:0] second, logic [65:0] third);
    logic [15:0] crc = 16'hFFFF;
    logic [175:0] bits = {third[49:2], second[65:2], first[65:2]};
    for (int index = 0; index < 176; index++) begin
      automatic logic feedback = bits[index] ^ crc[15];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [65:0] block_at(longint position);
    longint instance_block = position / 2;
    int oh_position = int'(instance_block % OH_PERIOD);
    int oh_block = int'((instance_block / OH_PERIOD) % 8) + 1;
    bit omf = ((instance_block / FRAME_BLOCKS) % 32) >= 16;
    logic [65:0] first;
    logic [65:0] second;
    logic [65:0] third;
    if (oh_position != 0)
      return {64'(instance_block), 2'b10};
    first = '0;
    first[1:0] = 2'b01;
    first[9:2] = 8'h4B;
    first[11] = omf;
    first[37:34] = 4'h5;
    second = {64'h0, 2'b10};
    third = {64'h0, 2'b10};
    third[65:50] = oh_crc(first, second, third);
    case (oh_block)
      1: return first;
      2: return second;
      3: return third;
      default: return {64'h0, 2'b10};
    endcase
  endfunction

  bit     streaming = 1'b0;
  longint position = 0;

  always @(posedge core_clk) begin
    if (streaming) begin
      for (int member = 0; member < 4; member++) begin
        rx_data[member] <= {block_at(position + 2), block_at(position + 1), block_at(position)};
        rx_valid[member] <= 1'b1;
      end
      position <= position + 3;
    end else begin
      rx_data <= '0;
      rx_valid <= '0;
    end
  end

  // Register port

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'b010;
    do
      @(posedge ahb_clk);
    while (ahb_hreadyout !== 1'b1);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    do
      @(posedge ahb_clk);
    while (ahb_hreadyout !== 1'b1);
    data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  // Frame starts after lock

  bit locked = 1'b0;
  int frame_starts = 0;

  always @(posedge core_clk) begin
    if (locked && dut.u_member0.frame_start === 1'b1)
      frame_starts <= frame_starts + 1;
  end

  // Sequence

  logic [31:0] data;
  logic        error;
  int          lock_cycle;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    ahb_resetn <= 1'b1;
    $display("resets released at core cycle %0d, outputs checked from cycle %0d", core_cycle, CHECK_FROM);

    repeat (IDLE_CYCLES) @(posedge core_clk);
    ahb_read(ID, data, error);
    if (error !== 1'b0 || data !== ID_VALUE) begin
      $display("FAIL ID read %h, response %b", data, error);
      $fatal(1, "reset check cannot run: the register port does not answer");
    end
    ahb_read(CTRL, data, error);
    $display("idle streams: ID read back, CTRL %h", data);
    if (data[0] !== 1'b0)
      $display("FAIL CTRL.ENABLE is %b after reset", data[0]);

    streaming = 1'b1;
    $display("streams started at core cycle %0d", core_cycle);
    lock_cycle = core_cycle + LOCK_LIMIT;
    while (!locked && core_cycle < lock_cycle) begin
      repeat (4000) @(posedge core_clk);
      ahb_read(STATUS, data, error);
      locked = (error === 1'b0) && (data[15:8] === 8'hFF);
    end
    if (!locked) begin
      $display("FAIL STATUS %h: the streams never locked", data);
      $fatal(1, "reset check cannot run: no lock");
    end
    $display("all eight instances in Lock by core cycle %0d, STATUS %h", core_cycle, data);

    // past the next member frame start, where alignment would begin
    repeat (FRAME_CYCLES + 2000) @(posedge core_clk);
    ahb_read(STATUS, data, error);
    $display("one OH frame later, core cycle %0d: STATUS %h, %0d frame starts of member 0", core_cycle, data,
             frame_starts);
    if (frame_starts == 0)
      $fatal(1, "reset check cannot run: no frame start after lock");
    if (data[0] !== 1'b0)
      $display("FAIL STATUS.ALIGNED is %b with the enable at 0", data[0]);

    if (unknown_count != 0 || client_count != 0 || data[0] !== 1'b0)
      $fatal(1, "reset check failed: %0d unknown outputs, %0d cycles of client_valid", unknown_count,
             client_count);
    $display("reset check passed: control outputs known, client_valid 0 for %0d cycles", core_cycle - CHECK_FROM);
    $finish;
  end

endmodule
