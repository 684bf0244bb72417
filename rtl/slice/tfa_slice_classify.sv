module tfa_slice_classify
  import tfa_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // pass leaving the read stage
  input  logic               pass_valid,
  input  logic [1:0]         pass_kind,
  input  logic [INDEX_W-1:0] pass_index,
  input  logic [TAG_W-1:0]   pass_tag,
  input  logic [1:0]         pass_port,
  input  logic [15:0]        pass_info,
  input  logic [3:0]         pass_wscale,
  input  logic [31:0]        pass_base,
  input  logic [16:0]        pass_length,
  input  logic               pass_syn,
  input  logic [31:0]        pass_time,

  // record sources, youngest first
  input  record_t            fwd_record,
  input  counters_t          fwd_counters,
  input  logic               wb_valid,
  input  logic [INDEX_W-1:0] wb_index,
  input  record_t            wb_record,
  input  counters_t          wb_counters,
  input  record_t            read_record,
  input  counters_t          read_counters,

  // configuration answer
  output logic               answer_valid,
  output record_t            answer_record,
  output counters_t          answer_counters,

  // merge stage
  output logic               merge_valid,
  output logic [1:0]         merge_kind,
  output logic [INDEX_W-1:0] merge_index,
  output logic [TAG_W-1:0]   merge_tag,
  output logic [1:0]         merge_port,
  output logic [15:0]        merge_info,
  output logic [3:0]         merge_wscale,
  output logic [31:0]        merge_base,
  output logic [16:0]        merge_length,
  output logic               merge_syn,
  output logic [31:0]        merge_time,
  output record_t            merge_record,
  output counters_t          merge_counters,
  output logic               merge_hit,
  output logic               merge_point_after_edge,
  output logic               merge_point_after_highest,
  output logic               merge_seq_before_edge,
  output logic               merge_seq_after_edge,
  output logic [31:0]        merge_advance,
  output logic               merge_advance_big,
  output logic [15:0]        merge_start,
  output logic               merge_start_big,
  output logic [30:0]        merge_window_limit,
  output logic [23:0]        merge_stall_duration
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_CFG = 2'd2;

  // classify stage registers
  logic               classify_valid;
  logic [1:0]         classify_kind;
  logic [INDEX_W-1:0] classify_index;
  logic [TAG_W-1:0]   classify_tag;
  logic [1:0]         classify_port;
  logic [15:0]        classify_info;
  logic [3:0]         classify_wscale;
  logic [31:0]        classify_base;
  logic [16:0]        classify_length;
  logic               classify_syn;
  logic [31:0]        classify_time;
  logic               take_fwd;
  logic               take_wb;
  logic               classify_clk;

  // selects from registered index compares, one cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      classify_valid <= 1'b0;
      classify_kind <= KIND_DATA;
      take_fwd <= 1'b0;
      take_wb <= 1'b0;
    end else begin
      classify_valid <= pass_valid;
      classify_kind <= pass_kind;
      take_fwd <= merge_valid & (merge_index == pass_index);
      take_wb <= wb_valid & (wb_index == pass_index);
    end
  end

  tfa_clock_gate u_classify_gate (
    .clk(clk),
    .enable(pass_valid),
    .scan_en(scan_en),
    .gated_clk(classify_clk)
  );

  always_ff @(posedge classify_clk) begin
    classify_index <= pass_index;
    classify_tag <= pass_tag;
    classify_port <= pass_port;
    classify_info <= pass_info;
    classify_wscale <= pass_wscale;
    classify_base <= pass_base;
    classify_length <= pass_length;
    classify_syn <= pass_syn;
    classify_time <= pass_time;
  end

  // latest record
  record_t   record;
  counters_t counters;

  always_comb begin
    if (take_fwd) begin
      record = fwd_record;
      counters = fwd_counters;
    end else if (take_wb) begin
      record = wb_record;
      counters = wb_counters;
    end else begin
      record = read_record;
      counters = read_counters;
    end
  end

  assign answer_valid = classify_valid & (classify_kind == KIND_CFG);
  assign answer_record = record;
  assign answer_counters = counters;

  // serial-number compares
  // the point is the segment end, or the acknowledgment with a length of 0, and it is summed
  // inside each compare rather than ahead of this stage to keep adders off the beat inputs
  logic [31:0] edge_seq;
  logic [31:0] highest;
  logic [31:0] length;
  logic [31:0] point_minus_edge;
  logic [31:0] edge_minus_point;
  logic [31:0] highest_minus_point;
  logic [31:0] seq_minus_edge;
  logic [31:0] edge_minus_seq;
  logic        hit;
  logic [30:0] window_limit;
  logic [23:0] stall_duration;

  assign edge_seq = record.w0.edge_seq;
  assign highest = record.w0.highest;
  assign length = {15'd0, classify_length};
  assign hit = record.w2.valid & (record.w2.tag == classify_tag);
  assign point_minus_edge = classify_base + length - edge_seq;
  assign edge_minus_point = edge_seq - classify_base - length;
  assign highest_minus_point = highest - classify_base - length;
  assign seq_minus_edge = classify_base - edge_seq;
  assign edge_minus_seq = edge_seq - classify_base;
  assign window_limit = {15'd0, record.w2.window} << record.w2.wscale;
  assign stall_duration = classify_time[23:0] - record.w2.stall_start;

  // merge stage registers
  logic merge_load;
  logic merge_clk;

  assign merge_load = classify_valid & (classify_kind != KIND_CFG);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_kind <= KIND_DATA;
    end else begin
      merge_valid <= merge_load;
      merge_kind <= classify_kind;
    end
  end

  tfa_clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_load),
    .scan_en(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_index <= classify_index;
    merge_tag <= classify_tag;
    merge_port <= classify_port;
    merge_info <= classify_info;
    merge_wscale <= classify_wscale;
    merge_base <= classify_base;
    merge_length <= classify_length;
    merge_syn <= classify_syn;
    merge_time <= classify_time;
    merge_record <= record;
    merge_counters <= counters;
    merge_hit <= hit;
    merge_point_after_edge <= edge_minus_point[31];
    merge_point_after_highest <= highest_minus_point[31];
    merge_seq_before_edge <= seq_minus_edge[31];
    merge_seq_after_edge <= edge_minus_seq[31];
    merge_advance <= point_minus_edge;
    merge_advance_big <= point_minus_edge[31:16] != 16'd0;
    merge_start <= seq_minus_edge[15:0];
    merge_start_big <= seq_minus_edge[31:16] != 16'd0;
    merge_window_limit <= window_limit;
    merge_stall_duration <= stall_duration;
  end

endmodule
