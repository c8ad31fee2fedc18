# =============================================================================
#  tdf_model.py  Transaction-level reference model of the TDF
# =============================================================================
#
# Not modelled: cycles, the register ring and its clock domain, pool bank
# contention and the lane pipeline, the fill buffer and RREADY back-pressure,
# qstat events, and the latency between a scheduler decision and its block
# take.  Every operation is atomic and applied in call order.

import collections
import random

MASK = 0xFFFF
SLOTS_PER_BLOCK = 4
MAX_READ = 16
OWNED_WAITING = 256
PAGE_SLOTS = 256
MAX_PACKET = 16
MAX_READ_BLOCKS = 4
READY_DEPTH = 16


def max_owned(reads_in_flight):
    return 8 * reads_in_flight + OWNED_WAITING


def max_queue_entries(reads_in_flight):
    return 3 * reads_in_flight // 4

Desc = collections.namedtuple("Desc", "queue seq eop")


class ModelError(AssertionError):
    pass


class Deadlock(ModelError):
    pass


# -----------------------------------------------------------------------------
#  Host memory and rings
# -----------------------------------------------------------------------------

class Host:
    def __init__(self):
        self.memory = {}
        self.rings = {}

    def configure(self, queue, base, log2size, start):
        self.rings[queue] = {"base": base, "size": 1 << log2size, "start": start,
                             "producer": start, "posted": [], "delivered": 0}

    def address(self, queue, index):
        ring = self.rings[queue]
        return (ring["base"] << 12) + 16 * (index % ring["size"])

    def post(self, queue, sizes):
        ring = self.rings[queue]
        for size in sizes:
            assert 1 <= size <= MAX_PACKET
            for position in range(size):
                if len(ring["posted"]) - ring["delivered"] >= ring["size"]:
                    raise ModelError("host overran ring of queue %d" % queue)
                desc = Desc(queue, len(ring["posted"]), position == size - 1)
                self.memory[self.address(queue, ring["producer"])] = desc
                ring["posted"].append(desc)
                ring["producer"] = (ring["producer"] + 1) & MASK
        return ring["producer"]

    def read_beat(self, address):
        return [self.memory.get(address + 16 * slot) for slot in range(SLOTS_PER_BLOCK)]


# -----------------------------------------------------------------------------
#  AXI read responder
# -----------------------------------------------------------------------------

class Fabric:
    """Answers AR requests beat by beat, in any order between IDs."""

    def __init__(self, model, host, seed=0):
        self.model = model
        self.host = host
        self.random = random.Random(seed)
        self.pending = []

    def collect(self):
        while self.model.ar_requests:
            ident, address, beats = self.model.ar_requests.popleft()
            self.pending.append([ident, address, beats, 0])

    def idents(self):
        self.collect()
        return list(dict.fromkeys(request[0] for request in self.pending))

    def beat(self, ident, error=False):
        self.collect()

        # beats of one ID stay in request order
        request = next(request for request in self.pending if request[0] == ident)
        _, address, beats, sent = request
        data = [None] * SLOTS_PER_BLOCK if error else self.host.read_beat(address + 64 * sent)
        last = sent == beats - 1
        if last:
            self.pending.remove(request)
        else:
            request[3] = sent + 1
        self.model.r_beat(ident, data, error=error, last=last)

    def respond(self, order="random", limit=None):
        sent = 0
        while self.idents() and (limit is None or sent < limit):
            idents = self.idents()
            if order == "oldest":
                ident = idents[0]
            elif order == "newest":
                ident = idents[-1]
            else:
                ident = self.random.choice(idents)
            self.beat(ident)
            sent += 1
        return sent


# -----------------------------------------------------------------------------
#  Engine state
# -----------------------------------------------------------------------------

class Context:
    def __init__(self):
        self.producer = 0
        self.fetch = 0
        self.count = 0
        self.head = 0
        self.tail = 0
        self.lowwater = 0
        self.log2size = 4
        self.enable = False
        self.error = False
        self.base = 0

    @property
    def size(self):
        return 1 << self.log2size

    @property
    def consumed(self):
        return (self.fetch - self.count) & MASK

    def blocks(self):
        if self.count == 0:
            return 0
        return (self.consumed % SLOTS_PER_BLOCK + self.count + SLOTS_PER_BLOCK - 1) // SLOTS_PER_BLOCK


class Entry:
    def __init__(self, ident, queue, start, count, blocks, address, age):
        self.ident = ident
        self.queue = queue
        self.start = start
        self.count = count
        self.first_slot = start % SLOTS_PER_BLOCK
        self.blocks = blocks
        self.address = address
        self.age = age
        self.beats = 0
        self.error = False
        self.flags = [[None] * SLOTS_PER_BLOCK for _ in blocks]

    def valid(self, beat, slot):
        position = SLOTS_PER_BLOCK * beat + slot
        return self.first_slot <= position < self.first_slot + self.count


class Lane:
    def __init__(self, index):
        self.index = index
        self.queue = None
        self.packets = 0
        self.snapshot = None


class Model:
    def __init__(self, queues=1024, blocks=1024, reads_in_flight=64, reserve=8,
                 lowwater_free=256, reclaim_low=None, cache_entries=8, host=None,
                 broken=(), check_every=True):
        self.queues = queues
        self.num_blocks = blocks
        self.reads_in_flight = reads_in_flight
        self.reserve = reserve
        self.lowwater_free = lowwater_free
        self.reclaim_low = 64 + reserve if reclaim_low is None else reclaim_low
        self.cache_entries = 0 if "no_context_cache" in broken else cache_entries
        self.host = host
        self.broken = set(broken)
        self.check_every = check_every
        self.draining = False
        self._initialise()

    def core_reset(self):
        self._initialise()
        self.draining = "no_drain" not in self.broken

    def _initialise(self):
        self.context = [Context() for _ in range(self.queues)]
        self.link_next = [0] * self.num_blocks
        self.link_eop = [[False] * SLOTS_PER_BLOCK for _ in range(self.num_blocks)]
        self.pool = [[None] * SLOTS_PER_BLOCK for _ in range(self.num_blocks)]
        self.owner = ["free"] * self.num_blocks

        # free list in the initial interleaved order
        order = sorted(range(self.num_blocks), key=lambda block: (block % 256, block // 256))
        for first, second in zip(order, order[1:]):
            self.link_next[first] = second
        self.list_head = order[0]
        self.list_tail = order[-1]
        self.list_count = self.num_blocks
        self.ready = collections.deque()

        self.entries = {}
        self.age = 0
        self.ar_requests = collections.deque()
        self.lanes = [Lane(0), Lane(1)]
        self.delivered = [[], []]
        self.want_pick = set()
        self.want_lowwater = set()
        self.picked_recently = set()
        self.round_robin = 0
        self.reserve_holder = None
        self.reserve_returning = None
        self.disabling = set()
        self.poisoned = set()
        self.expected = collections.defaultdict(int)
        self.pending_errors = []
        self.cache = collections.OrderedDict()
        self.bank_reads = [0] * 4
        self.bank_writes = [0] * 4
        self.owned_limit = max_owned(self.reads_in_flight)
        self.queue_entry_limit = max_queue_entries(self.reads_in_flight)
        self.max_count = 64 if "count_limit_64" in self.broken else self.owned_limit
        self.stats = collections.Counter()
        self._pop_loop()

    def end_drain(self):
        self.draining = False

    # -------------------------------------------------------------------------
    #  Helpers
    # -------------------------------------------------------------------------

    def free_blocks(self):
        return self.list_count + len(self.ready)

    def _pop_loop(self):
        while len(self.ready) < READY_DEPTH and self.list_count > 0:
            block = self.list_head
            self.ready.append(block)
            self.list_count -= 1
            if self.list_count > 0:
                self.list_head = self.link_next[block]

    def _take(self, queue, count):
        taken = []
        for _ in range(count):
            block = self.ready.popleft()
            if self.owner[block] != "free":
                raise ModelError("block %d taken while owned by %s" % (block, self.owner[block]))
            self.owner[block] = queue
            taken.append(block)
        self._pop_loop()
        return taken

    def _free_chain(self, queue, first, last, count):
        block = first
        for position in range(count):
            if self.owner[block] != queue:
                raise ModelError("queue %d frees block %d owned by %s" % (queue, block, self.owner[block]))
            self.owner[block] = "free"
            if position < count - 1:
                block = self.link_next[block]
        if block != last:
            raise ModelError("freed chain of queue %d ends at %d, not %d" % (queue, block, last))

        # The tail register still names the last block popped, so an empty
        # list behind a non-empty ready FIFO must be linked too.
        if "append_skips_ready" in self.broken:
            linked = self.list_count > 0
        else:
            linked = self.list_count > 0 or len(self.ready) > 0
        if linked:
            self.link_next[self.list_tail] = first
        if self.list_count == 0:
            self.list_head = first
        self.list_tail = last
        self.list_count += count
        self._pop_loop()

    def _rewind(self, queue):
        context = self.context[queue]
        consumed = context.consumed
        self._free_queue(queue)
        context.fetch = consumed
        self._reflag(queue)

    def _free_queue(self, queue):
        context = self.context[queue]
        blocks = context.blocks()
        if blocks:
            self._free_chain(queue, context.head, context.tail, blocks)
        context.count = 0
        context.head = 0
        context.tail = 0

    def _touch(self, queue):
        if queue in self.cache:
            self.cache.move_to_end(queue)
            self.cache[queue] = True
            return
        self.bank_reads[queue % 4] += 1
        if self.cache_entries == 0:
            self.bank_writes[queue % 4] += 1
            return
        if len(self.cache) >= self.cache_entries:
            busy = {lane.queue for lane in self.lanes}
            victim = next(cached for cached in self.cache if cached not in busy)
            if self.cache.pop(victim):
                self.bank_writes[victim % 4] += 1
        self.cache[queue] = True

    def _reflag(self, queue):
        context = self.context[queue]
        active = context.enable and not context.error
        unfetched = context.producer != context.fetch
        if active and unfetched and context.count < context.lowwater * 4:
            self.want_lowwater.add(queue)
        else:
            self.want_lowwater.discard(queue)
        if not (active and unfetched):
            self.want_pick.discard(queue)

    def inflight(self, queue):
        return sorted((entry for entry in self.entries.values() if entry.queue == queue),
                      key=lambda entry: entry.age)

    def visible(self, queue):
        context = self.context[queue]
        if "no_visibility" in self.broken:
            return context.fetch
        pending = self.inflight(queue)
        return pending[0].start if pending else context.fetch

    def in_service(self, queue):
        return any(lane.queue == queue for lane in self.lanes)

    def _block_of(self, queue, index, head=None, consumed=None):
        context = self.context[queue]
        block = context.head if head is None else head
        start = context.consumed if consumed is None else consumed
        hops = ((index - (start - start % 4)) & MASK) // SLOTS_PER_BLOCK
        for _ in range(hops):
            block = self.link_next[block]
        return block

    def _set_error(self, queue):
        self.context[queue].error = True
        self._reflag(queue)
        if self.reserve_holder == queue and "reserve_kept_on_error" not in self.broken:
            self._return_reserve(queue)

    def _return_reserve(self, queue):
        self.reserve_holder = None
        self.reserve_returning = queue

    # -------------------------------------------------------------------------
    #  Register operations
    # -------------------------------------------------------------------------

    def configure(self, queue, base, log2size, lowwater, start, enable=True):
        context = self.context[queue]
        assert 4 <= log2size <= 15
        if context.enable or context.count or self.inflight(queue):
            return False
        self._touch(queue)
        context.base = base
        context.log2size = log2size
        context.lowwater = lowwater
        context.producer = start & MASK
        context.fetch = start & MASK
        context.count = 0
        context.head = 0
        context.tail = 0
        context.error = False
        context.enable = enable
        self.expected[queue] = 0
        self.poisoned = {item for item in self.poisoned if item[0] != queue}
        self._settle()
        return True

    def disable(self, queue):
        self._touch(queue)
        self.context[queue].enable = False
        self.want_pick.discard(queue)
        self.want_lowwater.discard(queue)
        if self.reserve_holder == queue:
            self._return_reserve(queue)
        self.disabling.add(queue)
        self._settle()

    def clear_error(self, queue):
        context = self.context[queue]
        if context.enable:
            return False
        self._touch(queue)
        context.error = False
        self._settle()
        return True

    def _finish_disables(self):
        for queue in sorted(self.disabling):
            busy = self.inflight(queue) or self.in_service(queue)
            if busy and "disable_no_wait" not in self.broken:
                continue
            self._rewind(queue)
            self.disabling.discard(queue)
            if self.reserve_returning == queue:
                self.reserve_returning = None

    # -------------------------------------------------------------------------
    #  Doorbell
    # -------------------------------------------------------------------------

    def doorbell(self, queue, producer):
        context = self.context[queue]
        if not context.enable:
            self._settle()
            return "dropped"
        self._touch(queue)
        producer &= MASK
        if "doorbell_size_only" in self.broken:
            accepted = ((producer - context.consumed) & MASK) <= context.size
        else:
            accepted = ((producer - context.fetch) & MASK) <= ((context.consumed + context.size - context.fetch) & MASK)
        if accepted:
            context.producer = producer
            self._reflag(queue)
        else:
            self._set_error(queue)
        self._settle()
        return "accepted" if accepted else "error"

    # -------------------------------------------------------------------------
    #  Fetch scheduling and read sizing
    # -------------------------------------------------------------------------

    def read_size(self, queue):
        context = self.context[queue]
        fetch = context.fetch
        slot_limit = MAX_READ if "read_slot_limit" in self.broken else MAX_READ - fetch % SLOTS_PER_BLOCK
        limits = [slot_limit,
                  (context.producer - fetch) & MASK,
                  context.size - fetch % context.size]
        if "no_4k_limit" not in self.broken:
            limits.append(PAGE_SLOTS - fetch % PAGE_SLOTS)
        natural = min(limits)
        count = min(natural, self.max_count - context.count)
        if count < 1 or count < natural:
            return 0, 0, 0
        shared = fetch % SLOTS_PER_BLOCK != 0 and context.count > 0
        blocks = (fetch % SLOTS_PER_BLOCK + count + SLOTS_PER_BLOCK - 1) // SLOTS_PER_BLOCK
        return count, blocks, blocks - (1 if shared else 0)

    def pool_allows(self, queue):
        free = self.free_blocks()
        if queue in self.want_pick:
            if queue == self.reserve_holder:
                return True
            if "no_reserve" in self.broken:
                return free > 0
            if "gate_before_take" in self.broken:
                return free > self.reserve

            # a take of up to four blocks must leave the whole reserve
            return free >= self.reserve + MAX_READ_BLOCKS
        if queue in self.want_lowwater:
            if queue == self.reserve_holder and "holder_lowwater" in self.broken:
                return True
            if "lowwater_no_limit" in self.broken:
                return free > 0
            return free > self.lowwater_free
        return False

    def fetch(self, queue):
        """FETCH of one queue chosen by the scheduler, or None if held."""
        context = self.context[queue]
        if self.draining:
            return None
        tracker_full = len(self.entries) >= self.reads_in_flight
        if tracker_full and "tracker_no_limit" not in self.broken:
            return None
        queue_entries = sum(1 for entry in self.entries.values() if entry.queue == queue)
        if queue_entries >= self.queue_entry_limit and "queue_entries_no_limit" not in self.broken:
            return None
        if len(self.ready) < MAX_READ_BLOCKS or not self.pool_allows(queue):
            return None
        if not context.enable or context.error:
            return None
        count, blocks, new_blocks = self.read_size(queue)
        if count == 0:
            return None
        self._touch(queue)
        pick_fetch = queue in self.want_pick

        # allocate blocks and link them behind the old tail
        taken = self._take(queue, new_blocks)
        if new_blocks < blocks:
            read_blocks = [context.tail] + taken
        else:
            read_blocks = taken
        if taken and context.count > 0:
            self.link_next[context.tail] = taken[0]
        if context.count == 0:
            context.head = read_blocks[0]
        if taken:
            context.tail = taken[-1]

        start = context.fetch
        window = (start % context.size) - start % SLOTS_PER_BLOCK
        address = (context.base << 12) + 16 * window
        free_idents = [ident for ident in range(self.reads_in_flight) if ident not in self.entries]
        ident = free_idents[0] if free_idents else len(self.entries)
        self.age += 1
        entry = Entry(ident, queue, start, count, read_blocks, address, self.age)
        if len(read_blocks) > MAX_READ_BLOCKS:
            raise ModelError("read of queue %d needs %d beats" % (queue, len(read_blocks)))
        if address // 4096 != (address + 64 * len(read_blocks) - 1) // 4096:
            raise ModelError("read of queue %d at %#x crosses a 4 KB boundary" % (queue, address))
        if ident >= self.reads_in_flight:
            raise ModelError("read tracker overflow, ARID %d" % ident)
        if queue_entries >= self.queue_entry_limit:
            raise ModelError("queue %d holds %d reads, beyond its %d" % (queue, queue_entries + 1, self.queue_entry_limit))
        self.entries[ident] = entry
        self.ar_requests.append((ident, address, len(read_blocks)))

        context.fetch = (context.fetch + count) & MASK
        context.count += count
        if context.count > self.owned_limit:
            raise ModelError("queue %d owns %d descriptors" % (queue, context.count))
        self.want_pick.discard(queue)
        self.want_lowwater.discard(queue)
        self._reflag(queue)
        if pick_fetch and context.producer != context.fetch:
            self.want_pick.add(queue)
        self.stats["reads"] += 1
        self._settle()
        return entry

    def schedule(self, limit=None):
        """Issue FETCHes round robin, picked queues first, until none can go."""
        issued = 0
        while limit is None or issued < limit:
            chosen = None
            for flagged in (self.want_pick, self.want_lowwater):
                for queue in sorted(flagged, key=lambda q: (q - self.round_robin) % self.queues):
                    if self.fetch(queue) is not None:
                        chosen = queue
                        break
                if chosen is not None:
                    break
            if chosen is None:
                break
            self.round_robin = (chosen + 1) % self.queues
            issued += 1
        return issued

    # -------------------------------------------------------------------------
    #  Read responses
    # -------------------------------------------------------------------------

    def r_beat(self, ident, data, error=False, last=False):
        entry = self.entries.get(ident)
        if entry is None:
            self.stats["dropped_beats"] += 1
            return
        beat = entry.beats
        if beat >= len(entry.blocks):
            raise ModelError("entry %d received beat %d of %d" % (ident, beat, len(entry.blocks)))
        block = entry.blocks[beat]
        if self.owner[block] != entry.queue:
            raise ModelError("fill of read %d reaches block %d owned by %s" % (ident, block, self.owner[block]))
        for slot in range(SLOTS_PER_BLOCK):
            if entry.valid(beat, slot):
                self.pool[block][slot] = data[slot]
                entry.flags[beat][slot] = bool(data[slot] and data[slot].eop)
        entry.beats += 1
        entry.error = entry.error or error

        if error and "error_free_early" in self.broken:
            last = True
        if last and entry.beats != len(entry.blocks) and not entry.error:
            raise ModelError("read %d ends after %d of %d beats" % (ident, entry.beats, len(entry.blocks)))
        if last:
            self._complete(entry)
        self._settle()

    def _complete(self, entry):
        queue = entry.queue
        if entry.error:
            for position in range(entry.count):
                self.poisoned.add((queue, (entry.start + position) & MASK))
            if "error_after_free" in self.broken:
                self.pending_errors.append(queue)
            else:
                self._touch(queue)
                self._set_error(queue)
        else:
            for beat, block in enumerate(entry.blocks):
                if self.owner[block] != queue:
                    raise ModelError("flags of read %d reach block %d owned by %s" % (entry.ident, block, self.owner[block]))
                for slot in range(SLOTS_PER_BLOCK):
                    if entry.valid(beat, slot):
                        self.link_eop[block][slot] = entry.flags[beat][slot]
        del self.entries[entry.ident]

    # -------------------------------------------------------------------------
    #  Picks, service and release
    # -------------------------------------------------------------------------

    def load(self, lane_index, queue, packets):
        lane = self.lanes[lane_index]
        assert lane.queue is None and 1 <= packets <= 4
        other = self.lanes[1 - lane_index]
        if other.queue == queue:
            return "wait"
        self._touch(queue)
        context = self.context[queue]
        self.picked_recently.add(queue)
        if not context.enable or context.error:
            self._settle()
            return "nothing"
        if context.producer != context.fetch:
            self.want_pick.add(queue)
        lane.queue = queue
        lane.packets = packets
        lane.snapshot = {
            "head": context.head,
            "count": context.count,
            "consumed": context.consumed,
            "tail": context.tail,
            "fetch": context.fetch,
            "visible": self.visible(queue),
            "next_copy": dict((block, self.link_next[block]) for block in range(self.num_blocks))
            if "trust_chainer_next" in self.broken else None,
        }
        self._settle()
        return "ok"

    def serve(self, lane_index):
        """Deliver the packets of a loaded pick; RELEASE follows separately."""
        lane = self.lanes[lane_index]
        queue = lane.queue
        if queue is None or "released" in lane.snapshot:
            return []
        snapshot = lane.snapshot
        context = self.context[queue]
        visible = snapshot["visible"]
        position = snapshot["consumed"]
        released = 0
        output = []
        unfinished = False

        # walk packets below the visible index
        for _ in range(lane.packets):
            if context.error or not context.enable:
                break
            length = None
            for offset in range(MAX_PACKET):
                index = (position + offset) & MASK
                if ((index - snapshot["consumed"]) & MASK) >= ((visible - snapshot["consumed"]) & MASK):
                    break
                block = self._block_of(queue, index, snapshot["head"], snapshot["consumed"])
                if self.link_eop[block][index % 4]:
                    length = offset + 1
                    break
            else:
                self._set_error(queue)
                self.stats["packet_errors"] += 1
                break
            if length is None:
                unfinished = True
                break
            for offset in range(length):
                index = (position + offset) & MASK
                block = self._block_of(queue, index, snapshot["head"], snapshot["consumed"])
                item = (queue, self.pool[block][index % 4], offset == 0, offset == length - 1)
                self._check_delivery(lane_index, queue, index, item)
                self.delivered[lane_index].append(item)
                output.append(item)
            position = (position + length) & MASK
            released += length

        snapshot["released"] = released
        snapshot["unfinished"] = unfinished
        self._settle()
        return output

    def release(self, lane_index):
        lane = self.lanes[lane_index]
        queue = lane.queue
        if queue is None:
            return []
        output = self.serve(lane_index)
        self._apply_release(lane, queue, lane.snapshot["released"], lane.snapshot["unfinished"])
        lane.queue = None
        lane.snapshot = None
        for queue_with_error in self.pending_errors:
            self._set_error(queue_with_error)
        self.pending_errors = []
        self._settle()
        return output

    def _apply_release(self, lane, queue, released, unfinished):
        context = self.context[queue]
        snapshot = lane.snapshot
        self._touch(queue)
        if released == 0:
            # A queue with nothing left to fetch could hold the reserve for good.
            claim = unfinished or context.count == 0
            if "claim_when_idle" not in self.broken:
                claim = claim and context.producer != context.fetch
            if claim and context.enable and not context.error and "no_reserve" not in self.broken:
                if self.reserve_holder is None and self.reserve_returning is None:
                    self.reserve_holder = queue
                    self.stats["reserve_claims"] += 1
            return

        old_consumed = context.consumed
        old_blocks = context.blocks()
        old_head = context.head
        new_consumed = (old_consumed + released) & MASK
        context.count -= released
        if context.count < 0:
            raise ModelError("queue %d count below zero" % queue)

        if context.count == 0:
            kept = 1 if "keep_idle_tail" in self.broken else 0
            if old_blocks > kept:
                last = self._block_of(queue, (old_consumed + 4 * (old_blocks - 1 - kept)) & MASK,
                                      old_head, old_consumed)
                self._free_chain(queue, old_head, last, old_blocks - kept)
            context.head = 0
            context.tail = 0
        else:
            full_blocks = ((new_consumed - (old_consumed - old_consumed % 4)) & MASK) // 4
            partial = "free_partial_head" in self.broken and new_consumed % 4 != 0
            full_blocks += int(partial)
            if full_blocks:
                last = self._block_of(queue, (old_consumed + 4 * (full_blocks - 1)) & MASK,
                                      old_head, old_consumed)
                if new_consumed % 4 == 0 or partial:
                    # The chainer never walks past the visible index, so its copy of
                    # the next pointer is stale when that block was the tail at LOAD.
                    head_reread = last == snapshot["tail"]
                    if head_reread and "trust_chainer_next" in self.broken:
                        new_head = snapshot["next_copy"][last]
                    else:
                        new_head = self.link_next[last]
                        self.stats["head_rereads"] += int(head_reread)
                else:
                    new_head = self._block_of(queue, new_consumed, old_head, old_consumed)
                context.head = new_head
                self._free_chain(queue, old_head, last, full_blocks)

        if queue == self.reserve_holder:
            self._return_reserve(queue)
        self._reflag(queue)

    def pick(self, lane_index, queue, packets=1):
        status = self.load(lane_index, queue, packets)
        if status != "ok":
            return status, []
        return status, self.release(lane_index)

    def _check_delivery(self, lane_index, queue, index, item):
        _, desc, sop, eop = item
        if (queue, index) in self.poisoned:
            raise ModelError("lane %d releases descriptor %d of queue %d from a failed read" % (lane_index, index, queue))
        stream = self.delivered[lane_index]
        if sop != (not stream or stream[-1][3]):
            raise ModelError("lane %d splits a packet" % lane_index)
        if self.host is None:
            return
        ring = self.host.rings[queue]
        expected = self.expected[queue]
        posted = ring["posted"]
        if expected >= len(posted) or desc != posted[expected]:
            want = posted[expected] if expected < len(posted) else "nothing"
            raise ModelError("lane %d queue %d releases %s, host posted %s" % (lane_index, queue, desc, want))
        if eop != desc.eop or sop != (expected == 0 or posted[expected - 1].eop):
            raise ModelError("lane %d splits a packet of queue %d" % (lane_index, queue))
        self.expected[queue] = expected + 1
        ring["delivered"] = expected + 1

    # -------------------------------------------------------------------------
    #  Escape reserve and reclaim
    # -------------------------------------------------------------------------

    def reclaim(self, queue):
        context = self.context[queue]
        allowed = (context.enable and not self.in_service(queue) and not self.inflight(queue)
                   and context.count > 0)
        if not allowed:
            return False
        self._touch(queue)
        self._rewind(queue)
        self.stats["reclaims"] += 1
        return True

    def sweep_start(self):
        self.picked_recently.clear()

    def sweep_walk(self):
        if "no_reclaim" in self.broken or self.free_blocks() >= self.reclaim_low:
            return 0
        done = 0
        for queue in range(self.queues):
            if queue == self.reserve_holder and "sweep_takes_holder" not in self.broken:
                continue
            if self.context[queue].count and queue not in self.picked_recently and queue not in self.want_pick:
                done += int(self.reclaim(queue))
        self._settle()
        return done

    def _service_reserve(self):
        queue = self.reserve_returning
        if queue is None or self.inflight(queue) or self.in_service(queue):
            return
        if self.context[queue].count:
            self._touch(queue)
            self._rewind(queue)
        self.reserve_returning = None

    def _settle(self):
        self._finish_disables()
        self._service_reserve()
        self._pop_loop()
        if self.check_every:
            self.check()

    # -------------------------------------------------------------------------
    #  Invariants
    # -------------------------------------------------------------------------

    def check(self):
        seen = {}

        def claim(block, holder):
            if block in seen:
                raise ModelError("block %d held by %s and %s" % (block, seen[block], holder))
            seen[block] = holder

        for block in self.ready:
            claim(block, "free")
        block = self.list_head
        for position in range(self.list_count):
            claim(block, "free")
            if position < self.list_count - 1:
                block = self.link_next[block]
        if self.list_count and block != self.list_tail:
            raise ModelError("free list ends at %d, tail is %d" % (block, self.list_tail))

        for queue, context in enumerate(self.context):
            if context.count > self.owned_limit:
                raise ModelError("queue %d owns %d descriptors" % (queue, context.count))
            total = context.blocks()
            block = context.head
            for position in range(total):
                claim(block, queue)
                if position < total - 1:
                    block = self.link_next[block]
            if total and block != context.tail:
                raise ModelError("list of queue %d ends at %d, tail is %d" % (queue, block, context.tail))

        if len(seen) != self.num_blocks:
            lost = sorted(set(range(self.num_blocks)) - set(seen))
            raise ModelError("blocks lost: %s" % lost[:8])
        for block, holder in seen.items():
            if self.owner[block] != holder:
                raise ModelError("block %d is %s but held by %s" % (block, self.owner[block], holder))
        for entry in self.entries.values():
            for block in entry.blocks:
                if seen[block] != entry.queue:
                    raise ModelError("read %d fills block %d held by %s" % (entry.ident, block, seen[block]))
        if self.reserve_holder is not None and self.reserve_returning is not None:
            raise ModelError("reserve held and returning at once")


# -----------------------------------------------------------------------------
#  Script runner
# -----------------------------------------------------------------------------

def run(script, queues=16, blocks=1024, seed=0, **options):
    """Apply a list of events and return lane outputs and final contexts.

    Events: ("configure", queue, base, log2size, lowwater, start),
    ("post", queue, [packet sizes]) which also rings the doorbell,
    ("doorbell", queue, producer), ("fetch", queue), ("schedule",),
    ("respond", order) with order "random", "oldest" or "newest",
    ("beat", ident, error), ("pick", lane, queue, packets),
    ("load", lane, queue, packets), ("release", lane), ("disable", queue),
    ("sweep",).
    """
    host = Host()
    model = Model(queues=queues, blocks=blocks, host=host, **options)
    fabric = Fabric(model, host, seed)
    for event in script:
        kind = event[0]
        if kind == "configure":
            _, queue, base, log2size, lowwater, start = event
            host.configure(queue, base, log2size, start)
            model.configure(queue, base, log2size, lowwater, start)
        elif kind == "post":
            model.doorbell(event[1], host.post(event[1], event[2]))
        elif kind == "doorbell":
            model.doorbell(event[1], event[2])
        elif kind == "fetch":
            model.fetch(event[1])
        elif kind == "schedule":
            model.schedule()
        elif kind == "respond":
            fabric.respond(event[1] if len(event) > 1 else "random")
        elif kind == "beat":
            fabric.beat(event[1], error=event[2] if len(event) > 2 else False)
        elif kind == "pick":
            model.pick(event[1], event[2], event[3])
        elif kind == "load":
            model.load(event[1], event[2], event[3])
        elif kind == "release":
            model.release(event[1])
        elif kind == "disable":
            model.disable(event[1])
        elif kind == "sweep":
            model.sweep_start()
            model.sweep_walk()
        else:
            raise ValueError("unknown event %r" % (kind,))
    return model.delivered, model.context, model
