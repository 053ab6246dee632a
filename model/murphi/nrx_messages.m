const
  GROUPS : 4;
  DEPTH : 1;

  -- groups rooted at the lower chip; the upper chip is root of the rest
  LOWER_ROOTS : 0;

  -- the upper chip also drives the lower chip's groups, so partials go both ways
  CYCLIC_ROOTS : false;

  -- one class for up and down traffic, to show the design review R1 deadlock
  MERGED_CLASSES : false;

  -- nondeterministic drive bits; without them every contribution drives 1
  DATA : false;

  -- a non-root chip counts a group when its own count reaches zero, to show R5
  COUNT_AT_ZERO : false;

type
  group_t : scalarset(GROUPS);
  chip_t : enum { lower, upper };
  class_t : enum { up, down };
  kind_t : enum { contribution, partial, final };
  step_t : 0..1;
  slot_t : 0..DEPTH - 1;
  fill_t : 0..DEPTH;
  remaining_t : 0..2;

  message_t : record
    kind : kind_t;
    group : group_t;
    step : step_t;
    seen0 : boolean;
    seen1 : boolean;
    value : boolean;
    conflict : boolean;
    to_cluster : boolean;
    to_link : boolean;
  end;

  queue_t : record
    fill : fill_t;
    entry : array [slot_t] of message_t;
  end;

  partial_t : record
    remaining : remaining_t;
    step : step_t;
    seen0 : boolean;
    seen1 : boolean;
  end;

  cluster_t : record
    next : step_t;
    waiting : boolean;
  end;

  reference_t : record
    sent : 0..2;
    seen0 : boolean;
    seen1 : boolean;
  end;

  word_t : record
    value : boolean;
    conflict : boolean;
  end;

var
  root_of : array [group_t] of chip_t;
  shared : array [group_t] of boolean;
  lane_in : array [chip_t] of array [class_t] of queue_t;
  ret : array [chip_t] of array [class_t] of queue_t;
  partials : array [chip_t] of array [group_t] of partial_t;
  cluster : array [chip_t] of array [group_t] of cluster_t;
  awaiting_final : array [group_t] of array [step_t] of boolean;
  reader_next : array [chip_t] of array [group_t] of step_t;
  reference : array [group_t] of array [step_t] of reference_t;
  resolved : array [group_t] of array [step_t] of word_t;

function queue_class(kind : kind_t) : class_t;
begin
  if MERGED_CLASSES then
    return up;
  end;
  if kind = final then
    return down;
  end;
  return up;
end;

function other(chip : chip_t) : chip_t;
begin
  if chip = lower then
    return upper;
  end;
  return lower;
end;

function drives(chip : chip_t; g : group_t) : boolean;
begin
  return chip = root_of[g] | shared[g];
end;

-- own cluster, plus the other chip's partial on the root
function expected_count(chip : chip_t; g : group_t) : remaining_t;
var
  count : remaining_t;
begin
  count := 0;
  if drives(chip, g) then
    count := count + 1;
  end;
  if chip = root_of[g] & shared[g] then
    count := count + 1;
  end;
  return count;
end;

function full(q : queue_t) : boolean;
begin
  return q.fill = DEPTH;
end;

function empty(q : queue_t) : boolean;
begin
  return q.fill = 0;
end;

procedure push(var q : queue_t; m : message_t);
begin
  assert q.fill < DEPTH "push into a full queue";
  q.entry[q.fill] := m;
  q.fill := q.fill + 1;
end;

procedure pop(var q : queue_t);
begin
  assert q.fill > 0 "pop from an empty queue";
  for i : slot_t do
    if i < q.fill - 1 then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.fill := q.fill - 1;
  undefine q.entry[q.fill];
end;

procedure clear_partial(var p : partial_t; expected : remaining_t);
begin
  p.remaining := expected;
  undefine p.step;
  undefine p.seen0;
  undefine p.seen1;
end;

procedure count_group(chip : chip_t; g : group_t; s : step_t);
begin
  assert cluster[chip][g].waiting & cluster[chip][g].next = s
    "group counted for a step its cluster has not sent";
  cluster[chip][g].waiting := false;
  cluster[chip][g].next := 1 - s;
end;

procedure deliver(chip : chip_t; m : message_t);
begin
  assert m.step = reader_next[chip][m.group] "resolved words of one group out of step order";
  reader_next[chip][m.group] := 1 - m.step;
  if chip != root_of[m.group] then
    assert !isundefined(resolved[m.group][m.step].value) "final word with no root resolution";
    assert m.value = resolved[m.group][m.step].value & m.conflict = resolved[m.group][m.step].conflict
      "final word differs from the root's resolved word";
    undefine resolved[m.group][m.step];
  end;
end;

-- a completion needs a free return slot of its class before it enters the descriptor stage
function completion_class(chip : chip_t; g : group_t) : class_t;
begin
  if chip = root_of[g] then
    return queue_class(final);
  end;
  return queue_class(partial);
end;

procedure merge(chip : chip_t; m : message_t);
var
  g : group_t;
  word : message_t;
begin
  g := m.group;
  if partials[chip][g].remaining = expected_count(chip, g) then
    partials[chip][g].step := m.step;
    partials[chip][g].seen0 := m.seen0;
    partials[chip][g].seen1 := m.seen1;
  else
    if partials[chip][g].step != m.step then
      error "step drop: contribution for a step other than the round in progress";
    end;
    partials[chip][g].seen0 := partials[chip][g].seen0 | m.seen0;
    partials[chip][g].seen1 := partials[chip][g].seen1 | m.seen1;
  end;
  partials[chip][g].remaining := partials[chip][g].remaining - 1;

  if partials[chip][g].remaining = 0 then
    undefine word;
    word.group := g;
    word.step := partials[chip][g].step;
    if chip = root_of[g] then
      assert reference[g][word.step].sent = expected_count(chip, g)
        "root completed before every contribution was sent";
      assert partials[chip][g].seen0 = reference[g][word.step].seen0
        & partials[chip][g].seen1 = reference[g][word.step].seen1
        "root partial differs from the contributions sent";
      word.kind := final;
      word.value := partials[chip][g].seen1 | !partials[chip][g].seen0;
      word.conflict := partials[chip][g].seen0 & partials[chip][g].seen1;
      word.to_cluster := true;
      word.to_link := shared[g];
      if shared[g] then
        assert isundefined(resolved[g][word.step].value) "root resolved a step whose last one is undelivered";
        resolved[g][word.step].value := word.value;
        resolved[g][word.step].conflict := word.conflict;
      end;
      undefine reference[g][word.step];
      reference[g][word.step].sent := 0;
      push(ret[chip][queue_class(final)], word);
      count_group(chip, g, word.step);
    else
      assert !awaiting_final[g][word.step] "partial sent twice for one step";
      word.kind := partial;
      word.seen0 := partials[chip][g].seen0;
      word.seen1 := partials[chip][g].seen1;
      word.to_cluster := false;
      word.to_link := true;
      awaiting_final[g][word.step] := true;
      push(ret[chip][queue_class(partial)], word);
      if COUNT_AT_ZERO then
        count_group(chip, g, word.step);
      end;
    end;
    clear_partial(partials[chip][g], expected_count(chip, g));
  end;
end;

function completes(chip : chip_t; m : message_t) : boolean;
begin
  if m.kind = final then
    return true;
  end;
  return partials[chip][m.group].remaining = 1;
end;

-- contributions from the clusters
ruleset chip : chip_t; g : group_t; drive : boolean do
  rule "cluster sends a contribution"
    drives(chip, g) & !cluster[chip][g].waiting & !full(lane_in[chip][queue_class(contribution)])
    & (DATA | drive)
  ==>
  var
    m : message_t;
  begin
    undefine m;
    m.kind := contribution;
    m.group := g;
    m.step := cluster[chip][g].next;
    m.seen0 := !drive;
    m.seen1 := drive;
    push(lane_in[chip][queue_class(contribution)], m);
    cluster[chip][g].waiting := true;
    assert COUNT_AT_ZERO | reference[g][m.step].sent < expected_count(root_of[g], g)
      "more contributions to one round than it has drivers";
    if reference[g][m.step].sent = 0 then
      reference[g][m.step].seen0 := m.seen0;
      reference[g][m.step].seen1 := m.seen1;
      reference[g][m.step].sent := 1;
    elsif reference[g][m.step].sent = 1 then
      reference[g][m.step].seen0 := reference[g][m.step].seen0 | m.seen0;
      reference[g][m.step].seen1 := reference[g][m.step].seen1 | m.seen1;
      reference[g][m.step].sent := 2;
    end;
  end;
endruleset;

-- lane: merge on the contribution path, lookup on the final-word path
ruleset chip : chip_t; c : class_t do
  rule "lane takes its input head"
    !empty(lane_in[chip][c])
    & (!completes(chip, lane_in[chip][c].entry[0])
       | (lane_in[chip][c].entry[0].kind != final
          & !full(ret[chip][completion_class(chip, lane_in[chip][c].entry[0].group)]))
       | (lane_in[chip][c].entry[0].kind = final & !full(ret[chip][queue_class(final)])))
  ==>
  var
    m : message_t;
  begin
    m := lane_in[chip][c].entry[0];
    pop(lane_in[chip][c]);
    switch m.kind
    case contribution:
      merge(chip, m);
    case partial:
      if chip != root_of[m.group] then
        error "partial arrived at a chip that is not the group's root";
      end;
      merge(chip, m);
    case final:
      if chip = root_of[m.group] then
        error "final word arrived at the group's root";
      end;
      if !awaiting_final[m.group][m.step] then
        error "final word that the chip does not expect";
      end;
      awaiting_final[m.group][m.step] := false;
      m.to_cluster := true;
      m.to_link := false;
      push(ret[chip][queue_class(final)], m);
      if !COUNT_AT_ZERO then
        count_group(chip, m.group, m.step);
      end;
    endswitch;
  end;
endruleset;

-- return crossbar: cluster readers always have credit
ruleset chip : chip_t; c : class_t do
  rule "return head to the cluster"
    !empty(ret[chip][c]) & ret[chip][c].entry[0].to_cluster
  ==>
  begin
    deliver(chip, ret[chip][c].entry[0]);
    ret[chip][c].entry[0].to_cluster := false;
    if !ret[chip][c].entry[0].to_link then
      pop(ret[chip][c]);
    end;
  end;

  rule "return head to the link"
    !empty(ret[chip][c]) & ret[chip][c].entry[0].to_link
    & !full(lane_in[other(chip)][c])
  ==>
  var
    m : message_t;
  begin
    m := ret[chip][c].entry[0];
    undefine m.to_cluster;
    undefine m.to_link;
    push(lane_in[other(chip)][c], m);
    ret[chip][c].entry[0].to_link := false;
    if !ret[chip][c].entry[0].to_cluster then
      pop(ret[chip][c]);
    end;
  end;
endruleset;

startstate
var
  count : 0..GROUPS;
begin
  count := 0;
  for g : group_t do
    if count < LOWER_ROOTS then
      root_of[g] := lower;
      shared[g] := CYCLIC_ROOTS;
    else
      root_of[g] := upper;
      shared[g] := true;
    end;
    count := count + 1;
  end;
  for chip : chip_t do
    for c : class_t do
      undefine lane_in[chip][c];
      lane_in[chip][c].fill := 0;
      undefine ret[chip][c];
      ret[chip][c].fill := 0;
    end;
    for g : group_t do
      clear_partial(partials[chip][g], expected_count(chip, g));
      cluster[chip][g].next := 0;
      cluster[chip][g].waiting := false;
      reader_next[chip][g] := 0;
    end;
  end;
  for g : group_t do
    for s : step_t do
      awaiting_final[g][s] := false;
    end;
    for s : step_t do
      undefine reference[g][s];
      reference[g][s].sent := 0;
    end;
    undefine resolved[g];
  end;
end;

-- invariants
invariant "a round in progress has its step"
  forall chip : chip_t do forall g : group_t do
    partials[chip][g].remaining != expected_count(chip, g) -> !isundefined(partials[chip][g].step)
  end end;

invariant "a chip waits for a final word only of the step its cluster sent"
  forall g : group_t do forall s : step_t do
    awaiting_final[g][s] ->
      (COUNT_AT_ZERO | (cluster[other(root_of[g])][g].waiting & cluster[other(root_of[g])][g].next = s))
  end end;

invariant "root round holds only contributions of the step its cluster sent"
  forall g : group_t do
    partials[root_of[g]][g].remaining != expected_count(root_of[g], g) ->
      (COUNT_AT_ZERO | partials[root_of[g]][g].step = cluster[root_of[g]][g].next)
  end;

liveness "every group can finish its round and be read"
  forall chip : chip_t do forall g : group_t do
    !cluster[chip][g].waiting & partials[chip][g].remaining = expected_count(chip, g)
  end end
  & forall g : group_t do forall s : step_t do !awaiting_final[g][s] end end
  & forall chip : chip_t do forall c : class_t do
    empty(lane_in[chip][c]) & empty(ret[chip][c])
  end end;
