r26: the unknown start on release 1.3
=====================================

Release 1.3 resets the minimum tree's ``slow_id`` (``eco/r13/20_slow_id_reset.patch``), whose unknown value
locked the slow path from an unknown start in release 1.2 (run r24). This run checks that the lock is gone, with
the start-mode runs of the top's bench on release 1.3's patched tree at 750 ps, and runs the function checks of
both 1.3 levels. The unknown start now passes and loses no probe. The partition's function check passes with
release 1.2's figures. The top's fails on two runs of its bench, one through a fault of the block that release
1.2 shares and one through a fault of the bench, and both are given below with a patch that is not applied.

The start-mode check of release 1.3
-----------------------------------

``make check-bench-modes-1.3`` runs the 132 runs of ``check-bench-modes`` on ``build/r13/tree`` with the files
of ``designs/occupancy_sampler_750.json``. Every run passes ``+period_ns=0.75``, the first clock's period of the
description, as the sign-off passes it to the bench. The two unknown-start runs (``one_flow`` seed 2 and
``contention`` seed 8) are judged like every other run and must also report 0 probes lost. ``check-bench-modes``
keeps release 1.2's expectations at 0.8 ns, with its unknown start as the listed miss.

The first run of the new target failed on both unknown-start runs although they had passed. The script took the
largest loss count of a log with an uninitialised maximum, so a run whose every count was 0 recorded an empty
count, which the new test for 0 read as a loss. The maximum now starts at 0, and the runs of release 1.2 record
0 where they recorded nothing.

Run on release 1.2's description, with the expectations of release 1.3, the check fails on the two unknown-start
runs, as it must:

.. code-block:: text

   make check-bench-modes-1.3 BENCH_MODES_JOBS=4 BENCH_MODES_1_3_DESIGN=designs/occupancy_sampler_metal.json \
       BENCH_MODES_1_3_DIR=build/bench_modes_1.3_on_1.2
   bench modes: files of designs/occupancy_sampler_metal.json in build/bench_modes_1.3_on_1.2/files.f, period 0.8 ns
   bench modes: unknown contention            0 of  1 pass, most probes lost 175
   bench modes: unknown one_flow              0 of  1 pass, most probes lost 50
   bench modes: the unknown-start runs are judged like every other run and must lose no probe
   bench modes: 2 runs failed
   bench modes: failed unknown contention seed 8 start 8, probes lost 175
   bench modes: failed unknown one_flow seed 2 start 1, probes lost 50

On release 1.3 it passed in 9 min 54 s on four cores:

.. code-block:: text

   make check-bench-modes-1.3 BENCH_MODES_JOBS=4
   bench modes: files of designs/occupancy_sampler_750.json in build/bench_modes_1.3/files.f, period 0.75 ns
   bench modes: top contention               16 of 16 pass, most probes lost 0
   bench modes: top one_flow                 16 of 16 pass, most probes lost 0
   bench modes: min_tree contention          16 of 16 pass, most probes lost 0
   bench modes: zero contention              16 of 16 pass, most probes lost 0
   bench modes: min_tree one_flow            16 of 16 pass, most probes lost 0
   bench modes: verilator_random contention  16 of 16 pass, most probes lost 0
   bench modes: verilator_zero contention    16 of 16 pass, most probes lost 0
   bench modes: verilator_random one_flow    16 of 16 pass, most probes lost 0
   bench modes: zero one_flow                 1 of  1 pass, most probes lost 0
   bench modes: unknown one_flow              1 of  1 pass, most probes lost 0
   bench modes: unknown contention            1 of  1 pass, most probes lost 0
   bench modes: verilator_zero one_flow       1 of  1 pass, most probes lost 0
   bench modes: the unknown-start runs are judged like every other run and must lose no probe
   bench modes: every run passed

``make check-bench-modes BENCH_MODES_JOBS=4`` on release 1.2 passed afterwards as before, in 7 min 51 s, with
its unknown-start runs failing as the listed miss.

.. list-table:: The unknown-start runs, four states from an unknown start
   :header-rows: 1

   * - Run
     - Release 1.2, 0.8 ns (``check-bench-modes``)
     - Release 1.3, 0.75 ns (``check-bench-modes-1.3``)
   * - ``one_flow``, seed 2
     - fail, 50 probes lost
     - pass, 0 probes lost
   * - ``contention``, seed 8
     - fail, 175 probes lost
     - pass, 0 probes lost

Function checks
---------------

``make function-sketch_row_750 SIGNOFF_CORES=4`` and then ``make function-occupancy_sampler_750
SIGNOFF_CORES=4`` ran the lock, design, bench, coverage and mutant checks into
``build/signoff/LEVEL_750.function``. Release 1.2's figures are those of run r20.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sketch_row_metal`` (r20)
     - ``sketch_row_750``
     - ``occupancy_sampler_metal`` (r20)
     - ``occupancy_sampler_750``
   * - verdict of the checks run
     - pass
     - pass, 5 checks
     - pass
     - fail: bench, coverage and mutants
   * - bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 10 of 12
   * - mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
     - 27 of 30, 16 of 20
     - not judged
   * - line and branch coverage
     - 99.0%, 97.9%
     - 99.0% (473 of 478), 97.9% (137 of 140)
     - 99.9%, 99.2%
     - not judged

The partition keeps its three control survivors of release 1.2 (mutants 90, 105 and 109). It counts one branch
fewer than release 1.2's function check (138 of 141), and the sign-off notes two points switched off by
constants instead of one, which fits a metal revision of 0 that holds one arm of ``metal_revision``'s select in
every bit; that reading was not traced further. The top's check ended as follows:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 284 s
           fail run/test=walk_turnover,seed=5: BENCH FAIL, after: ERROR cycle 9308: report kind 0 of key
           0000000000000023 for queue 1598, which no slot holds
           fail run/test=resets,seed=7: BENCH FAIL, after: ERROR cycle 26174: ring_out_valid while the ring is in reset
   ERROR mutants      0 of 1 items passed, 437 s
           error run: with no mutant on, run test=walk_turnover,seed=5 of occ_tb does not pass on the RTL as Yosys reads it

Coverage stopped on the same run. Both runs pass at 0.8 ns on the 1.3 tree, so a sweep of seeds was run with the
sign-off's bench build of the 1.3 tree, with only ``+seed`` and ``+period_ns`` changed:

.. list-table:: Runs passed, sign-off bench build of the 1.3 tree
   :header-rows: 1

   * - Run
     - 0.8 ns
     - 0.75 ns
     - other periods, seeds 17 to 48
   * - ``walk_turnover``, seeds 1 to 48
     - 46 of 48 (39 and 45 fail)
     - 25 of 48
     - 17 of 32 at 0.7 ns, 19 at 0.85 ns, 21 at 0.9 ns
   * - ``resets``, seeds 1 to 16
     - 4 of 16 (1, 7, 12, 14)
     - 1 of 16 (12)
     - not run

The two faults are neither new in release 1.3 nor brought by its period. The same errors come on release 1.2's
tree, at 0.8 ns for ``walk_turnover`` seeds 39 and 45 and ``resets`` seeds 2 to 4, and at 0.75 ns for the two
failing runs of the sign-off, in the two-state build from zero. Release 1.2's sign-off seeds, 5 and 7, pass at
0.8 ns. The other periods and seeds change the bench's traffic against the ring's 10 ns cycle, so its random
draws differ.

A refresh of a freed slot
-------------------------

The waves of ``walk_turnover`` with seed 5 at 0.75 ns were dumped from the four-state simulator from a start of
zeros, which gives the same errors. Queue 1598 holds slot 6. The slot settles, and in the cycle in which the slot
table asks the candidate unit for slot 6's final table, the candidate unit starts a refresh of slot 6:

.. list-table:: ``walk_turnover``, seed 5, 0.75 ns, bench cycles
   :header-rows: 1

   * - Cycle
     - Signals
   * - 9288
     - slot table: ``settled[6]``, ``finish[6]``
   * - 9289
     - ``final_valid``, ``final_slot`` 6; ``start_refresh`` with ``refresh_next`` 6 and ``refresh_read_slot`` 31,
       so ``refresh_final`` stays 0
   * - 9290
     - ``refresh_picking``, ``refresh_read_slot`` 6, ``refresh_stale`` 0, ``final_any`` 1
   * - 9292 to 9293
     - ``refresh_raise``, then ``refresh_request_valid`` for slot 6, taken at once
   * - 9294
     - ``launch_busy[6]``: the refresh probe leaves on the walk lane
   * - 9296, 9297
     - final and end-of-table reports of queue 1598 at the port; the bench frees the slot
   * - 9306
     - the candidate unit reports an insert of key 0x23 for queue 1598 (count 2401), at the port at 9308

The refresh pipeline cancels a refresh whose slot's final table is requested by comparing ``final_slot`` with
``refresh_read_slot`` (``rtl/candidate_unit.sv``). In the start cycle that register still holds the slot
refreshed before, and ``final_any``, which holds back a start, rises a cycle after ``final_valid``. The slot is
then free, its table's valid bits are cleared by the final read, and the returning probe is written into it as an
insert, which is reported for the queue that the slot held. The entry stays valid in the slot's table, so a queue
that takes the slot next starts with a foreign key. The proposed patch marks the refresh stale in its start
cycle when the final table of the slot that it starts is requested in that cycle:

.. code-block:: diff

   --- a/rtl/candidate_unit.sv
   +++ b/rtl/candidate_unit.sv
   @@ -933,8 +933,10 @@
          refresh_wait <= '0;
          refresh_ready <= 1'b1;
        end else begin
   +      // Mark a refresh stale when its slot's final table is asked for in its start cycle, since the compare
   +      // below still sees the slot refreshed before
          if (start_refresh) begin
   -        refresh_stale <= 1'b0;
   +        refresh_stale <= final_valid & (final_slot == refresh_next);
          end else if (refresh_final) begin
            refresh_stale <= 1'b1;
          end

The compare reads three registers, and no path of this change was timed.

A word leaving at a ring reset
------------------------------

The ``resets`` runs fail in the crossing cases, which assert a reset at a random point from 0 to 9.9 ns after
a falling edge of ``ring_clk``. In seed 7 at 0.75 ns a ring reset alone, four ring cycles into a write, came
8.8 ns after the falling edge, in the high half of the cycle, while the last node drove a word on ``ring_out``.
The bench's ring master takes the ring to be in reset from the moment that it lowers ``ring_rst_n`` and judges
``ring_out_valid`` at the next falling edge, 1.2 ns later, before any rising edge could act on the reset. The
interface description (section Resynchronisation after a ring reset) states that ``ring_out_valid`` goes low at
the first ``ring_clk`` edge after ``ring_rst_n`` falls, so that the word on ``ring_out`` leaves whole. The block
behaves as stated and the bench misjudges that word. A reset in the low half of the cycle, or with no word
leaving, passes, which is why seed 7 passed at 0.8 ns. The proposed bench patch lets that one word leave:

.. code-block:: diff

   --- a/tb/occ_tb.sv
   +++ b/tb/occ_tb.sv
   @@ -785,6 +785,7 @@
      task automatic assert_ring_reset();
        ring_rst_n = 1'b0;
        ring.in_reset = 1'b1;
   +    ring.word_leaving = ring_clk;
        ring.flush();
      endtask
   --- a/tb/occ_tb_pkg.svh
   +++ b/tb/occ_tb_pkg.svh
   @@ -1047,6 +1047,8 @@
        bit in_reset;
   +    // The word that the last ring_clk edge launched leaves whole when the reset falls after that edge
   +    bit word_leaving;
        longint quiet_until;
   @@ -1070,7 +1072,7 @@
            if (in_reset || cycle <= quiet_until) begin
   -          if (out_valid === 1'b1) fail("ring_out_valid while the ring is in reset");
   +          if (out_valid === 1'b1 && !word_leaving) fail("ring_out_valid while the ring is in reset");
            end else if (out_valid === 1'b1) begin
   @@ -1084,6 +1086,7 @@
            end
          end
   +      word_leaving = 1'b0;
          if (tx_words.size() > 0 && !in_reset) begin

The patches on a copy of the tree
---------------------------------

Neither patch is applied. Both were tried on copies of ``build/r13/tree`` in the two-state build from zero, and
the first row repeats the sweep above:

.. list-table:: Runs passed on copies of the 1.3 tree
   :header-rows: 1

   * - Copy
     - ``walk_turnover``, 0.75 ns, seeds 1 to 48
     - ``walk_turnover``, 0.8 ns, seeds 1 to 48
     - ``resets``, 0.75 ns, seeds 1 to 16
     - ``resets``, 0.8 ns, seeds 1 to 16
   * - as patched for release 1.3
     - 25
     - 46
     - 1
     - 4
   * - with the RTL patch
     - 48
     - not run
     - 1
     - not run
   * - with the bench patch
     - 25
     - not run
     - 16
     - not run
   * - with both
     - 48
     - 48
     - 16
     - 16

A copy of ``signoff/occupancy_sampler_750.toml`` and of its design description that point at the copy with both
patches ran ``--only design,bench,coverage,mutants`` in 29 min on four cores. Every check passed, with bench 16
of 16, coverage 99.9% (1,791 of 1,793 lines) and 99.2% (642 of 647 branches), and mutants 26 of 30 and 16 of 20.
The draw is release 1.2's. Mutant 8 (``test_enable`` inverted at the SE pin of one fields gate in ``u_row2``)
survives there, where ``overflow`` caught it at 0.8 ns, so the top stands at the specification's bar of 26 of
30. These figures are from a copy and are not the sign-off of release 1.3.

Not checked
-----------

The top's function check of release 1.3 fails until both faults are fixed, and its coverage and mutants were not
judged on the release's tree. The partition's bench was not swept over seeds or periods, the other runs of the
top's bench were not swept, and no run went beyond the function checks. ``check-bench-modes-1.3`` is not part of
``make signoff``. Release 1.2's sign-off passed through its seeds alone, and its refresh fault is in its released
design.
