r32: the top's testbench over seeds 1 to 64, and the final table that filled the candidate queue
==================================================================================================

The sign-off runs each test of the top's testbench with one seed. This run ran every test with seeds 1 to 64 at
0.75 and 0.8 ns on release 1.3's patched tree, and the failing tests on release 1.2's, to see what the one seed
hides. Four kinds of failure came out, each on a few seeds and each in release 1.2 as well. One is a fault of the
design: the candidate unit held its queue for a final table, and the minimum tree refused an uncontended probe,
whose latency reached 15 cycles against the limit of 14. ``eco/r13/50_final_after_queue.patch`` fixes that in
release 1.3 (design review G8), and a later sweep found the same refusal after a refresh read alone, in one
seed of 256, which stays open (section Seeds beyond 64). The other three are faults of the testbench's stimulus or reference, with the
design doing what the specification says, and they stand as listed misses, since the testbench is locked for
this release (design review G9 to G11).

Set-up
------

The runs used the simulator's four-state mode with every register started at 0, the file list of
``designs/occupancy_sampler_750.json`` with the macro and cell models, and ``+period_ns`` at 0.75 or 0.8. Release
1.3's tree was made by ``make r13-tree`` at commit ``98350d3`` (the RTL of the release commit ``d56a0c8``). Its
bench carried the ring reset check change of run r31, so that ``resets`` judges the rest of its run. That change
touches only the ring reset check; with the locked bench ``resets`` fails 56 of seeds 1 to 64 at 0.75 ns, every
one on that check (design review G2). Release 1.2's tree was ``build/metal/tree`` with its locked bench. Each run
takes 5 to 15 s, and the 768 runs of one period took 4 min with 14 at a time. The faults were traced with
monitors bound into copies of the bench, which are not part of the project.

Result before the fix
---------------------

.. list-table:: Failing seeds of 1 to 64; every other run of the twelve tests passes
   :header-rows: 1

   * - Test
     - Release 1.3, 0.75 ns
     - Release 1.3, 0.8 ns
     - Release 1.2, 0.8 ns
     - Error
   * - ``workload``
     - 17
     - 10
     - 10
     - ``uncontended probe latency 15 cycles, limit 14``
   * - ``walk_races``
     - 4, 6, 11, 22, 26, 29, 36, 47
     - 15, 34, 35, 40, 45, 52, 59
     - 3, 40, 45
     - ``key ... counted 1003 cells at THRESHOLD 1000 but was never reported``
   * - ``fast_dequeue``
     - 27, 62
     - 27, 62
     - 27, 62
     - ``only 1 reports showed the count of row 0`` (27), ``row 3`` (62)
   * - ``contention``
     - 62
     - none
     - none
     - ``measurement of key 000000000000000a in queue 1956: count 765, counted 766``
   * - ``walk_turnover``
     - none
     - none
     - 39, 45 (design review G1)
     - ``report kind 0 ... which no slot holds``
   * - ``resets``
     - none (changed check)
     - none (changed check)
     - 58 (design review G2)
     - ``ring_out_valid while the ring is in reset``

At 0.8 ns on release 1.3 the workload runs also gave LATENCY_MAX 14 with seeds 5 and 46, at the limit, where
every other run gave 12.

The latency of 15 cycles
------------------------

In ``workload`` seed 17 at 0.75 ns one sample exceeds 12 cycles: probe id 8, an enqueue of key 0xa2 at the
south edge. Its four row results came on time, none marked waited (ROW_LATENCY 7). Condensed, in the bench's
cycles:

.. code-block:: text

   8059       enqueue of key a2 at the pins; launch of id 8 at 8061 into an empty queue
   8063       tree takes id 5; start_refresh in the same cycle, since the take counts from the next edge
   8064-8065  refresh read: pops held (takes of ids 4 and 6 arrive)
   8065       final_valid for the slot of queue 1385, whose table holds one entry
   8066-8069  final_any, then the final reports: pops held (take of id 7), queue_count 4 from 8068
   8070       id 8 at the minimum tree input: fast take refused, queue full          (+1)
   8071       id 8 loads the slow path                                                (+1)
   8072       the fast path goes first with id 9                                      (+1)
   8073       slow take of id 8; the sample reads 15

``pop`` waited on ``final_any`` and ``final_active``, ``start_final`` did not wait for the queue, and launches
waited only for an empty queue. About five probes can be in flight, so a final table of one entry, four or five
cycles, with a refresh read before it, let the queue fill. Seed 10 at 0.8 ns is the same, and release 1.2 gives
the same cycles. In the monitor's sweep of ``workload`` seeds 1 to 64 at both periods, the tree refused four
probes, each within a final table's hold. The two at 0.8 ns without a refresh read gave 14 cycles. Gating only
the refresh start moved the misses to other seeds (16 and 15 cycles), so the final table's hold is the cause.

The specification counts a probe as uncontended when it meets no pending entry, and says that the unit never
refuses a probe. Probe id 8 met no pending entry and was refused, so this is a fault of the design against the
12-cycle budget and the limit of 14.

The fix pops the probes already taken ahead of a waiting final table, holds every launch while a table waits
(``queue_empty`` gains ``~final_any``, so probe selection needs no new port), starts the table only when the
queue, its input register and the take of the cycle are empty, and gives the idle key address to the head of the
queue first. The final reports still clear the slot's valid bits before a probe of a slot taken again can
arrive, since no probe launches until the table starts.

.. list-table:: Release 1.3 with and without the fix, seeds 1 to 64
   :header-rows: 1

   * - Runs
     - Before
     - After
   * - ``workload``, 0.75 ns
     - seed 17 fails (15 cycles)
     - 64 pass, LATENCY_MAX 12 in every run
   * - ``workload``, 0.8 ns
     - seed 10 fails (15); seeds 5 and 46 at 14
     - 64 pass, LATENCY_MAX 12 in every run
   * - all twelve tests, 0.75 ns
     - 756 of 768 pass
     - 759 of 768 pass; the misses are ``walk_races`` 1, 6, 23, 44, 57 and 62, ``fast_dequeue`` 27 and 62 and
       ``contention`` 62, each with its error above
   * - all twelve tests, 0.8 ns
     - 758 of 768 pass
     - 759 of 768 pass; the misses are ``walk_races`` 6, 24, 25, 27, 32, 38 and 49 and ``fast_dequeue`` 27 and 62
   * - sign-off runs at 0.75 ns
     - pass
     - pass, with 2.000 events per cycle, 0 lost, 1.807 walk cycles per descriptor, latency 12, near = far

The fix moves which ``walk_races`` seeds miss, since it shifts the probe cycles, and the misses keep that test's
cause below.

The three faults of the testbench
---------------------------------

``walk_races``: the bench task ``reach`` raises a key to THRESHOLD in packets of up to 400 cells 5 cycles apart.
The probe of the first packet is taken 9 cycles after its update, so the candidate queue holds it in exactly the
cycle of the third packet, and with three packets the packet that crosses THRESHOLD can never be probed. The
task then sends one-cell packets and waits on three of them, each of which met a cycle in which the
specification lets no probe go (a probe in the cycle before, a zero-length walk update beside it, or a probe in
the queue). It sends a fourth and fails without waiting. In 17 of the 18 failing runs the fourth packet was
probed and the key reported with the count that the reference model holds, 17 cycles after the error. The
specification probes a sampled share of updates and gives no time within which a flow above THRESHOLD is
reported, so the design is within it. A fix of ``reach`` that spaces its packets 13 cycles apart and waits on up
to eight one-cell packets passed seeds 1 to 64 at both periods on both releases, in which no call needed more
than four.

``fast_dequeue``: the run gives each row two flows of its own and requires at least two insert or remove reports
per row in its window. The flows are drawn at random for 90 packets. With seed 27, row 0's flow 0 drew 6 packets
and never reached THRESHOLD, and flow 4 crossed it three times, once with a probe, so one report came in the
window and its remove came 10 cycles after the window closed. Seed 62 is the same for row 3. Every report and
every missing one over seeds 1 to 64 at both periods follows the candidate unit's rules for the probes that were
made, and the sign-off's seed 12 gives 4, 2, 9 and 6 reports, at the limit in row 1. Taking the flows in turn
instead of at random passed seeds 1 to 64, with at least 4 reports in every row.

``contention``: a measurement leaves a key at THRESHOLD with one packet whose own probe could not launch, since
a probe went the cycle before. The bench waits 150 cycles and then sends a one-cell retry. With seed 62 at 0.75
ns the probe pass probed the key 149 cycles into the wait, before the retry reached the rows, and the insert
carries 765, the minimum without the retry. The bench accepts only the count before the measurement (759) or the
count after the retry (766). Accepting the count that any measuring packet left passed seeds 1 to 64 at both
periods and still failed a copy of the design that reports inserts one cell low.

Seeds beyond 64
---------------

After the release run r34, every test ran again with seeds 65 to 128 at 0.75 ns on the patched tree, and
``workload`` with seeds 1 to 256 at both periods with and without the patch.

.. list-table:: ``workload``, seeds 1 to 256: runs by LATENCY_MAX
   :header-rows: 1

   * - Tree
     - 0.75 ns
     - 0.8 ns
   * - without the patch
     - 248 at 12, 5 at 14, 3 at 15 (seeds 17, 80 and 86 fail)
     - 246 at 12, 7 at 14, 2 at 15, 1 at 16 (seeds 10, 175 and 229 fail)
   * - with the patch
     - 255 at 12, 1 at 15 (seed 87 fails)
     - 256 at 12

The patch removes every refusal that a final table caused, but not all refusals. In seed 87 at 0.75 ns, which
passes without the patch, the latency monitor of the trace above shows the tree refusing one uncontended probe
at cycle 8556 with the queue full after a refresh read alone had held the pops, with no final table waiting.
A refresh starts only with the queue empty, but probes that are already in flight then arrive during its read.
The patch moves the probes' timing, so this case now meets seed 87 instead of others. This part of G8 is not
fixed in release 1.3.

Of the other tests with seeds 65 to 128, ``walk_races`` seeds 67 and 101 and ``fast_dequeue`` seeds 125 and 126
fail with the errors of G9 and G10, and ``contention`` seed 101 and ``seed_change`` seed 80 with a measurement one
cell above the insert's count, the error of G11 (``count 2078, counted 2079`` in ``seed_change``). These were not
traced.

Not checked
-----------

The sweeps ran in the four-state simulator from registers at 0, not in the sign-off's Verilator build and not
from the unknown start; the release run's ``check-bench-modes-1.3`` runs the fixed design in those modes. Seeds
above 128, and above 256 for ``workload``, were not run, and the tests other than ``workload`` ran seeds 65 to
128 at 0.75 ns only. The traces of the testbench faults covered every failing run of their tests, and the
latency trace two seeds and the monitor's count of refusals. No test fills a final table of eight entries with
the latency checked, and a probe that waited in the rows and arrives while a table waits was not seen. The
testbench fixes above are not applied, since the testbench is locked for this release, and releases 1.0 to 1.2
keep the latency fault.
