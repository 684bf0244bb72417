module tfa_ingress
  import tfa_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic [31:0]       time_us,

  // descriptor link
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [DESC_W-1:0] desc_data,
  output logic              accepted,

  // crossbar source end
  output logic              xbar_req,
  output logic [1:0]        xbar_slice,
  input  logic              xbar_grant,
  output logic              xbar_valid,
  output logic [XBAR_W-1:0] xbar_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam int HASH_IN_W = 104;
  localparam int HASH_W = 26;

  typedef logic [HASH_W-1:0][HASH_IN_W-1:0] hash_masks_t;

  // flow_crc32 is affine and is evaluated here into one mask per hash bit, because its loop form was built as a deep xor chain
  function automatic hash_masks_t make_hash_masks();
    hash_masks_t masks;
    logic [31:0] column;
    for (int i = 0; i < HASH_IN_W; i++) begin
      column = flow_crc32(HASH_IN_W'(1) << i) ^ flow_crc32('0);
      for (int j = 0; j < HASH_W; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0] HASH_ZERO = flow_crc32('0);
  localparam hash_masks_t HASH_MASKS = make_hash_masks();

  typedef struct packed {
    logic [1:0]        slice;
    logic [FLOW_W-1:0] flow;
    logic              dir;
    logic [TAG_W-1:0]  tag;
    logic [7:0]        flags;
    logic [15:0]       payload_len;
    logic [15:0]       window;
    logic [3:0]        wscale;
    logic [SEG_W-1:0]  tail;
  } entry_t;

  typedef enum logic [1:0] {
    SOURCE_IDLE,
    SOURCE_REQUEST,
    SOURCE_SEND
  } source_state_t;

  logic              accept;
  logic              desc_clk;
  logic [DESC_W-1:0] desc;
  logic [31:0]       stamp;
  logic              desc_loaded;
  logic              port_dir;

  logic [31:0] src_ip;
  logic [31:0] dst_ip;
  logic [15:0] src_port;
  logic [15:0] dst_port;
  logic [7:0]  protocol;
  logic [3:0]  wscale;
  logic [47:0] endpoint_a;
  logic [47:0] endpoint_b;
  logic [5:0]  byte_greater;
  logic [5:0]  byte_equal;
  logic        dir;
  logic [31:0] lo_ip;
  logic [31:0] hi_ip;
  logic [15:0] lo_port;
  logic [15:0] hi_port;
  logic [HASH_IN_W-1:0] hash_in;
  logic [HASH_W-1:0] hash;
  logic [HASH_W-1:0] hash_held;
  logic              hash_loaded;
  entry_t      reduced;

  entry_t      queue [QUEUE_DEPTH];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;
  logic [2:0]  occupancy;
  logic        pop;
  entry_t      head;
  logic [SEG_W-1:0] head_beat0;

  source_state_t state;
  logic          grant_seen;
  logic [1:0]    beat_index;
  logic          beat_load;
  logic [XBAR_W-1:0] beat;
  logic          beat_clk;

  // endpoint order, found ahead of the register to keep the wide dir fanout off the hash path
  assign endpoint_a = {desc_data[D_SRC_IP_HI -: 32], desc_data[D_SRC_PORT_HI -: 16]};
  assign endpoint_b = {desc_data[D_DST_IP_HI -: 32], desc_data[D_DST_PORT_HI -: 16]};

  // byte compares, because a plain 48-bit compare was built as a ripple chain
  for (genvar k = 0; k < 6; k++) begin : gen_compare
    assign byte_greater[k] = endpoint_a[8*k +: 8] > endpoint_b[8*k +: 8];
    assign byte_equal[k] = endpoint_a[8*k +: 8] == endpoint_b[8*k +: 8];
  end

  always_comb begin
    port_dir = 1'b0;
    for (int k = 0; k < 6; k++) begin
      port_dir = byte_greater[k] || (byte_equal[k] && port_dir);
    end
  end

  // descriptor register
  assign accept = desc_valid & desc_ready;

  tfa_clock_gate u_desc_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc <= desc_data;
    stamp <= time_us;
    dir <= port_dir;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_loaded <= 1'b0;
    end else begin
      desc_loaded <= accept;
    end
  end

  assign accepted = desc_loaded;

  // flow hash
  assign src_ip = desc[D_SRC_IP_HI -: 32];
  assign dst_ip = desc[D_DST_IP_HI -: 32];
  assign src_port = desc[D_SRC_PORT_HI -: 16];
  assign dst_port = desc[D_DST_PORT_HI -: 16];
  assign protocol = desc[D_PROTO_HI -: 8];
  assign lo_ip = dir ? dst_ip : src_ip;
  assign hi_ip = dir ? src_ip : dst_ip;
  assign lo_port = dir ? dst_port : src_port;
  assign hi_port = dir ? src_port : dst_port;
  assign hash_in = {lo_ip, hi_ip, lo_port, hi_port, protocol};

  for (genvar j = 0; j < HASH_W; j++) begin : gen_hash
    assign hash[j] = HASH_ZERO[j] ^ (^(hash_in & HASH_MASKS[j]));
  end

  // the hash gets a cycle of its own, and the descriptor register holds meanwhile because ready stays low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hash_loaded <= 1'b0;
    end else begin
      hash_loaded <= desc_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_loaded) begin
      hash_held <= hash;
    end
  end

  // reduced descriptor
  assign wscale = (desc[D_WSCALE_HI -: 4] == 4'd15) ? 4'd14 : desc[D_WSCALE_HI -: 4];
  assign reduced.slice = hash_held[1:0];
  assign reduced.flow = hash_held[9:2];
  assign reduced.dir = dir;
  assign reduced.tag = hash_held[25:10];
  assign reduced.flags = desc[D_FLAGS_HI -: 8];
  assign reduced.payload_len = desc[D_LEN_HI -: 16];
  assign reduced.window = desc[D_WIN_HI -: 16];
  assign reduced.wscale = wscale;
  assign reduced.tail = {desc[D_SEQ_HI -: 32], desc[D_ACK_HI -: 32], stamp};

  // queue entries
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_entry
    logic   entry_clk;
    entry_t stored;

    tfa_clock_gate u_entry_gate (
      .clk(clk),
      .enable(hash_loaded && (write_ptr == 2'(e))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= reduced;
    end

    assign queue[e] = stored;
  end

  assign head = queue[read_ptr];
  assign occupancy = count + {2'b00, desc_loaded} + {2'b00, hash_loaded};

  // ready counts both stages as queue entries, which every accepted descriptor must find free
  // it also drops for the cycle after each accept, so one descriptor is taken every two cycles at most
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      desc_ready <= 1'b0;
    end else begin
      if (hash_loaded) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'b00, hash_loaded} - {2'b00, pop};
      desc_ready <= enable && !accept && occupancy < 3'(QUEUE_DEPTH);
    end
  end

  // crossbar source end
  assign beat_load = (state == SOURCE_REQUEST && grant_seen) || state == SOURCE_SEND;
  assign pop = state == SOURCE_SEND && beat_index == 2'd3;

  // slice beat 0, with the port number added on the way out
  always_comb begin
    head_beat0 = '0;
    head_beat0[B0_FLOW_HI -: FLOW_W] = head.flow;
    head_beat0[B0_DIR] = head.dir;
    head_beat0[B0_TAG_HI -: TAG_W] = head.tag;
    head_beat0[B0_PORT_HI -: 2] = PORT;
    head_beat0[B0_FLAGS_HI -: 8] = head.flags;
    head_beat0[B0_LEN_HI -: 16] = head.payload_len;
    head_beat0[B0_WIN_HI -: 16] = head.window;
    head_beat0[B0_WSCALE_HI -: 4] = head.wscale;
  end

  // beat_index wraps to 0 after each segment and selects beat 0 while the grant is awaited
  always_comb begin
    case (beat_index)
      2'd0: beat = head_beat0[SEG_W-1 -: XBAR_W];
      2'd1: beat = head_beat0[XBAR_W-1:0];
      2'd2: beat = head.tail[SEG_W-1 -: XBAR_W];
      default: beat = head.tail[XBAR_W-1:0];
    endcase
  end

  // the request stays low while the segment is sent, to keep the arbiter from granting it twice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SOURCE_IDLE;
      grant_seen <= 1'b0;
      xbar_req <= 1'b0;
      xbar_slice <= '0;
      xbar_valid <= 1'b0;
      beat_index <= '0;
    end else begin
      grant_seen <= xbar_grant;
      xbar_valid <= beat_load;
      case (state)
        SOURCE_IDLE: begin
          if (count != 3'd0) begin
            xbar_req <= 1'b1;
            xbar_slice <= head.slice;
            state <= SOURCE_REQUEST;
          end
        end
        SOURCE_REQUEST: begin
          if (grant_seen) begin
            xbar_req <= 1'b0;
            beat_index <= 2'd1;
            state <= SOURCE_SEND;
          end
        end
        default: begin
          beat_index <= beat_index + 2'd1;
          if (beat_index == 2'd3) begin
            state <= SOURCE_IDLE;
          end
        end
      endcase
    end
  end

  tfa_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_load),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    xbar_data <= beat;
  end

endmodule
