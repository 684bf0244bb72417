module tfa_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tfa_pkg::*;
  import tfa_model_pkg::*;
  import tfa_slice_tb_pkg::*;

  logic                   clk;
  logic                   rst_n;
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   seg_valid;
  logic                   seg_first;
  logic [SEG_W-1:0]       seg_data;
  logic                   seg_ready;
  logic                   evt_valid;
  logic                   evt_ready;
  logic [EVT_W-1:0]       evt_data;
  logic                   cfg_req;
  logic [CFG_ADDR_W-1:0]  cfg_addr;
  logic                   cfg_ack;
  logic [31:0]            cfg_rdata;
  logic                   init_done;

  tfa_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .seg_valid(seg_valid),
    .seg_first(seg_first),
    .seg_data(seg_data),
    .seg_ready(seg_ready),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .cfg_req(cfg_req),
    .cfg_addr(cfg_addr),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .init_done(init_done)
  );

  // limits
  localparam int INIT_LIMIT = 1100;
  localparam int ERROR_LIMIT = 20;
  localparam int DRAIN_LIMIT = 4000;
  localparam int STALL_LIMIT = 4000;
  localparam int CFG_TIMEOUT = 2000;
  localparam real SHIFT_PERIOD_NS = 20.0;

  // a read may wait 16 cycles for a free slot, then one stolen segment slot (2 cycles), and then passes the
  // read pipeline, which is the pass pipeline with its 8-cycle port-to-port budget; the wait counts from the
  // request, or from the event transfer that gives a held pass its queue entry when that comes later
  localparam int CFG_WAIT_BOUND = 16 + 2 + 8;

  string test_name;
  int unsigned seed;
  real period_ns;
  bit shift_clock;
  longint cycle;
  longint test_start_cycle;
  longint watchdog_cycles;
  int errors;

  tfa_slice_model model;
  tfa_slice_model planner;
  bench_rng stimulus_rng;
  bench_rng ready_rng;
  bench_rng idle_rng;

  // clock; while clock_stopped is set it stays low from its next falling edge on, as the tester holds the slice's
  // scan clock in the test modes
  bit clock_stopped;

  initial begin
    clk = 1'b0;
    shift_clock = 1'b0;
    period_ns = 8.695;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("note: no +period_ns, clock period %0.3f ns", period_ns);
    end
    forever begin
      #((shift_clock ? SHIFT_PERIOD_NS : period_ns) / 2.0);
      if (clk || !clock_stopped) begin
        clk = ~clk;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // failures and the verdict
  function automatic void fail(input string message);
    errors++;
    $display("ERROR: %s (cycle %0d, %0.1f ns)", message, cycle, $realtime);
    if (errors >= ERROR_LIMIT) begin
      finish_bench();
    end
  endfunction

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in test %s, seed %0d)", errors, test_name, seed);
      $error("tfa_slice_tb: %0d errors", errors);
    end
    $finish;
  endfunction

  always @(posedge clk) begin
    if (cycle - test_start_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
  end

  // segment driver
  localparam int DRIVE_IDLE = 0;
  localparam int DRIVE_GAP = 1;
  localparam int DRIVE_BEAT0 = 2;
  localparam int DRIVE_SPLIT = 3;
  localparam int DRIVE_BEAT1 = 4;

  job_t jobs [$];
  job_t current;
  int drive_state;
  int drive_wait;
  bit driver_on;
  longint accepted;
  longint beat0_cycle;
  bit touched [RECORDS];

  bit trace_on;
  int trace_index;

  longint mark_first;
  longint mark_last;
  longint mark_first_cycle;
  longint mark_last_cycle;

  // configuration read engine, posted by cfg_read
  bit cfg_post;
  bit cfg_windowed;
  bit cfg_done;
  int cfg_phase;
  logic [CFG_ADDR_W-1:0] cfg_want;
  logic [31:0] cfg_result;
  longint cfg_raise_cycle;
  int cfg_waited;
  longint cfg_reads;
  int cfg_wait_max;

  // read wait bound: a pass of a taken segment lacks an event queue entry while EVENT_QUEUE_DEPTH events of
  // earlier passes wait in the slice, and the event transfer that leaves fewer gives it the entry, so the bench
  // finds that cycle from the model's events and evt_valid and evt_ready alone
  int pending_events;
  int last_pass_events;
  longint entry_cycle;
  int bound_waited;
  int bound_wait_max;
  int raw_wait_max;
  longint reads_behind;

  bit read_open;
  logic [CFG_ADDR_W-1:0] read_addr;
  logic [31:0] read_history [$];

  function automatic void take_segment(input segment_t s);
    int unsigned first;
    int unsigned pass_start;
    if (trace_on && (record_index(s.flow, s.dir) == trace_index || record_index(s.flow, !s.dir) == trace_index))
    begin
      $display("trace: cycle %0d segment %0d passes %0d: %s", cycle, accepted, model.pass_count(s),
               segment_text(s));
    end
    if (model.makes_data_pass(s)) begin
      touched[record_index(s.flow, s.dir)] = 1'b1;
    end
    if (model.makes_receiver_pass(s)) begin
      touched[record_index(s.flow, !s.dir)] = 1'b1;
    end

    // the passes one at a time, as apply_segment does, to know the events of the last pass
    first = model.event_count;
    pass_start = first;
    if (model.makes_data_pass(s)) begin
      model.data_pass(s);
    end
    last_pass_events = int'(model.event_count - pass_start);
    if (model.makes_receiver_pass(s)) begin
      pass_start = model.event_count;
      model.receiver_pass(s);
      last_pass_events = int'(model.event_count - pass_start);
    end
    pending_events += int'(model.event_count - first);
    accepted++;
    if (accepted == mark_first) begin
      mark_first_cycle = cycle;
    end
    if (accepted == mark_last) begin
      mark_last_cycle = cycle;
    end
    if (read_open) begin
      read_history.push_back(model.cfg_read(read_addr));
    end
  endfunction

  function automatic logic [SEG_W-1:0] idle_data();
    return SEG_W'({idle_rng.next(), idle_rng.next()});
  endfunction

  // one block for segments and reads, so that a read's window of expected values is exact
  always @(posedge clk) begin
    if (!driver_on) begin
      drive_state = DRIVE_IDLE;
      cfg_phase = 0;
      read_open = 1'b0;
      seg_valid <= 1'b0;
      seg_first <= idle_rng.chance(50);
      seg_data <= idle_data();
      cfg_req <= 1'b0;
    end else begin
      if (cfg_phase == 1 && cfg_ack === 1'b1) begin
        cfg_result = cfg_rdata;
        cfg_waited = int'(cycle - cfg_raise_cycle);
        bound_waited = cfg_waited;
        if (entry_cycle > cfg_raise_cycle) begin
          bound_waited = int'(cycle - entry_cycle);
          reads_behind++;
        end
        if (bound_waited > CFG_WAIT_BOUND) begin
          fail($sformatf("read of %03h answered %0d cycles after %s, bound %0d", cfg_addr, bound_waited,
                         (entry_cycle > cfg_raise_cycle) ? "the held pass took its entry" : "the request",
                         CFG_WAIT_BOUND));
        end
        if (bound_waited > bound_wait_max) begin
          bound_wait_max = bound_waited;
        end
        if (cfg_waited > raw_wait_max) begin
          raw_wait_max = cfg_waited;
        end
        read_open = 1'b0;
        cfg_req <= 1'b0;
        cfg_addr <= 12'(idle_rng.word());
        cfg_phase = 2;
        cfg_done = 1'b1;
      end else if (cfg_phase == 2) begin
        cfg_phase = 0;
      end

      if (seg_valid === 1'b1 && seg_ready === 1'b1) begin
        if (drive_state == DRIVE_BEAT0) begin
          drive_wait = current.split;
          drive_state = (drive_wait > 0) ? DRIVE_SPLIT : DRIVE_BEAT1;
        end else if (drive_state == DRIVE_BEAT1) begin
          take_segment(current.seg);
          drive_state = DRIVE_IDLE;
        end
      end

      // an event transfer, counted after a segment taken on the same edge
      if (evt_valid === 1'b1 && evt_ready === 1'b1) begin
        if (cfg_phase == 1 && pending_events - last_pass_events >= EVENT_QUEUE_DEPTH) begin
          entry_cycle = cycle;
        end
        pending_events--;
      end

      if (cfg_phase == 0 && cfg_post) begin
        cfg_post = 1'b0;
        cfg_phase = 1;
        cfg_raise_cycle = cycle + 1;
        cfg_req <= 1'b1;
        cfg_addr <= cfg_want;
        if (cfg_windowed) begin
          read_addr = cfg_want;
          read_history.delete();
          read_history.push_back(model.cfg_read(cfg_want));
          read_open = 1'b1;
        end
      end

      if (drive_state == DRIVE_IDLE && jobs.size() != 0) begin
        current = jobs.pop_front();
        drive_wait = current.gap;
        drive_state = DRIVE_GAP;
      end
      if (drive_state == DRIVE_GAP || drive_state == DRIVE_SPLIT) begin
        if (drive_wait > 0) begin
          drive_wait--;
        end else if (drive_state == DRIVE_GAP) begin
          drive_state = DRIVE_BEAT0;
          beat0_cycle = cycle + 1;
        end else begin
          drive_state = DRIVE_BEAT1;
        end
      end

      case (drive_state)
        DRIVE_BEAT0: begin
          seg_valid <= 1'b1;
          seg_first <= 1'b1;
          seg_data <= beat0(current.seg);
        end
        DRIVE_BEAT1: begin
          seg_valid <= 1'b1;
          seg_first <= 1'b0;
          seg_data <= beat1(current.seg);
        end
        default: begin
          seg_valid <= 1'b0;
          seg_first <= idle_rng.chance(50);
          seg_data <= idle_data();
        end
      endcase
    end
  end

  // event ready
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STRETCH = 3;

  int ready_mode;
  int ready_percent;
  int stretch_left;

  always @(posedge clk) begin
    case (ready_mode)
      READY_HIGH: evt_ready <= 1'b1;
      READY_LOW: evt_ready <= 1'b0;
      READY_RANDOM: evt_ready <= ready_rng.chance(ready_percent);
      default: begin
        if (stretch_left == 0) begin
          evt_ready <= !evt_ready;
          stretch_left = ready_rng.range(1, evt_ready ? 40 : 12);
        end else begin
          stretch_left--;
        end
      end
    endcase
  end

  // event checker
  bit monitor_on;
  longint events_seen;
  longint evt_rise_cycle;
  bit evt_valid_before;
  bit held_valid;
  logic [EVT_W-1:0] held_data;
  int max_outstanding;
  bit log_events;
  logic [EVT_W-1:0] event_log [$];

  always @(posedge clk) begin
    logic [EVT_W-1:0] expected;
    if (monitor_on) begin
      if ($isunknown(evt_valid)) begin
        fail("evt_valid unknown");
      end else begin
        if (held_valid && (evt_valid !== 1'b1 || evt_data !== held_data)) begin
          fail($sformatf("event withdrawn or changed while evt_ready was low: was %s", event_text(held_data)));
        end
        if (evt_valid && evt_ready) begin
          if (model.events.size() == 0) begin
            fail($sformatf("unexpected event %s", event_text(evt_data)));
          end else begin
            expected = model.events.pop_front();
            if (evt_data !== expected) begin
              fail($sformatf("event %0d: got %s, expected %s", events_seen, event_text(evt_data),
                             event_text(expected)));
            end
          end
          if (log_events) begin
            event_log.push_back(evt_data);
          end
          events_seen++;
        end
        if (evt_valid && !evt_valid_before) begin
          evt_rise_cycle = cycle;
        end
        evt_valid_before = evt_valid;
        held_valid = evt_valid && !evt_ready;
        held_data = evt_data;
      end
      if (model.events.size() > max_outstanding) begin
        max_outstanding = model.events.size();
      end
    end else begin
      evt_valid_before = 1'b0;
      held_valid = 1'b0;
    end
  end

  // port rules
  bit cfg_ack_before;
  bit init_seen;
  longint init_cycle;
  longint reset_release_cycle;

  always @(posedge clk) begin
    if (monitor_on) begin
      if ($isunknown({seg_ready, cfg_ack, init_done})) begin
        fail($sformatf("unknown control output: seg_ready %b cfg_ack %b init_done %b", seg_ready, cfg_ack,
                       init_done));
      end
      if (init_done !== 1'b1 && seg_ready === 1'b1) begin
        fail("seg_ready while init_done is low");
      end
      // no pass runs before init_done, and a reset loses every event in flight
      if (init_done !== 1'b1 && evt_valid === 1'b1) begin
        fail($sformatf("evt_valid while init_done is low: %s", event_text(evt_data)));
      end
      if (cfg_ack === 1'b1 && cfg_req !== 1'b1) begin
        fail("cfg_ack without a request");
      end
      if (cfg_ack === 1'b1 && cfg_ack_before) begin
        fail("cfg_ack longer than one cycle");
      end
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) begin
        fail("cfg_rdata unknown with cfg_ack");
      end
      cfg_ack_before = cfg_ack === 1'b1;
      if (init_done === 1'b1 && !init_seen) begin
        init_seen = 1'b1;
        init_cycle = cycle;
      end
      if (init_seen && init_done !== 1'b1) begin
        fail("init_done fell without a reset");
      end
    end else begin
      cfg_ack_before = 1'b0;
      init_seen = 1'b0;
    end
  end

  // record clearing: init_done is 0 through a reset and rises on exactly the 1,023rd rising clk edge after the
  // release of rst_n (specification, section Record clearing), whether the clock ran during the reset or not; checked
  // after every reset, on each edge from the value that the edges before it left
  localparam int INIT_EDGES = 1023;

  longint release_edges;
  bit init_count_on;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_edges <= 0;
      init_count_on <= 1'b1;
      if (clk === 1'b1 && init_done !== 1'b0) begin
        fail($sformatf("init_done is %b during reset", init_done));
      end
    end else if (scan_en !== 1'b0) begin
      // a shift loads the flops with scan data, so the count is judged again after the next reset
      init_count_on <= 1'b0;
    end else begin
      if (init_count_on && init_done !== (release_edges >= INIT_EDGES)) begin
        fail($sformatf("init_done %b after %0d rising clk edges since the release of rst_n, to rise on edge %0d",
                       init_done, release_edges, INIT_EDGES));
      end
      release_edges <= release_edges + 1;
    end
  end

  // stimulus helpers
  logic [31:0] stamp;

  function automatic segment_t make_segment(input connection_t c, input logic side, input logic [7:0] flags,
                                            input logic [31:0] seq, input int length, input logic [31:0] ack,
                                            input logic [15:0] window, input logic [3:0] wscale);
    segment_t s;
    s.flow = c.flow;
    s.dir = side;
    s.tag = c.tag;
    s.port = c.port;
    s.flags = flags;
    s.payload_len = 16'(length);
    s.window = window;
    s.wscale = wscale;
    s.seq = seq;
    s.ack = ack;
    s.timestamp = stamp;
    return s;
  endfunction

  function automatic void send(input segment_t s, input int gap = 0, input int split = 0);
    job_t job;
    planner.apply_segment(s);
    planner.events.delete();
    job.seg = s;
    job.gap = gap;
    job.split = split;
    jobs.push_back(job);
  endfunction

  function automatic record_t plan_record(input connection_t c, input logic side);
    return planner.records[record_index(c.flow, side)];
  endfunction

  function automatic bit plan_owned(input connection_t c, input logic side);
    record_t r;
    r = plan_record(c, side);
    return r.w2.valid && r.w2.tag == c.tag;
  endfunction

  function automatic logic [31:0] plan_edge(input connection_t c, input logic side);
    record_t r;
    r = plan_record(c, side);
    return r.w0.edge_seq;
  endfunction

  function automatic logic [31:0] plan_highest(input connection_t c, input logic side);
    record_t r;
    r = plan_record(c, side);
    return r.w0.highest;
  endfunction

  function automatic connection_t new_connection(input logic [FLOW_W-1:0] flow);
    connection_t c;
    c.flow = flow;
    c.tag = 16'(stimulus_rng.word());
    c.port = 2'(stimulus_rng.below(4));
    return c;
  endfunction

  // connections on distinct flows, then extra ones that share a flow with another tag
  function automatic void make_connections(output connection_t list [$], input int count, input int shared);
    bit used [256];
    logic [FLOW_W-1:0] flow;
    connection_t c;
    list.delete();
    for (int i = 0; i < 256; i++) begin
      used[i] = 1'b0;
    end
    for (int i = 0; i < count; i++) begin
      do begin
        flow = 8'(stimulus_rng.below(256));
      end while (used[flow]);
      used[flow] = 1'b1;
      list.push_back(new_connection(flow));
    end
    for (int i = 0; i < shared; i++) begin
      c = new_connection(list[stimulus_rng.below(count)].flow);
      list.push_back(c);
    end
  endfunction

  // process helpers
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle();
    longint last;
    longint stuck;
    last = accepted;
    stuck = cycle;
    while (jobs.size() != 0 || drive_state != DRIVE_IDLE) begin
      @(posedge clk);
      if (accepted != last) begin
        last = accepted;
        stuck = cycle;
      end
      if (cycle - stuck > STALL_LIMIT) begin
        fail($sformatf("no segment accepted for %0d cycles, %0d waiting (evt_ready mode %0d)", STALL_LIMIT,
                       jobs.size() + 1, ready_mode));
        finish_bench();
      end
    end
  endtask

  task automatic drain();
    longint start;
    ready_mode = READY_HIGH;
    wait_idle();
    start = cycle;
    while (model.events.size() != 0) begin
      @(posedge clk);
      if (cycle - start > DRAIN_LIMIT) begin
        fail($sformatf("%0d events missing, next expected %s", model.events.size(), event_text(model.events[0])));
        model.events.delete();
      end
    end
    wait_cycles(24);
  endtask

  // configuration reads
  task automatic cfg_read(input logic [CFG_ADDR_W-1:0] addr, input bit windowed, output logic [31:0] data,
                          output int waited);
    longint start;
    cfg_want = addr;
    cfg_windowed = windowed;
    cfg_done = 1'b0;
    cfg_post = 1'b1;
    start = cycle;
    while (!cfg_done) begin
      @(posedge clk);
      if (cycle - start > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_ack for address %03h", addr));
        finish_bench();
      end
    end
    data = cfg_result;
    waited = cfg_waited;
    cfg_reads++;
    if (waited > cfg_wait_max) begin
      cfg_wait_max = waited;
    end
  endtask

  task automatic check_read(input logic [INDEX_W-1:0] index, input int word);
    logic [31:0] data;
    logic [31:0] expected;
    int waited;
    expected = model.cfg_read({index, 3'(word)});
    cfg_read({index, 3'(word)}, 1'b0, data, waited);
    if (data !== expected) begin
      fail($sformatf("record %0d word %0d: read %08h, expected %08h", index, word, data, expected));

      // a second read tells a late write from a lost one
      wait_cycles(32);
      cfg_read({index, 3'(word)}, 1'b0, data, waited);
      $display("note: record %0d word %0d read again 32 cycles later: %08h", index, word, data);
    end
  endtask

  task automatic check_record(input logic [INDEX_W-1:0] index);
    for (int w = 0; w < 8; w++) begin
      check_read(index, w);
    end
  endtask

  task automatic check_touched();
    int count;
    count = 0;
    for (int i = 0; i < RECORDS; i++) begin
      if (touched[i]) begin
        check_record(9'(i));
        count++;
      end
    end
    $display("note: %0d records read back after the traffic", count);
  endtask

  // a read while segments go on: the data must match the record after some prefix of the accepted segments
  task automatic check_read_in_flight(input logic [CFG_ADDR_W-1:0] addr, output int waited);
    logic [31:0] data;
    bit found;
    cfg_read(addr, 1'b1, data, waited);
    found = 1'b0;
    foreach (read_history[i]) begin
      if (read_history[i] === data) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("read of %03h during traffic gave %08h, expected one of %0d values from %08h to %08h", addr,
                     data, read_history.size(), read_history[0], read_history[read_history.size() - 1]));
    end
  endtask

  // reset asserted away from the clock edge and released on a falling edge, as the top's last reset stage does
  task automatic reset_assert(input int hold);
    @(negedge clk);
    #((shift_clock ? SHIFT_PERIOD_NS : period_ns) * 0.2);
    rst_n = 1'b0;
    driver_on = 1'b0;
    monitor_on = 1'b0;
    jobs.delete();
    cfg_post = 1'b0;
    pending_events = 0;
    last_pass_events = 0;
    entry_cycle = 0;
    wait_cycles(hold);
    model.clear();
    planner.clear();
    for (int i = 0; i < RECORDS; i++) begin
      touched[i] = 1'b0;
    end
    @(negedge clk);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    monitor_on = 1'b1;
    driver_on = 1'b1;
  endtask

  task automatic wait_init();
    while (!init_seen) begin
      @(posedge clk);
      if (cycle - reset_release_cycle > INIT_LIMIT) begin
        fail($sformatf("init_done not raised %0d cycles after reset", INIT_LIMIT));
        finish_bench();
      end
    end
    $display("note: init_done %0d cycles after reset release", init_cycle - reset_release_cycle);
  endtask

  task automatic reset_slice(input int hold = 8);
    reset_assert(hold);
    wait_init();
  endtask

  // reset in the middle of traffic, with events and passes in flight; the first segment after it is offered
  // during the record clearing with its beats apart, and a read follows it at once
  task automatic reset_in_traffic(input connection_t connections [$]);
    logic [INDEX_W-1:0] written [$];
    connection_t c;
    for (int i = 0; i < RECORDS; i++) begin
      if (touched[i]) begin
        written.push_back(9'(i));
      end
    end
    reset_assert(int'(stimulus_rng.range(1, 6)));
    if (stimulus_rng.chance(50)) begin
      wait_cycles(stimulus_rng.range(20, 900));
      reset_assert(2);
    end
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    c = connections[stimulus_rng.below(connections.size())];
    send(make_segment(c, 1'b0, FLAG_SYN, stimulus_rng.word(), 0, 32'd0, 16'hffff, 4'd0), 0, 2);
    wait_init();
    wait_idle();
    check_read(record_index(c.flow, 1'b0), 0);
    check_read(record_index(c.flow, 1'b0), 5);
    for (int i = 0; i < 12 && i < written.size(); i++) begin
      check_read(written[stimulus_rng.below(written.size())], int'(stimulus_rng.below(8)));
    end
  endtask

  // the tester's reset in the test modes: called just after a falling edge, it holds the slice clock low, takes
  // rst_n low and high again with no clock edge, and lets the clock run again; the bench's own port state is cleared
  // here, because no edge reaches the processes that would clear it
  task automatic reset_stopped_clock();
    longint stopped_at;
    clock_stopped = 1'b1;
    stopped_at = cycle;
    driver_on = 1'b0;
    monitor_on = 1'b0;
    jobs.delete();
    drive_state = DRIVE_IDLE;
    cfg_post = 1'b0;
    cfg_phase = 0;
    read_open = 1'b0;
    pending_events = 0;
    last_pass_events = 0;
    entry_cycle = 0;
    seg_valid = 1'b0;
    cfg_req = 1'b0;
    evt_valid_before = 1'b0;
    held_valid = 1'b0;
    cfg_ack_before = 1'b0;
    init_seen = 1'b0;
    test_mode = 1'b1;
    #(period_ns * 1.3);
    rst_n = 1'b0;
    #(period_ns * 2.1);
    model.clear();
    planner.clear();
    for (int i = 0; i < RECORDS; i++) begin
      touched[i] = 1'b0;
    end
    rst_n = 1'b1;
    #(period_ns * 2.4);
    test_mode = 1'b0;
    if (cycle != stopped_at) begin
      fail("the slice clock ran during a reset meant to have it stopped");
    end
    reset_release_cycle = cycle;
    monitor_on = 1'b1;
    driver_on = 1'b1;
    clock_stopped = 1'b0;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    seg_valid = 1'b0;
    seg_first = 1'b0;
    seg_data = '0;
    cfg_req = 1'b0;
    cfg_addr = '0;
    evt_ready = 1'b1;
    wait_cycles(4);
    reset_slice();
  endtask

  // throughput over a run of accepted segments, from the cycles at which the first and the last were taken
  task automatic mark_rate(input int warmup, input int count);
    mark_first = accepted + warmup;
    mark_last = mark_first + count;
  endtask

  task automatic wait_segments(input longint target);
    longint stuck;
    longint last;
    stuck = cycle;
    last = accepted;
    while (accepted < target) begin
      @(posedge clk);
      if (accepted != last) begin
        last = accepted;
        stuck = cycle;
      end
      if (cycle - stuck > STALL_LIMIT) begin
        fail("no segment accepted while waiting for a rate window");
        finish_bench();
      end
    end
  endtask

  function automatic int marked_rate();
    return int'((mark_last - mark_first) * 1000 / (mark_last_cycle - mark_first_cycle));
  endfunction

  task automatic measure_rate(input int warmup, input int count, output int rate);
    mark_rate(warmup, count);
    wait_segments(mark_last);
    rate = marked_rate();
  endtask

  // bulk stream of one connection: in order, ACK set, back to back
  task automatic send_bulk(input connection_t c, input logic side, input int count, input int length);
    logic [31:0] seq;
    seq = plan_edge(c, side);
    for (int i = 0; i < count; i++) begin
      stamp = stamp + 32'(i % 2);
      send(make_segment(c, side, FLAG_ACK, seq, length, 32'h1000, 16'hffff, 4'd7));
      seq = seq + 32'(length);
    end
  endtask

  // random traffic
  localparam int MIX_REALISTIC = 0;
  localparam int MIX_WIDE = 1;

  function automatic segment_t random_segment(input connection_t c, input int mix);
    logic side;
    logic [7:0] flags;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [15:0] window;
    logic [3:0] wscale;
    record_t mine;
    record_t other;
    int length;
    int pick;
    bit owned;
    bit other_owned;

    side = 1'(stimulus_rng.below(2));
    mine = plan_record(c, side);
    other = plan_record(c, !side);
    owned = plan_owned(c, side);
    other_owned = plan_owned(c, !side);
    stamp = stamp + 32'(stimulus_rng.below(4));

    // acknowledgment of the other stream and this side's receive window
    if (other_owned) begin
      ack = other.w0.edge_seq + 32'(stimulus_rng.below(32'(other.w0.highest - other.w0.edge_seq) + 1));
      if (stimulus_rng.chance(10)) begin
        ack = other.w0.highest + 32'(stimulus_rng.below(3000));
      end else if (stimulus_rng.chance(10)) begin
        ack = other.w0.edge_seq - 32'(stimulus_rng.below(3000));
      end
    end else begin
      ack = stimulus_rng.word();
    end
    wscale = 4'(stimulus_rng.below(mix == MIX_WIDE ? 15 : 8));
    window = 16'(stimulus_rng.range(1, 65535));
    if (mix == MIX_WIDE && stimulus_rng.chance(20)) begin
      window = 16'(stimulus_rng.range(1, 64));
    end
    if (other.w2.stall_active && stimulus_rng.chance(60)) begin
      window = 16'd0;
    end
    flags = FLAG_ACK;
    if (stimulus_rng.chance(30)) begin
      flags = flags | FLAG_PSH;
    end
    length = (stimulus_rng.chance(70)) ? 1460 : stimulus_rng.range(1, 1460);

    if (!owned) begin
      if (stimulus_rng.chance(80)) begin
        return make_segment(c, side, FLAG_SYN, stimulus_rng.word(), 0, 32'd0, 16'hffff, 4'd0);
      end
      return make_segment(c, side, flags, stimulus_rng.word(), length, ack, window, wscale);
    end

    seq = mine.w0.edge_seq;
    pick = int'(stimulus_rng.below(100));
    if (mix == MIX_REALISTIC) begin
      if (pick < 70) begin
        return make_segment(c, side, flags, seq, length, ack, window, wscale);
      end else if (pick < 80) begin
        return make_segment(c, side, FLAG_ACK, seq, 0, ack, window, wscale);
      end else if (pick < 88) begin
        seq = seq - 32'(stimulus_rng.range(1, 4) * 1460);
        return make_segment(c, side, flags, seq, 1460, ack, window, wscale);
      end else if (pick < 95) begin
        seq = seq + 32'(stimulus_rng.range(1, 6) * 1460);
        return make_segment(c, side, flags, seq, 1460, ack, window, wscale);
      end
      window = other.w2.stall_active ? 16'd8192 : 16'd0;
      return make_segment(c, side, FLAG_ACK, seq, 0, ack, window, wscale);
    end

    if (pick < 28) begin
      if (stimulus_rng.chance(5)) begin
        flags = flags | FLAG_FIN;
      end
    end else if (pick < 40) begin
      seq = seq - 32'(stimulus_rng.range(1, 5000));
    end else if (pick < 52) begin
      seq = seq + 32'(stimulus_rng.range(1, 5000));
    end else if (pick < 56) begin
      seq = seq + 32'(stimulus_rng.range(60000, 70000));
    end else if (pick < 62) begin
      if (mine.w1.r0_end != 16'd0) begin
        seq = seq + 32'(stimulus_rng.range(int'(mine.w1.r0_start), int'(mine.w1.r0_end) - 1));
        length = stimulus_rng.range(1, 2000);
      end else if (mine.w1.r1_end != 16'd0) begin
        seq = seq + 32'(stimulus_rng.range(int'(mine.w1.r1_start), int'(mine.w1.r1_end) - 1));
        length = stimulus_rng.range(1, 2000);
      end
    end else if (pick < 74) begin
      length = 0;
    end else if (pick < 80) begin
      length = 0;
      window = 16'd0;
    end else if (pick < 84) begin
      length = stimulus_rng.chance(50) ? 0 : 1;
      window = other.w2.stall_active ? 16'(stimulus_rng.range(1, 65535)) : window;
    end else if (pick < 88) begin
      flags = FLAG_SYN | (stimulus_rng.chance(50) ? FLAG_ACK : 8'h00);
      return make_segment(c, side, flags, stimulus_rng.word(), 0, ack, window, wscale);
    end else if (pick < 91) begin
      flags = FLAG_FIN | FLAG_ACK;
      length = stimulus_rng.chance(50) ? 0 : length;
    end else if (pick < 93) begin
      flags = FLAG_RST | (stimulus_rng.chance(50) ? FLAG_ACK : 8'h00);
      length = 0;
    end else if (pick < 96) begin
      flags = 8'(stimulus_rng.word());
      seq = seq + 32'(stimulus_rng.range(-3000, 3000));
      length = stimulus_rng.chance(50) ? 0 : stimulus_rng.range(1, 65535);
    end else begin
      flags = flags & ~FLAG_ACK;
    end
    return make_segment(c, side, flags, seq, length, ack, window, wscale);
  endfunction

  // random gaps: mostly back to back, some short, a few long
  function automatic int random_gap();
    int pick;
    pick = int'(stimulus_rng.below(100));
    if (pick < 55) begin
      return 0;
    end else if (pick < 85) begin
      return stimulus_rng.range(1, 4);
    end else if (pick < 97) begin
      return stimulus_rng.range(5, 12);
    end
    return stimulus_rng.range(13, 40);
  endfunction

  function automatic int random_split();
    return stimulus_rng.chance(85) ? 0 : stimulus_rng.range(1, 3);
  endfunction

  task automatic random_traffic(input connection_t connections [$], input int count, input bit reads,
                                input int resets = 0);
    connection_t c;
    segment_t s;
    int reads_left;
    for (int i = 0; i < count; i++) begin
      if (resets > 0 && i > 0 && (i % (count / (resets + 1))) == 0 && i < count - resets) begin
        ready_mode = stimulus_rng.chance(50) ? READY_LOW : READY_RANDOM;
        ready_percent = 30;
        wait_cycles(stimulus_rng.range(0, 40));
        reset_in_traffic(connections);
      end
      if (i % 64 == 0) begin
        case (stimulus_rng.below(5))
          0: ready_mode = READY_HIGH;
          1: begin
            ready_mode = READY_RANDOM;
            ready_percent = stimulus_rng.range(20, 90);
          end
          2: ready_mode = READY_STRETCH;
          3: begin
            ready_mode = READY_RANDOM;
            ready_percent = 5;
          end
          default: ready_mode = READY_HIGH;
        endcase
      end
      c = connections[stimulus_rng.below(connections.size())];
      s = random_segment(c, MIX_WIDE);
      send(s, random_gap(), random_split());

      // a read right behind the last segment, fenced so that its value is exact
      if (reads && stimulus_rng.chance(4)) begin
        wait_idle();
        wait_cycles(int'(stimulus_rng.below(3)));
        reads_left = stimulus_rng.range(1, 3);
        for (int k = 0; k < reads_left; k++) begin
          check_read(record_index(s.flow, stimulus_rng.chance(70) ? s.dir : !s.dir),
                     int'(stimulus_rng.below(8)));
        end
      end
      if (jobs.size() > 16) begin
        while (jobs.size() > 4) begin
          @(posedge clk);
        end
      end
    end
  endtask

  // lone segment: port-to-port latency from beat 0 valid to evt_valid
  task automatic lone_latency(input segment_t s, input int parity, output int latency, output int got_parity);
    longint seen;
    longint start;
    drain();
    wait_cycles(12);
    while ((cycle % 2) != parity) begin
      @(posedge clk);
    end
    @(negedge clk);
    seen = events_seen;
    send(s);
    start = cycle;
    while (events_seen == seen) begin
      @(posedge clk);
      if (cycle - start > 200) begin
        fail($sformatf("no event for a lone segment: %s", segment_text(s)));
        finish_bench();
      end
    end
    latency = int'(evt_rise_cycle - beat0_cycle);
    got_parity = int'(beat0_cycle % 2);
  endtask

  // workload: saturated rate, latency in both slot parities, then the sustained window for power
  task automatic test_workload();
    connection_t bulk;
    connection_t connections [$];
    connection_t fresh;
    connection_t c;
    segment_t s;
    int rate;
    int latency;
    int parity;
    int worst [2];
    int worst_receiver;
    int samples [2];
    int period;
    longint first_cycle;
    longint first_accepted;
    int count;

    watchdog_cycles = 200000;
    start_up();

    bulk = new_connection(8'h10);
    send(make_segment(bulk, 1'b0, FLAG_SYN, 32'h7000_0000, 0, 32'd0, 16'hffff, 4'd0));
    send_bulk(bulk, 1'b0, 1200, 1460);
    measure_rate(100, 1000, rate);
    $display("FIGURE slice_seg_per_kcycle %0d", rate);
    drain();

    worst[0] = -1;
    worst[1] = -1;
    samples[0] = 0;
    samples[1] = 0;
    worst_receiver = -1;
    for (int i = 0; i < 12; i++) begin
      case (i % 3)
        0: s = make_segment(bulk, 1'b0, FLAG_ACK, plan_edge(bulk, 1'b0) - 32'd2920, 1460, 32'h1000, 16'hffff, 4'd7);
        1: s = make_segment(bulk, 1'b0, FLAG_ACK, plan_edge(bulk, 1'b0) + 32'd14600, 1460, 32'h1000, 16'hffff,
                            4'd7);
        default: begin
          fresh = new_connection(8'(8'h20 + i));
          s = make_segment(fresh, 1'b1, FLAG_SYN, stimulus_rng.word(), 0, 32'd0, 16'hffff, 4'd0);
        end
      endcase
      stamp = stamp + 32'd3;
      lone_latency(s, i % 2, latency, parity);
      $display("note: lone data pass, first beat in cycle parity %0d, latency %0d cycles", parity, latency);
      samples[parity]++;
      if (latency > worst[parity]) begin
        worst[parity] = latency;
      end
    end

    // receiver passes alone, zero window and reopen
    send(make_segment(bulk, 1'b1, FLAG_SYN, 32'h0100_0000, 0, 32'd0, 16'hffff, 4'd0));
    for (int i = 0; i < 4; i++) begin
      stamp = stamp + 32'd40;
      s = make_segment(bulk, 1'b1, FLAG_ACK, plan_edge(bulk, 1'b1), 0, plan_edge(bulk, 1'b0),
                       (i % 2 == 0) ? 16'd0 : 16'd4096, 4'd7);
      lone_latency(s, i % 2, latency, parity);
      $display("note: lone receiver pass, first beat in cycle parity %0d, latency %0d cycles", parity, latency);
      if (latency > worst_receiver) begin
        worst_receiver = latency;
      end
    end
    if (samples[0] == 0 || samples[1] == 0) begin
      fail("latency was not measured in both slot parities");
    end
    $display("note: worst latency, even cycles %0d, odd cycles %0d, receiver pass %0d", worst[0], worst[1],
             worst_receiver);
    $display("FIGURE slice_latency_cycles %0d", (worst[0] > worst[1]) ? worst[0] : worst[1]);

    // sustained minimum-frame share: one segment every 77.5 cycles on average
    make_connections(connections, 12, 0);
    foreach (connections[i]) begin
      c = connections[i];
      send(make_segment(c, 1'b0, FLAG_SYN, stimulus_rng.word(), 0, 32'd0, 16'hffff, 4'd0), 40);
      send(make_segment(c, 1'b1, FLAG_SYN | FLAG_ACK, stimulus_rng.word(), 0, plan_edge(c, 1'b0), 16'hffff, 4'd0), 40);
    end
    drain();
    ready_mode = READY_HIGH;
    count = 220;
    $display("FIGURE power_start_ns %0d", longint'($realtime));
    first_cycle = cycle;
    first_accepted = accepted;
    for (int i = 0; i < count; i++) begin
      period = stimulus_rng.range(70, 85);
      send(random_segment(connections[stimulus_rng.below(connections.size())], MIX_REALISTIC), period - 2);
      while (jobs.size() > 2) begin
        @(posedge clk);
      end
    end
    wait_idle();
    wait_cycles(76);
    $display("FIGURE power_end_ns %0d", longint'($realtime));
    $display("note: sustained window, %0d segments in %0d cycles", accepted - first_accepted, cycle - first_cycle);
    drain();
    check_touched();
  endtask

  // scan shift with random data, then functional reset and checked traffic
  task automatic test_shift();
    connection_t connections [$];
    logic [INDEX_W-1:0] index;
    logic [INDEX_W-1:0] written [$];
    watchdog_cycles = 200000;
    start_up();
    make_connections(connections, 24, 8);
    random_traffic(connections, 300, 1'b0);
    drain();

    driver_on = 1'b0;
    monitor_on = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    @(negedge clk);
    shift_clock = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    // the chains (about 180 flops) fill with random data first, then a window of random-fill shift gives the
    // activity for the shift workload's power
    for (int i = 0; i < 600; i++) begin
      @(negedge clk);
      scan_in = 16'(idle_rng.word());
      if (i == 200) begin
        $display("FIGURE shift_start_ns %0d", longint'($realtime));
      end
    end
    $display("FIGURE shift_end_ns %0d", longint'($realtime));
    @(negedge clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    shift_clock = 1'b0;
    scan_in = '0;
    // records written before the reset must read back cleared, also after a second reset during the clearing
    written.delete();
    for (int i = 0; i < RECORDS; i++) begin
      if (touched[i]) begin
        written.push_back(9'(i));
      end
    end
    reset_assert(8);
    wait_cycles(600);
    reset_slice();
    foreach (written[i]) begin
      check_record(written[i]);
    end
    for (int i = 0; i < 16; i++) begin
      index = 9'(stimulus_rng.below(RECORDS));
      check_record(index);
    end
    random_traffic(connections, 400, 1'b1, 1);
    drain();
    check_touched();

    // the tester's resets with the clock stopped, then checked traffic
    stopped_clock_resets(connections);
  endtask

  // resets with the slice clock stopped: one in each cycle of a lone pass that makes an event, from its first beat
  // at the port to its event at the port, in both slot parities, so that the reset meets the pass and its event in
  // every register of the pipeline; then two in a stream of events under back-pressure. After each, the slice must
  // offer no event, clear its records on the exact count and classify the same segment afresh
  task automatic stopped_clock_resets(input connection_t connections [$]);
    connection_t c;
    segment_t s;
    longint seen;
    longint start;
    longint launch;
    int latency [2];
    int stops;

    stops = 0;
    for (int parity = 0; parity < 2; parity++) begin
      // the first run measures the pass's latency with the clock running
      latency[parity] = -1;
      for (int stop = -1; stop <= latency[parity]; stop++) begin
        c = new_connection(8'(8'h60 + 16 * parity + stop + 1));
        stamp = stamp + 32'd5;
        s = make_segment(c, 1'(stop + 1), FLAG_SYN, stimulus_rng.word(), 0, 32'd0, 16'hffff, 4'd0);
        drain();
        wait_cycles(4);

        // first beat valid in a cycle of this parity, counted from the release of rst_n
        @(negedge clk);
        while (((cycle + 1 - reset_release_cycle) % 2) != parity) begin
          @(negedge clk);
        end
        seen = events_seen;
        launch = cycle + 1;
        send(s);
        if (stop < 0) begin
          start = cycle;
          while (events_seen == seen) begin
            @(posedge clk);
            if (cycle - start > 200) begin
              fail($sformatf("no event for a lone segment: %s", segment_text(s)));
              finish_bench();
            end
          end
          if (beat0_cycle != launch) begin
            fail($sformatf("lone segment's first beat in cycle %0d, meant for %0d", beat0_cycle, launch));
          end
          latency[parity] = int'(evt_rise_cycle - beat0_cycle);
          $display("note: stopped-clock resets, slot parity %0d: lone pass latency %0d cycles", parity,
                   latency[parity]);
        end else begin
          while (cycle != launch + stop) begin
            @(negedge clk);
          end
          if (beat0_cycle != launch) begin
            fail($sformatf("lone segment's first beat in cycle %0d, meant for %0d", beat0_cycle, launch));
          end
          reset_stopped_clock();
          stops++;
          ready_mode = READY_HIGH;
          wait_init();
          check_record(record_index(c.flow, s.dir));
          send(s);
          drain();
          check_record(record_index(c.flow, s.dir));
        end
      end
    end

    // a stream of retransmissions with the queue filling under back-pressure, stopped at two adjacent cycles
    c = new_connection(8'h7e);
    for (int k = 0; k < 2; k++) begin
      send(make_segment(c, 1'b0, FLAG_SYN, 32'h4000_0000, 0, 32'd0, 16'hffff, 4'd0));
      send_bulk(c, 1'b0, 4, 1000);
      drain();
      ready_mode = READY_RANDOM;
      ready_percent = 40;
      for (int i = 0; i < 40; i++) begin
        send(make_segment(c, 1'b0, FLAG_ACK, 32'h4000_0001 + 32'(i % 4) * 32'd1000, 1000, 32'd0, 16'hffff, 4'd7));
      end
      wait_segments(accepted + 12);
      wait_cycles(k);
      @(negedge clk);
      reset_stopped_clock();
      stops++;
      ready_mode = READY_HIGH;
      wait_init();
      check_record(record_index(c.flow, 1'b0));
    end
    $display("note: %0d resets with the slice clock stopped", stops);

    random_traffic(connections, 300, 1'b1);
    drain();
    check_touched();
  endtask

  int fresh_flow;

  // one index hit again one, two and more passes later, with every kind of pass first and second
  task automatic collision_case(input int kind, input int fillers, input int gap, input int fill_passes);
    connection_t c;
    connection_t filler;
    logic [31:0] e0;
    logic [31:0] e1;
    segment_t first;
    segment_t second;

    // kind 6 needs a record index that has never been present
    if (kind == 6) begin
      c = new_connection(8'(fresh_flow));
      fresh_flow++;
    end else begin
      c = new_connection(8'(stimulus_rng.below(96)));
      send(make_segment(c, 1'b0, FLAG_SYN, stimulus_rng.word(), 0, 32'd0, 16'hffff, 4'd0), 3);
      send(make_segment(c, 1'b1, FLAG_SYN | FLAG_ACK, stimulus_rng.word(), 0, plan_edge(c, 1'b0), 16'hffff, 4'd0));
    end
    filler = new_connection(8'(128 + stimulus_rng.below(128)));
    send(make_segment(filler, 1'b0, FLAG_SYN, stimulus_rng.word(), 0, 32'd0, 16'hffff, 4'd0));
    if (fill_passes == 2) begin
      send(make_segment(filler, 1'b1, FLAG_SYN, stimulus_rng.word(), 0, 32'd0, 16'hffff, 4'd0));
    end
    drain();
    e0 = plan_edge(c, 1'b0);
    e1 = plan_edge(c, 1'b1);
    stamp = stamp + 32'd100;

    case (kind)
      // data then data: the second is in order only if it sees the first
      0: begin
        first = make_segment(c, 1'b0, 8'h00, e0, 100, 32'd0, 16'd0, 4'd0);
        second = make_segment(c, 1'b0, 8'h00, e0 + 32'd100, 100, 32'd0, 16'd0, 4'd0);
      end
      // out of order then out of order: ranges must merge
      1: begin
        first = make_segment(c, 1'b0, 8'h00, e0 + 32'd100, 100, 32'd0, 16'd0, 4'd0);
        second = make_segment(c, 1'b0, 8'h00, e0 + 32'd200, 100, 32'd0, 16'd0, 4'd0);
      end
      // data then receiver: the ack is valid only against the new highest
      2: begin
        first = make_segment(c, 1'b0, 8'h00, e0 + 32'd1000, 100, 32'd0, 16'd0, 4'd0);
        second = make_segment(c, 1'b1, FLAG_ACK, e1, 0, e0 + 32'd1100, 16'd0, 4'd3);
      end
      // receiver then data: the zero window must stall the data
      3: begin
        first = make_segment(c, 1'b1, FLAG_ACK, e1, 0, e0, 16'd0, 4'd0);
        second = make_segment(c, 1'b0, 8'h00, e0, 10, 32'd0, 16'd0, 4'd0);
      end
      // receiver then receiver: the stall ends with the first one's start time
      4: begin
        first = make_segment(c, 1'b1, FLAG_ACK, e1, 0, e0, 16'd0, 4'd0);
        second = make_segment(c, 1'b1, FLAG_ACK, e1, 0, e0, 16'd500, 4'd2);
        second.timestamp = first.timestamp + 32'd77;
      end
      // a new record then its receiver: the present bit is set when the data pass is issued
      6: begin
        if (gap % 2 == 0) begin
          first = make_segment(c, 1'b0, FLAG_SYN, stimulus_rng.word(), 0, 32'd0, 16'd0, 4'd0);
        end else begin
          first = make_segment(c, 1'b0, FLAG_ACK, stimulus_rng.word(), 100, 32'd0, 16'd0, 4'd0);
        end
        second = make_segment(c, 1'b1, FLAG_ACK, stimulus_rng.word(), 0, first.seq + 32'd1, 16'd0, 4'd5);
      end
      // data with ack on both sides: two-pass segments crossing each other
      default: begin
        first = make_segment(c, 1'b0, FLAG_ACK, e0, 300, e1, 16'd200, 4'd0);
        second = make_segment(c, 1'b1, FLAG_ACK, e1, 400, e0 + 32'd300, 16'd0, 4'd0);
      end
    endcase

    send(first);
    for (int i = 0; i < fillers; i++) begin
      send(make_segment(filler, 1'(i % fill_passes), 8'h00, plan_edge(filler, 1'(i % fill_passes)), 64, 32'd0,
                        16'd0, 4'd0));
    end
    send(second, gap);
    wait_idle();
    check_read(record_index(c.flow, 1'b0), (kind == 4) ? 7 : 0);
    check_read(record_index(c.flow, 1'b1), 5);
    check_read(record_index(c.flow, 1'b0), 2);
  endtask

  task automatic test_collide();
    watchdog_cycles = 300000;
    start_up();
    ready_mode = READY_HIGH;
    fresh_flow = 96;
    for (int kind = 0; kind < 7; kind++) begin
      for (int fillers = 0; fillers < 3; fillers++) begin
        for (int gap = 0; gap < 4; gap++) begin
          collision_case(kind, fillers, gap, 1 + (gap % 2));
        end
      end
    end

    // back-to-back two-pass segments of one connection under event back-pressure
    ready_mode = READY_STRETCH;
    for (int kind = 0; kind < 7; kind++) begin
      for (int gap = 0; gap < 3; gap++) begin
        collision_case(kind, gap, 0, 2);
      end
    end
    drain();
    check_touched();
  endtask

  // back-to-back reads of the streaming record and of others while the stream runs; every read slot is taken by
  // the stream, so a read waits the full 16 cycles before it takes a segment slot
  task automatic saturated_reads(input connection_t bulk, input connection_t other, input int count, output int rate,
                                 output int shortest);
    logic [CFG_ADDR_W-1:0] addr;
    int waited;
    int reads;
    int lost;
    cfg_wait_max = 0;
    reads = 0;
    shortest = 1000;
    mark_rate(1, count);
    while (accepted < mark_last) begin
      case (stimulus_rng.below(5))
        0: addr = {record_index(other.flow, 1'b0), 3'(stimulus_rng.below(8))};
        1: addr = {9'(stimulus_rng.below(RECORDS)), 3'(stimulus_rng.below(8))};
        2: addr = {record_index(bulk.flow, 1'b1), 3'(stimulus_rng.below(8))};
        default: addr = {record_index(bulk.flow, 1'b0), 3'(stimulus_rng.below(8))};
      endcase
      check_read_in_flight(addr, waited);
      reads++;
      if (waited < shortest) begin
        shortest = waited;
      end
    end
    rate = marked_rate();
    if (jobs.size() == 0) begin
      fail("the stream ran dry before the end of the read window");
    end

    // a read costs at most one segment slot
    lost = int'((mark_last_cycle - mark_first_cycle) / 2 - (mark_last - mark_first));
    if (lost > reads + 1) begin
      fail($sformatf("%0d segment slots lost to %0d reads", lost, reads));
    end
    if (shortest < 16) begin
      fail($sformatf("a read during the saturated stream took only %0d cycles", shortest));
    end
    $display("note: %0d reads during the stream, %0d to %0d cycles each, bound %0d, %0d segment slots lost", reads,
             shortest, cfg_wait_max, CFG_WAIT_BOUND, lost);
  endtask

  // configuration reads against a saturated stream
  task automatic test_cfg_saturated();
    connection_t bulk;
    connection_t other;
    logic [CFG_ADDR_W-1:0] addr;
    int rate_idle;
    int rate_busy;
    int waited;
    int idle_wait_max;
    int busy_wait_min;

    watchdog_cycles = 200000;
    start_up();
    bulk = new_connection(8'h33);
    other = new_connection(8'h34);
    send(make_segment(other, 1'b0, FLAG_SYN, 32'h10, 0, 32'd0, 16'hffff, 4'd0));
    send(make_segment(bulk, 1'b0, FLAG_SYN, 32'hfff0_0000, 0, 32'd0, 16'hffff, 4'd0));
    drain();

    // reads on an idle slice, also of the stream's reverse record, which must stay absent
    idle_wait_max = 0;
    for (int i = 0; i < 32; i++) begin
      wait_cycles(i % 3);
      check_read_in_flight({record_index(bulk.flow, 1'(i / 16)), 3'(i % 8)}, waited);
      if (waited > idle_wait_max) begin
        idle_wait_max = waited;
      end
    end

    send_bulk(bulk, 1'b0, 1300, 1000);
    measure_rate(50, 500, rate_idle);
    if (rate_idle < 500) begin
      fail($sformatf("one-way stream after reads of its reverse record: %0d segments per 1000 cycles", rate_idle));
    end

    saturated_reads(bulk, other, 400, rate_busy, busy_wait_min);

    // saturation adds at most the 16-cycle wait and one segment slot to a read on an idle slice
    if (cfg_wait_max > idle_wait_max + 16 + 2) begin
      fail($sformatf("longest read %0d cycles during the stream, %0d on an idle slice", cfg_wait_max, idle_wait_max));
    end
    $display("FIGURE slice_seg_per_kcycle_no_cfg %0d", rate_idle);
    $display("FIGURE slice_seg_per_kcycle_cfg %0d", rate_busy);
    $display("FIGURE cfg_wait_idle_cycles %0d", idle_wait_max);
    $display("FIGURE cfg_wait_max_cycles %0d", cfg_wait_max);
    drain();
    check_touched();

    // a reset while a read waits for its slot, then reads against the stream again
    send_bulk(bulk, 1'b0, 200, 1000);
    wait_segments(accepted + 20);
    cfg_want = {record_index(bulk.flow, 1'b0), 3'd0};
    cfg_windowed = 1'b0;
    cfg_post = 1'b1;
    wait_cycles(12);
    reset_slice(2);
    send(make_segment(other, 1'b0, FLAG_SYN, 32'h10, 0, 32'd0, 16'hffff, 4'd0));
    send(make_segment(bulk, 1'b0, FLAG_SYN, 32'h2000_0000, 0, 32'd0, 16'hffff, 4'd0));
    send_bulk(bulk, 1'b0, 600, 1000);
    wait_segments(accepted + 20);
    saturated_reads(bulk, other, 200, rate_busy, busy_wait_min);
    drain();
    check_touched();
  endtask

  // event queue depth: events on every segment, back-pressure, and an in-order stream with an empty queue
  task automatic test_depth();
    connection_t c;
    connection_t d;
    connection_t burst;
    logic [31:0] old_seq;
    int rate;
    longint first;
    longint event_segments;
    watchdog_cycles = 600000;
    start_up();
    c = new_connection(8'h41);
    d = new_connection(8'h42);
    send(make_segment(c, 1'b0, FLAG_SYN, 32'h2000, 0, 32'd0, 16'hffff, 4'd0));
    send(make_segment(d, 1'b0, FLAG_SYN, 32'h9000, 0, 32'd0, 16'hffff, 4'd0));
    send_bulk(c, 1'b0, 4, 1000);
    drain();
    old_seq = 32'h2001;

    // every segment a retransmission, evt_ready high
    ready_mode = READY_HIGH;
    for (int i = 0; i < 1300; i++) begin
      send(make_segment(c, 1'b0, FLAG_ACK, old_seq + 32'(i % 4) * 32'd1000, 1000, 32'd0, 16'hffff, 4'd7));
    end
    measure_rate(50, 1000, rate);
    $display("FIGURE slice_event_seg_per_kcycle %0d", rate);
    if (rate < 500) begin
      fail($sformatf("every-event stream at depth %0d with evt_ready high: %0d segments per 1000 cycles",
                     EVENT_QUEUE_DEPTH, rate));
    end
    drain();

    // random back-pressure
    max_outstanding = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 25;
    for (int i = 0; i < 600; i++) begin
      send(make_segment(c, 1'b0, FLAG_ACK, old_seq, 1000, 32'd0, 16'hffff, 4'd7));
    end
    measure_rate(50, 400, rate);
    $display("FIGURE slice_event_seg_per_kcycle_ready_25 %0d", rate);
    drain();
    $display("note: at most %0d events outstanding under back-pressure", max_outstanding);

    // evt_ready held low: the queue fills and the slice stops
    ready_mode = READY_LOW;
    wait_cycles(2);
    max_outstanding = 0;
    first = accepted;
    for (int i = 0; i < 3 * EVENT_QUEUE_DEPTH + 4; i++) begin
      send(make_segment(c, 1'b0, FLAG_ACK, old_seq, 1000, 32'd0, 16'hffff, 4'd7));
    end
    wait_cycles(300);
    event_segments = accepted - first;
    $display("note: %0d event segments taken with evt_ready low, queue depth %0d", event_segments,
             EVENT_QUEUE_DEPTH);
    if (event_segments < EVENT_QUEUE_DEPTH || event_segments > EVENT_QUEUE_DEPTH + 2) begin
      fail($sformatf("%0d event segments taken with evt_ready low, expected %0d to %0d", event_segments,
                     EVENT_QUEUE_DEPTH, EVENT_QUEUE_DEPTH + 2));
    end
    if (!evt_valid_before) begin
      fail("no event offered while the queue is full");
    end
    // in-order segments wait behind the full queue too, then everything drains
    send_bulk(d, 1'b0, 8, 500);
    wait_cycles(50);
    drain();

    // a new record and 2 * depth - 1 retransmissions back to back into a held queue, then released
    ready_mode = READY_LOW;
    wait_cycles(2);
    burst = new_connection(8'h43);
    for (int i = 0; i < 2 * EVENT_QUEUE_DEPTH; i++) begin
      send(make_segment(burst, 1'b0, FLAG_ACK, 32'd1000, 100, 32'd0, 16'hffff, 4'd0));
    end
    wait_cycles(60);
    drain();

    // empty queue, evt_ready low: an in-order stream must run at full rate
    ready_mode = READY_LOW;
    wait_cycles(4);
    send_bulk(d, 1'b0, 1200, 1460);
    measure_rate(50, 1000, rate);
    $display("FIGURE slice_inorder_seg_per_kcycle_ready_low %0d", rate);
    if (rate < 500) begin
      fail($sformatf("in-order stream with an empty queue and evt_ready low: %0d segments per 1000 cycles", rate));
    end
    drain();

    // the queue fills and empties again several times
    for (int round = 0; round < 6; round++) begin
      ready_mode = (round % 2 == 0) ? READY_STRETCH : READY_RANDOM;
      ready_percent = 10;
      for (int i = 0; i < 120; i++) begin
        if (i % 3 == 0) begin
          send(make_segment(c, 1'b0, FLAG_ACK, old_seq, 1000, 32'd0, 16'hffff, 4'd7), i % 2);
        end else begin
          send(make_segment(d, 1'b0, FLAG_ACK, plan_edge(d, 1'b0), 100, 32'd0, 16'hffff, 4'd7));
        end
      end
      wait_idle();
    end
    drain();

    // counters saturate: a retransmission and a far out-of-order segment, 65,540 times
    ready_mode = READY_HIGH;
    for (int i = 0; i < 65540; i++) begin
      send(make_segment(c, 1'b0, FLAG_ACK, old_seq, 1000, 32'd0, 16'hffff, 4'd7));
      send(make_segment(c, 1'b0, FLAG_ACK, plan_edge(c, 1'b0) + 32'd70000, 100, 32'd0, 16'hffff, 4'd7));
      if (i % 16384 == 0 || i > 65530) begin
        wait_idle();
        check_read(record_index(c.flow, 1'b0), 6);
      end
      while (jobs.size() > 64) begin
        @(posedge clk);
      end
    end
    drain();
    check_touched();
  endtask

  // random traffic over many flows with shared indices, reads and back-pressure
  task automatic test_random();
    connection_t connections [$];
    watchdog_cycles = 400000;
    start_up();
    make_connections(connections, 40, 24);
    random_traffic(connections, 5000, 1'b1, 3);
    drain();
    check_touched();
  endtask

  // request and response on one connection, with losses and retransmissions both ways
  task automatic test_bidir();
    connection_t c;
    connection_t connections [$];
    logic [31:0] seq [2];
    logic side;
    int length;
    int pick;
    int rate;
    watchdog_cycles = 200000;
    start_up();
    make_connections(connections, 3, 0);
    for (int n = 0; n < connections.size(); n++) begin
      c = connections[n];
      seq[0] = stimulus_rng.word();
      seq[1] = stimulus_rng.word();
      send(make_segment(c, 1'b0, FLAG_SYN, seq[0], 0, 32'd0, 16'hffff, 4'd7));
      seq[0] = seq[0] + 32'd1;
      send(make_segment(c, 1'b1, FLAG_SYN | FLAG_ACK, seq[1], 0, seq[0], 16'hffff, 4'd7));
      seq[1] = seq[1] + 32'd1;
      send(make_segment(c, 1'b0, FLAG_ACK, seq[0], 0, seq[1], 16'hffff, 4'd7));
    end
    for (int i = 0; i < 900; i++) begin
      c = connections[i % connections.size()];
      side = 1'((i / 24) % 2);
      pick = int'(stimulus_rng.below(100));
      length = stimulus_rng.chance(80) ? 1460 : stimulus_rng.range(1, 1460);
      stamp = stamp + 32'd2;
      ready_mode = ((i / 100) % 2 == 0) ? READY_HIGH : READY_STRETCH;
      if (pick < 70) begin
        // new data, sometimes with a lost segment before it
        seq[side] = plan_highest(c, side);
        if (stimulus_rng.chance(8)) begin
          seq[side] = seq[side] + 32'd1460;
        end
        send(make_segment(c, side, FLAG_ACK | FLAG_PSH, seq[side], length, plan_highest(c, !side), 16'hffff,
                          4'd7), (i % 5 == 0) ? 3 : 0);
      end else if (pick < 85) begin
        // retransmission of the oldest unacknowledged data
        send(make_segment(c, side, FLAG_ACK, plan_edge(c, side) - 32'(stimulus_rng.range(0, 2) * 1460), 1460,
                          plan_highest(c, !side), 16'hffff, 4'd7));
      end else begin
        // the peer acknowledges everything it has
        send(make_segment(c, !side, FLAG_ACK, plan_highest(c, !side), 0, plan_highest(c, side), 16'hffff, 4'd7));
      end
      if (i % 150 == 149) begin
        wait_idle();
        check_record(record_index(c.flow, 1'b0));
        check_record(record_index(c.flow, 1'b1));
      end
    end
    drain();

    // both streams present, ACK on every segment: two passes per segment, one pass every two cycles
    c = connections[0];
    ready_mode = READY_HIGH;
    for (int i = 0; i < 700; i++) begin
      side = 1'(i % 2);
      send(make_segment(c, side, FLAG_ACK, plan_highest(c, side), 1460, plan_highest(c, !side), 16'hffff, 4'd7));
    end
    measure_rate(50, 500, rate);
    $display("FIGURE slice_two_pass_seg_per_kcycle %0d", rate);
    if (rate < 250) begin
      fail($sformatf("two-pass segments at %0d per 1000 cycles, below one pass every two cycles", rate));
    end
    drain();
    check_touched();
  endtask

  // directed cases, checked against hand-worked events and record words as well as against the model
  logic [EVT_W-1:0] wanted [$];
  bit case_spaced;

  function automatic connection_t unused_connection(input logic [FLOW_W-1:0] first, input logic [TAG_W-1:0] tag,
                                                    input logic [1:0] port);
    connection_t c;
    c.tag = tag;
    c.port = port;
    for (int i = 0; i < 256; i++) begin
      c.flow = first + 8'(i);
      if (!planner.present[record_index(c.flow, 1'b0)] && !planner.present[record_index(c.flow, 1'b1)]) begin
        return c;
      end
    end
    fail("no flow without records is left for a directed case");
    return c;
  endfunction

  task automatic start_case(input bit spaced);
    drain();
    event_log.delete();
    wanted.delete();
    log_events = 1'b1;
    case_spaced = spaced;
    ready_mode = spaced ? READY_HIGH : READY_STRETCH;
  endtask

  // spaced cases leave three idle cycles before each segment and read the record between them
  task automatic put(input segment_t s);
    send(s, case_spaced ? 3 : 0);
    stamp = stamp + 32'd1;
  endtask

  function automatic void want_data_event(input segment_t s, input logic [7:0] flags);
    wanted.push_back(make_event(flags, s.port, record_index(s.flow, s.dir), s.payload_len, 24'd0, s.seq,
                                s.timestamp));
  endfunction

  function automatic void want_receiver_event(input segment_t s, input logic [7:0] flags, input logic [23:0] duration);
    wanted.push_back(make_event(flags, s.port, record_index(s.flow, !s.dir), s.window, duration, s.ack, s.timestamp));
  endfunction

  task automatic expect_word(input string what, input logic [INDEX_W-1:0] index, input int word,
                             input logic [31:0] want);
    logic [31:0] data;
    logic [31:0] modelled;
    int waited;
    wait_idle();
    modelled = model.cfg_read({index, 3'(word)});
    cfg_read({index, 3'(word)}, 1'b0, data, waited);
    if (data !== want) begin
      fail($sformatf("%s: record %0d word %0d read %08h, expected %08h", what, index, word, data, want));
    end
    if (modelled !== want) begin
      fail($sformatf("%s: the model gives %08h for record %0d word %0d, expected %08h", what, modelled, index, word,
                     want));
    end
  endtask

  task automatic expect_list(input string what, input logic [INDEX_W-1:0] index, input logic [31:0] edge_seq,
                             input logic [31:0] highest, input logic [31:0] r0, input logic [31:0] r1);
    expect_word(what, index, 0, edge_seq);
    expect_word(what, index, 1, highest);
    expect_word(what, index, 2, r0);
    expect_word(what, index, 3, r1);
  endtask

  task automatic midway_list(input string what, input logic [INDEX_W-1:0] index, input logic [31:0] edge_seq,
                             input logic [31:0] highest, input logic [31:0] r0, input logic [31:0] r1);
    if (case_spaced) begin
      expect_list(what, index, edge_seq, highest, r0, r1);
    end
  endtask

  task automatic midway_word(input string what, input logic [INDEX_W-1:0] index, input int word,
                             input logic [31:0] want);
    if (case_spaced) begin
      expect_word(what, index, word, want);
    end
  endtask

  // the events of the case, in order, once the slice has drained
  task automatic expect_events(input string what);
    drain();
    log_events = 1'b0;
    if (event_log.size() != wanted.size()) begin
      fail($sformatf("%s: %0d events, expected %0d", what, event_log.size(), wanted.size()));
    end
    foreach (wanted[i]) begin
      if (i < event_log.size() && event_log[i] !== wanted[i]) begin
        fail($sformatf("%s: event %0d is %s, expected %s", what, i, event_text(event_log[i]),
                       event_text(wanted[i])));
      end
    end
    event_log.delete();
    wanted.delete();
  endtask

  // an acknowledgment beyond the highest byte seen, with no range (kind 0), one range (1), or two ranges and a
  // zero window on a segment that carries the receiver's own data (2). Kinds 3 and 4 acknowledge exactly the
  // highest byte and the byte below it after a third range was dropped, which moves the edge but keeps highest.
  task automatic ack_beyond_case(input int kind, input bit spaced);
    connection_t c;
    logic [INDEX_W-1:0] index;
    logic [INDEX_W-1:0] back;
    logic [31:0] isn;
    logic [31:0] e;
    logic [31:0] a;
    logic [31:0] h;
    logic [31:0] peer;
    logic [31:0] old_seq;
    logic [23:0] stall_start;
    segment_t s;
    string what;

    what = $sformatf("ack beyond highest, kind %0d, %s", kind, spaced ? "spaced" : "back to back");
    c = unused_connection(8'hc0, 16'h5a00 + 16'(kind), 2'(kind));
    index = record_index(c.flow, 1'b0);
    back = record_index(c.flow, 1'b1);
    start_case(spaced);
    stamp = 32'h0300_0000 + 32'(kind) * 32'h1000;
    isn = (kind == 2) ? 32'hffff_f000 : 32'h1000_0000 * 32'(kind + 1);
    peer = 32'd0;

    s = make_segment(c, 1'b0, FLAG_SYN, isn, 0, 32'd0, 16'hffff, 4'd0);
    put(s);
    want_data_event(s, EVENT_NEW_CONN);
    e = isn + 32'd1;
    if (kind == 2) begin
      s = make_segment(c, 1'b1, FLAG_SYN, 32'h0300_0000, 0, 32'd0, 16'hffff, 4'd0);
      put(s);
      want_data_event(s, EVENT_NEW_CONN);
      peer = 32'h0300_0001;
    end
    if (kind < 3) begin
      put(make_segment(c, 1'b0, FLAG_ACK, e, 1000, peer, 16'hffff, 4'd0));
      e = e + 32'd1000;
    end

    case (kind)
      0: begin
        midway_list(what, index, e, e, 32'd0, 32'd0);
        a = e + 32'd5000;
        put(make_segment(c, 1'b1, FLAG_ACK, 32'h0000_0777, 0, a, 16'd1000, 4'd0));
        midway_list(what, index, a, a, 32'd0, 32'd0);
        e = a;
      end
      1: begin
        old_seq = e + 32'd2000;
        s = make_segment(c, 1'b0, FLAG_ACK, old_seq, 500, peer, 16'hffff, 4'd0);
        put(s);
        want_data_event(s, EVENT_OUT_OF_ORDER);
        midway_list(what, index, e, e + 32'd2500, {16'd2000, 16'd2500}, 32'd0);
        a = e + 32'd3000;
        put(make_segment(c, 1'b1, FLAG_ACK, 32'h0000_0777, 0, a, 16'd1000, 4'd0));
        midway_list(what, index, a, a, 32'd0, 32'd0);
        e = a;
      end
      2: begin
        s = make_segment(c, 1'b0, FLAG_ACK, e + 32'd2000, 500, peer, 16'hffff, 4'd0);
        put(s);
        want_data_event(s, EVENT_OUT_OF_ORDER);
        s = make_segment(c, 1'b0, FLAG_ACK, e + 32'd5000, 500, peer, 16'hffff, 4'd0);
        put(s);
        want_data_event(s, EVENT_OUT_OF_ORDER);
        midway_list(what, index, e, e + 32'd5500, {16'd2000, 16'd2500}, {16'd5000, 16'd5500});
        a = e + 32'd8000;
        s = make_segment(c, 1'b1, FLAG_ACK | FLAG_PSH, peer, 200, a, 16'd0, 4'd4);
        stall_start = s.timestamp[23:0];
        put(s);
        want_receiver_event(s, EVENT_RECEIVER_STALL_START, 24'd0);
        peer = peer + 32'd200;
        midway_list(what, index, a, a, 32'd0, 32'd0);
        midway_word(what, index, 5, {stall_start, 4'd4, 4'b1110});
        midway_list(what, back, peer, peer, 32'd0, 32'd0);
        stamp = {8'd0, stall_start} + 32'd100;
        s = make_segment(c, 1'b1, FLAG_ACK, peer, 0, a, 16'd4096, 4'd4);
        put(s);
        want_receiver_event(s, EVENT_RECEIVER_STALL_END, 24'd100);
        e = a;
      end
      default: begin
        for (int k = 0; k < 3; k++) begin
          s = make_segment(c, 1'b0, 8'h00, e + 32'(1000 + 2500 * k), 100, 32'd0, 16'd0, 4'd0);
          put(s);
          want_data_event(s, EVENT_OUT_OF_ORDER);
        end
        h = e + 32'd6100;
        midway_list(what, index, e, h, {16'd1000, 16'd1100}, {16'd3500, 16'd3600});
        a = (kind == 3) ? h : h - 32'd1;
        put(make_segment(c, 1'b1, FLAG_ACK, 32'h0000_0777, 0, a, 16'd1000, 4'd0));
        midway_list(what, index, a, h, 32'd0, 32'd0);
        e = a;
      end
    endcase

    // data from the new edge is in order
    put(make_segment(c, 1'b0, FLAG_ACK, e, (kind == 2) ? 1460 : 10, peer, 16'hffff, 4'd0));
    e = e + ((kind == 2) ? 32'd1460 : 32'd10);
    expect_list(what, index, e, e, 32'd0, 32'd0);
    if (kind == 1) begin
      s = make_segment(c, 1'b0, FLAG_ACK, old_seq, 500, peer, 16'hffff, 4'd0);
      put(s);
      want_data_event(s, EVENT_RETRANSMIT);
    end
    case (kind)
      0: expect_word(what, index, 6, 32'h0000_0000);
      1: expect_word(what, index, 6, 32'h0001_0001);
      2: begin
        expect_word(what, index, 6, 32'h0000_0002);
        expect_word(what, index, 7, 32'd100);
        expect_list(what, back, peer, peer, 32'd0, 32'd0);
      end
      default: expect_word(what, index, 6, 32'h0000_0003);
    endcase
    expect_events(what);
  endtask

  // a syn on a valid record of its own tag. Kind 0 restarts with another initial sequence number above the
  // highest byte, 1 is a syn with data below the edge (a retransmission, no restart), 2 is the same syn sent
  // again, 3 a late copy of the first syn after data has moved the edge (a retransmission), and 4 a restart
  // while a stall is open.
  task automatic syn_case(input int kind, input logic side, input bit spaced);
    connection_t c;
    logic [INDEX_W-1:0] index;
    logic [31:0] isn;
    logic [31:0] next_isn;
    logic [31:0] e;
    logic [31:0] h;
    logic [3:0] low;
    logic [23:0] stall_start;
    int length;
    segment_t s;
    string what;

    what = $sformatf("syn on a valid record, kind %0d, side %0d, %s", kind, side, spaced ? "spaced" : "back to back");
    c = unused_connection(8'hd0, 16'h3c00 + 16'(kind), 2'(kind + 1));
    index = record_index(c.flow, side);
    low = {3'b100, side};
    start_case(spaced);
    stamp = 32'h0400_0000 + 32'(kind) * 32'h1000 + 32'(side) * 32'h100;
    isn = 32'h2000_0000 + 32'(kind) * 32'h0100_0000;
    length = (kind == 2 && side) ? 20 : 0;

    s = make_segment(c, side, FLAG_SYN, isn, length, 32'd0, 16'hffff, 4'd0);
    put(s);
    want_data_event(s, EVENT_NEW_CONN);
    e = isn + 32'd1 + 32'(length);
    midway_list(what, index, e, e, 32'd0, 32'd0);

    case (kind)
      0: begin
        put(make_segment(c, side, FLAG_ACK, e, 1000, 32'd0, 16'hffff, 4'd0));
        s = make_segment(c, side, FLAG_ACK, e, 1000, 32'd0, 16'hffff, 4'd0);
        put(s);
        want_data_event(s, EVENT_RETRANSMIT);
        e = e + 32'd1000;
        s = make_segment(c, side, FLAG_ACK, e + 32'd2000, 100, 32'd0, 16'hffff, 4'd0);
        put(s);
        want_data_event(s, EVENT_OUT_OF_ORDER);
        put(make_segment(c, !side, FLAG_ACK, 32'h0000_0555, 0, e, 16'd5000, 4'd3));
        midway_list(what, index, e, e + 32'd2100, {16'd2000, 16'd2100}, 32'd0);
        midway_word(what, index, 4, {16'd5000, c.tag});
        midway_word(what, index, 5, {24'd0, 4'd3, low | 4'b0100});
        midway_word(what, index, 6, 32'h0001_0001);
        next_isn = isn + 32'h5000_0000;
        s = make_segment(c, side, FLAG_SYN, next_isn, 0, 32'd0, 16'hffff, 4'd0);
        put(s);
        want_data_event(s, EVENT_NEW_CONN);
        e = next_isn + 32'd1;
        midway_list(what, index, e, e, 32'd0, 32'd0);
        put(make_segment(c, side, FLAG_ACK, e, 100, 32'd0, 16'hffff, 4'd0));
        e = e + 32'd100;
        h = e;
      end
      1: begin
        put(make_segment(c, side, FLAG_ACK, e, 1000, 32'd0, 16'hffff, 4'd0));
        e = e + 32'd1000;
        s = make_segment(c, side, FLAG_ACK, e + 32'd3000, 100, 32'd0, 16'hffff, 4'd0);
        put(s);
        want_data_event(s, EVENT_OUT_OF_ORDER);
        midway_list(what, index, e, e + 32'd3100, {16'd3000, 16'd3100}, 32'd0);
        next_isn = e - 32'h100;
        s = make_segment(c, side, FLAG_SYN, next_isn, 20, 32'd0, 16'hffff, 4'd0);
        put(s);
        want_data_event(s, EVENT_RETRANSMIT);
        midway_list(what, index, e, e + 32'd3100, {16'd3000, 16'd3100}, 32'd0);
        put(make_segment(c, side, FLAG_ACK, e, 50, 32'd0, 16'hffff, 4'd0));
        e = e + 32'd50;
        h = e + 32'd3050;
      end
      2: begin
        s = make_segment(c, side, FLAG_SYN, isn, length, 32'd0, 16'hffff, 4'd0);
        put(s);
        want_data_event(s, EVENT_RETRANSMIT);
        midway_list(what, index, e, e, 32'd0, 32'd0);
        midway_word(what, index, 6, 32'h0001_0000);
        put(make_segment(c, side, FLAG_ACK, e, 100, 32'd0, 16'hffff, 4'd0));
        e = e + 32'd100;
        h = e;
      end
      3: begin
        put(make_segment(c, side, FLAG_ACK, e, 500, 32'd0, 16'hffff, 4'd0));
        midway_list(what, index, e + 32'd500, e + 32'd500, 32'd0, 32'd0);
        s = make_segment(c, side, FLAG_SYN, isn, 0, 32'd0, 16'hffff, 4'd0);
        put(s);
        want_data_event(s, EVENT_RETRANSMIT);
        midway_list(what, index, e + 32'd500, e + 32'd500, 32'd0, 32'd0);
        s = make_segment(c, side, FLAG_ACK, e + 32'd500, 500, 32'd0, 16'hffff, 4'd0);
        put(s);
        e = e + 32'd1000;
        h = e;
      end
      default: begin
        s = make_segment(c, !side, FLAG_ACK, 32'h0000_0555, 0, e, 16'd0, 4'd2);
        stall_start = s.timestamp[23:0];
        put(s);
        want_receiver_event(s, EVENT_RECEIVER_STALL_START, 24'd0);
        midway_word(what, index, 5, {stall_start, 4'd2, low | 4'b0110});
        next_isn = isn + 32'h1234_5678;
        s = make_segment(c, side, FLAG_SYN, next_isn, 0, 32'd0, 16'hffff, 4'd0);
        put(s);
        want_data_event(s, EVENT_NEW_CONN);
        e = next_isn + 32'd1;
        midway_word(what, index, 5, {24'd0, 4'd0, low});
        midway_word(what, index, 7, 32'd0);

        // the dropped stall makes no STALL_END, a new one is timed from its own start
        put(make_segment(c, !side, FLAG_ACK, 32'h0000_0555, 0, e, 16'd4096, 4'd2));
        midway_word(what, index, 5, {24'd0, 4'd2, low | 4'b0100});
        s = make_segment(c, !side, FLAG_ACK, 32'h0000_0555, 0, e, 16'd0, 4'd2);
        stall_start = s.timestamp[23:0];
        put(s);
        want_receiver_event(s, EVENT_RECEIVER_STALL_START, 24'd0);
        stamp = {8'd0, stall_start} + 32'd100;
        s = make_segment(c, !side, FLAG_ACK, 32'h0000_0555, 0, e, 16'd100, 4'd2);
        put(s);
        want_receiver_event(s, EVENT_RECEIVER_STALL_END, 24'd100);
        h = e;
      end
    endcase

    if (kind == 1) begin
      expect_list(what, index, e, h, {16'd2950, 16'd3050}, 32'd0);
    end else begin
      expect_list(what, index, e, h, 32'd0, 32'd0);
    end
    case (kind)
      1: expect_word(what, index, 6, 32'h0001_0001);
      2, 3: expect_word(what, index, 6, 32'h0001_0000);
      default: expect_word(what, index, 6, 32'h0000_0000);
    endcase
    if (kind == 4) begin
      expect_word(what, index, 5, {stall_start, 4'd2, low | 4'b0100});
      expect_word(what, index, 7, 32'd100);
    end else begin
      expect_word(what, index, 4, {16'd0, c.tag});
      expect_word(what, index, 5, {24'd0, 4'd0, low});
      expect_word(what, index, 7, 32'd0);
    end
    expect_events(what);
  endtask

  // out-of-order data beyond 64 KB, clipping and the receiver moving the edge
  task automatic test_far_ooo();
    connection_t c;
    logic [31:0] e;
    logic [INDEX_W-1:0] index;
    int offsets [$];
    watchdog_cycles = 200000;
    start_up();
    for (int round = 0; round < 8; round++) begin
      c = new_connection(8'(round * 17 + 3));
      index = record_index(c.flow, 1'b0);
      send(make_segment(c, 1'b0, FLAG_SYN, (round < 4) ? stimulus_rng.word() : 32'hffff_0000 + 32'(round), 0, 32'd0,
                        16'hffff, 4'd0));
      send(make_segment(c, 1'b1, FLAG_SYN, stimulus_rng.word(), 0, 32'd0, 16'hffff, 4'd0));
      send_bulk(c, 1'b0, 4, 1460);
      e = plan_edge(c, 1'b0);

      // far beyond the range field, at its end, inside it
      send(make_segment(c, 1'b0, FLAG_ACK, e + 32'd70000, 1460, 32'd0, 16'd0, 4'd0), round % 3);
      send(make_segment(c, 1'b0, FLAG_ACK, e + 32'd65535, 100, 32'd0, 16'd0, 4'd0));
      send(make_segment(c, 1'b0, FLAG_ACK, e + 32'd65000, 1460, 32'd0, 16'd0, 4'd0));
      send(make_segment(c, 1'b0, FLAG_ACK, e + 32'd64000, 1000, 32'd0, 16'd0, 4'd0));
      send(make_segment(c, 1'b0, FLAG_ACK, e + 32'd30000, 1460, 32'd0, 16'd0, 4'd0));
      send(make_segment(c, 1'b0, FLAG_ACK, e + 32'd20000, 1460, 32'd0, 16'd0, 4'd0));
      wait_idle();
      check_read(index, 1);
      check_read(index, 2);
      check_read(index, 3);

      // the receiver's acknowledgment moves the edge past data this probe never saw
      case (round % 4)
        0: send(make_segment(c, 1'b1, FLAG_ACK, plan_edge(c, 1'b1), 0, e + 32'd10000, 16'hffff, 4'd0));
        1: send(make_segment(c, 1'b1, FLAG_ACK, plan_edge(c, 1'b1), 0, e + 32'd21460, 16'hffff, 4'd0));
        2: send(make_segment(c, 1'b1, FLAG_ACK, plan_edge(c, 1'b1), 0, e + 32'd66000, 16'hffff, 4'd0));
        default: send(make_segment(c, 1'b1, FLAG_ACK, plan_edge(c, 1'b1), 0, e + 32'd71460, 16'hffff, 4'd0));
      endcase
      wait_idle();
      check_read(index, 0);
      check_read(index, 2);
      check_read(index, 3);

      // an acknowledgment above the highest byte restarts the record, one below the edge does nothing
      send(make_segment(c, 1'b1, FLAG_ACK, plan_edge(c, 1'b1), 0, plan_highest(c, 1'b0) + 32'd1, 16'hffff, 4'd0));
      send(make_segment(c, 1'b1, FLAG_ACK, plan_edge(c, 1'b1), 0, plan_edge(c, 1'b0) - 32'd1, 16'hffff, 4'd0));
      wait_idle();
      check_read(index, 0);

      // in-order data catches up with what is left of the list
      for (int k = 0; k < 60; k++) begin
        send(make_segment(c, 1'b0, FLAG_ACK, plan_edge(c, 1'b0), 1460, 32'd0, 16'd0, 4'd0), k % 2);
      end
      send(make_segment(c, 1'b1, FLAG_ACK, plan_edge(c, 1'b1), 0, plan_highest(c, 1'b0), 16'hffff, 4'd0));
      wait_idle();
      check_record(index);
    end

    // acknowledgments far beyond the highest byte seen, then the data they covered
    c = new_connection(8'he0);
    index = record_index(c.flow, 1'b0);
    send(make_segment(c, 1'b1, FLAG_SYN, 32'h0000_5000, 0, 32'd0, 16'hffff, 4'd0));
    send(make_segment(c, 1'b0, FLAG_ACK | FLAG_PSH, 32'h0000_1000, 256, 32'h0000_5001, 16'hffff, 4'd0));
    send(make_segment(c, 1'b1, FLAG_ACK, 32'h0000_5001, 0, 32'h4000_1100, 16'hffff, 4'd14));
    send(make_segment(c, 1'b1, FLAG_ACK, 32'h0000_5001, 0, 32'h8000_1200, 16'hffff, 4'd14));
    send(make_segment(c, 1'b0, FLAG_ACK | FLAG_PSH, 32'h8000_1200, 256, 32'h0000_5001, 16'hffff, 4'd0));
    send(make_segment(c, 1'b0, FLAG_ACK | FLAG_PSH, 32'h8000_1300, 256, 32'h0000_5001, 16'hffff, 4'd0));
    wait_idle();
    check_read(index, 0);
    check_read(index, 6);
    check_record(index);

    // three ranges, the farthest is dropped, both ways round
    offsets = {3000, 9000, 6000, 12000, 1000, 20000, 15000};
    c = new_connection(8'hf0);
    index = record_index(c.flow, 1'b1);
    send(make_segment(c, 1'b1, FLAG_SYN, 32'h8000_0000, 0, 32'd0, 16'hffff, 4'd0));
    e = plan_edge(c, 1'b1);
    foreach (offsets[k]) begin
      send(make_segment(c, 1'b1, 8'h00, e + 32'(offsets[k]), 500, 32'd0, 16'd0, 4'd0));
      wait_idle();
      check_read(index, 2);
      check_read(index, 3);
    end
    send(make_segment(c, 1'b1, 8'h00, e, 1000, 32'd0, 16'd0, 4'd0));
    wait_idle();
    check_record(index);

    // acknowledgments beyond the highest byte, each case spaced and back to back
    for (int kind = 0; kind < 5; kind++) begin
      ack_beyond_case(kind, 1'b1);
      ack_beyond_case(kind, 1'b0);
    end
    drain();
    check_touched();
  endtask

  // zero-window stalls, probes, scaled windows and the stall time
  task automatic test_stall();
    connection_t c;
    connection_t connections [$];
    logic [INDEX_W-1:0] index;
    logic [31:0] start_time;
    segment_t s;
    watchdog_cycles = 300000;
    start_up();
    make_connections(connections, 6, 0);
    foreach (connections[n]) begin
      c = connections[n];
      send(make_segment(c, 1'b0, FLAG_SYN, stimulus_rng.word(), 0, 32'd0, 16'hffff, 4'd0));
      send(make_segment(c, 1'b1, FLAG_SYN | FLAG_ACK, stimulus_rng.word(), 0, plan_edge(c, 1'b0), 16'hffff, 4'd0));
    end
    drain();

    // episodes on each connection: zero window, repeats, probes, reopen
    stamp = 32'h00ff_f000;
    for (int i = 0; i < 60; i++) begin
      c = connections[i % connections.size()];
      index = record_index(c.flow, 1'b0);
      ready_mode = (i % 3 == 0) ? READY_STRETCH : READY_HIGH;
      stamp = stamp + 32'(stimulus_rng.range(1, 900));
      send(make_segment(c, 1'b1, FLAG_ACK, plan_edge(c, 1'b1), 0, plan_highest(c, 1'b0), 16'd0, 4'(i % 15)),
           i % 2);
      stamp = stamp + 32'(stimulus_rng.range(0, 3));
      send(make_segment(c, 1'b0, FLAG_ACK, plan_edge(c, 1'b0), 1, plan_highest(c, 1'b1), 16'hffff, 4'd0));
      send(make_segment(c, 1'b1, FLAG_ACK, plan_edge(c, 1'b1), 0, plan_highest(c, 1'b0), 16'd0, 4'd0),
           i % 3);
      stamp = stamp + 32'(stimulus_rng.range(0, 50000));
      send(make_segment(c, 1'b1, FLAG_ACK, plan_edge(c, 1'b1), 0, plan_highest(c, 1'b0),
                        16'(stimulus_rng.range(1, 65535)), 4'(stimulus_rng.below(15))), (i % 4 == 0) ? 0 : 5);
      send(make_segment(c, 1'b1, FLAG_ACK, plan_edge(c, 1'b1), 0, plan_highest(c, 1'b0), 16'd900, 4'd1));

      // data against the scaled window: one byte inside, one byte over
      send(make_segment(c, 1'b0, FLAG_ACK, plan_edge(c, 1'b0), 1800, 32'd0, 16'd0, 4'd0));
      send(make_segment(c, 1'b0, FLAG_ACK, plan_edge(c, 1'b0), 1801, 32'd0, 16'd0, 4'd0));
      if (i % 10 == 9) begin
        wait_idle();
        check_record(index);
      end
    end
    drain();

    // window scale extremes
    c = connections[0];
    index = record_index(c.flow, 1'b0);
    for (int ws = 0; ws < 15; ws++) begin
      send(make_segment(c, 1'b1, FLAG_ACK, plan_edge(c, 1'b1), 0, plan_highest(c, 1'b0), 16'd3, 4'(ws)));
      send(make_segment(c, 1'b0, FLAG_ACK, plan_edge(c, 1'b0), 3 << ws > 60000 ? 60000 : (3 << ws), 32'd0, 16'd0,
                        4'd0));
      send(make_segment(c, 1'b0, FLAG_ACK, plan_edge(c, 1'b0), 3 << ws > 60000 ? 60000 : (3 << ws) + 1, 32'd0,
                        16'd0, 4'd0));
      wait_idle();
      check_read(index, 5);
    end

    // durations over the 24-bit wrap of the timestamp, then the stall time saturates
    c = connections[1];
    index = record_index(c.flow, 1'b0);
    start_time = 32'h00ff_fff0;
    for (int i = 0; i < 300; i++) begin
      s = make_segment(c, 1'b1, FLAG_ACK, plan_edge(c, 1'b1), 0, plan_highest(c, 1'b0), 16'd0, 4'd0);
      s.timestamp = start_time;
      send(s, 0);
      s = make_segment(c, 1'b1, FLAG_ACK, plan_edge(c, 1'b1), 0, plan_highest(c, 1'b0), 16'd1, 4'd0);
      s.timestamp = start_time + 32'h00ff_ffff - 32'(i % 3);
      send(s, (i % 2) * 2);
      start_time = s.timestamp + 32'd5;
      if (i % 50 == 0 || i > 295) begin
        wait_idle();
        check_read(index, 7);
        check_read(index, 5);
      end
    end
    drain();
    check_touched();
  endtask

  // range list cases, each read back at once
  task automatic range_case(input connection_t c, input logic side, input int offsets [$], input int lengths [$]);
    logic [31:0] e;
    logic [INDEX_W-1:0] index;
    index = record_index(c.flow, side);
    send(make_segment(c, side, FLAG_SYN, stimulus_rng.word(), 0, 32'd0, 16'hffff, 4'd0));
    e = plan_edge(c, side);
    foreach (offsets[k]) begin
      send(make_segment(c, side, (k % 2 == 0) ? FLAG_ACK : 8'h00, e + 32'(offsets[k]), lengths[k], 32'd0, 16'd0,
                        4'd0), k % 3);
      wait_idle();
      check_read(index, 0);
      check_read(index, 2);
      check_read(index, 3);
    end
    check_record(index);
  endtask

  task automatic test_ranges();
    connection_t c;
    int offsets [$];
    int lengths [$];
    logic [31:0] e;
    logic [INDEX_W-1:0] index;
    watchdog_cycles = 300000;
    start_up();

    // adjacent below and above, overlap, containment, bridge, then the edge takes both
    offsets = {1000, 900, 1100, 950, 2000, 1200, 0, -100};
    lengths = {100, 100, 100, 300, 100, 800, 1000, 2000};
    range_case(new_connection(8'h01), 1'b0, offsets, lengths);

    // nearer range arrives third, the old far one is dropped
    offsets = {5000, 9000, 1000, 3000, 7000, 0};
    lengths = {100, 100, 100, 100, 100, 4000};
    range_case(new_connection(8'h02), 1'b1, offsets, lengths);

    // retransmission inside each range, partly inside, spanning both
    offsets = {1000, 3000, 1010, 3050, 990, 2900, 500, 0};
    lengths = {500, 500, 100, 100, 100, 700, 3000, 400};
    range_case(new_connection(8'h03), 1'b0, offsets, lengths);

    // clipping at the 16-bit limit
    offsets = {65534, 65535, 65500, 65000, 100000, 60000, 64999, 0};
    lengths = {1, 1, 100, 2000, 10, 1000, 1, 100};
    range_case(new_connection(8'h04), 1'b1, offsets, lengths);

    // partly old segments reaching into the list
    offsets = {2000, 4000, -500, -10, 0, 1990, -3000};
    lengths = {1000, 1000, 2600, 2100, 5000, 100, 60000};
    range_case(new_connection(8'h05), 1'b0, offsets, lengths);

    // random offsets near the edge, across the sequence wrap
    for (int n = 0; n < 6; n++) begin
      c = new_connection(8'(8'h40 + n));
      index = record_index(c.flow, 1'(n % 2));
      send(make_segment(c, 1'(n % 2), FLAG_SYN, 32'hffff_ffff - 32'(stimulus_rng.below(40000)), 0, 32'd0, 16'hffff,
                        4'd0));
      for (int k = 0; k < 60; k++) begin
        e = plan_edge(c, 1'(n % 2));
        case (stimulus_rng.below(6))
          0: e = e + 32'(stimulus_rng.range(1, 8000));
          1: e = e + 32'(stimulus_rng.range(-3000, 3000));
          2: e = e + 32'(stimulus_rng.range(60000, 70000));
          3: e = e;
          default: e = e + 32'(stimulus_rng.range(1, 2500));
        endcase
        send(make_segment(c, 1'(n % 2), FLAG_ACK, e, stimulus_rng.range(1, 3000), 32'd0, 16'd0, 4'd0),
             random_gap());
        if (k % 5 == 4) begin
          wait_idle();
          check_read(index, 0);
          check_read(index, 2);
          check_read(index, 3);
        end
      end
      check_record(index);
    end
    drain();
    check_touched();
  endtask

  // pass generation: which segments take a data pass, a receiver pass, both or none
  task automatic test_passes();
    connection_t a;
    connection_t b;
    connection_t c;
    connection_t connections [$];
    segment_t s;
    int length;
    watchdog_cycles = 200000;
    start_up();
    a = new_connection(8'h77);
    b = new_connection(8'h77);
    b.tag = a.tag ^ 16'h8001;

    // nothing present: pure ack, rst, fin alone and an empty segment make no pass
    send(make_segment(a, 1'b0, FLAG_ACK, 32'd100, 0, 32'd5, 16'd0, 4'd0));
    send(make_segment(a, 1'b0, FLAG_RST, 32'd100, 0, 32'd5, 16'd0, 4'd0));
    send(make_segment(a, 1'b0, FLAG_FIN, 32'd100, 0, 32'd5, 16'd0, 4'd0));
    send(make_segment(a, 1'b0, 8'h00, 32'd100, 0, 32'd5, 16'd0, 4'd0));
    send(make_segment(a, 1'b1, FLAG_RST | FLAG_ACK, 32'd100, 0, 32'd5, 16'd0, 4'd0));
    wait_idle();
    check_record(record_index(a.flow, 1'b0));
    check_record(record_index(a.flow, 1'b1));

    // data without syn creates, syn with fin counts two
    send(make_segment(a, 1'b0, FLAG_ACK, 32'd1000, 10, 32'd5, 16'd0, 4'd0));
    send(make_segment(a, 1'b1, FLAG_SYN | FLAG_FIN, 32'd5000, 0, 32'd0, 16'd0, 4'd0));
    send(make_segment(a, 1'b1, FLAG_FIN | FLAG_ACK, 32'd5002, 0, 32'd1010, 16'd100, 4'd2));
    send(make_segment(a, 1'b1, FLAG_FIN | FLAG_ACK, 32'd5002, 7, 32'd1010, 16'd0, 4'd2));
    wait_idle();
    check_record(record_index(a.flow, 1'b0));
    check_record(record_index(a.flow, 1'b1));

    // another connection on the same flow replaces both records, and the old tag's receiver passes do nothing
    send(make_segment(b, 1'b0, FLAG_SYN, 32'd77, 0, 32'd0, 16'd0, 4'd0));
    send(make_segment(a, 1'b1, FLAG_ACK, 32'd5010, 0, 32'd1010, 16'd0, 4'd0));
    send(make_segment(b, 1'b1, FLAG_ACK, 32'd9, 0, 32'd78, 16'd0, 4'd0));
    send(make_segment(a, 1'b0, FLAG_ACK, 32'd1010, 5, 32'd5010, 16'd0, 4'd0));
    send(make_segment(b, 1'b0, FLAG_ACK, 32'd78, 5, 32'd9, 16'd0, 4'd0));
    send(make_segment(b, 1'b1, FLAG_SYN | FLAG_ACK, 32'd300, 0, 32'd83, 16'd10, 4'd0));
    wait_idle();
    check_record(record_index(a.flow, 1'b0));
    check_record(record_index(a.flow, 1'b1));

    // every port, flag pattern and field edge value
    make_connections(connections, 8, 8);
    for (int i = 0; i < 400; i++) begin
      c = connections[i % connections.size()];
      length = stimulus_rng.chance(50) ? 0 : stimulus_rng.range(1, 65535);
      s = make_segment(c, 1'(stimulus_rng.below(2)), 8'(stimulus_rng.word()), stimulus_rng.word(), length,
                       stimulus_rng.word(), 16'(stimulus_rng.word()), 4'(stimulus_rng.below(15)));
      s.port = 2'(i % 4);
      s.timestamp = stimulus_rng.word();
      if (stimulus_rng.chance(30)) begin
        s.seq = plan_edge(connections[i % connections.size()], s.dir);
      end
      if (stimulus_rng.chance(10)) begin
        s.payload_len = 16'hffff;
      end
      send(s, random_gap(), random_split());
      if (i % 40 == 39) begin
        wait_idle();
        check_record(record_index(s.flow, s.dir));
        check_record(record_index(s.flow, !s.dir));
      end
    end

    // a syn on a valid record of its own tag, on both sides, spaced and back to back
    for (int kind = 0; kind < 5; kind++) begin
      for (int n = 0; n < 4; n++) begin
        syn_case(kind, 1'(n % 2), n < 2);
      end
    end
    drain();
    check_touched();
  endtask

  // the steps of a directed case, made by the case's function and then run by run_steps
  case_steps steps;

  task automatic run_steps(input string what);
    step_t step;
    while (steps.queue.size() != 0) begin
      step = steps.queue.pop_front();
      case (step.kind)
        STEP_DATA: begin
          send(step.seg, case_spaced ? 3 : 0);
          if (step.flags != 8'd0) begin
            want_data_event(step.seg, step.flags);
          end
        end
        STEP_WINDOW: begin
          send(step.seg, case_spaced ? 3 : 0);
          if (step.flags != 8'd0) begin
            want_receiver_event(step.seg, step.flags, step.duration);
          end
        end
        STEP_LIST: begin
          if (step.stated || case_spaced) begin
            expect_list(what, step.index, step.value[127:96], step.value[95:64], step.value[63:32],
                        step.value[31:0]);
          end
        end
        default: begin
          if (step.stated || case_spaced) begin
            expect_word(what, step.index, step.word, step.value[31:0]);
          end
        end
      endcase
    end
    expect_events(what);
  endtask

  function automatic logic [31:0] later(input logic [31:0] a, input logic [31:0] b);
    return seq_gt(a, b) ? a : b;
  endfunction

  // repeated one-byte probes at the edge of a zero window are WINDOW_STALLED each time and move nothing. Kind 0
  // has an empty list, kind 1 a range from offset 1 that an edge advance would take, kind 2 the edge at the top of
  // the sequence space, and kind 3 sees no window before the one-byte passes, which therefore move the edge.
  function automatic string probe_steps(input int kind, input bit spaced);
    connection_t c;
    logic [INDEX_W-1:0] index;
    logic [31:0] isn;
    logic [31:0] e;
    logic [31:0] h;
    logic [31:0] r0;
    logic [23:0] stall_start;
    string what;

    what = $sformatf("repeated probes, kind %0d, %s", kind, spaced ? "spaced" : "back to back");
    c = unused_connection(8'h20, 16'h7100 + 16'(kind), 2'(kind));
    index = record_index(c.flow, 1'b0);
    steps.clear(32'h0500_0000 + 32'(kind) * 32'h1000);
    isn = (kind == 2) ? 32'hffff_fbfe : 32'h0001_0000 * 32'(kind + 1);
    e = isn + 32'd1;
    r0 = 32'd0;

    steps.data(c, FLAG_SYN, isn, 0, EVENT_NEW_CONN);
    steps.data(c, FLAG_ACK | FLAG_PSH, e, 1024, 8'h00);
    e = e + 32'd1024;
    h = e;
    if (kind == 1) begin
      steps.data(c, FLAG_ACK, e + 32'd1, 100, EVENT_OUT_OF_ORDER);
      h = e + 32'd101;
      r0 = {16'd1, 16'd101};
    end
    if (kind != 3) begin
      stall_start = steps.stamp[23:0];
      steps.window(c, e, 16'd0, 4'd0, EVENT_RECEIVER_STALL_START, 24'd0);
    end
    steps.list(1'b0, index, e, h, r0, 32'd0);

    for (int k = 0; k < 4; k++) begin
      if (kind == 3) begin
        steps.data(c, FLAG_ACK, e, 1, 8'h00);
        e = e + 32'd1;
        h = e;
      end else begin
        steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
        h = later(h, e + 32'd1);
      end
      steps.list(1'b0, index, e, h, r0, 32'd0);
    end

    if (kind == 2) begin
      if (e !== 32'hffff_ffff || h !== 32'd0) begin
        fail($sformatf("%s: the case meant edge ffffffff and highest 0, has %08h and %08h", what, e, h));
      end
    end
    steps.list(1'b1, index, e, h, r0, 32'd0);
    steps.word(1'b1, index, 6, (kind == 1) ? 32'h0000_0001 : 32'h0000_0000);
    if (kind == 3) begin
      steps.word(1'b1, index, 5, {24'd0, 4'd0, 4'b1000});
    end else begin
      steps.word(1'b1, index, 5, {stall_start, 4'd0, 4'b1110});
    end
    return what;
  endfunction

  // the receiver takes the probe: an acknowledgment of edge + 1 with the window still zero moves the edge. Kind 0
  // is the review's case at edge 1000, and kind 1 has a range from offset 1 that the acknowledgment takes along.
  // An old byte is then a retransmission, and the window opens for in-order data.
  function automatic string acked_probe_steps(input int kind, input bit spaced);
    connection_t c;
    logic [INDEX_W-1:0] index;
    logic [31:0] isn;
    logic [31:0] e;
    logic [31:0] h;
    logic [23:0] stall_start;
    logic [23:0] duration;
    string what;

    what = $sformatf("acknowledged probe, kind %0d, %s", kind, spaced ? "spaced" : "back to back");
    c = unused_connection(8'h40, 16'h7200 + 16'(kind), 2'(kind + 2));
    index = record_index(c.flow, 1'b0);
    steps.clear(32'h0510_0000 + 32'(kind) * 32'h1000);
    isn = (kind == 0) ? 32'd999 : 32'h0002_0000;
    e = isn + 32'd1;
    h = e;

    steps.data(c, FLAG_SYN, isn, 0, EVENT_NEW_CONN);
    if (kind == 1) begin
      steps.data(c, FLAG_ACK, e + 32'd1, 100, EVENT_OUT_OF_ORDER);
      h = e + 32'd101;
    end
    stall_start = steps.stamp[23:0];
    steps.window(c, e, 16'd0, 4'd0, EVENT_RECEIVER_STALL_START, 24'd0);

    // the probe keeps the edge, and its acknowledgment moves it
    steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
    if (kind == 0) begin
      steps.list(1'b1, index, 32'd1000, 32'd1001, 32'd0, 32'd0);
      h = 32'd1001;
    end else begin
      steps.list(1'b0, index, e, h, {16'd1, 16'd101}, 32'd0);
    end
    steps.window(c, e + 32'd1, 16'd0, 4'd0, 8'h00, 24'd0);
    if (kind == 0) begin
      steps.list(1'b1, index, 32'd1001, 32'd1001, 32'd0, 32'd0);
      e = 32'd1001;
    end else begin
      e = e + 32'd101;
      steps.list(1'b0, index, e, h, 32'd0, 32'd0);
    end
    steps.word(1'b1, index, 5, {stall_start, 4'd0, 4'b1110});

    // the next byte, probed twice and taken
    steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
    steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
    h = later(h, e + 32'd1);
    steps.list(1'b0, index, e, h, 32'd0, 32'd0);
    steps.window(c, e + 32'd1, 16'd0, 4'd0, 8'h00, 24'd0);
    e = e + 32'd1;
    steps.list(1'b0, index, e, h, 32'd0, 32'd0);

    // an old byte, then the window opens
    steps.data(c, FLAG_ACK, e - 32'd1, 1, EVENT_RETRANSMIT);
    duration = steps.stamp[23:0] - stall_start;
    steps.window(c, e, 16'd8192, 4'd0, EVENT_RECEIVER_STALL_END, duration);
    steps.data(c, FLAG_ACK | FLAG_PSH, e, 1460, 8'h00);
    e = e + 32'd1460;
    h = e;

    steps.list(1'b1, index, e, h, 32'd0, 32'd0);
    steps.word(1'b1, index, 4, {16'd8192, c.tag});
    steps.word(1'b1, index, 5, {stall_start, 4'd0, 4'b1100});
    steps.word(1'b1, index, 6, (kind == 1) ? 32'h0001_0001 : 32'h0001_0000);
    steps.word(1'b1, index, 7, {8'd0, duration});
    return what;
  endfunction

  // passes longer than one byte into a zero window are taken as in release 1.1: kind 0 in order and partly old,
  // kind 1 one payload byte with FIN (L = 2) beside a one-byte probe, kind 2 out of order with one-byte passes
  // beside and inside its range
  function automatic string closed_window_steps(input int kind, input bit spaced);
    connection_t c;
    logic [INDEX_W-1:0] index;
    logic [31:0] isn;
    logic [31:0] e;
    logic [31:0] h;
    logic [23:0] stall_start;
    string what;

    what = $sformatf("data into a zero window, kind %0d, %s", kind, spaced ? "spaced" : "back to back");
    c = unused_connection(8'h60, 16'h7300 + 16'(kind), 2'(kind));
    index = record_index(c.flow, 1'b0);
    steps.clear(32'h0520_0000 + 32'(kind) * 32'h1000);
    isn = 32'h0003_0000 + 32'(kind) * 32'h0001_0000;
    e = isn + 32'd1;
    stall_start = steps.close(c, isn, 4'd0);

    case (kind)
      0: begin
        steps.data(c, FLAG_ACK | FLAG_PSH, e, 1460, EVENT_WINDOW_STALLED);
        e = e + 32'd1460;
        steps.list(1'b0, index, e, e, 32'd0, 32'd0);
        steps.data(c, FLAG_ACK, e, 2, EVENT_WINDOW_STALLED);
        e = e + 32'd2;
        steps.list(1'b0, index, e, e, 32'd0, 32'd0);
        steps.data(c, FLAG_ACK, e - 32'd500, 1000, EVENT_RETRANSMIT | EVENT_WINDOW_STALLED);
        e = e + 32'd500;
        h = e;
        steps.list(1'b1, index, e, h, 32'd0, 32'd0);
        steps.word(1'b1, index, 6, 32'h0001_0000);
      end
      1: begin
        steps.data(c, FLAG_ACK | FLAG_FIN, e, 1, EVENT_WINDOW_STALLED);
        e = e + 32'd2;
        steps.list(1'b0, index, e, e, 32'd0, 32'd0);
        steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
        h = e + 32'd1;
        steps.list(1'b0, index, e, h, 32'd0, 32'd0);
        steps.data(c, FLAG_ACK | FLAG_FIN, e, 1, EVENT_WINDOW_STALLED);
        e = e + 32'd2;
        h = e;
        steps.list(1'b1, index, e, h, 32'd0, 32'd0);
        steps.word(1'b1, index, 6, 32'h0000_0000);
      end
      default: begin
        steps.data(c, FLAG_ACK, e + 32'd100, 200, EVENT_OUT_OF_ORDER | EVENT_WINDOW_STALLED);
        steps.list(1'b0, index, e, e + 32'd300, {16'd100, 16'd300}, 32'd0);
        steps.data(c, FLAG_ACK, e + 32'd500, 1, EVENT_OUT_OF_ORDER | EVENT_WINDOW_STALLED);
        steps.list(1'b0, index, e, e + 32'd501, {16'd100, 16'd300}, 32'd0);
        steps.data(c, FLAG_ACK, e + 32'd300, 1, EVENT_OUT_OF_ORDER | EVENT_WINDOW_STALLED);
        steps.data(c, FLAG_ACK, e + 32'd150, 1, EVENT_RETRANSMIT | EVENT_WINDOW_STALLED);
        steps.list(1'b0, index, e, e + 32'd501, {16'd100, 16'd300}, 32'd0);
        steps.data(c, FLAG_ACK, e + 32'd299, 2, EVENT_OUT_OF_ORDER | EVENT_WINDOW_STALLED);
        steps.list(1'b0, index, e, e + 32'd501, {16'd100, 16'd301}, 32'd0);
        steps.data(c, FLAG_ACK, e, 100, EVENT_WINDOW_STALLED);
        h = e + 32'd501;
        e = e + 32'd301;
        steps.list(1'b1, index, e, h, 32'd0, 32'd0);
        steps.word(1'b1, index, 6, 32'h0001_0004);
      end
    endcase
    steps.word(1'b1, index, 5, {stall_start, 4'd0, 4'b1110});
    return what;
  endfunction

  // a zero window with a scale is still zero (kind 0 scale 7, kind 1 scale 14, kind 2 no scale); a window of 1
  // with the same scale then lets one byte move the edge without an event, and one byte more than it allows is
  // stalled and taken
  function automatic string scaled_zero_steps(input int kind, input bit spaced);
    connection_t c;
    logic [INDEX_W-1:0] index;
    logic [31:0] isn;
    logic [31:0] e;
    logic [31:0] h;
    logic [3:0] wscale;
    logic [23:0] stall_start;
    logic [23:0] duration;
    int room;
    string what;

    what = $sformatf("scaled zero window, kind %0d, %s", kind, spaced ? "spaced" : "back to back");
    c = unused_connection(8'h80, 16'h7400 + 16'(kind), 2'(kind + 1));
    index = record_index(c.flow, 1'b0);
    steps.clear(32'h0530_0000 + 32'(kind) * 32'h1000);
    wscale = (kind == 0) ? 4'd7 : (kind == 1) ? 4'd14 : 4'd0;
    room = 1 << wscale;
    isn = 32'h7fff_0000 + 32'(kind) * 32'h0001_0000;
    e = isn + 32'd1;
    stall_start = steps.close(c, isn, wscale);
    steps.word(1'b0, index, 5, {stall_start, wscale, 4'b1110});

    steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
    steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
    h = e + 32'd1;
    steps.list(1'b1, index, e, h, 32'd0, 32'd0);

    // window 1 with the same scale
    duration = steps.stamp[23:0] - stall_start;
    steps.window(c, e, 16'd1, wscale, EVENT_RECEIVER_STALL_END, duration);
    steps.data(c, FLAG_ACK, e, 1, 8'h00);
    e = e + 32'd1;
    steps.list(1'b0, index, e, h, 32'd0, 32'd0);
    steps.data(c, FLAG_ACK, e, room + 1, EVENT_WINDOW_STALLED);
    e = e + 32'(room + 1);
    h = e;
    steps.list(1'b0, index, e, h, 32'd0, 32'd0);
    if (room > 1) begin
      steps.data(c, FLAG_ACK, e, room, 8'h00);
      e = e + 32'(room);
      h = e;
    end

    // closed again with the largest scale
    stall_start = steps.stamp[23:0];
    steps.window(c, e, 16'd0, 4'd14, EVENT_RECEIVER_STALL_START, 24'd0);
    steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
    h = e + 32'd1;

    steps.list(1'b1, index, e, h, 32'd0, 32'd0);
    steps.word(1'b1, index, 4, {16'd0, c.tag});
    steps.word(1'b1, index, 5, {stall_start, 4'd14, 4'b1110});
    steps.word(1'b1, index, 6, 32'h0000_0000);
    steps.word(1'b1, index, 7, {8'd0, duration});
    return what;
  endfunction

  // one-byte passes against a zero window that are not at the edge, and passes of L = 1 that carry SYN. A one-byte
  // pass is never partly old: it is all old (end <= edge), at the edge, or above it. Kind 0 has all old bytes
  // across the sequence wrap, kind 1 partly old passes of two bytes (payload, FIN or SYN) and a SYN of L = 1 at
  // the edge that ends below highest, kind 2 a SYN of L = 1 that restarts the record, kind 3 one of another tag
  // that replaces it, then a one-byte pass of the old tag that replaces it again.
  function automatic string old_probe_steps(input int kind, input bit spaced);
    connection_t c;
    connection_t d;
    logic [INDEX_W-1:0] index;
    logic [31:0] isn;
    logic [31:0] e;
    logic [31:0] h;
    logic [31:0] r0;
    logic [23:0] stall_start;
    string what;

    what = $sformatf("old probes and syn, kind %0d, %s", kind, spaced ? "spaced" : "back to back");
    c = unused_connection(8'ha0, 16'h7500 + 16'(kind), 2'(kind));
    index = record_index(c.flow, 1'b0);
    steps.clear(32'h0540_0000 + 32'(kind) * 32'h1000);
    isn = (kind == 0) ? 32'hffff_ffff : 32'h0004_0000 + 32'(kind) * 32'h0001_0000;
    e = isn + 32'd1;
    h = e;
    r0 = 32'd0;

    case (kind)
      0: begin
        stall_start = steps.close(c, isn, 4'd0);
        steps.data(c, FLAG_ACK, e, 2, EVENT_WINDOW_STALLED);
        e = e + 32'd2;
        h = e;
        steps.data(c, FLAG_ACK, 32'hffff_ffff, 1, EVENT_RETRANSMIT);
        steps.data(c, FLAG_ACK, e - 32'd1, 1, EVENT_RETRANSMIT);
        steps.data(c, FLAG_ACK, e - 32'd5000, 1, EVENT_RETRANSMIT);
        steps.data(c, FLAG_SYN, e - 32'd1, 0, EVENT_RETRANSMIT);
        steps.list(1'b0, index, e, h, 32'd0, 32'd0);
        steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
        h = e + 32'd1;
        if (e !== 32'd2) begin
          fail($sformatf("%s: the case meant edge 2, has %08h", what, e));
        end
        steps.list(1'b1, index, e, h, 32'd0, 32'd0);
        steps.word(1'b1, index, 6, 32'h0004_0000);
        steps.word(1'b1, index, 5, {stall_start, 4'd0, 4'b1110});
      end
      1: begin
        steps.data(c, FLAG_SYN, isn, 0, EVENT_NEW_CONN);
        steps.data(c, FLAG_ACK, e + 32'd1000, 10, EVENT_OUT_OF_ORDER);
        h = e + 32'd1010;
        steps.window(c, e, 16'd0, 4'd0, EVENT_RECEIVER_STALL_START, 24'd0);
        steps.data(c, FLAG_ACK, e - 32'd1, 2, EVENT_RETRANSMIT | EVENT_WINDOW_STALLED);
        e = e + 32'd1;
        steps.list(1'b0, index, e, h, {16'd999, 16'd1009}, 32'd0);
        steps.data(c, FLAG_ACK | FLAG_FIN, e - 32'd1, 1, EVENT_RETRANSMIT | EVENT_WINDOW_STALLED);
        e = e + 32'd1;
        steps.list(1'b0, index, e, h, {16'd998, 16'd1008}, 32'd0);
        steps.data(c, FLAG_SYN, e - 32'd1, 1, EVENT_RETRANSMIT | EVENT_WINDOW_STALLED);
        e = e + 32'd1;
        steps.list(1'b0, index, e, h, {16'd997, 16'd1007}, 32'd0);

        // syn of L = 1 at the edge, ending below highest: in order and stalled, and it moves nothing
        steps.data(c, FLAG_SYN, e, 0, EVENT_WINDOW_STALLED);
        steps.data(c, FLAG_SYN | FLAG_ACK, e, 0, EVENT_WINDOW_STALLED);
        steps.data(c, FLAG_SYN, e - 32'd1, 0, EVENT_RETRANSMIT);
        steps.data(c, FLAG_SYN, e + 32'd997, 0, EVENT_RETRANSMIT | EVENT_WINDOW_STALLED);
        steps.data(c, FLAG_SYN, e + 32'd996, 0, EVENT_OUT_OF_ORDER | EVENT_WINDOW_STALLED);
        r0 = {16'd997, 16'd1007};
        steps.list(1'b1, index, e, h, r0, 32'd0);
        steps.word(1'b1, index, 6, 32'h0005_0002);
      end
      2: begin
        stall_start = steps.close(c, isn, 4'd0);
        steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
        h = e + 32'd1;
        steps.data(c, FLAG_ACK, e + 32'd1, 1, EVENT_OUT_OF_ORDER | EVENT_WINDOW_STALLED);
        h = e + 32'd2;
        steps.list(1'b0, index, e, h, 32'd0, 32'd0);

        // a syn of L = 1 ending beyond highest restarts the record, whose window is then unknown
        steps.data(c, FLAG_SYN, h, 0, EVENT_NEW_CONN);
        e = h + 32'd1;
        h = e;
        steps.word(1'b0, index, 5, {24'd0, 4'd0, 4'b1000});
        steps.data(c, FLAG_ACK, e, 1, 8'h00);
        e = e + 32'd1;
        h = e;
        steps.list(1'b1, index, e, h, 32'd0, 32'd0);
        steps.word(1'b1, index, 5, {24'd0, 4'd0, 4'b1000});
        steps.word(1'b1, index, 6, 32'h0000_0000);
        steps.word(1'b1, index, 7, 32'h0000_0000);
      end
      default: begin
        stall_start = steps.close(c, isn, 4'd0);
        d = c;
        d.tag = c.tag ^ 16'h0110;
        d.port = c.port + 2'd2;
        steps.data(d, FLAG_SYN, 32'h0900_0000, 0, EVENT_NEW_CONN | EVENT_REPLACED);
        steps.list(1'b0, index, 32'h0900_0001, 32'h0900_0001, 32'd0, 32'd0);
        steps.window(d, 32'h0900_0001, 16'd0, 4'd0, EVENT_RECEIVER_STALL_START, 24'd0);
        steps.data(c, FLAG_ACK, e, 1, EVENT_NEW_CONN | EVENT_REPLACED);
        e = e + 32'd1;
        steps.list(1'b0, index, e, e, 32'd0, 32'd0);
        steps.word(1'b0, index, 5, {24'd0, 4'd0, 4'b1000});
        steps.data(c, FLAG_ACK, e, 1, 8'h00);
        e = e + 32'd1;
        h = e;
        steps.list(1'b1, index, e, h, 32'd0, 32'd0);
        steps.word(1'b1, index, 4, {16'd0, c.tag});
        steps.word(1'b1, index, 5, {24'd0, 4'd0, 4'b1000});
        steps.word(1'b1, index, 6, 32'h0000_0000);
      end
    endcase
    return what;
  endfunction

  // the window reopens after probes: kind 0 with the probe not taken, kind 1 taken by the same acknowledgment that
  // opens the window, kind 2 opened to a window smaller than the next segment and closed again, kind 3 with a
  // probe above the edge, which leaves no range
  function automatic string reopen_steps(input int kind, input bit spaced);
    connection_t c;
    logic [INDEX_W-1:0] index;
    logic [31:0] isn;
    logic [31:0] e;
    logic [31:0] h;
    logic [23:0] stall_start;
    logic [23:0] duration;
    logic [31:0] total;
    string what;

    what = $sformatf("window reopens, kind %0d, %s", kind, spaced ? "spaced" : "back to back");
    c = unused_connection(8'hc0, 16'h7600 + 16'(kind), 2'(kind + 3));
    index = record_index(c.flow, 1'b0);
    steps.clear(32'h0550_0000 + 32'(kind) * 32'h1000);
    isn = 32'h0005_0000 + 32'(kind) * 32'h0001_0000;
    e = isn + 32'd1;
    stall_start = steps.close(c, isn, 4'd2);
    steps.data(c, FLAG_ACK, (kind == 3) ? e + 32'd1 : e, 1,
             (kind == 3) ? EVENT_OUT_OF_ORDER | EVENT_WINDOW_STALLED : EVENT_WINDOW_STALLED);
    h = (kind == 3) ? e + 32'd2 : e + 32'd1;
    steps.list(1'b0, index, e, h, 32'd0, 32'd0);

    duration = steps.stamp[23:0] - stall_start;
    total = {8'd0, duration};
    steps.window(c, (kind == 1) ? e + 32'd1 : e, (kind == 2) ? 16'd25 : 16'd2048, 4'd2, EVENT_RECEIVER_STALL_END,
                 duration);
    if (kind == 1) begin
      e = e + 32'd1;
    end
    steps.list(1'b0, index, e, h, 32'd0, 32'd0);

    case (kind)
      0, 1: begin
        steps.data(c, FLAG_ACK | FLAG_PSH, e, 1460, 8'h00);
        e = e + 32'd1460;
        steps.data(c, FLAG_ACK, e, 1, 8'h00);
        e = e + 32'd1;
      end
      2: begin
        steps.data(c, FLAG_ACK | FLAG_PSH, e, 1460, EVENT_WINDOW_STALLED);
        e = e + 32'd1460;
        steps.data(c, FLAG_ACK, e, 1, 8'h00);
        e = e + 32'd1;
        steps.list(1'b0, index, e, e, 32'd0, 32'd0);
        stall_start = steps.stamp[23:0];
        steps.window(c, e, 16'd0, 4'd2, EVENT_RECEIVER_STALL_START, 24'd0);
        steps.data(c, FLAG_ACK, e, 1, EVENT_WINDOW_STALLED);
        steps.list(1'b0, index, e, e + 32'd1, 32'd0, 32'd0);
        duration = steps.stamp[23:0] - stall_start;
        total = total + {8'd0, duration};
        steps.window(c, e, 16'd1024, 4'd2, EVENT_RECEIVER_STALL_END, duration);
        steps.data(c, FLAG_ACK | FLAG_PSH, e, 1000, 8'h00);
        e = e + 32'd1000;
      end
      default: begin
        steps.data(c, FLAG_ACK, e, 1, 8'h00);
        e = e + 32'd1;
        steps.list(1'b0, index, e, h, 32'd0, 32'd0);
        steps.data(c, FLAG_ACK, e, 1, 8'h00);
        e = e + 32'd1;
        steps.data(c, FLAG_ACK | FLAG_PSH, e, 100, 8'h00);
        e = e + 32'd100;
      end
    endcase
    h = e;
    steps.list(1'b1, index, e, h, 32'd0, 32'd0);
    steps.word(1'b1, index, 6, (kind == 3) ? 32'h0000_0001 : 32'h0000_0000);
    steps.word(1'b1, index, 7, total);
    return what;
  endfunction

  // the review's case of the two directions on two ports: edge 1000 with a zero window, the window opens to 8192
  // and segments [1000, 2460), [2460, 3920) and [3920, 5380) follow. Order 0 takes two segments before the window
  // update and order 1 takes the update first. Both leave the same record with no OUT_OF_ORDER.
  function automatic string update_order_steps(input int order, input bit spaced);
    connection_t c;
    logic [INDEX_W-1:0] index;
    logic [23:0] stall_start;
    logic [23:0] duration;
    string what;

    what = $sformatf("window update and data, order %0d, %s", order, spaced ? "spaced" : "back to back");
    c = unused_connection(8'he0, 16'h7700 + 16'(order), 2'(order));
    index = record_index(c.flow, 1'b0);
    steps.clear(32'h0560_0000 + 32'(order) * 32'h1000);
    stall_start = steps.close(c, 32'd999, 4'd0);
    steps.list(1'b0, index, 32'd1000, 32'd1000, 32'd0, 32'd0);

    if (order == 0) begin
      steps.data(c, FLAG_ACK | FLAG_PSH, 32'd1000, 1460, EVENT_WINDOW_STALLED);
      steps.list(1'b0, index, 32'd2460, 32'd2460, 32'd0, 32'd0);
      steps.data(c, FLAG_ACK | FLAG_PSH, 32'd2460, 1460, EVENT_WINDOW_STALLED);
      steps.list(1'b0, index, 32'd3920, 32'd3920, 32'd0, 32'd0);
      duration = steps.stamp[23:0] - stall_start;
      steps.window(c, 32'd1000, 16'd8192, 4'd0, EVENT_RECEIVER_STALL_END, duration);
      steps.data(c, FLAG_ACK | FLAG_PSH, 32'd3920, 1460, 8'h00);
    end else begin
      duration = steps.stamp[23:0] - stall_start;
      steps.window(c, 32'd1000, 16'd8192, 4'd0, EVENT_RECEIVER_STALL_END, duration);
      steps.list(1'b0, index, 32'd1000, 32'd1000, 32'd0, 32'd0);
      for (int k = 0; k < 3; k++) begin
        steps.data(c, FLAG_ACK | FLAG_PSH, 32'd1000 + 32'(1460 * k), 1460, 8'h00);
        steps.list(1'b0, index, 32'd1000 + 32'(1460 * (k + 1)), 32'd1000 + 32'(1460 * (k + 1)), 32'd0,
                   32'd0);
      end
    end

    steps.list(1'b1, index, 32'd5380, 32'd5380, 32'd0, 32'd0);
    steps.word(1'b1, index, 4, {16'd8192, c.tag});
    steps.word(1'b1, index, 5, {stall_start, 4'd0, 4'b1100});
    steps.word(1'b1, index, 6, 32'h0000_0000);
    steps.word(1'b1, index, 7, {8'd0, duration});
    return what;
  endfunction

  // the record model's counterexamples, with absolute sequence numbers and pure acknowledgments of scale 0: case 0
  // is the held longer segment, case 1 the probe that release 1.1 lets move the edge, case 2 the repeated probe
  // below a range, and case 3 the consecutive one-byte segments. In case 3 the byte above the edge is held as well
  // and leaves no range, so it is OUT_OF_ORDER and only the acknowledgment of 1007 moves the edge past it. This is
  // a known weakness of the rule, checked as it stands.
  function automatic string counterexample_steps(input int number, input bit spaced);
    connection_t c;
    logic [INDEX_W-1:0] index;
    logic [23:0] stall_start;
    logic [23:0] duration;
    string what;

    what = $sformatf("record model counterexample %0d, %s", number + 1, spaced ? "spaced" : "back to back");
    c = unused_connection(8'h10, 16'h7900 + 16'(number), 2'(number));
    index = record_index(c.flow, 1'b0);
    steps.clear(32'h0570_0000 + 32'(number) * 32'h1000);

    if (number == 2) begin
      steps.data(c, FLAG_ACK | FLAG_PSH, 32'd1000, 3, EVENT_NEW_CONN);
      steps.list(1'b0, index, 32'd1003, 32'd1003, 32'd0, 32'd0);
      steps.data(c, FLAG_ACK | FLAG_PSH, 32'd1005, 2, EVENT_OUT_OF_ORDER);
      steps.list(1'b0, index, 32'd1003, 32'd1007, {16'd2, 16'd4}, 32'd0);
    end else begin
      steps.data(c, FLAG_ACK | FLAG_PSH, 32'd1002, 3, EVENT_NEW_CONN);
      steps.list(1'b0, index, 32'd1005, 32'd1005, 32'd0, 32'd0);
    end
    stall_start = steps.stamp[23:0];
    steps.window(c, 32'd1000, 16'd0, 4'd0, EVENT_RECEIVER_STALL_START, 24'd0);
    steps.word(1'b0, index, 5, {stall_start, 4'd0, 4'b1110});

    case (number)
      0: begin
        steps.data(c, FLAG_ACK | FLAG_PSH, 32'd1003, 3, EVENT_RETRANSMIT | EVENT_WINDOW_STALLED);
        steps.list(1'b0, index, 32'd1006, 32'd1006, 32'd0, 32'd0);
        steps.data(c, FLAG_ACK, 32'd1006, 1, EVENT_WINDOW_STALLED);
        steps.list(1'b1, index, 32'd1006, 32'd1007, 32'd0, 32'd0);
        steps.word(1'b1, index, 6, 32'h0001_0000);
      end
      1: begin
        steps.data(c, FLAG_ACK, 32'd1005, 1, EVENT_WINDOW_STALLED);
        steps.list(1'b1, index, 32'd1005, 32'd1006, 32'd0, 32'd0);
        steps.word(1'b1, index, 6, 32'h0000_0000);
      end
      2: begin
        steps.data(c, FLAG_ACK, 32'd1003, 1, EVENT_WINDOW_STALLED);
        steps.list(1'b0, index, 32'd1003, 32'd1007, {16'd2, 16'd4}, 32'd0);
        steps.data(c, FLAG_ACK, 32'd1003, 1, EVENT_WINDOW_STALLED);
        steps.list(1'b1, index, 32'd1003, 32'd1007, {16'd2, 16'd4}, 32'd0);
        steps.word(1'b1, index, 6, 32'h0000_0001);
      end
      default: begin
        steps.data(c, FLAG_ACK, 32'd1005, 1, EVENT_WINDOW_STALLED);
        steps.list(1'b0, index, 32'd1005, 32'd1006, 32'd0, 32'd0);
        steps.data(c, FLAG_ACK, 32'd1006, 1, EVENT_OUT_OF_ORDER | EVENT_WINDOW_STALLED);
        steps.list(1'b0, index, 32'd1005, 32'd1007, 32'd0, 32'd0);
        duration = steps.stamp[23:0] - stall_start;
        steps.window(c, 32'd1005, 16'd2, 4'd0, EVENT_RECEIVER_STALL_END, duration);
        steps.list(1'b0, index, 32'd1005, 32'd1007, 32'd0, 32'd0);
        steps.window(c, 32'd1007, 16'd2, 4'd0, 8'h00, 24'd0);
        steps.list(1'b1, index, 32'd1007, 32'd1007, 32'd0, 32'd0);
        steps.word(1'b1, index, 6, 32'h0000_0001);
      end
    endcase

    steps.word(1'b1, index, 4, {(number == 3) ? 16'd2 : 16'd0, c.tag});
    if (number == 3) begin
      steps.word(1'b1, index, 5, {stall_start, 4'd0, 4'b1100});
      steps.word(1'b1, index, 7, {8'd0, duration});
    end else begin
      steps.word(1'b1, index, 5, {stall_start, 4'd0, 4'b1110});
      steps.word(1'b1, index, 7, 32'd0);
    end
    return what;
  endfunction

  // random probing against the model: zero and small windows, one-byte passes at, below and above the edge,
  // syn of L = 1, longer segments, and acknowledgments of edge + 1
  task automatic random_probes(input int count);
    connection_t connections [$];
    connection_t c;
    segment_t s;
    record_t r;
    logic side;
    logic [31:0] ack;
    logic [15:0] window;
    int pick;

    make_connections(connections, 6, 2);
    foreach (connections[n]) begin
      c = connections[n];
      send(make_segment(c, 1'b0, FLAG_SYN, stimulus_rng.word(), 0, 32'd0, 16'hffff, 4'd0));
      send(make_segment(c, 1'b1, FLAG_SYN | FLAG_ACK, stimulus_rng.word(), 0, plan_edge(c, 1'b0), 16'hffff,
                        4'd0));
    end
    for (int i = 0; i < count; i++) begin
      if (i % 50 == 0) begin
        ready_mode = (i % 150 == 0) ? READY_STRETCH : READY_RANDOM;
        ready_percent = stimulus_rng.range(20, 100);
      end
      c = connections[stimulus_rng.below(connections.size())];
      side = 1'(stimulus_rng.below(2));
      r = plan_record(c, !side);
      stamp = stamp + 32'(stimulus_rng.below(50));
      pick = int'(stimulus_rng.below(100));

      // the receiver's word on the other stream, mostly a zero window
      ack = r.w0.edge_seq + 32'(stimulus_rng.below(3));
      if (stimulus_rng.chance(20)) begin
        ack = r.w0.highest;
      end
      window = stimulus_rng.chance(65) ? 16'd0 : 16'(stimulus_rng.range(1, 3000));
      s = make_segment(c, side, FLAG_ACK, plan_edge(c, side), 0, ack, window, 4'(stimulus_rng.below(15)));
      if (pick >= 30) begin
        r = plan_record(c, side);
        s.seq = r.w0.edge_seq;
        s.payload_len = 16'd1;
        s.flags = stimulus_rng.chance(70) ? 8'h00 : FLAG_ACK;
        if (pick < 50) begin
          s.seq = r.w0.edge_seq;
        end else if (pick < 60) begin
          s.seq = r.w0.edge_seq + 32'(stimulus_rng.range(1, 400));
        end else if (pick < 70) begin
          s.seq = r.w0.edge_seq - 32'(stimulus_rng.range(1, 3));
          s.payload_len = 16'(stimulus_rng.range(1, 4));
        end else if (pick < 78) begin
          s.flags = s.flags | FLAG_SYN;
          s.payload_len = 16'd0;
          s.seq = r.w0.edge_seq + 32'(stimulus_rng.range(-1, 2));
        end else if (pick < 84) begin
          s.flags = s.flags | FLAG_FIN;
          s.payload_len = 16'(stimulus_rng.range(0, 1));
        end else begin
          s.payload_len = 16'(stimulus_rng.range(2, 3000));
          s.seq = r.w0.edge_seq + 32'(stimulus_rng.range(-100, 100));
        end
      end
      send(s, random_gap(), random_split());
      if (i % 60 == 59) begin
        wait_idle();
        for (int side = 0; side < 2; side++) begin
          check_record(record_index(c.flow, 1'(side)));
        end
      end
      while (jobs.size() > 8) begin
        @(posedge clk);
      end
    end
    drain();
  endtask

  // reads behind an event queue that is full of probe events while evt_ready is held low: the read waits as long
  // as the export is held, and the bound counts from the transfer that gives the held pass its entry
  connection_t held_connection;

  function automatic string held_steps();
    logic [23:0] stall_start;
    held_connection = unused_connection(8'h30, 16'h7800, 2'd1);
    steps.clear(stamp);
    stall_start = steps.close(held_connection, 32'h0006_0000, 4'd0);
    return "held reads, zero window";
  endfunction

  task automatic held_reads(input int count);
    connection_t c;
    logic [INDEX_W-1:0] index;
    longint behind;
    longint last;
    int waited;
    int hold;
    int still;

    c = held_connection;
    index = record_index(c.flow, 1'b0);
    for (int i = 0; i < count; i++) begin
      hold = (i % 4 == 3) ? 0 : stimulus_rng.range(40, 400);
      ready_mode = READY_LOW;
      wait_cycles(2);
      for (int k = 0; k < 2 * EVENT_QUEUE_DEPTH + 2; k++) begin
        send(make_segment(c, 1'b0, FLAG_ACK, plan_edge(c, 1'b0), 1, 32'd0, 16'hffff, 4'd0),
             (i % 2 == 0) ? 0 : k % 3);
        stamp = stamp + 32'd1;
      end

      // even rounds read once the slice has stopped taking segments, odd ones while the queue is filling
      if (i % 2 == 0) begin
        last = accepted;
        still = 0;
        while (still < 12) begin
          @(posedge clk);
          still = (accepted == last) ? still + 1 : 0;
          last = accepted;
        end
      end else begin
        wait_cycles(2 + i % 5);
      end
      behind = reads_behind;
      fork
        check_read_in_flight({index, 3'(i % 8)}, waited);
        begin
          wait_cycles(hold);
          ready_mode = (i % 3 == 0) ? READY_STRETCH : READY_HIGH;
        end
      join
      $display("note: export held %0d cycles, read answered %0d cycles after the request, %0d after the entry",
               hold, waited, bound_waited);
      if (i % 2 == 0 && hold > 40 && reads_behind == behind) begin
        fail($sformatf("a read behind a queue held for %0d cycles was not seen to wait for a held pass", hold));
      end
      drain();
    end
    expect_word("held reads", index, 6, 32'h0000_0000);
  endtask

  // the directed runs of the zero-window rule, every case spaced and then back to back
  localparam int RUN_PROBES = 0;
  localparam int RUN_ACKED_PROBE = 1;
  localparam int RUN_CLOSED_WINDOW = 2;
  localparam int RUN_SCALED_ZERO = 3;
  localparam int RUN_OLD_PROBE = 4;
  localparam int RUN_REOPEN = 5;
  localparam int RUN_UPDATE_ORDER = 6;
  localparam int RUN_HELD_READS = 7;
  localparam int RUN_COUNTEREXAMPLES = 8;

  task automatic test_zero_window(input int run, input int kinds);
    string what;
    watchdog_cycles = 300000;
    start_up();
    for (int n = 0; n < 2 * kinds; n++) begin
      start_case(n % 2 == 0);
      case (run)
        RUN_PROBES: what = probe_steps(n / 2, n % 2 == 0);
        RUN_ACKED_PROBE: what = acked_probe_steps(n / 2, n % 2 == 0);
        RUN_CLOSED_WINDOW: what = closed_window_steps(n / 2, n % 2 == 0);
        RUN_SCALED_ZERO: what = scaled_zero_steps(n / 2, n % 2 == 0);
        RUN_OLD_PROBE: what = old_probe_steps(n / 2, n % 2 == 0);
        RUN_REOPEN: what = reopen_steps(n / 2, n % 2 == 0);
        RUN_UPDATE_ORDER: what = update_order_steps(n / 2, n % 2 == 0);
        RUN_COUNTEREXAMPLES: what = counterexample_steps(n / 2, n % 2 == 0);
        default: what = held_steps();
      endcase
      run_steps(what);
    end
    if (run == RUN_PROBES) begin
      random_probes(700);
    end else if (run == RUN_HELD_READS) begin
      held_reads(12);
    end
    drain();
    check_touched();
  endtask

  // run selection: +test takes one name or a comma-separated list, and zero_window stands for the case groups
  // of the zero-window rule, which share one run because sign-off takes at most 12 runs of a bench
  string test_list;
  string tests [$];

  function automatic void add_tests(input string list);
    int start;
    string name;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(start, i - 1);
        if (name == "zero_window") begin
          tests.push_back("probes");
          tests.push_back("acked_probe");
          tests.push_back("closed_window");
          tests.push_back("scaled_zero");
          tests.push_back("old_probe");
          tests.push_back("reopen");
          tests.push_back("update_order");
          tests.push_back("held_reads");
          tests.push_back("counterexamples");
        end else begin
          tests.push_back(name);
        end
        start = i + 1;
      end
    end
  endfunction

  // the state that a test starts from, as at time 0 of a run of its own
  function automatic void clear_bench(input string name);
    test_name = name;
    test_start_cycle = cycle;
    accepted = 0;
    events_seen = 0;
    evt_rise_cycle = 0;
    beat0_cycle = 0;
    max_outstanding = 0;
    log_events = 1'b0;
    event_log.delete();
    wanted.delete();
    cfg_reads = 0;
    cfg_wait_max = 0;
    pending_events = 0;
    last_pass_events = 0;
    entry_cycle = 0;
    bound_waited = 0;
    bound_wait_max = 0;
    raw_wait_max = 0;
    reads_behind = 0;
    driver_on = 1'b0;
    monitor_on = 1'b0;
    jobs.delete();
    read_open = 1'b0;
    read_history.delete();
    cfg_post = 1'b0;
    cfg_done = 1'b0;
    cfg_phase = 0;
    mark_first = -1;
    mark_last = -1;
    mark_first_cycle = 0;
    mark_last_cycle = 0;
    fresh_flow = 96;
    init_seen = 1'b0;
    init_cycle = 0;
    reset_release_cycle = 0;
    for (int i = 0; i < RECORDS; i++) begin
      touched[i] = 1'b0;
    end
    drive_state = DRIVE_IDLE;
    drive_wait = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    stretch_left = 0;
    evt_valid_before = 1'b0;
    held_valid = 1'b0;
    cfg_ack_before = 1'b0;
    shift_clock = 1'b0;
    clock_stopped = 1'b0;
    watchdog_cycles = 100000;
    stamp = 32'h0000_1000;
    rst_n = 1'b0;
    evt_ready = 1'b1;
    cfg_req = 1'b0;
    seg_valid = 1'b0;
    model = new();
    planner = new();
    steps = new();
    stimulus_rng = new(longint'(seed) * 64'd1000003 + 64'(name.len()));
    ready_rng = new(longint'(seed) + 64'd77);
    idle_rng = new(longint'(seed) + 64'd991);
  endfunction

  task automatic run_test(input string name);
    int errors_before;
    errors_before = errors;
    clear_bench(name);
    $display("note: test %s, seed %0d, clock %0.3f ns, event queue depth %0d", test_name, seed, period_ns,
             EVENT_QUEUE_DEPTH);

    case (test_name)
      "workload": test_workload();
      "shift": test_shift();
      "collide": test_collide();
      "cfg_saturated": test_cfg_saturated();
      "depth": test_depth();
      "random": test_random();
      "bidir": test_bidir();
      "far_ooo": test_far_ooo();
      "stall": test_stall();
      "ranges": test_ranges();
      "passes": test_passes();
      "probes": test_zero_window(RUN_PROBES, 4);
      "acked_probe": test_zero_window(RUN_ACKED_PROBE, 2);
      "closed_window": test_zero_window(RUN_CLOSED_WINDOW, 3);
      "scaled_zero": test_zero_window(RUN_SCALED_ZERO, 3);
      "old_probe": test_zero_window(RUN_OLD_PROBE, 4);
      "reopen": test_zero_window(RUN_REOPEN, 4);
      "update_order": test_zero_window(RUN_UPDATE_ORDER, 2);
      "held_reads": test_zero_window(RUN_HELD_READS, 1);
      "counterexamples": test_zero_window(RUN_COUNTEREXAMPLES, 4);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("note: %0d segments, %0d events, %0d configuration reads, %0d cycles", accepted, events_seen, cfg_reads,
             cycle - test_start_cycle);
    $display("note: longest read wait %0d cycles, bound %0d, from the request %0d, %0d reads behind a held pass",
             bound_wait_max, CFG_WAIT_BOUND, raw_wait_max, reads_behind);
    $display("note: test %s ends with %0d errors", test_name, errors - errors_before);
  endtask

  initial begin
    int unsigned seed_arg;
    errors = 0;
    cycle = 0;
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    trace_on = $value$plusargs("trace=%d", trace_index);
    seed = 1;
    if ($value$plusargs("seed=%d", seed_arg)) begin
      seed = seed_arg;
    end
    add_tests(test_list);

    // between tests the ports are let go and the next test starts on a falling edge, where its reset is taken
    // low, so that it runs as it does alone; the slice's own reset at its start clears the records
    foreach (tests[n]) begin
      if (n > 0) begin
        driver_on = 1'b0;
        monitor_on = 1'b0;
        wait_cycles(2);
        @(negedge clk);
      end
      run_test(tests[n]);
    end
    if (tests.size() > 1) begin
      $display("note: %0d tests of %s, %0d errors", tests.size(), test_list, errors);
    end
    test_name = test_list;
    finish_bench();
  end

endmodule
