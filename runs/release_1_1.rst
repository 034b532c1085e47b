=================================================
Release 1.1 build: fifth clean build, signed off
=================================================

This record covers the ``make signoff`` from a clean checkout of afc2f67,
the fifth clean build and the first with the trunk routing pass (run record
*Clock trunk routing pass*) and both fixes that the fourth clean build led to
(run record *Closure runs, fourth clean build*): the ECO keeps the size of a
slow clock driver fed by a trunk net (657aa21), and the FIXED trunk keeps the
router's patches (da8b60a). Every step of ``make signoff`` passes, both
levels give SIGNOFF PASS, and both give SIGNOFF PASS under the release bars
(``signoff run --release``) with nothing pending.

Release 1.1 is the commit that empties ``signoff/pending`` and carries this
record. The commits after afc2f67 change the pending list, ``runs/`` and the
documents only; RTL, benches, constraints, flow scripts and settings are
those of afc2f67.

The clean build
===============

A fresh clone of afc2f67 in a cache folder, with an empty build folder, ran
``make signoff`` with 8 threads from 17:46 to 20:34 on 27 December 2026
(10,073 s, 2 h 48 min) and then ``make handoff``. Nothing in the clone's
project files was changed during the run; the release runs below wrote only
to folders of their own in its build folder. From
``build/signoff/make_signoff.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
   * - ``carrier_gds``
     - PASS
     - 3,158
   * - ``signoff_carrier``
     - PASS: **SIGNOFF PASS** ``bnd_carrier``, 29 checks pass; not
       applicable: frozen, antenna, rebuilt, levels, faults
     - 1,238
   * - ``top_gds``
     - PASS
     - 4,711
   * - ``signoff_top``
     - PASS: **SIGNOFF PASS** ``bnd_top``, 31 checks pass; not applicable:
       frozen, antenna, rebuilt
     - 1,715
   * - ``scan_shift``, ``reset_x``, ``flat_timing``, ``clock_tree``
     - PASS
     - 141, 110, 114, 97
   * - ``manufacturability``
     - PASS at both levels: clock trunk, reserved M7 tracks, padding, routing
     - 24
   * - ``shares``
     - PASS: IR sum 2.73% (limit 3%), SLVT and utilization within
     - 3
   * - total
     - **PASS**
     - 10,073

The record check passed at both levels against ``runs/signoff.csv`` as it
stood at afc2f67 (the top's setup slack, 8.8 ps, lies 20.5 ps from the
recorded 29.3 ps, inside the tolerance of 22.2 ps, 2% of the period).

Clock trunk
===========

Trunk routing passes: in the partition, 38 trunk nets; the first pass (576
s) left 3 nets with 0.38 um below M5, which lost their wires, and the second
(606 s) routed them with none; the third had nothing to route. At the top,
54 trunk nets; the first pass (843 s) routed all of them with none below M5,
and the second and third had nothing to do.

The ECO kept the size of the slow clock drivers fed by trunk nets, and
printed each one with its slew at the slow corner:

- partition: ``clkbuf_sram_4``, 66.2 ps at its loads;
- top: ``clkbuf_sram_0`` (66.7 ps), ``clkbuf_2_3_0_clk_tree5076`` (76.3 ps),
  ``clkbuf_2_0_0_clk_tree5076`` (77.1 ps), ``clkbuf_3_5_0_clk_tree5076_regs``
  (79.0 ps, 93.4 ps after the first round) and
  ``clkbuf_3_7_0_clk_tree5076_regs`` (103.5 ps).

The manufacturability report on the final databases (``6_final.odb``),
``build/report/*_manufacturability.txt``::

    bnd_carrier  clock_trunk  2123.80 um on M5 and above, 49.07 um of stubs, 0.00 um and 0 vias below it elsewhere PASS
    bnd_top      clock_trunk  2659.84 um on M5 and above, 61.19 um of stubs, 0.00 um and 0 vias below it elsewhere PASS

Release 1.0 had 254.2 um and 137.1 um below M5 off the stubs. Reserved M7
tracks (nothing on M7 in the partition, 0 shapes on 1,013 reserved tracks at
the top), padding (7,486 and 7,501 padded instances, none crowded) and
routing (every net with two or more pins has a wire) pass too.

Figures
=======

From the sign-off runs (``report.json``), TNS 0 everywhere; release 1.0 in
brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bnd_carrier``
     - ``bnd_top``
   * - Setup, ``func``, SS / TT / FF (ps)
     - +35.8 / +61.8 / +75.3 (+27.5 / +55.0 / +68.5)
     - +8.8 / +150.7 / +200.6 (+21.2 / +125.8 / +177.8)
   * - Setup, ``shift``, SS / TT / FF (ns)
     - +5.755 / +5.807 / +5.835
     - +0.487 / +0.640 / +0.718
   * - Hold, both modes, SS / TT / FF (ps)
     - +29.4 / +17.1 / +10.0 (+28.6 / +17.5 / +9.9)
     - +21.9 / +15.7 / +9.9 (+26.9 / +19.2 / +5.0)
   * - Clock skew, port register skew at SS (ps)
     - 44.7, 29.6
     - 51.4, 22.5
   * - Clock slew at TT (ps, limit 60)
     - 40.5
     - 52.7
   * - Placed cells, utilization, SLVT
     - 20,905, 55.2%, 15.4%
     - 24,169, 74.6%, 16.4%; 93,934 logic cells over all levels
   * - Static IR drop, worst rail
     - 0.84%
     - 1.89% at the bump sites; sum 2.73%
   * - Power (workload)
     - 31.1 mW
     - 150.6 mW
   * - DRC, LVS
     - 0 (38 of 190 windows), clean
     - 0 (219 of 1,092 windows), clean

Own checks: flat ``func`` setup +13.5 ps at SS and +190.0 ps at FF, hold
+15.4 and +9.9 ps, TNS 0; flat ``shift`` setup +487.3 / +718.1 ps, hold +16.1
/ +9.9 ps. Flat ``clk`` skew 93.5 ps at SS and 57.5 ps at FF (target 100),
insertion 478.5 and 302.6 ps (target 600); the earliest sink is a
partition's SRAM clock and the latest a top register behind a clock gate
copy of the ingress buffer at SS (``u_datapath/u_buffer/g_entry[6]``), a
rebuild weight register at FF. The scan shift simulation and the reset
check on both netlists pass.

The top's worst setup path at SS (``timing/func/SS/setup.rpt`` of the
sign-off run) runs from the input ``wt_weight[8]``, timed against its
outside budget of 555 ps, through three hold buffers of the flow's repair
behind the pin (93 ps), the sequencer's weight logic and two more hold
buffers before the register (one of them the ECO's, 54 ps together), to
``u_sequencer/rebuild_weights[21]``, at +8.8 ps. The fourth clean build's
worst path had +29.3 ps. The kept trunk buffers show in the top's clock slew at TT, 52.7 ps
against 44.3 ps in the fourth clean build (limit 60), and in the flat clock
slew at SS, 103.5 ps at the input of ``clkbuf_leaf_29_clk_tree5076_regs``
(reported, not judged: the SDC sets no clock-path slew limit).

Release runs
============

``signoff run --release`` ran at both levels on this build's results, from a
second checkout of afc2f67 whose ``signoff/pending`` was empty (the content
that release 1.1 commits) and whose ``build`` was a link to the clean build's
folder, each with ``--out`` a folder of its own:

- ``bnd_carrier``, 3 threads, beside the top's layout:
  **SIGNOFF PASS** ``bnd_carrier``, 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults; all 104 figures in its ``report.json`` equal
  the clean build's run except the RTL simulation's run time.
- ``bnd_top``, 6 threads, beside the clean build's own sign-off:
  **SIGNOFF PASS** ``bnd_top``, 31 passed; not applicable: frozen, antenna,
  rebuilt; all 112 figures equal the clean build's run except the RTL
  simulation's run time.

Afterwards ``signoff run signoff/bnd_top.toml --only slack --record`` on the
same results renewed the top's slack figures in ``runs/signoff.csv``
(setup 0.008829 ns, hold 0.009939 ns, against 0.029275 and 0.004663 ns
from the fourth clean build); the release bars do not allow ``--record``.
The top's release run was then made again from a checkout of ce96546, the
release commit with that record (6 threads, 20:48 to 21:29): **SIGNOFF
PASS** ``bnd_top``, 31 passed, record included. The partition's rows of
``runs/signoff.csv`` did not change, so its release run above read the same
inputs as one on ce96546 would.

CI
==

``.ci/run`` passed on a fresh clone of ce96546 with an empty ``HOME`` and 8
jobs in 1,481 s (24 min 41 s), beside the top's second release run.

``make handoff``
================

``make handoff`` ran after ``make signoff`` in the clone, from 20:34 to
20:42 (8 min 29 s, beside the top's release run), and wrote its views under
``build/handoff``. Every read-back passed: the GDS and LEF of both levels
together by KLayout, the Liberty models at each corner by OpenSTA against
the netlist, the SPEF of both levels, the supply-connected netlists and the
SDC of both modes.

.. list-table::
   :header-rows: 1

   * - View
     - ``bnd_top``
     - ``bnd_carrier``
   * - GDS (top with the partitions merged)
     - 89,729,632 bytes
     - 34,733,170 bytes
   * - LEF abstract
     - 135,702 bytes
     - 43,121 bytes
   * - Routed netlist; supply-connected netlist
     - 4,962,005; 13,479,223 bytes
     - 3,438,553; 7,160,999 bytes
   * - SPEF, each of SS, TT and FF
     - 44,124,932 bytes
     - 35,287,621 bytes
   * - Liberty model, SS / TT / FF (``func``)
     - 401,277 / 400,610 / 400,273 bytes
     - 199,839 / 199,519 / 199,232 bytes
   * - SDC, ``func`` and ``shift``
     - 246,588 and 247,305 bytes
     -
   * - Manufacturability report
     - 1,606 bytes
     - 1,513 bytes

The model against flat timing of the same database, without derate, in ps
(model minus flat, ``timing/model_vs_flat.rst``; a negative setup or hold
error, or a positive error on the earliest clock to output, is optimistic):

.. list-table::
   :header-rows: 1

   * - Check
     - SS, min / mean / max
     - FF, min / mean / max
     - Most optimistic
   * - Setup, 286 inputs
     - -68.2 / -2.9 / +1.3
     - -44.5 / -1.8 / +4.9
     - ``scan_in[14]``
   * - Hold, 286 inputs
     - -6.0 / +0.3 / +59.1
     - -9.6 / +0.3 / +33.3
     - ``eg1_credit`` (SS), ``eg0_credit`` (FF)
   * - Clock to output, earliest, 212 outputs
     - +16.6 / +52.2 / +93.9
     - +9.7 / +29.8 / +53.5
     - ``wt_ready``
   * - Clock to output, latest, 212 outputs
     - -11.4 / +38.4 / +52.3
     - -25.6 / +17.7 / +24.5
     - ``scan_out[8]``

On the functional inputs alone setup is within -2.0 to +1.3 ps at SS and
hold -6.0 to 0.0 ps; the scan inputs' setup and the earliest clock to output
are optimistic by the amounts shown. The model has no on-chip variation.

Margins and what is open
========================

Nothing is pending. The thin margins of this build, each inside its target:

- Top setup at SS, +8.8 ps, on an input path through hold buffers (above).
- Flat ``clk`` skew at SS, 93.5 ps of 100.
- Top clock slew at TT, 52.7 ps of 60, from the five trunk buffers that the
  ECO keeps at their size.
- Hold at FF, +9.9 ps at the top and +10.0 ps in the partition.

Sizing the trunk-level clock buffers before the trunk is routed would take
the kept buffers off these margins; it has not been written. On the global
routed top of the fourth clean build, the placement estimate at the slow
corner puts the slowest trunk buffers (``BUFx12`` at the first three tree
levels) at 92 to 280 ps at their loads, and the global-route estimate at 71
to 149 ps; 13 and 11 of 240 trunk-fed drivers are above the ECO's 62 ps
(scratch probe, OpenROAD on that build's ``5_1_grt.odb``). So the clock
tree stage's own repair, which uses placement parasitics, could find them
before balancing.
