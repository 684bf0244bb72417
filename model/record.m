-- sequence space and sizes
const
  SPACE: 32;
  HALF: 16;
  CLIP: 6;
  SEND_WINDOW: 7;
  OLD_SPAN: 2;
  MAX_LEN: 3;
  OPEN_WINDOW: 2;
  ABS_TOP: 63;

  -- the two rule changes that this model led to; off gives the rules as first written
  FIX_STALL_OLD: true;
  FIX_ACK_BEYOND: true;

  -- longest data pass that a zero window holds
  PROBE_LENGTH: 1;

type
  seq_t: 0..SPACE-1;
  abs_t: 0..ABS_TOP;
  offset_t: 0..CLIP;
  seen_t: 0..CLIP-1;
  length_t: 1..MAX_LEN;
  tag_t: enum { OWN, OTHER };

  -- stop = 0 marks an empty range, and its start is then undefined
  range_t: record
    start: offset_t;
    stop: offset_t;
  end;

  record_t: record
    valid: boolean;
    tag: tag_t;
    edge: seq_t;
    highest: seq_t;
    r0: range_t;
    r1: range_t;
    window: 0..OPEN_WINDOW;
    wscale: 0..1;
    win_valid: boolean;
    stall_active: boolean;
  end;

  bits_t: array [offset_t] of boolean;

  flags_t: record
    retransmit: boolean;
    out_of_order: boolean;
    stalled: boolean;
  end;

var
  rec: record_t;
  present: boolean;

  -- absolute shadows of the record, defined while the record is our own
  edge_abs: abs_t;
  highest_abs: abs_t;
  seen: array [seen_t] of boolean;
  stall_open: boolean;

  -- the byte at the edge was covered by a data pass other than a held probe
  edge_covered: boolean;

  -- last probe into a zero window, until a data pass is taken or the probe acknowledged
  probe_held: boolean;
  probe_byte: abs_t;

  -- the connection: lowest unacknowledged byte and next byte to send
  una: abs_t;
  nxt: abs_t;

-- serial arithmetic at the model's width
function diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a - b + SPACE) % SPACE;
end;

function before(a: seq_t; b: seq_t): boolean;
begin
  return diff(a, b) >= HALF;
end;

function distance(a: abs_t; b: abs_t): 0..ABS_TOP;
begin
  if a >= b then
    return a - b;
  else
    return b - a;
  end;
end;

function empty(r: range_t): boolean;
begin
  return r.stop = 0;
end;

function inside(r: range_t; start: seq_t; stop: seq_t): boolean;
begin
  return !empty(r) & r.start <= start & stop <= r.stop;
end;

-- range list as a set of offsets, for the specification of insert and advance
function bits(r0: range_t; r1: range_t): bits_t;
var
  set: bits_t;
begin
  for k: offset_t do
    set[k] := (!empty(r0) & r0.start <= k & k < r0.stop) | (!empty(r1) & r1.start <= k & k < r1.stop);
  end;
  return set;
end;

-- keep the runs of set offsets up to the end of the second run
function nearest_two(set: bits_t): bits_t;
var
  kept: bits_t;
  runs: 0..CLIP;
begin
  runs := 0;
  for k: offset_t do
    if set[k] & (k = 0 | !set[k - 1]) then
      runs := runs + 1;
    end;
    kept[k] := set[k] & runs <= 2;
  end;
  return kept;
end;

procedure drop(var r: range_t);
begin
  undefine r.start;
  r.stop := 0;
end;

function own(): boolean;
begin
  return rec.valid & rec.tag = OWN;
end;

function same_range(a: range_t; b: range_t): boolean;
begin
  return (empty(a) & empty(b)) | (!empty(a) & !empty(b) & a.start = b.start & a.stop = b.stop);
end;

procedure forget_probe();
begin
  probe_held := false;
  undefine probe_byte;
end;

-- checks after every pass on our own record
procedure check_record(old_edge: abs_t);
begin
  assert edge_abs >= old_edge "edge moved backward";
  assert rec.edge = edge_abs % SPACE "edge differs from its absolute value";
  assert rec.highest = highest_abs % SPACE "highest differs from its absolute value";
  assert highest_abs >= edge_abs & highest_abs - edge_abs < HALF "highest is not at or above the edge";
end;

-- a message whose serial compares the record cannot decide
procedure expect_near(value: abs_t);
begin
  if distance(value, edge_abs) >= HALF | distance(value, highest_abs) >= HALF then
    error "message outside the serial window of the record";
  end;
end;

-- edge advance and range rebase
procedure advance(amount: seq_t; low: abs_t; high: abs_t; acked: abs_t);
var
  old_bits: bits_t;
  new_bits: bits_t;
  reach: seq_t;
  total: seq_t;
  shifted: array [seen_t] of boolean;
  byte: abs_t;
begin
  total := amount;
  old_bits := bits(rec.r0, rec.r1);
  reach := amount;
  while reach < CLIP & old_bits[reach] do
    reach := reach + 1;
  end;
  if !empty(rec.r0) then
    if rec.r0.stop <= total then
      drop(rec.r0);
    elsif rec.r0.start <= total then
      total := rec.r0.stop;
      drop(rec.r0);
      cover "edge takes in a range" true;
    end;
  end;
  if !empty(rec.r1) then
    if rec.r1.stop <= total then
      drop(rec.r1);
    elsif rec.r1.start <= total then
      total := rec.r1.stop;
      drop(rec.r1);
      cover "edge takes in the second range" true;
    end;
  end;
  if !empty(rec.r0) then
    rec.r0.start := rec.r0.start - total;
    rec.r0.stop := rec.r0.stop - total;
  end;
  if !empty(rec.r1) then
    rec.r1.start := rec.r1.start - total;
    rec.r1.stop := rec.r1.stop - total;
  end;
  if empty(rec.r0) & !empty(rec.r1) then
    rec.r0 := rec.r1;
    drop(rec.r1);
  end;
  rec.edge := (rec.edge + total) % SPACE;
  assert total = reach "edge advance differs from the specification";
  new_bits := bits(rec.r0, rec.r1);
  for k: offset_t do
    if k + total <= CLIP then
      assert new_bits[k] = old_bits[k + total] "ranges after an advance differ from the specification";
    else
      assert !new_bits[k] "ranges after an advance differ from the specification";
    end;
  end;

  -- every byte passed was in this segment, seen before, or acknowledged
  for k := 0 to total - 1 do
    byte := edge_abs + k;
    if !(byte >= low & byte < high) & byte >= acked then
      if k >= CLIP then
        error "edge passed a byte that was neither seen nor acknowledged";
      elsif !seen[k] then
        error "edge passed a byte that was neither seen nor acknowledged";
      end;
    end;
  end;
  for k := 0 to CLIP - 1 do
    if k + total < CLIP then
      shifted[k] := seen[k + total];
    else
      shifted[k] := false;
    end;
  end;
  seen := shifted;
  edge_abs := edge_abs + total;
  edge_covered := false;
end;

-- out-of-order insert with clip, merge and drop of the farthest
procedure insert(start: seq_t; stop: seq_t);
var
  wanted: bits_t;
  spans: array [0..2] of range_t;
  count: 0..3;
  fresh: range_t;
  merged: boolean;
begin
  if start >= CLIP then
    cover "range beyond the clip limit dropped" true;
    return;
  end;
  fresh.start := start;
  if stop > CLIP then
    fresh.stop := CLIP;
    cover "range clipped" true;
  else
    fresh.stop := stop;
  end;
  wanted := bits(rec.r0, rec.r1);
  for k: offset_t do
    wanted[k] := wanted[k] | (fresh.start <= k & k < fresh.stop);
  end;
  wanted := nearest_two(wanted);

  -- order the old ranges and the new one by start
  count := 0;
  undefine spans;
  if !empty(rec.r0) & rec.r0.start < fresh.start then
    spans[count] := rec.r0;
    count := count + 1;
    if !empty(rec.r1) & rec.r1.start < fresh.start then
      spans[count] := rec.r1;
      count := count + 1;
      spans[count] := fresh;
      count := count + 1;
    else
      spans[count] := fresh;
      count := count + 1;
      if !empty(rec.r1) then
        spans[count] := rec.r1;
        count := count + 1;
      end;
    end;
  else
    spans[count] := fresh;
    count := count + 1;
    if !empty(rec.r0) then
      spans[count] := rec.r0;
      count := count + 1;
    end;
    if !empty(rec.r1) then
      spans[count] := rec.r1;
      count := count + 1;
    end;
  end;

  -- merge overlapping or adjacent neighbours
  merged := true;
  while merged do
    merged := false;
    for k := 0 to 1 do
      if !merged & k + 1 < count then
        if spans[k].stop >= spans[k + 1].start then
          if spans[k + 1].stop > spans[k].stop then
            spans[k].stop := spans[k + 1].stop;
          end;
          if k + 2 < count then
            spans[k + 1] := spans[k + 2];
          end;
          undefine spans[count - 1];
          count := count - 1;
          merged := true;
        end;
      end;
    end;
  end;

  -- keep the two nearest the edge
  cover "three ranges, farthest dropped" count = 3;
  cover "new range joins two" count = 1 & !empty(rec.r1);
  rec.r0 := spans[0];
  if count >= 2 then
    rec.r1 := spans[1];
  else
    drop(rec.r1);
  end;
  assert bits(rec.r0, rec.r1) = wanted "ranges after an insert differ from the specification";
end;

-- classification over unbounded integers, from the decoded record
function in_abs(r: range_t; low: abs_t; high: abs_t): boolean;
begin
  return !empty(r) & edge_abs + r.start <= low & high <= edge_abs + r.stop;
end;

function spec_flags(low: abs_t; high: abs_t): flags_t;
var
  flags: flags_t;
begin
  flags.retransmit := high <= edge_abs | low < edge_abs
                      | in_abs(rec.r0, low, high) | in_abs(rec.r1, low, high);
  flags.out_of_order := low > edge_abs & !flags.retransmit;
  flags.stalled := rec.win_valid & high - edge_abs > (rec.window << rec.wscale);
  return flags;
end;

procedure create(low: abs_t; high: abs_t);
begin
  rec.valid := true;
  rec.tag := OWN;
  rec.edge := high % SPACE;
  rec.highest := high % SPACE;
  drop(rec.r0);
  drop(rec.r1);
  undefine rec.window;
  undefine rec.wscale;
  rec.win_valid := false;
  rec.stall_active := false;
  present := true;

  edge_abs := high;
  highest_abs := high;
  for k := 0 to CLIP - 1 do
    seen[k] := false;
  end;
  stall_open := false;
  edge_covered := false;
  forget_probe();
end;

procedure data_pass(low: abs_t; length: length_t);
var
  high: abs_t;
  seq: seq_t;
  stop: seq_t;
  seq_offset: seq_t;
  stop_offset: seq_t;
  flags: flags_t;
  expected: flags_t;
  old_edge: abs_t;
  old_r0: range_t;
  old_r1: range_t;
  zero_window: boolean;
  hold: boolean;
  repeat: boolean;
begin
  high := low + length;
  if !own() then
    create(low, high);
    return;
  end;

  expect_near(low);
  expect_near(high);
  old_edge := edge_abs;
  seq := low % SPACE;
  stop := high % SPACE;
  seq_offset := diff(seq, rec.edge);
  stop_offset := diff(stop, rec.edge);

  -- classify
  flags.retransmit := !before(rec.edge, stop) | before(seq, rec.edge)
                      | inside(rec.r0, seq_offset, stop_offset)
                      | inside(rec.r1, seq_offset, stop_offset);
  flags.out_of_order := before(rec.edge, seq) & !flags.retransmit;
  flags.stalled := rec.win_valid & stop_offset > (rec.window << rec.wscale);
  if FIX_STALL_OLD then
    flags.stalled := flags.stalled & before(rec.edge, stop);
  end;
  expected := spec_flags(low, high);
  cover "retransmission inside a range" flags.retransmit & before(rec.edge, seq);
  cover "old retransmission with a known window" rec.win_valid & !before(rec.edge, stop);
  cover "zero-window probe" flags.stalled & rec.window = 0 & seq = rec.edge;
  assert flags.retransmit = expected.retransmit "RETRANSMIT differs from the specification";
  assert flags.out_of_order = expected.out_of_order "OUT_OF_ORDER differs from the specification";
  assert flags.stalled = expected.stalled "WINDOW_STALLED differs from the specification";

  -- probe properties
  zero_window := rec.win_valid & rec.window = 0;
  repeat := zero_window & length = 1 & probe_held & low = probe_byte;
  cover "repeated probe" repeat;
  if repeat then
    assert !flags.retransmit "repeated probe flagged RETRANSMIT";
    assert flags.stalled "repeated probe not flagged WINDOW_STALLED";
  end;
  assert !(flags.out_of_order & edge_covered) "OUT_OF_ORDER flagged although the byte at the edge was seen";
  cover "longer segment into a zero window" zero_window & length > 1 & before(rec.edge, stop);

  -- update
  hold := zero_window & length <= PROBE_LENGTH;
  old_r0 := rec.r0;
  old_r1 := rec.r1;
  if before(rec.edge, stop) & !before(rec.edge, seq) & !hold then
    advance(stop_offset, low, high, una);
  elsif before(rec.edge, seq) & !hold then
    insert(seq_offset, stop_offset);
    for k := 0 to CLIP - 1 do
      if edge_abs + k >= low & edge_abs + k < high then
        seen[k] := true;
      end;
    end;
  end;
  if before(rec.highest, stop) then
    rec.highest := stop;
    highest_abs := high;
  end;

  -- a one-byte pass into a zero window moves neither the edge nor the ranges
  if zero_window & length = 1 then
    assert edge_abs = old_edge & same_range(rec.r0, old_r0) & same_range(rec.r1, old_r1)
      "probe into a zero window moved the edge or the ranges";
    if expected.stalled & !expected.retransmit then
      probe_held := true;
      probe_byte := low;
    end;
  else
    forget_probe();
    if low <= edge_abs & edge_abs < high then
      edge_covered := true;
    end;
  end;
  check_record(old_edge);
end;

procedure receiver_pass(acked: abs_t; window: 0..OPEN_WINDOW; wscale: 0..1);
var
  ack: seq_t;
  old_edge: abs_t;
begin
  if !own() then
    return;
  end;

  expect_near(acked);
  old_edge := edge_abs;
  ack := acked % SPACE;
  rec.window := window;
  rec.wscale := wscale;
  rec.win_valid := true;

  -- stall start and end
  if window = 0 & !rec.stall_active then
    rec.stall_active := true;
    assert !stall_open "STALL_START while a stall is open";
    stall_open := true;
  elsif window != 0 & rec.stall_active then
    rec.stall_active := false;
    assert stall_open "STALL_END without STALL_START";
    cover "stall ends" true;
    stall_open := false;
  end;

  -- held probe
  cover "window opens after a held probe" window != 0 & probe_held;
  cover "held probe acknowledged in a zero window" window = 0 & probe_held & probe_byte = edge_abs & acked = edge_abs + 1;
  if probe_held & acked > probe_byte then
    forget_probe();
  end;

  -- acknowledgment moves the edge
  if before(rec.edge, ack) & !before(rec.highest, ack) then
    advance(diff(ack, rec.edge), 0, 0, acked);
    cover "acknowledgment moves the edge" true;
  elsif FIX_ACK_BEYOND & before(rec.highest, ack) then
    rec.edge := ack;
    rec.highest := ack;
    drop(rec.r0);
    drop(rec.r1);
    edge_abs := acked;
    highest_abs := acked;
    for k := 0 to CLIP - 1 do
      seen[k] := false;
    end;
    edge_covered := false;
  end;
  check_record(old_edge);
end;

-- keep the absolute values bounded, which every compare modulo SPACE allows
procedure normalize();
var
  low: abs_t;
begin
  low := una;
  if own() & edge_abs < low then
    low := edge_abs;
  end;
  if low >= SPACE then
    una := una - SPACE;
    nxt := nxt - SPACE;
    if own() then
      edge_abs := edge_abs - SPACE;
      highest_abs := highest_abs - SPACE;
      if probe_held & probe_byte >= SPACE then
        probe_byte := probe_byte - SPACE;
      elsif probe_held then
        forget_probe();
      end;
    end;
  end;
end;

startstate "reset"
begin
  undefine rec;
  rec.valid := false;
  present := false;
  undefine edge_abs;
  undefine highest_abs;
  undefine seen;
  undefine stall_open;
  undefine edge_covered;
  undefine probe_held;
  undefine probe_byte;
  una := 0;
  nxt := 0;
end;

-- segment seen by the probe: new data, a retransmission or an old duplicate
ruleset start: 0..OLD_SPAN+SEND_WINDOW-1; length: length_t do
  rule "data"
    una + start >= OLD_SPAN & una + start - OLD_SPAN + length <= una + SEND_WINDOW
  ==>
  var
    low: abs_t;
  begin
    low := una + start - OLD_SPAN;
    if low + length > nxt then
      nxt := low + length;
    end;
    data_pass(low, length);
    normalize();
  end;
end;

-- data that the probe never sees
rule "unseen data"
  nxt < una + SEND_WINDOW
==>
begin
  nxt := nxt + 1;
  normalize();
end;

-- acknowledgment from the receiver, possibly reordered by one byte
ruleset point: 0..SEND_WINDOW+1; window: 0..1; wscale: 0..1 do
  rule "ack"
    present & una + point >= 1 & una + point - 1 <= nxt
  ==>
  var
    acked: abs_t;
  begin
    acked := una + point - 1;
    receiver_pass(acked, window * OPEN_WINDOW, wscale);
    if acked > una then
      una := acked;
    end;
    normalize();
  end;
end;

-- another connection on the same index replaces the record
rule "other connection"
  !(rec.valid & rec.tag = OTHER)
==>
begin
  cover "open stall replaced" own() & rec.stall_active;
  undefine rec;
  rec.valid := true;
  rec.tag := OTHER;
  present := true;
  undefine edge_abs;
  undefine highest_abs;
  undefine seen;
  undefine stall_open;
  undefine edge_covered;
  undefine probe_held;
  undefine probe_byte;
  normalize();
end;

invariant "ranges are ordered, apart and off the edge"
  own() ->
    ((empty(rec.r0) -> empty(rec.r1))
     & (!empty(rec.r0) -> (1 <= rec.r0.start & rec.r0.start < rec.r0.stop & rec.r0.stop <= CLIP))
     & (!empty(rec.r1) -> (rec.r0.stop < rec.r1.start & rec.r1.start < rec.r1.stop & rec.r1.stop <= CLIP)));

invariant "every byte of a range was seen"
  own() ->
    (forall k: seen_t do
       ((!empty(rec.r0) & rec.r0.start <= k & k < rec.r0.stop) -> seen[k])
       & ((!empty(rec.r1) & rec.r1.start <= k & k < rec.r1.stop) -> seen[k])
     end);

invariant "stall state matches its events"
  own() -> rec.stall_active = stall_open;
