package tfa_model_pkg;

  import tfa_pkg::*;

  // descriptor fields at a top port
  typedef struct packed {
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [7:0]  protocol;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [15:0] payload_len;
    logic [15:0] window;
    logic [3:0]  wscale;
    logic [7:0]  flags;
  } descriptor_t;

  // one segment as the slice sees it
  typedef struct packed {
    logic [FLOW_W-1:0] flow;
    logic              dir;
    logic [TAG_W-1:0]  tag;
    logic [1:0]        port;
    logic [7:0]        flags;
    logic [15:0]       payload_len;
    logic [15:0]       window;
    logic [3:0]        wscale;
    logic [31:0]       seq;
    logic [31:0]       ack;
    logic [31:0]       timestamp;
  } segment_t;

  localparam logic [15:0] RANGE_LIMIT = 16'hffff;

  // descriptor packing
  function automatic logic [DESC_W-1:0] pack_descriptor(input descriptor_t d);
    logic [DESC_W-1:0] v;
    v = '0;
    v[D_SRC_IP_HI -: 32] = d.src_ip;
    v[D_DST_IP_HI -: 32] = d.dst_ip;
    v[D_SRC_PORT_HI -: 16] = d.src_port;
    v[D_DST_PORT_HI -: 16] = d.dst_port;
    v[D_PROTO_HI -: 8] = d.protocol;
    v[D_SEQ_HI -: 32] = d.seq;
    v[D_ACK_HI -: 32] = d.ack;
    v[D_LEN_HI -: 16] = d.payload_len;
    v[D_WIN_HI -: 16] = d.window;
    v[D_WSCALE_HI -: 4] = d.wscale;
    v[D_FLAGS_HI -: 8] = d.flags;
    return v;
  endfunction

  function automatic descriptor_t unpack_descriptor(input logic [DESC_W-1:0] v);
    descriptor_t d;
    d.src_ip = v[D_SRC_IP_HI -: 32];
    d.dst_ip = v[D_DST_IP_HI -: 32];
    d.src_port = v[D_SRC_PORT_HI -: 16];
    d.dst_port = v[D_DST_PORT_HI -: 16];
    d.protocol = v[D_PROTO_HI -: 8];
    d.seq = v[D_SEQ_HI -: 32];
    d.ack = v[D_ACK_HI -: 32];
    d.payload_len = v[D_LEN_HI -: 16];
    d.window = v[D_WIN_HI -: 16];
    d.wscale = v[D_WSCALE_HI -: 4];
    d.flags = v[D_FLAGS_HI -: 8];
    return d;
  endfunction

  // endpoint order and flow hash
  function automatic logic endpoint_dir(input descriptor_t d);
    return {d.src_ip, d.src_port} > {d.dst_ip, d.dst_port};
  endfunction

  function automatic logic [103:0] hash_input(input descriptor_t d);
    if (endpoint_dir(d)) begin
      return {d.dst_ip, d.src_ip, d.dst_port, d.src_port, d.protocol};
    end
    return {d.src_ip, d.dst_ip, d.src_port, d.dst_port, d.protocol};
  endfunction

  function automatic logic [31:0] flow_hash(input descriptor_t d);
    return flow_crc32(hash_input(d));
  endfunction

  function automatic logic [1:0] hash_slice(input logic [31:0] hash);
    return hash[1:0];
  endfunction

  function automatic logic [FLOW_W-1:0] hash_flow(input logic [31:0] hash);
    return hash[9:2];
  endfunction

  function automatic logic [TAG_W-1:0] hash_tag(input logic [31:0] hash);
    return hash[25:10];
  endfunction

  function automatic logic [INDEX_W-1:0] record_index(input logic [FLOW_W-1:0] flow, input logic side);
    return {flow, side};
  endfunction

  function automatic logic [1:0] descriptor_slice(input descriptor_t d);
    return hash_slice(flow_hash(d));
  endfunction

  // reduced descriptor and slice beats
  function automatic segment_t slice_segment(input descriptor_t d, input logic [1:0] port, input logic [31:0] timestamp);
    segment_t s;
    logic [31:0] hash;
    hash = flow_hash(d);
    s.flow = hash_flow(hash);
    s.dir = endpoint_dir(d);
    s.tag = hash_tag(hash);
    s.port = port;
    s.flags = d.flags;
    s.payload_len = d.payload_len;
    s.window = d.window;
    s.wscale = (d.wscale == 4'd15) ? 4'd14 : d.wscale;
    s.seq = d.seq;
    s.ack = d.ack;
    s.timestamp = timestamp;
    return s;
  endfunction

  function automatic logic [SEG_W-1:0] beat0(input segment_t s);
    logic [SEG_W-1:0] b;
    b = '0;
    b[B0_FLOW_HI -: FLOW_W] = s.flow;
    b[B0_DIR] = s.dir;
    b[B0_TAG_HI -: TAG_W] = s.tag;
    b[B0_PORT_HI -: 2] = s.port;
    b[B0_FLAGS_HI -: 8] = s.flags;
    b[B0_LEN_HI -: 16] = s.payload_len;
    b[B0_WIN_HI -: 16] = s.window;
    b[B0_WSCALE_HI -: 4] = s.wscale;
    return b;
  endfunction

  function automatic logic [SEG_W-1:0] beat1(input segment_t s);
    logic [SEG_W-1:0] b;
    b[B1_SEQ_HI -: 32] = s.seq;
    b[B1_ACK_HI -: 32] = s.ack;
    b[B1_TIME_HI -: 32] = s.timestamp;
    return b;
  endfunction

  function automatic segment_t segment_from_beats(input logic [SEG_W-1:0] b0, input logic [SEG_W-1:0] b1);
    segment_t s;
    s.flow = b0[B0_FLOW_HI -: FLOW_W];
    s.dir = b0[B0_DIR];
    s.tag = b0[B0_TAG_HI -: TAG_W];
    s.port = b0[B0_PORT_HI -: 2];
    s.flags = b0[B0_FLAGS_HI -: 8];
    s.payload_len = b0[B0_LEN_HI -: 16];
    s.window = b0[B0_WIN_HI -: 16];
    s.wscale = b0[B0_WSCALE_HI -: 4];
    s.seq = b1[B1_SEQ_HI -: 32];
    s.ack = b1[B1_ACK_HI -: 32];
    s.timestamp = b1[B1_TIME_HI -: 32];
    return s;
  endfunction

  function automatic logic [RED_W-1:0] reduce_descriptor(input descriptor_t d, input logic [1:0] port, input logic [31:0] timestamp);
    segment_t s;
    s = slice_segment(d, port, timestamp);
    return {beat0(s), beat1(s)};
  endfunction

  function automatic logic [XBAR_W-1:0] xbar_beat(input logic [RED_W-1:0] reduced, input int k);
    return reduced[RED_W-1-XBAR_W*k -: XBAR_W];
  endfunction

  // event record fields
  function automatic logic [EVT_W-1:0] make_event(input logic [7:0] flags, input logic [1:0] port,
                                                  input logic [INDEX_W-1:0] index, input logic [15:0] length,
                                                  input logic [23:0] duration, input logic [31:0] number,
                                                  input logic [31:0] timestamp);
    logic [EVT_W-1:0] e;
    e = '0;
    e[E_FLAGS_HI -: 8] = flags;
    e[E_PORT_HI -: 2] = port;
    e[E_INDEX_HI -: INDEX_W] = index;
    e[E_LEN_HI -: 16] = length;
    e[E_STALL_HI -: 24] = duration;
    e[E_SEQ_HI -: 32] = number;
    e[E_TIME_HI -: 32] = timestamp;
    return e;
  endfunction

  function automatic logic [EVT_W-1:0] event_with_slice(input logic [EVT_W-1:0] e, input logic [1:0] slice);
    logic [EVT_W-1:0] r;
    r = e;
    r[E_SLICE_HI -: 2] = slice;
    return r;
  endfunction

  function automatic logic [CHAIN_W-1:0] event_chain_beat(input logic [EVT_W-1:0] e, input int k);
    return e[EVT_W-1-CHAIN_W*k -: CHAIN_W];
  endfunction

  function automatic string event_text(input logic [EVT_W-1:0] e);
    return $sformatf("flags=%02h slice=%0d port=%0d index=%0d len/win=%0d stall=%0d seq/ack=%08h time=%08h",
                     e[E_FLAGS_HI -: 8], e[E_SLICE_HI -: 2], e[E_PORT_HI -: 2], e[E_INDEX_HI -: INDEX_W],
                     e[E_LEN_HI -: 16], e[E_STALL_HI -: 24], e[E_SEQ_HI -: 32], e[E_TIME_HI -: 32]);
  endfunction

  function automatic string segment_text(input segment_t s);
    return $sformatf("flow=%0d dir=%0d tag=%04h port=%0d flags=%02h len=%0d win=%0d ws=%0d seq=%08h ack=%08h time=%08h",
                     s.flow, s.dir, s.tag, s.port, s.flags, s.payload_len, s.window, s.wscale, s.seq, s.ack,
                     s.timestamp);
  endfunction

  // serial compares
  function automatic logic seq_gt(input logic [31:0] a, input logic [31:0] b);
    return seq_lt(b, a);
  endfunction

  function automatic logic seq_le(input logic [31:0] a, input logic [31:0] b);
    return !seq_lt(b, a);
  endfunction

  // range list of one record
  function automatic logic range_holds(input logic [15:0] range_start, input logic [15:0] range_end,
                                       input logic [31:0] first, input logic [31:0] last);
    return range_end != 16'd0 && first >= {16'd0, range_start} && last <= {16'd0, range_end};
  endfunction

  // the edge moves to new_edge, and ranges that it reaches are taken into it
  function automatic record_t advance_edge(input record_t rec, input logic [31:0] new_edge);
    record_t r;
    logic [31:0] advance;
    logic [31:0] starts [2];
    logic [31:0] ends [2];
    logic keep [2];
    int kept;
    r = rec;
    advance = new_edge - rec.w0.edge_seq;
    starts[0] = {16'd0, rec.w1.r0_start};
    ends[0] = {16'd0, rec.w1.r0_end};
    starts[1] = {16'd0, rec.w1.r1_start};
    ends[1] = {16'd0, rec.w1.r1_end};
    keep[0] = rec.w1.r0_end != 16'd0;
    keep[1] = rec.w1.r1_end != 16'd0;

    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 2; i++) begin
        if (keep[i]) begin
          if (ends[i] <= advance) begin
            keep[i] = 1'b0;
          end else if (starts[i] <= advance) begin
            advance = ends[i];
            keep[i] = 1'b0;
          end
        end
      end
    end

    r.w0.edge_seq = rec.w0.edge_seq + advance;
    r.w1 = '0;
    kept = 0;
    for (int i = 0; i < 2; i++) begin
      if (keep[i]) begin
        if (kept == 0) begin
          r.w1.r0_start = 16'(starts[i] - advance);
          r.w1.r0_end = 16'(ends[i] - advance);
        end else begin
          r.w1.r1_start = 16'(starts[i] - advance);
          r.w1.r1_end = 16'(ends[i] - advance);
        end
        kept++;
      end
    end
    return r;
  endfunction

  // offsets beyond the 16-bit range are clipped, and a range that starts at the limit is dropped
  function automatic rec_word1_t insert_range(input rec_word1_t list, input logic [31:0] first, input logic [31:0] last);
    rec_word1_t out;
    logic [15:0] starts [3];
    logic [15:0] ends [3];
    logic [15:0] swap;
    logic [15:0] new_start;
    logic [15:0] new_end;
    int count;
    int merged;

    new_start = (first > 32'(RANGE_LIMIT)) ? RANGE_LIMIT : first[15:0];
    new_end = (last > 32'(RANGE_LIMIT)) ? RANGE_LIMIT : last[15:0];
    if (new_start >= RANGE_LIMIT) begin
      return list;
    end

    count = 0;
    if (list.r0_end != 16'd0) begin
      starts[count] = list.r0_start;
      ends[count] = list.r0_end;
      count++;
    end
    if (list.r1_end != 16'd0) begin
      starts[count] = list.r1_start;
      ends[count] = list.r1_end;
      count++;
    end
    starts[count] = new_start;
    ends[count] = new_end;
    count++;

    // sort by start
    for (int i = 0; i < count; i++) begin
      for (int j = 0; j < count - 1 - i; j++) begin
        if (starts[j] > starts[j + 1]) begin
          swap = starts[j];
          starts[j] = starts[j + 1];
          starts[j + 1] = swap;
          swap = ends[j];
          ends[j] = ends[j + 1];
          ends[j + 1] = swap;
        end
      end
    end

    // merge overlapping and adjacent ranges
    merged = 0;
    for (int i = 1; i < count; i++) begin
      if (starts[i] <= ends[merged]) begin
        if (ends[i] > ends[merged]) begin
          ends[merged] = ends[i];
        end
      end else begin
        merged++;
        starts[merged] = starts[i];
        ends[merged] = ends[i];
      end
    end

    out = '0;
    out.r0_start = starts[0];
    out.r0_end = ends[0];
    if (merged >= 1) begin
      out.r1_start = starts[1];
      out.r1_end = ends[1];
    end
    return out;
  endfunction

  // one slice, pass by pass
  class tfa_slice_model;

    record_t records [RECORDS];
    counters_t counters [RECORDS];
    bit present [RECORDS];
    logic [EVT_W-1:0] events [$];
    int unsigned passes;
    int unsigned data_passes;
    int unsigned receiver_passes;
    int unsigned event_count;

    function new();
      clear();
    endfunction

    // state after reset and record clearing
    function void clear();
      for (int i = 0; i < RECORDS; i++) begin
        records[i] = '0;
        counters[i] = '0;
        present[i] = 1'b0;
      end
      events.delete();
      passes = 0;
      data_passes = 0;
      receiver_passes = 0;
      event_count = 0;
    endfunction

    function bit makes_data_pass(input segment_t s);
      return s.payload_len != 16'd0 || s.flags[F_SYN];
    endfunction

    function bit makes_receiver_pass(input segment_t s);
      return s.flags[F_ACK] && present[record_index(s.flow, !s.dir)];
    endfunction

    // passes the segment would take in the present state
    function int pass_count(input segment_t s);
      return int'(makes_data_pass(s)) + int'(makes_receiver_pass(s));
    endfunction

    function void push_event(input logic [EVT_W-1:0] e);
      events.push_back(e);
      event_count++;
    endfunction

    function void data_pass(input segment_t s);
      logic [INDEX_W-1:0] index;
      logic [31:0] length;
      logic [31:0] seg_end;
      logic [31:0] edge_seq;
      logic [31:0] room;
      logic [7:0] flags;
      logic retransmit;
      logic out_of_order;
      logic stalled;
      logic probe;
      record_t r;
      counters_t c;

      index = record_index(s.flow, s.dir);
      length = 32'(s.payload_len) + 32'(s.flags[F_SYN]) + 32'(s.flags[F_FIN]);
      seg_end = s.seq + length;
      r = records[index];
      c = counters[index];
      flags = '0;
      present[index] = 1'b1;
      passes++;
      data_passes++;

      // a SYN that ends beyond the highest byte seen starts a new connection on the same 5-tuple
      if (!r.w2.valid || r.w2.tag != s.tag || (s.flags[F_SYN] && seq_gt(seg_end, r.w0.highest))) begin
        flags[EV_NEW_CONN] = 1'b1;
        flags[EV_REPLACED] = r.w2.valid && r.w2.tag != s.tag;
        r = '0;
        r.w0.edge_seq = seg_end;
        r.w0.highest = seg_end;
        r.w2.tag = s.tag;
        r.w2.valid = 1'b1;
        r.w2.dir = index[0];
        c = '0;
      end else begin
        edge_seq = r.w0.edge_seq;
        retransmit = seq_le(seg_end, edge_seq) || seq_lt(s.seq, edge_seq) ||
                     range_holds(r.w1.r0_start, r.w1.r0_end, s.seq - edge_seq, seg_end - edge_seq) ||
                     range_holds(r.w1.r1_start, r.w1.r1_end, s.seq - edge_seq, seg_end - edge_seq);
        out_of_order = seq_gt(s.seq, edge_seq) && !retransmit;
        room = {16'd0, r.w2.window} << r.w2.wscale;
        stalled = r.w2.win_valid && length != 32'd0 && seq_gt(seg_end, edge_seq)
                  && (seg_end - edge_seq) > room;
        flags[EV_RETRANSMIT] = retransmit;
        flags[EV_OUT_OF_ORDER] = out_of_order;
        flags[EV_WINDOW_STALLED] = stalled;

        // a one-byte pass into a zero window moves neither the edge nor the ranges, so a repeated probe stays
        // WINDOW_STALLED and only the receiver's acknowledgment moves the edge past it
        probe = r.w2.win_valid && r.w2.window == 16'd0 && length == 32'd1;
        if (!probe && seq_gt(seg_end, edge_seq) && seq_le(s.seq, edge_seq)) begin
          r = advance_edge(r, seg_end);
        end else if (!probe && seq_gt(s.seq, edge_seq)) begin
          r.w1 = insert_range(r.w1, s.seq - edge_seq, seg_end - edge_seq);
        end

        if (seq_gt(seg_end, r.w0.highest)) begin
          r.w0.highest = seg_end;
        end

        if (retransmit && c.retransmissions != 16'hffff) begin
          c.retransmissions++;
        end
        if (out_of_order && c.out_of_order != 16'hffff) begin
          c.out_of_order++;
        end
      end

      records[index] = r;
      counters[index] = c;
      if (flags != 8'd0) begin
        push_event(make_event(flags, s.port, index, s.payload_len, 24'd0, s.seq, s.timestamp));
      end
    endfunction

    function void receiver_pass(input segment_t s);
      logic [INDEX_W-1:0] index;
      logic [23:0] now;
      logic [23:0] duration;
      logic [32:0] total;
      logic [7:0] flags;
      record_t r;
      counters_t c;

      index = record_index(s.flow, !s.dir);
      passes++;
      receiver_passes++;
      r = records[index];
      c = counters[index];
      if (!r.w2.valid || r.w2.tag != s.tag) begin
        return;
      end

      flags = '0;
      duration = '0;
      now = s.timestamp[23:0];
      r.w2.window = s.window;
      r.w2.wscale = s.wscale;
      r.w2.win_valid = 1'b1;

      if (s.window == 16'd0 && !r.w2.stall_active) begin
        r.w2.stall_active = 1'b1;
        r.w2.stall_start = now;
        flags[EV_STALL_START] = 1'b1;
      end else if (s.window != 16'd0 && r.w2.stall_active) begin
        r.w2.stall_active = 1'b0;
        duration = now - r.w2.stall_start;
        total = {1'b0, c.stall_time_us} + {9'd0, duration};
        c.stall_time_us = total[32] ? 32'hffff_ffff : total[31:0];
        flags[EV_STALL_END] = 1'b1;
      end

      if (seq_gt(s.ack, r.w0.edge_seq) && seq_le(s.ack, r.w0.highest)) begin
        r = advance_edge(r, s.ack);
      end else if (seq_gt(s.ack, r.w0.edge_seq)) begin
        // the receiver holds data that the probe never saw: take its word
        r.w0.edge_seq = s.ack;
        r.w0.highest = s.ack;
        r.w1 = '0;
      end

      records[index] = r;
      counters[index] = c;
      if (flags != 8'd0) begin
        flags[EV_RECEIVER_PASS] = 1'b1;
        push_event(make_event(flags, s.port, index, s.window, duration, s.ack, s.timestamp));
      end
    endfunction

    // every pass of one segment, in issue order
    function void apply_segment(input segment_t s);
      if (makes_data_pass(s)) begin
        data_pass(s);
      end
      if (makes_receiver_pass(s)) begin
        receiver_pass(s);
      end
    endfunction

    function logic [31:0] cfg_read(input logic [CFG_ADDR_W-1:0] addr);
      logic [INDEX_W-1:0] index;
      index = addr[CFG_ADDR_W-1 -: INDEX_W];
      return cfg_word(records[index], counters[index], addr[2:0]);
    endfunction

    function record_t record_of(input logic [INDEX_W-1:0] index);
      return records[index];
    endfunction

    function counters_t counters_of(input logic [INDEX_W-1:0] index);
      return counters[index];
    endfunction

  endclass

endpackage
