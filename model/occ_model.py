#!/usr/bin/env python3
# Occupancy sampler reference model
import argparse
import random
from collections import deque
from dataclasses import dataclass, field

SLOTS = 32
CONTEXTS = 4
LINK_LATENCY = 6
ROWS = 4
WORDS = 128
COUNTERS = 4
SEED_BITS = 69
COUNT_MAX = 0xFFFF
AGE_MAX = 127
ENTRIES = 8
MINIMUM_LATENCY = 8
PROBE_FLIGHT = 11
REFRESH_GAP = 32
TAKEIN_DELAY = 3
CLEAR_CYCLES = 128
LFSR_SEED = 0xACE1
PASS_SPACING = 16

INSERT, REMOVE, FINAL, END = 0, 1, 2, 3
ENQ, DEQ, WALK = 0, 1, 2


def row_hash(seeds, slot, key):
    value = key | slot << 64
    result = 0
    for bit in range(SEED_BITS):
        if value >> bit & 1:
            result ^= seeds[bit]
    return result


def locate(hash_value, banks):
    bank = ((hash_value >> 9 & 0x7F) * banks) >> 7
    return bank, hash_value >> 2 & 0x7F, hash_value & 3


class Sketch:
    def __init__(self, seeds, banks):
        self.seeds = seeds
        self.banks = banks
        self.places = {}
        self.clear()

    def clear(self):
        self.counters = [[0] * (self.banks * WORDS * COUNTERS) for _ in range(ROWS)]

    def index(self, row, slot, key):
        place = self.places.get((row, slot, key))
        if place is None:
            bank, word, counter = locate(row_hash(self.seeds[row], slot, key), self.banks)
            place = (bank * WORDS + word) * COUNTERS + counter
            self.places[row, slot, key] = place
        return place

    def apply(self, lanes):
        # Sum the lanes that hit one counter before clamping, as the row does
        for row in range(ROWS):
            sums = {}
            for slot, key, delta in lanes:
                place = self.index(row, slot, key)
                sums[place] = sums.get(place, 0) + delta
            counters = self.counters[row]
            for place, delta in sums.items():
                counters[place] = min(max(counters[place] + delta, 0), COUNT_MAX)

    def minimum(self, slot, key):
        return min(self.counters[row][self.index(row, slot, key)] for row in range(ROWS))


@dataclass
class Descriptor:
    key: int
    length: int
    next: int | None = None


class LinkMemory:
    def __init__(self):
        self.descriptors = {}
        self.free = deque(range(1 << 15))
        self.heads = {}
        self.tails = {}
        self.lengths = {}

    def enqueue(self, queue, key, length):
        pointer = self.free.popleft()
        self.descriptors[pointer] = Descriptor(key, length)
        if self.lengths.get(queue, 0):
            self.descriptors[self.tails[queue]].next = pointer
        else:
            self.heads[queue] = pointer
        self.tails[queue] = pointer
        self.lengths[queue] = self.lengths.get(queue, 0) + 1

    def dequeue(self, queue):
        pointer = self.heads[queue]
        descriptor = self.descriptors.pop(pointer)
        self.heads[queue] = descriptor.next
        self.lengths[queue] -= 1
        self.free.append(pointer)
        return descriptor

    def head(self, queue):
        return self.heads.get(queue) if self.lengths.get(queue, 0) else None, self.lengths.get(queue, 0)

    def read(self, pointer):
        descriptor = self.descriptors[pointer]
        return descriptor.next, descriptor.key, descriptor.length, descriptor.next is None

    def place(self, queue, pointer):
        # Count the links from the head to the pointer, or None if the queue does not hold it
        current = self.heads.get(queue)
        for place in range(self.lengths.get(queue, 0)):
            if current == pointer:
                return place
            current = self.descriptors[current].next
        return None


@dataclass
class Slot:
    queue: int
    state: str = "idle"
    dequeued: int = 0
    window: int = 0
    boundary: int | None = None
    tail: int = 0
    walked: int = 0
    drain_mark: int | None = None
    highest: int = -1
    restart: bool = False
    marked: bool = False
    context: "Context | None" = None
    ledger: dict = field(default_factory=dict)

    def fresh(self, state):
        self.state = state
        self.dequeued = self.window = self.tail = self.walked = 0
        self.boundary = self.drain_mark = None
        self.highest = -1
        self.restart = self.marked = False
        self.ledger = {}

    @property
    def unwalked(self):
        # A take-in that found the queue empty leaves its lookup window unwalked until it is dequeued
        return self.walked < self.boundary and self.dequeued < self.boundary


@dataclass
class Context:
    index: int
    slot: int | None = None
    in_flight: bool = False
    stopped: bool = False
    due: int | None = None
    position: int = 0
    pointer: int | None = None
    last: bool = False


@dataclass
class Visit:
    slot: int
    queue: int
    dequeued: int = 0
    length: int | None = None
    position: int = 0
    pointer: int | None = None
    in_flight: bool = False
    cancelled: bool = False


@dataclass
class Request:
    cycle: int
    context: Context | None
    head: bool
    position: int
    payload: tuple
    visit: Visit | None = None


@dataclass
class Entry:
    key: int = 0
    count: int = 0
    age: int = 0
    valid: bool = False


class OccModel:
    def __init__(self, seeds, banks=8, threshold=256, choose_probe=None, probe_pass=True):
        self.banks = banks
        self.threshold = threshold
        self.probe_pass = probe_pass
        self.visit = None
        self.visited = SLOTS - 1
        self.last_pass_read = -PASS_SPACING
        self.pass_request = False
        self.clear_before = False
        self.hold = None
        self.sketch = Sketch(seeds, banks)
        self.link = LinkMemory()
        self.slots = [None] * SLOTS
        self.reusable = [0] * SLOTS
        self.monitored = {}
        self.contexts = [Context(index) for index in range(CONTEXTS)]
        self.requests = deque()
        self.takeins = deque()
        self.tables = [[Entry() for _ in range(ENTRIES)] for _ in range(SLOTS)]
        self.flights = deque()
        self.probe_busy = [0] * SLOTS
        self.last_probe = -2
        self.last_refresh = -REFRESH_GAP
        self.refresh_next = 0
        self.choose_probe = choose_probe or self.lfsr_choice
        self.lfsr = LFSR_SEED
        self.report_queue = deque()
        self.reports = []
        self.enabled = False
        self.clearing = 0
        self.cycle = 0
        self.status = dict(events_taken=0, cng_dropped=0, probes=0, descriptors=0, walk_cycles=0, updates=0,
                           relookups=0, takeins=0, drains=0, restarts=0, pass_visits=0, pass_reads=0,
                           pass_overtaken=0, pass_keys=0, pass_probes=0, pass_dropped=0)

    @property
    def active(self):
        return self.enabled and not self.clearing

    # Sampling enable

    def set_enable(self, value):
        if value and not self.enabled:
            self.enabled = True
            self.clearing = CLEAR_CYCLES
            self.sketch.clear()
            for table in self.tables:
                for entry in table:
                    entry.valid = False
        elif not value and self.enabled:
            self.enabled = False
            self.clearing = 0
            self.stop_all()

    def stop_all(self):
        # Stop every walk and forget the counted positions; draining slots go at once
        self.takeins.clear()
        self.cancel_visit()
        for index, slot in enumerate(self.slots):
            if slot is None:
                continue
            self.stop_walk(slot)
            if slot.state == "draining":
                self.free(index, reports=False)
            else:
                slot.fresh("idle")

    def restart_all(self):
        self.cancel_visit()
        for index, slot in enumerate(self.slots):
            if slot is None:
                continue
            if slot.state == "draining" and not slot.restart:
                self.free(index, reports=False)
                continue
            self.stop_walk(slot)
            slot.fresh("waiting")
            self.takeins.append((self.cycle, index))

    # Link port

    def release(self, context):
        if context.slot is not None and self.slots[context.slot] is not None:
            if self.slots[context.slot].context is context:
                self.slots[context.slot].context = None
        context.slot = None
        context.stopped = False
        context.due = None

    def stop_walk(self, slot):
        # A context with a request in flight stays with the slot and drops the response
        context = slot.context
        if context is None:
            return
        if context.in_flight:
            context.stopped = True
            context.due = None
        else:
            self.release(context)

    def send(self, context, head, position, address):
        if head:
            payload = self.link.head(address)
        else:
            payload = self.link.read(address)
        context.in_flight = True
        self.requests.append(Request(self.cycle, context, head, position, payload))
        return head, address

    def continue_walk(self, context):
        slot = self.slots[context.slot]
        position = context.position
        if context.last or position >= slot.boundary or slot.dequeued >= slot.boundary:
            slot.marked = True
            self.release(context)
            return None

        # Overtaken: the pointer may name a freed descriptor, so look the head up again
        if slot.dequeued > position:
            self.status["relookups"] += 1
            return self.send(context, True, slot.dequeued, slot.queue)
        return self.send(context, False, position, context.pointer)

    def take_in(self):
        context = next((context for context in self.contexts if context.slot is None and not context.in_flight), None)
        if not self.takeins or self.takeins[0][0] > self.cycle or context is None or self.clear_before:
            return None
        _, index = self.takeins.popleft()
        slot = self.slots[index]
        slot.fresh("lookup")
        slot.context = context
        context.slot = index
        context.last = False
        self.status["takeins"] += 1
        return self.send(context, True, 0, slot.queue)

    def link_request(self):
        # A response at the port last cycle drives this cycle's request; head lookups take the other cycles
        self.pass_request = False
        due = next((context for context in self.contexts if context.due == self.cycle), None)
        if due is not None:
            due.due = None
            return self.continue_walk(due)
        if not self.active:
            return None
        return self.take_in() or self.pass_step()

    # Probe pass

    def cancel_visit(self):
        # A visit with a request in flight lasts until the response, which is then dropped
        if self.visit is not None:
            if self.visit.in_flight:
                self.visit.cancelled = True
            else:
                self.visit = None

    def pick(self):
        # Round robin over the counting slots whose walk has ended, from above the last one visited
        for offset in range(1, SLOTS + 1):
            index = (self.visited + offset) % SLOTS
            slot = self.slots[index]
            if slot is not None and slot.marked and slot.state == "counting" and not slot.unwalked:
                return index
        return None

    def pass_step(self):
        if not self.probe_pass:
            return None
        visit = self.visit

        # Overtaken: end the visit, since the pointer may name a freed descriptor
        if visit is not None and visit.length is not None and not visit.in_flight and visit.dequeued > visit.position:
            self.status["pass_overtaken"] += 1
            self.visit = visit = None

        busy = sum(context.slot is not None or context.in_flight for context in self.contexts)
        if busy == CONTEXTS or self.clear_before:
            return None

        if visit is None:
            index = self.pick()
            if index is None:
                return None
            self.visit = visit = Visit(index, self.slots[index].queue)
            self.visited = index
            self.status["pass_visits"] += 1
            return self.send_pass(visit, True, visit.queue)

        if visit.in_flight or self.cycle - self.last_pass_read < PASS_SPACING:
            return None
        place = self.link.place(visit.queue, visit.pointer)
        assert place == visit.position - visit.dequeued, f"probe pass read of slot {visit.slot} is not live"
        self.last_pass_read = self.cycle
        self.status["pass_reads"] += 1
        return self.send_pass(visit, False, visit.pointer)

    def send_pass(self, visit, head, address):
        payload = self.link.head(address) if head else self.link.read(address)
        visit.in_flight = True
        self.pass_request = True
        self.requests.append(Request(self.cycle, None, head, visit.position, payload, visit))
        return head, address

    def respond_pass(self, request, lanes):
        visit = request.visit
        visit.in_flight = False
        if visit.cancelled:
            self.visit = None
            return

        if request.head:
            pointer, count = request.payload
            visit.length, visit.pointer = count, pointer
            if count == 0:
                self.visit = None
            return

        # Send the key as a zero-length update; nothing is added
        pointer, key, _, _ = request.payload
        lanes[WALK] = (visit.slot, key, 0)
        self.status["pass_keys"] += 1
        visit.position += 1
        visit.pointer = pointer
        if visit.position >= visit.length:
            self.visit = None

    def respond(self, request, lanes):
        if request.visit is not None:
            self.respond_pass(request, lanes)
            return
        context = request.context
        context.in_flight = False
        if context.stopped or context.slot is None:
            self.release(context)
            return
        slot = self.slots[context.slot]

        if request.head:
            pointer, count = request.payload
            if slot.state == "lookup":
                slot.boundary = count + slot.window
                slot.tail = slot.boundary
                slot.state = "counting"
                if count == 0:
                    slot.marked = True
                    self.release(context)
                    return
            slot.walked = request.position
            context.position = request.position
            context.pointer = pointer
            context.last = False
            context.due = self.cycle + 1
            return

        position = request.position
        pointer, key, length, last = request.payload
        self.status["descriptors"] += 1
        if slot.dequeued <= position < slot.boundary:
            self.add(context.slot, position, key, length, lanes, WALK)
        slot.walked = position + 1
        context.position = position + 1
        context.pointer = pointer
        context.last = last
        context.due = self.cycle + 1

    # Positions

    def add(self, index, position, key, length, lanes, lane):
        slot = self.slots[index]
        assert position not in slot.ledger, f"slot {index} position {position} added twice"
        slot.ledger[position] = (key, length)
        slot.highest = max(slot.highest, position)
        lanes[lane] = (index, key, length)

    def dequeue(self, queue, key, length, lanes):
        descriptor = self.link.dequeue(queue)
        assert (descriptor.key, descriptor.length) == (key, length), "dequeue does not match the queue's head"
        if self.visit is not None and self.visit.queue == queue:
            self.visit.dequeued += 1
        index = self.monitored.get(queue)
        if index is None:
            return
        slot = self.slots[index]
        if slot.state in ("idle", "waiting"):
            return

        position = slot.dequeued
        slot.dequeued += 1
        if slot.boundary is None:
            subtract = False
        elif position >= slot.boundary:
            subtract = slot.drain_mark is None or position < slot.drain_mark
        else:
            subtract = position < slot.walked
        if subtract:
            assert slot.ledger.pop(position, None) == (key, length), f"slot {index} position {position} not counted"
            lanes[DEQ] = (index, key, -length)
        else:
            assert position not in slot.ledger, f"slot {index} position {position} counted but skipped"

    def enqueue(self, queue, key, length, lanes):
        self.link.enqueue(queue, key, length)
        index = self.monitored.get(queue)
        if index is None:
            return
        slot = self.slots[index]
        if slot.state == "lookup":
            slot.window += 1
        elif slot.state == "counting":
            slot.tail += 1
            self.add(index, slot.tail - 1, key, length, lanes, ENQ)
        elif slot.state == "draining" and slot.boundary is not None:
            slot.tail += 1

    # Slots

    def congestion(self, queue, set_flag):
        index = self.monitored.get(queue)
        if set_flag:
            if index is not None:
                self.slots[index].restart |= self.slots[index].state == "draining"
                return
            index = next((index for index, slot in enumerate(self.slots)
                          if slot is None and self.reusable[index] <= self.cycle), None)
            if index is None:
                self.status["cng_dropped"] += 1
                return
            self.slots[index] = Slot(queue, "waiting" if self.active else "idle")
            self.monitored[queue] = index
            if self.active:
                self.takeins.append((self.cycle + TAKEIN_DELAY, index))
            return

        if index is None:
            return
        slot = self.slots[index]
        if slot.state == "draining":
            slot.restart = False
            return
        if slot.state == "waiting":
            self.takeins = deque(item for item in self.takeins if item[1] != index)
        slot.state = "draining"
        slot.drain_mark = slot.tail if slot.boundary is not None else None
        slot.marked = False
        self.stop_walk(slot)
        if self.visit is not None and self.visit.slot == index:
            self.cancel_visit()
        self.status["drains"] += 1

    def end_drain(self):
        # At most one drain ends in a cycle, the lowest slot first
        for index, slot in enumerate(self.slots):
            if slot is None or slot.state != "draining":
                continue
            if slot.context is not None or self.probe_busy[index] or slot.dequeued <= slot.highest:
                continue
            if self.visit is not None and self.visit.slot == index and self.visit.in_flight:
                continue
            if self.hold is not None and self.hold[0] == index:
                continue
            assert not slot.ledger, f"slot {index} freed with counted positions {sorted(slot.ledger)}"
            if slot.restart:
                slot.fresh("waiting" if self.active else "idle")
                if self.active:
                    self.takeins.append((self.cycle + 1, index))
                self.status["restarts"] += 1
            else:
                self.free(index, reports=self.active)
            return

    def free(self, index, reports):
        slot = self.slots[index]
        if reports:
            sent = 0
            for entry in self.tables[index]:
                if entry.valid:
                    self.report(FINAL, slot.queue, entry.key, entry.count, entry.age)
                    sent += 1
            self.report(END, slot.queue, 0, sent, 0)
        for entry in self.tables[index]:
            entry.valid = False
        del self.monitored[slot.queue]
        self.slots[index] = None
        self.reusable[index] = self.cycle + 2

    # Probes and candidates

    def hold_key(self, lanes, allowed):
        # Only probe pass keys have delta 0 here, because the refresh comes later in the cycle
        key = lanes[WALK] if lanes[WALK] is not None and lanes[WALK][2] == 0 else None
        held = self.hold
        if held is None:
            if key is not None and not allowed:
                self.hold = key
                lanes[WALK] = None
            return allowed, key is not None

        # Launch the held key ahead of any sampled probe, on an idle walk lane or in place of the next key
        if allowed and (lanes[WALK] is None or key is not None):
            self.hold = key
            lanes[WALK] = held
            return True, True

        # Drop a second key that finds the hold full; the next visit reads it again
        if key is not None:
            lanes[WALK] = None
            self.status["pass_dropped"] += 1
        return False, False

    def lfsr_choice(self, lanes):
        start = self.lfsr % 3
        return next((lane % 3 for lane in range(start, start + 3) if lanes[lane % 3] is not None), None)

    def refresh(self):
        for offset in range(SLOTS):
            index = (self.refresh_next + offset) % SLOTS
            valid = [entry for entry in self.tables[index] if entry.valid]
            if valid and self.slots[index] is not None:
                oldest = max(valid, key=lambda entry: entry.age)
                self.refresh_next = (index + 1) % SLOTS
                self.last_refresh = self.cycle
                return index, oldest.key, 0
        return None

    def probe(self, lanes):
        zero = lanes[WALK] is not None and lanes[WALK][2] == 0
        lane = WALK if zero else self.choose_probe(lanes)
        if lane is None:
            return None
        index, key, _ = lanes[lane]
        self.flights.append((self.cycle, index, key, self.sketch.minimum(index, key)))
        self.probe_busy[index] += 1
        self.last_probe = self.cycle
        self.status["probes"] += 1
        return lane

    def finish_probes(self):
        while self.flights and self.flights[0][0] + PROBE_FLIGHT == self.cycle:
            _, index, key, minimum = self.flights.popleft()
            self.probe_busy[index] -= 1
            if self.active and self.slots[index] is not None:
                self.candidate(index, key, minimum)

    def candidate(self, index, key, minimum):
        table = self.tables[index]
        queue = self.slots[index].queue
        match = next((entry for entry in table if entry.valid and entry.key == key), None)
        for entry in table:
            if entry.valid and entry is not match:
                entry.age = min(entry.age + 1, AGE_MAX)

        if match is not None:
            match.count = minimum
            match.age = 0
            if minimum < self.threshold:
                match.valid = False
                self.report(REMOVE, queue, key, minimum, 0)
            return
        if minimum < self.threshold:
            return

        free = next((entry for entry in table if not entry.valid), None)
        if free is None:
            victim = min(table, key=lambda entry: (entry.count, -entry.age))
            if minimum <= victim.count:
                return
            self.report(REMOVE, queue, victim.key, victim.count, victim.age)
            free = victim
        free.key, free.count, free.age, free.valid = key, minimum, 0, True
        self.report(INSERT, queue, key, minimum, 0)

    def report(self, kind, queue, key, count, age):
        self.reports.append((self.cycle, kind, queue, key, count, age))
        self.report_queue.append((kind, queue, key, count, age))

    # One cycle

    def step(self, enq=None, deq=None, cng=None):
        lanes = [None, None, None]
        request = self.link_request()
        if deq is not None:
            self.status["events_taken"] += 1
            self.dequeue(*deq, lanes)
        if self.requests and self.requests[0].cycle + LINK_LATENCY == self.cycle:
            self.respond(self.requests.popleft(), lanes)
        if enq is not None:
            self.status["events_taken"] += 1
            self.enqueue(*enq, lanes)
        if cng is not None:
            self.congestion(*cng)

        # Broadcast and probe; a minimum entering the candidate queue holds the probe back
        probed = None
        if not self.active:
            self.hold = None
        else:
            allowed = self.cycle - self.last_probe >= 2
            allowed &= not (self.flights and self.flights[0][0] + MINIMUM_LATENCY == self.cycle)
            allowed, passing = self.hold_key(lanes, allowed)
            if allowed and lanes[WALK] is None and self.cycle - self.last_refresh >= REFRESH_GAP:
                lanes[WALK] = self.refresh()
            updates = [lane for lane in lanes if lane is not None]
            self.sketch.apply(updates)
            self.status["updates"] += len(updates)
            if allowed:
                probed = self.probe(lanes)
                self.status["pass_probes"] += passing
        self.finish_probes()
        self.end_drain()
        if any(context.slot is not None for context in self.contexts):
            self.status["walk_cycles"] += 1

        # Finish the enable clear
        if self.clearing:
            self.clearing -= 1
            if not self.clearing:
                self.restart_all()

        self.clear_before = cng is not None and not cng[1]
        report = self.report_queue.popleft() if self.report_queue else None
        self.lfsr = (self.lfsr << 1 & 0xFFFF) | ((self.lfsr >> 15 ^ self.lfsr >> 14 ^ self.lfsr >> 12 ^ self.lfsr >> 3) & 1)
        self.cycle += 1
        return dict(request=request, pass_request=self.pass_request, lanes=lanes, probe=probed, report=report)

    # Checks

    def check(self):
        expected = [[0] * len(self.sketch.counters[0]) for _ in range(ROWS)]
        for index, slot in enumerate(self.slots):
            if slot is None:
                continue
            for position, (key, length) in slot.ledger.items():
                assert position >= slot.dequeued, f"slot {index} keeps dequeued position {position}"
                for row in range(ROWS):
                    expected[row][self.sketch.index(row, index, key)] += length
        for row in range(ROWS):
            assert expected[row] == self.sketch.counters[row], f"row {row} counters differ from the counted positions"


def random_seeds(rng):
    return [[rng.getrandbits(16) for _ in range(SEED_BITS)] for _ in range(ROWS)]


def workload(cycles, seed, banks, queues, toggle, probe_pass=True):
    rng = random.Random(seed)
    model = OccModel(random_seeds(rng), banks=banks, threshold=64, probe_pass=probe_pass)
    model.set_enable(True)
    flows = {queue: [rng.getrandbits(64) for _ in range(6)] for queue in range(queues)}
    contents = {queue: deque() for queue in range(queues)}
    congested = set()
    flags = deque()
    flapping = {}
    holds = {}
    hot = rng.sample(range(queues), 4)
    kinds = [0, 0, 0, 0]

    for cycle in range(cycles):
        # Move the hot queues now and then so that queues fill and drain
        if cycle % 3000 == 0:
            hot = rng.sample(range(queues), 4)
        if toggle and cycle in (cycles // 2, cycles // 2 + 500):
            model.set_enable(cycle != cycles // 2)
            print(f"cycle {cycle}: sampling {'enabled' if model.enabled else 'disabled'}")

        # Dequeue from a long queue, then enqueue, mostly to a hot queue
        enq = deq = None
        busy = [queue for queue in range(queues) if contents[queue]]
        if busy and rng.random() < 0.93:
            queue = max(rng.sample(busy, min(3, len(busy))), key=lambda queue: len(contents[queue]))
            deq = contents[queue].popleft()
        if rng.random() < 0.95:
            queue = rng.choice(hot) if rng.random() < 0.7 else rng.randrange(queues)
            key = rng.choices(flows[queue], [8, 4, 2, 1, 1, 1])[0]
            enq = (queue, key, rng.randint(1, 24))
            contents[queue].append(enq)

        # Raise and drop congestion flags from the queue lengths
        for queue in (packet[0] for packet in (enq, deq) if packet):
            length = len(contents[queue])
            if queue not in congested and length >= 48:
                congested.add(queue)
                flags.append((queue, True))
            elif queue in congested and length <= 8 and cycle >= holds.get(queue, 0):
                congested.discard(queue)
                flags.append((queue, False))

                # Let some queues flap, so that a set meets its own drain
                if rng.random() < 0.3:
                    flapping[cycle + rng.randint(1, 8)] = queue
        if flapping.get(cycle) is not None and flapping[cycle] not in congested:
            queue = flapping.pop(cycle)
            congested.add(queue)
            holds[queue] = cycle + 400
            flags.append((queue, True))

        output = model.step(enq=enq, deq=deq, cng=flags.popleft() if flags else None)
        if output["report"] is not None:
            kinds[output["report"][0]] += 1
        if cycle % 10000 == 9999:
            model.check()
            occupied = sum(slot is not None for slot in model.slots)
            print(f"cycle {cycle + 1}: {occupied} slots occupied, {model.status['descriptors']} descriptors, "
                  f"{model.status['probes']} probes, counters match the counted positions")

    model.check()
    return model, kinds


def main():
    parser = argparse.ArgumentParser(description="Run a short random workload through the reference model")
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--queues", type=int, default=40)
    parser.add_argument("--toggle", action="store_true", help="disable and enable sampling half way")
    parser.add_argument("--no-probe-pass", dest="probe_pass", action="store_false", help="turn the probe pass off")
    arguments = parser.parse_args()

    model, kinds = workload(arguments.cycles, arguments.seed, arguments.banks, arguments.queues, arguments.toggle,
                            arguments.probe_pass)
    print()
    for name, value in model.status.items():
        print(f"{name:16s} {value}")
    print(f"reports sent     insert {kinds[INSERT]}, remove {kinds[REMOVE]}, final {kinds[FINAL]}, end {kinds[END]}")
    occupied = [slot for slot in model.slots if slot is not None]
    print(f"slots occupied   {len(occupied)}")
    print("counters match the counted positions of every slot")


if __name__ == "__main__":
    main()
