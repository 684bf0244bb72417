module tfa_gearbox
  import tfa_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // crossbar path
  input  logic              in_valid,
  input  logic [XBAR_W-1:0] in_data,
  output logic              slot_free,

  // slice port
  output logic              seg_valid,
  output logic              seg_first,
  output logic [SEG_W-1:0]  seg_data,
  input  logic              seg_ready
);

  localparam int ZERO_W = B0_WSCALE_HI - 3;
  localparam int PART_W = XBAR_W - ZERO_W;

  logic [XBAR_W-1:0] quarter0 [2];
  logic [PART_W-1:0] quarter1 [2];
  logic [XBAR_W-1:0] quarter2 [2];
  logic [XBAR_W-1:0] quarter3 [2];
  logic [1:0]        full;
  logic              write_entry;
  logic [1:0]        write_quarter;
  logic              read_entry;
  logic              second;
  logic              load;
  logic              out_clk;
  logic [SEG_W-1:0]  next_beat;

  // entry quarters, each behind its own clock gate
  for (genvar e = 0; e < 2; e++) begin : gen_entry
    logic [3:0]        quarter_clk;
    logic [XBAR_W-1:0] stored0;
    logic [PART_W-1:0] stored1;
    logic [XBAR_W-1:0] stored2;
    logic [XBAR_W-1:0] stored3;

    for (genvar q = 0; q < 4; q++) begin : gen_quarter
      tfa_clock_gate u_gate (
        .clk(clk),
        .enable(in_valid && write_entry == 1'(e) && write_quarter == 2'(q)),
        .scan_en(scan_en),
        .gated_clk(quarter_clk[q])
      );
    end

    always_ff @(posedge quarter_clk[0]) begin
      stored0 <= in_data;
    end

    always_ff @(posedge quarter_clk[1]) begin
      stored1 <= in_data[XBAR_W-1:ZERO_W];
    end

    always_ff @(posedge quarter_clk[2]) begin
      stored2 <= in_data;
    end

    always_ff @(posedge quarter_clk[3]) begin
      stored3 <= in_data;
    end

    assign quarter0[e] = stored0;
    assign quarter1[e] = stored1;
    assign quarter2[e] = stored2;
    assign quarter3[e] = stored3;
  end

  // a segment is offered only when all four beats are in, and beat 1 then follows beat 0 directly
  assign next_beat = second ? {quarter2[read_entry], quarter3[read_entry]}
                            : {quarter0[read_entry], quarter1[read_entry], {ZERO_W{1'b0}}};
  assign load = (!seg_valid || seg_ready) && full[read_entry];

  // slice port straight from registers, seg_ready reaches only a gate enable and the control flops
  tfa_clock_gate u_out_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    seg_data <= next_beat;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
      write_entry <= 1'b0;
      write_quarter <= '0;
      read_entry <= 1'b0;
      second <= 1'b0;
      slot_free <= 1'b0;
      seg_valid <= 1'b0;
      seg_first <= 1'b0;
    end else begin
      slot_free <= load && second;
      if (in_valid) begin
        write_quarter <= write_quarter + 2'd1;
        if (write_quarter == 2'd3) begin
          write_entry <= !write_entry;
          full[write_entry] <= 1'b1;
        end
      end
      if (load) begin
        seg_valid <= 1'b1;
        seg_first <= !second;
        second <= !second;
        if (second) begin
          full[read_entry] <= 1'b0;
          read_entry <= !read_entry;
        end
      end else if (seg_ready) begin
        seg_valid <= 1'b0;
      end
    end
  end

endmodule
