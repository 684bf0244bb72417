module tfa_model_selftest;

  import tfa_pkg::*;
  import tfa_model_pkg::*;

  int errors;
  tfa_slice_model model;

  task automatic expect_word(input string what, input logic [255:0] got, input logic [255:0] want);
    if (got !== want) begin
      errors++;
      $display("ERROR: %s: got %h, expected %h", what, got, want);
    end
  endtask

  task automatic expect_event(input string what, input logic [EVT_W-1:0] want);
    logic [EVT_W-1:0] got;
    if (model.events.size() == 0) begin
      errors++;
      $display("ERROR: %s: no event, expected %s", what, event_text(want));
      return;
    end
    got = model.events.pop_front();
    if (got !== want) begin
      errors++;
      $display("ERROR: %s: event %s, expected %s", what, event_text(got), event_text(want));
    end
  endtask

  task automatic expect_quiet(input string what);
    if (model.events.size() != 0) begin
      errors++;
      $display("ERROR: %s: unexpected event %s", what, event_text(model.events[0]));
      model.events.delete();
    end
  endtask

  function automatic segment_t seg(input logic [7:0] flow, input logic dir, input logic [15:0] tag,
                                   input logic [7:0] flags, input logic [31:0] seq, input logic [15:0] length,
                                   input logic [31:0] ack, input logic [15:0] window, input logic [3:0] wscale,
                                   input logic [31:0] timestamp);
    segment_t s;
    s.flow = flow;
    s.dir = dir;
    s.tag = tag;
    s.port = 2'd3;
    s.flags = flags;
    s.seq = seq;
    s.payload_len = length;
    s.ack = ack;
    s.window = window;
    s.wscale = wscale;
    s.timestamp = timestamp;
    return s;
  endfunction

  function automatic logic [11:0] addr(input logic [8:0] index, input int w);
    return {index, 3'(w)};
  endfunction

  localparam logic [7:0] SYN = 8'h02;
  localparam logic [7:0] ACK = 8'h10;
  localparam logic [7:0] FIN = 8'h01;

  initial begin
    descriptor_t d;
    segment_t s;
    counters_t c;
    logic [RED_W-1:0] red;
    errors = 0;
    model = new();

    // hash and packing
    expect_word("crc of zero", flow_crc32(104'd0), 32'hbe9d_d10f);
    d = '{src_ip: 32'h0a00_0001, dst_ip: 32'h0a00_0002, src_port: 16'd40000, dst_port: 16'd80, protocol: 8'd6,
          seq: 32'h1122_3344, ack: 32'h5566_7788, payload_len: 16'd1460, window: 16'd512, wscale: 4'd15,
          flags: 8'h18};
    expect_word("descriptor", pack_descriptor(d), 212'h0a0000010a0000029c40005006112233445566778805b40200f18);
    expect_word("unpack", 212'(unpack_descriptor(pack_descriptor(d))), 212'(d));
    expect_word("dir low to high", endpoint_dir(d), 1'b0);
    expect_word("hash", flow_hash(d), 32'h9dea_d6cb);
    expect_word("slice", descriptor_slice(d), 2'd3);
    red = reduce_descriptor(d, 2'd1, 32'h1234);
    expect_word("reduced", red, 192'hb23d5aa300b680401c000000112233445566778800001234);
    expect_word("xbar beat 0", xbar_beat(red, 0), 48'hb23d5aa300b6);
    expect_word("xbar beat 3", xbar_beat(red, 3), 48'h778800001234);
    d = '{src_ip: 32'h0a00_0002, dst_ip: 32'h0a00_0001, src_port: 16'd80, dst_port: 16'd40000, protocol: 8'd6,
          seq: 32'h0, ack: 32'h0, payload_len: 16'd0, window: 16'd0, wscale: 4'd0, flags: 8'h10};
    expect_word("dir high to low", endpoint_dir(d), 1'b1);
    expect_word("hash symmetric", flow_hash(d), 32'h9dea_d6cb);
    s = seg(8'ha5, 1'b1, 16'h1234, 8'h18, 32'h0102_0304, 16'h05b4, 32'ha0b0_c0d0, 16'hffff, 4'd7, 32'h00ab_cdef);
    s.port = 2'd2;
    expect_word("beat 0", beat0(s), 96'ha5891a4300b69fffee000000);
    expect_word("beat 1", beat1(s), 96'h01020304a0b0c0d000abcdef);
    expect_word("beats back", segment_from_beats(beat0(s), beat1(s)), s);

    // create, in order, out of order, ranges
    model.apply_segment(seg(8'h12, 0, 16'hbeef, SYN, 1000, 0, 0, 0, 0, 32'h100));
    expect_event("syn", make_event(8'h20, 3, 9'd36, 0, 0, 1000, 32'h100));
    expect_word("syn word 5", model.cfg_read(addr(36, 5)), 32'h0000_0008);
    expect_word("syn word 4", model.cfg_read(addr(36, 4)), 32'h0000_beef);
    model.apply_segment(seg(8'h12, 0, 16'hbeef, ACK, 1001, 100, 0, 0, 0, 32'h101));
    expect_quiet("in order");
    expect_word("edge after in order", model.cfg_read(addr(36, 0)), 1101);
    model.apply_segment(seg(8'h12, 0, 16'hbeef, ACK, 1201, 100, 0, 0, 0, 32'h102));
    expect_event("out of order", make_event(8'h02, 3, 9'd36, 100, 0, 1201, 32'h102));
    expect_word("r0", model.cfg_read(addr(36, 2)), {16'd100, 16'd200});
    model.apply_segment(seg(8'h12, 0, 16'hbeef, ACK, 1201, 50, 0, 0, 0, 32'h103));
    expect_event("inside r0", make_event(8'h01, 3, 9'd36, 50, 0, 1201, 32'h103));
    model.apply_segment(seg(8'h12, 0, 16'hbeef, ACK, 1401, 100, 0, 0, 0, 32'h104));
    expect_event("second range", make_event(8'h02, 3, 9'd36, 100, 0, 1401, 32'h104));
    model.apply_segment(seg(8'h12, 0, 16'hbeef, ACK, 1601, 10, 0, 0, 0, 32'h105));
    expect_event("third range", make_event(8'h02, 3, 9'd36, 10, 0, 1601, 32'h105));
    expect_word("r0 kept", model.cfg_read(addr(36, 2)), {16'd100, 16'd200});
    expect_word("r1 kept", model.cfg_read(addr(36, 3)), {16'd300, 16'd400});
    expect_word("highest", model.cfg_read(addr(36, 1)), 1611);
    model.apply_segment(seg(8'h12, 0, 16'hbeef, ACK, 1301, 100, 0, 0, 0, 32'h106));
    expect_event("bridge", make_event(8'h02, 3, 9'd36, 100, 0, 1301, 32'h106));
    expect_word("merged", model.cfg_read(addr(36, 2)), {16'd100, 16'd400});
    expect_word("r1 empty", model.cfg_read(addr(36, 3)), 32'd0);
    model.apply_segment(seg(8'h12, 0, 16'hbeef, ACK, 1101, 100, 0, 0, 0, 32'h107));
    expect_quiet("fill the hole");
    expect_word("edge through range", model.cfg_read(addr(36, 0)), 1501);
    expect_word("list empty", model.cfg_read(addr(36, 2)), 32'd0);
    expect_word("counters", model.cfg_read(addr(36, 6)), 32'h0001_0004);

    // zero window, probe, stall end across the 24-bit wrap
    model.apply_segment(seg(8'h12, 1, 16'hbeef, ACK, 7, 0, 1501, 0, 2, 32'h00ff_fff0));
    expect_event("stall start", 128'h8831200000000000000005dd00fffff0);
    expect_word("stall word 5", model.cfg_read(addr(36, 5)), {24'hff_fff0, 4'd2, 4'b1110});
    model.apply_segment(seg(8'h12, 0, 16'hbeef, ACK, 1501, 1, 0, 0, 0, 32'h0100_0000));
    expect_event("probe", make_event(8'h04, 3, 9'd36, 1, 0, 1501, 32'h0100_0000));
    expect_word("probe keeps the edge", model.cfg_read(addr(36, 0)), 1501);
    expect_word("probe leaves highest", model.cfg_read(addr(36, 1)), 1611);
    model.apply_segment(seg(8'h12, 0, 16'hbeef, ACK, 1501, 1, 0, 0, 0, 32'h0100_0001));
    expect_event("probe again", make_event(8'h04, 3, 9'd36, 1, 0, 1501, 32'h0100_0001));
    model.apply_segment(seg(8'h12, 0, 16'hbeef, ACK, 1503, 1, 0, 0, 0, 32'h0100_0002));
    expect_event("probe above the edge", make_event(8'h06, 3, 9'd36, 1, 0, 1503, 32'h0100_0002));
    expect_word("probe inserts no range", model.cfg_read(addr(36, 2)), 32'd0);
    expect_word("probes counted", model.cfg_read(addr(36, 6)), 32'h0001_0005);
    model.apply_segment(seg(8'h12, 1, 16'hbeef, ACK, 7, 0, 1502, 0, 2, 32'h0100_0003));
    expect_quiet("probe taken, window still zero");
    expect_word("edge past the probe", model.cfg_read(addr(36, 0)), 1502);
    model.apply_segment(seg(8'h12, 1, 16'hbeef, ACK, 7, 0, 1502, 1000, 2, 32'h0100_0010));
    expect_event("stall end", 128'h90312003e8000020000005de01000010);
    expect_word("stall time", model.cfg_read(addr(36, 7)), 32);
    model.apply_segment(seg(8'h12, 0, 16'hbeef, ACK, 1502, 5000, 0, 0, 0, 32'h0100_0020));
    expect_event("beyond window", make_event(8'h04, 3, 9'd36, 5000, 0, 1502, 32'h0100_0020));
    model.apply_segment(seg(8'h12, 0, 16'hbeef, ACK, 1502, 4000, 0, 0, 0, 32'h0100_0021));
    expect_event("retransmission", make_event(8'h01, 3, 9'd36, 4000, 0, 1502, 32'h0100_0021));

    // beyond 64 KB, clipping, receiver moves the edge
    model.apply_segment(seg(8'h12, 0, 16'hbeef, ACK, 6502 + 70000, 100, 0, 0, 0, 32'h0100_0030));
    expect_event("far out of order", make_event(8'h06, 3, 9'd36, 100, 0, 76502, 32'h0100_0030));
    expect_word("far range dropped", model.cfg_read(addr(36, 2)), 32'd0);
    expect_word("far highest", model.cfg_read(addr(36, 1)), 76602);
    model.apply_segment(seg(8'h12, 0, 16'hbeef, ACK, 6502 + 65000, 1460, 0, 0, 0, 32'h0100_0031));
    expect_event("clipped", make_event(8'h06, 3, 9'd36, 1460, 0, 71502, 32'h0100_0031));
    expect_word("clipped range", model.cfg_read(addr(36, 2)), {16'd65000, 16'd65535});
    model.apply_segment(seg(8'h12, 1, 16'hbeef, ACK, 7, 0, 6502 + 30000, 1000, 2, 32'h0100_0032));
    expect_quiet("ack inside");
    expect_word("edge by ack", model.cfg_read(addr(36, 0)), 36502);
    expect_word("rebased", model.cfg_read(addr(36, 2)), {16'd35000, 16'd35535});
    model.apply_segment(seg(8'h12, 1, 16'hbeef, ACK, 7, 0, 6502 + 66000, 1000, 2, 32'h0100_0033));
    expect_word("edge past range", model.cfg_read(addr(36, 0)), 72502);
    expect_word("range gone", model.cfg_read(addr(36, 2)), 32'd0);
    model.apply_segment(seg(8'h12, 0, 16'hbeef, ACK, 72602, 10, 0, 0, 0, 32'h0100_0034));
    expect_event("range before the restart", make_event(8'h02, 3, 9'd36, 10, 0, 72602, 32'h0100_0034));
    model.apply_segment(seg(8'h12, 1, 16'hbeef, ACK, 7, 0, 80000, 1000, 2, 32'h0100_0034));
    expect_quiet("ack above highest");
    expect_word("ack above highest, edge", model.cfg_read(addr(36, 0)), 80000);
    expect_word("ack above highest, highest", model.cfg_read(addr(36, 1)), 80000);
    expect_word("ack above highest, ranges", model.cfg_read(addr(36, 2)), 32'd0);
    model.apply_segment(seg(8'h12, 0, 16'hbeef, ACK, 1501, 1, 0, 0, 0, 32'h0100_0035));
    expect_event("old data against the window", make_event(8'h01, 3, 9'd36, 1, 0, 1501, 32'h0100_0035));
    expect_word("counters before replace", model.cfg_read(addr(36, 6)), 32'h0003_0008);

    // other tag
    model.apply_segment(seg(8'h12, 0, 16'h1234, ACK, 5, 10, 0, 0, 0, 32'h0100_0040));
    expect_event("replace", make_event(8'h60, 3, 9'd36, 10, 0, 5, 32'h0100_0040));
    expect_word("replaced counters", model.cfg_read(addr(36, 6)), 32'd0);
    expect_word("replaced stall time", model.cfg_read(addr(36, 7)), 32'd0);
    model.apply_segment(seg(8'h12, 1, 16'hbeef, ACK, 7, 0, 15, 0, 0, 32'h0100_0041));
    expect_quiet("receiver with the old tag");
    expect_word("window untouched", model.cfg_read(addr(36, 5)), 32'h0000_0008);
    model.apply_segment(seg(8'h55, 0, 16'h0001, ACK, 5, 0, 15, 0, 0, 32'h0100_0042));
    model.apply_segment(seg(8'h55, 0, 16'h0001, 8'h04, 5, 0, 15, 0, 0, 32'h0100_0043));
    model.apply_segment(seg(8'h55, 0, 16'h0001, FIN, 5, 0, 15, 0, 0, 32'h0100_0044));
    expect_quiet("no pass");
    expect_word("no record", model.cfg_read(addr(9'haa, 5)), 32'd0);
    expect_word("no present bit", model.present[9'haa], 1'b0);

    // sequence wrap and partly old data
    model.apply_segment(seg(8'h40, 1, 16'h0001, SYN, 32'hffff_fff0, 0, 0, 0, 0, 1));
    expect_event("syn near wrap", make_event(8'h20, 3, 9'h81, 0, 0, 32'hffff_fff0, 1));
    model.apply_segment(seg(8'h40, 1, 16'h0001, ACK, 32'hffff_fff1, 16'h20, 0, 0, 0, 2));
    expect_quiet("in order over the wrap");
    expect_word("edge wrapped", model.cfg_read(addr(9'h81, 0)), 32'h11);
    model.apply_segment(seg(8'h40, 1, 16'h0001, ACK, 32'h1b, 5, 0, 0, 0, 3));
    expect_event("ooo after wrap", make_event(8'h02, 3, 9'h81, 5, 0, 32'h1b, 3));
    model.apply_segment(seg(8'h40, 1, 16'h0001, ACK, 32'hffff_fff8, 4, 0, 0, 0, 4));
    expect_event("old before wrap", make_event(8'h01, 3, 9'h81, 4, 0, 32'hffff_fff8, 4));
    model.apply_segment(seg(8'h40, 1, 16'h0001, ACK, 32'hc, 10, 0, 0, 0, 5));
    expect_event("partly old", make_event(8'h01, 3, 9'h81, 10, 0, 32'hc, 5));
    expect_word("partly old edge", model.cfg_read(addr(9'h81, 0)), 32'h16);
    expect_word("partly old range", model.cfg_read(addr(9'h81, 2)), {16'd5, 16'd10});
    model.apply_segment(seg(8'h40, 1, 16'h0001, ACK | FIN, 32'h16, 4, 0, 0, 0, 6));
    expect_quiet("fin reaches the range");
    expect_word("fin edge", model.cfg_read(addr(9'h81, 0)), 32'h20);

    // both ranges taken by one advance
    model.apply_segment(seg(8'h41, 0, 16'h0002, SYN, 0, 0, 0, 0, 0, 10));
    void'(model.events.pop_front());
    model.apply_segment(seg(8'h41, 0, 16'h0002, 0, 11, 10, 0, 0, 0, 11));
    model.apply_segment(seg(8'h41, 0, 16'h0002, 0, 31, 10, 0, 0, 0, 12));
    model.events.delete();
    expect_word("two ranges", {model.cfg_read(addr(9'h82, 2)), model.cfg_read(addr(9'h82, 3))},
                {16'd10, 16'd20, 16'd30, 16'd40});
    model.apply_segment(seg(8'h41, 0, 16'h0002, 0, 1, 35, 0, 0, 0, 13));
    expect_quiet("advance over both");
    expect_word("edge over both", model.cfg_read(addr(9'h82, 0)), 41);
    expect_word("both gone", {model.cfg_read(addr(9'h82, 2)), model.cfg_read(addr(9'h82, 3))}, 64'd0);

    // saturation
    model.apply_segment(seg(8'h41, 1, 16'h0002, ACK, 0, 0, 41, 0, 0, 32'h0000_0000));
    void'(model.events.pop_front());
    c = model.counters[9'h82];
    c.stall_time_us = 32'hffff_fff0;
    c.retransmissions = 16'hffff;
    model.counters[9'h82] = c;
    model.apply_segment(seg(8'h41, 1, 16'h0002, ACK, 0, 0, 41, 1, 0, 32'h0000_0020));
    expect_event("long stall", make_event(8'h90, 3, 9'h82, 1, 24'h20, 41, 32'h20));
    expect_word("stall time saturates", model.cfg_read(addr(9'h82, 7)), 32'hffff_ffff);
    model.apply_segment(seg(8'h41, 0, 16'h0002, 0, 1, 1, 0, 0, 0, 32'h21));
    void'(model.events.pop_front());
    expect_word("retransmissions saturate", model.cfg_read(addr(9'h82, 6)), 32'hffff_0002);

    // ack beyond highest, no range
    model.apply_segment(seg(8'h60, 0, 16'h0600, SYN, 32'h1000_0000, 0, 0, 0, 0, 32'h200));
    expect_event("restart base", make_event(8'h20, 3, 9'd192, 0, 0, 32'h1000_0000, 32'h200));
    model.apply_segment(seg(8'h60, 0, 16'h0600, ACK, 32'h1000_0001, 1000, 0, 0, 0, 32'h201));
    model.apply_segment(seg(8'h60, 1, 16'h0600, ACK, 7, 0, 32'h1000_1771, 1000, 0, 32'h202));
    expect_quiet("ack beyond, no range");
    expect_word("ack beyond, no range, edge", model.cfg_read(addr(192, 0)), 32'h1000_1771);
    expect_word("ack beyond, no range, highest", model.cfg_read(addr(192, 1)), 32'h1000_1771);
    expect_word("ack beyond, no range, list", {model.cfg_read(addr(192, 2)), model.cfg_read(addr(192, 3))}, 64'd0);
    model.apply_segment(seg(8'h60, 0, 16'h0600, ACK, 32'h1000_1771, 500, 0, 0, 0, 32'h203));
    expect_quiet("in order from the ack");
    expect_word("in order from the ack, edge", model.cfg_read(addr(192, 0)), 32'h1000_1965);
    expect_word("in order from the ack, counters", model.cfg_read(addr(192, 6)), 32'd0);

    // ack beyond highest, one range
    model.apply_segment(seg(8'h61, 0, 16'h0610, SYN, 32'h2000_0000, 0, 0, 0, 0, 32'h210));
    void'(model.events.pop_front());
    model.apply_segment(seg(8'h61, 0, 16'h0610, ACK, 32'h2000_0001, 1000, 0, 0, 0, 32'h211));
    model.apply_segment(seg(8'h61, 0, 16'h0610, ACK, 32'h2000_0bb9, 500, 0, 0, 0, 32'h212));
    expect_event("one range", make_event(8'h02, 3, 9'd194, 500, 0, 32'h2000_0bb9, 32'h212));
    expect_word("one range, highest", model.cfg_read(addr(194, 1)), 32'h2000_0dad);
    expect_word("one range, r0", model.cfg_read(addr(194, 2)), {16'd2000, 16'd2500});
    model.apply_segment(seg(8'h61, 1, 16'h0610, ACK, 7, 0, 32'h2000_0fa1, 1000, 0, 32'h213));
    expect_quiet("ack beyond, one range");
    expect_word("ack beyond, one range, edge", model.cfg_read(addr(194, 0)), 32'h2000_0fa1);
    expect_word("ack beyond, one range, highest", model.cfg_read(addr(194, 1)), 32'h2000_0fa1);
    expect_word("ack beyond, one range, list", {model.cfg_read(addr(194, 2)), model.cfg_read(addr(194, 3))}, 64'd0);
    model.apply_segment(seg(8'h61, 0, 16'h0610, ACK, 32'h2000_0fa1, 100, 0, 0, 0, 32'h214));
    expect_quiet("in order after one range");
    model.apply_segment(seg(8'h61, 0, 16'h0610, ACK, 32'h2000_0bb9, 500, 0, 0, 0, 32'h215));
    expect_event("old range data", make_event(8'h01, 3, 9'd194, 500, 0, 32'h2000_0bb9, 32'h215));
    expect_word("one range, counters", model.cfg_read(addr(194, 6)), 32'h0001_0001);

    // ack beyond highest, two ranges, over the sequence wrap, on a segment with data of its own
    model.apply_segment(seg(8'h62, 0, 16'h0620, SYN, 32'hffff_f000, 0, 0, 0, 0, 32'h220));
    expect_event("wrap base", make_event(8'h20, 3, 9'd196, 0, 0, 32'hffff_f000, 32'h220));
    model.apply_segment(seg(8'h62, 1, 16'h0620, SYN, 32'h0300_0000, 0, 0, 0, 0, 32'h221));
    expect_event("reverse base", make_event(8'h20, 3, 9'd197, 0, 0, 32'h0300_0000, 32'h221));
    model.apply_segment(seg(8'h62, 0, 16'h0620, 0, 32'hffff_f001, 1000, 0, 0, 0, 32'h222));
    model.apply_segment(seg(8'h62, 0, 16'h0620, 0, 32'hffff_fbb9, 500, 0, 0, 0, 32'h223));
    expect_event("first of two", make_event(8'h02, 3, 9'd196, 500, 0, 32'hffff_fbb9, 32'h223));
    model.apply_segment(seg(8'h62, 0, 16'h0620, 0, 32'h0000_0771, 500, 0, 0, 0, 32'h224));
    expect_event("second of two", make_event(8'h02, 3, 9'd196, 500, 0, 32'h0000_0771, 32'h224));
    expect_word("two ranges, edge", model.cfg_read(addr(196, 0)), 32'hffff_f3e9);
    expect_word("two ranges, highest", model.cfg_read(addr(196, 1)), 32'h0000_0965);
    expect_word("two ranges, list", {model.cfg_read(addr(196, 2)), model.cfg_read(addr(196, 3))},
                {16'd2000, 16'd2500, 16'd5000, 16'd5500});
    model.apply_segment(seg(8'h62, 1, 16'h0620, ACK, 32'h0300_0001, 200, 32'h0000_1329, 0, 4, 32'h300));
    expect_event("ack beyond with zero window", make_event(8'h88, 3, 9'd196, 0, 0, 32'h0000_1329, 32'h300));
    expect_word("ack beyond, two ranges, edge", model.cfg_read(addr(196, 0)), 32'h0000_1329);
    expect_word("ack beyond, two ranges, highest", model.cfg_read(addr(196, 1)), 32'h0000_1329);
    expect_word("ack beyond, two ranges, list", {model.cfg_read(addr(196, 2)), model.cfg_read(addr(196, 3))},
                64'd0);
    expect_word("ack beyond, two ranges, word 5", model.cfg_read(addr(196, 5)), 32'h0003_004e);
    expect_word("reverse data in order", model.cfg_read(addr(197, 0)), 32'h0300_00c9);
    model.apply_segment(seg(8'h62, 1, 16'h0620, ACK, 32'h0300_00c9, 0, 32'h0000_1329, 4096, 4, 32'h364));
    expect_event("reopen at the new edge", make_event(8'h90, 3, 9'd196, 4096, 100, 32'h0000_1329, 32'h364));
    model.apply_segment(seg(8'h62, 0, 16'h0620, 0, 32'h0000_1329, 1460, 0, 0, 0, 32'h365));
    expect_quiet("in order after two ranges");
    expect_word("in order after two ranges, edge", model.cfg_read(addr(196, 0)), 32'h0000_18dd);
    expect_word("two ranges, counters", model.cfg_read(addr(196, 6)), 32'h0000_0002);
    expect_word("two ranges, stall time", model.cfg_read(addr(196, 7)), 32'd100);

    // ack one below highest and then at it, after a third range was dropped
    model.apply_segment(seg(8'h63, 0, 16'h0630, SYN, 32'h3000_0000, 0, 0, 0, 0, 32'h230));
    void'(model.events.pop_front());
    model.apply_segment(seg(8'h63, 0, 16'h0630, 0, 32'h3000_03e9, 100, 0, 0, 0, 32'h231));
    model.apply_segment(seg(8'h63, 0, 16'h0630, 0, 32'h3000_0bb9, 100, 0, 0, 0, 32'h232));
    model.apply_segment(seg(8'h63, 0, 16'h0630, 0, 32'h3000_1771, 100, 0, 0, 0, 32'h233));
    expect_event("near", make_event(8'h02, 3, 9'd198, 100, 0, 32'h3000_03e9, 32'h231));
    expect_event("middle", make_event(8'h02, 3, 9'd198, 100, 0, 32'h3000_0bb9, 32'h232));
    expect_event("far, dropped", make_event(8'h02, 3, 9'd198, 100, 0, 32'h3000_1771, 32'h233));
    expect_word("dropped, highest", model.cfg_read(addr(198, 1)), 32'h3000_17d5);
    expect_word("dropped, list", {model.cfg_read(addr(198, 2)), model.cfg_read(addr(198, 3))},
                {16'd1000, 16'd1100, 16'd3000, 16'd3100});
    model.apply_segment(seg(8'h63, 1, 16'h0630, ACK, 7, 0, 32'h3000_17d4, 1000, 0, 32'h234));
    expect_quiet("ack below highest");
    expect_word("ack below highest, edge", model.cfg_read(addr(198, 0)), 32'h3000_17d4);
    expect_word("ack below highest, highest", model.cfg_read(addr(198, 1)), 32'h3000_17d5);
    expect_word("ack below highest, list", {model.cfg_read(addr(198, 2)), model.cfg_read(addr(198, 3))}, 64'd0);
    model.apply_segment(seg(8'h63, 1, 16'h0630, ACK, 7, 0, 32'h3000_17d5, 1000, 0, 32'h235));
    expect_quiet("ack at highest");
    expect_word("ack at highest, edge", model.cfg_read(addr(198, 0)), 32'h3000_17d5);
    expect_word("ack at highest, highest", model.cfg_read(addr(198, 1)), 32'h3000_17d5);
    model.apply_segment(seg(8'h63, 0, 16'h0630, 0, 32'h3000_17d5, 10, 0, 0, 0, 32'h236));
    expect_quiet("in order after ack at highest");
    expect_word("ack at highest, counters", model.cfg_read(addr(198, 6)), 32'h0000_0003);

    // syn with another initial sequence number restarts the record
    model.apply_segment(seg(8'h64, 0, 16'h0640, SYN, 32'h4000_0000, 0, 0, 0, 0, 32'h400));
    expect_event("first syn", make_event(8'h20, 3, 9'd200, 0, 0, 32'h4000_0000, 32'h400));
    model.apply_segment(seg(8'h64, 0, 16'h0640, ACK, 32'h4000_0001, 1000, 0, 0, 0, 32'h401));
    model.apply_segment(seg(8'h64, 0, 16'h0640, ACK, 32'h4000_0001, 1000, 0, 0, 0, 32'h402));
    expect_event("before restart, old", make_event(8'h01, 3, 9'd200, 1000, 0, 32'h4000_0001, 32'h402));
    model.apply_segment(seg(8'h64, 0, 16'h0640, ACK, 32'h4000_0bb9, 100, 0, 0, 0, 32'h403));
    expect_event("before restart, ahead", make_event(8'h02, 3, 9'd200, 100, 0, 32'h4000_0bb9, 32'h403));
    model.apply_segment(seg(8'h64, 1, 16'h0640, ACK, 7, 0, 32'h4000_03e9, 5000, 3, 32'h404));
    expect_quiet("window before restart");
    expect_word("before restart, counters", model.cfg_read(addr(200, 6)), 32'h0001_0001);
    expect_word("before restart, word 4", model.cfg_read(addr(200, 4)), {16'd5000, 16'h0640});
    expect_word("before restart, word 5", model.cfg_read(addr(200, 5)), 32'h0000_003c);
    model.apply_segment(seg(8'h64, 0, 16'h0640, SYN, 32'h9000_0000, 0, 0, 0, 0, 32'h405));
    expect_event("restart", make_event(8'h20, 3, 9'd200, 0, 0, 32'h9000_0000, 32'h405));
    expect_word("restart, edge", model.cfg_read(addr(200, 0)), 32'h9000_0001);
    expect_word("restart, highest", model.cfg_read(addr(200, 1)), 32'h9000_0001);
    expect_word("restart, list", {model.cfg_read(addr(200, 2)), model.cfg_read(addr(200, 3))}, 64'd0);
    expect_word("restart, word 4", model.cfg_read(addr(200, 4)), {16'd0, 16'h0640});
    expect_word("restart, word 5", model.cfg_read(addr(200, 5)), 32'h0000_0008);
    expect_word("restart, counters", {model.cfg_read(addr(200, 6)), model.cfg_read(addr(200, 7))}, 64'd0);
    model.apply_segment(seg(8'h64, 0, 16'h0640, ACK, 32'h9000_0001, 100, 0, 0, 0, 32'h406));
    expect_quiet("in order after restart");
    expect_word("in order after restart, edge", model.cfg_read(addr(200, 0)), 32'h9000_0065);
    // a syn that ends below the highest byte is no new connection, only a retransmission
    model.apply_segment(seg(8'h64, 0, 16'h0640, SYN, 32'h8fff_ff00, 20, 0, 0, 0, 32'h407));
    expect_event("syn below the edge", make_event(8'h01, 3, 9'd200, 20, 0, 32'h8fff_ff00, 32'h407));
    expect_word("syn below, edge", model.cfg_read(addr(200, 0)), 32'h9000_0065);
    expect_word("syn below, highest", model.cfg_read(addr(200, 1)), 32'h9000_0065);
    expect_word("syn below, counters", model.cfg_read(addr(200, 6)), 32'h0001_0000);

    // syn sent again with the same initial sequence number
    model.apply_segment(seg(8'h65, 1, 16'h0650, SYN, 32'h5000_0000, 0, 0, 0, 0, 32'h410));
    expect_event("syn", make_event(8'h20, 3, 9'd203, 0, 0, 32'h5000_0000, 32'h410));
    model.apply_segment(seg(8'h65, 1, 16'h0650, SYN, 32'h5000_0000, 0, 0, 0, 0, 32'h411));
    expect_event("syn again", make_event(8'h01, 3, 9'd203, 0, 0, 32'h5000_0000, 32'h411));
    expect_word("syn again, edge", model.cfg_read(addr(203, 0)), 32'h5000_0001);
    expect_word("syn again, word 5", model.cfg_read(addr(203, 5)), 32'h0000_0009);
    expect_word("syn again, counters", model.cfg_read(addr(203, 6)), 32'h0001_0000);
    model.apply_segment(seg(8'h66, 0, 16'h0660, SYN, 32'h6000_0000, 20, 0, 0, 0, 32'h412));
    expect_event("syn with data", make_event(8'h20, 3, 9'd204, 20, 0, 32'h6000_0000, 32'h412));
    model.apply_segment(seg(8'h66, 0, 16'h0660, SYN, 32'h6000_0000, 20, 0, 0, 0, 32'h413));
    expect_event("syn with data again", make_event(8'h01, 3, 9'd204, 20, 0, 32'h6000_0000, 32'h413));
    expect_word("syn with data again, edge", model.cfg_read(addr(204, 0)), 32'h6000_0015);
    expect_word("syn with data again, counters", model.cfg_read(addr(204, 6)), 32'h0001_0000);

    // a late copy of the first syn, after data moved the edge, lies below the highest byte: a retransmission
    model.apply_segment(seg(8'h65, 1, 16'h0650, ACK, 32'h5000_0001, 500, 0, 0, 0, 32'h414));
    model.apply_segment(seg(8'h65, 1, 16'h0650, SYN, 32'h5000_0000, 0, 0, 0, 0, 32'h415));
    expect_event("late syn", make_event(8'h01, 3, 9'd203, 0, 0, 32'h5000_0000, 32'h415));
    expect_word("late syn, edge", model.cfg_read(addr(203, 0)), 32'h5000_01f5);
    expect_word("late syn, counters", model.cfg_read(addr(203, 6)), 32'h0002_0000);
    model.apply_segment(seg(8'h65, 1, 16'h0650, ACK, 32'h5000_01f5, 500, 0, 0, 0, 32'h416));
    expect_quiet("data after late syn");
    expect_word("data after late syn, edge", model.cfg_read(addr(203, 0)), 32'h5000_03e9);
    expect_word("data after late syn, r0", model.cfg_read(addr(203, 2)), 32'd0);

    // restart while a stall is open, no STALL_END
    model.apply_segment(seg(8'h67, 0, 16'h0670, SYN, 32'h7000_0000, 0, 0, 0, 0, 32'h500));
    expect_event("stall base", make_event(8'h20, 3, 9'd206, 0, 0, 32'h7000_0000, 32'h500));
    model.apply_segment(seg(8'h67, 1, 16'h0670, ACK, 7, 0, 32'h7000_0001, 0, 2, 32'h510));
    expect_event("stall before restart", make_event(8'h88, 3, 9'd206, 0, 0, 32'h7000_0001, 32'h510));
    expect_word("stall before restart, word 5", model.cfg_read(addr(206, 5)), 32'h0005_102e);
    model.apply_segment(seg(8'h67, 0, 16'h0670, SYN, 32'h7800_0000, 0, 0, 0, 0, 32'h520));
    expect_event("restart in a stall", make_event(8'h20, 3, 9'd206, 0, 0, 32'h7800_0000, 32'h520));
    expect_word("restart in a stall, word 5", model.cfg_read(addr(206, 5)), 32'h0000_0008);
    expect_word("restart in a stall, stall time", model.cfg_read(addr(206, 7)), 32'd0);
    model.apply_segment(seg(8'h67, 1, 16'h0670, ACK, 7, 0, 32'h7800_0001, 4096, 2, 32'h530));
    expect_quiet("open window after restart");
    expect_word("open window after restart, word 5", model.cfg_read(addr(206, 5)), 32'h0000_002c);
    model.apply_segment(seg(8'h67, 1, 16'h0670, ACK, 7, 0, 32'h7800_0001, 0, 2, 32'h540));
    expect_event("new stall", make_event(8'h88, 3, 9'd206, 0, 0, 32'h7800_0001, 32'h540));
    model.apply_segment(seg(8'h67, 1, 16'h0670, ACK, 7, 0, 32'h7800_0001, 100, 2, 32'h5a4));
    expect_event("new stall ends", make_event(8'h90, 3, 9'd206, 100, 100, 32'h7800_0001, 32'h5a4));
    expect_word("new stall, stall time", model.cfg_read(addr(206, 7)), 32'd100);
    expect_quiet("end of the restart cases");

    if (errors == 0) begin
      $display("MODEL SELF-TEST PASS");
    end else begin
      $display("MODEL SELF-TEST FAIL (%0d errors)", errors);
      $error("model self-test failed");
    end
    $finish;
  end

endmodule
