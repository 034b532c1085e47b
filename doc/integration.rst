=================================
Celestine-BND integration notes
=================================

These notes are for the chip team that places ``bnd_top`` between the
Ethernet switch and the four radio transmit chains. Ports and registers are
in *Celestine-BND interface*.

Connections the block relies on
===============================

Weight controller
   The adaptive-modulation controller must send its current weight set again
   whenever ``wt_ready`` rises. A core reset returns the bucket table to equal
   weights, and without the resend a carrier that is down would again receive
   a quarter of the flows until the next modulation change. Packets accepted
   between ``wt_ready`` rising and the end of the walk that the resent set
   starts still follow the equal-weight table, so a down carrier can receive a
   few of them.

Transmit chains
   ``rst_n`` must also clear each transmit chain's input stage. The
   partitions forget the beats in flight at a core reset, so a chain that kept
   them would return credits for beats the partition no longer counts.
   A chain returns one ``egN_credit`` pulse for each beat it has taken. A
   frame that ends with ``egN_tuser`` = 1 on its last beat must be discarded.

Resets
   ``rst_n`` and ``hrst_n`` may be asserted at any time and independently,
   and each must stay low for at least 40 ns. The block synchronizes both
   edges itself. While the core is in reset every AHB access answers ERROR.

Hash seed
   A write to ``HASH_SEED`` pauses ingress until every carrier has sent what
   it held when the seed was written, which can take a few microseconds at
   the lowest modulation. Write it at configuration time.

Epoch timeout
   ``EPOCH_TIMEOUT`` must outlast the time a healthy carrier at its lowest
   rate needs to empty a full 16 KB buffer, or markers on healthy carriers
   will time out and drop packets. The reset value of 6,000 cycles covers
   16 KB at 25 Gb/s (about 4,700 cycles).

Clocks
   ``clk`` enters at the middle of the west edge, ``hclk`` on the north edge.
   The two are asynchronous. In ``shift`` both run at 100 MHz with
   ``scan_en`` and ``test_mode`` high.

Physical
========

Ingress pins sit on the west edge, the four egress ports on the east edge in
carrier order from the north, and AHB, weight and test pins on the north
edge. Signals route on M1 to M7, with one M7 track in four left free across
the whole block for chip routes that cross over it. M8 and M9 carry power.
The block's IR figures assume supply bumps on a 50 um grid for each rail over
the whole die; a coarser bump grid needs a new analysis.

Test
====

The block has 20 scan chains, all shifted with ``scan_en`` and ``test_mode``
high at 100 MHz. Chains 0 to 2 are clocked by ``clk`` and chain 3 by
``hclk``; chains 4 to 19 run through the four partitions, four each. Every
stage inverts, because the kit's scan flop has only an inverting output, so a
chain of odd length returns its input inverted. The lengths are in the
specification, and each level's ``scan_chains.txt`` lists the flops in shift
order.

Manufacturability report
========================

``make manufacturability`` writes one report a level under
``build/report``. It states its rules and checks three of them on the final
database:

* no wire, via, pin or supply shape on a reserved M7 track (at the partition,
  nothing on M7 or above);
* clock trunk nets, from the root to the last buffer level, on M5 and above,
  apart from vias and short stubs within 0.5 um of the net's own pins;
* one free site on each side of every instance of a master with five or more
  signal pins, fill and decap cells aside.

The SLVT share, the utilization and the sum of the two levels' static IR drops
come from ``make shares``.
