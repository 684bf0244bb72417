module tfa_slice_merge
  import tfa_pkg::*;
#(
  parameter int PAYLOAD_W = 8 + 2 + INDEX_W + 16 + 24 + 32 + 32
)
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // classify results
  input  logic               merge_valid,
  input  logic [1:0]         merge_kind,
  input  logic [INDEX_W-1:0] merge_index,
  input  logic [TAG_W-1:0]   merge_tag,
  input  logic [1:0]         merge_port,
  input  logic [15:0]        merge_info,
  input  logic [3:0]         merge_wscale,
  input  logic [31:0]        merge_base,
  input  logic [16:0]        merge_length,
  input  logic               merge_syn,
  input  logic [31:0]        merge_time,
  input  record_t            merge_record,
  input  counters_t          merge_counters,
  input  logic               merge_hit,
  input  logic               merge_point_after_edge,
  input  logic               merge_point_after_highest,
  input  logic               merge_seq_before_edge,
  input  logic               merge_seq_after_edge,
  input  logic [31:0]        merge_advance,
  input  logic               merge_advance_big,
  input  logic [15:0]        merge_start,
  input  logic               merge_start_big,
  input  logic [30:0]        merge_window_limit,
  input  logic [23:0]        merge_stall_duration,

  // forwarding register
  output logic               fwd_pending,
  output logic [INDEX_W-1:0] fwd_index,
  output record_t            fwd_record,
  output counters_t          fwd_counters,

  // event register
  output logic               event_valid,
  output logic [PAYLOAD_W-1:0] event_data,
  output logic               release_entry
);

  localparam logic [1:0] KIND_DATA = 2'd0;

  logic [31:0] edge_seq;
  logic [31:0] point;
  logic [15:0] start0;
  logic [15:0] end0;
  logic [15:0] start1;
  logic [15:0] end1;
  logic        has0;
  logic        has1;

  assign edge_seq = merge_record.w0.edge_seq;
  assign point = merge_base + {15'd0, merge_length};
  assign start0 = merge_record.w1.r0_start;
  assign end0 = merge_record.w1.r0_end;
  assign start1 = merge_record.w1.r1_start;
  assign end1 = merge_record.w1.r1_end;
  assign has0 = end0 != 16'd0;
  assign has1 = end1 != 16'd0;

  // edge advance and rebase
  // ranges never touch each other, so when the first is taken into the edge the second stays
  logic [15:0] advance;
  logic        first_absorbed;
  logic        first_kept;
  logic        second_absorbed;
  logic        second_kept;
  logic [31:0] rebase_edge;
  rec_word1_t  rebase_ranges;

  assign advance = merge_advance[15:0];
  assign first_absorbed = has0 & ~merge_advance_big & (advance < end0) & (start0 <= advance);
  assign first_kept = has0 & ~merge_advance_big & (advance < start0);
  assign second_absorbed = has1 & ~first_absorbed & ~first_kept & ~merge_advance_big
    & (advance < end1) & (start1 <= advance);
  assign second_kept = has1
    & (first_absorbed | first_kept | (~merge_advance_big & (advance < start1)));

  logic [31:0] edge_past_first;
  logic [31:0] edge_past_second;

  assign edge_past_first = edge_seq + {16'd0, end0};
  assign edge_past_second = edge_seq + {16'd0, end1};

  always_comb begin
    if (first_absorbed) begin
      rebase_edge = edge_past_first;
    end else if (second_absorbed) begin
      rebase_edge = edge_past_second;
    end else begin
      rebase_edge = point;
    end
  end

  // each shifted bound has its own subtractor, so no operand mux waits for the selects
  logic [15:0] start0_shifted;
  logic [15:0] end0_shifted;
  logic [15:0] start1_shifted;
  logic [15:0] end1_shifted;
  logic [15:0] start1_past_first;
  logic [15:0] end1_past_first;

  assign start0_shifted = start0 - advance;
  assign end0_shifted = end0 - advance;
  assign start1_shifted = start1 - advance;
  assign end1_shifted = end1 - advance;
  assign start1_past_first = start1 - end0;
  assign end1_past_first = end1 - end0;

  always_comb begin
    rebase_ranges = '0;
    if (first_kept) begin
      rebase_ranges.r0_start = start0_shifted;
      rebase_ranges.r0_end = end0_shifted;
      if (has1) begin
        rebase_ranges.r1_start = start1_shifted;
        rebase_ranges.r1_end = end1_shifted;
      end
    end else if (first_absorbed) begin
      if (has1) begin
        rebase_ranges.r0_start = start1_past_first;
        rebase_ranges.r0_end = end1_past_first;
      end
    end else if (second_kept) begin
      rebase_ranges.r0_start = start1_shifted;
      rebase_ranges.r0_end = end1_shifted;
    end
  end

  // out-of-order insert, clipped at 65535
  // of three ranges the farthest is dropped
  logic [15:0] new_start;
  logic [15:0] new_end;
  logic        new_dropped;
  logic        touch0;
  logic        touch1;
  logic [15:0] low0;
  logic [15:0] high0;
  logic [15:0] low1;
  logic [15:0] high1;
  rec_word1_t  insert_ranges;

  assign new_start = merge_start_big ? 16'hffff : merge_start;
  assign new_end = merge_advance_big ? 16'hffff : advance;
  assign new_dropped = new_start == 16'hffff;
  assign touch0 = has0 & (new_start <= end0) & (start0 <= new_end);
  assign touch1 = has1 & (new_start <= end1) & (start1 <= new_end);
  assign low0 = (new_start < start0) ? new_start : start0;
  assign high0 = (new_end > end0) ? new_end : end0;
  assign low1 = (new_start < start1) ? new_start : start1;
  assign high1 = (new_end > end1) ? new_end : end1;

  always_comb begin
    insert_ranges = merge_record.w1;
    if (new_dropped) begin
      insert_ranges = merge_record.w1;
    end else if (touch0 && touch1) begin
      insert_ranges = '{r0_start: low0, r0_end: high1, r1_start: 16'd0, r1_end: 16'd0};
    end else if (touch0) begin
      insert_ranges.r0_start = low0;
      insert_ranges.r0_end = high0;
    end else if (touch1) begin
      insert_ranges.r1_start = low1;
      insert_ranges.r1_end = high1;
    end else if (!has0 || new_end < start0) begin
      insert_ranges = '{r0_start: new_start, r0_end: new_end, r1_start: start0, r1_end: end0};
    end else if (!has1 || new_end < start1) begin
      insert_ranges.r1_start = new_start;
      insert_ranges.r1_end = new_end;
    end
  end

  // data pass classification
  logic inside0;
  logic inside1;
  logic retransmit;
  logic out_of_order;
  logic window_stalled;
  logic data_advance;

  assign inside0 = has0 & ~merge_start_big & ~merge_advance_big & (merge_start >= start0) & (advance <= end0);
  assign inside1 = has1 & ~merge_start_big & ~merge_advance_big & (merge_start >= start1) & (advance <= end1);
  assign retransmit = ~merge_point_after_edge | merge_seq_before_edge | inside0 | inside1;
  assign out_of_order = merge_seq_after_edge & ~retransmit;
  assign window_stalled = merge_record.w2.win_valid & merge_point_after_edge & (merge_advance > {1'b0, merge_window_limit});
  assign data_advance = merge_point_after_edge & ~merge_seq_after_edge;

  // zero-window probe
  // the receiver drops a one-byte probe into a zero window, so it moves neither the edge nor the ranges
  logic zero_window_probe;

  assign zero_window_probe = merge_record.w2.win_valid & (merge_record.w2.window == 16'd0) & (merge_length == 17'd1);

  // receiver pass
  logic window_zero;
  logic stall_start;
  logic stall_end;
  logic ack_advance;
  logic ack_beyond;
  logic [32:0] stall_sum;

  assign window_zero = merge_info == 16'd0;
  assign stall_start = window_zero & ~merge_record.w2.stall_active;
  assign stall_end = ~window_zero & merge_record.w2.stall_active;
  assign ack_advance = merge_point_after_edge & ~merge_point_after_highest;
  // an acknowledgment past everything seen means the probe missed data that the receiver holds
  assign ack_beyond = merge_point_after_edge & merge_point_after_highest;
  assign stall_sum = {1'b0, merge_counters.stall_time_us} + {9'd0, merge_stall_duration};

  // saturating counters
  logic [15:0] retransmissions_next;
  logic [15:0] out_of_order_next;

  assign retransmissions_next = (&merge_counters.retransmissions) ? merge_counters.retransmissions
    : merge_counters.retransmissions + 16'd1;
  assign out_of_order_next = (&merge_counters.out_of_order) ? merge_counters.out_of_order
    : merge_counters.out_of_order + 16'd1;

  // record update
  logic      is_data;
  record_t   record_next;
  counters_t counters_next;
  logic [7:0] flags;

  assign is_data = merge_kind == KIND_DATA;

  // a SYN that ends beyond the highest byte seen opens a new connection on the same 5-tuple,
  // as a new SYN is taken in time-wait; a late copy of the old SYN lies below and is a retransmission
  logic restart;

  assign restart = merge_syn & merge_point_after_highest;

  always_comb begin
    record_next = merge_record;
    counters_next = merge_counters;
    flags = 8'd0;

    if (is_data && (!merge_hit || restart)) begin
      record_next = '0;
      record_next.w0.edge_seq = point;
      record_next.w0.highest = point;
      record_next.w2.tag = merge_tag;
      record_next.w2.valid = 1'b1;
      record_next.w2.dir = merge_index[0];
      counters_next = '0;
      flags[EV_NEW_CONN] = 1'b1;
      flags[EV_REPLACED] = merge_record.w2.valid & ~merge_hit;
    end else if (is_data) begin
      if (data_advance && !zero_window_probe) begin
        record_next.w0.edge_seq = rebase_edge;
        record_next.w1 = rebase_ranges;
      end else if (merge_seq_after_edge && !zero_window_probe) begin
        record_next.w1 = insert_ranges;
      end
      if (merge_point_after_highest) begin
        record_next.w0.highest = point;
      end
      if (retransmit) begin
        counters_next.retransmissions = retransmissions_next;
      end
      if (out_of_order) begin
        counters_next.out_of_order = out_of_order_next;
      end
      flags[EV_RETRANSMIT] = retransmit;
      flags[EV_OUT_OF_ORDER] = out_of_order;
      flags[EV_WINDOW_STALLED] = window_stalled;
    end else if (merge_hit) begin
      record_next.w2.window = merge_info;
      record_next.w2.wscale = merge_wscale;
      record_next.w2.win_valid = 1'b1;
      if (stall_start) begin
        record_next.w2.stall_active = 1'b1;
        record_next.w2.stall_start = merge_time[23:0];
      end
      if (stall_end) begin
        record_next.w2.stall_active = 1'b0;
        counters_next.stall_time_us = stall_sum[32] ? 32'hffff_ffff : stall_sum[31:0];
      end
      if (ack_advance) begin
        record_next.w0.edge_seq = rebase_edge;
        record_next.w1 = rebase_ranges;
      end else if (ack_beyond) begin
        record_next.w0.edge_seq = point;
        record_next.w0.highest = point;
        record_next.w1 = '0;
      end
      flags[EV_STALL_START] = stall_start;
      flags[EV_STALL_END] = stall_end;
      flags[EV_RECEIVER_PASS] = stall_start | stall_end;
    end
  end

  // event formation, without the slice field and the zero bits
  logic                 makes_event;
  logic [PAYLOAD_W-1:0] event_next;

  assign makes_event = flags != 8'd0;
  assign event_next = {
    flags,
    merge_port,
    merge_index,
    merge_info,
    (!is_data && stall_end) ? merge_stall_duration : 24'd0,
    merge_base,
    merge_time
  };

  // forwarding register, written back in the next write slot
  logic fwd_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_pending <= 1'b0;
    end else begin
      fwd_pending <= merge_valid;
    end
  end

  tfa_clock_gate u_fwd_gate (
    .clk(clk),
    .enable(merge_valid),
    .scan_en(scan_en),
    .gated_clk(fwd_clk)
  );

  always_ff @(posedge fwd_clk) begin
    fwd_index <= merge_index;
    fwd_record <= record_next;
    fwd_counters <= counters_next;
  end

  // event register
  logic event_clk;
  logic event_load;

  assign event_load = merge_valid & makes_event;
  assign release_entry = merge_valid & ~makes_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= event_load;
    end
  end

  tfa_clock_gate u_event_gate (
    .clk(clk),
    .enable(event_load),
    .scan_en(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_data <= event_next;
  end

endmodule
