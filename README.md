# Occupancy sampler

The occupancy sampler watches up to 32 congested queues of one egress pipe of a 25.6 Tb/s switch's traffic
manager and finds the flows that fill them. It walks each congested queue's descriptor list, keeps a four-row
count-min sketch of cells held per queue and flow, fed by every enqueue and dequeue, and reports each queue's
eight heaviest flows back to the manager. A probe pass reads the live descriptors of counted queues again, so
that a heavy standing flow is compared with THRESHOLD even when its own updates were not sampled. It is built
in ASAP7 at 1.25 GHz (800 ps) as one top level, `occupancy_sampler`, with four hardened copies of one
partition, `sketch_row`, 35 SRAM macros and a thermal and voltage sensor macro. The chip carries 16 instances.
Release 1.3 is a 750 ps (1.333 GHz) grade of the same block in the same outline and pins.

![Top level of release 1.3 after routing](doc/images/top_route_750.png)

The picture is the routed top of release 1.3 from its release run r37: the four partitions as blocks in R0, MY,
MX and R180, the sensor at the centre, the candidate SRAMs north of it, and the spine's logic, spare islands and
power grid between them. Release 1.2's routed top is `doc/images/top_route.png`.

**Release 1.3 (commit `0839967`, release run r37): a 750 ps grade of release 1.2, SIGNOFF PASS at both levels.**
It keeps release 1.2's function, outlines, pins, pin order and layers, with REVISION 0x1300, and both levels are
laid out anew from RTL on all layers at 750 ps, with spare islands planned on each level's first placement (22
in the partition, 36 at the top, the ring node's included). The partition's port budgets were set again for
750 ps, and the top has a timing repair on its routed layout (run records r27 and r29). Its RTL fixes four
faults of release 1.2:

- A candidate table refresh could start in the cycle of its slot's final request and insert a key into the
  freed slot after its end-of-table report (`eco/r13/40_refresh_final.patch`, design review G1).
- The minimum tree could refuse an uncontended probe, so that the event latency reached 15 to 19 cycles against
  the limit of 14, while the candidate unit held its pops for a final table, a refresh read or a victim search.
  Taken probes now go ahead of a waiting final table (`eco/r13/50_final_after_queue.patch`), and probes launch
  only while fewer than five are in flight, into a candidate queue of five places, so every probe in flight has
  a place however long the pops are held (`eco/r13/60_flight_limit.patch`, G8). LATENCY_MAX reads 12 in
  `workload` seeds 1 to 128 and in `sustained_slot` (one full slot under an enqueue every cycle) seeds 1 to 16,
  at 750 and 800 ps (run record r36).
- A ring access answered at the edge where `core_rst_n` asserts could come back with code 0 and mixed data. The
  ring target now registers its answer without the reset and refuses it as a whole from one flop
  (`eco/r13/70_ring_answer.patch`, G12), at both levels.
- The minimum tree's `slow_id`, whose missing reset made the top lose probes from a four-state unknown start
  (r24), now resets (r26).

The top bench's ring reset check follows the interface's rule (`eco/r13/90_ring_reset_check.patch`, G2), and the
hand-off constraints are written on the sign-off run's parasitics, so that their reference pins are the sign-off
run's. The release run r37, `make signoff` from a clean clone of commit `0839967` on 15 cores, passed every
step: the partition gives SIGNOFF PASS with +22.4 ps setup at SS and +13.6 ps hold at FF, and the top SIGNOFF
PASS with +17.2 and +9.8 ps, 12 of 12 bench runs, 27 of 30 and 16 of 20 mutants, 99.9% line and 99.2% branch
coverage, and IR drop VDD 1.21%, VSS 1.27%. Every own check of release 1.3 and the rebuild checks of releases
1.0 to 1.2 passed. `make handoff` then wrote release 1.3 from that run's build with a manifest of `0839967`. The
release notes (section Release 1.3) and run record r37 give every figure. Release 1.3 was released before as
commits `d56a0c8` (r30) and `9a1782b` (r34), with the top SIGNOFF OPEN on the bench's old ring reset check.

**Release 1.2 (commit `7384944`, release run r20): spare cells at both levels, and the single-instance ring
reset fixed in metal only.** The base layers of release 1.2, the spare base, are release 1.1's logic with a REVISION register at every node
(top 0x04, rows 0x06, reading 0x12 in [15:8] and the metal revision in [3:0]) and islands of spare cells (NAND2,
NOR2, inverter, buffer, AOI21, OAI21, XNOR2, AO22 and a `core_clk` scan flip-flop each, two `ring_clk` scan
flip-flops beside each ring node), 24 in the partition and 31 at the top, so that every standard cell lies within
30 um of a complete island. It is an all-layer ECO of the release 1.1 databases (`eco/spare/`). On those base
layers, the ring nodes now resynchronise on their own after a reset of their instance, taking no word as a header
and forwarding nothing until the ring has been idle at their input (design review E1), and they answer code 5
after a ring reset and drive `ring_out_valid` from its register alone (review R3 and R5). That change and metal
revision 1 are made in metal alone on the spare base's spares (`eco/metal/`, `scripts/metal_eco.py`): no cell
is added, removed, resized or moved, and the fill stays. The release run r20, one `make signoff` from a clean
checkout of commit `7384944`, gave SIGNOFF PASS at both levels of the spare base and of release 1.2, and every
own check passed, the spare reach check and the chained-ring reset case among them. It rebuilt the final DEFs of
the development build's run r19 (code of commit `b24c085`) byte for byte, and its sign-off figures equal r19's.
The release notes are in `doc/release.rst`.

After release 1.2 its top testbench was corrected, with no change to the design. The `contention` failures came
from three faults of the bench (run record r23), the lost probes from an unknown start from four-state
pessimism of one shift in the minimum tree, which no start of zeros and ones shows (r24), and `walk_races` now
checks every step of the head lookup window's count (r22). Run r25, `make signoff` from a clean checkout of
commit `2fb356c`, gave SIGNOFF PASS at both levels of the spare base and of release 1.2 with the corrected bench
and every own check passing, and rebuilt every released final DEF byte for byte. A first trial of a 750 ps grade of release
1.2 through global route (r21) met setup at the partition (+67.1 ps) and missed it by 2.1 ps at one candidate
unit path of the top.

Release 1.1 (commit `9562ef0`, release run r18) put one register ring through all 16 instances, as a
functional ECO of release 1.0. Release 1.0 (commit `9bb2dca`, release run r14) was signed off at
both levels; RTL freeze is at commit `79d9eb4` (see the specification, section RTL freeze). `make` still builds
release 1.0, and `make signoff` checks that releases 1.0, 1.1, 1.2 and 1.3 rebuild to their released final
DEFs.

## Targets and results

The rows for release 1.3 come from its release run r37 (commit `0839967`) unless they name another run. The rows
for release 1.2 come from its release run r20 (commit `7384944`), and the other rows from release 1.1's release
run r18 (commit `9562ef0`), whose figures release 1.2 did not move unless its rows say so. The figures that
release 1.1 did not move are those of release 1.0.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, release 1.3 | 750 ps at both levels | partition +22.4 ps setup at SS, +13.6 ps hold at FF; top +17.2 and +9.8 ps | r37 |
| Sign-off, release 1.3 | SIGNOFF PASS | SIGNOFF PASS at both levels (partition 29 checks, top 30), every own check passes | r37 |
| Top bench at 750 ps | every run passes | 12 of 12 runs pass in the sign-off and at gate level; `sustained_slot` 16 of 16 (seeds 1 to 8 at 750 and 800 ps); other seeds of three runs fail on the testbench (G9 to G11) | r37, r32 |
| Mutants and coverage, release 1.3 | 26 of 30 and 14 of 20; 90% each | partition 30 and 17, 99.0% and 97.9%; top 27 and 16, 99.9% and 99.2%; top mutants 8 and 22 hang on single seeds (design review G7) | r37 |
| Partition budgets at the top, release 1.3 | every copy within its budgets | all 32 func and 36 shift groups within; closest `u_row3` broadcast 59.0% of 65% (44.7 ps left) and ring outputs 47.7% of 50%, core scan outputs at most 69.9% of 78%, earliest broadcast 49.5 ps after the mean clock at FF against the 22.5 ps counted on | flat timing, r37 |
| Flat timing, release 1.3 | met in both modes | +10.7 ps setup at SS, +9.8 ps hold at FF in func mode | flat timing, r37 |
| SLVT share, release 1.3 | at most 32% per level | 22.1% (partition), 11.8% (top) | routed top check, r37 |
| Cells after synthesis, release 1.3 | the specification's plan of 44,000 (partition) and 32,000 (top); the sign-off's size check allows 66,000 and 48,000 | 45,547 and 43,162, buffers and ties aside (the top 35% over its plan, within the check); 51,656 and 55,951 in the layouts | r37 |
| Outline, pins and pin order, release 1.3 | release 1.2's | equal to release 1.2's final DEFs at both levels (`frozen` with ports, pins, pin order and outline) | r37 |
| Static IR drop, release 1.3 | 1.0% partition, 1.5% top, 2% VDDA | partition 0.48%; top VDD 1.21%, VSS 1.27%, VDDA 0.06% | r37 |
| Power on the workload at TT, release 1.3 | estimate | 409.1 mW (top with four partitions), 91.8 mW per partition | r37 |
| Spare reach, release 1.3 | every standard cell within 30 um of a complete island | worst 27.8 um (partition, 22 islands), 26.2 um (top, 36 islands) | spare reach check, r37 |
| Workload at 750 ps, release 1.3 | 2 events per cycle, 0 lost, at most 2 walk cycles per descriptor, latency at most 14 cycles, near = far | 2.000, 0 lost, 1.807, LATENCY_MAX 12, difference 0; LATENCY_MAX 12 in `workload` seeds 1 to 128 and `sustained_slot` seeds 1 to 16 at 750 and 800 ps | bench workload, r37; r36 |
| Ring answer at a core reset, release 1.3 | code 1 and no result | at most one answer flop with the core reset in its D cone, both levels (19 of 19 before the fix) | answer reset check, r37; r36 |
| Hand-off constraints, release 1.3 | reference pins of the sign-off run | equal at both levels and modes | hand-off reference check, r37 |
| Unknown start, release 1.3 | no probe lost | 0 lost from the unknown start in `one_flow` and `contention`, every one of 132 runs of every start mode passes | `check-bench-modes-1.3`, r37 |
| Spare reach | every standard cell within 30 um (Manhattan) of a complete island | worst 26.4 um (partition, 24 islands), 26.9 um (top, 31 islands); fails with the central island removed | spare reach check, r20 |
| Ring-domain spares beside the ring node | at least two within 20 um | two at 1.6 and 1.9 um (partition), 0.7 and 1.3 um (top) | spare reach check, r20 |
| E1 fixed in metal only | no cell added, removed, resized or moved; base layers kept | 0, 0, 0, 0 at both levels, `frozen` with `base_layers` passed; nets rerouted 19 (partition) and 52 (top) | r20 |
| Single-instance ring reset | no node acts on a passing word; every frame taken by its node after the reset | chains of 3 and 16 with instance 1 reset at every word pair of a gapless stream: 0 mismatches; the same case fails on release 1.1's node | chained ring, r20 |
| Other ring resets | as above | the first and the last instance reset alone, resets of the two-cycle minimum width, two resets back to back and every instance reset together, on chains of 3 and 16: 0 mismatches; the first and last instance cases fail on release 1.1's node | chained ring, development build after r20 (run record r20) |
| Spare base slack, routed | met | partition +73.4 ps setup at SS, +13.5 ps hold at FF; top +26.2 and +8.0 | r20 |
| Release 1.2 slack, routed | met | partition +73.4 and +12.5 ps; top +28.2 and +8.0 ps | r20 |
| Mutants caught, release 1.2 | 26 of 30, and 14 of 20 in control | partition 30 and 17, top 27 and 16 | r20 |
| Coverage, release 1.2 | 90% each | partition 99.0% and 97.9%, top 99.9% and 99.2% | r20 |
| One ring through all 16 instances | each of 80 nodes at exactly one hop | 16 patched tops in one ring: every hop 0 to 79 taken by its node alone, 80 to 127 untaken; fails on release 1.0 | chained ring, r18 |
| Longest chain | state it | 128 nodes (25 instances) | interface description |
| Sustained events | 2 per cycle, no loss | 2.000 per cycle, 0 lost | bench workload, r18 |
| Walk rate | at most 2 cycles per descriptor | 1.797 (workload) | bench workload, r18 |
| Latency, south edge to four-row minimum | at most 14 cycles | 12 | bench workload, r18 |
| Near and far pair latency difference | 0 | 0 | bench workload, r18 |
| Standing flows reported | every flow above THRESHOLD | all four of `standing_flow` | bench, r18 |
| Pending-table loss over the service life | no loss | 0.08 expected losses at DEPTH 18 (analytic) | queue model |
| Coverage, lines and branches | 90% each | top 99.9% and 99.2%, partition 98.9% and 97.8% | r18 |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 27 and 16, partition 30 and 17 | r18 |
| ECO figures, partition | goals from the patch's estimate | 87 cells added, 33 removed, 0 resized, 0 moved, 197 nets rerouted | r18 |
| ECO figures, top | goals from the patch's estimate | 84 cells added, 28 removed, 28 resized (threshold swaps), 0 moved, 321 nets rerouted | r18 |
| sketch_row setup and hold, routed | met | +73.3 ps at SS, +13.5 ps hold at FF (sign-off; 1.0 the same) | r18 |
| Top setup and hold, routed | met | +27.3 ps setup at SS, +8.0 ps hold at FF (sign-off; 1.0 +26.1 and +8.0) | r18 |
| Partition budgets at the top | every copy within its budgets | all 32 func and 36 shift groups within; closest `u_row1` broadcast 50.2% of 53% | flat timing, r18 |
| SLVT share | at most 32% per level | 14.9% (partition), 8.8% (top, 8.7% in 1.0) | r18 |
| Outline | at most 103,100 um2 (top), 18,210 um2 (partition) | 103,094 um2 (335.2 x 307.5 um), 18,207 um2 (124.4 x 146.3 um) | r18 |
| Channels between partitions | at most 12 um | 10.32 um | r18 |
| Static IR drop | 1.0% partition, 1.5% top, 2% VDDA | 0.45% (partition); top VDD 1.15%, VSS 1.21% with the partitions at their own 87.0 mW, VDDA 0.06% | r18 |
| Power on the workload, TT | estimate | 387.5 mW (top with four partitions), 87.0 mW per partition | r18 |
| DRC, LVS | clean | clean at both levels (sign-off drc and lvs) | r18 |
| Scan | full scan, every chain shifts | 10 chains; the shift simulation passes on every chain of both levels | r18 |

Figures that rest on the typical-only SRAM views are estimates, and so are power and IR drop, which take the
SRAMs and the sensor at the specification's estimates. The bench figures are those that the sign-off command's
bench check read from the workload run.

## What is open

`signoff/pending` is empty: both levels of release 1.3 give SIGNOFF PASS in its release run r37, and every own
check passes. These points stay open or listed in release 1.3:

- `walk_races` (7 or 8 of seeds 1 to 64), `fast_dequeue` (seeds 27 and 62) and `contention` (seed 62 at 750 ps)
  fail on their stimulus or reference while the design follows the specification (design review G9 to G11, run
  record r32). They stand as listed misses of the bench; the sign-off's seeds pass.
- Two of the top's mutants hang on the timing of single seeds: `workload` seed 1 catches number 8 (one clock
  gate's test enable inverted in `u_row2`) and `walk_turnover` seed 5 number 22 (bit 19 of the spine's
  `probe_busy` stuck at 0), while many other seeds of those tests let them survive. Without them the top would
  catch 25 of 30, one short of the specification's 26 (design review G7). More seeds in the sign-off's list
  would be the better test, and its twelve runs are all taken.
- The flight limit's bound (a queue place for each of at most five probes in flight) is argued in the
  specification (sections Probes and minimum tree, Candidate unit) and held by an assertion in the minimum tree
  in every bench run, not proved formally. No test fills an eight-entry final table, and the limit probes 5%
  fewer updates in the workload run than the tree without it (run record r36).
- `sustained_slot` runs in `check-sustained-slot` (seeds 1 to 8 at 750 and 800 ps), outside the sign-off's
  bench list, whose design check allows twelve runs.
- The ring answer fault (design review G12) is shown by no simulation. `check-answer-reset` stands in: it reads
  both levels' synthesized netlists and fails on any answer flop other than one with the synchronised core reset
  in its D cone.
- The partition's broadcast inputs set its worst setup path (+22.4 ps at SS). In flat timing of r37 the closest
  func group is `u_row3`'s broadcast, with 44.7 ps of its 65% left. The top's routed repair may clock the
  walker's link response registers through one buffer each (release notes, section Closure); in r37 it clocked
  none.
- DRC runs on the windows that the sign-off draws: 39 of 195 in the partition and 211 of 1,054 at the top in r37.
- Releases 1.0 to 1.2 carry design review G1, G8 and G12, and release 1.3's earlier commits `d56a0c8` and
  `9a1782b` carry G12 and part of G8. In G1, a refresh of the candidate table that starts in the cycle of its
  slot's final request inserts the freed slot's oldest key after the end-of-table report and leaves the entry
  valid for the next queue that takes the slot; `walk_turnover` fails at 750 ps on release 1.2 (seeds 1, 4, 5,
  7, 14, 15 and 16 of 1 to 16) and at 800 ps with seeds 39 and 45 (run records r26 and r28).

Further points, of earlier releases or of every release:

- Three goals of release 1.2 were missed at the first runs and set again from them, each with its reason in the
  configuration (release notes, section Frozen figures against their goals): the spare base's cells added,
  cells removed and nets rerouted at both levels, since the island plan needs more islands than the estimate
  and the REVISION patch replaces the read multiplexer's cones of 8 bits (437 cells in the partition, 144 at the
  top), and the top's nets rerouted in metal (52 against 40). A REVISION patch found as the metal-only ECO finds
  its patches would need a few cells.
- At the top, links between two spares may reach 45 um, since release 1.1's ring node cells stand up to 69 um
  apart; every spare stays within 30 um of the layout cells that it joins.
- The ring recovery that release 1.2 gives the controller (go back to the frame whose outcome was lost, one
  CONTROL write in flight) is modelled by the chained-ring bench's controller, not by any design. After a reset
  of one instance each of its five nodes answers code 5, so on the chain of 16 each reset cost 2 to 5 go-backs
  and 66 to 768 frames sent again. The chained-ring bench also resets the first and the last instance alone,
  holds resets for exactly the minimum `ring_rst_n` width of two ring cycles, resets one instance twice back to
  back and resets every instance together. After a reset of every instance all 80 nodes answer code 5, and on
  the chain of 16 each such reset cost 6 to 17 go-backs and 754 to 2,260 frames sent again. No bench drives a
  pulse shorter than two ring cycles (review R8), which is left to the rule.
- In releases 1.0 to 1.2, from an unknown start in the simulator's four-state mode the top's bench loses probes in 10 of its 12 runs,
  and no start of zeros and ones loses one (run record r24). The minimum tree's `slow_id` has no reset, because
  `slow_valid` qualifies it, and `candidates = done & ~({..., slow_valid} << slow_id)` reads it through a shift.
  A shift by an unknown amount is unknown in every bit, so `slow_load` stays unknown, the slow path never loads
  and each probe that completes through it is counted lost when its id returns. Silicon takes 0 or 1 there, and
  with `slow_id` forced to each of its 16 values, or the minimum tree started in two states, every run passes.
  The smallest case is four lines (r24), and it behaves the same in Icarus Verilog. Release 1.3 resets
  `slow_id`, and `make check-bench-modes-1.3`, part of `make signoff`, passes every start mode there, the
  unknown start included (r26). `make check-bench-modes`, part of `make signoff-1.2`, runs release 1.2 with the
  unknown start as this listed miss.
- The partition's bench draws two values from one random source in one call in six places, so the simulator
  and the sign-off's Verilator build give it different stimulus (r23). Its runs pass in both.
- A controller written for release 1.0 cannot drive a 1.1 or 1.2 chain. From release 1.2 REVISION tells the
  releases apart (design review E5, closed), and a 1.0 or 1.1 block answers its address with code 3.
- In shift mode the partition ECO leaves 60% of the period outside its ring outputs, where release 1.0 left 50%,
  because the specification's limits give the top's ring outputs half the shift period outside and `u_row3`'s
  ring outputs drive them. This is the one budget that release 1.1 changes; every other group is kept by the top.
- Walks of queues shorter than 7 packets take more than 2 cycles per descriptor. A queue dequeued more often
  than about once in 7 cycles is not reached by the re-lookup, and one dequeued at least once in 9 cycles not by
  the probe pass; its counts become exact
  only after its packets from before the head response have left (specification, section Queues that drain
  faster than the walk), which the `fast_dequeue` run checks.
- The top's testbench cannot observe a single partition's result ports, because the sign-off refuses a bench
  that reaches inside the design. It gives each row flows on counters of their own instead. Three top mutants
  and four top control mutants survive, and three partition control mutants, each with its reason in
  `doc/mutants.rst`.
- Weaknesses found and not covered by a test: `test_mode` at 1 corrupts pending entries, because the clock gates
  then also open their load enables, and the benches hold it only around a reset; no capture mode (`test_mode` 1,
  `scan_en` 0) is timed; the directed runs draw keys from 64 values; the probe pass takes up to one probe in
  eight from sampled probes; release 1.1's chained-ring bench holds every core idle (release 1.2's draws every
  refusal code across an instance boundary); the top's testbench runs take 106 s in all (r37) against the
  sign-off's 40 s guide.
- The patches of release 1.1 and of the spare base are found by random simulation of the released and patched
  netlists (1,024 states, and 40 rounds of them for REVISION), not by a proof; the metal-only patch is proved
  formally before it is written. The `equiv` check of each ECO level proves the final netlist equal to the
  patched RTL's synthesis.
- The scan input check, which proves the top's func-mode false path on the rows' core chain inputs, follows
  scan enables only through buffers and inverters, so a scan enable through other logic fails it rather than
  being evaluated.
- The layout flow's extraction gives about 10% more wire capacitance than the sign-off's, which leaves the
  flow a few ps pessimistic at setup (see the timing correlation notes).
- The SRAM views are typical only, so memory timing and power are estimates.

The partition testbench's `row_ready` allowance of release 1.0 is gone: its cause was a race in the testbench,
whose normal and coverage builds ordered a method call and two reads differently, and the patched testbench
checks the flag at its exact edge in both builds (release notes, section `row_ready` in its exact cycle).

The design review table is in `doc/design_review.rst`, and every run is recorded in `runs/`.

## Building and testing

The test command, which CI runs, is

    make -j 4 ci

It checks release 1.3, the delivered 750 ps grade, in every step that has a release to choose, and keeps the
steps of releases 1.1 and 1.2 that no other target of CI repeats:

| Release | Steps of CI |
|---|---|
| 1.3, patched RTL | the sign-off command's function checks (design description, bench, coverage and mutants) of both levels, and the four-state check |
| 1.3, layout at 750 ps | the partition from the patched RTL through its first placement (`build/sketch_row_750/pre`) with its floorplan and scan check, the equivalence proof of that placement against the patched RTL, the partition on to its routed views and the top through its first placement against them with its floorplan check (also run on a bad placement, which it must fail), and the early sign-off of both levels on their first placements with `signoff/sketch_row_750.toml` and `signoff/occupancy_sampler_750.toml`, into `build/signoff/LEVEL_750.early`, and the answer reset check on both levels' syntheses |
| 1.3, own bench runs | `sustained_slot` with seeds 1 to 8 at 750 and 800 ps (`check-sustained-slot`), outside the sign-off's list of twelve runs |
| 1.1 and 1.2 | the chained-ring runs (every reset case on the chain of 3, and instance 1 on the chain of 16) with the reset cases of the first instance, instance 1 and the last that must fail on the spare base's ring node, and the ring patch of both release 1.1 levels and the REVISION patch of both spare base levels from their syntheses |
| 1.0 | the synthesis of both levels, which those patches start from, and the partition's layout through its views, whose pin directions the top's patches read |
| every release | the reference model's tests, the sensor's views against its data sheet, and three checks on committed bad cases, which they must fail: the flat budget verdict on a case from release 1.0's flat timing, the answer reset check and the hand-off reference check |

Both function checks of release 1.3 end SIGNOFF PARTIAL, since they leave the layout checks out, with every
function check passing. The function and four-state checks of releases 1.0 to 1.2 and of the spare
base are left out, since they ran at their sign-off on RTL that `rtl/` and the patches now hold. Release 1.0's
placement, floorplan, equivalence and early checks are left out as well, and `make signoff-1.2` still runs its
floorplan checks.

The function checks run beside the layout flow on every core of the machine (`SIGNOFF_CORES`, `nproc` by
default), while the layout flow keeps four threads so that its results repeat. CI's jobs run in four groups, each
in a make of its own: release 1.3's layout with the checks that read it, the top's function check, the syntheses
and patches of releases 1.0 to 1.2, and the simulations with the partition's function check. Make starts a ready
job only when its walk of the goals comes round to it, so when all of them were goals of one make, each layout
stage waited minutes behind the simulations. The two groups with layout stages are the longest paths, and each
runs two jobs of its own, so up to six jobs run at once. On a clean clone of commit `01713b2`, `.ci/run` passed
in 13 minutes. On a clean clone of `2c1f349` it passed in 22 minutes while the release run r37 ran the
partition's whole sign-off beside it on every core. The CI of release 1.2 took 16 minutes.

Each of the project's own checks was seen to fail on a bad input once, as run records r09 and r36 show, and its
`test-*` target repeats that run.

### Sign-off

The design is signed off by

    make signoff

It rebuilds releases 1.0, 1.1 and 1.2 as `make signoff-1.2` does (release 1.0 from RTL, the release 1.1 ring ECO,
the spare base and the metal-only release 1.2), and builds release 1.3 anew from RTL at 750 ps
(`make r13-layouts`: `build/sketch_row_750` and `build/occupancy_sampler_750`, with the floorplan, grid and
first placement in each level's `pre/`, then the spare islands, scan, the clock trees, repair, routing, the
routed repair, fill, final reports, GDS, views and the constraints of each mode), the partition first. It then
runs in sequence:

1. release 1.3's whole sign-off, the partition's into `build/signoff/sketch_row_750`, where the top's `levels`,
   power and IR checks read it, then the top's,
2. the project's own checks of release 1.3: scan-chain checks of both levels, scan shift simulation through
   every chain, the four-state simulation of the patched RTL, flat timing with the verdict on every copy's
   budgets (and its failing case on the broadcast's least delay), clock slew at every pin of each clock tree at
   each corner and mode, interface skew, the routed-top geometry with utilization, channels and the SLVT share
   of both levels, the views, the scan input check, the spare reach check of each level, the floorplan checks
   of both first placements, the hand-off constraints' reference pins against the sign-off run's at both levels
   and modes, the answer reset check of both levels' syntheses, the failing cases of those two checks, and
   `sustained_slot` over seeds 1 to 8 at 750 and 800 ps,
3. the checks that releases 1.0, 1.1, 1.2 and 1.3 rebuilt to the final DEFs of their release runs r14, r18, r20
   and r37, the sensor's views, the failing case of the reach check, and the top's bench in every start mode on
   release 1.3 (`check-bench-modes-1.3`, run record r26).

Every step runs even where an earlier one failed, except that nothing runs after a failed build. The last lines
list each step's verdict, which `build/signoff/summary.tsv` also holds, and the target fails unless every level
gives SIGNOFF PASS and every own check passes. The release run r37, on 15 cores and with CI beside it for part
of the time, passed every step in 2 h 18 min: 10 minutes for the release 1.0 builds, 6 for the release 1.1 ECO,
9 for the spare base, 16 for release 1.2, 15 for both levels of release 1.3 on four threads, 28 and 34 minutes
for the whole sign-offs of release 1.3 (partition, then top), 15 for the 30 own checks and 6 for the start-mode
check. r37 left out `check-release-1.3`, since its own final DEFs were not yet recorded; the check passed in
r37's build folder afterwards. In run r25 `make signoff` of release 1.2 took 3 h 43 min, most of it in the whole
sign-offs of its four levels. Set `SIGNOFF_CORES` for the sign-off runs, `SIGNOFF_FLAGS=--record` after a
change that moves the recorded figures, and `SIGNOFF_LOCK` to a lock file when only one whole sign-off may run on the machine at a time. The sign-off
configurations read the layouts under `build/`, so you must keep `BUILD` at its default (`build` may be a link).
`make signoff-1.2`, `make signoff-1.1` and `make signoff-1.0` run the sign-off of releases 1.2, 1.1 and 1.0 as
they were released.

### Hand-off

    make handoff

builds what is missing and writes release 1.3 to `build/handoff/`, from its layouts, with a folder for each
level, one for the sensor and the hand-off notes (`make handoff-1.2`, `make handoff-1.1` and `make handoff-1.0`
write the earlier releases from their own layouts):

| Files | Contents |
|---|---|
| `LEVEL.odb`, `LEVEL.def`, `LEVEL.gds`, `LEVEL.v` | final database, DEF, GDS and netlist |
| `LEVEL.lef`, `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | abstract and timing views |
| `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef` | parasitics of each corner |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | constraints of each mode, as plain SDC written from the final layout with the sign-off run's extracted parasitics, so that each port budget counts from the sign-off run's reference register (release 1.3; `check-handoff-references` compares them) |
| `sketch_row/budgets/` | the partition's port budgets, as its constraints and sign-off configuration hold them (release 1.3) |
| `pvt_sensor/` | the sensor's LEF, Liberty at ss, tt and ff, netlist stub and simulation model |
| `NOTES.rst` | REVISION's value, each level's spare islands with their places and their free and used cells, and how to run the next metal-only change |
| `manifest.tsv` | every file with its sha256 and size, the stage log that made it, the commit and the run name |

The manifest refuses a checkout with local changes, because it names the commit. `HANDOFF_RUN` names the run
(by default `handoff-` and the UTC time). The view check then reads the top's abstract against its DEF and the
sensor's views against the data sheet figures of the specification. After the release run r37, `make handoff`
in its clone wrote 35 files with a manifest of commit `0839967`, and the view check passed (run record r37).
The release 1.3 hand-off constraints need the sign-off run's outputs, so `make handoff` of release 1.3 follows
`make signoff`.

### Other targets

`make synth-LEVEL`, `make place-sketch_row`, `make views-LEVEL`, `make gds-occupancy_sampler` (both levels to
GDS), `make image-routed-occupancy_sampler`, `make flat-occupancy_sampler`, `make scan-shift-occupancy_sampler`,
`make check-route-occupancy_sampler`, `make check-views-occupancy_sampler` and `make model` (reference, queue
and protocol models, outside CI). The whole sign-off of one level is `make signoff-LEVEL`, and of an ECO level
`make signoff-LEVEL_eco`. `make eco-tree` writes the patched copy, `make ring-eco-LEVEL` runs a level's ECO to
its final database, `make layout-LEVEL-eco` adds its GDS and views, `make ring-chain` runs the chained-ring bench,
and `make eco-CHECK` runs one of the release's own checks on the ECO layouts. For release 1.2, `make spare-tree`
and `make metal-tree` write the patched copies, `make layout-LEVEL-spare` and `make layout-LEVEL-metal` build a
level's spare base and release 1.2, `make metal-patch-LEVEL` runs the metal-only patch alone, `make
check-spares-LEVEL-spare` (or `-metal`) runs the reach check, `make spare-CHECK` and `make metal-CHECK` run one
of the release's own checks on those layouts, `make ring-chain-1.2` runs every chained-ring reset case (`make ring-chain-1.2-ci` the shorter set of CI), and `make
test-metal-eco-refuses` and `make test-check-spares` show the metal-only ECO and the reach check failing on bad
cases. `make test-walk-window` runs the top's `walk_races` in Verilator, as the sign-off's bench check does, on
release 1.2, which must pass, and on five copies of it with one wrong step of the head lookup window's count,
each of which must fail on its lookup window check (run record r22). `make
eco-budgets-trial` runs the top's budget repair on a copy of the routed top (`BUDGET_FROM`, `BUDGET_SPEF`), and
`make eco-budgets-flat` times its result flat. `make test-flat-budgets`, part of CI, shows the flat budget
verdict failing on a committed case.
For release 1.3, `make r13-tree` writes the patched copy, `make layout-LEVEL-750` builds a level,
`make 750-CHECK` runs one of the release's own checks on its layouts, `make check-spares-LEVEL-750` and
`make check-floorplan-LEVEL-750` run its reach and floorplan checks, `make place-sketch_row-750` gives the
partition's first placement with its cell counts, `make equiv-sketch_row-750` proves that placement equal to the
patched RTL, `make early-LEVEL-750` runs the early sign-off of a level's first placement, `make
test-check-top-floorplan-750` shows the top's floorplan check failing on a bad copy of its first placement, `make
path-classes-750` reports the paths by class on both levels' global routes, and `make
image-routed-occupancy_sampler-750` draws the routed top.
`make trial-750` synthesises release 1.2's RTL for a 750 ps core clock and takes both levels through global route
on the released floorplans and stage scripts, into `build/trial750/` (run record r21). `make trial-PS
TRIAL_PERIOD_PS=PS` tries another period.

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst` with their versions, OpenROAD,
Verilator, KLayout, rumur (for `make model`) and Python 3.11 with pytest. The ASAP7 platform is read from
`$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, locked, one module per file; `rtl/lib/` holds the SRAM, clock gate and synchroniser wrappers |
| `eco/` | the release 1.1 change as patches to a copy of `rtl/`, `tb/`, `model/` and `models/`; `eco/spare/`, `eco/metal/` and `eco/r13/` hold those of the spare base, release 1.2 and release 1.3; `eco/proposed/60_flight_limit.patch`, a first form of the flight limit that release 1.3 replaced, is applied by no target and runs on the tree of commit `2454e39` (run record r35) |
| `models/`, `views/` | simulation models of the macros, and the sensor's LEF, Liberty and netlist stub |
| `tb/` | the self-checking testbenches of both levels and the four-state check, as in release 1.0 |
| `model/` | reference model, pending-table queue model, Murphi models |
| `flow/` | constraints by level and mode, the layout and ECO scripts of each level, and the flat timing session |
| `tools/` | everything that names the team's own tools |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and the recorded sign-off figures |
| `scripts/` | the project's own checks |
