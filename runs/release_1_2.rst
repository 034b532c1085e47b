==============================================================
Release 1.2 build: spare cells and sized trunk-fed clock buffers
==============================================================

Release 1.2 adds spare-cell groups at both levels (specification, *ECO
readiness*), sizes the trunk-fed clock buffers in the clock tree stage
(specification, *Clock distribution*) and adds a metal-only ECO stage. RTL,
constraints and the sign-off configurations are those of release 1.1. This
record covers two clean builds. The first, of cebbf86, missed hold at the top
after the timing ECO's second round. The second, of 9fcf75e, adds a hold-only
last round to the timing ECO and is the release build.

The release build
=================

A fresh clone of 9fcf75e in a cache folder, with an empty build folder, ran
``make signoff`` with 8 threads from 08:25 to 13:52 on 28 December 2026,
beside two scratch ECO trials (below). Nothing in the clone was changed during
the run. From ``build/signoff/make_signoff.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
   * - ``carrier_gds``
     - PASS
     - 5,639
   * - ``signoff_carrier``
     - PASS: **SIGNOFF PASS** ``bnd_carrier``, 29 passed; not applicable:
       frozen, antenna, rebuilt, levels, faults
     - 1,809
   * - ``top_gds``
     - PASS
     - 11,888
   * - ``signoff_top``
     - PASS: **SIGNOFF PASS** ``bnd_top``, 31 passed, record and levels
       included; not applicable: frozen, antenna, rebuilt
     - 2,111
   * - ``scan_shift``
     - PASS
     - 139
   * - ``reset_x``
     - PASS
     - 97
   * - ``flat_timing``
     - PASS: setup SS +30.1 ps, FF +198.1 ps; hold SS +14.7 ps, FF +8.3 ps
     - 93
   * - ``clock_tree``
     - PASS: flat ``clk`` skew 87.3 ps at SS and 55.0 ps at FF (93.5 and
       57.5 in release 1.1), insertion 471.0 and 298.5 ps
     - 81
   * - ``manufacturability``
     - PASS: trunk below M5 off the stubs 0.00 um at both levels
     - 23
   * - ``spares``
     - PASS
     - 12
   * - ``shares``
     - PASS: SLVT 15.2% and 15.8%, IR sum 2.73%
     - 2
   * - total
     - **PASS**
     - 20,085

The partition's final DEF is byte for byte that of the first build, so every
partition figure below equals the first build's. The top repeats the first
build up to the end of the timing ECO's second round and then differs by the
third round alone.

The timing ECO's hold round
===========================

In the first build the top's timing ECO ended its first round at hold +9.2 ps
(FF) and +14.3 ps (SS) by its own extraction. Its second round upsized 75
drivers of slow nets, added 3 hold buffers and rerouted 153 nets, and then
read -3.9 ps (FF) and -7.8 ps (SS). The stage wrote that database, and
sign-off found hold -2.6 ps at SS and -0.4 ps at TT on one endpoint,
``scan_in[2]`` to ``u_datapath/u_hash/seed[11]/SI``, whose clock arrives 57
ps after the registers' mean. Flat timing read -15.3 ps there.

Since 9fcf75e the last round (the third by default) repairs hold alone, with
no swap to SLVT and no upsizing, and the stage fails, with the database set
aside as ``5_route_missed.odb``, when its own timing after the last round
still misses setup or hold. With no round allowed (``ECO_ROUNDS=0``) on the
first build's top the stage stopped as it should ("timing missed after 0
rounds: hold (fast) -3.9 ps, hold (slow) -7.8 ps"). In the release build the
top's log reads::

  ECO: after round 2 (21.1 min), setup 23.7 ps (slow), hold -3.9 ps (fast) -7.8 ps (slow)
  ECO: round 3 repairs hold alone; 0 setup endpoints within the margin and 61 slow drivers stay as they are
  ECO: 6 hold buffers
  ECO: after round 3 (18.8 min), setup 23.7 ps (slow), hold 10.0 ps (fast) 14.7 ps (slow)

The partition's ECO needed one round and ended as before (hold +10.0 ps FF,
+29.3 ps SS). The 61 slow data drivers left at the top are over the ECO's own
280 ps threshold at SS, not over the 320 ps limit, and sign-off's electrical
check passes.

Spare cells
===========

The groups are placed in global placement, from the floorplan alone, so both
clean builds have the same ones: 30 groups (360 cells) in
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
     - 648, 2.60% of 24,925
   * - Share of standard-cell area
     - 1.20% (38.9 of 3,256.7 um2)
     - 1.86% (70.1 of 3,769.3 um2)
   * - Largest distance from a logic cell to a complete group (limit 20 um)
     - 19.19 um (``u_enqueue/_855__5`` to ``spare_g4``), over 20,831 cells
     - 19.48 um (``place4115`` to ``spare_g50``), over 24,094 cells west of the column; the 183 cells east of it (channels and east strip, not judged) lie up to 198.8 um from a group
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

From the release build's sign-off runs (``report.json``), TNS 0 everywhere; release 1.1 in
brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bnd_carrier``
     - ``bnd_top``
   * - Setup, ``func``, SS / TT / FF (ps)
     - +31.3 / +58.9 / +72.3 (+35.8 / +61.8 / +75.3)
     - +21.5 / +152.7 / +210.5 (+8.8 / +150.7 / +200.6)
   * - Setup, ``shift``, SS / TT / FF (ns)
     - +5.751 / +5.804 / +5.833 (+5.755 / +5.807 / +5.835)
     - +0.452 / +0.639 / +0.734 (+0.487 / +0.640 / +0.718)
   * - Hold, both modes, SS / TT / FF (ps)
     - +29.3 / +17.4 / +10.0 (+29.4 / +17.1 / +10.0)
     - +14.7 / +18.3 / +10.1 (+21.9 / +15.7 / +9.9)
   * - Clock skew, port register skew at SS (ps)
     - 39.3, 24.6 (44.7, 29.6)
     - 54.9, 19.9 (51.4, 22.5)
   * - Clock insertion at SS (ps)
     - 248.5 (248.7)
     - 421.8 (418.8)
   * - Clock slew at TT (ps, limit 60)
     - 40.1 (40.5)
     - 43.8 (52.7)
   * - Placed cells, utilization
     - 21,191, 55.4% (20,905, 55.2%)
     - 24,925, 74.7% (24,169, 74.6%)
   * - Cell area (um2)
     - 3,256.7 (3,227.1)
     - 3,769.3 (3,681.7)
   * - Static IR drop, worst rail
     - 0.84% (0.84%)
     - 1.89% (1.89%)
   * - Power (workload), of it leakage
     - 31.2 mW, 0.70 mW (31.1 mW, 0.70 mW)
     - 151.2 mW, 0.46 mW (150.6 mW, 0.46 mW)
   * - Wire length (um)
     - 162,879 (164,004)
     - 292,571 (292,801)
   * - SLVT share
     - 15.2% (15.4%)
     - 15.8% (16.4%)
   * - Flat ``func`` setup, hold at SS / FF (ps)
     -
     - +30.1 / +198.1, +14.7 / +8.3 (+13.5 / +190.0, +15.4 / +9.9)
   * - Flat ``clk`` skew at SS / FF, insertion at SS (ps)
     -
     - 87.3 / 55.0, 471.0 (93.5 / 57.5, 478.5)

Figures that got worse than in release 1.1, and why:

- Partition setup, by 2.9 to 4.5 ps at each corner, and top ``shift`` setup
  at SS, by 35 ps. The spare groups and their padding take fixed places in
  the rows, so the placer put the logic elsewhere, and the tree and repairs
  that follow changed with it. Every margin stays above the ECO's 10 ps.
- Top hold at SS, +14.7 ps against +21.9 ps, and flat hold at FF, +8.3 ps
  against +9.9 ps. The worst hold path at SS now runs from
  ``u_dispatch/room_seen[21]`` to ``u_buffer/g_entry[3].value[0]``, and the
  worst flat one at FF crosses from a partition (``wr_room[0]`` to
  ``room_seen[28]``). Both moved with the new placement and the ECO's hold
  buffering, which repairs to 10 ps by its own estimate.
- Top clock skew, 54.9 ps against 51.4 ps, and insertion at SS, 421.8 ps
  against 418.8 ps. The 54 spare flops hang on the top's register leaves, and
  the tree was built around the groups' fixed places.
- Placed cells, cell area and power, at both levels: the spares add 360 and
  648 cells (38.9 and 70.1 um2). Their flops are clocked, which raises the
  top's clock power from 2.43 to 2.84 mW and its total from 150.6 to
  151.2 mW.

Metal-only ECO trials
=====================

Partition. ``make carrier-metal-eco-trial NUM_CORES=4`` ran once, end to end
and uninterrupted, in a scratch clone of c300d58 holding a copy of the
release build's partition (``tests/cases/eco_trial_bnd_carrier.eco``: the
loads of ``u_sched/_4815_``, a ``NAND2x1``, move to ``spare_g17_nand2_1``,
2.1 um away, with the same inputs). The stage held 21,654 nets, routed 4
(``spare_g17_hi``, ``u_sched/_2030_``, ``_2031_``, ``_2032_``) in 1,206 s, and
its wire check found 0 other nets changed. ``signoff run
signoff/bnd_carrier_eco.toml --record -j 3`` on the result gave **SIGNOFF
PASS** ``bnd_carrier_eco``, 28 passed; not applicable: lock (the scratch
clone has no copy of the locked files beside it), antenna, rebuilt, levels,
faults, record (20 figures written to the scratch clone's
``runs/signoff.csv``, which is not committed).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``
     - 5 of 5: base layers, placement, logic, pins and outline unchanged
   * - ``equiv``, ``rtl``
     - 6 of 6, 7 of 7
   * - ``gatesim``, ``bench``, ``coverage``, ``mutants``
     - 22 of 22, 14 of 14, 5 of 5, 2 of 2
   * - ``slack``
     - 36 of 36, the frozen partition's figures (setup SS +31.3 ps, hold FF
       +10.0 ps)
   * - ``routing``, ``drc``, ``lvs``
     - 6 of 6, 3 of 3, 7 of 7
   * - the rest
     - placement, grid, size, structure, design, parasitics, electrical,
       corners, crossings, power, macros, exceptions, constrained, clocks,
       sdc, ir, goals: all pass

Top. ``make top-metal-eco TOP_ECO_PATCH=tests/cases/eco_trial_bnd_top.eco
TOP_NUM_CORES=4`` ran in a scratch clone of 1a86ee4 on a copy of the first
build's top (the loads of ``u_regs/_3306_`` move to ``spare_g21_nand2_1``,
1.0 um away). It held 25,324 nets, routed 4 in 2,222 s, and its wire check
found 0 other nets changed. ``signoff run signoff/bnd_top_eco.toml`` gave
SIGNOFF FAIL, 28 passed, with frozen (5 of 5), equiv, rtl, gatesim, routing,
drc and lvs passing. It failed slack, with the first build's own hold miss
(-2.6 ps at SS on ``scan_in[2]``, the start database's figure), levels,
since that clone had no sign-off run of the partition, and record, since no
row exists for the ECO configuration. The top's stage has not been run on the
release build's top. The target ``make top-metal-eco-trial`` (c300d58) names
that patch.

The trial patches are test inputs, not changes of the design: ``eco/`` holds
no connection and ``runs/signoff.csv`` has no ECO rows.

Release runs
============

From a second checkout of dc4d014 with ``build`` linked to the release
build's folder and an empty pending list, ``signoff run --release`` ran at
both levels on the release build's results: the partition gave
**SIGNOFF PASS** ``bnd_carrier``, 29 passed, record included. The top gave **SIGNOFF PASS** ``bnd_top``, 31 passed, record and levels included. Both runs read the
``runs/signoff.csv`` of dc4d014, before the top's area rows were renewed.

The partition's rows of ``runs/signoff.csv`` were renewed from the first
build (9803cfe), whose partition is identical. The top's cell and core area
rows were renewed from this build with ``signoff run signoff/bnd_top.toml
--only placement --record`` (cell area 3,769.3 um2); its slack, power and
wire length rows are release 1.1's, which this build's sign-off met within
the record's tolerance. A renewal of the slack rows with ``--only`` did not
finish within its 15-minute limit beside the release runs and was stopped.

``make handoff`` first stopped in the release build's clone at the top's
spare read-back, which took the netlist's declarations of the tie nets
(``wire spare_g0_hi;``) for spare cells missing from the list. The read-back
skips declarations since dc4d014, and passes on both levels' hand-off
netlists (648 spares in 54 groups, 360 in 30); with one spare removed from the
top's netlist it fails. ``make handoff`` then ran to
the end from the second checkout (with the manifest's description of the spare
lists added after dc4d014) and every read-back passed, the spare lists
included.

Margins and what is open
========================

Thinnest margins, each inside its target: top setup at SS +21.5 ps, hold at
FF +10.0 ps (partition) and +10.1 ps (top), flat hold at FF +8.3 ps across a
partition boundary, flat ``clk`` skew at SS 87.3 of 100 ps, and top clock
slew at TT 43.8 of 60 ps.

Open and weak points:

- The issue's aim of no trunk-fed driver above 62 ps at SS after routing is
  missed by one at the top, ``max_length5067`` (127.2 ps at its load, kept by
  the ECO). It is a repeater that the tree builder put on a long wire to one
  leaf, and the late-leaf balancing fed that leaf through it, so its wire,
  not its drive, sets the slew. A split or a repeater near the leaf would
  serve it; that is not written. The top's clock slew (43.8 ps) and the flat
  skew (87.3 ps) are both better than in release 1.1.
- The top's metal-only ECO has run on the first build's top only, where its
  sign-off failed on that database's own hold miss and on two items of the
  scratch set-up (levels, record). The path through ``eco/rtl.patch`` has not
  been run, and the ECO configurations have no rows in ``runs/signoff.csv``.
- The spare report is written for the frozen final database; on a patched
  database it fails the spares that the patch used.
- The spares' stuck-at faults can't be tested until an ECO uses them, so
  test coverage leaves them out.
- The top's trunk routing took about 2,560 s and 1,620 s for its two passes
  (from its log times), longer than the top's detailed routing (about
  1,990 s).

A concern from the first build was checked in a scratch probe. In a session
on the release 1.1 partition, ``odb::dbWirePathItr`` had appeared to return
7 of 11 segments of one net. The trunk routing and the manufacturability
report both read wires with it. On the first build's final databases, its
wire segments were compared with the DEF's, net by net: every segment of all
21,602 routed partition nets and all 496 top clock nets was returned, plus one
patch shape on 42 and 73 nets. The iterator leaves out the router's other
patches (``RECT`` in the DEF), which the trunk routing reads from the DEF
since da8b60a. So the manufacturability report counts no patch shape below
M5; patches are short pieces of metal at vias and pins.

The first build
===============

A fresh clone of cebbf86 ran ``make signoff`` with 8 threads from 02:10 to
07:23 on 28 December 2026, beside CI and scratch runs: total FAIL (3) in
18,775 s. ``carrier_gds``, ``signoff_carrier`` (SIGNOFF PASS, 29),
``top_gds``, ``reset_x``, ``clock_tree``, ``manufacturability`` and
``shares`` passed. ``signoff_top`` failed slack (hold, above) and record (cell
area 3,768.8 um2 against the recorded 3,694.1, tolerance 73.9 um2; the spares
add 70.1 um2). ``scan_shift`` failed because the simulation counted the spare
flops as scan flops off every chain; it skips the spare prefix since 1a86ee4.
``flat_timing`` failed hold at SS (-15.3 ps, the same endpoint). ``make
spares`` had not been written at cebbf86 and ran afterwards on the same
databases. The partition's record was renewed from this build and its
release run passed (9803cfe).
