Top level to GDS and whole sign-off
===================================

The top was built from the RTL frozen at ``79d9eb4`` on the routed partition of r07, from synthesis through
placement with repair, scan stitching, the clock trees, repair, global and detailed routing with repair on
extracted wires, fill and the GDS merge, with the flow of commit ``bfc4340``. The whole sign-off ran on it with
``--record`` (89 minutes on four cores).

Placement now repairs design rules and setup on the placed wires before legalization. That alone took the
placed top from -142.8 ps (r06) to met, and the slot-table, walker and spine changes of this round took the
worst endpoints off the slot compare. The first routed layouts showed three faults that sign-off caught and the
flow did not: the M6-to-M9 via stacks left M7 landings as wide as the 2.0 um M9 straps (M7.W.2, 736 markers),
the GDS merge read relative LEF paths from the DEF's folder and placed the three mirrored partitions by an
empty abstract (LVS), and the raw resets into the partitions' reset pins needed a crossing entry of their own.
The stacks now have two via columns, the merge gets absolute paths, and the partitions' reset pins have an
entry of scheme ``other``, because each partition synchronises its resets inside and its own sign-off verifies
that.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed WNS and TNS at SS, repaired copy (ideal clocks)
     - -4.1 ps, -4.1 ps (limit -40 ps)
   * - setup slack, func, SS (sign-off)
     - +3.5 ps
   * - hold slack, func, FF (sign-off)
     - +11.2 ps
   * - flat timing, both levels with extracted parasitics, func
     - setup +4.1 ps at SS, hold +28.5 ps at SS and +11.2 ps at FF
   * - flat timing, shift
     - setup +586.9 ps at SS, hold +28.5 ps at SS and +11.2 ps at FF
   * - clock arrival at the registers (SS)
     - core_clk 350.6 ps mean, ring_clk 165.9 ps mean
   * - interface skew (own script)
     - every broadcast and result register within 30 ps of the mean, all corners
   * - clock slew (own script)
     - worst 62.2 ps at a tree pin, 49.4 ps at a sink, at SS
   * - static IR drop
     - VDD 0.91%, VSS 0.88% (limit 1.5%), VDDA 0.06% (limit 2%)
   * - cells, SLVT share, utilisation of the spine rows
     - 59,675 without fill and taps, 19.3%, 47.3%
   * - channels and spine
     - 10.32 um, 82.94 um
   * - scan
     - chain 0 11,034 flops, chain 1 118, chains 2 to 9 through the partitions (8,436 and 104 each); 12 flops
       with an asynchronous reset off the chains; the shift simulation passes on all ten chains
   * - sensor and pins
     - no signal below M7 over the sensor, 153 of its 375 M7 tracks used; 1,268 partition pins on track
   * - router violations, DRC
     - 0, and sign-off drc passes (211 of the 1,054 windows, as it draws them)

The flow's own final timing read -103.5 ps at SS over 260 endpoints where sign-off reads +3.5 ps, so its last
repairs chase misses that sign-off does not see.

The whole run ended in SIGNOFF FAIL with 27 checks passed: every timing, layout, LVS, DRC, IR, power,
crossings, bench, coverage and gatesim check. ``levels`` failed, because the partition's own whole run (r07)
had judged the same layout from another build folder, and mutants stayed open (23 of 30 over all modules with
this run's testbench). Both now stand in the pending list. Figures of the run: setup slack +3.5 ps, hold
+11.2 ps, 50,040 timed endpoints, 12 exceptions, power 40.3 mW on the workload, 528,830 um of wire.

The whole run used the testbench of ``97592e5``. With the testbench of ``36d8a3d``, which makes one row exact in
the directed runs and keeps the design's assertions off until the first reset, gatesim passed 22 of 22 at both
levels and the mutant runs caught 24 of 30 at the top and 23 of 30 in the partition over all modules (26
needed), with the control-logic bars met. After the run, the func-mode multicycles on the partitions' scan
outputs were dropped, because they matched no path in the synthesized netlist; the early checks pass without
them and flat timing on this layout reads +13.5 ps at SS. With that constraint, the slack, exceptions, sdc and constrained checks were run again on this layout, and slack passed 45 of 45.

Not done in this round: the partitions' port budgets were not rebudgeted from the flat figures (broadcast 42%
to 46% of the period used outside a row against 60%, results 25% to 36% against 60%, ``row_ready`` at most 12%
against 30%), because a new budget rebuilds both levels.
