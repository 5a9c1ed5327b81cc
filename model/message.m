-- Context message protocol

const
  CONTEXTS : 2;
  UNITS : 5;
  RANGES : 2;

  -- Known fault for make model-faults, 0 in the design
  FAULT : 0;

type
  ctx_t : 0..CONTEXTS-1;
  tid_t : 0..CONTEXTS;
  gen_t : 0..1;
  unit_t : 0..UNITS-1;
  bound_t : 0..UNITS;
  length_t : UNITS-1..UNITS;
  count_t : 0..CONTEXTS;
  runs_t : 0..UNITS;
  slot_t : 0..CONTEXTS-1;

  phase_t : enum {IDLE, ASSEMBLING, FILLING, WALK_QUEUED, WALKING, NAME_QUEUED};
  verdict_t : enum {ACCEPT, COMPLETE, STALE, RESTART, MALFORMED, RANGE_FULL, BUSY, SKIPPED};
  ingest_t : enum {NO_PACKET, IN_PACKET, IN_RECORD};

  context_t : record
    phase : phase_t;
    gen : gen_t;
    length : length_t;
    held : array [unit_t] of boolean;
    data : array [unit_t] of gen_t;
  end;

  entry_t : record
    ctx : ctx_t;
    cut : boolean;
  end;

var
  context : array [ctx_t] of context_t;

  ingest : ingest_t;
  packet_tid : tid_t;
  packet_open : boolean;
  record_verdict : verdict_t;
  record_gen : gen_t;
  record_low : unit_t;
  record_high : bound_t;

  walk_queue : array [slot_t] of entry_t;
  walk_count : count_t;
  walker_busy : boolean;
  walker : entry_t;
  name_queue : array [slot_t] of entry_t;
  name_count : count_t;

  -- Completion order, kept only for checking
  completions : array [slot_t] of ctx_t;
  completion_count : count_t;

  -- One reset per path, so that liveness is judged without resets
  reset_left : boolean;

function busy(c : ctx_t) : boolean;
begin
  return context[c].phase != IDLE & context[c].phase != ASSEMBLING;
end;

function runs(c : ctx_t) : runs_t;
var n : runs_t;
begin
  n := 0;
  for u : unit_t do
    if context[c].held[u] then
      if u = 0 then
        n := n + 1;
      elsif !context[c].held[u-1] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function whole(c : ctx_t) : boolean;
begin
  return forall u : unit_t do u >= context[c].length | context[c].held[u] endforall;
end;

procedure drop(c : ctx_t);
begin
  context[c].phase := IDLE;
  undefine context[c].gen;
  undefine context[c].length;
  undefine context[c].held;
  undefine context[c].data;
end;

procedure complete(c : ctx_t);
begin
  context[c].phase := FILLING;
  completions[completion_count] := c;
  completion_count := completion_count + 1;
  record_verdict := COMPLETE;

  -- Queue the walk at the header instead of after the record
  if FAULT = 3 then
    context[c].phase := WALK_QUEUED;
    walk_queue[walk_count].ctx := c;
    walk_queue[walk_count].cut := false;
    walk_count := walk_count + 1;
  end;
end;

procedure start(c : ctx_t; g : gen_t; length : length_t; low : unit_t; high : bound_t; newer : boolean);
begin
  context[c].phase := ASSEMBLING;
  context[c].gen := g;
  context[c].length := length;
  undefine context[c].data;
  for u : unit_t do
    context[c].held[u] := u >= low & u < high;
  end;
  record_low := low;
  record_high := high;

  if whole(c) & !(FAULT = 2 & newer) then
    complete(c);
  elsif newer then
    record_verdict := RESTART;
  else
    record_verdict := ACCEPT;
  end;
end;

procedure merge(c : ctx_t; low : unit_t; high : bound_t);
var
  clipped : bound_t;
  before : runs_t;
  saved : array [unit_t] of boolean;
begin
  clipped := high;
  if clipped > context[c].length then
    clipped := context[c].length;
  end;

  if low >= clipped | forall u : unit_t do u < low | u >= clipped | context[c].held[u] endforall then
    record_verdict := STALE;
    return;
  end;

  saved := context[c].held;
  before := runs(c);
  for u : unit_t do
    if u >= low & u < clipped then
      context[c].held[u] := true;
    end;
  end;

  if runs(c) > before & runs(c) > RANGES then
    context[c].held := saved;
    record_verdict := RANGE_FULL;
    return;
  end;

  record_low := low;
  record_high := clipped;
  if whole(c) then
    complete(c);
  else
    record_verdict := ACCEPT;
  end;
end;

procedure reset_all();
begin
  for c : ctx_t do
    drop(c);
  end;
  ingest := NO_PACKET;
  undefine packet_tid;
  undefine packet_open;
  undefine record_verdict;
  undefine record_gen;
  undefine record_low;
  undefine record_high;
  undefine walk_queue;
  walk_count := 0;
  walker_busy := false;
  undefine walker;
  undefine name_queue;
  name_count := 0;
  undefine completions;
  completion_count := 0;
end;

startstate "reset"
begin
  reset_all();
  reset_left := true;
end;

-- Classifier side

ruleset t : tid_t; open : boolean do
  rule "packet starts"
    ingest = NO_PACKET
  ==>
  begin
    if open & t < CONTEXTS then
      if !busy(t) then
        drop(t);
      end;
    end;
    ingest := IN_PACKET;
    packet_tid := t;
    if FAULT = 5 then
      packet_open := open;
    end;
  end;
end;

ruleset g : gen_t; length : length_t; low : unit_t; high : bound_t do
  rule "ClientHello fragment header"
    ingest = IN_PACKET & low < high & high <= length
  ==>
  var c : ctx_t;
  begin
    record_gen := g;
    ingest := IN_RECORD;
    if packet_tid = CONTEXTS then
      record_verdict := SKIPPED;
    else
      c := packet_tid;
      if busy(c) then
        record_verdict := BUSY;
      elsif context[c].phase = IDLE then
        if FAULT = 5 & !packet_open then
          error "fragment for an idle context without an open";
        end;
        start(c, g, length, low, high, false);
      elsif g < context[c].gen then
        record_verdict := STALE;
      elsif g > context[c].gen then
        start(c, g, length, low, high, true);
      else
        merge(c, low, high);
      end;
    end;
  end;
end;

ruleset malformed : boolean do
  rule "other record header"
    ingest = IN_PACKET
  ==>
  begin
    if packet_tid < CONTEXTS & malformed then
      if !busy(packet_tid) then
        drop(packet_tid);
      end;
    end;
  end;
end;

rule "packet ends inside a header"
  ingest = IN_PACKET
==>
begin
  if packet_tid < CONTEXTS then
    if !busy(packet_tid) then
      drop(packet_tid);
    end;
  end;
  ingest := NO_PACKET;
  undefine packet_tid;
  undefine packet_open;
end;

rule "record ends whole"
  ingest = IN_RECORD
==>
var c : ctx_t;
begin
  if record_verdict = ACCEPT | record_verdict = RESTART | record_verdict = COMPLETE then
    c := packet_tid;
    if context[c].phase != ASSEMBLING & context[c].phase != FILLING then
      error "fragment stored into a context that is not assembling";
    end;
    for u : unit_t do
      if u >= record_low & u < record_high then
        context[c].data[u] := record_gen;
      end;
    end;
    if record_verdict = COMPLETE & FAULT != 3 then
      if context[c].phase != FILLING then
        error "record end for a completion that is not filling";
      end;
      context[c].phase := WALK_QUEUED;
      walk_queue[walk_count].ctx := c;
      walk_queue[walk_count].cut := false;
      walk_count := walk_count + 1;
    end;
  end;
  ingest := IN_PACKET;
  undefine record_verdict;
  undefine record_gen;
  undefine record_low;
  undefine record_high;
end;

rule "record cut short"
  ingest = IN_RECORD
==>
var c : ctx_t;
begin
  if (record_verdict = ACCEPT | record_verdict = RESTART) & FAULT != 1 then
    drop(packet_tid);
  elsif record_verdict = COMPLETE & FAULT != 3 then
    c := packet_tid;
    if context[c].phase != FILLING then
      error "cut for a completion that is not filling";
    end;
    context[c].phase := WALK_QUEUED;
    if FAULT = 4 then
      context[c].phase := NAME_QUEUED;
      name_queue[name_count].ctx := c;
      name_queue[name_count].cut := true;
      name_count := name_count + 1;
    else
      walk_queue[walk_count].ctx := c;
      walk_queue[walk_count].cut := true;
      walk_count := walk_count + 1;
    end;
  end;
  ingest := NO_PACKET;
  undefine packet_tid;
  undefine packet_open;
  undefine record_verdict;
  undefine record_gen;
  undefine record_low;
  undefine record_high;
end;

rule "packet ends"
  ingest = IN_PACKET
==>
begin
  ingest := NO_PACKET;
  undefine packet_tid;
  undefine packet_open;
end;

-- Walker and name queue

rule "walk starts"
  !walker_busy & walk_count > 0
==>
var c : ctx_t;
begin
  walker := walk_queue[0];
  for i : slot_t do
    if i + 1 < walk_count then
      walk_queue[i] := walk_queue[i+1];
    end;
  end;
  walk_count := walk_count - 1;
  undefine walk_queue[walk_count];
  walker_busy := true;

  c := walker.ctx;
  if context[c].phase != WALK_QUEUED then
    error "walk for a context that is not queued";
  end;
  context[c].phase := WALKING;
  if !walker.cut then
    for u : unit_t do
      if u < context[c].length then
        assert context[c].held[u] "walk of a message with a missing range";
        assert !isundefined(context[c].data[u]) "walk of a byte that was never written";
        assert context[c].data[u] = context[c].gen "walk of a byte of another message";
      end;
    end;
  end;
end;

rule "name queued"
  walker_busy & name_count < CONTEXTS
==>
var c : ctx_t;
begin
  c := walker.ctx;
  if context[c].phase != WALKING then
    error "name for a context that is not walking";
  end;
  context[c].phase := NAME_QUEUED;
  name_queue[name_count] := walker;
  name_count := name_count + 1;
  walker_busy := false;
  undefine walker;
end;

rule "name sent and context released"
  name_count > 0
==>
var c : ctx_t;
begin
  c := name_queue[0].ctx;
  if context[c].phase != NAME_QUEUED then
    error "release for a context without a queued name";
  end;
  assert completion_count > 0 & completions[0] = c "names leave in completion order";

  for i : slot_t do
    if i + 1 < name_count then
      name_queue[i] := name_queue[i+1];
    end;
    if i + 1 < completion_count then
      completions[i] := completions[i+1];
    end;
  end;
  name_count := name_count - 1;
  undefine name_queue[name_count];
  completion_count := completion_count - 1;
  undefine completions[completion_count];
  drop(c);
end;

rule "core reset"
  reset_left
==>
begin
  reset_all();
  reset_left := false;
end;

-- Properties

invariant "each phase is held by exactly one owner"
  forall c : ctx_t do
    (context[c].phase = WALK_QUEUED
       -> (exists i : slot_t do i < walk_count & walk_queue[i].ctx = c endexists))
    & (context[c].phase = WALKING -> (walker_busy & walker.ctx = c))
    & (context[c].phase = NAME_QUEUED
       -> (exists i : slot_t do i < name_count & name_queue[i].ctx = c endexists))
    & (context[c].phase = FILLING
       -> (ingest = IN_RECORD & packet_tid = c & record_verdict = COMPLETE))
    & (forall i : slot_t do i < walk_count & walk_queue[i].ctx = c
         -> context[c].phase = WALK_QUEUED endforall)
    & (walker_busy & walker.ctx = c -> context[c].phase = WALKING)
    & (forall i : slot_t do i < name_count & name_queue[i].ctx = c
         -> context[c].phase = NAME_QUEUED endforall)
  endforall;

invariant "every busy context owes exactly one name"
  forall c : ctx_t do
    busy(c) = (exists i : slot_t do i < completion_count & completions[i] = c endexists)
    & (forall i : slot_t do forall j : slot_t do
         (i < j & j < completion_count) -> completions[i] != completions[j]
       endforall endforall)
  endforall;

invariant "an assembling context never holds its whole message"
  forall c : ctx_t do
    context[c].phase = ASSEMBLING -> !whole(c)
  endforall;

invariant "held bytes lie inside the message and its range limit"
  forall c : ctx_t do
    context[c].phase != IDLE
      -> (runs(c) <= RANGES
          & forall u : unit_t do context[c].held[u] -> u < context[c].length endforall)
  endforall;

liveness "every completed message is eventually released"
  completion_count = 0;
