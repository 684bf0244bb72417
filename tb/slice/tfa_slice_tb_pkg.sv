package tfa_slice_tb_pkg;

  import tfa_pkg::*;
  import tfa_model_pkg::*;

  // xorshift generator, so that every simulator draws the same stimulus from one seed
  class bench_rng;

    longint unsigned state;

    function new(input longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 64'd0) begin
        state = 64'd1;
      end
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int unsigned below(input int unsigned n);
      longint unsigned draw;
      draw = next() >> 32;
      return int'(draw % longint'(n));
    endfunction

    function int range(input int low, input int high);
      return low + int'(below(int'(high - low + 1)));
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word();
      return next() >> 32;
    endfunction

  endclass

  // one segment on the slice port, with the idle cycles before each beat
  typedef struct {
    segment_t seg;
    int gap;
    int split;
  } job_t;

  // one tcp connection, both one-way streams of it
  typedef struct {
    logic [FLOW_W-1:0] flow;
    logic [TAG_W-1:0] tag;
    logic [1:0] port;
  } connection_t;

  // one step of a directed case: a segment with the event it makes, or a check of record words
  typedef struct {
    int kind;
    bit stated;
    segment_t seg;
    logic [7:0] flags;
    logic [23:0] duration;
    logic [INDEX_W-1:0] index;
    int word;
    logic [127:0] value;
  } step_t;

  localparam int STEP_DATA = 0;
  localparam int STEP_WINDOW = 1;
  localparam int STEP_LIST = 2;
  localparam int STEP_WORD = 3;

  localparam logic [7:0] FLAG_FIN = 8'h01;
  localparam logic [7:0] FLAG_SYN = 8'h02;
  localparam logic [7:0] FLAG_RST = 8'h04;
  localparam logic [7:0] FLAG_PSH = 8'h08;
  localparam logic [7:0] FLAG_ACK = 8'h10;

  // event flag bytes
  localparam logic [7:0] EVENT_RETRANSMIT = 8'h01;
  localparam logic [7:0] EVENT_OUT_OF_ORDER = 8'h02;
  localparam logic [7:0] EVENT_WINDOW_STALLED = 8'h04;
  localparam logic [7:0] EVENT_REPLACED = 8'h40;
  localparam logic [7:0] EVENT_NEW_CONN = 8'h20;
  localparam logic [7:0] EVENT_RECEIVER_STALL_START = 8'h88;
  localparam logic [7:0] EVENT_RECEIVER_STALL_END = 8'h90;

  // the steps of a directed case, made before the case runs. As methods of a class they stay out of line in
  // simulators that inline every task and function of a module, where a case's many calls would copy their code.
  class case_steps;

    step_t queue [$];
    logic [31:0] stamp;

    function void clear(input logic [31:0] start);
      queue.delete();
      stamp = start;
    endfunction

    // data on side 0 of a connection, and the receiver's word on side 1 through the next port
    function segment_t segment(input connection_t c, input logic side, input logic [7:0] flags,
                               input logic [31:0] seq, input int length, input logic [31:0] ack,
                               input logic [15:0] window, input logic [3:0] wscale);
      segment_t s;
      s.flow = c.flow;
      s.dir = side;
      s.tag = c.tag;
      s.port = side ? c.port + 2'd1 : c.port;
      s.flags = flags;
      s.payload_len = 16'(length);
      s.window = window;
      s.wscale = wscale;
      s.seq = seq;
      s.ack = ack;
      s.timestamp = stamp;
      return s;
    endfunction

    function void add(input int kind, input segment_t s, input logic [7:0] flags, input logic [23:0] duration);
      step_t step;
      step.kind = kind;
      step.stated = 1'b1;
      step.seg = s;
      step.flags = flags;
      step.duration = duration;
      step.index = '0;
      step.word = 0;
      step.value = '0;
      queue.push_back(step);
      stamp = stamp + 32'd1;
    endfunction

    function void data(input connection_t c, input logic [7:0] flags, input logic [31:0] seq, input int length,
                       input logic [7:0] event_flags);
      add(STEP_DATA, segment(c, 1'b0, flags, seq, length, 32'd0, 16'hffff, 4'd0), event_flags, 24'd0);
    endfunction

    function void window(input connection_t c, input logic [31:0] ack, input logic [15:0] size,
                         input logic [3:0] wscale, input logic [7:0] event_flags, input logic [23:0] duration);
      add(STEP_WINDOW, segment(c, 1'b1, FLAG_ACK, 32'h0000_0777, 0, ack, size, wscale), event_flags, duration);
    endfunction

    // a new record at isn + 1 and a zero window with the given scale, returning the start of its stall
    function logic [23:0] close(input connection_t c, input logic [31:0] isn, input logic [3:0] wscale);
      logic [23:0] start;
      data(c, FLAG_SYN, isn, 0, EVENT_NEW_CONN);
      start = stamp[23:0];
      window(c, isn + 32'd1, 16'd0, wscale, EVENT_RECEIVER_STALL_START, 24'd0);
      return start;
    endfunction

    // a stated check is made in both spacings, a midway one only in spaced cases
    function void list(input bit stated, input logic [INDEX_W-1:0] index, input logic [31:0] edge_seq,
                       input logic [31:0] highest, input logic [31:0] r0, input logic [31:0] r1);
      step_t step;
      step.kind = STEP_LIST;
      step.stated = stated;
      step.flags = 8'd0;
      step.duration = 24'd0;
      step.index = index;
      step.word = 0;
      step.value = {edge_seq, highest, r0, r1};
      queue.push_back(step);
    endfunction

    function void word(input bit stated, input logic [INDEX_W-1:0] index, input int number,
                       input logic [31:0] value);
      step_t step;
      step.kind = STEP_WORD;
      step.stated = stated;
      step.flags = 8'd0;
      step.duration = 24'd0;
      step.index = index;
      step.word = number;
      step.value = {96'd0, value};
      queue.push_back(step);
    endfunction

  endclass

endpackage
