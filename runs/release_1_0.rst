=================
Release 1.0 build
=================

Release 1.0 is commit 6e75da4. It was cloned fresh into a cache folder with
an empty build folder, and ``make signoff`` and then ``make handoff`` ran on
that clone with 8 threads, from 04:29 to 08:40 on 27 December 2026.
Nothing was changed in the clone during the run. Scratch routing trials of
the clock trunk ran beside it on other cores for most of that time.

The design is **not signed off**. Both levels give SIGNOFF PASS, but one own
check, the manufacturability report, fails on clock trunk below M5 at both
levels, and that item stays in ``signoff/pending``. ``signoff run --release``
was therefore not run: its bars allow nothing open. The release goes on from
this build's routed databases, with the open item listed below.

``make signoff``
================

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``carrier_gds``
     - PASS
     - 4,135
   * - ``signoff_carrier``
     - PASS: **SIGNOFF PASS** ``bnd_carrier``, 29 checks pass; not
       applicable: frozen, antenna, rebuilt, levels, faults
     - 1,956
   * - ``top_gds``
     - PASS
     - 6,830
   * - ``signoff_top``
     - PASS: **SIGNOFF PASS** ``bnd_top``, 31 checks pass; not applicable:
       frozen, antenna, rebuilt (longest check: drc, 2,495 s)
     - 2,677
   * - ``scan_shift``, ``reset_x``, ``flat_timing``, ``clock_tree``
     - PASS
     - 220, 156, 161, 144
   * - ``manufacturability``
     - FAIL: clock trunk below M5 at both levels; reserved M7 tracks,
       padding and routing pass
     - 42
   * - ``shares``
     - PASS: IR sum 2.73% (limit 3%), SLVT and utilization within
     - 5
   * - total
     - FAIL (1)
     - 14,370 (3 h 59 min)

The build repeats the third clean build of ff63de0 (run record *Closure runs,
third clean build*) exactly: the commits between them change documents only,
and every one of sign-off's 104 partition figures and 112 top figures is the
same in both runs' ``report.json`` except the RTL simulation's run time. The
flat timing and flat clock reports and the manufacturability, share and
IR-sum reports are identical files. The figures of that record therefore
stand for this build; the main ones are:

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
   * - Flat ``func`` setup / hold
     -
     - +20.7 ps SS, +172.8 ps FF / +26.9 ps SS, +5.0 ps FF
   * - Flat ``clk`` skew and insertion (targets 100 ps, 600 ps)
     -
     - 99.6 ps SS, 70.1 ps FF; 484.9 ps SS, 314.3 ps FF
   * - Static IR drop, worst rail
     - 0.84%
     - 1.89% at the bump sites; sum 2.73%
   * - Placed cells, utilization, SLVT
     - 20,931, 55.2%, 15.4%
     - 24,136, 74.6%, 16.4%
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - Clock trunk below M5, off the pin stubs
     - 254.2 um (1,956 um on M5 and above)
     - 137.1 um (2,747 um on M5 and above)

``make handoff``
================

``make handoff`` ran in 704 s from the final databases of that run and
wrote 37 files under ``build/handoff``. Every view was read back and passed:
the GDS and LEF of both levels together by KLayout, the Liberty models at
each corner by OpenSTA against the netlist, the SPEF of both levels, the
supply-connected netlists and the SDC of both modes.

.. list-table::
   :header-rows: 1

   * - View
     - ``bnd_top``
     - ``bnd_carrier``
   * - GDS (top with the partitions merged)
     - 90,806,824 bytes
     - 34,980,366 bytes
   * - LEF abstract
     - 135,702 bytes
     - 43,121 bytes
   * - Routed netlist; supply-connected netlist
     - 4,960,619; 13,457,507 bytes
     - 3,441,622; 7,165,307 bytes
   * - SPEF, each of SS, TT and FF
     - 45,817,233 bytes
     - 36,121,754 bytes
   * - Liberty model, SS / TT / FF (``func``)
     - 401,225 / 400,627 / 400,284 bytes
     - 199,940 / 199,644 / 199,396 bytes
   * - SDC, ``func`` and ``shift``
     - 247,411 and 247,305 bytes
     -
   * - Manufacturability report
     - 1,751 bytes
     - 1,645 bytes

The pin map (50,775 bytes) and the comparison of the top's timing model with
flat timing of the same database (``timing/model_vs_flat.rst``) are the same
files as on the third clean build. The model against flat timing, without
derate, in ps (model minus flat; a negative setup or hold error, or a
positive error on the earliest clock to output, is optimistic):

.. list-table::
   :header-rows: 1

   * - Check
     - SS, min / mean / max
     - FF, min / mean / max
     - Most optimistic
   * - Setup, 286 inputs
     - -77.7 / -2.8 / +2.5
     - -54.0 / -1.7 / +4.7
     - ``scan_in[14]``
   * - Hold, 286 inputs
     - -6.2 / +0.4 / +68.5
     - -9.5 / +0.3 / +38.4
     - ``eg2_credit`` (SS), ``eg3_credit`` (FF)
   * - Clock to output, earliest, 212 outputs
     - +19.5 / +52.2 / +99.2
     - +3.5 / +30.1 / +53.7
     - ``wt_ready``
   * - Clock to output, latest, 212 outputs
     - -17.4 / +38.1 / +49.9
     - -22.4 / +17.5 / +23.6
     - ``scan_out[19]``

The mean setup error is -2.8 ps at SS; the scan inputs' setup and the
earliest clock to output are optimistic by the amounts shown. The file
sets out the derated comparison too.

What stays open
===============

Clock trunk below M5: 254.2 um in the partition and 137.1 um at the top,
most of it M4 between neighbouring buffers of a trunk net, against none.
Three attempts are in the first closure record; a fourth, a routing pass
for the trunk nets alone before the flow's detailed routing, was under trial
beside this build and is not in release 1.0.
