module tfa_slice
  import tfa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // dispatch, north edge
  input  logic                  seg_valid,
  input  logic                  seg_first,
  input  logic [SEG_W-1:0]      seg_data,
  output logic                  seg_ready,

  // events, south edge
  output logic                  evt_valid,
  input  logic                  evt_ready,
  output logic [EVT_W-1:0]      evt_data,

  // configuration reads, south edge
  input  logic                  cfg_req,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,
  output logic                  init_done
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // slots and passes
  logic               read_slot;
  logic               clear_active;
  logic [INDEX_W-1:0] clear_index;
  logic [INDEX_W-1:0] issue_index;
  logic               read_en;
  logic               read_capture;
  logic               cfg_pending;
  logic               cfg_urgent;
  logic [INDEX_W-1:0] cfg_index;
  logic               cfg_issue;
  logic               release_entry;
  logic               queue_pop;

  logic               pass_valid;
  logic [1:0]         pass_kind;
  logic [INDEX_W-1:0] pass_index;
  logic [TAG_W-1:0]   pass_tag;
  logic [1:0]         pass_port;
  logic [15:0]        pass_info;
  logic [3:0]         pass_wscale;
  logic [31:0]        pass_base;
  logic [16:0]        pass_length;
  logic               pass_syn;
  logic [31:0]        pass_time;

  tfa_slice_scheduler u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .seg_valid(seg_valid),
    .seg_first(seg_first),
    .seg_data(seg_data),
    .seg_ready(seg_ready),
    .init_done(init_done),
    .read_slot(read_slot),
    .clear_active(clear_active),
    .clear_index(clear_index),
    .cfg_pending(cfg_pending),
    .cfg_urgent(cfg_urgent),
    .cfg_index(cfg_index),
    .cfg_issue(cfg_issue),
    .release_entry(release_entry),
    .queue_pop(queue_pop),
    .issue_index(issue_index),
    .read_en(read_en),
    .read_capture(read_capture),
    .pass_valid(pass_valid),
    .pass_kind(pass_kind),
    .pass_index(pass_index),
    .pass_tag(pass_tag),
    .pass_port(pass_port),
    .pass_info(pass_info),
    .pass_wscale(pass_wscale),
    .pass_base(pass_base),
    .pass_length(pass_length),
    .pass_syn(pass_syn),
    .pass_time(pass_time)
  );

  // record store
  logic               fwd_pending;
  logic [INDEX_W-1:0] fwd_index;
  record_t            fwd_record;
  counters_t          fwd_counters;
  logic               wb_valid;
  logic [INDEX_W-1:0] wb_index;
  record_t            wb_record;
  counters_t          wb_counters;
  record_t            read_record;
  counters_t          read_counters;

  tfa_slice_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_slot(read_slot),
    .issue_index(issue_index),
    .read_en(read_en),
    .read_capture(read_capture),
    .clear_active(clear_active),
    .clear_index(clear_index),
    .fwd_pending(fwd_pending),
    .fwd_index(fwd_index),
    .fwd_record(fwd_record),
    .fwd_counters(fwd_counters),
    .wb_valid(wb_valid),
    .wb_index(wb_index),
    .wb_record(wb_record),
    .wb_counters(wb_counters),
    .read_record(read_record),
    .read_counters(read_counters)
  );

  // classify
  logic               answer_valid;
  record_t            answer_record;
  counters_t          answer_counters;
  logic               merge_valid;
  logic [1:0]         merge_kind;
  logic [INDEX_W-1:0] merge_index;
  logic [TAG_W-1:0]   merge_tag;
  logic [1:0]         merge_port;
  logic [15:0]        merge_info;
  logic [3:0]         merge_wscale;
  logic [31:0]        merge_base;
  logic [16:0]        merge_length;
  logic               merge_syn;
  logic [31:0]        merge_time;
  record_t            merge_record;
  counters_t          merge_counters;
  logic               merge_hit;
  logic               merge_point_after_edge;
  logic               merge_point_after_highest;
  logic               merge_seq_before_edge;
  logic               merge_seq_after_edge;
  logic [31:0]        merge_advance;
  logic               merge_advance_big;
  logic [15:0]        merge_start;
  logic               merge_start_big;
  logic [30:0]        merge_window_limit;
  logic [23:0]        merge_stall_duration;

  tfa_slice_classify u_classify (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pass_valid(pass_valid),
    .pass_kind(pass_kind),
    .pass_index(pass_index),
    .pass_tag(pass_tag),
    .pass_port(pass_port),
    .pass_info(pass_info),
    .pass_wscale(pass_wscale),
    .pass_base(pass_base),
    .pass_length(pass_length),
    .pass_syn(pass_syn),
    .pass_time(pass_time),
    .fwd_record(fwd_record),
    .fwd_counters(fwd_counters),
    .wb_valid(wb_valid),
    .wb_index(wb_index),
    .wb_record(wb_record),
    .wb_counters(wb_counters),
    .read_record(read_record),
    .read_counters(read_counters),
    .answer_valid(answer_valid),
    .answer_record(answer_record),
    .answer_counters(answer_counters),
    .merge_valid(merge_valid),
    .merge_kind(merge_kind),
    .merge_index(merge_index),
    .merge_tag(merge_tag),
    .merge_port(merge_port),
    .merge_info(merge_info),
    .merge_wscale(merge_wscale),
    .merge_base(merge_base),
    .merge_length(merge_length),
    .merge_syn(merge_syn),
    .merge_time(merge_time),
    .merge_record(merge_record),
    .merge_counters(merge_counters),
    .merge_hit(merge_hit),
    .merge_point_after_edge(merge_point_after_edge),
    .merge_point_after_highest(merge_point_after_highest),
    .merge_seq_before_edge(merge_seq_before_edge),
    .merge_seq_after_edge(merge_seq_after_edge),
    .merge_advance(merge_advance),
    .merge_advance_big(merge_advance_big),
    .merge_start(merge_start),
    .merge_start_big(merge_start_big),
    .merge_window_limit(merge_window_limit),
    .merge_stall_duration(merge_stall_duration)
  );

  // merge
  // the slice field and the zero bits of an event are constant, so they are not stored
  localparam int PAYLOAD_W = 8 + 2 + INDEX_W + 16 + 24 + 32 + 32;

  logic                 event_valid;
  logic [PAYLOAD_W-1:0] event_data;

  tfa_slice_merge #(
    .PAYLOAD_W(PAYLOAD_W)
  ) u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .merge_valid(merge_valid),
    .merge_kind(merge_kind),
    .merge_index(merge_index),
    .merge_tag(merge_tag),
    .merge_port(merge_port),
    .merge_info(merge_info),
    .merge_wscale(merge_wscale),
    .merge_base(merge_base),
    .merge_length(merge_length),
    .merge_syn(merge_syn),
    .merge_time(merge_time),
    .merge_record(merge_record),
    .merge_counters(merge_counters),
    .merge_hit(merge_hit),
    .merge_point_after_edge(merge_point_after_edge),
    .merge_point_after_highest(merge_point_after_highest),
    .merge_seq_before_edge(merge_seq_before_edge),
    .merge_seq_after_edge(merge_seq_after_edge),
    .merge_advance(merge_advance),
    .merge_advance_big(merge_advance_big),
    .merge_start(merge_start),
    .merge_start_big(merge_start_big),
    .merge_window_limit(merge_window_limit),
    .merge_stall_duration(merge_stall_duration),
    .fwd_pending(fwd_pending),
    .fwd_index(fwd_index),
    .fwd_record(fwd_record),
    .fwd_counters(fwd_counters),
    .event_valid(event_valid),
    .event_data(event_data),
    .release_entry(release_entry)
  );

  // events
  logic [PAYLOAD_W-1:0] head_data;

  tfa_slice_event_queue #(
    .WIDTH(PAYLOAD_W)
  ) u_event_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(event_valid),
    .push_data(event_data),
    .head_valid(evt_valid),
    .head_ready(evt_ready),
    .head_data(head_data),
    .pop(queue_pop)
  );

  assign evt_data = {
    head_data[PAYLOAD_W-1 -: 8],
    2'd0,
    head_data[PAYLOAD_W-9 -: 2 + INDEX_W],
    3'd0,
    head_data[E_LEN_HI:0]
  };

  // configuration reads
  tfa_slice_config u_config (
    .clk(clk),
    .rst_n(rst_n),
    .init_done(init_done),
    .cfg_req(cfg_req),
    .cfg_addr(cfg_addr),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_pending(cfg_pending),
    .cfg_urgent(cfg_urgent),
    .cfg_index(cfg_index),
    .cfg_issue(cfg_issue),
    .answer_valid(answer_valid),
    .answer_record(answer_record),
    .answer_counters(answer_counters)
  );

endmodule
