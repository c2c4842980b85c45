# Occupancy sampler

The occupancy sampler watches up to 32 congested queues of one egress pipe of a 25.6 Tb/s switch's traffic
manager and finds the flows that fill them. It walks each congested queue's descriptor list, keeps a four-row
count-min sketch of cells held per queue and flow, fed by every enqueue and dequeue, and reports each queue's
eight heaviest flows back to the manager. A probe pass reads the live descriptors of counted queues again, so
that a heavy standing flow is compared with THRESHOLD even when its own updates were not sampled. It is built
in ASAP7 at 1.25 GHz (800 ps) as one top level, `occupancy_sampler`, with four hardened copies of one
partition, `sketch_row`, 35 SRAM macros and a thermal and voltage sensor macro. The chip carries 16 instances.

![Top level after routing](doc/images/top_route.png)

The picture is the routed top (run r08, built from commit `055be5c`): the four partitions as blocks in R0, MY,
MX and R180, the sensor at the centre, the candidate SRAMs north of it, and the spine's logic and power grid
between them.

**The block is not signed off.** Both levels have been routed to GDS and run through the whole sign-off in
both modes at every corner. Timing, layout, DRC, LVS, IR, crossings, coverage, gate-level simulation and the
bench pass at both levels. The top's whole run (r08) ended in SIGNOFF FAIL with 27 checks passed, failing only
`levels` and open on mutants; what stays open is listed below and in `signoff/pending`. RTL freeze is declared at commit `79d9eb4` (see the
specification, section RTL freeze).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained events | 2 per cycle, no loss | 2.000 per cycle, 0 lost | bench workload, r08 |
| Walk rate | at most 2 cycles per descriptor | 1.797 (workload) | bench workload, r08 |
| Latency, south edge to four-row minimum | at most 14 cycles | 12 | bench workload, r08 |
| Near and far pair latency difference | 0 | 0 | bench workload, r08 |
| Standing flows reported | every flow above THRESHOLD | all four of `standing_flow` | bench, r08 |
| Pending-table loss over the service life | no loss | 0.08 expected losses at DEPTH 18 (analytic) | queue model |
| Coverage, lines and branches | 90% each | top 99.9% and 99.2%, partition 100% and 100% | r08, r07 |
| Mutants caught | 26 of 30, and 14 of 20 in control | see "What is open" | r08 |
| sketch_row setup and hold, routed | met | +57.3 ps at SS, +11.8 ps hold at FF (sign-off) | r07 |
| Top setup at SS, placed | within 40 ps of 800 ps | +8.2 ps (ideal clocks, after placement repair) | r08 |
| Top setup and hold, routed | met | +3.5 ps setup at SS, +11.2 ps hold at FF (sign-off) | r08 |
| Flat timing of both levels, extracted | met | setup +16.3 ps at SS, hold +28.5 ps at SS and +10.8 ps at FF, both modes | r08 |
| SLVT share | at most 32% per level | 31.3% (partition), 19.3% (top) | r07, r08 |
| Outline | width about 1.1 times height | 335.2 x 307.5 um (1.09) | r04 |
| Channels between partitions | at most 12 um | 10.32 um | r08 |
| Static IR drop | 1.0% partition, 1.5% top, 2% VDDA | 0.42% (partition); top VDD 0.91%, VSS 0.88%, VDDA 0.06% | r07, r08 |
| DRC, LVS | clean | clean at both levels (sign-off drc and lvs) | r07, r08 |
| Scan | full scan, every chain shifts | 10 chains; the shift simulation passes on every chain of both levels | r08 |

Figures that rest on the typical-only SRAM views are estimates. The bench figures are those that the sign-off
command's bench check read from the workload run.

## What is open

- Mutants: the bars of 26 of 30 over all modules are not met at either level (24 of 30 at the top, 23 of 30 in the
  partition; the control-logic bars are met). Most survivors are in the partitions' pending tables and counter
  banks, where a wrong update in one row hides behind the four-row minimum. `signoff/pending` lists both.
- The top is not signed off while the partition is open: the top's `levels` check needs the partition's
  own sign-off to pass, and it stays open on mutants.
- The partitions' port budgets were not rebudgeted from flat timing. The broadcast uses 42% to 46% of the period
  outside a row against a budget of 60%, the results 25% to 36% against 60%, and `row_ready` at most 12%
  against 30% (run r08). A new budget changes the partition's constraints and so rebuilds both levels, which
  was left for the next round.
- Walks of queues shorter than 7 packets take more than 2 cycles per descriptor, and neither the re-lookup of
  an overtaken walk nor the probe pass reaches a queue dequeued more often than about once in 7 cycles.
- The layout flow's own final timing reads 60 to 110 ps worse than the sign-off command's, so its last repairs
  chase misses that sign-off does not see. The partition's SLVT share is 31.3%, close to the 32% limit.
- The placed top's floorplan check (`make check-floorplan-occupancy_sampler`) fails on the sensor keep-out,
  because the routed top opens a pin window on M5 and M6 over the sensor that the check does not know. The
  routed-top check (`make check-route-occupancy_sampler`), which reads that window, passes.
- Weaknesses found and not yet covered by a test: the testbench does not catch a wrong step of the slot
  table's walk window, only one row at a time is exact in the directed runs, and the probe pass takes up to
  one probe in eight from sampled probes.
- The SRAM views are typical only, so memory timing and power are estimates, and one register ring can address
  only the first 8 nodes, fewer than two instances.

The design review table is in `doc/design_review.rst`, and every run is recorded in `runs/`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (design description, bench, coverage and mutants) on both
levels, the partition from RTL through routing with its floorplan, scan-chain and clock-slew checks, the
equivalence proof of the placed partition against its RTL, the four-state check of both levels, the scan shift
simulation, flat timing and interface skew of the routed partition, and the early constraint checks of both
levels. Each of the project's own checks is also run once on a bad input, which it must fail. On a clean clone of commit `c9d76d2` it ran for 57 minutes,
most of them in the mutant runs, and stopped at the top's early check on two multicycles that matched no path
in the synthesized netlist. They were dropped in `ed5b440`; the early check and the CI targets after it then
passed on their own, but the whole of `make ci` has not been run again on a clean clone since.

Other targets: `make synth-LEVEL`, `make place-sketch_row`, `make views-sketch_row`, `make gds-occupancy_sampler`
(both levels to GDS), `make image-routed-occupancy_sampler`, `make flat-occupancy_sampler`,
`make scan-shift-occupancy_sampler`, `make check-route-occupancy_sampler`, and `make model` (reference, queue and
protocol models, outside CI). The whole sign-off of a level is `signoff run signoff/LEVEL.toml`.

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst` with their versions, OpenROAD,
Verilator, KLayout, rumur (for `make model`) and Python 3.11. The ASAP7 platform is read from `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/lib/` holds the SRAM, clock gate and synchroniser wrappers |
| `models/`, `views/` | simulation models of the macros, and the sensor's LEF, Liberty and netlist stub |
| `tb/` | the self-checking top-level testbench and the four-state check |
| `model/` | reference model, pending-table queue model, Murphi models |
| `flow/` | constraints by level and mode, the layout scripts of each level, and the flat timing session |
| `tools/` | everything that names the team's own tools |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and the recorded sign-off figures |
| `scripts/` | the project's own checks |
