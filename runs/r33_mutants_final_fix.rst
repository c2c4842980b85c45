r33: the top's coverage and mutants with the final table patch, ring reset check changed
========================================================================================

Run r31 measured the top's coverage and mutants of release 1.3 on a copy whose bench lets the word leaving
``ring_out`` at a ring reset pass, and found 25 of 30 mutants. This run repeats it with
``eco/r13/50_final_after_queue.patch`` (design review G8, run r32) applied to the same copy, so that it shows
what the sign-off's function checks would give on the patched release if the G2 check were changed. The copy is
not part of the project, and its figures are not the sign-off of release 1.3.

Set-up
------

The copy of run r31 (``make r13-tree`` at ``98350d3`` with the bench change given there) took the patch with
``patch -p1``, and ``signoff run signoff/occupancy_sampler_750.toml --only design,bench,coverage,mutants -j 6``
ran in it in 17 min 15 s, beside layout builds of four threads each.

Result
------

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   FAIL  bench        16 of 17 items passed, 121 s
           fail pending/run/test=resets,seed=7: nothing fails under the pending row ...: remove the row
   FAIL  coverage     3 of 4 items passed, 131 s
           fail pending/run: nothing fails under the pending row ...: remove the row
   FAIL  mutants      2 of 3 items passed, 1033 s
           fail pending/run: nothing fails under the pending row ...: remove the row

Every item passes but the pending rows, which fail because their runs pass on the copy.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - r31 (before the patch)
     - This run
   * - Bench runs
     - every run passes
     - 12 of 12
     - 12 of 12
   * - Workload at 750 ps
     - 2 events per cycle, 0 lost, at most 2 walk cycles per descriptor, latency at most 14 cycles, near = far
     - 2.000, 0, 1.807, 12, 0
     - 2.000, 0, 1.807, 12, 0
   * - Line and branch coverage
     - 90% each
     - 99.89% and 99.23%
     - 99.89% and 99.23%
   * - Mutants over all modules
     - 26 of 30
     - 25 of 30
     - 27 of 30
   * - Mutants in control logic
     - 14 of 20
     - 16 of 20
     - 16 of 20

The draw is the same as in r31. The survivors are numbers 13, 23 and 29 over all modules and 97, 99, 100 and
104 in control, those of releases 1.1 and 1.2. Number 8 is now caught by ``workload`` seed 1 and number 22 by
``walk_turnover`` seed 5. Neither run aims at them: the patch moves which cycles the probes launch in, and with
it where these seeds meet the two faults. Run r31 found that most other seeds of the same tests catch them
before the patch, so the weakness of G7 stands, a catch that rests on one seed's timing.

Not checked
-----------

The gate-level simulation of the copy was not run, and the seeds of r31's traces of numbers 8 and 22 were not
run again on the patched tree.
