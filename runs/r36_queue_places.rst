r36: a queue place for every probe in flight, the ring target's answer, and the hand-off's reference pins
=========================================================================================================

This run covers three changes to release 1.3 made before its release run r37: the launch rule that keeps a
candidate queue place for every probe in flight, the ring target's answer that takes the core reset through one
flop, and the hand-off constraints, whose reference pins now come out as the sign-off run's. Every figure below
was read on this machine from the patched tree of commit ``1460895`` or its parents, with the four-state
simulator from registers at 0, unless a row says otherwise.

Probes in flight
----------------

Run r35 traced the last refusal of ``workload`` to the probes in flight, which reach 6 to 8 while row results come
late, and proposed a limit of five with final tables starting at three in flight. A sustained load of one full slot
(one congested queue of 10 to 30 heavy flows, an enqueue every cycle, a dequeue above 30 packets, in bursts, then
one queue with an enqueue and a dequeue every cycle) reads 15 to 19 cycles on the delivered tree, so the bound had
to hold for every hold of the pops, not only in the runs seen. Three forms were simulated:

.. list-table::
   :header-rows: 1

   * - Form
     - Bound
     - ``workload`` PROBES, seeds 1 to 32 at 0.75 ns (mean)
     - ``sustained_slot`` LATENCY_MAX, seeds 1 to 16 at both periods
   * - delivered release 1.3
     - none
     - 1,156.6
     - 15 to 19, every run fails
   * - four in flight, queue of four
     - a place for every probe in flight
     - 987.7 (14.6% fewer)
     - 12
   * - five in flight, final tables at three or fewer (r35)
     - rests on the hold lengths of the unit
     - 1,094.1
     - 12
   * - five in flight, queue of five (applied)
     - a place for every probe in flight
     - 1,094.9
     - 12

With the queue counting a probe from the tree's take and probe selection counting it until that take, a launch
needs an empty queue and at most four in flight, so places in use plus probes in flight never exceed five, and the
queue is full only with nothing in flight. The tree therefore takes every probe however long the unit holds its
pops. The applied form (``eco/r13/60_flight_limit.patch``) keeps the probe count of r35's form and adds 86 queue
flops. An assertion in the minimum tree stops any run in which the queue refuses a probe; it did not fire in any
run of this record or of r37.

.. list-table::
   :header-rows: 1

   * - Runs on the applied tree
     - Result
   * - ``workload`` seeds 1 to 128 at 0.75 and 0.8 ns
     - 256 pass, LATENCY_MAX 12 in each, 2.000 events per cycle and 0 lost in each; PROBES 1,096.0 and 1,083.9
   * - walk rate, seeds 1 to 32 at 0.75 ns
     - mean 1.8049 and worst 1.828 cycles per descriptor, equal seed by seed to the delivered tree
   * - ``sustained_slot`` seeds 1 to 16 at 0.75 and 0.8 ns
     - 32 pass, LATENCY_MAX 12
   * - twelve sign-off tests, seeds 1 to 8 at 0.75 ns, with the ring reset check below
     - 94 of 96 pass; ``walk_races`` seeds 1 and 6 fail with a key above THRESHOLD never reported (design
       review G9), as on the delivered tree

``sustained_slot`` holds only about six final reports a run, so no test fills an eight-entry final table with the
latency checked; the bound does not depend on the table's length.

The ring target's answer
------------------------

No simulation shows a flop that resolves on its own at an asynchronous reset, so ``scripts/check_answer_reset.py``
reads each level's synthesized netlist. It finds the core reset synchroniser's output and its buffered copies,
the ring node's flops whose D input draws on core-domain flops (the answer), and for each answer flop whether the
core reset lies in the cone of its D input.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Answer flops with the reset in their D cone
   * - partition, delivered release 1.3
     - 19 of 19 (``ack_rdata[15:0]``, ``ack_code[2:0]``): fails
   * - top, delivered release 1.3
     - 19 of 19: fails
   * - partition, with ``eco/r13/70_ring_answer.patch``
     - 1 of 20 (``answer_refused``): passes
   * - top, with the patch
     - 1 of 20: passes

The ring reset check
--------------------

The top bench's ring reset check now lets the word that was on ``ring_out`` when the reset asserted leave at the
first falling edge, unchanged, and judges every later edge as before (``eco/r13/90_ring_reset_check.patch``).
With it ``resets`` seeds 1 to 16 pass at both periods on the delivered and the applied tree; without it every seed
1 to 8 fails at 0.75 ns. A three-line form that let any word pass at that edge also passed a mutant that clears
``ring_out_data`` as the reset asserts, so it was not taken.

Reference pins of the hand-off constraints
------------------------------------------

The port budgets count from the register nearest the mean clock arrival, which the constraints choose as they are
read. On the partition at 750 ps the choice is a near tie among many registers, and each reading gave another:

.. list-table::
   :header-rows: 1

   * - Reading, func mode, slow corner
     - ``core_clk`` reference
   * - sign-off run
     - ``g_bank[2].u_table.pending_target[39]``
   * - router's timer, its own extraction
     - ``g_bank[5].u_table.g_entry[4].fields[8]``
   * - router's timer, the sign-off's parasitics
     - ``g_bank[3].u_table.g_entry[9].fields[1]``
   * - OpenSTA, the router's extraction
     - ``g_bank[1].u_table.g_entry[3].delta[4]``
   * - OpenSTA, the sign-off's database and parasitics
     - ``g_bank[2].u_table.pending_target[39]``

In shift mode OpenSTA still chose ``g_bank[6].u_update.result_value[5]`` until it read the sign-off run's copies
of the clock gate libraries, whose arcs carry no condition, so that registers behind a gate with its test enable
held at 1 keep their clock. ``flow/common/handoff_sdc.tcl`` therefore writes each mode's constraints in OpenSTA
from the sign-off run's database, slow-corner parasitics and libraries, and ``check-handoff-references-LEVEL-MODE``
compares every reference pin with the sign-off run's. Both modes of both levels pass there; at TT and FF the
sign-off chose other registers, which the check prints.

Not checked
-----------

The bound was not proved formally; the argument above and the assertion stand for it. Seeds above 128 of
``workload`` were not run on the applied tree. The hand-off constraints follow the slow corner's choice alone.
