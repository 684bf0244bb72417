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

  localparam logic [7:0] FLAG_FIN = 8'h01;
  localparam logic [7:0] FLAG_SYN = 8'h02;
  localparam logic [7:0] FLAG_RST = 8'h04;
  localparam logic [7:0] FLAG_PSH = 8'h08;
  localparam logic [7:0] FLAG_ACK = 8'h10;

  // event flag bytes
  localparam logic [7:0] EVENT_RETRANSMIT = 8'h01;
  localparam logic [7:0] EVENT_OUT_OF_ORDER = 8'h02;
  localparam logic [7:0] EVENT_NEW_CONN = 8'h20;
  localparam logic [7:0] EVENT_RECEIVER_STALL_START = 8'h88;
  localparam logic [7:0] EVENT_RECEIVER_STALL_END = 8'h90;

endpackage
