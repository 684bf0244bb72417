module tfa_xbar_arbiter
  import tfa_pkg::*;
#(
  parameter logic [1:0] SLICE = 2'd0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // requests and beats from the four ports
  input  logic [PORTS-1:0]             port_req,
  input  logic [PORTS-1:0][1:0]        port_slice,
  output logic [PORTS-1:0]             grant,
  input  logic [PORTS-1:0]             port_valid,
  input  logic [PORTS-1:0][XBAR_W-1:0] port_data,

  // gearbox
  input  logic                         slot_free,
  output logic                         out_valid,
  output logic [XBAR_W-1:0]            out_data
);

  // matches the two segment entries of the gearbox
  localparam logic [1:0] SLOTS = 2'd2;

  logic [PORTS-1:0] pending;
  logic [1:0]       credits;
  logic [1:0]       holdoff;
  logic [1:0]       last;
  logic [1:0]       chosen;
  logic             found;
  logic             granting;
  logic [PORTS-1:0] grant_delay;
  logic [PORTS-1:0] select;
  logic [1:0]       remaining;
  logic [XBAR_W-1:0] selected;
  logic              out_clk;

  // round robin from the port after the last one granted
  always_comb begin
    chosen = last;
    found = 1'b0;
    for (int k = 1; k <= PORTS; k++) begin
      if (!found && pending[2'(last + 2'(k))]) begin
        chosen = 2'(last + 2'(k));
        found = 1'b1;
      end
    end
  end

  assign granting = found && credits != 2'd0 && holdoff == 2'd0;

  // grants stay four cycles apart because the beats of two segments must never meet on the path
  // the select opens for exactly the four cycles in which the granted port sends to this slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      credits <= SLOTS;
      holdoff <= '0;
      last <= 2'd3;
      grant <= '0;
      grant_delay <= '0;
      select <= '0;
      remaining <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        pending[p] <= port_req[p] && port_slice[p] == SLICE;
      end
      credits <= credits - {1'b0, granting} + {1'b0, slot_free};
      if (granting) begin
        holdoff <= 2'd3;
        last <= chosen;
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end
      grant <= granting ? PORTS'(1) << chosen : '0;
      grant_delay <= grant;
      if (grant_delay != '0) begin
        select <= grant_delay;
        remaining <= 2'd3;
      end else if (remaining != 2'd0) begin
        remaining <= remaining - 2'd1;
      end else begin
        select <= '0;
      end
    end
  end

  // destination register of the path
  always_comb begin
    selected = '0;
    for (int p = 0; p < PORTS; p++) begin
      selected = selected | (port_data[p] & {XBAR_W{select[p]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |(select & port_valid);
    end
  end

  tfa_clock_gate u_out_gate (
    .clk(clk),
    .enable(select != '0),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= selected;
  end

endmodule
