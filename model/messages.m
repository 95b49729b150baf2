-- Oligoclase-DFA message model: front, top, two walkers and one cache set

const
  -- Broken rule for showing that the model fails, 0 for the design
  --   1  fill reads the key from its slot when it writes (no R4 copy)
  --   2  flush marks no miss or fill (no D3 marking)
  --   3  lookups between flush write and sweep end may hit (no D3 forced miss)
  --   4  context returns its result with beats still in flight (no D4 drain)
  --   5  westward merges alternate between through and own traffic (R1)
  --   6  a flush written during a flush marks nothing
  BROKEN: 0;

  -- Scope of one run, because both halves together take far more than five minutes
  --   0  cache: one-beat scans and flush writes
  --   1  walks: scans of 1, 3 and over 3 beats, two contexts in walker 1, no flush write
  SCOPE: 0;

  -- The R1 collision needs three messages on one westward channel, so a third slot
  SLOTS: (BROKEN = 5) ? 3 : 2;
  WALKERS: 2;
  CONTEXTS: 2;
  SECOND_CONTEXT: SCOPE = 1;
  WAYS: 2;
  FLOWS: 2;
  FILL_DEPTH: 1;

  -- Beat indices 0 to 2 stand for 0 to 7, so beat 2 without last breaks the bound
  BEATS: 3;

  OWN_REQUESTS: 2 * CONTEXTS;
  OWN_RESULTS: CONTEXTS;
  BEATS_IN_FLIGHT: 3;
  BEAT_QUEUE_DEPTH: 2 * CONTEXTS * WALKERS;

type
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  walker_t: 0..WALKERS-1;
  context_id_t: 0..CONTEXTS-1;
  way_t: 0..WAYS-1;
  flow_t: 0..FLOWS-1;
  index_t: 0..BEATS-1;
  beat_count_t: 0..BEATS;

  -- Scan length in beats; BEATS + 1 means beat BEATS-1 arrives without last
  scan_t: 1..BEATS+1;

  -- Generation bit that tells the headers of one slot apart
  generation_t: boolean;

  -- Ghost identity of a result: the flow it was walked for, and whether a flush followed its lookup
  result_t: record
    flow: flow_t;
    old: boolean;
  end;

  front_slot_t: record
    busy: boolean;
    generation: generation_t;
    scan: scan_t;
  end;

  rob_state_t: enum { Free, Key, Walk, Ready };
  rob_t: record
    state: rob_state_t;
    generation: generation_t;
    flow: flow_t;
    enable: boolean;
    hit: boolean;
    result: result_t;
    nofill: boolean;
    old: boolean;
    walker: walker_t;
    context: context_id_t;
  end;

  way_entry_t: record
    valid: boolean;
    tag: flow_t;
    result: result_t;
  end;

  fill_t: record
    key: flow_t;
    result: result_t;
    slot: slot_t;
    nofill: boolean;
  end;

  flush_t: enum { FlushIdle, FlushPending };

  context_state_t: enum { Idle, Walking };
  context_t: record
    state: context_state_t;
    slot: slot_t;
    generation: generation_t;
    expect: beat_count_t;
    arrived: beat_count_t;
    used: beat_count_t;
    last: boolean;
    done: boolean;
  end;

  beat_t: record
    slot: slot_t;
    generation: generation_t;
    index: index_t;
    last: boolean;
  end;

  request_t: record
    valid: boolean;
    walker: walker_t;
    context: context_id_t;
    slot: slot_t;
    generation: generation_t;
    index: index_t;
  end;

  result_message_t: record
    valid: boolean;
    walker: walker_t;
    context: context_id_t;
    slot: slot_t;
    generation: generation_t;
  end;

var
  -- Front
  front_slot: array [slot_t] of front_slot_t;
  front_head: slot_t;
  front_count: slot_count_t;
  beat_queue: array [walker_t] of array [context_id_t] of array [0..1] of request_t;
  beat_queue_count: array [walker_t] of array [context_id_t] of 0..2;

  -- Top
  rob: array [slot_t] of rob_t;
  rob_head: slot_t;
  lookup_next: slot_t;
  free_context: array [walker_t] of array [context_id_t] of boolean;
  cache: array [way_t] of way_entry_t;
  victim: way_t;
  fill_queue: array [0..FILL_DEPTH-1] of fill_t;
  fill_count: 0..FILL_DEPTH;
  flush: flush_t;

  -- Walkers and chains
  context: array [walker_t] of array [context_id_t] of context_t;
  beats: array [walker_t] of array [context_id_t] of array [0..BEATS_IN_FLIGHT-1] of beat_t;
  beat_count: array [walker_t] of array [context_id_t] of 0..BEATS_IN_FLIGHT;
  own_request: array [walker_t] of array [0..OWN_REQUESTS-1] of request_t;
  own_request_count: array [walker_t] of 0..OWN_REQUESTS;
  own_result: array [walker_t] of array [0..OWN_RESULTS-1] of result_message_t;
  own_result_count: array [walker_t] of 0..OWN_RESULTS;
  request_link: array [walker_t] of request_t;
  result_link: array [walker_t] of result_message_t;
  merge_turn: boolean;

-- Walker 0 uses one context, walker 1 both, to keep the state count down
function ContextUsed(w: walker_t; c: context_id_t): boolean;
begin
  return c = 0 | (w = WALKERS-1 & SECOND_CONTEXT);
end;

function BeatLast(scan: scan_t; index: index_t): boolean;
begin
  return index + 1 = scan;
end;

function CacheHolds(flow: flow_t): boolean;
begin
  return exists w: way_t do cache[w].valid & cache[w].tag = flow end;
end;

-- Beats travel east in order for each context
procedure BeatPush(w: walker_t; c: context_id_t; b: beat_t);
begin
  if beat_count[w][c] = BEATS_IN_FLIGHT then
    error "more beats in flight than a context can take";
  end;
  beats[w][c][beat_count[w][c]] := b;
  beat_count[w][c] := beat_count[w][c] + 1;
end;

procedure FillPop();
begin
  for i := 0 to FILL_DEPTH-1 do
    if i < FILL_DEPTH-1 then
      fill_queue[i] := fill_queue[i+1];
    end;
  end;
  undefine fill_queue[FILL_DEPTH-1];
  fill_count := fill_count - 1;
end;

-- Result arrives at the top

procedure TopResult(m: result_message_t);
var entry: fill_t;
begin
  if rob[m.slot].state != Walk then
    error "result for a slot that waits for none";
  end;
  if rob[m.slot].walker != m.walker | rob[m.slot].context != m.context |
     rob[m.slot].generation != m.generation then
    error "result from a walk of another header";
  end;
  if free_context[m.walker][m.context] then
    error "result from a context that the top holds free";
  end;
  free_context[m.walker][m.context] := true;

  rob[m.slot].state := Ready;
  rob[m.slot].hit := false;
  rob[m.slot].result.flow := rob[m.slot].flow;
  rob[m.slot].result.old := rob[m.slot].old;

  -- Key and result are copied now, so a reused slot cannot change the fill
  if !rob[m.slot].nofill & fill_count < FILL_DEPTH then
    entry.key := rob[m.slot].flow;
    entry.result := rob[m.slot].result;
    entry.slot := m.slot;
    entry.nofill := false;
    fill_queue[fill_count] := entry;
    fill_count := fill_count + 1;
  end;
end;

-- Beat request arrives at the front

procedure FrontRequest(m: request_t);
var total: 0..BEAT_QUEUE_DEPTH*2;
begin
  total := 0;
  for w: walker_t do
    for c: context_id_t do
      total := total + beat_queue_count[w][c];
    end;
  end;
  if total = BEAT_QUEUE_DEPTH | beat_queue_count[m.walker][m.context] = 2 then
    error "beat queue overflow";
  end;
  beat_queue[m.walker][m.context][beat_queue_count[m.walker][m.context]] := m;
  beat_queue_count[m.walker][m.context] := beat_queue_count[m.walker][m.context] + 1;
end;

-- Parser and front

ruleset flow: flow_t; enable: boolean; scan: scan_t do
  rule "header"
    front_count < SLOTS & (enable | (flow = 0 & scan = 1)) &
    (SCOPE = 1 ? scan != 2 : scan = 1)
  ==>
  var s: slot_t;
  begin
    s := (front_head + front_count) % SLOTS;
    if front_slot[s].busy then
      error "header takes a busy slot";
    end;
    front_slot[s].busy := true;
    front_slot[s].generation := !front_slot[s].generation;
    front_slot[s].scan := scan;
    front_count := front_count + 1;

    -- Key message
    if rob[s].state != Free then
      error "key message for a slot that the top still holds";
    end;
    rob[s].state := Key;
    rob[s].generation := front_slot[s].generation;
    rob[s].flow := flow;
    rob[s].enable := enable;
  end;
end;

-- Requests of different contexts may be served in any order, which covers the front's FIFO
ruleset w: walker_t; c: context_id_t do
  rule "serve beat request"
    beat_queue_count[w][c] > 0
  ==>
  var m: request_t;
  var b: beat_t;
  begin
    m := beat_queue[w][c][0];
    beat_queue[w][c][0] := beat_queue[w][c][1];
    undefine beat_queue[w][c][1];
    beat_queue_count[w][c] := beat_queue_count[w][c] - 1;

    if !front_slot[m.slot].busy | front_slot[m.slot].generation != m.generation then
      error "beat request for a slot of another header";
    end;
    b.slot := m.slot;
    b.generation := m.generation;
    b.index := m.index;
    b.last := BeatLast(front_slot[m.slot].scan, m.index);
    BeatPush(w, c, b);
  end;
end;

-- Top: lookup, dispatch, fill, flush, output

-- A disabled profile skips lookup, walk and fill
rule "lookup disabled profile"
  rob[lookup_next].state = Key & !rob[lookup_next].enable
==>
begin
  rob[lookup_next].state := Ready;
  rob[lookup_next].hit := false;
  rob[lookup_next].nofill := true;
  rob[lookup_next].old := false;
  lookup_next := (lookup_next + 1) % SLOTS;
end;

rule "lookup hit"
  rob[lookup_next].state = Key & rob[lookup_next].enable &
  (flush = FlushIdle | BROKEN = 3) & CacheHolds(rob[lookup_next].flow)
==>
begin
  for w: way_t do
    if cache[w].valid & cache[w].tag = rob[lookup_next].flow then
      if cache[w].result.flow != rob[lookup_next].flow then
        error "hit returns the result of another flow";
      end;
      if cache[w].result.old then
        error "hit returns a result from before the flush";
      end;
      rob[lookup_next].result := cache[w].result;
      victim := (w + 1) % WAYS;
    end;
  end;
  rob[lookup_next].state := Ready;
  rob[lookup_next].hit := true;
  rob[lookup_next].nofill := true;
  rob[lookup_next].old := false;
  lookup_next := (lookup_next + 1) % SLOTS;
end;

-- Any free context may take a miss, which covers the most-free choice
ruleset w: walker_t; c: context_id_t do
  rule "lookup miss and dispatch"
    ContextUsed(w, c) & free_context[w][c] &
    rob[lookup_next].state = Key & rob[lookup_next].enable &
    !((flush = FlushIdle | BROKEN = 3) & CacheHolds(rob[lookup_next].flow))
  ==>
  var s: slot_t;
  var b: beat_t;
  begin
    s := lookup_next;
    rob[s].state := Walk;
    rob[s].walker := w;
    rob[s].context := c;
    rob[s].nofill := false;
    rob[s].old := false;
    free_context[w][c] := false;
    lookup_next := (lookup_next + 1) % SLOTS;

    -- Dispatch reaches the context ahead of its beats, so it is taken at once here
    if !front_slot[s].busy | front_slot[s].generation != rob[s].generation then
      error "dispatch for a slot of another header";
    end;
    if context[w][c].state != Idle then
      error "dispatch to a busy context";
    end;
    context[w][c].state := Walking;
    context[w][c].slot := s;
    context[w][c].generation := rob[s].generation;
    context[w][c].expect := 1;
    context[w][c].arrived := 0;
    context[w][c].used := 0;
    context[w][c].last := false;
    context[w][c].done := false;

    -- Front pushes beat 0, and beat 1 unless beat 0 is last
    b.slot := s;
    b.generation := rob[s].generation;
    b.index := 0;
    b.last := BeatLast(front_slot[s].scan, 0);
    BeatPush(w, c, b);
    if !b.last then
      b.index := 1;
      b.last := BeatLast(front_slot[s].scan, 1);
      BeatPush(w, c, b);
    end;
  end;
end;

-- Queued fills of headers looked up after a flush write wait for its sweep
rule "fill"
  fill_count > 0 & (fill_queue[0].nofill | flush = FlushIdle)
==>
var entry: fill_t;
var key: flow_t;
var target: way_t;
begin
  entry := fill_queue[0];
  FillPop();
  if !entry.nofill then
    key := entry.key;
    if BROKEN = 1 & rob[entry.slot].state != Free then
      key := rob[entry.slot].flow;
    end;

    -- Way that holds the tag, else the victim
    target := victim;
    for w: way_t do
      if cache[w].valid & cache[w].tag = key then
        target := w;
      end;
    end;
    cache[target].valid := true;
    cache[target].tag := key;
    cache[target].result := entry.result;
    victim := (target + 1) % WAYS;
  end;
end;

rule "flush write"
  SCOPE = 0
==>
begin
  -- Ghost: every result that exists now is from before the flush
  for s: slot_t do
    if rob[s].state = Walk | rob[s].state = Ready then
      rob[s].old := true;
    end;
  end;
  for i := 0 to FILL_DEPTH-1 do
    if i < fill_count then
      fill_queue[i].result.old := true;
    end;
  end;
  for w: way_t do
    if cache[w].valid then
      cache[w].result.old := true;
    end;
  end;

  -- Misses in flight and queued fills are not to be filled
  if BROKEN != 2 & !(BROKEN = 6 & flush = FlushPending) then
    for s: slot_t do
      if rob[s].state = Walk then
        rob[s].nofill := true;
      end;
    end;
    for i := 0 to FILL_DEPTH-1 do
      if i < fill_count then
        fill_queue[i].nofill := true;
      end;
    end;
  end;
  flush := FlushPending;
end;

-- Fills are atomic here, so the fill stage is always empty when the sweep starts
rule "sweep"
  flush = FlushPending
==>
begin
  for w: way_t do
    undefine cache[w];
    cache[w].valid := false;
  end;
  flush := FlushIdle;
end;

-- Output and retire; the retire reaches the front before its next header is taken
rule "output result"
  rob[rob_head].state = Ready
==>
begin
  if front_head != rob_head | front_slot[front_head].generation != rob[rob_head].generation then
    error "result leaves out of header order";
  end;
  if rob[rob_head].enable then
    if rob[rob_head].result.flow != rob[rob_head].flow then
      error "result of another flow";
    end;
  elsif rob[rob_head].hit then
    error "disabled profile returns a hit";
  end;
  undefine rob[rob_head];
  rob[rob_head].state := Free;
  rob_head := (rob_head + 1) % SLOTS;

  if front_count = 0 | !front_slot[front_head].busy then
    error "retire with no slot in use";
  end;
  front_slot[front_head].busy := false;
  undefine front_slot[front_head].scan;
  front_head := (front_head + 1) % SLOTS;
  front_count := front_count - 1;
end;

-- Walker contexts

ruleset w: walker_t; c: context_id_t do
  alias x: context[w][c] do

    rule "context takes a beat"
      beat_count[w][c] > 0
    ==>
    var b: beat_t;
    begin
      b := beats[w][c][0];
      for i := 0 to BEATS_IN_FLIGHT-2 do
        beats[w][c][i] := beats[w][c][i+1];
      end;
      undefine beats[w][c][BEATS_IN_FLIGHT-1];
      beat_count[w][c] := beat_count[w][c] - 1;

      if x.state = Idle then
        error "beat for an idle context";
      end;
      if b.slot != x.slot | b.generation != x.generation then
        error "beat of another walk";
      end;
      if b.index != x.arrived then
        error "beat out of order";
      end;
      x.arrived := x.arrived + 1;
      x.last := b.last;
      if b.index = 0 & !b.last then
        x.expect := 2;
      end;
    end;

    -- Byte steps of one beat; a continuation chain past its bound ends the walk at once
    ruleset abort: boolean do
      rule "walk a beat"
        x.state = Walking & !x.done & x.used < x.arrived
      ==>
      begin
        if abort then
          x.done := true;
        elsif x.last & x.used + 1 = x.arrived then
          x.done := true;
        elsif x.used = BEATS-1 then
          x.done := true;
        else
          x.used := x.used + 1;
        end;
      end;
    end;

    -- Ask for beat k+2 once beat k is used and beat k+1 is in without last
    rule "request a beat"
      x.state = Walking & !x.done &
      x.expect >= 2 & x.expect <= BEATS-1 &
      x.arrived = x.expect & x.used + 1 >= x.expect & !x.last &
      own_request_count[w] < OWN_REQUESTS
    ==>
    var m: request_t;
    begin
      m.valid := true;
      m.walker := w;
      m.context := c;
      m.slot := x.slot;
      m.generation := x.generation;
      m.index := x.expect;
      own_request[w][own_request_count[w]] := m;
      own_request_count[w] := own_request_count[w] + 1;
      x.expect := x.expect + 1;
    end;

    -- The result waits until every beat sent or asked for has arrived
    rule "return result"
      x.state = Walking & x.done &
      (x.arrived = x.expect | BROKEN = 4) &
      own_result_count[w] < OWN_RESULTS
    ==>
    var m: result_message_t;
    begin
      m.valid := true;
      m.walker := w;
      m.context := c;
      m.slot := x.slot;
      m.generation := x.generation;
      own_result[w][own_result_count[w]] := m;
      own_result_count[w] := own_result_count[w] + 1;
      undefine x;
      x.state := Idle;
    end;

  end;
end;

-- Westward chains, one register a walker, all moving in one clock

function WestBusy(): boolean;
begin
  return exists w: walker_t do
    request_link[w].valid | result_link[w].valid |
    own_request_count[w] > 0 | own_result_count[w] > 0
  end;
end;

rule "westward cycle"
  WestBusy()
==>
var request_next: array [walker_t] of request_t;
var result_next: array [walker_t] of result_message_t;
var request_held: array [walker_t] of boolean;
var result_held: array [walker_t] of boolean;
var own_turn: boolean;
begin
  -- Front and top take what leaves walker 0
  if request_link[0].valid then
    FrontRequest(request_link[0]);
  end;
  if result_link[0].valid then
    TopResult(result_link[0]);
  end;

  for w: walker_t do
    undefine request_next[w];
    request_next[w].valid := false;
    undefine result_next[w];
    result_next[w].valid := false;
    request_held[w] := false;
    result_held[w] := false;
  end;

  -- Through traffic first, and a walker's own message only when none arrives
  for w: walker_t do
    own_turn := BROKEN = 5 & merge_turn;

    if w < WALKERS-1 & request_link[w+1].valid & !(own_turn & own_request_count[w] > 0) then
      request_next[w] := request_link[w+1];
    else
      if w < WALKERS-1 & request_link[w+1].valid then
        request_held[w+1] := true;
      end;
      if own_request_count[w] > 0 then
        request_next[w] := own_request[w][0];
        for i := 0 to OWN_REQUESTS-2 do
          own_request[w][i] := own_request[w][i+1];
        end;
        undefine own_request[w][OWN_REQUESTS-1];
        own_request_count[w] := own_request_count[w] - 1;
      end;
    end;

    if w < WALKERS-1 & result_link[w+1].valid & !(own_turn & own_result_count[w] > 0) then
      result_next[w] := result_link[w+1];
    else
      if w < WALKERS-1 & result_link[w+1].valid then
        result_held[w+1] := true;
      end;
      if own_result_count[w] > 0 then
        result_next[w] := own_result[w][0];
        for i := 0 to OWN_RESULTS-2 do
          own_result[w][i] := own_result[w][i+1];
        end;
        undefine own_result[w][OWN_RESULTS-1];
        own_result_count[w] := own_result_count[w] - 1;
      end;
    end;
  end;

  -- A held message stays in its link register, which has no backpressure
  for w: walker_t do
    if request_held[w] then
      if request_next[w].valid then
        error "beat request lost at a westward merge";
      end;
      request_next[w] := request_link[w];
    end;
    if result_held[w] then
      if result_next[w].valid then
        error "result lost at a westward merge";
      end;
      result_next[w] := result_link[w];
    end;
  end;

  request_link := request_next;
  result_link := result_next;
  if BROKEN = 5 then
    merge_turn := !merge_turn;
  end;
end;

startstate "reset"
begin
  undefine front_slot;
  for s: slot_t do
    front_slot[s].busy := false;
    front_slot[s].generation := false;
  end;
  front_head := 0;
  front_count := 0;

  undefine rob;
  for s: slot_t do
    rob[s].state := Free;
  end;
  rob_head := 0;
  lookup_next := 0;
  undefine cache;
  for w: way_t do
    cache[w].valid := false;
  end;
  victim := 0;
  undefine fill_queue;
  fill_count := 0;
  flush := FlushIdle;

  undefine beat_queue;
  undefine context;
  undefine beats;
  undefine own_request;
  undefine own_result;
  undefine request_link;
  undefine result_link;
  for w: walker_t do
    for c: context_id_t do
      free_context[w][c] := true;
      context[w][c].state := Idle;
      beat_count[w][c] := 0;
      beat_queue_count[w][c] := 0;
    end;
    own_request_count[w] := 0;
    own_result_count[w] := 0;
    request_link[w].valid := false;
    result_link[w].valid := false;
  end;
  merge_turn := false;
end;

-- Properties

invariant "a set never holds one tag twice"
  forall a: way_t do forall b: way_t do
    a = b | !cache[a].valid | !cache[b].valid | cache[a].tag != cache[b].tag
  end end;

invariant "no result from before a flush stays cached after its sweep"
  flush = FlushPending | forall w: way_t do !cache[w].valid | !cache[w].result.old end;

invariant "a busy context belongs to the slot that waits for it"
  forall w: walker_t do forall c: context_id_t do
    context[w][c].state = Idle |
    (rob[context[w][c].slot].state = Walk & rob[context[w][c].slot].walker = w &
     rob[context[w][c].slot].context = c &
     rob[context[w][c].slot].generation = context[w][c].generation)
  end end;

liveness "every header can retire"
  front_count = 0 & fill_count = 0 & flush = FlushIdle;
