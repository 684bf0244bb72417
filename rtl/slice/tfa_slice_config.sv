module tfa_slice_config
  import tfa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  init_done,

  // request from the top
  input  logic                  cfg_req,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // slot arbitration
  output logic                  cfg_pending,
  output logic                  cfg_urgent,
  output logic [INDEX_W-1:0]    cfg_index,
  input  logic                  cfg_issue,

  // record seen by the classify stage
  input  logic                  answer_valid,
  input  record_t               answer_record,
  input  counters_t             answer_counters
);

  localparam int WAIT_LIMIT = 16;

  logic                  request;
  logic [CFG_ADDR_W-1:0] address;
  logic                  armed;
  logic [4:0]            wait_count;

  // request capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    address <= cfg_addr;
  end

  // one answer per request, so a new read waits until the request was seen low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request) begin
      armed <= 1'b1;
    end else if (cfg_issue) begin
      armed <= 1'b0;
    end
  end

  assign cfg_pending = request & armed & init_done;
  assign cfg_index = address[CFG_ADDR_W-1:3];

  // slot wait bound
  logic urgent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
      urgent <= 1'b0;
    end else if (!cfg_pending || cfg_issue) begin
      wait_count <= '0;
      urgent <= 1'b0;
    end else begin
      if (!urgent) begin
        wait_count <= wait_count + 1'b1;
      end
      if (wait_count == 5'(WAIT_LIMIT - 1)) begin
        urgent <= 1'b1;
      end
    end
  end

  assign cfg_urgent = urgent;

  // answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      cfg_rdata <= cfg_word(answer_record, answer_counters, address[2:0]);
    end
  end

endmodule
