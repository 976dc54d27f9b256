-- Scheduler, tiles and result path exchanging issue, result and release messages.

const
  POSES: 3;
  FACTORS: 3;
  WINDOW: 2;
  INFLIGHT: 3;       -- slots from issue to release
  WRITE_AGE: 2;      -- slot in which the belief and message writes land
  SWEEPS: 2;

type
  pose_t: 0..POSES-1;
  factor_t: 0..FACTORS-1;
  edge_t: 0..2*FACTORS-1;
  seq_t: 0..2*FACTORS*SWEEPS;
  age_t: 0..INFLIGHT;
  count_t: 0..2*FACTORS*SWEEPS;

  kind_t: enum { ISSUE, RESULT, RELEASE };
  message_t: record
    kind: kind_t;
    edge: edge_t;
  end;

  slot_t: record
    busy: boolean;
    edge: edge_t;
    age: age_t;
    order: count_t;
  end;

var
  pose_a: array [factor_t] of pose_t;
  pose_b: array [factor_t] of pose_t;
  valid: array [factor_t] of boolean;
  chosen: boolean;

  issued: array [seq_t] of boolean;
  next_issue: count_t;
  in_flight: array [0..INFLIGHT-1] of slot_t;
  channel: array [0..1] of message_t;
  channel_used: 0..2;

  dest_count: array [pose_t] of 0..INFLIGHT;
  factor_busy: array [factor_t] of boolean;
  belief_writes: array [pose_t] of count_t;    -- folds landed
  belief_issued: array [pose_t] of count_t;    -- folds issued
  message_written: array [edge_t] of boolean;
  done: boolean;

function destination(e: edge_t): pose_t;
begin
  if e % 2 = 0 then return pose_a[e / 2]; else return pose_b[e / 2]; endif;
end;

function source(e: edge_t): pose_t;
begin
  if e % 2 = 0 then return pose_b[e / 2]; else return pose_a[e / 2]; endif;
end;

-- Edge order of one sweep: rows 2f, then rows 2f + 1.
function edge_at(position: seq_t): edge_t;
var local: 0..2*FACTORS-1;
begin
  local := position % (2 * FACTORS);
  if local < FACTORS then return 2 * local; else return 2 * (local - FACTORS) + 1; endif;
end;

function live(position: seq_t): boolean;
begin
  return position < 2 * FACTORS * SWEEPS & valid[edge_at(position) / 2];
end;

procedure send(kind: kind_t; e: edge_t);
begin
  assert channel_used < 2 "channel overflow";
  channel[channel_used].kind := kind;
  channel[channel_used].edge := e;
  channel_used := channel_used + 1;
end;

-- GRAPH CHOICE
ruleset f: factor_t; a: pose_t; b: pose_t do
  rule "choose factor"
    !chosen & !done & !valid[f] & a != b & (f = 0 | valid[f - 1])
  ==>
    pose_a[f] := a;
    pose_b[f] := b;
    valid[f] := true;
  end;
end;

rule "start sweeps"
  !chosen & !done
==>
  chosen := true;
  done := true;
  for p: seq_t do
    if live(p) then done := false; endif;
  endfor;
end;

-- ONE SLOT
rule "slot"
  chosen & !done & channel_used = 0
==>
var
  found: boolean;
  seen: 0..WINDOW;
  position: seq_t;
  pick: seq_t;
  e: edge_t;
  free: 0..INFLIGHT;
begin
  -- Release and write by age.
  for i: 0..INFLIGHT-1 do
    if in_flight[i].busy then
      in_flight[i].age := in_flight[i].age + 1;
      if in_flight[i].age = WRITE_AGE then
        send(RESULT, in_flight[i].edge);
      endif;
      if in_flight[i].age = INFLIGHT then
        send(RELEASE, in_flight[i].edge);
        in_flight[i].busy := false;
      endif;
    endif;
  endfor;

  -- Deliver this slot's messages before selection.
  for m: 0..1 do
    if m < channel_used then
      e := channel[m].edge;
      switch channel[m].kind
      case RESULT:
        message_written[e] := true;
        belief_writes[destination(e)] := belief_writes[destination(e)] + 1;
      case RELEASE:
        assert dest_count[destination(e)] > 0 "release of a pose not in flight";
        assert factor_busy[e / 2] "release of a factor not in flight";
        dest_count[destination(e)] := dest_count[destination(e)] - 1;
        factor_busy[e / 2] := false;
      else
        error "unexpected message in the result path";
      endswitch;
    endif;
  endfor;
  channel_used := 0;

  -- Window and selection.
  found := false;
  seen := 0;
  pick := 0;
  for p: seq_t do
    if !found & seen < WINDOW & live(p) & !issued[p] then
      seen := seen + 1;
      e := edge_at(p);
      if dest_count[source(e)] = 0 & !factor_busy[e / 2] then
        found := true;
        pick := p;
      endif;
    endif;
  endfor;

  if found then
    e := edge_at(pick);
    -- Data: the source belief and the message into the source are final.
    assert belief_writes[source(e)] = belief_issued[source(e)] "source belief read while a fold into it is pending";
    free := INFLIGHT;
    for i: 0..INFLIGHT-1 do
      if !in_flight[i].busy then free := i; endif;
    endfor;
    assert free < INFLIGHT "in-flight table full";
    in_flight[free].busy := true;
    in_flight[free].edge := e;
    in_flight[free].age := 0;
    in_flight[free].order := belief_issued[destination(e)];
    issued[pick] := true;
    dest_count[destination(e)] := dest_count[destination(e)] + 1;
    factor_busy[e / 2] := true;
    belief_issued[destination(e)] := belief_issued[destination(e)] + 1;
  endif;

  -- End of the command.
  done := true;
  for p: seq_t do
    if live(p) & !issued[p] then done := false; endif;
  endfor;
  for i: 0..INFLIGHT-1 do
    if in_flight[i].busy then done := false; endif;
  endfor;
end;

-- A new command may follow once every write has landed.
rule "next command"
  done
==>
  for p: seq_t do
    issued[p] := false;
  endfor;
  for p: pose_t do
    assert belief_writes[p] = belief_issued[p] "command ended with a fold pending";
    belief_writes[p] := 0;
    belief_issued[p] := 0;
  endfor;
  for e: edge_t do
    message_written[e] := false;
  endfor;
  chosen := false;
  done := false;
end;

startstate
begin
  for f: factor_t do
    valid[f] := false;
    pose_a[f] := 0;
    pose_b[f] := 0;
    factor_busy[f] := false;
  endfor;
  for p: pose_t do
    dest_count[p] := 0;
    belief_writes[p] := 0;
    belief_issued[p] := 0;
  endfor;
  for e: edge_t do
    message_written[e] := false;
  endfor;
  for p: seq_t do
    issued[p] := false;
  endfor;
  for i: 0..INFLIGHT-1 do
    in_flight[i].busy := false;
    undefine in_flight[i].edge;
    undefine in_flight[i].age;
    undefine in_flight[i].order;
  endfor;
  for m: 0..1 do
    undefine channel[m];
  endfor;
  channel_used := 0;
  next_issue := 0;
  chosen := false;
  done := false;
end;

-- Ownership: a factor is busy exactly while one of its messages is in flight.
invariant "factor ownership"
  forall f: factor_t do
    factor_busy[f] = exists i: 0..INFLIGHT-1 do in_flight[i].busy & in_flight[i].edge / 2 = f endexists
  endforall;

-- Order: a pose's folds land in the order of issue.
invariant "fold order"
  forall i: 0..INFLIGHT-1 do
    in_flight[i].busy & in_flight[i].age >= WRITE_AGE ->
      belief_writes[destination(in_flight[i].edge)] > in_flight[i].order
  endforall;

-- Progress: with nothing in flight, the first waiting edge is eligible.
invariant "no deadlock"
  chosen & !done & !(exists i: 0..INFLIGHT-1 do in_flight[i].busy endexists) ->
    (exists p: seq_t do live(p) & !issued[p] & dest_count[source(edge_at(p))] = 0 & !factor_busy[edge_at(p) / 2] endexists)
