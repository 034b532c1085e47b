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

Passes in sessions of their own
===============================

All passes above ran in one OpenROAD session, and the later passes did not
do what they were set up for. The three jogs that the first pass leaves in
the partition, and the one at the top, each lie wholly inside the pin window
of another trunk net, which the first pass leaves open for that net (checked
against the windows of all trunk pins, cut as in the pass). The second pass,
with only the stray nets' windows open, put its jog at the top inside such a
window again, with 0 violations. A fresh session given the second pass's
blockages over the same fixed trunk reported 4,757 markers after its first
iteration (spacing, end-of-line and keep-out on M2 to M4, between the fixed
wires and blockages that came within 20 nm of them). The detailed router
reads the design at its first run in a session and then only updates it:
the blockages that a later pass made were not seen by it, nor was the
removal of the first pass's blockages, which the flow's own detailed routing
in the same session would then have met as well (a clean build of ad3f6fa,
started with the hook in the detailed routing session, was stopped before
that point; see below).

Since 021d10b each pass is a session of its own (``TRUNK_PASS`` 1 to 3 on a
copy of the global-routed database), and the fixed nets' wires keep 60 nm to
the blockages of a later pass: more than the M4 spacing, end-of-line and
keep-out distances (24, 40 and 48 nm), and too little for another wire to
pass beside them.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Partition, clean build of 021d10b (8 threads), first pass
     - the same three jogs (0.38 um on 3 nets), 0 violations, 949 s
   * - Second pass, own session, the three nets around 35 fixed ones
     - 3 violations (two M5 shorts, one V5 cut spacing) after the first
       iteration, 0 after the second; no stray: 0 um below M5 off the pin
       windows; 1,087 s. The third pass had nothing to route

After the flow's detailed routing the partition's trunk still had 0.00 um
below M5 off the stubs (2,123.8 um on M5 and above, by the manufacturability
report on ``5_route_drt.odb``); after the ECO it had 1.51 um of M4 and 7 vias
on one net, ``clknet_1_1_0_clk_tree2991_regs``. The ECO had upsized
``clkbuf_sram_4`` (BUFx8 to BUFx10), a load of that trunk net, because its
SRAM clock net read 66.2 ps at the slow corner against the ECO's 62 ps
threshold; the new master moved the cell's input pin, so the ECO removed the
trunk net's wires and its own routing routed the net again without the
trunk's layer rules. Since 657aa21 the ECO keeps the size of a slow clock
driver that a trunk net feeds and prints it. On a scratch copy of the same
``5_route_drt.odb`` (4 threads) the ECO then kept ``clkbuf_sram_4``, made
the same 11 hold buffers and two data upsizes, routed with 0 violations, and
left setup +23.4 ps (slow) and hold +10.0 ps (fast), as in the clean build;
the manufacturability report on its ``5_route.odb`` reads 0.00 um below M5
and passes. With the BUFx8 kept, the SRAM's clock pins read 45.2 ps at the
typical corner (OpenSTA with the ECO's extraction, scratch), against the
sign-off's 60 ps at clock pins.

The partition's sign-off in that build failed routing, DRC and LVS on the
trunk nets: 494 min-area markers on M2 to M5 (``clk``, ``clk_tree2991``,
``clknet_0_clk_tree2991`` and the other trunk nets), 111 V1 enclosure
markers, and 587 shapes of the database at the origin missing from the GDS.
The re-encoding as FIXED had read each patch (the router's ``RECT``
extensions for minimum area and enclosure) from the wire's shape at the
patch's position, which reads as an empty box, so every patch went to the
origin; the shape comparison after the re-encoding walks paths and vias and
never sees patches, and the detailed router does not check fixed wires, so
neither stopped it. The scratch runs above had the same fault. Since
da8b60a the patches come from a DEF of the block, which writes them in the
wire's order, and a second DEF after the re-encoding must give the same
patches for every trunk net. On the partition's ``5_route_drt.odb`` of
ff63de0 (trunk nets ROUTED, 527 patches) the re-encoding kept all 527, and
the comparison reported a difference when one expected patch was changed.

A first clean build of 543fc4f stopped at the partition's
detailed routing: ORFS sources a ``PRE_DETAIL_ROUTE_TCL`` hook inside a
procedure, and the script's procedures read variables that were then local
(the scratch runs had sourced it at the top level). ad3f6fa declared them
global; 021d10b then moved the passes out of the hook altogether.

What landed
===========

``flow/scripts/trunk_route.tcl`` runs after the flow's global routing at
both levels, three times, each in a session of its own, from the project's
Makefile (``trunk_route`` in ``Makefile``; windows set in each level's
``route.mk``). The first pass finds the trunk nets (clock nets with a buffer
or inverter among their loads), sets every other net aside, routes the trunk
globally on M5 to the top clock layer and then in detail with M2 to M4
blocked outside the cut pin windows. A net that strays below M5 beyond its
own windows loses its wire; the next pass routes it around the fixed others,
with only its own windows open. Each pass encodes every trunk wire again as
FIXED (and checks that the shapes and the patches are unchanged), gives the other nets their
guides back and writes the database; the third keeps what it routed. On a
failure the global-routed database is removed, so that detailed routing
never starts without the trunk. A pass costs about one whole-die detailed
routing sweep: 949 and 1,087 s in the partition at 8 threads.

Open
====

The clean build of 021d10b (run record *Closure runs, fourth clean build*)
left 0.00 um below M5 off the stubs at both levels after the flow's detailed
routing; its ECO and its patches then failed as described above. The fixes
657aa21 and da8b60a were judged in scratch runs first: the partition from
global routing to a whole sign-off run (SIGNOFF PASS, 0.00 um below M5) and
the top's ECO on that build's routed database. The clean build of afc2f67
(run record *Release 1.1 build: fifth clean build, signed off*) then left
0.00 um below M5 off the stubs on the final databases of both levels, and
the manufacturability report passed in it.
