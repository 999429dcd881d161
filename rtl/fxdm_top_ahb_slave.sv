// AHB-Lite slave of the register port. An accepted word transfer is held in
// payload registers and handed to the core domain by a four-phase request and
// acknowledge, with wait states until the acknowledge returns. Unsupported
// sizes, unaligned addresses and every transfer while the core is in reset end
// with a two-cycle ERROR without crossing. The request goes up only once the
// synchronized port reset has caught up with the edge that took the write
// data, so data that a master drives in reset never reaches the core.
module fxdm_top_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata,
  input  logic        core_ready
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    HOLD,
    CONFIRM,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t     state;
  logic       ready_reg;
  logic       reset_seen;
  logic       acknowledge_sync;
  logic       ready_sync;
  logic [2:0] settle_count;
  logic       settled;
  logic       transfer;
  logic       taken;
  logic       unsupported;
  logic       accept;
  logic       wdata_enable;
  logic       wdata_clk;
  logic       rdata_enable;
  logic       rdata_clk;

  fxdm_sync u_acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  fxdm_sync u_ready_sync (
    .clk(clk),
    .d(core_ready),
    .q(ready_sync)
  );

  assign transfer = hsel && hready && (htrans inside {NONSEQ, SEQ});
  assign unsupported = (hsize != 3'b010) || (haddr[1:0] != 2'b00);
  assign accept = ((state == IDLE) || (state == ERROR_LAST)) && transfer;

  // After a reset of this side the core may still answer the request that the
  // reset cut off. We hold the next request back for 7 cycles after the
  // reset, longer than that acknowledge takes to rise and fall again here.
  always_ff @(posedge clk) begin
    if (!rst_n)
      settle_count <= '0;
    else if (!settled)
      settle_count <= settle_count + 3'd1;
  end

  assign settled = (settle_count == 3'd7);

  // address phase seen in the previous cycle
  always_ff @(posedge clk) begin
    taken <= transfer;
  end

  // The reset synchronizer delays a falling port reset by two edges. At
  // the first edge with the synchronized reset low the state below has not
  // yet seen it, so HREADYOUT is forced high there, but not in the reset's
  // tail after the port has left reset, where a new transfer may wait.
  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
  end

  assign hreadyout = ready_reg || (!rst_n && !reset_seen);

  // Transfer state. The synchronized reset ends two cycles after the port's
  // reset, so a transfer in those cycles is taken, and held, here already.
  // During the port's own reset the master drives IDLE and nothing is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      if (transfer) begin
        state <= unsupported ? ERROR_FIRST : DATA;
        ready_reg <= 1'b0;
        hresp <= unsupported;
      end else if (taken && (state == ERROR_FIRST)) begin
        state <= ERROR_LAST;
        ready_reg <= 1'b1;
        hresp <= 1'b1;
      end else if (taken) begin
        state <= DATA;
        ready_reg <= 1'b0;
        hresp <= 1'b0;
      end else begin
        state <= IDLE;
        ready_reg <= 1'b1;
        hresp <= 1'b0;
      end
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          if (accept && (unsupported || !ready_sync)) begin
            state <= ERROR_FIRST;
            ready_reg <= 1'b0;
            hresp <= 1'b1;
          end else if (accept) begin
            state <= DATA;
            ready_reg <= 1'b0;
            hresp <= 1'b0;
          end else begin
            state <= IDLE;
            ready_reg <= 1'b1;
            hresp <= 1'b0;
          end
        end

        // Write data is taken on leaving DATA. The synchronized reset shows
        // the port's reset at that edge only two edges later, in CONFIRM.
        DATA: begin
          if (!ready_sync) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (!ready_sync) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else begin
            state <= CONFIRM;
          end
        end
        CONFIRM: begin
          if (!ready_sync) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (!acknowledge_sync && settled) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (!ready_sync) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
            request <= 1'b0;
          end else if (acknowledge_sync && response_error) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
            request <= 1'b0;
          end else if (acknowledge_sync) begin
            state <= IDLE;
            ready_reg <= 1'b1;
            request <= 1'b0;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
          ready_reg <= 1'b1;
        end
        default: begin
          state <= IDLE;
          ready_reg <= 1'b1;
          hresp <= 1'b0;
          request <= 1'b0;
        end
      endcase
    end
  end

  // address phase payload
  always_ff @(posedge clk) begin
    if (accept || (!rst_n && transfer)) begin
      request_address <= haddr[11:2];
      request_write <= hwrite;
    end
  end

  // write data, taken once per transfer and held while the request is up
  assign wdata_enable = (state == DATA) && request_write;

  fxdm_clock_gate u_wdata_gate (
    .clk(clk),
    .enable(wdata_enable),
    .test_enable(scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    request_wdata <= hwdata;
  end

  // read data from the core
  assign rdata_enable = (state == WAIT) && acknowledge_sync && ready_sync;

  fxdm_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(rdata_enable),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    hrdata <= response_rdata;
  end

endmodule
