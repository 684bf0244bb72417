package tfa_pkg;

  // sizing
  localparam int EVENT_QUEUE_DEPTH = 4;
  localparam int SLICES = 4;
  localparam int PORTS = 4;
  localparam int RECORDS = 512;
  localparam int INDEX_W = 9;
  localparam int FLOW_W = 8;
  localparam int TAG_W = 16;
  localparam int SCAN_CHAINS = 16;

  // descriptor at the top ports
  localparam int DESC_W = 212;
  localparam int D_SRC_IP_HI = 211;
  localparam int D_DST_IP_HI = 179;
  localparam int D_SRC_PORT_HI = 147;
  localparam int D_DST_PORT_HI = 131;
  localparam int D_PROTO_HI = 115;
  localparam int D_SEQ_HI = 107;
  localparam int D_ACK_HI = 75;
  localparam int D_LEN_HI = 43;
  localparam int D_WIN_HI = 27;
  localparam int D_WSCALE_HI = 11;
  localparam int D_FLAGS_HI = 7;

  // tcp flags
  localparam int F_FIN = 0;
  localparam int F_SYN = 1;
  localparam int F_RST = 2;
  localparam int F_PSH = 3;
  localparam int F_ACK = 4;

  // reduced descriptor: crossbar beats and slice beats
  localparam int RED_W = 192;
  localparam int XBAR_W = 48;
  localparam int XBAR_BEATS = 4;
  localparam int SEG_W = 96;

  // slice beat 0
  localparam int B0_FLOW_HI = 95;
  localparam int B0_DIR = 87;
  localparam int B0_TAG_HI = 86;
  localparam int B0_PORT_HI = 70;
  localparam int B0_FLAGS_HI = 68;
  localparam int B0_LEN_HI = 60;
  localparam int B0_WIN_HI = 44;
  localparam int B0_WSCALE_HI = 28;

  // slice beat 1
  localparam int B1_SEQ_HI = 95;
  localparam int B1_ACK_HI = 63;
  localparam int B1_TIME_HI = 31;

  // event record
  localparam int EVT_W = 128;
  localparam int E_FLAGS_HI = 127;
  localparam int E_SLICE_HI = 119;
  localparam int E_PORT_HI = 117;
  localparam int E_INDEX_HI = 115;
  localparam int E_LEN_HI = 103;
  localparam int E_STALL_HI = 87;
  localparam int E_SEQ_HI = 63;
  localparam int E_TIME_HI = 31;

  // event flags
  localparam int EV_RETRANSMIT = 0;
  localparam int EV_OUT_OF_ORDER = 1;
  localparam int EV_WINDOW_STALLED = 2;
  localparam int EV_STALL_START = 3;
  localparam int EV_STALL_END = 4;
  localparam int EV_NEW_CONN = 5;
  localparam int EV_REPLACED = 6;
  localparam int EV_RECEIVER_PASS = 7;

  // merge chain
  localparam int CHAIN_W = 16;
  localparam int CHAIN_BEATS = EVT_W / CHAIN_W;

  // configuration path: slice and address east in two beats, the answer west in four
  localparam int CFG_ADDR_W = 12;
  localparam int CFG_REQ_W = 7;
  localparam int CFG_RSP_W = 8;
  localparam int CFG_RSP_BEATS = 32 / CFG_RSP_W;

  // one connection record, three 64-bit SRAM words
  typedef struct packed {
    logic [31:0] edge_seq;
    logic [31:0] highest;
  } rec_word0_t;

  typedef struct packed {
    logic [15:0] r0_start;
    logic [15:0] r0_end;
    logic [15:0] r1_start;
    logic [15:0] r1_end;
  } rec_word1_t;

  typedef struct packed {
    logic [15:0] window;
    logic [3:0] wscale;
    logic [15:0] tag;
    logic valid;
    logic win_valid;
    logic stall_active;
    logic dir;
    logic [23:0] stall_start;
  } rec_word2_t;

  typedef struct packed {
    logic [15:0] retransmissions;
    logic [15:0] out_of_order;
    logic [31:0] stall_time_us;
  } counters_t;

  typedef struct packed {
    rec_word0_t w0;
    rec_word1_t w1;
    rec_word2_t w2;
  } record_t;

  // word w of a record and its counters, as the configuration read returns it
  function automatic logic [31:0] cfg_word(input record_t rec, input counters_t cnt, input logic [2:0] w);
    logic [31:0] word;
    case (w)
      3'd0: word = rec.w0.edge_seq;
      3'd1: word = rec.w0.highest;
      3'd2: word = {rec.w1.r0_start, rec.w1.r0_end};
      3'd3: word = {rec.w1.r1_start, rec.w1.r1_end};
      3'd4: word = {rec.w2.window, rec.w2.tag};
      3'd5: word = {rec.w2.stall_start, rec.w2.wscale, rec.w2.valid, rec.w2.win_valid, rec.w2.stall_active, rec.w2.dir};
      3'd6: word = {cnt.retransmissions, cnt.out_of_order};
      default: word = cnt.stall_time_us;
    endcase
    return word;
  endfunction

  // crc-32, polynomial 0x04c11db7, msb first, start at all ones, no final inversion
  function automatic logic [31:0] flow_crc32(input logic [103:0] data);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hffff_ffff;
    for (int i = 103; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 32'h04c1_1db7;
      end
    end
    return crc;
  endfunction

  // serial-number compare, 32-bit
  function automatic logic seq_lt(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] diff;
    diff = a - b;
    return diff[31];
  endfunction

endpackage
