const
  TAGS : 4;
  STEPS : 8;
  LINK_DEPTH : 2;

  -- every chip waits for step_done of step s on every chip before it starts s+1
  SYSTEM_BARRIER : true;

  -- without the barrier, the root's link layer holds child words of a later step
  HOLD_AT_ROOT : false;

type
  -- the early child drives g alone, the slow child drives h with the root
  chip_t : enum { root, early, slow };
  group_t : enum { g, h };
  tag_t : 0..TAGS - 1;
  step_t : 0..STEPS - 1;
  slot_t : 0..LINK_DEPTH - 1;
  fill_t : 0..LINK_DEPTH;
  count_t : 0..2;

  -- step is the true step number, kept only for the checks
  message_t : record
    group : group_t;
    tag : tag_t;
    step : step_t;
  end;

  partial_t : record
    remaining : count_t;
    tag : tag_t;
    step : step_t;
  end;

  channel_t : record
    full : boolean;
    word : message_t;
  end;

  -- completions counted under one tag since its last pulse
  tally_t : record
    completions : count_t;
    step : step_t;
  end;

var
  step : array [chip_t] of step_t;
  sent : array [chip_t] of array [group_t] of boolean;
  tally : array [chip_t] of array [tag_t] of array [group_t] of tally_t;
  done : array [chip_t] of boolean;
  partials : array [chip_t] of array [group_t] of partial_t;
  counts : array [chip_t] of array [tag_t] of count_t;
  up_fill : fill_t;
  up : array [slot_t] of message_t;
  down : array [chip_t] of channel_t;

function drives(chip : chip_t; group : group_t) : boolean;
begin
  switch chip
  case root:
    return group = h;
  case early:
    return group = g;
  else
    return group = h;
  endswitch;
end;

-- groups whose completion the chip counts, which is its STEP_GROUPS
function counts_group(chip : chip_t; group : group_t) : boolean;
begin
  return chip = root | drives(chip, group);
end;

function step_groups(chip : chip_t) : count_t;
begin
  if chip = root then
    return 2;
  end;
  return 1;
end;

function expected_count(chip : chip_t; group : group_t) : count_t;
begin
  if chip = root & group = h then
    return 2;
  end;
  if counts_group(chip, group) then
    return 1;
  end;
  return 0;
end;

function child_of(group : group_t) : chip_t;
begin
  if group = g then
    return early;
  end;
  return slow;
end;

procedure clear_partial(chip : chip_t; group : group_t);
begin
  partials[chip][group].remaining := expected_count(chip, group);
  undefine partials[chip][group].tag;
  undefine partials[chip][group].step;
end;

procedure start_step(chip : chip_t);
begin
  step[chip] := (step[chip] + 1) % STEPS;
  done[chip] := false;
  for group : group_t do
    sent[chip][group] := false;
  end;
end;

procedure pulse(chip : chip_t; tag : tag_t);
begin
  assert tag = step[chip] % TAGS "step_done for a step the chip is not on";
  for group : group_t do
    if counts_group(chip, group)
       & (tally[chip][tag][group].completions != 1 | tally[chip][tag][group].step != step[chip]) then
      error "false step_done: a group of the step has not completed";
    end;
    tally[chip][tag][group].completions := 0;
    undefine tally[chip][tag][group].step;
  end;
  if SYSTEM_BARRIER then
    done[chip] := true;
  else
    start_step(chip);
  end;
end;

procedure count(chip : chip_t; m : message_t);
begin
  tally[chip][m.tag][m.group].completions := tally[chip][m.tag][m.group].completions + 1;
  tally[chip][m.tag][m.group].step := m.step;
  counts[chip][m.tag] := counts[chip][m.tag] + 1;
  if counts[chip][m.tag] = step_groups(chip) then
    counts[chip][m.tag] := 0;
    pulse(chip, m.tag);
  end;
end;

procedure merge(chip : chip_t; m : message_t);
var
  group : group_t;
begin
  group := m.group;
  if partials[chip][group].remaining = expected_count(chip, group) then
    partials[chip][group].tag := m.tag;
    partials[chip][group].step := m.step;
  elsif partials[chip][group].tag != m.tag then
    error "step drop: contribution for a step other than the round in progress";
  else
    assert partials[chip][group].step = m.step "round merged two steps with one tag";
  end;
  partials[chip][group].remaining := partials[chip][group].remaining - 1;
  if partials[chip][group].remaining = 0 then
    clear_partial(chip, group);
    if chip = root then
      down[child_of(group)].full := true;
      down[child_of(group)].word := m;
      count(root, m);
    else
      assert up_fill < LINK_DEPTH "up link overrun";
      up[up_fill] := m;
      up_fill := up_fill + 1;
    end;
  end;
end;

-- a completion needs room for the word it sends
function can_merge(chip : chip_t; group : group_t) : boolean;
begin
  if partials[chip][group].remaining != 1 then
    return true;
  end;
  if chip = root then
    return !down[child_of(group)].full;
  end;
  return up_fill < LINK_DEPTH;
end;

ruleset chip : chip_t; group : group_t do
  rule "cluster sends its contribution for the chip's step"
    drives(chip, group) & !sent[chip][group] & can_merge(chip, group)
  ==>
  var
    m : message_t;
  begin
    m.group := group;
    m.step := step[chip];
    m.tag := step[chip] % TAGS;
    sent[chip][group] := true;
    merge(chip, m);
  end;
endruleset;

rule "root takes the up link head"
  up_fill > 0 & can_merge(root, up[0].group)
  & (!HOLD_AT_ROOT | up[0].step = step[root])
==>
var
  m : message_t;
begin
  m := up[0];
  for i : slot_t do
    if i < up_fill - 1 then
      up[i] := up[i + 1];
    end;
  end;
  up_fill := up_fill - 1;
  undefine up[up_fill];
  merge(root, m);
end;

ruleset chip : chip_t do
  rule "child queues the final word"
    chip != root & down[chip].full
  ==>
  begin
    assert down[chip].word.step = step[chip] "final word of a step the child is not on";
    down[chip].full := false;
    count(chip, down[chip].word);
    undefine down[chip].word;
  end;
endruleset;

rule "system step barrier"
  SYSTEM_BARRIER & forall chip : chip_t do done[chip] end
==>
begin
  for chip : chip_t do
    start_step(chip);
  end;
end;

startstate
begin
  for chip : chip_t do
    step[chip] := 0;
    done[chip] := false;
    for group : group_t do
      sent[chip][group] := false;
      clear_partial(chip, group);
    end;
    for tag : tag_t do
      counts[chip][tag] := 0;
      for group : group_t do
        tally[chip][tag][group].completions := 0;
        undefine tally[chip][tag][group].step;
      end;
    end;
    down[chip].full := false;
    undefine down[chip].word;
  end;
  up_fill := 0;
  undefine up;
end;

liveness "the system passes every step barrier"
  !SYSTEM_BARRIER | forall chip : chip_t do done[chip] end;
