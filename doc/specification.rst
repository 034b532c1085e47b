=======================================
Celestine-BND bonding distributor
=======================================

Celestine-BND sits between the modem's Ethernet switch and its four radio
transmit chains. It takes one 128-bit AXI4-Stream, hashes each packet's flow
key to one of 2,048 buckets and sends the packet to the carrier that owns the
bucket. Each carrier has its own queue, deficit round-robin scheduler and
32-bit egress with credit flow control. When the adaptive-modulation
controller sends new capacity weights, a rebuild engine reassigns buckets in
proportion to the weights, and packets of a moved bucket wait in a park buffer
until the old carrier has sent everything queued ahead of them. No flow is
reordered.

Ports, registers and the outcome of colliding requests are in the interface
document (*Celestine-BND interface*). The review findings and the test that
covers each one are in *Celestine-BND design review*.

Structure
=========

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
   * - Top
     - ``bnd_top``
     - 1
     - bucket table (one fakeregfile_128x64), park buffer (two fakeram_256x128)
   * - Partition
     - ``bnd_carrier``
     - 4 (``u_carrier0`` to ``u_carrier3``, carrier 0 north)
     - packet buffer (four fakeram_256x128), descriptor store (one fakeregfile_128x64)

That is 23 macros. ``bnd_carrier`` is hardened once and placed four times.
Every SRAM is reached through a wrapper (``sram_sp_256x128``,
``sram_1r1w_128x64``), and so are clock gates (``clock_gate``, an ICG whose
test enable is ``scan_en``) and synchronizers (``sync_cell``, two flops).

The number of traffic classes per carrier is the package parameter
``CLASSES`` (4 to 8) in ``bnd_pkg``. Throughput does not depend on it, because
the packet buffer and the descriptors are pools shared by all classes.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``ingress_parser``
     - registers each beat, checks framing, extracts the key mask and the class
   * - ``flow_hash``
     - CRC-32 of the masked key bytes, bucket of each packet
   * - ``ingress_buffer``
     - holds beats in flops until their packet is decided and dispatched
   * - ``bucket_table``
     - table macro, lookup with its one-cycle select and forward, park test
   * - ``rebuild_engine``
     - weights, apportion divider, walk, move selection, bucket counts
   * - ``dispatch``
     - write bus, markers, parking, the drain
   * - ``park_buffer``
     - 512-line FIFO in the two single-port macros
   * - ``bnd_sequencer``
     - pauses, rebuild steps, drain and seed-change states
   * - ``ahb_bridge``
     - AHB-Lite slave on ``hclk`` and its four-phase handshake to ``clk``
   * - ``bnd_regs``
     - top registers and counters, the ``rg_`` bus to the partitions
   * - ``reset_sync``
     - reset synchronizers of both domains

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``carrier_enqueue``
     - input register, admission and tail drop, block allocation, descriptor write
   * - ``carrier_buffer``
     - four banks, bank arbitration (writes first)
   * - ``carrier_pool``
     - free-block FIFO, block links, packet links
   * - ``carrier_sched``
     - per-class head descriptors, deficit round-robin, the grant rule
   * - ``carrier_egress``
     - line reads, line buffer, credit count, abort beat
   * - ``carrier_epoch``
     - marker snapshot, ``ep_done``, timeout flush
   * - ``carrier_regs``
     - partition registers and counters

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - everything except the AHB slave
   * - ``hclk``
     - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - 10 ns
     - AHB slave and its half of the bridge

Uncertainty is 33 ps for setup and 8 ps for hold on both clocks in both modes.
In ``func`` both ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1
while the chains shift. ``scan_en`` changes between shift and capture, so
``shift`` times it as data rather than holding it at a constant.
Timing is signed off at SS (0.63 V, 100 C) with 5% OCV and at FF. The macros
have only a typical Liberty view, so their delays are derated by 10% and every
figure that rests on them is an estimate. The partition has only ``clk``.

The kit's scan flops have no asynchronous reset, so every flop has a
synchronous reset or none. Both resets are synchronized on assertion and on
release: ``rst_n`` passes a ``sync_cell`` and one more register in ``clk``,
whose output resets the top's ``clk`` logic and drives each partition's
``rst_n`` pin, so all five leave reset on the same edge. ``hrst_n`` passes a
``sync_cell`` in ``hclk``. We synchronize the assertion too because an
asynchronous assertion would reach the D inputs of synchronous-reset flops at
an arbitrary time, and a live output such as ``in_tready`` could then change
inside its setup window.

Scan
----

Every flop is the kit's scan flop, swapped in after the floorplan. It has only
an inverting output, so each chain inverts once a stage, and no scan flop has
an asynchronous reset. Clock gates pass the clock while ``scan_en`` is 1.
Each chain holds the flops of one clock and starts and ends at the level's own
ports:

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Chains
     - Lengths
   * - ``bnd_carrier``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - four on ``clk``
     - 1,083 each (seven classes)
   * - ``bnd_top``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - three on ``clk``, one on ``hclk``
     - 1,410, 1,410 and 1,411 on ``clk``, 86 on ``hclk``
   * - partition ``N`` in the top
     - ``scan_in[4N+7:4N+4]``, ``scan_out[4N+7:4N+4]``
     - the partition's four
     - as in the partition

The chains are stitched during global placement, as runs of one serpentine
through 10 um strips of the core, cut into equal lengths for each clock. Once
the clock tree is built the order within each chain is redone by clock leaf:
the flops of one leaf net are neighbours on the chain, and the leaves follow
the serpentine by their centres. Only the links between leaves then see the
tree's skew, which brought the partition's shift hold buffers from 2,958 to
881. A synchronizer's first stage is always followed by its second stage, so
no chain ends on a first stage and no first stage feeds another flop. Each
``scan_out`` has a buffer of its own next to its chain's last flop. The flow
writes the chains in shift order to ``scan_chains.txt`` beside each level's
database, and the scan shift simulation checks the final netlists against it.

Reset timing
------------

``rst_n`` falls. Three ``clk`` edges later the reset register is low, and on the
fourth edge every ``clk`` flop takes its reset value. Release takes the same
four edges. ``hrst_n`` acts after two ``hclk`` edges and resets on the third.

While the ``clk`` domain is in reset or runs its initial table walk,
``in_tready``, ``wt_ready`` and every ``egN_tvalid`` are low. While it is in
reset, an AHB access gets an ERROR response. The bridge's ``hclk`` half learns
of a core reset through a ``sync_cell`` on the core's reset state.

A core reset alone clears queues, the park buffer, the table (back to equal
weights) and every counter in the ``clk`` domain, and aborts nothing on the AHB
side but the access in progress, which ends with ERROR. An access that the core
finished before its reset acted can still be answered OKAY. The reset then
returns what it wrote to the reset value. Packets inside the block are lost.
The integration notes require the controller to resend its weights when
``wt_ready`` rises, and ``rst_n`` to clear the transmit chains' input stages,
since beats in flight are forgotten by the credit counters.

An AHB reset alone clears the slave and its request flag. An access in progress
is lost; the master is expected to be in reset with it. The core half finishes
any access that it has already started and then sees the request fall.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset must be long enough for the other domain to see it and to clear the
bridge handshake, so that no stale request or acknowledge survives it.

For ``rst_n``: four ``clk`` edges to reach the core logic (4.4 ns), then the
``hclk`` half must see the core reset (two ``hclk`` edges of synchronizer plus
one of capture, 7.5 ns), end its access with ERROR and lower its request (one
``hclk`` edge, 2.5 ns), and the core must see the request low before it leaves
reset (three ``clk`` edges, 3.3 ns). That is 17.7 ns; with one cycle of each
clock for the asynchronous phase it is 21.3 ns. The minimum is set at
**40 ns** (36 ``clk`` cycles).

For ``hrst_n``: three ``hclk`` edges to act (7.5 ns), then the core half must see
the request low and drop its acknowledge (three ``clk`` edges, 3.3 ns), and the
``hclk`` half must see the acknowledge low before it leaves reset (three
``hclk`` edges, 7.5 ns). That is 18.3 ns, 21.9 ns with the asynchronous phase.
The minimum is set at **40 ns** (16 ``hclk`` cycles).

The testbench applies each reset at exactly its minimum length, alone and
together, from a random state and in each cycle of an AHB transfer.

Top data path
=============

Ingress and parsing
-------------------

A beat is accepted when ``in_tvalid`` and ``in_tready`` are both high and is
registered in the ingress register. The parser tracks the byte offset of each
beat and finds the fields below. Byte *i* of a beat is ``in_tdata[8i+7:8i]``,
and byte 0 of the first beat is the first byte of the destination MAC.

.. list-table:: Key fields
   :header-rows: 1

   * - Field
     - Offset (bytes)
     - In the key when
   * - destination MAC
     - 0 to 5
     - always
   * - source MAC
     - 6 to 11
     - always
   * - VLAN ID (low 12 bits of the TCI)
     - 14 to 15
     - EtherType at 12 is 0x8100 (one tag; PCP bits masked)
   * - IPv4 source, destination
     - L3 + 12 to L3 + 19
     - EtherType is 0x0800 and version is 4
   * - IPv6 source, destination
     - L3 + 8 to L3 + 39
     - EtherType is 0x86DD and version is 6
   * - TCP or UDP ports
     - L4 + 0 to L4 + 3
     - protocol or next header is 6 or 17, and for IPv4 MF = 0 and offset = 0

L3 is 14, or 18 behind a tag. L4 is L3 + 4 x IHL for IPv4 (options are skipped)
and L3 + 40 for IPv6 (extension headers are not parsed, so a packet with one
has no ports in its key). In the key means that the byte's mask bit is set;
for the VLAN ID the upper four bits of byte 14 are masked off.

The **key end** is the beat that holds the last byte that the parser needs:
the last key byte, or the last byte that decides the layout (EtherType, IHL,
protocol, fragment fields), whichever is later, or the packet's last beat if
that comes first. For example an untagged TCP/IPv4 packet with a 20-byte
header ends its key in beat 2 (ports at bytes 34 to 37), and a tagged one with
a 60-byte header in beat 5 (bytes 78 to 81). A non-IP untagged frame ends its
key in beat 0.

Only one tag is parsed: an inner tag, or an outer tag other than 0x8100,
makes the frame non-IP. An EtherType of 0x0800 or 0x86DD whose version field
disagrees is also non-IP. An IHL below 5 is taken as it stands, so the ports
are read inside the IP header. Key bytes beyond the packet's last byte, and
bytes that ``in_tkeep`` disables, are not key bytes.

The class is the tag's PCP, else the IPv4 precedence (TOS bits 7:5) or the
IPv6 traffic class bits 7:5 (bits 3:1 of byte L3), else 0. It indexes the ``CLASS_MAP`` register,
which gives the carrier class (a value of ``CLASSES`` or more is taken as
``CLASSES`` - 1). A packet takes its class from ``CLASS_MAP`` as it stands when
its key-end beat is parsed.

Framing
~~~~~~~

``in_tkeep`` must be all ones on every beat but the last, and contiguous from
byte 0 on the last. A packet must be 60 to 1,536 bytes long. A packet that
breaks either rule is dropped and counted in ``RX_MALFORMED``. If the fault is
known before the packet's first beat is dispatched, nothing of it is sent.
Otherwise dispatch ends it at once with a beat that has ``wr_last`` and
``wr_abort`` set, and the partition (or the park buffer) discards it. The rest
of the packet is then accepted and thrown away.

A fault in or before the key-end beat drops the packet before its lookup. A
later fault (an empty or non-contiguous ``in_tkeep``, a packet shorter than
60 bytes, or a 97th beat) removes the packet from dispatch if its first beat
has not reached the write bus, and otherwise turns the next beat into the
abort beat. An abort beat is never a first beat. ``RX_PACKETS`` counts at the
last beat.

Hash
----

``flow_hash`` keeps a CRC-32 state for the packet being received. The CRC is
the reflected form of the Ethernet polynomial 0x04C11DB7 (0xEDB88320 shifted
right, least significant bit of each byte first), with the programmable
``HASH_SEED`` as its initial value and no final inversion. For each beat up to
the key end, all 16 bytes are fed in byte order with every byte outside the
key forced to zero, so packets of one flow always hash alike. The bucket is
bits 10:0 of the CRC after the key-end beat: row = bucket[10:4],
entry = bucket[3:0].

Key-to-write pipeline
---------------------

Clock edges are counted after the edge that accepts the key-end beat.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 1
     - hash from the ingress register and CRC state, table row captured by the macro
   * - 2
     - read data, entry select, forward of a walk write on the same edge, park test, lookup result register
   * - 3
     - dispatch puts the packet's first beat on the write-bus register
   * - 4
     - partition input register
   * - 5
     - bank write (the first queue write)

Dispatch sends one beat per cycle in arrival order, so a packet waits behind
the tail of the one before it. The worst case is a packet whose key ends in
beat 0 behind one whose key ends in beat 5. The first packet's beat *k* leaves
dispatch at edge *k* + 8 after its own beat 0 was accepted, so dispatch runs
eight edges behind ingress and the second packet's first bank write comes
5 + 5 = 10 edges after its key end. That is exactly the bound, and it does not
grow along a chain, because the lag is the largest key end plus three and
never more. No stage may be added to this path without taking one out.

The ingress buffer holds 16 beats. Eight are needed for the lag above, so
``in_tready`` stays high at full rate. It is a register output and falls when
the buffer and the beat register hold more than 12 beats, at a packet boundary for a pause, and in
reset and during the initial walk.

Lookups need the table once per packet, and a packet has at least four beats,
so the table port is free at least three cycles in four.

Write bus
---------

Dispatch drives one 128-bit broadcast bus with its own ``wr_valid`` and
``wr_mark`` for each partition. It never interleaves two packets to one
partition. It sends an epoch marker to a partition only between that
partition's packets, in a cycle that carries no data to it, so markers take no
bus cycle from the other partitions.

Bucket table, rebuild and drain-and-move
========================================

Each table row holds sixteen 4-bit entries: bit 3 is the park tag, bit 2 is
reserved (0), bits 1:0 are the carrier. Entry *e* of a row sits in bits
4e+3:4e of the word.

Initial walk
------------

After a core reset the rebuild engine writes every row with bucket *b* on
carrier *b* mod 4 and the tags clear, one row per cycle, and sets each bucket
count to 512 and each weight register to 1. Ingress stays closed until this
walk ends.

Weight sets
-----------

``wt_ready`` is high outside reset and the initial walk. A set is taken when
``wt_valid`` and ``wt_ready`` are high. A newer set replaces a pending one that
has not started. A set whose four weights are all zero is ignored, sets the
sticky ``ZERO_WEIGHTS`` status bit and counts in ``WEIGHT_ZERO_SETS``. A set
that arrives during a rebuild or a seed change waits and starts after it. In
``RUN`` a pending weight set goes before a pending seed change. ``WEIGHT01``
and ``WEIGHT23`` take the new weights when the rebuild starts, and
``BUCKETS01`` and ``BUCKETS23`` change at the walk's end.

Rebuild steps
-------------

1. **Apportion.** With W the sum of the weights, carrier *c*'s target is
   floor(2048 w\ :sub:`c` / W). The 0 to 3 buckets left over go one each to the
   carriers with the largest remainders (2048 w\ :sub:`c` mod W), ties to the
   lower carrier. One sequential divider computes the four quotients. Surplus
   is count minus target where that is positive, deficit target minus count.
   The engine keeps every carrier's bucket count in registers, so it never
   reads the table for this.

2. **Walk.** Ingress pauses at its next packet boundary and the lookup pipeline
   empties. The walk then owns the table's read port and reads rows 0 to 127,
   one a cycle. Entries are taken in walk order (row, then entry 0 to 15). An
   entry whose carrier still has surplus left is moved to the lowest carrier
   that still has deficit left, and its tag is set; every other entry keeps its
   carrier and has its tag cleared. So the *k*-th moved entry goes to the carrier
   whose cumulative deficit first exceeds *k*. The new row is written four edges
   after its read, after three pipeline stages (row counts, move decisions,
   destinations). ``REBUILD_CYCLES`` records the span from the first to the last
   row read, 128 cycles.

   Lookups restart only once the last row's new entries sit in the write
   register, four edges after the last read. ``in_tready`` rises while row 127
   is in the last compute stage, so the earliest lookup reads on the edge that
   writes row 127. When buckets moved, ``park_active`` is set on that edge. A
   lookup whose row is written on the edge that captures its read address
   gets the old word from the macro, so the lookup path takes the write
   register's word instead (the forward).
   This one-cycle loop through the macro's read data cannot be split. With
   the restart at that point no lookup can need an entry that does not exist
   yet. Restarting right after the last read, as first planned, would let a
   lookup of row 127 return the old carrier with the tag clear, and a later
   packet of the flow could then overtake it.

3. **Park.** From the walk's end ``park_active`` is set, and a lookup that
   finds the tag set sends its packet to the park buffer. Dispatch sends one
   marker to each carrier that lost buckets, behind every packet decided before
   the walk. A marker goes out only when no decided packet is still queued in
   dispatch and the partition is not in the middle of a packet; a packet for
   the marked partition then waits one cycle. A partition answers with ``ep_done`` once every packet queued
   ahead of the marker has sent its last beat.

4. **Drain.** When every marked carrier has answered, ingress pauses at its
   next packet boundary. The drain starts only when every accepted packet has
   been looked up and fully dispatched or parked, so the ingress buffer and the
   lookup pipeline are empty. Dispatch then empties the park buffer in order to
   the packets' new carriers, starting each packet only when its partition's
   ``wr_room`` bit for its class is set, so the drain never causes a tail drop.
   If room does not come within the top's ``EPOCH_TIMEOUT`` cycles, that
   packet is dropped and counted, and every later parked packet for the same carrier is
   dropped in this drain without waiting again. The timeout of a parked
   packet counts from the read of its header line. ``wr_room`` is registered
   once more in the top, and after starting a parked packet to a partition the
   drain waits seven cycles before it trusts that partition's ``wr_room``
   again, which covers the partition's reservation (visible within three
   edges) and both registers. Then ``park_active`` clears and
   ingress resumes. Parked packets therefore leave ahead of later traffic of
   their flow.

The pause lasts until the new carriers have taken the parked packets, up to
about 2,000 cycles when 8 KB go to one carrier. A carrier whose chain has
stopped costs one timeout per drain, not one per packet.

Park buffer
-----------

The park buffer is a FIFO of 512 lines in the two single-port macros, line *l*
in macro *l* mod 2 at address *l* / 2. Each parked packet takes one header line
ahead of its data: bits 1:0 carrier, bits 4:2 class, bits 15:5 length in
bytes. The header line is reserved at the packet's first beat and written once
its length is known, in the next cycle that its macro is free, which is at most
two cycles later because consecutive data lines alternate between the macros.
A first beat needs two free lines (header and data).
A packet that does not fit is dropped at the park tail (the write pointer
returns to its header) and counted, so ingress never waits on the park buffer.
A malformed packet is discarded the same way and counts in neither
``PARKED`` nor ``PARK_DROPS``.

Marker timeout
--------------

A marked partition that has not answered within ``EPOCH_TIMEOUT`` cycles
(register in each partition, written together with the top's) flushes: it
drops every packet queued ahead of the marker, including the rest of one it
has started, counts them in ``TIMEOUT_DROPS``, and answers. A started frame
is closed by one last beat with ``eg_tkeep`` = 0 and ``eg_tuser`` = 1, sent as
soon as a credit is free, and nothing is appended to it.

Hash seed changes
-----------------

A new ``HASH_SEED`` moves flows between buckets without touching the table,
so it is applied under the same protection as a rebuild. A written seed is
held as pending until no rebuild is active. Then ingress pauses at its next
packet boundary, dispatch empties, every partition gets a marker, and the seed
is loaded once all four have answered. Ingress then resumes. The pause lasts
as long as the fullest queue takes to drain. ``HASH_SEED`` reads back the
pending value, and ``STATUS.SEED_PENDING`` shows that it has not been applied
yet.

Sequencer states
----------------

.. list-table::
   :header-rows: 1

   * - State
     - Ingress
     - Leaves when
   * - ``INIT_WALK``
     - closed
     - 128 rows written
   * - ``RUN``
     - open
     - a weight set or seed is pending
   * - ``APPORTION``
     - open
     - targets computed
   * - ``WALK_PAUSE``
     - closes at a boundary
     - ingress paused and lookup pipeline empty
   * - ``WALK``
     - closed
     - last row's new entries in the write register
   * - ``PARK``
     - open, moved buckets parked
     - every marked carrier answered
   * - ``DRAIN_PAUSE``
     - closes at a boundary
     - ingress buffer, lookups and dispatch empty
   * - ``DRAIN``
     - closed
     - park buffer empty
   * - ``SEED_PAUSE``
     - closes at a boundary
     - dispatch empty, markers sent
   * - ``SEED_WAIT``
     - closed
     - all four answered, seed loaded

A rebuild that moves no bucket sends no marker and goes from ``WALK`` straight
to ``RUN``.

Carrier partition
=================

Packet buffer
-------------

The buffer has 1,024 lines of 16 bytes in four banks of 256 x 128 bits, line
*l* in bank *l* mod 4 at address *l* / 4. Lines are allocated in blocks of eight
from a pool shared by all classes: block *b* holds lines 8b to 8b + 7. A
packet's blocks are chained in a link table, and the packet's first block
number is also its descriptor number, so the 128 blocks and the 128
descriptors are one pool and never run out separately.

Consecutive beats of a packet go to consecutive banks, so a write stream
moves to the next bank each cycle. Writes have priority on a bank, and an
egress line read waits at most two cycles.

Enqueue and tail drop
~~~~~~~~~~~~~~~~~~~~~

A packet is admitted at its first beat when at least 12 free blocks remain
after the reservation of the packet still being received, if any. 12 blocks
hold 1,536 bytes. An admitted packet reserves 12 blocks and never fails later.
A packet that is not admitted is dropped at the tail and counted in
``TAIL_DROPS``, and the write bus never waits. The free blocks sit in a FIFO,
and a packet aborted with ``wr_abort`` returns its blocks by rewinding the
FIFO's read pointer to where the packet started.

A beat with ``wr_abort`` is never written and takes no block.
``ENQ_PACKETS`` counts at admission, so it includes packets later aborted,
and ``WR_ABORTS`` counts the admitted packets that were aborted. A class at or
above ``CLASSES`` is taken as ``CLASSES`` - 1.

At the last beat the descriptor (bits 10:0 length in bytes, bits 13:11 class,
the rest zero) is written to the
descriptor store at the packet's number and the packet joins its class queue.

``wr_room`` bit *c* is set when at least 24 unreserved blocks are free, which
is room for two packets of maximum size, so a packet sent on a ``wr_room`` that
is a few cycles old still fits. Classes share the pool, so all bits
below ``CLASSES`` are equal.

Why a shared pool
~~~~~~~~~~~~~~~~~

With ``CLASSES`` = 8 fixed regions would give each class 128 lines (2 KB). Two
back-to-back 1,514-byte frames of one class need 95 lines each, and only about
55 lines are freed while the second arrives, so it would be dropped with most
of the buffer empty. The pool takes ten such frames whatever the class count.

Descriptor queues and scheduler
-------------------------------

Each class is a linked list of packet numbers. The scheduler keeps each
class's head descriptor in a register. A descriptor written to an empty class
goes straight into that register (and is also written to the store). At every
grant the store is read exactly once: at the granted packet's successor in its
class, whose descriptor becomes the new head, or at the granted packet's own
number when it was the last of its class. So every grant is seen at the
store's read port and every read is a grant.

The deficit round-robin scheduler visits the classes in turn with a pointer.
On a visit to a non-empty class it adds the class's ``QUANTUM`` to its deficit
once, grants the head while its length is at most the deficit (subtracting the
length), and moves on when the head no longer fits or the class is empty. An
empty class's deficit is zero. One class is visited per cycle. The
comparison of head length and deficit is registered, so a class whose deficit
or head has just changed waits one cycle before its next decision. A class
whose ``QUANTUM`` is 0 gets no credit, so it is never served from a deficit of
zero, except by a timeout flush of packets that a marker counted. A deficit
that the class already holds when its ``QUANTUM`` is set to 0 (credited on
this visit, or left over when a flush discarded its head) can still be spent
on packets that fit it. With ``CREDIT_LIMIT`` at 0 no beat is sent and no
packet is granted. Free blocks are handed out and returned in FIFO order.

Grant rule and egress
---------------------

The scheduler grants the next packet only when the packet being sent has at
most six beats left and the free credits cover those beats plus one (with no
packet being sent, one free credit). The first beat then follows the grant
within seven cycles (the rule is registered, so a grant can come one cycle
late but never early): grant, line read (up to two cycles of bank conflict),
line buffer and output register. The egress keeps two lines in flight so that
back-to-back packets leave without a gap at 32 bits per cycle. Its line
buffer holds three lines: the one being sent and two in flight.

.. list-table:: Grant to first beat
   :header-rows: 1

   * - Edge after the grant
     - Step
   * - 0
     - grant: descriptor-store read captured, head descriptor taken for the egress
   * - 1 to 3
     - line read request to the bank of the packet's first line; a write to
       that bank wins, so the read is captured on edge 1, 2 or 3
   * - +1
     - read data in the line buffer
   * - +1
     - first beat in the output register (``eg_tvalid``)

With no bank conflict the first beat is out on edge 3. The packet being sent
ends at most six beats after the grant and the credits for those beats and one
more are already free, so the new packet's first beat follows on edge 7 at
the latest.

Credits
~~~~~~~

Each partition counts the beats in flight: sent and not yet returned by an
``eg_credit`` pulse, never below zero. It may send a beat while that count is
below ``CREDIT_LIMIT`` (default 16), so a larger limit takes effect at once. A
credit returned in the cycle of a send leaves the count unchanged.

The credit round trip is the number of cycles from the edge that sends a beat
to the first edge that can send a beat on its returned credit. The egress
outputs are registers, and a credit pulse is counted on the edge that ends its
cycle, so a chain that returns the pulse *D* cycles after the cycle in which
the beat is on ``eg_tdata`` gives a round trip of *D* + 2. With a round trip
of *R* and a beat sent on every edge, the count seen by each send holds the
beats of the last *R* - 1 edges. A limit of *R* therefore keeps one packet at
full rate, but a grant needs free credits for up to six beats left plus one,
which is a limit of *R* + 6. With less, the next packet is granted with fewer
beats left, and its first beat can come after a gap. So 32 bits a cycle need
a ``CREDIT_LIMIT`` of at least the round trip plus six. For example, a chain
that returns each credit pulse 24 cycles after its beat gives a round trip of
26 cycles and needs a limit of at least 32.

Epoch tracker
~~~~~~~~~~~~~

At a marker the partition notes, for each class, how many packets of that
class are queued or in the egress. Within a class packets leave in order, so
the marker is answered once that many packets of each class have sent their
last beat; with none queued it is answered on the next cycle. Only one marker
is outstanding at a time. While it is outstanding the scheduler serves only
the classes that still hold packets ahead of it, so those packets stay at the
front of the egress and a timeout never has to discard a noted packet queued
behind a later one.

A class that the pointer passes while a marker is outstanding or a flush runs
keeps its deficit, and a visit that was open stays open. When the pointer
returns, the visit goes on while the head fits. A head that does not fit ends
the visit, and a new visit starts at once with the quantum, so a class that a
marker cuts short in mid-visit loses no round.

On a timeout the scheduler grants the noted packets of each class, ignoring
credits and deficits, and the egress discards them one line per cycle and
returns their blocks. The frame on the wire is closed as described above.
These grants read the store like any other and leave the deficits
unchanged. The abort beat uses one credit. ``ep_done`` may come before the
abort beat, which still leaves ahead of any later frame.

During a flush the pointer stays on a class until the cycle after that class's
last discard grant, and passes every class without a noted packet left in one
cycle. For the pointer, the flush ends with the last discard in the egress,
and the classes are then visited as usual from where the pointer stands. A
class that the pointer reaches while the abort beat is still owed waits for it
and grants after it. A class whose head a flush discarded keeps its deficit.
If its visit is still open and the new head fits the kept deficit, it can
grant in the cycle the pointer arrives. If the head does not fit, or the class
had no open visit (its last visit ended with a head that did not fit), it
takes the quantum in that cycle and grants two cycles later. Without an open visit
it takes the quantum even when the kept deficit already covers the new head.
For example, if the last discard grant of a flush takes the head of class 2
in cycle *T* and only class 2 still holds packets, the pointer is at class 2
in cycles *T* + 1 + 7\ *n* (``CLASSES`` = 7). In the first of these cycles
after the flush has ended, an open visit whose next packet fits grants that
packet at once. Otherwise class 2 takes its quantum in that cycle, and its
next packet, if it then fits, is granted in cycle *T* + 3 + 7\ *n*. The grant
rule can hold back either grant.

Floorplan
=========

The outline is a rectangle 1.6 times taller than wide. The four partitions
stand in a column against the east edge in carrier order from the north, with
channels of at most 12 um between them, and a 6 um strip of top rows between
them and the east edge for the egress port buffers. The top logic and its
three macros sit west of the column, with the parser near the middle of the
west edge, and the AHB bridge, registers and weight port at the north.
Utilization is standard-cell and macro area over core area, as the flow and
sign-off compute it.

In the partition the 84 um tall banks stand upright in two facing pairs (MY
and R0, pins on their vertical edges) with 14 um pin channels between each
pair. From west to east: enqueue logic, bank 0 (MY), channel, bank 1 (R0),
banks 2 (MY) and 3 (R0) around the second channel, then the scheduler and
egress, with the descriptor store at the north-east. Write pins enter on the
west edge and egress pins leave on the east edge. No macro is rotated, because
the macros' M4 pins are reached along M4 from their edge.

Partitions route on M1 to M6 with their supply pins on M6. The top routes on
M1 to M7, and M8 and M9 carry power over the whole die, joining the
partitions' M6 pins through via stacks. One M7 track in four is blocked from
the floorplan on, across the whole die, and the via stacks' M7 pads are placed
off those tracks. Every cell with five or more signal pins, scan flops
included, gets one site of padding on each side at every legalization; the
list of such masters is derived from the kit's LEF by script. The 3% static
drop is shared as 1% in the partition and 2% at the top, with bumps assumed
on a 50 um grid.

The partition's supply pins are its M6 straps, 0.544 um wide in pairs every
5.4 um. At the top, M9 straps 1.6 um wide stand in pairs every 8.19 um
(32 via pitches), and a stack of one via column joins each M9 strap to each
partition pin it crosses, with cuts 0.1 um apart so that V8 keeps its 57 nm
spacing. Sign-off feeds a partition's current into each of its pins at the
partition's centre, so the drop at the top is mostly in those stacks and in
the stretch of M6 to the nearest one. Wide pins and close straps keep both
short. Stacks from the M5 straps to the M8 straps have at most eight rows,
which keeps their M6 pads under the 0.64 um limit.

M8 carries current sideways from the M9 straps under a bump to the others.
Over the top logic its pairs are 1.8 um wide every 11.52 um, with a second
pair midway between them west of the partitions, where a rail's nearest bump
can be 50 um away; that second pair joins only M9, so it adds no stack across
M6 and M7. Over each partition an M8 pair 0.98 um wide lies in every gap
between its pin pairs, clear of the stacks, and joins every M9 strap it
crosses. Without it, only the M9 straps under a bump carried a partition's
current, through the partition's own M6.

Clock distribution
------------------

In each level the clock enters through one buffer next to its port, and the
tree builder balances the registers behind it. Every clock gate drives its
registers directly and is split into copies of at most 16 registers, so the
builder sees each gate as one sink with a known delay. The copies take their
registers by halving the group across its longer side until each part is
small enough, so each copy's registers lie close together in both directions,
and every gate is placed at the centre of its registers. A gate is sized for
its fanout (``ICGx2`` up to 8 registers, ``ICGx3`` up to 12, ``ICGx5`` up to
16) and one size up when its registers spread over more than 20 um.

The builder joins a small group of registers far from the others to the
nearest branch of its last level, and the buffers that then repair the long
wire make those registers late (at the top, the ``room_seen`` registers
beside the partitions' pins came about 100 ps after the rest). After the tree
is built, a leaf (a register leaf buffer or a clock gate) more than 20 ps
behind the mean is therefore fed from the nearest tree buffer whose output
comes early enough for it. The move is made at the highest buffer that serves
that leaf alone, or else at the leaf itself, in both cases within 80 um. A
late leaf with no such buffer within 80 um gets a feed of its own: a chain of
repeaters at most 80 um apart from the clock buffer that lands its registers
nearest the mean, chosen by an estimate of the chain's delay and measured (at
most four tries; the best stays). Buffers left without a load are removed. A
register leaf whose sinks spread over more than 40 um is split in two along
the longer side of their box, where the larger part spreads least, and each
buffer stands at the centre of its part.

SRAM clock pins are
taken off the net before the tree is built and then hung on a copy of the
nearest leaf buffer of the register tree, fed one level up, which clocks each
SRAM close to the registers' mean arrival. Trunk nets, those from the root to
the last buffer level, route on M5 and above (M5 and M6 in the partition, M5
to M7 at the top), below it only in the via stacks at their own pins; they
are routed alone before the other nets, with M2 to M4 open only near their
pins, and then fixed. Leaf nets stay on the signal layers.

A clock buffer fed by a trunk net keeps its size after routing, since a new
master would move its input pin under the fixed trunk wires. Those that drive
a trunk net or SRAM clock pins are therefore sized in the clock tree stage,
once before the leaves are balanced and once after the SRAM leaves and other
feeds are added. At the slow corner, with the trunk's M5 wire, each takes the
next drive of ``BUFx4``, ``BUFx8``, ``BUFx12``, ``BUFx16f`` and ``BUFx24``
while the slew at its loads exceeds 45 ps. In release 1.1 that estimate came
within a fifth of the routed slew of such nets, and the ECO repairs to 62 ps.
Leaf buffers keep the size that the tree builder gave them, and so do the
balanced spine and delay chain at the top.

At the top the partitions' ``clk`` pins also come off the net. A spine of
``BUFx16f`` buffers, at most 80 um apart, runs from the clock input east to a
node west of the partition column, level with the column's middle, and splits
there into equal halves down to one buffer in front of each partition's pin.
The partitions' registers are then clocked their own insertion delay after
their pins. That delay is measured on the routed partition and written beside
its timing views (``bnd_carrier_insertion_slow.txt``), and the top's own tree
is moved behind a chain of buffers, one stage at a time, until the top's mean
register arrival matches the partitions' at the slow corner. The targets are
100 ps of skew and 600 ps of insertion delay, flat from the ``clk`` port to
every register and SRAM clock pin. ``hclk`` has its own small tree in the
north-west.

Sizing
------

At 52% utilization the first estimate was a partition of about 182 x 95 um and
a die of about 272 x 436 um. From the first synthesis (19,840 partition cells,
2,851 um2 of cells beside 5,899 um2 of macros) the partition's core is
177.6 x 94.8 um: its height is the 84 um banks plus 40 rows, its width comes
from 52% of cells and macros. The die is then 259.2 x 414.72 um, exactly 1.6
times taller than wide, with 4.56 um channels between the partitions and a
6 um strip east of them, which leaves a west region 68 um wide for the top
logic and its three macros.

``CLASSES`` is 7. Synthesis gives 19,356 partition cells with six classes,
19,992 with seven and 20,629 with eight, about 640 cells a class. The first
placed partition (eight classes) had 20,256 cells and 21,099 after its clock
tree. The first routed one had 21,505, since the stitched scan chains brought
881 shift hold buffers, so the check after routing pointed to seven classes.
With seven, the routed partition has 20,894 cells, against about 20,250
projected for six, so seven comes nearest the planned 21,000.

The requirements estimate the top's own logic at about 16,000 placed cells,
with no split by unit. The routed top has 23,723, counted as sign-off counts
placed cells: every instance except the four partitions, the three SRAMs, taps
and fill, with tie cells included. The table below counts them by unit, from
the routed database of the clean build of c8392c1 (flow of 2af13ba) and from
its synthesized netlist. Instance names
keep the RTL hierarchy, so each cell belongs to the unit it sits in. Hold and
repair buffers that the flow places at the top of the hierarchy are counted
with the unit whose input they hold or whose output they drive, and the hold
column counts every hold buffer of a unit wherever it is placed. Port buffers,
the clock tree and the repair buffers on scan inputs and partition outputs have
rows of their own, while clock-gate copies stay with their unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized
     - Routed
     - Hold buffers
     - Size set by
   * - rebuild engine (``rebuild_engine``)
     - 7,060
     - 6,743
     - 52
     - apportion divider and three walk stages over the 16 entries of a row,
       813 registers
   * - ingress buffer (``ingress_buffer``)
     - 4,131
     - 4,126
     - 25
     - 16 beats of 134 bits in flops (2,144 registers), 16-to-1 read select,
       144 clock gates
   * - register file (``bnd_regs``)
     - 3,099
     - 2,912
     - 1
     - 399 registers, seven 32-bit counters and the read select
   * - hash (``flow_hash``)
     - 2,520
     - 2,411
     - 1
     - CRC-32 over 128 masked bits a cycle
   * - dispatch (``dispatch``)
     - 1,619
     - 1,975
     - 20
     - 328 registers, 383 repair buffers on the write bus to four partitions
   * - parser (``ingress_parser``)
     - 845
     - 1,590
     - 611
     - 185 registers, hold buffers on the ingress inputs
   * - park buffer (``park_buffer``)
     - 1,225
     - 1,273
     - 9
     - pointers, headers and line select of a 512-line FIFO in two macros
   * - sequencer (``bnd_sequencer``)
     - 398
     - 774
     - 383
     - 76 registers, hold buffers on the weight inputs
   * - AHB bridge (``ahb_bridge``)
     - 549
     - 626
     - 34
     - 133 registers, hold buffers on the AHB inputs
   * - bucket table (``bucket_table``)
     - 285
     - 369
     - 4
     - entry select and forward, 64 tie cells on the macro's write mask
   * - top level, data path wiring and reset synchronizer
     - 61
     - 79
     - 0
     -
   * - port buffers
     - 0
     - 474
     - 0
     - one for each port
   * - repair on scan inputs and partition outputs
     - 0
     - 170
     - 0
     - ``scan_en`` and ``scan_in`` fanout, partition ``scan_out``
   * - clock tree
     - 0
     - 201
     - 0
     - top tree, spine to the partitions and delay chain
   * - total
     - 21,792
     - 23,723
     - 1,140
     -

From synthesis to routing the top grows by 1,931 cells. Global placement
removes the 1,555 buffers of synthesis, and the flow adds 1,412 repair
buffers, 1,140 hold buffers (1,103 of them after the clock tree), 474 port
buffers, 201 clock buffers, 148 clock-gate copies and 111 tie cells. The
rebuild engine and the ingress buffer alone are 10,869 cells, because the
walk works on a whole row at once and the buffer keeps its beats in flops.
Of the hold buffers, 952 sit on input ports, four or five for each bit of
``in_tdata``, ``in_tkeep`` and ``wt_weight`` and one for each bit of
``ahb_hwdata``. The ports' minimum input delay is 0 at the registers' mean clock
arrival, so at FF each such path must cover with buffers how late its register
is clocked against that arrival, late derate included, the 8 ps uncertainty
and the hold time. In all, the top's own logic measures about 23,700
placed cells, well over the estimate of 16,000.

RTL freeze
----------

The RTL was frozen for layout at commit c8392c1 (``CLASSES`` 7, and the AHB
bridge's state registers kept in their written encoding). The outline was
frozen with it: a partition core of 176.04 x 94.77 um (die 180.36 x 99.12 um,
52% of the synthesized cells and macros over the core) and a die of
259.2 x 414.72 um (107,495 um2), 1.6 times taller than wide, holding the
column of four partitions with 4.56 um channels.

ECO readiness
=============

Both levels carry spare cells, so that a functional fix made after the base
layers are taped out needs new metal and via masks only. The spares come in
groups of twelve LVT cells on two adjacent rows. LVT is the flavour of the
design's flops and most of its logic, so a spare can take the place of a
cell on a timed path. SLVT is left out, since a spare leaks for the life of
the chip and its flavour can't change in a metal-only fix.

.. list-table::
   :header-rows: 1

   * - Function
     - Master
     - Count
     - Typical use
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2x1``
     - 2
     - a missed term in control logic; two give an AND or a two-level term
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2x1``
     - 2
     - a missed condition in an enable, a clear or a stall
   * - ``inv_small``, ``inv_large``
     - ``INVx1``, ``INVx3``
     - 2
     - an inverted polarity; the larger one for a long wire or several loads
   * - ``buf``
     - ``BUFx3``
     - 1
     - a long new wire, or delay for a hold fix
   * - ``ao22``
     - ``AO22x1``
     - 1
     - one more input of an AND-OR read mux (register read-back, status)
   * - ``xor2``
     - ``XOR2x2``
     - 1
     - a polarity that depends on a signal, or one bit of a compare
   * - ``flop``
     - ``SDFHx1``
     - 1
     - a status bit or one more pipeline stage, as the design's own scan flop
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - 2
     - hold the group's inputs

Every cell and net of group ``N`` is named ``spare_gN_`` and its function, for
example ``spare_g12_ao22``; the tie nets are ``spare_gN_hi`` and
``spare_gN_lo``. The ECO patches, the spare report and the scan checks find
spares by that prefix.

The NAND inputs are held high and every other input low, the flop's ``D``,
``SI`` and ``SE`` included, so the flop loads 0 on every edge. Outputs stay
open. The flop's ``CLK`` is joined to ``clk`` when the groups are inserted,
before the clock tree is built, so the tree builder hangs it on an ungated
leaf like any register. The groups are inserted after the chains are stitched,
so no spare flop is on a chain; the chain reorder works from the stitched
list, and the floorplan and scan target check counts spare flops apart and
requires their three inputs tied low. Spare inputs are constant and spare
outputs unobserved, so the spares' stuck-at faults can't be tested and are
not counted in test coverage. A spare that an ECO uses becomes testable
through the logic that it joins; a spare flop stays off the chains unless the
ECO links it in.

The spare gates, the tie cells and the tie nets are ``dont_touch``, so buffering,
resizing and timing repair leave them alone. The spare flop can't be, because
the tree builder stops at a ``dont_touch`` sink. It starts and ends no timed
path (its inputs are constant and its output is unloaded), so timing repair
finds nothing to fix on it and repair of slew and load has no load to size it
for. The spare report checks that every spare keeps its master.

Groups are placed once, right after global placement, and fixed. Their places
come from the floorplan alone: the free row area (rows outside the macro
halos, clear of taps and blockages) is sampled every 1 um along every fourth
row, candidate places lie on a 2.16 um grid, and a greedy cover takes the
place that reaches the most uncovered points within 19 um until every point is
reached, then drops any group that others make redundant. Every logic cell
then lies within 20 um of a complete group, centre to centre, which leaves
0.7 um for the sample spacing and 0.3 um for legalization. The two cells with
five signal pins (``ao22`` and ``flop``) stand between group members one free
site away, which is their padding.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Share of cells at insertion
   * - ``bnd_carrier``
     - 30
     - 360
     - 1.8%
   * - ``bnd_top``
     - 54
     - 648
     - 2.8%

The limit is 3% of a level's placed cells. At the top, groups cover the region
west of the partition column. The channels between partitions and the 6 um
strip east of them get none: covering them to 20 um would take about 30 more
groups, over the limit, for cells that are almost all feed and port buffers
(in release 1.1, 34 cells in the channels and the 160 egress port buffers in
the strip). The spare report gives their distance to the nearest group. A fix
at an egress port is made inside the partition, whose groups serve all four
instances; a fix in a channel uses the nearest group west of the column and a
new wire along the channel.

Metal-only ECO
--------------

A metal-only ECO starts from a level's final database, which it reads and
never writes, so ``make`` still rebuilds the frozen design from its own RTL
and scripts. The patch ``eco/bnd_carrier.eco`` (or ``eco/bnd_top.eco``) lists
the spares that the change takes (``use``) and the pins that it moves onto a
net or leaves open (``connect``, ``disconnect``), in that order. ``make
carrier-metal-eco`` applies it, lifts ``dont_touch`` from the spares it uses,
and removes the wires of every net that gained or lost a pin. Only those nets
are then routed, in a scratch session read from the DEF, because on the
routed database the router also moves neighbouring wires and the clock
trunks. In that session every other net is held, and its wires are compared
with the start afterwards; the new wires are copied back into the database.
No cell is added, moved or resized, and the fill stays. The stage stops on a
routing or antenna violation, and a last check compares every net's pins and
wires with the start DEF and fails if a net that the patch did not name has
changed.

The result is a flow variant of its own (``build/flow/bnd_carrier_metal_eco``
and ``build/flow/bnd_top_metal_eco``) with database, GDS, netlist, parasitics
and SDC. It is signed off by ``signoff/bnd_carrier_eco.toml`` or
``signoff/bnd_top_eco.toml``, which include the same locked limits and freeze
the base layers, placement, logic, pins and outline against the unpatched
final database. A functional change comes as a pair: the RTL and bench diff
in ``eco/rtl.patch``, which make applies to a copy of ``rtl/`` and ``tb/`` and
synthesizes with the level's own frozen settings for the configuration's
design and ``files.synth``, and the spare connections that realize it. Logic then leaves
the frozen list. The changed registers' fan-in cones are copied from that
netlist into the patch by hand, since register names match and gate and net
names do not. The first sign-off run of a patched level records its figures
with ``--record``. The routing session sweeps the whole block once, about 20
minutes for the partition at four threads.

Release 1.3 change
------------------

Release 1.3 changes two of the top's registers. ``ID`` reads version 2
(0x424E_4402), and ``STATUS`` bit 8 is the sticky ``DRAIN_DROPPED``
(*Celestine-BND interface*, section "Registers"). ``rtl/`` and the testbench
carry both, with ``DRAIN_DROPPED`` as an ordinary register of ``bnd_regs``, so
a layout built from ``rtl/`` has them in its base netlist.

Release 1.3's top was made from release 1.2's as a metal-only ECO after the
base layers were frozen, so its partitions, base layers, placement, pins and
outline are exactly release 1.2's. ``eco/release_1_3/rtl.patch`` and
``eco/release_1_3/bnd_top.eco`` hold that change as it was made on release
1.2's sources and final netlist. On that top the new register is a spare flop. It has no reset pin and only
``QN``, so it stores the bit itself and the core reset is a term of its ``D``:

.. code-block:: text

   drain_dropped_next = rst_n & (event_pulse[4] | (drain_dropped & ~(status_select & acc_wdata[8])))

The read terms join each ``acc_rdata`` register's data ahead of its enable
mux and carry ``top_hit``. That matters because ``word`` alone also selects
carrier *N*'s ``CREDIT_LIMIT`` (0x400 + 0x100 N) and ``EPOCH_TIMEOUT``, which
share the low address bits of ``ID`` and ``STATUS``. Bit 0 of ``ID`` is
cleared, bit 1 set and ``STATUS`` bit 8 driven only for a top access to word 0
or 1 in the answer cycle:

.. list-table::
   :header-rows: 1

   * - Register bit
     - New data
   * - ``acc_rdata[0]``
     - old data and not (``stage[2]`` and ``top_hit`` and word 0)
   * - ``acc_rdata[1]``
     - old data or (``stage[2]`` and ``top_hit`` and word 0)
   * - ``acc_rdata[8]``
     - old data or (``stage[2]`` and ``top_hit`` and word 1 and ``drain_dropped``)

The patch ``eco/release_1_3/bnd_top.eco`` takes 14 spares of groups 21 and
31, which lie next to ``u_regs``'s read registers. The nets that it reads were traced
in release 1.2's final netlist, and the patch lists them with their functions
and the distance of each used spare to the cells that it joins (27 um at
most). The flop sits on the
ungated ``clk`` leaf that also clocks ``remainder[2][16]`` and
``remainder[2][17]``, two neighbours on scan chain 2, and the patch links it
between them by metal only. That chain gains one flop and one inversion, and
the ECO writes its own chain file for the scan checks.

The patched top is signed off by ``signoff/bnd_top_eco.toml``. Its frozen
list keeps the base layers, placement, pins and outline of release 1.2's top
and leaves out logic, so the logic is judged by ``equiv`` against the patched
synthesis and by ``rtl`` against the patched RTL. The GDS layers that differ
from release 1.2's top are the masks that the chip team orders again, and
the hand-off lists them.

Registers
=========

The AHB-Lite slave runs on ``hclk``. Each access crosses to ``clk`` by a
four-phase request and acknowledge. The held address, data and write
registers have no reset and change only while the request is low, and the core
side captures them only on its synchronized request. Together with the
minimum reset lengths this keeps a reset of either side alone from creating an
access that the master did not make, or performing one that it was told had
failed. Core-side registers are in ``bnd_regs``; carrier registers are reached
over each partition's ``rg_`` bus. Every register is 32 bits and every counter
wraps. Counter events are registered once before the counter, so a counter
moves one cycle after its event.

An access takes four ``clk`` edges in ``bnd_regs``: decode, the write (and
``rg_sel``), and the answer, which samples ``rg_rdata`` one edge later than
its fixed latency needs. A transfer that arrives while the slave is in reset,
or in the two ``hclk`` edges after ``hrst_n`` rises, gets ERROR, so a master
released earlier never sees OKAY for an access that was not made. The
``hrst_n`` minimum also covers the core half finishing an access it has
already started (about six ``clk`` edges), and still fits in 40 ns.

Sizes and margins
=================

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - buckets
     - 2,048
     - 128 rows of 16 entries in one 128 x 64 macro
   * - decision rate
     - one packet in 4 cycles
     - 60-byte minimum packet, 16 bytes a beat
   * - walk
     - 128 cycles
     - one row a cycle, no lookups
   * - key to first write
     - 10 edges
     - 5 for the pipeline and 5 for the previous packet's key end
   * - grant to first beat
     - 7 cycles
     - grant, two cycles of conflict, read, line buffer, output register
   * - ingress buffer
     - 16 beats
     - lag of 8 plus four to cover ``in_tready``'s register and margin
   * - packet buffer
     - 1,024 lines (16 KB)
     - four 256 x 128 banks
   * - blocks
     - 128 of 8 lines
     - one descriptor per block, a 64-byte packet in one block
   * - admission
     - 12 free blocks
     - 1,536 bytes in 96 lines
   * - ``wr_room``
     - 24 free blocks
     - room for one packet in flight on the bus and one more
   * - park buffer
     - 512 lines (8 KB)
     - two 256 x 128 macros
   * - egress rate
     - 32 bits a cycle
     - 28.8 Gb/s at 900 MHz, above a 25 Gb/s carrier
