module tfa_cfg_node
  import tfa_pkg::*;
#(
  parameter logic [1:0] SLICE = 2'd0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // requests from the west
  input  logic                  req_in_valid,
  input  logic [1:0]            req_in_slice,
  input  logic [CFG_ADDR_W-1:0] req_in_addr,

  // requests to the east
  output logic                  req_out_valid,
  output logic [1:0]            req_out_slice,
  output logic [CFG_ADDR_W-1:0] req_out_addr,

  // answers from the east and to the west
  input  logic                  rsp_in_valid,
  input  logic [31:0]           rsp_in_data,
  output logic                  rsp_out_valid,
  output logic [31:0]           rsp_out_data,

  // own slice, south edge
  output logic                  cfg_req,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic                  cfg_ack,
  input  logic [31:0]           cfg_rdata
);

  logic        own_request;
  logic        answer_clk;
  logic        answered;
  logic [31:0] answer;

  assign own_request = req_in_valid && req_in_slice == SLICE;

  // slice request, held until the acknowledge and dropped in the cycle after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
      answered <= 1'b0;
      rsp_out_valid <= 1'b0;
    end else begin
      if (own_request) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack) begin
        cfg_req <= 1'b0;
      end
      answered <= cfg_ack && cfg_req;
      rsp_out_valid <= answered || rsp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (own_request) begin
      cfg_addr <= req_in_addr;
    end
  end

  // the answer is caught in a register of its own to keep cfg_ack off the wide answer mux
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
    if (answered) begin
      rsp_out_data <= answer;
    end else if (rsp_in_valid) begin
      rsp_out_data <= rsp_in_data;
    end
  end

  // forward to the east
  if (SLICE != 2'(SLICES - 1)) begin : gen_forward
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        req_out_valid <= 1'b0;
      end else begin
        req_out_valid <= req_in_valid && req_in_slice > SLICE;
      end
    end

    always_ff @(posedge clk) begin
      if (req_in_valid) begin
        req_out_slice <= req_in_slice;
        req_out_addr <= req_in_addr;
      end
    end
  end else begin : gen_last
    assign req_out_valid = 1'b0;
    assign req_out_slice = '0;
    assign req_out_addr = '0;
  end

endmodule
