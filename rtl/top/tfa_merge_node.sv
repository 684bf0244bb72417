module tfa_merge_node
  import tfa_pkg::*;
#(
  parameter logic [1:0] SLICE = 2'd0,
  parameter int LINK_DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // link from the node to the west
  input  logic                up_valid,
  input  logic [CHAIN_W-1:0]  up_data,
  output logic                up_credit,

  // own slice, south edge
  input  logic                evt_valid,
  output logic                evt_ready,
  input  logic [EVT_W-1:0]    evt_data,
  output logic                event_taken,

  // link to the node to the east
  output logic                down_valid,
  output logic [CHAIN_W-1:0]  down_data,
  input  logic                down_credit
);

  localparam int SLICE_LO = E_SLICE_HI - 1 - (EVT_W - CHAIN_W);
  localparam int BEAT_W = $clog2(CHAIN_BEATS);
  localparam logic [BEAT_W-1:0] LAST_BEAT = BEAT_W'(CHAIN_BEATS - 1);

  logic                   head_valid;
  logic [CHAIN_W-1:0]     head_data;
  logic                   head_pop;

  logic [$clog2(LINK_DEPTH):0] credits;
  logic                   busy;
  logic                   from_upstream;
  logic [BEAT_W-1:0]      beat_index;
  logic                   credit_free;
  logic                   own_pending;
  logic                   use_upstream;
  logic                   use_own;
  logic                   send;
  logic [CHAIN_W-1:0]     own_beat;

  // receiving end of the link from the west
  if (SLICE != 2'd0) begin : gen_upstream
    tfa_beat_fifo #(
      .WIDTH(CHAIN_W),
      .DEPTH(LINK_DEPTH)
    ) u_input (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(up_valid),
      .push_data(up_data),
      .head_valid(head_valid),
      .head_data(head_data),
      .pop(head_pop),
      .credit(up_credit)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        from_upstream <= 1'b0;
      end else if (send && beat_index == '0) begin
        from_upstream <= use_upstream;
      end
    end
  end else begin : gen_first
    assign head_valid = 1'b0;
    assign head_data = '0;
    assign up_credit = 1'b0;
    assign from_upstream = 1'b0;
  end

  // source choice at each record boundary, turning to the other source when both wait
  // the turn reads a registered copy of evt_valid, and evt_valid itself only decides whether an own record
  // starts when nothing from upstream does, which keeps the slice's output path into the node within the
  // top's share of the link
  assign credit_free = credits != '0;
  assign use_upstream = busy ? from_upstream : head_valid && !(from_upstream && own_pending);
  assign use_own = busy ? !from_upstream : !use_upstream && evt_valid;
  assign head_pop = use_upstream && head_valid && credit_free;
  assign send = head_pop || (use_own && credit_free);

  // evt_ready comes from the node's registers alone and rises with the last beat of an own record, so the
  // slice's next record can start in the following cycle
  assign evt_ready = busy && !from_upstream && beat_index == LAST_BEAT && credit_free;

  // own record beats, with this node's slice number in beat 0
  always_comb begin
    own_beat = evt_data[EVT_W - CHAIN_W - CHAIN_W * int'(beat_index) +: CHAIN_W];
    if (beat_index == '0) begin
      own_beat[SLICE_LO +: 2] = SLICE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= ($clog2(LINK_DEPTH)+1)'(LINK_DEPTH);
      busy <= 1'b0;
      beat_index <= '0;
      own_pending <= 1'b0;
      event_taken <= 1'b0;
      down_valid <= 1'b0;
    end else begin
      own_pending <= evt_valid && !evt_ready;
      credits <= credits - ($clog2(LINK_DEPTH)+1)'(send) + ($clog2(LINK_DEPTH)+1)'(down_credit);
      event_taken <= evt_valid && evt_ready;
      down_valid <= send;
      if (send) begin
        beat_index <= beat_index + 1'b1;
        if (beat_index == '0) begin
          busy <= 1'b1;
        end
        if (beat_index == LAST_BEAT) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // the next node reads down_data only with down_valid, so it loads in every cycle
  always_ff @(posedge clk) begin
    down_data <= use_upstream ? head_data : own_beat;
  end

endmodule
