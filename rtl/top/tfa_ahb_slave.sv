module tfa_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // ahb-lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // handshake to the core domain
  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [15:0] req_wdata,
  input  logic        ack,
  input  logic        core_ready,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  // after an ahb reset ack must stay low this many cycles before a new request
  // a request the core took just before the reset can still show its ack about 55 ns later (two core stages, the ack flop, two ahb stages)
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_DATA,
    BUS_WAIT,
    BUS_ERROR
  } bus_state_t;

  bus_state_t  state;
  logic        ack_sync;
  logic        ready_sync;
  logic [3:0]  ack_low;
  logic        settled;
  logic        handshake_free;
  logic        take;
  logic [9:0]  addr_phase;
  logic        write_phase;

  tfa_sync2 u_ack_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .async_in(ack),
    .sync_out(ack_sync)
  );

  tfa_sync2 u_ready_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .async_in(core_ready),
    .sync_out(ready_sync)
  );

  // handshake idle check
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ack_low <= '0;
      settled <= 1'b0;
    end else begin
      if (ack_sync) begin
        ack_low <= '0;
      end else if (ack_low != SETTLE_CYCLES) begin
        ack_low <= ack_low + 4'd1;
      end
      if (ack_low == SETTLE_CYCLES) begin
        settled <= 1'b1;
      end
    end
  end

  assign handshake_free = !ack_sync && (settled || ack_low == SETTLE_CYCLES);

  // address phase
  assign take = hsel && hready && htrans[1] && hreadyout;

  always_ff @(posedge hclk) begin
    if (take) begin
      addr_phase <= haddr[11:2];
      write_phase <= hwrite;
    end
  end

  // request fields load only as req rises and have no reset, to keep a taken request intact through an ahb reset
  // the word address and the 16 low data bits are all that any register decodes
  always_ff @(posedge hclk) begin
    if (state == BUS_DATA && ready_sync && handshake_free) begin
      req_addr <= addr_phase;
      req_write <= write_phase;
      req_wdata <= hwdata[15:0];
    end
  end

  // data phase and response
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= BUS_IDLE;
      req <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      case (state)
        BUS_IDLE: begin
          hresp <= 1'b0;
          if (take) begin
            hreadyout <= 1'b0;
            state <= BUS_DATA;
          end
        end
        // core_ready is judged only once the handshake has settled, because its synchronizer restarts
        // with an ahb reset and reads low for two cycles while the core is running
        BUS_DATA: begin
          if (handshake_free && !ready_sync) begin
            hresp <= 1'b1;
            state <= BUS_ERROR;
          end else if (handshake_free) begin
            req <= 1'b1;
            state <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (!ready_sync) begin
            req <= 1'b0;
            hresp <= 1'b1;
            state <= BUS_ERROR;
          end else if (ack_sync) begin
            req <= 1'b0;
            if (rsp_error) begin
              hresp <= 1'b1;
              state <= BUS_ERROR;
            end else begin
              hrdata <= rsp_rdata;
              hreadyout <= 1'b1;
              state <= BUS_IDLE;
            end
          end
        end
        default: begin
          hreadyout <= 1'b1;
          state <= BUS_IDLE;
        end
      endcase
    end
  end

endmodule
