====
Runs
====

One row for each run that decided something. WNS, TNS and hold are at the
slow corner in ``func`` unless marked; placement figures use ideal clocks, and
every figure uses the macros' typical-only views, so they are estimates.
Routed rows give sign-off's figures where a whole sign-off run was made. Overflow is the global
placer's routing estimate (tiles over capacity). Area is utilization: cells,
taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps, SS / FF)
     - Overflow
     - DRC
     - Area
   * - :doc:`place_first`
     - 9f44bd8
     - ``bnd_carrier``
     - global placement and repair
     - +3.7
     - 0
     - +12.9 / +0.4
     - 1,472 tiles (2.67%)
     - not run
     - 54.3% of 177.6 x 94.8 um
   * - :doc:`place_first`
     - 5edd6f9
     - ``bnd_top``
     - global placement and repair
     - +97.2
     - 0
     - +12.8 / +0.2
     - 2,050 tiles (0.62%)
     - not run
     - 74.9% of 256.5 x 410.4 um
   * - :doc:`cts_first`
     - 87dd979
     - ``bnd_carrier``
     - clock tree and repair
     - +26.2
     - 0
     - +26.0 / +10.3
     - not measured
     - not run
     - 54.9%
   * - :doc:`scan_first`
     - e0c7e44
     - ``bnd_carrier``
     - clock tree, chains by placement order
     - +20.8
     - 0
     - +10.3 / +4.5
     - not measured
     - not run
     - 56.0%
   * - :doc:`scan_first`
     - e0c7e44
     - ``bnd_carrier``
     - clock tree, chains by clock leaf
     - +20.1
     - 0
     - +17.7 / +4.5
     - not measured
     - not run
     - 55.1%
   * - :doc:`route_first`
     - b68746f
     - ``bnd_carrier``
     - detailed route, ECO (database written after extraction)
     - +9.3
     - 0
     - +21.3 / +5.8
     - 0 (global route)
     - 8,451 (patches lost)
     - 55.1%
   * - :doc:`route_first`
     - e20c9b6
     - ``bnd_carrier``
     - detailed route, ECO, GDS, whole sign-off
     - +12.0
     - 0
     - +18.9 / +6.2
     - 0 (global route)
     - 0 (38 of 190 windows)
     - 55.1%
   * - :doc:`top_first`
     - e20c9b6
     - ``bnd_top``
     - detailed route, ECO, GDS, whole sign-off
     - +6.3
     - 0
     - +22.1 / +1.7
     - 0 (global route)
     - 1,312 (219 of 1,092 windows)
     - 75.1%
   * - :doc:`release_first`
     - 2af13ba
     - ``bnd_carrier``
     - ``make signoff`` from a clean checkout, whole sign-off
     - -3.8
     - -3.8
     - +19.6 / -8.7
     - 0 (global route)
     - 0 (38 of 190 windows)
     - 55.1%
   * - :doc:`release_first`
     - 2af13ba
     - ``bnd_top``
     - ``make signoff`` from a clean checkout, whole sign-off
     - +8.2
     - 0
     - -0.2 / +1.2
     - 0 (global route)
     - 0 (219 of 1,092 windows)
     - 74.5%
   * - :doc:`release_first`
     - 54938fa
     - ``bnd_carrier``
     - two ECO rounds, scan input buffers (working tree, 6 threads)
     - +13.3
     - 0
     - +8.5 at the worst corner
     - not measured
     - not run
     - not measured
   * - :doc:`closure_first`
     - b539a0b
     - ``bnd_carrier``
     - ``make signoff`` from a clean checkout, whole sign-off
     - +23.4
     - 0
     - +25.6 / +10.1
     - 0 (global route)
     - 0 (38 of 190 windows)
     - 55.2%
   * - :doc:`closure_first`
     - b539a0b
     - ``bnd_top``
     - ``make signoff`` from a clean checkout, whole sign-off
     - +6.4
     - 0
     - +18.3 / +9.5
     - 0 (global route)
     - 0 (219 of 1,092 windows)
     - 74.6%
   * - :doc:`closure_second`
     - 2517f2e
     - ``bnd_top``
     - IR check alone, new grid put into the routed top of b539a0b (scratch)
     - not run
     - not run
     - not run
     - not run
     - not run
     - IR 1.89% ``VDD`` / 1.78% ``VSS``
   * - :doc:`closure_second`
     - dd28a6b (pending from 33bc608)
     - ``bnd_carrier``
     - ``make signoff`` from a clean checkout, whole sign-off run again
     - +27.5
     - 0
     - +28.6 / +9.9
     - 0 (global route)
     - 0 (sampled windows)
     - 55.2%
   * - :doc:`closure_second`
     - dd28a6b (pending from b56b763)
     - ``bnd_top``
     - ``make signoff`` from a clean checkout, whole sign-off run again
     - +13.8
     - 0
     - +23.8 / +9.5
     - 0 (global route)
     - 64 (M6.AUX.3, 219 of 1,092 windows)
     - 74.6%
   * - :doc:`closure_third`
     - 73fd971 (in a scratch clone)
     - ``bnd_top``
     - clock tree and global route with the far-leaf feed, on the partition of dd28a6b
     - +27.6 (global route)
     - 0
     - +10.3 (worst of SS and FF)
     - 0 (global route)
     - not run
     - 74.6%
   * - :doc:`closure_third`
     - ff63de0
     - ``bnd_carrier``
     - ``make signoff`` from a clean checkout, whole sign-off
     - +27.5
     - 0
     - +28.6 / +9.9
     - 0 (global route)
     - 0 (38 of 190 windows)
     - 55.2%
   * - :doc:`closure_third`
     - ff63de0
     - ``bnd_top``
     - ``make signoff`` from a clean checkout, whole sign-off
     - +21.2
     - 0
     - +26.9 / +5.0
     - 0 (global route)
     - 0 (219 of 1,092 windows)
     - 74.6%
   * - :doc:`release_1_0`
     - 6e75da4
     - ``bnd_carrier``
     - release 1.0: ``make signoff`` and ``make handoff`` from a clean checkout, whole sign-off
     - +27.5
     - 0
     - +28.6 / +9.9
     - 0 (global route)
     - 0 (38 of 190 windows)
     - 55.2%
   * - :doc:`release_1_0`
     - 6e75da4
     - ``bnd_top``
     - release 1.0: ``make signoff`` and ``make handoff`` from a clean checkout, whole sign-off
     - +21.2
     - 0
     - +26.9 / +5.0
     - 0 (global route)
     - 0 (219 of 1,092 windows)
     - 74.6%
   * - :doc:`trunk_routing`
     - 139a89c (scratch, on the global-routed database of ff63de0)
     - ``bnd_top``
     - trunk routing pass alone, three passes; clock trunk below M5 off the stubs 0.19 um (was 137.1)
     - not measured
     - not measured
     - not measured
     - 0 (trunk global route)
     - not run
     - 74.6%
   * - :doc:`trunk_routing`
     - earlier version (scratch, on the global-routed database of ff63de0)
     - ``bnd_carrier``
     - trunk routing pass alone, M2 open; clock trunk below M5 off the stubs 0.29 um (was 254.2)
     - not measured
     - not measured
     - not measured
     - 0 (trunk global route)
     - not run
     - 55.2%
   * - :doc:`closure_fourth`
     - 021d10b
     - ``bnd_carrier``
     - ``make signoff`` from a clean checkout, whole sign-off (FAIL: trunk patches); trunk below M5 off the stubs 0.00 um after detailed routing, 1.51 um after the ECO
     - +34.8
     - 0
     - +29.4 / +10.0
     - 0 (global route)
     - 111 (V1 enclosure, trunk patches)
     - 55.2%
   * - :doc:`closure_fourth`
     - 021d10b
     - ``bnd_top``
     - ``make signoff`` from a clean checkout, whole sign-off (FAIL: trunk patches, levels, record); trunk below M5 off the stubs 0.00 um after detailed routing, 17.62 um after the ECO; flat ``clk`` skew 82.0 ps SS
     - +29.3
     - 0
     - +14.3 / +4.7
     - 0 (global route)
     - 209 (V1 enclosure, trunk patches)
     - 74.6%
   * - :doc:`closure_fourth`
     - da8b60a (scratch, from global routing, on the partition of the clean build of 021d10b)
     - ``bnd_carrier``
     - ``make carrier-gds`` and whole sign-off: SIGNOFF PASS; trunk below M5 off the stubs 0.00 um
     - +35.8
     - 0
     - +29.4 / +10.0
     - 0 (global route)
     - 0 (38 of 190 windows)
     - 55.2%
   * - :doc:`closure_fourth`
     - 657aa21 ECO (scratch, on the routed top of the clean build of 021d10b)
     - ``bnd_top``
     - ECO keeping 10 trunk-fed clock drivers, final stages, sign-off's slack, clocks and electrical alone; trunk below M5 off the stubs 0.00 um; flat ``clk`` skew 97.7 ps SS
     - +17.9
     - 0
     - +19.0 / +2.2
     - 0 (global route)
     - not run
     - 74.6%
   * - :doc:`release_1_1`
     - afc2f67
     - ``bnd_carrier``
     - ``make signoff`` from a clean checkout, whole sign-off: SIGNOFF PASS, and SIGNOFF PASS with ``--release``; trunk below M5 off the stubs 0.00 um on the final database
     - +35.8
     - 0
     - +29.4 / +10.0
     - 0 (global route)
     - 0 (38 of 190 windows)
     - 55.2%
   * - :doc:`release_1_1`
     - afc2f67
     - ``bnd_top``
     - ``make signoff`` from a clean checkout, whole sign-off: SIGNOFF PASS, and SIGNOFF PASS with ``--release``; every own check passes; trunk below M5 off the stubs 0.00 um; flat ``clk`` skew 93.5 ps SS
     - +8.8
     - 0
     - +21.9 / +9.9
     - 0 (global route)
     - 0 (219 of 1,092 windows)
     - 74.6%
   * - :doc:`release_1_2`
     - cebbf86
     - ``bnd_carrier``
     - ``make signoff`` from a clean checkout with 30 spare groups and sized trunk-fed clock buffers, whole sign-off: SIGNOFF PASS, and SIGNOFF PASS with ``--release`` after the record was renewed; no slow trunk-fed driver left
     - +31.3
     - 0
     - +29.3 / +10.0
     - 0 (global route)
     - 0 (drc pass)
     - 55.4%
   * - :doc:`release_1_2`
     - 88d1e22 ECO (scratch, on the routed partition of the clean build of cebbf86)
     - ``bnd_carrier_eco``
     - metal-only ECO trial, one gate's loads moved onto a spare NAND2: 4 nets rerouted, no other wire moved; SIGNOFF PASS, frozen base layers, placement, logic, pins and outline
     - +31.3
     - 0
     - +29.3 / +10.0
     - not run
     - 0 (drc pass)
     - 55.4%
   * - :doc:`release_1_2`
     - cebbf86
     - ``bnd_top``
     - ``make signoff`` from a clean checkout with 54 spare groups and sized trunk-fed clock buffers, whole sign-off: SIGNOFF FAIL on slack alone (hold, one scan input endpoint, after the ECO's second round); one slow trunk-fed driver kept (five in release 1.1)
     - +21.4
     - 0
     - -2.6 / 2.8
     - 0 (global route)
     - 0 (drc pass)
     - 74.7%
   * - :doc:`release_1_2`
     - 9fcf75e
     - ``bnd_carrier``
     - release build: ``make signoff`` from a clean checkout, whole sign-off: SIGNOFF PASS; final DEF equal to the first build's
     - +31.3
     - 0
     - +29.3 / +10.0
     - 0 (global route)
     - 0 (drc pass)
     - 55.4%
   * - :doc:`release_1_2`
     - 9fcf75e
     - ``bnd_top``
     - release build: ``make signoff`` from a clean checkout, whole sign-off: SIGNOFF PASS; the ECO's hold-only third round added 6 buffers; every own check passes, flat ``clk`` skew 87.3 ps SS
     - +21.5
     - 0
     - +14.7 / +10.1
     - 0 (global route)
     - 0 (drc pass)
     - 74.7%
   * - :doc:`release_1_2`
     - c300d58 ECO (scratch, on the release build's partition)
     - ``bnd_carrier_eco``
     - metal-only ECO trial, uninterrupted ``make carrier-metal-eco-trial``: 4 nets rerouted, no other wire moved; SIGNOFF PASS
     - +31.3
     - 0
     - +29.3 / +10.0
     - not run
     - 0 (drc pass)
     - 55.4%
   * - :doc:`release_1_2`
     - 1a86ee4 ECO (scratch, on the first build's top)
     - ``bnd_top_eco``
     - metal-only ECO trial: 4 nets rerouted, no other wire moved; SIGNOFF FAIL on the start database's hold miss, and on levels and record in the scratch set-up; frozen, equiv, rtl, gatesim, drc, lvs pass
     - +21.4
     - 0
     - -2.6 / +2.8
     - not run
     - 0 (drc pass)
     - 74.7%
   * - :doc:`release_1_3`
     - 7eb312b ECO (scratch, on release 1.2's release build)
     - ``bnd_top_eco``
     - release 1.3's change (``ID`` version 2, ``STATUS.DRAIN_DROPPED``) on 14 spares: 32 nets changed, no other; whole sign-off with ``--record``: SIGNOFF PASS, 30 checks; every own check on the patched top passes
     - +21.4
     - 0
     - +14.7 / +10.1
     - not run
     - 0 (drc pass)
     - 74.7%
   * - :doc:`release_1_3`
     - 78c9c87
     - ``bnd_carrier``
     - release build: ``make signoff`` from a clean checkout, equal to release 1.2's partition; SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - +31.3
     - 0
     - +29.3 / +10.0
     - 0 (global route)
     - 0 (drc pass)
     - 55.4%
   * - :doc:`release_1_3`
     - 78c9c87
     - ``bnd_top``
     - release build, release 1.2's top rebuilt equal to it; SIGNOFF PASS, 31 checks
     - +21.5
     - 0
     - +14.7 / +10.1
     - 0 (global route)
     - 0 (drc pass)
     - 74.7%
   * - :doc:`release_1_3`
     - 78c9c87 ECO
     - ``bnd_top_eco``
     - release build: the ECO stage beside the top's sign-off, 32 nets changed, no other; SIGNOFF PASS, 32 checks, and SIGNOFF PASS with ``--release``; every own check passes; ``make handoff-eco`` passes (11 masks, base layers unchanged)
     - +21.4
     - 0
     - +14.7 / +10.1
     - not run
     - 0 (drc pass)
     - 74.7%
   * - :doc:`drr_scan_en`
     - 454e07a
     - ``bnd_top``
     - first layout from ``rtl/`` (made at ed8b24f); ``make signoff``: SIGNOFF PASS, 31 checks, both levels; the reset check failed on the top's netlist (surplus bits unknown through reset)
     - +6.8
     - 0
     - not kept / +10.1
     - 0 (global route)
     - 0 (drc pass)
     - 74.7%
   * - :doc:`drr_scan_en`
     - 282bd70
     - ``bnd_top``
     - layout again from synthesis after the rebuild engine's reset change; ``make signoff``: SIGNOFF FAIL (routing, lvs, parasitics: ``clk`` and ``clk_tree5134`` without a wire after the ECO; drc: one M2.S.6 marker at a trunk stub)
     - +5.3
     - 0
     - +18.5 / +10.1
     - 0 (global route)
     - 1 (M2.S.6)
     - 74.6%
   * - :doc:`drr_scan_en`
     - 4c52754
     - ``bnd_carrier``
     - layout made at ed8b24f; ``make signoff``: SIGNOFF PASS, 29 checks
     - +39.0
     - 0
     - +26.9 / +10.1
     - 0 (global route)
     - 0 (drc pass)
     - 55.6%
   * - :doc:`drr_scan_en`
     - 4c52754
     - ``bnd_top``
     - 282bd70's layout with the route mend; ``make signoff``: SIGNOFF PASS, 31 checks; every own check passes
     - +4.6
     - 0
     - +18.5 / +10.3
     - 0 (global route)
     - 0 (drc pass)
     - 74.6%
