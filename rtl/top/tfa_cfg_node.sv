module tfa_cfg_node
  import tfa_pkg::*;
#(
  parameter logic [1:0] SLICE = 2'd0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // request beats from the west
  input  logic                  req_in_valid,
  input  logic [CFG_REQ_W-1:0]  req_in_data,

  // request beats to the east
  output logic                  req_out_valid,
  output logic [CFG_REQ_W-1:0]  req_out_data,

  // answer beats from the east and to the west
  input  logic                  rsp_in_valid,
  input  logic [CFG_RSP_W-1:0]  rsp_in_data,
  output logic                  rsp_out_valid,
  output logic [CFG_RSP_W-1:0]  rsp_out_data,

  // own slice, south edge
  output logic                  cfg_req,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic                  cfg_ack,
  input  logic [31:0]           cfg_rdata
);

  localparam int HIGH_W = CFG_ADDR_W - CFG_REQ_W;
  localparam int BEAT_W = $clog2(CFG_RSP_BEATS);
  localparam logic [BEAT_W-1:0] LAST_BEAT = BEAT_W'(CFG_RSP_BEATS - 1);

  logic              req_second;
  logic              req_head;
  logic [1:0]        head_slice;
  logic              own_head;
  logic              own_tail;
  logic              answer_clk;
  logic              sending;
  logic [BEAT_W-1:0] answer_beat;
  logic [31:0]       answer;

  // beat 0 holds the slice and the upper address bits, beat 1 follows in the next cycle with the rest
  assign req_head = req_in_valid && !req_second;
  assign head_slice = req_in_data[CFG_REQ_W-1 -: 2];
  assign own_head = req_head && head_slice == SLICE;

  // slice request, held until the acknowledge and dropped in the cycle after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_second <= 1'b0;
      own_tail <= 1'b0;
      cfg_req <= 1'b0;
      sending <= 1'b0;
      answer_beat <= '0;
      rsp_out_valid <= 1'b0;
    end else begin
      req_second <= req_head;
      own_tail <= own_head;
      if (own_tail) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack) begin
        cfg_req <= 1'b0;
      end
      if (cfg_ack && cfg_req) begin
        sending <= 1'b1;
      end else if (answer_beat == LAST_BEAT) begin
        sending <= 1'b0;
      end
      if (sending) begin
        answer_beat <= answer_beat + 1'b1;
      end
      rsp_out_valid <= sending || rsp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (own_head) begin
      cfg_addr[CFG_ADDR_W-1 -: HIGH_W] <= req_in_data[HIGH_W-1:0];
    end
    if (own_tail) begin
      cfg_addr[CFG_REQ_W-1:0] <= req_in_data;
    end
  end

  // the answer is caught in a register of its own to keep cfg_ack off the answer mux
  tfa_clock_gate u_answer_gate (
    .clk(clk),
    .enable(cfg_ack),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer <= cfg_rdata;
  end

  // answers never meet on the way west because one read is open at a time
  always_ff @(posedge clk) begin
    if (sending) begin
      rsp_out_data <= answer[32 - CFG_RSP_W - CFG_RSP_W * int'(answer_beat) +: CFG_RSP_W];
    end else if (rsp_in_valid) begin
      rsp_out_data <= rsp_in_data;
    end
  end

  // forward to the east
  if (SLICE != 2'(SLICES - 1)) begin : gen_forward
    logic forward_tail;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        forward_tail <= 1'b0;
        req_out_valid <= 1'b0;
      end else begin
        forward_tail <= req_head && head_slice > SLICE;
        req_out_valid <= (req_head && head_slice > SLICE) || forward_tail;
      end
    end

    always_ff @(posedge clk) begin
      if (req_in_valid) begin
        req_out_data <= req_in_data;
      end
    end
  end else begin : gen_last
    assign req_out_valid = 1'b0;
    assign req_out_data = '0;
  end

endmodule
