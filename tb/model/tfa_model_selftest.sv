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
    expect_word("counters before replace", model.cfg_read(addr(36, 6)), 32'h0003_0007);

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

    if (errors == 0) begin
      $display("MODEL SELF-TEST PASS");
    end else begin
      $display("MODEL SELF-TEST FAIL (%0d errors)", errors);
      $error("model self-test failed");
    end
    $finish;
  end

endmodule
