================================
First routed partition
================================

``make carrier-final carrier-gds NUM_CORES=8`` took the stitched and
reordered partition through global route, detailed route, the timing ECO,
metal fill and GDS. Global routing had no overflow (16.5% of the M2 to M6
resources used) and the detailed router reached 0 violations in its fourth
pass, after about 17 minutes on 8 threads.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7985.
   [INFO DRT-0199]   Number of violations = 1074.
   [INFO DRT-0199]   Number of violations = 33.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: before, setup -2.0 ps (slow), hold -0.4 ps (fast) -9.1 ps (slow)

The three misses after extraction were a clock-gate enable (setup, -2.0 ps),
the path from ``scan_in[0]`` to its first flop (hold, -9.1 ps at SS) and one
SRAM data input (hold, -0.4 ps at FF).

Timing ECO
==========

The ECO stage (``flow/scripts/eco.tcl``) met three tool problems before it ran
through:

* ``repair_timing`` on the routed database crashed with signal 11 inside
  ``grt::GlobalRouter::addDirtyNet`` when it swapped a cell, and with
  ``global_route -start_incremental`` active it stopped with RSZ-0074 (a net
  whose global route reached one of six pins). The ECO now makes its edits
  directly: SLVT swaps on setup paths, ``BUFx2`` buffers in front of hold
  endpoints, and the next drive strength for drivers of slow nets.
* With only the touched nets unrouted, the detailed router reported 416,142
  violations at 70% of its first pass. The ECO now removes every signal wire,
  routes the block globally again and runs the detailed router from scratch,
  about 17 minutes on 8 threads. After the first such run, setup at SS was
  +9.3 ps under the sign-off SDC (the flow SDC, which also times
  ``scan_en``, read -19.2 ps) and hold was +21.3 / +5.8 ps (SS/FF).
* The first ECO wrote its database after ``extract_parasitics``, which drops
  the router's patches. Sign-off then found 8,366 ``Min_Area`` marks on M2
  and 7,613 ``V1.M2.EN.2`` errors in the GDS, and 7 M2 shapes of the database
  missing from the GDS. The database is now written before extraction.

First sign-off run
==================

``signoff run signoff/bnd_carrier.toml -j 6`` on that database (before the
patch fix) took about 15 minutes. Bench, coverage (100% of lines and
branches), mutants, equivalence, gate simulation, crossings, timing at every
corner in both modes, placement, macros, grid, power (30.9 mW) and static IR
drop (0.64% against the partition's 1%) passed. These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Follow-up
   * - routing, drc, lvs
     - patches dropped by extraction: Min_Area, corner spacing, V1 enclosure,
       7 shapes missing from the GDS
     - ECO writes the database before extraction
   * - electrical
     - 7 pins over the 320 ps slew limit at SS, 21 at FF (worst 340 ps)
     - ECO upsizes the drivers of nets over 300 ps
   * - clocks
     - 17 register clock pins over the 60 ps clock slew limit at TT (worst
       61.6 ps)
     - ECO upsizes leaf drivers over 62 ps at SS
   * - structure
     - ``rg_addr[1:0]`` and ``test_mode`` unread
     - listed under ``[[allow]]`` with their reasons

Figures are from the databases of this run, with the SRAMs' typical-only
views, so every path through a macro is an estimate.
