=============
Release notes
=============

Release 1.3
===========

Release 1.3 is a 750 ps speed grade of release 1.2, for chips that run the
traffic manager at 1.333 GHz. It keeps release 1.2's function, outlines,
pins, pin order and layers, so it drops into the same place on the chip, and
both levels are laid out anew from RTL on all layers at the new period. Its
RTL is release 1.2's patched tree with these patches:

.. list-table::
   :header-rows: 1

   * - Patch
     - Contents
   * - ``eco/r13/10_revision.patch``
     - REVISION 0x1300 (base layers 0x13, metal revision 0)
   * - ``eco/r13/20_slow_id_reset.patch``
     - the minimum tree's held id resets with the core reset, so that a
       four-state unknown start no longer loses probes (run record r24)
   * - ``eco/r13/30_revision_bench.patch``
     - both benches expect 0x1300
   * - ``eco/r13/40_refresh_final.patch``
     - no candidate table refresh starts in the cycle that a slot's final
       request arrives (design review G1, run record r28)
   * - ``eco/r13/50_final_after_queue.patch``
     - the candidate unit pops its taken probes ahead of a waiting final
       table, and no probe launches while a table waits, so that a final
       table no longer makes the minimum tree refuse an uncontended probe
       (design review G8, run record r32)
   * - ``eco/r13/60_flight_limit.patch``
     - probes launch only while fewer than five are in flight, and the
       candidate queue has five places, so the tree takes every probe
       however long the unit holds its pops; an assertion in the tree stops
       a run in which the queue refuses one (design review G8, run record
       r36)
   * - ``eco/r13/70_ring_answer.patch``
     - the ring target registers its answer without the reset and refuses
       it as a whole from one flop that samples the core reset, at both
       levels (design review G12, run record r36)
   * - ``eco/r13/80_sustained_slot_bench.patch``
     - the top bench's ``sustained_slot`` test, one full slot under an
       enqueue every cycle, which ``check-sustained-slot`` runs
   * - ``eco/r13/90_ring_reset_check.patch``
     - the top bench lets the word on ``ring_out`` when a ring reset asserts
       leave at the first falling edge, as the interface allows (design
       review G2)

The constraints are ``flow/constraints/sketch_row_750*.sdc`` and
``occupancy_sampler_750*.sdc``. The core period is 750 ps, and the south
edge keeps the specification's shares of it (events and congestion 337.5 ps,
link response 375 ps, link requests and reports 300 ps). The ring (10 ns and
4.5 ns), the shift period (5 ns), the uncertainties (24 ps setup, 10 ps hold),
the 5% derates (10% on the SRAMs, the register files and the sensor) and the
repair margins (partition 60 ps setup and 12 ps hold, top 5 ps hold) are
release 1.2's, and the top's new routed repair keeps 12 ps of setup. The partition's port budgets were set again for 750 ps, and
the top gained a timing repair on its routed layout, as the partition has
had since release 1.0. Spare islands are planned on each level's first
placement (``scripts/spare_plan.py --unfilled``, ``flow/LEVEL/spares.tcl``),
with the mix of release 1.2, and the spare flip-flops join their domain's
clock tree and scan chain like any other flop.


Status of release 1.3
---------------------

Release 1.3 is commit ``0839967``. Its release run r37 ran ``make signoff``
from a clean clone of that commit on 15 cores and passed every step: both
levels give SIGNOFF PASS and are signed off, and every own check of release
1.3 and every rebuild check of releases 1.0 to 1.2 passed.
``check-release-1.3`` compares later builds with r37's final DEFs
(``runs/r37_defs.sha256``).

Release 1.3 was first released as commit ``d56a0c8`` (release run r30) and
again as ``9a1782b`` (r34), each with the partition signed off and the top at
SIGNOFF OPEN on one run of the bench's ring reset check (design review G2).
``0839967`` adds the flight limit (G8), the ring answer fix (G12) and the
bench's ring reset check of the interface's rule, and r37 laid out both
levels anew.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS, hold at FF (ps)
     - SLVT share
     - Cells
     - Die
     - Limiting paths
   * - ``sketch_row_750``
     - SIGNOFF PASS
     - +22.4, +13.6
     - 22.1%
     - 45,777 after synthesis, 51,656 in the layout
     - 124.416 x 146.340 um (18,207 um2)
     - the broadcast inputs, under their 65% share
   * - ``occupancy_sampler_750``
     - SIGNOFF PASS
     - +17.2, +9.8
     - 11.8%
     - 43,210 after synthesis, 55,951 in the layout
     - 335.232 x 307.530 um (103,094 um2)
     - the link response into the walker (``lnk_rsp_data[0]`` to
       ``send_head_q``)

Setup and hold are the sign-off's, at SS and FF with extracted parasitics,
5% OCV and the specification's uncertainties, and hold at SS is +30.3 ps
in the partition and +27.7 ps at the top. The SLVT shares and the cell
counts of the layouts come from the routed top check. The top's 30 passing
checks include ``frozen`` (ports, pins, pin order and outline equal to
release 1.2's), ``levels``, ``goals``, the bench, coverage, mutants and
gate-level simulation, timing, DRC, LVS and IR drop (VDD 1.21%, VSS 1.27%,
VDDA 0.06%, against 1.5%), and the partition's IR drop is 0.48% against
1.0%. Power on the workload at TT is 409.1 mW for the top with its
partitions and 91.8 mW for one partition. Run record r37 gives every figure
beside r34's.


Partition budgets at 750 ps
---------------------------

The top's wires across the spine take as long at 750 ps as at 800 ps, so
release 1.2's shares of the shorter period left the top too little. Flat
timing of the first 1.3 build put eight func-mode groups over their shares
(run record r27). Each share was set again from the worst copy's use outside
the row in flat timing with room for a rebuild of either level, and the
constraints give the reason for each.

.. list-table:: Func-mode shares of the period outside the partition
   :header-rows: 1

   * - Ports
     - Release 1.2
     - Release 1.3
     - Worst use in flat timing, r29
     - Worst use in flat timing, r37
   * - ``bcast_*`` (in)
     - 53%, least 0
     - 65%, least 3% (22.5 ps)
     - 63.4% (``u_row2``)
     - 59.0% (``u_row3``)
   * - ``result_*`` (out)
     - 42%
     - 52%
     - 48.5% (``u_row1``)
     - 41.7% (``u_row1``)
   * - ``row_ready`` (out)
     - 21%
     - 30%
     - 17.1% (``u_row3``)
     - 21.3% (``u_row1``)
   * - ``scan_out[1:0]`` (out)
     - 71%
     - 78%
     - 71.7% (``u_row0``)
     - 69.9% (``u_row2``)
   * - every other port
     - as release 1.2
     - as release 1.2
     - within its share
     - within its share

With a least input delay of 0 the partition's hold repair padded each
broadcast input with about 150 ps of hold cells at SS. The top never delivers
the broadcast that early, and flat timing now fails any copy whose broadcast
arrives before the 3% that the partition counts on
(``test-flat-least-budget`` shows it failing on a share of 20%).
The shift-mode shares are release 1.2's, with the broadcast's least delay at
0.45% of the shift period, the same 22.5 ps.


Closure
-------

The partition met 750 ps from its first build, and its closest paths are
the broadcast inputs that its new share makes tighter. The top's limiting
paths are the link response into the walker, whose cells were all SLVT
already in the trial of release 1.2 (run r21), and the candidate unit. The
walker's registers that take the link response stand on early clock leaves
south of the spine, 57 ps ahead of the mean arrival that the link response
budget counts from in the second build. The routed repair
(``flow/occupancy_sampler/eco.tcl``) clocks each of them that has less than
12 ps through one buffer where its own paths keep 42 ps, then repairs setup
to that margin and hold, routes the changed nets again and fills the rows.
In the delivered build (r37) each of them had 12 ps already, so the repair
clocked none of them later. No path needed a new pipeline stage, so the event latency and the counter
loop are release 1.2's.

.. list-table:: Builds of release 1.3 (flow timing at SS and FF, ps)
   :header-rows: 1

   * - Build
     - Change
     - Partition
     - Top
   * - 1 (r27)
     - release 1.2's shares
     - +64.8, +13.8
     - +4.6, +7.4; eight groups over their shares in flat timing
   * - 2 (r27)
     - shares for 750 ps
     - +31.8, +13.6
     - -2.6, +8.7 at the link response
   * - 3 (r27)
     - routed repair of the top
     - as build 2
     - +12.9, +9.1
   * - 4 (r29)
     - the refresh fix (G1)
     - as build 2
     - +5.7, +9.2; ``u_row1``'s ready flag at 23.0% of 21% in flat timing
   * - 5 (r29)
     - ready flag share 30%
     - +24.5, +13.7
     - +18.2, +8.1; seven top cells beyond the 30 um spare reach
   * - 6 (r29)
     - the island plan covers the signal pins
     - as build 5
     - +11.8, +8.2; one spine cell at 30.7 um from an island
   * - 7 (r29)
     - the top's island plan aims at 25 um
     - as build 5
     - +15.8, +10.1
   * - 8 (r34)
     - the final table fix (G8)
     - as build 5
     - +15.1, +8.9
   * - 9 (r37)
     - the flight limit (G8) and the ring answer fix (G12)
     - +27.0, +13.8
     - +15.6, +9.8


Spares
------

.. list-table:: Spare islands in the release run r37, the ring node's included
   :header-rows: 1

   * - Level
     - Islands
     - Spare cells
     - Worst reach in the final layout
   * - ``sketch_row_750``
     - 22, aimed at 27 um
     - 288 with their tie cells
     - 27.8 um
   * - ``occupancy_sampler_750``
     - 36, aimed at 25 um
     - 470 with their tie cells
     - 26.2 um

The islands are planned on the free sites of each level's first placement,
the signal pins covered as well, since the scan stage puts the port buffers
beside them. At the top, repair and legalisation moved a spine cell 4 um
after a plan aimed at 27 um (build 6), so the top's plan aims at 25 um. Each
ring island holds its two ring-domain flip-flops within 3 um of the ring
node's flip-flop centroid. No spare is used in release 1.3, and the metal
revision is 0, with each revision bit's tie cells side by side.


Tests of release 1.3
--------------------

Both benches run every run and seed of release 1.2 at the new period, with
REVISION's expected value changed, and the top bench has two more changes:
its ring reset check follows the interface's rule, so that the word on
``ring_out`` when a ring reset asserts may leave at the first falling edge
(design review G2), and a new test, ``sustained_slot``, holds one congested
queue with a full candidate table under an enqueue every cycle. The
sign-off's list of twelve runs is release 1.2's. ``sustained_slot`` runs in
``check-sustained-slot``, seeds 1 to 8 at 750 and 800 ps, since the
sign-off's design check allows twelve runs at most.

In the release run r37 both benches passed all 12 runs in the sign-off and
at gate level. The partition caught 30 of 30 mutants and 17 of 20 in
control, with 99.0% line and 97.9% branch coverage, and the top 27 of 30
and 16 of 20, with 99.9% and 99.2%. The top's workload run gives 2.000
events per cycle with none lost, 1.807 walk cycles per descriptor, an event
latency of 12 cycles and no difference between the near and far pairs.
``check-sustained-slot`` passed 16 of 16 runs with LATENCY_MAX 12.
``check-bench-modes-1.3`` runs the top bench's ``one_flow`` from 16 random
starts and ``contention`` with seeds 1 to 16 in every start mode of the
simulator and of the Verilator build, the plain unknown start included, and
all 132 runs passed.

Beyond the sign-off's seeds, on the RTL of ``0839967`` (run record r36):
LATENCY_MAX is 12 in ``workload`` seeds 1 to 128 and ``sustained_slot``
seeds 1 to 16 at both periods, and the tree refused no probe. On the RTL
before the flight limit, ``sustained_slot`` read 15 to 19 cycles, and
``workload`` read 15 in 1 of seeds 1 to 256 at 750 ps (run records r32 and
r35). ``walk_turnover`` seeds 1 to 16 pass at 750 and 800 ps, which
release 1.2's RTL fails through the refresh fault that release 1.3 fixes
(design review G1, run record r28). ``walk_races`` (7 or 8 of seeds 1 to 64),
``fast_dequeue`` (seeds 27 and 62) and ``contention`` (seed 62 at 750 ps)
fail on their stimulus or reference while the design follows the
specification, and stand as listed misses of the bench (design review G9 to
G11, run record r32).

The ring answer fault (design review G12) is shown by no simulation, so
``check-answer-reset`` reads both levels' synthesized netlists: among the
flops whose outputs the ring node takes as the answer, at most one may have
the synchronised core reset in the cone of its D input. It fails on release
1.3 before the fix, where all 19 of them have it, and passes after it, where
1 of 20 has it (run record r36).

Mutants 8 and 22 of the top, one clock gate's test enable inverted in
``u_row2`` and ``probe_busy[19]`` stuck at 0 in the spine, are caught in r37
by ``workload`` seed 1 and ``walk_turnover`` seed 5, and many other seeds of
those tests let them survive (design review G7).


Hand-off and integration
------------------------

``make handoff`` writes release 1.3 with its notes (REVISION 0x1300, each
level's islands) and the partition's budgets. After the release run r37 it
wrote 35 files with a manifest of ``0839967`` from that run's build, and its
view checks passed. Its constraints of each mode are written on the final
layout's extracted parasitics from the sign-off run, and
``check-handoff-references`` finds their reference pins equal to the
sign-off run's. The integration notes give
what differs from release 1.2 (section Release 1.3): the period, the south
edge's delays, REVISION, the clock insertion delays, and the partition
budgets for flat timing. ``make handoff-1.2`` writes release 1.2.


Not run or not checked in release 1.3
-------------------------------------

* The testbench faults G9 to G11 of other seeds, which stand as listed
  misses, and the G8 and G12 faults in releases 1.0 to 1.2 and in release
  1.3's earlier commits ``d56a0c8`` and ``9a1782b``.
* Mutants 8 and 22 of the top hang on the timing of single seeds (design
  review G7).
* The flight limit's bound was not proved formally; an assertion in the
  minimum tree and the seeds above stand for it, and no test fills an
  eight-entry final table (run record r36).
* The earlier releases' own checks were not run again. Release 1.3 changed
  two scripts that they use, the island planner (``--unfilled``,
  ``--cover-pins``) and the flat timing report (periods read from the
  configuration), both with the released behaviour as their default. In the
  release runs of release 1.3 ``check-release-1.0``, ``-1.1`` and ``-1.2``
  passed, so their final DEFs are as released, and in the development build
  after run r29 the flat report gave release 1.2's verdicts again on its flat
  sessions.
* ``walk_turnover`` on release 1.0's RTL (the fault's code is unchanged since
  1.0, and releases 1.1 and 1.2 fail the same seeds).
* DRC ran on the windows that the sign-off draws, 39 of 195 in the partition
  and 211 of 1,054 at the top (release run r37).


Release 1.2
===========

Release 1.2 makes the block ready for metal-only changes and makes the first
one. Its base layers, the spare base, are release 1.1's logic with a REVISION
register at every node and islands of spare cells at both levels. On those
base layers the ring nodes' resynchronisation after a reset of their
instance (design review E1) is made in metal alone, with the fixes of its
review (code 5 after a ring reset, and ``ring_out_valid`` from its register
alone). REVISION reads 0x1200 on the spare base and 0x1201 on release 1.2.
The interface description gives the new behaviour (section
Resynchronisation after a ring reset) and the register (section Registers),
and the specification the spare mix and the metal-only flow (section Spare
cells and metal revisions).

Releases 1.0 and 1.1 still build as released, and ``make signoff`` checks
their final DEFs against the release runs r14 and r18, and the spare base and
release 1.2 against r20. The changes are
patches applied to copies of the RTL, benches and models:

.. list-table::
   :header-rows: 1

   * - Patch
     - Contents
   * - ``eco/spare/10_revision.patch``
     - REVISION (top 0x04, rows 0x06) with its metal revision cells
   * - ``eco/spare/20_revision_bench.patch``
     - both benches read REVISION
   * - ``eco/metal/10_ring_resync.patch``
     - the ring node's resynchronisation, code 5 after a ring reset,
       ``ring_out_valid`` from its register, metal revision 1
   * - ``eco/metal/20_bench_expectations.patch``
     - both benches expect 0x1201 and code 5
   * - ``eco/metal/30_ring_reset_stream.patch``
     - a reset of the bench's own ring at every word of a streamed frame
   * - ``eco/metal/40_ring_reset_chain.patch``
     - the chained-ring reset case on chains of 3 and 16 instances: the
       first instance, instance 1 or the last reset alone, resets of the
       minimum width, two resets back to back, and every instance reset
       together

The spare base is an all-layer ECO of the release 1.1 databases
(``flow/LEVEL/eco_spare.tcl``). The REVISION read is patched in as release
1.1's ring change was, from the two syntheses, and the islands are placed on
free sites of the routed layout. Release 1.2 is a metal-only ECO of the spare
base (``flow/LEVEL/eco_metal.tcl``, ``scripts/metal_eco.py``). It compares
the spare base's routed netlist with the synthesis of the patched RTL, finds
the nets whose loads must move to new logic and proves the result formally,
maps that logic onto free spares within reach, and routes the changed nets
with every cell and the fill kept. The partition comes first at each step,
and the top is timed with the partition's new views.


Status of release 1.2
---------------------

Release 1.2 is the occupancy sampler at commit ``7384944``. Its release run
r20, one ``make signoff`` from a clean checkout of that commit, gave SIGNOFF
PASS at both levels of the spare base and of release 1.2, and every own
check passed, the spare reach check and the chained-ring reset case among
them. It rebuilt every final DEF of the development build's run r19, and
every figure of its sign-off reports equals r19's, so the figures below hold
for both runs. ``check-release-1.2`` compares later builds with r20's final
DEFs.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict in r20
     - Passed
   * - ``sketch_row_spare``
     - SIGNOFF PASS
     - 29 checks, ``frozen`` and ``goals`` among them
   * - ``occupancy_sampler_spare``
     - SIGNOFF PASS
     - 30 checks, ``frozen``, ``goals`` and ``levels`` among them
   * - ``sketch_row_metal``
     - SIGNOFF PASS
     - 29 checks, ``frozen`` with ``base_layers`` and ``goals`` among them
   * - ``occupancy_sampler_metal``
     - SIGNOFF PASS
     - 30 checks, ``frozen`` with ``base_layers``, ``goals`` and ``levels``
       among them


Frozen figures against their goals
----------------------------------

The spare base's ``[frozen]`` tables start from each level's release 1.1
final DEF and keep the ports, pin shapes and order, the outline, the
placement and the clock tree, with the cells that the REVISION patch removes
and the spare flip-flops that join the clock trees listed under ``except``
(``signoff/LEVEL_spare_except.toml``, written from the stage logs). Release
1.2's tables start from the spare base's final DEF and keep its base layers,
fill included, ports, pins, pin order and outline.

The goals were first set from the plan before the first runs. Three of them
were missed and then set again from the first runs, with the reasons in the
configurations. At the spare base the plan counted 18 and 20 islands and a
REVISION patch of about 40 cells, while the island plan needs 24 and 31
islands for a reach of 27 um with its margin, and the patch method replaces
whole register-input cones, so the REVISION read took the read
multiplexer's cones of 8 bits. At the top of release 1.2 the router moved 31
neighbours to clear its first pass's violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sketch_row_spare``
     - goal
     - ``occupancy_sampler_spare``
     - goal
     - ``sketch_row_metal``
     - goal
     - ``occupancy_sampler_metal``
     - goal
   * - cells added
     - 891
     - at most 950 (first 400)
     - 627
     - at most 700 (first 400)
     - 0
     - 0
     - 0
     - 0
   * - cells removed
     - 203
     - at most 220 (first 60)
     - 70
     - at most 80 (first 60)
     - 0
     - 0
     - 0
     - 0
   * - cells resized
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - cells moved
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - nets rerouted
     - 1,624
     - at most 1,800 (first 400)
     - 822
     - at most 1,000 (first 400)
     - 19
     - at most 40
     - 52
     - at most 60 (first 40)


Slack before and after
----------------------

Sign-off slack in r20, setup at SS and hold at FF, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1
     - Spare base
     - Release 1.2
   * - ``sketch_row``
     - +73.3, +13.5
     - +73.4, +13.5
     - +73.4, +12.5
   * - ``occupancy_sampler``
     - +27.3, +8.0
     - +26.2, +8.0
     - +28.2, +8.0


Spares placed, used and left
----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Spare cells placed
     - Used by release 1.2
     - Left
   * - ``sketch_row``
     - 24 (worst reach 26.4 um)
     - 290 and 24 tie cells
     - 6: two NAND2, a NOR2, an OAI21 and a ring flip-flop in the ring
       island, a NAND2 in ``s21``
     - 284
   * - ``occupancy_sampler``
     - 31 (worst reach 26.9 um)
     - 374 and 31 tie cells
     - 8: an inverter, a NAND2, a NOR2, an OAI21, an XNOR2 and a ring
       flip-flop in the ring island, a buffer in ``s23``, an XNOR2 in ``s24``
     - 366

In the partition the ring island has no NAND2 and no OAI21 left, and in the
top no OAI21 and no XNOR2, so a second fix of the ring node takes those from
the next islands. Each level keeps one free ring-domain flip-flop. The
hand-off notes list every island's place and its free and used cells. At the
top the ring node's cells that release 1.1 added stand up to 69 um apart, so
the spare buffer that drives the far ones stands 44 um from the spare gate
that drives it. Links between two spares may reach 45 um there, while every
spare stays within 30 um of the layout cells that it joins.


Release 1.1
===========

Release 1.1 is the occupancy sampler at commit ``9562ef0``: release 1.0
with one register ring through all 16 instances. The ring header's hop
field is 7 bits (header bits [14:8]) and the register address 8 bits (bits
[7:0]), so a chain of up to 128 nodes gives each node exactly one hop value,
and the chip's 16 instances, 80 nodes, share one ring controller. The seeds
move from 0x100 + i to 0x80 + i. The interface description gives the new
header and map, with what release 1.0 had (section Register ring), and the
integration notes say how the chip chains its instances (section Register
ring).

The change is a functional ECO of the release 1.0 databases. The RTL of
release 1.0 stays locked in ``rtl/``, and its scripts are unchanged, so
``make`` still builds the 1.0 databases. The change itself is a set of
patches in ``eco/``, which ``make`` applies to a copy of ``rtl/``, ``tb/``,
``model/`` and ``models/`` under ``build/eco/tree``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Contents
   * - ``10_ring_address.patch``
     - the ring node: 7-bit hop, 8-bit address placed on the 12-bit register
       bus with its bit 7 on bus bit 8, and the reply's address field
   * - ``20_top_bench.patch``
     - the top's testbench on the new header and map
   * - ``30_row_bench.patch``
     - the partition's testbench on the new header and map, with
       ``row_ready`` checked at its exact edge
   * - ``50_ring_chain.patch``
     - the chained-ring bench of 16 tops

The ECO stages (``flow/LEVEL/eco_ring.tcl``) find nothing by hand. Both
levels are synthesised again from the patched RTL with the release's
settings, and ``scripts/eco_patch.py`` compares the released and the
patched netlists over 1,024 random states of every register, macro and
port. At each level exactly 11 register inputs of the ring node differ
(``addressed``, ``frame_addr[8:7]`` and ``ring_out_data[14:7]``), and the
patch holds the patched netlist's logic cones of them. The stage reads the
level's released final database and its extracted wires, moves those inputs
onto the new cells, removes the released logic left without loads, places
the new cells with every other cell locked, and routes the changed nets
again. The level's own fill, final, views and constraints stages of release
1.0 follow in the ECO folder (``build/LEVEL_eco``). The partition ECO runs
first and its views are written a corner per session; the top ECO is timed
with them.

At the top the ECO also keeps the partition's port budgets (see `Partition
budgets kept at the top`_). Run r16 records the ECO stages and r17 the whole
sign-off runs that preceded the release run.


Verdicts of release 1.1
-----------------------

Both ECO levels are signed off. The release run r18 ran ``make signoff``
once from a clean checkout of ``9562ef0`` into an empty build folder,
with ``--record`` for the sign-off runs (3,954 s on 15 cores): it built the
release 1.0 layouts of both levels, which came out identical to r14's in
their final DEFs, applied the ECO to both, and ran the partition ECO's whole
sign-off, then the top ECO's, then every own check of the ECO layouts, the
chained-ring run among them (run record r18).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict in r18
     - Passed
     - Not applicable
   * - ``sketch_row_eco``
     - SIGNOFF PASS (908 s)
     - 29 checks, ``frozen`` and ``goals`` among them
     - ``antenna``, ``rebuilt``, ``levels``, ``faults``, ``record``
       (written with ``--record``)
   * - ``occupancy_sampler_eco``
     - SIGNOFF PASS (1,548 s)
     - 30 checks, ``frozen``, ``goals`` and ``levels`` among them, the last
       on the partition ECO's run in the same build
     - ``antenna``, ``rebuilt``, ``faults``, ``record`` (written with
       ``--record``)


Frozen figures against their goals
-----------------------------------

Each ECO level's sign-off configuration (``signoff/LEVEL_eco.toml``)
includes the same locked limits as release 1.0 and a ``[frozen]`` table
whose start is that level's release 1.0 final DEF. It keeps the ports, pin
shapes and pin order, the outline, the placement of every cell but those
that the patch removes (listed with their reason in
``signoff/LEVEL_eco_removed.toml``, written from the stage log), and the
clock tree. Its goals were set from the patch's estimate; the top's were
committed before its first ECO run, the partition's after a first trial of
its stage (run record r16).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sketch_row_eco``
     - goal
     - ``occupancy_sampler_eco``
     - goal
   * - cells added
     - 87
     - at most 100
     - 84
     - at most 250
   * - cells removed
     - 33
     - at most 90
     - 28
     - at most 120
   * - cells resized
     - 0
     - 0
     - 28 (threshold swaps)
     - at most 200
   * - cells moved
     - 0
     - 0
     - 0
     - 0
   * - nets rerouted
     - 197
     - at most 270
     - 321
     - at most 800


Slack before and after
----------------------

Sign-off figures of release 1.0 (r14) and 1.1 (r18), with extracted
parasitics and 5% OCV.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sketch_row`` 1.0
     - ``sketch_row_eco``
     - ``occupancy_sampler`` 1.0
     - ``occupancy_sampler_eco``
   * - setup, func, SS
     - +73.3 ps
     - +73.3 ps
     - +26.1 ps
     - +27.3 ps
   * - hold, func, FF
     - +13.5 ps
     - +13.5 ps
     - +8.0 ps
     - +8.0 ps
   * - hold, func, SS
     - +34.2 ps
     - +34.2 ps
     - +24.2 ps
     - +24.2 ps
   * - power on the workload, TT
     - 87.0 mW
     - 87.0 mW
     - 387.5 mW
     - 387.5 mW
   * - IR drop, VDD and VSS
     - 0.45%
     - 0.45%
     - 1.15% and 1.21%
     - 1.15% and 1.21%
   * - mutants, all and control
     - 30 and 17
     - 30 and 17
     - 27 and 15
     - 27 and 16
   * - line and branch coverage
     - 98.9% and 97.8%
     - 98.9% and 97.8%
     - 99.9% and 99.2%
     - 99.9% and 99.2%

The ring logic runs on the 10 ns ring clock, so the patch moves no critical
path. The top's setup slack grew by 1.2 ps with the threshold swaps of the
budget repair.


Partition budgets kept at the top
---------------------------------

In the flat timing of release 1.0 the east copies used more than the
budgets that the partition is signed off against. Flat timing now gives a
verdict for every copy and port group in both modes, and
``make flat-occupancy_sampler`` fails where a use exceeds its budget; it
fails on the release 1.0 layouts on six groups (run r15). The top ECO
repairs the top's own part of those paths before its patch, on the released
extracted wires: it constrains each partition pin to two points of the
period under its share and repairs by threshold swaps that keep every
cell's footprint, so no cell moves (``flow/occupancy_sampler/eco_budgets.tcl``).
28 cells were swapped.

.. list-table:: Use outside the partition in flat timing, release 1.0 (r15) and 1.1 (r18)
   :header-rows: 1

   * - Copy and group
     - Mode
     - Budget
     - 1.0
     - 1.1
   * - ``u_row1`` broadcast
     - func
     - 53%
     - 53.6%
     - 50.2%
   * - ``u_row3`` broadcast
     - func
     - 53%
     - 53.1%
     - 50.4%
   * - ``u_row1`` results
     - func
     - 42%
     - 42.2%
     - 38.5%
   * - ``u_row1`` ``row_ready``
     - func
     - 21%
     - 23.7%
     - 18.8%
   * - ``u_row3`` ``scan_out[0]``
     - func
     - 71%
     - 75.3%
     - 65.8%
   * - ``u_row3`` ``ring_out_*``
     - shift
     - 50% (1.0), 60% (1.1)
     - 55.7%
     - 55.7%

.. code-block:: text

   flat_report: Budgets in func mode: 32 groups within, 0 failed, 12 not judged.
   flat_report: Budgets in shift mode: 36 groups within, 0 failed, 8 not judged.
   flat_report: PASS

In shift mode the top's ring outputs must leave the outside half of the
5 ns shift period (the specification's limit, which the ``sdc`` check
holds), and ``u_row3``'s ring outputs drive them through the top's wire and
output buffer alone. The partition's release 1.0 budget also left 50%
outside its ring outputs, so no top-side repair could keep it. The partition
ECO's configuration and shift constraints leave 60% outside its ring
outputs instead (``flow/constraints/sketch_row_eco_shift.sdc``). This is the
one budget that release 1.1 changes, and it takes the time from the
partition, not from the top.


``row_ready`` in its exact cycle
--------------------------------

The partition testbench of release 1.0 accepted ``row_ready`` one cycle
early, because its normal and coverage builds disagreed by a cycle. The
race was in the testbench: it read the reference model's edge markers in
the same clocked block after calling the model's step method, and the
simulator's normal build moved those plain reads above the call while the
coverage build kept the source order (the two builds' generated code shows
the order). The RTL had no part in it, so the ECO changes no RTL for it. The
patched testbench marks the edges from its own cycle count and calls the
model last, and checks ``row_ready`` at the edges that the interface
description now gives (section Partition ports, rising at edge 130 after the core
reset's release, falling at edge 2 of a clear). Both builds give identical
logs for every run.


Tests of the change
-------------------

The patched testbenches of both levels cover the new header and map: every
register of every node, hops at and beyond the last node, frames back to
back and each refusal code (specification, section Verification). The
chained-ring bench connects 16 patched tops at RTL through ``ring_out`` to
``ring_in``, with all 16 instances whole and their cores idle, and sends 608
frames: it reads every node's ID and a register that no other node has,
writes and reads back a value unique to each hop (THRESHOLD at the tops,
SEED[68] at the rows), and sends hops 80 to 127, which must leave the chain
untaken with their hop less 80. In r18 it passed in about 8 s. On the
release 1.0 RTL the same bench fails with 9,728 mismatches
(``make test-ring-chain``), because the 1.0 node reads its hop from header
bits [14:12], so the first top node takes hops 0 to 15.


Design review of the change
---------------------------

The new header and map were reviewed from the specification and the change
alone, with chains of 1, 2, 15, 16 and 25 instances, the boundary hops,
back-to-back frames across an instance boundary and a ring reset of one
instance in mid-chain (design review, section Release 1.1 ring change). Of
its six findings, the bench patches, the restored reply codes, the rewritten
integration notes and the third-edge reset rule fix four. A ring reset of one
instance alone while frames pass misframes the words that pass through its
nodes, so every ``ring_rst_n`` must come from one source with the ring idle
around the reset; a node that resynchronises itself would add flops and
change the release's scan chains. A 1.0 controller cannot drive a 1.1 chain,
and the ID registers do not tell the releases apart.


Hand-off and continuous integration
-----------------------------------

``make handoff`` writes release 1.1 from the ECO folders: each level's final
database, DEF, GDS and netlist, its abstract, its timing views and
parasitics at each corner, and its constraints of each mode (the partition's
shift constraints are the ECO's own), with the sensor's views and a
manifest. On the build of r18 it wrote 32 files and the manifest (run
``r18``, commit ``9562ef0``), and the view check passed. ``make handoff-1.0`` writes release 1.0 as it was.

CI runs the function checks (design, bench, coverage and mutants) of both
ECO levels on the patched RTL, the four-state check of the patched RTL, the
chained-ring run and its failing run on release 1.0, the ECO patch of both
levels from their two syntheses (which fails on any count of changed inputs
other than the ring node's 11), and, as before, the reference model's tests,
the partition through placement with its floorplan check and equivalence
proof, the top placed against the routed partition with its floorplan
check, the sensor's views, the early checks of both levels and the flat
budget verdict's failing case. It leaves out release 1.0's function and
four-state checks, which ran at its release on the RTL that the lock now
holds. On a clean clone of ``24694d3`` (the release's code, with
documents after it), ``.ci/run`` passed in 747 s on 15 cores.


Not run or not checked in release 1.1
-------------------------------------

* Release 1.0's whole sign-off was not run again. Its layouts rebuild to the
  final DEFs of r14 byte for byte (``check-release-1.0`` in r18), and r14
  passed on them.
* The top ECO's goals were set before its first ECO run; the partition's
  were set from the patch's counts after a first trial of its stage.
* The patch is found by random simulation of the two netlists' next-state
  functions over 1,024 states, not by a proof. The ``equiv`` check of each
  ECO level then proves the final netlist equal to the patched RTL's
  synthesis.
* The partition's and the top's gate-level simulation, mutants and power ran
  on the patched testbenches, whose runs take about 60 s in all at the top,
  against the sign-off's 40 s guide.
* The chained-ring bench holds every core idle and sends no event traffic,
  and draws no refusal code; the instances' own benches cover those.


Release 1.0
===========

Release 1.0 is the occupancy sampler at commit ``9bb2dca``: the partition
``sketch_row`` and the top level ``occupancy_sampler`` routed to GDS with
their views, on the RTL frozen at commit ``79d9eb4``, which no later commit
has changed. It holds the RTL and both testbenches, the constraints of both
modes, the layout flow of both levels, the sign-off configurations, the
recorded sign-off figures and the documents. The databases, GDS, netlists,
parasitics and views are built from it with ``make signoff`` and
``make handoff``, as the integration notes describe (section Views).

**Both levels are signed off.** In the release run r14, one uninterrupted
``make signoff`` from a clean checkout of ``9bb2dca``, the whole sign-off of
the partition and then of the top gave SIGNOFF PASS, and every own check
passed (run record r14). Its layouts are those of run r13, byte for byte in
their DEFs, so the figures below are r13's and r14's alike.


Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict in r14
     - Passed
     - Not applicable
   * - ``sketch_row``
     - SIGNOFF PASS
     - 29 checks, every function, timing, layout, DRC, LVS, power and IR
       check among them, and ``record``
     - ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults``
   * - ``occupancy_sampler``
     - SIGNOFF PASS
     - 30 checks, ``levels`` among them, which read the partition's run in
       the same build, and ``record``
     - ``frozen``, ``antenna``, ``rebuilt``, ``faults``

The ``record`` check of both levels compared each main figure of r14 with
those that r13 wrote (``runs/signoff.csv``, commit ``9bb2dca``) and passed.


How r13 reached the recorded figures
-------------------------------------

Run r13 built both levels from a clean checkout of ``d1583ad`` and ran in
three passes of ``make signoff`` in one build folder, with the sign-off
command on 15 threads. Each later pass reused the layouts of the first.

.. list-table::
   :header-rows: 1

   * - Pass
     - Commit
     - Steps
     - Result
   * - 1
     - ``d1583ad``
     - both levels from RTL to GDS and views (472 s), then the partition's
       whole sign-off (1,041 s)
     - SIGNOFF FAIL on ``record`` alone, then stopped in the top's sign-off
   * - 2
     - ``d1583ad``
     - ``SIGNOFF_FLAGS=--record``, from the partition's whole sign-off on
     - partition SIGNOFF PASS (13 minutes). The top failed ``crossings`` and
       was stopped.
   * - 3
     - ``c608cc1``
     - ``SIGNOFF_FLAGS=--record``, from the top's whole sign-off on
     - top SIGNOFF PASS (1,420 s), all 19 own checks pass,
       ``signoff: PASS`` after 1,785 s

The first pass failed because the recorded figures had been cleared for the
rebuilt layouts, and ``make signoff`` passes no ``--record`` of its own:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sketch_row: run once with --record, and commit it
   SIGNOFF FAIL sketch_row (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The second pass found the rows' core chain inputs unlisted. Their func-mode
setup false path makes them asynchronous inputs to the crossing check:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 112 s
           fail unlisted/func: 4 crossings with no [[crossing]] entry: scan_in[8] (asynchronous) to u_row3.scan_in[0] (core_clk)

Commit ``c608cc1`` lists them as a func-mode crossing of scheme ``other``,
with the reason that no flop takes its scan input while ``scan_en`` is 0,
which the scan input check of the routed netlists proves. In the third pass
the crossing check passed with 8 such crossings listed and not verified by
the check itself, and the scan input check passed on both levels.

.. list-table:: Own checks of the third pass
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan-chain checks, both levels
     - pass
   * - scan shift simulation
     - pass, 10 chains of the top and 2 of the partition, 256 bits compared
       on each
   * - flat timing, top with the four partition copies
     - pass, see `Targets and results`_
   * - flat timing, partition alone
     - pass, setup +63.9 ps at SS, hold +34.4 ps at SS and +13.8 ps at FF
   * - clock slew at every clock pin, each mode and corner
     - pass, worst tree pin 61.6 ps at SS (323,844 readings at the top)
   * - interface skew
     - pass, worst port register 9.6 ps off the mean (top), 5.2 ps
       (partition), limit 30 ps
   * - routed-top geometry
     - pass, channels 10.32 um, utilization 45.0% of the spine's rows
   * - four-state check, both levels
     - pass
   * - views of the sensor and the top
     - pass, 459 pins and 607 pin shapes of the top's abstract where its
       DEF has them
   * - scan input check, both levels
     - pass, each of the rows' core chain inputs reaches one scan input
       pin


Targets and results
-------------------

Every figure is from r13 unless the run column names another. Figures that
rest on the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Sustained events
     - 2 per cycle, no loss
     - 2.000 per cycle, 0 lost
     - ``workload``
   * - Walk rate
     - at most 2 cycles per descriptor
     - 1.797
     - ``workload``
   * - Latency, south edge to four-row minimum
     - at most 14 cycles
     - 12
     - ``workload``
   * - Near and far pair latency difference
     - 0
     - 0
     - ``workload``
   * - Standing flows reported
     - every flow above THRESHOLD
     - all four of ``standing_flow``
     - ``standing_flow``
   * - Counts of a queue that the walk never catches
     - exact from the dequeue of position N - 1 on
     - exact in every row
     - ``fast_dequeue``
   * - Pending-table loss over the service life
     - less than one expected loss
     - 0.08 expected losses at DEPTH 18
     - queue model
   * - Coverage, lines and branches
     - 90% each
     - top 99.9% and 99.2%, partition 98.9% and 97.8% (its own testbench)
     - r13
   * - Mutants caught, all modules
     - 26 of 30
     - 27 of 30 (top), 30 of 30 (partition)
     - r13
   * - Mutants caught, control logic
     - 14 of 20
     - 15 of 20 (top), 17 of 20 and 1 proved equivalent (partition)
     - r13
   * - Partition setup and hold, routed
     - met
     - +73.3 ps at SS, +13.5 ps at FF (+34.2 ps at SS)
     - r13
   * - Top setup and hold, routed
     - met
     - +26.1 ps at SS, +8.0 ps at FF (+24.2 ps at SS)
     - r13
   * - Flat timing of both levels, func
     - met
     - setup +23.9 ps at SS, hold +24.2 ps at SS and +8.1 ps at FF
     - r13
   * - Flat timing of both levels, shift
     - met
     - setup +713.5 ps at SS, hold +24.2 ps at SS and +8.1 ps at FF
     - r13
   * - SLVT share
     - at most 32% per level
     - 14.9% of 50,702 cells (partition), 8.7% of 54,018 (top)
     - r13
   * - Die area
     - at most 18,210 um2 (partition), 103,100 um2 (top)
     - 18,207 um2, 103,094 um2 (335.232 x 307.530 um)
     - r13
   * - Channels between partitions
     - at most 12 um
     - 10.32 um
     - r13
   * - Static IR drop, VDD and VSS
     - 1.0% (partition), 1.5% (top)
     - 0.45% and 0.45% (partition), 1.15% and 1.21% (top, partitions at
       87.0 mW each)
     - r13
   * - Static IR drop, VDDA and VSSA
     - 1.5% of the 2% allowed
     - 0.061% and 0.045%
     - r13
   * - Clock-pin slew at TT
     - at most 60 ps
     - 30.8 ps (partition), 32.4 ps (top)
     - r13
   * - DRC, LVS
     - clean
     - clean at both levels
     - r13
   * - Scan
     - full scan, every chain shifts
     - 10 chains, the shift simulation passes on every chain of both levels
     - r13
   * - Power on the workload at TT (estimate)
     -
     - 87.0 mW per partition on its own testbench, 387.5 mW for the whole
       block with the partitions at that figure
     - r13

The top's hold slack at FF (+8.0 ps) is 3.2 ps below that of r08. The worst
hold path runs between two probe records of the spine and touches no
partition.


Pending rows and listed misses
------------------------------

The pending list is empty at this release, and no check of the two passing
runs failed. No testbench run is a listed miss. All 12 runs of the top's
testbench and all 9 of the partition's pass on the RTL and on the
synthesized and final netlists.

Mutants survive at both levels within the bars. At the top they are numbers
13, 23 and 29 over all modules and 95, 97, 99, 100 and 104 in control logic,
which the mutant notes explain one by one (Mutants, section Top). In the
partition they are the three control mutants at ``bank_table`` line 175 (two
copies) and ``ring_target`` line 61, which no port can show (Mutants, section
Partition).

Flat timing passes, but the top spends more than the partition's share on a
few groups, which the partitions' own slack covers:

.. list-table:: Use outside the partition above its budget, flat timing of r13
   :header-rows: 1

   * - Copy and group
     - Mode
     - Use
     - Budget
   * - ``u_row1``, ``bcast_*``
     - func
     - 428.5 ps (53.6%)
     - 53%
   * - ``u_row3``, ``bcast_*``
     - func
     - 424.8 ps (53.1%)
     - 53%
   * - ``u_row1``, ``result_*``
     - func
     - 337.5 ps (42.2%)
     - 42%
   * - ``u_row1``, ``row_ready``
     - func
     - 189.6 ps (23.7%)
     - 21%
   * - ``u_row3``, ``ring_out_*``
     - shift
     - 3,838.8 ps (76.8%), of which 2.5 ns is the top's own output delay
     - 50%

The broadcast and result groups exceed their budgets by 0.8 to 4.5 ps and
``row_ready`` by 21.6 ps. ``u_row3`` drives the top's ``ring_out`` ports
through no register of the top. The 76.8% in shift mode was read from the
ring reset's path to ``ring_out_valid``, which a max delay of its own bounds.
Run r15 reads the use on clocked paths alone, and gives 55.7%: the top's
2.5 ns output delay, which the specification's limits require, and 285 ps
of the top's wire and buffer, so that the row's share of 2.5 ns outside
cannot be kept. Release 1.1 changes that share (section Release 1.1).


Not run or not checked
----------------------

* DRC ran on the windows that sign-off draws, 39 of 195 in the partition and
  211 of 1,054 at the top.
* LVS traced the metal and vias of the GDS to the cells' pins, because the kit
  has no LVS deck. No device was extracted, the SRAMs and the sensor are black
  boxes, and the top did not look inside the partitions.
* Equivalence was proved with ``scan_en`` and ``test_mode`` at 0 only, and the
  scan outputs were not compared.
* Crossings inside the partitions are checked by the partition's own run and
  not seen at the top. The crossings of the rows' core chain inputs are
  listed with a reason, and the scan input check is their proof.
* The top's IR run counts each partition at the power of the partition's own
  testbench workload, not at that of the top's workload.
* The ``record`` check compared nothing in r13, because both of its passing
  runs wrote the figures. In r14 it compared every main figure and passed.
* Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not timed as a
  mode of its own.
* ``make handoff`` ran on the build of r14 (run name ``r14``, 19 s). It wrote
  the 32 files of both levels and the sensor with their manifest, and the view
  check passed on the copies. ``make ci`` passed on a clean clone of
  ``525bb59``, which adds only documents, in 652 s on 15 cores.
  ``make model`` was not run in this round.


Tools
-----

The synthesis, layout, simulation and equivalence tools that built and checked
this release, with their versions and the steps that each one runs, are listed
in the tools notes (Tools, sections Versions and Steps). The open tools are
the following.

.. list-table::
   :header-rows: 1

   * - Tool
     - Version
     - Used for
   * - ``signoff``
     - 1.6d
     - the whole sign-off of both levels
   * - OpenROAD
     - 26Q2
     - layout pictures and the drop estimate of the top's grid, outside
       ``make signoff``
   * - KLayout
     - 0.30.8
     - the GDS merge
   * - Verilator
     - 5.046
     - simulation in the sign-off command's checks
   * - rumur
     - 2025.02.02
     - the protocol models (``make model``)
   * - Python
     - 3.11.7
     - the project's own checks and the reference model
