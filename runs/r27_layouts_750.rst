r27: release 1.3 laid out at 750 ps, both levels from RTL
=========================================================

Release 1.3's RTL (release 1.2's patched tree with ``eco/r13/``) was synthesised for a 750 ps core clock and laid
out at both levels from RTL in the development build, each stage on four threads, in release 1.2's floorplans,
pins and pin order, with spare islands planned on each level's first placement. Three builds were needed. The
first met the flow's timing at both levels but not the partition's port budgets in flat timing, the second set
the budgets again and left the top 2.6 ps short at one link response path, and the third repaired that path on
the routed top.

Set-up
------

``make layouts-750`` runs the released stage scripts of each level in ``build/sketch_row_750`` and
``build/occupancy_sampler_750`` with the 1.3 constraints (``flow/constraints/*_750*.sdc``). The floorplan, grid
and first placement go to ``pre/``. ``scripts/spare_plan.py --unfilled`` then plans the islands on the free sites
of that placement (22 in the partition, 31 at the top, worst reach 26.9 um at both levels), and the islands stage
(``flow/LEVEL/spares.tcl``) places them, clocks each spare flop from its domain's root net and gives it the scan
enable, so that the tree builder and the stitching take the spare flops like any other. Scan, the clock trees,
repair, global and detailed routing follow as released. The figures below are the flow's own timing on its
extracted wires (its extraction reads about 10% more wire capacitance than the sign-off's) and flat timing of
both levels (``make 750-flat-occupancy_sampler``).

First build: the released budgets
---------------------------------

The partition kept release 1.2's port shares. It met its own timing with room (+64.8 ps setup at SS, +13.8 ps
hold at FF), and the top met its own (+4.6 and +7.4 ps). Flat timing found eight of the partition's func-mode
groups over their shares. The top's wires across the spine take as long as at 800 ps, so each share of the
shorter period is too small:

.. list-table:: Top's use outside the partition, worst copy, first build
   :header-rows: 1

   * - Group
     - Share (release 1.2)
     - Used at 750 ps
   * - ``bcast_*``
     - 53%
     - 60.0% (450.3 ps, ``u_row2``)
   * - ``result_*``
     - 42%
     - 46.3% (347.3 ps, ``u_row1``)
   * - ``scan_out[0]``
     - 71%
     - 74.3% (557.2 ps, ``u_row0``)
   * - ``row_ready``
     - 21%
     - 16.6%

The partition alone read +60.6 ps on its broadcast inputs at 53%. Its path from ``bcast_key`` to the input
register held a hold cell of 24.9 ps and an input buffer sized down to ``HB1xp67`` of 124.7 ps at SS, which hold
repair put there because the least input delay was 0. The top never delivers the broadcast that early: flat
timing gave its earliest arrival 39 to 51 ps after each copy's mean clock at FF and 77 to 103 ps at SS.

Second build: budgets for 750 ps
--------------------------------

The broadcast share went to 65% with a least delay of 3% (22.5 ps), the result share to 52% and the func share of
the scan outputs to 78% (``flow/constraints/sketch_row_750.sdc`` gives each reason, and
``signoff/sketch_row_750.toml`` the shares). The partition then met +31.8 ps setup and +13.6 ps hold, with
+35.5 ps on its broadcast inputs, +135.4 ps on its results and +36.2 ps on the core scan output.

The top, placed against these views, met hold (+8.7 ps at FF) and missed setup by 2.6 ps at one end, from
``lnk_rsp_data[0]`` to ``u_slot_walk.u_walker.relook_q`` in ten stages, all SLVT already:

::

    408.5  408.5   clock network delay (propagated)
    375.0  783.5 v input external delay
   ...
          1067.9   data arrival time
    351.7 1101.7   clock network delay (propagated)
          1065.3   data required time
            -2.6   slack (VIOLATED)

The input delay counts from the mean clock arrival (408.5 ps at this corner), while the walker's registers stand
on early leaves south of the spine, 57 ps ahead of it. Four registers that take the link response had less than
12 ps (``relook_q`` -2.6, ``send_pending_q`` +6.3, ``send_valid_q`` +9.8, ``send_head_q`` +10.0 ps), and their own
paths had 52 to 157 ps to spare.

Third build: repair on the routed top
-------------------------------------

The top gained a repair stage on its routed layout, as the partition has had since release 1.0
(``flow/occupancy_sampler/eco.tcl``). It clocks each register that takes the link response within the 12 ps
margin through a ``BUFx2_ASAP7_75t_R``, where its own paths keep 42 ps or more, then repairs setup to that margin
and hold to the released 5 ps, routes the changed nets again and fills the rows. The four registers above took a
buffer each, and the repair alone, without them, had reached only -1.8 ps.

.. list-table:: Flow timing of each build (setup at SS, hold at FF, ps)
   :header-rows: 1

   * - Build
     - Partition
     - Top
     - Flat timing of the top
   * - first, release 1.2 shares
     - +64.8, +13.8
     - +4.6, +7.4
     - +9.8, +5.8; 8 groups over their shares
   * - second, 750 ps shares
     - +31.8, +13.6
     - -2.6, +8.7
     - not run
   * - third, with the routed repair
     - +31.8, +13.6
     - +12.9, +9.1
     - +12.4, +8.3; every group within its share

In flat timing of the third build the closest groups are ``u_row1``'s core scan output (14.8 ps left of 78%) and
``u_row3``'s broadcast (30.5 ps left of 65%, earliest arrival 50.7 ps at FF against the 22.5 ps it counts on).

Not run or not checked
----------------------

The second build's top was not timed flat. The figures here are the flow's and flat timing's, and no build of
this record ran through the sign-off. Run record r29 gives the four builds that followed and their sign-off.
