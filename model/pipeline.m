-- sizes
const
  RECORDS: 3;
  QUEUE_DEPTH: 4;
  CFG_STEAL: 16;
  CFG_LIMIT: 21;
  VERSIONS: 8;

  -- true holds a reservation until the event enters the queue, false releases it at classification
  RESERVE_TO_QUEUE: true;

type
  index_t: 0..RECORDS-1;
  version_t: 0..VERSIONS-1;
  count_t: 0..QUEUE_DEPTH;
  kind_t: enum { IDLE, PASS, READ };
  cfg_state_t: enum { FREE, WAITING, BUSY };

  -- occupant of the read or classify stage
  stage_t: record
    kind: kind_t;
    index: index_t;
    expect: version_t;
    version: version_t;
    dirty: boolean;
    event: boolean;
  end;

  -- forwarding and write-back registers
  copy_t: record
    valid: boolean;
    index: index_t;
    version: version_t;
    fresh: boolean;
  end;

  -- segment held at the slice port, both beats
  intake_t: record
    full: boolean;
    second: boolean;
    index: index_t;
    data: boolean;
    ack: boolean;
    receiver: boolean;
  end;

var
  -- runs without resets carry the deadlock check
  resets: boolean;
  odd: boolean;
  init_done: boolean;
  clearing: 0..RECORDS;
  dirty: array [index_t] of boolean;
  present: array [index_t] of boolean;

  intake: intake_t;
  read: stage_t;
  classify: stage_t;
  select_forward: boolean;
  select_writeback: boolean;
  forward: copy_t;
  writeback: copy_t;
  event_pending: boolean;
  queued: count_t;

  cfg_req: boolean;
  cfg_index: index_t;
  cfg_ack: boolean;
  cfg_armed: boolean;
  cfg_state: cfg_state_t;
  cfg_record: index_t;
  cfg_wait: 0..CFG_STEAL;
  cfg_age: 0..CFG_LIMIT+1;

  -- sequential shadow: versions in issue order, present bits in arrival order
  shadow: array [index_t] of version_t;
  shadow_present: array [index_t] of boolean;

-- index 2 is one direction of a second flow, whose other direction never appears
function paired(index: index_t): boolean;
begin
  return index < 2;
end;

function partner(index: index_t): index_t;
begin
  return 1 - index;
end;

function next_version(version: version_t): version_t;
begin
  return (version + 1) % VERSIONS;
end;

procedure empty_stage(var stage: stage_t);
begin
  undefine stage;
  stage.kind := IDLE;
end;

procedure empty_copy(var copy: copy_t);
begin
  undefine copy;
  copy.valid := false;
end;

procedure empty_intake();
begin
  undefine intake;
  intake.full := false;
end;

-- the stored version of every index is kept at zero, so every copy is relative to the SRAM
procedure rebase(index: index_t; amount: version_t);
begin
  shadow[index] := (shadow[index] - amount + VERSIONS) % VERSIONS;
  if read.kind != IDLE & read.index = index then
    read.expect := (read.expect - amount + VERSIONS) % VERSIONS;
    read.version := (read.version - amount + VERSIONS) % VERSIONS;
  end;
  if classify.kind != IDLE & classify.index = index then
    classify.expect := (classify.expect - amount + VERSIONS) % VERSIONS;
    classify.version := (classify.version - amount + VERSIONS) % VERSIONS;
  end;
  if forward.valid & forward.index = index then
    forward.version := (forward.version - amount + VERSIONS) % VERSIONS;
  end;
  if writeback.valid & writeback.index = index then
    writeback.version := (writeback.version - amount + VERSIONS) % VERSIONS;
  end;
end;

procedure reset();
begin
  odd := false;
  init_done := false;
  clearing := 0;
  for i: index_t do
    dirty[i] := true;
    present[i] := false;
    shadow[i] := 0;
    shadow_present[i] := false;
  end;
  empty_intake();
  empty_stage(read);
  empty_stage(classify);
  undefine select_forward;
  undefine select_writeback;
  empty_copy(forward);
  empty_copy(writeback);
  event_pending := false;
  queued := 0;
  cfg_req := false;
  undefine cfg_index;
  cfg_ack := false;
  cfg_armed := false;
  cfg_state := FREE;
  undefine cfg_record;
  undefine cfg_wait;
  undefine cfg_age;
end;

ruleset with_resets: boolean do
  startstate "power-up"
  begin
    resets := with_resets;
    reset();
  end;
end;

-- one rising clock edge, with what the neighbours drive in the cycle before it
ruleset offer: 0..9; evt_ready: boolean; raise: 0..RECORDS; makes_event: boolean do
  rule "clock"
    (offer = 0 | (init_done & (!intake.full | (!intake.second & offer = 1))))
    & (raise = 0 | (init_done & !cfg_req))
    & (!makes_event | (odd & read.kind = PASS))
  ==>
  var
    beat0: boolean;
    beat1: boolean;
    issue: kind_t;
    pass_index: index_t;
    receiver_now: boolean;
    reserved: 0..2;
    dequeue: boolean;
    selected: version_t;
    from_read: boolean;
    old_ack: boolean;
    old_req: boolean;
    old_queued: count_t;
    old_event: boolean;
    old_pass: boolean;
    slot_ready: boolean;
  begin
    beat0 := offer != 0 & !intake.full;
    beat1 := offer = 1 & intake.full & !intake.second;
    dequeue := queued > 0 & evt_ready;
    old_ack := cfg_ack;
    old_req := cfg_req;
    old_queued := queued;
    old_event := event_pending;
    old_pass := read.kind = PASS;
    cfg_ack := false;
    if dequeue then
      queued := queued - 1;
    end;

    if odd then
      -- classify: youngest first, with the selects registered one cycle earlier
      if read.kind != IDLE then
        from_read := false;
        if select_forward then
          assert forward.valid & forward.index = read.index "forward select on a foreign record";
          selected := forward.version;
          cover "classify takes the forwarding register" read.kind = PASS;
          cover "configuration read takes the forwarding register" read.kind = READ;
        elsif select_writeback then
          assert writeback.valid & writeback.index = read.index "write-back select on a foreign record";
          selected := writeback.version;
          cover "classify takes the write-back register" read.kind = PASS;
        else
          selected := read.version;
          from_read := true;
        end;
        if from_read & read.dirty then
          error "classification read a record that was not cleared";
        end;
        if read.kind = PASS then
          assert selected = read.expect "classification did not see the latest record";
        else
          assert selected = read.expect "configuration read did not return the state after all earlier passes";
        end;
        classify := read;
        classify.version := selected;
        undefine classify.dirty;
        classify.event := makes_event;
        if read.kind = READ then
          cfg_ack := true;
          cfg_state := FREE;
          undefine cfg_record;
        end;
      end;

      -- event register into the queue, or straight to its head when empty
      if event_pending then
        if queued >= QUEUE_DEPTH then
          error "event queue overflow";
        end;
        cover "event bypasses an empty queue" queued = 0;
        queued := queued + 1;
        event_pending := false;
      end;

      -- read slot: configuration read that waited too long, then a pass, then a waiting read
      reserved := (old_pass ? 1 : 0);
      if RESERVE_TO_QUEUE & old_event then
        reserved := reserved + 1;
      end;
      slot_ready := init_done & intake.full & (intake.second | beat1);
      receiver_now := false;
      if slot_ready then
        receiver_now := intake.ack & paired(intake.index) & present[partner(intake.index)];
      end;
      issue := IDLE;
      if cfg_state = WAITING then
        if cfg_wait >= CFG_STEAL then
          issue := READ;
          cover "configuration read takes a segment slot" slot_ready & (intake.data | receiver_now);
        end;
      end;
      if issue = IDLE & slot_ready & (intake.data | receiver_now) then
        if old_queued + reserved + 1 <= QUEUE_DEPTH then
          issue := PASS;
        else
          cover "pass held for queue space" true;
        end;
      end;
      if issue = IDLE & cfg_state = WAITING then
        issue := READ;
      end;

      empty_stage(read);
      if issue = PASS then
        if intake.data then
          -- the receiver pass is decided with the data pass, from present bits that hold every earlier data pass
          assert receiver_now = intake.receiver "receiver pass differs from the sequential model";
          cover "two-pass segment" receiver_now;
          pass_index := intake.index;
          present[pass_index] := true;
          intake.data := false;
          intake.ack := receiver_now;
        else
          pass_index := partner(intake.index);
          intake.ack := false;
        end;
        read.kind := PASS;
        read.index := pass_index;
        read.expect := shadow[pass_index];
        read.version := 0;
        read.dirty := dirty[pass_index];
        shadow[pass_index] := next_version(shadow[pass_index]);
        if !intake.data & !intake.ack then
          empty_intake();
        end;
      else
        if issue = READ then
          read.kind := READ;
          read.index := cfg_record;
          read.expect := shadow[cfg_record];
          read.version := 0;
          read.dirty := dirty[cfg_record];
          cfg_state := BUSY;
          undefine cfg_wait;
        end;
        if slot_ready & !intake.data & !receiver_now then
          -- a segment without a pass is dropped in its slot
          cover "segment without a pass dropped" true;
          assert !intake.receiver "receiver pass differs from the sequential model";
          empty_intake();
        end;
      end;

      -- write-back register follows the forwarding register
      writeback := forward;
      if forward.valid then
        forward.fresh := false;
      end;
    else
      -- selects for the record now in the read register
      if read.kind != IDLE then
        select_forward := classify.kind != IDLE & classify.index = read.index;
        select_writeback := writeback.valid & writeback.index = read.index;
      else
        undefine select_forward;
        undefine select_writeback;
      end;

      -- write slot
      if writeback.valid & writeback.fresh then
        assert writeback.version = 1 "writes out of order";
        dirty[writeback.index] := false;
        writeback.fresh := false;
        rebase(writeback.index, 1);
      end;
      if !init_done then
        dirty[clearing] := false;
        clearing := clearing + 1;
        if clearing = RECORDS then
          init_done := true;
          clearing := 0;
        end;
      end;

      -- merge into the forwarding and event registers
      if classify.kind = PASS then
        forward.valid := true;
        forward.index := classify.index;
        forward.version := next_version(classify.version);
        forward.fresh := true;
        event_pending := classify.event;
      elsif classify.kind = READ then
        forward.valid := true;
        forward.index := classify.index;
        forward.version := classify.version;
        forward.fresh := false;
      end;
      empty_stage(classify);
    end;

    -- port beats, offers 1 to 9 being data, data with ACK and ACK alone on each index
    if beat0 then
      intake.full := true;
      intake.second := false;
      intake.index := (offer - 1) % RECORDS;
      intake.data := offer <= 6;
      intake.ack := offer > 3;
      if intake.data then
        shadow_present[intake.index] := true;
      end;
      intake.receiver := intake.ack & paired(intake.index) & shadow_present[partner(intake.index)];
    elsif beat1 & intake.full then
      intake.second := true;
    end;

    -- configuration request from the top
    if old_ack then
      assert cfg_req "cfg_ack without a request";
      cfg_req := false;
      undefine cfg_index;
      undefine cfg_age;
    elsif cfg_req then
      cfg_age := cfg_age + 1;
    elsif raise != 0 then
      cfg_req := true;
      cfg_index := raise - 1;
      cfg_age := 0;
    end;

    -- slice side of the request
    if cfg_state = WAITING then
      if cfg_wait < CFG_STEAL then
        cfg_wait := cfg_wait + 1;
      end;
    end;
    if !old_req then
      cfg_armed := true;
    elsif cfg_armed & cfg_state = FREE then
      cfg_state := WAITING;
      cfg_record := cfg_index;
      cfg_wait := 0;
      cfg_armed := false;
    end;

    odd := !odd;
  end;
end;

rule "reset"
  resets & (init_done | clearing > 0)
==>
begin
  cover "reset with passes in flight" read.kind = PASS | classify.kind = PASS | writeback.valid & writeback.fresh;
  reset();
end;

invariant "configuration read answered within its bound"
  cfg_req -> cfg_age <= CFG_LIMIT;

cover "event queue full"
  queued = QUEUE_DEPTH;

cover "configuration read answered at its bound"
  cfg_ack & cfg_req & cfg_age = CFG_LIMIT;

liveness "returns to idle"
  resets | init_done & !intake.full & read.kind = IDLE & classify.kind = IDLE & !event_pending
  & queued = 0 & !cfg_req & cfg_state = FREE;
