r31: the top's coverage and mutants of release 1.3 with the ring reset check changed
=====================================================================================

The top's sign-off of release 1.3 takes coverage and mutants only from a bench whose every run passes, and the
locked testbench's ring reset check fails ``resets`` seed 7 (design review G2), so the release run r30 left both
unmeasured. This run measures them on a copy of release 1.3's patched tree whose bench lets the word that is
leaving ``ring_out`` when a ring reset asserts pass, as run r26 did on an earlier copy. The copy is not part of
the project, and its figures are not the sign-off of release 1.3.

With the check changed every run of the bench passes, and coverage and the control mutants pass, but the top
catches 25 of its 30 mutants over all modules, one short of the specification's bar of 26. A bench that only
dropped the G2 check would therefore still leave the top open. The new survivor, number 22, was caught in
release 1.2's sign-off run only through the fault of design review G1, which release 1.3 fixes; ``walk_turnover``
catches it with 24 of seeds 1 to 32 at 750 ps, but not with the sign-off's seed 5 (design review G7).

Set-up
------

A clean clone of commit ``98350d3``, whose RTL, patches and bench equal those of the release commit ``d56a0c8``,
made ``build/r13/tree`` with ``make r13-tree``. In the copy's ``tb/occ_tb_pkg.svh`` and ``tb/occ_tb.sv`` the
bench then took this change, and nothing else changed:

.. code-block:: diff

   @@ class ring_master
        bit in_reset;
   +    bit leaving;
        longint quiet_until;
   @@ function void clock(...)
            if (in_reset || cycle <= quiet_until) begin
   -          if (out_valid === 1'b1) fail("ring_out_valid while the ring is in reset");
   +          if (out_valid === 1'b1 && !leaving) fail("ring_out_valid while the ring is in reset");
   +          leaving = 1'b0;
   @@ task automatic assert_ring_reset();
        ring_rst_n = 1'b0;
   +    ring.leaving = (ring_clk === 1'b1);
        ring.in_reset = 1'b1;

A reset asserted while ``ring_clk`` is high, in the second half of a ring cycle, lets the first falling edge in
reset see the word that R5 lets leave whole; every later edge in reset is judged as before.

``signoff run signoff/occupancy_sampler_750.toml --only design,bench,coverage,mutants -j 15`` then ran in the
copy, with its own ``--out``, in 11 min 17 s on the machine's 15 cores with nothing else running.

Result
------

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   FAIL  bench        16 of 17 items passed, 111 s
           fail pending/run/test=resets,seed=7: nothing fails under the pending row ...: remove the row
   FAIL  coverage     3 of 4 items passed, 128 s
           fail pending/run: nothing fails under the pending row ...: remove the row
   FAIL  mutants      1 of 3 items passed, 675 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           fail pending/run: nothing fails under the pending row ...: remove the row

The pending rows fail because their runs pass on the copy. Every other item passes but the mutants over all
modules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - This run
   * - Bench runs
     - every run passes
     - 12 of 12 (``resets`` seed 7 passes with the changed check)
   * - Workload at 750 ps
     - 2 events per cycle, 0 lost, at most 2 walk cycles per descriptor, latency at most 14 cycles, near = far
     - 2.000, 0, 1.807, 12 cycles, difference 0
   * - Line coverage
     - 90%
     - 99.89% (1,791 of 1,793; not ``slot_table.sv`` lines 168 and 169)
   * - Branch coverage
     - 90%
     - 99.23% (642 of 647)
   * - Mutants over all modules
     - 26 of 30 (85%)
     - 25 of 30 (83.3%): fails
   * - Mutants in control logic
     - 14 of 20 (70%)
     - 16 of 20 (80%)

The survivors, as the sign-off's mutant table names them:

.. code-block:: text

   8   (all)      clock_gate.sv:9: u_row2 ... test_enable inverted at pin SE of u_row2.g_bank[1].u_table.g_entry[13].u_fields_gate.u_icg
   13  (all)      reset_sync.sv:26: u_row0.u_core_reset.test_mode stuck at 1 ..., in the logic of u_row0.u_ring_reset.pin_in_test
   22  (all)      spine.sv:277: u_spine.probe_busy[19] stuck at 0
   23  (all)      candidate_ram.sv:11: u_spine.u_candidate_unit.u_key_high_ram.enable stuck at 1
   29  (all)      bank_table.sv:294: bit 4 of 'base[lane] | pending_value[other]' stuck at 0, in u_row1.g_bank[5].u_table.base
   97  (control)  walker.sv:307: core_reset_n inverted in 'tag_valid_q[s] <= 1'b0'
   99  (control)  candidate_unit.sv:826: g_final[3].u_final_gate.enable stuck at 1
   100 (control)  occupancy_sampler.sv:152: g_record[0].g_value[0].u_value_gate.test_enable stuck at 0
   104 (control)  candidate_unit.sv:420: count_valid stuck at 1 in 'count_valid | head_ready'

Numbers 13, 23 and 29 over all modules and 97, 99, 100 and 104 in control are the survivors of releases 1.1 and
1.2, each with its reason in the mutant notes. Number 8 is the survivor that run r26 found at 750 ps and that
``overflow`` catches at 800 ps. Number 22 is new.

Number 22
---------

``probe_busy`` holds, for each slot, whether a probe of that slot stands anywhere in the spine, and a draining
slot settles only while its bit is 0. With bit 19 stuck at 0, slot 19 can settle, and its final reports go out,
while a probe of slot 19 is still in the spine.

To find which runs see it, the same change was made by hand in ``spine.sv``
(``probe_busy <= (record_busy | unit_busy | launch_busy) & ~(32'd1 << 19);``), and runs of the bench ran in the
simulator's four-state mode with every register started at 0, on the copy above and on copies of release 1.2's
patched tree (``build/metal/tree``). First the twelve sign-off runs with their seeds:

.. list-table::
   :header-rows: 1

   * - Tree, with the mutant
     - Period
     - Sign-off runs that fail
   * - release 1.3
     - 0.75 and 0.8 ns
     - none
   * - release 1.2
     - 0.8 ns
     - ``walk_turnover`` seed 5: ``ERROR cycle 8967: report kind 0 of key 0000000000000017 for queue 1314, which
       no slot holds``
   * - release 1.2 with ``eco/r13/40_refresh_final.patch`` alone
     - 0.8 ns
     - none

Release 1.2's bench caught number 22 with the sign-off's seed only through the G1 fault, whose error it gives and
which the refresh fix alone removes. Then ``walk_turnover`` with seeds 1 to 32, and ``drain``, ``contention``,
``candidates`` and ``standing_flow`` with seeds 1 to 32 at 0.75 ns, on the release 1.3 copy with and without the
mutant:

.. list-table::
   :header-rows: 1

   * - Runs
     - Period
     - Without the mutant
     - With the mutant
   * - ``walk_turnover`` seeds 1 to 32
     - 0.75 ns
     - 32 pass
     - 24 fail; seeds 5, 14, 15, 18, 19, 24, 27 and 32 pass
   * - ``walk_turnover`` seeds 1 to 32
     - 0.8 ns
     - 32 pass
     - 5 fail (seeds 12, 22, 26, 28 and 32)
   * - ``drain``, ``contention``, ``candidates``, ``standing_flow``, seeds 1 to 32 each
     - 0.75 ns
     - not run
     - 128 pass

Every failing run gives one error of the same form in the phase in which every slot drains, for example
``ERROR cycle 9562: report kind 0 of key 000000000000000f for queue 572, which no slot holds`` with seed 1: a
probe result written into a slot after its final reports, as the mutant's early settle lets happen. Number 22 is
therefore not equivalent, and ``walk_turnover`` sees it with most seeds at 750 ps; the sign-off's seed 5 is one of
the eight that do not. The better test is more ``walk_turnover`` runs in the sign-off's list. The testbench's runs
and seeds are locked for this release, so none was added. Run r26's copy carried an earlier form of the refresh
fix, and its count of 26 of 30, with number 8 the one survivor beyond release 1.2's three, implies that seed 5
caught number 22 there; that copy was not run again.

Number 8
--------

Number 8 inverts the test enable at the SE pin of one clock gate, the fields gate of entry 13 of bank 1 of
``u_row2``'s pending table, so that in operation the gate passes every clock edge and the entry's fields load in
every cycle. The same change was made by hand in copies of ``bank_table.sv`` and ``sketch_row.sv`` used for
``u_row2`` alone, and it gave the sign-off's results: the twelve sign-off runs pass at 0.75 ns, and ``overflow``
seed 3 fails at 0.8 ns (``ERROR cycle 5028: updates, probes or reports were lost``), as run r26 found. With seeds
1 to 32 at 0.75 ns:

.. list-table::
   :header-rows: 1

   * - Test
     - Runs that fail with the mutant
     - Without the mutant
   * - ``overflow``
     - 8 (seeds 7, 11, 12, 16, 18, 26, 31 and 32)
     - none
   * - ``workload``
     - 16 (seeds 3, 8 to 10, 13 to 17, 19, 22, 24, 25, 27, 29 and 31)
     - seed 17 fails (run record r32)
   * - ``fast_dequeue``
     - seed 27
     - seed 27 fails (run record r32)
   * - ``candidates``, ``contention``, ``drain``, ``walk_turnover``, ``standing_flow``
     - none
     - none

The workload runs fail with lost updates or with counts that the counters never held, for example ``ERROR cycle
7785: insert of key 0000000000000c8e in queue 2608: count 6160 is no value that the counters held (range 505 to
6499)`` with seed 3. Number 8 is therefore not equivalent either. The sign-off's seeds of ``overflow`` and
``workload`` miss it at 750 ps, and 15 other ``workload`` seeds and 8 ``overflow`` seeds catch it.

Not checked
-----------

The copy's figures stand for no sign-off. The gate-level simulation of the copy was not run, and the sign-off's
mutant check was not run at 800 ps. The seed runs of number 22 were made in the four-state simulator, not in the
sign-off's Verilator build of flattened mutants, and the seeds beyond 32 were not run with either mutant.
