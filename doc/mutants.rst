=======
Mutants
=======

Top
===

The sign-off command draws the top's mutants from the text of the RTL: 30 over
all modules, of which 26 must be caught, and 20 more in control logic, of which
14 must be caught. The draw does not move with the testbench. With the
testbench of commit ``c1fd286`` a function run of the sign-off (design, bench,
coverage and mutants) caught 27 of 30 and 15 of 20, where the testbench of
``508c7f7`` had caught 24 of 30 and 15 of 20. The table lists every mutant that
survived either run, with the run that now catches it or the reason that no
run sees it. The reasons given for numbers 23, 29, 95 and 99 come from reading
the RTL and were not proved.

The bench sees only the top's ports and the register ring. Reading the
partitions' result ports from inside the top was tried once. The sign-off's
design check refuses it (``bench/inside``: the bench reaches inside the design
at ``dut.u_row0``), and the mutant runs, which simulate a flattened netlist,
cannot build such a bench at all (``Can't find definition of 'u_row0' in
dotted scope/variable: 'dut.u_row0'``). A wrong count in one row therefore
shows only where it lowers the four-row minimum, or where the seeds make that
row's counter the minimum.

.. list-table:: Top survivors
   :header-rows: 1
   :widths: 6 24 30 40

   * - Number
     - Module, line
     - Change
     - Status
   * - 11
     - ``bank_update``, 67
     - in bank 1 of ``u_row0``, bit 0 of the issue counter inverted in one
       counter select
     - caught by ``candidates`` since the seed set-up got shorter. No run aims
       at it, so a change of traffic timing can let it survive again.
   * - 13
     - ``reset_sync``, 26
     - the ring-domain reset of ``u_row0`` follows the pin, as in test mode
     - survives. The row's ring node leaves reset two ring cycles early, but
       no frame reaches it before the top's own node has left reset, and the
       row's core side is unchanged. A frame to each row sent 2 to 5 ring
       edges after a ring reset alone was answered alike with and without the
       mutant, so the bench has nothing to check.
   * - 21
     - ``counter_bank_ram``, 17
     - write enable of bank 5 of ``u_row3`` inverted
     - caught by ``fast_dequeue``, in which ``u_row3`` keeps two flows on
       counters of their own, so its lost writes show in the reports.
   * - 23
     - ``candidate_ram``, 11
     - enable of the candidate unit's upper key RAM stuck at 1
     - survives. The RAM then also reads in idle cycles, and the candidate
       unit never uses read data from a cycle without a read. It is taken to
       be equivalent, but the sign-off's proof did not finish.
   * - 24
     - ``slot_table``, 105
     - in one slot's decrement of its walk lead, bit 4 of a mask stuck, so
       that 0 steps to -4097
     - caught by ``walk_races``, which now makes, in each of the 32 slots, a
       dequeue that meets the read of position 0 while the walk is level with
       the dequeues. The mutated slot's walk then counts itself overtaken and
       issues a head lookup that no rule asks for.
   * - 29
     - ``bank_table``, 294
     - in bank 5 of ``u_row1``, bit 4 stuck at 0 on the first input of the OR
       that forwards a later lane's pending delta
     - survives. That input is non-zero only when an earlier lane's pending
       write hits the same entry, and two groups never target one entry in
       one cycle, so the OR's output is used only while the input is zero.
       It is taken to be equivalent, but the sign-off's proof did not finish.
   * - 95
     - ``ring_node``, 186
     - in ``u_row1``'s node, the condition that loads the read-data
       registers at the end of a handshake inverted
     - survives. By the RTL, the node then loads the same result one ring
       cycle later, before the next frame can read it, and differs only after
       a request that the core reset dropped. No run reads a row's read-data
       register right after such a drop.
   * - 97
     - ``walker``, 307
     - the core reset of stage 4 of the link tag pipeline inverted
     - survives. The shift of the same stage comes later in the same
       process, so in operation the stage behaves as written. It only keeps
       its value through a core reset instead of clearing, and that stale tag
       leaves the pipeline during the clear that follows every core reset,
       when every tag is cancelled.
   * - 99
     - ``candidate_unit``, 824
     - clock gate of slot 3's final-report queue register always enabled
     - survives. The register then reloads slot 3's queue at every edge, and
       the queue changes only at a take-in. No run found a report that
       carries another queue.
   * - 100
     - ``occupancy_sampler``, 152
     - test enable of one probe record's clock gate stuck at 0
     - survives. It shows only while ``test_mode`` or ``scan_en`` is 1 with
       the core running. The bench raises ``test_mode`` only across a reset,
       and the specification does not define the block's function in that
       state.
   * - 104
     - ``candidate_unit``, 418
     - ``count_valid`` stuck at 1 in the key RAM read enable
     - survives. Like number 23, it adds key reads in cycles whose read data
       the candidate unit does not use.

Partition
=========

With its own testbench (``sketch_row_tb``), the partition catches all 30 mutants of the sign-off's draw
over all modules and 17 of the 20 in control logic, and one more control mutant is proved equivalent. The
table lists every mutant that survived when the partition was tested inside the top, and the run that
now catches it or the reason why no port can show it.

.. list-table::
   :header-rows: 1
   :widths: 14 8 40 38

   * - Module
     - Line
     - Change
     - Outcome
   * - ``bank_table``
     - 232
     - bank 7, lane 2's drop flag stuck at 0 when lanes 1 and 2 share a counter
     - caught by ``full_table``, which drops lane pairs on one counter at a full table in every bank
   * - ``row_results``
     - 102
     - the FIFO line compare stuck at 1
     - caught by ``probes``, where several results wait in the FIFO at once
   * - ``sketch_row``
     - 299
     - the ring reset into the ring target stuck at 0
     - caught by ``resets``, where a refused seed write is the node's last request when a ring reset
       clears the node's toggle, and the target must drop it instead of doing it
   * - ``bank_table``
     - 256
     - bank 1, lane 1's new entry target forced on for slot 16
     - caught by ``one_word``, which merges one lane beside new entries of the others with the tail at
       every slot of every bank
   * - ``bank_table``
     - 188
     - bank 7, bit 0 of lane 2's counter stuck at 0 in the merge match
     - caught by ``one_word``
   * - ``bank_table``
     - 186
     - bank 7, the term that keeps the issuing entry out of the merge match inverted
     - caught by ``saturation``
   * - ``bank_table``
     - 340
     - bank 3, bit 1 of the issued delta inverted
     - caught by ``workload``
   * - ``bank_table``
     - 175
     - banks 0 and 7, the lane term of the entry fields' clock enable stuck at 1 (two mutants)
     - not observable. Free slots at the tail are then loaded in cycles with no lane for the bank, but
       no entry becomes valid without a lane, and a slot is loaded again in the cycle that a lane takes it.
   * - ``ring_target``
     - 61
     - ``take`` stuck at 1 in ``take || dropping_now``, so that the taken toggle follows the request in
       every cycle
     - not observable. It differs only when a new request arrives while the previous one is still on
       the register bus or not yet acknowledged, and the ring node sends no request before the
       acknowledge of the last one has crossed back into the ring domain.

Every survivor of the top-level bench in the pending tables and counter banks was caught once the bench
checked one row exactly. Several of the bank mutants act on one slot of one bank's table, so a run must
reach each slot with each lane in each role.


Release 1.1
===========

The ECO levels' sign-off configurations draw their mutants from the patched
RTL under ``build/eco/tree``, with the patched testbenches. In the release
run r18 the top caught 27 of 30 and 16 of 20 in control, and the partition
30 of 30 and 17 of 20, with number 93 proved equivalent. The top's survivors
are numbers 13, 23 and 29 over all modules and 97, 99, 100 and 104 in
control, and the partition's 90, 105 and 109, the same mutants, with the
same reasons, as in the tables above. Number 95 at the top, the read-data
load of ``u_row1``'s ring node, survived release 1.0's testbench and is
caught by the patched ``resets`` run, which draws code 2 at every node and
checks that the refused frame still carries the earlier read. None of the
survivors lies in the ring node that the change patches.


Release 1.2
===========

The spare base and release 1.2 draw their mutants from their patched RTL
under ``build/spare/tree`` and ``build/metal/tree``, with their patched
testbenches. In run r19 the partition caught 30 of 30 and 17 of 20 in
control at both steps, and the top 27 of 30 and 16 of 20. The survivors are
those of release 1.1, with the same reasons: numbers 13, 23 and 29 over all
modules and 97, 99, 100 and 104 in control at the top, and 90, 105 and 109 in
the partition. None of them lies in the ring node, which the metal-only
change patches, or in the REVISION read.



Release 1.3
===========

Release 1.3 draws its mutants from its patched RTL under ``build/r13/tree``.
In the release run r37 the partition caught 30 of 30 and 17 of 20 in
control, and the top 27 of 30 and 16 of 20. The survivors are release 1.2's,
numbers 13, 23 and 29 over all modules and 97, 99, 100 and 104 in control at
the top, and 90, 105 and 109 in the partition, with the same reasons. Two
more of the top's mutants hang on the timing of single seeds: ``workload``
seed 1 catches number 8 and ``walk_turnover`` seed 5 number 22, while many
other seeds of those tests let them survive, and before the final table
patch (design review G8) every sign-off run did, so that the top caught 25
of 30 (run r31, on a copy whose bench let the word leaving ``ring_out`` at a
ring reset pass).

.. list-table:: Top mutants of release 1.3 that hang on single seeds
   :header-rows: 1
   :widths: 6 24 30 40

   * - Number
     - Module, line
     - Change
     - Status
   * - 8
     - ``clock_gate``, 9
     - in ``u_row2``, the test enable of one pending-table fields gate
       inverted at its SE pin
     - caught by ``workload`` seed 1 in r37. With the test enable at 1 the
       gate passes every clock edge, so the entry's fields load at every
       cycle. At 750 ps on the tree before the final table patch,
       ``overflow`` catches it with 8 of seeds 1 to 32 and ``workload``
       with 15 (run r31).
   * - 22
     - ``spine``, 277
     - bit 19 of ``probe_busy`` stuck at 0
     - caught by ``walk_turnover`` seed 5 in r37. Slot 19 can settle and
       send its final reports while a probe of that slot is in the spine.
       Release 1.2's ``walk_turnover`` seed 5 caught it only through the G1
       fault. On the tree before the final table patch ``walk_turnover``
       catches it with 24 of seeds 1 to 32 at 750 ps, each with a key
       reported for a queue that no slot holds, but not with seed 5 (run
       r31). More ``walk_turnover`` runs in the sign-off's list would be the
       better test; its twelve runs are all taken.
