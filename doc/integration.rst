==============================
Occupancy sampler integration
==============================

The chip carries 16 instances of ``occupancy_sampler``, one for each egress
pipe. Each instance is a hard macro, with the outline given in the
specification (section Floorplan), its wide interfaces on the south edge,
facing the traffic manager of its pipe, and its ring and scan ports on the
north edge. Instances share nothing but supplies, clocks and the register
ring, so you can place and connect them independently.


Views
=====

The Makefile's hand-off target (``make handoff``) rebuilds the block from a
clean checkout and writes its views to ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - LEF
     - abstract of the top level, with pins, obstructions up to M7 and the
       ``VDD``, ``VSS``, ``VDDA`` and ``VSSA`` pins
   * - Liberty
     - one file per corner, slow (SS, 0.63 V, 100 C) and fast (FF), each
       written in a session with that corner alone
   * - netlist
     - routed gate-level Verilog of the top, with the four ``sketch_row``
       netlists
   * - SPEF
     - extracted parasitics per corner, for the top and for each partition
       (read with ``-path u_row0`` and so on for flat timing)
   * - SDC
     - constraints by mode, ``func`` and ``shift``
   * - GDS
     - the merged layout of the top and its partitions

The counter banks and candidate SRAMs are the kit's ``fakeregfile_128x64`` and
``fakeram7_64x256``. They come with an abstract and a typical-only timing view,
and their cells in the GDS are empty. You must replace them with real
memories of the same size and pins, and every figure that rests on them
(memory timing, the counter loop, macro power) is an estimate. ``pvt_sensor``
comes from the analog team. The block carries its abstract, Liberty (ss, tt,
ff) and a netlist stub, and its layout is merged from the analog team's GDS.


Clocks and resets
=================

``core_clk`` enters at the spine's south end, between the congestion and link
request pins. Drive it from the pipe's clock at 800 ps, the same clock that
launches the manager's events and captures the link requests and reports, as
the port budgets assume. ``ring_clk`` enters on the north edge at 10 ns and is
asynchronous to ``core_clk``. In shift mode both run at 5 ns.

``core_rst_n`` and ``ring_rst_n`` are raw active-low resets. You can assert
them at any time without regard to either clock, and the block synchronises
their release itself at every level. Each must be held for the minimum length
of the specification (section Resets), alone or together, with both clocks
running. No order between the two is required. In test mode the
synchronisers are bypassed, so the internal resets follow the ports.

The link port assumes a manager that answers every request exactly 6 cycles
later. A reset of the manager's link logic while the block runs breaks this, so
assert ``core_rst_n`` with it.


Port budgets
============

The block's timing at the ports follows the port budget table of the
specification (section Budgets and limits). The manager side must deliver
events, congestion flags and link responses within the external delays given
there, and capture link requests and reports with the output delays given
there. The same table covers the ring ports and, in shift mode, the scan
ports. The block's Liberty gives the timing arcs at its pins, and chip-level
timing checks the budgets against them.


Sensor supply
=============

``VDDA`` and ``VSSA`` supply only ``pvt_sensor``, at core voltage, with the
current given in the specification (section Clock tree and power grid). They
must never be joined to ``VDD`` and ``VSS``. Inside the block they
run on their own straps from M9 down to M7 landings at the sensor's west and
east edges. Every instance needs its own two dedicated bumps, one ``VDDA`` and
one ``VSSA``, over its sensor straps, so the chip has 32 such bumps. The block
holds its own ``VDDA`` drop to 1.5% of the 2% allowed, which leaves 0.5% of
margin.

``VDD`` and ``VSS`` come from bump points on M9 at a regular pitch over the
whole block. The 2.5% static drop allowed per core rail is used up inside the
block (1.0% in the partitions, 1.5% at the top), measured from those bump
points, so the chip must place them over the block at the block's pitch.


Scan
====

The block has ten scan chains, with ``scan_in[9:0]`` and ``scan_out[9:0]`` on
the north edge. Chain 0 is the top's core domain, chain 1 the top's ring
domain, and chains 2k + 2 and 2k + 3 the core and ring domains of row k
(``u_row0`` to ``u_row3``). ``scan_en`` and ``test_mode`` are both 1 in shift,
and the clock gates are open whenever either is 1. Each row puts 8,436 flops
on its core chain and 104 on its ring chain, and the top 11,034 on chain 0 and
118 on chain 1. The flops that keep an asynchronous reset have no scan twin in
the cell library and stay off the chains: the reset synchronisers (8 in each
row), and at the top the request register behind ``lnk_req_valid`` and
``rpt_valid`` (specification, sections Modes and Reset style).


Register ring
=============

Inside an instance the ring runs from ``ring_in`` through the top's node
(hop 0) and the nodes of ``u_row0``, ``u_row1``, ``u_row2`` and ``u_row3``
(hops 1 to 4) to ``ring_out``, one ring cycle each. The hop field is 3 bits,
so a frame reaches at most 8 nodes from the point where it enters. Chaining two
instances would put the second one's rows at hops 6 to 9, and two of them
could not be addressed. Each instance therefore needs its own ring segment
from the chip's ring controller, in any order among the 16, and its
``ring_out`` returns to that controller.


Open items
==========

* Walks of short queues are slower than one descriptor in two cycles
  (specification, section Walker and link port).
* The re-lookup of an overtaken walk and the probe pass do not reach a queue
  dequeued more often than about once in 7 cycles (specification, sections
  Walk and Probe pass for standing flows).
* The mutant bars are not met at either level (see the README).
* The partitions' port budgets have not been rebudgeted from flat timing.
* The SRAM views are typical only, so memory timing and power are estimates.
* One ring can address only the first 8 nodes, fewer than two instances.

The other known weaknesses of the block are listed in the specification
(section Known weaknesses).
