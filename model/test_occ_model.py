# Reference model position rules
import os
import random
from collections import defaultdict, deque

from occ_model import CLEAR_CYCLES, DEQ, END, ENQ, FINAL, INSERT, LINK_LATENCY, PASS_SPACING, PROBE_FLIGHT
from occ_model import REFRESH_GAP, REMOVE, WALK, OccModel, random_seeds, workload

QUEUE = 5
BUSY = 9

# Set OCC_PROBE_PASS=0 to run every test with the probe pass turned off
PROBE_PASS = os.environ.get("OCC_PROBE_PASS", "1") != "0"


class Harness:
    def __init__(self, picker=None, threshold=256, probe_pass=PROBE_PASS):
        self.model = OccModel(random_seeds(random.Random(3)), threshold=threshold,
                              choose_probe=picker or (lambda lanes: None), probe_pass=probe_pass)
        self.contents = defaultdict(deque)
        self.outputs = []
        self.pass_reads = []
        self.clear_before = False
        self.model.set_enable(True)
        self.idle(CLEAR_CYCLES)

    def step(self, enq=None, deq=None, cng=None):
        live = set(self.model.link.descriptors)
        takeins = self.model.status["takeins"]
        packet = self.contents[deq].popleft() if deq is not None else None
        if enq is not None:
            self.contents[enq[0]].append(enq)
        output = self.model.step(enq=enq, deq=packet, cng=cng)
        output["cycle"] = self.model.cycle - 1
        self.outputs.append(output)

        # Check that a clear flag at the pins holds back the next cycle's take-in and probe pass request
        if self.clear_before:
            assert not output["pass_request"], f"cycle {output['cycle']}: probe pass request after a clear flag"
            assert self.model.status["takeins"] == takeins, f"cycle {output['cycle']}: take-in after a clear flag"
        self.clear_before = cng is not None and not cng[1]

        # Check every probe pass read against the descriptors held before the cycle's events
        if output["pass_request"] and not output["request"][0]:
            assert output["request"][1] in live, f"probe pass read freed descriptor {output['request'][1]}"
            self.pass_reads.append(output["cycle"])
        return output

    def idle(self, cycles):
        return [self.step() for _ in range(cycles)]

    def fill(self, count, key=0x1234, length=3):
        for _ in range(count):
            self.step(enq=(QUEUE, key, length))

    def take_in(self, queue=QUEUE):
        output = self.step(cng=(queue, True))
        while output["request"] != (True, queue) or output["pass_request"]:
            output = self.step()
        return output["cycle"]

    def slot(self, queue=QUEUE):
        return self.model.slots[self.model.monitored[queue]]

    def wait_for(self, condition, what, limit=1000):
        for _ in range(limit):
            if condition():
                return
            self.step()
        raise AssertionError(f"{what} not seen in {limit} cycles")

    def walk_to_end(self, queue=QUEUE):
        self.wait_for(lambda: self.slot(queue).marked, f"end of the walk of queue {queue}")

    def pass_requests(self, since=0):
        return [output for output in self.outputs[since:] if output["pass_request"]]

    def reports(self, kind):
        return [report for report in self.model.reports if report[1] == kind]


def test_lookup_window_extends_boundary():
    bench = Harness()
    bench.fill(3)
    bench.take_in()

    # Enqueues before the head response are neither added nor walked past N
    quiet = [bench.step(enq=(QUEUE, 0x77, 5)) for _ in range(LINK_LATENCY - 1)]
    assert all(output["lanes"][ENQ] is None for output in quiet)
    assert bench.slot().boundary is None

    # An enqueue in the response cycle is position N and is added
    output = bench.step(enq=(QUEUE, 0x88, 7))
    assert bench.slot().boundary == 3 + LINK_LATENCY - 1
    assert output["lanes"][ENQ] == (bench.model.monitored[QUEUE], 0x88, 7)

    bench.idle(60)
    assert sorted(bench.slot().ledger) == list(range(3 + LINK_LATENCY))
    assert bench.model.status["descriptors"] == 3 + LINK_LATENCY - 1

    # Drain: every counted position is subtracted once, drain enqueues are not added
    bench.step(cng=(QUEUE, False))
    for _ in range(3 + LINK_LATENCY):
        output = bench.step(deq=QUEUE, enq=(QUEUE, 0x99, 2))
        assert output["lanes"][DEQ] is not None and output["lanes"][ENQ] is None
    bench.idle(2)
    assert QUEUE not in bench.model.monitored
    assert bench.reports(END)[-1][4] == 0
    bench.model.check()


def test_overtaken_walk_looks_up_again():
    bench = Harness()
    bench.fill(20)
    start = bench.take_in()

    # Dequeue ten packets from T0 on, faster than the walk
    for _ in range(10):
        output = bench.step(deq=QUEUE)
        assert output["lanes"][DEQ] is None
    bench.idle(100)

    lookups = [output["cycle"] - start for output in bench.outputs
               if output["request"] == (True, QUEUE) and not output["pass_request"]]
    assert lookups == [0, LINK_LATENCY + 1, 2 * LINK_LATENCY + 2]
    assert bench.model.status["relookups"] == 2
    assert sorted(bench.slot().ledger) == list(range(10, 20))

    for _ in range(10):
        assert bench.step(deq=QUEUE)["lanes"][DEQ] is not None
    assert not bench.slot().ledger
    bench.model.check()


def test_dequeue_and_response_in_one_cycle():
    bench = Harness()
    bench.fill(5)
    start = bench.take_in()
    bench.idle(2 * LINK_LATENCY)

    # The dequeue of position 0 meets its walk response: skipped by both
    output = bench.step(deq=QUEUE)
    assert output["cycle"] == start + 2 * LINK_LATENCY + 1
    assert output["lanes"][DEQ] is None and output["lanes"][WALK] is None

    # A dequeue in the cycle of the read of position 1 still gets good data, and skips it
    output = bench.step(deq=QUEUE)
    assert output["request"][0] is False
    bench.idle(40)
    assert sorted(bench.slot().ledger) == [2, 3, 4]
    bench.model.check()


def test_set_during_drain_restarts():
    bench = Harness()
    bench.fill(4)
    bench.take_in()
    bench.idle(40)
    index = bench.model.monitored[QUEUE]

    # Set while draining is remembered and starts a fresh take-in at the drain's end
    bench.step(cng=(QUEUE, False))
    bench.step(cng=(QUEUE, True), deq=QUEUE)
    assert bench.slot().restart
    for _ in range(3):
        bench.step(deq=QUEUE)
    output = bench.step()
    assert bench.model.monitored[QUEUE] == index
    assert bench.slot().state == "lookup" and output["request"] == (True, QUEUE)
    assert not bench.reports(END)

    # A later clear cancels a pending restart
    bench.idle(LINK_LATENCY)
    bench.fill(3)
    assert len(bench.slot().ledger) == 3
    bench.step(cng=(QUEUE, False))
    bench.step(cng=(QUEUE, True))
    bench.step(cng=(QUEUE, False))
    for _ in range(3):
        bench.step(deq=QUEUE)
    bench.idle(1)
    assert QUEUE not in bench.model.monitored
    assert len(bench.reports(END)) == 1
    bench.model.check()


def test_one_flow_every_cycle():
    bench = Harness()
    bench.take_in()
    bench.idle(10)

    # Enqueue and dequeue one flow in the same cycle, every cycle
    for cycle in range(200):
        bench.step(enq=(QUEUE, 0xF10, 1 + cycle % 9), deq=QUEUE if cycle >= 20 else None)
    bench.model.check()
    held = sum(packet[2] for packet in bench.contents[QUEUE])
    assert bench.model.sketch.minimum(bench.model.monitored[QUEUE], 0xF10) == held


def test_drained_flows_leave_the_table():
    def picker(lanes):
        return ENQ if lanes[ENQ] is not None else None

    bench = Harness(picker=picker, threshold=40)
    bench.take_in()
    bench.idle(10)

    # Eight flows pass the threshold and fill the slot's table. The probe pass can take the probe of a
    # flow's last enqueue, and that flow then enters on the pass's own visit.
    for flow in range(8):
        for _ in range(5):
            bench.step(enq=(QUEUE, 0x100 + flow, 10))
    bench.idle(PROBE_FLIGHT + 1)
    for _ in range(45 * PASS_SPACING):
        if len(bench.reports(INSERT)) == 8:
            break
        bench.step()
    assert len(bench.reports(INSERT)) == 8

    # They drain with no probed dequeue, so refresh probes must free the entries
    for _ in range(40):
        bench.step(deq=QUEUE)
    bench.idle(8 * REFRESH_GAP + PROBE_FLIGHT)
    assert len(bench.reports(REMOVE)) == 8

    # A ninth flow is then reported
    for _ in range(5):
        bench.step(enq=(QUEUE, 0x200, 10))
    bench.idle(PROBE_FLIGHT + 1)
    assert bench.reports(INSERT)[-1][3] == 0x200
    bench.model.check()


def test_enable_restarts_every_slot():
    bench = Harness()
    bench.fill(6)
    bench.take_in()
    bench.idle(60)
    assert len(bench.slot().ledger) == 6

    # Toggle sampling with the slot occupied
    bench.model.set_enable(False)
    bench.step(deq=QUEUE)
    bench.model.set_enable(True)
    assert not any(any(row) for row in bench.model.sketch.counters)
    outputs = [bench.step(deq=QUEUE) for _ in range(2)] + bench.idle(CLEAR_CYCLES - 2)
    assert all(output["lanes"] == [None, None, None] for output in outputs)
    assert bench.slot().state == "waiting"

    # The fresh take-in walks what is left, and only that is subtracted
    output = bench.step()
    assert output["request"] == (True, QUEUE)
    bench.idle(60)
    assert sorted(bench.slot().ledger) == [0, 1, 2]
    assert bench.step(deq=QUEUE)["lanes"][DEQ] is not None
    bench.model.check()


def test_slot_waits_for_its_probe():
    def picker(lanes):
        return WALK if lanes[WALK] is not None and lanes[WALK][2] > 0 else None

    bench = Harness(picker=picker)
    bench.fill(3)
    bench.take_in()
    walked = []
    while len(walked) < 3:
        output = bench.step()
        if output["lanes"][WALK] is not None:
            walked.append(output["cycle"])
    last = walked[-1]

    # Drain at once after the last walk update
    bench.step(cng=(QUEUE, False), deq=QUEUE)
    bench.step(deq=QUEUE)
    bench.step(deq=QUEUE)
    while bench.model.cycle < last + PROBE_FLIGHT:
        assert bench.slot().state == "draining"
        bench.step()
    bench.step()
    assert QUEUE not in bench.model.monitored
    assert bench.reports(END)[-1][0] == last + PROBE_FLIGHT
    assert not bench.reports(FINAL)


def sampled_lanes(lanes):
    return ENQ if lanes[ENQ] is not None else DEQ if lanes[DEQ] is not None else None


def test_standing_flow_gets_its_entry():
    # A stalled queue whose flow of three 400-cell packets passes THRESHOLD only in its walk
    bench = Harness(picker=sampled_lanes, threshold=500)
    rng = random.Random(7)
    heavy = 0x4E0
    for position in range(30):
        if position % 10 == 9:
            bench.step(enq=(QUEUE, heavy, 400))
        else:
            bench.step(enq=(QUEUE, 0x100 + rng.randrange(12), rng.randint(1, 20)))
    bench.take_in(BUSY)
    bench.idle(LINK_LATENCY + 1)

    # Keep the enqueue and dequeue lanes busy in every cycle with light packets of another queue
    def busy_step(**events):
        enq = (BUSY, 0x900 + rng.randrange(4), rng.randint(1, 8))
        return bench.step(enq=enq, deq=BUSY if len(bench.contents[BUSY]) > 4 else None, **events)

    for _ in range(8):
        busy_step()
    busy_step(cng=(QUEUE, True))
    index = bench.model.monitored[QUEUE]
    outputs, held = [], 0
    for _ in range(1000):
        outputs.append(busy_step())
        held += bench.model.hold is not None
    walked = [output for output in outputs if output["lanes"][WALK] is not None
              and output["lanes"][WALK][0] == index and output["lanes"][WALK][2] > 0]
    print(f"standing flow: {len(walked)} walk updates, {len(bench.pass_reads)} probe pass reads, "
          f"{bench.model.status['pass_probes']} probe pass probes, {held} cycles with a held key")
    assert len(walked) == 30
    assert all(output["lanes"][ENQ] is not None and output["lanes"][DEQ] is not None for output in walked)
    assert all(output["probe"] != WALK or output["lanes"][WALK][2] == 0 for output in outputs)
    assert bench.model.sketch.minimum(index, heavy) == 1200

    # The flow is above THRESHOLD, and only the probe pass can give it an entry
    inserts = [report for report in bench.reports(INSERT) if report[3] == heavy]
    assert inserts and inserts[0][2] == QUEUE and inserts[0][4] == 1200, "standing flow never reported"
    assert any(entry.valid and entry.key == heavy for entry in bench.model.tables[index])

    # Every key launched, none was dropped at the hold
    status = bench.model.status
    assert held and status["pass_dropped"] == 0
    assert status["pass_probes"] + (bench.model.hold is not None) == status["pass_keys"]
    bench.model.check()


def test_probe_pass_reads_only_live_positions():
    bench = Harness()
    rng = random.Random(11)
    for _ in range(40):
        bench.step(enq=(QUEUE, 0x200 + rng.randrange(8), rng.randint(1, 30)))
    bench.take_in()
    bench.walk_to_end()

    # Dequeue at rates on both sides of one in 16 cycles, refilling so that the queue stands
    for period in (1, 3, 7, 15, 16, 17, 24, 40):
        start = len(bench.outputs)
        reads, overtaken = len(bench.pass_reads), bench.model.status["pass_overtaken"]
        for cycle in range(40 * PASS_SPACING):
            dequeue = cycle % period == period - 1
            enq = (QUEUE, 0x200 + rng.randrange(8), rng.randint(1, 30)) if dequeue else None
            bench.step(enq=enq, deq=QUEUE if dequeue else None)
        requests = bench.pass_requests(since=start)
        reads = len(bench.pass_reads) - reads
        overtaken = bench.model.status["pass_overtaken"] - overtaken
        print(f"dequeue every {period:2d} cycles: {len(requests)} probe pass requests, {reads} reads, "
              f"{overtaken} visits overtaken")
        assert requests
        if period >= 24:
            assert reads >= 30
        if period <= 7:
            assert overtaken > 0

    gaps = [later - earlier for earlier, later in zip(bench.pass_reads, bench.pass_reads[1:])]
    assert min(gaps) >= 16
    assert not bench.slot().ledger or min(bench.slot().ledger) >= bench.slot().dequeued
    bench.model.check()


def test_pass_skips_unwalked_window():
    bench = Harness()
    bench.take_in()

    # Packets enqueued during the lookup of an empty queue are never walked, so the pass waits for them
    for _ in range(3):
        bench.step(enq=(QUEUE, 0x66, 4))
    bench.walk_to_end()
    assert bench.slot().boundary == 3 and not bench.slot().ledger
    bench.fill(4, key=0x77)
    start = len(bench.outputs)
    bench.idle(10 * PASS_SPACING)
    assert not bench.pass_requests(since=start)

    # Once they are dequeued, the pass reads the counted packets behind them
    for _ in range(3):
        bench.step(deq=QUEUE)
    bench.idle(8 * PASS_SPACING)
    print(f"unwalked window: {len(bench.pass_reads)} probe pass reads after its dequeues")
    assert len(bench.pass_reads) >= 4
    bench.model.check()


def test_clear_flag_holds_takein_and_pass():
    bench = Harness()
    bench.fill(20)
    bench.take_in()
    bench.walk_to_end()

    # Clear flags of an unmonitored queue in every other cycle leave the pass the cycles between
    start = len(bench.outputs)
    for cycle in range(20 * PASS_SPACING):
        bench.step(cng=(30, False) if cycle % 2 == 0 else None)
    requests = bench.pass_requests(since=start)
    print(f"clear flags: {len(requests)} probe pass requests in the cycles between")
    assert len(requests) >= 19

    # A take-in that is ready after a clear flag waits one port cycle
    bench.step(cng=(BUSY, True))
    bench.step()
    bench.step(cng=(30, False))
    assert bench.step()["request"] is None
    assert bench.step()["request"] == (True, BUSY)
    bench.model.check()


def test_probe_pass_changes_no_counter():
    # Feed the same events to a model with the pass and one without it
    benches = [Harness(probe_pass=True), Harness(probe_pass=False)]
    rng = random.Random(5)
    queues = [QUEUE, BUSY, 12, 20]
    for queue in queues:
        for _ in range(12):
            packet = (queue, 0x300 + rng.randrange(6), rng.randint(1, 40))
            for bench in benches:
                bench.step(enq=packet)
        for bench in benches:
            bench.take_in(queue)

    for cycle in range(3000):
        queue = rng.choice(queues)
        enq = (queue, 0x300 + rng.randrange(6), rng.randint(1, 40)) if rng.random() < 0.6 else None
        deq = rng.choice(queues) if rng.random() < 0.5 else None
        if deq is not None and len(benches[0].contents[deq]) < 3:
            deq = None
        outputs = [bench.step(enq=enq, deq=deq) for bench in benches]

        # Updates with a delta must agree in every cycle, the counters every 64 cycles
        counted = [[lane for lane in output["lanes"] if lane is not None and lane[2] != 0] for output in outputs]
        assert counted[0] == counted[1], f"cycle {cycle}: updates differ"
        if cycle % 64 == 63:
            counters = [bench.model.sketch.counters for bench in benches]
            assert counters[0] == counters[1], f"cycle {cycle}: counters differ"
    on, off = (bench.model for bench in benches)
    print(f"probe pass: {on.status['pass_reads']} reads, {on.status['pass_probes']} probes, counters unchanged")
    assert on.status["pass_probes"] > 100 and off.status["pass_reads"] == 0
    assert on.status["descriptors"] == off.status["descriptors"]
    for bench in benches:
        bench.model.check()

    # Over drains, restarts and a sampling toggle the counters still equal the counted positions
    model, _ = workload(20000, 2, 8, 40, True, probe_pass=PROBE_PASS)
    assert model.status["pass_probes"] > 0 or not PROBE_PASS


def test_marks_cleared():
    bench = Harness()
    bench.fill(6)
    bench.take_in()
    bench.walk_to_end()
    index = bench.model.monitored[QUEUE]
    for _ in range(5):
        bench.step(deq=QUEUE)

    # Drain start with a request of the pass in flight: the mark goes, and the drain waits for the response
    print("marks: drain start")
    bench.wait_for(lambda: bench.outputs[-1]["pass_request"], "probe pass request")
    sent = bench.outputs[-1]["cycle"]
    bench.step(cng=(QUEUE, False), deq=QUEUE)
    assert not bench.slot().marked and bench.model.visit.cancelled
    start = len(bench.outputs)
    bench.step(cng=(QUEUE, True), enq=(QUEUE, 0x5555, 2))
    bench.step(enq=(QUEUE, 0x5555, 2))
    while bench.model.cycle < sent + LINK_LATENCY:
        assert bench.slot().state == "draining"
        bench.step()

    # Take-in: the restart walks the two uncounted packets before the slot is visited again
    print("marks: take-in of a restart")
    bench.wait_for(lambda: bench.slot().state != "draining", "end of the drain", PROBE_FLIGHT)
    assert bench.model.monitored[QUEUE] == index and bench.slot().state in ("waiting", "lookup")
    bench.walk_to_end()
    assert len(bench.slot().ledger) == 2
    assert not bench.pass_requests(since=start)
    bench.wait_for(lambda: bench.pass_requests(since=start), "probe pass request after the restart")

    # Restart of all slots: marks go even without a fall of sampling
    print("marks: restart of all slots")
    bench.model.restart_all()
    assert not bench.slot().marked and bench.slot().state == "waiting"
    bench.take_in()
    bench.walk_to_end()

    # Sampling disable: marks go, and nothing is visited until the new walk ends
    print("marks: sampling disable and enable")
    bench.wait_for(lambda: bench.model.visit is not None, "probe pass visit")
    bench.model.set_enable(False)
    assert not bench.slot().marked and (bench.model.visit is None or bench.model.visit.cancelled)
    start = len(bench.outputs)
    bench.idle(20)
    bench.model.set_enable(True)
    bench.idle(CLEAR_CYCLES)
    assert not bench.pass_requests(since=start) and not bench.slot().marked
    bench.take_in()
    bench.walk_to_end()
    for _ in range(2):
        bench.step(deq=QUEUE)
    bench.step(cng=(QUEUE, False))
    bench.idle(PROBE_FLIGHT + LINK_LATENCY + 2)
    assert QUEUE not in bench.model.monitored
    bench.model.check()
