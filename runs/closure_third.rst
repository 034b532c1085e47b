=================================================
Closure runs, third clean build: far clock leaves
=================================================

The second closure build (run record *Closure runs, second clean build*)
signed off the partition and left the top SIGNOFF OPEN on its port register
skew and one DRC rule, with the flat clock skew and the clock trunk layers
open among the own checks. This record covers the fix for the top's far
clock leaf, the trials that judged it and the M6 patch, and the
``make signoff`` from a clean checkout that followed.

Far clock leaves
================

Cause, read from the clock tree of the clean build of dd28a6b: the leaf
``clkbuf_leaf_107`` (at 70.3, 59.7 um) drove the ``room_seen`` registers at
the west edge of the partition column and hung on ``wire5073``, a repair
buffer at (43.9, 251.4) um, 218 um away, behind ``clkbuf_3_6_0``. Its wide
part was split off to (70.0, 157.4) um on the same net. In the lower channel
no clock buffer of the right depth stood within 80 um of the leaf, so the
late-leaf step left it 86.6 ps late.

Fix (73fd971, ``flow/scripts/cts_repair.tcl``): a late leaf with no earlier
buffer within 80 um, and the part split off it, gets a feed of its own, a
chain of ``BUFx16f`` repeaters at most 80 um apart from the clock buffer that
lands its registers nearest the mean of ``clk``'s registers. The source is
chosen by an estimate of the chain's delay (the source's arrival plus 25 ps a
repeater, then the measured delay a repeater), the chain is built and its
leaf measured, and the next candidate is tried while the leaf is more than
10 ps off the mean (at most four tries; the best stays). The repeater loop is
the one the partition clock spine uses. The partition has no such leaf
(``0 far leaves fed by repeaters``), and its tree is the same as before.

Trial (the top from the floorplan on the partition of the second clean
build, scratch clone, 8 threads to global route):

- Nine far leaves were fed: ``clkbuf_leaf_107`` from ``clkbuf_2_0_0``
  through one repeater (146.7 um, 4.9 ps early at the tree), its split part
  from that repeater (25.2 um, 4.6 ps early), and the gate-tree leaves 25 to
  29 and two split parts, which had been 34 to 41 ps late, to within 10 ps.
  ``wire5073`` and ``clkbuf_3_6_0`` were left without loads and removed.
- At global route (parasitics from the global routes), the ``room_seen``
  registers arrive at 465 to 491 ps at SS against a top mean near 470 ps;
  after routing on the second clean build they were the latest sinks, at
  525.7 ps. The latest top sinks are now hash, rebuild and parser registers
  at 509.6 ps.

The scratch top then went on to GDS with 6 threads. Its ECO steps gave the
same figures as the clean run's below, and sign-off's clocks, slack and
electrical checks alone on it passed every item (port register skew 29.6 ps
at SS). Sign-off's drc check alone on it found no violation. In that scratch
clone each of these checks failed only on a pending row of the older list,
under which nothing failed.

M6 patch on the copied stacks
=============================

e150534 gives each M5-M8 stack that ``m8_strip.tcl`` copies over the SRAM
macros the 54 x 600 nm M6 patch that pdngen draws at its own stacks. On the
second clean build, 17 of the 219 windows that the deck ran on held the 64
M6.AUX.3 markers. On this build the deck ran on 219 of the 1,092 windows again and the drc
check passes at the top.

The clean run
=============

The pending list was set before the run to what the trials showed: the top's
clocks and drc rows removed. ``make signoff`` ran on a fresh clone of ff63de0
with 8 threads, from 23:06 to 03:02 (14,172 s, 3 h 56 min). The scratch top
of the trials ran beside it for part of that time. Nothing was changed in the
clone during the run.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``carrier_gds``
     - PASS
     - 3,976
   * - ``signoff_carrier``
     - PASS: **SIGNOFF PASS** ``bnd_carrier``, 29 checks pass; not
       applicable: frozen, antenna, rebuilt, levels, faults
     - 2,041
   * - ``top_gds``
     - PASS
     - 6,646
   * - ``signoff_top``
     - PASS: **SIGNOFF PASS** ``bnd_top``, 31 checks pass; not applicable:
       frozen, antenna, rebuilt (longest check: drc, 2,604 s)
     - 2,819
   * - ``scan_shift``, ``reset_x``, ``flat_timing``
     - PASS
     - 238, 160, 155
   * - ``clock_tree``
     - PASS: flat ``clk`` skew 99.6 ps at SS, 70.1 ps at FF (target 100)
     - 133
   * - ``manufacturability``
     - FAIL: clock trunk below M5 at both levels
     - 41
   * - ``shares``
     - PASS: IR sum 2.73% (limit 3%), SLVT and utilization within
     - 4
   * - total
     - FAIL (1)
     - 14,172

The top's ECO (``flow/scripts/eco.tcl``) started from setup -22.4 ps (SS)
and hold -4.4 ps (FF) after detailed routing, with 111 slow drivers; after
round 1 (21.6 min) setup +8.0 ps and hold +6.7 ps, and after round 2
(19.5 min, 83 slow drivers) setup +26.3 ps and hold +5.0 ps. The partition's
ECO went from +27.4 / +6.3 ps to +27.3 / +9.6 ps in two rounds.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bnd_carrier``
     - ``bnd_top``
   * - Setup, ``func``, SS / TT / FF (ps)
     - +27.5 / +55.0 / +68.5
     - +21.2 / +125.8 / +177.8
   * - Setup, ``shift``, SS / TT / FF (ns)
     - +5.752 / +5.806 / +5.835
     - +0.492 / +0.654 / +0.738
   * - Hold, both modes, SS / TT / FF (ps)
     - +28.6 / +17.5 / +9.9
     - +26.9 / +19.2 / +5.0
   * - TNS
     - 0 everywhere
     - 0 everywhere
   * - Clock slew at TT (limit 60 ps)
     - 39.2 ps
     - 45.6 ps
   * - Port register skew at SS / TT / FF (limit 55.6 ps)
     - 29.6 / 22.8 / 19.7 ps
     - 29.6 / 31.3 / 32.0 ps (``init_row[4]``; was 76.6 ps at SS)
   * - Clock skew at SS
     - 43.2 ps
     - 60.8 ps (was 102.5)
   * - Static IR drop, worst rail
     - 0.84% (5.9 mV, ``VSS``)
     - 1.89% (13.2 mV, ``VDD``, ``u_carrier2`` pins); ``VSS`` 1.78%
   * - Power (workload, TT)
     - 31.1 mW
     - 150.7 mW, partitions included
   * - Placed cells, utilization, SLVT
     - 20,931, 55.2%, 15.4%
     - 24,136, 74.6%, 16.4%
   * - DRC, LVS
     - 0 (38 of 190 windows), clean
     - 0 (219 of 1,092 windows), clean
   * - Mutants, line / branch coverage
     - 29/30, 17/20; 100% / 99.5%
     - 29/30, 19/20; 100% / 99.8%
   * - Clock trunk below M5, off the pin stubs
     - 254.2 um (1,956 um on M5 and above)
     - 137.1 um (2,747 um on M5 and above)

Sign-off counts 93,934 logic cells over all levels. The record check passes
at both levels against ``runs/signoff.csv`` (figures of the build of
b539a0b, within 2%).

Flat timing (own, both netlists and every partition's parasitics): ``func``
setup +20.7 ps at SS and +172.8 ps at FF, hold +26.9 ps at SS and +5.0 ps at
FF; ``shift`` setup +491.7 ps at SS and +737.5 ps at FF. Flat ``clk``: skew
99.6 ps at SS (earliest ``u_carrier0`` bank 0 SRAM, latest
``u_hash/state[29]``) and 70.1 ps at FF (earliest ``u_park0`` SRAM),
insertion 484.9 ps at SS and 314.3 ps at FF (target 600 ps). The skew at SS
meets its target by 0.4 ps. Clock slew across the hierarchy (reported, no
limit in the SDC) is 98.1 ps at SS, at a partition leaf buffer's input.

What stays open
===============

Clock trunk below M5: 254.2 um in the partition and 137.1 um at the top,
most of it on M4 (221.7 um and 105.2 um), in short hops between
neighbouring buffers of a trunk net. The three attempts of the first closure
record stand (the flow's clock layer range; a larger share of critical nets
at global route; trunk guides from a pass without overflow iterations, which
reached 71.5 um after detailed routing and was not kept); no new attempt was
made in this round. This is the one row of ``signoff/pending`` and the one
failing step of ``make signoff``, and it keeps release 1.0 back.
