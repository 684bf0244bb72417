module tfa_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  output logic [31:0] count
);

  logic carry;

  // two halves, because a 32-bit increment was built as one ripple chain that nearly filled the cycle
  assign carry = increment && (&count[15:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      if (increment) begin
        count[15:0] <= count[15:0] + 16'd1;
      end
      if (carry) begin
        count[31:16] <= count[31:16] + 16'd1;
      end
    end
  end

endmodule
