-- Receive reassembly as messages between the match array, merge, page allocator and reader

const
  ENTRIES: 2;
  KEYS: 2;
  MAX_COUNT: 2;
  LAST_KEY_COUNT: 1;
  PAGES: 3;
  PORT_CAP: 2;
  GENERATIONS: 2;
  DUPLICATES: 1;
  LOSSES: 1;
  MALFORMED: 1;
  CHECK_DRAIN: true;

  -- seeded faults, each set true once to see its check fail
  FAULT_DUPLICATE_FREES_STARTED: false;
  FAULT_RETIRE_BEFORE_SWEEP: false;
  FAULT_SKIP_CONTEXT_WRITE: false;

type
  port_t: 0..1;
  entry_t: scalarset(ENTRIES);
  key_t: 0..KEYS-1;
  index_t: 0..MAX_COUNT-1;
  count_t: 0..MAX_COUNT;
  page_t: scalarset(PAGES);
  generation_t: 0..GENERATIONS-1;
  inflight_t: 0..PAGES;
  queue_fill_t: 0..PORT_CAP;
  completion_fill_t: 0..ENTRIES;

  entry_state_t: enum { E_FREE, E_OPEN, E_COMPLETE, E_DISCARD };
  page_state_t: enum { P_FREE, P_RESERVED, P_FILLED, P_TAGGED };

  entry_rec: record
    state: entry_state_t;
    key: key_t;
    generation: generation_t;
    seen: array [index_t] of boolean;
    arrived: count_t;
    inflight: inflight_t;
    queued: boolean;
    started: boolean;
    sweep: boolean;
  end;

  context_rec: record
    generation: generation_t;
    merged: count_t;
    key: key_t;
    mask: array [index_t] of boolean;
    mixed: boolean;
  end;

  page_rec: record
    state: page_state_t;
    port: port_t;
    key: key_t;
    index: index_t;
    entry: entry_t;
  end;

  descriptor_rec: record
    entry: entry_t;
    generation: generation_t;
    key: key_t;
    index: index_t;
    page: page_t;
    malformed: boolean;
  end;

  completion_rec: record
    entry: entry_t;
    key: key_t;
    generation: generation_t;
  end;

var
  entries: array [entry_t] of entry_rec;
  contexts: array [entry_t] of context_rec;
  pages: array [page_t] of page_rec;
  sent: array [key_t] of array [index_t] of 0..2;
  lost: array [key_t] of array [index_t] of boolean;
  duplicates_left: 0..DUPLICATES;
  losses_left: 0..LOSSES;
  malformed_left: 0..MALFORMED;
  descriptor_fill: array [port_t] of queue_fill_t;
  descriptors: array [port_t] of array [0..PORT_CAP-1] of descriptor_rec;
  completion_fill: completion_fill_t;
  completions: array [0..ENTRIES-1] of completion_rec;
  reading: boolean;
  read_index: index_t;
  delivered: array [key_t] of boolean;

-- frame shape

function frame_count(key: key_t): count_t;
begin
  if key = KEYS - 1 then
    return LAST_KEY_COUNT;
  else
    return MAX_COUNT;
  end;
end;

function port_pages(port: port_t): 0..PAGES;
var total: 0..PAGES;
begin
  total := 0;
  for q: page_t do
    if pages[q].state != P_FREE & pages[q].port = port then
      total := total + 1;
    end;
  end;
  return total;
end;

function queued_for(e: entry_t): 0..2*PORT_CAP;
var total: 0..2*PORT_CAP;
begin
  total := 0;
  for p: port_t do
    for s: 0..PORT_CAP-1 do
      if s < descriptor_fill[p] then
        if descriptors[p][s].entry = e then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

function filled_pages(): 0..PAGES;
var total: 0..PAGES;
begin
  total := 0;
  for q: page_t do
    if pages[q].state = P_FILLED then
      total := total + 1;
    end;
  end;
  return total;
end;

-- page allocator

procedure free_page(q: page_t);
begin
  assert pages[q].state != P_FREE "page freed twice";
  pages[q].state := P_FREE;
  undefine pages[q].port;
  undefine pages[q].key;
  undefine pages[q].index;
  undefine pages[q].entry;
end;

procedure sweep_pages(e: entry_t);
begin
  for q: page_t do
    if pages[q].state = P_TAGGED then
      if pages[q].entry = e then
        free_page(q);
      end;
    end;
  end;
end;

-- match array

procedure to_discard(e: entry_t);
begin
  entries[e].state := E_DISCARD;
  entries[e].sweep := true;
end;

procedure retire(e: entry_t);
begin
  entries[e].state := E_FREE;
  undefine entries[e].key;
  for i: index_t do
    undefine entries[e].seen[i];
  end;
  undefine entries[e].arrived;
  entries[e].inflight := 0;
  entries[e].queued := false;
  entries[e].started := false;
  entries[e].sweep := false;
end;

procedure push_descriptor(port: port_t; e: entry_t; key: key_t; index: index_t; q: page_t; bad: boolean);
begin
  assert descriptor_fill[port] < PORT_CAP "descriptor queue overflow";
  descriptors[port][descriptor_fill[port]].entry := e;
  descriptors[port][descriptor_fill[port]].generation := entries[e].generation;
  descriptors[port][descriptor_fill[port]].key := key;
  descriptors[port][descriptor_fill[port]].index := index;
  descriptors[port][descriptor_fill[port]].page := q;
  descriptors[port][descriptor_fill[port]].malformed := bad;
  descriptor_fill[port] := descriptor_fill[port] + 1;
end;

procedure pop_descriptor(port: port_t);
begin
  for s: 0..PORT_CAP-2 do
    if s + 1 < descriptor_fill[port] then
      descriptors[port][s] := descriptors[port][s + 1];
    end;
  end;
  descriptor_fill[port] := descriptor_fill[port] - 1;
  undefine descriptors[port][descriptor_fill[port]];
end;

-- one header from a port, with the parser's reaction to the response
procedure header(port: port_t; key: key_t; index: index_t; q: page_t; bad: boolean; spare: entry_t);
var hit: boolean;
var e: entry_t;
begin
  hit := false;
  for f: entry_t do
    if entries[f].state != E_FREE then
      if entries[f].key = key then
        assert !hit "two entries hold one key";
        hit := true;
        e := f;
      end;
    end;
  end;

  if hit then
    switch entries[e].state
    case E_OPEN:
      if entries[e].seen[index] then
        to_discard(e);
        free_page(q);
      else
        entries[e].seen[index] := true;
        entries[e].arrived := entries[e].arrived + 1;
        entries[e].inflight := entries[e].inflight + 1;
        push_descriptor(port, e, key, index, q, bad);
      end;
    case E_COMPLETE:
      assert entries[e].seen[index] "header for a complete frame without its bit";
      if !entries[e].started | FAULT_DUPLICATE_FREES_STARTED then
        to_discard(e);
      end;
      free_page(q);
    case E_DISCARD:
      if !entries[e].seen[index] then
        entries[e].seen[index] := true;
        entries[e].arrived := entries[e].arrived + 1;
      end;
      free_page(q);
    end;
  else
    e := spare;
    if entries[e].state = E_FREE then
      entries[e].state := E_OPEN;
      entries[e].key := key;
      entries[e].generation := (entries[e].generation + 1) % GENERATIONS;
      for i: index_t do
        entries[e].seen[i] := (i = index);
      end;
      entries[e].arrived := 1;
      entries[e].inflight := 1;
      entries[e].queued := false;
      entries[e].started := false;
      entries[e].sweep := false;
      push_descriptor(port, e, key, index, q, bad);
    else
      free_page(q);
    end;
  end;
end;

startstate "reset"
begin
  for e: entry_t do
    entries[e].generation := 0;
    retire(e);
    contexts[e].generation := 0;
    contexts[e].merged := 0;
    undefine contexts[e].key;
    for i: index_t do
      contexts[e].mask[i] := false;
    end;
    contexts[e].mixed := false;
  end;
  for q: page_t do
    pages[q].state := P_FREE;
    undefine pages[q].port;
    undefine pages[q].key;
    undefine pages[q].index;
    undefine pages[q].entry;
  end;
  for k: key_t do
    for i: index_t do
      sent[k][i] := 0;
      lost[k][i] := false;
    end;
    delivered[k] := false;
  end;
  duplicates_left := DUPLICATES;
  losses_left := LOSSES;
  malformed_left := MALFORMED;
  for p: port_t do
    descriptor_fill[p] := 0;
    undefine descriptors[p];
  end;
  completion_fill := 0;
  undefine completions;
  reading := false;
  undefine read_index;
end;

-- credits: a free page is reserved for a port under its cap
ruleset p: port_t; q: page_t do
  rule "credit"
    pages[q].state = P_FREE & port_pages(p) < PORT_CAP
  ==>
  begin
    pages[q].state := P_RESERVED;
    pages[q].port := p;
  end;
end;

-- a fragment arrives on a port into a page reserved for it, maybe twice, maybe malformed
-- Any free entry may be taken (the array takes the lowest), so entries stay symmetric.
-- A copy of a one-fragment frame that arrives after the frame has left is a new frame to the
-- engine, so the model sends no such copy.
ruleset p: port_t; q: page_t; k: key_t; i: index_t; bad: boolean; a: entry_t do
  rule "fragment"
    (entries[a].state = E_FREE | forall f: entry_t do entries[f].state != E_FREE end)
    & pages[q].state = P_RESERVED & pages[q].port = p & i < frame_count(k) & !lost[k][i]
    & (sent[k][i] = 0 | (sent[k][i] = 1 & duplicates_left > 0))
    & !(sent[k][i] = 1 & delivered[k] & frame_count(k) = 1)
    & (!bad | malformed_left > 0)
  ==>
  begin
    if sent[k][i] = 1 then
      duplicates_left := duplicates_left - 1;
    end;
    if bad then
      malformed_left := malformed_left - 1;
    end;
    sent[k][i] := sent[k][i] + 1;
    pages[q].state := P_FILLED;
    pages[q].key := k;
    pages[q].index := i;
    header(p, k, i, q, bad, a);
  end;
end;

ruleset k: key_t; i: index_t do
  rule "lose"
    i < frame_count(k) & sent[k][i] = 0 & !lost[k][i] & losses_left > 0
  ==>
  begin
    lost[k][i] := true;
    losses_left := losses_left - 1;
  end;
end;

-- merge: context read, add, write back and decision in one step
ruleset p: port_t do
  rule "merge"
    descriptor_fill[p] > 0
  ==>
  var d: descriptor_rec;
  var c: context_rec;
  var state: entry_state_t;
  var good: boolean;
  begin
    d := descriptors[p][0];
    pop_descriptor(p);
    assert entries[d.entry].state != E_FREE "descriptor for a free entry";
    assert entries[d.entry].inflight > 0 "descriptor without an in-flight count";
    assert entries[d.entry].generation = d.generation "descriptor from an older generation";
    assert pages[d.page].state = P_FILLED "descriptor page not filled";

    c := contexts[d.entry];
    if c.generation != d.generation then
      c.merged := 0;
      undefine c.key;
      for i: index_t do
        c.mask[i] := false;
      end;
      c.mixed := false;
    end;
    if isundefined(c.key) then
      c.key := d.key;
    elsif c.key != d.key then
      c.mixed := true;
    end;
    if c.mask[d.index] then
      c.mixed := true;
    end;
    c.mask[d.index] := true;
    c.merged := c.merged + 1;
    c.generation := d.generation;
    if !FAULT_SKIP_CONTEXT_WRITE | entries[d.entry].state = E_OPEN then
      contexts[d.entry] := c;
    end;

    entries[d.entry].inflight := entries[d.entry].inflight - 1;
    state := entries[d.entry].state;
    assert state != E_COMPLETE "descriptor for a complete frame";
    if state = E_OPEN & !d.malformed then
      for q: page_t do
        if pages[q].state = P_TAGGED then
          assert !(pages[q].entry = d.entry & pages[q].index = d.index) "two pages tagged with one index";
        end;
      end;
      pages[d.page].state := P_TAGGED;
      pages[d.page].entry := d.entry;
      if c.merged = frame_count(d.key) then
        good := !c.mixed & c.key = entries[d.entry].key;
        for i: index_t do
          if i < frame_count(d.key) then
            good := good & c.mask[i];
          end;
        end;
        assert good "frame completes with wrong data";
        entries[d.entry].state := E_COMPLETE;
        entries[d.entry].queued := true;
        completions[completion_fill].entry := d.entry;
        completions[completion_fill].key := d.key;
        completions[completion_fill].generation := d.generation;
        completion_fill := completion_fill + 1;
      end;
    else
      free_page(d.page);
      if state = E_OPEN then
        to_discard(d.entry);
      end;
    end;
  end;
end;

-- age timeout moves an open frame to discard
ruleset e: entry_t do
  rule "open timeout"
    entries[e].state = E_OPEN
  ==>
  begin
    to_discard(e);
  end;
end;

-- a discarded entry retires when idle, on timeout or once every fragment was seen
ruleset e: entry_t do
  rule "retire"
    entries[e].state = E_DISCARD & entries[e].inflight = 0 & !entries[e].queued
    & (!entries[e].sweep | FAULT_RETIRE_BEFORE_SWEEP)
  ==>
  begin
    retire(e);
  end;
end;

-- page allocator sweep of a discarded entry
ruleset e: entry_t do
  rule "sweep"
    entries[e].sweep
  ==>
  begin
    sweep_pages(e);
    entries[e].sweep := false;
  end;
end;

-- page recovery: no page free, no frame complete and the reader idle
ruleset e: entry_t do
  rule "recover"
    forall q: page_t do pages[q].state != P_FREE end
    & forall f: entry_t do entries[f].state != E_COMPLETE end
    & completion_fill = 0
    & entries[e].state = E_OPEN
    & exists q: page_t do pages[q].state = P_TAGGED & pages[q].entry = e end
  ==>
  begin
    to_discard(e);
  end;
end;

-- reader: skip a discarded frame, or start and read one page at a time
rule "reader skip"
  completion_fill > 0 & !reading & entries[completions[0].entry].state = E_DISCARD
==>
begin
  assert entries[completions[0].entry].queued "skip of an entry not queued";
  entries[completions[0].entry].queued := false;
  for s: 0..ENTRIES-1 do
    if s + 1 < completion_fill then
      completions[s] := completions[s + 1];
    end;
  end;
  completion_fill := completion_fill - 1;
  undefine completions[completion_fill];
end;

rule "reader start"
  completion_fill > 0 & !reading & entries[completions[0].entry].state = E_COMPLETE
==>
begin
  assert entries[completions[0].entry].key = completions[0].key "entry reused before the reader";
  assert entries[completions[0].entry].generation = completions[0].generation "entry reused before the reader";
  entries[completions[0].entry].started := true;
  reading := true;
  read_index := 0;
end;

rule "reader read"
  reading
==>
var e: entry_t;
var found: 0..PAGES;
var q: page_t;
begin
  e := completions[0].entry;
  assert entries[e].state = E_COMPLETE "reader reading a frame that is not complete";
  found := 0;
  for r: page_t do
    if pages[r].state = P_TAGGED then
      if pages[r].entry = e & pages[r].index = read_index then
        found := found + 1;
        q := r;
      end;
    end;
  end;
  assert found = 1 "reader finds no page or two pages";
  assert pages[q].key = completions[0].key "page of another frame";
  free_page(q);
  if read_index + 1 = frame_count(completions[0].key) then
    assert !delivered[completions[0].key] "frame delivered twice";
    delivered[completions[0].key] := true;
    retire(e);
    reading := false;
    undefine read_index;
    for s: 0..ENTRIES-1 do
      if s + 1 < completion_fill then
        completions[s] := completions[s + 1];
      end;
    end;
    completion_fill := completion_fill - 1;
    undefine completions[completion_fill];
  else
    read_index := read_index + 1;
  end;
end;

-- ownership

invariant "one entry per key"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].state != E_FREE & entries[f].state != E_FREE) -> entries[e].key != entries[f].key
  end end;

invariant "tagged pages belong to a live entry of their frame"
  forall q: page_t do
    pages[q].state = P_TAGGED ->
      (entries[pages[q].entry].state != E_FREE & entries[pages[q].entry].key = pages[q].key)
  end;

invariant "one page per index"
  forall q: page_t do forall r: page_t do
    (q != r & pages[q].state = P_TAGGED & pages[r].state = P_TAGGED)
      -> !(pages[q].entry = pages[r].entry & pages[q].index = pages[r].index)
  end end;

invariant "port cap"
  forall p: port_t do port_pages(p) <= PORT_CAP end;

invariant "in-flight count matches queued descriptors"
  forall e: entry_t do entries[e].inflight = queued_for(e) end;

invariant "filled pages are queued descriptors"
  filled_pages() = descriptor_fill[0] + descriptor_fill[1];

-- deadlock: from every state the engine can drain (too slow to prove on the larger
-- configurations, which then run with CHECK_DRAIN false)

liveness "drains"
  !CHECK_DRAIN
  | (forall e: entry_t do entries[e].state = E_FREE end
     & forall q: page_t do pages[q].state = P_FREE | pages[q].state = P_RESERVED end
     & completion_fill = 0);
