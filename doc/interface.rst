==========================
Celestine-BND interface
==========================

This page gives what is seen at the ports and registers of ``bnd_top`` and of
the ``bnd_carrier`` partition, and what happens when two requests meet on one
address or resource. The behaviour behind it is in *Celestine-BND bonding
distributor*.

Top ports
=========

Every port is synchronous to the clock named, except the resets, which are
asynchronous at the pin. Budgets are the specification's: the outside world
takes the stated delay of each cycle, each way.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west (middle)
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - west (middle)
     -
     - core reset, active low, at least 40 ns
   * - ``in_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - 500 ps
     - ingress beat valid
   * - ``in_tready``
     - out
     - 1
     - ``clk``
     - west
     - 500 ps
     - ingress beat accepted when both are high
   * - ``in_tdata``
     - in
     - 128
     - ``clk``
     - west
     - 500 ps
     - beat data, byte *i* in bits 8i+7:8i
   * - ``in_tkeep``
     - in
     - 16
     - ``clk``
     - west
     - 500 ps
     - byte enables, all ones but on the last beat
   * - ``in_tlast``
     - in
     - 1
     - ``clk``
     - west
     - 500 ps
     - last beat of a packet
   * - ``egN_tvalid`` (N = 0 to 3)
     - out
     - 1
     - ``clk``
     - east
     - 445 ps
     - egress beat of carrier N (there is no ready)
   * - ``egN_tdata``
     - out
     - 32
     - ``clk``
     - east
     - 445 ps
     - beat data, byte *i* in bits 8i+7:8i
   * - ``egN_tkeep``
     - out
     - 4
     - ``clk``
     - east
     - 445 ps
     - byte enables; 0 on an abort beat
   * - ``egN_tlast``
     - out
     - 1
     - ``clk``
     - east
     - 445 ps
     - last beat of a frame
   * - ``egN_tuser``
     - out
     - 1
     - ``clk``
     - east
     - 445 ps
     - on a last beat: the frame is aborted and must be discarded
   * - ``egN_credit``
     - in
     - 1
     - ``clk``
     - east
     - 445 ps
     - one-cycle pulse returning the credit of one beat
   * - ``wt_valid``
     - in
     - 1
     - ``clk``
     - north
     - 555 ps
     - weight set valid
   * - ``wt_ready``
     - out
     - 1
     - ``clk``
     - north
     - 555 ps
     - weight set taken when both are high
   * - ``wt_weight``
     - in
     - 64
     - ``clk``
     - north
     - 555 ps
     - weight of carrier N in bits 16N+15:16N
   * - ``hclk``
     - in
     - 1
     -
     - north
     -
     - AHB clock, 400 MHz, asynchronous to ``clk``
   * - ``hrst_n``
     - in
     - 1
     -
     - north
     -
     - AHB reset, active low, at least 40 ns
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - north
     - 1.25 ns
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - north
     - 1.25 ns
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - north
     - 1.25 ns
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - north
     - 1.25 ns
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - north
     - 1.25 ns
     - only 2 (32 bits) is supported
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - north
     - 1.25 ns
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - north
     - 1.25 ns
     - previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - north
     - 1.25 ns
     - this slave's transfer complete
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - north
     - 1.25 ns
     - ERROR when high
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - north
     - 1.25 ns
     - read data
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``hclk``
     - north
     - 3 ns in ``shift``
     - scan shift enable, also the clock gates' test enable; timed as data in ``shift`` against ``clk``, and against ``hclk`` for the ``hclk`` chain
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - 3 ns in ``shift``
     - test mode; drives no logic, so it has no timed path
   * - ``scan_in``
     - in
     - 20
     - ``clk``, ``hclk``
     - north
     - 3 ns in ``shift``
     - bits 2:0 top ``clk`` chains, bit 3 top ``hclk`` chain, bits 4p+7:4p+4 partition *p*
   * - ``scan_out``
     - out
     - 20
     - ``clk``, ``hclk``
     - north
     - 3 ns in ``shift``
     - same numbering

Ingress
-------

Ingress is AXI4-Stream without ``tready`` stalls inside a packet in normal
operation. ``in_tready`` falls only before a first beat (for a pause), when
fewer than four ingress-buffer entries are free, in reset and during the
initial walk. Malformed packets are accepted and dropped (see the
specification's framing rules).

Egress
------

There is no ``tready``. The partition sends a beat only while its beats in
flight are below ``CREDIT_LIMIT``. The transmit chain returns one
``egN_credit`` pulse for each beat it has taken. A frame ends with
``egN_tlast``. An aborted frame ends with one beat that has ``egN_tlast`` = 1,
``egN_tuser`` = 1 and ``egN_tkeep`` = 0, sent as soon as a credit is free, and
nothing is appended to it.

Weights
-------

A weight set is taken on a cycle with ``wt_valid`` and ``wt_ready`` high.
``wt_ready`` is high outside reset and the initial walk, so a set is always
taken, and a newer one replaces a pending one that has not started. All-zero
sets are ignored.

AHB-Lite
--------

Only 32-bit accesses (``ahb_hsize`` = 2) to word addresses are supported;
any other size, or a misaligned address, gets an ERROR response. Every
transfer is answered after wait states while it crosses to ``clk``; ERROR is
the usual two-cycle response with ``ahb_hreadyout`` low in the first cycle.
An access to an unmapped address reads 0, ignores a write and answers OKAY.
While the core is in reset every access gets ERROR. BUSY and IDLE transfers
get a zero-wait OKAY.

Partition ports
===============

``bnd_carrier`` has no parameter override; ``CLASSES`` comes from
``bnd_pkg``. All ports are synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - west (middle)
     - core clock
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset, active low, registered in the top
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - west
     - test mode; drives no logic, so it has no timed path
   * - ``scan_in``
     - in
     - 4
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - west
     - scan chain outputs
   * - ``wr_valid``
     - in
     - 1
     - west
     - a beat for this partition is on the write bus
   * - ``wr_mark``
     - in
     - 1
     - west
     - epoch marker; never together with ``wr_valid``, never inside a packet
   * - ``wr_first``
     - in
     - 1
     - west
     - first beat of a packet
   * - ``wr_last``
     - in
     - 1
     - west
     - last beat of a packet
   * - ``wr_abort``
     - in
     - 1
     - west
     - with ``wr_last``: discard the packet
   * - ``wr_class``
     - in
     - 3
     - west
     - class of the packet, on every beat
   * - ``wr_bytes``
     - in
     - 4
     - west
     - valid bytes minus one, on the last beat
   * - ``wr_data``
     - in
     - 128
     - west
     - beat data
   * - ``wr_room``
     - out
     - 8
     - west
     - bit *c*: a packet of maximum size of class *c* fits; bits at ``CLASSES`` and above are 0
   * - ``ep_done``
     - out
     - 1
     - west
     - one-cycle pulse answering a marker
   * - ``rg_sel``
     - in
     - 1
     - west
     - one-cycle register access strobe
   * - ``rg_write``
     - in
     - 1
     - west
     - the access is a write
   * - ``rg_addr``
     - in
     - 8
     - west
     - byte address, word aligned
   * - ``rg_wdata``
     - in
     - 32
     - west
     - write data
   * - ``rg_rdata``
     - out
     - 32
     - west
     - read data, valid from the second edge after ``rg_sel`` until the next access
   * - ``eg_tvalid``, ``eg_tlast``, ``eg_tuser``
     - out
     - 1
     - east
     - egress, as ``egN_`` at the top
   * - ``eg_tdata``
     - out
     - 32
     - east
     - egress data
   * - ``eg_tkeep``
     - out
     - 4
     - east
     - egress byte enables
   * - ``eg_credit``
     - in
     - 1
     - east
     - credit return

The partition's egress outputs are flop outputs. At the top they reach the
``egN_`` pins through buffers only, and ``egN_credit`` reaches ``eg_credit``
the same way.

Partition port budgets
----------------------

The partition is timed on its own with the budgets below. Each counts from the
mean clock arrival at the partition's registers and gives what the top takes
of the cycle outside the partition. The write-bus and register budgets come
from the top's share of the spine between its registers and the partitions.
The reset and scan budgets come from what the top actually used in flat
timing of the first routed top (both netlists with their parasitics, at SS for
the maximum and FF for the minimum). The top must stay within them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Maximum
     - Minimum
     - Derivation
   * - ``wr_*``, ``rg_*``, ``ep_done``
     - both
     - 550 ps
     - 0
     - the top's half of the write-bus spine
   * - ``eg_*``
     - both
     - 600 ps
     - 0
     - 445 ps outside the die and about 155 ps of top buffers and wire
   * - ``rst_n``
     - both
     - 450 ps
     - 0
     - the top's reset register reached the partitions' first reset buffer at
       most 360 ps after the mean
   * - ``scan_in``
     - func
     - 900 ps
     - 100 ps
     - 500 ps at the top's pins and up to 370 ps of route to the farthest
       partition
   * - ``scan_in``
     - shift
     - 4,000 ps
     - 100 ps
     - 3,000 ps at the top's pins and the top's route, rounded up
   * - ``scan_out``
     - func
     - 800 ps
     - 0
     - the partition's own path from its last scan flop took at most 215 ps
   * - ``scan_out``
     - shift
     - 4,000 ps
     - 0
     - as ``scan_in``
   * - ``scan_en``
     - shift
     - 4,000 ps
     - 0
     - 3,000 ps at the top's pins and 1,000 ps for the top's tree, timed as
       data to every SE pin and clock-gate test enable (held at 0 in ``func``)

The scan ports carry data only in shift, but they stay timed in the
functional mode too, so that no path is left untimed. There the top's budget
at its own pins is its ingress budget. The measured minimum of the scan data
at the partitions' pins ran from 27 ps before the mean arrival (the two
partitions nearest the top's scan pins) to 173 ps after it. The top now adds
the delay that brings every scan input to at least 100 ps, because a hold
buffer inside the partition would also slow the functional-mode path, which
has only about 180 ps left after the top's 900 ps.

Registers
=========

The map below is version 2 (``ID`` bits 7:0). Version 1 (release 1.2,
``ID`` 0x424E_4401) has no ``STATUS.DRAIN_DROPPED``, and its ``STATUS`` bit 8
reads 0.

Addresses are byte offsets on the AHB port. Top registers sit at 0x000 to
0x0FF and carrier *N*'s at 0x400 + 0x100 N, reached over its ``rg_`` bus with
``rg_addr`` = the low eight address bits. Reset values apply after a core
reset; a counter counts events in the ``clk`` domain and wraps. A write to a
counter sets it to the written value; an event in the same cycle is lost.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x424E_4402
     - block identifier, version in bits 7:0
   * - 0x004
     - ``STATUS``
     - RO, bits 4 and 8 W1C
     - 0
     - 3:0 sequencer state (``INIT_WALK`` 0, ``RUN`` 1, ``APPORTION`` 2, ``WALK_PAUSE`` 3, ``WALK`` 4, ``PARK`` 5, ``DRAIN_PAUSE`` 6, ``DRAIN`` 7, ``SEED_PAUSE`` 8, ``SEED_WAIT`` 9); 4 ``ZERO_WEIGHTS`` (sticky); 5 ``WEIGHTS_PENDING``; 6 ``SEED_PENDING``; 7 ``PARK_ACTIVE``, set exactly in ``PARK``, ``DRAIN_PAUSE`` and ``DRAIN``; 8 ``DRAIN_DROPPED`` (sticky)
   * - 0x008
     - ``HASH_SEED``
     - RW
     - 0xFFFF_FFFF
     - CRC initial value; a write is applied as a seed change and reads back at once
   * - 0x00C
     - ``CLASS_MAP``
     - RW
     - entry *i* = floor(*i* x ``CLASSES`` / 8)
     - bits 3i+2:3i map priority *i* (PCP or precedence) to a class
   * - 0x010
     - ``EPOCH_TIMEOUT``
     - RW
     - 6,000
     - bits 19:0, drain timeout in cycles; a write also writes every partition's ``EPOCH_TIMEOUT`` (the marker timeout)
   * - 0x014
     - ``WEIGHT01``
     - RO
     - 0x0001_0001
     - weights in use, carrier 0 in bits 15:0, carrier 1 in 31:16
   * - 0x018
     - ``WEIGHT23``
     - RO
     - 0x0001_0001
     - carriers 2 and 3
   * - 0x01C
     - ``REBUILD_CYCLES``
     - RO
     - 0
     - cycles from first to last row read of the last walk
   * - 0x020
     - ``BUCKETS01``
     - RO
     - 0x0200_0200
     - bucket counts, carrier 0 in bits 11:0, carrier 1 in 27:16
   * - 0x024
     - ``BUCKETS23``
     - RO
     - 0x0200_0200
     - carriers 2 and 3
   * - 0x040
     - ``RX_PACKETS``
     - counter
     - 0
     - packets accepted, malformed ones included
   * - 0x044
     - ``RX_MALFORMED``
     - counter
     - 0
     - packets dropped for framing or length, counted when the fault is found, which can be before the packet's last beat
   * - 0x048
     - ``PARKED``
     - counter
     - 0
     - packets written to the park buffer, counted when a packet's last line is written
   * - 0x04C
     - ``PARK_DROPS``
     - counter
     - 0
     - parked packets that did not fit
   * - 0x050
     - ``DRAIN_DROPS``
     - counter
     - 0
     - parked packets dropped by the drain timeout
   * - 0x054
     - ``REBUILDS``
     - counter
     - 0
     - rebuilds started (the initial walk not counted)
   * - 0x058
     - ``WEIGHT_ZERO_SETS``
     - counter
     - 0
     - all-zero weight sets ignored

``DRAIN_DROPPED`` is set on the edge on which ``DRAIN_DROPS`` takes the event
of a parked packet dropped by the drain timeout, and only a write of 1 to bit
8 or a core reset clears it. Software that polls ``STATUS`` thus sees a
drain-timeout loss without reading and comparing the counter. A clearing
write takes effect on the write edge of the access, the second of its four
``clk`` edges in ``bnd_regs``.

``ZERO_WEIGHTS`` is set on the edge that takes the all-zero set, two edges
before ``WEIGHT_ZERO_SETS`` counts it. A clearing write acts on the third of
the access's four ``clk`` edges, and a set taken on that edge wins.

Carrier registers
-----------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CREDIT_LIMIT``
     - RW
     - 16
     - bits 7:0, beats in flight allowed
   * - 0x04
     - ``EPOCH_TIMEOUT``
     - RW
     - 6,000
     - bits 19:0, marker timeout in cycles
   * - 0x08
     - ``IN_FLIGHT``
     - RO
     - 0
     - beats sent and not yet credited
   * - 0x0C
     - ``FREE_BLOCKS``
     - RO
     - 128
     - free blocks in the pool
   * - 0x20 + 4c
     - ``QUANTUM[c]``
     - RW
     - 1,536
     - bits 11:0, DRR quantum of class *c* in bytes (reads 0 for *c* at ``CLASSES`` or above)
   * - 0x40
     - ``ENQ_PACKETS``
     - counter
     - 0
     - packets admitted
   * - 0x44
     - ``TAIL_DROPS``
     - counter
     - 0
     - packets not admitted
   * - 0x48
     - ``TX_PACKETS``
     - counter
     - 0
     - frames sent whole
   * - 0x4C
     - ``TIMEOUT_DROPS``
     - counter
     - 0
     - packets dropped by a marker timeout, a cut frame included
   * - 0x50
     - ``ABORTS``
     - counter
     - 0
     - frames closed with an abort beat
   * - 0x54
     - ``MARKERS``
     - counter
     - 0
     - markers received
   * - 0x58
     - ``WR_ABORTS``
     - counter
     - 0
     - packets discarded on ``wr_abort``

Colliding requests
==================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB write and a counter event on one register in one cycle
     - the written value is kept; the event is lost
   * - AHB write to ``DRAIN_DROPS`` and a drain-timeout drop in one cycle
     - the counter keeps the written value and loses the drop, and
       ``STATUS.DRAIN_DROPPED`` is set
   * - write of 1 to ``STATUS`` bit 8 and a drain-timeout drop in one cycle
     - ``DRAIN_DROPPED`` stays set, so no drop goes unseen
   * - AHB write to ``EPOCH_TIMEOUT`` while a timeout is counting
     - the new value applies from the next cycle to the running count
   * - weight set during a rebuild or seed change
     - held as pending and started after it; a newer set replaces it
   * - ``HASH_SEED`` write during a rebuild
     - held as pending until the rebuild ends, then applied as a seed change
   * - two ``HASH_SEED`` writes before the first is applied
     - the later value is applied once
   * - lookup and walk write on one row on one edge
     - the lookup gets the written word (forward)
   * - bank write and egress read on one bank
     - the write goes first; the read waits (at most two cycles)
   * - marker and data to one partition
     - never in one cycle; a marker goes only between packets
   * - credit return in the cycle of a send
     - beats in flight unchanged
   * - ``CREDIT_LIMIT`` write below the beats in flight
     - no beat is sent until the count falls below the new limit
   * - drain against ingress
     - ingress is paused during the drain; the drain starts only with the ingress buffer empty
   * - descriptor write to a class whose last packet is granted in the same cycle
     - the new descriptor goes straight to the head register
   * - marker timeout and the frame's last beat in one cycle
     - the frame completes normally and counts as sent
   * - ``rg_sel`` in the first cycle of a core reset
     - the partition's reset wins and the access is not performed; the AHB
       access ends with ERROR
