-- Slot allocator grant pipeline, one rule firing per core_clk cycle

const
  PORTS: 2;
  KEYS: 2;
  CREDITS: 2;
  TAGS: 2;

  -- Slot index and seq travel together through the same registers, so one
  -- counter modulo VALUES stands for both.
  VALUES: 3;

  -- Known-bad variants, used only to show that each check can fail:
  -- 1 forwards from the last grant only,
  -- 2 gives the older of two matching grants priority,
  -- 3 stops granting on the count of granted tags alone, ignoring the
  --   grants still in the pipeline.
  FAULT: 0;

type
  port_t: 0..PORTS-1;
  key_t: 0..KEYS-1;
  value_t: 0..VALUES-1;
  tag_t: 0..TAGS-1;
  kind_t: enum { idle, grant, table_write, table_read };

  op_t: record
    kind: kind_t;
    port: port_t;
    key: key_t;
    data: value_t;
    read: value_t;
  end;

  forward_t: record
    valid: boolean;
    key: key_t;
    value: value_t;
  end;

  key_queue_t: record
    count: 0..CREDITS;
    key: array[0..CREDITS-1] of key_t;
  end;

var
  -- top request queues and the partitions' own record of requests in flight
  queue: array[port_t] of key_queue_t;
  waiting: array[port_t] of key_queue_t;

  round_robin: port_t;
  register_op: op_t;
  init_left: 0..KEYS;

  -- pipeline
  read_stage: op_t;
  data_stage: op_t;
  last: array[0..1] of forward_t;
  table: array[key_t] of value_t;
  grant_valid: boolean;
  grant_port: port_t;
  grant_key: key_t;

  -- order table
  owned: array[tag_t] of boolean;
  granted: 0..TAGS;
  next_tag: tag_t;
  head_tag: tag_t;

  -- values a sequential table would hold, in grant order
  reference: array[key_t] of value_t;

procedure clear_op(var o: op_t);
begin
  o.kind := idle;
  undefine o.port;
  undefine o.key;
  undefine o.data;
  undefine o.read;
end;

procedure push(var q: key_queue_t; k: key_t);
begin
  assert q.count < CREDITS "request queue overflow";
  q.key[q.count] := k;
  q.count := q.count + 1;
end;

procedure pop(var q: key_queue_t);
begin
  for i: 0..CREDITS-1 do
    if i + 1 < q.count then
      q.key[i] := q.key[i+1];
    else
      undefine q.key[i];
    end;
  end;
  q.count := q.count - 1;
end;

function grants_in_flight(): 0..2;
var n: 0..2;
begin
  n := 0;
  if read_stage.kind = grant then
    n := n + 1;
  end;
  if data_stage.kind = grant then
    n := n + 1;
  end;
  return n;
end;

procedure core_reset();
begin
  for p: port_t do
    queue[p].count := 0;
    undefine queue[p].key;
    waiting[p].count := 0;
    undefine waiting[p].key;
  end;
  round_robin := 0;
  clear_op(register_op);
  init_left := KEYS;
  clear_op(read_stage);
  clear_op(data_stage);
  for i: 0..1 do
    last[i].valid := false;
    undefine last[i].key;
    undefine last[i].value;
  end;
  grant_valid := false;
  undefine grant_port;
  undefine grant_key;
  for t: tag_t do
    owned[t] := false;
  end;
  granted := 0;
  next_tag := 0;
  head_tag := 0;
  for k: key_t do
    reference[k] := 0;
  end;
end;

-- The table keeps its contents through a core reset, and they are only
-- known again once the initialization has written every entry. Starting
-- from every non-zero value stands in for that unknown data.
ruleset old0: 1..VALUES-1; old1: 1..VALUES-1 do
  startstate
  begin
    table[0] := old0;
    table[1] := old1;
    core_reset();
  end;
end;

-- Register port and resets

-- Register accesses come from the cfg_clk handshake at any core cycle, so
-- they are separate rules that fire between cycles.
ruleset k: key_t do
  rule "TCMD read"
    register_op.kind = idle & init_left = 0
  ==>
  begin
    register_op.kind := table_read;
    register_op.key := k;
  end;
end;

-- One written value is enough, since grants move the entries through
-- every value and INIT writes 0.
ruleset k: key_t do
  rule "TCMD write"
    register_op.kind = idle & init_left = 0
  ==>
  begin
    register_op.kind := table_write;
    register_op.key := k;
    register_op.data := VALUES - 1;
  end;
end;

rule "INIT write"
  register_op.kind = idle & init_left = 0
==>
begin
  init_left := KEYS;
end;

rule "core reset"
  true
==>
begin
  core_reset();
end;

-- One core_clk cycle, with a request pulse per port (KEYS means none) and
-- a flag release by the sequencer as inputs

ruleset request0: 0..KEYS; request1: 0..KEYS; release: boolean do
  rule "cycle"
    (request0 = KEYS | waiting[0].count < CREDITS) &
    (request1 = KEYS | waiting[1].count < CREDITS) &
    (!release | granted > 0)
  ==>
  var x: op_t;
  var base: value_t;
  var written: forward_t;
  var write_table: boolean;
  var pick: op_t;
  var chosen: port_t;
  var found: boolean;
  var p: port_t;
  var stop: boolean;
  begin

    -- requests registered at the partition edge reach the queues and can be
    -- arbitrated in the same cycle
    if request0 != KEYS then
      push(queue[0], request0);
      push(waiting[0], request0);
    end;
    if request1 != KEYS then
      push(queue[1], request1);
      push(waiting[1], request1);
    end;

    -- grant registered last cycle reaches the partition and returns a credit
    if grant_valid then
      assert waiting[grant_port].count > 0 "grant with no request outstanding";
      assert waiting[grant_port].key[0] = grant_key "grant out of request order";
      pop(waiting[grant_port]);
    end;
    grant_valid := false;
    undefine grant_port;
    undefine grant_key;

    -- compare, forward and increment
    x := data_stage;
    written.valid := false;
    undefine written.key;
    undefine written.value;
    write_table := false;
    if x.kind = grant | x.kind = table_read then
      base := x.read;
      if FAULT = 2 then
        if last[1].valid & last[1].key = x.key then
          base := last[1].value;
        elsif last[0].valid & last[0].key = x.key then
          base := last[0].value;
        end;
      else
        if last[0].valid & last[0].key = x.key then
          base := last[0].value;
        elsif FAULT != 1 & last[1].valid & last[1].key = x.key then
          base := last[1].value;
        end;
      end;
    end;

    if x.kind != idle then
      switch x.kind
        case grant:
          assert base = reference[x.key] "grant misses an earlier assignment to its key";
          reference[x.key] := (base + 1) % VALUES;
          written.valid := true;
          written.key := x.key;
          written.value := (base + 1) % VALUES;
          write_table := true;

          assert !owned[next_tag] "order tag granted while still owned";
          owned[next_tag] := true;
          next_tag := (next_tag + 1) % TAGS;
          granted := granted + 1;

          grant_valid := true;
          grant_port := x.port;
          grant_key := x.key;
        case table_write:
          reference[x.key] := x.data;
          written.valid := true;
          written.key := x.key;
          written.value := x.data;
          write_table := true;
        case table_read:
          assert base = reference[x.key] "table read misses an earlier assignment";
      end;
    end;

    -- arbitration, register port and initialization first
    clear_op(pick);
    if register_op.kind != idle then
      pick := register_op;
      clear_op(register_op);
    elsif init_left > 0 then
      pick.kind := table_write;
      pick.key := KEYS - init_left;
      pick.data := 0;
      init_left := init_left - 1;
    else
      if FAULT = 3 then
        stop := granted >= TAGS;
      else
        stop := granted + grants_in_flight() >= TAGS;
      end;
      found := false;
      if !stop then
        for i: 0..PORTS-1 do
          p := (round_robin + i) % PORTS;
          if !found & queue[p].count > 0 then
            found := true;
            chosen := p;
          end;
        end;
      end;
      if found then
        pick.kind := grant;
        pick.port := chosen;
        pick.key := queue[chosen].key[0];
        pop(queue[chosen]);
        round_robin := (chosen + 1) % PORTS;
      end;
    end;

    -- table read sees the old entry when the write lands on the same edge
    if pick.kind = grant | pick.kind = table_read then
      pick.read := table[pick.key];
    end;
    if write_table then
      table[x.key] := written.value;
    end;

    data_stage := read_stage;
    read_stage := pick;
    last[1] := last[0];
    last[0] := written;

    -- flag sequencer releases the oldest tag
    if release then
      owned[head_tag] := false;
      head_tag := (head_tag + 1) % TAGS;
      granted := granted - 1;
    end;
  end;
end;

function in_pipeline(p: port_t): 0..3;
var n: 0..3;
begin
  n := 0;
  if read_stage.kind = grant then
    if read_stage.port = p then
      n := n + 1;
    end;
  end;
  if data_stage.kind = grant then
    if data_stage.port = p then
      n := n + 1;
    end;
  end;
  if grant_valid then
    if grant_port = p then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Every request that a partition still waits for is in exactly one place,
-- so none is lost or granted twice.
invariant "requests are neither lost nor repeated"
  forall p: port_t do
    waiting[p].count = queue[p].count + in_pipeline(p)
  end;
