r35: probes in flight, the rest of the candidate queue's refusals
=================================================================

With ``eco/r13/50_final_after_queue.patch`` one ``workload`` run of 512 still gave LATENCY_MAX 15: seed 87 at
0.75 ns, after a refresh read (run r32, design review G8). This run traced it and found that the refresh read only
decides that seed. The launch rule needs only an empty candidate queue, so while row results come late the queue
stays empty and launches go on, and the probes in flight, which the specification takes as about five, reached 6
to 8. They then reach the minimum tree in a burst, and any hold of the pops for two cycles fills the queue's four
places. ``eco/proposed/60_flight_limit.patch`` bounds the probes in flight and passes every ``workload`` seed of 1
to 256 at both periods with LATENCY_MAX 12. It is not applied in release 1.3, since the top was not laid out,
timed or signed off with it.

Cause
-----

A latency monitor and a count of probes in flight (records ``live | done``), bound into a copy of the bench and not
part of the project, printed for seed 87 at 0.75 ns on the tree with the final table patch:

.. code-block:: text

   8535-8549  queue empty, no take; ids 0 to 7 launch one every other cycle
   8543-8552  ids 0 to 4 each get one row result late and go to the slow path
   8549       slow take of id 0 and start_refresh (the take counts from the next edge); ids 0 to 7 in flight
   8550-8551  refresh read, pops held
   8552-8555  takes of ids 2, 3, 5 and 4; pops at 8552 and 8554 only, queue_count reaches 3, then 4
   8556       id 6, on time in every row, refused with the queue full; its sample reads 15

Without the read the queue would have peaked at 3. Over ``workload`` seeds 1 to 256 at both periods before this
patch, every run launched a probe with 6 or 7 in flight, busy periods reached 7 or 8 takes, and the queue reached 4
in 48 runs. In seed 159 at 0.75 ns six takes came in six cycles. A victim search holds the pops for four cycles, so
a rule for the refresh alone bounds nothing.

Fix
---

Probe selection launches only while fewer than five probes are in flight, and a final table starts only with at
most three in flight, from a registered flag that is exact because launches are held while a table waits. The
refresh rule is unchanged. ``spine.sv`` gains the wire ``flight_low`` from probe selection to the candidate unit.

The bound, with Q the places in use counted from the take and F the probes in flight: a launch needs Q = 0 and
F < 5, and a take moves a probe from F to Q, so Q + F is at most 5. A refusal then needs four takes with no pop
between them. Without a final table the unit pops within three cycles of the first take, after stage B, a
replacement, a victim search or a two-cycle refresh read. A final table holds the pops for up to nine cycles, but
starts with at most three in flight, and a probe launched after its start is taken at least nine cycles later, after
the table. The released patch allows four in flight at a table's start, which an eight-entry table could still turn
into a refusal.

Result
------

The runs used the four-state simulator with registers started at 0, on fresh copies of the patched tree of release
1.3 with and without this patch.

.. list-table::
   :header-rows: 1

   * - Runs
     - Release 1.3
     - With this patch
   * - ``workload`` seeds 1 to 256, 0.75 ns
     - 255 at 12, seed 87 at 15
     - 256 at 12
   * - ``workload`` seeds 1 to 256, 0.8 ns
     - 256 at 12
     - 256 at 12
   * - refusals seen by the monitor in those 512 runs
     - 1
     - 0
   * - twelve tests, seeds 1 to 64, both periods
     - 1,518 of 1,536 pass
     - 1,518 of 1,536 pass, the same 18 misses of G9 to G11
   * - PROBES in the workload, 0.75 ns and 0.8 ns
     - 1,158 and 1,147 (mean)
     - 1,094 and 1,083 (5.6% fewer)

The limit binds only after a late row result. Refreshes start no later than before (mean wait 5.4 to 4.9 cycles,
longest 76 to 63 cycles at 0.75 ns), and final tables wait 5.8 cycles on average against 5.5. Probe selection
synthesized alone at 750 ps went from 7,250 to 7,379 cells and met timing. Holding launches for the refresh as for
the final table passed every run too, but left 7 in flight and the queue at 4 in three runs, so it gave no bound.

Not checked
-----------

The patched top was not laid out, and its timing at SS with the in-flight count on the launch path was not read.
The sign-off, the Verilator build, the unknown start, gate level, equivalence and mutants were not run, nor seeds
above 64 (256 for ``workload``). The minimum of nine cycles from launch to take held in every run but is not
asserted. No test fills an eight-entry final table with the latency checked. The specification's launch rule and
candidate unit section do not yet give the limit.
