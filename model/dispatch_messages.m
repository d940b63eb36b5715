-- Dispatch messages, slot grants, done pulses and flags, two ports

const
  PORTS: 2;
  KEYS: 2;
  TAGS: 3;
  MAX_LEN: 2;
  CREDITS: 1;
  STAGE_DEPTH: 2;
  SEND_DEPTH: 2;
  XBAR_DEPTH: 3;

  -- Slots per key. Without table writes the slot is seq modulo RING.
  RING: 4;

  -- Known-bad variants, used only to show that each check can fail:
  -- 1 reports a fully sent message at the port reset instead of at its last done,
  -- 2 ends a flush with grants still owed to the port,
  -- 3 leaves the crossbar's flits in flight across a core reset.
  FAULT: 0;

type
  port_t: scalarset(PORTS);
  key_t: scalarset(KEYS);
  tag_t: 0..TAGS-1;
  len_t: 1..MAX_LEN;
  count_t: 0..MAX_LEN;

  -- Seq is kept relative to the next one that the receiver expects for the
  -- key, so the model does not multiply its states by every seq offset.
  seq_t: 0..TAGS;

  request_t: record
    key: key_t;
    stale: boolean;
  end;

  staged_t: record
    key: key_t;
    len: len_t;
    granted: boolean;
    tag: tag_t;
  end;

  sending_t: record
    tag: tag_t;
    len: len_t;
    accepted: count_t;
    done: count_t;
    error_bit: boolean;
    reported: boolean;
  end;

  partition_t: record
    credits: 0..CREDITS;
    flushing: boolean;
    staged_count: 0..STAGE_DEPTH;
    staged: array[0..STAGE_DEPTH-1] of staged_t;
    sending_count: 0..SEND_DEPTH;
    sending: array[0..SEND_DEPTH-1] of sending_t;
  end;

  request_queue_t: record
    count: 0..CREDITS;
    item: array[0..CREDITS-1] of request_t;
  end;

  xbar_t: record
    count: 0..XBAR_DEPTH;
    tag: array[0..XBAR_DEPTH-1] of tag_t;
  end;

  order_t: record
    valid: boolean;
    done: boolean;
    error_bit: boolean;
    key: key_t;
    seq: seq_t;
  end;

  receive_t: record
    header: boolean;
    len: len_t;
    writes: count_t;
  end;

var
  part: array[port_t] of partition_t;
  queue: array[port_t] of request_queue_t;
  xbar: array[port_t] of xbar_t;
  key_seq: array[key_t] of seq_t;
  order: array[tag_t] of order_t;
  next_tag: tag_t;
  head_tag: tag_t;
  outstanding: 0..TAGS;
  rx: array[tag_t] of receive_t;
  traffic_on: boolean;

-- Helpers

procedure clear_order(t: tag_t);
begin
  order[t].valid := false;
  order[t].done := false;
  order[t].error_bit := false;
  undefine order[t].key;
  undefine order[t].seq;
  undefine rx[t];
end;

procedure clear_partition(p: port_t);
begin
  part[p].credits := CREDITS;
  part[p].flushing := false;
  part[p].staged_count := 0;
  undefine part[p].staged;
  part[p].sending_count := 0;
  undefine part[p].sending;
end;

procedure core_reset(keep_xbar: boolean);
begin
  for p: port_t do
    clear_partition(p);
    queue[p].count := 0;
    undefine queue[p].item;
    if !keep_xbar then
      xbar[p].count := 0;
      undefine xbar[p].tag;
    end;
  end;
  for k: key_t do
    key_seq[k] := 0;
  end;
  for t: tag_t do
    clear_order(t);
  end;
  next_tag := 0;
  head_tag := 0;
  outstanding := 0;
end;

procedure report_done(t: tag_t; error_bit: boolean);
begin
  assert order[t].valid "done reported for a free tag";
  assert !order[t].done "tag reported done twice";
  order[t].done := true;
  order[t].error_bit := error_bit;
end;

procedure pop_staged(p: port_t);
begin
  for i: 0..STAGE_DEPTH-2 do
    part[p].staged[i] := part[p].staged[i+1];
  end;
  undefine part[p].staged[STAGE_DEPTH-1];
  part[p].staged_count := part[p].staged_count - 1;
end;

procedure pop_sending(p: port_t);
begin
  for i: 0..SEND_DEPTH-2 do
    part[p].sending[i] := part[p].sending[i+1];
  end;
  undefine part[p].sending[SEND_DEPTH-1];
  part[p].sending_count := part[p].sending_count - 1;
end;

function last_sending_complete(p: port_t): boolean;
var n: 0..SEND_DEPTH;
begin
  n := part[p].sending_count;
  if n = 0 then
    return true;
  end;
  return part[p].sending[n-1].accepted = part[p].sending[n-1].len;
end;

function valid_entries(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if order[t].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

startstate
begin
  core_reset(false);
  traffic_on := true;
end;

-- Link layer: a header enters staging and requests a slot

ruleset p: port_t; k: key_t; l: len_t do
  rule "header enters staging"
    traffic_on &
    !part[p].flushing &
    part[p].credits > 0 &
    part[p].staged_count < STAGE_DEPTH
  ==>
  var n: 0..STAGE_DEPTH;
  var q: 0..CREDITS;
  begin
    n := part[p].staged_count;
    part[p].staged[n].key := k;
    part[p].staged[n].len := l;
    part[p].staged[n].granted := false;
    undefine part[p].staged[n].tag;
    part[p].staged_count := n + 1;

    q := queue[p].count;
    queue[p].item[q].key := k;
    queue[p].item[q].stale := false;
    queue[p].count := q + 1;

    part[p].credits := part[p].credits - 1;
  end;
end;

-- Slot allocator: grant the oldest request of a port

ruleset p: port_t do
  rule "grant"
    queue[p].count > 0 & outstanding < TAGS
  ==>
  var r: request_t;
  var t: tag_t;
  var slot: 0..RING-1;
  var found: boolean;
  begin
    r := queue[p].item[0];
    for i: 0..CREDITS-1 do
      if i + 1 < queue[p].count then
        queue[p].item[i] := queue[p].item[i+1];
      else
        undefine queue[p].item[i];
      end;
    end;
    queue[p].count := queue[p].count - 1;

    -- ownership of tag and slot
    t := next_tag;
    assert !order[t].valid "tag granted while still owned";
    slot := key_seq[r.key] % RING;
    for u: tag_t do
      if order[u].valid then
        assert !(order[u].key = r.key & order[u].seq % RING = slot) "slot granted while still owned";
      end;
    end;

    order[t].valid := true;
    order[t].done := false;
    order[t].error_bit := false;
    order[t].key := r.key;
    order[t].seq := key_seq[r.key];
    key_seq[r.key] := key_seq[r.key] + 1;
    next_tag := (t + 1) % TAGS;
    outstanding := outstanding + 1;
    rx[t].header := false;
    undefine rx[t].len;
    rx[t].writes := 0;

    -- grant reaches the partition
    part[p].credits := part[p].credits + 1;
    if part[p].flushing then
      report_done(t, true);
    else
      found := false;
      for i: 0..STAGE_DEPTH-1 do
        if !found & i < part[p].staged_count then
          if !part[p].staged[i].granted then
            assert !r.stale "grant of a flushed request taken by a new message";
            part[p].staged[i].granted := true;
            part[p].staged[i].tag := t;
            found := true;
          end;
        end;
      end;
      assert found "grant with no message waiting";
    end;
  end;
end;

-- Partition: header and data flits to the crossbar

ruleset p: port_t do
  rule "header to crossbar"
    part[p].staged_count > 0 &
    part[p].staged[0].granted &
    part[p].sending_count < SEND_DEPTH &
    last_sending_complete(p)
  ==>
  var n: 0..SEND_DEPTH;
  var t: tag_t;
  begin
    t := part[p].staged[0].tag;
    n := part[p].sending_count;
    part[p].sending[n].tag := t;
    part[p].sending[n].len := part[p].staged[0].len;
    part[p].sending[n].accepted := 0;
    part[p].sending[n].done := 0;
    part[p].sending[n].error_bit := false;
    part[p].sending[n].reported := false;
    part[p].sending_count := n + 1;
    rx[t].header := true;
    rx[t].len := part[p].staged[0].len;
    pop_staged(p);
  end;

  -- also the zero fill of a message cut by a port reset
  rule "data flit to crossbar"
    !last_sending_complete(p) &
    xbar[p].count < XBAR_DEPTH
  ==>
  var n: 0..SEND_DEPTH;
  begin
    n := part[p].sending_count - 1;
    xbar[p].tag[xbar[p].count] := part[p].sending[n].tag;
    xbar[p].count := xbar[p].count + 1;
    part[p].sending[n].accepted := part[p].sending[n].accepted + 1;
  end;
end;

-- Crossbar: write a flit at its destination, then pulse x_disp_done

ruleset p: port_t do
  rule "crossbar writes flit"
    xbar[p].count > 0
  ==>
  var t: tag_t;
  begin
    t := xbar[p].tag[0];
    for i: 0..XBAR_DEPTH-1 do
      if i + 1 < xbar[p].count then
        xbar[p].tag[i] := xbar[p].tag[i+1];
      else
        undefine xbar[p].tag[i];
      end;
    end;
    xbar[p].count := xbar[p].count - 1;

    -- receiver
    assert order[t].valid "data written to a slot after its flag";
    assert rx[t].header "data written before its header";
    assert rx[t].writes < rx[t].len "more data writes than the header length";
    rx[t].writes := rx[t].writes + 1;

    -- done pulse at the partition
    assert part[p].sending_count > 0 "done pulse with no flit outstanding";
    assert part[p].sending[0].done < part[p].sending[0].accepted "done pulse with no flit outstanding";
    assert part[p].sending[0].tag = t "done pulse counted for another message";
    part[p].sending[0].done := part[p].sending[0].done + 1;
    if part[p].sending[0].done = part[p].sending[0].len then
      if !part[p].sending[0].reported then
        report_done(t, part[p].sending[0].error_bit);
      end;
      pop_sending(p);
    end;
  end;
end;

-- Flag sequencer: release the oldest tag once it is done

rule "flag release"
  outstanding > 0 & order[head_tag].done
==>
var e: order_t;
var t: tag_t;
begin
  t := head_tag;
  e := order[t];

  -- receiver
  if rx[t].header then
    assert rx[t].writes = rx[t].len "flag before every data write of its slot";
  else
    assert e.error_bit "flag without error for a message never sent";
    assert rx[t].writes = 0 "data written without a header";
  end;
  for p: port_t do
    for i: 0..XBAR_DEPTH-1 do
      if i < xbar[p].count then
        assert xbar[p].tag[i] != t "flag while a data flit of its slot is in flight";
      end;
    end;
  end;
  assert e.seq = 0 "flags of one key out of seq order";
  for u: tag_t do
    if order[u].valid & u != t then
      if order[u].key = e.key then
        order[u].seq := order[u].seq - 1;
      end;
    end;
  end;
  key_seq[e.key] := key_seq[e.key] - 1;

  clear_order(t);
  head_tag := (t + 1) % TAGS;
  outstanding := outstanding - 1;
end;

-- Port reset alone

ruleset p: port_t do
  rule "port reset"
    traffic_on
  ==>
  var n: 0..SEND_DEPTH;
  begin
    -- granted messages still in staging release at once
    for i: 0..STAGE_DEPTH-1 do
      if i < part[p].staged_count then
        if part[p].staged[i].granted then
          report_done(part[p].staged[i].tag, true);
        end;
      end;
    end;
    part[p].staged_count := 0;
    undefine part[p].staged;
    for i: 0..CREDITS-1 do
      if i < queue[p].count then
        queue[p].item[i].stale := true;
      end;
    end;

    -- a message cut on the crossbar is zero filled and flagged with error
    n := part[p].sending_count;
    if n > 0 then
      if part[p].sending[n-1].accepted < part[p].sending[n-1].len then
        part[p].sending[n-1].error_bit := true;
      end;
    end;

    if FAULT = 1 then
      for i: 0..SEND_DEPTH-1 do
        if i < part[p].sending_count then
          if part[p].sending[i].accepted = part[p].sending[i].len & !part[p].sending[i].reported then
            report_done(part[p].sending[i].tag, false);
            part[p].sending[i].reported := true;
          end;
        end;
      end;
    end;

    part[p].flushing := true;
  end;

  rule "flush ends"
    part[p].flushing &
    part[p].sending_count = 0 &
    (part[p].credits = CREDITS | FAULT = 2)
  ==>
  begin
    part[p].flushing := false;
  end;
end;

-- Core reset, including the crossbar side

rule "core reset"
  traffic_on
==>
begin
  core_reset(FAULT = 3);
end;

-- Deadlock check

-- New headers and resets stop for good. From then on every rule removes
-- work, so the verifier (built with stuck deadlock detection) reports any
-- state that is neither idle nor able to move.
rule "traffic stops"
  traffic_on
==>
begin
  traffic_on := false;
end;

rule "idle"
  !traffic_on &
  outstanding = 0 &
  forall p: port_t do
    queue[p].count = 0 &
    part[p].staged_count = 0 &
    part[p].sending_count = 0 &
    xbar[p].count = 0 &
    !part[p].flushing
  end
==>
begin
end;

invariant "outstanding matches the order table"
  outstanding = valid_entries();
