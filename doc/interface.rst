=============================
Occupancy sampler interface
=============================

Everything that the occupancy sampler shows to the traffic manager, to the
register ring and, at the partition boundary, to the top level is described
here. Ports on ``core_clk`` are sampled and driven at its rising edge, and
ports on ``ring_clk`` at its own. No port has back-pressure. Where the text
says "cycle" it means a ``core_clk`` cycle, and "ring cycle" a ``ring_clk``
cycle.


Top ports
=========

South edge
----------

The south edge carries every wide interface, west to east in the traffic
manager's pin order as listed.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``enq_valid``
     - 1
     - in
     - enqueue event
   * - ``enq_queue[11:0]``
     - 12
     - in
     - queue id
   * - ``enq_key[63:0]``
     - 64
     - in
     - flow key
   * - ``enq_len[8:0]``
     - 9
     - in
     - packet length in cells (0 to 511)
   * - ``deq_valid``
     - 1
     - in
     - dequeue event
   * - ``deq_queue[11:0]``
     - 12
     - in
     - queue id
   * - ``deq_key[63:0]``
     - 64
     - in
     - flow key
   * - ``deq_len[8:0]``
     - 9
     - in
     - packet length in cells
   * - ``cng_valid``
     - 1
     - in
     - congestion flag
   * - ``cng_set``
     - 1
     - in
     - 1 set, 0 clear
   * - ``cng_queue[11:0]``
     - 12
     - in
     - queue id
   * - ``core_clk``
     - 1
     - in
     - core clock, 800 ps
   * - ``core_rst_n``
     - 1
     - in
     - core reset, active low
   * - ``lnk_req_valid``
     - 1
     - out
     - link request
   * - ``lnk_req_head``
     - 1
     - out
     - 1 head lookup, 0 descriptor read
   * - ``lnk_req_addr[14:0]``
     - 15
     - out
     - queue id in [11:0] ([14:12] = 0) for a head lookup, pointer for a
       descriptor read
   * - ``lnk_rsp_valid``
     - 1
     - in
     - link response
   * - ``lnk_rsp_ptr[14:0]``
     - 15
     - in
     - next pointer, or head pointer for a head lookup
   * - ``lnk_rsp_data[63:0]``
     - 64
     - in
     - flow key, or queue length n in [15:0] for a head lookup
   * - ``lnk_rsp_len[8:0]``
     - 9
     - in
     - packet length in cells (0 for a head lookup)
   * - ``lnk_rsp_last``
     - 1
     - in
     - the descriptor is the tail (0 for a head lookup)
   * - ``rpt_valid``
     - 1
     - out
     - report
   * - ``rpt_kind[1:0]``
     - 2
     - out
     - report kind
   * - ``rpt_queue[11:0]``
     - 12
     - out
     - queue id of the slot
   * - ``rpt_key[63:0]``
     - 64
     - out
     - flow key
   * - ``rpt_count[15:0]``
     - 16
     - out
     - count
   * - ``rpt_age[6:0]``
     - 7
     - out
     - age

The groups are 86 (enqueue), 86 (dequeue), 14 (congestion), 2 (clock and
reset), 17 (link request), 90 (link response) and 102 (report) pins, 397 in
all.

North edge
----------

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``ring_clk``
     - 1
     - in
     - ring clock, 10 ns
   * - ``ring_rst_n``
     - 1
     - in
     - ring reset, active low
   * - ``ring_in_valid``
     - 1
     - in
     - ring word valid
   * - ``ring_in_data[15:0]``
     - 16
     - in
     - ring word
   * - ``ring_out_valid``
     - 1
     - out
     - ring word valid
   * - ``ring_out_data[15:0]``
     - 16
     - out
     - ring word
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - test mode, opens every clock gate
   * - ``scan_in[9:0]``
     - 10
     - in
     - scan chain inputs
   * - ``scan_out[9:0]``
     - 10
     - out
     - scan chain outputs, tied low until the chains are stitched

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Contents
   * - 0
     - top, core domain
   * - 1
     - top, ring domain
   * - 2k + 2
     - row k (``u_row0`` to ``u_row3``), core domain
   * - 2k + 3
     - row k, ring domain

Supplies
--------

``VDD`` and ``VSS`` feed the block. ``VDDA`` and ``VSSA`` feed only
``pvt_sensor``, at core voltage, and are never joined to ``VDD`` and ``VSS``.


Events
======

Enqueue and dequeue
-------------------

An enqueue or dequeue event is one cycle of ``enq_valid`` or ``deq_valid``.
Each port can carry one event every cycle. An event of a queue that no slot
holds changes nothing but EVENTS_TAKEN. For a monitored queue, the k-th dequeue
from the slot's take-in cycle removes list position k, and events are added or
subtracted by the position rules of the specification (section Data path,
Positions). Queues are first in, first out. A packet must carry the same key
and length at its enqueue, in its descriptor and at its dequeue. A packet of
length 0 is sent to the rows like any other, as a lane with delta 0. On the
walk lane it is then handled as a zero-length update, which is always the
probed lane.

.. list-table:: Event outcome for a monitored queue
   :header-rows: 1

   * - Event
     - Slot state
     - Update
   * - enqueue
     - head response not yet processed
     - none, the boundary N grows by one
   * - enqueue
     - walking or walked
     - ``+len``
   * - enqueue
     - draining
     - none
   * - dequeue of position k
     - head response not yet processed
     - none
   * - dequeue of position k >= N
     - head response processed
     - ``-len``, unless the position was enqueued during the drain
   * - dequeue of position k < N
     - head response processed
     - ``-len`` if the walk has added it (k < w), otherwise none

Congestion flags
----------------

A congestion flag is one cycle of ``cng_valid``, with ``cng_set`` = 1 to set
and 0 to clear.

.. list-table::
   :header-rows: 1

   * - Flag
     - Queue state
     - Outcome
   * - set
     - unmonitored, a slot free
     - the lowest free slot takes the queue, a head lookup follows when a walk
       context is free
   * - set
     - unmonitored, no slot free
     - dropped, CNG_DROPPED + 1
   * - set
     - monitored
     - ignored
   * - set
     - draining
     - restart pending
   * - clear
     - monitored
     - drain starts
   * - clear
     - draining with a restart pending
     - restart cancelled
   * - clear
     - draining with no restart pending, or unmonitored
     - ignored

While CONTROL[0] is 0, and during the sketch clear that follows each enable,
the flags still take and release slots, but no head lookup is issued and
nothing is added or reported.


Link port
=========

The block reads the manager's link memory through ``lnk_req_*`` and
``lnk_rsp_*``.

* The block presents at most one request a cycle, as one cycle of
  ``lnk_req_valid``.
* The manager answers every request exactly 6 cycles later with one cycle of
  ``lnk_rsp_valid``, in order. There is no back-pressure, and a response must
  never come without its request.
* A response describes the link memory as it was in the request's cycle,
  before that cycle's enqueue and dequeue events. A descriptor read in the
  cycle in which that descriptor is dequeued therefore still returns good
  data.

.. list-table:: Response fields
   :header-rows: 1

   * - Field
     - Head lookup
     - Descriptor read
   * - ``lnk_rsp_ptr``
     - head pointer
     - next pointer
   * - ``lnk_rsp_data``
     - queue length n in packets in [15:0], [63:16] = 0
     - flow key
   * - ``lnk_rsp_len``
     - 0
     - length in cells
   * - ``lnk_rsp_last``
     - 0
     - 1 if the descriptor is the tail

n = 0 means that the queue was empty, and the head pointer then has no meaning.
A link response is processed after the dequeue and before the enqueue of its
own cycle.
The walk reads one descriptor of each context every 7 cycles, so with four
walks active the port carries 4 descriptor reads in 7 cycles and head lookups
in the others.


Reports
=======

A report is one cycle of ``rpt_valid``, at most one a cycle, with no
back-pressure. The other report fields have meaning only while ``rpt_valid``
is 1, and apart from ``rpt_kind`` they have no reset.

.. list-table::
   :header-rows: 1

   * - ``rpt_kind``
     - Sent when
     - ``rpt_key``
     - ``rpt_count``
     - ``rpt_age``
   * - 0 insert
     - a key enters a slot's table
     - the key
     - its four-row minimum
     - 0
   * - 1 remove
     - a key leaves the table, because its count fell below THRESHOLD or it
       was replaced
     - the key
     - the new minimum if it fell, the stored count if it was replaced
     - 0 if it fell, the entry's age after the replacing probe's ageing if it
       was replaced
   * - 2 final
     - a slot is freed after its drain, one for each valid entry
     - the key
     - the entry's count
     - the entry's age
   * - 3 end of final table
     - after the final reports of a slot
     - 0
     - the number of kind 2 reports of this slot
     - 0

``rpt_queue`` is the queue that the slot holds. An entry's age is the number of
probes of its slot since the entry last matched, saturating at 127.

Reports appear in the order in which the candidate unit makes them. A
replacement is a remove of the old key followed by the insert of the new key.
The kind 2 reports of one slot come in a free order, followed by its kind 3
report, and no other report of that slot comes between them. A kind 3 report
is sent for every slot freed after a drain, with a count of 0 when the table
was empty. A slot freed because sampling was disabled or re-enabled sends no
final reports. While CONTROL[0] is 0, no report is made.

A report that finds the report queue full is dropped and counted in
REPORTS_DROPPED. Reports are made and sent at most one a cycle, so this does
not happen in normal operation. The kind 3 count still includes kind 2 reports
that were dropped.


Partition ports
===============

Every port of ``sketch_row`` is on its spine-facing edge, on M4, close to the
centre corner (see the specification, section Partitions). The broadcast and
the result are registered on both sides of the boundary.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``core_clk``, ``ring_clk``
     - 2
     - in
     - clocks
   * - ``core_rst_n``, ``ring_rst_n``
     - 2
     - in
     - raw resets, synchronised inside the row
   * - ``bcast_valid[2:0]``
     - 3
     - in
     - lane valid, lane l at bit l
   * - ``bcast_slot[14:0]``
     - 15
     - in
     - slot, lane l at [5l+4:5l]
   * - ``bcast_key[191:0]``
     - 192
     - in
     - flow key, lane l at [64l+63:64l]
   * - ``bcast_delta[29:0]``
     - 30
     - in
     - signed length in cells, two's complement, lane l at [10l+9:10l],
       -511 to +511, 0 allowed for refresh probes
   * - ``bcast_probe_valid``
     - 1
     - in
     - one lane is probed
   * - ``bcast_probe_lane[1:0]``
     - 2
     - in
     - the probed lane
   * - ``bcast_probe_id[3:0]``
     - 4
     - in
     - probe id
   * - ``bcast_clear``
     - 1
     - in
     - start a sketch clear, every bank zeroed in 128 cycles
   * - ``bcast_enable``
     - 1
     - in
     - sampling enabled, seed writes refused while 1
   * - ``result_valid``
     - 1
     - out
     - probe result
   * - ``result_id[3:0]``
     - 4
     - out
     - probe id
   * - ``result_lost``
     - 1
     - out
     - the probed update was dropped, the value has no meaning
   * - ``result_waited``
     - 1
     - out
     - the probed entry did not issue in the first possible cycle, the result
       waited in the row's result FIFO, or the result is lost
   * - ``result_value[15:0]``
     - 16
     - out
     - the counter after the probed entry was written
   * - ``row_ready``
     - 1
     - out
     - the row is out of reset and not clearing
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - 17
     - in
     - ring from the previous node
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - 17
     - out
     - ring to the next node
   * - ``scan_en``, ``test_mode``
     - 2
     - in
     - scan control
   * - ``scan_in[1:0]``
     - 2
     - in
     - [0] core chain, [1] ring chain
   * - ``scan_out[1:0]``
     - 2
     - out
     - tied low until the chains are stitched

``row_ready`` follows a register. Counting the first ``core_clk`` edge after
``core_rst_n`` rises as edge 1, ``row_ready`` rises at edge 130: two edges
for the reset synchroniser and 128 for the clear. Counting the edge that takes
``bcast_clear`` in as edge 1, it falls at edge 2 and rises again at edge 130.
In test mode the synchroniser is bypassed and it rises at edge 128 after the
release.

The broadcast is 249 bits and the result 23. Lanes are enqueue (0), dequeue
(1) and walk (2). The enqueue and walk lanes carry positive deltas and the
dequeue lane negative ones. A refresh probe travels on the walk lane with
delta 0. Without contention, a result is in the row's result register
(stage 10 of the latency budget) 5 cycles after its broadcast was in the row's
input register (stage 5).


Register ring
=============

The ring is a 16-bit daisy chain on ``ring_clk``. A word entering ``ring_in``
passes the top's node and the nodes of ``u_row0``, ``u_row1``, ``u_row2`` and
``u_row3``, one ring cycle in each, and leaves ``ring_out`` 5 ring cycles
later. The chip chains its 16 instances into one ring, each instance's
``ring_out`` to the next one's ``ring_in``, so a frame from the ring
controller passes 80 nodes. Counted from the controller, the top's node of
the k-th instance in the chain (k = 0 to 15) is at hop 5k and its rows at
hops 5k + 1 to 5k + 4.

Frames
------

A frame is 4 words on consecutive cycles of ``ring_in_valid``. Frames may
follow each other with no gap.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - W0 header
     - [15]
     - 1 write, 0 read
   * -
     - [14:8]
     - hop, 0 for the node addressed
   * -
     - [7:0]
     - register address
   * - W1 data
     - [15:0]
     - write data, ignored for a read
   * - W2 reply
     - [15]
     - taken, set by the addressed node
   * -
     - [14:12]
     - code
   * -
     - [11:8]
     - 0
   * -
     - [7:0]
     - address of the data in W3
   * - W3 read data
     - [15:0]
     - the node's read-data register

Every node forwards the header with the hop less 1, the addressed node too, so
that no later node takes the frame. A node that sees a hop other than 0
forwards W2 and W3 unchanged. The sender writes W2 and W3 as 0. A frame leaves
an instance's ``ring_out`` with its hop less 5, modulo 128.

The addressed node sets W2[15] and fills W2 and W3 from its state as the reply
word passes. An access that completes while W2 and W3 pass waits until both
have left, so they always describe one access. W2[7:0] and W3 hold the
address and value of the node's last completed read. The code is one of the
following.

.. list-table:: Reply codes
   :header-rows: 1

   * - Code
     - Meaning
     - Applies to
   * - 0
     - ok
     - the node's last completed access
   * - 1
     - refused, a core register while the core is in reset or clearing
     - this frame
   * - 2
     - refused, an access of this node is still crossing to the core
     - this frame
   * - 3
     - no such register
     - the node's last completed access
   * - 4
     - refused, seed write while sampling is enabled
     - the node's last completed access
   * - 5
     - no access has completed at this node since its ring reset (release
       1.2), so the outcome of every earlier frame to it is lost
     - the node's last completed access

Codes 1 and 2 refuse this frame, and such a frame changes nothing. Otherwise
the frame starts its access, and W2 holds the code of the node's last completed
access (0, 3, 4 or 5). The frame's own outcome, code 3 or 4 included, is
returned by the next frame to the same node.

The hop field is 7 bits, so a chain can hold at most 128 nodes, which is 25
whole instances. In such a chain each node takes the frames of exactly one
hop value, and a frame whose hop lies beyond the last node leaves the chain
with W2[15] still 0. Once the addressed node has passed, the hop reads 127
and counts down, so it would reach 0 again only at the 129th node. In the
chip's chain of 80 nodes, hops 80 to 127 leave untaken.

Release 1.0 had a 3-bit hop in W0[14:12] and a 12-bit address in W0[11:0],
with W2[11:0] carrying the full address. Its hops counted modulo 8, so a
second instance on the same ring took frames meant for the first one, and
each instance needed a ring segment of its own. Release 1.1 widens the hop
to 7 bits for one ring through all 16 instances, and narrows the address to
8 bits, which still holds every register after the seeds move (section
Registers). The word width, the 4-word frame, the ring ports, the ring
clock, the reply codes and the rules below are those of release 1.0.

A controller written for release 1.0 cannot drive a release 1.1 ring. Its
headers are read with the new fields, so a 1.0 frame to a row reaches some
other node of the chain, possibly as a write (a 1.0 write of SEED[1] to
``u_row3`` of a single instance, header 0xC101, becomes a write of CONTROL at
hop 65 in a chain of 16). The ID registers are those of release 1.0 in
every release. From release 1.2 the REVISION register tells the releases
apart (section Registers). A read of its address in releases 1.0 and 1.1
answers code 3, so software can find the frame format before it writes
anything, as long as it reads with a header that both formats take for the
same node (hop 0, address below 0x80).

Reads and writes
----------------

Reads are posted. A read of a core register crosses to the core and its value
lands in the node's read-data register at most 5 ring cycles after the read's
header reached the node. The next frame to the node, of any kind, returns it
in W3 with its address in W2[7:0]. A frame that needs the core before then is
refused with code 2, and its W3 still holds the earlier read. A read of an
unlisted address completes with code 3 and read data 0, so the next frame to
the node returns its address in W2[7:0] and 0 in W3. Reads of the top's
ring-domain registers (SENSOR, SENSOR_CTRL) complete at once, need no
handshake, and are likewise returned by the next frame.

A write of a core register crosses by the same handshake, with address and
data held stable until the core acknowledges. Each node has one access
crossing at a time, and a frame that needs the handshake while one crosses is
refused with code 2, whether it reads or writes. A write takes effect in the
core when it is acknowledged, and its code is returned by the next frame to the
node.

Sending frames to one node with their headers 5 ring cycles apart or more
avoids code 2, so two frames to one node need an idle cycle or another node's
frame between them. To read a register, you send a read frame and then any
frame to the same node, for example a second read, and take W3 from the
second.


Registers
=========

Top (hop 0 within the instance)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 8 12 40

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - 0x00
     - ID
     - R
     - core
     - 0x05A1
     - block identity
   * - 0x01
     - CONTROL
     - RW
     - core
     - 0x0000
     - [0] sampling enable, other bits read 0
   * - 0x02
     - THRESHOLD
     - RW
     - core
     - 0x0000
     - a minimum at or above it passes
   * - 0x03
     - STATUS
     - R
     - core
     - see below
     - [0] ready, [1] clearing
   * - 0x04
     - REVISION
     - R
     - core
     - see below
     - [15:8] base-layer release, [7:4] 0, [3:0] metal revision
   * - 0x10, 0x11
     - EVENTS_TAKEN lo, hi
     - R
     - core
     - 0
     - every valid enqueue and dequeue outside the core reset and the clear
       after it, whether sampling is enabled or not
   * - 0x12
     - CNG_DROPPED
     - R
     - core
     - 0
     - set flags dropped with no free slot
   * - 0x13
     - PROBES_LOST
     - R
     - core
     - 0
     - probe ids reused before their minimum was taken
   * - 0x14
     - REPORTS_DROPPED
     - R
     - core
     - 0
     - reports that found the report queue full
   * - 0x15
     - LATENCY_MAX
     - R
     - core
     - 0
     - longest uncontended probe, south edge to minimum, cycles
   * - 0x16 to 0x19
     - ROW_LATENCY[0..3]
     - R
     - core
     - 0
     - longest uncontended result of each row in cycles, counted as the
       difference of stages 4 and 11 of the specification's latency budget
       (broadcast launch to minimum tree input), 7 without contention
   * - 0x1A, 0x1B
     - DESCRIPTORS lo, hi
     - R
     - core
     - 0
     - descriptor read answers of walks that still run, added or skipped.
       Head lookups, answers that arrive after their walk ended and probe
       pass reads are not counted.
   * - 0x1C, 0x1D
     - WALK_CYCLES lo, hi
     - R
     - core
     - 0
     - cycles with at least one walk active. A walk is active from its
       take-in's head lookup until the answer to its last request is
       processed, a request outstanding at a drain included.
   * - 0x1E, 0x1F
     - PROBES lo, hi
     - R
     - core
     - 0
     - probes launched, refresh probes included
   * - 0x20, 0x21
     - UPDATES_LOST lo, hi
     - R
     - core
     - 0
     - results marked lost that reached the spine, from all rows
   * - 0x22
     - SENSOR
     - R
     - ring
     - sensor
     - [11:0] ``pvt_sensor`` readout
   * - 0x23
     - SENSOR_CTRL
     - RW
     - ring
     - 0x00
     - [7:0] to the sensor's ``ctrl``

Row (hops 1 to 4 within the instance)
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 8 12 40

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - 0x00
     - ID
     - R
     - core
     - 0x05B0
     - row identity
   * - 0x01
     - STATUS
     - R
     - core
     - see below
     - [0] ready, [1] clearing
   * - 0x02, 0x03
     - UPDATES_LOST lo, hi
     - R
     - core
     - 0
     - lanes dropped at a full pending table
   * - 0x04, 0x05
     - UPDATES lo, hi
     - R
     - core
     - 0
     - lanes accepted into a pending table
   * - 0x06
     - REVISION
     - R
     - core
     - see below
     - [15:8] base-layer release, [7:4] 0, [3:0] metal revision
   * - 0x80 + i
     - SEED[i], i = 0 to 68
     - RW
     - core
     - 0x0000
     - hash seed of bit i of {slot, key}

Counters with a lo and hi half are 32 bits and wrap. The others are 16 bits
and saturate. Every counter is cleared by a core reset and by nothing else.
The two halves are read by separate frames with no snapshot, so you read hi,
lo and hi again, and repeat if hi changed.

Accesses to core registers are refused with code 1 while the core is in reset
or clearing. A node learns of its core's clear through a two-flop
synchroniser and one more ring register, and the top's node follows its own
clear the same way. A core access whose reply word reaches the node within
three ring cycles after the clear starts is therefore done, and a read of
STATUS then shows 0b10 (clearing). After the clear ends, the node can still
refuse with code 1 for up to three ring cycles. Writes to SEED[i] are refused
with code 4 while sampling is enabled. A write to a read-only register changes
nothing and answers code 0. Addresses not listed answer code 3.

REVISION tells the releases apart. Its base-layer field is 0x12 from release
1.2 on, and its metal revision counts the metal-only changes made on those
base layers. Each metal revision bit is driven by one of a tie-high and a
tie-low cell placed side by side, so a later change can set it either way in
metal alone. Every node of one instance reads the same value.

.. list-table:: REVISION values
   :header-rows: 1

   * - Release
     - REVISION
   * - 1.0 and 1.1
     - no such register, a read answers code 3
   * - 1.2 base layers with no metal change (spare base)
     - 0x1200
   * - 1.2 (ring resynchronisation after a reset)
     - 0x1201

Release 1.0 had the seeds at 0x100 + i and the other registers at the same
addresses with 12 bits (0x000 to 0x023). The seeds move to 0x80 + i because
the address field is now 8 bits. Inside a node the 8-bit address is put on
the core's 12-bit register bus with its bit 7 on bus bit 8, so the seeds keep
bus address 0x100 + i and the core's register decoders are those of release
1.0.


Reset behaviour at the ports
============================

No port accepts a transfer while the logic behind it is in reset or clearing.

.. list-table::
   :header-rows: 1

   * - Ports
     - Core in reset, or in its clear after reset
     - Ring in reset
   * - ``enq_*``, ``deq_*``, ``cng_*``
     - ignored, not counted
     - accepted as usual
   * - ``lnk_req_valid``
     - 0, from the moment the reset is asserted
     - as usual
   * - ``lnk_rsp_*``
     - ignored
     - as usual
   * - ``rpt_valid``
     - 0, from the moment the reset is asserted, queued reports are lost
     - as usual
   * - ``ring_in_*``
     - frames pass, core accesses refused with code 1, ring-domain registers
       served
     - ignored
   * - ``ring_out_valid``
     - as usual
     - 0 from the first ``ring_clk`` edge of the reset

During the sketch clear that follows an enable, events are counted in
EVENTS_TAKEN but add nothing, flags are handled as while sampling is disabled,
and core accesses on the ring are refused with code 1.

Words sent while a node is in reset are lost, so a frame partly inside the
block when ``ring_rst_n`` is asserted is lost. The first cycle after a reset
ends belongs to normal operation. The first core cycle after the clear accepts
events and flags. The first frame may be driven at the third ``ring_clk``
edge after ``ring_rst_n`` rises. The reset synchroniser releases the nodes
after two edges, and the third edge leaves it one edge to resolve (release
1.0 allowed the second edge, which had no such margin). Every node, the top's
included, refuses core accesses with code 1 from its first ring cycle after a
ring reset until its core's ready state has crossed into the ring domain. A
frame sent to a node just after ``ring_rst_n`` alone can therefore be
refused, and you then send it again.

Resynchronisation after a ring reset
------------------------------------

From release 1.2 each node resynchronises on its own after a reset of its
instance. A node takes the words at its input only once it has seen an idle
cycle there, that is ``ring_in_valid`` low at the last ``ring_clk`` edge of
its reset or at any edge after it. Until then it takes no word as a header,
starts no access and forwards nothing, so ``ring_out_valid`` stays low. Every
run of words that leaves a node therefore begins with a header, and the nodes
after a reset instance never see the rest of a frame. ``ring_out_valid``
comes from a register alone. It goes low at the first ``ring_clk`` edge after
``ring_rst_n`` falls, so the word on ``ring_out`` when the reset asserts
leaves whole. ``ring_rst_n`` alone must stay low for at least two
``ring_clk`` cycles (20 ns). ``core_rst_n``, alone or with ``ring_rst_n``,
must stay low for at least 4 ``ring_clk`` cycles (40 ns) and 50 ``core_clk``
cycles.

An instance can be reset alone, and its ``ring_rst_n`` needs no common source
with the other instances. While it is held in reset no frame passes it, so
frames to later instances are lost and no reply comes back from any instance,
although frames to earlier instances still take effect. A controller that
knows of a long reset should wait for its end instead of sending frames
again. After the reset each node of the instance answers code 5 until an
access completes there, so the controller learns of the reset from the next
frame to any of them, even when no frame was lost.

Frames that meet a reset of instance k are handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame
     - Outcome
   * - Reaches instance k while its nodes are in reset or not yet
       resynchronised
     - Dropped at instance k from that word on. Its dropped words reach no
       later node and never return to the controller.
   * - Cut by the assertion of the reset, with its first words already past
       instance k
     - Its first words travel on and end in an idle cycle, where every later
       node restarts its word count. An addressed node after instance k
       starts the access only if the frame's W2 reached it, and the reply is
       then lost.
   * - Addressed to a node before instance k
     - Takes effect as usual. Its reply is lost if it reaches instance k
       while that drops words.
   * - Sent after the first idle cycle that reaches instance k after the
       release
     - Handled as usual at every node.

A frame that does not come back to the controller as 4 consecutive words is
lost, and a frame's outcome comes back in the next frame to the same node, so
the outcome of the frame before a lost one is lost with it. With a gapless
stream the reset instance drops every frame until an idle cycle reaches it,
so the controller must recover as follows. When a frame does not come back
whole, it stops sending new frames and leaves ``ring_in_valid`` low for at
least one cycle. It then goes back to the frame whose outcome the lost frame
carried, which is the frame sent before it to the same node, and sends that
frame and every frame that it sent after that one again, in their first
order, whether or not they came back whole, with the spacing of 5 ring cycles
between frames to one node. A reply with code 5 is taken in the same way,
since the outcome that it should have carried is lost, unless the node had
no frame before it since the reset. A frame refused with code 1 or 2 changes
nothing and carries no outcome of an earlier frame, so the controller goes
back to the refused frame itself and sends it and every later frame again in
their first order, which keeps a refused write from landing after a later
write to the same register. A lost frame may
already have taken effect. Every register write sets a value, so sending the
frames again in their first order leaves each register with the last value
sent, and a repeated read returns the value again. The sketch clear starts
when CONTROL's enable goes from 0 to 1, so a resent pair of a disable and an
enable would clear twice. The controller therefore sends a CONTROL write only
once every earlier frame has come back whole with its outcome received, and
no other CONTROL write until this one's outcome is received.

A reset of the whole ring behaves as in release 1.1, but for code 5. With
``ring_in_valid`` low at the reset's last edge, the nodes resynchronise at
once and the first frame may be driven at the third ``ring_clk`` edge after
``ring_rst_n`` rises.

Releases 1.0 and 1.1 lack this resynchronisation. There every ``ring_rst_n``
of a chain must come from one source, and the controller must keep
``ring_in_valid`` low from the assertion of a ring reset until the third
``ring_clk`` edge after its release. Otherwise an instance whose ring reset
ends while other frames stream through it can take a later word of a passing
frame as a header and act on it (for example write its own SENSOR_CTRL with
another node's read data).


Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Enqueue, dequeue and walk updates to one counter in one cycle
     - The lanes are combined into one entry with the sum of their deltas,
       which is added once and clamped once to 0 to 65,535.
   * - Updates to different counters of one word in one cycle
     - Each takes its own entry (or merges into an entry of its own counter)
       and issues in turn, one a cycle. Forwarding makes the result that of
       issuing them in sequence.
   * - Updates to one counter or word in back-to-back cycles
     - The later update merges into the waiting entry, or takes a new entry
       if that entry issues in the same cycle. Back-to-back writes of one word
       are forwarded and never stall, so no update is lost or applied twice.
   * - Enqueue and dequeue of one queue in one cycle
     - The dequeue is processed first, so a packet is never dequeued in the
       cycle of its enqueue.
   * - A walk response and a dequeue of the same position in one cycle
     - The dequeue is processed first, and the position is skipped by both.
   * - A dequeue of the position that a walk has just requested
     - The response still returns good data. The walk adds the position only
       if it has not been dequeued when the response is processed.
   * - Dequeues that overtake a walk
     - The walk issues a new head lookup and resumes at the dequeue count.
   * - Congestion set and clear of one queue in quick succession
     - Processed in order, one a cycle, as in the flag table.
   * - A set flag for a draining queue
     - Restart pending, cancelled by a later clear. At the drain's end the
       slot starts a fresh take-in of the queue, keeps its candidate table and
       sends no final reports.
   * - A clear flag before the head response has returned
     - The drain waits for the response, counts nothing and ends as soon as no
       request or probe of the slot is outstanding.
   * - Ring writes during a core reset or clear
     - Refused with code 1, nothing is written. A node follows its core's
       clear up to three ring cycles late, so a write whose reply word
       reaches it within three ring cycles after the clear starts is done as
       at any other time (section Registers).
   * - A reset during a ring write
     - ``core_rst_n`` drops the write at both ends. At a ``ring_rst_n`` the
       write is done at most once and never replayed. No earlier write is
       replayed and no later write is lost.
   * - Two ring frames to one node while an access crosses
     - The second is refused with code 2, read or write.
   * - A seed write while sampling is enabled
     - Refused with code 4.
   * - Seed change with slots occupied
     - Possible only with sampling disabled. Enabling clears the sketch and
       every candidate table, restarts every occupied slot as a fresh take-in
       and frees draining slots without final reports.
   * - A THRESHOLD write while probes are in flight
     - Each probe is compared with the value at its minimum stage.
   * - Two probes on one entry or counter
     - Each probed lane takes its own entry, so each probe returns the counter
       after its own entry's write, including later unprobed updates merged
       into that entry.
   * - A probed lane and a full pending table
     - The lane is dropped and counted in the row's UPDATES_LOST, the row
       returns the id with ``result_lost`` = 1, the spine retires the id and
       counts it in the top's UPDATES_LOST, and the candidate unit never sees
       the probe.
   * - An unprobed lane and a full pending table
     - Dropped and counted in the row's UPDATES_LOST.
   * - A probe id reused before its minimum was taken
     - The old probe is retired and counted in PROBES_LOST.
   * - A probe result and a full row result FIFO
     - Dropped without a count in the row (a known weakness). This needs a
       probe every cycle and never happens at the spine's rate.
   * - A probe and a refresh probe of one slot
     - Handled one at a time in candidate queue order. The later one takes
       the slot's count word from the earlier one's write stage, so it sees
       the earlier outcome.
   * - A report and a full report queue
     - Dropped and counted in REPORTS_DROPPED.
   * - Events during a sketch clear
     - Nothing is added. During the clear after reset they are not counted
       either.
