#!/usr/bin/env python3
# =============================================================================
#  test_model.py  Directed and random checks of the TDF model
# =============================================================================

import random
import sys
import time

from tdf_model import Deadlock, Fabric, Host, Model, ModelError

MASK = 0xFFFF


# -----------------------------------------------------------------------------
#  Test bench
# -----------------------------------------------------------------------------

class Bench:
    def __init__(self, broken=(), seed=0, order="random", **options):
        self.host = Host()
        self.model = Model(host=self.host, broken=broken, **options)
        self.fabric = Fabric(self.model, self.host, seed)
        self.random = random.Random(seed)
        self.order = order
        self.active = []

    def configure(self, queue, log2size=10, lowwater=15, start=0, base=None):
        base = 0x1000 + 64 * queue if base is None else base
        self.host.configure(queue, base, log2size, start)
        assert self.model.configure(queue, base, log2size, lowwater, start)
        if queue not in self.active:
            self.active.append(queue)

    def post(self, queue, sizes):
        return self.model.doorbell(queue, self.host.post(queue, sizes))

    def backlog(self, queue):
        ring = self.host.rings[queue]
        context = self.model.context[queue]
        if context.error or not context.enable:
            return 0
        return len(ring["posted"]) - ring["delivered"]

    def work(self, queues=None):
        return sum(self.backlog(queue) for queue in queues or self.active)

    def round(self, pick=None, packets=None, respond=True):
        model = self.model
        if model.free_blocks() < model.reclaim_low:
            model.sweep_start()
        model.schedule()
        if respond:
            self.fabric.respond(self.order)
        for queue in self.active:
            if self.backlog(queue) and (pick is None or queue in pick):
                count = packets or self.random.randint(1, 4)
                model.pick(self.random.randint(0, 1), queue, count)
        model.sweep_walk()

    def drain(self, rounds=400, idle_limit=30, pick=None, packets=None):
        idle = 0
        for _ in range(rounds):
            before = self.work(pick)
            if before == 0:
                return
            self.round(pick, packets)
            idle = 0 if self.work(pick) < before else idle + 1
            if idle >= idle_limit:
                raise Deadlock("no descriptor released in %d rounds, %d waiting, %d blocks free"
                               % (idle_limit, self.work(pick), self.model.free_blocks()))
        raise Deadlock("work left after %d rounds" % rounds)

    def cycle_pool(self, queue, times):
        for _ in range(times):
            self.post(queue, [4])
            self.model.schedule()
            self.fabric.respond(self.order)
            self.model.pick(0, queue, 1)


def expect(condition, message):
    if not condition:
        raise ModelError(message)


# -----------------------------------------------------------------------------
#  Review cases
# -----------------------------------------------------------------------------

def r1_read_slots(broken):
    bench = Bench(broken, queues=4, lowwater_free=0)
    bench.configure(0, log2size=6)
    bench.post(0, [1])
    bench.drain()
    bench.post(0, [16])
    bench.model.schedule()
    expect(bench.model.stats["reads"] == 3, "16 descriptors at fetch 4m+1 not split in two reads")
    bench.drain()


def r2_context_bank(broken):
    bench = Bench(broken, queues=16, lowwater_free=0)
    for queue in (0, 4, 1, 2):
        bench.configure(queue)
    for _ in range(100):
        for queue in (0, 4, 1, 2):
            bench.post(queue, [2])
        bench.round(packets=1)
    bench.drain()
    delivered = sum(bench.host.rings[queue]["delivered"] for queue in (0, 4))
    accesses = bench.model.bank_reads[0] + bench.model.bank_writes[0]
    expect(accesses <= 0.5 * delivered,
           "bank 0 takes %d accesses for %d descriptors" % (accesses, delivered))


def r3_queue_depth(broken):
    bench = Bench(broken, queues=4)
    bench.configure(0, log2size=10, lowwater=0)
    bench.post(0, [4] * 250)
    bench.model.pick(0, 0, 1)
    bench.model.schedule()
    owned = bench.model.context[0].count
    limit = bench.model.owned_limit
    expect(owned == limit, "busy queue covers only %d of %d descriptors" % (owned, limit))
    bench.drain()


def r4_reused_block(broken):
    bench = Bench(broken, queues=4, blocks=16, lowwater_free=0)
    bench.configure(0, log2size=6)
    bench.configure(1, log2size=6)
    bench.cycle_pool(0, 20)
    bench.post(1, [4])
    bench.model.schedule()
    bench.model.pick(1, 1, 1)
    expect(bench.host.rings[1]["delivered"] == 0, "pick released a read still in flight")
    bench.drain()


def r5_shared_tail(broken):
    bench = Bench(broken, queues=4, blocks=16, lowwater_free=0)
    bench.configure(0, log2size=6)
    bench.post(0, [3])
    bench.model.schedule()
    bench.fabric.respond()
    bench.post(0, [2])
    bench.model.schedule()
    bench.model.pick(0, 0, 1)
    bench.fabric.respond()
    bench.model.pick(0, 0, 1)
    expect(bench.model.context[0].count == 0, "queue did not drain at the block boundary")
    bench.drain()


def r6_idle_tails(broken):
    bench = Bench(broken, queues=48, blocks=32, lowwater_free=0, reclaim_low=0)
    for queue in range(40):
        bench.configure(queue, log2size=4)
        bench.post(queue, [1])
        bench.drain()
    bench.configure(47, log2size=4)
    bench.post(47, [4, 4])
    bench.drain()


def r7_port_stopped(broken):
    bench = Bench(broken, queues=96)
    for queue in range(1, 86):
        bench.configure(queue, log2size=6, lowwater=12)
        bench.post(queue, [4] * 12)
    bench.model.schedule()
    bench.fabric.respond()
    bench.configure(0, log2size=10, lowwater=0)
    bench.post(0, [4] * 16)
    bench.drain(pick={0})
    reclaims = bench.model.stats["reclaims"]
    expect(reclaims == 0, "low-water prefetch forced %d reclaims" % reclaims)


def r8_disable_in_pick(broken):
    bench = Bench(broken, queues=4, blocks=32, lowwater_free=0)
    bench.configure(0, log2size=6)
    bench.post(0, [4, 3, 2])
    bench.model.schedule()
    bench.fabric.respond()
    bench.model.load(0, 0, 1)
    bench.model.serve(0)
    bench.model.disable(0)
    bench.model.release(0)
    expect(bench.model.free_blocks() == 32, "disabled queue kept blocks")


def r9_stale_response(broken):
    bench = Bench(broken, queues=4, lowwater_free=0)
    bench.configure(0, log2size=6)
    bench.post(0, [4, 4, 4, 4])
    bench.model.schedule()
    bench.fabric.collect()
    bench.model.core_reset()
    bench.configure(0, log2size=6, base=0x2000)
    bench.post(0, [2])
    bench.model.schedule()
    bench.fabric.respond("oldest")
    bench.model.end_drain()
    bench.drain()


def r10_backward_doorbell(broken):
    bench = Bench(broken, queues=4, lowwater_free=0)
    bench.configure(0, log2size=4)
    bench.post(0, [4] * 4)
    bench.drain()
    bench.post(0, [4, 4])
    bench.model.schedule()
    status = bench.model.doorbell(0, 20)
    for _ in range(4):
        bench.model.schedule()
        bench.fabric.respond()
        bench.model.pick(0, 0, 4)
    expect(status == "error" and bench.model.context[0].error, "backward doorbell accepted")


def reserve_pool(broken, blocks=24, hold=4, first=False, idle=False, error=False):
    bench = Bench(broken, queues=8, blocks=blocks, lowwater_free=1024, reclaim_low=0)
    queues = list(range(1, hold + 1))
    for queue in queues:
        bench.configure(queue, log2size=6, start=3)
    if idle:
        bench.configure(7, log2size=6)
        bench.model.pick(0, 7, 1)
    if first:
        bench.configure(7, log2size=6, start=3)
        bench.post(7, [16])
        bench.model.pick(0, 7, 1)
    for queue in queues:
        bench.post(queue, [16, 16])
        bench.model.pick(1, queue, 1)
    if error:
        bench.model.schedule()
        victim = next(entry for entry in bench.model.entries.values() if entry.queue == 1)
        bench.fabric.beat(victim.ident, error=True)
        bench.fabric.respond()
    bench.drain()


def r11_reserve_error(broken):
    reserve_pool(broken, error=True)


def r12_tracker_size(broken):
    bench = Bench(broken, queues=48, reads_in_flight=32, lowwater_free=0)
    for queue in range(40):
        bench.configure(queue, log2size=6)
        bench.post(queue, [16])
    bench.model.schedule()
    expect(len(bench.model.entries) == 32, "tracker holds %d reads" % len(bench.model.entries))
    bench.drain()


# -----------------------------------------------------------------------------
#  Second review cases
# -----------------------------------------------------------------------------

def r13_held_queue(broken):
    bench = Bench(broken, queues=8, reads_in_flight=32, lowwater_free=0)
    bench.configure(0, log2size=10, lowwater=0)
    bench.post(0, [16] * 40)
    bench.model.pick(0, 0, 1)
    bench.model.schedule()
    held = len(bench.model.entries)
    expect(held == 24, "queue 0 holds %d of 32 reads" % held)
    bench.configure(1, log2size=8, lowwater=0)
    bench.post(1, [2] * 4)
    bench.model.pick(1, 1, 4)
    bench.model.schedule()
    expect(len(bench.model.entries) == held + 1, "queue 1 got no read beside queue 0's %d" % held)
    bench.drain()


def s1_page_boundary(broken):
    bench = Bench(broken, queues=4, lowwater_free=0)
    bench.configure(0, log2size=10, start=250)
    bench.configure(1, log2size=10, start=1017)
    for queue in (0, 1):
        bench.post(queue, [16] * 3)
    bench.drain()


def s2_head_reread(broken):
    bench = Bench(broken, queues=4, blocks=32, lowwater_free=0)
    bench.configure(0, log2size=6)
    bench.post(0, [4])
    bench.model.schedule()
    bench.fabric.respond()
    bench.model.load(0, 0, 4)
    bench.configure(1, log2size=6)
    bench.post(1, [4])
    bench.model.schedule()
    bench.post(0, [4])
    bench.model.schedule()
    bench.model.release(0)
    expect(bench.model.stats["head_rereads"] == 1, "head was not read again")
    bench.drain()


def s3_reserve_deadlock(broken):
    reserve_pool(broken, hold=6)


def s4_failed_read(broken):
    bench = Bench(broken, queues=4, blocks=16, lowwater_free=0)
    bench.configure(0, log2size=6)
    bench.cycle_pool(0, 20)
    bench.post(0, [4])
    bench.model.schedule()
    entry = next(iter(bench.model.entries.values()))
    bench.fabric.beat(entry.ident, error=True)
    bench.model.pick(0, 0, 1)
    bench.model.pick(0, 0, 1)
    expect(bench.model.context[0].error, "failed read left no error")


def s5_rate_shaped(broken):
    bench = Bench(broken, queues=16)
    shaped = list(range(1, 9))
    for queue in shaped:
        bench.configure(queue, log2size=10, lowwater=0)
        bench.post(queue, [4] * 128)
        bench.model.pick(0, queue, 1)
    for _ in range(40):
        bench.model.schedule()
        bench.fabric.respond()
    bench.configure(0, log2size=10, lowwater=0)
    bench.post(0, [4] * 200)
    for _ in range(40):
        bench.round(pick={0}, packets=4)
    delivered = bench.host.rings[0]["delivered"]
    expect(delivered >= 400, "busy queue released %d descriptors in 40 rounds" % delivered)
    bench.drain()


def soak(broken, seed=7, steps=4000):
    rng = random.Random(seed)
    bench = Bench(broken, seed=seed, queues=12, blocks=64, reads_in_flight=8,
                  lowwater_free=24, reclaim_low=16)
    model = bench.model
    for queue in range(12):
        bench.configure(queue, log2size=rng.randint(4, 6), lowwater=rng.randint(0, 6),
                        start=rng.randint(0, MASK))
    for _ in range(steps):
        queue = rng.randrange(12)
        action = rng.random()
        ring = bench.host.rings[queue]
        if action < 0.25:
            room = ring["size"] - (len(ring["posted"]) - ring["delivered"])
            sizes = []
            while room and len(sizes) < 3:
                size = rng.randint(1, min(room, 6))
                sizes.append(size)
                room -= size
            if sizes and model.context[queue].enable:
                bench.post(queue, sizes)
        elif action < 0.45:
            model.schedule(limit=rng.randint(1, 4))
        elif action < 0.70:
            idents = bench.fabric.idents()
            if idents:
                bench.fabric.beat(rng.choice(idents), error=rng.random() < 0.01)
        elif action < 0.88:
            lane = rng.randint(0, 1)
            if model.lanes[lane].queue is None:
                if model.load(lane, queue, rng.randint(1, 4)) == "ok" and rng.random() < 0.5:
                    continue
            model.release(lane)
        elif action < 0.94:
            model.sweep_start()
            model.sweep_walk()
        elif action < 0.96:
            for lane in range(2):
                model.release(lane)
            model.disable(queue)
            bench.fabric.respond()
            bench.configure(queue, log2size=rng.randint(4, 6), lowwater=rng.randint(0, 6),
                            start=rng.randint(0, MASK))
    for lane in range(2):
        model.release(lane)
    bench.drain()


# -----------------------------------------------------------------------------
#  Findings of the model
# -----------------------------------------------------------------------------

def m1_reserve_gate(broken):
    reserve_pool(broken, blocks=21, first=True)


def m2_idle_claim(broken):
    reserve_pool(broken, idle=True)


def m3_error_entry(broken):
    bench = Bench(broken, queues=4, lowwater_free=0)
    bench.configure(0, log2size=6)
    bench.configure(1, log2size=6)
    bench.post(0, [16])
    bench.model.schedule()
    entry = next(iter(bench.model.entries.values()))
    bench.fabric.beat(entry.ident, error=True)
    bench.post(1, [4])
    bench.model.schedule()
    bench.fabric.respond("oldest")
    bench.drain()


def m4_free_append(broken):
    bench = Bench(broken, queues=8, blocks=12, lowwater_free=0, reserve=0)
    for queue in range(4):
        bench.configure(queue, log2size=6)
    bench.post(0, [4, 4])
    bench.model.schedule()
    bench.post(1, [16])
    bench.model.schedule()
    bench.fabric.respond()
    bench.model.pick(0, 1, 1)
    bench.post(2, [16])
    bench.model.schedule()
    bench.post(3, [16])
    bench.model.schedule()
    bench.drain()


def m5_slow_pick(broken):
    bench = Bench(broken, queues=8, blocks=64, lowwater_free=1024)
    bench.configure(0, log2size=10, lowwater=0)
    bench.post(0, [4] * 200)
    bench.configure(1, log2size=6, lowwater=0)
    bench.post(1, [4])
    for turn in range(12):
        bench.round(pick={0, 1} if turn % 4 == 0 else {0}, packets=1)
    delivered = bench.host.rings[1]["delivered"]
    expect(delivered == 4, "queue picked every fourth round sent %d of 4 descriptors in 3 picks" % delivered)
    bench.drain()


def m6_holder_lowwater(broken):
    bench = Bench(broken, queues=8, blocks=64)
    bench.configure(1, log2size=6, lowwater=4)
    bench.post(1, [4])
    bench.model.pick(0, 1, 1)
    bench.model.schedule()
    bench.fabric.respond()
    expect(bench.model.reserve_holder == 1, "queue 1 did not take the reserve")
    bench.post(1, [4])
    reads = bench.model.stats["reads"]
    bench.model.schedule()
    expect(bench.model.stats["reads"] == reads,
           "reserve holder fetched on its low-water mark with %d blocks free" % bench.model.free_blocks())
    bench.drain()


# -----------------------------------------------------------------------------
#  Runner
# -----------------------------------------------------------------------------

CASES = [
    ("R1", "read ends on a block boundary", r1_read_slots, "read_slot_limit"),
    ("R2", "two busy queues in one context bank", r2_context_bank, "no_context_cache"),
    ("R3", "one queue covers its owned limit", r3_queue_depth, "count_limit_64"),
    ("R4", "pick during a read into a reused block", r4_reused_block, "no_visibility"),
    ("R5", "3 then 2 descriptors, drain at a boundary", r5_shared_tail, "free_partial_head"),
    ("R6", "idle queues hold no blocks", r6_idle_tails, "keep_idle_tail"),
    ("R7", "port 1 stopped, low-water prefetch", r7_port_stopped, "lowwater_no_limit"),
    ("R8", "disable in mid-pick", r8_disable_in_pick, "disable_no_wait"),
    ("R9", "stale response after core reset", r9_stale_response, "no_drain"),
    ("R10", "backward doorbell", r10_backward_doorbell, "doorbell_size_only"),
    ("R11", "reserve holder gets an error", r11_reserve_error, "reserve_kept_on_error"),
    ("R12", "32 reads in flight", r12_tracker_size, "tracker_no_limit"),
    ("R13", "a queue whose every read is held", r13_held_queue, "queue_entries_no_limit"),
    ("S1", "4 KB boundary, 1,024-entry ring", s1_page_boundary, "no_4k_limit"),
    ("S2", "fetch during a pick, head re-read", s2_head_reread, "trust_chainer_next"),
    ("S3", "pool held by unfinished packets", s3_reserve_deadlock, "no_reserve"),
    ("S4", "failed read never released", s4_failed_read, "error_after_free"),
    ("S5", "rate-shaped queues hold the pool", s5_rate_shaped, "no_reclaim"),
    ("SOAK", "random soak", soak, "append_skips_ready"),
    ("M1", "reserve gate leaves the holder 5 blocks", m1_reserve_gate, "gate_before_take"),
    ("M2", "idle queue claims the reserve", m2_idle_claim, "claim_when_idle"),
    ("M3", "error entry freed before its last beat", m3_error_entry, "error_free_early"),
    ("M4", "free append behind a full ready FIFO", m4_free_append, "append_skips_ready"),
    ("M5", "queue picked less often than the sweep", m5_slow_pick, "sweep_takes_holder"),
    ("M6", "low-water request of the reserve holder", m6_holder_lowwater, "holder_lowwater"),
]


def main():
    selected = sys.argv[1:]
    passed = failed = 0
    for name, title, scenario, broken in CASES:
        if selected and name not in selected:
            continue
        started = time.time()
        try:
            scenario(())
            result = "pass"
        except ModelError as error:
            result = "FAIL %s" % error
        try:
            scenario((broken,))
            caught = "NOT CAUGHT"
        except ModelError as error:
            caught = "caught: %s" % error
        ok = result == "pass" and caught != "NOT CAUGHT"
        passed += ok
        failed += not ok
        print("%-4s %-42s %-5s %5.2fs  %-22s %s" % (name, title, result, time.time() - started, broken, caught))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
