  // runs, selected by +test

  task automatic start_checked(input string what);
    monitor_on = 1'b1;
    power_on();
    wait_core_ready(what);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  task automatic check_reset_values(input string what);
    reg_check(ID, ID_VALUE, what);
    reg_check(CTRL, 32'd1, what);
    reg_check(STATUS, STATUS_READY, what);
    reg_check(TB_DIV, TB_DIV_RESET, what);
    reg_check(REC_SEL, 32'd0, what);
  endtask

  // a write and a read presented in the first hclk cycle, optionally the one in which ahb_hresetn is released
  task automatic first_cycle_pair(input logic [31:0] value, input bit release_ahb, output int write_result,
                                  output int read_result, output logic [31:0] read_data);
    ahb_acquire();
    ahb_list.delete();
    ahb_list.push_back(transfer(1'b1, REC_SEL, value));
    ahb_list.push_back(transfer(1'b0, REC_SEL, 32'd0));
    @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    if (release_ahb) begin
      ahb_hresetn = 1'b1;
    end
    ahb_run(1'b1);
    write_result = ahb_list[0].result;
    read_result = ahb_list[1].result;
    read_data = ahb_list[1].rdata;
    ahb_release();
  endtask

  function automatic logic [31:0] draw_selection();
    logic [31:0] word;
    word = rng.word();
    return {21'd0, word[10:0] | 11'h001};
  endfunction

  task automatic test_workload();
    realtime window_start;
    realtime window_end;
    real rate;
    int warm;
    int measured;

    watchdog_ns = 900000.0;
    traffic.profile.data = 42;
    traffic.profile.ack = 30;
    add_connections(22, -1, 0, 2);
    start_checked("workload");

    // 1.488 M segments/s on each port, one every 77 to 78 cycles at 115 MHz
    paced_interval = 1000.0 / (1.488095 * period_ns);
    for (int p = 0; p < PORTS; p++) begin
      paced_next[p] = real'(cycle) + 8.0 + p * paced_interval / 4.0;
    end
    warm = 30;
    measured = 240;
    fill_ports(warm + measured + 8);
    set_ports(PORT_PACED, 0, 1);
    start_background(1'b0);

    while (board.accepted[0] < warm) begin
      @(posedge clk);
    end
    window_start = $realtime;
    window_on = 1'b1;
    $display("FIGURE power_start_ns %0d", longint'(window_start));
    for (int p = 0; p < PORTS; p++) begin
      while (board.accepted[p] < warm + measured) begin
        @(posedge clk);
      end
    end
    window_on = 1'b0;
    window_end = $realtime;
    $display("FIGURE power_end_ns %0d", longint'(window_end));

    rate = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      if (window_count[p] < 2 || window_last[p] <= window_first[p]) begin
        fail($sformatf("port %0d accepted %0d descriptors in the window", p, window_count[p]));
      end else begin
        rate += real'(window_count[p] - 1) * 1000.0 / (window_last[p] - window_first[p]);
      end
    end
    $display("workload: %0d descriptors over %0.1f us, worst wait behind the schedule %0d cycles",
             window_count[0] + window_count[1] + window_count[2] + window_count[3],
             (window_end - window_start) / 1000.0, port_wait_worst);
    $display("workload: %0.4f M segments/s accepted", rate);
    $display("FIGURE top_msps %0.2f", rate);

    stop_background();
    drain("workload");
    check_counters("workload");
    check_records(12, "workload");
  endtask

  // four ports of minimum frames with every flow in one slice and two events a segment: old data whose
  // acknowledgment closes or opens the window of the reverse stream, so the data pass is flagged RETRANSMIT and
  // the receiver pass starts or ends a stall
  task automatic test_workload_one_slice();
    connection c;
    descriptor_t d;
    realtime window_start;
    realtime window_end;
    real rate;
    int target;
    int warm;
    int measured;
    bit closed;

    watchdog_ns = 900000.0;
    target = int'(seed % SLICES);
    add_connections(1, target, 0, 0);
    start_checked("workload one slice");

    // both records of each connection, then the segments of the run
    warm = 30;
    measured = 240;
    for (int p = 0; p < PORTS; p++) begin
      c = traffic.connections[p][0];
      c.stage = 0;
      port_queue[p].push_back(pack_descriptor(traffic.handshake(c)));
      port_queue[p].push_back(pack_descriptor(traffic.handshake(c)));
      closed = 1'b0;
      for (int n = 0; n < warm + measured + 8; n++) begin
        closed = !closed;
        d = traffic.segment(c, 0, 8'h18, c.next_seq[0] - 32'(rng.range(100, 2000)), 16'(rng.range(1, 6)),
                            c.next_seq[1]);
        d.window = closed ? 16'd0 : 16'(rng.range(1, 65535));
        port_queue[p].push_back(pack_descriptor(d));
      end
    end

    // 1.488 M segments/s on each port, as in the workload run
    paced_interval = 1000.0 / (1.488095 * period_ns);
    for (int p = 0; p < PORTS; p++) begin
      paced_next[p] = real'(cycle) + 8.0 + p * paced_interval / 4.0;
    end
    set_ports(PORT_PACED, 0, 1);

    while (board.accepted[0] < warm) begin
      @(posedge clk);
    end
    window_start = $realtime;
    window_on = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      while (board.accepted[p] < warm + measured) begin
        @(posedge clk);
      end
    end
    window_on = 1'b0;
    window_end = $realtime;

    rate = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      if (window_count[p] < 2 || window_last[p] <= window_first[p]) begin
        fail($sformatf("port %0d accepted %0d descriptors in the window", p, window_count[p]));
      end else begin
        rate += real'(window_count[p] - 1) * 1000.0 / (window_last[p] - window_first[p]);
      end
    end
    $display("workload one slice: slice %0d, %0d descriptors over %0.1f us, worst wait behind the schedule %0d cycles",
             target, window_count[0] + window_count[1] + window_count[2] + window_count[3],
             (window_end - window_start) / 1000.0, port_wait_worst);
    $display("workload one slice: %0.4f M segments/s accepted", rate);
    $display("FIGURE top_one_slice_msps %0.2f", rate);

    // a port that falls two descriptors behind its schedule is not sustained
    if (real'(port_wait_worst) > 2.0 * paced_interval) begin
      fail($sformatf("workload one slice: a descriptor waited %0d cycles behind its schedule", port_wait_worst));
    end

    drain("workload one slice");
    check_counters("workload one slice");
    check_records(8, "workload one slice");
  endtask

  task automatic capture_clocks(input logic level);
    scan_clk_s0 = level;
    scan_clk_s1 = level;
    scan_clk_s2 = level;
    scan_clk_s3 = level;
    scan_clk_top = level;
  endtask

  // capture: the five scan clocks in phase at 20 ns and scan_en low, entered with rst_n low
  // edges are counted from the release to the first one that sees a ready port, as the monitor counts them
  task automatic capture_release(output int edges);
    repeat (3) begin
      capture_clocks(1'b1);
      #10.0;
      capture_clocks(1'b0);
      #10.0;
    end
    capture_clocks(1'b1);
    #10.0;
    capture_clocks(1'b0);
    #5.0;
    rst_n = 1'b1;
    #5.0;
    capture_count(edges);
  endtask

  task automatic capture_count(output int edges);
    edges = 0;
    for (int n = 1; n <= 3000; n++) begin
      if (desc_ready != '0) begin
        edges = n;
        break;
      end
      capture_clocks(1'b1);
      #10.0;
      capture_clocks(1'b0);
      #10.0;
    end
  endtask

  task automatic test_shift();
    int edges;
    watchdog_ns = 400000.0;
    add_connections(10, -1, 1, 0);
    start_checked("shift, before");
    export_mode = EXPORT_RANDOM;
    export_percent = 80;
    set_ports(PORT_RANDOM, 40, 6);
    fill_ports(30);
    drain("shift, before");
    check_counters("shift, before");

    // shift with random data, nothing at the functional ports is judged
    monitor_on = 1'b0;
    ahb_checks_on = 1'b0;
    reset_checks_on = 1'b0;
    set_ports(PORT_OFF, 0, 1);
    export_mode = EXPORT_CLOSED;
    @(posedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #20.0;
    // the chains (about 1,240 flops) fill with random data first, then a window of random-fill shift gives the
    // activity for the shift workload's power
    scan_shift(1300);
    $display("FIGURE shift_start_ns %0d", longint'($realtime));
    scan_shift(400);
    $display("FIGURE shift_end_ns %0d", longint'($realtime));
    #20.0;

    // the resets are held across each change of mode
    rst_n = 1'b0;
    ahb_reset_assert();
    board.core_reset();
    #20.0;
    scan_en = 1'b0;
    #20.0;

    // in test mode every reset tree takes the rst_n pin itself, without the two synchronizer flops and the two
    // stages, so a release makes the ports ready four edges sooner than in functional mode
    capture_release(edges);
    $display("shift: ports ready %0d capture edges after the rst_n release, %0d clock edges in functional mode", edges,
             ready_reference);
    if (edges == 0) begin
      fail("capture: no port ready within 3000 capture edges of the rst_n release");
    end else if (edges != ready_reference - 4) begin
      fail($sformatf("capture: ports ready %0d edges after the rst_n release, expected %0d, four fewer than in functional mode",
                     edges, ready_reference - 4));
    end
    if (exp_valid !== 1'b0) begin
      fail("capture: an export record offered after the records were cleared, with no traffic");
    end

    // again with the scan clocks stopped from before the assertion to after the release, as the tester applies
    // rst_n, so the slices see no clock edge at all during the reset
    rst_n = 1'b0;
    #10.0;
    if (desc_ready !== '0 || exp_valid !== 1'b0) begin
      fail($sformatf("capture: ready %b and exp_valid %b with rst_n low and the scan clocks stopped", desc_ready,
                     exp_valid));
    end
    rst_n = 1'b1;
    #10.0;
    capture_count(edges);
    $display("shift: ports ready %0d capture edges after a release with the scan clocks stopped through the reset",
             edges);
    if (edges != ready_reference - 4) begin
      fail($sformatf("capture: ports ready %0d edges after a reset with the scan clocks stopped, expected %0d as after a reset with them running",
                     edges, ready_reference - 4));
    end
    if (exp_valid !== 1'b0) begin
      fail("capture: an export record offered after a reset with the scan clocks stopped, with no traffic");
    end
    rst_n = 1'b0;
    #20.0;
    test_mode = 1'b0;
    scan_in = '0;
    export_mode = EXPORT_RANDOM;
    start_checked("shift, after");
    check_reset_values("shift, after");
    check_counters("shift, after");

    set_ports(PORT_RANDOM, 40, 6);
    fill_ports(60);
    drain("shift, after");
    check_counters("shift, after");
    check_records(10, "shift, after");
  endtask

  // up to two records of each slice that the model has seen written, or one never written where a slice has none
  function automatic void pick_written_records(ref int slices [$], ref logic [INDEX_W-1:0] indices [$]);
    int written [$];
    int pick;
    slices.delete();
    indices.delete();
    for (int s = 0; s < SLICES; s++) begin
      written.delete();
      for (int i = 0; i < RECORDS; i++) begin
        if (board.model[s].present[i]) begin
          written.push_back(i);
        end
      end
      if (written.size() == 0) begin
        written.push_back(int'(rng.below(RECORDS)));
      end
      for (int n = 0; n < 2 && written.size() > 0; n++) begin
        pick = int'(rng.below(written.size()));
        slices.push_back(s);
        indices.push_back(INDEX_W'(written[pick]));
        written.delete(pick);
      end
    end
  endfunction

  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] data;
    int write_result;
    int read_result;
    int result;
    int during;
    realtime hold_until;
    logic [PORTS-1:0] ready_before;
    logic offered_before;
    longint before_edge;
    realtime held_from;
    int cleared_slice [$];
    logic [INDEX_W-1:0] cleared_index [$];

    watchdog_ns = 900000.0;
    add_connections(14, -1, 1, 1);
    start_checked("core reset");
    export_mode = EXPORT_RANDOM;
    export_percent = 85;
    set_ports(PORT_RANDOM, 70, 12);
    feeding = 1'b1;
    start_background(1'b0);

    for (int round = 0; round < 4; round++) begin
      wait_cycles(rng.range(2500, 5000));
      stop_background();

      // later rounds close the export link first, so records wait at exp_* when the reset falls
      if (round > 0) begin
        export_mode = EXPORT_CLOSED;
        wait_cycles(400);
        export_mode = EXPORT_RANDOM;
        export_percent = 25;
      end

      // rst_n alone, between two clock edges, while the ports offer descriptors
      if (round < 3) begin
        @(posedge clk);
        #(period_ns * real'(rng.range(15, 55)) / 100.0);
      end else begin
        // the last round stops clk before the reset and starts it again well after the release, and the ports
        // withdraw their offers so that no segment reaches a slice before its records are read back
        @(negedge clk);
        clock_held = 1'b1;
        held_from = $realtime;
        #(period_ns * 2.0);
        set_ports(PORT_OFF, 0, 1);
        desc_valid = '0;
        pick_written_records(cleared_slice, cleared_index);
        #(period_ns * real'(rng.range(15, 55)) / 100.0);
      end
      ready_before = desc_ready;
      offered_before = exp_valid;
      core_reset_assert();
      $display("core reset %0d asserted at %0.3f ns, %0d records waiting, ready %b, exp_valid %b", round, $realtime,
               board.waiting(), ready_before, offered_before);

      // the assertion is asynchronous, so the handshake outputs fall before the next edge
      before_edge = cycle;
      #(period_ns * 0.1);
      if (cycle != before_edge || desc_ready !== '0 || exp_valid !== 1'b0) begin
        fail($sformatf("core reset %0d: ready %b and exp_valid %b a tenth of a cycle after rst_n fell", round,
                       desc_ready, exp_valid));
      end

      // the middle round holds rst_n for a fifth of a cycle, with no clock edge inside the pulse
      if (round == 1) begin
        #(period_ns * 0.2);
        if (cycle != before_edge) begin
          fail("core reset 1: a clock edge fell inside the short reset pulse");
        end
        hold_until = $realtime;
      end else begin
        hold_until = $realtime + real'(rng.range(150, 400));
      end
      during = 0;
      while ($realtime + 80.0 < hold_until) begin
        ahb_single(1'b0, ID, 32'd0, data, result);
        if (result != AHB_ERROR) begin
          fail($sformatf("read of ID while rst_n is asserted ended %s", result_text(result)));
        end
        during++;
      end
      if (hold_until > $realtime) begin
        #(hold_until - $realtime);
      end
      rst_n = 1'b1;
      if (round == 3) begin
        #(period_ns * real'(rng.range(200, 500)) / 100.0);
        $display("core reset 3: clk held from %0.3f to %0.3f ns, rst_n released at %0.3f ns", held_from, $realtime,
                 hold_until);
        clock_held = 1'b0;
      end

      // a write and a read in the first cycle after the release: the core is still clearing records
      value = draw_selection();
      first_cycle_pair(value, 1'b0, write_result, read_result, data);
      if (write_result != AHB_ERROR || read_result != AHB_ERROR) begin
        fail($sformatf("first cycle after rst_n release: write %s, read %s, both must be ERROR while the slices initialize",
                       result_text(write_result), result_text(read_result)));
      end
      $display("core reset %0d: %0d reads during the reset, first-cycle write %s and read %s", round, during,
               result_text(write_result), result_text(read_result));
      wait_core_ready($sformatf("core reset %0d", round));
      check_reset_values($sformatf("after core reset %0d, the write that ended ERROR must not land", round));
      if (round == 3) begin
        foreach (cleared_slice[i]) begin
          check_record(cleared_slice[i], cleared_index[i], "core reset 3 with clk stopped, record written before the reset");
        end
        $display("core reset 3: %0d records of the four slices read back after the reset", cleared_slice.size());
        set_ports(PORT_RANDOM, 70, 12);
      end
      value = draw_selection();
      reg_write(REC_SEL, value);
      reg_check(REC_SEL, value, "REC_SEL after the core is ready");
      export_percent = 85;
      start_background(1'b0);
    end

    wait_cycles(3000);
    stop_background();
    feeding = 1'b0;
    drain("core reset");
    check_counters("core reset");
    check_records(14, "core reset");
  endtask

  task automatic test_ahb_reset();
    logic [31:0] value;
    logic [31:0] data;
    int write_result;
    int read_result;

    watchdog_ns = 900000.0;
    add_connections(14, -1, 1, 1);
    start_checked("ahb reset");
    value = draw_selection();
    reg_write(REC_SEL, value);
    export_mode = EXPORT_RANDOM;
    export_percent = 90;
    set_ports(PORT_RANDOM, 60, 8);
    feeding = 1'b1;
    start_background(1'b0);

    for (int round = 0; round < 3; round++) begin
      wait_cycles(rng.range(1500, 3500));

      // ahb_hresetn alone, wherever the background transfer is
      background_stop = 1'b1;
      #(rng.range(0, 9999) / 1000.0);
      ahb_reset_assert();
      repeat (rng.range(2, 6)) begin
        @(posedge ahb_hclk);
      end
      while (background_running) begin
        @(posedge ahb_hclk);
      end

      // the master releases the reset on an hclk edge and starts a write and a read at once
      value = draw_selection();
      first_cycle_pair(value, 1'b1, write_result, read_result, data);
      if (write_result != AHB_OKAY || read_result != AHB_OKAY || data !== value) begin
        fail($sformatf("first cycle after ahb_hresetn release: write %s, read %s of %h, expected OKAY and %h",
                       result_text(write_result), result_text(read_result), data, value));
      end
      $display("ahb reset %0d at %0.3f ns: first-cycle write %s, read %s", round, $realtime,
               result_text(write_result), result_text(read_result));
      reg_check(CTRL, 32'd1, "CTRL after an AHB reset");
      reg_check(TB_DIV, TB_DIV_RESET, "TB_DIV after an AHB reset");
      reg_check(STATUS, STATUS_READY, "STATUS after an AHB reset");
      start_background(1'b0);
    end

    wait_cycles(2000);
    stop_background();
    feeding = 1'b0;
    drain("ahb reset");
    check_counters("ahb reset");
    check_records(14, "ahb reset");
  endtask

  // one reset at an offset from the request or the acknowledge of a REC_SEL transfer
  string handshake_table [$];

  task automatic handshake_trial(input bit core_side, input bit write, input bit after_ack, input int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] divider;
    logic [31:0] data;
    logic [31:0] now_value;
    realtime latency;
    realtime delay;
    int result;
    int check_result;
    string reset_name;
    string kind;
    string anchor;
    string landed;
    string what;

    reset_name = "ahb_hresetn";
    if (core_side) begin
      reset_name = "rst_n";
    end
    kind = "read";
    if (write) begin
      kind = "write";
    end
    anchor = "request";
    if (after_ack) begin
      anchor = "acknowledge";
    end
    what = $sformatf("%s %s, %s + %0d ns", reset_name, kind, anchor, offset);
    old_value = draw_selection();
    new_value = old_value ^ {21'd0, 11'(rng.range(1, 2047))};
    divider = 32'(rng.range(20, 100));
    reg_write(REC_SEL, write ? old_value : new_value);

    // the transfer just before is of the same kind, to another address with other data, and times the handshake
    reg_write(TB_DIV, divider);
    if (!write) begin
      reg_read(TB_DIV, data);
    end
    latency = ahb_latency;
    board.timebase_changed();

    // the request rises as the data phase starts, and the acknowledge at most four hclk edges before the
    // completing edge (two synchronizer stages, the response register and the sampling edge)
    // resets land a quarter nanosecond after each step, never on a clock edge
    delay = real'(offset) + 0.25;
    if (after_ack) begin
      delay = delay + latency - 4.0 * AHB_PERIOD;
    end

    ahb_acquire();
    ahb_list.delete();
    ahb_list.push_back(transfer(write, REC_SEL, new_value));
    fork
      ahb_run(1'b0);
      begin
        @(ahb_data_phase);
        #(delay);
        if (core_side) begin
          core_reset_assert();
          wait_cycles(4);
          #(period_ns * 0.3);
          rst_n = 1'b1;
        end else begin
          ahb_reset_assert();
          repeat (2) begin
            @(posedge ahb_hclk);
          end
        end
      end
    join
    result = ahb_list[0].result;
    data = ahb_list[0].rdata;
    ahb_release();

    if (result == AHB_OKAY && !write && data !== new_value) begin
      fail($sformatf("handshake %s: read OKAY with %h, expected %h", what, data, new_value));
    end

    if (core_side) begin
      if (!after_ack && offset < period_ns && result != AHB_ERROR) begin
        fail($sformatf("handshake %s: %s, but the core cannot have taken the request before its reset",
                       what, result_text(result)));
      end
      if (result == AHB_ABORTED) begin
        fail($sformatf("handshake %s: no response", what));
      end
      wait_core_ready(what);
      check_reset_values($sformatf("handshake %s", what));
      landed = "cleared by the reset";
    end else begin
      ahb_acquire();
      ahb_list.delete();
      ahb_list.push_back(transfer(1'b0, TB_DIV, 32'd0));
      @(posedge ahb_hclk);
      #(DRIVE_DELAY);
      ahb_hresetn = 1'b1;
      ahb_run(1'b1);
      check_result = ahb_list[0].result;
      now_value = ahb_list[0].rdata;
      ahb_release();
      if (check_result != AHB_OKAY || now_value !== divider) begin
        fail($sformatf("handshake %s: first read after the reset ended %s with %h, expected OKAY and TB_DIV %h",
                       what, result_text(check_result), now_value, divider));
      end
      reg_read(REC_SEL, now_value);
      if (write) begin
        if (now_value !== old_value && now_value !== new_value) begin
          fail($sformatf("handshake %s: REC_SEL reads %h, expected %h or %h", what, now_value, old_value, new_value));
        end
        landed = "not written";
        if (now_value === new_value) begin
          landed = "written";
        end
      end else begin
        if (now_value !== new_value) begin
          fail($sformatf("handshake %s: REC_SEL reads %h, expected %h", what, now_value, new_value));
        end
        landed = "unchanged";
      end
      reg_check(CTRL, 32'd1, $sformatf("handshake %s", what));
    end
    handshake_table.push_back($sformatf("%s: %s, %s (undisturbed %s %0.1f ns)", what, result_text(result), landed,
                                        kind, latency));
  endtask

  task automatic test_handshake(input bit core_side);
    int offsets [6];
    watchdog_ns = 1500000.0;
    offsets = '{0, 4, 8, 12, 16, 20};
    add_connections(10, -1, 1, 0);
    start_checked("handshake");
    if (!core_side) begin
      export_mode = EXPORT_RANDOM;
      export_percent = 90;
      set_ports(PORT_RANDOM, 85, 20);
      feeding = 1'b1;
    end

    for (int anchor = 0; anchor < 2; anchor++) begin
      for (int o = 0; o < 6; o++) begin
        for (int kind = 0; kind < 2; kind++) begin
          #(rng.range(0, 9000) / 1000.0);
          handshake_trial(core_side, kind == 0, anchor == 1, offsets[o]);
        end
      end
    end
    foreach (handshake_table[i]) begin
      $display("handshake: %s", handshake_table[i]);
    end

    if (core_side) begin
      export_mode = EXPORT_RANDOM;
      export_percent = 90;
      set_ports(PORT_RANDOM, 50, 6);
      fill_ports(60);
    end
    feeding = 1'b0;
    drain("handshake");
    check_counters("handshake");
    check_records(8, "handshake");
  endtask

  task automatic test_backpressure();
    localparam int DRAIN_CYCLES = 600;
    longint start;
    longint late;
    watchdog_ns = 900000.0;
    traffic.profile.data = 30;
    traffic.profile.ack = 15;
    traffic.profile.retransmit = 25;
    traffic.profile.out_of_order = 15;
    traffic.profile.window = 6;
    traffic.profile.probe = 4;
    add_connections(12, -1, 1, 0);
    start_checked("backpressure");
    set_ports(PORT_RANDOM, 40, 3);
    feeding = 1'b1;

    // closed: the export buffer, the merge chain and the slice queues fill, then the ports stop
    export_mode = EXPORT_CLOSED;
    start = board.segments;
    wait_cycles(5000);
    late = board.segments;
    wait_cycles(1000);
    if (board.segments != late) begin
      fail($sformatf("ports still accept descriptors 5000 cycles into a closed export link (%0d in the last 1000 cycles)",
                     board.segments - late));
    end
    $display("backpressure: %0d descriptors accepted before the ports stopped behind a closed export link",
             late - start);

    // the full buffer drains with exp_ready held high, at one record every four cycles
    export_mode = EXPORT_OPEN;
    start = board.exported;
    wait_cycles(DRAIN_CYCLES);
    $display("backpressure: %0d records left the full buffer in the first %0d cycles with exp_ready high",
             board.exported - start, DRAIN_CYCLES);
    if (board.exported - start < DRAIN_CYCLES / 4 - 4) begin
      fail($sformatf("%0d records left the full buffer in %0d cycles with exp_ready high, expected one every four cycles",
                     board.exported - start, DRAIN_CYCLES));
    end

    export_mode = EXPORT_RANDOM;
    export_percent = 15;
    wait_cycles(5000);
    export_mode = EXPORT_STALLS;
    wait_cycles(9000);
    export_mode = EXPORT_RANDOM;
    export_percent = 60;
    wait_cycles(3000);
    feeding = 1'b0;
    drain("backpressure");
    check_counters("backpressure");
    check_records(12, "backpressure");
  endtask

  task automatic test_saturation();
    int target;
    longint start_count [PORTS];
    longint total;
    longint share;
    watchdog_ns = 900000.0;
    target = int'(seed % SLICES);
    traffic.profile.data = 50;
    traffic.profile.ack = 25;
    add_connections(14, target, 1, 0);
    start_checked("saturation");
    set_ports(PORT_RANDOM, 50, 4);
    fill_ports(40);
    drain("saturation, set-up");
    freeze_records(6);
    traffic.forget_connections();

    // every flow in one slice, every port offering in every cycle, first alone and then beside record reads
    add_connections(14, target, 1, 0);
    fill_ports(600);
    set_ports(PORT_FULL, 0, 1);
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) begin
        start_background(1'b1);
      end
      wait_cycles(300);
      for (int p = 0; p < PORTS; p++) begin
        start_count[p] = board.accepted[p];
      end
      wait_cycles(3000);
      total = 0;
      for (int p = 0; p < PORTS; p++) begin
        total += board.accepted[p] - start_count[p];
      end
      for (int p = 0; p < PORTS; p++) begin
        share = board.accepted[p] - start_count[p];
        if (share * 5 < total) begin
          fail($sformatf("port %0d got %0d of %0d segments into slice %0d, round robin gives each port a quarter",
                         p, share, total, target));
        end
      end
      if (phase == 0) begin
        $display("saturation: slice %0d took %0d segments in 3000 cycles without register traffic", target, total);
        $display("FIGURE top_one_slice_seg_per_kcycle %0d", total / 3);
      end else begin
        $display("saturation: slice %0d took %0d segments in 3000 cycles beside record reads", target, total);
      end
    end
    if (ports_idle()) begin
      fail("saturation ran out of descriptors before the end of its windows");
    end
    wait_ports_idle();
    stop_background();
    drain("saturation");
    check_counters("saturation");
    check_records(12, "saturation");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] first_time;
    longint first_cycle;
    int result;
    logic [11:0] unmapped [12];
    watchdog_ns = 900000.0;
    unmapped = '{12'h014, 12'h018, 12'h01c, 12'h044, 12'h048, 12'h07c, 12'h084, 12'h09c, 12'h0c0, 12'h100,
                 12'h800, 12'hffc};
    add_connections(12, -1, 1, 1);
    start_checked("registers");
    check_reset_values("registers after reset");
    check_counters("registers after reset");
    check_record(0, 9'd0, "cleared record");
    check_record(3, 9'd511, "cleared record");
    reg_write(REC_SEL, 32'd0);

    // unmapped addresses read 0 and ignore writes, read-only registers ignore writes
    foreach (unmapped[i]) begin
      reg_check(unmapped[i], 32'd0, "unmapped address");
      reg_write(unmapped[i], i % 2 == 0 ? rng.word() : 32'hffff_fffe);
      reg_check(unmapped[i], 32'd0, "unmapped address after a write");
      reg_check(REC_SEL, 32'd0, $sformatf("REC_SEL after a write to unmapped address %h", unmapped[i]));
      reg_check(TB_DIV, TB_DIV_RESET, $sformatf("TB_DIV after a write to unmapped address %h", unmapped[i]));
      reg_check(CTRL, 32'd1, $sformatf("CTRL after a write to unmapped address %h", unmapped[i]));
    end
    ahb_single(1'b1, ID, 32'h0, data, result);
    ahb_single(1'b1, STATUS, 32'h0, data, result);
    ahb_single(1'b1, PORT_SEGS, 32'h1234_5678, data, result);
    ahb_single(1'b1, SLICE_EVENTS + 12'h4, 32'h1234_5678, data, result);
    ahb_single(1'b1, EXPORT_RECORDS, 32'h1234_5678, data, result);
    ahb_single(1'b1, REC_WORD + 12'h8, 32'h1234_5678, data, result);
    check_reset_values("after writes to unmapped and read-only addresses");
    check_counters("after writes to read-only counters");

    // REC_SEL, and other sizes taken as word accesses to the aligned word
    foreach (unmapped[i]) begin
      value = {21'd0, 11'(rng.word())};
      reg_write(REC_SEL, value);
      reg_check(REC_SEL, value, "REC_SEL");
    end
    ahb_acquire();
    ahb_list.delete();
    ahb_list.push_back(transfer(1'b1, REC_SEL + 12'd1, 32'h0000_0555));
    ahb_list[0].size = 3'd0;
    ahb_list.push_back(transfer(1'b0, REC_SEL + 12'd3, 32'd0));
    ahb_list[1].size = 3'd0;
    ahb_list.push_back(transfer(1'b1, REC_SEL + 12'd2, 32'h0000_02aa));
    ahb_list[2].size = 3'd1;
    ahb_list.push_back(transfer(1'b0, REC_SEL + 12'd2, 32'd0));
    ahb_list[3].size = 3'd1;
    ahb_run(1'b0);
    if (ahb_list[1].result != AHB_OKAY || ahb_list[1].rdata !== 32'h555 || ahb_list[3].result != AHB_OKAY ||
        ahb_list[3].rdata !== 32'h2aa) begin
      fail($sformatf("byte and halfword accesses to REC_SEL read %s %h and %s %h, expected 555 and 2aa",
                     result_text(ahb_list[1].result), ahb_list[1].rdata, result_text(ahb_list[3].result),
                     ahb_list[3].rdata));
    end
    ahb_release();

    // a transfer to another slave, and an address phase held while another slave stretches hready
    ahb_acquire();
    ahb_list.delete();
    ahb_list.push_back(transfer(1'b1, REC_SEL, 32'h0000_0123));
    ahb_list[0].selected = 1'b0;
    ahb_run(1'b0);
    ahb_release();
    reg_check(REC_SEL, 32'h2aa, "REC_SEL after a write with ahb_hsel low");
    ahb_acquire();
    ahb_list.delete();
    ahb_list.push_back(transfer(1'b1, REC_SEL, 32'h0000_0456));
    @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    other_wait = 1'b1;
    ahb_present(0);
    repeat (3) begin
      @(posedge ahb_hclk);
    end
    #(DRIVE_DELAY);
    other_wait = 1'b0;
    ahb_run(1'b1);
    ahb_release();
    reg_check(REC_SEL, 32'h456, "REC_SEL after an address phase held while hready was low");

    // back-to-back writes and reads
    ahb_acquire();
    ahb_list.delete();
    for (int n = 0; n < 6; n++) begin
      ahb_list.push_back(transfer(1'b1, REC_SEL, 32'(n * 97 + 5)));
      ahb_list.push_back(transfer(1'b0, REC_SEL, 32'd0));
      ahb_list.push_back(transfer(1'b0, ID, 32'd0));
    end
    ahb_run(1'b0);
    for (int n = 0; n < 6; n++) begin
      if (ahb_list[3 * n + 1].rdata !== 32'(n * 97 + 5) || ahb_list[3 * n + 2].rdata !== ID_VALUE ||
          ahb_list[3 * n].result != AHB_OKAY || ahb_list[3 * n + 1].result != AHB_OKAY ||
          ahb_list[3 * n + 2].result != AHB_OKAY) begin
        fail($sformatf("back-to-back transfers %0d: REC_SEL %h, ID %h", n, ahb_list[3 * n + 1].rdata,
                       ahb_list[3 * n + 2].rdata));
      end
    end
    ahb_release();

    // traffic, then INGRESS_EN off and on
    export_mode = EXPORT_RANDOM;
    export_percent = 80;
    set_ports(PORT_RANDOM, 50, 6);
    fill_ports(60);
    drain("registers, first traffic");
    check_counters("registers, first traffic");
    check_records(8, "registers, first traffic");
    freeze_records(6);
    traffic.forget_connections();
    add_connections(12, -1, 1, 1);
    feeding = 1'b1;
    start_background(1'b1);
    wait_cycles(2000);
    stop_background();
    reg_write(CTRL, 32'd0);
    ingress_off_cycle = cycle + 2;
    ingress_off = 1'b1;
    reg_check(CTRL, 32'd0, "CTRL with ingress off");
    start_background(1'b1);
    wait_cycles(2500);
    stop_background();
    ingress_off = 1'b0;
    reg_write(CTRL, 32'd1);
    start_background(1'b1);
    wait_cycles(2000);
    stop_background();
    feeding = 1'b0;
    drain("registers, second traffic");
    check_counters("registers, second traffic");
    check_records(10, "registers, second traffic");

    // the timebase at two divisors
    for (int n = 0; n < 2; n++) begin
      value = n == 0 ? 32'd57 : TB_DIV_RESET;
      reg_write(TB_DIV, value);
      board.timebase_changed();
      reg_check(TB_DIV, value, "TB_DIV");
      reg_read(TIME, first_time);
      first_cycle = cycle;
      wait_cycles(3000);
      reg_read(TIME, data);
      if (longint'(data - first_time) * (value + 1) < (cycle - first_cycle) - 2 * (value + 1) - 40 ||
          longint'(data - first_time) * (value + 1) > (cycle - first_cycle) + 2 * (value + 1) + 40) begin
        fail($sformatf("TIME advanced %0d in %0d cycles with TB_DIV %0d", data - first_time, cycle - first_cycle,
                       value));
      end
    end
  endtask

  task automatic test_random();
    watchdog_ns = 900000.0;
    traffic.profile.min_len = 0;
    traffic.profile.max_len = 6;
    traffic.profile.big_len = 35;
    traffic.profile.far = 3;
    traffic.profile.retransmit = 10;
    traffic.profile.out_of_order = 8;
    traffic.profile.window = 5;
    traffic.profile.wild = 3;
    traffic.profile.syn = 2;
    traffic.profile.server_data = 40;
    traffic.profile.odd_scale = 6;
    traffic.profile.holes = 6;
    add_connections(10, -1, 2, 1);
    start_checked("random");
    export_mode = EXPORT_RANDOM;
    export_percent = 70;
    set_ports(PORT_RANDOM, 50, 6);
    fill_ports(80);
    drain("random, first traffic");
    freeze_records(8);
    traffic.forget_connections();

    // bursts and gaps, with reads of the frozen records beside them
    add_connections(12, -1, 2, 1);
    export_percent = 50;
    set_ports(PORT_RANDOM, 15, 25);
    fill_ports(200);
    start_background(1'b1);
    wait_ports_idle();
    stop_background();
    drain("random");
    check_counters("random");
    check_records(20, "random");
  endtask

  // records that the model says hold a range, picked over all slices
  task automatic check_range_records(input int count, input string what);
    int slices [$];
    int indices [$];
    int pick;
    int checked;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < RECORDS; i++) begin
        if (board.model[s].present[i] && board.model[s].records[i].w1 != '0) begin
          slices.push_back(s);
          indices.push_back(i);
        end
      end
    end
    $display("%s: %0d records hold ranges, %0d of them read back", what, slices.size(),
             slices.size() < count ? slices.size() : count);
    if (slices.size() < count / 2) begin
      fail($sformatf("%s: only %0d records hold ranges, the traffic should leave at least %0d", what, slices.size(),
                     count / 2));
    end
    for (checked = 0; checked < count && slices.size() > 0; checked++) begin
      pick = rng.below(slices.size());
      check_record(slices[pick], INDEX_W'(indices[pick]), what);
      slices.delete(pick);
      indices.delete(pick);
    end
  endtask

  task automatic test_ranges();
    watchdog_ns = 900000.0;
    traffic.profile.holes = 45;
    traffic.profile.data = 20;
    traffic.profile.ack = 12;
    traffic.profile.retransmit = 2;
    traffic.profile.out_of_order = 0;
    traffic.profile.wild = 0;
    traffic.profile.syn = 0;
    traffic.profile.server_data = 40;
    traffic.profile.big_len = 10;
    add_connections(8, -1, 0, 0);
    start_checked("ranges");
    export_mode = EXPORT_RANDOM;
    export_percent = 75;
    set_ports(PORT_RANDOM, 30, 6);
    fill_ports(150);
    drain("ranges, first traffic");
    check_counters("ranges, first traffic");
    check_range_records(20, "ranges, first traffic");
    freeze_records(8);
    traffic.forget_connections();

    // every port offering in every cycle, so passes of one record meet in the pipeline, beside record reads
    traffic.profile.handshake = 100;
    traffic.profile.pair = 100;
    add_connections(6, -1, 0, 0);
    fill_ports(200);
    set_ports(PORT_FULL, 0, 1);
    start_background(1'b1);
    wait_ports_idle();
    stop_background();
    drain("ranges");
    check_counters("ranges");
    check_range_records(20, "ranges");
    check_records(12, "ranges");

    // connections open while the export link stalls, so segments queue in front of the slices and then follow
    // each other without a gap, an answer right behind the synchronize that creates its record
    traffic.forget_connections();
    add_connections(16, -1, 0, 0);
    fill_ports(80);
    export_mode = EXPORT_STALLS;
    wait_ports_idle();
    export_mode = EXPORT_RANDOM;
    drain("ranges, openings");
    check_counters("ranges, openings");
    check_records(16, "ranges, openings");
  endtask

  // every port feeds its own slice, so no slice waits behind another at the ingress and the chain saturates
  task automatic add_slice_connections(input int per_port);
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < per_port; n++) begin
        void'(traffic.add_connection(p, p, 8'd6));
      end
    end
  endtask

  task automatic test_read_bound();
    frozen_t own [$];
    frozen_t f;
    bit ok;
    longint start_cycle;
    longint start_exported;
    longint start_events [SLICES];
    longint cycles;
    longint exported;
    int reads;

    watchdog_ns = 1500000.0;
    traffic.profile.window = 0;
    traffic.profile.probe = 0;
    add_slice_connections(10);
    start_checked("read bound");
    set_ports(PORT_RANDOM, 40, 4);
    fill_ports(30);
    drain("read bound, set-up");
    for (int i = 0; i < RECORDS; i++) begin
      if (board.model[0].present[i]) begin
        f.slice = 0;
        f.index = INDEX_W'(i);
        for (int w = 0; w < 8; w++) begin
          f.words[w * 32 +: 32] = board.word_of(0, INDEX_W'(i), w);
        end
        own.push_back(f);
      end
    end
    if (own.size() < 4) begin
      fail($sformatf("read bound: only %0d records of slice 0 after the set-up traffic", own.size()));
      return;
    end
    traffic.forget_connections();

    // retransmissions with an acknowledgment make two passes each, the first with an event, so every slice's
    // event queue stays full and the held segment waits for two credits
    traffic.profile.data = 5;
    traffic.profile.ack = 5;
    traffic.profile.retransmit = 60;
    traffic.profile.out_of_order = 20;
    traffic.profile.window = 0;
    traffic.profile.probe = 0;
    traffic.profile.handshake = 0;
    add_slice_connections(12);
    feeding = 1'b1;
    set_ports(PORT_FULL, 0, 1);
    wait_cycles(600);

    start_cycle = cycle;
    start_exported = board.exported;
    for (int s = 0; s < SLICES; s++) begin
      start_events[s] = board.slice_events[s];
    end
    reads = 0;
    for (int n = 0; n < 96; n++) begin
      f = own[rng.below(own.size())];
      read_record(0, f.index, ok);
      for (int w = 0; w < 8 && ok; w++) begin
        if (record_words[w] !== f.words[w * 32 +: 32]) begin
          fail($sformatf("read bound: slice 0 index %0d word %0d reads %h, expected %h", f.index, w, record_words[w],
                         f.words[w * 32 +: 32]));
        end
      end
      reads += 8;
      repeat (rng.range(0, 40)) begin
        @(posedge ahb_hclk);
      end
    end
    cycles = cycle - start_cycle;
    exported = board.exported - start_exported;

    // the chain must have been saturated throughout, one record every eight cycles, for the reads to see the
    // smallest share of slice 0
    $display("read bound: %0d REC_WORD reads of slice 0 in %0d cycles, %0d records exported (%0.2f cycles each)",
             reads, cycles, exported, real'(cycles) / real'(exported));
    $display("read bound: records per slice %0d %0d %0d %0d", board.slice_events[0] - start_events[0],
             board.slice_events[1] - start_events[1], board.slice_events[2] - start_events[2],
             board.slice_events[3] - start_events[3]);
    if (exported * 8 < cycles - 200) begin
      fail($sformatf("read bound: %0d records in %0d cycles, the merge chain was not saturated", exported, cycles));
    end
    feeding = 1'b0;
    wait_ports_idle();
    drain("read bound");
    check_counters("read bound");
    check_records(12, "read bound");
  endtask

  // core reset during a REC_WORD read, placed from the ports alone so that the run also holds on a netlist
  localparam int ANSWER_PHASES = 3;
  localparam int ANSWER_MARGIN = 2;
  localparam int ANSWER_SAMPLES = 8;

  logic [INDEX_W-1:0] answer_index [SLICES];
  string answer_table [$];

  // a written record of every slice, read whole, for the trials and as the check after each reset
  task automatic answer_records(input string what);
    int slices [$];
    logic [INDEX_W-1:0] indices [$];
    int last_slice;

    set_ports(PORT_RANDOM, 40, 4);
    fill_ports(6);
    drain(what);
    pick_written_records(slices, indices);
    last_slice = -1;
    foreach (slices[i]) begin
      if (slices[i] != last_slice) begin
        answer_index[slices[i]] = indices[i];
        check_record(slices[i], indices[i], what);
        last_slice = slices[i];
      end
    end
  endtask

  // core cycles from the hclk edge that takes the address phase to the edge that completes the read, quiet ports
  task automatic answer_latency(input int slice, output int shortest, output int longest);
    logic [31:0] data;
    int result;
    int word;
    int cycles;

    shortest = 0;
    longest = 0;
    reg_write(REC_SEL, {21'd0, 2'(slice), answer_index[slice]});
    for (int n = 0; n < ANSWER_SAMPLES; n++) begin
      word = rng.range(0, 7);
      ahb_single(1'b0, REC_WORD + 12'(4 * word), 32'd0, data, result);
      cycles = int'(ahb_last_cycle - ahb_first_cycle);
      if (result != AHB_OKAY || data !== board.word_of(slice, answer_index[slice], word)) begin
        fail($sformatf("answer reset: slice %0d word %0d ended %s with %h, expected OKAY with %h", slice, word,
                       result_text(result), data, board.word_of(slice, answer_index[slice], word)));
      end
      if (n == 0 || cycles < shortest) begin
        shortest = cycles;
      end
      if (cycles > longest) begin
        longest = cycles;
      end
    end
  endtask

  task automatic answer_trial(input int slice, input int offset, input real phase, input bit must_error,
                              output int result);
    logic [11:0] address;
    logic [31:0] want;
    logic [31:0] data;
    int word;
    string what;

    word = rng.range(0, 7);
    want = board.word_of(slice, answer_index[slice], word);
    address = REC_WORD + 12'(4 * word);
    reg_write(REC_SEL, {21'd0, 2'(slice), answer_index[slice]});
    what = $sformatf("slice %0d, rst_n %0d.%0d clk periods after the address phase", slice, offset, int'(phase * 100.0));

    fork
      ahb_single(1'b0, address, 32'd0, data, result);
      begin
        @(posedge ahb_hclk iff ahb_hsel && ahb_htrans[1] && ahb_hready && !ahb_hwrite && ahb_haddr == address);
        repeat (offset) begin
          @(posedge clk);
        end
        #(period_ns * phase);
        core_reset_assert();
        wait_cycles(rng.range(2, 6));
        #(period_ns * 0.3);
        rst_n = 1'b1;
      end
    join

    if (result != AHB_OKAY && result != AHB_ERROR) begin
      fail($sformatf("answer reset %s: no response", what));
    end else if (must_error && result != AHB_ERROR) begin
      fail($sformatf("answer reset %s: %s with %h, expected ERROR for a core reset before the ack can rise", what,
                     result_text(result), data));
    end else if (result == AHB_OKAY && data !== want) begin
      fail($sformatf("answer reset %s: OKAY with %h, expected its own word %h", what, data, want));
    end

    // later reads through the same beat counters
    wait_core_ready($sformatf("answer reset %s", what));
    check_reset_values($sformatf("answer reset %s", what));
    answer_records($sformatf("answer reset %s, later reads", what));
  endtask

  // every core-cycle offset over the answer's way from cfg_ack to the ack at the AHB side, with a margin
  task automatic answer_sweep(input int slice);
    int shortest;
    int longest;
    int ack_path;
    int first;
    int last;
    int error_below;
    int result;
    int errors;
    int okays;
    string line;

    answer_latency(slice, shortest, longest);

    // the ack register is at least ack_path edges before the completing edge, and the answer's beats leave
    // the slice's node 5 + s edges before the ack
    ack_path = int'($ceil(4.0 * AHB_PERIOD / period_ns));
    error_below = shortest - 1 - ack_path;
    first = error_below - (5 + slice) - ANSWER_MARGIN;
    if (first < 0) begin
      first = 0;
    end
    last = longest + ANSWER_MARGIN;
    answer_table.push_back($sformatf("slice %0d: reads of %0d to %0d cycles, resets from edge %0d to %0d, ERROR required below %0d",
                                     slice, shortest, longest, first, last, error_below));

    errors = 0;
    okays = 0;
    for (int offset = first; offset <= last; offset++) begin
      line = $sformatf("slice %0d edge %0d:", slice, offset);
      for (int p = 0; p < ANSWER_PHASES; p++) begin
        answer_trial(slice, offset, (0.5 + real'(p)) / real'(ANSWER_PHASES), offset < error_below, result);
        line = {line, " ", result_text(result)};
        if (result == AHB_ERROR) begin
          errors++;
        end else if (result == AHB_OKAY) begin
          okays++;
        end
      end
      answer_table.push_back(line);
    end
    answer_table.push_back($sformatf("slice %0d: %0d ERROR, %0d OKAY with the read's own word", slice, errors, okays));
  endtask

  task automatic test_answer_reset();
    watchdog_ns = 40000000.0;
    traffic.profile.window = 0;
    traffic.profile.probe = 0;
    add_connections(6, -1, 1, 0);
    start_checked("answer reset");
    answer_records("answer reset, set-up");
    for (int s = 0; s < SLICES; s++) begin
      answer_sweep(s);
    end
    foreach (answer_table[i]) begin
      $display("answer reset: %s", answer_table[i]);
    end
    drain("answer reset");
    check_counters("answer reset");
    check_records(8, "answer reset");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "workload_one_slice": test_workload_one_slice();
      "shift": test_shift();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "handshake_core": test_handshake(1'b1);
      "handshake_ahb": test_handshake(1'b0);
      "backpressure": test_backpressure();
      "saturation": test_saturation();
      "registers": test_registers();
      "random": test_random();
      "ranges": test_ranges();
      "read_bound": test_read_bound();
      "answer_reset": test_answer_reset();
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask
