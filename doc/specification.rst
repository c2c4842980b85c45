=================================
Occupancy sampler specification
=================================

The occupancy sampler (``occupancy_sampler``) finds the flows that fill the
congested queues of one egress pipe of the traffic manager. When the manager
flags a queue as congested, the block takes the queue into one of 32 slots and
walks its descriptor list through the manager's link-memory read port. Each
occupant's length in cells is added, under its 64-bit flow key, to a four-row
count-min sketch. While the slot is held, enqueues to the queue add and
dequeues subtract. A sampled share of these updates is read back as the
four-row minimum and compared with a threshold, and the flows that pass compete
for the slot's eight candidate entries. Every change to a slot's entries is
sent back to the manager as a report.

The block is built in ASAP7 at 1.25 GHz. One enqueue and one dequeue per cycle
carry 1.6 Tb/s of 160-byte packets, which sets the 800 ps period. The chip
carries 16 instances, one per pipe.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - top
     - ``occupancy_sampler``
     - event intake, slot table and walker (``slot_walk``), probe selection,
       minimum tree, candidate unit with three ``fakeram7_64x256`` and the
       report queue (``spine``), registers, ring node, ``pvt_sensor``
       (``u_sensor``)
   * - partition
     - ``sketch_row``
     - seeded hash, bank steering and pending tables, BANKS counter banks
       (``fakeregfile_128x64``), result FIFO, registers, ring node

.. list-table:: Partition instances
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
   * - ``u_row0``
     - near west
     - R0
   * - ``u_row1``
     - near east
     - MY
   * - ``u_row2``
     - far west
     - MX
   * - ``u_row3``
     - far east
     - R180

The near pair sits next to the south edge and the far pair next to the north
edge. The four copies are one netlist, so each row is given its own hash seeds
over the ring after reset.


Sizing parameters
=================

BANKS = 8, DEPTH = 18.

BANKS is the number of counter banks per row (allowed 6 to 10) and DEPTH the
number of pending-table entries per bank. Both were set from the analytic
queue model (see `Pending tables`_) and the first synthesis count, and DEPTH 18
is the smallest depth that meets the loss target at 8 banks. They stand in the
package ``occ_pkg`` with the other sizes below. Figures in this document that
depend on them are worked at these values and must be recomputed when they
change. They are the counters per row (BANKS x 512, so 4,096), the partition
area and the pending-table loss.

.. list-table:: First synthesis
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Largest parts
   * - ``sketch_row``, each
     - 44,949, plus 8 banks
     - 8,905
     - pending tables, about 4,100 cells per bank
   * - top, rows as black boxes
     - about 37,500 to 39,300
     - about 11,500
     - ``slot_walk`` about 15,900, ``spine`` about 22,500 (candidate unit
       about 11,000, ``probe_select`` about 7,000, ``min_tree`` about 1,300)

The plan allowed 22,000 cells per row and 16,000 at the top. It did not allow
for the merge search of every lane over every pending entry, nor for the
candidate unit's victim flops (see `Candidate unit`_). The outline is sized
from these counts, and the partition from the count of its RTL as it now
stands (see `Floorplan`_).

.. list-table:: Fixed sizes
   :header-rows: 1

   * - Name
     - Value
   * - slots
     - 32
   * - walk contexts
     - 4
   * - probe ids
     - 16 (4 bits)
   * - link latency
     - 6 cycles
   * - counter words per bank
     - 128 words of 64 bits, four 16-bit counters each
   * - candidate entries per slot
     - 8
   * - candidate queue
     - 5 entries (4 before release 1.3)
   * - row result FIFO
     - 4 entries
   * - report queue
     - 2 entries
   * - position counters
     - 16 bits, queues of at most 32,768 packets


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, func
     - Period, shift
     - Drives
   * - ``core_clk``
     - south edge, at the spine
     - 800 ps
     - 5 ns
     - the data path, every SRAM, the core ends of the ring handshakes
   * - ``ring_clk``
     - north edge
     - 10 ns
     - 5 ns
     - ring nodes, ring-domain registers, ``pvt_sensor``

The two clocks are asynchronous. Clock uncertainty is 24 ps for setup and
10 ps for hold in every mode. Clock gates are ``ICGx1_ASAP7_75t_R`` cells
behind the ``clock_gate`` wrapper, with the test enable driven by
``test_mode | scan_en``.

Configuration lives in core-domain registers. A ring node reaches them through
a toggle request and acknowledge handshake with a 2-flop synchroniser on each
toggle. Address and data are held stable while a request crosses. Status
counters are read back through the same handshake.


Resets
======

Each domain has its own active-low reset, ``core_rst_n`` and ``ring_rst_n``.
A reset is asserted asynchronously and released through a 2-flop synchroniser.
The top and every partition synchronise the raw port resets themselves. Each
reset is also synchronised into the other domain (asynchronous assertion,
2-flop release). Both clocks must run while either reset is asserted.

The ring-to-core handshakes are kept consistent without clearing their core
ends. A ring node refuses core accesses while the core is in reset or clearing,
and it never touches its handshake on a core reset. While either reset is
asserted, the ring target drops requests. Its toggle follows the node's toggle
without a register bus access, and each dropped request is answered with code
1, which the node takes as no result. A core end cleared to 0 would instead
replay the last request after a core reset alone. A write in flight when the
core reset is asserted is dropped at both ends. A write in flight at a ring
reset is done at most once. No earlier write is replayed and no later write is
lost.

Each row tells its ring node that the core is busy through two ring-domain
flops that carry ``clearing``. A ring reset sets them to busy synchronously,
so the node refuses core accesses from its first ring cycle after a reset
until it sees the row ready.

.. list-table:: What each reset clears
   :header-rows: 1

   * - State
     - ``core_rst_n`` alone
     - ``ring_rst_n`` alone
     - both
   * - slots, walker, sketch, candidate valid bits, status counters
     - cleared
     - kept
     - cleared
   * - configuration registers (CONTROL, THRESHOLD, seeds)
     - set to defaults
     - kept
     - set to defaults
   * - ring nodes: frames in flight, read-data registers
     - kept
     - cleared
     - cleared
   * - ring-domain registers (SENSOR_CTRL)
     - kept
     - cleared
     - cleared
   * - handshake toggles
     - ring end kept, core end follows it
     - ring end cleared, core end follows it
     - ring end cleared, core end follows it
   * - a ring write in flight
     - dropped at both ends
     - done at most once, never replayed
     - dropped at both ends

After ``core_rst_n`` is released, the block zeroes every counter word and every
candidate word. The clear takes 128 cycles plus a few cycles of margin. Until
it ends the core counts as clearing. Events and congestion flags are ignored,
and every ring access to a core register is refused. STATUS.ready (top) goes
to 1 when the top's own clear is done and every row reports ``row_ready``.

After ``ring_rst_n`` alone, the core carries on with its configuration, slots
and sketch intact. A write that was crossing when the reset began has either
taken effect in the core or not, and it is never repeated. Because the frame
that carried it is lost, you should read the register back after a ring reset.

When both resets are asserted and released in either order, the block comes up
as after ``core_rst_n`` alone. While the ring is still in reset nothing moves
on the ring, and while the core is still in reset or clearing, core accesses
are refused.

Reset style
-----------

Every register takes a synchronous reset from the synchronised reset of its
domain, or none where it is rewritten before it is used. Registers whose
reset must act as the reset asserts, and not at the next clock edge, keep an
asynchronous reset:

* the reset synchronisers,
* the request register that drives ``lnk_req_valid``
  (``u_walker.send_valid_q``), so that no request leaves at an edge inside
  reset,
* ``rpt_valid``, so that it falls as the reset asserts.

The ring nodes and ring targets take synchronous resets. Because such a reset
acts one ring edge after it asserts, the frame and request registers hold while
their reset is asserted, and the target's valid and dropping terms are gated by
the core reset. Every edge then behaves as with an asynchronous reset, and the
handshake still drops requests from the moment either reset is asserted. The
target registers the answer's data and code without the reset. One flop,
loaded with them, samples the core reset and when set turns the whole answer
into code 1 with data 0. A core reset that asserts at the clock edge that registers an answer
therefore gives either the served answer or a refusal, never a mix of the two
(from release 1.3, design review G12).
``ring_out_valid`` comes from its register alone and falls at the first rising
``ring_clk`` edge in reset, so the word on ``ring_out`` when the reset asserts
leaves whole. In each row only the 8 flops of the reset synchronisers keep an
asynchronous reset. The report fields other than ``rpt_kind`` have no reset,
because ``rpt_valid`` qualifies them.

Minimum length
--------------

``ring_rst_n`` alone must be held for at least two ``ring_clk`` cycles (20 ns).
``core_rst_n``, alone or with ``ring_rst_n``, must be held for at least 4
``ring_clk`` cycles (40 ns) and 50 ``core_clk`` cycles. The design needs less.
A ring reset of 1 ring cycle clears the ring nodes, and the core ends follow
them within a few core cycles. A core reset needs 3 ring cycles. The ring node
samples the core's busy state once a ring cycle, so it can still start a
request in the first ring cycle of a core reset, and that request must reach
the ring target while the target still drops requests. The 4 cycles specified
leave one ring cycle to spare. The 50 core cycles let every link response to a
request made before a core reset reach the port while the core is still in
reset.


Modes
=====

In ``func`` both clocks run at their own periods and ``test_mode`` and
``scan_en`` are 0. In ``shift``, ``test_mode`` and ``scan_en`` are 1, both
clocks run at 5 ns, and every clock gate is open. While ``test_mode`` is 1,
every reset synchroniser is bypassed and the synchronised resets follow the
reset ports. The block has ten scan chains (see the interface description,
section North edge). Scan outputs are tied low in the RTL until the chains are
stitched.

In each ``sketch_row`` the layout flow swaps 8,540 flops for their scan twins,
8,436 on the core chain and 104 on the ring chain. The 8 flops of the reset
synchronisers keep an asynchronous reset (see `Reset style`_) and have no scan
twin in the cell library, so they stay off the chains. At the top, 11,034
flops form the core chain and 118 the ring chain, and 12 stay off them (the
reset synchronisers, ``send_valid_q`` and ``rpt_valid``). The chains are
stitched by location after the first placement, and no chain ends on the first
stage of a synchroniser. Synthesis ties the test pin of each clock gate that it
adds low, so the layout flow moves that pin to ``scan_en``, and every clock
gate is then open in shift.


Data path
=========

Intake and slots
----------------

Enqueue, dequeue and congestion events are registered at the south edge. The
32-entry slot table (queue id, state, position counts) is searched by queue id
for every event in the next cycle. Events of queues that no slot holds are
ignored, apart from a set flag. The search compares the slots with two
registered copies of each event's queue id, one for each half of the table,
and the tests of each slot's counters are made beside it. The set of slots
with a link request outstanding and the set waiting for a take-in are
registered.

A congestion set flag for an unmonitored queue takes the lowest free slot and
queues a take-in, which issues a head lookup as soon as a walk context and a
port cycle are free. For a set flag in port cycle t, the earliest head lookup
is in port cycle t + 3. A set flag that finds no free slot is dropped and
counted in CNG_DROPPED. A set flag for a monitored queue that is not draining
is ignored, and so is a clear flag for an unmonitored queue. Flags for one
queue in quick succession are processed in order, one a cycle.

Positions
~~~~~~~~~

Counting follows list positions, so that every subtraction has a matching
addition. The rules below use these terms for one slot.

.. list-table::
   :header-rows: 1

   * - Term
     - Meaning
   * - T0
     - take-in cycle, the port cycle of the slot's head lookup
   * - n
     - queue length in packets given by the head response, as before T0's
       events
   * - N
     - boundary, n plus the enqueues of the queue from T0 until the response
       is processed
   * - d
     - dequeues of the queue on or after T0 (the k-th dequeue removes
       position k, counting from 0)
   * - w
     - next position that the walk will process

Cycles in these rules are port cycles, in which the events are at the pins.
The slot stage processes the events of port cycle t in cycle t + 1, and their
updates leave it at the end of t + 1. Within one cycle the block takes the
events in a fixed order. The link request sees the memory as before the
cycle's events, then the dequeue is processed, then the link response, then
the enqueue and last the congestion flag. The rules are these.

1. Nothing of the slot is added or subtracted until the head response has been
   processed. The take-in zeroes the slot's counts at the end of T0, so the
   dequeue in T0 is the first one counted in d (position 0). The response is at
   the port in cycle T0 + 6, so enqueues of the queue in port cycles T0 to
   T0 + 5 extend the boundary N instead of being added, and a dequeue in cycles
   T0 to T0 + 6 is skipped but counted in d. The enqueue in T0 + 6 is added as
   position N.
2. After the response, an enqueue of the queue is a position at or above N and
   is added at once (``+len`` on the enqueue lane), unless the slot is
   draining.
3. A dequeue before N is known is skipped.
4. A dequeue of position k at or above N is subtracted (``-len`` on the dequeue
   lane), unless the slot was draining when that position was enqueued. Such a
   position was never added and is skipped.
5. A dequeue of position k below N is subtracted only if the walk has already
   added it (k < w). Otherwise it is skipped, and the walk will not add it.
6. A walk response for position p is added (``+len`` on the walk lane) if
   p >= d and p < N, counting this cycle's dequeue. Then w = p + 1.
7. When a dequeue and a walk response for the same position fall in one cycle,
   the dequeue is processed first, so the position is skipped by both.
8. When an enqueue and a dequeue of the same queue fall in one cycle, the
   dequeue is processed first. A packet is never dequeued in the cycle of its
   enqueue.

The subtraction uses the key and length of the dequeue event. The manager must
present the same key and length for a packet at enqueue, in its descriptor and
at dequeue.

Walk
~~~~

After the head response the context reads position 0 at the head pointer, and
after processing position p it reads position p + 1 through the next pointer.
The first read is in port cycle T0 + 7. The walk ends instead if p + 1 >= N, if
the descriptor was the last, or if the slot drains. Before each read is
issued, it is checked against the dequeues. A read of position q in port cycle
R is issued only if at most q dequeues of the queue were at the pins up to
R - 1. Its response, at the port in R + 6, is added if q is at least the
number of dequeues up to and including R + 6.

If position q has already been dequeued (d > q before cycle R), the walk has
been overtaken and its pointer may name a freed descriptor. The context then
issues a new head lookup in the cycle after the response that showed it. That
response's head pointer is position d as counted before the lookup's cycle,
and the walk resumes there with w = d. An overtaken walk is never abandoned.
It ends only when the boundary N has been walked or dequeued (d >= N). The
queue length in a re-lookup's response is not used.

The re-lookup does not help a queue that drains fast. The walk reads 7
cycles after its re-lookup, so when the queue is dequeued more often than
about once in 7 cycles, the head has moved on again by then and the walk never
catches up. The packets below N then go uncounted. A standing queue of 300
packets dequeued every cycle was never walked. This is a known weakness.

A head response with n = 0 ends the walk at once, since the queue was empty
and the head pointer has no meaning. Packets enqueued during that lookup lie
below N but are never walked, so their dequeues are skipped and their cells
are never counted. This is a known weakness.

A response that arrives after its walk has ended (by a drain, a sampling
disable or a restart of its slot) is discarded.

Queues that drain faster than the walk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A queue that the walk never catches still ends up with exact counts. A
position below N that the walk has not reached is never added, and its dequeue
is skipped (rule 5). Every position at or above N is added at its enqueue and
subtracted at its dequeue (rules 2 and 4). The counts of a slot are therefore
exact once every position below N that is still queued has been walked, which
holds when w >= N or d >= N. For a queue that is never walked, that is from
the dequeue of position N - 1 on. Every packet then in the queue lies at or
above N, and each row holds, on the counters of the queue's flows, exactly the
cells of those flows' packets in the queue, on top of what other slots' flows
that share a counter add. The four-row minimum of a flow equals its queued
cells wherever one row keeps the flow on a counter of its own. Until then a
flow's count misses its queued packets below N.

N is n plus the enqueues of the queue in port cycles T0 to T0 + 5, so at most
n + 6 packets must leave. With one dequeue every D cycles, the first in T0,
position N - 1 leaves in port cycle T0 + D (N - 1). Its subtraction is written
in stage 9 of the `Latency budget`_, 8 cycles after that port cycle when its
bank's pending table is empty and at most DEPTH cycles later when it is not.
The walk context keeps issuing re-lookups until the same dequeue and is then
freed. A queue of 12 packets with one dequeue and one enqueue in every 4
cycles has N = 13 and is exact from port cycle T0 + 48.

The bound does not hold while the slot drains, because later enqueues are not
added, nor after an update that a full pending table dropped (UPDATES_LOST). A
fresh take-in after a restart, an enable or a seed change starts again with a
new N.

Drain and restart
~~~~~~~~~~~~~~~~~

A clear flag for a monitored queue starts the slot's drain. The walk stops with
w frozen, and later enqueues are not added. A clear in port cycle t still
counts that cycle's enqueue and walk response, and no further request of the
slot is issued. The drain ends when all of these hold:

* every counted position has been dequeued (d >= 1 + the highest counted
  position, or no position was counted),
* no probe that carries the slot is in flight, and no refresh probe is being
  taken for it,
* no update of the slot is still in the lane register on its way to probe
  selection,
* no link request of the slot is outstanding.

At most one drain ends in a cycle, the lowest slot first. A slot for which a
refresh probe is taken in that cycle is passed over, so that the next lowest
slot that may end does so instead. The slot is then freed, unless a restart is
pending (below). For a freed slot the candidate unit sends the final reports
and clears the slot's valid bits. A slot freed at the end of slot stage cycle c
can be taken again by a set flag processed in cycle c + 2. A drain with
nothing to wait for ends at the end of slot stage cycle t + 3 for a clear flag
at the pins in port cycle t, so a set flag from port cycle t + 4 on can take
the freed slot.

A set flag for the queue of a draining slot is remembered as a pending restart,
and a later clear flag cancels it. When the drain ends, a slot with a pending
restart starts a fresh take-in of the same queue at once (a new head lookup,
positions from 0). It keeps its candidate table and sends no final reports,
because the queue stays monitored. Otherwise the slot is freed.

Sampling enable and seed changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sampling is enabled by CONTROL[0]. When it falls to 0, every walk stops, the
slots forget their counted positions, and draining slots are freed without
final reports. While it is 0, slots still follow the congestion flags and are
taken and released, but nothing is walked, added, probed or reported. Every
rise of CONTROL[0] from 0 to 1 clears the sketch (``bcast_clear``, 128 cycles)
and every candidate table. Flags during this clear are handled as while
sampling is disabled. When the clear ends, every occupied slot starts again as
a fresh take-in, and a slot that is still draining is freed without final
reports unless a restart is pending.

Seeds can be written only while CONTROL[0] is 0, and rows refuse other seed
writes. Counters stored under one seed are meaningless under another, which is
why every enable starts from an empty sketch and fresh take-ins.

Walker and link port
--------------------

Four walk contexts share the link port. A request (``lnk_req_*``) is a head
lookup by queue id or a descriptor read by pointer. The response
(``lnk_rsp_*``) arrives exactly 6 cycles after the request, in order and with
no back-pressure. Requests and their contexts are tracked in a 6-stage tag
pipeline.

The request for port cycle R is planned in cycle R - 1, while the response
that drives it is at the pins. The plan uses the response and event pins and
the answered slot's queue, counts and window, which the slot table registers
a cycle ahead for it, and the plan is registered. A dequeue on the pins only
sets a one-bit flag, which is subtracted in the next cycle.
``lnk_req_valid`` and ``lnk_req_head`` come straight from flops. The address
is a two-level select from registers, and the pointer of a read still passes
one gate after the response register, which holds the next pointer. The
output budget is then left to the clock tree, one flop, one gate and the wire
to the south edge.

A response at the pins in cycle R - 1 thus leads to the next request of its
context in R, and one context reads once every 7 cycles. Four contexts walking
long queues read 4 descriptors in 7 cycles (1.75 cycles per descriptor). The
other request cycles carry head lookups, both new take-ins and re-lookups,
which use only cycles in which no response-driven request is due. The order
between waiting head lookups is free. A request registered after the response
register would make the loop 8 cycles, exactly 2 cycles per descriptor, which
misses the rate at every walk turnover.

A take-in's head lookup holds its context for one 7-cycle loop. Four walks of
queues of n packets each therefore take 1.75 (n + 1) / n cycles per
descriptor, which is 1.84 at 20 packets, 2.00 at 7 and 2.63 at 2. Queues
shorter than 7 packets walk slower than one descriptor in two cycles. This is
an open item. A look-ahead head lookup was tried and left out, because it
breaks rule 1 of `Positions`_.

Broadcast
---------

Each cycle the top sends one broadcast to all four rows. It has three update
lanes (enqueue 0, dequeue 1, walk 2), each with valid, slot, flow key and a
signed length in cells. An enqueue and a walk update carry ``+len`` and a
dequeue ``-len``. The probe field (valid, lane, 4-bit id) marks at most one
lane. Two more bits start a sketch clear and carry the sampling enable. That is
249 bits. The broadcast is registered on both sides, in the launch register
just south of ``pvt_sensor`` and in each row's input register.

Sketch row
----------

Each row is one count-min row of BANKS x 512 16-bit counters, four to a 64-bit
word, in BANKS ``fakeregfile_128x64`` banks. Counters saturate at 0 and
65,535, and counter c of a word is at bits [16c+15:16c].

Hash
~~~~

Each row hashes x = {slot[4:0], key[63:0]} (69 bits, key in x[63:0]) with an
H3 hash. Bit i of x selects the 16-bit seed SEED[i], and the hash h[15:0] is
the XOR of the selected seeds. The counter in the word is h[1:0], the word
address h[8:2], and the bank (h[15:9] x BANKS) >> 7. Seeds are 0 after a core
reset. Software, and the testbench, program different seeds in each row.

Pending tables
~~~~~~~~~~~~~~

Each bank has a pending table of DEPTH entries, a circular FIFO in age order.
An entry holds the word (7 bits), the counter (2 bits), a 16-bit signed delta,
a probed flag and a probe id. Lanes are steered in this order.

1. Lanes of one cycle that hit the same bank, word and counter are combined
   first, and their deltas summed.
2. An unprobed lane merges into the youngest entry with the same word and
   counter, unless that entry issues in this cycle. An issuing entry's delta
   has already left, and forwarding covers the new entry instead.
3. A probed lane always takes a new entry, because an entry carries at most one
   probe id. Later unprobed lanes may merge into a probed entry.
4. The entry that issues in a cycle leaves its place to that cycle's lanes,
   so a lane that needs a new entry is dropped only when all DEPTH places are
   taken after the issue. A dropped lane is counted in UPDATES_LOST. If it was
   probed, its id is returned with ``result_lost`` = 1.

Merged deltas cannot overflow the 16-bit entry delta, since an entry waits at
most DEPTH cycles and takes at most 3 x 511 cells a cycle (27,594 at
DEPTH 18).

The tables are sized from an analytic queue model. One bank is a Markov chain
with one issue a cycle and, each cycle, arrivals from the enqueue and dequeue
lanes and 4/7 of a walk lane, each landing in the bank with probability
1/BANKS (uniform hash, no merges). For random keys merges only lower the
occupancy, so the model is pessimistic there. The loss target is fewer than
one expected loss over a 10-year service life of all 64 rows of a chip. A row
takes 2 4/7 updates a cycle, 3.2e9 a second, so the life is about 6.5e19
updates and the target is a loss probability below 1.5e-20 per update.

.. list-table:: Loss probability per update
   :header-rows: 1

   * - DEPTH
     - BANKS = 6
     - BANKS = 8
     - BANKS = 10
   * - 8
     - 5.0e-8
     - 6.7e-10
     - 2.8e-11
   * - 12
     - 1.1e-11
     - 1.4e-14
     - 1.0e-16
   * - 16
     - 2.3e-15
     - 2.8e-19
     - 3.7e-22
   * - 18
     - 3.4e-17
     - 1.3e-21
     - 7.1e-25
   * - 20
     - 4.9e-19
     - 5.8e-24
     - 1.4e-27
   * - 22
     - 7.2e-21
     - 2.6e-26
     - 2.6e-30

.. list-table:: Smallest DEPTH that meets the target
   :header-rows: 1

   * - BANKS
     - 6
     - 7
     - 8
     - 9
     - 10
   * - DEPTH
     - 22
     - 19
     - 18
     - 16
     - 15

A Monte Carlo run of the same model agrees with the chain at small depths.
The uniform hash does not hold for one heavy flow, whose updates all land on
one counter. Merges keep such a bank's table short (a few entries with one flow
taking half or all of the events at DEPTH 16), while without merges the same
traffic overflows it.

At BANKS = 8, DEPTH 16 would expect about 18 losses over the service life,
while DEPTH 18 meets the target, so DEPTH is 18. Any loss is counted in the
row's UPDATES_LOST and fails the testbench.

Issue, add and write
~~~~~~~~~~~~~~~~~~~~

Each bank issues its oldest entry every cycle as a read of the two-port SRAM.
In the next cycle the read data (218 ps after the clock, an estimate) passes a
forwarding mux, the entry's delta is added to its one counter and clamped, and
the counter is written back at the next edge under a write mask, so the other
three counters of the word are left alone. If the previous cycle wrote the
same word, the SRAM still returns the old data, so the mux takes the
forwarding register instead. The loop closes in one cycle, and back-to-back
updates to one word never stall. Each issued entry adds its whole delta once
and clamps once.

Probe results
~~~~~~~~~~~~~

When a probed entry is written, the counter's new value goes into the row's
result FIFO with the probe id. A probe that was dropped goes through the same
FIFO marked lost. Results of one cycle enter in this order: those already in
the FIFO, then a lost probe, then the banks by index. A probe dropped at a full
pending table, with the FIFO empty, is in the row's result register 3 cycles
after its broadcast was in the row's input register, while an uncontended
result takes 5. The row sends at most one result a cycle. It marks a result
``result_waited`` when its entry did not issue in the first possible cycle,
when the result waited in the FIFO, and for every lost result.

Probes arrive at most one every two cycles, so the FIFO drains faster than it
fills. A result that arrives when the FIFO is full is dropped, and no counter
counts it. That needs more than 5 results at once, which only a probe every
cycle can cause and the spine's rate never does. This is a known weakness.

Clear
~~~~~

``bcast_clear`` and the release of the core reset zero all 128 words of every
bank, one word a cycle with all banks in parallel. ``row_ready`` is low while
the row is in reset or clearing. A clear discards the pending entries and
their probes. Updates that arrive during a clear are ignored, and the top
sends none.

Probes and minimum tree
-----------------------

A probe may go in a cycle in which sampling is active, no clear is running,
the candidate queue is empty and no probe went in the previous cycle, so at
most one update in two cycles is probed. From release 1.3 it must also find no
final table waiting and fewer than five probes in flight (section Candidate
unit). A probe is in flight from its launch until the minimum tree takes it or
its id is retired. It goes when at least one lane is
valid. The lane is chosen by a 16-bit LFSR (x^16 + x^15 + x^13 + x^4 + 1,
loaded with 0xACE1 at reset) that steps every cycle. The first lane tried is
the LFSR value modulo 3, then the next two in lane order, wrapping from 2 to
0, and the first valid one is probed. A walk-lane update with delta 0 is a
refresh probe of the candidate unit, and it is always the lane probed.
Decrements are probed too, so that the candidate table follows flows that
drain.

Probe ids are given in turn, 0 to 15. The spine keeps the slot, key, lane and
south-edge cycle stamp of each id, collects the four rows' results and takes
the minimum. An id is reused at the earliest 32 cycles after its launch, while
an uncontended probe needs 8 cycles from launch to minimum. PROBES_LOST counts
the ids that are reused before their minimum was taken. A result marked lost
retires its id without a count in PROBES_LOST, because the rows count their
own losses. A retired probe never reaches the candidate unit.

A minimum is taken only for probes. Each row schedules its banks by its own
hash, so a minimum for every update would need the four rows' results joined
out of order by tag, with every update's key held meanwhile (about 6,600
flops), to feed a candidate unit that acts on one update every two cycles.
Every update still enters all four rows.

Candidate unit
--------------

Every completed probe goes to the candidate unit through the candidate queue.
The minimum tree compares the four results with THRESHOLD and hands them to the
queue through a register, and the minimum is taken beyond it, because the queue
is far from the tree. The queue counts a probe from the cycle in which the tree
takes it, so the extra cycle changes neither the launch rule nor the latency
figures.

The unit holds its pops during a victim search of a full slot, after a
replacement insert, during a refresh read and while it sends a final table of
up to eight entries, and row results that come late let several probes reach
the tree in a burst. In release 1.3 the queue has five places, and a probe is
launched only while the queue is empty and fewer than five probes are in
flight. Every probe in flight therefore has a place, and the tree takes it
however long the pops are held. An assertion in the minimum tree stops a
simulation in which the queue refuses a probe (design review G8).

The final reports of a freed slot share the unit with the queue. From release
1.3 the probes already taken are popped first, no probe is launched while a
final table waits, and the table starts once the queue, its input register and
the tree's take are empty.

A minimum at or above THRESHOLD passes. At its reset value
THRESHOLD lets every minimum pass, so you should write it before you enable
sampling.

A slot's eight entries (key, 16-bit count, 7-bit age) are one word in each of
three ``fakeram7_64x256``, addressed by slot. RAM A holds keys 0 to 3, RAM B
keys 4 to 7, and RAM C the eight (count, age) fields of 23 bits, entry e at
bits [23e+22:23e]. The valid bits stay in flops, so a release costs no write.
A probe passes three stages.

.. list-table:: Candidate unit pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - read the slot's key words (RAM A and B)
   * - B
     - compare the keys in registered 16-bit quarters, write the probe's key
       into a free entry or read a full slot's keys again, read the count word
       (RAM C)
   * - C
     - finish the compare, write the count word and the slot's valid bits,
       and write the victim's key word if the probe replaces

The enable, write enable and address of the key RAMs come from registers
only, never from the compare of the cycle's read word. A probe whose slot has
a free entry writes its key there in B whether it inserts or not, since the
valid bit decides whether the entry counts. A probe of a full slot reads its
keys again in B and, only if it replaces, writes the victim's word in C from
that fresh read. The valid bits are written in C from the stored compare.

The next probe reads its keys while the previous one is in C, so the unit takes
one probe every two cycles. After a replacement insert the next probe out of
the candidate queue waits one cycle, because C then uses the key RAMs. A probe
of the same slot takes the count word from stage C rather than from the RAM.
The replacement victim of each slot (index, count and age) is kept in flops and
recomputed from the written count word in the two cycles after each write, so a
replacing probe needs no search of its own. A probe of a full slot that
directly follows another probe of the same slot waits for that search, and the
two are then 4 cycles apart.

The rules are applied in this order.

1. A probe whose key matches a valid entry sets that entry's count to the
   minimum and its age to 0, whether it passes or not. If the count is below
   THRESHOLD the entry is freed and a remove report is sent, with the new
   minimum and age 0.
2. Every other valid entry of the slot ages by 1, saturating at 127.
3. A passing probe with no match takes the lowest free entry and an insert
   report is sent.
4. With no free entry, it replaces the entry with the lowest count (the oldest
   on a tie, then the lowest index) if its minimum is higher. The victim is
   chosen on the ages after step 2. A remove of the old key, with its count and
   its age after step 2, and an insert of the new key are sent, in that order.

When no probe is queued and the walk lane is idle, the unit sends a refresh
probe. That is a zero-length probe for the oldest entry of the next slot with
valid entries, in round-robin order, whose key is read from the RAM in an idle
cycle. A flow that has left the queue therefore loses its entry even without
further events. Only occupied slots are refreshed. A refresh request is raised
no sooner than 32 cycles after the previous one was taken, so refreshes take
at most one probe slot in 16. From the request on, the refresh counts as a
probe that carries its slot, so the slot's drain waits for it.

Reports
-------

.. list-table:: Report kinds
   :header-rows: 1

   * - ``rpt_kind``
     - Meaning
     - ``rpt_count``
   * - 0 insert
     - the key entered the slot's table
     - its four-row minimum
   * - 1 remove
     - the key left the table, because its count fell below THRESHOLD or it
       was replaced
     - last known count
   * - 2 final
     - one for each valid entry when a slot is freed after its drain
     - the entry's count
   * - 3 end of final table
     - key 0, closes the final reports of a slot
     - number of final entries sent

Reports leave through the report queue with no back-pressure. The candidate
unit makes at most one report a cycle and the port sends one a cycle, so its
two entries cover a report that is made while the one before is still leaving. A
report that finds the queue full is dropped and counted in REPORTS_DROPPED,
which therefore cannot count in normal operation. Nothing is reported while
sampling is disabled. The field layout and the order rules are in the
interface description.

Probe pass for standing flows
-----------------------------

Sampled probes alone can miss a standing flow. When the enqueue and dequeue
lanes are busy every cycle, each walk update is probed with a chance of about
1/6, and a flow whose cells exceed THRESHOLD only in its last few walk updates
can be passed over. Refresh probes revisit only keys that are already in the
table. The walker therefore runs a probe pass, which reads the live
descriptors of counting slots again and sends each key as a zero-length probe.

A slot is marked for the pass when its walk ends on a live answer while the
slot is counting. The mark is removed by the slot's drain start, its take-in, a
restart of all slots and a fall of sampling. The pass visits marked slots in
round robin. When a visit ends, the next one takes the lowest marked slot above
the last one picked, and a picked slot that loses its mark before its head
lookup ends that visit. The last pick is kept through a sampling disable.
Walking, draining and pending slots are never visited. A slot whose take-in
found an empty queue, so that positions below its boundary were never walked,
reads nothing until those positions have been dequeued, because their keys were
never counted. Its visit ends at the answer of the head lookup.

Each visit starts with a fresh head lookup by queue id and then reads
positions 0 to n - 1 from the head that it returns, where n is the length given
by that lookup. A read of position j in port cycle R is issued only if at most
j dequeues of the queue were at the pins from the lookup's port cycle to
R - 1. When dequeues overtake the pass, the visit ends without a re-lookup, so
a freed pointer is never read.

The pass uses only port cycles with no walk answer due, fewer than four busy
walk contexts and no clear flag at the pins, and a take-in that is ready takes
the cycle first. Reads of the pass are at least 16 cycles apart, so its keys
take at most one probe in eight. Nothing is added or subtracted and
DESCRIPTORS counts walk responses only, so the position rules and the walk rate
of regular walks are unchanged.

The key of each read goes on the walk lane in the cycle after its response,
with a delta of 0 and the visited slot, ahead of a waiting refresh probe. A
zero-length update is always the probed lane. One that cannot launch in its
cycle is held in a one-entry register in probe selection and launches before
any sampled probe, in the next cycle in which a probe may go and the walk lane
is idle or carries another zero-length update. A new zero-length update that
finds the hold full and cannot launch is dropped, and its key waits for the
next visit. The hold is cleared by a flush and whenever the core is not
active.

No request of the pass is issued for a slot whose clear flag was at the pins
in the cycle before. Requests in flight are cancelled like walk requests, and
until a visit ends its outstanding request, lane register, held key and probe
records keep the slot's drain from ending. A sampling disable, the restart
after an enable and a seed change clear every mark, and a core reset clears the
pass, the marks and the hold.

A take-in that is ready waits one port cycle whenever any clear flag is at the
pins, because the slot table's pending choice arrives late in the cycle.

Known weaknesses
----------------

The block as built has these known weaknesses.

* The probe pass reads one position in 16 cycles, so a round over long queues
  takes 16 cycles per live position. It plans its first read from the
  registered answer of its lookup, so the first read comes 9 cycles after the
  head lookup at the earliest. A queue dequeued at least once in 9 cycles is
  never read by the pass, and one dequeued once in 10 to 15 cycles is read
  only near its head (see `Probe pass for standing flows`_).
* The probe pass takes up to one probe in eight, so a lone packet's own probe
  is taken less often while the pass runs.
* Walks of short queues are slower than one descriptor in two cycles (see
  `Walker and link port`_). This is open.
* Packets enqueued during the head lookup of an empty queue are never counted
  (see `Walk`_).
* A row drops a result without a count when its result FIFO is full (see
  `Probe results`_).
* The re-lookup of an overtaken walk does not help a queue dequeued more
  often than about once in 7 cycles (see `Walk`_). Its counts become exact
  only once the packets below N have left (see `Queues that drain faster than
  the walk`_).
* The flops that keep an asynchronous reset (the reset synchronisers,
  ``send_valid_q`` and ``rpt_valid``) are not on the scan chains (see
  `Modes`_).

Register ring
-------------

A 16-bit ring at ``ring_clk`` runs from ``ring_in`` through the top's node and
the nodes of ``u_row0``, ``u_row1``, ``u_row2`` and ``u_row3`` to
``ring_out``, one register per node. It carries the hash seeds, THRESHOLD,
CONTROL, the status counters and the sensor readout. Frames, codes and
registers are in the interface description.

The chip has one ring controller and chains its 16 instances into a single
ring of 80 nodes. A frame's header holds a hop count, which each node
decrements, and the node that sees hop 0 takes the frame. Release 1.1 makes
the hop 7 bits wide (header bits [14:8]), so a chain of up to 128 nodes (25
instances) gives each node exactly one hop value, and narrows the register
address to 8 bits (header bits [7:0]). The seeds move from 0x100 + i to
0x80 + i to fit. Each node places the 8-bit address on the core's 12-bit
register bus with its bit 7 on bus bit 8, so the core's decoders, and every
core-side behaviour, are those of release 1.0, and the change is confined to
the ring node. Release 1.0 had a 3-bit hop and a 12-bit address, and because
its hops counted modulo 8, two chained instances aliased (the second
instance's ``u_row2`` took the first instance's top-node frames), so each
instance needed its own ring segment.

Release 1.2 adds a REVISION register at every node and makes each node
resynchronise on its own after a reset of its instance. A node keeps a flag,
set by an idle cycle at its input and cleared by any word that arrives while
it is in reset. Without the flag it treats its input as idle, so it takes no
header and forwards nothing. A reset of one instance in mid-frame therefore
never makes its nodes act on a passing word, which release 1.1 allowed
(design review E1). The outcome for frames in flight and the controller's
recovery are in the interface description.

``pvt_sensor`` (``u_sensor``) sits in the top's ring domain. SENSOR_CTRL drives
its ``ctrl[7:0]`` and SENSOR holds ``readout[11:0]``, both as ring-domain
registers of the top node, so their accesses need no handshake. In
simulation a behavioural model stands in for the sensor and returns
``{ctrl[3:0], ~ctrl}`` one ``ring_clk`` edge later. The sensor's
Liberty gives 0.5 ns setup and 0.2 ns hold on ``ctrl`` and 1.5 ns from
``clk`` to ``readout``, well inside the 10 ns ring cycle.


Latency budget
==============

The budget counts from the south input register to the four-row minimum for a
probe that meets no pending entry.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - south input register
   * - 2
     - slot lookup
   * - 3
     - probe selection and flight to the centre
   * - 4
     - broadcast launch register, south of the sensor
   * - 5
     - row input register
   * - 6
     - hash
   * - 7
     - steering into the pending table
   * - 8
     - issue (SRAM read)
   * - 9
     - add and write
   * - 10
     - row result register
   * - 11
     - minimum tree input register
   * - 12
     - minimum and threshold

An uncontended probe takes 12 cycles against the limit of 14, which leaves two
cycles for layout. All rows have the same pipeline and the broadcast reaches
both pairs in the same cycle, so near and far results meet at the minimum tree
in the same cycle. The top measures both figures (LATENCY_MAX and
ROW_LATENCY) for the testbench.


Floorplan
=========

The outline is about 335 x 308 um, width about 1.09 times height. Two
partitions and the spine give 2 x 124 + 83 = 331 um across, and two partitions
and the channel 2 x 146 + 10 = 302 um up. A margin of about 2 um at each edge
holds the edge pins. The spine is a whole number of 1.728 um steps wide, and
the channel is cut from 12 um so that the far pair's pins and supply straps
land on the top's tracks, which gives 83.3 um and 10.3 um in the placed top.

Partitions
----------

Each partition is about 124 x 146 um. Its core is sized from the synthesis
count for 52% starting utilization, counted as standard cells plus macros over
the core, with a height 1.155 times its width. That shape gives the outline
its aspect. The outline above was worked from the first synthesis count, which
gave a die of 124.99 x 147.42 um. The table below is worked from the count
after the move to synchronous resets (44,848 cells, 8,548 registers).

.. list-table:: Partition area
   :header-rows: 1

   * - Item
     - Size
   * - 44,848 cells at about 0.153 um2
     - 6,843 um2
   * - 8 banks of 8.36 x 33.6 um (281 um2)
     - 2,247 um2
   * - sum
     - 9,090 um2
   * - core at 52%
     - 17,480 um2
   * - core of 123.07 x 142.02 um
     - 17,478 um2 (52.0%)
   * - die, with 0.58 um margins at the sides and 2.16 um at top and bottom
     - 124.22 x 146.34 um

The core height is an even number of 0.27 um rows (526), so the mirrored
copies keep the rails in step, and the die width a whole number of M5 and M7
pitches (647 x 0.192 um). After placement and timing repair the partition
holds 48,450 standard cells (15.6% SLVT) at 57.9% utilization and meets setup
at SS with +30.2 ps (an estimate, since the repair rests on the typical-only
SRAM views).

The 317 partition pins are on M4 alone, in data-flow order along the
spine-facing edge and within 16.2 um of the centre corner. The MX and R180
copies are placed with their top edge at 0.024 um modulo 0.048, so that their
pins land on the top's M4 tracks.

The banks are not rotated, and their pins are on one vertical edge in M4. They
stand in four facing pairs, the west bank of each pair mirrored (MY) and the
east one in R0, with a 10 um pin channel between the two. Three pairs stand
along the south edge and one in the north-west corner, and each channel opens
onto the logic between the banks and the spine edge.

Spine
-----

The spine is about 80 um wide between the west and east partitions. The near
and far partitions on each side are separated by a plain channel of at most
12 um. The south half of the spine holds the south pins, intake, slot table,
walker and broadcast launch. The north half holds the minimum tree, the three
candidate SRAMs and the ring node. The two key SRAMs stand side by side facing
each other across a logic channel, with the count SRAM below one of them, all
pins facing that channel.

Sensor and broadcast corridor
-----------------------------

``pvt_sensor`` (24 x 18 um, obstructing M1 to M6) sits at the die centre with a
4 um hard placement halo. No signal may cross it below M7. Its signal pins
(``clk``, ``ctrl[7:0]``, ``readout[11:0]``) are on M5 at its north edge.
``VDDA`` at its west edge and ``VSSA`` at its east edge are M7 pins of the
sensor's full height, about 10 M7 tracks wide each. Of the 24 / 0.064 = 375
vertical M7 tracks over the sensor, that leaves 355 for signals. The near pair
takes the broadcast south of the sensor and the far pair north of it, and the
minimum tree is north of the sensor. So the broadcast (249 bits) and the near
pair's results (2 x 23 bits) cross the sensor, 295 signals in the 355 tracks
between the supply pins.

Pins
----

The south-edge pins (397) are packed over the spine's south end on M5 and M7,
west to east in the traffic manager's order. The 80 um spine offers 1,666 M5
and 1,250 M7 tracks, so the pins fit with room to spare. Ring and scan pins are
on the north edge.


Clock tree and power grid
=========================

``core_clk`` enters at the south end and runs up the spine to a point south of
the sensor. From there it branches to the four partitions' clock pins, at
their centre corners, and to the top's registers. The top's tree is balanced
against each partition's insertion delay as its timing view gives it. SRAM
clock pins hang on the register tree. ``ring_clk`` feeds a small tree from the
north edge.

Partitions have M1 and M2 rails, M5 and M6 straps, and their supply pins on
M6: 27 pairs of VDD and VSS pins at a 5.4 um pitch, each pin 0.288 um wide and
123.2 um long. The top has the same lower grid in the spine, M8 and M9 straps
over the whole die, and M7 straps over the partitions. In the spine, M7
carries power only in the via stacks from M9 down to the M6 straps and in the
``VDDA`` and ``VSSA`` landings at the sensor, all kept out of the broadcast
corridor.

The IR analysis takes the current of each M6 pin at the pin's midpoint. At
83.5 mW a partition draws about 4.4 mA through each of its 27 VDD pins, and a
pin has 1.3 ohm per um, so the top must reach every pin within about 1 um of
its centre line. Over each partition a band of six M7 straps (0.64 um wide and
0.128 um apart, VDD and VSS alternating) runs down that line, with a V6 array
on every pin of its net. A further VDD and VSS pair lies under every other gap
between M9 straps. M8 straps, 1.6 um wide, lie in every gap between pin pairs,
VDD beside the VDD pins and VSS beside the VSS pins, so each net has an M8
strap every 5.4 um over a partition. The M9 straps are 2.0 um wide, the most
that the deck allows, VDD and VSS alternating every 5.46 um. This pitch is
stretched from 5.4 um so that the centre lines of both columns of partitions
lie midway between a VDD and a VSS strap.

The grid is fed from bump points on M9 under 16 um pads, VDD and VSS
alternating on a checkerboard of 13 columns 25.93 um apart and 12 rows 25 um
apart. Each rail therefore has bumps about 50 um apart along every row and
column, and one column runs down each partition's centre line. ``VDDA`` and
``VSSA`` have their own straps from two dedicated bumps and never join ``VDD``
and ``VSS``.

With the partitions at 83.5 mW each, the top's static drop is 1.10% on VDD and
1.16% on VSS, against 1.5%. Most of what is left lies in the V6 cuts of the
band and in M8. To estimate the drop of a changed grid before routing, you can
run ``make ir-estimate-occupancy_sampler`` on the grid stage. It takes about a
minute and read the grid of r08 within 0.2 mV of sign-off.

For IR analysis each ``fakeregfile_128x64`` is taken at 2 mW and each
``fakeram7_64x256`` at 4 mW (estimates). The sensor draws 0.3 mA from
``VDDA``. Its Liberty (``pvt_sensor_SS``, ``pvt_sensor_TT`` and
``pvt_sensor_FF``) models this bias as 0.189, 0.21 and 0.231 mW of leakage on
``VDDA``.


Budgets and limits
==================

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - signal layers
     - M1 to M6
     - M1 to M7
   * - supply layers
     - up to M6
     - M8 and M9, with M7 straps over the partitions and M7 vias in the spine
   * - static IR drop, each of VDD and VSS
     - 1.0%
     - 1.5%
   * - static IR drop, VDDA
     -
     - 1.5%
   * - SLVT share of cells
     - at most 32%
     - at most 32%

The drops of the two levels add, so the 2.5% allowed per core rail is split
into 1.0% for the partition (from its M6 pins) and 1.5% for the top. The top
holds ``VDDA`` to 1.5% of the 2% allowed.

Timing is signed off at SS (0.63 V, 100 C) with a 5% OCV derate for setup and
hold, and at FF for hold. The SRAM views are typical only, so they carry a
further 10% cell derate, and every figure that rests on them is an estimate.
These are the 218 ps read, the counter loop and the macro power.

.. list-table:: Port budgets of the top
   :header-rows: 1

   * - Ports
     - External delay
     - Left in the block
   * - ``enq_*``, ``deq_*``, ``cng_*`` (in)
     - 360 ps
     - 416 ps
   * - ``lnk_rsp_*`` (in)
     - 400 ps
     - 376 ps
   * - ``lnk_req_*``, ``rpt_*`` (out)
     - 320 ps
     - 456 ps
   * - ``ring_*`` (in and out)
     - 4.5 ns
     - 5.48 ns
   * - scan ports, shift mode
     - 2.5 ns
     - 2.48 ns

The figure left in the block is the period less the external delay and the
setup uncertainty. The broadcast and result ports are registered on both
sides, so each crossing is one flop-to-flop path split between the levels.
The partition port budgets below were set from the first floorplan and
rebudgeted once from flat timing of the routed top (see Partition port
budgets). Each gives the share of its clock's period outside the partition.

.. list-table:: Port budgets of the partition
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
   * - ``ring_in_*``, ``ring_out_*``
     - 50%
     - 50%
   * - ``scan_in[1:0]``
     - 60%
     - 65%
   * - ``scan_out[1:0]``
     - 71%
     - 65%

In func mode no flop takes a scan input, and the top drops setup from the
inputs of the partitions' core chains (see Partition port budgets, section
Scan ports).

Counter loop
------------

The counter loop is the row's tightest path. With the 10% derate the read
takes about 240 ps (estimate), which leaves about 536 ps of the 776 ps after
uncertainty for the forwarding mux, the 16-bit add and clamp, and the SRAM's
write setup.


Verification
============

The specification comes before the RTL, with a Python reference model written
from it. Two small Murphi models check the rules that are hardest to get right
by simulation: the take-in, walk, dequeue and drain rules of one queue with a
few packets and two slots, and one bank's pending table, issue, forwarding and
write, cycle by cycle. Each counterexample becomes a testbench test. The
queue model of the pending tables (section Pending tables) stands beside the
reference model.

The self-checking top-level testbench is written from this specification and
sees only the ports and the ring. Its runs are selected with
``+test=NAME +seed=N``.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - one enqueue and one dequeue every cycle with four walks active, and the
       figures ``events_per_cycle``, ``lost_events``,
       ``walk_cycles_per_descriptor``, ``latency_cycles`` and
       ``near_far_latency_difference``
   * - ``one_flow``
     - one flow every cycle, counters checked against the reference model
   * - ``overflow``
     - bursts into every bank, first with one row exact and then with every
       row spread, and a full pending table, counted as lost
   * - ``candidates``
     - eight flows fill a slot and drain, then a ninth is reported
   * - ``walk_turnover``
     - back-to-back walks of short queues
   * - ``seed_change``
     - a seed change with slots occupied
   * - ``resets``
     - each reset alone and both, at the minimum length, in mid-traffic and
       in each cycle of a ring write, with an access in the first cycle after
   * - ``contention``
     - probes on one bank under contention
   * - ``drain``
     - a drain right after the last walk update, and a set flag during drain
   * - ``walk_races``
     - dequeues that overtake a walk, in every slot, dequeues before the
       head response, and every count of the head lookup's window met by an
       enqueue, a dequeue or both in the cycle in which the slot table
       registers it for the walker
   * - ``standing_flow``
     - four standing flows that only the probe pass can report
   * - ``fast_dequeue``
     - a queue dequeued once in 4 cycles and never walked, whose counts must
       be exact in every row from the dequeue of position N - 1 on

The partition has a testbench of its own (``tb/sketch_row_tb.sv``), which
drives its broadcast, ring, clock and reset ports directly and checks every
result word against a cycle-exact reference of one row with the same hash and
seeds. Its nine runs are a workload at the full broadcast rate, a full pending
table in one bank, coalescing of the three lanes onto one word, back-to-back
updates of one word, saturation at both ends, probes at the full rate with
lost marks, a seed change and clear with updates in flight, every row register
over the ring, and each reset in mid-traffic. The sign-off command takes this
bench for the partition's own checks, and the top's bench for the top.

The top's runs reach 99.9% of the RTL's lines and 99.2% of its branches, and
the partition's 98.9% and 97.8%. In the top's directed runs the seeds
give one row a counter of its own for every key, so that the four-row minimum
is that row's count and a wrong update in it shows in the reports. In
``fast_dequeue`` each row instead keeps two of the eight flows on counters of
their own, while the other rows add each of them to a second flow, so the
reports show the counts of all four rows in one run. The top meets its mutant
bars, and its survivors are listed with their reasons in Mutant survivors,
section Top, and the partition's in section Partition.

In release 1.1 the testbenches come from patches in ``eco/``, applied to a
copy of ``tb/``. The top's ``one_flow`` run first reads every register of
every node at its reset value, writes each read-write register with two
patterns and reads it back, checks that writes to read-only registers and
accesses to unknown addresses answer as the interface description says, and
sends a frame to each hop from 0 to 4 and to hops 5, 6, 7, 8, 80 and 127.
Its ``seed_change`` run writes and reads back all 69 seeds of all four rows
at their new addresses and sends a 1.0 seed frame, which must pass untaken,
and its ``resets`` run draws codes 1 and 2 at every node. Every frame that
leaves the ring is checked: hop less 5 modulo 128, W2[11:8] at 0 for a taken
frame, and W2 and W3 as sent for one past the last node. The partition's
bench gains two runs, ``ring_hops`` (hops 0, 1, 2, 5, 8, 80, 127 and every
multiple of 8, back to back) and ``refusals`` (codes 1, 2 and 4), and its
``registers`` run covers every row register and every seed. It checks
``row_ready`` at its exact edges. A chained-ring bench
(``tb/ring_chain_tb.sv``, ``make ring-chain``) connects 16 patched tops at
RTL into one ring, reads each of the 80 nodes' ID and a register no other
node uses, writes and reads back a value unique to each hop, and sends hops
80 to 127, which must leave untaken. It fails on the release 1.0 RTL
(``make test-ring-chain``).

A scan shift simulation shifts a pattern through every chain of the final
netlists of both levels in ``shift`` mode at 5 ns and checks each chain's
length and data. It fails on a copy of the partition's netlist in which one
scan input skips a flop. Flat timing reads the top's final netlist with the
four partition copies inside, each with its own parasitics, in both modes at
every corner. A scan input check follows the rows' core chain inputs through
the top's and the partition's final netlists, and shows that each reaches only
the scan input of a flop whose scan enable follows ``scan_en``, so that no
register takes it in ``func`` mode. It fails on a hand-made netlist with an
inverted scan enable, a scan input into a gate and one onto a data pin.

A four-state check (``tb/x_check_tb.sv``, ``make xcheck``) starts each level
from an unknown state, holds every input at 0, asserts both resets for the
minimum length and then checks for 500 cycles that no control output is
unknown. It passes at both levels and fails on a copy of the partition whose
clear sequence has no reset. The placed partition is proved equivalent to its
RTL in two steps, the RTL against the synthesized netlist and that netlist
against the placed one. The floorplan of each level is checked after
placement.


Spare cells and metal revisions
===============================

Release 1.2 is built in two steps. Its base layers, the spare base, are
release 1.1's logic with the REVISION register and islands of spare cells,
made as an all-layer ECO of the release 1.1 layouts. The resynchronisation of
the ring node is then made in metal alone, on the spare base's spares. A
later fix of either level can follow the same path without new base layers.

Each island holds the cells below, inputs tied low through the island's own
tie cell, outputs open and marked ``dont_touch``. The mix follows the fixes
that this design is likely to need. The ring node's resynchronisation needs
one ring-domain register and four to six two-input gates. A fix in a decode or
a compare needs NAND, NOR and XNOR gates with an AOI or OAI to merge terms.
The kit has no 2:1 multiplexer, so an AO22 with the island's inverter on the
select stands in for one. A register bit of either clock domain needs a scan
flip-flop.

.. list-table:: Spare island
   :header-rows: 1

   * - Type
     - Cell
     - Count
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
   * - Inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
   * - Buffer
     - ``BUFx2_ASAP7_75t_R``
     - 1
   * - AOI21
     - ``AOI21x1_ASAP7_75t_R``
     - 1
   * - OAI21
     - ``OAI21x1_ASAP7_75t_R``
     - 1
   * - XNOR2
     - ``XNOR2x1_ASAP7_75t_R``
     - 1
   * - AO22 (2:1 multiplexer with an inverter)
     - ``AO22x1_ASAP7_75t_R``
     - 1
   * - Scan flip-flop on ``core_clk``
     - ``SDFHx1_ASAP7_75t_R``
     - 1

The island beside each level's ring node also holds two scan flip-flops on
``ring_clk``, within 20 um of the node's registers. Every standard cell of a
level lies within 30 um (Manhattan) of a complete island, so a patch cell is
never far from the logic that it joins. Cells are named
``spare_<island>_<type>_<n>``.

Spare flip-flops are clocked from a leaf of their domain's clock tree, take
``scan_en`` and sit in a scan chain of their domain with D tied low, so a
used one is timed and scanned without a change of the base layers. A fix
that uses one connects only its D input and its output.

Each bit of REVISION[3:0] comes from a tie-high and a tie-low cell side by
side (``u_revision.g_bit[i]``), both kept by ``dont_touch``, so a metal-only
change can set the bit either way. The spare base reads metal revision 0 and
release 1.2 reads 1.

A metal-only ECO starts from the changed RTL. It synthesises the patched
design, finds the smallest set of nets whose loads, moved to new logic, make
the routed netlist equal to that synthesis at every register, maps the new
logic onto the spare types alone, places each cell on the nearest free spare
of its type within 30 um of the cells that it joins, and routes the changed
nets. No cell is added, removed, resized or moved, and the fill stays. It
stops if a cell has no free spare of its type in reach. The release notes
give the spares that each level has left.


RTL freeze
==========

The RTL is frozen at commit ``79d9eb4``, and ``rtl/`` is locked at it.
Release 1.1 changes the design only through the patches in ``eco/`` and the
ECO stages on the release 1.0 layouts (section Register ring, and the
release notes). Release 1.2 adds the patches in ``eco/spare/`` for its base
layers and those in ``eco/metal/`` for its metal-only fix (section Spare cells
and metal revisions). Release 1.3 applies the patches in ``eco/r13/`` to
release 1.2's RTL (release notes, section Release 1.3). The release 1.1 patch
of the ring node is locked as well. The files under ``rtl/``, ``models/``
and ``views/`` of that commit are the ones that both levels were routed and
signed off from (runs r07 and r08, and again in r13). A later change to them must state its
reason in its commit and in the run record that follows it, and both levels
must then be built and signed off again.
