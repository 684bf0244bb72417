module tfa_reset_stage (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic rst_sync_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_n;
  logic stage2_n;

  // both stages clear at once from the pin and release on this tree's own clock
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= rst_sync_n;
      stage2_n <= stage1_n;
    end
  end

  tfa_reset_root u_root (
    .test_mode(test_mode),
    .rst_pin_n(rst_pin_n),
    .rst_stage_n(stage2_n),
    .rst_n(rst_n)
  );

endmodule
