-- =============================================================================
--  context_pipe.m  Context cache and bank pipeline, cycle by cycle
-- =============================================================================
--
-- Scaled: two cache entries, three queues in two banks (bank = queue mod 2),
-- one lane, one operation accepted per cycle.  An operation that has passed
-- the lookup in S1 waits in SX, any number of cycles, before it executes in
-- S2, as a misc op does in X0 to X2 while the stages ahead of it are held.  A context is reduced to a
-- version number that every operation increments.  Versions are kept relative
-- to the newest one of their queue, and a bank word is undefined while a
-- dirty entry holds the queue, so any read of a stale copy is reported.
-- DB, FETCH and REG change a cached context alike and are one kind here.
-- An UPDATE whose queue is not cached runs on the bank word instead of an
-- entry, and its result is written back through a one-word register.
-- A QUERY (READ, DISABLE or RECLAIM, which ask the tracker) takes an entry
-- when it misses, like a LOAD, but leaves the service state alone.
--
-- Not modelled: the fields of the context and what each operation computes,
-- the responses (LOAD_RSP, REG), DISABLE retries, the link and tracker side
-- effects of an operation, initialisation and reset, and the arbitration
-- between sources (any source may offer any queue in any cycle).

-- -----------------------------------------------------------------------------
--  Sizes and rule choices
-- -----------------------------------------------------------------------------

const
  QUEUES      : 3;
  BANKS       : 2;
  ENTRIES     : 2;
  VERSIONS    : 4;
  TAG_AT_MISS : true;
  GUARD_S2    : true;
  PORT_STALL  : true;
  BYPASS      : true;
  BYPASS_WAIT : true;
  QUERY_WAIT  : true;
  SX_WAIT     : true;

type
  Queue   : 0..QUEUES-1;
  Bank    : 0..BANKS-1;
  Entry   : 0..ENTRIES-1;
  Version : 0..VERSIONS-1;
  Kind    : enum { UPDATE, QUERY, LOAD, RELEASE };
  Lane    : enum { IDLE, LOADING, SERVING, RELEASING };

  Line : record
    valid   : boolean;
    queue   : Queue;
    version : Version;
    dirty   : boolean;
    service : boolean;
    filling : boolean;
  end;

  Op : record
    valid   : boolean;
    kind    : Kind;
    queue   : Queue;
    entry   : Entry;
    fill    : boolean;
    data    : Version;
    waiting : boolean;
    bypass  : boolean;
  end;

  WriteBack : record
    valid   : boolean;
    queue   : Queue;
    version : Version;
  end;

var
  cache      : array [Entry] of Line;
  bank       : array [Queue] of Version;
  applied    : array [Queue] of Version;
  s0         : Op;
  s1         : Op;
  sx         : Op;
  s2         : Op;
  pending    : WriteBack;
  lane       : Lane;
  lane_queue : Queue;

-- -----------------------------------------------------------------------------
--  Helpers
-- -----------------------------------------------------------------------------

function bank_of(q : Queue) : Bank;
begin
  return q % BANKS;
end;

function bump(v : Version) : Version;
begin
  return (v + 1) % VERSIONS;
end;

function lookup(lines : array [Entry] of Line; q : Queue) : 0..ENTRIES;
begin
  for e : Entry do
    if lines[e].valid & lines[e].queue = q then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

-- An entry in service, being filled, or written by an operation now in SX
-- or S2 is never chosen.
function victim(lines : array [Entry] of Line) : 0..ENTRIES;
begin
  for e : Entry do
    if !lines[e].valid then
      return e;
    endif;
  endfor;
  for e : Entry do
    if !lines[e].service & !lines[e].filling & !(GUARD_S2 & s2.valid & !s2.bypass & s2.entry = e)
       & !(GUARD_S2 & sx.valid & !sx.bypass & sx.entry = e) then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

-- A miss waits while an update of its queue that bypasses the cache is in SX
-- or S2, and while the write-back register holds its bank.
function miss_held(k : Kind; q : Queue; held : WriteBack) : boolean;
begin
  return (BYPASS_WAIT & (QUERY_WAIT | k != QUERY) & s2.valid & s2.bypass & s2.queue = q)
       | (SX_WAIT & sx.valid & sx.bypass & sx.queue = q)
       | (held.valid & bank_of(held.queue) = bank_of(q));
end;

procedure empty(var op : Op);
begin
  undefine op;
  op.valid := false;
end;

-- -----------------------------------------------------------------------------
--  One clock cycle
-- -----------------------------------------------------------------------------

procedure clock(offer : boolean; kind : Kind; q : Queue; stall : boolean);
var before : array [Entry] of Line;
var reading : array [Bank] of boolean;
var writing : array [Bank] of boolean;
var moved : Op;
var install : boolean;
var slot : 0..ENTRIES;
var value : Version;
var e : Entry;
var held : WriteBack;
var sx_free : boolean;
begin
  before := cache;
  sx_free := !sx.valid | !stall;
  held := pending;
  for b : Bank do
    reading[b] := false;
    writing[b] := false;
  endfor;
  empty(moved);
  install := false;

  -- write-back of a bypass update, behind a fill read that was deferred
  if pending.valid & !(s1.valid & s1.waiting & bank_of(s1.queue) = bank_of(pending.queue)) then
    writing[bank_of(pending.queue)] := true;
    bank[pending.queue] := pending.version;
    undefine pending;
    pending.valid := false;
  endif;

  -- S1 tag lookup, eviction write and bank read, once SX can take the op
  if s1.valid & sx_free then
    slot := lookup(before, s1.queue);
    if s1.waiting then
      reading[bank_of(s1.queue)] := true;
      moved := s1;
      moved.waiting := false;
      moved.fill := true;
      moved.bypass := false;
      moved.data := bank[s1.queue];
    elsif slot != ENTRIES & !(before[slot].filling & !TAG_AT_MISS) then
      assert s1.kind != LOAD | !before[slot].service "queue loaded twice";
      moved := s1;
      moved.entry := slot;
      moved.fill := false;
      moved.bypass := false;
    elsif miss_held(s1.kind, s1.queue, held) then
      -- wait for the bank to be current
    elsif BYPASS & s1.kind = UPDATE then
      assert !writing[bank_of(s1.queue)] "bank read and write in one cycle";
      reading[bank_of(s1.queue)] := true;
      moved := s1;
      undefine moved.entry;
      moved.fill := true;
      moved.bypass := true;
      moved.data := bank[s1.queue];
    else
      assert s1.kind != RELEASE "queue in service was evicted";
      slot := victim(before);
      if slot != ENTRIES & before[slot].valid & before[slot].dirty & held.valid then
        -- the write data bus is taken by the write-back register
        slot := ENTRIES;
      endif;
      if slot != ENTRIES then
        install := true;
        if before[slot].valid & before[slot].dirty then
          writing[bank_of(before[slot].queue)] := true;
          bank[before[slot].queue] := before[slot].version;
        endif;
        if writing[bank_of(s1.queue)] & PORT_STALL then
          -- single port: the read follows the eviction write a cycle later
          s1.waiting := true;
          s1.entry := slot;
        else
          assert !writing[bank_of(s1.queue)] "bank read and write in one cycle";
          reading[bank_of(s1.queue)] := true;
          moved := s1;
          moved.entry := slot;
          moved.fill := true;
          moved.bypass := false;
          moved.data := bank[s1.queue];
        endif;
      endif;
    endif;
  endif;

  -- S2 execute on the bank word, result to the write-back register
  if s2.valid & s2.bypass then
    value := s2.data;
    assert value = applied[s2.queue] "operation misses the effect of an earlier one";
    assert lookup(cache, s2.queue) = ENTRIES "bypass update of a cached queue";
    assert !pending.valid "write-back register overwritten";
    applied[s2.queue] := bump(value);
    undefine bank[s2.queue];
    pending.valid := true;
    pending.queue := s2.queue;
    pending.version := bump(value);
  endif;

  -- S2 execute in the cache entry
  if s2.valid & !s2.bypass then
    e := s2.entry;
    assert cache[e].valid & cache[e].queue = s2.queue "operation executes in another queue's entry";
    if s2.fill then
      value := s2.data;
    else
      value := cache[e].version;
    endif;
    assert value = applied[s2.queue] "operation misses the effect of an earlier one";
    applied[s2.queue] := bump(value);
    cache[e].version := bump(value);
    cache[e].dirty := true;
    undefine bank[s2.queue];
    cache[e].filling := false;
    if s2.kind = LOAD then
      cache[e].service := true;
      lane := SERVING;
    elsif s2.kind = RELEASE then
      cache[e].service := false;
      lane := IDLE;
      undefine lane_queue;
    endif;
  endif;

  -- tag written at allocation so later operations on the queue hit and wait
  if install then
    cache[slot].valid := true;
    cache[slot].queue := s1.queue;
    undefine cache[slot].version;
    cache[slot].dirty := false;
    cache[slot].service := false;
    cache[slot].filling := true;
  endif;

  -- rebase versions on the newest one of each queue
  for r : Queue do
    if applied[r] != 0 then
      for x : Entry do
        if cache[x].valid & cache[x].queue = r & !isundefined(cache[x].version) then
          cache[x].version := (cache[x].version + VERSIONS - applied[r]) % VERSIONS;
        endif;
      endfor;
      if !isundefined(bank[r]) then
        bank[r] := (bank[r] + VERSIONS - applied[r]) % VERSIONS;
      endif;
      if moved.valid & moved.queue = r & moved.fill then
        moved.data := (moved.data + VERSIONS - applied[r]) % VERSIONS;
      endif;
      if sx.valid & sx.queue = r & sx.fill then
        sx.data := (sx.data + VERSIONS - applied[r]) % VERSIONS;
      endif;
      if pending.valid & pending.queue = r then
        pending.version := (pending.version + VERSIONS - applied[r]) % VERSIONS;
      endif;
      applied[r] := 0;
    endif;
  endfor;

  -- advance
  if sx_free then
    s2 := sx;
    sx := moved;
  else
    empty(s2);
  endif;
  if moved.valid then
    empty(s1);
  endif;
  if !s1.valid then
    s1 := s0;
    empty(s0);
  endif;
  if !s0.valid & offer then
    s0.valid := true;
    s0.kind := kind;
    s0.queue := q;
    s0.waiting := false;
    if kind = LOAD then
      lane := LOADING;
      lane_queue := q;
    elsif kind = RELEASE then
      lane := RELEASING;
    endif;
  endif;
end;

-- -----------------------------------------------------------------------------
--  Start state
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  for e : Entry do
    undefine cache[e];
    cache[e].valid := false;
  endfor;
  for q : Queue do
    bank[q] := 0;
    applied[q] := 0;
  endfor;
  empty(s0);
  empty(s1);
  empty(sx);
  empty(s2);
  undefine pending;
  pending.valid := false;
  lane := IDLE;
  undefine lane_queue;
end;

-- -----------------------------------------------------------------------------
--  Cycles
-- -----------------------------------------------------------------------------

-- A stall holds the operation in SX for the cycle
ruleset stall : boolean do
  rule "cycle without an operation"
    true
  ==>
  begin
    clock(false, UPDATE, 0, stall);
  end;
end;

ruleset kind : Kind; q : Queue; stall : boolean do
  rule "cycle with an operation"
    (kind = LOAD -> lane = IDLE) &
    (kind = RELEASE -> (lane = SERVING & lane_queue = q))
  ==>
  begin
    clock(true, kind, q, stall);
  end;
end;

-- -----------------------------------------------------------------------------
--  Properties
-- -----------------------------------------------------------------------------

invariant "a queue has at most one cache entry"
  forall a : Entry do forall b : Entry do
    (a != b & cache[a].valid & cache[b].valid) -> cache[a].queue != cache[b].queue
  endforall endforall;

-- the newest copy of each context is in its entry, in the fill under way, or
-- in its bank, and a clean entry matches its bank
invariant "a context is never lost between the cache and its bank"
  forall q : Queue do
    exists e : Entry do cache[e].valid & cache[e].queue = q endexists
    ->
    forall e : Entry do
      (cache[e].valid & cache[e].queue = q) ->
        (cache[e].filling
           -> ((s2.valid & !s2.bypass & s2.entry = e & s2.fill & s2.data = applied[q]) |
               (sx.valid & !sx.bypass & sx.fill & sx.entry = e & sx.data = applied[q]) |
               (s1.valid & s1.waiting & s1.entry = e & bank[q] = applied[q])))
        & (!cache[e].filling -> cache[e].version = applied[q])
        & ((!cache[e].filling & !cache[e].dirty) -> bank[q] = applied[q])
    endforall
  endforall;

invariant "an uncached context is current in its bank or its write-back"
  forall q : Queue do
    !(exists e : Entry do cache[e].valid & cache[e].queue = q endexists) ->
      ((pending.valid & pending.queue = q) -> pending.version = applied[q])
      & (!(pending.valid & pending.queue = q) -> bank[q] = applied[q])
  endforall;

invariant "an entry in service holds the lane's queue"
  forall e : Entry do
    (cache[e].valid & cache[e].service) -> (lane = SERVING | lane = RELEASING) & cache[e].queue = lane_queue
  endforall;
