-- Range-update and edge-merge pipelines, cycle by cycle

const
  CONTEXTS : 2;
  BYTES : 2;
  QUEUE : 2;
  DECISIONS : 2;

  -- Pipeline checked cycle by cycle (1 range update, 2 edge merge), the other made atomic
  PART : 1;

  -- Known fault for make model-faults, 0 in the design
  FAULT : 0;

type
  ctx_t : 0..CONTEXTS-1;
  byte_t : 0..BYTES-1;
  bound_t : 0..BYTES;
  length_t : BYTES-1..BYTES;
  lane_t : 0..1;
  entry_t : 0..QUEUE-1;
  slot_t : 0..DECISIONS-1;
  fill_t : 0..DECISIONS;
  age_t : 0..3;

  phase_t : enum {IDLE, ASSEMBLING, BUSY};
  bytes_t : array [byte_t] of boolean;

  record_t : record
    ctx : ctx_t;
    first : boolean;
    low : byte_t;
    high : bound_t;
    length : length_t;
    clip : length_t;
  end;

  state_t : record
    length : length_t;
    held : bytes_t;
  end;

  decision_t : record
    ctx : ctx_t;
    low : byte_t;
    high : bound_t;
    held : bytes_t;
    complete : boolean;
  end;

  entry_rec_t : record
    valid : boolean;
    ctx : ctx_t;
    carried : bytes_t;
    good : bytes_t;
    read : boolean;
    sent : boolean;
  end;

var
  -- Context phases, in flip-flops, and the state each context must have in record order
  phase : array [ctx_t] of phase_t;
  walked : array [ctx_t] of boolean;
  expected : array [ctx_t] of state_t;
  packet_ctx : ctx_t;

  -- Range update: state macros with one port, pass, M1, M2 and the kept state
  macro : array [ctx_t] of state_t;
  waiting : record valid : boolean; rec : record_t; end;
  hdr : record valid : boolean; rec : record_t; end;
  read_pending : boolean;
  read_data : state_t;
  m1 : record valid : boolean; rec : record_t; end;
  source : state_t;
  kept : record valid : boolean; ctx : ctx_t; state : state_t; end;
  state_write : boolean;
  holds : 0..3;

  -- Edge merge: stored fragments, write queue, merge reads, lanes and the bank
  decisions : array [slot_t] of decision_t;
  decision_count : fill_t;
  queue : array [entry_t] of entry_rec_t;
  read_pipe : array [age_t] of record valid : boolean; entry : entry_t; data : bytes_t; end;
  write_lane : array [lane_t] of record valid : boolean; ctx : ctx_t; good : bytes_t; end;
  walk_pending : record valid : boolean; ctx : ctx_t; end;

  -- Bank bytes: true when the byte holds the current message's byte
  bank : array [ctx_t] of bytes_t;

  -- One reset per path, so that liveness is judged without resets
  reset_left : boolean;

function whole(s : state_t) : boolean;
begin
  return forall b : byte_t do b >= s.length | s.held[b] endforall;
end;

function full(carried : bytes_t) : boolean;
begin
  return forall b : byte_t do carried[b] endforall;
end;

function entries_of(c : ctx_t) : boolean;
begin
  return exists e : entry_t do queue[e].valid & queue[e].ctx = c endexists;
end;

function writes_of(c : ctx_t) : boolean;
begin
  return entries_of(c)
    | (exists p : lane_t do write_lane[p].valid & write_lane[p].ctx = c endexists)
    | (exists i : slot_t do i < decision_count & decisions[i].ctx = c endexists);
end;

function free_entry() : boolean;
begin
  return exists e : entry_t do !queue[e].valid endexists;
end;

-- Judge a fragment against a context's state, in record order
procedure judge(c : ctx_t; low : byte_t; high : bound_t; length : length_t; s : state_t;
                var result : state_t; var clipped : bound_t; var store : boolean; var complete : boolean);
begin
  store := false;
  complete := false;
  clipped := high;
  if phase[c] = BUSY then
    result := s;
  elsif phase[c] = IDLE then
    store := true;
    result.length := length;
    for b : byte_t do
      result.held[b] := b >= low & b < high;
    end;
    complete := whole(result);
  else
    if clipped > s.length then
      clipped := s.length;
    end;
    result := s;
    if !(low >= clipped | forall b : byte_t do b < low | b >= clipped | s.held[b] endforall) then
      store := true;
      for b : byte_t do
        if b >= low & b < clipped then
          result.held[b] := true;
        end;
      end;
      complete := whole(result);
    end;
  end;
end;

-- Push a stored fragment's word, merged into a queued write of the same word
procedure push(d : decision_t; written : array [entry_t] of boolean);
var
  found : boolean;
  carried : bytes_t;
  read : boolean;
begin
  read := false;
  for b : byte_t do
    carried[b] := b >= d.low & b < d.high;
    if !carried[b] & d.held[b] then
      read := true;
    end;
  end;

  found := false;
  if FAULT != 3 then
    for e : entry_t do
      if !found & queue[e].valid & !written[e] & queue[e].ctx = d.ctx then
        found := true;
        for b : byte_t do
          if carried[b] then
            queue[e].carried[b] := true;
            queue[e].good[b] := true;
          end;
        end;
        queue[e].read := (queue[e].read | read) & !full(queue[e].carried);
      end;
    end;
  end;

  if !found then
    for e : entry_t do
      if !found & !queue[e].valid then
        found := true;
        queue[e].valid := true;
        queue[e].ctx := d.ctx;
        queue[e].carried := carried;
        queue[e].good := carried;
        queue[e].read := read & !full(carried);
        queue[e].sent := false;
      end;
    end;
    assert found "write queue overflow";
  end;
end;

procedure clear_entry(e : entry_t);
begin
  queue[e].valid := false;
  undefine queue[e].ctx;
  undefine queue[e].carried;
  undefine queue[e].good;
  undefine queue[e].read;
  undefine queue[e].sent;
end;

procedure reset_all();
begin
  for c : ctx_t do
    phase[c] := IDLE;
    walked[c] := false;
    for b : byte_t do
      bank[c][b] := false;
    end;
  end;
  undefine expected;
  undefine packet_ctx;
  undefine macro;
  waiting.valid := false;
  undefine waiting.rec;
  hdr.valid := false;
  undefine hdr.rec;
  read_pending := false;
  undefine read_data;
  m1.valid := false;
  undefine m1.rec;
  undefine source;
  kept.valid := false;
  undefine kept.ctx;
  undefine kept.state;
  state_write := false;
  holds := 0;
  undefine decisions;
  decision_count := 0;
  for e : entry_t do
    clear_entry(e);
  end;
  for a : age_t do
    read_pipe[a].valid := false;
    undefine read_pipe[a].entry;
    undefine read_pipe[a].data;
  end;
  for p : lane_t do
    write_lane[p].valid := false;
    undefine write_lane[p].ctx;
    undefine write_lane[p].good;
  end;
  walk_pending.valid := false;
  undefine walk_pending.ctx;
end;

startstate "reset"
begin
  reset_all();
  reset_left := true;
end;

-- One core clock cycle: offer a record (0 none, 1 first of a packet, 2 next of the packet) and
-- release a walked context (CONTEXTS for none)
ruleset offer : 0..2; offer_ctx : ctx_t; low : byte_t; high : bound_t; length : length_t; release : 0..CONTEXTS do
  rule "clock"
    (offer = 0 | (low < high & high <= length
                  & (PART = 1 | (decision_count < DECISIONS & length = BYTES))
                  & (PART = 2 | !waiting.valid)
                  & (offer = 1 | (!isundefined(packet_ctx) & offer_ctx = packet_ctx))))
    & (offer != 0 | (offer_ctx = 0 & low = 0 & high = 1 & length = BYTES))
    & (release = CONTEXTS | (phase[release] = BUSY & walked[release]))
  ==>
  var
    pass : record valid : boolean; rec : record_t; end;
    need_read : boolean;
    hold : boolean;
    next_hdr : record valid : boolean; rec : record_t; end;
    next_read_pending : boolean;
    next_read_data : state_t;
    chain : boolean;
    from_kept : boolean;
    next_source : state_t;
    load : boolean;
    c : ctx_t;
    r : record_t;
    result : state_t;
    store : boolean;
    complete : boolean;
    clipped : bound_t;
    next_state_write : boolean;
    next_phase : array [ctx_t] of phase_t;
    next_macro : array [ctx_t] of state_t;
    d : decision_t;
    read_pick : record valid : boolean; entry : entry_t; end;
    lanes : array [lane_t] of record valid : boolean; entry : entry_t; end;
    written : array [entry_t] of boolean;
    next_bank : array [ctx_t] of bytes_t;
  begin
    next_phase := phase;
    next_macro := macro;
    next_bank := bank;
    if offer != 0 then
      packet_ctx := offer_ctx;
    end;

    -- Edge merge, cycle by cycle
    if PART = 2 then

      -- Land last cycle's lane writes
      for p : lane_t do
        if write_lane[p].valid then
          next_bank[write_lane[p].ctx] := write_lane[p].good;
        end;
      end;

      -- Pick one merge read, then one write per lane to a macro other than the read's
      read_pick.valid := false;
      undefine read_pick.entry;
      for e : entry_t do
        if !read_pick.valid & queue[e].valid & queue[e].read & !queue[e].sent then
          read_pick.valid := true;
          read_pick.entry := e;
        end;
      end;
      for e : entry_t do
        written[e] := false;
      end;
      for p : lane_t do
        lanes[p].valid := false;
        undefine lanes[p].entry;
        for e : entry_t do
          if !lanes[p].valid & queue[e].valid & !queue[e].read & !queue[e].sent & queue[e].ctx % 2 = p then
            if !(read_pick.valid & queue[read_pick.entry].ctx = queue[e].ctx) then
              lanes[p].valid := true;
              lanes[p].entry := e;
              written[e] := true;
            end;
          end;
        end;
      end;

      -- Queue the walk once no write of the completed context is left
      if walk_pending.valid then
        c := walk_pending.ctx;
        if FAULT = 4 | (!entries_of(c) & !(exists p : lane_t do write_lane[p].valid & write_lane[p].ctx = c endexists)) then
          for b : byte_t do
            assert next_bank[c][b] "walk of a byte that has not landed";
          end;
          walked[c] := true;
          walk_pending.valid := false;
          undefine walk_pending.ctx;
        end;
      end;

      -- Merge returned read data into the bytes that the entry does not carry
      if read_pipe[3].valid then
        for b : byte_t do
          if !queue[read_pipe[3].entry].carried[b] then
            queue[read_pipe[3].entry].good[b] := read_pipe[3].data[b];
          end;
        end;
        queue[read_pipe[3].entry].read := false;
        queue[read_pipe[3].entry].sent := false;
      end;

      -- Present the read one cycle after its pick, data three cycles later
      read_pipe[3] := read_pipe[2];
      read_pipe[2] := read_pipe[1];
      read_pipe[1].valid := read_pipe[0].valid;
      if read_pipe[0].valid then
        read_pipe[1].entry := read_pipe[0].entry;
        read_pipe[1].data := bank[queue[read_pipe[0].entry].ctx];
      else
        undefine read_pipe[1].entry;
        undefine read_pipe[1].data;
      end;
      read_pipe[0].valid := read_pick.valid;
      undefine read_pipe[0].entry;
      if read_pick.valid then
        read_pipe[0].entry := read_pick.entry;
        queue[read_pick.entry].sent := true;
      end;

      -- Take the oldest stored fragment while an entry is free
      if decision_count > 0 & !walk_pending.valid & free_entry() then
        d := decisions[0];
        push(d, written);
        if d.complete then
          walk_pending.valid := true;
          walk_pending.ctx := d.ctx;
        end;
        for i : slot_t do
          if i + 1 < decision_count then
            decisions[i] := decisions[i+1];
          end;
        end;
        decision_count := decision_count - 1;
        undefine decisions[decision_count];
      end;

      -- Move the picks to the lanes and retire their entries
      for p : lane_t do
        write_lane[p].valid := lanes[p].valid;
        undefine write_lane[p].ctx;
        undefine write_lane[p].good;
        if lanes[p].valid then
          write_lane[p].ctx := queue[lanes[p].entry].ctx;
          write_lane[p].good := queue[lanes[p].entry].good;
        end;
      end;
      for e : entry_t do
        if written[e] then
          clear_entry(e);
        end;
      end;

      -- Judge the offered record at once, in record order
      if offer != 0 then
        c := offer_ctx;
        if phase[c] = ASSEMBLING then
          judge(c, low, high, length, expected[c], result, clipped, store, complete);
        else
          judge(c, low, high, length, result, result, clipped, store, complete);
        end;
        if store then
          if phase[c] = IDLE then
            for b : byte_t do
              next_bank[c][b] := false;
            end;
          end;
          expected[c] := result;
          next_phase[c] := complete ? BUSY : ASSEMBLING;
          d.ctx := c;
          d.low := low;
          d.high := clipped;
          d.held := result.held;
          d.complete := complete;
          decisions[decision_count] := d;
          decision_count := decision_count + 1;
        end;
      end;
    end;

    -- Range update, cycle by cycle
    if PART = 1 then

      -- Header pass: a packet's first record reads the state macros while its context assembles
      pass.valid := false;
      undefine pass.rec;
      if waiting.valid then
        pass := waiting;
      elsif offer != 0 then
        pass.valid := true;
        pass.rec.ctx := offer_ctx;
        pass.rec.first := offer = 1;
        pass.rec.low := low;
        pass.rec.high := high;
        pass.rec.length := length;
        undefine pass.rec.clip;
      end;
      need_read := pass.valid & pass.rec.first & phase[pass.rec.ctx] = ASSEMBLING;
      hold := need_read & state_write & FAULT != 5;
      next_read_pending := need_read & !hold;
      undefine next_read_data;
      if next_read_pending then
        next_read_data := macro[pass.rec.ctx];
      end;
      if hold then
        assert holds < 3 "a record held for a fourth cycle";
        holds := holds + 1;
        waiting := pass;
        next_hdr.valid := false;
        undefine next_hdr.rec;
      else
        holds := 0;
        waiting.valid := false;
        undefine waiting.rec;
        next_hdr := pass;
      end;

      -- M2: verdict and merge from the loaded state
      next_state_write := false;
      if m1.valid then
        r := m1.rec;
        c := r.ctx;
        if phase[c] = ASSEMBLING then
          assert source.length = expected[c].length
            & forall b : byte_t do source.held[b] = expected[c].held[b] endforall
            "record sees a state other than the one its context last left";
          if FAULT = 2 then
            source.length := r.clip;
          end;
        end;
        judge(c, r.low, r.high, r.length, source, result, clipped, store, complete);
        if store then
          expected[c] := result;
          if complete then
            next_phase[c] := BUSY;
            walked[c] := true;
          else
            next_phase[c] := ASSEMBLING;
          end;
        end;
        next_state_write := store;
      end;

      -- Write the kept state of the last storing record
      if state_write then
        next_macro[kept.ctx] := kept.state;
      end;

      -- M1: load the state for M2 from M2's result, the kept state or the macro data
      load := false;
      chain := m1.valid & hdr.valid & m1.rec.ctx = hdr.rec.ctx;
      from_kept := kept.valid & hdr.valid & kept.ctx = hdr.rec.ctx;
      if FAULT = 1 then
        chain := chain & !hdr.rec.first;
        from_kept := false;
      end;
      next_source := source;
      if hdr.valid & hdr.rec.first & !chain then
        if from_kept then
          load := true;
          next_source := kept.state;
        elsif read_pending then
          load := true;
          next_source := read_data;
        elsif m1.valid then
          load := true;
          undefine next_source;
        end;
      elsif m1.valid then
        load := true;
        next_source := result;
      end;

      -- M1: a clip made here sees only the kept state or the macro data
      if hdr.valid & FAULT = 2 then
        hdr.rec.clip := hdr.rec.length;
        if from_kept then
          hdr.rec.clip := kept.state.length;
        elsif read_pending then
          hdr.rec.clip := read_data.length;
        end;
      end;

      -- Clock the registers
      if m1.valid then
        kept.valid := true;
        kept.ctx := c;
        kept.state := result;
      end;
      if load then
        source := next_source;
      end;
      m1 := hdr;
      hdr := next_hdr;
      read_pending := next_read_pending;
      read_data := next_read_data;
      state_write := next_state_write;
      macro := next_macro;
    end;

    -- Release a walked context
    if release != CONTEXTS then
      next_phase[release] := IDLE;
      walked[release] := false;
      undefine expected[release];
      if PART = 1 then
        undefine macro[release];
      end;
      for b : byte_t do
        next_bank[release][b] := false;
      end;
    end;

    phase := next_phase;
    bank := next_bank;
  end;
end;

rule "core reset"
  reset_left
==>
begin
  reset_all();
  reset_left := false;
end;

-- Properties

invariant "a walked context has no write left"
  forall c : ctx_t do
    walked[c] -> !writes_of(c)
  endforall;

invariant "a queued word is held by one entry"
  FAULT = 3
  | forall e : entry_t do forall f : entry_t do
      (e < f & queue[e].valid & queue[f].valid) -> queue[e].ctx != queue[f].ctx
    endforall endforall;

invariant "held bytes lie inside the message"
  forall c : ctx_t do
    phase[c] != IDLE
      -> forall b : byte_t do expected[c].held[b] -> b < expected[c].length endforall
  endforall;

liveness "the pipelines drain"
  !waiting.valid & !hdr.valid & !m1.valid & decision_count = 0
  & (forall e : entry_t do !queue[e].valid endforall)
  & (forall c : ctx_t do phase[c] != BUSY endforall);
