=============
Design review
=============

Before design work the plan was checked against the requirements by working
concrete cases through it and recomputing its budgets. Only faults that could
be shown with a failing case were kept. Findings D1 to D12 come from the first
check, and R1 to R5 from a second reading of the fixed plan. B1 to B4 are
faults found while the RTL and the first layout were built. The fixes stand in
the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - D1
     - Pending tables of four entries lose updates at the sustained rate (65 to
       76 in 2.5 million at 8 banks), and each loss leaves a residue or an
       undercount.
     - serious
     - Tables sized from an analytic queue model for less than one expected
       loss in the service life. Every loss is counted and fails the
       testbench.
     - queue model, ``overflow``, ``workload`` (``lost_events``)
     - queue model runs, testbench runs pass
   * - D2
     - An update that merges into the entry issuing in the same cycle is lost,
       so a flow that enqueues every cycle loses every second update.
     - serious
     - An issuing entry takes no merge. The update takes a new entry and
       forwarding covers it.
     - ``one_flow``, bank Murphi model
     - passes
   * - D3
     - Candidate counts never fall, so drained flows keep their entries and a
       heavier new flow cannot enter.
     - serious
     - Decrements are probed, every probe updates a matching entry, entries
       below THRESHOLD are freed, and idle lanes carry refresh probes.
     - ``candidates``
     - passes
   * - D4
     - A registered link request makes each context's loop 8 cycles, exactly
       2 cycles per descriptor, which misses the rate at every walk turnover.
     - serious
     - The next request is planned in the cycle of the response and sent from
       flops with one gate on the address, which keeps a 7-cycle loop.
     - ``walk_turnover``, ``workload`` (``walk_cycles_per_descriptor``)
     - passes
   * - D5
     - Minimums are taken only for probes, while the latency requirement is
       stated for every event.
     - serious
     - None. A minimum for every update would need an out-of-order join of
       four rows with every key held for a unit that takes one update in two
       cycles. The latency limit applies to every probe.
     - ``workload`` (``latency_cycles``, ``near_far_latency_difference``)
     - passes
   * - D6
     - A reset of one domain alone replays or swallows a ring write, because
       only one end of the handshake is cleared.
     - serious
     - Each reset is synchronised into the other domain. While either reset is
       asserted, the core end of the handshake follows the ring end and drops
       requests. Core accesses are refused while the core is in reset or
       clearing.
     - ``resets``
     - passes
   * - D7
     - A seed change keeps the counted positions, so later dequeues subtract
       cells that were never added under the new seed.
     - serious
     - Seeds change only while sampling is disabled. Enabling clears the
       sketch and candidate tables and restarts every occupied slot.
     - ``seed_change``
     - passes
   * - D8
     - Probe results finish unevenly (two in one cycle, two probes in one
       entry, an early finish at a fully booked candidate unit), and a lost
       probe leaves its id half filled.
     - serious
     - One probe id per entry, a 4-deep result FIFO per row, lost probes
       returned by id, ids retired on reuse and counted, and a 4-entry
       candidate queue that holds back probe launches while it is not empty.
     - ``contention``, bank Murphi model
     - passes
   * - D9
     - A slot freed while its last probe is in flight lets that probe's flow
       into the next queue's table.
     - moderate
     - A slot is freed only when no probe that carries it is in flight.
     - ``drain``, walk Murphi model
     - passes
   * - D10
     - With the minimum tree north of the sensor, the near pair's results
       cross the sensor, not the far pair's.
     - moderate
     - The broadcast and the near results cross on M7 between the ``VDDA`` and
       ``VSSA`` pins at the sensor's edges.
     - top floorplan and placement checks, routed top with no signal below
       M7 over the sensor
     - passes on the routed top (``check-route-occupancy_sampler``, r08):
       no signal shape below M7 over the sensor
   * - D11
     - Spine-edge pins of the mirrored copies cannot land on both the M4 and
       the M6 track grids.
     - moderate
     - Spine-edge pins on M4 alone, and the MX and R180 copies placed so that
       their pins land on M4 tracks.
     - top placement check (pins on track), no router violations
     - passes on the routed top (r08): all 1,268 partition pins and their
       M4 wire ends on track, 0 router violations
   * - D12
     - With M7 power only over the partitions, the spine's grid and ``VDDA``
       have no way down from M8 and M9.
     - moderate
     - M7 via stacks from M8 to the spine's M6 straps, and ``VDDA`` and
       ``VSSA`` landings at the sensor, outside the corridor.
     - grid and IR checks of the top, LVS of ``VDDA`` and ``VSSA``
     - passes in the top's whole sign-off (r08): grid, LVS, and IR with
       ``VDDA`` at 0.06%
   * - R1
     - One dequeue in the first seven cycles after the head lookup overtakes
       the walk, which is abandoned and leaves the whole standing queue
       uncounted.
     - serious
     - An overtaken walk looks up the head again and resumes at the dequeue
       count. It ends only when the boundary has been walked or dequeued.
       This does not help a queue dequeued more often than about once in
       7 cycles, whose original packets still go uncounted.
     - ``walk_races``
     - fixed as the position rules state, open for fast-draining queues and
       listed as a known weakness
   * - R2
     - Eight-entry tables still lose about 17 updates a second per row at
       6 banks, and each loss corrupts the sketch for good.
     - serious
     - DEPTH is 18, the smallest depth at which the *Pending table queue
       model* expects less than one loss over the service life of all rows.
       An overflow queue is not needed at that depth. Losses are counted and
       fail the testbench.
     - queue model, ``overflow``
     - fixed, ``overflow`` passes
   * - R3
     - Dequeues in the six cycles before the head response cannot be classed
       against the queue length, which has not arrived.
     - serious
     - Nothing is added or subtracted until the response. The boundary is the
       length plus the enqueues during the lookup, and the walk counts them.
     - ``walk_races``
     - fixed as the position rules state, run passes
   * - R4
     - With busy enqueue and dequeue lanes, a heavy standing flow whose walk
       updates are not sampled never gets an entry.
     - moderate
     - The probe pass revisits counting slots in spare link cycles, reads
       their live descriptors again without adding, and sends each key as a
       zero-length probe ahead of sampled probes.
     - ``standing_flow``
     - fixed, run passes. The pass does not reach queues dequeued more often
       than about once in 7 cycles, which is listed as a known weakness.
   * - R5
     - A set flag for a draining queue has no defined outcome, so the queue
       can end up unmonitored or lose other flows' cells.
     - serious
     - The flag is remembered, a later clear cancels it, and the slot starts
       a fresh take-in when the drain ends.
     - ``drain``
     - fixed as the drain rules state, run passes
   * - B1
     - The handshake fix of D6, as first written, cleared the core end at a
       core reset alone, so the node's last request, a write included, was
       replayed after the reset.
     - serious
     - The core end follows the ring end while either reset is asserted
       instead of clearing, and dropped requests are answered with code 1.
     - ``resets``
     - fixed as built, run passes
   * - B2
     - The candidate unit's read, compare and write in one cycle missed timing
       once the SRAM derate was applied.
     - serious
     - Restructured into three stages, with each slot's replacement victim
       kept in flops. The key RAMs are driven from registers alone, and the
       minimum tree hands its result over through a register.
     - ``candidates``, top placement
     - restructured as built, top timing not yet met
   * - B3
     - The link request's 450 ps budget from the response register to the
       pin left nothing for the clock tree.
     - serious
     - The request is planned a cycle earlier and leaves flops with one gate
       on the address.
     - ``walk_turnover``, top timing
     - fixed as built, run passes
   * - B4
     - A take-in's head lookup holds a context for a whole loop, so walks of
       short queues are slower than one descriptor in two cycles.
     - moderate
     - Open. A look-ahead lookup breaks the take-in rule and was left out.
     - ``walk_turnover``, ``workload`` (``walk_cycles_per_descriptor``)
     - open, listed as a known weakness

The queue model runs and reproduces the loss table of the specification. Every
testbench run named above passes in the sign-off command's bench check, and the two Murphi models run with
no error and fail when any checked rule is turned off. The checks of D10 to D12 belong to the top's layout and
pass on the routed top.
