=============================
Own checks on broken inputs
=============================

Each of the project's own checks was run on the final databases and
netlists of both levels (commit e20c9b6 for the layouts), and then against
broken copies of them, which it must fail. The self-tests were run at commit
013944c.

.. list-table::
   :header-rows: 1

   * - Self-test
     - Cases
     - Result
   * - ``make flat-selftest``
     - missing SPEF, a 300 ps clock with 400 ps of hold uncertainty, a
       removed output delay, a 20 ps clock-path slew limit, 1 ps skew and
       insertion targets, a partition's clock pin cut in the top netlist
     - every case fails for its own reason. The skew case fails the same
       way as the unmodified input, whose ``clk`` skew (108.1 ps) is itself
       over 100 ps.
   * - ``make report-selftest``
     - wires, vias and a supply pad on reserved M7 tracks, an M7 wire in the
       partition, a clock trunk on M2, crowded padded cells, an SLVT share
       pushed to 40%, a padding list without the scan flop, missing
       databases, IR reports over the budget, without the figure, swapped or
       missing, and wires on free tracks and fill in padding gaps that must
       pass
     - 24 of 25 cases as expected. The clean partition fails where it must
       pass, on its own clock trunk (93.83 um below M5), which is an open
       item.
   * - ``make scansim-selftest``
     - two SI connections swapped, one SI looped back, every SI looped back,
       an extra driver on ``scan_out[0]``, a flop dropped from the chain
       report, an unparsed report line, a report that no longer adds up, two
       flops swapped in the report only, a missing netlist
     - ``SCANSIM SELFTEST PASS: 10 cases``
   * - ``make xreset-selftest``
     - a copy of the RTL without the reset of the partition's ``eg_tvalid``
     - fails at both levels, naming ``eg_tvalid`` and ``eg0..3_tvalid``
   * - ``make targets-selftest`` (in CI)
     - 13 broken inputs of the placed partition's check, including a cut
       and a missing chain
     - every one fails its item; the clean and the restitched copies pass
