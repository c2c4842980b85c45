Release run of release 1.2
==========================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=15`` ran once from a clean clone of ``7384944`` into an
empty build folder, with an empty home folder, on the machine's 15 cores for the sign-off runs and four threads
for the layout flow. It passed in 10,445 s (2 h 54 min). Chained-ring simulations of other work shared the
machine during its first hour.

.. code-block:: text

   step                                     verdict  seconds
   layouts                                  pass     612
   eco-layouts                              pass     476
   spare-layouts                            pass     765
   metal-layouts                            pass     1046
   signoff-sketch_row_spare                 pass     1165
   signoff-occupancy_sampler_spare          pass     2016
   signoff-sketch_row_metal                 pass     1216
   signoff-occupancy_sampler_metal          pass     2006
   check-clock-slew-sketch_row-spare        pass     59
   ...                                      (45 own checks, all pass, 1,143 s with the one above)
   test-ring-chain-1.2                      pass     14
   signoff: PASS

   SIGNOFF PASS sketch_row_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS occupancy_sampler_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS sketch_row_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS occupancy_sampler_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

Every final DEF of the eight levels (releases 1.0 and 1.1, the spare base and release 1.2, both levels each)
equals that of the development build of r19 byte for byte, and ``check-release-1.0`` and ``check-release-1.1``
passed against r14 and r18. Every figure of the four sign-off reports equals r19's, except the simulation
times of the benches, and ``--record`` left ``runs/signoff.csv`` unchanged. The four final DEFs of this run are
recorded in ``r20_defs.sha256``, written by ``sha256sum`` in the run's build folder, which
``check-release-1.2`` reads.

.. list-table:: Figures of release 1.2 and its spare base
   :header-rows: 1

   * - Figure
     - ``sketch_row_spare``
     - ``occupancy_sampler_spare``
     - ``sketch_row_metal``
     - ``occupancy_sampler_metal``
   * - setup slack, func, SS
     - +73.4 ps
     - +26.2 ps
     - +73.4 ps
     - +28.2 ps
   * - hold slack, func, FF
     - +13.5 ps
     - +8.0 ps
     - +12.5 ps
     - +8.0 ps
   * - cells added, removed, resized, moved
     - 891, 203, 0, 0
     - 627, 70, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 1,624
     - 822
     - 19
     - 52
   * - mutants, all and control
     - 30 of 30, 17 of 20
     - 27 of 30, 16 of 20
     - 30 of 30, 17 of 20
     - 27 of 30, 16 of 20
   * - line and branch coverage
     - 98.9%, 97.9%
     - 99.9%, 99.2%
     - 99.0%, 97.9%
     - 99.9%, 99.2%
   * - power on the workload, TT
     - 87.1 mW
     - 388.1 mW
     - 87.1 mW
     - 388.1 mW
   * - IR drop
     - 0.45%
     - 1.21%
     - 0.45%
     - 1.21%

The reach check gave a worst distance of 26.4 um in the partition (24 islands) and 26.9 um at the top (31
islands), with the ring flip-flops 1.6 and 1.9 um and 0.7 and 1.3 um from the ring node. Flat timing judged
every copy's groups within budget (32 in func, 36 in shift), and the chained-ring reset case passed on release
1.2 (chain of 16: 8,012 frames sent, 462 lost, 52 go-backs, 0 mismatches) and failed on the spare base's node
as expected (66 mismatches of the resync kind, 1 from a passing word).

``make handoff HANDOFF_RUN=r20-release`` then ran in the same clone. It wrote 33 files and the notes, listed in
the manifest at commit ``7384944``, and the view check passed.

Not run here: ``make test-metal-eco-refuses``, which is not part of ``make signoff`` and passed in the
development build. The chained-ring bench's cases of the first and the last instance, the two-cycle reset,
back-to-back resets and every instance reset together came after the release commit. They ran in the
development build on release 1.2's RTL, which they do not change, and every one passed.
