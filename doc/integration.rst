=================================
Celestine-BND integration notes
=================================

.. |run| replace:: clean build of c8392c1 (flow of 2af13ba)
.. |build| replace:: clean build of b539a0b
.. |final| replace:: clean build of ff63de0
.. |rel10| replace:: release 1.0 build of 6e75da4
.. |release| replace:: release 1.1 build (clean build of afc2f67)
.. |layout| replace:: layout made from 282bd70 (route mend of 4c52754)

Celestine-BND comes to the chip as one hard block, ``bnd_top``, placed
between the Ethernet switch and the four radio transmit chains. Packets enter
on a 128-bit AXI4-Stream at the west edge and leave on four 32-bit streams
with credit flow control at the east edge, one for each carrier. The block
holds four instances of the hardened partition ``bnd_carrier`` (``u_carrier0``
to ``u_carrier3``, carrier 0 to the north) in a column along its east edge,
with the top logic and its three SRAM macros west of them. Ports and registers
are specified in *Celestine-BND interface*, and the behaviour behind them in
*Celestine-BND bonding distributor*.

Release 1.1 is signed off (run record *Release 1.1 build: fifth clean
build, signed off*). On the |release|, a fresh clone that ran ``make
signoff`` and ``make handoff``, both levels give SIGNOFF PASS, also under
the release bars, and every project check of ``make signoff`` passes;
nothing is pending. Release 1.1 changes only documents and the pending list
after afc2f67. Measured figures come from the |release| and its hand-off
views for the model's errors and the flat clock figures, and from earlier
runs that name their run: the |final| (run record *Closure runs, third clean
build*) for IR drop, the |build| (run record *Closure runs: budgets, clock
tree and ECO*) for the clock table, the |layout| (run record *Open DRR
visits, scan_en timed in shift, and a layout from rtl/*) for the scan
chains, and the |run| (run record *make signoff from a clean checkout*) for
the rest. The outline and
pins are the same in all of them. The |release| gives the same IR drop
(0.84% and 1.89%) as the |final|. Each table of measured figures names its
run.

Outline and pins
================

The outline is 259.2 x 414.72 um, 1.6 times taller than wide. Positions are
given in the block's own frame with the origin at the lower left corner. The
partitions stand at x = 72.792 um with 4.56 um channels between them, and a
6 um strip of top rows separates them from the east edge.

The block has 505 signal pins on the west, north and east edges and none on
the south edge. West and east pins are on M4 at a pitch of 0.288 um, north
pins on M5 at 0.192 um, and each is a 0.192 x 0.024 um shape against the edge.
Ingress, ``clk`` and ``rst_n`` sit at the middle of the west edge, each egress
port beside its own partition on the east edge, and the AHB, weight and test
ports at the west end of the north edge. Order counts from the north on the
west and east edges and from the west on the north edge.

.. list-table:: Pin groups of ``bnd_top``, routed database of the |run|
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Order
     - Position (um)
   * - ``in_tdata[127:72]``
     - west
     - M4
     - 1 to 56
     - y = 228.972 to 213.132
   * - ``in_tkeep[15:0]``, ``in_tlast``, ``in_tready``, ``in_tvalid``
     - west
     - M4
     - 57 to 75
     - y = 212.844 to 207.660
   * - ``clk``, ``rst_n``
     - west
     - M4
     - 76, 77
     - y = 207.372, 207.084
   * - ``in_tdata[71:0]``
     - west
     - M4
     - 78 to 149
     - y = 206.796 to 186.348
   * - ``hclk``, ``hrst_n``
     - north
     - M5
     - 1, 2
     - x = 4.188, 4.380
   * - ``ahb_*``
     - north
     - M5
     - 3 to 88
     - x = 4.572 to 20.892
   * - ``wt_ready``, ``wt_valid``, ``wt_weight[63:0]``
     - north
     - M5
     - 89 to 154
     - x = 21.084 to 33.564
   * - ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - north
     - M5
     - 155 to 196
     - x = 33.756 to 41.628
   * - ``eg0_*``
     - east
     - M4
     - 1 to 40
     - y = 350.028 to 338.796
   * - ``eg1_*``
     - east
     - M4
     - 41 to 80
     - y = 246.348 to 235.116
   * - ``eg2_*``
     - east
     - M4
     - 81 to 120
     - y = 142.668 to 131.436
   * - ``eg3_*``
     - east
     - M4
     - 121 to 160
     - y = 38.988 to 27.756

Each egress port runs ``egN_tvalid``, ``egN_tuser``, ``egN_tlast``,
``egN_tkeep[3:0]``, ``egN_tdata[31:0]`` and ``egN_credit`` from the north.
Every pin with its position, and the supply pins, are in the Pin map at the
end of these notes and in ``doc/bnd_top_pins.rst`` of the hand-off folder.

Clocks
======

``clk`` is the core clock, 900 MHz (1.111 ns), and enters at the middle of the
west edge. ``hclk`` is the AHB clock, 400 MHz (2.5 ns), asynchronous to
``clk``, and enters at the west end of the north edge. Both run at 100 MHz in
scan shift. Uncertainty is 33 ps for setup and 8 ps for hold on both.
``hclk`` may stop between accesses. The ``clk`` domain is not affected.

The constraints hold each crossing between the two clocks (the AHB bridge's
request and acknowledge, its held address and data, the read data and the
core's reset state) to one core cycle with ``set_max_delay`` and declare no
clock groups. A chip constraint that makes ``clk`` and ``hclk`` exclusive or
asynchronous would remove those bounds, so the block's crossings must keep the
hand-off constraints.

Each clock enters through one buffer next to its pin. ``clk`` drives the top's
registers and, over a spine, each partition's ``clk`` pin, behind which the
partition has its own tree. The table gives the arrival of the clock edge at
every register and SRAM clock pin, counted from the block's clock pin. The flat
figures come from both levels' netlists and parasitics with the func
constraints, so they include the BUFx4 driver on the clock pin and the 5%
late derate. The timing model's ``min_clock_tree_path`` and
``max_clock_tree_path`` (rising edge) include neither.

.. list-table:: Clock insertion delay in ps, |build|
   :header-rows: 1

   * - Clock
     - Corner
     - Flat, earliest
     - Flat, latest
     - Flat skew
     - Sign-off mean
     - Model, min tree path
     - Model, max tree path
   * - ``clk``
     - SS
     - 378.1
     - 504.7
     - 126.6
     - 412.7
     - 339.7
     - 469.8
   * - ``clk``
     - FF
     - 233.4
     - 326.8
     - 93.4
     - 252.1
     - 211.6
     - 306.2
   * - ``hclk``
     - SS
     - 76.3
     - 78.4
     - 2.1
     - 71.3
     - 54.1
     - 59.3
   * - ``hclk``
     - FF
     - 45.9
     - 48.0
     - 2.1
     - 43.3
     - 35.3
     - 39.2

The earliest ``clk`` sink is a hash seed register, and the latest is a
weight register of the sequencer behind a leaf that the clock-tree script fed
from a buffer 149 um away (at FF a ``room_seen`` register). On the |final|,
where such a leaf gets a repeater feed of its own, the flat ``clk`` figures
are 385.3 to 484.9 ps at SS (skew 99.6 ps, from a partition's SRAM clock to a
hash register) and 244.2 to 314.3 ps at FF (skew 70.1 ps), with a sign-off
mean of 415.8 ps at SS and 255.6 ps at FF. On the |release|, with the clock
trunks on M5 and above, they are 385.0 to 478.5 ps at SS (skew 93.5 ps, from
a partition's SRAM clock to an ingress buffer register) and 245.1 to 302.6
ps at FF (skew 57.5 ps), with a sign-off mean of 418.8 ps at SS and 256.3 ps
at FF. The sign-off mean
is the mean arrival at the top's registers, which the port budgets count from.
Sign-off takes it in its own session, so it need not fall inside the flat
range, and for ``hclk`` it lies a few ps below the flat earliest. The model's
tree paths leave out the driver on the clock pin and the late derate. Use the
flat figures for the latest insertion. The specification's targets are 100 ps
of skew and 600 ps of insertion delay, both met on the |final| and on the
|release|.

Resets
======

``rst_n`` resets the ``clk`` domain and ``hrst_n`` the ``hclk`` domain. Both
are active low and asynchronous at the pin, and either may be asserted at any
time, alone or with the other. Inside, each passes a two-flop synchronizer on
assertion and on release, so the chip needs no synchronizer of its own. The
flops have synchronous resets or none, because the kit's scan flops have no
asynchronous reset, so both clocks must run while a reset is low. The core
logic takes its reset on the fourth ``clk`` edge after ``rst_n`` falls, and
the AHB slave on the third ``hclk`` edge after ``hrst_n`` falls.

Each reset must stay low for at least 40 ns (36 ``clk`` cycles, 16 ``hclk``
cycles). That is long enough for the other domain to see it and to clear the
AHB bridge's handshake, so that no stale request or acknowledge survives it.
The derivation is in *Celestine-BND bonding distributor*, Reset timing.

While the ``clk`` domain is in reset, and while it then writes the bucket
table once (one row a cycle, 128 rows), ``in_tready``, ``wt_ready`` and every
``egN_tvalid`` are low. An AHB access gets ERROR while either domain is in
reset and in the two ``hclk`` edges after ``hrst_n`` rises. A core reset alone
loses the packets inside the block and ends the AHB access in progress with
ERROR. An AHB reset alone loses the access in progress.

Port budgets
============

The specification fixes how much of each cycle the logic outside the block
takes on each interface, each way, and the block was closed against those
figures. The constraints count them from the mean clock arrival at the block's
registers, which is the sign-off mean under Clocks. In the hand-off
constraints each budget refers to the register clock pin nearest
that mean. Every minimum is 0, so an input must not change before that mean
arrival, and an output may change from it on.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget in ``func``
     - Budget in ``shift``
   * - ingress
     - ``in_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - egress and credit return
     - ``egN_*``
     - ``clk``
     - 445 ps
     - 445 ps
   * - weights
     - ``wt_*``
     - ``clk``
     - 555 ps
     - 555 ps
   * - AHB-Lite
     - ``ahb_*``
     - ``hclk``
     - 1.25 ns
     - 1.25 ns
   * - scan data
     - ``scan_in``, ``scan_out``
     - ``hclk`` for chain 3, ``clk`` for the others
     - 500 ps, no data
     - 3 ns
   * - scan enable
     - ``scan_en``
     - ``clk``, and ``hclk`` for chain 3
     - held at 0
     - 3 ns, as data
   * - test mode
     - ``test_mode``
     - none
     - held at 0
     - 3 ns, no timed path
   * - resets
     - ``rst_n``, ``hrst_n``
     - none
     - none
     - none

A chip register clocked earlier than the block's mean arrival gains the
difference on inputs and loses it on outputs. For example, with a mean arrival
of 390 ps at SS, switch-side registers that are clocked 300 ps after the edge
reaches the block's ``clk`` pin are 90 ps early, so ingress data has 590 ps
from their clock edge to the pin and ``in_tready`` leaves them 410 ps.
Sign-off drives each input with a BUFx4_ASAP7_75t_R and loads each output with
10 fF, and a weaker driver or a larger load comes out of the chip's share. The
wire from each reset pin to its synchronizer is held to 1.111 ns inside the
block, and the pin itself has no budget.

Each partition was closed alone against budgets for its own pins, which give
the top's share of each cycle. The write bus, register bus and ``ep_done`` get
550 ps, the top's half of the spine. Egress gets 600 ps, the 445 ps outside the
block and about 155 ps of top buffers and wire. The reset and scan budgets are
what flat timing of the first routed top used. They matter only to someone who
reuses ``bnd_carrier`` or times it alone, and the table with its derivation
is in *Celestine-BND interface*, Partition port budgets.

Connections the block relies on
===============================

Weight controller
   The adaptive-modulation controller must send its current weight set again
   whenever ``wt_ready`` rises. A core reset returns the bucket table to equal
   weights, and without the resend a carrier that is down would receive a
   quarter of the flows again until the next modulation change. Packets
   accepted between ``wt_ready`` rising and the end of the walk that the
   resent set starts still follow the equal-weight table, so a down carrier
   can receive a few of them.

Transmit chains
   ``rst_n`` must also clear each transmit chain's input stage. The partitions
   forget the beats in flight at a core reset, so a chain that kept them would
   return credits for beats that the partition no longer counts. A chain
   returns one ``egN_credit`` pulse for each beat it has taken, and discards a
   frame whose last beat has ``egN_tuser`` = 1.

Credit limit
   ``CREDIT_LIMIT`` (default 16) must be at least the credit round trip plus
   six for 32 bits a cycle, as *Celestine-BND bonding distributor* derives it
   in section "Credits". At the block's pins the round trip is two cycles
   longer than the chain's loop, counted from the cycle in which a beat is on
   ``egN_tdata`` to the cycle of its ``egN_credit`` pulse. The testbench's
   24-cycle loop is counted that way, so its round trip is 26 cycles. In the
   sign-off testbench runs on the |run|, it gave 19.2 bits a cycle with the
   default limit and 32 with a limit of 32.

Hash seed
   A write to ``HASH_SEED`` pauses ingress until every carrier has sent what
   it held when the seed was written, which can take a few microseconds at the
   lowest modulation. Write it at configuration time.

Epoch timeout
   ``EPOCH_TIMEOUT`` must outlast the time that a healthy carrier at its
   lowest rate needs to empty a full 16 KB buffer, or markers on healthy
   carriers will time out and drop packets. The default of 6,000 cycles
   (6.7 us) empties 16 KB at 19.7 Gb/s or more. At 25 Gb/s it takes about
   4,700 cycles.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, carried over the whole die
on M8 and M9. M9 straps 1.6 um wide run north to south over the full height in
pairs, 31 of each net. The ``VSS`` straps are centred at x = 8.592 um and
every 8.192 um from there, each with its ``VDD`` strap 2.56 um to the east. M8
straps run west to east in pairs 1.8 um wide every 11.52 um over the top logic
and over the strip east of the partitions, with a second pair midway between
them west of the partitions. A narrow 0.4 um pair runs the full width in each
channel between the partitions. Over each partition an M8 pair 0.98 um wide
runs in every gap between the partition's supply pin pairs, every 5.4 um.
The abstract makes the M9 straps pins over their full length and the M8 strap
ends pins at the west and east edges, and blocks the rest of M8 and M9, so no
chip signal crosses the block on those layers. The partitions' supply pins are
on M6 and are joined to the M9 straps inside the block, so the chip connects
to M9 and M8 only.

Static IR drop is shared between the levels, since their drops add. The
specification allows 3% per rail, 1% in the partition and 2% at the top.
Sign-off analyses each level at the typical corner (0.7 V) with the power of
the sustained workload, in which the top counts each partition with the power
of the partition's own run. The SRAM macros count with the specification's 2.5
mW and 1.5 mW each, so the figures are estimates. The partition is fed at its
M6 pins. The top is fed at the plan's bump sites: each rail has a bump every
50 um in both directions (``VSS`` offset by 25 um from ``VDD``), and each
bump's 16 um pad feeds the M9 straps of its rail under it at three points.

.. list-table:: Static IR drop, worst rail, |final|
   :header-rows: 1

   * - Level
     - Power
     - Share
     - Drop
     - Worst point
   * - ``bnd_carrier``
     - 31.1 mW
     - 1.0%
     - 0.84% (5.9 mV)
     - descriptor store macro
   * - ``bnd_top``
     - 150.7 mW, partitions included
     - 2.0%
     - 1.89% (13.2 mV, ``VDD``); ``VSS`` 1.78% (12.5 mV)
     - supply pins of ``u_carrier2``; bucket-table macro for ``VSS``
   * - both levels
     -
     - 3.0%
     - 2.73%
     -

Most of the top's share is spent in two places: at the partitions' supply
pins, between a pin's centre, where the analysis feeds a partition's
current, and the nearest via stacks, and at the west edge, where the nearest
``VSS`` bump is 50 um away. The chip's own grid and bumps come on top of
these figures, and bumps at other sites need a new analysis.

Reserved M7 tracks
==================

M7 runs north to south with a 64 nm track pitch, 4,050 tracks across the
block. One track in four is kept free over the full height for chip routes that
cross the block, starting with the first track at x = 0.016 um and then every
0.256 um, which is 1,013 tracks. The top blocks them from the floorplan on,
and the power grid's via stacks sit on the tracks midway between them. The
partitions use nothing on M7 or above.

The abstract blocks M7 everywhere else and leaves 1,013 openings, each
0.096 um wide and centred on a reserved track, which is one 32 nm wire with
the layer's 32 nm spacing on both sides. On the |run|, the manufacturability
report found no wire, via, pin or supply shape on the reserved tracks, and
the hand-off's layout read-back found none of the GDS's 11,535 M7 shapes
inside an opening. The offset is in the block's own frame, so it holds for
the block placed without rotation or mirroring.

Test access
===========

The block has full scan with 20 chains, shifted with ``scan_en`` and
``test_mode`` high and both clocks at 100 MHz. Chain *i* runs from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 2 hold the top's ``clk`` flops,
chain 3 its ``hclk`` flops, and chains 4N+4 to 4N+7 run through partition N.
Each chain holds the flops of one clock, so the tester clocks chain 3 with
``hclk`` and the others with ``clk``. Clock gates pass the clock while
``scan_en`` is 1.

.. list-table:: Scan chains, final netlists of the |layout|
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 and 1 (top)
     - ``clk``
     - 1,410 each
   * - 2 (top)
     - ``clk``
     - 1,411
   * - 3 (top)
     - ``hclk``
     - 86
   * - 4N+4 to 4N+7 (partition N)
     - ``clk``
     - 1,083 each

The longest chain takes 1,411 shift cycles, 14.1 us at 100 MHz. The kit's
scan flop has only an inverting output, so each stage inverts, and a chain of
odd length (here chain 2 and all four of each partition) returns its input
inverted.

``test_mode`` drives no logic in this netlist. It is buffered at the top and
wired to the partitions' ``test_mode`` pins, which have no load there. A
capture cycle (``scan_en`` low) is therefore a functional cycle, which the
``func`` constraints cover. Shift is the only test mode timed on its own.
There ``scan_en`` is timed as data from its pin to every scan flop's SE pin and
every clock gate's test enable, within its budget under Port budgets.

The scan shift simulation (``make scansim``) loads every flop of the final
netlists with a random state, shifts a pattern through all chains at once
with both resets held high, and checks each chain's response and flop order
against the chain list that the flow writes beside each level's database
(``scan_chains.txt``). It passed on all 20 chains of the top and the four of
the partition on the |run|, and runs again in every ``make signoff``. ``make handoff`` does not copy the chain lists,
so pattern generation must take them from the build folder
(``build/flow/bnd_top/scan_chains.txt`` and
``build/flow/bnd_carrier/scan_chains.txt``).

Spare cells
===========

From release 1.2 on, both levels carry
groups of spare cells for functional fixes after the base layers are taped
out: 30 groups in the partition (so in each of its four
instances) and 54 in the top's logic region west of the partition column. A
group holds two ``NAND2x1``, two ``NOR2x1``, an ``INVx1`` and an ``INVx3``, a
``BUFx3``, an ``AO22x1``, an ``XOR2x2``, one scan flop ``SDFHx1`` and a
tie-high and a tie-low cell, all LVT, on two adjacent rows. Every logic cell
of the partition, and every one of the top west of the column, lies within
20 um of a complete group. The channels between the partitions and the strip
east of them hold only feed and port buffers and no group; a fix at an egress
port is made inside the partition.

Each spare is named ``spare_gN_`` and its function (``nand2_0``,
``inv_large``, ``flop`` and so on). Inputs are tied through the group's tie
cells, outputs are open, and the flop is clocked from an ungated leaf of the
``clk`` tree but is on no scan chain. The spares' stuck-at faults can't be
tested until an ECO connects them, so pattern generation must leave them out
of coverage. ``make handoff`` writes the list of every spare with its master,
location and orientation to ``spares/bnd_top_spares.csv`` and
``spares/bnd_carrier_spares.csv``.

A fix is made as a metal-only ECO on the signed-off final database of the
level. The patch in ``eco/`` names the spares and the connections to make and
break, ``make carrier-metal-eco`` (or ``top-metal-eco``) routes only the nets
that it changes and checks that every other wire and all base layers are
unchanged, and the result is signed off by ``signoff/bnd_carrier_eco.toml``
(or ``bnd_top_eco.toml``) against the frozen database. A fix in the partition
changes all four instances, so the top then takes the partition's new GDS
and views; only the partition's metal and via masks change. A trial on the
partition that moved one gate's loads onto a spare of the same kind
rerouted four nets, moved no other wire and gave SIGNOFF PASS (run record
*Release 1.2 build*).

Release 1.3 is such an ECO on the top. It changes ``ID`` and ``STATUS``
(*Celestine-BND interface*, section "Registers") with 14 spares of groups 21 and 31
and leaves the partitions untouched. The chip team keeps every base mask of
release 1.2 (wells, fins, gates, active, selects, LIG, LISD and V0) and
orders again the 11 masks that ``make handoff-eco`` lists as changed in
``eco/bnd_top_layers.csv``: M1 to M6 and V1 to V5. M1 changes only at the M1
enclosures of new vias on spare pins. The partition's views are release
1.2's, byte for byte, so the partition needs no new mask. ``make
handoff-eco`` also writes the changed nets (``eco/bnd_top_nets.csv``) and the
spares that remain for the next ECO. Test patterns must take the new flop
(``spare_g21_flop``), which sits on chain 2 between ``remainder[2][16]`` and
``remainder[2][17]`` and makes that chain 1,411 flops long with one more
inversion, and must count the 14 used spares' faults. The other 634 spares
stay out of coverage.

SRAM macros
===========

The block holds 23 SRAM macros from the kit. Each partition has four
``fakeram_256x128`` (packet buffer) and one ``fakeregfile_128x64`` (descriptor
store), and the top has two ``fakeram_256x128`` (park buffer) and one
``fakeregfile_128x64`` (bucket table). Their views are placeholders that leave
out the following:

* Timing at SS and FF. Each macro has one typical Liberty view (0.7 V, 25 C),
  which the constraints use at every corner with a 10% derate (0.90 early,
  1.10 late). Every timing figure that rests on the macros is an estimate.
* Layout. Both macro cells are empty in the GDS of both levels, so the
  block's DRC and LVS see nothing inside them. The chip must put real macros
  with the same outline (16.72 x 84.0 um and 8.36 x 33.6 um) and pins in their
  place.
* Power. Sign-off adds the specification's 2.5 mW for each 256 x 128 and
  1.5 mW for each 128 x 64 to what the placeholder Liberty states, so power and
  IR drop are estimates.

Gate-level simulation uses the project's behavioural models of both macros
(``tb/macros``).

Hand-off views
==============

``make handoff`` builds the views from the final databases that
``make signoff`` leaves in ``build`` (``HANDOFF_FROM``) and writes them to
``build/handoff`` (``HANDOFF_DIR``). It never starts the flow. It stops if a
final database is missing, or if a manufacturability report is older than its
database. Every view is read back by a check that must pass, and ``make
handoff-selftest`` feeds those checks broken copies that each must fail. On
the |run| the hand-off took 9 min 43 s with two threads, on the |build|
9 min 34 s, on the |final| 12 min 52 s beside other runs, on the |rel10|
11 min 44 s beside other runs, and on the |release| 8 min 29 s beside the
release runs of sign-off; every read-back passed each time.

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``gds``
     - ``bnd_top.gds`` with the partitions' layout under their four instances,
       and ``bnd_carrier.gds``
   * - ``lef``
     - the abstract of the top, and the partition's abstract that the top was
       built with
   * - ``lib``
     - timing models of the top in ``func`` at the slow, typical and fast
       corners, and the partition's own views
   * - ``verilog``
     - routed netlists of both levels, and netlists with every placed cell and
       the supplies connected (``*_supply.v``) for chip LVS
   * - ``spef``
     - parasitics of each level, one extraction under the three corner names,
       since the kit has one extraction rule set
   * - ``sdc``
     - ``bnd_top_func.sdc`` and ``bnd_top_shift.sdc``, as OpenROAD wrote them
       after reading the project's constraints on the routed database
   * - ``reports``
     - the manufacturability reports of both levels
   * - ``spares``
     - the spare cells of each level, one line a cell
   * - ``timing``
     - the timing model against flat timing, as a table and as CSV
   * - ``doc``
     - the pin map of the top
   * - ``checks``
     - the read-back logs

The folder's ``README.rst`` describes the views and lists every file with its
size and checksum and the build it was taken from. Each partition instance
takes the partition's SPEF under its own path
(``read_spef -path u_carrier0``). Shift must be timed on the netlists with
``bnd_top_shift.sdc``, because the partition's Liberty views are ``func``
only.

Timing model against flat timing
================================

The timing models were written by OpenROAD from the routed top with its
parasitics and the partitions' own views, one corner a session. The hand-off
compares each port's timing in the model with flat timing of the same
netlists and parasitics, with the partitions as netlists. The model has no
arcs on ``scan_en`` and ``test_mode``, which are constant in ``func``, or on
``ahb_htrans[0]``, which the block does not read (bit 1 alone separates NONSEQ
and SEQ from IDLE and BUSY).

.. list-table:: Error of the model in ps (model minus flat, no derate, lowest to highest over the ports), hand-off of the |release|
   :header-rows: 1

   * - Check
     - Functional ports, SS
     - Scan ports, SS
     - Functional ports, FF
     - Scan ports, FF
   * - setup
     - -2.0 to +1.3
     - -68.2 to +0.2
     - -0.9 to +4.9
     - -44.5 to -0.2
   * - hold
     - -6.0 to 0.0
     - -2.2 to +59.1
     - -9.6 to 0.0
     - -0.9 to +33.3
   * - clock to output, latest
     - +17.3 to +52.3
     - -11.4 to +36.1
     - +9.8 to +24.5
     - -25.6 to +14.5
   * - clock to output, earliest
     - +25.2 to +93.9
     - +16.6 to +52.3
     - +14.1 to +53.5
     - +9.7 to +28.6

A negative error on setup, hold or the latest clock to output, or a positive
one on the earliest, is optimistic for the chip. On the functional inputs the
model matches flat timing in setup within 5 ps, and is optimistic in hold by
up to 6.0 ps at SS and 9.6 ps at FF (the egress credit inputs). Each output
arc holds only the latest path, so the earliest clock to output is optimistic
by up to 94 ps at SS
(``wt_ready``), and a chip register that captures a block output needs that
margin for hold. The model carries no on-chip variation. The block was closed
with 5% on cells and nets and 10% on the SRAM macros, and the chip must apply
its own derate to the model. The full comparison, with the hardest ports of
each check, is ``timing/model_vs_flat.rst`` in the hand-off folder.

Open items
==========

Nothing is open on the |release|: both levels give SIGNOFF PASS, also under
the release bars, every project check passes and the project's pending list
is empty. The |rel10| had one open item, 254 um (partition) and 137 um (top)
of clock trunk below M5; the |release| has none below M5 off the pin stubs.
Its thinnest margins, each within its target, are the top's setup slack at
SS (+8.8 ps, on the input ``wt_weight[8]``), the flat ``clk`` skew at SS (93.5
of 100 ps), the top's clock slew at TT (52.7 of 60 ps) and hold at FF (+9.9
ps at the top, +10.0 ps in the partition).

Release 1.2 (run record *Release 1.2 build*) adds the spare cells and the
metal-only ECO stage. Its clean build gave SIGNOFF PASS at both levels and
every project check passes. Both levels also pass under the release bars. One trunk-fed clock driver at
the top stays above the ECO's 62 ps at SS (a repeater on a long wire), and
the top's clock slew at TT (43.8 ps) and flat ``clk`` skew at SS (87.3 ps)
are both better than in release 1.1.

The hand-off views under ``build/handoff`` are made by ``make handoff`` from
whichever build is present; the figures in the sections above that name the
|run| or the |build| were measured on those builds.

Pin map
=======

.. include:: generated/bnd_top_pins.rst
