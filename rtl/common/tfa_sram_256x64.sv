module tfa_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_en,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // enables held low during shift, so scan data never operates the array
  logic read_pin;
  logic write_pin;
  logic enable_pin;

  assign read_pin = read_en & ~scan_en;
  assign write_pin = write_en & ~scan_en;
  assign enable_pin = read_pin | write_pin;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_array (
    .A_CLK(clk),
    .A_MEN(enable_pin),
    .A_WEN(write_pin),
    .A_REN(read_pin),
    .A_ADDR(addr),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

endmodule
