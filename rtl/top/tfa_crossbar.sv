module tfa_crossbar
  import tfa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // port side, north band under the descriptor pins
  input  logic [PORTS-1:0]              port_req,
  input  logic [PORTS-1:0][1:0]         port_slice,
  output logic [PORTS-1:0]              port_grant,
  input  logic [PORTS-1:0]              port_valid,
  input  logic [PORTS-1:0][XBAR_W-1:0]  port_data,

  // slice side, one path to each gearbox
  input  logic [SLICES-1:0]             slot_free,
  output logic [SLICES-1:0]             slice_valid,
  output logic [SLICES-1:0][XBAR_W-1:0] slice_data
);

  logic [SLICES-1:0][PORTS-1:0] grant;

  tfa_xbar_arbiter #(.SLICE(2'd0)) u_arbiter0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_req(port_req),
    .port_slice(port_slice),
    .grant(grant[0]),
    .port_valid(port_valid),
    .port_data(port_data),
    .slot_free(slot_free[0]),
    .out_valid(slice_valid[0]),
    .out_data(slice_data[0])
  );

  tfa_xbar_arbiter #(.SLICE(2'd1)) u_arbiter1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_req(port_req),
    .port_slice(port_slice),
    .grant(grant[1]),
    .port_valid(port_valid),
    .port_data(port_data),
    .slot_free(slot_free[1]),
    .out_valid(slice_valid[1]),
    .out_data(slice_data[1])
  );

  tfa_xbar_arbiter #(.SLICE(2'd2)) u_arbiter2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_req(port_req),
    .port_slice(port_slice),
    .grant(grant[2]),
    .port_valid(port_valid),
    .port_data(port_data),
    .slot_free(slot_free[2]),
    .out_valid(slice_valid[2]),
    .out_data(slice_data[2])
  );

  tfa_xbar_arbiter #(.SLICE(2'd3)) u_arbiter3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_req(port_req),
    .port_slice(port_slice),
    .grant(grant[3]),
    .port_valid(port_valid),
    .port_data(port_data),
    .slot_free(slot_free[3]),
    .out_valid(slice_valid[3]),
    .out_data(slice_data[3])
  );

  // only the requested slice can grant a port
  assign port_grant = grant[0] | grant[1] | grant[2] | grant[3];

endmodule
