=============================================
Closure runs, second clean build: grid and tree
=============================================

The first closure build (run record *Closure runs: budgets, clock tree and
ECO*) left both levels SIGNOFF OPEN. This record covers the fixes made
against the rows it left, the trials that judged them, and the
``make signoff`` from a clean checkout that followed.

Top grid for the bump sites
===========================

With feed points at the plan's bump sites (each rail every 50 um, ``VSS``
offset by 25 um, three points on the M9 straps under each 16 um pad) the top
dropped 3.57% on ``VDD`` and 3.44% on ``VSS`` against 2% (the IR check alone
on the routed top of b539a0b). Two causes, read from the voltage map by x:

- Over the partitions the core grid's M8 was cut, so only the M9 straps
  under a bump carried a partition's current, the rest of it sideways
  through the partition's own M6 pins. The partition pins read 25 mV.
- West of the partition column a rail's nearest bump can be 50 um away (the
  ``VSS`` column at x = 50 um), and one 1.2 um M8 strap per rail every
  11.52 um carried that current west: 20 mV at the cells by the west edge,
  24.3 mV at the bucket-table macro there.

Fixes, in ``flow/bnd_top/pdn.tcl`` and ``flow/bnd_top/m8_strip.tcl``:

- Over each partition an M8 pair 0.98 um wide lies in every 4.2 um gap
  between the partition's pin pairs and joins every M9 strap it crosses. A
  first try with 1.2 um straps and the 1.0 um wide-metal spacing came within
  0.41 um of the stacks' M8 pads on the pins, and pdngen then left out all
  but 84 of the 3,096 stacks (the partitions' ``VDD`` came apart in the IR
  check). Below 1 um of width the spacing is 0.5 um and all 3,096 stacks
  stay.
- The core grid's wide M8 pairs are 1.8 um wide (below the 1.805 um from
  which a via needs two cuts), and a second pair lies midway between them
  west of the partitions. It joins only M9, so it adds no stack across M6
  and M7 where the top routes, except over the three SRAM macros, where it
  reaches the M5 straps through copies of the grid's own M5-M8 stack (189
  stacks), since a macro draws its current up those straps.

Each step was judged by drawing the grid with pdngen on the top's floorplan,
putting it in place of the grid of the routed top of b539a0b in a scratch
database, and running sign-off's IR check alone with the bump feed points:

.. list-table::
   :header-rows: 1

   * - Grid
     - ``VDD``
     - ``VSS``
   * - as built at b539a0b
     - 3.57% (25.0 mV, ``u_carrier0`` pins)
     - 3.44% (24.1 mV, bucket-table macro)
   * - M8 over the partitions (1.2 um pairs, 0.6 um apart)
     - 2.20% (15.4 mV, bucket-table macro)
     - 3.47% (24.3 mV, bucket-table macro)
   * - and 1.8 um core pairs with a second pair to the west (M9 only)
     - 1.89% (13.2 mV, ``u_carrier2`` pins)
     - 2.26% (15.8 mV, bucket-table macro)
   * - and the west pairs' stacks to M5 over the SRAM macros (committed)
     - 1.89% (13.2 mV, ``u_carrier2`` pins)
     - 1.78% (12.5 mV, bucket-table macro)

The partitions' pins now read 11 to 13 mV, most of it between a pin's centre
(where sign-off feeds a partition's current) and the nearest stacks, 3.8 to
4.4 um away for ``VDD``.

Wide clock leaves
=================

Commit 25b8f8c split every register leaf whose sinks spread over more than
40 um, at the median of its sinks along the longer side. On the partition's
first build with it, the clocks check failed with 104.4 ps of clock slew at
TT (limit 60) on ``u_buffer/last_read_bank[1]`` and
``u_enqueue/commit_length[1]``: the leaf ``clkbuf_leaf_16`` had 10 registers
around x = 68 um and 6 around x = 113 um, the median cut gave two of the
west cluster to the far part, and that part's buffer stood at its centre,
40 um from them. The cut is now where the larger part's spread is least
(dd28a6b); the six partition leaves split 8/8, 4/12, 3/13, 10/6, 8/5 and
11/5, with at most 24.1 um in a part, and the clocks check on that build
passes.

The clean run
=============

``make signoff`` ran on a fresh clone of dd28a6b with 8 threads, from
17:33 to 21:12 (13,115 s). The sign-off reads ``signoff/pending`` when it
starts, and the list at dd28a6b still held rows that this build closes, so
each level's whole run ended FAIL on a row under which nothing failed. The
clone was brought forward twice, by commits that change ``signoff/pending``
alone: to 33bc608 at 18:48, after the partition's run had started, and to
b56b763 at 21:12, after ``make signoff`` had ended. Each level's whole run
was then made again on the same build, with no other change (the first
runs' reports are kept beside the clone).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``carrier_gds``
     - PASS
     - 4,098
   * - ``signoff_carrier``
     - FAIL: 28 checks pass; clocks fails only on the stale row
       ``bnd_carrier:clocks``
     - 1,914
   * - ``signoff run signoff/bnd_carrier.toml`` again, at 33bc608
     - **SIGNOFF PASS**, 29 checks pass, 5 not applicable
     - 1,981 (longest check)
   * - ``top_gds``
     - PASS
     - 6,019
   * - ``signoff_top``
     - FAIL: 28 checks pass; open: clocks; failed: drc (64 markers of
       M6.AUX.3) and ir (only on the stale row ``bnd_top:ir``)
     - 2,333
   * - ``signoff run signoff/bnd_top.toml`` again, at b56b763
     - **SIGNOFF OPEN**, 29 checks pass; open: clocks (port register skew)
       and drc (M6.AUX.3)
     - 2,219 (longest check)
   * - ``scan_shift``, ``reset_x``, ``flat_timing``
     - PASS
     - 215, 144, 145
   * - ``clock_tree``
     - FAIL: flat ``clk`` skew 132.4 ps at SS, 101.3 ps at FF (target 100)
     - 118
   * - ``manufacturability``
     - FAIL: clock trunk below M5
     - 39
   * - ``shares``
     - PASS: IR sum 2.73% (limit 3%), SLVT and utilization within
     - 4

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bnd_carrier``
     - ``bnd_top``
   * - Setup, ``func``, SS / TT / FF (ps)
     - +27.5 / +55.0 / +68.5
     - +13.8 / +167.7 / +247.6
   * - Setup, ``shift``, SS / TT / FF (ns)
     - +5.752 / +5.806 / +5.835
     - +0.498 / +0.661 / +0.745
   * - Hold, both modes, SS / TT / FF (ps)
     - +28.6 / +17.5 / +9.9
     - +23.8 / +17.3 / +9.5
   * - TNS
     - 0 everywhere
     - 0 everywhere
   * - Clock slew at TT (limit 60 ps)
     - 39.2 ps
     - 44.0 ps
   * - Port register skew at SS (limit 55.6 ps)
     - 29.6 ps
     - 76.6 ps on ``room_seen[24]`` (open)
   * - Clock skew at SS
     - 43.2 ps
     - 102.5 ps
   * - Static IR drop, worst rail
     - 0.84% (5.9 mV)
     - 1.89% (13.2 mV, ``VDD``, ``u_carrier2`` pins); ``VSS`` 1.77%
   * - Power (workload, TT)
     - 31.1 mW
     - 150.7 mW, partitions included
   * - Placed cells, utilization
     - 20,931, 55.2%
     - 24,216, 74.6%
   * - DRC, LVS
     - 0 (deck on sampled windows), clean
     - 64 markers of M6.AUX.3, LVS clean
   * - Mutants, line / branch coverage
     - 29/30, 17/20; 100% / 99.5%
     - 29/30, 19/20; 100% / 99.8%
   * - Clock trunk below M5, off the pin stubs
     - 254.2 um
     - 135.2 um

Flat timing (own, both netlists and every partition's parasitics): ``func``
setup +3.5 ps at SS and +152.4 ps at FF, hold +23.8 ps at SS and +9.5 ps at
FF; ``shift`` setup +497.8 ps at SS. Flat ``clk`` insertion 525.7 ps at SS
and 346.3 ps at FF (target 600 ps).

What stays open
===============

Top port register skew and flat skew
------------------------------------

Both come from one leaf. ``clkbuf_leaf_107`` drives six ``room_seen``
registers at the west edge of the partition column (x = 70 um, y = 57 to
64 um) and hangs on ``wire5073``, a BUFx24 that the tree builder put at
(44.7, 251.5) um, 190 um north. At the clock tree it was 86.6 ps late; the
late-leaf step found no earlier buffer within its 80 um, which 25b8f8c
narrowed from 160 um after a 149 um move on the previous build gave that
leaf's input 159 ps of slew. After routing the leaf's input sees 171 ps of
slew, ``room_seen[24]`` is clocked 76.6 ps after the top's mean at SS, and
``room_seen[29]`` is the latest sink of the flat tree (132.4 ps of skew at
SS, 101.3 ps at FF). Clock slew at the registers themselves is met (44.0 ps
at TT). What the next build needs is a driver for that leaf near it at the
tree's depth, rather than a longer move: a repeater on the long wire, or the
leaf fed from the nearest tree buffer with a matching delay.

Top DRC: M6.AUX.3 at the copied stacks
--------------------------------------

The 64 markers (in the 219 of 1,092 windows that the deck ran on) all sit at
the M5-M8 stacks that ``m8_strip.tcl`` copies over the SRAM macros. The
M5-M6 via's M6 end is 46 nm wide and 600 nm long and the M6-M7 via's 54 nm by
578 nm, so together they jog. pdngen draws a 54 nm by 600 nm M6 patch at each
of its own stacks, and the copies lacked it. e150534 adds the same patch; on
the floorplan trial the copied stacks now carry the grid's M6 rectangle. It
has not been built through routing and DRC.

Clock trunk below M5
--------------------

254.2 um in the partition and 135.2 um at the top, after the three attempts
of the first closure record; no new attempt in this round.

Hand-off views
==============

``make handoff`` ran on the clean build after the runs above (about 11
minutes, 1 thread a step): GDS, LEF, netlists with and without supplies,
SPEF and Liberty at each corner for both levels, the top's SDC by mode and
both manufacturability reports. Every read-back passes (layout, Liberty at
three corners, SDC in both modes, SPEF and supply netlists at both levels).
The top's timing model against flat timing of the same netlists and
parasitics, no derate on either side: functional inputs' setup within -2.2
to +2.5 ps at SS; hold optimistic by up to 6.2 ps at SS and 9.5 ps at FF on
the egress credit inputs; earliest clock to output optimistic by up to
97.2 ps at SS (``wt_ready``); and setup of the scan inputs in ``func``
optimistic by up to 77.8 ps at SS (``scan_in[14]``). The model carries no
OCV derate; these errors are listed as they stand.
