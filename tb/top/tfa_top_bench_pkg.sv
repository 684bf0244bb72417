package tfa_top_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import tfa_pkg::*;
  import tfa_model_pkg::*;

  // failures
  int bench_errors = 0;

  function automatic void fail(input string message);
    bench_errors++;
    $display("%0.3f ns: MISMATCH %s", $realtime, message);
    if (bench_errors == 1) begin
      $display("BENCH FAIL");
      $error("%s", message);
    end
  endfunction

  // wait states of a REC_WORD read with exp_ready held high, derived in the interface specification, section
  // Configuration read
  function automatic int read_wait_bound(input int slice, input real core_period_ns, input real ahb_period_ns);
    int records;
    int slice_cycles;
    int core_cycles;
    real bound_ns;

    // records that leave the saturated chain for each record of the slice
    records = slice < 2 ? 8 : (slice == 2 ? 4 : 2);

    // slot wait and read pipeline, then two event queue credits, each after one record of the slice leaves
    slice_cycles = 26 + 2 * (records * CHAIN_BEATS + 2);

    // ack of the request before, req synchronizer, request beats, answer beats and ack
    core_cycles = 3 + 2 + 9 + 2 * slice + slice_cycles;

    // two ahb_hclk cycles for the ack of the transfer before, one to raise req, four back
    bound_ns = 6.0 * ahb_period_ns + real'(core_cycles) * core_period_ns;
    return int'($floor(bound_ns / ahb_period_ns)) - 1;
  endfunction

  // the same draws in every simulator, so a seed repeats a run anywhere
  class bench_random;
    logic [63:0] state;

    function new(input int unsigned seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ ({32'd0, seed} * 64'hbf58_476d_1ce4_e5b9);
      if (state == 64'd0) begin
        state = 64'd1;
      end
      void'(word());
    endfunction

    function logic [31:0] word();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int unsigned below(input int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return word() % limit;
    endfunction

    function int range(input int low, input int high);
      return low + int'(below($unsigned(high - low + 1)));
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction
  endclass

  // one tcp connection, side 0 the client and side 1 the server
  class connection;
    logic [31:0] ip [2];
    logic [15:0] tcp_port [2];
    logic [7:0] protocol;
    int port;
    logic [1:0] slice;
    logic [FLOW_W-1:0] flow;
    logic [TAG_W-1:0] tag;
    int stage;
    logic [31:0] next_seq [2];
    logic [31:0] highest [2];
    logic [15:0] window [2];
    logic [3:0] wscale [2];
    bit closed [2];

    // range episode on one stream, ranges as absolute [start, end)
    int steps [$];
    int episode_side;
    bit near_open;
    bit far_open;
    logic [31:0] near_start;
    logic [31:0] near_end;
    logic [31:0] far_start;
    logic [31:0] far_end;
  endclass

  // steps of a range episode
  typedef enum int {
    STEP_OPEN,
    STEP_NEAR,
    STEP_FAR,
    STEP_INSIDE_NEAR,
    STEP_INSIDE_FAR,
    STEP_BELOW_NEAR,
    STEP_BELOW_FAR,
    STEP_GROW_NEAR,
    STEP_BETWEEN,
    STEP_BEYOND,
    STEP_ACK_GAP,
    STEP_ACK_NEAR,
    STEP_FILL_NEAR,
    STEP_FILL_FAR,
    STEP_BRIDGE,
    STEP_OLD
  } step_t;

  // weights of the segment kinds that the generator draws
  class traffic_profile;
    int data = 40;
    int ack = 25;
    int retransmit = 6;
    int out_of_order = 5;
    int far = 0;
    int window = 3;
    int probe = 2;
    int ack_jump = 2;
    int fin = 1;
    int rst = 1;
    int wild = 1;
    int syn = 1;
    int holes = 0;
    int pair = 0;
    int server_data = 25;
    int handshake = 70;
    int min_len = 1;
    int max_len = 6;
    int big_len = 0;
    int odd_scale = 2;
  endclass

  class traffic_generator;
    bench_random rng;
    traffic_profile profile;
    connection connections [PORTS][$];
    descriptor_t follow [PORTS][$];
    int owner [SLICES][1 << FLOW_W];

    function new(input bench_random source);
      rng = source;
      profile = new();
      for (int s = 0; s < SLICES; s++) begin
        for (int f = 0; f < (1 << FLOW_W); f++) begin
          owner[s][f] = -1;
        end
      end
    endfunction

    function descriptor_t endpoints(input connection c, input int side);
      descriptor_t d;
      d = '0;
      d.src_ip = c.ip[side];
      d.dst_ip = c.ip[1 - side];
      d.src_port = c.tcp_port[side];
      d.dst_port = c.tcp_port[1 - side];
      d.protocol = c.protocol;
      return d;
    endfunction

    function void draw_endpoints(input connection c);
      logic [31:0] word;
      word = rng.word();
      c.ip[0] = {8'd10, word[23:0]};
      word = rng.word();
      c.ip[1] = {8'd172, 4'd1, word[19:0]};
      word = rng.word();
      c.tcp_port[0] = 16'd1024 + word[15:0] % 16'd60000;
      c.tcp_port[1] = rng.chance(50) ? 16'd443 : 16'(rng.range(1, 1023));
      if (rng.chance(30)) begin
        c.ip[0] = c.ip[1] + 32'(rng.range(-3, 3));
      end
    endfunction

    function void start_streams(input connection c);
      for (int side = 0; side < 2; side++) begin
        c.next_seq[side] = rng.word();
        c.highest[side] = c.next_seq[side];
        c.window[side] = 16'(rng.range(1024, 65535));
        c.wscale[side] = 4'(rng.range(0, 9));
        c.closed[side] = 1'b0;
      end
      c.stage = rng.chance(profile.handshake) ? 0 : 2;
    endfunction

    // a connection on a flow that no other port owns, in one slice or any
    function connection add_connection(input int port, input int slice, input logic [7:0] protocol);
      connection c;
      logic [31:0] hash;
      for (int attempt = 0; attempt < 200000; attempt++) begin
        c = new();
        c.protocol = protocol;
        draw_endpoints(c);
        hash = flow_hash(endpoints(c, 0));
        if (slice >= 0 && int'(hash[1:0]) != slice) begin
          continue;
        end
        if (owner[hash[1:0]][hash[9:2]] != -1) begin
          continue;
        end
        c.port = port;
        c.slice = hash[1:0];
        c.flow = hash[9:2];
        c.tag = hash[25:10];
        owner[c.slice][c.flow] = port;
        start_streams(c);
        connections[port].push_back(c);
        return c;
      end
      fail($sformatf("no free flow found for port %0d slice %0d", port, slice));
      return null;
    endfunction

    // a second connection on the records of the first one with another tag, to force replacements
    function connection add_rival(input connection first);
      connection c;
      logic [31:0] hash;
      for (int attempt = 0; attempt < 400000; attempt++) begin
        c = new();
        c.protocol = first.protocol;
        draw_endpoints(c);
        hash = flow_hash(endpoints(c, 0));
        if (hash[9:0] != {first.flow, first.slice} || hash[25:10] == first.tag) begin
          continue;
        end
        c.port = first.port;
        c.slice = first.slice;
        c.flow = first.flow;
        c.tag = hash[25:10];
        start_streams(c);
        connections[first.port].push_back(c);
        return c;
      end
      fail($sformatf("no rival found for flow %0d of slice %0d", first.flow, first.slice));
      return null;
    endfunction

    function void forget_connections();
      for (int p = 0; p < PORTS; p++) begin
        connections[p].delete();
        follow[p].delete();
      end
    endfunction

    function logic [15:0] draw_length();
      if (profile.big_len > 0 && rng.chance(profile.big_len)) begin
        return 16'(rng.range(100, 1460));
      end
      return 16'(rng.range(profile.min_len, profile.max_len));
    endfunction

    function void new_window(input connection c, input int side);
      c.window[side] = 16'(rng.range(1, 65535));
      c.wscale[side] = rng.chance(profile.odd_scale) ? 4'd15 : 4'(rng.range(0, 14));
    endfunction

    function descriptor_t segment(input connection c, input int side, input logic [7:0] flags,
                                  input logic [31:0] seq, input logic [15:0] length,
                                  input logic [31:0] ack);
      descriptor_t d;
      d = endpoints(c, side);
      d.flags = flags;
      d.seq = seq;
      d.payload_len = length;
      d.ack = ack;
      d.window = c.closed[side] ? 16'd0 : c.window[side];
      d.wscale = c.wscale[side];
      return d;
    endfunction

    function void sent(input connection c, input int side, input logic [31:0] last);
      if (seq_gt(last, c.highest[side])) begin
        c.highest[side] = last;
      end
    endfunction

    function descriptor_t handshake(input connection c);
      descriptor_t d;
      if (c.stage == 0) begin
        d = segment(c, 0, 8'h02, c.next_seq[0], 16'd0, 32'd0);
        d.wscale = 4'd0;
        c.next_seq[0] += 1;
      end else begin
        d = segment(c, 1, 8'h12, c.next_seq[1], 16'd0, c.next_seq[0]);
        d.wscale = 4'd0;
        c.next_seq[1] += 1;
      end
      sent(c, c.stage, c.next_seq[c.stage]);
      c.stage++;
      return d;
    endfunction

    // anything at all, for flows of other protocols and odd segments
    function descriptor_t wild(input connection c, input int side);
      descriptor_t d;
      logic [31:0] word;
      d = endpoints(c, side);
      word = rng.word();
      d.flags = word[7:0];
      d.wscale = word[11:8];
      d.window = rng.chance(20) ? 16'd0 : word[31:16];
      d.seq = c.next_seq[side] + 32'(rng.range(-3000, 3000));
      d.ack = c.next_seq[1 - side] + 32'(rng.range(-3000, 3000));
      d.payload_len = rng.chance(30) ? 16'd0 : draw_length();
      return d;
    endfunction

    // in-order data up to last, which takes in every range that it reaches
    function descriptor_t in_order(input connection c, input int side, input logic [31:0] last);
      descriptor_t d;
      d = segment(c, side, 8'h18, c.next_seq[side], 16'(last - c.next_seq[side]), c.next_seq[1 - side]);
      c.next_seq[side] = last;
      sent(c, side, last);
      absorb(c, side);
      return d;
    endfunction

    function void absorb(input connection c, input int side);
      if (c.near_open && seq_le(c.near_start, c.next_seq[side])) begin
        if (seq_gt(c.near_end, c.next_seq[side])) begin
          c.next_seq[side] = c.near_end;
        end
        c.near_open = 1'b0;
      end
      if (c.far_open && seq_le(c.far_start, c.next_seq[side])) begin
        if (seq_gt(c.far_end, c.next_seq[side])) begin
          c.next_seq[side] = c.far_end;
        end
        c.far_open = 1'b0;
      end
      if (!c.near_open && c.far_open) begin
        c.near_start = c.far_start;
        c.near_end = c.far_end;
        c.near_open = 1'b1;
        c.far_open = 1'b0;
      end
    endfunction

    function descriptor_t out_of_order(input connection c, input int side, input logic [31:0] first,
                                       input logic [31:0] last);
      sent(c, side, last);
      return segment(c, side, 8'h18, first, 16'(last - first), c.next_seq[1 - side]);
    endfunction

    // the receiver of the stream acknowledges up to point
    function descriptor_t receiver_ack(input connection c, input int side, input logic [31:0] point);
      c.next_seq[side] = point;
      absorb(c, side);
      return segment(c, 1 - side, 8'h10, c.next_seq[1 - side], 16'd0, point);
    endfunction

    // holes, ranges that fill them, retransmissions inside and around them, then fills that take them in
    function void plan_episode(input connection c);
      step_t extras [8];
      step_t later [4];
      extras = '{STEP_INSIDE_NEAR, STEP_INSIDE_FAR, STEP_BELOW_NEAR, STEP_BELOW_FAR, STEP_GROW_NEAR, STEP_BETWEEN,
                 STEP_BEYOND, STEP_ACK_GAP};
      later = '{STEP_INSIDE_NEAR, STEP_BELOW_NEAR, STEP_OLD, STEP_BELOW_NEAR};
      c.steps.delete();
      c.episode_side = int'(rng.below(2));
      c.near_open = 1'b0;
      c.far_open = 1'b0;
      c.steps.push_back(STEP_OPEN);
      c.steps.push_back(STEP_NEAR);
      if (rng.chance(50)) begin
        c.steps.push_back(STEP_BELOW_NEAR);
      end
      c.steps.push_back(STEP_FAR);
      repeat (rng.range(0, 3)) begin
        c.steps.push_back(extras[rng.below(8)]);
      end
      case (rng.below(5))
        0: c.steps.push_back(STEP_FILL_NEAR);
        1: c.steps.push_back(STEP_ACK_NEAR);
        2: c.steps.push_back(STEP_BRIDGE);
        3: c.steps.push_back(STEP_FILL_FAR);
        default: begin
          c.steps.push_back(STEP_ACK_GAP);
          c.steps.push_back(STEP_FILL_NEAR);
        end
      endcase
      repeat (rng.range(1, 3)) begin
        c.steps.push_back(later[rng.below(4)]);
      end
      c.steps.push_back(STEP_FILL_NEAR);
    endfunction

    // one step of the episode, or nothing when the ranges do not allow it
    function bit episode_step(input connection c, input step_t step, output descriptor_t d);
      int side;
      logic [31:0] edge_seq;
      logic [31:0] first;
      logic [31:0] last;
      int size;
      int room;

      side = c.episode_side;
      edge_seq = c.next_seq[side];
      size = int'(c.near_end - c.near_start);
      room = c.far_open ? int'(c.far_start - c.near_end) : 0;
      d = '0;
      case (step)
        STEP_OPEN: begin
          d = in_order(c, side, edge_seq + 32'(rng.range(1, 3)));
          return 1'b1;
        end
        STEP_NEAR: begin
          if (c.near_open) begin
            return 1'b0;
          end
          c.near_start = edge_seq + 32'(rng.range(2, 400));
          c.near_end = c.near_start + 32'(rng.range(1, 300));
          c.near_open = 1'b1;
          d = out_of_order(c, side, c.near_start, c.near_end);
          return 1'b1;
        end
        STEP_FAR: begin
          if (!c.near_open || c.far_open) begin
            return 1'b0;
          end
          c.far_start = c.near_end + 32'(rng.range(2, 400));
          c.far_end = c.far_start + 32'(rng.range(1, 300));
          c.far_open = 1'b1;
          d = out_of_order(c, side, c.far_start, c.far_end);
          return 1'b1;
        end
        STEP_INSIDE_NEAR, STEP_INSIDE_FAR: begin
          if (step == STEP_INSIDE_FAR && c.far_open) begin
            first = c.far_start;
            size = int'(c.far_end - c.far_start);
          end else if (c.near_open) begin
            first = c.near_start;
          end else begin
            return 1'b0;
          end
          last = first + 32'(rng.range(1, size));
          first = first + 32'(rng.range(0, int'(last - first) - 1));
          d = out_of_order(c, side, first, last);
          return 1'b1;
        end
        STEP_BELOW_NEAR: begin
          // starts one byte below the range and ends inside it, so it is out of order and never inside
          if (!c.near_open || !seq_gt(c.near_start - 32'd1, edge_seq)) begin
            return 1'b0;
          end
          c.near_start = c.near_start - 32'd1;
          d = out_of_order(c, side, c.near_start, c.near_start + 32'(rng.range(1, size + 1)));
          return 1'b1;
        end
        STEP_BELOW_FAR: begin
          if (!c.far_open || room < 2) begin
            return 1'b0;
          end
          size = int'(c.far_end - c.far_start);
          c.far_start = c.far_start - 32'd1;
          d = out_of_order(c, side, c.far_start, c.far_start + 32'(rng.range(1, size + 1)));
          return 1'b1;
        end
        STEP_GROW_NEAR: begin
          if (!c.near_open || (c.far_open && room < 2)) begin
            return 1'b0;
          end
          first = c.near_end;
          c.near_end = c.near_end + 32'(rng.range(1, c.far_open ? (room - 1 < 300 ? room - 1 : 300) : 300));
          d = out_of_order(c, side, first, c.near_end);
          return 1'b1;
        end
        STEP_BETWEEN: begin
          // a third range between the two, so the record drops the far one
          if (!c.far_open || room < 3) begin
            return 1'b0;
          end
          first = c.near_end + 32'(rng.range(1, room - 2));
          last = first + 32'(rng.range(1, int'(c.far_start - first) - 1));
          c.far_start = first;
          c.far_end = last;
          d = out_of_order(c, side, first, last);
          return 1'b1;
        end
        STEP_BEYOND: begin
          if (!c.far_open) begin
            return 1'b0;
          end
          first = c.far_end + 32'(rng.range(1, 400));
          d = out_of_order(c, side, first, first + 32'(rng.range(1, 300)));
          return 1'b1;
        end
        STEP_ACK_GAP: begin
          if (!c.near_open || int'(c.near_start - edge_seq) < 2) begin
            return 1'b0;
          end
          d = receiver_ack(c, side, edge_seq + 32'(rng.range(1, int'(c.near_start - edge_seq) - 1)));
          return 1'b1;
        end
        STEP_ACK_NEAR: begin
          if (!c.near_open) begin
            return 1'b0;
          end
          d = receiver_ack(c, side, c.near_start + 32'(rng.range(0, size)));
          return 1'b1;
        end
        STEP_FILL_NEAR, STEP_FILL_FAR: begin
          if (step == STEP_FILL_FAR && c.far_open) begin
            last = c.far_start + 32'(rng.range(0, int'(c.far_end - c.far_start)));
          end else if (c.near_open) begin
            last = c.near_start + 32'(rng.range(0, size));
          end else begin
            last = edge_seq + 32'(rng.range(1, 300));
          end
          d = in_order(c, side, last);
          return 1'b1;
        end
        STEP_BRIDGE: begin
          if (!c.far_open) begin
            return 1'b0;
          end
          d = out_of_order(c, side, c.near_end, c.far_start);
          c.near_end = c.far_end;
          c.far_open = 1'b0;
          return 1'b1;
        end
        default: begin
          first = edge_seq - 32'(rng.range(1, 300));
          d = segment(c, side, 8'h18, first, 16'(rng.range(1, int'(edge_seq - first))), c.next_seq[1 - side]);
          return 1'b1;
        end
      endcase
    endfunction

    function descriptor_t next_episode_step(input connection c);
      descriptor_t d;
      while (c.steps.size() > 0) begin
        if (episode_step(c, step_t'(c.steps.pop_front()), d)) begin
          return d;
        end
      end
      return in_order(c, c.episode_side, c.next_seq[c.episode_side] + 32'd1);
    endfunction

    function descriptor_t next_descriptor(input int port);
      connection c;
      descriptor_t d;
      int side;
      int other;
      int pick;
      logic [15:0] length;
      logic [31:0] seq;

      if (follow[port].size() > 0) begin
        return follow[port].pop_front();
      end
      c = connections[port][rng.below(connections[port].size())];
      if (c.protocol != 8'd6) begin
        return wild(c, rng.below(2));
      end

      // the synchronize and its answer back to back, so the answer's receiver pass meets the pass that creates
      // its record, now and then with a zero window that makes an event of it
      if (c.stage == 0 && rng.chance(profile.pair)) begin
        d = handshake(c);
        c.closed[1] = rng.chance(50);
        follow[port].push_back(handshake(c));
        return d;
      end
      if (c.stage < 2) begin
        return handshake(c);
      end
      if (c.steps.size() > 0) begin
        return next_episode_step(c);
      end

      side = rng.chance(profile.server_data) ? 1 : 0;
      other = 1 - side;
      length = draw_length();
      pick = rng.below(profile.data + profile.ack + profile.retransmit + profile.out_of_order + profile.far +
                       profile.window + profile.probe + profile.ack_jump + profile.fin + profile.rst +
                       profile.wild + profile.syn + profile.holes);

      if (pick < profile.holes) begin
        plan_episode(c);
        return next_episode_step(c);
      end
      pick -= profile.holes;

      // in-order data, acknowledging the other stream
      if (pick < profile.data) begin
        d = segment(c, side, rng.chance(50) ? 8'h18 : 8'h10, c.next_seq[side], length, c.next_seq[other]);
        c.next_seq[side] += 32'(length);
        sent(c, side, c.next_seq[side]);
        return d;
      end
      pick -= profile.data;

      // pure acknowledgment, now and then a duplicate or an old one
      if (pick < profile.ack) begin
        seq = c.next_seq[other];
        if (rng.chance(10)) begin
          seq -= 32'(rng.range(1, 2000));
        end
        return segment(c, side, 8'h10, c.next_seq[side], 16'd0, seq);
      end
      pick -= profile.ack;

      if (pick < profile.retransmit) begin
        seq = c.next_seq[side] - 32'(rng.range(1, 2500));
        if (length == 16'd0) begin
          length = 16'd1;
        end
        return segment(c, side, 8'h18, seq, length, c.next_seq[other]);
      end
      pick -= profile.retransmit;

      // a hole in front of the edge
      if (pick < profile.out_of_order) begin
        seq = c.next_seq[side] + 32'(rng.range(1, 4000));
        if (length == 16'd0) begin
          length = 16'd1;
        end
        sent(c, side, seq + 32'(length));
        return segment(c, side, 8'h18, seq, length, c.next_seq[other]);
      end
      pick -= profile.out_of_order;

      // beyond the 16-bit offsets of the range list
      if (pick < profile.far) begin
        seq = c.next_seq[side] + 32'(rng.range(60000, 400000));
        if (length == 16'd0) begin
          length = 16'd1;
        end
        sent(c, side, seq + 32'(length));
        return segment(c, side, 8'h10, seq, length, c.next_seq[other]);
      end
      pick -= profile.far;

      // zero window opened or closed by the receiver side
      if (pick < profile.window) begin
        c.closed[side] = !c.closed[side];
        if (!c.closed[side]) begin
          new_window(c, side);
        end
        return segment(c, side, 8'h10, c.next_seq[side], 16'd0, c.next_seq[other]);
      end
      pick -= profile.window;

      // one byte past a closed window
      if (pick < profile.probe) begin
        d = segment(c, side, 8'h10, c.next_seq[side], 16'd1, c.next_seq[other]);
        c.next_seq[side] += 32'd1;
        sent(c, side, c.next_seq[side]);
        return d;
      end
      pick -= profile.probe;

      // the receiver acknowledges data that the probe did not see
      if (pick < profile.ack_jump) begin
        c.next_seq[other] = c.highest[other];
        return segment(c, side, 8'h10, c.next_seq[side], 16'd0, c.highest[other]);
      end
      pick -= profile.ack_jump;

      if (pick < profile.fin) begin
        d = segment(c, side, 8'h11, c.next_seq[side], 16'd0, c.next_seq[other]);
        c.next_seq[side] += 32'd1;
        sent(c, side, c.next_seq[side]);
        return d;
      end
      pick -= profile.fin;

      if (pick < profile.rst) begin
        return segment(c, side, 8'h04, c.next_seq[side], 16'd0, 32'd0);
      end
      pick -= profile.rst;

      if (pick < profile.wild) begin
        return wild(c, side);
      end

      // a new synchronize on a known record
      c.next_seq[side] = rng.word();
      d = segment(c, side, 8'h02, c.next_seq[side], 16'd0, 32'd0);
      d.wscale = 4'd0;
      c.next_seq[side] += 32'd1;
      c.highest[side] = c.next_seq[side];
      return d;
    endfunction
  endclass

  // an accepted descriptor waiting for its passes to be modelled
  typedef struct {
    segment_t segment;
    longint cycle;
  } pending_t;

  // expected export records, from the model, per slice and ingress port
  class export_scoreboard;
    tfa_slice_model model [SLICES];
    tfa_slice_model trial;
    pending_t pending [SLICES][PORTS][$];
    logic [EVT_W-1:0] expected [SLICES][PORTS][$];
    longint unsigned accepted [PORTS];
    longint unsigned exported;
    longint unsigned slice_events [SLICES];
    longint unsigned flag_counts [8];
    longint unsigned segments;

    // timebase: a stamp is (cycle + offset) / divisor, for one offset in the window
    bit time_known;
    int divisor;
    longint offset_low;
    longint offset_high;

    function new();
      for (int s = 0; s < SLICES; s++) begin
        model[s] = new();
      end
      trial = new();
      // the core leaves reset a fixed number of edges after the rst_n release, so one window serves every reset
      offset_low = -32;
      offset_high = 16;
      core_reset();
    endfunction

    function void core_reset();
      for (int s = 0; s < SLICES; s++) begin
        model[s].clear();
        slice_events[s] = 0;
        for (int p = 0; p < PORTS; p++) begin
          pending[s][p].delete();
          expected[s][p].delete();
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        accepted[p] = 0;
      end
      exported = 0;
      time_known = 1'b1;
      divisor = 115;
    endfunction

    function void timebase_changed();
      time_known = 1'b0;
    endfunction

    function void accept(input int port, input logic [DESC_W-1:0] data, input longint cycle);
      descriptor_t d;
      pending_t entry;
      d = unpack_descriptor(data);
      entry.segment = slice_segment(d, 2'(port), 32'd0);
      entry.cycle = cycle;
      pending[descriptor_slice(d)][port].push_back(entry);
      accepted[port]++;
      segments++;
    endfunction

    function logic [31:0] guess_time(input longint cycle);
      if (!time_known) begin
        return 32'd0;
      end
      return 32'((cycle + offset_low + longint'(divisor)) / longint'(divisor) - 1);
    endfunction

    // whether the passes of a segment make a record, found on a copy of the two records it can touch
    function bit makes_event(input int slice, input segment_t s);
      logic [INDEX_W-1:0] index;
      for (int side = 0; side < 2; side++) begin
        index = record_index(s.flow, 1'(side));
        trial.records[index] = model[slice].records[index];
        trial.counters[index] = model[slice].counters[index];
        trial.present[index] = model[slice].present[index];
      end
      trial.events.delete();
      trial.apply_segment(s);
      return trial.events.size() != 0;
    endfunction

    function void check_time(input longint cycle, input logic [31:0] stamp, input string what);
      longint low;
      longint high;
      if (!time_known) begin
        return;
      end
      low = longint'(stamp) * longint'(divisor) - cycle;
      high = low + longint'(divisor) - 1;
      if (low < offset_low) begin
        low = offset_low;
      end
      if (high > offset_high) begin
        high = offset_high;
      end
      if (low > high) begin
        fail($sformatf("%s: timestamp %0d does not fit the timebase (accepted %0d cycles after reset, stamp offsets %0d..%0d so far, %0d cycles a microsecond)",
                       what, stamp, cycle, offset_low, offset_high, divisor));
        return;
      end
      offset_low = low;
      offset_high = high;
    endfunction

    // TIME is read somewhere between the start and the end of its transfer, a few cycles from the stamps
    function void check_time_register(input longint first_cycle, input longint last_cycle, input logic [31:0] value);
      longint low;
      longint high;
      if (!time_known) begin
        return;
      end
      low = (first_cycle + offset_low - 8) / longint'(divisor);
      high = (last_cycle + offset_high + 8) / longint'(divisor);
      if (longint'(value) < low || longint'(value) > high) begin
        fail($sformatf("TIME reads %0d, expected %0d to %0d from the read's cycles %0d to %0d after reset",
                       value, low, high, first_cycle, last_cycle));
      end
    endfunction

    function void apply(input int slice, input int port, input pending_t entry);
      model[slice].apply_segment(entry.segment);
      while (model[slice].events.size() > 0) begin
        expected[slice][port].push_back(event_with_slice(model[slice].events.pop_front(), 2'(slice)));
      end
    endfunction

    function void record(input logic [EVT_W-1:0] data);
      int slice;
      int port;
      pending_t entry;
      logic [EVT_W-1:0] want;

      slice = int'(data[E_SLICE_HI -: 2]);
      port = int'(data[E_PORT_HI -: 2]);
      exported++;
      slice_events[slice]++;

      // model the slice and port in order up to the next segment that makes a record, with this record's stamp
      while (expected[slice][port].size() == 0 && pending[slice][port].size() > 0) begin
        entry = pending[slice][port].pop_front();
        entry.segment.timestamp = guess_time(entry.cycle);
        if (makes_event(slice, entry.segment)) begin
          check_time(entry.cycle, data[E_TIME_HI -: 32], $sformatf("record of slice %0d port %0d", slice, port));
          entry.segment.timestamp = data[E_TIME_HI -: 32];
        end
        apply(slice, port, entry);
      end

      if (expected[slice][port].size() == 0) begin
        fail($sformatf("unexpected export record %s", event_text(data)));
        return;
      end
      want = expected[slice][port].pop_front();
      if (data !== want) begin
        fail($sformatf("export record %s, expected %s", event_text(data), event_text(want)));
      end
      for (int f = 0; f < 8; f++) begin
        if (data[E_FLAGS_HI - 7 + f]) begin
          flag_counts[f]++;
        end
      end
    endfunction

    // at rest every segment has been modelled, and one that makes a record must have been seen
    function void flush();
      pending_t entry;
      bit reported;
      for (int s = 0; s < SLICES; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          reported = 1'b0;
          while (pending[s][p].size() > 0) begin
            entry = pending[s][p].pop_front();
            entry.segment.timestamp = guess_time(entry.cycle);
            if (makes_event(s, entry.segment) && !reported) begin
              fail($sformatf("no export record for segment %s of slice %0d", segment_text(entry.segment), s));
              reported = 1'b1;
            end
            apply(s, p, entry);
          end
          if (expected[s][p].size() > 0 && !reported) begin
            fail($sformatf("export record missing: %s", event_text(expected[s][p][0])));
          end
          expected[s][p].delete();
        end
      end
    endfunction

    function int waiting();
      int total;
      total = 0;
      for (int s = 0; s < SLICES; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          total += expected[s][p].size();
        end
      end
      return total;
    endfunction

    function logic [31:0] word_of(input int slice, input logic [INDEX_W-1:0] index, input int w);
      return model[slice].cfg_read({index, 3'(w)});
    endfunction

    function string flag_summary();
      return $sformatf("retransmit %0d, out of order %0d, window stalled %0d, stall start %0d, stall end %0d, new %0d, replaced %0d, receiver %0d",
                       flag_counts[EV_RETRANSMIT], flag_counts[EV_OUT_OF_ORDER], flag_counts[EV_WINDOW_STALLED],
                       flag_counts[EV_STALL_START], flag_counts[EV_STALL_END], flag_counts[EV_NEW_CONN],
                       flag_counts[EV_REPLACED], flag_counts[EV_RECEIVER_PASS]);
    endfunction
  endclass

endpackage
