r34: release run of release 1.3 with the final table fix
========================================================

Run r32 found that the candidate unit held its queue for a freed slot's final table, so that the minimum tree
could refuse an uncontended probe, and ``eco/r13/50_final_after_queue.patch`` fixes that in the top's RTL (design
review G8). The patch changes the top alone, so release 1.3 was built and signed off again from a clean checkout
of the patched commit ``9a1782b``.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=15`` ran once from a clean clone of ``9a1782b`` into an empty
build folder, with an empty home folder, on the machine's 15 cores for the sign-off runs and four threads for the
layout flow. For its first 20 minutes a function check of run r33 and a layout build of four threads each ran
beside it. It rebuilt releases 1.0 to 1.2, built release 1.3 from RTL, ran both levels' whole sign-off of release
1.3 and every own check, and took 4,399 s (1 h 13 min). It ended ``signoff: FAIL`` on one step, as run r30 did:
the top's sign-off gives SIGNOFF OPEN on the four rows of ``signoff/pending``, which one run of the locked
testbench leaves open (design review G2). Every other step passed. ``check-release-1.3`` was left out of this run,
since it compared with r30's DEFs; it now compares with this run's.

.. code-block:: text

   step                                     verdict  seconds
   layouts                                  pass     380
   eco-layouts                              pass     289
   spare-layouts                            pass     402
   metal-layouts                            pass     580
   r13-layouts                              pass     438
   signoff-sketch_row_750                   pass     678
   signoff-occupancy_sampler_750            fail     1056
   check-clock-slew-sketch_row-750          pass     27
   ...                                      (21 own checks of release 1.3, all pass, 291 s with the one above)
   check-release-1.0                        pass     6
   check-release-1.1                        pass     7
   check-release-1.2                        pass     11
   check-views-sensor                       pass     0
   test-check-spares                        pass     2
   check-bench-modes-1.3                    pass     259
   signoff: FAIL

   SIGNOFF PASS sketch_row_750: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN occupancy_sampler_750 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
       not applicable: antenna, rebuilt, faults, record

The top's one failing bench run is the pending row's, with the same error as in r30:

.. code-block:: text

   OPEN  bench        15 of 16 items passed, 173 s
           fail run/test=resets,seed=7: BENCH FAIL, after: ERROR cycle 26174: ring_out_valid while the ring is in reset

The partition's final DEF equals r30's byte for byte, since its RTL did not change, and so do its sign-off
figures. The top's final DEF is new. ``runs/r34_defs.sha256`` holds both digests as ``sha256sum`` wrote them in
this run's build folder, and ``check-release-1.3`` passed against it in that folder. ``--record`` wrote the top's
new figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sketch_row_750``
     - ``occupancy_sampler_750``, r34
     - ``occupancy_sampler_750``, r30
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (G2)
     - SIGNOFF OPEN (G2)
   * - setup slack, func, SS
     - +28.7 ps
     - +17.8 ps, ``lnk_rsp_data[0]`` to ``u_walker.read_q``
     - +15.4 ps, ``lnk_rsp_data[0]`` to ``u_walker.send_head_q``
   * - hold slack, FF
     - +13.6 ps
     - +8.7 ps
     - +10.1 ps
   * - hold slack, SS
     - +24.3 ps
     - +26.4 ps
     - +28.4 ps
   * - shift-mode setup, SS
     - +1,526 ps
     - +1,600 ps
     - +1,773 ps
   * - cells after synthesis, placed
     - 45,986, 51,817
     - 43,073, 55,639
     - 42,785, 54,751
   * - SLVT share (routed top check)
     - 18.2%
     - 11.6%
     - 11.3%
   * - die
     - 124.416 x 146.340 um (18,207 um2)
     - 335.232 x 307.530 um (103,094 um2)
     - the same
   * - static IR drop
     - 0.45% (VDD), 0.44% (VSS)
     - 1.28% (VSS), 1.21% (VDD), 0.06% (VDDA)
     - the same
   * - power on the workload, TT
     - 92.2 mW
     - 410.2 mW with the four partitions
     - 410.2 mW
   * - ``core_clk`` mean arrival at the registers, SS, TT, FF
     - 181.4 ps from the partition's pin
     - 304.1, 230.9, 190.9 ps
     - 348.2, 260.3, 211.5 ps
   * - spare reach, islands
     - 26.8 um, 22 islands
     - 27.9 um, 37 islands with the ring node's
     - 26.0 um
   * - workload at 750 ps
     - (partition bench)
     - 2.000 events per cycle, 0 lost, 1.807 walk cycles per descriptor, latency 12, near = far
     - the same

Flat timing of the top with both levels' parasitics passed with +8.7 ps setup at SS and +8.9 ps hold at FF in
func mode, every func and shift group of every copy within its share. The closest are ``u_row0``'s core scan
output at 77.8% of its 78% (1.3 ps left) and its broadcast at 59.9% of 65%, and the earliest broadcast arrives
48.6 ps after the mean clock at FF (``u_row1``), against the 22.5 ps that the partition counts on. In r30 flat
timing gave +15.7 ps and +10.1 ps, with ``u_row2``'s broadcast closest at 63.4%. The routed top check found the
channels at 10.32 um, the rows 45.7% full of logic cells and every top signal at or below M7.

``check-release-1.0``, ``-1.1`` and ``-1.2`` found every final DEF of releases 1.0 to 1.2 equal to that of its
release run. ``check-bench-modes-1.3`` passed all 132 runs on the patched tree, the unknown start losing no
probe.

After the run, ``make handoff`` in the same clone wrote release 1.3's views, notes and partition budgets with a
manifest of ``9a1782b``, and its view checks passed. It first refused, since ``--record`` had changed
``runs/signoff.csv`` in the clone and the manifest names only a clean checkout's files; with that file restored
it passed.

.. code-block:: text

   check_views: PASS top_pin_shapes: 607 pin shapes on ['M5', 'M7', 'M9'] where the DEF has them
   check_views: PASS

CI (``.ci/run``) passed in 6 min 31 s on a clean clone of ``f803b63``, the commit that records this run.

Not run or not checked
----------------------

The top's coverage and mutants were not measured, since the sign-off takes them only from a bench whose every run
passes (design review G2); run r33 gives them on a copy with the G2 check changed. The run was made once. The scan output group's 1.3 ps of margin in flat timing was not examined further.
