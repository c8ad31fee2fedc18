-- =============================================================================
--  messages.m  Reads, completion, block lists and release of the TDF
-- =============================================================================
--
-- Scaled: two queues, two lanes, two reads in flight, six blocks of two
-- slots, rings of three descriptors without a ring end, packets of one or two
-- descriptors, picks of one packet, reads of at most four descriptors (two
-- beats), a ready FIFO of two blocks, an escape reserve of three blocks.
--
-- Not modelled: doorbell acceptance, low-water fetches and the 256-block rule,
-- the ring end, 4 KB and owned-count read limits, packets without an end flag, the
-- register ring (a queue with its error bit set is disabled and restarted in
-- one step), reset and the drain time, the context cache (see
-- context_pipe.m), pool bank contention and the lane output pipeline, and
-- the latency between a fetch decision and its block take (the FIFO is
-- refilled at once).  The reclaim sweep may pick any queue outside service
-- other than the reserve holder, since the model has no notion of time
-- between picks.  Indices are kept relative to the block of the consumed
-- index, so the data check compares the queue and that relative position.

-- -----------------------------------------------------------------------------
--  Sizes and rule choices
-- -----------------------------------------------------------------------------

const
  QUEUES        : 2;
  BLOCKS        : 6;
  SLOTS         : 2;
  RING          : 3;
  INDEX         : 8;
  MAX_READ      : 4;
  MAX_BEATS     : 2;
  MAX_PACKET    : 2;
  MAX_PICK      : 1;
  READS         : 2;
  READY_DEPTH   : 2;
  READY_MIN     : 2;
  RESERVE       : 3;
  GATE          : 5;
  RECLAIM_LOW   : 5;
  RECLAIM_ON    : true;
  READ_ERRORS   : true;
  HEAD_REREAD   : true;
  ERROR_FIRST   : true;
  LINK_READY    : true;
  CLAIM_ON_WORK : true;

-- An undefined Block is a nil link and an undefined Queue a free block or an
-- unheld reserve, so the checker reports any read of either.
type
  Queue  : scalarset(QUEUES);
  Block  : scalarset(BLOCKS);
  Lane   : scalarset(2);
  Entry  : scalarset(READS);
  Index  : 0..INDEX-1;
  Count  : 0..RING;
  Slot   : 0..SLOTS-1;
  Beat   : 0..MAX_BEATS-1;

  Data : record
    queue : Queue;
    index : Index;
  end;

  Context : record
    producer : Index;
    fetch    : Index;
    count    : Count;
    head     : Block;
    tail     : Block;
    fault    : boolean;
  end;

  Read : record
    busy   : boolean;
    queue  : Queue;
    start  : Index;
    length : 1..MAX_READ;
    blocks : array [Beat] of Block;
    beats  : 0..MAX_BEATS;
  end;

  Pick : record
    busy     : boolean;
    queue    : Queue;
    packets  : 1..MAX_PICK;
    consumed : Index;
    head     : Block;
    tail     : Block;
    visible  : Index;
  end;

var
  context     : array [Queue] of Context;
  host_end    : array [Queue] of array [0..RING-1] of boolean;
  reads       : array [Entry] of Read;
  lanes       : array [Lane] of Pick;
  next        : array [Block] of Block;
  flags       : array [Block] of array [Slot] of boolean;
  pool        : array [Block] of array [Slot] of Data;
  owner       : array [Block] of Queue;
  list_head   : Block;
  list_tail   : Block;
  list_count  : 0..BLOCKS;
  ready       : array [0..READY_DEPTH-1] of Block;
  ready_count : 0..READY_DEPTH;
  holder      : Queue;
  returning   : Queue;
  late_error  : array [Queue] of boolean;

-- -----------------------------------------------------------------------------
--  Helpers
-- -----------------------------------------------------------------------------

function distance(from : Index; upto : Index) : Index;
begin
  return (upto + INDEX - from) % INDEX;
end;

function plus(i : Index; n : 0..INDEX) : Index;
begin
  return (i + n) % INDEX;
end;

function consumed(q : Queue) : Index;
begin
  return (context[q].fetch + INDEX - context[q].count) % INDEX;
end;

function block_count(q : Queue) : 0..BLOCKS;
begin
  if context[q].count = 0 then
    return 0;
  endif;
  return (consumed(q) % SLOTS + context[q].count + SLOTS - 1) / SLOTS;
end;

function free_blocks() : 0..BLOCKS;
begin
  return list_count + ready_count;
end;

function is_queue(x : Queue; q : Queue) : boolean;
begin
  return !isundefined(x) & x = q;
end;

function in_flight(q : Queue) : boolean;
begin
  return exists e : Entry do reads[e].busy & reads[e].queue = q endexists;
end;

function in_service(q : Queue) : boolean;
begin
  return exists l : Lane do lanes[l].busy & lanes[l].queue = q endexists;
end;

-- start of the oldest read still in flight, else the fetch index
function visible(q : Queue) : Index;
var best : Index;
begin
  best := context[q].fetch;
  for e : Entry do
    if reads[e].busy & reads[e].queue = q then
      if distance(consumed(q), reads[e].start) < distance(consumed(q), best) then
        best := reads[e].start;
      endif;
    endif;
  endfor;
  return best;
end;

-- block holding index i of a list that starts at block head, index base
function block_at(head : Block; base : Index; i : Index) : Block;
var block : Block;
var hops : 0..INDEX;
begin
  block := head;
  hops := distance((base + INDEX - base % SLOTS) % INDEX, i) / SLOTS;
  while hops > 0 do
    block := next[block];
    hops := hops - 1;
  endwhile;
  return block;
end;

-- length of the open packet at the producer index
function open_length(q : Queue) : 0..RING;
var length : 0..RING;
var i : Index;
begin
  length := 0;
  i := context[q].producer;
  while i != consumed(q) & length < RING do
    i := (i + INDEX - 1) % INDEX;
    if host_end[q][i % RING] then
      return length;
    endif;
    length := length + 1;
  endwhile;
  return length;
end;

-- -----------------------------------------------------------------------------
--  Free list
-- -----------------------------------------------------------------------------

-- The pop loop runs every cycle, so it is applied at once after every change
-- to the free list.
procedure pop();
begin
  while ready_count < READY_DEPTH & list_count > 0 do
    ready[ready_count] := list_head;
    ready_count := ready_count + 1;
    list_count := list_count - 1;
    if list_count > 0 then
      list_head := next[list_head];
    else
      undefine list_head;
    endif;
  endwhile;
end;

procedure free_chain(q : Queue; first : Block; last : Block; n : 1..BLOCKS);
var block : Block;
begin
  block := first;
  for k := 1 to n do
    assert is_queue(owner[block], q) "queue frees a block it does not own";
    undefine owner[block];
    undefine pool[block];
    undefine flags[block];
    if k < n then
      block := next[block];
    endif;
  endfor;
  assert block = last "freed chain does not end at its last block";

  -- the tail register still names the last block popped into the FIFO
  if list_count > 0 | (LINK_READY & ready_count > 0) then
    next[list_tail] := first;
  endif;
  if list_count = 0 then
    list_head := first;
  endif;
  list_tail := last;
  undefine next[last];
  list_count := list_count + n;
  pop();
end;

procedure free_queue(q : Queue);
var n : 0..BLOCKS;
begin
  n := block_count(q);
  if n > 0 then
    free_chain(q, context[q].head, context[q].tail, n);
  endif;
  context[q].count := 0;
  undefine context[q].head;
  undefine context[q].tail;
end;

procedure rewind(q : Queue);
var c : Index;
begin
  c := consumed(q);
  free_queue(q);
  context[q].fetch := c;
end;

procedure return_reserve(q : Queue);
begin
  if is_queue(holder, q) then
    undefine holder;
    returning := q;
  endif;
end;

-- Only distances and the slot within a block matter, so every index of a
-- queue moves down by whole blocks until consumed lies in the first block.
procedure normalize(q : Queue);
var shift : Index;
var ends : array [0..RING-1] of boolean;
begin
  shift := consumed(q) - consumed(q) % SLOTS;
  if shift > 0 then
    context[q].producer := (context[q].producer + INDEX - shift) % INDEX;
    context[q].fetch := (context[q].fetch + INDEX - shift) % INDEX;
    for e : Entry do
      if reads[e].busy & reads[e].queue = q then
        reads[e].start := (reads[e].start + INDEX - shift) % INDEX;
      endif;
    endfor;
    for b : Block do
      for s : Slot do
        if !isundefined(pool[b][s].queue) then
          if pool[b][s].queue = q then
            pool[b][s].index := (pool[b][s].index + INDEX - shift) % INDEX;
          endif;
        endif;
      endfor;
    endfor;
    for i := 0 to RING - 1 do
      if isundefined(host_end[q][(i + shift) % RING]) then
        undefine ends[i];
      else
        ends[i] := host_end[q][(i + shift) % RING];
      endif;
    endfor;
    host_end[q] := ends;
  endif;
end;

-- -----------------------------------------------------------------------------
--  Read sizing
-- -----------------------------------------------------------------------------

function read_length(q : Queue) : 0..MAX_READ;
var n : 0..INDEX;
begin
  n := MAX_READ - context[q].fetch % SLOTS;
  if distance(context[q].fetch, context[q].producer) < n then
    n := distance(context[q].fetch, context[q].producer);
  endif;
  return n;
end;

function read_blocks(q : Queue) : 0..MAX_BEATS;
begin
  return (context[q].fetch % SLOTS + read_length(q) + SLOTS - 1) / SLOTS;
end;

function new_blocks(q : Queue) : 0..MAX_BEATS;
begin
  if context[q].fetch % SLOTS != 0 & context[q].count > 0 then
    return read_blocks(q) - 1;
  endif;
  return read_blocks(q);
end;

function pool_allows(q : Queue) : boolean;
begin
  return is_queue(holder, q) | free_blocks() >= GATE;
end;

-- -----------------------------------------------------------------------------
--  Chainer
-- -----------------------------------------------------------------------------

-- length of the complete packet at index i, 0 if it is not yet visible
function packet_at(l : Lane; i : Index) : 0..MAX_PACKET;
var block : Block;
var k : Index;
begin
  for offset := 0 to MAX_PACKET - 1 do
    k := plus(i, offset);
    if distance(lanes[l].consumed, k) >= distance(lanes[l].consumed, lanes[l].visible) then
      return 0;
    endif;
    block := block_at(lanes[l].head, lanes[l].consumed, k);
    assert is_queue(owner[block], lanes[l].queue) "chainer reads a block its queue does not own";
    assert !isundefined(flags[block][k % SLOTS]) "chainer reads an end flag no read has written";
    if flags[block][k % SLOTS] then
      return offset + 1;
    endif;
  endfor;
  error "host posted a packet longer than the limit";
  return 0;
end;

function can_claim(q : Queue) : boolean;
begin
  return isundefined(holder) & isundefined(returning) & !context[q].fault &
         (!CLAIM_ON_WORK | context[q].producer != context[q].fetch);
end;

-- -----------------------------------------------------------------------------
--  Start state
-- -----------------------------------------------------------------------------

startstate "reset"
var previous : Block;
begin
  for q : Queue do
    context[q].producer := 0;
    context[q].fetch := 0;
    context[q].count := 0;
    undefine context[q].head;
    undefine context[q].tail;
    context[q].fault := false;
    late_error[q] := false;
    undefine host_end[q];
  endfor;
  for e : Entry do
    undefine reads[e];
    reads[e].busy := false;
  endfor;
  for l : Lane do
    undefine lanes[l];
    lanes[l].busy := false;
  endfor;

  -- one free chain through every block
  undefine next;
  undefine flags;
  undefine pool;
  undefine owner;
  undefine list_head;
  undefine previous;
  for b : Block do
    if isundefined(list_head) then
      list_head := b;
    else
      next[previous] := b;
    endif;
    previous := b;
  endfor;
  list_tail := previous;
  list_count := BLOCKS;
  undefine ready;
  ready_count := 0;
  pop();
  undefine holder;
  undefine returning;
end;

-- -----------------------------------------------------------------------------
--  Host posts one descriptor and rings the doorbell
-- -----------------------------------------------------------------------------

ruleset q : Queue; packet_end : boolean do
  rule "post"
    distance(consumed(q), context[q].producer) < RING &
    (packet_end | open_length(q) < MAX_PACKET - 1)
  ==>
  begin
    host_end[q][context[q].producer % RING] := packet_end;
    context[q].producer := plus(context[q].producer, 1);
  end;
end;

-- -----------------------------------------------------------------------------
--  FETCH: take blocks, link them, allocate a read
-- -----------------------------------------------------------------------------

ruleset q : Queue; e : Entry do
  rule "fetch"
    !reads[e].busy & !context[q].fault & context[q].producer != context[q].fetch &
    ready_count >= READY_MIN & pool_allows(q)
  ==>
  var taken : 0..MAX_BEATS;
  var total : 0..MAX_BEATS;
  var n : 1..MAX_READ;
  begin
    n := read_length(q);
    total := read_blocks(q);
    taken := new_blocks(q);
    reads[e].busy := true;
    reads[e].queue := q;
    reads[e].start := context[q].fetch;
    reads[e].length := n;
    reads[e].beats := 0;
    if taken < total then
      reads[e].blocks[0] := context[q].tail;
    endif;

    -- take from the ready FIFO, already linked by the free list
    for k := 0 to MAX_BEATS - 1 do
      if k < taken then
        assert isundefined(owner[ready[k]]) "ready block is owned";
        owner[ready[k]] := q;
        reads[e].blocks[total - taken + k] := ready[k];
      endif;
    endfor;
    if taken > 0 then
      if context[q].count > 0 then
        assert is_queue(owner[context[q].tail], q) "SET_NEXT reaches a block the queue does not own";
        next[context[q].tail] := ready[0];
      else
        context[q].head := ready[0];
      endif;
      context[q].tail := ready[taken - 1];
      undefine next[ready[taken - 1]];
      for k := 0 to READY_DEPTH - 1 do
        if k + taken < ready_count then
          ready[k] := ready[k + taken];
        else
          undefine ready[k];
        endif;
      endfor;
      ready_count := ready_count - taken;
      if free_blocks() = 0 then
        undefine list_tail;
      endif;
      pop();
    endif;
    context[q].fetch := plus(context[q].fetch, n);
    context[q].count := context[q].count + n;
  end;
end;

-- -----------------------------------------------------------------------------
--  R beat, in order within a read, any order between reads
-- -----------------------------------------------------------------------------

-- An error response is offered on the last beat only, since the entry
-- reports it at completion whichever beat carried it.
ruleset e : Entry; response_error : boolean do
  rule "beat"
    reads[e].busy & (!response_error |
      (READ_ERRORS & reads[e].beats + 1 = (reads[e].start % SLOTS + reads[e].length + SLOTS - 1) / SLOTS))
  ==>
  var q : Queue;
  var block : Block;
  var position : 0..MAX_BEATS*SLOTS;
  var first : Index;
  begin
    q := reads[e].queue;
    first := (reads[e].start + INDEX - reads[e].start % SLOTS) % INDEX;
    block := reads[e].blocks[reads[e].beats];
    assert is_queue(owner[block], q) "fill reaches a block its queue does not own";
    for s : Slot do
      position := reads[e].beats * SLOTS + s;
      if position >= reads[e].start % SLOTS & position < reads[e].start % SLOTS + reads[e].length then
        pool[block][s].queue := q;
        pool[block][s].index := plus(first, position);
      endif;
    endfor;
    reads[e].beats := reads[e].beats + 1;

    -- last beat: flags, or the error bit before the entry frees
    if reads[e].beats = (reads[e].start % SLOTS + reads[e].length + SLOTS - 1) / SLOTS then
      if response_error & !ERROR_FIRST then
        late_error[q] := true;
      elsif response_error then
        context[q].fault := true;
        return_reserve(q);
      else
        for b : Beat do
          if b < reads[e].beats then
            block := reads[e].blocks[b];
            assert is_queue(owner[block], q) "flags reach a block its queue does not own";
            for s : Slot do
              position := b * SLOTS + s;
              if position >= reads[e].start % SLOTS & position < reads[e].start % SLOTS + reads[e].length then
                flags[block][s] := host_end[q][plus(first, position) % RING];
              endif;
            endfor;
          endif;
        endfor;
      endif;
      undefine reads[e];
      reads[e].busy := false;
    endif;
  end;
end;

-- -----------------------------------------------------------------------------
--  LOAD: a pick takes the queue into service on a lane
-- -----------------------------------------------------------------------------

-- A pick that would neither release a packet nor claim the reserve changes
-- nothing, so it is left out to keep deadlock detection meaningful.
ruleset l : Lane; q : Queue; packets : 1..MAX_PICK do
  rule "load"
    !lanes[l].busy & !in_service(q) & !context[q].fault &
    (visible(q) != consumed(q) | can_claim(q))
  ==>
  begin
    lanes[l].busy := true;
    lanes[l].queue := q;
    lanes[l].packets := packets;
    lanes[l].consumed := consumed(q);
    lanes[l].visible := visible(q);
    if context[q].count > 0 then
      lanes[l].head := context[q].head;
      lanes[l].tail := context[q].tail;
    endif;
  end;
end;

-- -----------------------------------------------------------------------------
--  Service and RELEASE
-- -----------------------------------------------------------------------------

ruleset l : Lane do
  rule "release"
    lanes[l].busy
  ==>
  var q : Queue;
  var position : Index;
  var length : 0..MAX_PACKET;
  var released : 0..RING;
  var stopped : boolean;
  var unfinished : boolean;
  var block : Block;
  var full : 0..RING;
  var last : Block;
  var old_blocks : 0..BLOCKS;
  var k : Index;
  begin
    q := lanes[l].queue;
    position := lanes[l].consumed;
    released := 0;
    stopped := false;
    unfinished := false;
    assert consumed(q) = lanes[l].consumed "consumed index moved during service";

    -- deliver whole packets below the visible index
    for p := 1 to MAX_PICK do
      if p <= lanes[l].packets & !stopped & !context[q].fault then
        length := packet_at(l, position);
        if length = 0 then
          unfinished := true;
          stopped := true;
        else
          for offset := 0 to MAX_PACKET - 1 do
            if offset < length then
              k := plus(position, offset);
              block := block_at(lanes[l].head, lanes[l].consumed, k);
              assert !isundefined(pool[block][k % SLOTS].queue) "lane releases a slot no read has written";
              assert pool[block][k % SLOTS].queue = q & pool[block][k % SLOTS].index = k
                     "lane releases a descriptor the host did not post there";
              assert (offset = length - 1) = host_end[q][k % RING] "lane splits a packet";
            endif;
          endfor;
          position := plus(position, length);
          released := released + length;
        endif;
      endif;
    endfor;

    -- RELEASE
    if released = 0 then
      if (unfinished | context[q].count = 0) & can_claim(q) then
        holder := q;
      endif;
    else
      old_blocks := block_count(q);
      for offset := 0 to RING - 1 do
        if offset < released then
          undefine host_end[q][plus(lanes[l].consumed, offset) % RING];
        endif;
      endfor;
      context[q].count := context[q].count - released;
      if context[q].count = 0 then
        free_chain(q, context[q].head, context[q].tail, old_blocks);
        undefine context[q].head;
        undefine context[q].tail;
      else
        full := distance((lanes[l].consumed + INDEX - lanes[l].consumed % SLOTS) % INDEX, position) / SLOTS;
        if full > 0 then
          if position % SLOTS = 0 then
            -- The chainer never reads a next pointer at the visible index, so
            -- that of a block that was the tail at LOAD is read here again.
            last := block_at(lanes[l].head, lanes[l].consumed, (position + INDEX - 1) % INDEX);
            if last = lanes[l].tail & !HEAD_REREAD then
              undefine context[q].head;
            else
              context[q].head := next[last];
            endif;
          else
            context[q].head := block_at(lanes[l].head, lanes[l].consumed, position);
            last := block_at(lanes[l].head, lanes[l].consumed, (position + INDEX - SLOTS) % INDEX);
          endif;
          free_chain(q, lanes[l].head, last, full);
        endif;
      endif;
      return_reserve(q);
    endif;
    undefine lanes[l];
    lanes[l].busy := false;
    normalize(q);
  end;
end;

-- -----------------------------------------------------------------------------
--  Escape reserve return, reclaim and error recovery
-- -----------------------------------------------------------------------------

rule "reserve reclaim"
  !isundefined(returning) & !in_flight(returning) & !in_service(returning)
==>
begin
  if context[returning].count > 0 then
    rewind(returning);
  endif;
  undefine returning;
end;

ruleset q : Queue do
  rule "late error bit"
    late_error[q]
  ==>
  begin
    context[q].fault := true;
    return_reserve(q);
    late_error[q] := false;
  end;

  rule "reclaim"
    RECLAIM_ON & free_blocks() < RECLAIM_LOW & context[q].count > 0 &
    !in_service(q) & !in_flight(q) & !is_queue(holder, q)
  ==>
  begin
    rewind(q);
  end;

  rule "disable and restart"
    context[q].fault & !in_service(q) & !in_flight(q)
  ==>
  begin
    free_queue(q);
    context[q].fetch := context[q].producer;
    context[q].fault := false;
    undefine host_end[q];
    normalize(q);
    if is_queue(returning, q) then
      undefine returning;
    endif;
  end;
end;

-- -----------------------------------------------------------------------------
--  Properties
-- -----------------------------------------------------------------------------

function same_owner(a : Queue; b : Queue) : boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  endif;
  return a = b;
end;

function ownership_ok() : boolean;
var seen : array [Block] of boolean;
var holding : array [Block] of Queue;
var block : Block;
var n : 0..BLOCKS;
begin
  for b : Block do
    seen[b] := false;
    undefine holding[b];
  endfor;
  for r := 0 to READY_DEPTH - 1 do
    if r < ready_count then
      if isundefined(ready[r]) then return false; endif;
      if seen[ready[r]] then return false; endif;
      seen[ready[r]] := true;
    endif;
  endfor;
  for k := 1 to BLOCKS do
    if k = 1 & list_count > 0 then
      block := list_head;
    endif;
    if k <= list_count then
      if isundefined(block) then return false; endif;
      if seen[block] then return false; endif;
      seen[block] := true;
      if k < list_count then
        block := next[block];
      elsif block != list_tail then
        return false;
      endif;
    endif;
  endfor;
  for q : Queue do
    n := block_count(q);
    for k := 1 to BLOCKS do
      if k = 1 & n > 0 then
        block := context[q].head;
      endif;
      if k <= n then
        if isundefined(block) then return false; endif;
        if seen[block] then return false; endif;
        seen[block] := true;
        holding[block] := q;
        if k < n then
          block := next[block];
        elsif block != context[q].tail then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  for b : Block do
    if !seen[b] then return false; endif;
    if !same_owner(holding[b], owner[b]) then return false; endif;
  endfor;
  return true;
end;

invariant "each block is free or owned by exactly one queue"
  ownership_ok();

invariant "every read fills blocks of its own queue"
  forall e : Entry do
    reads[e].busy ->
      forall b : Beat do
        isundefined(reads[e].blocks[b]) | is_queue(owner[reads[e].blocks[b]], reads[e].queue)
      endforall
  endforall;

invariant "reserve held or returning, never both"
  isundefined(holder) | isundefined(returning);
