module tfa_regs
  import tfa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // handshake from the ahb domain
  input  logic                  req,
  input  logic [9:0]            req_addr,
  input  logic                  req_write,
  input  logic [15:0]           req_wdata,
  output logic                  ack,
  output logic [31:0]           rsp_rdata,
  output logic                  rsp_error,
  output logic                  core_ready,

  // control and status
  input  logic [SLICES-1:0]     init_done,
  input  logic [31:0]           time_us,
  output logic                  ingress_enable,
  output logic [15:0]           tb_divider,

  // statistics pulses
  input  logic [PORTS-1:0]      port_accepted,
  input  logic [SLICES-1:0]     slice_event,
  input  logic                  export_record,

  // configuration reads
  output logic                  cfg_valid,
  output logic [CFG_REQ_W-1:0]  cfg_data,
  input  logic                  cfg_rsp_valid,
  input  logic [CFG_RSP_W-1:0]  cfg_rsp_data
);

  localparam logic [31:0] ID_VALUE = 32'h5446_4101;
  localparam logic [15:0] TB_DIV_RESET = 16'd114;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_TB_DIV = 10'h003;
  localparam logic [9:0] WORD_TIME = 10'h004;
  localparam logic [9:0] WORD_EXPORT = 10'h010;
  localparam logic [9:0] WORD_REC_SEL = 10'h020;
  localparam logic [7:0] WORD_PORT_SEGS = 8'h02;
  localparam logic [7:0] WORD_SLICE_EVENTS = 8'h03;
  localparam logic [6:0] WORD_REC_WORD = 7'h05;

  logic [SLICES-1:0] init_seen;
  logic [PORTS-1:0]  port_pulse;
  logic [SLICES-1:0] slice_pulse;
  logic              export_pulse;
  logic [31:0]       port_segs [PORTS];
  logic [31:0]       slice_events [SLICES];
  logic [31:0]       export_records;
  logic              ingress_en;
  logic [10:0]       rec_sel;

  logic              req_sync;
  logic              req_prev;
  logic              take;
  logic              waiting;
  logic [9:0]        word;
  logic              rec_word;
  logic [31:0]       read_value;
  logic              cfg_start;
  logic              cfg_second;
  logic [6:0]        cfg_tail;
  logic [1:0]        rsp_beat;
  logic [23:0]       rsp_head;
  logic              cfg_done;
  logic              respond;
  logic [31:0]       respond_data;
  logic              respond_error;

  // status inputs and statistics pulses, registered where they arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_seen <= '0;
      core_ready <= 1'b0;
      ingress_enable <= 1'b0;
      port_pulse <= '0;
      slice_pulse <= '0;
      export_pulse <= 1'b0;
    end else begin
      init_seen <= init_done;
      core_ready <= &init_seen;
      ingress_enable <= ingress_en && core_ready;
      port_pulse <= port_accepted;
      slice_pulse <= slice_event;
      export_pulse <= export_record;
    end
  end

  // statistics counters
  for (genvar p = 0; p < PORTS; p++) begin : gen_port_count
    tfa_counter u_count (
      .clk(clk),
      .rst_n(rst_n),
      .increment(port_pulse[p]),
      .count(port_segs[p])
    );
  end

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice_count
    tfa_counter u_count (
      .clk(clk),
      .rst_n(rst_n),
      .increment(slice_pulse[s]),
      .count(slice_events[s])
    );
  end

  tfa_counter u_export_count (
    .clk(clk),
    .rst_n(rst_n),
    .increment(export_pulse),
    .count(export_records)
  );

  // request from the ahb domain, taken on a rising edge of the synchronized level
  tfa_sync2 u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(req),
    .sync_out(req_sync)
  );

  assign take = req_sync && !req_prev && !waiting;
  assign word = req_addr;
  assign rec_word = word[9:3] == WORD_REC_WORD;

  // read decode
  always_comb begin
    read_value = '0;
    if (word == WORD_ID) begin
      read_value = ID_VALUE;
    end
    if (word == WORD_CTRL) begin
      read_value = {31'd0, ingress_en};
    end
    if (word == WORD_STATUS) begin
      read_value = {24'd0, init_seen, 3'd0, core_ready};
    end
    if (word == WORD_TB_DIV) begin
      read_value = {16'd0, tb_divider};
    end
    if (word == WORD_TIME) begin
      read_value = time_us;
    end
    if (word[9:2] == WORD_PORT_SEGS) begin
      read_value = port_segs[word[1:0]];
    end
    if (word[9:2] == WORD_SLICE_EVENTS) begin
      read_value = slice_events[word[1:0]];
    end
    if (word == WORD_EXPORT) begin
      read_value = export_records;
    end
    if (word == WORD_REC_SEL) begin
      read_value = {21'd0, rec_sel};
    end
  end

  // register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_en <= 1'b1;
      tb_divider <= TB_DIV_RESET;
      rec_sel <= '0;
    end else if (take && req_write && core_ready) begin
      if (word == WORD_CTRL) begin
        ingress_en <= req_wdata[0];
      end
      if (word == WORD_TB_DIV) begin
        tb_divider <= req_wdata[15:0];
      end
      if (word == WORD_REC_SEL) begin
        rec_sel <= req_wdata[10:0];
      end
    end
  end

  // record words come from the slice over the configuration path
  // the request leaves as slice and upper index bits, then the rest of the address, and the answer comes back
  // in four beats, most significant first
  assign cfg_start = take && !req_write && rec_word && core_ready;
  assign cfg_done = cfg_rsp_valid && rsp_beat == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_second <= 1'b0;
      rsp_beat <= '0;
      waiting <= 1'b0;
    end else begin
      cfg_valid <= cfg_start || cfg_second;
      cfg_second <= cfg_start;
      if (cfg_rsp_valid) begin
        rsp_beat <= rsp_beat + 2'd1;
      end
      if (cfg_start) begin
        waiting <= 1'b1;
      end else if (cfg_done) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cfg_data <= rec_sel[10:4];
      cfg_tail <= {rec_sel[3:0], word[2:0]};
    end else if (cfg_second) begin
      cfg_data <= cfg_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_rsp_valid) begin
      rsp_head <= {rsp_head[15:0], cfg_rsp_data};
    end
  end

  // response
  always_comb begin
    respond = 1'b0;
    respond_data = '0;
    respond_error = 1'b0;
    if (take) begin
      respond = !(rec_word && !req_write && core_ready);
      respond_data = req_write ? 32'd0 : read_value;
      respond_error = !core_ready;
    end
    if (waiting && cfg_done) begin
      respond = req_prev && req_sync;
      respond_data = {rsp_head, cfg_rsp_data};
    end
  end

  // a request dropped during a record read is finished without an ack, and req_prev then lets a new one in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_prev <= 1'b1;
      ack <= 1'b0;
    end else begin
      req_prev <= waiting ? req_prev && req_sync : req_sync;
      if (respond) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      rsp_rdata <= respond_data;
      rsp_error <= respond_error;
    end
  end

endmodule
