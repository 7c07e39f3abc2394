#!/usr/bin/env python3
# ============================================================================
# atc_perf.py : Cycle-level model of the ATC lookup path
# ============================================================================

import argparse
import collections
import multiprocessing
import random
import sys

# ----------------------------------------------------------------------------
# Fixed sizes
# ----------------------------------------------------------------------------

NUM_PORTS     = 4
NUM_BANKS     = 4
NUM_SETS      = 128
NUM_WAYS      = 4
NUM_WALKS     = 8
ROOT_SETS     = 256
ROOT_WAYS     = 2
WALK_LINGER   = 16
INGRESS_DEPTH = 2
BANK_IN_DEPTH = 2
COMPARE_DEPTH = 3
MISS_Q_DEPTH  = 2
FILL_CYCLES   = 3
ROOT_CYCLES   = 1
HIT_LATENCY   = 15

# edges from the compare register to pipeline stage 1, and from there to the slot
GRANT_TO_STAGE1 = 3

# testbench workload run: 256 contexts on 128 root-pointer sets, four keys each
BENCH_CONTEXTS = ([0x200 | (i << 1) | 1 for i in range(128)] +
                  [0x700 | (i << 1) | 1 for i in range(128)])
BENCH_KEYS_PER_CONTEXT = 4


class Lookup:
    __slots__ = ("port", "key", "bank", "set", "ctx", "accept", "stage1", "missed")

    def __init__(self, port, key, bank, set_index, ctx, accept):
        self.port = port
        self.key = key
        self.bank = bank
        self.set = set_index
        self.ctx = ctx
        self.accept = accept
        self.stage1 = None
        self.missed = False


class Walk:
    __slots__ = ("key", "bank", "set", "ctx", "reads_left", "next_cycle", "wants_req",
                 "done", "end", "fill_due", "parked", "root_miss", "start", "taken")

    def __init__(self, key, bank, set_index, ctx):
        self.key = key
        self.bank = bank
        self.set = set_index
        self.ctx = ctx
        self.reads_left = 0
        self.next_cycle = 0
        self.wants_req = False
        self.done = False
        self.end = 0
        self.fill_due = False
        self.parked = 0
        self.root_miss = False
        self.start = 0
        self.taken = 0


class Linger:
    """Linger register: key and descriptor of a walk whose id was freed."""

    __slots__ = ("key", "until", "parked")

    def __init__(self, key, until):
        self.key = key
        self.until = until
        self.parked = 0


# ----------------------------------------------------------------------------
# Cache state
# ----------------------------------------------------------------------------

class BankCache:
    """Tags and tree pseudo-LRU of one bank."""

    def __init__(self):
        self.ways = [[None] * NUM_WAYS for _ in range(NUM_SETS)]
        self.plru = [[0, 0, 0] for _ in range(NUM_SETS)]

    def touch(self, set_index, way):
        bits = self.plru[set_index]
        bits[0] = 0 if way >= 2 else 1
        if way < 2:
            bits[1] = 0 if way == 1 else 1
        else:
            bits[2] = 0 if way == 3 else 1

    def victim(self, set_index):
        bits = self.plru[set_index]
        if bits[0]:
            return 2 + bits[2]
        return bits[1]

    def lookup(self, set_index, key):
        ways = self.ways[set_index]
        for way in range(NUM_WAYS):
            if ways[way] == key:
                self.touch(set_index, way)
                return True
        return False

    def fill(self, set_index, key):
        ways = self.ways[set_index]
        if key in ways:
            way = ways.index(key)
        elif None in ways:
            way = ways.index(None)
        else:
            way = self.victim(set_index)
        ways[way] = key
        self.touch(set_index, way)


class RootCache:
    def __init__(self):
        self.ways = [[None] * ROOT_WAYS for _ in range(ROOT_SETS)]
        self.lru = [0] * ROOT_SETS

    def lookup(self, ctx):
        set_index = ctx & 0xFF
        ways = self.ways[set_index]
        for way in range(ROOT_WAYS):
            if ways[way] == ctx:
                self.lru[set_index] = 1 - way
                return True
        return False

    def fill(self, ctx):
        set_index = ctx & 0xFF
        ways = self.ways[set_index]
        if ctx in ways:
            way = ways.index(ctx)
        elif None in ways:
            way = ways.index(None)
        else:
            way = self.lru[set_index]
        ways[way] = ctx
        self.lru[set_index] = 1 - way


# ----------------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------------

class Workload:
    """Key source: resident keys for hits, new keys for misses.

    The bench pattern draws every lookup from a fixed set of hot keys and makes
    2% of them fresh keys of the same context, as the testbench's workload run
    does. A hot key that a fill has evicted misses and is walked again.
    """

    def __init__(self, rng, caches, contexts, miss_rate, miss_reuse, pattern):
        self.rng = rng
        self.caches = caches
        self.contexts = contexts
        self.miss_rate = miss_rate
        self.miss_reuse = miss_reuse
        self.pattern = pattern
        self.next_key = 0
        self.key_place = {}
        self.key_ctx = {}
        self.recent_misses = collections.deque(maxlen=8)
        self.hot = []

    def new_key(self, bank=None, ctx=None):
        rng = self.rng
        key = self.next_key
        self.next_key += 1
        if bank is None:
            bank = rng.randrange(NUM_BANKS)
        self.key_place[key] = (bank, rng.randrange(NUM_SETS))
        self.key_ctx[key] = rng.choice(self.contexts) if ctx is None else ctx
        return key

    def warm(self):
        for bank in range(NUM_BANKS):
            for set_index in range(NUM_SETS):
                for way in range(NUM_WAYS):
                    key = self.new_key(bank)
                    self.key_place[key] = (bank, set_index)
                    self.caches[bank].ways[set_index][way] = key

    def warm_hot(self):
        # hot key n sits on index n mod 512, bank in the low two bits
        for number, ctx in enumerate(self.contexts):
            for offset in range(BENCH_KEYS_PER_CONTEXT):
                index = (number * BENCH_KEYS_PER_CONTEXT + offset) % (NUM_BANKS * NUM_SETS)
                key = self.next_key
                self.next_key += 1
                bank, set_index = index % NUM_BANKS, index // NUM_BANKS
                self.key_place[key] = (bank, set_index)
                self.key_ctx[key] = ctx
                self.caches[bank].fill(set_index, key)
                self.hot.append(key)

    def resident(self, bank):
        rng = self.rng
        cache = self.caches[bank]
        while True:
            set_index = rng.randrange(NUM_SETS)
            ways = [key for key in cache.ways[set_index] if key is not None]
            if ways:
                return rng.choice(ways)

    def draw(self, port):
        rng = self.rng
        if self.pattern == "own-bank":
            return self.resident(port)
        if self.pattern == "bench":
            fresh = rng.random() < self.miss_rate
            key = rng.choice(self.hot)
            if fresh:
                key = self.new_key(ctx=self.key_ctx[key])
            return key
        if rng.random() < self.miss_rate:
            if self.recent_misses and rng.random() < self.miss_reuse:
                return rng.choice(self.recent_misses)
            key = self.new_key()
            self.recent_misses.append(key)
            return key
        return self.resident(rng.randrange(NUM_BANKS))


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class Model:
    def __init__(self, pipes=4, slots=16, queue_depth=2, miss_entries=16,
                 dist_stages=6, mem_latency=50, contexts="live", miss_rate=0.02,
                 miss_reuse=0.25, pattern="random", rsp_ready=None, senders=None,
                 lingers=0, fill_delay=0, seed=1):
        self.pipes = pipes
        self.slots = slots
        self.queue_depth = queue_depth
        self.miss_entries = miss_entries
        self.dist_stages = dist_stages
        self.mem_latency = mem_latency
        self.rsp_ready = rsp_ready or (lambda port, cycle: True)
        self.senders = senders if senders is not None else list(range(NUM_PORTS))
        rng = random.Random(seed)
        self.rng = rng

        # contexts
        if pattern == "bench":
            live = list(BENCH_CONTEXTS)
        elif contexts == "live":
            # 256 contexts, at most two per root-pointer set
            per_set = collections.Counter()
            live = []
            while len(live) < 256:
                ctx = rng.randrange(4096)
                if ctx in live or per_set[ctx & 0xFF] >= 2:
                    continue
                per_set[ctx & 0xFF] += 1
                live.append(ctx)
        else:
            live = list(range(4096))
        self.caches = [BankCache() for _ in range(NUM_BANKS)]
        self.root = RootCache()
        self.work = Workload(rng, self.caches, live, miss_rate, miss_reuse, pattern)
        if pattern == "bench":
            self.work.warm_hot()
        else:
            self.work.warm()
        for ctx in live:
            self.root.fill(ctx)

        # request ports
        self.ingress = [collections.deque() for _ in range(NUM_PORTS)]
        self.credits = [slots] * NUM_PORTS
        self.credit_return = collections.defaultdict(lambda: [0] * NUM_PORTS)
        self.queues = [[collections.deque() for _ in range(NUM_BANKS)] for _ in range(NUM_PORTS)]
        self.xbar_rr = [0] * NUM_BANKS

        # banks
        self.bank_in = [collections.deque() for _ in range(NUM_BANKS)]
        self.bank_in_ready = [True] * NUM_BANKS
        self.tag_stage = [None] * NUM_BANKS
        self.compare = [collections.deque() for _ in range(NUM_BANKS)]
        self.miss_q = [collections.deque() for _ in range(NUM_BANKS)]
        self.fill_busy = [0] * NUM_BANKS
        self.fill_write = [None] * NUM_BANKS
        self.fill_wait = [collections.deque() for _ in range(NUM_BANKS)]

        # pool and pipelines
        self.reserved = collections.defaultdict(int)
        self.pool_rr = 0
        self.walker_wait = 0

        # response ports
        self.ready_slots = [[] for _ in range(NUM_PORTS)]
        self.slot_writes = collections.defaultdict(int)
        self.egress = [None] * NUM_PORTS

        # walker
        self.entries = []
        self.waiting = collections.deque()
        self.walks = [None] * NUM_WALKS
        self.lingers = [None] * lingers
        self.res_queue = collections.deque()
        self.res_reg = None
        self.miss_rr = 0
        self.mem_rr = 0
        self.mem_inflight = collections.defaultdict(list)
        self.fill_delay = fill_delay
        self.fill_later = collections.defaultdict(list)

        # statistics
        self.cycle = 0
        self.window_start = 0
        self.reset_stats()

    def reset_stats(self):
        self.window_start = self.cycle
        self.done = [0] * NUM_PORTS
        self.latency = [collections.Counter() for _ in range(NUM_PORTS)]
        self.hits = 0
        self.misses = 0
        self.walk_starts = 0
        self.root_misses = 0
        self.parks = 0
        self.walk_busy = 0
        self.walk_held = 0
        self.walk_held_max = 0
        self.linger_busy = 0
        self.linger_busy_max = 0
        self.linger_parks = 0
        self.moves = 0
        self.id_hold = 0
        self.id_holds = 0
        self.miss_hold = 0
        self.miss_holds = 0
        self.hit_hold = 0
        self.hit_holds = 0
        self.credits_held = 0
        self.credit_stalls = 0
        self.entries_full = 0
        self.multi_write_cycles = 0
        self.max_writes = 0
        self.pipe_busy = 0
        self.walker_held_grants = 0

    # ------------------------------------------------------------------------
    # One cycle: state at edge t, computes edge t+1
    # ------------------------------------------------------------------------

    def step(self):
        t = self.cycle
        edge = t + 1

        # engine responses
        for port in range(NUM_PORTS):
            item = self.egress[port]
            handshake = item is not None and self.rsp_ready(port, t)
            if handshake:
                self.done[port] += 1
                self.latency[port][edge - item.accept] += 1
                self.egress[port] = None
            if self.egress[port] is None and self.ready_slots[port]:
                ready = [i for i in self.ready_slots[port] if i.stage1 + self.dist_stages <= t]
                if ready:
                    pick = min(ready, key=lambda i: i.stage1)
                    self.ready_slots[port].remove(pick)
                    self.egress[port] = pick
                    self.credit_return[edge + 2][port] += 1
                    if pick.missed:
                        self.miss_hold += edge + 2 - pick.accept
                        self.miss_holds += 1
                    else:
                        self.hit_hold += edge + 2 - pick.accept
                        self.hit_holds += 1

        # slot writes of this edge
        for port in range(NUM_PORTS):
            writes = self.slot_writes.pop((port, edge), 0)
            if writes > 1:
                self.multi_write_cycles += 1
            self.max_writes = max(self.max_writes, writes)

        # pool: walker record into a pipe not reserved for this cycle
        free_now = self.pipes - self.reserved.pop(t, 0)
        if self.res_reg is not None:
            if free_now > 0:
                self.enter_pipe(self.res_reg, edge)
                self.res_reg = None
                free_now -= 1
                self.walker_wait = 0
            else:
                self.walker_wait += 1
        self.pipe_busy += self.pipes - free_now

        # pool: bank grants for cycle t+2
        limit = self.pipes - (1 if self.walker_wait >= 4 else 0)
        if self.walker_wait >= 4:
            self.walker_held_grants += 1
        granted = []
        for offset in range(NUM_BANKS):
            bank = (self.pool_rr + offset) % NUM_BANKS
            if len(granted) == limit:
                break
            head = self.compare[bank][0] if self.compare[bank] else None
            if head is not None and head[1]:
                granted.append(bank)
        if granted:
            self.pool_rr = (granted[-1] + 1) % NUM_BANKS
            self.reserved[t + 2] += len(granted)

        # bank compare register: grant or miss queue
        miss_room = [len(q) < MISS_Q_DEPTH for q in self.miss_q]
        for bank in range(NUM_BANKS):
            if not self.compare[bank]:
                continue
            lookup, hit = self.compare[bank][0]
            if hit and bank in granted:
                self.compare[bank].popleft()
                self.enter_pipe(lookup, edge + GRANT_TO_STAGE1 - 1)
            elif not hit and miss_room[bank]:
                self.compare[bank].popleft()
                self.miss_q[bank].append((lookup, edge))

        # bank tag stage and tag reads
        for bank in range(NUM_BANKS):
            staged = self.tag_stage[bank]
            count = len(self.compare[bank]) + (1 if staged is not None else 0)
            if staged is not None:
                self.compare[bank].append(staged)
                self.tag_stage[bank] = None
            if self.fill_busy[bank] > 0:
                self.fill_busy[bank] -= 1
                if self.fill_busy[bank] == 0:
                    self.caches[bank].fill(*self.fill_write[bank])
                    self.fill_write[bank] = None
                continue
            if self.bank_in[bank] and count <= COMPARE_DEPTH - 1:
                lookup = self.bank_in[bank].popleft()
                hit = self.caches[bank].lookup(lookup.set, lookup.key)
                if hit:
                    self.hits += 1
                else:
                    self.misses += 1
                    lookup.missed = True
                self.tag_stage[bank] = (lookup, hit)

        # bank fill acceptance; F0..F2 hold the tag reads of the next three cycles
        for walk in self.fill_later.pop(t, []):
            self.fill_wait[walk.bank].append(walk)
        for bank in range(NUM_BANKS):
            if self.fill_busy[bank] == 0 and self.fill_write[bank] is None and self.fill_wait[bank]:
                walk = self.fill_wait[bank].popleft()
                walk.fill_due = False
                walk.taken = edge
                self.fill_busy[bank] = FILL_CYCLES
                self.fill_write[bank] = (walk.set, walk.key)

        # request crossbar; queue room is taken from the registered counts
        queue_room = [[len(self.queues[port][bank]) < self.queue_depth for bank in range(NUM_BANKS)]
                      for port in range(NUM_PORTS)]
        for bank in range(NUM_BANKS):
            if not self.bank_in_ready[bank]:
                continue
            for offset in range(NUM_PORTS):
                port = (self.xbar_rr[bank] + offset) % NUM_PORTS
                if self.queues[port][bank]:
                    self.bank_in[bank].append(self.queues[port][bank].popleft())
                    self.xbar_rr[bank] = (port + 1) % NUM_PORTS
                    break
        for bank in range(NUM_BANKS):
            self.bank_in_ready[bank] = len(self.bank_in[bank]) <= BANK_IN_DEPTH - 1

        # request ports: ingress head to its bank queue, then accept
        returned = self.credit_return.pop(edge, None)
        for port in range(NUM_PORTS):
            ingress = self.ingress[port]
            occupancy = len(ingress)
            if ingress and queue_room[port][ingress[0].bank]:
                lookup = ingress.popleft()
                self.queues[port][lookup.bank].append(lookup)
            if returned:
                self.credits[port] += returned[port]
            if port in self.senders and occupancy <= INGRESS_DEPTH - 1 and self.credits[port] == 0:
                self.credit_stalls += 1
            if port in self.senders and occupancy <= INGRESS_DEPTH - 1 and self.credits[port] > 0:
                key = self.work.draw(port)
                bank, set_index = self.work.key_place[key]
                self.credits[port] -= 1
                ingress.append(Lookup(port, key, bank, set_index, self.work.key_ctx[key], edge))

        self.walker(t, edge)
        for port in self.senders:
            self.credits_held += self.slots - self.credits[port]
        self.cycle = edge

    def enter_pipe(self, lookup, stage1_edge):
        lookup.stage1 = stage1_edge
        self.ready_slots[lookup.port].append(lookup)
        self.slot_writes[(lookup.port, stage1_edge + self.dist_stages)] += 1

    # ------------------------------------------------------------------------
    # Walker
    # ------------------------------------------------------------------------

    def walker(self, t, edge):
        walks = self.walks

        # result register, one parked entry a cycle
        if self.res_reg is None and self.res_queue:
            entry = self.res_queue.popleft()
            self.entries.remove(entry)
            self.res_reg = entry[0]
            walk = entry[1]
            walk.parked -= 1

        # memory responses and root-pointer reads
        for walk in self.mem_inflight.pop(t, []):
            walk.next_cycle = t
        for walk in walks:
            if walk is None or walk.done or walk.wants_req or walk.next_cycle != t:
                continue
            if walk.reads_left == 0:
                walk.done = True
                walk.end = edge
                walk.fill_due = True
                if self.fill_delay:
                    self.fill_later[edge + self.fill_delay].append(walk)
                else:
                    self.fill_wait[walk.bank].append(walk)
                for entry in self.entries:
                    if entry[1] is walk:
                        self.res_queue.append(entry)
            else:
                if walk.root_miss and walk.reads_left == 2:
                    self.root.fill(walk.ctx)
                walk.wants_req = True

        # memory request register, one request a cycle
        for offset in range(NUM_WALKS):
            index = (self.mem_rr + offset) % NUM_WALKS
            walk = walks[index]
            if walk is not None and walk.wants_req:
                walk.wants_req = False
                walk.reads_left -= 1
                # register at edge, handshake one later, answer after the memory latency
                self.mem_inflight[edge + 1 + self.mem_latency + 1].append(walk)
                self.mem_rr = (index + 1) % NUM_WALKS
                break

        # free finished walks
        # A walk that this cycle's miss parks on does not move, and a register it parks on
        # is kept, so that nothing parks on a register at the edge that frees it. A walk
        # at the end of its count is freed all the same, and the miss waits.
        if self.lingers:
            self.release(edge, self.intake_target(t))
        else:
            for index, walk in enumerate(walks):
                if (walk is not None and walk.done and not walk.fill_due and walk.parked == 0
                        and edge >= walk.end + WALK_LINGER):
                    walks[index] = None
                    self.id_hold += edge - walk.start
                    self.id_holds += 1

        # start the oldest waiting entry
        free = [index for index, walk in enumerate(walks) if walk is None]
        if self.waiting and free:
            entry = self.waiting.popleft()
            lookup = entry[0]
            walk = Walk(lookup.key, lookup.bank, lookup.set, lookup.ctx)
            hit = self.root.lookup(lookup.ctx)
            walk.root_miss = not hit
            walk.reads_left = 2 if hit else 3
            walk.next_cycle = edge + ROOT_CYCLES
            walk.start = edge
            walks[free[0]] = walk
            self.walk_starts += 1
            if not hit:
                self.root_misses += 1
            entry[1] = walk
            walk.parked += 1
            for other in list(self.waiting):
                if other[0].key == lookup.key:
                    self.waiting.remove(other)
                    other[1] = walk
                    walk.parked += 1
                    self.parks += 1

        # take one miss a cycle, round-robin over the banks
        if len(self.entries) < self.miss_entries:
            for offset in range(NUM_BANKS):
                bank = (self.miss_rr + offset) % NUM_BANKS
                if self.miss_q[bank] and self.miss_q[bank][0][1] <= t:
                    lookup = self.miss_q[bank].popleft()[0]
                    self.miss_rr = (bank + 1) % NUM_BANKS
                    entry = [lookup, None]
                    self.entries.append(entry)
                    for walk in walks:
                        if walk is not None and walk.key == lookup.key:
                            entry[1] = walk
                            walk.parked += 1
                            self.parks += 1
                            if walk.done:
                                self.res_queue.append(entry)
                            break
                    else:
                        for register in self.lingers:
                            if register is not None and register.key == lookup.key:
                                entry[1] = register
                                register.parked += 1
                                self.parks += 1
                                self.linger_parks += 1
                                self.res_queue.append(entry)
                                break
                        else:
                            self.waiting.append(entry)
                    break
        else:
            self.entries_full += 1

        held = sum(1 for walk in walks if walk is not None)
        lingering = sum(1 for register in self.lingers if register is not None)
        self.walk_busy += sum(1 for walk in walks if walk is not None and not walk.done)
        self.walk_held += held
        self.walk_held_max = max(self.walk_held_max, held)
        self.linger_busy += lingering
        self.linger_busy_max = max(self.linger_busy_max, lingering)

    def intake_target(self, t):
        """Walk or linger register that this cycle's miss will park on, if any."""
        if len(self.entries) >= self.miss_entries:
            return None
        for offset in range(NUM_BANKS):
            bank = (self.miss_rr + offset) % NUM_BANKS
            if self.miss_q[bank] and self.miss_q[bank][0][1] <= t:
                key = self.miss_q[bank][0][0].key
                for holder in self.walks + self.lingers:
                    if holder is not None and holder.key == key:
                        return holder
                return None
        return None

    def release(self, edge, intake):
        walks = self.walks
        lingers = self.lingers

        # registers free at edge t, taken by the lowest-numbered walk that may move
        free_registers = [index for index, register in enumerate(lingers) if register is None]

        # linger registers counted out
        for index, register in enumerate(lingers):
            if (register is not None and register.parked == 0 and register is not intake
                    and edge >= register.until):
                lingers[index] = None

        # walks with their fill taken, freed at the end of the count or moved
        # The count runs from the edge the bank took the fill, not from the walk's end as
        # in the walker of atc.
        for index, walk in enumerate(walks):
            if walk is None or not walk.done or walk.fill_due or walk.parked:
                continue
            if edge >= walk.taken + WALK_LINGER:
                walks[index] = None
            elif free_registers and walk is not intake:
                lingers[free_registers.pop(0)] = Linger(walk.key, walk.taken + WALK_LINGER)
                free_registers = []
                walks[index] = None
                self.moves += 1
            else:
                continue
            self.id_hold += edge - walk.start
            self.id_holds += 1

    # ------------------------------------------------------------------------
    # Runs
    # ------------------------------------------------------------------------

    def run(self, warm, window):
        for _ in range(warm):
            self.step()
        self.reset_stats()
        for _ in range(window):
            self.step()
        return self.summary()

    def summary(self):
        cycles = self.cycle - self.window_start
        total = collections.Counter()
        for counter in self.latency:
            total.update(counter)
        count = sum(total.values())
        looked = self.hits + self.misses
        return {
            "rate": sum(self.done) / cycles,
            "port_rate": [done / cycles for done in self.done],
            "hit_rate": self.hits / looked if looked else 0.0,
            "root_hit_rate": 1 - self.root_misses / self.walk_starts if self.walk_starts else 1.0,
            "walks_per_cycle": self.walk_starts / cycles,
            "walk_occupancy": self.walk_busy / cycles,
            "walks_held": self.walk_held / cycles,
            "walks_held_max": self.walk_held_max,
            "id_hold": self.id_hold / self.id_holds if self.id_holds else 0.0,
            "lingers_busy": self.linger_busy / cycles,
            "lingers_busy_max": self.linger_busy_max,
            "linger_parks": self.linger_parks,
            "moves": self.moves,
            "miss_credit_hold": self.miss_hold / self.miss_holds if self.miss_holds else 0.0,
            "hit_credit_hold": self.hit_hold / self.hit_holds if self.hit_holds else 0.0,
            "credits_held": self.credits_held / cycles / max(len(self.senders), 1),
            "credit_stalls": self.credit_stalls / cycles / max(len(self.senders), 1),
            "entries_full": self.entries_full / cycles,
            "parks": self.parks,
            "mean_latency": sum(k * v for k, v in total.items()) / count if count else 0.0,
            "max_latency": max(total) if total else 0,
            "port_max_latency": [max(c) if c else 0 for c in self.latency],
            "port_mean_latency": [sum(k * v for k, v in c.items()) / sum(c.values()) if c else 0.0
                                  for c in self.latency],
            "multi_write_cycles": self.multi_write_cycles,
            "max_writes": self.max_writes,
            "pipe_use": self.pipe_busy / cycles / self.pipes,
            "cycles": cycles,
        }


# ----------------------------------------------------------------------------
# Experiments
# ----------------------------------------------------------------------------

WARM = 2000
WINDOW = 20000
TARGET = {2: 1.8, 3: 3.0, 4: 3.0}

# pattern, warm and measured cycles of each workload
WORKLOADS = {"default": ("random", WARM, WINDOW), "bench": ("bench", 1500, 8000)}


def single_latency(dist_stages):
    """Latency of one lone hit from every port to every bank."""
    values = []
    for port in range(NUM_PORTS):
        for bank in range(NUM_BANKS):
            model = Model(dist_stages=dist_stages, senders=[])
            key = model.work.resident(bank)
            lookup = Lookup(port, key, bank, model.work.key_place[key][1], 0, 1)
            model.cycle = 1
            model.credits[port] -= 1
            model.ingress[port].append(lookup)
            for _ in range(40):
                model.step()
            values.append(max(model.latency[port]))
    return values


def sweep_point(args):
    pipes, slots, depth, entries, seed = args
    model = Model(pipes=pipes, slots=slots, queue_depth=depth, miss_entries=entries, seed=seed)
    return args, model.run(WARM, WINDOW)


def workload_point(args):
    workload, pipes, slots, depth, entries, dist_stages, window, lingers, fill_delay, seed = args
    pattern, warm, measured = WORKLOADS[workload]
    model = Model(pipes=pipes, slots=slots, queue_depth=depth, miss_entries=entries,
                  dist_stages=dist_stages, pattern=pattern, lingers=lingers, fill_delay=fill_delay,
                  seed=seed)
    return args, model.run(warm, window or measured)


def backpressure(pipes, pattern, stall, seed):
    """Engine 0 holds its response ready low for 1,000 cycles."""
    def ready(port, cycle):
        return port != 0 or not (stall and WARM <= cycle < WARM + 1000)
    model = Model(pipes=pipes, pattern=pattern, rsp_ready=ready, seed=seed)
    for _ in range(WARM):
        model.step()
    model.reset_stats()
    for _ in range(1000):
        model.step()
    return model.summary()


def table(rows, headers):
    widths = [max(len(str(h)), *(len(str(r[i])) for r in rows)) for i, h in enumerate(headers)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def sizing_report(options):
    failures = []

    # lone hit latency
    latencies = single_latency(options.dist_stages)
    print(f"Lone hit latency over 16 port and bank pairs: {min(latencies)} to {max(latencies)} cycles")
    if max(latencies) != HIT_LATENCY or min(latencies) != HIT_LATENCY:
        failures.append(f"lone hit latency {min(latencies)}..{max(latencies)}, expected {HIT_LATENCY}")

    # sustained rate sweep
    if options.quick:
        points = [(p, 16, 2, 16, options.seed) for p in (2, 3, 4)]
    else:
        points = [(p, s, d, e, options.seed)
                  for p in (2, 3, 4) for s in (12, 16, 20) for d in (1, 2, 3) for e in (8, 16)]
    with multiprocessing.Pool(min(options.jobs, 4)) as pool:
        results = dict(pool.map(sweep_point, points))

    rows = []
    for point in points:
        pipes, slots, depth, entries, _ = point
        r = results[point]
        verdict = "met" if r["rate"] >= TARGET[pipes] else "not met"
        rows.append((pipes, slots, depth, entries, f"{r['rate']:.3f}", TARGET[pipes], verdict,
                     f"{r['hit_rate']:.3f}", f"{r['mean_latency']:.1f}", r["max_latency"],
                     f"{r['walk_occupancy']:.2f}", f"{r['pipe_use']:.2f}", r["multi_write_cycles"]))
    print()
    print("Sustained rate, 256 live contexts, %d measured cycles after %d warm" % (WINDOW, WARM))
    print(table(rows, ["pipes", "slots", "queue", "miss", "lookups/cycle", "target", "",
                       "hit rate", "mean lat", "max lat", "walks busy", "pipe use", "multi-write"]))

    # response slots written by several pipelines in one cycle
    print()
    print("Several results for one port in one cycle (16 slots, queue 2, 16 entries)")
    rows = []
    for pipes in (2, 3, 4):
        r = results.get((pipes, 16, 2, 16, options.seed))
        port_cycles = r["cycles"] * NUM_PORTS
        rows.append((pipes, r["multi_write_cycles"], f"{r['multi_write_cycles'] / port_cycles:.4f}",
                     r["max_writes"], f"{r['rate']:.3f}"))
    print(table(rows, ["pipes", "port-cycles with 2+", "fraction", "most in a cycle", "lookups/cycle"]))

    # engine 0 not ready
    print()
    print("Engine 0 response ready low for 1,000 cycles, engines 1 to 3 sending (4 pipelines)")
    rows = []
    for pattern in ("own-bank", "random"):
        for stall in (False, True):
            r = backpressure(4, pattern, stall, options.seed)
            others = r["port_mean_latency"][1:]
            rows.append((pattern, "low" if stall else "high",
                         f"{sum(others) / 3:.1f}", max(r["port_max_latency"][1:]),
                         " ".join(f"{x:.2f}" for x in r["port_rate"])))
            if pattern == "own-bank" and max(r["port_max_latency"][1:]) != HIT_LATENCY:
                failures.append(f"engines 1 to 3 latency {max(r['port_max_latency'][1:])}, engine 0 ready {stall}")
    print(table(rows, ["traffic", "engine 0 ready", "engines 1-3 mean lat", "engines 1-3 max lat",
                       "lookups/cycle per port"]))

    # contexts over all 4,096
    print()
    print("Contexts spread over all 4,096 (16 slots, queue 2, 16 entries)")
    rows = []
    for pipes in (2, 3, 4):
        model = Model(pipes=pipes, contexts="all", seed=options.seed)
        r = model.run(WARM, WINDOW)
        base = results[(pipes, 16, 2, 16, options.seed)]
        rows.append((pipes, f"{r['root_hit_rate']:.3f}", f"{r['rate']:.3f}", f"{base['rate']:.3f}",
                     f"{r['walks_per_cycle']:.4f}", f"{r['walk_occupancy']:.2f}", f"{r['entries_full']:.2f}"))
    print(table(rows, ["pipes", "root hit rate", "lookups/cycle", "with 256 live", "walks/cycle",
                       "walks busy", "entries full"]))

    if failures:
        for failure in failures:
            print("FAIL:", failure)
        return 1
    print()
    print("PASS: lone hit latency and engine 0 isolation")
    return 0


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds.extend(range(int(first), int(last or first) + 1))
    return seeds


# per-seed figures: heading, format, key of the summary
SEED_COLUMNS = [("lookups/cycle", "{:.3f}", "rate"), ("hit rate", "{:.4f}", "hit_rate"),
                ("walks/cycle", "{:.4f}", "walks_per_cycle"), ("walks busy", "{:.2f}", "walk_occupancy"),
                ("walks held", "{:.2f}", "walks_held"), ("held max", "{:.0f}", "walks_held_max"),
                ("id hold", "{:.1f}", "id_hold"), ("lingers busy", "{:.2f}", "lingers_busy"),
                ("lingers max", "{:.0f}", "lingers_busy_max"),
                ("miss credit hold", "{:.1f}", "miss_credit_hold"),
                ("hit credit hold", "{:.1f}", "hit_credit_hold"), ("credits held", "{:.1f}", "credits_held"),
                ("out of credit", "{:.3f}", "credit_stalls")]

WORKLOAD_HEADERS = (["workload", "pipes", "slots", "queue", "lingers", "seed"] +
                    [heading for heading, _, _ in SEED_COLUMNS])


def workload_rows(points, results):
    rows = []
    for point in points:
        workload, pipes, slots, depth, _, _, _, lingers, _, seed = point
        r = results[point]
        rows.append((workload, pipes, slots, depth, lingers, seed) +
                    tuple(form.format(r[name]) for _, form, name in SEED_COLUMNS))
    return rows


def spread_rows(points, results):
    rows = []
    values = {name: [results[point][name] for point in points] for _, _, name in SEED_COLUMNS}
    for label, pick in (("min", min), ("mean", lambda v: sum(v) / len(v)), ("max", max)):
        rows.append(("", "", "", "", "", label) +
                    tuple(form.format(pick(values[name])) for _, form, name in SEED_COLUMNS))
    return rows


def setting_report(options):
    seeds = parse_seeds(options.seeds)
    points = [(options.workload, options.num_dist_pipes, options.num_slots, options.req_queue_depth,
               options.num_miss_entries, options.dist_stages, options.window, options.linger_registers,
               options.fill_delay, seed) for seed in seeds]
    with multiprocessing.Pool(min(options.jobs, 4)) as pool:
        results = dict(pool.map(workload_point, points))

    _, warm, window = WORKLOADS[options.workload]
    print(f"{options.workload.capitalize()} workload, {options.num_dist_pipes} pipelines, {options.num_slots} slots, "
          f"queue {options.req_queue_depth}, {options.num_miss_entries} miss entries, "
          f"{options.linger_registers} linger registers, fill delay {options.fill_delay}, "
          f"{options.dist_stages} distribution stages, {options.window or window} measured cycles after {warm}")
    print(table(workload_rows(points, results) + spread_rows(points, results), WORKLOAD_HEADERS))
    rates = [results[point]["rate"] for point in points]
    print(f"Lookups a cycle over seeds {options.seeds}: {min(rates):.3f} to {max(rates):.3f}, "
          f"mean {sum(rates) / len(rates):.3f}")
    worst = sorted(points, key=lambda point: results[point]["rate"])[:5]
    print("Lowest seeds: " + ", ".join(f"{point[-1]} ({results[point]['rate']:.3f})" for point in worst))
    if options.target is None:
        return 0

    low = [(point[-1], results[point]["rate"]) for point in points if results[point]["rate"] < options.target]
    if low:
        for seed, rate in low:
            print(f"FAIL: seed {seed} gives {rate:.3f} lookups a cycle, below {options.target}")
        return 1
    print(f"PASS: every seed at or above {options.target} lookups a cycle")
    return 0


def derivative_report(options):
    seeds = parse_seeds(options.seeds)
    settings = [(4, 16, 2, 0), (4, 16, 3, 0), (4, 20, 2, 0), (4, 20, 3, 0), (4, 20, 3, 4), (2, 16, 2, 0)]
    points = [(workload, pipes, slots, depth, options.num_miss_entries, options.dist_stages, 0, lingers, 0, seed)
              for workload in ("bench", "default") for pipes, slots, depth, lingers in settings for seed in seeds]
    with multiprocessing.Pool(min(options.jobs, 4)) as pool:
        results = dict(pool.map(workload_point, points))

    _, warm, window = WORKLOADS["bench"]
    bench_points = [point for point in points if point[0] == "bench"]
    print(f"Bench workload, {options.num_miss_entries} miss entries, {window} measured cycles after {warm}")
    print(table(workload_rows(bench_points, results), WORKLOAD_HEADERS))

    print()
    print(f"Range over seeds {options.seeds}, bench workload against the default workload")
    rows = []
    for pipes, slots, depth, lingers in settings:
        bench = [results[("bench", pipes, slots, depth, options.num_miss_entries, options.dist_stages, 0,
                          lingers, 0, seed)] for seed in seeds]
        default = [results[("default", pipes, slots, depth, options.num_miss_entries, options.dist_stages, 0,
                            lingers, 0, seed)] for seed in seeds]
        rates = [r["rate"] for r in bench]
        others = [r["rate"] for r in default]
        rows.append((pipes, slots, depth, lingers, f"{min(rates):.3f} to {max(rates):.3f}",
                     f"{sum(rates) / len(rates):.3f}",
                     f"{min(r['walk_occupancy'] for r in bench):.2f} to {max(r['walk_occupancy'] for r in bench):.2f}",
                     f"{min(r['walks_held'] for r in bench):.2f} to {max(r['walks_held'] for r in bench):.2f}",
                     f"{sum(r['id_hold'] for r in bench) / len(bench):.1f}",
                     f"{min(r['miss_credit_hold'] for r in bench):.1f} to {max(r['miss_credit_hold'] for r in bench):.1f}",
                     f"{min(others):.3f} to {max(others):.3f}",
                     f"{sum(r['walks_per_cycle'] for r in default) / len(default):.4f}"))
    print(table(rows, ["pipes", "slots", "queue", "lingers", "bench lookups/cycle", "bench mean", "walks busy",
                       "walks held", "id hold", "miss credit hold", "default lookups/cycle",
                       "default walks/cycle"]))
    return 0


def main():
    parser = argparse.ArgumentParser(description="ATC lookup-path performance model")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report", choices=("sizing", "derivative", "setting"), default="sizing")
    parser.add_argument("--seed", type=int, default=1, help="seed of the sizing report")
    parser.add_argument("--seeds", default="1-5", help="seeds of the other reports, e.g. 1-5 or 1,3")
    parser.add_argument("--dist-stages", type=int, default=6)
    parser.add_argument("--quick", action="store_true", help="recommended settings only")
    parser.add_argument("--workload", choices=tuple(WORKLOADS), default="default")
    parser.add_argument("--num-dist-pipes", type=int, default=2)
    parser.add_argument("--num-slots", type=int, default=16)
    parser.add_argument("--req-queue-depth", type=int, default=2)
    parser.add_argument("--num-miss-entries", type=int, default=16)
    parser.add_argument("--linger-registers", type=int, default=0,
                        help="NUM_LINGERS of the derivative's walker, 0 for the walker of atc")
    parser.add_argument("--fill-delay", type=int, default=0,
                        help="cycles added before a finished walk offers its fill to the bank")
    parser.add_argument("--window", type=int, default=0, help="measured cycles, 0 for the workload's own")
    parser.add_argument("--target", type=float, help="fail if a seed gives fewer lookups a cycle")
    options = parser.parse_args()

    if options.report == "derivative":
        return derivative_report(options)
    if options.report == "setting":
        return setting_report(options)
    return sizing_report(options)


if __name__ == "__main__":
    sys.exit(main())
