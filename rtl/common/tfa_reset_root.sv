module tfa_reset_root (
  input  logic test_mode,
  input  logic rst_pin_n,
  input  logic rst_stage_n,
  output logic rst_n
);

  // in test the tester drives every reset tree from the pin, so shifting through a stage resets nothing
  sg13g2_mux2_2 u_mux (
    .A0(rst_stage_n),
    .A1(rst_pin_n),
    .S(test_mode),
    .X(rst_n)
  );

endmodule
