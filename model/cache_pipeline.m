-- Oligoclase-DFA flow cache and reorder buffer, one clock cycle a rule

const
  -- Broken rule for showing that the model fails, 0 for the design
  --   1  fill takes the key from its slot when it merges (no R4 copy)
  --   2  lookups between flush write and sweep end read the cache (no D3 forced miss)
  --   3  the lookup comparing in the flush cycle is not forced to miss
  --   4  sweep starts without waiting for the fill writer, whose fill is not marked (R5)
  --   5  fill writes the victim without looking for its tag
  BROKEN: 0;

  SLOTS: 2;
  WAYS: 2;
  FLOWS: 3;
  FILL_DEPTH: 2;

  -- The front sends at most one key every four cycles
  KEY_GAP: 4;

type
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  way_t: 0..WAYS-1;
  flow_t: 0..FLOWS-1;

  -- Key input: 0 none, 1 to FLOWS an enabled flow, FLOWS+1 a disabled profile
  key_input_t: 0..FLOWS+1;

  -- Walker result input: 0 none, s+1 for slot s
  result_input_t: 0..SLOTS;

  -- Ghost identity of a result: its flow, and whether its lookup came before a flush write
  result_t: record
    flow: flow_t;
    old: boolean;
  end;

  way_entry_t: record
    valid: boolean;
    tag: flow_t;
    result: result_t;
  end;
  set_t: array [way_t] of way_entry_t;

  rob_state_t: enum { Free, Lookup, Miss, Ready, Out };
  rob_t: record
    state: rob_state_t;
    flow: flow_t;
    enable: boolean;
    hit: boolean;
    result: result_t;
    nofill: boolean;
    old: boolean;
  end;

  -- Lookup stages: SRAM read (edge 3), then compare (edge 4)
  read_stage_t: record
    valid: boolean;
    slot: slot_t;
    flow: flow_t;
  end;
  compare_stage_t: record
    valid: boolean;
    slot: slot_t;
    hit: boolean;
    result: result_t;
    nofill: boolean;
  end;

  output_t: record
    valid: boolean;
    slot: slot_t;
    hit: boolean;
    result: result_t;
  end;

  fill_t: record
    key: flow_t;
    result: result_t;
    slot: slot_t;
    nofill: boolean;
  end;

  -- Fill writer: read the set, register and merge, write back when the port is free
  writer_stage_t: enum { WriterIdle, WriterRead, WriterWrite };
  writer_t: record
    stage: writer_stage_t;
    fill: fill_t;
    word: set_t;
    way: way_t;
  end;

  flush_t: enum { FlushIdle, FlushPending };

var
  cache: set_t;
  victim: way_t;
  sram_out: set_t;
  read_stage: read_stage_t;
  compare_stage: compare_stage_t;
  rob: array [slot_t] of rob_t;
  rob_head: slot_t;
  in_use: slot_count_t;
  output: output_t;
  fill_queue: array [0..FILL_DEPTH-1] of fill_t;
  fill_count: 0..FILL_DEPTH;
  writer: writer_t;
  flush: flush_t;
  key_wait: 0..KEY_GAP-1;

procedure FillPop();
begin
  for i := 0 to FILL_DEPTH-2 do
    fill_queue[i] := fill_queue[i+1];
  end;
  undefine fill_queue[FILL_DEPTH-1];
  fill_count := fill_count - 1;
end;

procedure Sweep();
begin
  for w: way_t do
    undefine cache[w];
    cache[w].valid := false;
  end;
  flush := FlushIdle;
end;

procedure MarkSetOld(var word: set_t);
begin
  for w: way_t do
    if !isundefined(word[w].valid) then
      if word[w].valid then
        word[w].result.old := true;
      end;
    end;
  end;
end;

ruleset key_in: key_input_t; result_in: result_input_t; flush_in: boolean; ready_in: boolean do
rule "cycle"
  (key_in = 0 | (key_wait = 0 & in_use < SLOTS)) &
  (result_in = 0 | rob[(result_in + SLOTS - 1) % SLOTS].state = Miss) &
  (output.valid | !ready_in)
==>
var
  head: slot_t;
  count: slot_count_t;
  was_read: read_stage_t;
  was_compare: compare_stage_t;
  was_output: output_t;
  was_writer: writer_t;
  was_flush: flush_t;
  was_sram: set_t;
  flush_active: boolean;
  forced: boolean;
  hit: boolean;
  port_busy: boolean;
  new_slot: slot_t;
  s: slot_t;
  key: flow_t;
  entry: fill_t;
begin
  head := rob_head;
  count := in_use;
  was_read := read_stage;
  was_compare := compare_stage;
  was_output := output;
  was_writer := writer;
  was_flush := flush;
  was_sram := sram_out;
  flush_active := was_flush = FlushPending | flush_in;
  port_busy := false;
  undefine new_slot;

  -- Output register: transfer, then a bubble before the next load
  if ready_in then
    if output.slot != rob_head | rob[output.slot].state != Out then
      error "result leaves out of header order";
    end;
    if rob[output.slot].enable & output.result.flow != rob[output.slot].flow then
      error "result of another flow";
    end;
    undefine rob[rob_head];
    rob[rob_head].state := Free;
    rob_head := (rob_head + 1) % SLOTS;
    in_use := in_use - 1;
    undefine output;
    output.valid := false;
  end;

  -- Compare stage result: bypass to the output register for the head, else into the buffer
  if was_compare.valid then
    s := was_compare.slot;
    if was_compare.hit & s = head & !was_output.valid then
      output.valid := true;
      output.slot := s;
      output.hit := true;
      output.result := was_compare.result;
      rob[s].state := Out;
    elsif was_compare.hit then
      rob[s].state := Ready;
      rob[s].hit := true;
      rob[s].result := was_compare.result;
    else
      rob[s].state := Miss;
      rob[s].nofill := was_compare.nofill;
    end;
  end;
  if !was_output.valid & rob[head].state = Ready then
    output.valid := true;
    output.slot := head;
    output.hit := rob[head].hit;
    output.result := rob[head].result;
    rob[head].state := Out;
  end;

  -- Walker result: key and result go to the fill queue at once
  if result_in != 0 then
    s := result_in - 1;
    rob[s].state := Ready;
    rob[s].hit := false;
    rob[s].result.flow := rob[s].flow;
    rob[s].result.old := rob[s].old;
    if !rob[s].nofill & fill_count < FILL_DEPTH then
      entry.key := rob[s].flow;
      entry.result := rob[s].result;
      if BROKEN = 1 then
        entry.slot := s;
      else
        undefine entry.slot;
      end;
      entry.nofill := false;
      fill_queue[fill_count] := entry;
      fill_count := fill_count + 1;
    end;
  end;

  -- Compare: every lookup from the flush write until the sweep ends is a miss
  undefine compare_stage;
  compare_stage.valid := false;
  if was_read.valid then
    forced := flush_active;
    if BROKEN = 2 then
      forced := false;
    elsif BROKEN = 3 then
      forced := was_flush = FlushPending;
    end;
    hit := false;
    compare_stage.valid := true;
    compare_stage.slot := was_read.slot;
    compare_stage.nofill := false;
    if !forced then
      for w: way_t do
        if was_sram[w].valid & was_sram[w].tag = was_read.flow then
          if was_sram[w].result.flow != was_read.flow then
            error "hit returns the result of another flow";
          end;
          if was_sram[w].result.old | flush_in then
            error "result from before the flush hits after the flush write";
          end;
          hit := true;
          compare_stage.result := was_sram[w].result;
          victim := (w + 1) % WAYS;
        end;
      end;
    end;
    compare_stage.hit := hit;
  end;

  -- Key message: the lookup reads the set and takes the port
  undefine read_stage;
  read_stage.valid := false;
  undefine sram_out;
  if key_in != 0 then
    new_slot := (head + count) % SLOTS;
    if rob[new_slot].state != Free then
      error "key message for a slot that the buffer still holds";
    end;
    rob[new_slot].old := false;
    rob[new_slot].nofill := true;
    if key_in = FLOWS+1 then
      -- A disabled profile skips lookup, walk and fill
      rob[new_slot].state := Ready;
      rob[new_slot].enable := false;
      rob[new_slot].hit := false;
      rob[new_slot].result.flow := 0;
      rob[new_slot].result.old := false;
    else
      rob[new_slot].state := Lookup;
      rob[new_slot].enable := true;
      rob[new_slot].flow := key_in - 1;
      read_stage.valid := true;
      read_stage.slot := new_slot;
      read_stage.flow := key_in - 1;
      sram_out := cache;
      port_busy := true;
    end;
    in_use := in_use + 1;
    key_wait := KEY_GAP - 1;
  elsif key_wait > 0 then
    key_wait := key_wait - 1;
  end;

  -- The broken sweep goes ahead of the writer, as the plan had it before the review
  if BROKEN = 4 & was_flush = FlushPending & !port_busy then
    Sweep();
    port_busy := true;
  end;

  -- Fill writer, one fill at a time; the lookup has the port first
  if was_writer.stage = WriterRead then
    key := was_writer.fill.key;
    if BROKEN = 1 & rob[was_writer.fill.slot].state != Free then
      key := rob[was_writer.fill.slot].flow;
    end;
    if key != was_writer.fill.result.flow then
      error "fill writes the key of a reused slot";
    end;
    writer.word := was_sram;
    writer.way := victim;
    if BROKEN != 5 then
      for w: way_t do
        if was_sram[w].valid & was_sram[w].tag = key then
          writer.way := w;
        end;
      end;
    end;
    writer.word[writer.way].valid := true;
    writer.word[writer.way].tag := key;
    writer.word[writer.way].result := was_writer.fill.result;
    writer.stage := WriterWrite;
  elsif was_writer.stage = WriterWrite then
    if was_writer.fill.nofill then
      undefine writer;
      writer.stage := WriterIdle;
    elsif !port_busy then
      cache := was_writer.word;
      victim := (was_writer.way + 1) % WAYS;
      port_busy := true;
      undefine writer;
      writer.stage := WriterIdle;
    end;
  end;

  -- Sweep once the fill stage is empty
  if BROKEN != 4 & was_flush = FlushPending & !port_busy & was_writer.stage = WriterIdle then
    Sweep();
    port_busy := true;
  end;

  -- Next fill: marked ones are dropped, later ones wait for the sweep to end
  if was_writer.stage = WriterIdle & fill_count > 0 then
    if fill_queue[0].nofill then
      FillPop();
    elsif !flush_active & !port_busy then
      undefine writer;
      writer.stage := WriterRead;
      writer.fill := fill_queue[0];
      FillPop();
      sram_out := cache;
      port_busy := true;
    end;
  end;

  -- Flush write: mark what is in flight, then the ghost marks every result that exists
  -- A second flush restarts nothing but marks like the first
  if flush_in then
    if was_flush = FlushIdle then
      flush := FlushPending;
    end;
    if compare_stage.valid then
      compare_stage.nofill := true;
    end;
    for s2: slot_t do
      if rob[s2].state = Miss then
        rob[s2].nofill := true;
      end;
      if rob[s2].state != Free & !(rob[s2].state = Lookup & key_in != 0 & s2 = new_slot) then
        rob[s2].old := true;
      end;
    end;
    for i := 0 to FILL_DEPTH-1 do
      if i < fill_count then
        fill_queue[i].nofill := true;
        fill_queue[i].result.old := true;
      end;
    end;
    if writer.stage != WriterIdle then
      if BROKEN != 4 then
        writer.fill.nofill := true;
      end;
      writer.fill.result.old := true;
      if writer.stage = WriterWrite then
        MarkSetOld(writer.word);
      end;
    end;
    MarkSetOld(cache);
    MarkSetOld(sram_out);
  end;
end;
end;

startstate "reset"
begin
  undefine cache;
  for w: way_t do
    cache[w].valid := false;
  end;
  victim := 0;
  undefine sram_out;
  undefine read_stage;
  read_stage.valid := false;
  undefine compare_stage;
  compare_stage.valid := false;
  undefine rob;
  for s: slot_t do
    rob[s].state := Free;
  end;
  rob_head := 0;
  in_use := 0;
  undefine output;
  output.valid := false;
  undefine fill_queue;
  fill_count := 0;
  undefine writer;
  writer.stage := WriterIdle;
  flush := FlushIdle;
  key_wait := 0;
end;

-- Properties

invariant "a set never holds one tag twice"
  forall a: way_t do forall b: way_t do
    a = b | !cache[a].valid | !cache[b].valid | cache[a].tag != cache[b].tag
  end end;

invariant "no result from before a flush stays cached after its sweep"
  flush = FlushPending | forall w: way_t do !cache[w].valid | !cache[w].result.old end;

liveness "every header can retire"
  in_use = 0 & fill_count = 0 & writer.stage = WriterIdle & flush = FlushIdle;
