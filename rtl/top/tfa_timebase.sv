module tfa_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] divider,
  output logic [31:0] time_us
);

  logic [15:0] prescale;
  logic        tick;

  // a divider written below the running count ends the current microsecond at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
      tick <= 1'b0;
    end else if (prescale >= divider) begin
      prescale <= '0;
      tick <= 1'b1;
    end else begin
      prescale <= prescale + 16'd1;
      tick <= 1'b0;
    end
  end

  tfa_counter u_time (
    .clk(clk),
    .rst_n(rst_n),
    .increment(tick),
    .count(time_us)
  );

endmodule
