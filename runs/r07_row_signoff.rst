Partition sign-off on committed RTL
===================================

The partition was built again from RTL to GDS and views with the ring node and target on synchronous resets,
the clock gates' test pins on the scan enable, denser M5 straps and a new ECO stage, and the whole sign-off was
run on it with ``--record`` (run whole3, 36 minutes on four cores). The layout is the one that the top reads:
a rebuild with the shared flow scripts of commit ``055be5c`` gave the same final DEF, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - setup slack, func, SS / FF
     - +50.4 / +167.8 ps
     - +57.3 / +176 ps
   * - hold slack, func, SS / FF
     - +31.5 / +10.5 ps
     - +29.0 / +11.8 ps
   * - setup slack, shift
     - not read
     - +1,737 ps
   * - clock latency, skew, port skew (core_clk, SS)
     - 186, 16 ps, not read
     - 189, 18.6, 5.1 ps
   * - clock-pin slew
     - 31.2 ps
     - 29.6 ps
   * - static IR drop (limit 1.0%)
     - 0.88%, then 1.22% on VSS in a first run of this round
     - 0.42%
   * - placed cells, utilisation, die
     - 53,943, 60.9%
     - 54,257, 61.1%, 124.4 x 146.3 um
   * - SLVT share
     - 15.6% (placed)
     - 31.3% (final), against a limit of 32%
   * - flops on the chains (core, ring), off them
     - 8,405 and 33, 110 off
     - 8,436 and 104, 8 off (reset synchronisers)
   * - power on the workload
     - 83.5 mW
     - 83.5 mW

The first whole run of this round failed IR on VSS (1.22% at the bank clock buffers at the ends of the channel
rows, 3 to 5 um from the nearest M5 strap). The M5 straps now have a pitch of 3.24 um, which puts a strap within
0.9 um of each channel end. Crossings, which failed in r05, pass 7 of 7: the raw reset had appeared behind
gates into which synthesis had merged the synchroniser's test bypass, and the bypass now keeps the pin's share
as a net of its own that ``test_mode`` at 0 holds constant.

In whole3, 23 checks passed: every timing and layout check, crossings, sdc, equiv, rtl, lvs, drc, ir and
power. Bench, coverage and gatesim failed, and mutants stayed open. All of these came from the top's RTL and the
testbench, which changed during the run for the probe pass. On the same layout, the function checks were run
again afterwards (``--only``). With the testbench of ``97592e5``, bench (15 of 15), coverage, power and IR passed
and gatesim failed 2 of 22, in the run ``resets``, which starts the block from a random state: a design
assertion fired at time 0, before any reset. With the testbench of ``36d8a3d``, which keeps the design's
assertions off until the first reset, gatesim passed 22 of 22, and the mutant runs caught 23 of 30 over all
modules (26 needed) with the control-logic bar met. Mutants therefore stay open.

The flow's own final timing reads 60 to 80 ps worse than sign-off's (-21.7 against +57.3 ps at SS), so its
repairs chase misses that sign-off does not see. The global-route repair raises the SLVT share to 31.3%, close
to the limit. The ECO stage gained little on this layout (-21.9 to -21.7 ps by the flow's timer).

Port budgets and the slack each group has at the routed partition (func):

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the row
     - Setup slack, SS (ps)
     - Hold slack, FF (ps)
   * - ``bcast_*``
     - 60% in
     - 57.3 to 92.5
     - 22.4 to 37.3
   * - ``result_*``
     - 60% out
     - 131.7 to 153.4
     - 49.4 to 53.9
   * - ``row_ready``
     - 30% out (50% in shift)
     - 216.8
     - 137.7
   * - ``ring_in_*``, ``ring_out_*``
     - 50% of 10 ns
     - over 4,300
     - 22.3 to 66.4
   * - resets
     - 4 ns bound
     - over 3,900
     - none
