=============
Design review
=============

Before design work the plan was checked against the requirements by working
concrete cases through it and recomputing its budgets. Only faults that could
be shown with a failing case were kept. Findings D1 to D12 come from the first
check, and R1 to R5 from a second reading of the fixed plan. B1 to B4 are
faults found while the RTL and the first layout were built. The fixes stand in
the specification. V1 to V10 are the findings on commit ``d3370b9``, after both
levels had been routed and run through the whole sign-off, and are listed in
their own table below.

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
     - fixed, run passes. The pass does not reach queues dequeued at least
       once in 9 cycles, which is listed as a known weakness.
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
     - ``candidates``, top sign-off timing
     - fixed as built, top setup met at sign-off with +3.5 ps at SS (r08)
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


Findings on commit d3370b9
==========================

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - V1
     - Mutants in the pending tables' match, merge and drop logic and in the
       counter banks survive, because a wrong update in one row hides behind
       the four-row minimum. The mutant runs catch 23 of 30 in the partition
       and 24 of 30 at the top, where 26 are needed.
     - serious
     - A testbench of the partition's own (``sketch_row_tb``) drives its ports with a cycle-exact
       reference of one row and checks every result word. At the top, the testbench cannot read a
       partition's ports, because sign-off refuses a bench that reaches inside the design, so the
       ``fast_dequeue`` and ``overflow`` runs give each row flows on counters of their own.
     - mutant runs of both levels: partition 30 of 30 and 17 of 20, top 27 of 30 and 15 of 20
       (r13); survivors in the mutants notes
     - fixed
   * - V2
     - The layout flow's own timer reads 60 to 110 ps worse than sign-off on
       the same layout (partition -21.7 ps against +57.3 ps in r07, top
       -103.5 ps against +3.5 ps in r08). Its last repairs chase misses that
       sign-off does not see and spend cells and SLVT share on them.
     - moderate
     - The layout tool's crosstalk, fitted and port-growth terms and its joint-input timing are
       off, and the constraints are read again once the wires are known. The flow's final report
       reads both levels within 7 ps of sign-off at the 20 worst endpoints.
     - timing correlation notes, r12, r13
     - fixed
   * - V3
     - The partition's SLVT share is 31.3% against the limit of 32% (r07),
       raised there by the global-route repair. A later metal change or repair
       that swaps about 400 cells to SLVT breaks the limit.
     - moderate
     - Repair behind the tree aims at 60 ps of setup and 12 ps of hold margin with the corrected
       timer, which no longer chases misses that sign-off does not see.
     - SLVT share in the routed-top check: 15.3% in the partition (r12, r13)
     - fixed
   * - V4
     - The partition's port budgets come from the first floorplan and were
       not rebudgeted from flat timing. Flat timing shows the broadcast using
       42% to 46% of the period outside a row against 60%, the results 25%
       to 36% against 60%, and ``row_ready`` up to 15% against 30% (r08).
     - moderate
     - New func shares from the worst copy's flat use plus 48 ps: broadcast 53%, results 42%,
       ``row_ready`` 21%. Both levels were rebuilt and timed flat again.
     - partition port budgets notes, r11, flat timing of r13
     - fixed
   * - V5
     - The placed top's floorplan check (``make check-floorplan-occupancy_sampler``)
       fails on the sensor keep-out, because it does not know the M5 and M6
       pin window over the sensor's north edge. The check is not in CI, which
       does not place the top.
     - moderate
     - The check reads the M5 and M6 window from the definition that the routed-top check uses, and
       runs in CI with its bad floorplan.
     - ``check-floorplan-occupancy_sampler``, ``test-check-top-floorplan`` (r09, CI)
     - fixed
   * - V6
     - CI took 57 minutes on a clean clone of ``c9d76d2``, most of them in the
       mutant runs, against an aim of 20 minutes. It has not passed in full on
       a clean clone since.
     - moderate
     - CI keeps the RTL and placement checks that the statement of work names and the reference
       model's tests. The checks of routed layouts moved to ``make signoff``, and each own check's
       failing run on a bad input is recorded once (r09). A clean clone passed ``make ci`` in
       11 minutes on the machine's 15 cores.
     - ``make ci`` on clean clones of ``0b0c417`` (27 minutes on four cores) and ``525bb59``
       (652 s on 15 cores)
     - fixed
   * - V7
     - In func mode the partitions' ``scan_in[0]`` uses 98% to 103% of its 50%
       budget (flat timing, r08). The top keeps a func-mode multicycle of 2 on
       the rows' scan inputs (``scan_in[2]``, ``[4]``, ``[6]`` and ``[8]``),
       whose reason rests on ``scan_en`` at 0, which no arc of the
       partition's Liberty view can show.
     - moderate
     - The partition times its scan ports by flat use in each mode (60% and 71% in func, 65% in
       shift). The top's multicycle became a func-mode setup false path on the rows' core chain
       inputs, proven by the scan input check of the routed netlists.
     - ``check-scan-inputs-occupancy_sampler``, ``test-check-scan-inputs``, sign-off exceptions
     - fixed
   * - V8
     - A queue dequeued more often than about once in 7 cycles is not reached
       by the re-lookup of an overtaken walk, and one dequeued at least once in
       9 cycles not by the probe pass, so its original packets stay uncounted
       and a heavy standing flow in it can go unreported. The specification
       states no bound after which such a slot's counts and entries are exact.
     - moderate
     - The specification gives the bound: a queue's counts are exact once the walk position or the
       dequeue count reaches N, for a queue that the walk never catches from the dequeue of
       position N-1 on, with its update written within DEPTH cycles after.
     - bench run ``fast_dequeue`` (one dequeue in 4 cycles)
     - fixed
   * - V9
     - Row B2 of this review still said that top timing was not met, which
       r08 met at sign-off (+3.5 ps). The Makefile includes a make file of the
       tools folder under the equivalence tool's own name, the one place
       outside that folder where a tool is named.
     - minor
     - B2 is brought up to date, and the equivalence include has a name that names no tool.
     - this table, the Makefile
     - fixed
   * - V10
     - There is no ``make signoff`` as the statement of work defines it, a
       target that rebuilds every level from a clean checkout to GDS and runs
       the sign-off command and the project's own checks. The top's whole run
       (r08) failed its levels check, because the partition's whole run (r07)
       lay in another build folder.
     - serious
     - ``make signoff`` builds both levels in one build folder, runs the
       partition's whole sign-off into the folder that the top's levels
       check reads and then the top's, and then every own check of the built
       layouts, with a verdict for each step.
     - runs r13 and r14 (both levels SIGNOFF PASS, levels included)
     - fixed
   * - V11
     - The top's IR run of r08 counted the partitions at 0 W, because their own
       sign-off run was not found, so its 0.91% left out four fifths of the
       current. With the partitions at their own 83.5 mW the r08 grid dropped
       4.16% on VDD and 2.79% on VSS against the top's 1.5%, most of it in the
       partitions' M6 pins between the via stacks and the pins' centre lines.
     - serious
     - A band of M7 straps down each partition's pin centre line with V6 on
       every pin, M8 beside every pin pair, and bump columns on the centre
       lines. This changes the plan's rule that M7 carries power only in via
       stacks over the partitions, where the top routed no signal on M7.
     - top drop record r10, the top's IR check with the partitions counted (r13)
     - fixed


Release 1.1 ring change
=======================

The new header and register map were reviewed as the statement of work asks
for a change of the architecture: the specification, the interface
description and the ring node's patch were read alone, and concrete cases
were worked through them and simulated on a chain of patched tops (chains of
1, 2, 15, 16 and 25 instances, every hop from 0 to 127, the boundary hops 0,
4, 5, 79, 80, 124, 125 and 127, all 256 addresses at four nodes, frames back
to back across an instance boundary, and a ring reset of one instance in
mid-chain). Hop addressing, the 8-bit address with its bit moved onto the
register bus, the reply word's address field and back-to-back frames showed
no fault. The faults found are E1 to E6.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - E1
     - In a chain of 3 with a gapless stream through instance 1, a ring
       reset of instance 1 alone released mid-frame makes its top node take
       W2 of instance 0's reply (0x8023) as a write header and write 0x5A
       into its own SENSOR_CTRL, and every frame to instance 2 is lost until
       an idle cycle. A node restarts its word count only on an idle cycle.
     - serious
     - Every instance's ``ring_rst_n`` comes from one source, and the
       controller keeps ``ring_in_valid`` low from a ring reset's assertion
       until the third edge after its release (interface description,
       section Reset behaviour at the ports; integration notes, section
       Register ring). A node that resynchronises on its own would add 5
       flops per instance and change the release 1.0 scan chains, so the
       RTL is left as it is.
     - the rule in both documents; the chained ring run resets all 16
       instances together with the ring idle
     - closed in release 1.2: each node resynchronises on its own after a
       reset (section Release 1.2 ring resynchronisation), fixed in metal
       on the spare base, and the rule is dropped
   * - E2
     - The patch changed only the ring node, so both testbenches still sent
       1.0 headers: the partition bench's ``registers`` run gave 499 errors
       on the patched RTL (first ``ring_out_data 8000, expected f100``), and
       the top bench failed every run.
     - serious
     - Bench patches move both testbenches to the new header and map, and
       add runs for every register of every node, hops at and beyond the
       last node, frames back to back and each refusal code.
     - ``eco/20_top_bench.patch``, ``eco/30_row_bench.patch``, the ECO
       levels' bench checks
     - fixed
   * - E3
     - The first edit of the interface description dropped the reply code
       table and the rules for W2 and W3, so codes 0 to 4 were defined
       nowhere while the text said they were unchanged.
     - moderate
     - Restored, with W2[7:0] in place of W2[11:0].
     - interface description, section Register ring
     - fixed
   * - E4
     - The integration notes still gave a 3-bit hop counting modulo 8 and a
       ring segment for each instance.
     - moderate
     - Rewritten for one chain of 16 instances, top nodes at hop 5k and rows
       at 5k + 1 to 5k + 4.
     - integration notes, section Register ring
     - fixed
   * - E5
     - A release 1.0 controller on a 1.1 chain of 16: its write of SEED[1]
       to ``u_row3`` (0xC101, 0x0001) is taken by node 65, the top of
       instance 13, as a write of CONTROL, which enables sampling there. The
       ID registers are unchanged, so software cannot tell the releases
       apart.
     - minor
     - Stated in the interface description and the release notes. A new ID
       would be a change of the core side, which the change otherwise
       leaves alone, so none is made.
     - interface description, section Register ring
     - closed in release 1.2: the REVISION register (top 0x04, rows 0x06)
       reads 0x1201, and releases 1.0 and 1.1 answer its address with
       code 3
   * - E6
     - Outside the change: the 1.0 rule allowed the first frame at the
       second ``ring_clk`` edge after ``ring_rst_n`` rises, which is the
       first edge at which the nodes are out of reset, so a reset
       synchroniser that resolves one edge late loses the header and frames
       W1 as the header.
     - minor
     - The first frame is allowed from the third edge on.
     - interface description, section Reset behaviour at the ports
     - fixed


Release 1.2 ring resynchronisation
==================================

The resynchronisation changes the ring protocol's behaviour at a reset, so it
was reviewed in the same way: the specification's text and the ring node's
patch were read alone, and concrete cases were worked through them and
simulated on a chain of 4 instances (20 patched nodes with their reset
synchronisers and handshake targets in front of register stubs, and a
controller model). The cases were a reset of one instance asserted and
released at each word of a frame and while the ring was idle (399 timings,
and 532 more for the first and the last instance), gapless and gapped
streams, two resets back to back, all instances reset together with and
without an idle ring, frames addressed to nodes before, inside and after the
reset instance, and writes crossing to the core as the reset asserts. On the
release 1.1 node the same bench took a passing word as a header in 99 of 399
timings. On the patched node no node acted on a passing word in any case.
The faults found are R1 to R8, in the recovery rule, in what a reset does to
the state that replies report, and in one path that release 1.1's rule hid.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - THRESHOLD written 0x0005 and, 10 ring cycles later, 0x0007 at a node
       before a reset instance: the first frame takes effect but is lost,
       the second comes back, and resending only the lost frame leaves
       0x0005. With CONTROL 1 then 0, sampling stays enabled.
     - serious
     - Go-back recovery: the controller resends, in their first order, the
       earliest frame whose outcome it has not received and every frame
       after it.
     - interface description, section Resynchronisation after a ring reset;
       the go-back controller of the chained-ring reset case
       (``ring-chain-1.2``), which reads back every register written
     - fixed
   * - R2
     - A seed write refused with code 4 is followed by a frame to the same
       node that takes effect and is lost. Its resend reports code 0, so the
       refused write looks done.
     - moderate
     - The go-back point of R1 counts the frame whose outcome was lost with
       the next one.
     - as R1
     - fixed
   * - R3
     - A reset of one instance while the ring is idle clears its nodes' last
       code, address and data. The next reply reads as ID = 0x0000 with
       code 0, and a pending code 4 becomes 0, with no lost frame to warn
       the controller.
     - moderate
     - A node's last code resets to a new code 5 (no access completed since
       the ring reset), which the controller treats as a lost frame.
     - ring node patch; both benches check code 5 in the first frame to
       each node after a ring reset, and the top's ``resets`` and the
       partition's ``ring_reset_stream`` runs after a reset in a stream
     - fixed
   * - R4
     - CONTROL 0 and then 1 both take effect and are lost. Resent, the core
       sees 0, 1, 0, 1, and the second enable clears the sketch again.
     - moderate
     - One CONTROL write in flight, sent only when every earlier frame has
       come back with its outcome.
     - interface description
     - fixed by a rule
   * - R5
     - ``ring_out_valid`` is ``out_valid`` gated by the reset, which asserts
       at any time, so with frames passing its fall can land inside the next
       instance's sampling window. Forced on the bench, that node's
       registers split and it records address 0x03 with the previous data.
     - moderate
     - ``ring_out_valid`` comes from its register alone and goes low at the
       first edge of the reset.
     - ring node patch; the chained-ring reset case fails any change of
       ``ring_out_valid`` between ring edges (it does on release 1.1's
       node); equivalence of the final netlists with the patched RTL
     - fixed
   * - R6
     - The text counted an idle cycle at any edge during the reset, while
       the node keeps only the last one.
     - minor
     - The text names the last edge of the reset.
     - interface description
     - fixed
   * - R7
     - While one instance is held in reset for 2 us, nothing comes back from
       any instance, and six writes ran 44 times under the recovery rule.
     - minor
     - The text says that no frame passes a held reset, and that a
       controller that knows of a long reset waits for its end.
     - interface description
     - fixed by a rule
   * - R8
     - A ``ring_rst_n`` pulse of 2 to 8 ns that ends before the next
       ``ring_clk`` edge replays the node's last write (present since
       release 1.0).
     - minor
     - ``ring_rst_n`` stays low for at least two ``ring_clk`` cycles.
     - interface description; the chained-ring reset case holds resets
       for exactly two ring cycles (``ring-chain-1.2``), and no bench
       drives a shorter pulse
     - fixed by a rule



Release 1.3 speed grade
=======================

Release 1.3 builds release 1.2's function anew at a 750 ps core clock, so
the plan for it was checked by building both levels and reading flat timing
of the routed top and every testbench run at the new period. Cases that
pass at 800 ps and fail at 750 ps were kept as findings, with the faults of
release 1.2 that the new period's stimulus showed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - G1
     - ``walk_turnover`` at 0.75 ns (seeds 1, 4, 5 and 7 of 12): a slot's
       drain ends, its final and end-of-table reports go out, and 11 cycles
       later an insert of the same key follows for the freed slot. Release
       1.2's RTL fails the same way at this period, and every seed passes
       at 0.8 ns, where the stimulus interleaves differently.
     - serious
     - No refresh starts in the cycle that a final request arrives
       (``eco/r13/40_refresh_final.patch``). In that cycle the refresh's
       next slot can still be the freed one, and the check that drops a
       refresh of a finalised slot sees a started refresh only a cycle
       later, so the refresh read the slot's oldest key and inserted it
       after the end-of-table report. Releases 1.0 to 1.2 carry the fault.
     - ``walk_turnover`` at 0.75 and 0.8 ns, seeds 1 to 16 (run record
       r28)
     - fixed in 1.3
   * - G2
     - ``resets`` seed 7 at 0.75 ns: the bench judges ``ring_out_valid`` at
       every falling ``ring_clk`` edge and fails a word still on
       ``ring_out`` at the falling edge that follows a ring reset asserted
       in the second half of a cycle. The interface description lets that
       word leave whole, since ``ring_out_valid`` comes from its register
       alone and falls at the first rising edge in reset (R5). The bench
       asserts the reset 0 to 9.9 ns after a falling edge. At 0.8 ns the
       same bench fails 9 of seeds 1 to 12 of ``resets`` on release 1.2's
       RTL, and seed 7, which the sign-off runs, passed there by its draw.
     - moderate
     - None in the design, since gating ``ring_out_valid`` with the reset
       brings back R5. The top bench's check follows R5
       (``eco/r13/90_ring_reset_check.patch``): a reset asserted while
       ``ring_clk`` is high lets the first falling edge in reset see the
       leaving word, and every later edge in reset is judged as before.
     - ``resets`` seeds 1 to 12 at 0.8 and 0.75 ns (release notes,
       section Release 1.3)
     - fixed in 1.3
   * - G3
     - Release 1.2's partition shares at 750 ps: the top's wires across the
       spine take as long as at 800 ps, so flat timing put eight func
       groups over their shares (broadcast up to 60.0% of 53%).
     - moderate
     - Shares set again from flat timing of the first 1.3 top: broadcast
       65%, results 52%, core scan output 78%.
     - flat timing of every 1.3 build (run record r27)
     - fixed
   * - G4
     - With a least input delay of 0, hold repair padded each broadcast
       input of the partition with about 150 ps of hold cells at SS, which
       the top's own wires already give (earliest arrival 39 to 51 ps after
       the mean clock at FF).
     - moderate
     - The partition counts on a least delay of 3% of the period (22.5 ps)
       at its broadcast inputs, and flat timing fails any copy whose
       broadcast arrives earlier.
     - flat timing; ``test-flat-least-budget``
     - fixed
   * - G5
     - The walker's registers that take the link response stand on early
       clock leaves south of the spine, 57 ps ahead of the mean arrival that
       the link response budget counts from, and the top missed setup by
       2.6 ps there with every cell SLVT.
     - minor
     - The routed top's repair clocks each such register with less than
       12 ps through one buffer where its own paths keep 42 ps.
     - the top's sign-off and flat timing (run record r27)
     - fixed
   * - G6
     - From a four-state unknown start the minimum tree's unreset
       ``slow_id`` made the top lose probes (run record r24).
     - minor
     - ``slow_id`` resets with the core reset.
     - ``check-bench-modes-1.3``, every start mode (run record r26)
     - fixed
   * - G7
     - Two of the top's mutants hang on the timing of single seeds. Before
       the final table patch of G8 every sign-off run let them survive (run
       record r31); in the release run r37 ``workload`` seed 1 catches
       number 8 and ``walk_turnover`` seed 5 number 22, and the later runs
       were not tried on them. Number 22, ``probe_busy[19]`` stuck at 0 in the
       spine, lets slot 19 settle and send its final reports while a probe
       of that slot is still in the spine; of ``walk_turnover`` seeds 1 to
       32 at 0.75 ns, 24 catch it. Number 8, one pending-table clock gate's
       test enable inverted in ``u_row2``: of seeds 1 to 32 at 0.75 ns
       ``overflow`` catches it with 8 and ``workload`` with 15 (run record
       r31). Without
       them the top would catch 25 of 30, one short of the specification's
       26.
     - moderate
     - None in the design, which is not changed to remove a mutant. More
       seeds of those tests and of ``overflow`` in the sign-off's list
       would be the better test; the sign-off's design check allows twelve
       runs, and all twelve are taken.
     - the sign-off's mutant check: 27 of 30 and 16 of 20 in the release
       run r37; the mutant made by hand on the trees of releases 1.2 and
       1.3 (run records r31 and r33)
     - met in 1.3 (r37); the weakness stands
   * - G8
     - ``workload`` seed 17 at 0.75 ns and seed 10 at 0.8 ns: LATENCY_MAX
       reads 15 cycles against the limit of 14. The probe met no pending
       entry and no row made it wait, but the candidate queue was full when
       the minimum tree took it: the unit held its pops for a refresh read
       and then for a freed slot's final table, while the probes launched
       into the empty queue kept arriving. The specification's claim that
       the unit never refuses a probe rested on steady pops. Releases 1.0 to
       1.2 carry the fault, and release 1.2 fails the same seeds.
     - serious
     - Taken probes are popped ahead of a waiting final table, no probe is
       launched while one waits, and the table starts once the queue, its
       input register and the take are empty
       (``eco/r13/50_final_after_queue.patch``). The probes in flight, which
       reached 6 to 8 while row results came late, are limited to five, and
       the queue has five places, so every probe in flight has one however
       long the unit holds its pops (``eco/r13/60_flight_limit.patch``). An
       assertion in the minimum tree stops a run in which the queue refuses
       a probe.
     - ``workload`` seeds 1 to 256 at 0.75 and 0.8 ns, and
       ``sustained_slot``, one congested queue with a full candidate table
       and an enqueue every cycle, which read 16 and 17 before the limit
       (run records r32, r35 and r36)
     - fixed in 1.3
   * - G9
     - ``walk_races`` fails 8 of seeds 1 to 64 at 0.75 ns and 7 at 0.8 ns
       (release 1.2: 3 at 0.8 ns) with a key above THRESHOLD never
       reported. The bench's ``reach`` sends its packets 5 cycles apart,
       so the one that crosses THRESHOLD always meets the cycle in which
       the queue holds the first packet's probe, and it then waits on only
       three one-cell packets. The design reports the key from the next
       probe, as the specification allows.
     - minor
     - None in this release, since the testbench is locked. Spacing the
       packets 13 cycles apart and waiting on up to eight one-cell packets
       passed every seed (run record r32).
     - seeds 1 to 64 at 0.75 and 0.8 ns (run record r32)
     - open
   * - G10
     - ``fast_dequeue`` seeds 27 and 62 fail at both periods, in releases
       1.2 and 1.3: a row gives one report in the window where two are
       required. The flows are drawn at random, so one of the row's two
       flows can stay below THRESHOLD and the other cross it once with a
       probe. Every report follows the candidate unit's rules, and the
       sign-off's seed 12 gives two reports in row 1, at the limit.
     - minor
     - None in this release, since the testbench is locked. Taking the
       flows in turn passed every seed with at least four reports per row.
     - seeds 1 to 64 at 0.75 and 0.8 ns (run record r32)
     - open
   * - G11
     - ``contention`` seed 62 at 0.75 ns: a measurement's insert carries
       765, the minimum before the bench's one-cell retry, since the probe
       pass probed the key before the retry reached the rows, and the bench
       accepts only 759 or 766.
     - minor
     - None in this release, since the testbench is locked. Accepting the
       count left by any measuring packet passed every seed and still
       failed a design that reports inserts one cell low.
     - seeds 1 to 64 at 0.75 and 0.8 ns (run record r32)
     - open
   * - G12
     - A read or write whose request the ring target presents on the
       register bus for one core cycle, with ``core_rst_n`` asserting within
       the setup and hold window of the edge that ends that cycle. The
       synchronised reset, asserted asynchronously, selected the D inputs
       of the 16 data and 3 code flops of the acknowledge, which the ring
       node reads, so each flop could resolve on its own, and the node
       could take code 0 with data that mixed the register's bits with
       zeros. A CONTROL or THRESHOLD write could be reported done while the
       reset set the register to its default. Every ring target has it, in
       releases 1.0 to 1.3 before this fix.
     - serious
     - The answer's data and code are registered without the reset, and one
       flop loaded with them samples the reset and turns the whole answer
       into code 1 with data 0 (``eco/r13/70_ring_answer.patch``, both
       levels). No simulation shows the fault, so a check of the
       synthesized netlists stands in: among the flops whose outputs the
       ring node takes as the answer, at most one may have the synchronised
       core reset in the cone of its D input.
     - ``check-answer-reset`` on both levels' netlists, which fails on
       release 1.3 before this fix (run record r36)
     - fixed in 1.3
