// AHB-Lite master for the register port, with a protocol monitor
module fxdm_tb_ahb
  import fxdm_tb_pkg::*;
(
  input  logic        clk,
  input  logic        resetn,
  input  int          core_cycle,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 200;

  // last transfer, with the rising edges that sampled its address and
  // ended its wait states
  int address_cycle;
  int end_cycle;
  real address_time;
  real answer_time;
  real rise_time;
  int wait_states;
  int transfers;
  bit monitor_on;
  bit reset_seen;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = '0;
    hprot = 4'b0011;
    hwdata = '0;
    address_cycle = 0;
    end_cycle = 0;
    address_time = 0.0;
    answer_time = 0.0;
    rise_time = 0.0;
    wait_states = 0;
    transfers = 0;
    monitor_on = 1'b0;
    reset_seen = 1'b0;
  end

  // The master drives IDLE from the moment ahb_resetn falls until it rises,
  // as AHB-Lite requires of it.
  always @(negedge resetn) begin
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    reset_seen = 1'b1;
  end

  // One transfer. Signals change 0.1 ns after a rising edge and the
  // slave's answer is taken at the falling edge, away from the design's
  // own sampling. With aligned set, the caller stands right after the rising
  // edge before the address phase. A transfer due while ahb_resetn is low
  // starts as it rises. A reset of the port ends the transfer early, with
  // error 0 and dropped 1.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                          output bit dropped, input bit aligned = 1'b0);
    bit ready;
    if (!aligned)
      @(posedge clk);
    #0.1;
    if (!resetn)
      @(posedge resetn);
    reset_seen = 1'b0;
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    hburst = 3'b000;
    @(posedge clk);
    address_cycle = core_cycle;
    address_time = $realtime;
    #0.1;
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'h0;
    wait_states = 0;
    dropped = 1'b0;
    do begin
      @(negedge clk);
      ready = hreadyout;
      rdata = hrdata;
      error = hresp;
      answer_time = rise_time;
      if (!resetn || reset_seen)
        dropped = 1'b1;
      else if (!ready)
        wait_states++;
      if (wait_states > WAIT_LIMIT)
        fail($sformatf("AHB transfer to %03h not answered after %0d wait states", address, WAIT_LIMIT));
      @(posedge clk);
    end while (!ready && !dropped);
    end_cycle = core_cycle;
    if (dropped)
      error = 1'b0;
    transfers++;
  endtask

  // idle and busy cycles with the slave selected
  task automatic idle_cycles(int count, bit busy);
    @(posedge clk);
    #0.1;
    hsel = 1'b1;
    htrans = busy ? BUSY : IDLE;
    haddr = 12'hF00;
    repeat (count) @(posedge clk);
    #0.1;
    hsel = 1'b0;
    htrans = IDLE;
  endtask

  always @(posedge clk)
    rise_time = $realtime;

  // protocol monitor
  bit data_phase;
  bit first_data_cycle;
  bit last_ready;
  bit last_resp;
  int reset_edges;

  initial begin
    data_phase = 1'b0;
    first_data_cycle = 1'b0;
    last_ready = 1'b1;
    last_resp = 1'b0;
    reset_edges = 0;
  end

  // Every transfer crosses to the core or ends in a two-cycle ERROR, so its
  // first data cycle has hreadyout low, also right after ahb_resetn rises.
  always @(posedge clk) begin
    if (!resetn) begin
      // The answer that the second edge after the fall drives is sampled at
      // the third edge, and from there on the port must be free and OKAY.
      reset_edges++;
      if (monitor_on && (hsel || htrans != IDLE))
        stop_run($sformatf("AHB reset: master drives hsel %0b htrans %02b", hsel, htrans));
      if (monitor_on && reset_edges >= 3 && (!hreadyout || hresp))
        stop_run($sformatf("AHB reset: hreadyout %0b hresp %0b from the second ahb_clk edge after the fall",
                           hreadyout, hresp));
      data_phase = 1'b0;
      first_data_cycle = 1'b0;
    end else begin
      reset_edges = 0;
      if (monitor_on) begin
        if (last_resp && !last_ready && !(hresp && hreadyout))
          stop_run("ERROR response not completed in its second cycle");
        if (hresp && hreadyout && !(last_resp && !last_ready))
          stop_run("ERROR response without its first cycle");
        if (!data_phase && (!hreadyout || hresp))
          stop_run($sformatf("hreadyout %0b hresp %0b with no transfer in its data phase", hreadyout, hresp));
        if (first_data_cycle && hreadyout)
          stop_run($sformatf("transfer answered %0s with no wait state", hresp ? "ERROR" : "OKAY"));
      end
      first_data_cycle = 1'b0;
      if (hreadyout) begin
        data_phase = hsel && htrans[1];
        first_data_cycle = data_phase;
      end
    end

    // An ERROR response that the port's reset cuts short is not carried past it.
    last_ready = resetn ? hreadyout : 1'b1;
    last_resp = resetn ? hresp : 1'b0;
  end

endmodule
