r37: release run of release 1.3 with the flight limit and the ring answer fix
=============================================================================

Run r36 gave release 1.3 a candidate queue place for every probe in flight
(``eco/r13/60_flight_limit.patch``, design review G8), the ring target's answer
through one reset flop at both levels (``eco/r13/70_ring_answer.patch``, G12), the
top bench's ``sustained_slot`` test and its ring reset check of the interface's rule
(G2), and hand-off constraints written on the sign-off run's parasitics. The
RTL of both levels changed, so both were laid out anew from RTL and signed off from
a clean clone of commit ``0839967``.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=15`` ran once from a clean clone
of ``0839967`` into an empty build folder, on the machine's 15 cores for the
sign-off runs and four threads for the layout flow. It rebuilt releases 1.0 to 1.2,
built release 1.3 from RTL, ran both levels' whole sign-off and every own check of
release 1.3, and ended ``signoff: PASS`` with every step passing. Its steps took
8,252 s (2 h 18 min) in all. ``.ci/run`` ran beside it during the partition's
sign-off, on every core. Most steps took longer than in r34, which was not
examined further. ``check-release-1.3`` was left out, since at that commit it compared with
r34's DEFs; it now compares with this run's (``runs/r37_defs.sha256``).

.. code-block:: text

   step                                              verdict  seconds
   layouts                                           pass     625
   eco-layouts                                       pass     361
   spare-layouts                                     pass     516
   metal-layouts                                     pass     947
   r13-layouts                                       pass     880
   signoff-sketch_row_750                            pass     1658
   signoff-occupancy_sampler_750                     pass     2014
   ...                                               (30 own checks of release 1.3, all pass, 878 s)
   check-release-1.0                                 pass     8
   check-release-1.1                                 pass     11
   check-release-1.2                                 pass     15
   check-views-sensor                                pass     0
   test-check-spares                                 pass     3
   check-bench-modes-1.3                             pass     336
   signoff: PASS

   SIGNOFF PASS sketch_row_750: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS occupancy_sampler_750: 30 passed; not applicable: antenna, rebuilt, faults, record

The own checks of release 1.3 are those of r34 and the new ones of r36:
``check-handoff-references`` on both levels and modes (399 s together),
``check-answer-reset`` on both levels' syntheses, their failing cases, and
``check-sustained-slot``, 16 of 16 runs of ``sustained_slot`` passing with
LATENCY_MAX 12 at 750 and 800 ps.

Lines of the sign-off reports
-----------------------------

.. code-block:: text

   sketch_row_750
   PASS  bench        16 of 16 items passed, 286 s
   PASS  coverage     3 of 3 items passed, 369 s
   PASS  mutants      2 of 2 items passed, 1126 s
   PASS  gatesim      24 of 24 items passed, 1054 s
   PASS  ir           2 of 2 items passed, 1302 s
   slack setup/func/SS  0.022389 ns (at least 0), bcast_key[93] to input_key[93]$_DFF_P_/D
   slack hold/func/FF   0.013607 ns (at least 0), g_bank[6].u_table.pending_base[34]$_DFF_P_/QN to
                        g_bank[6].u_table.pending_base[35]$_DFF_P_/SI
   coverage lines       98.958 % (at least 90), 475 of 480 covered
   coverage branches    97.917 % (at least 90), 141 of 144 covered
   mutants all          100 % (at least 85), 30 of 30 caught
   mutants control      85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   ir drop/VDD          0.48443 % (at most 1)

   occupancy_sampler_750
   PASS  bench        16 of 16 items passed, 278 s
           note: the runs took 106 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 343 s
   PASS  gatesim      24 of 24 items passed, 911 s
   PASS  mutants      2 of 2 items passed, 1804 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   slack setup/func/SS  0.017181 ns (at least 0), lnk_rsp_data[0] to u_slot_walk.u_walker.send_head_q$_DFF_P_/D
   slack hold/func/FF   0.009814 ns (at least 0), u_slot_walk.u_intake.in_deq_search[10]$_DFF_P_/QN to
                        u_slot_walk.u_intake.in_deq_search[6]$_DFF_P_/SI
   coverage lines       99.889 % (at least 90), 1799 of 1801 covered
   coverage branches    99.237 % (at least 90), 650 of 655 covered
   mutants all          90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   mutants control      80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   ir drop/VDD          1.2096 % (at most 1.5), 8.47 mV at u_row1 (271.35, 75.417)
   ir drop/VSS          1.2724 % (at most 1.5), 8.91 mV at u_row1 (271.35, 75.033)
   goals bench_latency_cycles  12 (at most 14)

The top's survivors are those of release 1.2: numbers 13, 23 and 29 over all
modules and 97, 99, 100 and 104 in control. Numbers 8 and 22 (design review G7) are
caught by the sign-off's own runs, as on r33's copy. The partition's are 90, 105
and 109, as before.

Figures against r34
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sketch_row_750``, r37
     - ``sketch_row_750``, r34
     - ``occupancy_sampler_750``, r37
     - ``occupancy_sampler_750``, r34
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF OPEN (G2)
   * - setup slack, func, SS
     - +22.4 ps, ``bcast_key[93]``
     - +28.7 ps, the broadcast inputs
     - +17.2 ps, ``lnk_rsp_data[0]`` to ``u_walker.send_head_q``
     - +17.8 ps, ``lnk_rsp_data[0]`` to ``u_walker.read_q``
   * - hold slack, FF
     - +13.6 ps
     - +13.6 ps
     - +9.8 ps
     - +8.7 ps
   * - hold slack, SS
     - +30.3 ps
     - +24.3 ps
     - +27.7 ps
     - +26.4 ps
   * - shift-mode setup, SS
     - +1,495 ps
     - +1,526 ps
     - +1,835 ps
     - +1,600 ps
   * - flow timing at SS and FF (final report)
     - +27.0, +13.8 ps
     - +24.5, +13.7 ps
     - +15.6, +9.8 ps
     - +15.1, +8.9 ps
   * - cells after synthesis, in the layout
     - 45,777, 51,656
     - 45,986, 51,817
     - 43,210, 55,951
     - 43,073, 55,639
   * - SLVT share (routed top check)
     - 22.1%
     - 18.2%
     - 11.8%
     - 11.6%
   * - die
     - 124.416 x 146.340 um (18,207 um2)
     - the same
     - 335.232 x 307.530 um (103,094 um2)
     - the same
   * - static IR drop
     - 0.48% (VDD), 0.44% (VSS)
     - 0.45% (VDD), 0.44% (VSS)
     - 1.21% (VDD), 1.27% (VSS), 0.06% (VDDA)
     - 1.21% (VDD), 1.28% (VSS), 0.06% (VDDA)
   * - power on the workload, TT
     - 91.8 mW
     - 92.2 mW
     - 409.1 mW with the four partitions
     - 410.2 mW
   * - ``core_clk`` mean arrival at the port registers, SS, TT, FF
     - 195.8, 150.4, 126.5 ps
     - 181.4 ps at SS
     - 361.1, 272.1, 223.0 ps
     - 304.1, 230.9, 190.9 ps
   * - spare reach, islands (with the ring node's)
     - 27.8 um, 22
     - 26.8 um, 22
     - 26.2 um, 36
     - 27.9 um, 37
   * - bench runs passing, sign-off and gate level
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 11 of 12 (``resets`` seed 7, G2)
   * - coverage, lines and branches
     - 99.0%, 97.9%
     - 99.0%, 97.9%
     - 99.9%, 99.2%
     - not measured (G2)
   * - mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
     - 27 of 30, 16 of 20
     - not measured (G2)
   * - workload at 750 ps
     - (partition bench)
     - (partition bench)
     - 2.000 events per cycle, 0 lost, 1.807 walk cycles per descriptor,
       LATENCY_MAX 12, near = far
     - the same

The partition's setup slack fell by 6.3 ps and its SLVT share rose by 3.9 points
in its new layout, whose RTL changed only in the ring target's answer; its limiting
path is still a broadcast input under its 65% share. The top's clock tree is new, and its mean arrival at
SS is 57 ps later than in r34; the hand-off constraints count from it, and the
integration notes give it. The top's routed repair clocked no link response
register later in this build (its log: ``eco: 0 link response registers clocked
later``).

Flat timing of the top with both levels' parasitics passed with +10.7 ps setup at
SS and +9.8 ps hold at FF in func mode (r34: +8.7 and +8.9), every func and shift
group of every copy within its share. The closest func groups are ``u_row3``'s
broadcast at 59.0% of 65% (44.7 ps left) and its ring outputs at 47.7% of 50%, the
core scan outputs use at most 69.9% of 78% (``u_row2``, 60.9 ps left; r34: 77.8%,
1.3 ps left), and the earliest broadcast arrives 49.5 ps after the mean clock at FF
(``u_row1``), against the 22.5 ps that the partition counts on. The interface skew
check passed, no broadcast or result register more than 12.0 ps off the mean. The
routed top check found the channels at 10.32 um, the rows 46.0% full of logic
cells and every top signal at or below M7.

``check-release-1.0``, ``-1.1`` and ``-1.2`` found every final DEF of releases 1.0
to 1.2 equal to that of its release run. ``check-bench-modes-1.3`` passed all 132
runs. Both final DEFs of release 1.3 are new. ``runs/r37_defs.sha256`` holds their
digests as ``sha256sum`` wrote them in this run's build folder, and
``scripts/check_release_defs.py`` with those digests passed in that folder.
``--record`` wrote both levels' figures to ``runs/signoff.csv``.

After the run, ``make handoff HANDOFF_RUN=handoff-r37`` in the same clone, with
``runs/signoff.csv`` restored to the commit's, wrote release 1.3's 35 files with a
manifest of ``0839967``, and its view checks passed. Its constraints are the ones
that ``check-handoff-references`` compared with the sign-off run's reference pins.

.. code-block:: text

   handoff notes: sketch_row: 22 islands, 0 spares used, 266 free
   handoff notes: occupancy_sampler: 36 islands, 0 spares used, 434 free
   manifest: 35 files of run handoff-r37 at commit 083996760e34, listed in build/handoff/manifest.tsv
   check_views: PASS

The layout picture ``doc/images/top_route_750.png`` was drawn from this run's final
top by ``make image-routed-occupancy_sampler-750`` in the same clone.

``.ci/run`` passed in 22 minutes on a clean clone of ``2c1f349`` beside this run,
and in 909 s on a clean clone of ``7119126``, the commit that named this run in the
README.

Not run or not checked
----------------------

The run was made once. DRC ran on the windows that the sign-off draws, 39 of 195
in the partition and 211 of 1,054 at the top. The longer step times against r34
were not examined. The partition's 6.3 ps of lost setup slack was not traced
further than its limiting path.
