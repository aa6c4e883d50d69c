-- Lane pipeline, one rule per clock

const
  ENTRIES: 2;
  DEPTHS: 2;
  COLORS: 1;
  INDICES: 2;
  FILL_HEAD: 3;
  NODE_FIFO: 2;
  CODES: DEPTHS * COLORS + 2;

  -- The design has these on. The model make file turns each off
  -- in turn to show the check that catches it.
  FORWARD_THREE: true;
  HEAD_IN_SORT: true;
  COUNT_AT_ISSUE: true;
  ROOM_COUNTS_FLIGHT: true;

type
  entry_t: scalarset(ENTRIES);
  code_t: 0..CODES;
  depth_t: 0..DEPTHS-1;
  color_t: 0..COLORS-1;
  index_t: 0..FILL_HEAD;
  count_t: 0..3;
  position_t: 0..2;
  age_t: 0..2;
  fifo_t: 0..NODE_FIFO;

  word_t: record
    depth: depth_t;
    color: color_t;
  end;

  array_t: record
    words: array [position_t] of word_t;
    head: index_t;
  end;

  kind_t: enum { APPEND, FILL, EVICT };

  op_t: record
    valid: boolean;
    kind: kind_t;
    entry: entry_t;
    word: word_t;
    fill_head: index_t;
    count: count_t;
    spill: boolean;
    index: index_t;
    expect: array_t;
    expect_count: count_t;
    expect_node: array_t;
  end;

  result_t: record
    valid: boolean;
    entry: entry_t;
    data: array_t;
    count: count_t;
    spill: boolean;
    index: index_t;
    kind: kind_t;
    expect: array_t;
    expect_count: count_t;
  end;

var
  -- macros and count flops
  memory: array [entry_t] of array_t;
  count: array [entry_t] of count_t;

  -- reference: each entry as a sequential lane would hold it
  reference: array [entry_t] of array_t;
  reference_count: array [entry_t] of count_t;
  resident: array [entry_t] of boolean;

  -- index and node FIFO
  next_index: index_t;
  grant: 1..INDICES;
  fifo_count: fifo_t;

  -- pipeline
  read_stage: op_t;
  read_data: array_t;
  sort_stage: op_t;
  sort_data: array_t;
  sort_match: array [age_t] of boolean;
  history: array [age_t] of result_t;

-- Sequential lane semantics

function insert(a: array_t; n: count_t; w: word_t): array_t;
var r: array_t;
    placed: boolean;
begin
  r := a;
  placed := false;
  for i: 0..2 do
    if i <= n then
      if !placed & (i = n | w.depth < a.words[i].depth) then
        r.words[i] := w;
        placed := true;
      elsif placed then
        r.words[i] := a.words[i - 1];
      endif;
    endif;
  endfor;
  return r;
end;

function spills(kind: kind_t; n: count_t): boolean;
begin
  return (kind = APPEND & n = 3) | (kind = EVICT & n != 0);
end;

function new_count(kind: kind_t; n: count_t): count_t;
begin
  if kind = APPEND then
    if n = 3 then
      return 1;
    else
      return n + 1;
    endif;
  else
    return 0;
  endif;
end;

-- Words past the count are left undefined, so that stale words do not
-- split one state into many
function trim(a: array_t; n: count_t): array_t;
var r: array_t;
begin
  r := a;
  for i: 0..2 do
    if i >= n then
      undefine r.words[i];
    endif;
  endfor;
  return r;
end;

-- Array after the op, given the array before it
function apply(kind: kind_t; a: array_t; n: count_t; w: word_t; fill_head: index_t; index: index_t): array_t;
var r: array_t;
begin
  switch kind
  case APPEND:
    if n = 3 then
      undefine r;
      r.words[0] := w;
      r.head := index;
    else
      r := trim(insert(a, n, w), n + 1);
    endif;
  case FILL:
    undefine r;
    r.head := fill_head;
  case EVICT:
    undefine r;
    if n != 0 then
      r.head := index;
    else
      r.head := a.head;
    endif;
  endswitch;
  return r;
end;

-- Compare the defined words of two arrays
function same(a: array_t; b: array_t; n: count_t): boolean;
begin
  if a.head != b.head then
    return false;
  endif;
  for i: 0..2 do
    if i < n then
      if a.words[i].depth != b.words[i].depth | a.words[i].color != b.words[i].color then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function spills_in_flight(): 0..3;
var k: 0..3;
begin
  k := 0;
  if read_stage.valid & read_stage.spill then k := k + 1; endif;
  if sort_stage.valid & sort_stage.spill then k := k + 1; endif;
  if history[0].valid & history[0].spill then k := k + 1; endif;
  return k;
end;

function accept(offer: op_t): boolean;
var n: count_t;
begin
  if !offer.valid then
    return false;
  endif;
  n := count[offer.entry];
  if !spills(offer.kind, n) then
    return true;
  endif;
  if next_index = 0 then
    return false;
  endif;
  if ROOM_COUNTS_FLIGHT then
    return fifo_count + spills_in_flight() < NODE_FIFO;
  else
    return fifo_count < NODE_FIFO;
  endif;
end;

-- Offers that the bank can make: fill a free entry, append to or evict a filled one
function offer_allowed(e: entry_t; code: code_t): boolean;
begin
  if code = CODES then
    return true;
  elsif code = DEPTHS * COLORS then
    return !resident[e];
  else
    return resident[e];
  endif;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_result(var r: result_t);
begin
  undefine r;
  r.valid := false;
end;

startstate "reset"
  undefine memory;
  undefine reference;
  undefine read_data;
  undefine sort_data;
  undefine sort_match;
  for e: entry_t do
    count[e] := 0;
    reference_count[e] := 0;
    resident[e] := false;
  endfor;
  clear_op(read_stage);
  clear_op(sort_stage);
  for k: age_t do
    clear_result(history[k]);
  endfor;
  next_index := 0;
  grant := 1;
  fifo_count := 0;
endstartstate;

-- One clock edge. The inputs of the cycle are the ruleset parameters: the
-- op offered (code CODES offers none), an index delivered, a node popped.
-- An op that is not accepted may be offered again in the next cycle, which
-- covers the bank holding it.
ruleset e: entry_t; code: code_t; load: boolean; pop: boolean do
  rule "clock"
    (!load | next_index = 0) & (!pop | fifo_count > 0) & offer_allowed(e, code)
  ==>
  var taken: boolean;
      offer: op_t;
      op: op_t;
      source: array_t;
      result: array_t;
      result_count: count_t;
      node: array_t;
      next_history: array [age_t] of result_t;
      next_read_data: array_t;
  begin
    -- offer
    undefine offer;
    offer.valid := code != CODES;
    if offer.valid then
      offer.entry := e;
      offer.word.depth := 0;
      offer.word.color := 0;
      offer.fill_head := 0;
      if code < DEPTHS * COLORS then
        offer.kind := APPEND;
        offer.word.depth := code / COLORS;
        offer.word.color := code % COLORS;
      elsif code = DEPTHS * COLORS then
        offer.kind := FILL;
        offer.fill_head := FILL_HEAD;
      else
        offer.kind := EVICT;
      endif;
    endif;

    -- issue: count flops, spill decision, index reserved
    taken := accept(offer);
    undefine op;
    op.valid := false;
    if taken then
      op := offer;
      if op.kind = FILL then
        resident[op.entry] := true;
      elsif op.kind = EVICT then
        resident[op.entry] := false;
      endif;
      op.count := count[op.entry];
      op.spill := spills(op.kind, op.count);
      op.index := 0;
      if op.spill then
        op.index := next_index;
      endif;
      if COUNT_AT_ISSUE then
        count[op.entry] := new_count(op.kind, op.count);
      endif;
      op.expect := apply(op.kind, reference[op.entry], reference_count[op.entry], op.word, op.fill_head, op.index);
      op.expect_count := new_count(op.kind, reference_count[op.entry]);
      if op.spill then
        op.expect_node := reference[op.entry];
      else
        undefine op.expect_node;
      endif;
      reference[op.entry] := op.expect;
      reference_count[op.entry] := op.expect_count;
    endif;

    -- sort: youngest matching result of the last three, else the read
    if sort_stage.valid then
      source := sort_data;
      -- The two older results were the last two writes, so the macro
      -- holds them. That lets the model keep only their entries.
      if FORWARD_THREE then
        if sort_match[2] then source := memory[history[2].entry]; endif;
        if sort_match[1] then source := memory[history[1].entry]; endif;
      endif;
      if sort_match[0] then source := history[0].data; endif;
      result := apply(sort_stage.kind, source, sort_stage.count, sort_stage.word,
                      sort_stage.fill_head, sort_stage.index);
      result_count := new_count(sort_stage.kind, sort_stage.count);
      if sort_stage.spill then
        node := source;
      endif;
    endif;

    -- write-back of the oldest result, reference check
    if history[0].valid then
      if !HEAD_IN_SORT & history[0].spill then
        history[0].data.head := history[0].index;
      endif;
      assert history[0].count = history[0].expect_count "count flops disagree with the reference";
      assert same(history[0].data, history[0].expect, history[0].count) "array written back differs from the reference";
      if history[0].spill then
        assert fifo_count < NODE_FIFO "node FIFO overflow";
        fifo_count := fifo_count + 1;
      endif;
    endif;
    if pop then
      fifo_count := fifo_count - 1;
    endif;

    -- macros: the read takes the word before this edge's write
    if taken & op.kind != FILL then
      next_read_data := memory[op.entry];
    else
      undefine next_read_data;
    endif;
    if history[0].valid then
      memory[history[0].entry] := history[0].data;
      if !COUNT_AT_ISSUE then
        count[history[0].entry] := history[0].count;
      endif;
    endif;

    -- result history, so W is history[0]
    next_history[2] := history[1];
    next_history[1] := history[0];
    if sort_stage.valid then
      next_history[0].valid := true;
      next_history[0].entry := sort_stage.entry;
      next_history[0].kind := sort_stage.kind;
      next_history[0].data := result;
      next_history[0].count := result_count;
      next_history[0].spill := sort_stage.spill;
      next_history[0].index := sort_stage.index;
      next_history[0].expect := sort_stage.expect;
      next_history[0].expect_count := sort_stage.expect_count;
      if sort_stage.spill then
        if !HEAD_IN_SORT then
          next_history[0].data.head := source.head;
        endif;
        assert same(node, sort_stage.expect_node, sort_stage.count) "node differs from the reference";
      endif;
    else
      clear_result(next_history[0]);
    endif;

    -- compares for the op entering sort, made a cycle early
    if read_stage.valid then
      sort_match[0] := sort_stage.valid & sort_stage.entry = read_stage.entry;
      sort_match[1] := history[0].valid & history[0].entry = read_stage.entry;
      sort_match[2] := history[1].valid & history[1].entry = read_stage.entry;
    else
      undefine sort_match;
    endif;

    -- advance the stages
    sort_stage := read_stage;
    sort_data := read_data;
    read_stage := op;
    read_data := next_read_data;
    history := next_history;
    for k: age_t do
      if !history[k].valid then
        clear_result(history[k]);
      elsif k != 0 then
        undefine history[k].data;
        undefine history[k].count;
        undefine history[k].spill;
        undefine history[k].index;
        undefine history[k].kind;
        undefine history[k].expect;
        undefine history[k].expect_count;
      endif;
    endfor;
    if !sort_stage.valid | sort_match[0]
       | (FORWARD_THREE & (sort_match[1] | sort_match[2])) then
      undefine sort_data;
    endif;

    -- index register
    if taken & op.spill then
      next_index := 0;
    endif;
    if load then
      next_index := grant;
      grant := grant % INDICES + 1;
    endif;
  endrule;
endruleset;

