r30: release run of release 1.3
===============================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=15`` ran once from a clean clone of ``d56a0c8`` into an
empty build folder, with an empty home folder, on the machine's 15 cores for the sign-off runs and four threads
for the layout flow, with nothing else on the machine. It rebuilt releases 1.0 to 1.2, built release 1.3 from RTL,
ran both levels' whole sign-off of release 1.3 and every own check. It took 5,594 s (1 h 33 min) and ended
``signoff: FAIL`` on one step: the top's sign-off gives SIGNOFF OPEN on the four rows of ``signoff/pending``,
which one run of the locked testbench leaves open (design review G2). Every other step passed.

.. code-block:: text

   step                                     verdict  seconds
   layouts                                  pass     601
   eco-layouts                              pass     445
   spare-layouts                            pass     609
   metal-layouts                            pass     755
   r13-layouts                              pass     543
   signoff-sketch_row_750                   pass     802
   signoff-occupancy_sampler_750            fail     1214
   check-clock-slew-sketch_row-750          pass     30
   ...                                      (21 own checks of release 1.3, all pass, 331 s with the one above)
   check-release-1.0                        pass     7
   check-release-1.1                        pass     8
   check-release-1.2                        pass     12
   check-views-sensor                       pass     0
   test-check-spares                        pass     2
   check-bench-modes-1.3                    pass     265
   signoff: FAIL

   SIGNOFF PASS sketch_row_750: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN occupancy_sampler_750 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
       not applicable: antenna, rebuilt, faults, record

The top's one failing bench run is the pending row's:

.. code-block:: text

   OPEN  bench        15 of 16 items passed, 205 s
           fail run/test=resets,seed=7: BENCH FAIL, after: ERROR cycle 26174: ring_out_valid while the ring is in reset

The final DEFs of both levels are those of the development build of run r29, byte for byte, and
``runs/r30_defs.sha256`` holds their digests as ``sha256sum`` wrote them in this run's build folder.
``check-release-1.3`` compares later builds with them. Every figure of the two sign-off reports equals r29's,
except the simulators' own times, and ``--record`` left ``runs/signoff.csv`` unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sketch_row_750``
     - ``occupancy_sampler_750``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (G2)
   * - setup slack, func, SS
     - +28.7 ps
     - +15.4 ps
   * - hold slack, FF
     - +13.6 ps
     - +10.1 ps
   * - hold slack, SS
     - +24.3 ps
     - +28.4 ps
   * - shift-mode setup, SS
     - +1,526 ps
     - +1,773 ps
   * - cells after synthesis, placed
     - 45,986, 51,817
     - 42,785, 54,751
   * - die
     - 124.416 x 146.340 um (18,207 um2)
     - 335.232 x 307.530 um (103,094 um2)
   * - static IR drop
     - 0.45% (VDD), 0.44% (VSS)
     - 1.28% (VSS), 1.21% (VDD), 0.06% (VDDA)
   * - power on the workload, TT
     - 92.2 mW
     - 410.2 mW with the four partitions

``check-release-1.0``, ``-1.1`` and ``-1.2`` found every final DEF of releases 1.0 to 1.2 equal to that of its
release run (r14, r18 and r20), so release 1.3's script changes leave the earlier releases as released.
``check-bench-modes-1.3`` passed all 132 runs, the unknown start losing no probe. The partition's mutants were
30 of 30 and 17 of 20, with 98.95% line and 97.86% branch coverage.

Not run or not checked
----------------------

The top's coverage and mutants were not measured, since the sign-off takes them only from a bench whose every
run passes (design review G2). The run was made once. CI was not part of it.
