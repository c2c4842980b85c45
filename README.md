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

The picture is the routed top of release 1.3 (release run r34): the four partitions as
blocks in R0, MY, MX and R180, the sensor at the centre, the candidate SRAMs north of it, and the spine's
logic, spare islands and power grid between them. Release 1.2's routed top is `doc/images/top_route.png`.

**Release 1.3 (commit `0839967`, release run r37): SIGNOFF PASS at both levels.** `make signoff` from a clean
clone of `0839967` passed every step: partition +22.4 ps setup at SS and +13.6 ps hold at FF, top +17.2 and
+9.8 ps, top mutants 27 of 30 and 16 of 20, coverage 99.9% and 99.2%, IR drop VDD 1.21%, VSS 1.27%. It adds a
candidate queue place for every probe in flight (`eco/r13/60_flight_limit.patch`, LATENCY_MAX 12 in
`sustained_slot` and `workload`, run record r36), the ring target's answer through one reset flop
(`eco/r13/70_ring_answer.patch`), the `sustained_slot` test and the ring reset check of the interface's rule, and
hand-off constraints whose reference pins equal the sign-off run's. `eco/proposed/60_flight_limit.patch` (run
record r35, commit `2454e39`) is superseded and applied by no target. The sections below still give r34's figures
where not yet updated; r37's figures are in `build/signoff/*/report.json` of that run and `runs/signoff.csv`.

**Release 1.3 (commit `9a1782b`, release run r34): a 750 ps grade of release 1.2.** It keeps release 1.2's
function, outlines, pins, pin order and layers, with REVISION 0x1300, and both levels are laid out anew from RTL
on all layers at 750 ps, with spare islands planned on each level's first placement (22 in the partition, 37
at the top). The partition's port budgets were set again for 750 ps, and the top gained a timing repair on its
routed layout (run records r27 and r29). Two faults of release 1.2 showed in release 1.3's runs and are fixed
in its RTL. A candidate table refresh could start in the cycle of its slot's final request and insert a key
into the freed slot after its end-of-table report (`eco/r13/40_refresh_final.patch`, design review G1, r28).
The candidate unit held its queue for a freed slot's final table, so the minimum tree could refuse an
uncontended probe, whose latency then reached 15 cycles against the limit of 14
(`eco/r13/50_final_after_queue.patch`, G8, r32). A refresh read can still do so, in 1 of 256 `workload` seeds
at 750 ps (What is open). The minimum tree's `slow_id`, whose missing reset made the top
lose probes from a four-state unknown start (r24), now resets (r26). The release run r34, `make signoff` from a
clean checkout of commit `9a1782b`, took 1 h 13 min on 15 cores. The partition gives SIGNOFF PASS (+28.7 ps
setup at SS, +13.6 ps hold at FF) and is signed off. The top gives SIGNOFF OPEN (+17.8 and +8.7 ps) and is not
signed off: 26 of its checks pass, and its bench, coverage, mutant and gate-level checks stand open on one run
of the locked testbench, which fails on release 1.2's RTL as well (What is open). Every other step of the run
passed, the own checks of release 1.3 and the rebuild checks of releases 1.0 to 1.2 among them. The first
release of 1.3, commit `d56a0c8` (release run r30), had the same verdicts without the G8 fix, and its
partition's final DEF is the one that r34 rebuilt. The release notes (section Release 1.3) give every figure.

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
checks every step of the head lookup window's count (r22). The latest `make signoff`, run r25 from a clean
checkout of commit `2fb356c`, gave SIGNOFF PASS at both levels of the spare base and of release 1.2 with every
own check passing, and rebuilt every released final DEF byte for byte. A first trial of a 750 ps grade of release
1.2 through global route (r21) met setup at the partition (+67.1 ps) and missed it by 2.1 ps at one candidate
unit path of the top.

Release 1.1 (commit `9562ef0`, release run r18) put one register ring through all 16 instances, as a
functional ECO of release 1.0. Release 1.0 (commit `9bb2dca`, release run r14) was signed off at
both levels; RTL freeze is at commit `79d9eb4` (see the specification, section RTL freeze). `make` still builds
release 1.0, and `make signoff` checks that releases 1.0, 1.1, 1.2 and 1.3 rebuild to their released final
DEFs.

## Targets and results

The rows for release 1.3 come from its release run r34 (commit `9a1782b`) unless they name another run. The rows for release 1.2 come from its release run r20 (commit `7384944`), and the other rows from
release 1.1's release run r18 (commit `9562ef0`), whose figures release 1.2 did not move unless its rows say so.
The figures that release 1.1 did not move are those of release 1.0.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, release 1.3 | 750 ps at both levels | partition +28.7 ps setup at SS, +13.6 ps hold at FF; top +17.8 and +8.7 ps | r34 |
| Sign-off, release 1.3 | SIGNOFF PASS | partition SIGNOFF PASS; top SIGNOFF OPEN, 26 checks pass, 4 open on one bench run (What is open) | r34 |
| Top bench at 750 ps | every run passes | 11 of 12 runs pass in the sign-off and at gate level; `resets` seed 7 fails on the locked bench's ring reset check (design review G2, pending); `walk_turnover` seeds 1 to 16 pass after the refresh fix (G1); other seeds of three runs fail on the testbench (G9 to G11) | r34, r32 |
| Mutants and coverage, release 1.3 | 26 of 30 and 14 of 20; 90% each | partition 30 and 17, 99.0% and 97.9%; top not measured, since the sign-off takes them only from a bench whose every run passes (G2) | r34 |
| Top mutants and coverage with the G2 check changed, release 1.3 (a copy, not the sign-off) | 26 of 30 and 14 of 20; 90% each | 27 of 30 and 16 of 20, 99.9% and 99.2% with the final table patch (G8); 25 of 30 without it, where mutants 8 and 22 escape the sign-off's seeds (design review G7) | r33, r31 |
| Partition budgets at the top, release 1.3 | every copy within its budgets | all 32 func and 36 shift groups within; closest `u_row0` core scan output 77.8% of 78% (1.3 ps left) and broadcast 59.9% of 65%, earliest broadcast 48.6 ps after the mean clock at FF against the 22.5 ps counted on | flat timing, r34 |
| Flat timing, release 1.3 | met in both modes | +8.7 ps setup at SS, +8.9 ps hold at FF in func mode | flat timing, r34 |
| SLVT share, release 1.3 | at most 32% per level | 18.2% (partition), 11.6% (top) | routed top check, r34 |
| Outline, pins and pin order, release 1.3 | release 1.2's | equal to release 1.2's final DEFs at both levels (`frozen` with ports, pins, pin order and outline) | r34 |
| Static IR drop, release 1.3 | 1.0% partition, 1.5% top, 2% VDDA | partition 0.45%; top VDD 1.21%, VSS 1.28%, VDDA 0.06% | r34 |
| Spare reach, release 1.3 | every standard cell within 30 um of a complete island | worst 26.8 um (partition, 22 islands), 27.9 um (top, 37 islands) | spare reach check, r34 |
| Workload at 750 ps, release 1.3 | 2 events per cycle, 0 lost, at most 2 walk cycles per descriptor, latency at most 14 cycles, near = far | 2.000, 0 lost, 1.807, 12 cycles, difference 0; after the G8 fix LATENCY_MAX is 12 in `workload` seeds 1 to 256 at 800 ps and in all but seed 87 at 750 ps, which reads 15 (G8, open in part) | bench workload, r34, r32 |
| Unknown start, release 1.3 | no probe lost | 0 lost from the unknown start in `one_flow` and `contention`, every one of 132 runs passes | r26 |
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

`signoff/pending` holds four rows, all of release 1.3's top and all from one run of the locked testbench:

- The top bench's `resets` run with seed 7 fails at 750 ps on its check that `ring_out_valid` is low at every
  falling `ring_clk` edge of a ring reset. The bench asserts the reset 0 to 9.9 ns after a falling edge, and
  `ring_out_valid` comes from its register alone and falls at the first rising edge in reset, so that the word
  on `ring_out` when the reset asserts leaves whole, as the interface description says (design review R5). A
  reset asserted in the second half of a cycle leaves that word at the next falling edge. Release 1.2's own
  bench build fails `resets` seeds 2 to 6 and 8 to 11 of 1 to 12 in the same way at 800 ps, and seed 7 passed
  there by its draw. The design keeps R5's behaviour (design review G2). The same run fails the gate-level
  check, and the sign-off takes coverage and mutants only from a bench whose every run passes, so the top's
  coverage and mutants of release 1.3 are not measured. The testbench is locked for this release.
- On a copy of release 1.3's tree whose bench lets that leaving word pass, every bench run passes, with 99.9%
  line and 99.2% branch coverage and 16 of 20 control mutants. Over all modules the top catches 27 of 30 mutants
  with the final table patch below (run record r33), and 25 of 30 without it, one short of the specification's
  26 (r31). The patch moves the probes' timing so that `workload` seed 1 catches mutant 8 (one clock gate's test
  enable inverted in `u_row2`) and `walk_turnover` seed 5 catches mutant 22 (bit 19 of the spine's `probe_busy`
  stuck at 0). Without the patch many other seeds of those tests and of `overflow` catch them, and the sign-off's
  seeds do not (design review G7). Both the G2 check and more seeds are changes to the testbench, which this
  release's lock rules out.

A sweep of the top's testbench over seeds 1 to 64 at 750 and 800 ps, and some tests further (run record r32),
found one fault of the design and three of the testbench, each also in release 1.2:

- The candidate unit held its queue for a freed slot's final table while probes in flight kept arriving, so the
  minimum tree refused an uncontended probe and LATENCY_MAX read 15 cycles against 14 (`workload` seed 17 at
  750 ps, seed 10 at 800 ps; design review G8). `eco/r13/50_final_after_queue.patch` (commit `9a1782b`) pops
  the taken probes first and holds launches while a table waits. Of `workload` seeds 1 to 256 at 750 and
  800 ps, 6 failed before the patch and 1 after it: seed 87 at 750 ps still reads 15 cycles, from a refresh read
  that held the pops while probes in flight filled the queue. That part of G8 is open in release 1.3. A limit
  of five probes in flight (`eco/proposed/60_flight_limit.patch`, run record r35) removes it in all 512 runs,
  but the top was not laid out or signed off with it, so it is not applied. Releases 1.0 to 1.2 and release
  1.3's first release commit `d56a0c8` carry the whole fault.
- `walk_races` (7 or 8 seeds of 64), `fast_dequeue` (seeds 27 and 62) and `contention` (seed 62 at 750 ps) fail
  on their stimulus or reference while the design follows the specification (design review G9 to G11). The
  testbench is locked for this release, so they stand as listed misses; the sign-off's seeds pass.

Release 1.3 is otherwise open in these points:

- The release run r34 ended `signoff: FAIL` on the top's sign-off alone, for the pending rows above, as r30
  did. The top of release 1.3 is therefore not signed off, while its partition is.
- Releases 1.0 to 1.2 carry design review G1. A refresh of the candidate table that starts in the cycle of its
  slot's final request reads the freed slot's oldest key, inserts it after the end-of-table report, and leaves
  the entry valid for the next queue that takes the slot. Their benches pass at 800 ps with their sign-off
  seeds, and `walk_turnover` fails at 750 ps (seeds 1, 4, 5, 7, 14, 15 and 16 of 1 to 16) and at 800 ps with
  seeds 39 and 45 (run records r26 and r28). Release 1.3 fixes it.
- The partition's broadcast inputs set its worst setup path (+28.7 ps at SS). In flat timing of r34 the
  closest group is `u_row0`'s core scan output, with 1.3 ps of its 78% left, and the broadcasts keep at least
  38 ps of their 65%. The top's routed repair clocks the walker's link response registers
  through one buffer each (release notes, section Closure), which the other releases do not do.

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
  refusal code across an instance boundary); the top's testbench runs take 99 s in all (r25) against the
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
runs two jobs of its own, so up to six jobs run at once. On a clean clone of commit `2c1f349`, `.ci/run` passed
in 22 minutes on the machine's 15 cores while the release run r37 ran the partition's whole sign-off beside it on
every core. With little else running, the same steps without the answer reset checks, `sustained_slot` and the
bad cases of the new checks passed in 9 minutes (516 s) on a clean clone of `c8da23f`, where the top's function
check took 345 s and the partition's 280 s, release 1.3's partition 360 s from RTL to its views with its early
sign-off (250 s) beside it, and the top's placement and early sign-off 155 s after that. The CI of release 1.2
took 16 minutes.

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
   of both levels, the views, the scan input check, the spare reach check of each level and the floorplan
   checks of both first placements,
3. the checks that releases 1.0, 1.1, 1.2 and 1.3 rebuilt to the final DEFs of their release runs r14, r18, r20
   and r34,
   the sensor's views, the failing case of the reach check, and the top's bench in every start mode on release
   1.3 (`check-bench-modes-1.3`, run record r26).

Every step runs even where an earlier one failed, except that nothing runs after a failed build. The last lines
list each step's verdict, which `build/signoff/summary.tsv` also holds, and the target fails unless every level
gives SIGNOFF PASS and every own check passes, so with release 1.3's top at SIGNOFF OPEN it fails today. In the
release run r34, on 15 cores, `make signoff` of release 1.3 took 1 h 13 min: 6 minutes for the release 1.0
builds, 5 for the release 1.1 ECO, 7 for the spare base, 10 for release 1.2, 7 for both levels of release 1.3 on
four threads, 11 and 18 minutes for the whole sign-offs of release 1.3 (partition, then top, whose coverage and
mutants did not run), 5 for the 21 own checks and 4 for the start-mode check. `check-release-1.3` compared with
r30's DEFs until r34, so r34 left it out; it now compares with r34's, and passed in r34's build folder.
In run r25 `make signoff` of release 1.2 took 3 h 43 min, most of it in the whole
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
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | constraints of each mode, as plain SDC written from the final layout |
| `sketch_row/budgets/` | the partition's port budgets, as its constraints and sign-off configuration hold them (release 1.3) |
| `pvt_sensor/` | the sensor's LEF, Liberty at ss, tt and ff, netlist stub and simulation model |
| `NOTES.rst` | REVISION's value, each level's spare islands with their places and their free and used cells, and how to run the next metal-only change |
| `manifest.tsv` | every file with its sha256 and size, the stage log that made it, the commit and the run name |

The manifest refuses a checkout with local changes, because it names the commit. `HANDOFF_RUN` names the run
(by default `handoff-` and the UTC time). The view check then reads the top's abstract against its DEF and the
sensor's views against the data sheet figures of the specification.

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
| `eco/` | the release 1.1 change as patches to a copy of `rtl/`, `tb/`, `model/` and `models/`; `eco/spare/`, `eco/metal/` and `eco/r13/` hold those of the spare base, release 1.2 and release 1.3 |
| `models/`, `views/` | simulation models of the macros, and the sensor's LEF, Liberty and netlist stub |
| `tb/` | the self-checking testbenches of both levels and the four-state check, as in release 1.0 |
| `model/` | reference model, pending-table queue model, Murphi models |
| `flow/` | constraints by level and mode, the layout and ECO scripts of each level, and the flat timing session |
| `tools/` | everything that names the team's own tools |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and the recorded sign-off figures |
| `scripts/` | the project's own checks |
