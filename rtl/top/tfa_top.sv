module tfa_top
  import tfa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // descriptor links, north edge, west to east
  input  logic                   desc0_valid,
  output logic                   desc0_ready,
  input  logic [DESC_W-1:0]      desc0_data,
  input  logic                   desc1_valid,
  output logic                   desc1_ready,
  input  logic [DESC_W-1:0]      desc1_data,
  input  logic                   desc2_valid,
  output logic                   desc2_ready,
  input  logic [DESC_W-1:0]      desc2_data,
  input  logic                   desc3_valid,
  output logic                   desc3_ready,
  input  logic [DESC_W-1:0]      desc3_data,

  // export link, south edge
  output logic                   exp_valid,
  input  logic                   exp_ready,
  output logic [EVT_W-1:0]       exp_data,

  // ahb-lite slave, west edge
  input  logic                   ahb_hclk,
  input  logic                   ahb_hresetn,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic                   ahb_hmastlock,
  input  logic                   ahb_hready,
  input  logic [31:0]            ahb_hwdata,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // test, west edge
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   scan_clk_top,
  input  logic                   scan_clk_s0,
  input  logic                   scan_clk_s1,
  input  logic                   scan_clk_s2,
  input  logic                   scan_clk_s3,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // merge chain and export links carry credits for this many beats
  localparam int LINK_DEPTH = 4;

  logic       core_clk;
  logic       ahb_clk;
  logic [3:0] slice_clk;
  logic       core_rst_n;
  logic [3:0] slice_rst_n;

  logic        core_ready;
  logic        ingress_enable;
  logic [15:0] tb_divider;
  logic [31:0] time_us;

  logic        req;
  logic [9:0]  req_addr;
  logic        req_write;
  logic [15:0] req_wdata;
  logic        ack;
  logic [31:0] rsp_rdata;
  logic        rsp_error;

  logic [PORTS-1:0]              port_accepted;
  logic [PORTS-1:0]              port_req;
  logic [PORTS-1:0][1:0]         port_slice;
  logic [PORTS-1:0]              port_grant;
  logic [PORTS-1:0]              port_valid;
  logic [PORTS-1:0][XBAR_W-1:0]  port_data;

  logic [SLICES-1:0]             slot_free;
  logic [SLICES-1:0]             path_valid;
  logic [SLICES-1:0][XBAR_W-1:0] path_data;

  logic [SLICES-1:0]             seg_valid;
  logic [SLICES-1:0]             seg_first;
  logic [SLICES-1:0][SEG_W-1:0]  seg_data;
  logic [SLICES-1:0]             seg_ready;
  logic [SLICES-1:0]             evt_valid;
  logic [SLICES-1:0]             evt_ready;
  logic [SLICES-1:0][EVT_W-1:0]  evt_data;
  logic [SLICES-1:0]             slice_cfg_req;
  logic [SLICES-1:0][CFG_ADDR_W-1:0] slice_cfg_addr;
  logic [SLICES-1:0]             slice_cfg_ack;
  logic [SLICES-1:0][31:0]       slice_cfg_rdata;
  logic [SLICES-1:0]             init_done;
  logic [SLICES-1:0][SCAN_CHAINS-1:0] slice_scan_out;

  logic [SLICES:0]               chain_valid;
  logic [SLICES:0][CHAIN_W-1:0]  chain_data;
  logic [SLICES:0]               chain_credit;
  logic [SLICES-1:0]             slice_event;
  logic                          export_record;

  logic [SLICES:0]               cfg_req_valid;
  logic [SLICES:0][CFG_REQ_W-1:0] cfg_req_data;
  logic [SLICES:0]               cfg_rsp_valid;
  logic [SLICES:0][CFG_RSP_W-1:0] cfg_rsp_data;

  // west column: clocks, resets, ahb, registers, timebase
  tfa_clock_ctrl u_clock_ctrl (
    .clk(clk),
    .ahb_hclk(ahb_hclk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_clk_top(scan_clk_top),
    .scan_clk_slice({scan_clk_s3, scan_clk_s2, scan_clk_s1, scan_clk_s0}),
    .core_clk(core_clk),
    .ahb_clk(ahb_clk),
    .slice_clk(slice_clk),
    .core_rst_n(core_rst_n),
    .slice_rst_n(slice_rst_n)
  );

  // hsize, hburst, hprot and hmastlock are not decoded because every access is a word access
  tfa_ahb_slave u_ahb (
    .hclk(ahb_clk),
    .hresetn(ahb_hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hready(ahb_hready),
    .hwdata(ahb_hwdata),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .req(req),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .core_ready(core_ready),
    .rsp_rdata(rsp_rdata),
    .rsp_error(rsp_error)
  );

  tfa_regs u_regs (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .req(req),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .rsp_rdata(rsp_rdata),
    .rsp_error(rsp_error),
    .core_ready(core_ready),
    .init_done(init_done),
    .time_us(time_us),
    .ingress_enable(ingress_enable),
    .tb_divider(tb_divider),
    .port_accepted(port_accepted),
    .slice_event(slice_event),
    .export_record(export_record),
    .cfg_valid(cfg_req_valid[0]),
    .cfg_data(cfg_req_data[0]),
    .cfg_rsp_valid(cfg_rsp_valid[0]),
    .cfg_rsp_data(cfg_rsp_data[0])
  );

  tfa_timebase u_timebase (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .divider(tb_divider),
    .time_us(time_us)
  );

  // north band: ingress units under their pins, crossbar, gearboxes
  tfa_ingress #(.PORT(2'd0)) u_ingress0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(ingress_enable),
    .time_us(time_us),
    .desc_valid(desc0_valid),
    .desc_ready(desc0_ready),
    .desc_data(desc0_data),
    .accepted(port_accepted[0]),
    .xbar_req(port_req[0]),
    .xbar_slice(port_slice[0]),
    .xbar_grant(port_grant[0]),
    .xbar_valid(port_valid[0]),
    .xbar_data(port_data[0])
  );

  tfa_ingress #(.PORT(2'd1)) u_ingress1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(ingress_enable),
    .time_us(time_us),
    .desc_valid(desc1_valid),
    .desc_ready(desc1_ready),
    .desc_data(desc1_data),
    .accepted(port_accepted[1]),
    .xbar_req(port_req[1]),
    .xbar_slice(port_slice[1]),
    .xbar_grant(port_grant[1]),
    .xbar_valid(port_valid[1]),
    .xbar_data(port_data[1])
  );

  tfa_ingress #(.PORT(2'd2)) u_ingress2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(ingress_enable),
    .time_us(time_us),
    .desc_valid(desc2_valid),
    .desc_ready(desc2_ready),
    .desc_data(desc2_data),
    .accepted(port_accepted[2]),
    .xbar_req(port_req[2]),
    .xbar_slice(port_slice[2]),
    .xbar_grant(port_grant[2]),
    .xbar_valid(port_valid[2]),
    .xbar_data(port_data[2])
  );

  tfa_ingress #(.PORT(2'd3)) u_ingress3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(ingress_enable),
    .time_us(time_us),
    .desc_valid(desc3_valid),
    .desc_ready(desc3_ready),
    .desc_data(desc3_data),
    .accepted(port_accepted[3]),
    .xbar_req(port_req[3]),
    .xbar_slice(port_slice[3]),
    .xbar_grant(port_grant[3]),
    .xbar_valid(port_valid[3]),
    .xbar_data(port_data[3])
  );

  tfa_crossbar u_crossbar (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .port_req(port_req),
    .port_slice(port_slice),
    .port_grant(port_grant),
    .port_valid(port_valid),
    .port_data(port_data),
    .slot_free(slot_free),
    .slice_valid(path_valid),
    .slice_data(path_data)
  );

  tfa_gearbox u_gearbox0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(path_valid[0]),
    .in_data(path_data[0]),
    .slot_free(slot_free[0]),
    .seg_valid(seg_valid[0]),
    .seg_first(seg_first[0]),
    .seg_data(seg_data[0]),
    .seg_ready(seg_ready[0])
  );

  tfa_gearbox u_gearbox1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(path_valid[1]),
    .in_data(path_data[1]),
    .slot_free(slot_free[1]),
    .seg_valid(seg_valid[1]),
    .seg_first(seg_first[1]),
    .seg_data(seg_data[1]),
    .seg_ready(seg_ready[1])
  );

  tfa_gearbox u_gearbox2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(path_valid[2]),
    .in_data(path_data[2]),
    .slot_free(slot_free[2]),
    .seg_valid(seg_valid[2]),
    .seg_first(seg_first[2]),
    .seg_data(seg_data[2]),
    .seg_ready(seg_ready[2])
  );

  tfa_gearbox u_gearbox3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(path_valid[3]),
    .in_data(path_data[3]),
    .slot_free(slot_free[3]),
    .seg_valid(seg_valid[3]),
    .seg_first(seg_first[3]),
    .seg_data(seg_data[3]),
    .seg_ready(seg_ready[3])
  );

  // slice row, west to east
  tfa_slice u_slice0 (
    .clk(slice_clk[0]),
    .rst_n(slice_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(slice_scan_out[0]),
    .seg_valid(seg_valid[0]),
    .seg_first(seg_first[0]),
    .seg_data(seg_data[0]),
    .seg_ready(seg_ready[0]),
    .evt_valid(evt_valid[0]),
    .evt_ready(evt_ready[0]),
    .evt_data(evt_data[0]),
    .cfg_req(slice_cfg_req[0]),
    .cfg_addr(slice_cfg_addr[0]),
    .cfg_ack(slice_cfg_ack[0]),
    .cfg_rdata(slice_cfg_rdata[0]),
    .init_done(init_done[0])
  );

  tfa_slice u_slice1 (
    .clk(slice_clk[1]),
    .rst_n(slice_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[0]),
    .scan_out(slice_scan_out[1]),
    .seg_valid(seg_valid[1]),
    .seg_first(seg_first[1]),
    .seg_data(seg_data[1]),
    .seg_ready(seg_ready[1]),
    .evt_valid(evt_valid[1]),
    .evt_ready(evt_ready[1]),
    .evt_data(evt_data[1]),
    .cfg_req(slice_cfg_req[1]),
    .cfg_addr(slice_cfg_addr[1]),
    .cfg_ack(slice_cfg_ack[1]),
    .cfg_rdata(slice_cfg_rdata[1]),
    .init_done(init_done[1])
  );

  tfa_slice u_slice2 (
    .clk(slice_clk[2]),
    .rst_n(slice_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[1]),
    .scan_out(slice_scan_out[2]),
    .seg_valid(seg_valid[2]),
    .seg_first(seg_first[2]),
    .seg_data(seg_data[2]),
    .seg_ready(seg_ready[2]),
    .evt_valid(evt_valid[2]),
    .evt_ready(evt_ready[2]),
    .evt_data(evt_data[2]),
    .cfg_req(slice_cfg_req[2]),
    .cfg_addr(slice_cfg_addr[2]),
    .cfg_ack(slice_cfg_ack[2]),
    .cfg_rdata(slice_cfg_rdata[2]),
    .init_done(init_done[2])
  );

  tfa_slice u_slice3 (
    .clk(slice_clk[3]),
    .rst_n(slice_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[2]),
    .scan_out(slice_scan_out[3]),
    .seg_valid(seg_valid[3]),
    .seg_first(seg_first[3]),
    .seg_data(seg_data[3]),
    .seg_ready(seg_ready[3]),
    .evt_valid(evt_valid[3]),
    .evt_ready(evt_ready[3]),
    .evt_data(evt_data[3]),
    .cfg_req(slice_cfg_req[3]),
    .cfg_addr(slice_cfg_addr[3]),
    .cfg_ack(slice_cfg_ack[3]),
    .cfg_rdata(slice_cfg_rdata[3]),
    .init_done(init_done[3])
  );

  // south band: merge chain, west to east
  assign chain_valid[0] = 1'b0;
  assign chain_data[0] = '0;

  tfa_merge_node #(.SLICE(2'd0), .LINK_DEPTH(LINK_DEPTH)) u_merge0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .up_valid(chain_valid[0]),
    .up_data(chain_data[0]),
    .up_credit(chain_credit[0]),
    .evt_valid(evt_valid[0]),
    .evt_ready(evt_ready[0]),
    .evt_data(evt_data[0]),
    .event_taken(slice_event[0]),
    .down_valid(chain_valid[1]),
    .down_data(chain_data[1]),
    .down_credit(chain_credit[1])
  );

  tfa_merge_node #(.SLICE(2'd1), .LINK_DEPTH(LINK_DEPTH)) u_merge1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .up_valid(chain_valid[1]),
    .up_data(chain_data[1]),
    .up_credit(chain_credit[1]),
    .evt_valid(evt_valid[1]),
    .evt_ready(evt_ready[1]),
    .evt_data(evt_data[1]),
    .event_taken(slice_event[1]),
    .down_valid(chain_valid[2]),
    .down_data(chain_data[2]),
    .down_credit(chain_credit[2])
  );

  tfa_merge_node #(.SLICE(2'd2), .LINK_DEPTH(LINK_DEPTH)) u_merge2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .up_valid(chain_valid[2]),
    .up_data(chain_data[2]),
    .up_credit(chain_credit[2]),
    .evt_valid(evt_valid[2]),
    .evt_ready(evt_ready[2]),
    .evt_data(evt_data[2]),
    .event_taken(slice_event[2]),
    .down_valid(chain_valid[3]),
    .down_data(chain_data[3]),
    .down_credit(chain_credit[3])
  );

  tfa_merge_node #(.SLICE(2'd3), .LINK_DEPTH(LINK_DEPTH)) u_merge3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .up_valid(chain_valid[3]),
    .up_data(chain_data[3]),
    .up_credit(chain_credit[3]),
    .evt_valid(evt_valid[3]),
    .evt_ready(evt_ready[3]),
    .evt_data(evt_data[3]),
    .event_taken(slice_event[3]),
    .down_valid(chain_valid[4]),
    .down_data(chain_data[4]),
    .down_credit(chain_credit[4])
  );

  // south band: configuration path, requests east and answers west
  assign cfg_rsp_valid[SLICES] = 1'b0;
  assign cfg_rsp_data[SLICES] = '0;

  tfa_cfg_node #(.SLICE(2'd0)) u_cfg0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_in_valid(cfg_req_valid[0]),
    .req_in_data(cfg_req_data[0]),
    .req_out_valid(cfg_req_valid[1]),
    .req_out_data(cfg_req_data[1]),
    .rsp_in_valid(cfg_rsp_valid[1]),
    .rsp_in_data(cfg_rsp_data[1]),
    .rsp_out_valid(cfg_rsp_valid[0]),
    .rsp_out_data(cfg_rsp_data[0]),
    .cfg_req(slice_cfg_req[0]),
    .cfg_addr(slice_cfg_addr[0]),
    .cfg_ack(slice_cfg_ack[0]),
    .cfg_rdata(slice_cfg_rdata[0])
  );

  tfa_cfg_node #(.SLICE(2'd1)) u_cfg1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_in_valid(cfg_req_valid[1]),
    .req_in_data(cfg_req_data[1]),
    .req_out_valid(cfg_req_valid[2]),
    .req_out_data(cfg_req_data[2]),
    .rsp_in_valid(cfg_rsp_valid[2]),
    .rsp_in_data(cfg_rsp_data[2]),
    .rsp_out_valid(cfg_rsp_valid[1]),
    .rsp_out_data(cfg_rsp_data[1]),
    .cfg_req(slice_cfg_req[1]),
    .cfg_addr(slice_cfg_addr[1]),
    .cfg_ack(slice_cfg_ack[1]),
    .cfg_rdata(slice_cfg_rdata[1])
  );

  tfa_cfg_node #(.SLICE(2'd2)) u_cfg2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_in_valid(cfg_req_valid[2]),
    .req_in_data(cfg_req_data[2]),
    .req_out_valid(cfg_req_valid[3]),
    .req_out_data(cfg_req_data[3]),
    .rsp_in_valid(cfg_rsp_valid[3]),
    .rsp_in_data(cfg_rsp_data[3]),
    .rsp_out_valid(cfg_rsp_valid[2]),
    .rsp_out_data(cfg_rsp_data[2]),
    .cfg_req(slice_cfg_req[2]),
    .cfg_addr(slice_cfg_addr[2]),
    .cfg_ack(slice_cfg_ack[2]),
    .cfg_rdata(slice_cfg_rdata[2])
  );

  tfa_cfg_node #(.SLICE(2'd3)) u_cfg3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_in_valid(cfg_req_valid[3]),
    .req_in_data(cfg_req_data[3]),
    .req_out_valid(cfg_req_valid[4]),
    .req_out_data(cfg_req_data[4]),
    .rsp_in_valid(cfg_rsp_valid[4]),
    .rsp_in_data(cfg_rsp_data[4]),
    .rsp_out_valid(cfg_rsp_valid[3]),
    .rsp_out_data(cfg_rsp_data[3]),
    .cfg_req(slice_cfg_req[3]),
    .cfg_addr(slice_cfg_addr[3]),
    .cfg_ack(slice_cfg_ack[3]),
    .cfg_rdata(slice_cfg_rdata[3])
  );

  // east column: export buffer and link
  tfa_export #(.LINK_DEPTH(LINK_DEPTH)) u_export (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(core_ready),
    .in_valid(chain_valid[SLICES]),
    .in_data(chain_data[SLICES]),
    .in_credit(chain_credit[SLICES]),
    .exp_valid(exp_valid),
    .exp_ready(exp_ready),
    .exp_data(exp_data),
    .record_sent(export_record)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
