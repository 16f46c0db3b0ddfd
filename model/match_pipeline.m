-- Cycle model of the match array and merge pipeline, one rule per core clock

const
  ENTRIES: 2;
  KEYS: 2;
  COUNT: 2;
  GENERATIONS: 2;
  AGE_LIMIT: 2;
  DUPLICATES: 1;
  LOSSES: 0;
  RESETS: 0;
  RECOVERIES: 0;
  QUEUE: 2;

  -- seeded faults, each set true once to see its check fail
  FAULT_NO_CROSS_PORT: false;
  FAULT_NO_UPDATE_FORWARD: false;
  FAULT_NO_WRITEBACK_FORWARD: false;
  FAULT_NO_ADD_FORWARD: false;
  FAULT_RETIRE_UNDER_COMPARE: false;
  FAULT_NO_CONTEXT_CLEAR: false;
  FAULT_DUPLICATE_IGNORES_START: false;
  FAULT_NO_OPEN_TIMEOUT: false;

type
  port_t: 0..1;
  entry_t: 0..ENTRIES-1;
  entry_or_none_t: 0..ENTRIES;
  key_t: 0..KEYS-1;
  index_t: 0..COUNT-1;
  count_t: 0..COUNT;
  fragment_t: 0..KEYS*COUNT-1;
  choice_t: 0..KEYS*COUNT;
  copy_t: 0..1;
  generation_t: 0..GENERATIONS-1;
  age_t: 0..AGE_LIMIT;
  inflight_t: 0..4;
  epoch_t: 0..RESETS;
  fill_t: 0..QUEUE;

  entry_state_t: enum { E_FREE, E_OPEN, E_COMPLETE, E_DISCARD };
  page_state_t: enum { P_NONE, P_HELD, P_TAGGED };
  action_t: enum { ACCEPT, DUPLICATE, DISCARDED, NO_ENTRY };

  entry_rec: record
    state: entry_state_t;
    key: key_t;
    generation: generation_t;
    seen: array [index_t] of boolean;
    arrived: count_t;
    inflight: inflight_t;
    age: age_t;
    queued: boolean;
    started: boolean;
    sweep: boolean;
  end;

  -- port register and compare stage input
  request_rec: record
    valid: boolean;
    key: key_t;
    index: index_t;
    copy: copy_t;
  end;

  -- update stage register, written by the compare stage
  update_rec: record
    valid: boolean;
    key: key_t;
    index: index_t;
    copy: copy_t;
    hit: array [entry_t] of boolean;
    seen: boolean;
    forward: array [port_t] of boolean;
    forward_same: array [port_t] of boolean;
    cross: boolean;
    cross_same: boolean;
  end;

  context_rec: record
    generation: generation_t;
    merged: count_t;
    key: key_t;
    epoch: epoch_t;
    mask: array [index_t] of boolean;
    bad: boolean;
  end;

  descriptor_rec: record
    entry: entry_t;
    generation: generation_t;
    key: key_t;
    index: index_t;
    copy: copy_t;
    port: port_t;
  end;

  stage_rec: record
    valid: boolean;
    descriptor: descriptor_rec;
    context: context_rec;
    from_add: boolean;
    from_writeback: boolean;
  end;

  page_rec: record
    state: page_state_t;
    entry: entry_t;
  end;

var
  -- match array
  entries: array [entry_t] of entry_rec;
  port_register: array [port_t] of request_rec;
  update: array [port_t] of update_rec;
  last_entry: array [port_t] of entry_or_none_t;
  spare: array [0..1] of entry_or_none_t;
  sweep_out: entry_or_none_t;
  recover_in: boolean;

  -- merge
  contexts: array [entry_t] of context_rec;
  stage_b: stage_rec;
  stage_c: stage_rec;
  stage_d: stage_rec;
  priority: port_t;
  clear_pointer: entry_or_none_t;

  -- parsers, pages, reader
  cooldown: array [port_t] of boolean;
  queue_fill: array [port_t] of fill_t;
  queue: array [port_t] of array [0..QUEUE-1] of descriptor_rec;
  presented: array [port_t] of boolean;
  held: array [port_t] of boolean;
  pages: array [fragment_t] of array [copy_t] of page_rec;
  completion_fill: 0..ENTRIES;
  completions: array [0..ENTRIES-1] of entry_t;
  reading: boolean;
  read_index: index_t;

  -- environment
  sent: array [fragment_t] of 0..2;
  duplicates_left: 0..DUPLICATES;
  losses_left: 0..LOSSES;
  resets_left: 0..RESETS;
  recoveries_left: 0..RECOVERIES;
  epoch: epoch_t;
  rested: boolean;

function fragment_of(key: key_t; index: index_t): fragment_t;
begin
  return key * COUNT + index;
end;

function contexts_cleared(): boolean;
begin
  return clear_pointer = ENTRIES;
end;

procedure clear_request(var r: request_rec);
begin
  r.valid := false;
  undefine r.key;
  undefine r.index;
  undefine r.copy;
end;

procedure clear_update(var u: update_rec);
begin
  undefine u;
  u.valid := false;
end;

procedure clear_stage(var s: stage_rec);
begin
  undefine s;
  s.valid := false;
end;

procedure free_entry(var x: entry_rec);
var g: generation_t;
begin
  g := x.generation;
  undefine x;
  x.state := E_FREE;
  x.generation := g;
  x.inflight := 0;
  x.queued := false;
  x.started := false;
  x.sweep := false;
end;

procedure zero_context(var c: context_rec);
begin
  undefine c;
  c.generation := 0;
  c.merged := 0;
  for i: index_t do
    c.mask[i] := false;
  end;
  c.bad := false;
end;

procedure free_page(f: fragment_t; c: copy_t);
begin
  assert pages[f][c].state != P_NONE "page freed twice";
  pages[f][c].state := P_NONE;
  undefine pages[f][c].entry;
end;

procedure push_descriptor(p: port_t; e: entry_t; g: generation_t; k: key_t; i: index_t; c: copy_t);
begin
  assert queue_fill[p] < QUEUE "descriptor queue overflow";
  queue[p][queue_fill[p]].entry := e;
  queue[p][queue_fill[p]].generation := g;
  queue[p][queue_fill[p]].key := k;
  queue[p][queue_fill[p]].index := i;
  queue[p][queue_fill[p]].copy := c;
  queue[p][queue_fill[p]].port := p;
  queue_fill[p] := queue_fill[p] + 1;
end;

procedure pop_descriptor(p: port_t);
begin
  for s: 0..QUEUE-1 do
    if s + 1 < queue_fill[p] then
      queue[p][s] := queue[p][s + 1];
    end;
  end;
  queue_fill[p] := queue_fill[p] - 1;
  undefine queue[p][queue_fill[p]];
  presented[p] := false;
end;

procedure pop_completion();
begin
  for s: 0..ENTRIES-1 do
    if s + 1 < completion_fill then
      completions[s] := completions[s + 1];
    end;
  end;
  completion_fill := completion_fill - 1;
  undefine completions[completion_fill];
end;

procedure core_reset();
begin
  for e: entry_t do
    entries[e].generation := 0;
    free_entry(entries[e]);
  end;
  for p: port_t do
    clear_request(port_register[p]);
    clear_update(update[p]);
    last_entry[p] := ENTRIES;
    cooldown[p] := false;
    queue_fill[p] := 0;
    undefine queue[p];
    presented[p] := false;
    held[p] := false;
  end;
  spare[0] := 0;
  spare[1] := ENTRIES - 1;
  sweep_out := ENTRIES;
  recover_in := false;
  clear_stage(stage_b);
  clear_stage(stage_c);
  clear_stage(stage_d);
  priority := 0;
  if FAULT_NO_CONTEXT_CLEAR then
    clear_pointer := ENTRIES;
  else
    clear_pointer := 0;
  end;
  for f: fragment_t do
    for c: copy_t do
      pages[f][c].state := P_NONE;
      undefine pages[f][c].entry;
    end;
    sent[f] := 0;
  end;
  completion_fill := 0;
  undefine completions;
  reading := false;
  undefine read_index;
end;

startstate "power up"
begin
  for e: entry_t do
    zero_context(contexts[e]);
  end;
  duplicates_left := DUPLICATES;
  losses_left := LOSSES;
  resets_left := RESETS;
  recoveries_left := RECOVERIES;
  epoch := 0;
  rested := false;
  core_reset();
  clear_pointer := ENTRIES;
end;

-- a parser takes a header only with room for its descriptor, as credits guarantee
function room(p: port_t): boolean;
var used: 0..QUEUE+2;
begin
  used := queue_fill[p];
  if port_register[p].valid then
    used := used + 1;
  end;
  if update[p].valid then
    used := used + 1;
  end;
  return used < QUEUE;
end;

-- a fragment that the far side never sends
ruleset f: fragment_t do
  rule "lose"
    sent[f] = 0 & losses_left > 0
  ==>
  begin
    sent[f] := 2;
    losses_left := losses_left - 1;
  end;
end;

-- The far side and the parsers act between clocks: a header lands in a port register, at most
-- every other cycle and only with room for its descriptor, and a parser may hold back its
-- next descriptor for a cycle.
ruleset p: port_t; f: fragment_t do
  rule "header"
    !port_register[p].valid & !cooldown[p] & contexts_cleared() & sent[f] < 2 & room(p)
    & (sent[f] = 0 | duplicates_left > 0)
  ==>
  begin
    port_register[p].valid := true;
    port_register[p].key := f / COUNT;
    port_register[p].index := f % COUNT;
    port_register[p].copy := (sent[f] = 0) ? 0 : 1;
    pages[f][port_register[p].copy].state := P_HELD;
    if sent[f] = 1 then
      duplicates_left := duplicates_left - 1;
    end;
    sent[f] := sent[f] + 1;
  end;
end;

ruleset p: port_t do
  rule "hold descriptor"
    queue_fill[p] > 0 & !presented[p] & !held[p]
  ==>
  begin
    held[p] := true;
  end;
end;

rule "recovery request"
  recoveries_left > 0 & !recover_in
==>
begin
  recover_in := true;
  recoveries_left := recoveries_left - 1;
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  epoch := epoch + 1;
  core_reset();
end;

-- One core clock. The parameters are the reader moving or not and the age sweep visiting an
-- entry (none when ENTRIES).
ruleset reader_go: boolean; visit: entry_or_none_t do
rule "clock"
  (!reader_go | completion_fill > 0)
  & (visit = ENTRIES | entries[visit].state = E_OPEN | entries[visit].state = E_DISCARD)
==>
var old: array [entry_t] of entry_rec;
var register_file: array [entry_t] of context_rec;
var u: array [port_t] of update_rec;
var next_update: array [port_t] of update_rec;
var resolved: array [port_t] of entry_or_none_t;
var allocate: array [port_t] of boolean;
var action: array [port_t] of action_t;
var entry_seen: boolean;
var started_now: entry_or_none_t;
var done_now: entry_or_none_t;
var discard: array [entry_t] of boolean;
var accepts: array [entry_t] of 0..2;
var busy: array [entry_t] of boolean;
var compared: array [entry_t] of boolean;
var chosen: 0..2;
var d: descriptor_rec;
var base: context_rec;
var next_b: stage_rec;
var next_c: stage_rec;
var merge_done: entry_or_none_t;
var merge_complete: entry_or_none_t;
var merge_error: entry_or_none_t;
var victim: entry_or_none_t;
var free_now: array [entry_t] of boolean;
var found: 0..2;
var q: fragment_t;
var good: boolean;
var k: key_t;
var i: index_t;
var c: copy_t;
var e: entry_t;
var alloc_count: 0..2;
var new_entry: boolean;
var retire: boolean;
var h: choice_t;
var n: 0..COUNT;
var recover_now: boolean;
begin
  old := entries;
  recover_now := recover_in;
  register_file := contexts;
  u := update;
  for x: entry_t do
    discard[x] := false;
    accepts[x] := 0;
    busy[x] := false;
    compared[x] := false;
  end;

  -- reader, whose pulses the match array sees in the same cycle
  started_now := ENTRIES;
  done_now := ENTRIES;
  if reader_go & completion_fill > 0 then
    e := completions[0];
    if !reading then
      if old[e].state = E_DISCARD then
        done_now := e;
        pop_completion();
      elsif old[e].state = E_COMPLETE then
        started_now := e;
        reading := true;
        read_index := 0;
      else
        error "completion for an entry that is neither complete nor discarded";
      end;
    else
      assert old[e].state = E_COMPLETE "reader reading a frame that is not complete";
      found := 0;
      for f: fragment_t do
        for cc: copy_t do
          if pages[f][cc].state = P_TAGGED then
            if pages[f][cc].entry = e & f % COUNT = read_index then
              found := found + 1;
              q := f;
              c := cc;
            end;
          end;
        end;
      end;
      assert found = 1 "reader finds no page or two pages";
      assert q / COUNT = old[e].key "page of another frame";
      free_page(q, c);
      if read_index = COUNT - 1 then
        done_now := e;
        reading := false;
        undefine read_index;
        pop_completion();
      else
        read_index := read_index + 1;
      end;
    end;
  end;

  -- match update stage: resolve the entry of each header
  alloc_count := 0;
  for p: port_t do
    resolved[p] := ENTRIES;
    allocate[p] := false;
    if u[p].valid then
      for x: entry_t do
        if u[p].hit[x] then
          resolved[p] := x;
        end;
      end;
      for r: port_t do
        if u[p].forward[r] & last_entry[r] != ENTRIES then
          assert resolved[p] = ENTRIES | resolved[p] = last_entry[r] "two entries for one key";
          resolved[p] := last_entry[r];
        end;
      end;
      if p = 1 & u[1].cross then
        resolved[1] := resolved[0];
      elsif resolved[p] = ENTRIES then
        if spare[alloc_count] != ENTRIES then
          allocate[p] := true;
          resolved[p] := spare[alloc_count];
          alloc_count := alloc_count + 1;
        end;
      end;
    end;
  end;

  -- match update stage: action and response
  for p: port_t do
    if u[p].valid then
      k := u[p].key;
      i := u[p].index;
      c := u[p].copy;
      q := fragment_of(k, i);
      new_entry := allocate[p] | (p = 1 & u[1].cross & allocate[0]);
      if resolved[p] = ENTRIES then
        action[p] := NO_ENTRY;
      else
        e := resolved[p];
        busy[e] := true;
        entry_seen := u[p].seen;
        for r: port_t do
          if u[p].forward_same[r] & last_entry[r] != ENTRIES then
            entry_seen := true;
          end;
        end;
        if p = 1 & u[1].cross_same & resolved[0] != ENTRIES then
          entry_seen := true;
        end;
        if new_entry then
          assert old[e].state = E_FREE "allocation of an entry in use";
          if entry_seen then
            action[p] := DUPLICATE;
            discard[e] := true;
          else
            action[p] := ACCEPT;
          end;
        else
          assert old[e].state != E_FREE "header resolved to a free entry";
          assert old[e].key = k "header resolved to another frame";
          switch old[e].state
          case E_OPEN:
            if entry_seen then
              action[p] := DUPLICATE;
              discard[e] := true;
            else
              action[p] := ACCEPT;
            end;
          case E_COMPLETE:
            action[p] := DUPLICATE;
            if !old[e].started & (started_now != e | FAULT_DUPLICATE_IGNORES_START) then
              discard[e] := true;
            end;
          case E_DISCARD:
            action[p] := DISCARDED;
          end;
        end;
      end;

      if action[p] = ACCEPT then
        e := resolved[p];
        accepts[e] := accepts[e] + 1;
        if new_entry then
          push_descriptor(p, e, (old[e].generation + 1) % GENERATIONS, k, i, c);
        else
          push_descriptor(p, e, old[e].generation, k, i, c);
        end;
      else
        free_page(q, c);
      end;
    end;
  end;

  -- merge stage C: write back, decision and pulses
  merge_done := ENTRIES;
  merge_complete := ENTRIES;
  merge_error := ENTRIES;
  if stage_c.valid then
    d := stage_c.descriptor;
    e := d.entry;
    merge_done := e;
    assert old[e].state != E_FREE "merge for a free entry";
    assert old[e].inflight > 0 "merge without an in-flight count";
    contexts[e] := stage_c.context;
    q := fragment_of(d.key, d.index);
    if old[e].state = E_OPEN then
      if old[e].arrived = COUNT & old[e].inflight = 1 & accepts[e] = 0 then
        assert stage_c.context.merged = COUNT "merge lost a fragment";
      end;
      pages[q][d.copy].state := P_TAGGED;
      pages[q][d.copy].entry := e;
      if stage_c.context.merged = COUNT then
        good := stage_c.context.key = old[e].key & stage_c.context.epoch = epoch;
        for x: index_t do
          good := good & stage_c.context.mask[x];
        end;
        assert good "frame completes with data of another frame";
        merge_complete := e;
        completions[completion_fill] := e;
        completion_fill := completion_fill + 1;
      end;
    else
      assert old[e].state = E_DISCARD "merge for a complete frame";
      free_page(q, d.copy);
    end;
  end;

  -- page allocator sweep, one cycle after the request
  if sweep_out != ENTRIES then
    for f: fragment_t do
      for cc: copy_t do
        if pages[f][cc].state = P_TAGGED then
          if pages[f][cc].entry = sweep_out then
            free_page(f, cc);
          end;
        end;
      end;
    end;
  end;

  -- merge stage B: forwarding, generation check and add
  clear_stage(next_c);
  if stage_b.valid then
    d := stage_b.descriptor;
    if stage_b.from_add & !FAULT_NO_ADD_FORWARD then
      base := stage_c.context;
    elsif stage_b.from_writeback & !FAULT_NO_WRITEBACK_FORWARD then
      base := stage_d.context;
    else
      base := stage_b.context;
    end;
    if base.generation != d.generation then
      zero_context(base);
    end;
    if base.merged != 0 then
      assert base.key = d.key & base.epoch = epoch "context inherited from another frame";
    end;
    assert !base.mask[d.index] "fragment merged twice";
    next_c.valid := true;
    next_c.descriptor := d;
    next_c.context := base;
    next_c.context.generation := d.generation;
    next_c.context.key := d.key;
    next_c.context.epoch := epoch;
    next_c.context.merged := base.merged + 1;
    next_c.context.mask[d.index] := true;
    next_c.from_add := false;
    next_c.from_writeback := false;
  end;

  -- merge stage A: arbitration, forwarding compare and the context read, which returns the
  -- register file as it was before this edge's write
  clear_stage(next_b);
  chosen := 2;
  if contexts_cleared() then
    if presented[priority] then
      chosen := priority;
    elsif presented[1 - priority] then
      chosen := 1 - priority;
    end;
  end;
  if chosen != 2 then
    d := queue[chosen][0];
    pop_descriptor(chosen);
    priority := 1 - chosen;
    next_b.valid := true;
    next_b.descriptor := d;
    next_b.context := register_file[d.entry];
    next_b.from_add := stage_b.valid;
    if stage_b.valid then
      next_b.from_add := stage_b.descriptor.entry = d.entry;
    end;
    next_b.from_writeback := stage_c.valid;
    if stage_c.valid then
      next_b.from_writeback := stage_c.descriptor.entry = d.entry;
    end;
  end;
  if !contexts_cleared() then
    zero_context(contexts[clear_pointer]);
    clear_pointer := clear_pointer + 1;
  end;

  -- recovery request registered last cycle: oldest open entry, lowest index on a tie
  victim := ENTRIES;
  if recover_now then
    for x: entry_t do
      if old[x].state = E_OPEN then
        if victim = ENTRIES then
          victim := x;
        elsif old[x].age > old[victim].age then
          victim := x;
        end;
      end;
    end;
    if victim != ENTRIES then
      discard[victim] := true;
    end;
  end;
  recover_in := false;

  if merge_error != ENTRIES then
    discard[merge_error] := true;
  end;

  -- compare stage: both ports against the table, the update stage and each other
  for p: port_t do
    clear_update(next_update[p]);
    if port_register[p].valid then
      k := port_register[p].key;
      i := port_register[p].index;
      next_update[p].valid := true;
      next_update[p].key := k;
      next_update[p].index := i;
      next_update[p].copy := port_register[p].copy;
      next_update[p].seen := false;
      for x: entry_t do
        next_update[p].hit[x] := old[x].state != E_FREE;
        if old[x].state != E_FREE then
          next_update[p].hit[x] := old[x].key = k;
          if old[x].key = k then
            compared[x] := true;
            if old[x].seen[i] then
              next_update[p].seen := true;
            end;
          end;
        end;
      end;
      for r: port_t do
        next_update[p].forward[r] := false;
        next_update[p].forward_same[r] := false;
        if u[r].valid & !FAULT_NO_UPDATE_FORWARD then
          next_update[p].forward[r] := u[r].key = k;
          next_update[p].forward_same[r] := u[r].key = k & u[r].index = i;
        end;
      end;
      next_update[p].cross := false;
      next_update[p].cross_same := false;
      if p = 1 & port_register[0].valid & !FAULT_NO_CROSS_PORT then
        next_update[p].cross := port_register[0].key = k;
        next_update[p].cross_same := port_register[0].key = k & port_register[0].index = i;
      end;
    end;
  end;

  -- table update, age sweep and retirement
  for x: entry_t do
    new_entry := (allocate[0] & resolved[0] = x) | (allocate[1] & resolved[1] = x);
    if new_entry then
      entries[x].state := E_OPEN;
      for p: port_t do
        if allocate[p] & resolved[p] = x then
          entries[x].key := u[p].key;
        end;
      end;
      entries[x].generation := (old[x].generation + 1) % GENERATIONS;
      for y: index_t do
        entries[x].seen[y] := false;
      end;
      entries[x].age := 0;
      entries[x].queued := false;
      entries[x].started := false;
      entries[x].sweep := false;
    end;
    if new_entry | old[x].state != E_FREE then
      for p: port_t do
        if resolved[p] = x then
          entries[x].seen[u[p].index] := true;
        end;
      end;
      n := 0;
      for y: index_t do
        if entries[x].seen[y] then
          n := n + 1;
        end;
      end;
      entries[x].arrived := n;
      entries[x].inflight := entries[x].inflight + accepts[x];
      if merge_done = x then
        entries[x].inflight := entries[x].inflight - 1;
      end;

      if visit = x & !new_entry & (old[x].state = E_OPEN | old[x].state = E_DISCARD) then
        if old[x].state = E_OPEN & old[x].age = AGE_LIMIT - 1 & !FAULT_NO_OPEN_TIMEOUT then
          discard[x] := true;
        elsif old[x].age < AGE_LIMIT then
          entries[x].age := old[x].age + 1;
        end;
      end;

      if merge_complete = x then
        entries[x].state := E_COMPLETE;
        entries[x].queued := true;
      end;
      if discard[x] & entries[x].state != E_DISCARD then
        entries[x].state := E_DISCARD;
        entries[x].sweep := true;
        entries[x].age := 0;
      end;
      if started_now = x then
        entries[x].started := true;
      end;
      if done_now = x then
        assert old[x].queued "reader done for an entry not queued";
        entries[x].queued := false;
        entries[x].started := false;
      end;

      retire := (old[x].state = E_COMPLETE | old[x].state = E_DISCARD)
        & !entries[x].queued & old[x].inflight = 0 & accepts[x] = 0 & !old[x].sweep
        & !discard[x] & sweep_out != x
        & (FAULT_RETIRE_UNDER_COMPARE | (!busy[x] & !compared[x]))
        & (old[x].state = E_COMPLETE | old[x].arrived = COUNT | old[x].age = AGE_LIMIT);
      if retire then
        free_entry(entries[x]);
      end;
    end;
  end;

  -- sweep request to the page allocator, lowest pending entry first
  sweep_out := ENTRIES;
  for x: entry_t do
    if sweep_out = ENTRIES & old[x].sweep then
      sweep_out := x;
      entries[x].sweep := false;
    end;
  end;

  -- allocation candidates for the next cycle, lowest and highest free entry
  for x: entry_t do
    free_now[x] := old[x].state = E_FREE
      & !(allocate[0] & resolved[0] = x) & !(allocate[1] & resolved[1] = x);
  end;
  spare[0] := ENTRIES;
  spare[1] := ENTRIES;
  for x: entry_t do
    if free_now[x] then
      if spare[0] = ENTRIES then
        spare[0] := x;
      end;
      spare[1] := x;
    end;
  end;
  if spare[1] = spare[0] then
    spare[1] := ENTRIES;
  end;

  for p: port_t do
    if resolved[p] != ENTRIES & (action[p] = ACCEPT | action[p] = DUPLICATE | action[p] = DISCARDED) then
      last_entry[p] := resolved[p];
    else
      last_entry[p] := ENTRIES;
    end;
  end;
  update := next_update;

  -- parsers: port registers taken by the compare stage, descriptors raised
  for p: port_t do
    cooldown[p] := port_register[p].valid;
    clear_request(port_register[p]);
    if queue_fill[p] > 0 & !held[p] then
      presented[p] := true;
    end;
    held[p] := false;
  end;

  stage_d := stage_c;
  stage_b := next_b;
  stage_c := next_c;
end;
end;

-- ownership

invariant "one entry per key"
  forall x: entry_t do forall y: entry_t do
    (x != y & entries[x].state != E_FREE & entries[y].state != E_FREE) -> entries[x].key != entries[y].key
  end end;

invariant "tagged pages belong to a live entry of their frame"
  forall f: fragment_t do forall c: copy_t do
    pages[f][c].state = P_TAGGED ->
      (entries[pages[f][c].entry].state != E_FREE & entries[pages[f][c].entry].key = f / COUNT)
  end end;

invariant "one page per index"
  forall f: fragment_t do
    !(pages[f][0].state = P_TAGGED & pages[f][1].state = P_TAGGED
      & pages[f][0].entry = pages[f][1].entry)
  end;

-- Deadlock is checked as a state whose every move leaves it unchanged. A drained engine with
-- nothing left to send moves between two rest states, so it is not taken for one.

function drained(): boolean;
begin
  return forall x: entry_t do entries[x].state = E_FREE end
    & forall f: fragment_t do forall c: copy_t do pages[f][c].state = P_NONE end end
    & queue_fill[0] = 0 & queue_fill[1] = 0 & !stage_b.valid & !stage_c.valid
    & !port_register[0].valid & !port_register[1].valid
    & !update[0].valid & !update[1].valid;
end;

rule "rest"
  drained() & forall f: fragment_t do sent[f] != 0 end
==>
begin
  rested := !rested;
end;
