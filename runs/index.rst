Runs
====

Each row is one run, and its record (r01 and so on) stands beside this table. Slack is at the SS corner with 5% OCV
and 24 ps setup uncertainty, with ideal clocks before the clock tree. Figures that rest on the typical-only
SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area or die
   * - r01
     - sketch_row
     - synthesis
     - -90.7 (estimate)
     - -22,163
     - not run
     - not run
     - not run
     - 41,603 (DEPTH 16)
     - 8,679 um2 cells and macros
   * - r02, first
     - sketch_row
     - global placement and repair
     - +13.0
     - 0
     - -14
     - none expected (101% peak)
     - not run
     - 48,988 placed
     - 119.6 x 153.9 um
   * - r02, second
     - sketch_row
     - global placement and repair
     - +24.8
     - 0
     - not read
     - not run
     - not run
     - 48,792 placed
     - 125.0 x 147.4 um
   * - r03
     - occupancy_sampler
     - global placement, repaired copy
     - -195.7
     - -118,918
     - not read
     - 116% peak, none over 100% of the die
     - not run
     - 37,527 own logic
     - 354.2 x 323.7 um
   * - r04
     - occupancy_sampler
     - global placement, repaired copy
     - -282.8
     - -94,944
     - not read
     - 118% peak, 1% of the die over 100%
     - not run
     - 36,022 own logic
     - 335.2 x 307.5 um
   * - r05
     - sketch_row
     - routed, GDS; sign-off timing and layout groups
     - +50.4 (sign-off, SS)
     - 0
     - +10.5 (FF)
     - 0 router violations
     - not run
     - 53,943 placed
     - 124.2 x 146.3 um
   * - r06
     - occupancy_sampler
     - global placement, repaired copy
     - -142.8
     - -64,400
     - not read
     - not read
     - not run
     - not recorded
     - 335.2 x 307.5 um
   * - r07
     - sketch_row
     - routed, GDS, views; whole sign-off
     - +57.3 (sign-off, SS)
     - 0
     - +11.8 (FF)
     - 0 router violations, 0 DRC
     - 0
     - 54,257 placed
     - 124.4 x 146.3 um
   * - r08
     - occupancy_sampler
     - routed, GDS; whole sign-off, flat timing, scan shift
     - +3.5 (sign-off, SS)
     - 0
     - +11.2 (FF)
     - no overflow, 0 router violations
     - 0
     - 59,675 placed
     - 335.2 x 307.5 um
   * - r09
     - both
     - own checks on bad inputs and on the layouts of r08
     - +13.5 (flat, SS)
     - 0
     - +12.0 (flat, FF)
     - not run
     - not run
     - as r08
     - 335.2 x 307.5 um
   * - r10
     - occupancy_sampler
     - grid stage to GDS on the r07 partition; sign-off power, IR and routing
     - not run
     - not run
     - not run
     - not run
     - routing passes, drc not run
     - as r08
     - 335.2 x 307.5 um
   * - r11
     - both
     - two rebuilds to GDS with the new port budgets; sign-off slack, flat timing
     - -23.2 (top, sign-off); +73.5 (partition)
     - -52.8 (top)
     - +10.8 (FF)
     - not run
     - not run
     - not counted
     - 335.2 x 307.5 um
   * - r12
     - sketch_row
     - routed, GDS, views with the corrected timer; sign-off timing and layout checks
     - +68.2 (sign-off, SS)
     - 0
     - +13.1 (FF)
     - no overflow, 0 router violations
     - not run
     - 50,694 logic cells, 15.3% SLVT
     - 124.4 x 146.3 um
   * - r13
     - both
     - RTL to GDS from a clean checkout; whole sign-off of both levels, SIGNOFF PASS; own checks pass
     - +73.3 (partition), +26.1 (top), sign-off, SS
     - 0
     - +13.5, +8.0 (FF)
     - no overflow, 0 router violations
     - 0
     - 50,702 and 54,018 placed
     - 124.4 x 146.3 um, 335.2 x 307.5 um
   * - r14
     - both
     - make signoff in one run from a clean checkout of the release commit: SIGNOFF PASS at both levels, own checks pass
     - +73.3 (partition), +26.1 (top), sign-off, SS
     - 0
     - +13.5, +8.0 (FF)
     - no overflow, 0 router violations
     - 0
     - 50,702 and 54,018 placed
     - 124.4 x 146.3 um, 335.2 x 307.5 um
   * - r15
     - occupancy_sampler
     - flat budget verdict on the r14 layouts; top-side budget repair trial on the r14 top, routed and timed flat
     - +23.9 (flat, SS), before and after
     - 0
     - +8.1 (flat, FF)
     - 0 router violations on the touched nets
     - not run
     - 32 resized, none added
     - 335.2 x 307.5 um
   * - r16
     - both
     - ring ECO on the r14 layouts: patch, placement and routing of the changed logic, fill, final, views;
       partition whole sign-off SIGNOFF PASS
     - +73.3 (partition, sign-off, SS), +25.8 (top, flow)
     - 0
     - +13.5, +8.1 (FF)
     - 0 router violations
     - 0 (partition sign-off)
     - partition 87 added, 33 removed; top 84 added, 28 removed, 28 resized
     - 124.4 x 146.3 um, 335.2 x 307.5 um
   * - r17
     - both
     - whole sign-off of the ECO levels before the release: partition SIGNOFF PASS, top failed frozen and sdc
     - +73.3 (partition, sign-off, SS)
     - 0
     - +13.5 (FF)
     - as r16
     - 0 (partition)
     - as r16
     - as r16
   * - r18
     - both
     - make signoff from a clean checkout of the release 1.1 commit: release 1.0 layouts, ECO of both levels,
       SIGNOFF PASS at both ECO levels, own checks pass
     - +73.3 (partition), +27.3 (top), sign-off, SS
     - 0
     - +13.5, +8.0 (FF)
     - 0 router violations
     - 0
     - partition 87 added, 33 removed; top 84 added, 28 removed, 28 resized
     - 124.4 x 146.3 um, 335.2 x 307.5 um
   * - r19
     - both
     - development build of release 1.2: spare base and metal-only ECO of both levels, SIGNOFF PASS at all four,
       own checks pass; no release run
     - spare base +73.4 and +26.2; release 1.2 +73.4 and +28.2 (sign-off, SS)
     - 0
     - spare base +13.5 and +8.0; release 1.2 +12.5 and +8.0 (FF)
     - 0 router violations
     - 0
     - spare base: partition 891 added, 203 removed, top 627 added, 70 removed; release 1.2: none added, removed,
       resized or moved
     - 124.4 x 146.3 um, 335.2 x 307.5 um
   * - r20
     - both
     - make signoff from a clean checkout of the release 1.2 commit: releases 1.0 and 1.1, spare base and release
       1.2 of both levels, SIGNOFF PASS at all four, own checks pass
     - spare base +73.4 and +26.2; release 1.2 +73.4 and +28.2 (sign-off, SS)
     - 0
     - spare base +13.5 and +8.0; release 1.2 +12.5 and +8.0 (FF)
     - 0 router violations
     - 0
     - as r19
     - 124.4 x 146.3 um, 335.2 x 307.5 um
   * - r21
     - both
     - trial of release 1.2's RTL at 750 ps on its floorplans and released scripts, through global route; the top
       on the partition's views from its global routes
     - +67.1 (partition), -2.1 (top), flow at global route, SS
     - 0 (partition), -2.1 (top, 1 endpoint)
     - +11.9, +6.7 (FF)
     - no overflow
     - not run
     - 50,927 (26.4% SLVT), 54,288 (12.3% SLVT)
     - 124.4 x 146.3 um, 335.2 x 307.5 um
   * - r22
     - occupancy_sampler
     - testbench: the lookup window case in ``walk_races``, failing on five wrong steps of the window's count
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
   * - r23
     - occupancy_sampler
     - testbench: the ``contention`` failures traced to three faults of the bench and fixed; seeds 1 to 16 pass
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
   * - r24
     - occupancy_sampler
     - testbench: probes lost from an unknown start traced to four-state pessimism of the minimum tree's shift;
       the unknown start listed as a miss, every other start mode passes
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
   * - r25
     - both
     - make signoff from a clean checkout of ``2fb356c`` (the testbench fixes, no design change): SIGNOFF PASS at
       the spare base and release 1.2 of both levels, 49 own checks pass, every final DEF equal to r20's
     - as r20
     - 0
     - as r20
     - 0 router violations
     - 0
     - as r19
     - 124.4 x 146.3 um, 335.2 x 307.5 um
   * - r26
     - both
     - testbench and function checks of release 1.3: every start-mode run passes, the unknown start with 0 probes
       lost; the partition's function check passes, the top's fails on a refresh of a freed slot and on a ring
       reset window of the bench, both present in release 1.2
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
   * - r27
     - both
     - release 1.3 from RTL at 750 ps, three builds: release 1.2's budgets (eight groups over their shares in flat
       timing), budgets for 750 ps (top -2.6 ps at the link response), the top's routed repair; flow timing
     - +31.8 (partition), +12.9 (top)
     - 0, 0
     - +13.6, +9.1 (FF)
     - no overflow
     - 0 router violations
     - not counted
     - 124.4 x 146.3 um, 335.2 x 307.5 um
   * - r28
     - occupancy_sampler
     - RTL: the ``walk_turnover`` failures at 750 ps traced to a refresh started in its slot's final request
       cycle, fixed by ``eco/r13/40_refresh_final.patch``; seeds 1 to 16 pass at 750 and 800 ps
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
   * - r29
     - both
     - release 1.3, builds 4 to 7 and the whole sign-off of both levels in the development build at ``9fd4bef``:
       partition SIGNOFF PASS, top SIGNOFF OPEN on one locked bench run; 21 own checks pass
     - +28.7 (partition), +15.4 (top), sign-off at SS
     - 0, 0
     - +13.6, +10.1 (FF)
     - no overflow
     - clean (sign-off drc)
     - 45,986 (18.2% SLVT), 42,785 (11.3% SLVT)
     - 124.4 x 146.3 um, 335.2 x 307.5 um
   * - r30
     - both
     - release run of release 1.3: ``make signoff`` from a clean clone of ``d56a0c8`` in 1 h 33 min, partition
       SIGNOFF PASS, top SIGNOFF OPEN on the pending bench run (G2), every other step passes, final DEFs equal r29's
     - +28.7 (partition), +15.4 (top), sign-off at SS
     - 0, 0
     - +13.6, +10.1 (FF)
     - no overflow
     - clean (sign-off drc)
     - 45,986 (18.2% SLVT), 42,785 (11.3% SLVT)
     - 124.4 x 146.3 um, 335.2 x 307.5 um
   * - r31
     - occupancy_sampler
     - function checks of release 1.3's top on a copy with the bench's ring reset check changed (G2): every run
       passes, coverage 99.9% and 99.2%, control mutants 16 of 20, mutants 25 of 30 against the bar of 26; number
       22 survives seed 5 of ``walk_turnover`` and fails 24 of seeds 1 to 32 at 750 ps (G7)
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
   * - r32
     - occupancy_sampler
     - RTL: every test of the top's bench with seeds 1 to 64 at 750 and 800 ps; LATENCY_MAX 15 in ``workload``
       from a final table that filled the candidate queue, fixed by ``eco/r13/50_final_after_queue.patch`` (G8);
       three testbench faults on other seeds listed (G9 to G11)
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
   * - r33
     - occupancy_sampler
     - function checks of the top with the final table patch on r31's copy: every run passes, coverage 99.9% and
       99.2%, mutants 27 of 30 and 16 of 20
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
   * - r34
     - both
     - release run of release 1.3 with the final table fix: ``make signoff`` from a clean clone of ``9a1782b`` in
       1 h 13 min, partition SIGNOFF PASS (DEF equal to r30's), top SIGNOFF OPEN on the pending bench run (G2),
       every other step passes
     - +28.7 (partition), +17.8 (top), sign-off at SS
     - 0, 0
     - +13.6, +8.7 (FF)
     - no overflow
     - clean (sign-off drc)
     - 45,986 (18.2% SLVT), 43,073 (11.6% SLVT)
     - 124.4 x 146.3 um, 335.2 x 307.5 um
   * - r35
     - occupancy_sampler
     - RTL: the last ``workload`` refusal traced to probes in flight (6 to 8 after late row results); a limit of five
       in ``eco/proposed/60_flight_limit.patch`` gives LATENCY_MAX 12 in every seed 1 to 256, not applied
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
   * - r36
     - both levels
     - RTL and hand-off: a queue place for every probe in flight (``sustained_slot`` 12 cycles where the delivered
       tree read 15 to 19), the ring target's answer through one reset flop, the hand-off constraints' reference
       pins equal to the sign-off run's
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
   * - r37
     - both
     - release run of release 1.3 with the flight limit and the ring answer fix: ``make signoff`` from a clean
       clone of ``0839967``, every step passes, both levels SIGNOFF PASS, top mutants 27 of 30 and 16 of 20,
       coverage 99.9% and 99.2%, LATENCY_MAX 12; both final DEFs new
     - +22.4 (partition), +17.2 (top), sign-off at SS
     - 0, 0
     - +13.6, +9.8 (FF)
     - no overflow
     - clean (sign-off drc)
     - 45,777 (22.1% SLVT), 43,210 (11.8% SLVT)
     - 124.4 x 146.3 um, 335.2 x 307.5 um
