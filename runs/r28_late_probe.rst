r28: a refresh of a freed slot after its final reports
=======================================================

When a drain ends, the slot table frees the slot and sends ``final_valid`` with ``final_slot`` to the
candidate unit, which sends the final reports and clears the slot's valid bits in the first reporting cycle.
Refresh probes go round robin over the occupied slots with valid entries (``refresh_eligible``, and
``refresh_next`` registered from it). A refresh that meets its slot's final request is dropped: a prepared
one is marked stale, and a raised request is withdrawn.

Release 1.3 runs the top bench at a 750 ps core clock. Its ``walk_turnover`` run with seed 5 failed with two
errors, and passed at 800 ps. Release 1.2's RTL fails in the same way, and the candidate unit, slot table
and spine have not changed since release 1.0. ``eco/r13/40_refresh_final.patch`` fixes the fault.

Failure
-------

The run's last phase sets THRESHOLD to 100, sends enqueues of keys that four queues share, clears the flags
and dequeues everything, so the counts stay above THRESHOLD while the slots drain. With ``+verbose`` the
bench printed, for queue 1598 in slot 6:

.. code-block:: text

   cycle 9296: report kind 2 queue 1598 key 0000000000000023 count 2601 age 0
   cycle 9297: report kind 3 queue 1598 key 0000000000000000 count 1 age 0
   cycle 9308: report kind 0 queue 1598 key 0000000000000023 count 2401 age 0
   ERROR cycle 9308: report kind 0 of key 0000000000000023 for queue 1598, which no slot holds

Cause
-----

A scratch monitor was bound into ``occ_tb`` for a Verilator build of the 1.3 tree. It printed each cycle
what of slot 6 stood in the lane registers, probe selection, the probe records, the minimum tree and the
candidate unit, with every term of ``probe_busy`` and ``settled``. Cycles are the bench's. Condensed:

.. code-block:: text

   9284  draining quiet probe_busy |unit_busy  queued[1] POP     last dequeue probe (id 5, min 2601)
   9286  draining quiet probe_busy |unit_busy  C
   9287  draining quiet probe_busy                             nothing of slot 6 left in the spine
   9288  draining quiet SETTLED FINISH
   9289  final_valid                     start_refresh with refresh_next = 6
   9290  final_pending refresh_prep      (9290 to 9292: the refresh reads slot 6's oldest entry, key 0x23)
   9293  final_active refresh_req refresh_taken
   9294  upd[2] delta 0, launch id 9
   9296  report kind 2, count 2601
   9297  report kind 3
   9303  take (fast id 9)
   9304  push (min 2401) POP
   9306  C: no valid entry in slot 6, min 2401 >= THRESHOLD 100, insert
   9308  report kind 0 at the port

The drain ended correctly. At cycle 9288 nothing that carries slot 6 was in the spine, and ``probe_busy``
covered every stage up to then. The refresh that inserted the key started a cycle later, in the cycle of the
final request, and every guard against a refresh of a freed slot missed it at that cycle:

* ``refresh_next`` is two registers behind ``slot_occupied``, so it still named slot 6.
* ``final_any`` blocks a start only from the cycle after the final request.
* ``refresh_final`` compares ``final_slot`` with ``refresh_read_slot``, which the start loads only at the
  end of that cycle, so ``refresh_stale`` stayed 0.
* The request was raised at cycle 9293, after the final request, so nothing withdrew it.

The refresh read key 0x23 before the first reporting cycle cleared the valid bits. Its probe then found the
table empty and a minimum above THRESHOLD, and inserted the key into the freed slot. The second error of the
run (queue 1314, cycle 9446) is the same sequence on slot 19, with the refresh started at cycle 9427.

The monitor also flagged every cycle in which ``start_refresh`` was high with ``final_valid`` and
``refresh_next`` equal to ``final_slot``. Over ``walk_turnover`` seeds 1 to 16 on the 1.3 tree, each failing
run had exactly as many such starts as errors. Seed 3 had one, whose refreshed key had a minimum of 0, so its
probe sent no report. At 800 ps there were none.

.. list-table:: Refresh starts in their slot's final request cycle, and errors, 1.3 tree before the fix
   :header-rows: 1

   * - Period
     - Seeds with such starts (starts)
     - Total starts
     - Errors
   * - 750 ps
     - 1 (2), 3 (1), 4 (3), 5 (2), 7 (2), 14 (2), 15 (3), 16 (1)
     - 16
     - 15, in the seven seeds other than 3
   * - 800 ps
     - none
     - 0
     - 0

Why 750 ps shows it
-------------------

The ring clock stays at 10 ns, so a ring cycle is 13.3 core cycles at 750 ps and 12.5 at 800 ps. Every
register access over the ring takes a fixed number of ring cycles. The bench places each phase's events from
the core cycle in which the access before it returns. In seed 5 the last THRESHOLD write's frame spans ring
cycles 660 to 664 (core cycles 8794 to 8847) at 750 ps and 668 to 672 (8344 to 8394) at 800 ps, and THRESHOLD
changes 31 and 30 core cycles after the frame starts. The refresh timer, which raises a request no sooner
than 32 cycles after the last one was taken, keeps its own phase. Which final requests meet a refresh start
of their own slot therefore changes with the period.

The period itself is not needed. With release 1.2's RTL in the four-state simulator from an unknown start,
where run r24's unreset ``slow_id`` changes the probe timing, seeds 9 and 15 fail at 800 ps with one such
start each.

Fix
---

``start_refresh`` now also waits for ``final_valid`` to be low, as it already waits for ``final_any``:

.. code-block:: diff

   +  // Start no refresh in the cycle that a final request arrives, since refresh_next can still be the freed
   +  // slot then and the stale check sees a started refresh only from the next cycle.
      assign start_refresh = ~drop & core_active & ~probe_valid & ~count_valid & ~final_active & ~refresh_reading
   -                         & ~refresh_keying & ~final_any & queue_empty & ~refresh_request_valid & refresh_ready
   -                         & (|refresh_eligible);
   +                         & ~refresh_keying & ~final_any & ~final_valid & queue_empty & ~refresh_request_valid
   +                         & refresh_ready & (|refresh_eligible);

From the cycle after the final request, ``final_any`` and then ``final_active`` hold refreshes off until the
reports end. By then ``refresh_next`` no longer names the slot, and its valid bits are clear. A start in
either of the two cycles before the final request already holds the slot in ``refresh_read_slot``, so
``refresh_final`` marks it stale. An earlier start shows in ``unit_busy`` in time to hold the drain. Starts in every final request cycle are held off, not only
those of the same slot, which costs a refresh one cycle at most. After the fix the monitor found no start in
a final request cycle in any seed at either period. In seed 5 the report stream first differs at cycle 9253,
because the held-off starts move the round robin. The run ends with 78 inserts, 49 removes, 29 final and 32
end-of-table reports, where it had 80, 50, 28 and 32.

The new term is a flop of the slot table at one more input of the start's AND. A scratch timing session at
SS on release 1.3's routed top, as its flat timing exported it, with the partition's slow view, gave a
register-to-register worst of +12.4 ps, as the flat timing does. The refresh start's endpoints had slack of
+205.6 ps (``refresh_picking``), +109.6 ps (``refresh_entries``, through ``refresh_next``) and +436.5 ps
(``refresh_read_slot``). The buffered and inverted ``final_valid`` was ready at 584 ps, while the last gate of
the ``refresh_picking`` path took its latest input at 785 ps. Those are the unpatched layout's figures. The patched RTL was not laid out.

Results
-------

Verilator runs use the sign-off's build options. Release 1.2 is its sign-off's bench build, and release 1.3
before the fix is its 750 ps sign-off's bench build. The fixed tree is a build of this worktree's patched
tree. Each cell gives the verdict and the number of errors.

.. list-table:: ``walk_turnover``, Verilator
   :header-rows: 1

   * - Seed
     - 1.2, 750 ps
     - 1.2, 800 ps
     - 1.3, 750 ps
     - 1.3, 800 ps
     - 1.3 fixed, 750 ps
     - 1.3 fixed, 800 ps
   * - 1
     - fail, 2
     - pass
     - fail, 2
     - pass
     - pass
     - pass
   * - 2, 3, 6, 8 to 13
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 4
     - fail, 3
     - pass
     - fail, 3
     - pass
     - pass
     - pass
   * - 5
     - fail, 2
     - pass
     - fail, 2
     - pass
     - pass
     - pass
   * - 7
     - fail, 2
     - pass
     - fail, 2
     - pass
     - pass
     - pass
   * - 14
     - fail, 2
     - pass
     - fail, 2
     - pass
     - pass
     - pass
   * - 15
     - fail, 3
     - pass
     - fail, 3
     - pass
     - pass
     - pass
   * - 16
     - fail, 1
     - pass
     - fail, 1
     - pass
     - pass
     - pass

Every error before the fix was a report kind 0 for a queue that no slot held. Release 1.1's and the spare
base's sign-off bench builds fail seeds 1 and 5 at 750 ps with the same errors at the same cycles.

In the four-state simulator from an unknown start, the fixed 1.3 tree passes ``walk_turnover`` seeds 1 to 16
at both periods, and the tree before the fix fails seed 5 at 750 ps with the same two errors. Release 1.2's
tree from a start of zeros fails the same seeds as in Verilator, and passes all 32 runs with the patch
applied. From an unknown start, release 1.2's tree also shows run r24's lock: seed 1 at 800 ps fails on a
record that stays done and a slot that is never freed.

.. list-table:: The 12 runs of ``designs/occupancy_sampler_750.json`` at 750 ps, fixed 1.3 tree, Verilator
   :header-rows: 1

   * - Run
     - Verdict
   * - ``workload`` 1, ``one_flow`` 2, ``overflow`` 3, ``candidates`` 4, ``walk_turnover`` 5,
       ``seed_change`` 6, ``contention`` 8, ``drain`` 9, ``walk_races`` 10, ``standing_flow`` 11,
       ``fast_dequeue`` 12
     - BENCH PASS
   * - ``resets`` 7
     - BENCH FAIL, ``ERROR cycle 26174: ring_out_valid while the ring is in reset``, as before the fix

Commands
--------

The patched tree is ``make r13-tree``. The bench was built from a list of the bench's include folder, the
RTL of ``designs/occupancy_sampler_750.json``, the tree's macro and cell models and ``tb/occ_tb.sv``:

.. code-block:: text

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module occ_tb \
       --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -j 4 \
       -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" --Mdir OBJ -o bench -f files.f
   prlimit --fsize=50000000 --core=0 --stack=1000000000 OBJ/bench +verilator+seed+1 \
       +test=walk_turnover +seed=N +period_ns=P

The monitor builds used ``-O0`` and added the monitor's file. The four-state runs used the same file list in
the form that ``tools/bench_modes.sh`` runs, with ``+test=walk_turnover +seed=N +period_ns=P``. The sign-off
runs used each entry of the design's plusargs followed by ``+period_ns=0.75``.

Not checked
-----------

The patched RTL was not synthesized or laid out. Release 1.3's layouts are from the RTL before the fix and
must be rebuilt from it, and the top's timing at 750 ps is an estimate from the unpatched layout. The
sign-off (design, bench, gate-level, coverage and mutants) was not run on the patched tree. Equivalence was
not run. Release 1.0's bench was not run, since it has no build here, and its candidate unit is the same
RTL. Only seeds 1 and 5 were run on release 1.1. The monitor was a scratch file and is not kept in the
project. The ``resets`` failure of seed 7 is a separate fault and is still open.
