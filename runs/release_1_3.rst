======================================================================
Release 1.3: ID version 2 and STATUS.DRAIN_DROPPED as a metal-only ECO
======================================================================

Release 1.3 changes two fields of the top's registers on release 1.2's frozen
base layers (specification, *Release 1.3 change*). ``ID`` reads 0x424E_4402,
and ``STATUS`` bit 8 is the sticky ``DRAIN_DROPPED``. ``rtl/`` and ``tb/``
stay as release 1.2 has them; the change is ``eco/rtl.patch`` (RTL and
bench) and ``eco/bnd_top.eco`` (the spare connections). This record covers
the clean build of release 1.3 and, before it, the development run of the
ECO on release 1.2's release build.

Clean build of release 1.3
==========================

One fresh clone of 78c9c87 with an empty build folder (its own ``build``
folder, no link) ran ``make signoff`` with 8 threads from 21:23 on
2026-12-28, at the start of a session. Steps and durations from
``build/signoff/make_signoff.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - ``carrier_gds`` (partition to GDS, 8 threads)
     - PASS
     - 4,054 s
   * - ``signoff_carrier`` (beside the top's layout, 4 threads)
     - **SIGNOFF PASS** ``bnd_carrier``, 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults
     - 1,221 s
   * - ``top_gds`` (8 threads)
     - PASS
     - 8,461 s
   * - ``signoff_top`` (release 1.2's top, 4 threads)
     - **SIGNOFF PASS** ``bnd_top``, 31 passed; not applicable: frozen,
       antenna, rebuilt
     - 3,458 s
   * - ``top_eco`` (patched synthesis and ECO stage, 4 threads, beside
       ``signoff_top``)
     - PASS (ECO script 1,440 s)
     - 1,742 s
   * - ``signoff_top_eco`` (patched top, 4 threads, beside ``signoff_top``)
     - **SIGNOFF PASS** ``bnd_top_eco``, 32 passed (lock and record
       included); not applicable: antenna, rebuilt
     - 3,869 s
   * - own checks of both levels (scan shift 115 s, reset 71 s, flat timing
       89 s, clock tree 82 s, manufacturability 25 s, spares 13 s, shares
       2 s)
     - PASS each
     - 397 s
   * - own checks of the patched top (scan shift 114 s, scan targets 12 s,
       reset 45 s, flat timing 90 s, clock tree 89 s, new paths 39 s,
       manufacturability 25 s, spares 9 s)
     - PASS each
     - 423 s
   * - total (``make signoff``, 21:23 to 02:38)
     - **PASS**
     - 18,946 s

The rebuilt levels are release 1.2's. Against release 1.2's release build
(clean build of 9fcf75e), the partition's and the top's final DEF, netlist
and timing views (LEF, Liberty at three corners) are equal byte for byte;
both final SPEF files differ only in their ``*DATE`` line, and both GDS files
differ only in the dates of their library and structure records (a
comparison of every other GDS record). Every sign-off figure of both levels
equals release 1.2's.

The ECO stage, on 4 threads here against 8 in the development run, gave
the same result: final DEF and netlist equal byte for byte, GDS equal apart
from its dates, the same 32 changed nets and 0 others
(``reports/6_metal_eco_wires.txt`` equal), 0 routing and antenna
violations.

Release runs
------------

From the same clone, with the pending list empty:

- ``signoff run signoff/bnd_carrier.toml --release`` (4 threads, 00:27 to
  00:45, beside the top's layout): **SIGNOFF PASS** ``bnd_carrier``, 29
  passed, lock and record included; not applicable: frozen, antenna,
  rebuilt, levels, faults.
- ``signoff run signoff/bnd_top_eco.toml --release`` (4 threads, 01:21 to
  02:25, beside the two sign-off runs of ``make signoff``): **SIGNOFF PASS**
  ``bnd_top_eco``, 32 passed, lock, frozen, equiv, faults and record
  included; not applicable: antenna, rebuilt.

Every figure of the patched top's sign-off in this build equals the
development run's, which are the ``bnd_top_eco`` rows of
``runs/signoff.csv``: setup +21.4 / +152.8 / +210.6 ps and hold +14.7 /
+18.3 / +10.1 ps at SS / TT / FF, 29 of 30 and 19 of 20 mutants caught,
100% lines and 99.8% branches, 0 DRC violations in 219 of 1,092 windows,
IR drop 1.89%, 151.2 mW, 292,946 um of wire.

The own checks of the patched top gave the development run's figures: flat
``func`` setup +30.1 ps at SS and +196.6 ps at FF, hold +14.7 and +8.3 ps;
flat ``clk`` skew 87.3 ps at SS and 55.0 ps at FF, insertion 471.0 ps; the
new paths' report (``build/eco_paths/eco_paths.rpt``) equal line for line
to the development run's, worst setup at SS +212.5 ps (``status8_data``).

Hand-off
--------

After ``make signoff``, in the same clone: ``make handoff`` (02:39 to
02:43) and ``make handoff-eco`` (to 02:48) both passed every read-back. From
``make handoff-eco``: 46 GDS layers listed, base layers unchanged, 11 metal
masks to order again (M1 to M6, V1 to V5); 32 changed nets, each from the
ECO stage; 634 unused spares in the netlist with their masters, the 14 used
ones left out; the partition's views equal byte for byte in 18 comparisons;
GDS, netlist and SPEF read back.

The top's layout pictures of this release (``runs/bnd_top_layout.png`` and
``runs/bnd_top_routed.png`` as committed at 5bc93da) were drawn by ``make top-metal-eco-final``'s
commands from the development run's patched database, whose final DEF
equals this build's byte for byte.

Figures against release 1.2
---------------------------

Every figure of the README's target table is release 1.2's, except these
of the top: setup at SS +21.4 ps (+21.5), at TT +152.8 (+152.7), at FF
+210.6 (+210.5); wire length 292,946 um (292,571), clock power 2.85 mW
(2.84); flat ``func`` setup at FF +196.6 ps (+198.1). Two got worse:
setup at SS by 0.1 ps and flat setup at FF by 1.5 ps. Their cause was not
traced path by path; the only change on the die is the 32 changed nets
(new wire and pin load beside ``u_regs``), which also account for the
longer wire. Hold, skew, slew, IR drop, area, cells
and every function figure are unchanged.

Development run on release 1.2's build
======================================

The ECO stage ran in a scratch clone on a copy of release 1.2's release
build (clean build of 9fcf75e), 8 threads, with the ORFS commands that
``make top-metal-eco`` gives. The patched top's synthesis ran on its own, in
about a minute at four threads. Then the whole sign-off of
``signoff/bnd_top_eco.toml`` and the own checks ran on the result.

The patch
---------

The nets that the patch reads were found in release 1.2's final netlist by
simulating every net of the top with random vectors (the address biased
towards the top's low words) and matching each against the functions it
needs: ``u_regs/_1002_`` is ``stage[2] & top_hit``, ``u_regs/_0779_`` and
``u_regs/_1222_`` give word 0 with it, and ``u_regs/_1663_`` is ``word !=
1``. The patched connections were then simulated the same way against the
intended next-state functions of ``acc_rdata[0]``, ``[1]``, ``[8]`` and the new
flop, with no mismatch in 4,096 vectors. ``equiv`` later proved them (below).

14 spares of groups 21 and 31 are used: the flop, both NAND2, both NOR2, both
inverters and the AO22 of group 21, and both NAND2, both NOR2, the small
inverter and the AO22 of group 31. The farthest cell that a used spare joins
lies 26.9 um away (the ``acc_wdata[8]`` driver), between lower-left corners.
No spare input is left on a tie net, so no AO22 or NAND input is tied to
make a smaller gate.

Scan: the flop sits on ``clknet_leaf_51_clk_tree5062_regs`` with
``remainder[2][16]`` and ``remainder[2][17]``, neighbours on chain 2. The
patch links it between them and gives it their ``SE`` net. Chain 2 grows
from 1,410 to 1,411 flops and gains one inversion.

The bench
---------

The bench part of ``eco/rtl.patch`` was written from the specification,
apart from the RTL part. It changes the expected ``ID``, turns the two
``STATUS`` writes that meant "every bit but bit 4" into 0xFFFF_FEEF (every bit
but the W1C bits 4 and 8), adds ``DRAIN_DROPPED`` checks to the ``drain``
run, and adds the run ``drop_flag`` (``eco/bench_plusargs.txt``, 6,573
cycles). ``drop_flag`` parks five packets for a carrier that is held at a
credit limit of 0, so that the drain drops each by its timeout. It places
writes on the drop's edge by rewriting ``EPOCH_TIMEOUT`` while the timeout
counts:

.. list-table::
   :header-rows: 1

   * - Write
     - Lands
     - Expected
   * - ``DRAIN_DROPS`` = 0x100
     - one edge before the drop
     - counter 0x101, bit 8 set
   * - ``DRAIN_DROPS`` = 0x200
     - on the drop's edge
     - counter 0x200 (event lost), bit 8 set
   * - ``STATUS`` = 0x100
     - on the drop's edge
     - bit 8 stays set
   * - ``STATUS`` = 0x100
     - one edge after the drop
     - bit 8 cleared
   * - ``STATUS`` = 0x100
     - one edge before the drop
     - bit 8 set

The first, second and fourth rows show in every run that the write really
lands on the drop's edge. With the bit set, the run reads ``STATUS``, ``ID``,
each carrier's ``CREDIT_LIMIT`` and ``EPOCH_TIMEOUT`` (values with bit 8
clear) and twelve unmapped words, and writes zero to bit 8, all ones to other
registers and to unmapped words, none of which may change the bit. A reset of
the AHB side alone keeps the bit, and a core reset clears it.

The new checks were run against release 1.2's design with sign-off's own
bench and gate-level runs, from scratch configurations that put the patched
bench beside the unpatched RTL and release 1.2's netlists:

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - patched RTL
     - all 12 runs pass
   * - release 1.2's RTL
     - ``drain``, ``ahb`` and ``drop_flag`` fail, the other 9 pass
       (``ID with DRAIN_DROPPED set (000) reads 424e4401, expected
       424e4402``; ``STATUS after a drop lost by DRAIN_DROPS`` reads
       00000001 for 00000101)
   * - release 1.2's synthesized and final netlists (``gatesim``)
     - the same three runs fail, from all four starts, on both netlists
   * - copies of the patched ``bnd_regs`` with a clear that wins over a
       drop, no set when the counter loses the event, bit 8 read on every
       word 1, and the W1C decoded without ``top_hit``
     - each fails ``drop_flag`` on its own check (the third on every
       carrier's ``EPOCH_TIMEOUT`` and the unmapped words)

The partition-register and unmapped-word reads pass on release 1.2, as they
must. Sign-off's bench time rose from 16.3 to 19.7 s against its 40 s
budget, and all runs together from 138,618 to 144,937 cycles.

The ECO stage
-------------

Three attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Cause and fix
   * - 1
     - stopped in detailed routing, ``DRT-1231`` (no access point for
       ``u_regs/cfg_hash_seed[30]``'s ``SE``)
     - the pin's net ``net4997`` was held, and the new wires of ``_1002_``
       and ``_0779_`` pass beside it. The stage now takes ``reroute NET``,
       and the patch routes ``net4997`` again.
   * - 2
     - stopped after routing, ``FLW-0983`` (29 of 30 nets found in the
       routed DEF)
     - ``acc_wdata\[8\]`` was compared by its escaped name against the DEF
       reader's unescaped one, so the scratch session held it instead of
       routing it. Both sides now use the DEF name.
   * - 3
     - passed: 30 nets rerouted, 0 routing violations, 0 antenna
       violations; about 1,500 s in all, 1,205 s of it the ECO script
       (1,017 s when ``make`` ran it again, below)
     -

From the stage's own wire check (``reports/6_metal_eco_wires.txt``)::

   Nets in the start DEF: 25336, in the final DEF: 25350
   Nets changed by the patch: 32
   Nets with other wires: 32
   Nets that differ but were not changed by the patch: 0

The 32 are the 30 rerouted nets and the two high tie nets
(``spare_g21_hi``, ``spare_g31_hi``), which lost their NAND inputs and keep
only their tie cell.

The used groups (green) in ``make spares-picture-eco``'s picture of the
patched top, with the other groups in magenta:

.. image:: bnd_top_eco_spares.png
   :width: 40%

Changed masks
-------------

``make handoff-eco`` compares the patched top's GDS with release 1.2's, layer
by layer. Every base layer (wells, fins, gates, active, selects, LIG, LISD,
V0) is unchanged. Eleven masks change: M1 to M6 and V1 to V5. M1 changes in
34 small polygons (0.0063 um2 in all), the M1 enclosures of the new V1 vias on
spare pins. V6 and everything above M6 are unchanged.

Sign-off
--------

The whole run of ``signoff/bnd_top_eco.toml`` with ``--record``, 8
threads, 19:30 to 20:13 (2,576 s), beside CI on four jobs, gave **SIGNOFF
PASS** ``bnd_top_eco``: 30 passed; not applicable: lock (the scratch clone has
no locked files beside it), antenna, rebuilt, record. It is the patched top's
first whole run, and its 21 figures are the ``bnd_top_eco`` rows of
``runs/signoff.csv``. A first whole run, started at 18:27, had passed 29
checks when it was stopped in its faults check (below); the second repeats
it.

.. list-table::
   :header-rows: 1

   * - Check
     - Patched top
     - Release 1.2's top
   * - ``frozen``
     - base layers, placement, pins, outline kept; 0 cells added, removed,
       resized or moved; 32 nets rerouted
     - not applicable
   * - ``equiv`` (against the patched synthesis), ``rtl``
     - proved, 739 s; passed
     - passed
   * - ``bench``, ``gatesim``
     - 12 runs, the new ``drop_flag`` included; 24 of 24 on both netlists
     - 11 runs
   * - ``coverage``, ``mutants``
     - 100% lines, 99.8% branches; 29 of 30 and 19 of 20 caught
     - 100% / 99.8%; 29/30, 19/20
   * - ``faults``
     - the review's extra dispatch stage, planted in ``rtl/`` and remade
       into ``build/eco`` by its ``build`` command, fails the latency run
     - the same fault, in ``rtl/``
   * - setup SS / TT / FF, ``func``
     - +21.4 / +152.8 / +210.6 ps
     - +21.5 / +152.7 / +210.5 ps
   * - hold SS / TT / FF
     - +14.7 / +18.3 / +10.1 ps
     - +14.7 / +18.3 / +10.1 ps
   * - setup SS, ``shift``
     - +0.45 ns
     - +0.45 ns
   * - clock skew, port skew, clock slew TT
     - 54.9, 19.9, 43.8 ps
     - 54.9, 19.9, 43.8 ps
   * - placed cells, utilization, synthesized cells
     - 24,925, 74.7%, 21,658
     - 24,925, 74.7%, 21,952
   * - wire length, power, IR drop
     - 292,946 um, 151.2 mW, 1.89%
     - 292,571 um, 151.2 mW, 1.89%
   * - DRC, LVS
     - 0 (219 of 1,092 windows), clean
     - 0, clean

The patched synthesis has 294 cells fewer than release 1.2's, although it
adds a register. The only RTL difference is in ``bnd_regs``; which part of
its logic mapped smaller was not looked into. The layout is release 1.2's,
and only ``equiv`` and ``size`` read the synthesized netlist.

New paths
---------

``make eco-paths`` times every path that the patch makes, at SS for setup
and at SS and FF for hold, in both modes, with the sign-off extraction of the
patched top. Worst of each group, in ps:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup SS (func)
     - Hold SS
     - Hold FF
   * - into the new flop (event, clear, reset, hold)
     - +610.8
     - +113.9
     - +51.1
   * - scan into the flop (from ``remainder[2][16]``)
     - +968.5
     - +51.8
     - +21.5
   * - flop to ``acc_rdata[8]``
     - +865.7
     - +133.2
     - +61.9
   * - flop to ``remainder[2][17]``'s ``SI``
     - +944.0
     - +71.0
     - +30.3
   * - ``ID`` terms into ``acc_rdata[0]`` and ``[1]``
     - +225.1
     - +137.9
     - +62.4
   * - ``STATUS`` bit 8 terms into ``acc_rdata[8]``
     - +212.5
     - +147.4
     - +73.2

Setup at the three read registers fell by 42 to 75 ps from release 1.2's (for
example ``acc_rdata[1]`` from +295.1 to +220.0 ps), because one LVT x1 spare
now stands between their old data and the register. Hold rose on every
endpoint. In ``shift``, setup is above 9 ns on all of them.

Own checks
----------

Each ran in the scratch clone with the committed targets:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scansim-eco``
     - PASS: all 20 chains shift; ``spare_g21_flop`` on chain 2 between
       ``remainder[2][16]`` and ``remainder[2][17]`` (1,411 flops)
   * - ``make top-targets-eco``
     - PASS: 35 items; 54 spare flops, 1 used by the patch, 53 with D, SI and
       SE tied low
   * - ``make xreset-netlist-eco``
     - PASS: 0 unknown samples; ``spare_g21_flop``'s QN is X before the
       first ``clk`` edge and 1 (bit clear) when ``rst_n`` is released
   * - ``make flat-timing-eco``
     - PASS: setup SS +30.1 ps, FF +196.6 ps; hold SS +14.7 ps, FF +8.3 ps
       (release 1.2: +30.1, +198.1, +14.7, +8.3)
   * - ``make clock-tree-eco``
     - PASS: ``clk`` skew 87.3 ps SS, 55.0 ps FF; insertion 471.0 and
       298.5 ps, as in release 1.2
   * - ``make eco-paths``
     - PASS (table above)
   * - ``make manufacturability`` on the patched top
     - PASS: trunk below M5 off the stubs 0.00 um, padding clean
   * - ``make spares-eco``
     - PASS: 14 used spares, 31 inputs on driven nets, 14 outputs loaded;
       634 unused and untouched. After the ECO the farthest logic cell lies
       29.18 um from a group with no cell used (reported, not judged: the
       placement is release 1.2's), and 28.9 to 29.7 um from the nearest
       unused spare of each function
   * - ``make handoff-eco``
     - PASS after one fix: its first layer check took M1 for a base layer
       and failed on the 34 new M1 via enclosures. M1 is a metal mask, and
       the base layers are those below it. Changed nets: 32, each in the
       ECO stage's list; partition views equal to release 1.2's in 18
       comparisons; 634 spares in the list

``make scansim-eco`` was the first run through ``make`` in that clone, and
it remade the ECO stage because the clone had no stamp for it (the first
pass had run the stage's ORFS commands by hand). The remade DEF is identical
to the first one, byte for byte. The first sign-off run, which was then in
its faults check, was stopped and run again whole (below).

CI
==

CI with the patched bench passed on the landing of 78c9c87 in 1,650 s
(release 1.2's landing: 1,686 s; release 1.1's, 24 min 41 s; the aim is 20
minutes). In it, the two levels' function runs (bench, coverage and mutants)
ran one after the other on 8 jobs, and alone on four jobs they kept 2.1
(partition, 513 s) and 2.4 (top, 661 s) threads busy on average
(``/usr/bin/time`` on a fresh clone of 78c9c87, beside the clean build).
``make ci`` therefore runs both function runs on half the jobs each and the
patched bench on two threads, side by side in the background, beside the
reset check, the partition's placement and the early runs, and waits for all
three at the end; a failed background run fails CI with its name.

- ``.ci/run`` on a fresh clone of 78c9c87 with the ``scripts/ci.sh`` of 56000a0, an
  empty ``HOME`` and 8 jobs, beside the clean build's flow on 8 threads:
  passed in 1,004 s (top mutants 819 s, the longest step).
- The same with ``eco/bench_plusargs.txt`` naming a run that the bench
  doesn't know: failed in 795 s, with ``CI: top_eco_function failed with
  exit status 1`` after the patched bench's ``SIGNOFF FAIL``, the other two
  function runs and every foreground step passing.

Known weaknesses
================

- The spare report only reports, and does not judge, the reach of the groups
  left whole after the ECO (29.18 um here, against 20 um at placement),
  since a metal-only change can't move a spare.
- The scan checks judge used spare flops only; the 13 used spare gates are
  judged by the spare report, ``equiv`` and the bench.
- A spare flop linked into a chain must share its clock leaf with both
  neighbours; a link across leaves with hold buffers would be refused.
- The list of an unlinked spare flop's untested faults is fixed text, not a
  fault simulation.
- The self-tests of the patched top's checks need its database, so they are
  not in CI, and ``make report-selftest`` now needs it too.
- ``make eco-paths`` names its paths in a hand-written list; a missing
  endpoint fails it, a missing branch through a listed endpoint does not.
- ``drop_flag`` predicts ``hclk`` edges from 2.5 ns steps and keeps its
  writes 30 ps clear of ``clk`` edges; its first, second and fourth writes
  show in every run that the timing holds.

Open
====

- Carried from release 1.2, for the next release that changes the base
  layers: the trunk-fed clock repeater ``max_length5067`` at 127.2 ps.
