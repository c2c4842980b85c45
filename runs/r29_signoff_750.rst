r29: release 1.3 built again with its fixes and signed off in the development build
====================================================================================

After run r27's three builds, release 1.3 took four more: the refresh fix of run r28, a larger share for the
partition's ready flag, and two changes to the top's island plan. The last builds of both levels then ran
through the whole sign-off and every own check of release 1.3, in the development build, at commit ``9fd4bef``
(``make layouts-750``, ``signoff run signoff/LEVEL_750.toml --record``, each own check in a make of its own).
The partition gives SIGNOFF PASS. The top gives SIGNOFF OPEN: 26 checks pass, and its bench, coverage, mutant and gate-level checks
stand open on the one bench run that ``signoff/pending`` lists (design review G2).

Builds
------

.. list-table:: Flow timing of each build (setup at SS, hold at FF, ps)
   :header-rows: 1

   * - Build
     - Change
     - Partition
     - Top
     - What failed
   * - 4
     - ``eco/r13/40_refresh_final.patch`` (the top's RTL)
     - as build 3
     - +5.7, +9.2
     - flat timing: ``u_row1``'s ready flag at 23.0% of the period against 21%, 15.0 ps over
   * - 5
     - ready flag share 30% (partition constraints)
     - +24.5, +13.7
     - +18.2, +8.1
     - reach: 7 of 54,593 top cells beyond 30 um of an island, the worst an input buffer at 31.9 um
   * - 6
     - the plan covers the signal pins, beside which the scan stage puts the port buffers
     - as build 5
     - +11.8, +8.2
     - reach: one spine cell at 30.7 um, moved 4 um past the plan's 27 um aim by repair and legalisation
   * - 7
     - the top's plan aims at 25 um (36 islands, 470 cells, in place of 29)
     - as build 5
     - +15.8, +10.1
     - nothing but the pending rows

The ready flag feeds one status register of the top, whose place moves from build to build: it used 123 ps
outside the row in the first build and 172.5 ps in the fourth. The partition had 245 ps to spare on the flag at
21%, so the share went to 30% (225 ps). The partition's plan came out the same with the pins covered, and it
keeps release 1.2's aim of 27 um, so its layout was not built again for the plan changes.

The walker's routed repair clocked ``relook_q`` and ``send_pending_q`` through a buffer each in builds 5 to 7,
and ``read_q`` in build 4.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sketch_row_750``
     - ``occupancy_sampler_750``
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 26 checks pass, 4 open
   * - setup at SS
     - +28.7 ps, ``bcast_delta[1]`` to ``input_delta[1]``
     - +15.4 ps, ``lnk_rsp_data[0]`` to ``u_walker.send_head_q``
   * - hold at FF
     - +13.6 ps
     - +10.1 ps
   * - cells after synthesis
     - 45,986
     - 42,785
   * - static IR drop
     - 0.45% (VDD), 0.44% (VSS)
     - 1.21% (VDD), 1.28% (VSS), 0.06% (VDDA)
   * - power on the workload, TT
     - 92.2 mW
     - 410.2 mW with the four partitions
   * - ``core_clk`` mean arrival at SS
     - 181.4 ps, from the partition's pin
     - 348.2 ps
   * - mutants, coverage
     - 30 of 30, 17 of 20; 98.95%, 97.86%
     - not measured (G2)
   * - bench
     - 12 of 12 runs
     - 11 of 12 runs; ``resets`` seed 7 open

Both runs used ``--record``, which wrote their figures to ``runs/signoff.csv``. The top's ``frozen`` check found
its ports, pins, pin order and outline equal to release 1.2's final DEF, as the partition's did.

Flat timing of build 7
----------------------

``make 750-flat-occupancy_sampler`` passed: +15.7 ps setup at SS and +10.1 ps hold at FF in func mode, every
func and shift group of every copy within its share. The closest groups:

.. list-table::
   :header-rows: 1

   * - Copy and group
     - Used outside
     - Share
     - Left (ps)
   * - ``u_row2`` ``bcast_*``
     - 63.4%
     - 65%
     - 11.7
   * - ``u_row1`` ``result_*``
     - 48.5%
     - 52%
     - 26.0
   * - ``u_row0`` ``scan_out[0]``
     - 71.7%
     - 78%
     - 47.3
   * - ``u_row3`` ``row_ready``
     - 17.1%
     - 30%
     - 96.6

The broadcast's earliest arrival was 28.3 ps after the mean clock at FF (``u_row1``), against the 22.5 ps that
the partition counts on.

Own checks
----------

All 21 own checks of release 1.3 on its layouts passed on build 7, and so did the start-mode check: the scan-chain checks and scan shift of both levels, flat
timing of the partition and of the top, the least-delay failing case, interface skew of both levels, clock slew
of both levels, the routed top (channels 10.32 um, 45.4% of the spine's rows in logic cells, SLVT 11.3% at the
top and 18.2% in the partition), the four-state check of both levels' RTL, the views, the scan input checks, the
spare reach checks (partition 26.8 um with 22 islands, top 26.0 um with 36 islands) and the floorplan checks of
both first placements.

Not run or not checked
----------------------

This is the development build, not a release run from a clean checkout. After the sign-off, the same build
ran ``check-release-1.2``, ``-1.1`` and ``-1.0``, which remade the earlier releases' island plans, fill and final
stages with the changed scripts, and all three passed. ``check-bench-modes-1.3`` ran again on the final tree,
with the refresh fix, and all 132 runs passed in 10 min 43 s on three jobs, the unknown start losing no probe.
The top's coverage and mutants were not measured (design review G2).
