==============================
Occupancy sampler integration
==============================

The chip carries 16 instances of ``occupancy_sampler``, one for each egress
pipe. Each instance is a hard macro of 335.232 x 307.530 um with its wide
interfaces on the south edge, facing the traffic manager of its pipe, and its
ring and scan ports on the north edge. Signals use M1 to M7. The block's own
supply grid uses M7 over the partitions and covers the whole die on M8 and M9.
Instances share nothing but supplies, clocks and the ring controller, so you
can place and connect them independently.

The figures below come from run r13, which built both levels from commit
``d1583ad`` with ``make signoff`` and signed them off, and hold for the release
run r14 at ``9bb2dca``, whose layouts are the same. Where a figure comes from
another run, the table or sentence names it.


Release 1.3
===========

Release 1.3 is a 750 ps grade of release 1.2, in the same outline, pins, pin
order, layers, supplies and bump points, so it replaces release 1.2 in the
same place on the chip. Its sign-off compares its ports, pin shapes, pin
order and outline with release 1.2's final DEFs at both levels
(``[frozen]`` in ``signoff/LEVEL_750.toml``), and both compare equal. Every
cell and wire inside is new. The rest of this document describes release 1.0
and holds for release 1.3 except for the points below, whose figures come
from the release run r37.

.. list-table:: What differs from release 1.2
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - ``core_clk`` period, func
     - 800 ps
     - 750 ps
   * - ``enq_*``, ``deq_*``, ``cng_*``, max external delay
     - 360 ps
     - 337.5 ps
   * - ``lnk_rsp_*``, max external delay
     - 400 ps
     - 375 ps
   * - ``lnk_req_*``, ``rpt_*``, max external delay
     - 320 ps
     - 300 ps
   * - ``core_clk`` mean arrival at the registers, SS
     - 334.7 ps (release run r20)
     - 361.1 ps (TT 272.1 ps, FF 223.0 ps)
   * - REVISION at every node
     - 0x1201
     - 0x1300 (base layers 0x13, metal revision 0)
   * - spare islands
     - 24 in the partition, 31 at the top
     - 22 in the partition, 36 at the top, same mix
   * - partition budgets, func (flat timing only)
     - broadcast 53%, results 42%, ready 21%, scan outputs 71%
     - broadcast 65% with a least delay of 3%, results 52%, ready 30%,
       scan outputs 78%

The shift period (5 ns), the ring (10 ns, 4.5 ns outside), the minimum
delays, the drivers and loads, the resets and the scan ports are as before.
Balance the chip's tree to the new mean arrival at the block's registers,
since every port budget counts from it. Release 1.3 also fixes a candidate
table refresh that could report an insert for a slot just freed (design
review G1), and resets the minimum tree's held id, which changes nothing at
the ports. Its candidate unit sends a freed slot's final reports only after
the probes already taken, and launches no probe while they wait (design
review G8), so a final table can follow reports of other slots that it went
ahead of in release 1.2. Probes launch only while fewer than five are in
flight, into a candidate queue of five places, so the event latency stays at
12 cycles without contention under any load, and fewer updates are probed
(5% fewer in the workload run than without the limit, run record r36). The reports of one slot keep their order. A
ring access whose answer is registered at the edge where ``core_rst_n``
asserts now comes back refused with code 1 as a whole, never with mixed data
(design review G12). ``make handoff`` writes release 1.3, with the partition's budgets
under ``sketch_row/budgets/`` for flat timing, and ``make handoff-1.2``
writes release 1.2.

Views
=====

``make handoff`` builds whatever is missing and writes the views of both
levels and of the sensor to ``build/handoff/``, with a manifest that names the
commit. The top's folder ``occupancy_sampler/`` holds the following files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``occupancy_sampler.lef``
     - abstract, with the signal pins and the M9 supply pins, and M1 to M9
       blocked over the whole die
   * - ``occupancy_sampler_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS, TT and FF, written in func mode without the port
       drivers
   * - ``occupancy_sampler.gds``
     - merged layout of the top with the four partitions' own layout
   * - ``occupancy_sampler.def``, ``occupancy_sampler.odb``
     - routed top with its pins, supply pins and blockages
   * - ``occupancy_sampler.v``
     - routed netlist of the top, with the partitions as blocks
   * - ``occupancy_sampler_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics of the top
   * - ``occupancy_sampler_func.sdc``, ``_shift.sdc``
     - constraints of the two modes, written as plain SDC from the final
       layout, with each port budget counted from the register that the
       sign-off chose on the slow corner's extracted parasitics (release
       1.3)

The folder ``sketch_row/`` holds the same set for the partition, which you
need only to time the block flat. The folder ``pvt_sensor/`` holds the
sensor's abstract, Liberty at ss, tt and ff, netlist stub and simulation
model. ``manifest.tsv`` lists every file with its sha256 and size, the stage
log that wrote it, the commit and the run name. The hand-off refuses a
checkout with local changes. After writing the folder it checks the top's
abstract against its DEF and the sensor's views against the specification's
data sheet figures. Run r13 did not write the folder, but the same view
check passed there on the files that it copies, with all 459 pins and 607 pin
shapes of the top's abstract where its DEF has them.

The top's Liberty views cover func mode only. To time shift mode at the chip,
you must read the top's netlist and parasitics with the partitions' views, or
time the block flat with each partition copy's own netlist and parasitics
(read with ``-path u_row0`` and so on).

The counter banks and candidate SRAMs are the kit's ``fakeregfile_128x64``
and ``fakeram7_64x256``, 35 in all. Their cells in the GDS are empty, and you
must replace them with real memories of the same size and pins. ``pvt_sensor``
comes from the analog team, with an abstract, Liberty (ss, tt, ff) and a
netlist stub in ``views/``, and its cell in the GDS is empty until its layout
is merged.


Pins
====

All signal pins are on the die edge, with bit 0 of each bus at the west end.
The pins alternate between M5 (0.024 x 0.084 um) and M7 (0.032 x 0.070 um) in
list order. The alternation starts on M5 at the west end of each of the four
stretches: the south events, the clock and reset pair, the link and report
ports, and the north edge. Each pin sits on a track of its layer, so the
spacing varies a little around its average of 0.199 um on the south edge and
0.177 um on the north edge.

.. list-table:: South edge (y = 0), west to east, run r13
   :header-rows: 1

   * - Pins
     - Dir
     - Count
     - First x (um)
     - Last x (um)
     - First layer
   * - ``enq_valid``
     - in
     - 1
     - 128.268
     - 128.268
     - M5
   * - ``enq_queue[11:0]``
     - in
     - 12
     - 128.464
     - 130.764
     - M7
   * - ``enq_key[63:0]``
     - in
     - 64
     - 130.960
     - 144.204
     - M7
   * - ``enq_len[8:0]``
     - in
     - 9
     - 144.400
     - 146.128
     - M7
   * - ``deq_valid``
     - in
     - 1
     - 146.316
     - 146.316
     - M5
   * - ``deq_queue[11:0]``
     - in
     - 12
     - 146.512
     - 148.860
     - M7
   * - ``deq_key[63:0]``
     - in
     - 64
     - 149.072
     - 162.300
     - M7
   * - ``deq_len[8:0]``
     - in
     - 9
     - 162.512
     - 164.176
     - M7
   * - ``cng_valid``
     - in
     - 1
     - 164.412
     - 164.412
     - M5
   * - ``cng_set``
     - in
     - 1
     - 164.624
     - 164.624
     - M7
   * - ``cng_queue[11:0]``
     - in
     - 12
     - 164.796
     - 167.120
     - M5
   * - ``core_clk``
     - in
     - 1
     - 167.436
     - 167.436
     - M5
   * - ``core_rst_n``
     - in
     - 1
     - 167.824
     - 167.824
     - M7
   * - ``lnk_req_valid``
     - out
     - 1
     - 168.108
     - 168.108
     - M5
   * - ``lnk_req_head``
     - out
     - 1
     - 168.272
     - 168.272
     - M7
   * - ``lnk_req_addr[14:0]``
     - out
     - 15
     - 168.492
     - 171.084
     - M5
   * - ``lnk_rsp_valid``
     - in
     - 1
     - 171.280
     - 171.280
     - M7
   * - ``lnk_rsp_ptr[14:0]``
     - in
     - 15
     - 171.468
     - 174.060
     - M5
   * - ``lnk_rsp_data[63:0]``
     - in
     - 64
     - 174.288
     - 186.060
     - M7
   * - ``lnk_rsp_len[8:0]``
     - in
     - 9
     - 186.256
     - 187.728
     - M7
   * - ``lnk_rsp_last``
     - in
     - 1
     - 187.932
     - 187.932
     - M5
   * - ``rpt_valid``
     - out
     - 1
     - 188.112
     - 188.112
     - M7
   * - ``rpt_kind[1:0]``
     - out
     - 2
     - 188.316
     - 188.496
     - M5
   * - ``rpt_queue[11:0]``
     - out
     - 12
     - 188.652
     - 190.736
     - M5
   * - ``rpt_key[63:0]``
     - out
     - 64
     - 190.908
     - 202.704
     - M5
   * - ``rpt_count[15:0]``
     - out
     - 16
     - 202.860
     - 205.712
     - M5
   * - ``rpt_age[6:0]``
     - out
     - 7
     - 205.884
     - 206.988
     - M5

The 397 south pins lie over the spine's south end, between the near
partitions, with ``core_clk`` and ``core_rst_n`` either side of the spine's
centre line at x = 167.616 um.

.. list-table:: North edge (y = 307.530 um), west to east, run r13
   :header-rows: 1

   * - Pins
     - Dir
     - Count
     - First x (um)
     - Last x (um)
     - First layer
   * - ``ring_clk``
     - in
     - 1
     - 162.540
     - 162.540
     - M5
   * - ``ring_rst_n``
     - in
     - 1
     - 162.768
     - 162.768
     - M7
   * - ``ring_in_valid``
     - in
     - 1
     - 162.924
     - 162.924
     - M5
   * - ``ring_in_data[15:0]``
     - in
     - 16
     - 163.088
     - 165.756
     - M7
   * - ``ring_out_valid``
     - out
     - 1
     - 165.904
     - 165.904
     - M7
   * - ``ring_out_data[15:0]``
     - out
     - 16
     - 166.092
     - 168.784
     - M5
   * - ``scan_en``
     - in
     - 1
     - 168.924
     - 168.924
     - M5
   * - ``test_mode``
     - in
     - 1
     - 169.104
     - 169.104
     - M7
   * - ``scan_in[9:0]``
     - in
     - 10
     - 169.308
     - 170.896
     - M5
   * - ``scan_out[9:0]``
     - out
     - 10
     - 171.084
     - 172.624
     - M5

The 58 north pins lie across the pin channel between the two key SRAMs. The
supply pins are on M9 and are described under `Power`_.


Clocks
======

.. list-table:: Clocks and their insertion delay, sign-off of run r13
   :header-rows: 1

   * - Clock
     - Entry
     - Period, func
     - Period, shift
     - Mean arrival at the registers, SS / TT / FF (ps)
     - Port registers off the mean, SS (ps)
   * - ``core_clk``
     - south edge, x = 167.436 um, M5
     - 800 ps
     - 5 ns
     - 334.4 / 252.8 / 208.2
     - 5.7
   * - ``ring_clk``
     - north edge, x = 162.540 um, M5
     - 10 ns
     - 5 ns
     - 175.5 / 135.5 / 113.5
     - 5.5

Drive ``core_clk`` from the pipe's clock, the same clock that launches the
manager's events and captures the link requests and reports. Every port
budget counts from the mean arrival at the block's registers, not from the
pin, so you must balance the chip's tree to the mean arrival above. The
manager's registers then see the clock edge at the same time as the block's.
Each port register of ``core_clk`` lies within 5.7 ps of that mean at
SS (7.4 ps at FF), so the block can be taken as one sink with that insertion
delay.

The top's tree runs from ``core_clk`` up the spine to a point south of the
sensor and branches from there to the four partitions' clock pins and the
top's registers. It is balanced against each partition's own insertion delay
(199.5 ps at SS in the partition's sign-off of r13) as its timing
view gives it. ``ring_clk`` feeds a small tree from the north edge. The two
clocks are asynchronous, and the block needs no phase relation between them.


Resets
======

``core_rst_n`` (south edge, M7) and ``ring_rst_n`` (north edge, M7) are raw
active-low resets. You can assert them at any time without regard to either
clock. The block asserts them asynchronously into 2-flop synchronisers of both
of its domains and synchronises their release itself, at the top and in every
partition. Inside the block, the path from each reset pin to its synchronisers
is bounded to 4 ns. The chip needs no timing of its own on the reset nets.

Each reset must be held for the minimum length of the specification (section
Resets, Minimum length), alone or together, with both clocks running. No order
between the two is required. What each reset clears is listed in the same
section.

The link port assumes a manager that answers every request exactly 6 cycles
later. A reset of the manager's link logic while the block runs breaks this,
so you must assert ``core_rst_n`` with it.

In test mode the synchronisers are bypassed and the internal resets follow the
pins directly. Hold both reset pins still through shift and capture. The scan
shift simulation holds them at 1.


Port timing
===========

The block was built and signed off with the external delays below. Each is
counted from the mean clock arrival at the block's registers (see `Clocks`_).
Every input is driven by a ``BUFx2_ASAP7_75t_R`` in the constraints and
every output carries a load of 5 fF. If your drivers are weaker or your loads
larger, you must time those ports again.

.. list-table:: External delays assumed by the block
   :header-rows: 1

   * - Ports
     - Clock
     - Max, func
     - Max, shift
     - Min
   * - ``enq_*``, ``deq_*``, ``cng_*`` (in)
     - ``core_clk``
     - 360 ps
     - 2.5 ns
     - 0
   * - ``lnk_rsp_*`` (in)
     - ``core_clk``
     - 400 ps
     - 2.5 ns
     - 0
   * - ``lnk_req_*``, ``rpt_*`` (out)
     - ``core_clk``
     - 320 ps
     - 2.5 ns
     - 0
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - ``ring_clk``
     - 4.5 ns
     - 2.5 ns
     - 0
   * - ``scan_in[0]``, ``[2]``, ``[4]``, ``[6]``, ``[8]`` and the same
       ``scan_out`` bits
     - ``core_clk``
     - 400 ps, no setup check on ``scan_in[2]``, ``[4]``, ``[6]``, ``[8]``
     - 2.5 ns
     - 0
   * - ``scan_in[1]``, ``[3]``, ``[5]``, ``[7]``, ``[9]`` and the same
       ``scan_out`` bits
     - ``ring_clk``
     - 5 ns
     - 2.5 ns
     - 0
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1
     -
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - 4 ns to the synchronisers
     - 4 ns to the synchronisers
     - no hold check

The maximum external delay is what your logic outside the block may use. A
minimum of 0 means that you must not change an input before the clock edge
reaches the block's registers, and that an output can change from that edge
on.

With these delays the block's worst slack at sign-off is +26.1 ps for
setup at SS and +8.0 ps for hold at FF (run r13).

Scan inputs of the partitions
-----------------------------

The inputs of the partitions' core chains (``scan_in[2]``, ``[4]``, ``[6]``
and ``[8]``) run from the north edge to partition pins in the middle of the
die. They reached the rows 586 to 825 ps after the mean clock arrival in run
r08, which no budget within one period can give. In func mode the top's
constraints therefore drop their setup check with a false path and keep the
hold check, and the top's Liberty views carry only hold arcs on these four
pins. In shift mode they are timed at 2.5 ns like every other scan port.

The false path rests on ``scan_en`` and ``test_mode`` being 0 in func mode.
The scan input check (``make check-scan-inputs-occupancy_sampler``) is its
proof. It follows each of the four ports through the top's and the
partition's final netlists and passes only if every sink is the scan input of
a flop whose scan enable follows ``scan_en`` or ``test_mode``, so that no
register takes the port in func mode. In r13 each port reached exactly one
pin, the scan input of the first flop of its row's core chain, and the check
passed. ``make test-check-scan-inputs`` shows it failing on a hand-made
netlist. What these pins carry in func mode therefore does not matter, as
long as ``scan_en`` and ``test_mode`` are held at 0.

Partition budgets
-----------------

Each partition copy was built and signed off alone, against port budgets that
give the share of each clock period that the top may spend outside the
partition. They stand in the partition's constraints and matter only if you
time the block flat or rebuild a level. The func-mode shares of the broadcast,
result and ready ports were set from flat timing of the routed top, as the
partition port budgets describe (section Use outside the partition).

.. list-table:: Partition port budgets, share of the period outside the partition
   :header-rows: 1

   * - Ports
     - func
     - shift
   * - ``bcast_*`` (in)
     - 53%
     - 50%
   * - ``result_*`` (out)
     - 42%
     - 50%
   * - ``row_ready`` (out)
     - 21%
     - 50%
   * - ``ring_in_*``
     - 50%
     - 50%
   * - ``ring_out_*``
     - 50%
     - 60% (release 1.0: 50%)
   * - ``scan_in[1:0]``
     - 60%
     - 65%
   * - ``scan_out[1:0]``
     - 71%
     - 65%

In release 1.1 the top keeps every copy within these shares, and flat
timing fails wherever a copy's group uses more (release notes, section
Partition budgets kept at the top). In shift mode the top's ring outputs
leave half the period outside, as the specification's limits require, and
``u_row3``'s ring outputs reach them through the top's wire alone, so the
partition leaves 60% outside its ring outputs in shift mode. In release 1.0
the top spent more than the partition's share on a few groups, which the
partitions' own slack covered.


Power
=====

Grid
----

The partitions draw their current through their M6 supply pins, and the IR
analysis takes each pin's current at the pin's midpoint. The top therefore
feeds each partition down its pins' centre line (x = 63.882 um for the west
copies and 271.350 um for the east ones) through a band of M7 straps, with M8
straps beside every pin pair and a bump column on that line.

.. list-table:: Supply grid of the top, run r13
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row boundary, in the spine and the partitions
     - 0.018
     - 0.27 (row height)
   * - M5
     - straps in the spine, and over each SRAM down to its M4 supply pins
     - 0.12
     - 5.4 (spine), 2.7 (over SRAMs), 3.24 (partitions)
   * - M6
     - straps in the spine and the partitions, the partitions' supply pins
     - 0.288
     - 5.4
   * - M7, band
     - six straps down each partition's pin centre line, ``VDD`` and ``VSS``
       alternating, with a V6 array on every pin of their net
     - 0.64, 0.128 apart
     - 0.768 from strap to strap
   * - M7, pairs
     - a ``VDD`` and ``VSS`` pair over each partition under every other gap
       between M9 straps
     - 0.64, 0.128 apart
     - 10.92
   * - M7, spine
     - landings of the M6-to-M9 via stacks (two via columns), and the
       sensor's ``VDDA`` and ``VSSA`` pins
     -
     -
   * - M8
     - horizontal straps over the whole die. Over a partition one lies in
       every gap between pin pairs, beside the pins of its own net.
     - 1.6
     - 5.4 for each net over the partitions, 10.8 in the spine
   * - M9
     - vertical straps over the whole die, ``VDD`` and ``VSS`` 5.46 apart,
       and the bump pins
     - 2.0
     - 10.92 for each net

The M9 straps are held to 2.0 um because that is the widest that the DRC
deck allows on M9 (rule M9.W.5), although the kit's LEF sets no limit. The M9
pitch is stretched from 10.8 to 10.92 um so that both partitions' centre lines
lie midway between a ``VDD`` and a ``VSS`` strap.

Bump points
-----------

``VDD`` and ``VSS`` enter at 150 pin shapes on M9, each 2.0 x 16.0 um under a
bump pad. They lie on a grid of 13 columns 25.934 um apart, from
x = 12.015 um, and 12 rows 25 um apart, from y = 16.265 um. ``VDD`` is where
the column and row numbers add up to an even number and ``VSS`` where they add
up to an odd one, so each rail has bumps about 50 um apart along every row and
column. Columns 2 and 10, counted from 0 at the west, run down the partitions'
centre lines. Each pin sits on the M9 strap of its net nearest to its grid
point, at most 5.46 um from it. The six grid points around the sensor
(columns 5 to 7 of rows 5 and 6) carry no pin, which leaves 75 pins of each
rail.

.. list-table:: Supply pins on M9, run r13
   :header-rows: 1

   * - Net
     - Pins
     - Size (um)
     - Centre (um)
   * - ``VDD``
     - 75
     - 2.0 x 16.0
     - on the grid above
   * - ``VSS``
     - 75
     - 2.0 x 16.0, four of them 2.0 x 15.99
     - on the grid above
   * - ``VDDA``
     - 1
     - 2.0 x 12.8
     - (161.616, 152.120)
   * - ``VSSA``
     - 1
     - 2.0 x 13.6
     - (173.616, 154.720)

The block's IR figures were computed with ideal supplies at these pin shapes,
so you must put a bump over every one of them.

``VDDA`` and ``VSSA`` supply only ``pvt_sensor``, at core voltage. They must
never be joined to ``VDD`` and ``VSS``. Inside the block each runs from its
bump on one M9 strap of its own (2.0 um) and three M8 straps (1.6 um, 6.0 um
apart) down to the sensor's M7 pins at its west and east edges. Each
instance needs its own two dedicated bumps, one ``VDDA`` and one ``VSSA``, so
the chip has 32 such bumps. The sensor draws 0.3 mA from ``VDDA`` (0.21 mW at
0.7 V in its typical Liberty).

IR drop and power
-----------------

The 2.5% static drop allowed per core rail is split between the levels, 1.0%
in the partitions (from their M6 pins) and 1.5% at the top (from the bumps).
The block holds ``VDDA`` and ``VSSA`` to 1.5% of the 2% allowed, which leaves
you 0.5%. The top's figures count each partition at the power of the
partition's own sign-off of r13, drawn at its M6 pins through the top's grid.

.. list-table:: Static IR drop at 0.7 V, ideal supplies at the pins, run r13
   :header-rows: 1

   * - Net
     - Level
     - Drop
     - Limit
   * - ``VDD``
     - top
     - 1.15% (8.02 mV)
     - 1.5%
   * - ``VSS``
     - top
     - 1.21% (8.44 mV)
     - 1.5%
   * - ``VDDA``
     - top
     - 0.061% (0.43 mV)
     - 1.5%
   * - ``VSSA``
     - top
     - 0.045% (0.31 mV)
     - 1.5%
   * - ``VDD``
     - partition
     - 0.45% (3.14 mV)
     - 1.0%
   * - ``VSS``
     - partition
     - 0.45% (3.14 mV)
     - 1.0%

.. list-table:: Power on the workload at TT (estimates), run r13
   :header-rows: 1

   * - Part
     - Power
   * - each partition, on its own testbench's workload
     - 87.0 mW
   * - top, without the partitions
     - about 39.6 mW
   * - whole block, the top on its workload and each partition at its own
       figure
     - 387.5 mW

The memories' power rests on their typical-only views and on the
specification's estimates of 2 mW for each ``fakeregfile_128x64`` and 4 mW for
each ``fakeram7_64x256``, so these figures and the IR drops are estimates.
Each partition's power comes from the partition's own testbench workload,
which is not the top's, so the share that the top's drop gives the partitions
is an estimate too (see `Known weaknesses`_).


Register ring
=============

Inside an instance the ring runs from ``ring_in`` through the top's node and
the nodes of ``u_row0`` to ``u_row3`` to ``ring_out``, one ring cycle each.
The frame format, codes and registers are in the interface description
(section Register ring).

.. list-table:: Ring nodes of one instance
   :header-rows: 1

   * - Node
     - Hop
   * - top (``u_ring_node``)
     - 0
   * - ``u_row0``
     - 1
   * - ``u_row1``
     - 2
   * - ``u_row2``
     - 3
   * - ``u_row3``
     - 4

The chip chains its 16 instances into one ring: the ring controller drives
``ring_in`` of the first instance, each instance's ``ring_out`` drives the
next one's ``ring_in``, and the last ``ring_out`` returns to the controller.
The order of the instances in the chain is free. Counted from the
controller, the top's node of the k-th instance (k = 0 to 15) is at hop 5k
and its rows at 5k + 1 to 5k + 4, so the chain has 80 nodes and a frame takes
5 ring cycles per instance, 80 in all, to return. The hop field is 7 bits, so
the chain could hold 25 instances (128 nodes), and a frame with a hop of 80
or more returns untaken, with its hop less 80 (modulo 128).

From release 1.2 each instance's ``ring_rst_n`` may come from a source of
its own, and an instance may be reset alone while frames pass. Its nodes
drop every word until the ring has been idle at their input, so the
controller must recover as the interface description says (section
Resynchronisation after a ring reset): on a frame that does not come back
whole, or a reply with code 5, it leaves the ring idle for at least one cycle
and sends again from the frame whose outcome was lost. Each ``ring_rst_n``
alone must stay low for at least two ``ring_clk`` cycles (20 ns), and
``core_rst_n``, alone or with ``ring_rst_n``, for at least 4 ``ring_clk``
cycles (40 ns) and 50 ``core_clk`` cycles. With releases 1.0 and 1.1
every ``ring_rst_n`` must come from one source, and the controller must hold
``ring_in_valid`` low from the assertion of a ring reset until the third
``ring_clk`` edge after its release. Between two instances, ``ring_out``
of one drives ``ring_in`` of the next within one 10 ns ring cycle, so the
chip's wire between them must fit the two instances' ring port constraints in
the table above.

Release 1.0 had a 3-bit hop, so each instance needed a ring segment of its
own from the controller. Controllers written for release 1.0 cannot drive a
release 1.1 or 1.2 chain. From release 1.2 the REVISION register (top 0x04,
rows 0x06) tells the releases apart, and it reads 0x1201 in release 1.2.

Release 1.2 carries islands of spare cells at both levels, so that a later
fix can be made in metal alone. The hand-off notes list every island, its
place and its free cells, and how to run the next metal-only change.

The four rows of an instance are one netlist, so the controller must write
each row's hash seeds over the ring after every core reset (interface
description, section Registers).


Scan
====

The block has ten scan chains on the north edge. The chains are stitched by
location after the first placement. The scan shift simulation shifts a
pattern through every chain of the final netlists of both levels and checks
its length and data. In r13 it passed on the ten chains of the top and the
two of the partition, with 256 bits compared on each chain.

.. list-table:: Scan chains, run r13
   :header-rows: 1

   * - Chain
     - Contents
     - Clock
     - Flops
   * - 0
     - top, core domain
     - ``core_clk``
     - 11,034
   * - 1
     - top, ring domain
     - ``ring_clk``
     - 118
   * - 2, 4, 6, 8
     - ``u_row0`` to ``u_row3``, core domain
     - ``core_clk``
     - 8,436 each
   * - 3, 5, 7, 9
     - ``u_row0`` to ``u_row3``, ring domain
     - ``ring_clk``
     - 104 each

Each scan flop has an inverting output, so the data inverts at every stage.
The flops that keep an asynchronous reset have no scan twin in the cell
library and stay off the chains. In each row these are the 8 flops of the
reset synchronisers. At the top they are 12 flops: the 8 of the reset
synchronisers, the 2 of the ready flag's synchroniser into the ring domain,
the request register behind ``lnk_req_valid`` and ``rpt_valid``.

.. list-table:: Test pins by mode
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Resets
     - Clocks
     - Timed at sign-off
   * - func
     - 0
     - 0
     - as the chip needs
     - 800 ps and 10 ns
     - yes
   * - shift
     - 1
     - 1
     - held at 1
     - both 5 ns
     - yes
   * - capture
     - 1
     - 0
     - held still
     - set by the tester
     - no

While either test pin is 1, every clock gate is open and every reset
synchroniser is bypassed. Capture is not timed as a mode of its own, so paths
that exist only with ``test_mode`` at 1 and ``scan_en`` at 0 are not timed.

Many clock gates of the block also act as load enables. The pending tables'
entry fields are one example. You must therefore hold ``test_mode`` and
``scan_en`` at 0 whenever the core runs in operation, because an open gate
loads its registers in cycles in which they should hold, and the pending
entries are corrupted. After a scan test, assert ``core_rst_n`` for its
minimum length before the block is used again. The partition's testbench
raises ``test_mode`` only while the core is in reset and for a few cycles
after its release.


Memory and sensor views
=======================

The SRAM views are typical only. Sign-off and the layout flow apply a further
10% cell derate (0.90 early, 1.10 late) to ``fakeregfile_128x64`` in the
partition and to ``fakeram7_64x256`` at the top, on top of the 5% OCV derate
of every cell. The sensor's views give its data sheet's single set of figures
at every corner, so it carries the same 10% derate. Every figure that rests on
these views is an estimate: the memory read, the counter loop, the candidate
unit's key and count paths, and the macros' power. When you replace the
memories, you must time the block again with their real views at every corner.


Known weaknesses
================

.. list-table::
   :header-rows: 1

   * - Weakness
     - Effect at the chip
     - Run
   * - ``test_mode`` or ``scan_en`` at 1 with the core running opens every
       clock gate, and the gates that act as load enables then load the
       pending entries and other registers in cycles in which they should
       hold
     - the sketch is corrupted, so the core must be reset after any scan
       test
     - ``resets`` of the partition's testbench
   * - Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not timed as a
       mode of its own
     - capture paths through the reset bypass and the open clock gates are
       untimed
     - r13
   * - The partitions' power in the top's IR run is that of the partition's
       own testbench workload, not of the top's
     - the partitions' share of the top's drop is an estimate
     - r13
   * - Walks of queues shorter than 7 packets take more than 2 cycles per
       descriptor
     - slower take-in of short queues
     - ``walk_turnover``
   * - The re-lookup of an overtaken walk does not reach a queue dequeued
       more often than about once in 7 cycles, and the probe pass does not
       reach one dequeued at least once in 9 cycles
     - such a queue's counts become exact only once the packets below its
       take-in position have left, and its standing flows can go unreported
       until then
     - ``fast_dequeue``, ``standing_flow``
   * - The probe pass takes up to one probe in eight
     - a lone packet's own probe is taken less often while the pass runs
     - ``standing_flow``
   * - The SRAM views are typical only
     - memory timing and power are estimates
     - r13
   * - A reset of one instance drops every frame that reaches it until the
       ring is idle at its input, and its nodes then answer code 5
     - the controller must leave an idle cycle and send again from the frame
       whose outcome was lost; on the chain of 16 each such reset cost 2 to 5
       go-backs in the bench, and a reset of every instance together, after
       which all 80 nodes answer code 5, cost up to 17 go-backs and 2,260
       frames sent again
     - ``ring-chain-1.2``; design review R1 to R3
   * - A controller written for release 1.0 sends 1.0 headers
     - its frames reach other nodes of a 1.1 or 1.2 chain, writes among them;
       from release 1.2 REVISION tells the releases apart
     - design review E5

The other known weaknesses of the block are listed in the specification
(section Data path, Known weaknesses).
