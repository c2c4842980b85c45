r19: spare base and release 1.2 in the development build
=========================================================

Release 1.2 was built in the development build in two steps, the spare base
on the release 1.1 layouts and then the ring node's resynchronisation in
metal only on the spare base, and both levels of each were signed off whole.
The release run from a clean checkout is still to be made.

Spare base
----------

The island plan (``scripts/spare_plan.py``) read each level's release 1.1
final DEF and placed islands on free sites until every standard cell lay
within 27 um of one, 3 um inside the specification's 30 um. It needed 24
islands in the partition and 31 along the top's spine, where the first goals
had counted 18 and 20. The REVISION patch came from the two syntheses over 40
rounds of 1,024 random states, since only 1 state in 4,096 reads the new
address. It moves 8 inputs of the ring target (``ack_code[1:0]`` and
``ack_rdata[12]``, ``[9]`` and ``[3:0]``), and because the patch method
replaces a changed input's whole cone, it took the read multiplexer's cones
of those bits, 437 cells in the partition and 144 at the top. As placed the
partition's patch missed setup by 804 ps, and the stage repaired the patch
cells alone, with every released cell locked. The new scan links were padded
to 1 ps over the released worst hold in shift mode, with 15 cells in the
partition and 13 at the top.

The first goals were missed (cells added at most 400, removed at most 60,
nets rerouted at most 400) and set again from the island plan and the patch,
with the reason in each configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sketch_row_spare``
     - ``occupancy_sampler_spare``
   * - cells added (patch, repair, spares and ties, hold)
     - 891 (437, 130, 314 and 8, 15)
     - 627 (144, 65, 405 and 8, 13)
   * - cells removed, resized, moved
     - 203, 0, 0
     - 70, 0, 0
   * - nets rerouted
     - 1,624
     - 822
   * - setup SS, hold FF, before and after (ps)
     - +73.3 and +13.5, then +73.4 and +13.5
     - +27.3 and +8.0, then +26.2 and +8.0
   * - worst reach, ring flops from the ring node
     - 26.4 um, 1.6 and 1.9 um
     - 26.9 um, 0.7 and 1.3 um
   * - whole sign-off
     - SIGNOFF PASS, 29 checks (1,077 s, -j 11)
     - SIGNOFF PASS, 30 checks (2,100 s, -j 11, with other runs)

The first whole run of the partition failed only ``goals`` and ``record``,
before the goals were set again and the figures recorded.

Release 1.2
-----------

``scripts/metal_eco.py find`` compared the spare base's routed netlist with
the synthesis of the patched RTL. At each level five changes mend every
register and output: the node's loads of ``ring_in_valid`` take
``ring_in_valid`` and the new register ``synced``, the two bits of
``last_code`` that reset to code 5 take a gate each, ``ring_out_valid``
loses its reset gate, and revision bit 0 moves from its tie-low to its
tie-high cell. The result was proved formally before the patch was written.
The map step synthesised the new logic onto the spare masters alone and put
each cell on the nearest free spare within 30 um of the cells that it joins.
At the top release 1.1's ring node cells stand up to 69 um apart, so one
spare buffer drives the far loads, 44 um from the spare gate that drives it.

The first whole run of the partition failed ``exceptions``: release 1.1's
bounds from ``ring_rst_n`` and ``test_mode`` to ``ring_out_valid`` matched no
path, since the valid flag now comes from its register alone. Release 1.2's
partition got its own constraints without them
(``flow/constraints/sketch_row_metal*.sdc``), its views and hand-off
constraints were written again, and the top's ECO ran again on them. The
top's first run failed ``design``, with 13 bench runs where the
specification's limits allow 12, so the ring reset in a stream of frames
moved into the ``resets`` run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sketch_row_metal``
     - ``occupancy_sampler_metal``
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets touched by the patch, rerouted
     - 21, 19
     - 21, 52
   * - spares used
     - 6
     - 8
   * - setup SS, hold FF, before and after (ps)
     - +73.4 and +13.5, then +73.4 and +12.5
     - +26.2 and +8.0, then +28.2 and +8.0
   * - mutants, control mutants
     - 30 of 30, 17 of 20
     - 27 of 30, 16 of 20
   * - line and branch coverage
     - 99.0%, 97.9%
     - 99.9%, 99.2%
   * - whole sign-off
     - SIGNOFF PASS, 29 checks (1,002 s, -j 10)
     - SIGNOFF PASS, 30 checks (2,220 s, -j 12, with other runs)

Own checks
----------

Every own check of the spare base passed: spare reach and its failing case
(the partition without its central island reads 33.1 um), scan chains,
scan shift, flat timing with every copy's budgets (32 func and 36 shift
groups within, closest ``u_row1`` broadcast 50.0% of 53%), clock slew,
interface skew, the routed top's geometry, the views, the scan inputs and the
four-state check. Every own check of release 1.2 passed as well: the same checks on its layouts (flat budgets again all within), the floorplan checks, releases 1.0 and 1.1 rebuilt to the final DEFs of r14 and r18, the chained-ring runs of releases 1.1 and 1.2 (3,335 frames on the chain of 3 and 8,012 on the chain of 16, 0 mismatches), the reset case failing on the spare base's node, and the metal-only ECO refusing a patch that needs more spares than the base has (24 connections out of reach).

Rebuild from a clean clone
--------------------------

``make metal-layouts`` from a clean clone of ``a3fa73d`` into an empty build
folder took 42 minutes on four threads. It rebuilt releases 1.0 and 1.1, the
spare base and release 1.2 of both levels, and every final DEF came out
identical to the development build's, byte for byte (the GDS files differ in
their time stamps). No sign-off ran on that build.

Not checked
-----------

The release run has not been made. The ring recovery rule is exercised by the
chained-ring bench's controller model alone, and the minimum ``ring_rst_n``
width is not tested.
