module tfa_clock_ctrl (
  input  logic       clk,
  input  logic       ahb_hclk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_clk_top,
  input  logic [3:0] scan_clk_slice,
  output logic       core_clk,
  output logic       ahb_clk,
  output logic [3:0] slice_clk,
  output logic       core_rst_n,
  output logic [3:0] slice_rst_n
);

  logic rst_sync_n;

  // domain clocks
  tfa_clock_mux u_core_clock_mux (
    .func_clk(clk),
    .test_clk(scan_clk_top),
    .test_mode(test_mode),
    .clk_out(core_clk)
  );

  tfa_clock_mux u_slice0_clock_mux (
    .func_clk(clk),
    .test_clk(scan_clk_slice[0]),
    .test_mode(test_mode),
    .clk_out(slice_clk[0])
  );

  tfa_clock_mux u_slice1_clock_mux (
    .func_clk(clk),
    .test_clk(scan_clk_slice[1]),
    .test_mode(test_mode),
    .clk_out(slice_clk[1])
  );

  tfa_clock_mux u_slice2_clock_mux (
    .func_clk(clk),
    .test_clk(scan_clk_slice[2]),
    .test_mode(test_mode),
    .clk_out(slice_clk[2])
  );

  tfa_clock_mux u_slice3_clock_mux (
    .func_clk(clk),
    .test_clk(scan_clk_slice[3]),
    .test_mode(test_mode),
    .clk_out(slice_clk[3])
  );

  tfa_clock_mux u_ahb_clock_mux (
    .func_clk(ahb_hclk),
    .test_clk(scan_clk_top),
    .test_mode(test_mode),
    .clk_out(ahb_clk)
  );

  // core reset synchronizer
  tfa_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_pin_n(rst_n),
    .rst_sync_n(rst_sync_n)
  );

  // reset trees
  tfa_reset_stage u_core_reset (
    .clk(core_clk),
    .rst_pin_n(rst_n),
    .rst_sync_n(rst_sync_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  tfa_reset_stage u_slice0_reset (
    .clk(slice_clk[0]),
    .rst_pin_n(rst_n),
    .rst_sync_n(rst_sync_n),
    .test_mode(test_mode),
    .rst_n(slice_rst_n[0])
  );

  tfa_reset_stage u_slice1_reset (
    .clk(slice_clk[1]),
    .rst_pin_n(rst_n),
    .rst_sync_n(rst_sync_n),
    .test_mode(test_mode),
    .rst_n(slice_rst_n[1])
  );

  tfa_reset_stage u_slice2_reset (
    .clk(slice_clk[2]),
    .rst_pin_n(rst_n),
    .rst_sync_n(rst_sync_n),
    .test_mode(test_mode),
    .rst_n(slice_rst_n[2])
  );

  tfa_reset_stage u_slice3_reset (
    .clk(slice_clk[3]),
    .rst_pin_n(rst_n),
    .rst_sync_n(rst_sync_n),
    .test_mode(test_mode),
    .rst_n(slice_rst_n[3])
  );

endmodule
