-- Tile residency and list linking of one bank

const
  SLOTS: 2;
  TILES: 3;
  PIXELS: 2;
  CAPACITY: 2;
  FRAGMENTS: 4;
  POOL: 3;
  QUEUE_DEPTH: 2;
  INPUT_DEPTH: 1;

  -- The rules below are on in the design. The model make file turns each
  -- off in turn to show the check that catches it.
  REFILL_WAITS_ACK: true;
  REFILL_CHECKS_ALL_SLOTS: true;
  QUEUE_UNTIL_FILLED: true;
  VICTIM_IDLE_ONLY: true;
  VICTIM_WAITS_ACK: true;
  HOLD_BEHIND_QUEUE: true;
  BUSY_COVERS_FILL: true;
  STATUS_WITH_CREDITS: true;

type
  slot_t: scalarset(SLOTS);
  tile_t: scalarset(TILES);
  pixel_t: scalarset(PIXELS);
  index_t: 0..POOL;
  counter_t: 1..POOL+1;
  seq_t: 0..FRAGMENTS;
  count_t: 0..CAPACITY;
  queue_pos_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  credit_t: 0..INPUT_DEPTH;
  total_t: 0..FRAGMENTS;

  fragment_t: record
    tile: tile_t;
    seq: seq_t;
  end;

  queued_t: record
    fragment: fragment_t;
    pixel: pixel_t;
    slot: slot_t;
  end;

  slot_state_t: enum { FREE, CLAIMED, FILLING, LANDING, RESIDENT, EVICTING };

  slot_info_t: record
    state: slot_state_t;
    tile: tile_t;
    write_pending: boolean;
    write_tile: tile_t;
    flush_marked: boolean;
    issued: array [pixel_t] of boolean;
    finished: array [pixel_t] of boolean;
    heads: array [pixel_t] of index_t;
  end;

  entry_t: record
    count: count_t;
    first: seq_t;
    head: index_t;
  end;

  op_kind_t: enum { APPEND, FILL, EVICT };

  op_t: record
    valid: boolean;
    kind: op_kind_t;
    slot: slot_t;
    tile: tile_t;
    seq: seq_t;
    count: count_t;
    spill: boolean;
    index: index_t;
    head: index_t;
  end;

  axi_t: record
    valid: boolean;
    tile: tile_t;
    done: boolean;
    heads: array [pixel_t] of index_t;
  end;

  node_t: record
    valid: boolean;
    tile: tile_t;
    pixel: pixel_t;
    first: seq_t;
    count: count_t;
    next: index_t;
  end;

var
  -- fragment source and crossbar
  sent: array [tile_t] of array [pixel_t] of seq_t;
  total_sent: total_t;
  transit_valid: array [pixel_t] of boolean;
  transit: array [pixel_t] of fragment_t;
  credits: array [pixel_t] of credit_t;

  -- bank input buffers, one entry per lane
  input_valid: array [pixel_t] of boolean;
  input: array [pixel_t] of fragment_t;

  -- tile directory and fill queue
  slots: array [slot_t] of slot_info_t;
  miss_active: boolean;
  miss_slot: slot_t;
  miss_tile: tile_t;
  queue: array [queue_pos_t] of queued_t;
  queue_count: queue_count_t;

  -- lanes
  entries: array [slot_t] of array [pixel_t] of entry_t;
  lane_op: array [pixel_t] of op_t;
  counter: counter_t;

  -- AXI and L2
  axi_read: array [slot_t] of axi_t;
  axi_write: array [slot_t] of axi_t;
  l2_head: array [tile_t] of array [pixel_t] of index_t;
  nodes: array [1..POOL] of node_t;

  -- flush and frame state
  flush_requested: boolean;
  flush_sent: boolean;
  busy_seen: boolean;
  appended: array [tile_t] of array [pixel_t] of seq_t;
  frame_done: boolean;
  frame_lost: boolean;

-- Directory lookups

function has_slot(t: tile_t): boolean;
begin
  return exists s: slot_t do slots[s].state != FREE & slots[s].tile = t endexists;
end;

function slot_of(t: tile_t): slot_t;
begin
  for s: slot_t do
    if slots[s].state != FREE & slots[s].tile = t then
      return s;
    endif;
  endfor;
  error "slot_of without a slot";
end;

function queued_for(s: slot_t): boolean;
begin
  for q: queue_pos_t do
    if q < queue_count & queue[q].slot = s then
      return true;
    endif;
  endfor;
  return false;
end;

function in_flight_on(s: slot_t): boolean;
begin
  for p: pixel_t do
    if lane_op[p].valid & lane_op[p].slot = s then
      return true;
    endif;
  endfor;
  return false;
end;

function write_outstanding(t: tile_t): boolean;
begin
  for s: slot_t do
    if slots[s].write_pending & slots[s].write_tile = t then
      return true;
    endif;
  endfor;
  return false;
end;

function landed(s: slot_t): boolean;
begin
  return slots[s].state = RESIDENT | (!QUEUE_UNTIL_FILLED & slots[s].state = LANDING);
end;

function filling(s: slot_t): boolean;
begin
  return slots[s].state = CLAIMED | slots[s].state = FILLING
         | (QUEUE_UNTIL_FILLED & slots[s].state = LANDING);
end;

function refill_blocked(s: slot_t): boolean;
begin
  if !REFILL_WAITS_ACK then
    return false;
  elsif REFILL_CHECKS_ALL_SLOTS then
    return write_outstanding(slots[s].tile);
  else
    return slots[s].write_pending & slots[s].write_tile = slots[s].tile;
  endif;
end;

function evicting_any(): boolean;
begin
  for s: slot_t do
    if slots[s].state = EVICTING then
      return true;
    endif;
  endfor;
  return false;
end;

-- Busy as the bank reports it on stat_busy
function bank_busy(): boolean;
begin
  for p: pixel_t do
    if input_valid[p] | lane_op[p].valid then
      return true;
    endif;
  endfor;
  if miss_active then
    return true;
  endif;
  if BUSY_COVERS_FILL then
    if queue_count > 0 then
      return true;
    endif;
    for s: slot_t do
      if slots[s].state = CLAIMED | slots[s].state = FILLING | slots[s].state = LANDING then
        return true;
      endif;
    endfor;
  endif;
  return false;
end;

-- Bank truly holds a fragment or a fill
function bank_holds_work(): boolean;
begin
  if queue_count > 0 | miss_active then
    return true;
  endif;
  for p: pixel_t do
    if input_valid[p] | lane_op[p].valid then
      return true;
    endif;
  endfor;
  for s: slot_t do
    if slots[s].state = CLAIMED | slots[s].state = FILLING | slots[s].state = LANDING then
      return true;
    endif;
  endfor;
  return false;
end;

function crossbar_empty(): boolean;
begin
  for p: pixel_t do
    if transit_valid[p] | credits[p] != INPUT_DEPTH then
      return false;
    endif;
  endfor;
  return true;
end;

-- A spill that cannot issue for want of an index
function index_starved(): boolean;
var s: slot_t;
begin
  if counter <= POOL then
    return false;
  endif;
  for p: pixel_t do
    if !lane_op[p].valid then
      if input_valid[p] then
        if has_slot(input[p].tile) then
          s := slot_of(input[p].tile);
          if slots[s].state = RESIDENT & entries[s][p].count = CAPACITY then
            return true;
          endif;
        endif;
      endif;
      if queue_count > 0 then
        if queue[0].pixel = p & entries[queue[0].slot][p].count = CAPACITY then
          return true;
        endif;
      endif;
      for e: slot_t do
        if slots[e].state = EVICTING & !slots[e].issued[p] & entries[e][p].count != 0 then
          return true;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

-- Node writes

procedure write_node(i: index_t; t: tile_t; p: pixel_t; first: seq_t; count: count_t; next: index_t);
begin
  assert i != 0 "node written at index 0";
  assert !nodes[i].valid "index used for two nodes";
  nodes[i].valid := true;
  nodes[i].tile := t;
  nodes[i].pixel := p;
  nodes[i].first := first;
  nodes[i].count := count;
  nodes[i].next := next;
end;

-- Lane issue

procedure issue_append(p: pixel_t; s: slot_t; f: fragment_t);
var count: count_t;
begin
  count := entries[s][p].count;
  lane_op[p].valid := true;
  lane_op[p].kind := APPEND;
  lane_op[p].slot := s;
  lane_op[p].tile := f.tile;
  lane_op[p].seq := f.seq;
  lane_op[p].count := count;
  lane_op[p].spill := count = CAPACITY;
  if count = CAPACITY then
    assert counter <= POOL "spill issued without an index";
    lane_op[p].index := counter;
    counter := counter + 1;
    entries[s][p].count := 1;
  else
    entries[s][p].count := count + 1;
  endif;
end;

function can_issue_append(p: pixel_t; s: slot_t): boolean;
begin
  return !lane_op[p].valid & (entries[s][p].count != CAPACITY | counter <= POOL);
end;

procedure pop_queue();
begin
  for q: queue_pos_t do
    if q + 1 < queue_count then
      queue[q] := queue[q + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure pop_input(p: pixel_t);
begin
  input_valid[p] := false;
  undefine input[p];
  credits[p] := credits[p] + 1;
end;

procedure clear_op(p: pixel_t);
begin
  undefine lane_op[p];
  lane_op[p].valid := false;
end;

procedure clear_axi(var a: axi_t);
begin
  undefine a;
  a.valid := false;
end;

procedure free_slot(s: slot_t);
var pending: boolean;
    pending_tile: tile_t;
begin
  pending := slots[s].write_pending;
  if pending then
    pending_tile := slots[s].write_tile;
  endif;
  undefine slots[s];
  slots[s].state := FREE;
  slots[s].write_pending := pending;
  if pending then
    slots[s].write_tile := pending_tile;
  endif;
  slots[s].flush_marked := false;
  for p: pixel_t do
    slots[s].issued[p] := false;
    slots[s].finished[p] := false;
  endfor;
end;

-- List walk after the flush

function lists_complete(): boolean;
var cursor: index_t;
    expect: seq_t;
    steps: 0..POOL+1;
    visited: 0..POOL;
    written: 0..POOL;
begin
  visited := 0;
  for t: tile_t do
    for p: pixel_t do
      if appended[t][p] != sent[t][p] then
        return false;
      endif;
      cursor := l2_head[t][p];
      expect := sent[t][p];
      steps := 0;
      while cursor != 0 do
        if steps = POOL then
          return false;
        endif;
        steps := steps + 1;
        if !nodes[cursor].valid then
          return false;
        endif;
        if nodes[cursor].tile != t | nodes[cursor].pixel != p then
          return false;
        endif;
        if nodes[cursor].first + nodes[cursor].count != expect then
          return false;
        endif;
        expect := nodes[cursor].first;
        visited := visited + 1;
        cursor := nodes[cursor].next;
      endwhile;
      if expect != 0 then
        return false;
      endif;
    endfor;
  endfor;
  written := 0;
  for i: 1..POOL do
    if nodes[i].valid then
      written := written + 1;
    endif;
  endfor;
  return written = visited;
end;

procedure start_frame();
begin
  undefine sent;
  undefine transit;
  undefine input;
  undefine queue;
  undefine entries;
  undefine l2_head;
  undefine nodes;
  undefine appended;
  undefine miss_slot;
  undefine miss_tile;
  for t: tile_t do
    for p: pixel_t do
      sent[t][p] := 0;
      appended[t][p] := 0;
      l2_head[t][p] := 0;
    endfor;
  endfor;
  total_sent := 0;
  for p: pixel_t do
    transit_valid[p] := false;
    credits[p] := INPUT_DEPTH;
    input_valid[p] := false;
    clear_op(p);
  endfor;
  for s: slot_t do
    slots[s].write_pending := false;
    free_slot(s);
    clear_axi(axi_read[s]);
    clear_axi(axi_write[s]);
    for p: pixel_t do
      entries[s][p].count := 0;
    endfor;
  endfor;
  for i: 1..POOL do
    nodes[i].valid := false;
  endfor;
  miss_active := false;
  queue_count := 0;
  counter := 1;
  flush_requested := false;
  flush_sent := false;
  busy_seen := false;
  frame_done := false;
  frame_lost := false;
end;

startstate "reset"
  start_frame();
endstartstate;

-- Fragment source and crossbar

ruleset t: tile_t; p: pixel_t do
  rule "send fragment"
    !flush_requested & !frame_done & total_sent < FRAGMENTS & !transit_valid[p] & credits[p] > 0
  ==>
    transit_valid[p] := true;
    transit[p].tile := t;
    transit[p].seq := sent[t][p];
    sent[t][p] := sent[t][p] + 1;
    total_sent := total_sent + 1;
    credits[p] := credits[p] - 1;
  endrule;
endruleset;

ruleset p: pixel_t do
  rule "lane port to bank input"
    transit_valid[p] & !input_valid[p]
  ==>
    input_valid[p] := true;
    input[p] := transit[p];
    transit_valid[p] := false;
    undefine transit[p];
  endrule;
endruleset;

-- Bank input: lookup, queue, claim

function input_can_append(p: pixel_t): boolean;
var s: slot_t;
begin
  if !input_valid[p] then
    return false;
  endif;
  if !has_slot(input[p].tile) then
    return false;
  endif;
  s := slot_of(input[p].tile);
  return landed(s)
         & (!HOLD_BEHIND_QUEUE | !queued_for(s))
         & can_issue_append(p, s);
end;

function input_can_queue(p: pixel_t): boolean;
var s: slot_t;
begin
  if !input_valid[p] | queue_count = QUEUE_DEPTH then
    return false;
  endif;
  if !has_slot(input[p].tile) then
    return false;
  endif;
  s := slot_of(input[p].tile);
  return filling(s);
end;

ruleset p: pixel_t do
  rule "input hits a landed tile"
    input_can_append(p)
  ==>
  var s: slot_t;
  begin
    s := slot_of(input[p].tile);
    issue_append(p, s, input[p]);
    pop_input(p);
  endrule;

  rule "input hits a tile being filled"
    input_can_queue(p)
  ==>
  var s: slot_t;
  begin
    s := slot_of(input[p].tile);
    queue[queue_count].fragment := input[p];
    queue[queue_count].pixel := p;
    queue[queue_count].slot := s;
    queue_count := queue_count + 1;
    pop_input(p);
  endrule;
endruleset;

ruleset p: pixel_t; s: slot_t do
  rule "miss claims a free slot"
    input_valid[p] & !miss_active & !has_slot(input[p].tile) & slots[s].state = FREE
  ==>
    slots[s].state := CLAIMED;
    slots[s].tile := input[p].tile;
  endrule;

  rule "miss evicts a victim"
    input_valid[p] & !miss_active & !has_slot(input[p].tile)
    & forall e: slot_t do slots[e].state != FREE endforall
    & slots[s].state = RESIDENT
    & (!VICTIM_IDLE_ONLY | (!queued_for(s) & !in_flight_on(s)))
    & (!VICTIM_WAITS_ACK | !slots[s].write_pending)
  ==>
    miss_active := true;
    miss_slot := s;
    miss_tile := input[p].tile;
    slots[s].state := EVICTING;
  endrule;
endruleset;

-- Replay from the fill queue, ahead of the lane inputs
rule "replay queue head"
  queue_count > 0
  & landed(queue[0].slot)
  & can_issue_append(queue[0].pixel, queue[0].slot)
==>
  issue_append(queue[0].pixel, queue[0].slot, queue[0].fragment);
  pop_queue();
endrule;

-- Eviction engine

ruleset s: slot_t; p: pixel_t do
  rule "issue evict"
    slots[s].state = EVICTING & !slots[s].issued[p] & !lane_op[p].valid
    & (entries[s][p].count = 0 | counter <= POOL)
  ==>
    lane_op[p].valid := true;
    lane_op[p].kind := EVICT;
    lane_op[p].slot := s;
    lane_op[p].tile := slots[s].tile;
    lane_op[p].count := entries[s][p].count;
    lane_op[p].spill := entries[s][p].count != 0;
    if entries[s][p].count != 0 then
      lane_op[p].index := counter;
      counter := counter + 1;
    endif;
    entries[s][p].count := 0;
    slots[s].issued[p] := true;
  endrule;
endruleset;

ruleset s: slot_t do
  rule "send eviction write"
    slots[s].state = EVICTING
    & forall p: pixel_t do slots[s].finished[p] endforall
  ==>
  var t: tile_t;
  begin
    assert !slots[s].write_pending & !axi_write[s].valid "second write outstanding on one slot";
    t := slots[s].tile;
    axi_write[s].valid := true;
    axi_write[s].tile := t;
    axi_write[s].done := false;
    axi_write[s].heads := slots[s].heads;
    free_slot(s);
    slots[s].write_pending := true;
    slots[s].write_tile := t;
    if miss_active & miss_slot = s then
      slots[s].state := CLAIMED;
      slots[s].tile := miss_tile;
      miss_active := false;
      undefine miss_slot;
      undefine miss_tile;
    endif;
  endrule;

  -- Fill engine
  rule "issue fill read"
    slots[s].state = CLAIMED
    & !refill_blocked(s)
  ==>
    assert !axi_read[s].valid "second read outstanding on one slot";
    axi_read[s].valid := true;
    axi_read[s].tile := slots[s].tile;
    axi_read[s].done := false;
    slots[s].state := FILLING;
  endrule;
endruleset;

ruleset s: slot_t; p: pixel_t do
  rule "issue fill"
    slots[s].state = LANDING & !slots[s].issued[p] & !lane_op[p].valid
  ==>
    lane_op[p].valid := true;
    lane_op[p].kind := FILL;
    lane_op[p].slot := s;
    lane_op[p].tile := slots[s].tile;
    lane_op[p].head := slots[s].heads[p];
    entries[s][p].count := 0;
    slots[s].issued[p] := true;
    if forall q: pixel_t do slots[s].issued[q] endforall then
      slots[s].state := RESIDENT;
      for q: pixel_t do
        slots[s].issued[q] := false;
      endfor;
      undefine slots[s].heads;
    endif;
  endrule;
endruleset;

-- Lane write-back

ruleset p: pixel_t do
  rule "lane write-back"
    lane_op[p].valid
  ==>
  var s: slot_t;
      t: tile_t;
  begin
    s := lane_op[p].slot;
    t := lane_op[p].tile;
    switch lane_op[p].kind
    case APPEND:
      assert (slots[s].state = RESIDENT | slots[s].state = LANDING) & slots[s].tile = t
        "fragment appended into a slot of another tile";
      assert lane_op[p].seq = appended[t][p] "fragment appended out of arrival order";
      appended[t][p] := appended[t][p] + 1;
      if lane_op[p].spill then
        write_node(lane_op[p].index, t, p, entries[s][p].first, CAPACITY, entries[s][p].head);
        entries[s][p].head := lane_op[p].index;
        entries[s][p].first := lane_op[p].seq;
      elsif lane_op[p].count = 0 then
        entries[s][p].first := lane_op[p].seq;
      endif;
    case FILL:
      entries[s][p].head := lane_op[p].head;
      undefine entries[s][p].first;
    case EVICT:
      assert slots[s].state = EVICTING & slots[s].tile = t "evict of a slot not being evicted";
      if lane_op[p].spill then
        write_node(lane_op[p].index, t, p, entries[s][p].first, lane_op[p].count, entries[s][p].head);
        entries[s][p].head := lane_op[p].index;
      endif;
      slots[s].heads[p] := entries[s][p].head;
      slots[s].finished[p] := true;
      undefine entries[s][p].first;
      undefine entries[s][p].head;
    endswitch;
    clear_op(p);
  endrule;
endruleset;

-- AXI slave and L2

ruleset s: slot_t do
  rule "L2 serves read"
    axi_read[s].valid & !axi_read[s].done
  ==>
    axi_read[s].heads := l2_head[axi_read[s].tile];
    axi_read[s].done := true;
  endrule;

  rule "R beats to bank"
    axi_read[s].valid & axi_read[s].done
  ==>
    assert slots[s].state = FILLING "fill data for a slot with no read outstanding";
    slots[s].heads := axi_read[s].heads;
    slots[s].state := LANDING;
    clear_axi(axi_read[s]);
  endrule;

  rule "L2 commits write"
    axi_write[s].valid & !axi_write[s].done
  ==>
    l2_head[axi_write[s].tile] := axi_write[s].heads;
    axi_write[s].done := true;
  endrule;

  rule "B response to bank"
    axi_write[s].valid & axi_write[s].done
  ==>
    assert slots[s].write_pending "write acknowledge with no write outstanding";
    slots[s].write_pending := false;
    undefine slots[s].write_tile;
    clear_axi(axi_write[s]);
  endrule;
endruleset;

-- Flush

rule "software requests flush"
  !flush_requested & !frame_done
==>
  flush_requested := true;
endrule;

rule "stat_busy reaches the top"
  !STATUS_WITH_CREDITS & busy_seen != bank_busy()
==>
  busy_seen := bank_busy();
endrule;

rule "top sends cfg_flush"
  flush_requested & !flush_sent & crossbar_empty()
  & (STATUS_WITH_CREDITS & !bank_busy() | !STATUS_WITH_CREDITS & !busy_seen)
==>
  assert !bank_holds_work() "cfg_flush while the bank holds a fragment or a fill";
  flush_sent := true;
  for s: slot_t do
    if slots[s].state = RESIDENT then
      slots[s].flush_marked := true;
    endif;
  endfor;
endrule;

ruleset s: slot_t do
  rule "flush evicts a tile"
    flush_sent & slots[s].flush_marked & slots[s].state = RESIDENT & !evicting_any()
    & (!VICTIM_WAITS_ACK | !slots[s].write_pending)
  ==>
    slots[s].flush_marked := false;
    slots[s].state := EVICTING;
  endrule;
endruleset;

rule "idle after flush"
  flush_sent & !frame_done
  & forall s: slot_t do
      slots[s].state = FREE & !slots[s].write_pending & !axi_read[s].valid & !axi_write[s].valid
    endforall
==>
  assert !bank_holds_work() "idle with work in the bank";
  assert lists_complete() "a pixel list in L2 is broken after the flush";
  frame_done := true;
endrule;

-- Pool exhaustion: software sees EXHAUSTED and IDX_WAIT and resets the core
rule "core reset after exhaustion"
  !frame_done & index_starved()
==>
  start_frame();
  frame_done := true;
  frame_lost := true;
endrule;

rule "next frame"
  frame_done
==>
  start_frame();
endrule;

-- Properties

invariant "a tile is resident in at most one slot"
  forall a: slot_t do forall b: slot_t do
    (a != b & slots[a].state != FREE & slots[b].state != FREE) -> slots[a].tile != slots[b].tile
  endforall endforall;

invariant "an evicted tile is not read before its write is acknowledged"
  forall s: slot_t do
    axi_read[s].valid & !axi_read[s].done -> !write_outstanding(axi_read[s].tile) | !REFILL_CHECKS_ALL_SLOTS
  endforall;

invariant "queued fragments belong to a slot being filled or landed"
  forall q: queue_pos_t do
    q < queue_count -> (slots[queue[q].slot].state != FREE & slots[queue[q].slot].state != EVICTING
                        & slots[queue[q].slot].tile = queue[q].fragment.tile)
  endforall;

liveness "every frame ends" frame_done;
