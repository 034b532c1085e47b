==========================
Clock trunk routing pass
==========================

The manufacturability report asks that every trunk net, from the root to the
last buffer level, lie on M5 and above except for its pin stubs, the wires
and vias within 0.5 um of one of its own pins. Release 1.0 (run record
*Release 1.0 build*) has 254.2 um of trunk below M5 off the stubs in the
partition and 137.1 um at the top. This record covers the fourth attempt at
it: the trunk nets routed alone before the flow's detailed routing. It was
judged on copies of the global-routed databases (``5_1_grt.odb``) of the
third clean build, ff63de0, in scratch runs of 3 to 5 threads beside the
release build; the flow's ECO, timing and sign-off have not yet run on it.

Cause
=====

With every net in one detailed routing pass, the router joins neighbouring
pins of a trunk net on M2 to M4 where it is cheaper than two via stacks to
M5, and leaves M4 pieces where the global router removed overflow, although
the clock layer range is M5 up. The third attempt (trunk guides from a global
route without overflow iterations) still left 71.5 um after detailed routing:
the detailed router keeps to guides only by cost.

Probes
======

All figures are trunk wire below M5 off the pin stubs, measured by the
manufacturability report's own rule on the written database (partition,
``bnd_carrier``, 38 trunk nets; top, ``bnd_top``, 52 trunk nets).

.. list-table::
   :header-rows: 1

   * - Probe
     - Result
   * - Trunk nets alone: a global route of their own (M5 up, every other net
       set special for it) and a detailed route with the other nets'
       guides taken away, which the router then leaves alone
     - partition 4.96 um (M3 0.63, M4 4.33) and 14 vias on 10 nets, from
       254.2 um
   * - Then the flow's detailed routing of all nets on top of it
     - partition 26.20 um: the router ripped up and rerouted trunk nets. The
       router keeps a net whose wire is typed FIXED, so the trunk wires are
       encoded again as FIXED, shape for shape
   * - M3 and M4 blocked outside windows of 0.45 um around every trunk pin
     - partition 1.78 um on 6 nets, and after the flow's detailed routing of
       the FIXED trunk the same 1.78 um, with 0 violations (2,222 s at 5
       threads)
   * - Windows of 0.25 um on M3 and 0.15 um on M4
     - the trunk route kept 12 violations after 8 iterations; stopped
   * - A second and third pass for the nets that still stray, first with the
       same windows, then with the other nets' windows closed
     - partition 7 nets (2.77 um) after the first pass, 5 nets (2.58 um)
       after each further pass: the strays run between two windows of the
       same net that overlap
   * - Windows cut back to a 60 nm wall midway between overlapping pins
     - partition 3 nets (0.38 um) after the first pass, 2 nets (0.29 um)
       after three, both M5 jogs through M4 across blockage slabs 32 nm and
       176 nm tall; top 12 nets (14.03 um) after the first pass, and after
       three 12.95 um on 10 nets by the report, 11.98 um of it M2 between
       abutting leaf buffers, since M2 was open
   * - M2 blocked as well, and each blockage grown up and down to the next
       window, so that none is a thin slab
     - top 1 net (0.14 um) after the first pass and 1 net after three: one
       M4 jog of 0.19 um between two M5 tracks with its 2 vias, on
       ``clknet_3_2_0_clk_tree5067_regs``; the report gives the same
       0.19 um (2,886 um on M5 and above). 3,313 s for the three passes.
       Partition, first pass: 3 nets (0.38 um), the same three M4 jogs as
       with the 60 nm wall and M2 open (run stopped after the first pass)
   * - V4 blocked with M4's windows as well (partition, first pass)
     - the same three jogs, with their V4 vias inside the V4 blockage: the
       router makes these jogs through blockages it otherwise keeps.
       Not kept

What landed
===========

``flow/scripts/trunk_route.tcl`` runs before the flow's detailed routing at
both levels (``PRE_DETAIL_ROUTE_TCL``, windows set in each level's
``route.mk``). It finds the trunk nets (clock nets with a buffer or inverter
among their loads), sets every other net aside, routes the trunk globally on
M5 to the top clock layer and then in detail with M2 to M4 blocked outside
the cut windows, for up to three passes, encodes the trunk wires again as
FIXED (and checks that the shapes are unchanged), and gives the other nets
their guides back. It prints each stray shape of each pass. A trunk pass
costs about one whole-die detailed routing sweep, 10 to 20 minutes each at
the top with 5 threads beside other runs.

Open
====

On the landed version at the top, the trunk's three passes were followed by
the flow's detailed routing of all 25,021 nets over the fixed trunk (5
threads, 2,763 s): 0 violations after the last iteration (8,605 after the
first, against 8,402 in the third clean build), the trunk unchanged at
0.19 um below M5 and 2,886 um on M5 and above, all 52 trunk wires still
FIXED, nothing on the reserved M7 tracks and padding met, by the
manufacturability report on the written database. The partition's second
and third passes were not run with the landed version. The remaining strays are
M5 jogs of 0.1 to 0.2 um through M4 (two V4 vias each), placed inside the
blockages; why the router allows them there is not known. The figures of release 1.0 do not come from this flow;
the next clean build judges the trunk, the clock skew (the flat ``clk`` skew
met its target by 0.4 ps at SS in release 1.0, and trunk wire moved from M4
to M5 and M6 changes the tree's delays) and DRC.
