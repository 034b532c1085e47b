==============================================================
Release 1.2 build: spare cells and sized trunk-fed clock buffers
==============================================================

This record covers the ``make signoff`` from a clean checkout of cebbf86,
the sixth clean build. It is the first with spare-cell groups at both levels
(specification, *ECO readiness*) and with the trunk-fed clock buffers sized
in the clock tree stage (specification, *Clock distribution*). RTL,
constraints and the sign-off configurations are those of release 1.1.

The clean build
===============

A fresh clone of cebbf86 in a cache folder, with an empty build folder, ran
``make signoff`` with 8 threads from 02:10 on 28 December 2026, beside CI,
two scratch runs and the sign-off runs named below, so its stage times are
longer than release 1.1's. Nothing in the clone's project files was changed
during the run. From ``build/signoff/make_signoff.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
   * - ``carrier_gds``
     - PASS
     - 5,014
   * - ``signoff_carrier``
     - PASS: **SIGNOFF PASS** ``bnd_carrier``, 29 checks pass, record
       included; not applicable: frozen, antenna, rebuilt, levels, faults
     - 1,752
   * - ``top_gds``
     - PASS (the top's ECO ended with negative hold by its own estimate,
       below)
     - 10,593
   * - ``signoff_top``
     - FAIL: **SIGNOFF FAIL** bnd_top (not signed off): 29 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt
     - 2,741
   * - ``scan_shift``
     - FAIL: the simulation counted the 30 spare flops as scan flops off every chain (4,325 on chains, 4,355 in the netlist); with the spare prefix skipped (tb/scan/scan_chains.py, committed after this build) ``make scansim`` on the same netlists passes at both levels
     - 2
   * - ``reset_x``
     - PASS
     - 126
   * - ``flat_timing``
     - FAIL: flat hold at SS -15.3 ps (TNS -15.3 ps, one endpoint; FF +2.7 ps); setup SS +30.3 ps, FF +197.7 ps
     - 136
   * - ``clock_tree``
     - PASS: flat ``clk`` skew 87.3 ps at SS and 55.0 ps at FF (93.5 and 57.5 in release 1.1), insertion 471.0 and 298.5 ps
     - 116
   * - ``manufacturability``
     - PASS
     - 42
   * - ``shares``
     - PASS
     - 5
   * - total
     - **FAIL** (3)
     - 18,775

The top's sign-off also failed ``record``: its cell area, 3,768.8 um2,
lies 74.7 um2 over the recorded 3,694.1 um2 (tolerance 73.9 um2, 2%); the
spares alone add 70.1 um2. The record must be renewed from the next build.

``make signoff`` at cebbf86 had no ``spares`` step yet; ``make spares``
(ea4d652) ran afterwards on the same final databases (below).

Spare cells
===========

The groups are placed in global placement, from the floorplan alone, so both
scratch runs and the clean build have the same ones: 30 groups (360 cells) in
the partition and 54 (648 cells) at the top. ``make spares`` on the final
databases, ``build/report/*_spares.txt``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``bnd_carrier``
     - ``bnd_top``
   * - Groups, all complete
     - 30
     - 54
   * - Spares, share of cells
     - 360, 1.70% of 21,191
     - 648, 2.60% of 24,919
   * - Share of standard-cell area
     - 1.20% (38.9 of 3,256.7 um2)
     - 1.86% (70.1 of 3,768.8 um2)
   * - Largest distance from a logic cell to a complete group (limit 20 um)
     - 19.19 um (``u_enqueue/_855__5`` to ``spare_g4``), over 20,831 cells
     - 19.48 um (``place4115`` to ``spare_g50``), over 24,088 cells west of the column; the 183 cells east of it (channels and east strip, not judged) lie up to 198.8 um from a group
   * - Largest distance to a spare of one function
     - 19.2 to 20.3 um (``nand2_1``)
     - 19.2 to 20.6 um (``tielo``)
   * - Padding, tied inputs, open outputs, tie nets
     - pass (60 padded spares, 600 inputs, 300 outputs, 60 tie nets)
     - pass (108 padded spares, 1,080 inputs, 540 outputs, 108 tie nets)
   * - Spare flops: clock, chains
     - 30 behind buffers only (7 levels), all off the chains
     - 54 behind buffers only (14 to 16 levels), all off the chains
   * - ``dont_touch``, placement
     - 330 of 330 gates, 0 of 30 flops; 360 LOCKED
     - 594 of 594 gates, 0 of 54 flops; 648 LOCKED

The spares leave the partition's timed endpoints unchanged (19,548): their
flops start and end no timed path. Its clock tree now has 4,360 clock pins
(4,330 in release 1.1).

The partition's groups, marked on its routed layout (``make spares-picture``):

.. image:: bnd_carrier_spares.png

Trunk-fed clock buffers
=======================

The clock tree stage printed each trunk-fed buffer that it sized, with the
slew at its loads at the slow corner (placement estimate, M5 wire):

- partition, before the balancing: ``clkbuf_3_0_0_clk_tree2990_regs``
  ``BUFx12`` 47.8 ps, now ``BUFx16f`` 42.6 ps. After the tree edits:
  ``clkbuf_sram_4`` ``BUFx8`` 65.5 ps, now ``BUFx16f`` 38.2 ps, and
  ``clkbuf_1_1_0_clk_tree2990_regs`` ``BUFx12`` 84.7 ps, now ``BUFx16f``
  82.6 ps. The clock input buffer (71.0 ps) gained under 5% from a larger
  drive and kept its size.
- top, after the tree edits: ``clkbuf_2_0_0_clk_tree5062`` 51.2 to 44.7 ps
  (``BUFx16f``), ``clkbuf_2_3_0_clk_tree5062`` 55.5 to 44.1 ps (``BUFx24``),
  ``clkbuf_3_2_1_clk_tree5062_regs`` 48.1 to 43.6 ps (``BUFx16f``) and
  ``clkbuf_sram_0`` 65.3 to 38.6 ps (``BUFx16f``); no trunk-fed buffer was
  above 45 ps before the balancing.

After routing the partition's ECO found no slow clock driver at all (round 1:
0 setup endpoints, 17 hold endpoints, 0 slow drivers; no driver kept),
against one kept in release 1.1 (``clkbuf_sram_4``, 66.2 ps).

At the top the ECO kept one slow trunk-fed driver, against five in release
1.1 (66.7 to 103.5 ps): ``max_length5067``, 127.2 ps at its load. It is a
repeater that the tree builder put on a long wire to one leaf, and the
late-leaf balancing fed that leaf (101.9 ps late) through it from
``clkbuf_1_0_0_clk_tree5062_regs``, so its wire, not its drive, sets the
slew. Every buffer that the stage sized was under 62 ps after routing.

Figures
=======

From the sign-off runs (``report.json``), TNS 0 everywhere; release 1.1 in
brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bnd_carrier``
     - ``bnd_top``
   * - Setup, ``func``, SS / TT / FF (ps)
     - +31.3 / +58.9 / +72.3 (+35.8 / +61.8 / +75.3)
     - +21.4 / +152.9 / +209.7 (+8.8 / +150.7 / +200.6)
   * - Setup, ``shift``, SS / TT / FF (ns)
     - +5.751 / +5.804 / +5.833 (+5.755 / +5.807 / +5.835)
     - +0.452 / +0.639 / +0.734 (+0.487 / +0.640 / +0.718)
   * - Hold, both modes, SS / TT / FF (ps)
     - +29.3 / +17.4 / +10.0 (+29.4 / +17.1 / +10.0)
     - -2.6 / -0.4 / +2.8 (+21.9 / +15.7 / +9.9)
   * - Clock skew, port register skew at SS (ps)
     - 39.3, 24.6 (44.7, 29.6)
     - 54.9, 19.8 (51.4, 22.5)
   * - Clock insertion at SS (ps)
     - 248.5 (248.7)
     - 421.8 (418.8)
   * - Clock slew at TT (ps, limit 60)
     - 40.1 (40.5)
     - 43.8 (52.7)
   * - Placed cells, utilization
     - 21,191, 55.4% (20,905, 55.2%)
     - 24,919, 74.7% (24,169, 74.6%)
   * - Cell area (um2)
     - 3,256.7 (3,227.1)
     - 3,768.8 (3,681.7)
   * - Static IR drop, worst rail
     - 0.84% (0.84%)
     - 1.89% (1.89%)
   * - Power (workload), of it leakage
     - 31.2 mW, 0.70 mW (31.1 mW, 0.70 mW)
     - 151.2 mW, 0.46 mW (150.6 mW, 0.46 mW)
   * - Wire length (um)
     - 162,879 (164,004)
     - 292,568 (292,801)

Metal-only ECO trial
====================

The stage (88d1e22) was tried on a scratch copy of this build's partition
with a patch that keeps the function (``tests/cases/eco_trial_bnd_carrier.eco``):
the loads of ``u_sched/_4815_`` (``NAND2x1``) moved to ``spare_g17_nand2_1``,
2.1 um away, with the same inputs ``u_sched/_2030_`` and ``_2031_``. The
router left 1 violation after its first pass and none after the second, and
``check_antennas`` found none. The wire check found 0 of 21,660 nets changed
besides the four that the patch names, and no held net changed in the
routing session.

The routing session finished, but the stage's main session stopped before it
wrote the database, because its script was edited while it ran. Its last part
was then run from a copy of the script without the routing-session launch,
reusing that session's result, followed by the same report, wire check, GDS
and design steps that ``Makefile.eco`` runs. One uninterrupted ``make
carrier-metal-eco-trial`` on this build has not been run. The stage did run
end to end on a development copy of the release 1.1 partition, and with an
empty patch on the release 1.1 top (0 of 25,120 nets changed).

``signoff run signoff/bnd_carrier_eco.toml --record`` on the result:
**SIGNOFF PASS** ``bnd_carrier_eco``, 29 passed; not applicable: antenna,
rebuilt, levels, faults, record (the figures were written to that copy's
``runs/signoff.csv``, since no row existed). Every check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``
     - 5 of 5: base layers, placement, logic, pins and outline unchanged;
       cells added, removed, resized and moved 0; nets rerouted 4
       (``spare_g17_hi``, ``u_sched/_2030_``, ``_2031_``, ``_2032_``)
   * - ``equiv``, ``rtl``
     - 6 of 6, 7 of 7 (7 of 13,791 compare points rest on random cycles, as
       in the frozen design)
   * - ``gatesim``, ``bench``, ``coverage``, ``mutants``
     - 22 of 22, 14 of 14, 5 of 5, 2 of 2
   * - ``slack``
     - 36 of 36: setup ``func`` SS +31.3 ps, FF +72.3 ps; hold FF +10.0 ps,
       SS +29.3 ps; ``shift`` setup SS +5.75 ns (the frozen partition's
       figures)
   * - ``routing``, ``drc``, ``lvs``
     - 6 of 6, 3 of 3, 7 of 7
   * - the rest
     - lock, placement, grid, size, structure, design, crossings,
       parasitics, electrical, corners, exceptions, clocks, constrained,
       sdc, power, macros, ir, goals: all pass

The trial patch is a test input of ``make carrier-metal-eco-trial``, not a
change of the design; ``eco/`` holds no connection, and ``runs/signoff.csv``
has no ECO rows. The top's ECO configuration has been validated, not run.

Release runs
============

The partition's sign-off passed the record check against release 1.1's
figures. ``signoff run signoff/bnd_carrier.toml --record`` on this build's
results, from a second checkout with ``build`` linked to the clean build's
folder, then renewed its rows of ``runs/signoff.csv`` (SIGNOFF PASS, 28
passed; committed as 9803cfe), and ``signoff run signoff/bnd_carrier.toml
--release`` from that checkout at 9803cfe gave **SIGNOFF PASS**
``bnd_carrier``, 29 passed, record included, with an empty pending list.

The top was not run under the release bars: its sign-off in ``make
signoff`` failed hold (below), so the release bars could not pass.

Margins and what is open
========================

Release 1.2 is not made. The partition is signed off in this build, under
the release bars too. The top misses hold by 2.6 ps at SS and 0.4 ps at TT on
one endpoint, ``scan_in[2]`` to ``u_datapath/u_hash/seed[11]/SI``
(``timing/func/SS/hold.rpt``): the input buffer ``scan_in_buffer_2`` drives
the first flop of chain 2 directly, and that flop's clock arrives 57 ps after
the registers' mean, which the input delay counts from. The ECO's first round
ended with hold at +9.2 ps (FF) and +14.3 ps (SS) by its own estimate; its
second round upsized 75 drivers of slow nets, added 3 hold buffers and
rerouted 153 nets, and then read -3.9 ps (FF) and -7.8 ps (SS), which the
stage wrote without stopping. The fix is in the ECO, not in the design: hold
must be repaired after the last upsizing, and the stage must stop when it is
still missed. That needs another clean build. ``signoff/pending`` holds the
one row; release 1.1 stays the signed-off release.

Weak points found in this build, each listed here and in the README:

- Sizing helps a trunk-fed buffer whose slew its drive sets, not one whose
  wire sets it. At the top the late-leaf balancing hangs a late leaf on the
  highest buffer of its branch, which can be a repeater far from the leaf
  (``max_length5067``, 127.2 ps at its load after routing, kept by the ECO).
  A split or a repeater near the leaf would serve it; that is not written.
  The partition's clock input buffer (71.0 ps estimated) kept its size for
  the same reason, and after routing it was under 62 ps.
- The top's trunk routing took 2,557 s for its first pass (73 trunk nets,
  against 54 in release 1.1) and 1,809 s for a second pass over 3 nets,
  under a machine load of 10 to 15; the partition's took 820 s and 1,139 s.
- The ECO stage's trial on this build had its last part run by hand (above),
  the top's ECO has not been tried with a patch, the path through
  ``eco/rtl.patch`` has not been run, and the ECO configurations have no rows
  in ``runs/signoff.csv`` until their first ``--record``. The routing session
  sweeps the whole block once (about 20 minutes for the partition).
- The spare report is written for the frozen final database. On a patched
  database it fails the spares that the patch used.
- In a scratch session on the release 1.1 partition, ``odb::dbWirePathItr``
  returned 7 of 11 segments of one net and no patch shapes. The trunk routing
  reads the fixed trunk wires with that iterator when it compares them with
  the routed ones, so that comparison may miss a difference. This was not
  followed up.
- ``make signoff`` at cebbf86 had no spare step; ``make spares`` ran
  afterwards on the same databases. A scratch ECO run rewrote one file of
  this build's folder at 03:53 (``bnd_carrier/1_synth.v``, byte-identical to
  its source ``1_2_yosys.v``, only its date changed) while the partition's
  sign-off ran, so that run read the same netlist either way.
- The spares' stuck-at faults can't be tested until an ECO uses them, so
  test coverage leaves them out.
