=====================================
Scan chains and shift hold buffers
=====================================

The partition's 4,399 scan flops were stitched into four chains during global
placement (``flow/scripts/scan_stitch.tcl``, hooked after ``3_3_place_gp``),
each a run of a serpentine through 10 um strips of the core. The chains hold
1,099, 1,100, 1,100 and 1,100 flops. The top stitches its own chains the same
way: three on ``clk`` and one on ``hclk``, with each synchronizer's first stage
followed by its second stage.

The first clock tree on the stitched placement (``make carrier-cts``,
``NUM_CORES=4``) came back with 2,958 hold buffers outside the SRAM inputs,
against 79 before the chains existed, and 23,488 placed cells:

.. code-block:: text

   Clock: 48 hold buffers ahead of SRAM inputs, 2958 elsewhere
   placed_cells                     23488 (no taps, endcaps or macros)
   utilization_pct                  56.0 (cells, taps and macros over the core)

Cause and fix
=============

The flow leaves ``scan_en`` free, so every QN to SI link is timed for hold at
the functional clock. A strip of the serpentine crosses many clock leaves, and
two neighbours on a chain were often clocked up to 60 ps apart, which is more
than the clock-to-QN delay covers. Nearly every link whose capture flop sat on
a later leaf got a buffer.

Once the tree exists, ``flow/scripts/scan_reorder.tcl`` (sourced by
``cts_repair.tcl`` before timing repair) keeps each chain's flops but groups
them by the net that clocks them. The groups follow the serpentine by their
centres, and the flops of a group follow it inside the group, so only the
links between groups see the tree's skew. The repeaters that placement had put
on the old links are removed with them. The chain report
``scan_chains.txt`` is written again in the new order.

.. list-table::
   :header-rows: 1

   * - Clock tree run
     - Hold buffers, SRAM inputs
     - Hold buffers, elsewhere
     - Placed cells
     - Utilization
     - Setup WNS (ps)
     - Hold WNS (ps, SS / FF)
   * - chains in placement order
     - 48
     - 2,958
     - 23,488
     - 56.0%
     - +20.8
     - +10.3 / +4.5
   * - chains by clock leaf
     - 49
     - 881
     - 21,411
     - 55.1%
     - +20.1
     - +17.7 / +4.5

Both rows use placement-estimated parasitics and the SRAMs' typical-only
views, so they are estimates. The chain lengths are unchanged by the reorder.
