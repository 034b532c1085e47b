==========================================
First routed top level and whole sign-off
==========================================

``make top-gds TOP_NUM_CORES=8`` at commit e20c9b6 built the top from the
routed partition's views: the views in three single-corner sessions, then
placement, clock tree, global and detailed route, the ECO, fill and GDS. The
top's synthesis and floorplan were kept, because the partition's abstract was
unchanged.

Clock tree
==========

The partition's routed view gives 209.6 to 262.5 ps of register insertion at
SS (mean 238.3). The spine brings the clock to the four partition pins at
184.5 ps, and eight delay stages move the top's own registers to a mean of
431.5 ps against 422.8 ps for the partitions' registers. Two earlier trials on
views from the partition's clock tree showed why the spine was changed:

.. list-table::
   :header-rows: 1

   * - Partition feed
     - Pin arrival (ps, SS)
     - Worst clock-buffer input slew (ps, SS)
   * - one net from the clock input to four buffers
     - 191.0
     - 340.3
   * - spine, repeaters every 50 um, a node at every branch
     - 250.8
     - not measured
   * - spine, repeaters every 80 um, single pins fed straight from the node
     - 184.6
     - 135.8

Hold repair after the tree added 258 buffers ahead of the three SRAMs and
1,020 elsewhere.

Routing and ECO
===============

Global routing had no overflow (11.7% of M2 to M7 used), and the detailed
router reached 0 violations. The ECO found setup at +3.7 ps, hold at +1.6 ps
(FF) and -0.6 ps (SS), and 124 drivers of slow nets. It added 10 hold buffers,
upsized 113 drivers and routed the block again:

.. code-block:: text

   ECO: before, setup 3.7 ps (slow), hold 1.6 ps (fast) -0.6 ps (slow)
   ECO: 10 hold buffers
   ECO: 113 drivers of slow nets upsized
   ECO: after, setup 19.4 ps (slow), hold 1.7 ps (fast) 22.1 ps (slow)

These use the flow SDC, which leaves ``scan_en`` free.

Sign-off
========

``signoff run signoff/bnd_top.toml -j 7`` took about 37 minutes, most of it
in the DRC deck. Timing, equivalence with the synthesized netlist, the
gate-level bench, placement, macros, grid, routing, LVS, power (149.7 mW),
coverage, mutants and goals passed. The crossings check then listed 35 AHB
crossings with no entry; with synchroniser, reset and qualified entries for
them (``--only crossings``) it passes. These stay open:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - clocks
     - clock slew at TT up to 157.6 ps on 1,274 of 4,271 register clock pins
       (limit 60 ps), behind the ingress buffer's clock-gate copies; port
       register skew 64.2 ps at SS (limit 55.6 ps)
   * - ir
     - 2.11% (VDD) and 2.26% (VSS) at ``u_carrier3``, against 2%
   * - drc
     - 856 ``M6.W.2`` and 456 ``V8.S.1-2`` in the power grid's via stacks
   * - rtl
     - synthesis recodes the AHB slave state machine, so 80 registers that
       depend on it are not matched to the RTL
   * - electrical
     - one scan input at 333 ps of slew (limit 320 ps)
   * - levels
     - the partition's own run is OPEN on its clock slew

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (``make flat-timing``)
     - pass: setup +10.1 ps at SS, hold +1.7 ps at FF in ``func``;
       ``shift`` +416.6 ps / +1.7 ps
   * - flat clock tree (``make clock-tree``)
     - fail: ``clk`` skew 108.1 ps at SS (85.3 ps at FF) against 100 ps;
       insertion 497.3 ps against 600 ps
   * - scan shift simulation (``make scansim``)
     - pass: 4 partition chains and all 20 top chains, no mismatch
   * - four-state reset check on the final netlists (``make xreset-netlist``)
     - pass: no unknown control output at either level
   * - manufacturability (``make manufacturability``)
     - fail: reserved M7 tracks free (0 shapes on 1,013 tracks) and padding
       kept at both levels, but 82.1 um (partition) and 274.7 um (top) of
       clock trunk on M4 beyond the pin stubs
   * - shares (``make shares``)
     - pass: SLVT 15.6% and 18.6%, utilization 55.1% and 75.1%, IR sum
       2.90% against 3%

Every figure that rests on the SRAMs' typical-only views is an estimate.

A second, recording run of the top failed its slack check by up to 4.8 ns.
The cause was not in the design: the ``build`` link had been committed, so a
CI run on a fresh clone worked in this tree's build folder and wrote the
partition's slow view again from the placed partition, without parasitics
(register insertion up to 4.6 ns). The link is no longer tracked, the views
were written again from the routed partition (byte for byte the ones the top
was built with), and ``signoff run --only slack`` then passed all 36 items.
The recording run's figures were not kept, so ``runs/signoff.csv`` has no row
for the top yet.
