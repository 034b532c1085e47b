=====================================================================
Open DRR visits, scan_en timed in shift, and a layout from ``rtl/``
=====================================================================

Two faults of the signed-off design were repaired together, and both levels
were laid out again from ``rtl/``, which since e17cd4e also carries release
1.3's register change (``ID`` version 2, ``STATUS.DRAIN_DROPPED``):

- ``carrier_sched`` (3c5e167): a class that the pointer passed under a
  marker or during a flush kept its ``credited`` bit and lost a whole DRR
  round on the pointer's return. It now keeps its open visit: on the return
  it grants while the head fits the kept deficit, and a head that does not
  fit starts a new visit with the quantum at once (specification, *Epoch
  tracker*).
- ``scan_en`` (ed8b24f, f431eb0): no mode timed it, since every SDC held it
  at a constant. The ``shift`` constraints now time it as data, with its
  3 ns budget against ``clk`` and against ``hclk`` at the top and the 4 ns
  of the partition's scan ports in the partition, to every scan flop's SE
  pin and every clock gate's test enable.

This record covers the bench cases and their failing runs, the first layout
and sign-off, the reset check that failed on that top's netlist, its repair,
the top's new layout and the ``make signoff`` that failed on it, the route
mend, and the ``make signoff`` that passed.

Bench
=====

197f7ac adds the run ``+test=open_visit +seed=13`` to the partition's bench
list (12 runs). On carrier 0, with ``QUANTUM[1]`` = 1,000 and the other
quanta 1,536, it queues the issue's case: 60, 600 and 1,500 bytes in classes
0 to 2, a weight set that marks them, then two 700-byte packets of class 1
and four 1,000-byte packets of class 3 behind the marker, and opens the
credit. The bench's DRR reference checks every grant, and the order behind
the marker is checked as ``DBBDDD``. The same case then runs behind a
timeout flush.

- On e17cd4e's ``carrier_sched`` (scratch copy, ``signoff run --only
  lock,design,bench``): bench 14 of 15 items, ``open_visit`` failed with 4
  errors: ``DDDBBD`` behind the marker and ``DBDDBD`` after the flush, and
  at the first wrong grant "DRR expects class 1 (deficit 1400, head 700
  bytes)".
- On 197f7ac: bench 15 of 15 items.
- With 4 classes (``make bench-classes``, 7da30e0: a copy of ``rtl/`` with
  ``CLASSES`` 4, built by Verilator): fails on e17cd4e's ``carrier_sched``
  with the same two orders and 4 errors, passes on HEAD. CI runs it.

First layout and its sign-off
=============================

The partition's layout was made at ed8b24f with 8 threads: its GDS was
written at 06:22, 92 minutes after that commit (04:50), by the files'
times. Its stage checksums equal the inputs of every later commit of this
record, so no later run made it again. The top's layout followed on 8
threads in 2 h 3 min.

Sign-off of both levels with ``--record`` then renewed ``runs/signoff.csv``
(454e07a). The partition gave SIGNOFF PASS with 28 checks before the record
was renewed. The top failed ``crossings`` on the reset crossing from the
synchronized core reset into the AHB side's ``sync_cell``, which was listed
for ``func`` only and is met in ``shift`` now that ``scan_en`` is no longer
held at 1; 454e07a lists it for both modes.

CI failed once on the top's early run (exit 2 in 878 s): the cross pairs
of ``scan_en`` (``clk`` launch to ``hclk`` capture and back) were false paths,
which left them unbounded crossings, and one false path matched no path on
the netlist before the scan swap. f431eb0 bounds each pair to one shift
cycle with ``set_max_delay -ignore_clock_latency`` and no hold check, and
the early run reads the netlist written after the scan swap (``make
top-synth-netlist``). A fresh clone of 454e07a with an empty ``HOME`` then
ran ``.ci/run`` with 6 jobs: CI PASS in 14 min 41 s.

``make signoff`` at 454e07a (8 threads, both layouts already built, so the
layout steps took 0 and 1 s): SIGNOFF PASS for the partition (29 checks,
1,593 s) and for the top (31 checks, 2,201 s); scan shift, flat timing,
clock tree, manufacturability, spares and shares passed. The reset check
failed (80 s), on the top's final netlist only.

The reset check on the top's netlist
====================================

``make xreset-netlist`` stopped at 20 unknown samples: ``wt_ready`` from
533.2 ns and ``in_tready`` from 542.1 ns. A dump of the same simulation was
traced back by hand, net by net:

- The sequencer's state register became unknown at 532.1 ns, from carrier
  3's ``ep_done``, unknown from 529.9 ns, which followed carrier 3's
  ``wr_mark`` at 526.5 ns.
- ``wr_mark[3]`` came from ``mark_carriers[3]`` and so from the rebuild
  engine's ``losing[3]``, loaded unknown at 346.4 ns from
  ``remaining[3]``.
- Bits 6 and 10 of ``remaining[3]`` were unknown from time 0 and stayed so
  through reset and through the rebuild's BALANCE load. Synthesis had merged
  the reset into the countdown's logic, where the register's old value meets
  its own inverse (an OAI22 whose inputs are ``q`` and ``not q`` through two
  branches), so a four-state simulation never resolves it, although the
  logic gives 0 in reset for either value. Every other surplus bit was known
  from 3.9 ns.

The same failure showed on the synthesized netlist of that top
(``1_synth_scan.v``), so the repair could be judged there. 282bd70 gives
the surplus's next value a kept net (``remaining_next``), so that the core
reset is the last gate before each surplus register. The reset check on
the new synthesized netlist passed (0 unknown samples). Synthesis grew by
390 cells (rebuild engine 882.3 to 916.7 um2).

New layout of the top and ``make signoff``
==========================================

``make signoff`` at 282bd70 (8 threads, 11,064 s) laid out the top again
from synthesis; the partition's stages were unchanged (1 s). The top took
8,244 s to GDS: global route 2 min, the trunk's three passes 54 min (pass 1
routed the 62 trunk nets in 2,650 s, two of them strayed below M5 and
pass 2 routed them again in 613 s), detailed routing 23 min and the timing
ECO 38 min (three rounds: 158 hold buffers, 181 drivers upsized; setup
+15.3 ps at SS and hold +10.1 ps at FF by its own extraction).

- Partition: SIGNOFF PASS, 29 checks, 1,655 s, beside the top's layout.
- Top: SIGNOFF FAIL, 27 checks passed; ``routing``, ``lvs`` and
  ``parasitics`` failed on two open nets, ``clk`` (port to the clock input
  buffer) and ``clk_tree5134`` (that buffer to the spine and to the delay
  buffer of the top's own clock), and ``drc`` on one M2.S.6 marker
  (corner-to-corner spacing under 20 nm) at 28.575 278.469 um between the
  trunk net ``clknet_1_0_1_clk_tree5134_regs`` and
  ``u_datapath/u_rebuild/_02116_``.
- Own checks: scan shift, the reset check (now on the new netlists: 0
  unknown samples), clock tree, spares and shares passed; flat timing
  failed on the same two nets without parasitics, and the
  manufacturability report on the same two nets without a wire.

Reading the databases: both nets had their wires in the routed database
(``5_route_drt.odb``) and none after the ECO, with their guides unchanged.
Both end on the clock input buffer ``clock_input5137`` at the west edge,
and the ECO had placed 14 hold buffers of the input ports in the rows
beside it, one in its own row 0.27 um away. Neither the buffer nor its neighbours changed
master or place; the trunk's wires are FIXED, and the ECO's detailed
routing wrote both nets back without a wire and reported no violation. The
cause was not traced inside the router. The M2 marker came from the first
detailed routing, before the ECO: the signal net's wire to
``u_rebuild/_09785_/A`` ends with its minimum-area patch at x 28.571 um on
the track above the trunk's M2 stub to ``clkbuf_3_1_0_clk_tree5134_regs/A``
(from 28.579 um), 8 nm across and 18 nm up, which the router did not count
against the FIXED stub. A probe of the final GDS around every M2 and M3
shape of the 62 trunk nets found no other such pair.

4c52754 adds a stage after the ECO (``make top-mend``,
``flow/scripts/route_mend.tcl``): on a copy of the ECO's database it routes
every trunk net left without a wire along its own guides, and routes the
nets listed in ``flow/bnd_top/route_mend.txt`` again around keep-outs (here
``_02116_``, with the last 55 nm of its track before the stub closed). The
stage fails if a net stays without a wire or meets its keep-out. A trial of
the trunk passes 2 and 3 on the ECO's database was stopped after 5 min:
with every signal net routed, their whole-die M2 to M4 blockages put
599,096 violations before the router.

``make signoff`` at 4c52754 (8 threads, from 03:10 on 31 December, 4,677
s in all). The ECO's database of the run above was kept as
``5_route_eco.odb`` (the ECO stage's inputs are unchanged, so its stamp
held), and the top's layout went on from the mend:

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - ``carrier_gds`` (stages unchanged)
     - PASS
     - 1 s
   * - ``top_gds``: route mend 14 min (3 nets, 0 router violations), fill,
       final report and GDS
     - PASS
     - 1,207 s
   * - ``signoff_carrier`` (beside the top's layout, 4 threads)
     - SIGNOFF PASS, 29 checks
     - 1,877 s
   * - ``signoff_top``
     - SIGNOFF PASS, 31 checks
     - 2,294 s
   * - ``scan_shift``
     - PASS, 4 and 20 chains
     - 169 s
   * - ``reset_x``
     - PASS, 0 unknown samples on RTL and netlists
     - 94 s
   * - ``flat_timing``
     - PASS
     - 106 s
   * - ``clock_tree``
     - PASS
     - 91 s
   * - ``manufacturability``
     - PASS
     - 27 s
   * - ``spares``
     - PASS
     - 14 s
   * - ``shares``
     - PASS
     - 4 s

The mend's trunk wires below M5 lie within 0.35 um of their pins
(``clk``: M4 at the port, M2 to M4 at the buffer's input; ``clk_tree5134``:
via stacks at the buffer's output, the delay buffer and the spine), and
the manufacturability report counts 0.00 um below M5 outside the stubs
(62 trunk nets, 3,716 um on M5 and above). The probe of the final GDS
around the trunk's M2 and M3 shapes found no pair under 20 nm, and the
sign-off's DRC has no marker in its 219 windows.

Figures of this run (sign-off at SS unless named):

- Partition: setup +39.0 ps (TT +61.2, FF +74.0), hold at FF +10.1 ps,
  ``shift`` setup +5.49 ns; clock slew at TT 40.7 ps; IR drop 0.97%; 21,576
  placed cells, 55.6%; wire 166,117 um; 31.3 mW. The same as the run at
  282bd70.
- Top: setup +4.6 ps (TT +151.6, FF +210.9), hold at FF +10.3 ps,
  ``shift`` setup +0.60 ns; clock slew at TT 44.6 ps; port register skew
  40.2 ps at SS; IR drop 1.90%, with the partition 2.87%; 24,790 placed
  cells, 74.6%; wire 296,005 um; 151.5 mW. Setup at SS was +5.3 ps in the
  run at 282bd70, with the two trunk nets unextracted.
- Flat timing: ``func`` setup +14.0 ps at SS, hold +10.1 ps at FF;
  ``shift`` setup +598.4 ps, and the worst path into a partition is
  ``scan_en`` to a clock gate's SE pin in ``u_carrier3`` at +5.94 ns.
- Flat clock tree: ``clk`` skew 88.2 ps at SS and 45.8 ps at FF, insertion
  467.3 ps; the worst clock slew, 94.7 ps at SS (reported, not judged), is
  at ``clkbuf_leaf_111_clk_tree5134_regs/A`` behind ``wire5140``, the
  trunk-fed repeater that the ECO kept at its size (94.7 ps at its loads;
  ``wire5139`` 71.2 ps).
- Mutants: partition 29 of 30 and 17 of 20, top 29 of 30 and 19 of 20.

The mend's own failures were tried on copies of the ECO's database, by
hand (8 threads): a list line with five fields stopped it with FLW-0960, an
unknown net with FLW-0961, and a keep-out over ``_02116_``'s own M1 pin
``u_rebuild/_09785_/A`` with FLW-0965 after the router had routed the net
through it (16 min). The failure of a net left without a wire (FLW-0964)
was not provoked.

A fresh clone of 9d8f6fb with an empty ``HOME`` ran ``.ci/run`` with 6
jobs, beside the keep-out trial: CI PASS in 19 min 28 s.

``runs/signoff.csv`` was not renewed: the ``record`` check of both levels
passed against the figures of 454e07a's run.

The layout pictures ``runs/bnd_top_layout.png``, ``bnd_top_routed.png``,
``bnd_top_placed.png`` and ``bnd_top_cts.png`` are of this top, and
``bnd_carrier_placed.png``, ``bnd_carrier_cts.png`` and
``bnd_carrier_routed.png`` of the partition's layout at ed8b24f.

Weaknesses and open items
=========================

- The bench's 4-class case runs only ``open_visit``; the other runs of the
  bench are not run with 4 classes.
- The partitions' timing views are ``func`` only, so at the top the path
  from the partitions' ``scan_en`` pins to their SE pins is timed only by
  the flat timing run, not by the top's sign-off.
- The reset check's netlist simulation is four-state and pessimistic where
  a register's old value meets its inverse. Synthesis can rebuild such
  logic elsewhere, and only the next netlist simulation would show it.
- The route mend's keep-out list is written by hand from sign-off's DRC
  and the probe above; the probe looked only around the clock trunk's M2
  and M3 shapes, and sign-off's DRC ran on 219 of the top's 1,092 windows.
- The cause of the two open trunk nets was not traced inside the detailed
  router; the mend routes any trunk net left without a wire, and fails if
  one stays so.
- Two trunk-fed repeaters at the top stay above the ECO's 62 ps slew
  threshold at SS (``wire5140``, ``wire5139``).
