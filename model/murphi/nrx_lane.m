const
  ENTRIES : 2;
  EXPECTED : 2;
  DESC_SRAMS : 1;
  WB_DEPTH : 2;
  RETURN_DEPTH : 2;
  BLOCK_LIMIT : 3;
  FINAL_ENTRY : 1;
  INPUTS : 9 * ENTRIES + 1;
  LOADER_OPS : 1;
  FINAL_WORDS : false;

  -- the loader writes config 1 and last value 1, unlike the reset word
  LOADED_WORD : 3;
  LOADER_ENTRY : 0;

  -- design switches, each false only to show that its check fails
  W3_BYPASS : true;
  DESC_BYPASS : true;
  WRITE_BACK_CANCEL : true;
  HOLD_WRITE_STAGES : true;
  FULL_BUFFER_HOLDS_FINALS : true;

type
  entry_t : 0..ENTRIES - 1;
  count_t : 0..EXPECTED;
  sram_t : 0..DESC_SRAMS - 1;
  slot_t : 0..WB_DEPTH - 1;
  fill_t : 0..WB_DEPTH;
  return_t : 0..RETURN_DEPTH;
  kind_t : enum { contribution, partial_write, partial_read,
                  descriptor_write, descriptor_read, final_word };

  partial_t : record
    seen : boolean;
    remaining : count_t;
  end;

  descriptor_t : record
    config : boolean;
    last : boolean;
  end;

  op_t : record
    valid : boolean;
    kind : kind_t;
    entry : entry_t;
    drive : boolean;
    data : partial_t;
    seen : boolean;
    completes : boolean;
    word : descriptor_t;
    sram_word : descriptor_t;
    cancelled : boolean;
    expect_partial : partial_t;
    expect_word : descriptor_t;
  end;

  buffered_t : record
    entry : entry_t;
    word : descriptor_t;
  end;

var
  r : op_t;
  d : op_t;
  w1 : op_t;
  w2 : op_t;
  w3 : op_t;
  da : op_t;
  dd : op_t;
  wb : array [slot_t] of buffered_t;
  wb_fill : fill_t;
  final_in : op_t;
  ret_queued : return_t;
  ret_reserved : return_t;
  psram : array [entry_t] of partial_t;
  dsram : array [entry_t] of descriptor_t;
  ref_partial : array [entry_t] of partial_t;
  ref_descriptor : array [entry_t] of descriptor_t;
  blocked : 0..BLOCK_LIMIT + 1;
  loader_left : 0..LOADER_OPS;

procedure empty_stage(var op : op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure idle(var p : partial_t);
begin
  p.seen := false;
  p.remaining := EXPECTED;
end;

function sram_of(e : entry_t) : sram_t;
begin
  if DESC_SRAMS = 1 then
    return 0;
  end;
  return e;
end;

function writes_partial(op : op_t) : boolean;
begin
  return op.valid & (op.kind = contribution | op.kind = partial_write);
end;

function is_completion(op : op_t) : boolean;
begin
  return op.valid & op.kind = contribution & op.completes;
end;

-- merge stage: youngest copy from the write stages, else the SRAM read data
function merge_input(op : op_t) : partial_t;
begin
  if writes_partial(w1) & w1.entry = op.entry then
    return w1.data;
  end;
  if writes_partial(w2) & w2.entry = op.entry then
    return w2.data;
  end;
  if W3_BYPASS & writes_partial(w3) & w3.entry = op.entry then
    return w3.data;
  end;
  return op.data;
end;

-- resolver: keeper net, driven only when seen
function resolved_value(op : op_t) : boolean;
begin
  return op.seen | op.word.last;
end;

function dd_writes() : boolean;
begin
  return is_completion(dd) & !dd.cancelled & resolved_value(dd) != dd.word.last;
end;

function da_may_write() : boolean;
begin
  return is_completion(da);
end;

function wb_pending() : 0..WB_DEPTH + 2;
var
  n : 0..WB_DEPTH + 2;
begin
  n := wb_fill;
  if dd_writes() then
    n := n + 1;
  end;
  if da_may_write() then
    n := n + 1;
  end;
  return n;
end;

function wb_has(e : entry_t) : boolean;
begin
  for i : slot_t do
    if i < wb_fill & wb[i].entry = e then
      return true;
    end;
  end;
  return false;
end;

function loader_op(op : op_t) : boolean;
begin
  return op.valid & op.kind != contribution & op.kind != final_word;
end;

-- the loader waits for each answer before its next operation
function loader_busy() : boolean;
begin
  return loader_op(r) | loader_op(d) | loader_op(w1) | loader_op(da) | loader_op(dd);
end;

function return_free() : boolean;
begin
  return ret_queued + ret_reserved < RETURN_DEPTH;
end;

-- W1 can leave: a completion reserves its return slot and room in the write buffer
function w1_blocked() : boolean;
begin
  if !w1.valid then
    return false;
  end;
  if is_completion(w1) then
    return !return_free() | wb_pending() >= WB_DEPTH;
  end;
  if w1.kind = descriptor_write then
    return !wb_has(w1.entry) & wb_pending() >= WB_DEPTH;
  end;
  return false;
end;

function final_enters() : boolean;
begin
  if !final_in.valid | !return_free() then
    return false;
  end;
  if FULL_BUFFER_HOLDS_FINALS & wb_fill = WB_DEPTH then
    return false;
  end;
  return !(!w1_blocked() & (is_completion(w1) | (w1.valid & w1.kind = descriptor_read)));
end;

procedure wb_insert(e : entry_t; word : descriptor_t; replace : boolean);
var
  done : boolean;
begin
  done := false;
  if replace then
    for i : slot_t do
      if i < wb_fill & wb[i].entry = e then
        wb[i].word := word;
        done := true;
      end;
    end;
  end;
  if !done then
    assert wb_fill < WB_DEPTH "descriptor write buffer overflow";
    wb[wb_fill].entry := e;
    wb[wb_fill].word := word;
    wb_fill := wb_fill + 1;
  end;
end;

procedure wb_pop();
begin
  for i : slot_t do
    if i < wb_fill - 1 then
      wb[i] := wb[i + 1];
    end;
  end;
  wb_fill := wb_fill - 1;
  undefine wb[wb_fill];
end;

-- the youngest descriptor word, taken as a read leaves the descriptor stage
function descriptor_bypass(op : op_t) : descriptor_t;
var
  word : descriptor_t;
begin
  word := op.sram_word;
  if !DESC_BYPASS then
    return word;
  end;
  for i : slot_t do
    if i < wb_fill & wb[i].entry = op.entry then
      word := wb[i].word;
    end;
  end;
  if dd_writes() & dd.entry = op.entry then
    word.config := dd.word.config;
    word.last := resolved_value(dd);
  end;
  return word;
end;

function input_kind(input : 0..INPUTS - 1) : kind_t;
begin
  if input = 0 | input <= 2 * ENTRIES then
    return contribution;
  elsif input <= 6 * ENTRIES then
    return descriptor_write;
  elsif input <= 7 * ENTRIES then
    return partial_write;
  elsif input <= 8 * ENTRIES then
    return partial_read;
  end;
  return descriptor_read;
end;

-- inputs: nothing, a contribution (entry, drive) or a loader operation (entry, data)
ruleset input : 0..INPUTS - 1; arrive : boolean; drain : boolean do
  rule "clock edge"
    (input = 0 | (!w1_blocked() & (input_kind(input) = contribution | (!loader_busy() & loader_left > 0))
    & (input_kind(input) != descriptor_write | (input - 1) / ENTRIES = LOADED_WORD)
    & (input = 0 | input_kind(input) = contribution | (input - 1) % ENTRIES = LOADER_ENTRY)))
    & (!arrive | (FINAL_WORDS & (!final_in.valid | final_enters())))
    & (!drain | ret_queued > 0)
  ==>
  var
    enter : boolean;
    kind : kind_t;
    e : entry_t;
    a : boolean;
    b : boolean;
    stall : boolean;
    merged : partial_t;
    next_r : op_t;
    next_d : op_t;
    next_w1 : op_t;
    next_w2 : op_t;
    next_w3 : op_t;
    next_da : op_t;
    next_dd : op_t;
    dd_word : descriptor_t;
    dd_insert : boolean;
    read_busy : array [sram_t] of boolean;
    take_final : boolean;
    read_data : partial_t;
  begin
    enter := input != 0;
    kind := input_kind(input);
    if enter then
      e := (input - 1) % ENTRIES;
      a := ((input - 1) / ENTRIES) % 2 = 1;
      b := ((input - 1) / ENTRIES) / 2 % 2 = 1;
    end;
    stall := w1_blocked();
    take_final := final_enters();
    if enter then
      read_data := psram[e];
    end;
    for s : sram_t do
      read_busy[s] := false;
    end;

    -- merge stage
    next_w1 := d;
    if d.valid then
      merged := merge_input(d);
      switch d.kind
      case contribution:
        assert merged.remaining > 0 "merge into a round that has no contribution left";
        merged.seen := merged.seen | d.drive;
        merged.remaining := merged.remaining - 1;
        assert merged = d.expect_partial "merged partial differs from the in-order reference";
        next_w1.seen := merged.seen;
        next_w1.completes := merged.remaining = 0;
        if merged.remaining = 0 then
          idle(next_w1.data);
        else
          next_w1.data := merged;
        end;
      case partial_write:
        idle(next_w1.data);
      case partial_read:
        assert merged = d.expect_partial "partial read differs from the in-order reference";
        empty_stage(next_w1);
      else
      endswitch;
    end;

    -- resolver output and write-back
    dd_insert := dd_writes();
    if dd_insert then
      dd_word.config := dd.word.config;
      dd_word.last := resolved_value(dd);
    end;
    if dd.valid then
      switch dd.kind
      case contribution:
        assert dd.word.last = dd.expect_word.last "completion used a stale last value";
        ret_reserved := ret_reserved - 1;
        ret_queued := ret_queued + 1;
      case descriptor_read:
        assert dd.word = dd.expect_word "descriptor read differs from the in-order reference";
      case final_word:
        ret_reserved := ret_reserved - 1;
        ret_queued := ret_queued + 1;
      else
      endswitch;
    end;

    -- descriptor stage
    next_dd := da;
    if da.valid then
      next_dd.word := descriptor_bypass(da);
      undefine next_dd.sram_word;
    end;
    empty_stage(next_da);
    if !stall & (is_completion(w1) | (w1.valid & w1.kind = descriptor_read)) then
      next_da := w1;
      undefine next_da.data;
      next_da.sram_word := dsram[w1.entry];
      read_busy[sram_of(w1.entry)] := true;
      if is_completion(w1) then
        ret_reserved := ret_reserved + 1;
      end;
    elsif take_final then
      next_da := final_in;
      next_da.sram_word := dsram[final_in.entry];
      read_busy[sram_of(final_in.entry)] := true;
      ret_reserved := ret_reserved + 1;
      empty_stage(final_in);
    end;

    -- write buffer drains in a cycle when its SRAM is not read
    if wb_fill > 0 then
      if !read_busy[sram_of(wb[0].entry)] then
        dsram[wb[0].entry] := wb[0].word;
        wb_pop();
      end;
    end;

    -- older write-back first, then the loader write that replaces it
    if dd_insert then
      wb_insert(dd.entry, dd_word, false);
    end;
    if !stall & w1.valid & w1.kind = descriptor_write then
      wb_insert(w1.entry, w1.word, true);
      if WRITE_BACK_CANCEL & is_completion(next_dd) & next_dd.entry = w1.entry then
        next_dd.cancelled := true;
      end;
    end;

    -- partial SRAM write port, not seen by a read sampled at this edge
    if writes_partial(w1) then
      psram[w1.entry] := w1.data;
    end;

    -- write stages and the front of the pipeline
    if stall then
      next_r := r;
      next_d := d;
      next_w1 := w1;
      if HOLD_WRITE_STAGES then
        next_w2 := w2;
        next_w3 := w3;
      else
        empty_stage(next_w2);
        next_w3 := w2;
      end;
      if !return_free() then
        blocked := 0;
      elsif blocked <= BLOCK_LIMIT then
        blocked := blocked + 1;
      end;
    else
      blocked := 0;
      next_w3 := w2;
      if writes_partial(w1) then
        empty_stage(next_w2);
        next_w2.valid := true;
        next_w2.kind := w1.kind;
        next_w2.entry := w1.entry;
        next_w2.data := w1.data;
      else
        empty_stage(next_w2);
      end;
      if next_w1.valid & next_w1.kind = partial_read then
        empty_stage(next_w1);
      end;
      if next_w1.valid & !(next_w1.kind = contribution | next_w1.kind = partial_write
                           | next_w1.kind = descriptor_write | next_w1.kind = descriptor_read) then
        empty_stage(next_w1);
      end;
      if next_w1.valid & next_w1.kind != contribution & next_w1.kind != partial_write then
        undefine next_w1.data;
      end;
      if next_w1.valid & next_w1.kind = contribution & !next_w1.completes then
        undefine next_w1.seen;
        undefine next_w1.expect_word;
      end;
      undefine next_w1.expect_partial;
      next_d := r;
      empty_stage(next_r);
      if enter then
        next_r.valid := true;
        next_r.kind := kind;
        next_r.entry := e;
        next_r.data := read_data;
        if kind != contribution then
          loader_left := loader_left - 1;
        end;
        switch kind
        case contribution:
          next_r.drive := a;
          next_r.completes := false;
          ref_partial[e].seen := ref_partial[e].seen | a;
          ref_partial[e].remaining := ref_partial[e].remaining - 1;
          next_r.expect_partial := ref_partial[e];
          if ref_partial[e].remaining = 0 then
            next_r.expect_word := ref_descriptor[e];
            ref_descriptor[e].last := ref_partial[e].seen | ref_descriptor[e].last;
            idle(ref_partial[e]);
          end;
          next_r.cancelled := false;
        case partial_write:
          idle(ref_partial[e]);
        case partial_read:
          next_r.expect_partial := ref_partial[e];
        case descriptor_write:
          next_r.word.config := a;
          next_r.word.last := b;
          ref_descriptor[e] := next_r.word;
          undefine next_r.data;
        case descriptor_read:
          next_r.expect_word := ref_descriptor[e];
          next_r.cancelled := false;
          undefine next_r.data;
        else
        endswitch;
      end;
    end;

    r := next_r;
    d := next_d;
    w1 := next_w1;
    w2 := next_w2;
    w3 := next_w3;
    da := next_da;
    dd := next_dd;

    -- router takes a return word, a final word arrives
    if drain then
      ret_queued := ret_queued - 1;
    end;
    if arrive & !final_in.valid then
      final_in.valid := true;
      final_in.kind := final_word;
      final_in.entry := FINAL_ENTRY;
      final_in.cancelled := false;
    end;
  end;
endruleset;

startstate
begin
  empty_stage(r);
  empty_stage(d);
  empty_stage(w1);
  empty_stage(w2);
  empty_stage(w3);
  empty_stage(da);
  empty_stage(dd);
  empty_stage(final_in);
  undefine wb;
  wb_fill := 0;
  ret_queued := 0;
  ret_reserved := 0;
  blocked := 0;
  loader_left := LOADER_OPS;
  for e : entry_t do
    idle(psram[e]);
    idle(ref_partial[e]);
    dsram[e].config := false;
    dsram[e].last := false;
    ref_descriptor[e] := dsram[e];
  end;
end;

invariant "the lane stalls on its write buffer for a bounded time"
  blocked <= BLOCK_LIMIT;

invariant "return slots are never overbooked"
  ret_queued + ret_reserved <= RETURN_DEPTH;

invariant "an empty lane holds the in-order reference"
  (!r.valid & !d.valid & !w1.valid & !w2.valid & !w3.valid & !da.valid & !dd.valid & wb_fill = 0)
  -> forall e : entry_t do psram[e] = ref_partial[e] & dsram[e] = ref_descriptor[e] end;
