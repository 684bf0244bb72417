module tfa_slice_scheduler
  import tfa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // dispatch beats
  input  logic                      seg_valid,
  input  logic                      seg_first,
  input  logic [SEG_W-1:0]          seg_data,
  output logic                      seg_ready,

  // record clearing and slots
  output logic                      init_done,
  output logic                      read_slot,
  output logic                      clear_active,
  output logic [INDEX_W-1:0]        clear_index,

  // configuration reads
  input  logic                      cfg_pending,
  input  logic                      cfg_urgent,
  input  logic [INDEX_W-1:0]        cfg_index,
  output logic                      cfg_issue,

  // event queue credits
  input  logic                      release_entry,
  input  logic                      queue_pop,

  // read issue to the record store
  output logic [INDEX_W-1:0]        issue_index,
  output logic                      read_en,
  output logic                      read_capture,

  // pass leaving the read stage
  output logic                      pass_valid,
  output logic [1:0]                pass_kind,
  output logic [INDEX_W-1:0]        pass_index,
  output logic [TAG_W-1:0]          pass_tag,
  output logic [1:0]                pass_port,
  output logic [15:0]               pass_info,
  output logic [3:0]                pass_wscale,
  output logic [31:0]               pass_base,
  output logic [16:0]               pass_length,
  output logic                      pass_syn,
  output logic [31:0]               pass_time
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_RECEIVER = 2'd1;
  localparam logic [1:0] KIND_CFG = 2'd2;
  localparam int CREDIT_W = $clog2(EVENT_QUEUE_DEPTH + 1);

  // beat fields at the port
  logic [FLOW_W-1:0] beat_flow;
  logic              beat_dir;
  logic [TAG_W-1:0]  beat_tag;
  logic [1:0]        beat_port;
  logic [7:0]        beat_flags;
  logic [15:0]       beat_len;
  logic [15:0]       beat_window;
  logic [3:0]        beat_wscale;
  logic [31:0]       beat_seq;
  logic [31:0]       beat_ack;
  logic [31:0]       beat_time;

  assign beat_flow = seg_data[B0_FLOW_HI -: FLOW_W];
  assign beat_dir = seg_data[B0_DIR];
  assign beat_tag = seg_data[B0_TAG_HI -: TAG_W];
  assign beat_port = seg_data[B0_PORT_HI -: 2];
  assign beat_flags = seg_data[B0_FLAGS_HI -: 8];
  assign beat_len = seg_data[B0_LEN_HI -: 16];
  assign beat_window = seg_data[B0_WIN_HI -: 16];
  assign beat_wscale = seg_data[B0_WSCALE_HI -: 4];
  assign beat_seq = seg_data[B1_SEQ_HI -: 32];
  assign beat_ack = seg_data[B1_ACK_HI -: 32];
  assign beat_time = seg_data[B1_TIME_HI -: 32];

  // slot toggle and record clearing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
      init_done <= 1'b0;
      clear_index <= '0;
    end else begin
      read_slot <= ~read_slot;
      if (!init_done && !read_slot) begin
        clear_index <= clear_index + 1'b1;
        if (&clear_index) begin
          init_done <= 1'b1;
        end
      end
    end
  end

  assign clear_active = ~init_done;

  // held segment
  logic              held_first;
  logic              held_second;
  logic              data_waiting;
  logic              receiver_waiting;
  logic              held_issued;
  logic [FLOW_W-1:0] held_flow;
  logic              held_dir;
  logic [TAG_W-1:0]  held_tag;
  logic [1:0]        held_port;
  logic [15:0]       held_len;
  logic              held_syn;
  logic              held_fin;
  logic [15:0]       held_window;
  logic [3:0]        held_wscale;
  logic [31:0]       held_seq;
  logic [31:0]       held_ack;
  logic [31:0]       held_time;

  logic [RECORDS-1:0]  present;
  logic [CREDIT_W-1:0] credits;

  logic               issued_valid;
  logic [1:0]         issued_kind;
  logic               issued_second;
  logic [INDEX_W-1:0] issued_index;

  // beat acceptance
  logic first_taken;
  logic second_taken;

  assign seg_ready = init_done & (held_first ? ~held_second : ~cfg_urgent);
  assign first_taken = seg_valid & seg_ready & seg_first & ~held_first;
  assign second_taken = seg_valid & seg_ready & ~seg_first & held_first;

  // passes of the arriving segment
  // a data pass issued in the last cycle has not set its present bit yet, so its index is
  // compared as well
  logic [INDEX_W-1:0] reverse_index;
  logic               reverse_present;
  logic               beat_has_data;
  logic               beat_has_receiver;

  assign reverse_index = {beat_flow, ~beat_dir};
  assign reverse_present = present[reverse_index]
    | (issued_valid & (issued_kind == KIND_DATA) & (issued_index == reverse_index));
  assign beat_has_data = (beat_len != 16'd0) | beat_flags[F_SYN];
  assign beat_has_receiver = beat_flags[F_ACK] & reverse_present;

  // late second beat
  // a pass issued on its first beat alone is cancelled here when the second beat has not
  // come, and is issued again from the held segment
  logic       reading_valid;
  logic [1:0] reading_kind;
  logic       reading_second;
  logic       cancel;

  assign cancel = reading_valid & (reading_kind != KIND_CFG) & ~reading_second & ~second_taken;

  // issue decision
  logic slot_open;
  logic credit_ok;
  logic held_pass_ready;
  logic issue_held;
  logic issue_direct;
  logic issue_data;
  logic issue_valid;

  assign slot_open = read_slot & init_done;
  assign credit_ok = credits != '0;
  assign held_pass_ready = held_first & (data_waiting | receiver_waiting)
    & (held_second | second_taken | ~held_issued);
  assign issue_held = slot_open & held_pass_ready & credit_ok;
  assign issue_direct = slot_open & first_taken & beat_has_data & credit_ok;

  // a configuration read never overtakes a pass of a segment already taken, so it also
  // waits while such a pass is short of an event queue credit
  logic held_busy;

  assign held_busy = held_first & (data_waiting | receiver_waiting | cancel);
  assign cfg_issue = slot_open & cfg_pending & ~held_busy & ~issue_direct;
  assign issue_data = issue_held ? data_waiting : 1'b1;
  assign issue_valid = issue_held | issue_direct | cfg_issue;

  always_comb begin
    if (cfg_issue) begin
      issue_index = cfg_index;
    end else if (issue_held) begin
      issue_index = {held_flow, held_dir ^ ~data_waiting};
    end else begin
      issue_index = {beat_flow, beat_dir};
    end
  end

  // segment state
  logic data_waiting_next;
  logic receiver_waiting_next;

  always_comb begin
    data_waiting_next = data_waiting;
    receiver_waiting_next = receiver_waiting;
    if (issue_held) begin
      if (data_waiting) begin
        data_waiting_next = 1'b0;
      end else begin
        receiver_waiting_next = 1'b0;
      end
    end
    if (cancel) begin
      if (reading_kind == KIND_DATA) begin
        data_waiting_next = 1'b1;
      end else begin
        receiver_waiting_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_first <= 1'b0;
      held_second <= 1'b0;
      data_waiting <= 1'b0;
      receiver_waiting <= 1'b0;
      held_issued <= 1'b0;
    end else if (first_taken) begin
      held_first <= 1'b1;
      held_second <= 1'b0;
      data_waiting <= beat_has_data & ~issue_direct;
      receiver_waiting <= beat_has_receiver;
      held_issued <= issue_direct;
    end else if (held_first) begin
      data_waiting <= data_waiting_next;
      receiver_waiting <= receiver_waiting_next;
      if (second_taken) begin
        held_second <= 1'b1;
      end
      if (cancel) begin
        held_issued <= 1'b0;
      end else if (issue_held) begin
        held_issued <= 1'b1;
      end
      if ((held_second | second_taken) & ~data_waiting_next & ~receiver_waiting_next) begin
        held_first <= 1'b0;
      end
    end
  end

  // first beat fields
  logic first_beat_clk;

  tfa_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_taken),
    .scan_en(scan_en),
    .gated_clk(first_beat_clk)
  );

  always_ff @(posedge first_beat_clk) begin
    held_flow <= beat_flow;
    held_dir <= beat_dir;
    held_tag <= beat_tag;
    held_port <= beat_port;
    held_len <= beat_len;
    held_syn <= beat_flags[F_SYN];
    held_fin <= beat_flags[F_FIN];
    held_window <= beat_window;
    held_wscale <= beat_wscale;
  end

  // second beat fields
  logic second_beat_clk;

  tfa_clock_gate u_second_gate (
    .clk(clk),
    .enable(second_taken),
    .scan_en(scan_en),
    .gated_clk(second_beat_clk)
  );

  always_ff @(posedge second_beat_clk) begin
    held_seq <= beat_seq;
    held_ack <= beat_ack;
    held_time <= beat_time;
  end

  // present bits, set one cycle after the issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present <= '0;
    end else if (issued_valid && (issued_kind == KIND_DATA)) begin
      present[issued_index] <= 1'b1;
    end
  end

  // event queue credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(EVENT_QUEUE_DEPTH);
    end else begin
      credits <= credits - CREDIT_W'(issue_held | issue_direct) + CREDIT_W'(cancel)
        + CREDIT_W'(release_entry) + CREDIT_W'(queue_pop);
    end
  end

  // address stage
  logic [TAG_W-1:0]   issued_tag;
  logic [1:0]         issued_port;
  logic [15:0]        issued_info;
  logic               issued_syn;
  logic               issued_fin;
  logic [3:0]         issued_wscale;
  logic               issued_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_kind <= KIND_DATA;
      issued_second <= 1'b0;
    end else begin
      issued_valid <= issue_valid;
      issued_kind <= cfg_issue ? KIND_CFG : (issue_data ? KIND_DATA : KIND_RECEIVER);
      issued_second <= cfg_issue | (issue_held & (held_second | second_taken));
    end
  end

  tfa_clock_gate u_address_gate (
    .clk(clk),
    .enable(issue_valid),
    .scan_en(scan_en),
    .gated_clk(issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    issued_index <= issue_index;
    if (issue_held) begin
      issued_tag <= held_tag;
      issued_port <= held_port;
      issued_info <= data_waiting ? held_len : held_window;
      issued_syn <= held_syn;
      issued_fin <= held_fin;
      issued_wscale <= held_wscale;
    end else begin
      issued_tag <= beat_tag;
      issued_port <= beat_port;
      issued_info <= beat_len;
      issued_syn <= beat_flags[F_SYN];
      issued_fin <= beat_flags[F_FIN];
      issued_wscale <= beat_wscale;
    end
  end

  // read stage
  logic [INDEX_W-1:0] reading_index;
  logic [TAG_W-1:0]   reading_tag;
  logic [1:0]         reading_port;
  logic [15:0]        reading_info;
  logic               reading_syn;
  logic               reading_fin;
  logic [3:0]         reading_wscale;
  logic               reading_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_valid <= 1'b0;
      reading_kind <= KIND_DATA;
      reading_second <= 1'b0;
    end else begin
      reading_valid <= issued_valid;
      reading_kind <= issued_kind;
      reading_second <= issued_second | second_taken;
    end
  end

  tfa_clock_gate u_read_stage_gate (
    .clk(clk),
    .enable(issued_valid),
    .scan_en(scan_en),
    .gated_clk(reading_clk)
  );

  always_ff @(posedge reading_clk) begin
    reading_index <= issued_index;
    reading_tag <= issued_tag;
    reading_port <= issued_port;
    reading_info <= issued_info;
    reading_syn <= issued_syn;
    reading_fin <= issued_fin;
    reading_wscale <= issued_wscale;
  end

  // array read enable and read register capture
  assign read_en = issued_valid;
  assign read_capture = reading_valid;

  // pass to the classify stage
  // the held second beat still belongs to this pass, because the next segment's second
  // beat is taken on this edge at the earliest
  assign pass_valid = reading_valid & ~cancel;
  assign pass_kind = reading_kind;
  assign pass_index = reading_index;
  assign pass_tag = reading_tag;
  assign pass_port = reading_port;
  assign pass_info = reading_info;
  assign pass_wscale = reading_wscale;
  assign pass_length = (reading_kind == KIND_DATA) ? {1'b0, reading_info} + reading_syn + reading_fin : 17'd0;
  assign pass_syn = (reading_kind == KIND_DATA) & reading_syn;
  assign pass_time = reading_second ? held_time : beat_time;

  always_comb begin
    if (reading_kind == KIND_DATA) begin
      pass_base = reading_second ? held_seq : beat_seq;
    end else begin
      pass_base = reading_second ? held_ack : beat_ack;
    end
  end

endmodule
