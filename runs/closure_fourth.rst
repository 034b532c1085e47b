=======================================================
Closure runs, fourth clean build: clock trunk routing
=======================================================

Release 1.0 (run record *Release 1.0 build*) gave SIGNOFF PASS at both levels
and failed one own check, the manufacturability report, on clock trunk below
M5 (254.2 um in the partition, 137.1 um at the top). This record covers the
``make signoff`` from a clean checkout of 021d10b, the first clean build with
the trunk routing pass (run record *Clock trunk routing pass*), the two faults
that it found, their fixes, and the scratch runs that judged the fixes.

The clean build
===============

A fresh clone of 021d10b in a cache folder ran ``make signoff`` with 8
threads from 11:01 to 15:42 (16,829 s), nothing changed in the clone during
the run. From ``build/signoff/make_signoff.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - ``carrier_gds``
     - PASS
     - 5,430 s
   * - ``signoff_carrier``
     - FAIL (routing, drc, lvs)
     - 1,985 s
   * - ``top_gds``
     - PASS
     - 8,925 s
   * - ``signoff_top``
     - FAIL (routing, drc, lvs, levels, record)
     - 1,991 s
   * - ``scan_shift``, ``reset_x``, ``flat_timing``, ``clock_tree``
     - PASS
     - 146, 110, 105, 91 s
   * - ``manufacturability``
     - FAIL (clock trunk at both levels)
     - 28 s
   * - ``shares``
     - PASS
     - 3 s

The trunk passes took 949 s and 1,087 s in the partition (3 nets strayed
after the first, none after the second; the third had nothing to route), and
2,574 s and 690 s at the top (2 nets, 0.19 um, after the first; none after
the second). After the flow's detailed routing, which ended with 0
violations at both levels, the manufacturability report on
``5_route_drt.odb`` reads 0.00 um below M5 off the stubs at both levels
(2,123.8 um on M5 and above in the partition, 2,830.1 um at the top) and
passes as a whole at both.

Faults found
============

Patches of the FIXED trunk at the origin. Sign-off's routing, DRC and LVS
checks failed at both levels on the trunk nets only: min-area markers on M2
to M5 (494 in the partition, 227 at the top), V1 enclosure markers (111 and
209) and database shapes at (0, 0) that the GDS lacks (587 and 264). The
re-encoding of the trunk wires as FIXED had lost the position of every
router patch (run record *Clock trunk routing pass*). The top's levels check
failed on the partition's FAIL. Fix da8b60a: the patches are read from a DEF
of the block and compared again after the re-encoding.

The ECO routed trunk nets again. The manufacturability report on the final
databases reads 1.51 um of M4 on one net in the partition and 17.62 um (M2
1.01, M3 9.21, M4 7.41) with 39 vias on six nets at the top
(``clknet_1_0_0_clk_tree5095_regs``, ``clknet_1_0_1_clk_tree5095_regs``,
``clknet_0_clk_tree5095``, ``clknet_3_3_0_clk_tree5095_regs`` and two more).
The ECO upsizes the drivers of slow nets (62 ps on a clock net at the slow
corner); a new master moves the cell's input pin, so the ECO removes the
wires of the trunk net that feeds it and routes that net again without the
trunk's layer rules (in the partition ``clkbuf_sram_4``, BUFx8 to BUFx10, at
66.2 ps). Fix 657aa21: a slow clock driver fed by a trunk net keeps its size,
and the ECO prints it; sign-off's clock slew check judges it.

The top's recorded setup slack. The record check failed on the top's
``setup_slack_ns``, 29.3 ps against the recorded 6.4 ps (the tolerance is 2%
of the period, 22.2 ps). ``signoff run signoff/bnd_top.toml --only slack
--record`` on this build renewed the top's slack figures in
``runs/signoff.csv`` (setup 0.029275 ns, hold 0.004663 ns).

Figures of the clean build
==========================

From the sign-off runs (``report.json``), TNS 0 everywhere; release 1.0 in
brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bnd_carrier``
     - ``bnd_top``
   * - Setup, ``func``, SS / TT / FF (ps)
     - +34.8 / +61.8 / +75.6 (+27.5 / +55.0 / +68.5)
     - +29.3 / +136.9 / +196.9 (+21.2 / +125.8 / +177.8)
   * - Setup, ``shift``, SS / TT / FF (ns)
     - +5.755 / +5.807 / +5.835
     - +0.502 / +0.636 / +0.702
   * - Hold, SS / TT / FF (ps)
     - +29.4 / +17.1 / +10.0 (+28.6 / +17.5 / +9.9)
     - +14.3 / +15.2 / +4.7 (+26.9 / +19.2 / +5.0)
   * - Clock skew, port register skew (ps)
     - 44.7, 29.5
     - 60.6, 36.1
   * - Clock slew at TT (ps, limit 60)
     - 40.5
     - 44.3
   * - Placed cells, utilization
     - 20,905, 55.2%
     - 24,226, 74.6%; 93,934 logic cells over all levels
   * - Static IR drop
     - 0.84%
     - 1.89%

Own checks: flat ``func`` setup +23.2 ps at SS and +185.1 ps at FF, hold
+14.3 and +9.4 ps; flat ``clk`` skew 82.0 ps at SS and 59.8 ps at FF (target
100; release 1.0: 99.6 and 70.1), insertion 469.7 and 306.2 ps (target 600);
the scan shift simulation and the reset check on both netlists pass; shares
pass. The clock skew came down with the trunk on M5 and M6 in place of M4
hops.

Scratch runs of the fixes
=========================

Partition, da8b60a, from global routing on. A clone of da8b60a holding this
build's partition up to the clock tree (same content, so the stages before
global routing were not run again) ran ``make carrier-gds`` with 6 threads
and then a whole ``signoff run signoff/bnd_carrier.toml``, beside the clean
build: the trunk passes gave the same strays and the same 0.00 um, the
patch comparison held, the ECO kept ``clkbuf_sram_4`` (66.2 ps at the slow
corner) and made 11 hold buffers and two data upsizes, and the
manufacturability report on ``6_final.odb`` passes with 0.00 um below M5.
Sign-off: SIGNOFF PASS ``bnd_carrier``, 29 checks passed (routing, DRC with 0
violations in 38 of 190 windows, LVS), setup +35.8 / +61.8 / +75.3 ps, hold
+29.4 / +17.1 / +10.0 ps, clock slew 40.5 ps at TT. This is not a clean
build, and the top was not built on it.

Top ECO, 657aa21 (the same ``eco.tcl`` as da8b60a), on this build's
``5_route_drt.odb``, in a scratch clone with 6 threads, then the final
stages with 8: the ECO kept 10 slow clock drivers fed by trunk nets, at 66.5
to 107.1 ps at their loads at the slow corner (``clkbuf_2_1_0_clk_tree5095``,
``clkbuf_3_2_0_clk_tree5095_regs`` and eight more trunk buffers, and
``clkbuf_sram_0``), upsized 103 and then 73 other drivers, made 17 hold
buffers, and ended at setup +10.7 ps (slow) and hold +10.1 ps (fast) by its
own timing, against +19.1 and +10.3 ps in the clean build. The
manufacturability report on its ``5_route.odb`` reads 0.00 um below M5 at
the top and passes. Sign-off's slack, clocks and electrical checks alone on
its final database pass (``--only``, SIGNOFF PARTIAL): setup +17.9 / +123.4 /
+183.1 ps at SS / TT / FF, hold +19.0 / +15.5 / +2.2 ps, clock slew 44.3 ps at
TT, clock skew 75.1 ps, port register skew 38.1 ps. With the partition of
the scratch da8b60a build, the flat checks pass: ``func`` setup +9.4 ps at SS
and +171.9 ps at FF, hold +19.0 and +6.8 ps; flat ``clk`` skew 97.7 ps at SS
(target 100) and 63.2 ps at FF, insertion 486.3 and 311.5 ps. The kept
trunk buffers cost 15.7 ps of flat skew at SS against the clean build's
82.0 ps, and the top's FF hold margin is 2.2 ps. Routing, DRC and LVS were
not run on it.

Open
====

A clean ``make signoff`` of da8b60a or later, which judges the top with both
fixes: the trunk after its ECO, the slow trunk buffers that the ECO now
keeps (2.3 ps of flat skew margin at SS and 2.2 ps of FF hold in the scratch
run), DRC and LVS, and the record. Sizing those buffers before the trunk is
routed, from global-route parasitics at the slow corner, would let the ECO
find them fast enough; it has not been written or tried. On the clean
build's routed top, global-route parasitics (``estimate_parasitics
-global_routing``, the platform's wire RC, slow corner) put all ten at 70.5
to 148.7 ps at their loads, above the ECO's 62 ps and above the extracted
66.5 to 107.1 ps, so such a step would find each of them. The manufacturability row
stays in ``signoff/pending`` until then. ``make handoff`` ran after
``make signoff`` in the clone; its views come from this failing build and are
not a release.

The clean build of afc2f67 that followed is in the run record *Release 1.1
build: fifth clean build, signed off*.
