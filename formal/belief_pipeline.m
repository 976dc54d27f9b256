-- Belief read-modify-write with adder forwarding, cycle by cycle.

const
  POSES: 2;
  SPACING: 6;        -- cycles between results
  READ_AT: 0;        -- belief read issued with the result
  BEAT_AT: 1;        -- first adder beat, one beat a cycle after the read data
  ADDER: 4;          -- adder stages
  WRITE_AT: 8;       -- row written once its third beat leaves the adder
  DEPTH: 2;          -- updates in the pipeline at once
  VALUES: 4;         -- belief values are counted modulo this

type
  pose_t: 0..POSES-1;
  value_t: 0..VALUES-1;
  beat_t: 0..2;
  age_t: 0..WRITE_AT;
  update_t: record
    busy: boolean;
    pose: pose_t;
    age: age_t;
    read: array [beat_t] of value_t;      -- row read with the result
    stale: boolean;                       -- a write to the row was pending at the read
    operand: array [beat_t] of value_t;   -- belief value entering the adder
    sum: array [beat_t] of value_t;       -- adder output
  end;

var
  store: array [pose_t] of array [beat_t] of value_t;
  pipe: array [0..DEPTH-1] of update_t;
  since_last: 0..SPACING;
  last_pose: pose_t;                      -- the adder's last written row, kept for forwarding
  last_sum: array [beat_t] of value_t;
  expected: array [pose_t] of value_t;    -- updates issued to each pose

-- The newest older update of the same pose that has not written yet.
function ahead(slot: 0..DEPTH-1): 0..DEPTH;
var best: 0..DEPTH;
begin
  best := DEPTH;
  for j: 0..DEPTH-1 do
    if j != slot & pipe[j].busy & pipe[j].pose = pipe[slot].pose & pipe[j].age > pipe[slot].age then
      if best = DEPTH then
        best := j;
      elsif pipe[j].age < pipe[best].age then
        best := j;
      endif;
    endif;
  endfor;
  return best;
end;

procedure clock(arrive: boolean; pose: pose_t);
var free: 0..DEPTH; older: 0..DEPTH;
begin
  -- Writes land first, so a read in the same cycle sees the old row.
  for i: 0..DEPTH-1 do
    if pipe[i].busy & pipe[i].age = WRITE_AT then
      for b: beat_t do
        store[pipe[i].pose][b] := pipe[i].sum[b];
        last_sum[b] := pipe[i].sum[b];
      endfor;
      last_pose := pipe[i].pose;
      pipe[i].busy := false;
    endif;
  endfor;

  for i: 0..DEPTH-1 do
    if pipe[i].busy then
      pipe[i].age := pipe[i].age + 1;
      for b: beat_t do
        -- Adder input: forwarded from an older update of this pose, else the read data.
        if pipe[i].age = BEAT_AT + b then
          older := ahead(i);
          if older != DEPTH then
            assert pipe[older].age >= BEAT_AT + b + ADDER "forwarded beat not ready";
            pipe[i].operand[b] := pipe[older].sum[b];
          elsif pipe[i].stale then
            -- The older write landed between the read and this beat.
            assert last_pose = pipe[i].pose "kept sum belongs to another row";
            pipe[i].operand[b] := last_sum[b];
          else
            pipe[i].operand[b] := pipe[i].read[b];
          endif;
        endif;
        if pipe[i].age = BEAT_AT + b + ADDER then
          pipe[i].sum[b] := (pipe[i].operand[b] + 1) % VALUES;
        endif;
      endfor;
    endif;
  endfor;

  if arrive then
    free := DEPTH;
    for i: 0..DEPTH-1 do
      if !pipe[i].busy then free := i; endif;
    endfor;
    assert free != DEPTH "no free pipeline entry";
    pipe[free].stale := false;
    for j: 0..DEPTH-1 do
      if pipe[j].busy & pipe[j].pose = pose then pipe[free].stale := true; endif;
    endfor;
    pipe[free].busy := true;
    pipe[free].pose := pose;
    pipe[free].age := READ_AT;
    for b: beat_t do
      pipe[free].read[b] := store[pose][b];
      pipe[free].operand[b] := 0;
      pipe[free].sum[b] := 0;
    endfor;
    expected[pose] := (expected[pose] + 1) % VALUES;
    since_last := 0;
  elsif since_last < SPACING then
    since_last := since_last + 1;
  endif;
end;

ruleset p: pose_t do
  rule "result"
    since_last >= SPACING - 1
  ==>
    clock(true, p);
  end;
end;

rule "idle cycle"
  true
==>
  clock(false, 0);
end;

startstate
begin
  for p: pose_t do
    for b: beat_t do
      store[p][b] := 0;
    endfor;
    expected[p] := 0;
  endfor;
  for i: 0..DEPTH-1 do
    pipe[i].busy := false;
    undefine pipe[i].pose;
    undefine pipe[i].age;
    undefine pipe[i].read;
    undefine pipe[i].stale;
    undefine pipe[i].operand;
    undefine pipe[i].sum;
  endfor;
  since_last := SPACING;
  last_pose := 0;
  for b: beat_t do
    last_sum[b] := 0;
  endfor;
end;

-- Data: once a pose has nothing in flight, its row holds every update.
invariant "belief data"
  forall p: pose_t do
    !(exists i: 0..DEPTH-1 do pipe[i].busy & pipe[i].pose = p endexists) ->
      forall b: beat_t do store[p][b] = expected[p] endforall
  endforall;
