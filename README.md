# Celestine-BND

Celestine-BND is the four-carrier hash-and-weight bonding distributor of a
microwave backhaul modem. It takes one 128-bit AXI4-Stream from the Ethernet
switch, hashes each packet's flow key to one of 2,048 buckets, and sends the
packet to the radio carrier that owns the bucket. Each carrier has its own
queue, deficit round-robin scheduler and 32-bit credit-controlled egress. A
carrier has 7 traffic classes, one fewer than the 8 planned and within the
accepted range of 4 to 8, because 7 brings the partition nearest its estimate
of about 21,000 placed cells. By default priorities 0 and 1 share a class.
When the modem's adaptive-modulation controller sends new capacity weights, a
rebuild engine moves as few buckets as it can, and packets of moved buckets
wait in a park buffer until the old carrier has sent everything ahead of them,
so no flow is reordered. The block is closed on ASAP7 at 900 MHz as a top level
(`bnd_top`) holding four instances of one hardened partition (`bnd_carrier`).

![Top level: partitions, SRAMs, placement and clock wires](runs/bnd_top_layout.png)

The specification is `doc/specification.rst`, ports and registers are in
`doc/interface.rst`, the review findings and their tests in
`doc/design_review.rst`, and the integration notes in `doc/integration.rst`.

## Status

The layouts of both levels are made from `rtl/`, which carries release 1.3's
register change (`ID` version 2, sticky `STATUS.DRAIN_DROPPED`), DRR's open
visits under a marker or a flush, `scan_en` timed as data in `shift` with its
3 ns budget, and the rebuild engine's surplus with the core reset as the
last gate before each register. They are **signed off**, not released: no
`signoff run --release` and no `make handoff` has been run on them.

`make signoff` at 4c52754 (8 threads, 4,677 s, run record *Open DRR visits,
scan_en timed in shift, and a layout from rtl/*): SIGNOFF PASS for the
partition (29 checks) and the top (31 checks), and every own check passes:
scan shift through all 20 chains, the reset check on RTL and netlists, flat
timing, the flat clock tree, the manufacturability report, the spare-cell
report and the shares. It ran in the working build folder, not a fresh
clone: the partition's stages are those of its layout at ed8b24f and the
top's stages up to the timing ECO those of the run at 282bd70, kept because
no input of theirs has changed since. The top's layout is 282bd70's,
with the route mend of 4c52754 after its timing ECO (`make top-mend`), which
routed the trunk nets `clk` and `clk_tree5134` that the ECO had left without
a wire and moved one signal wire off a trunk stub's corner. The figures
below come from that run; `runs/signoff.csv` keeps the record of 454e07a's
run, and this run's `record` check is within it.

Open:

- The partition's timing views are `func` only, so at the top the path from
  a partition's `scan_en` pin to its SE pins and clock-gate enables is timed
  only by the flat timing run (+5.94 ns at SS), not by the top's sign-off.
  The partition's own sign-off times it against its 4 ns budget.
- Two trunk-fed clock repeaters at the top stay above the ECO's 62 ps
  threshold at SS: `wire5140` (94.7 ps at its loads, the flat clock slew's
  worst pin `clkbuf_leaf_111_clk_tree5134_regs/A`) and `wire5139` (71.2 ps).
  The sign-off's clock slew at TT is 44.6 ps against 60 ps.
- The top misses its size estimate (below).
- `make bench-classes` builds the partition with 4 classes for the
  `open_visit` run only; the other bench runs are made with 7 classes.
- The reset check simulates netlists in four states; where synthesis makes
  a register's old value meet its own inverse, it reports unknowns that the
  logic does not have, and only the next netlist's simulation would show it.
- `flow/scripts/route_mend.tcl` repeats the trunk-net test and the wire walk
  of `eco.tcl` and `trunk_route.tcl`, which are inputs of both levels'
  routed stages and stay as they are until the next layout.

The last release is 1.3, a metal-only ECO on release 1.2's top, signed off
under the release bars from a clean build of 78c9c87 (`runs/release_1_3.rst`).
Releases 1.2 (`runs/release_1_2.rst`) and 1.1 (`runs/release_1_1.rst`)
were signed off from clean builds too; release 1.0 (`runs/release_1_0.rst`)
was not signed off, with one own check open. Release 1.3's ECO targets
run at 5bc93da (see Use).

CI runs `.ci/run` on each landed commit; it passed on the landing of ce97b6a
in 803 s, and by hand on a fresh clone of 9d8f6fb with an empty `HOME` and
6 jobs in 1,168 s, beside a routing run (the aim is 20 minutes).

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Setup slack, SS / TT / FF, `func` | met | +39.0 / +61.2 / +74.0 ps | +4.6 / +151.6 / +210.9 ps | `signoff run` (slack) |
| Hold slack, SS / TT / FF | met | +26.9 / +17.1 / +10.1 ps | +18.5 / +19.1 / +10.3 ps | `signoff run` (slack) |
| Setup slack, SS, `shift` (`scan_en` timed) | met | +5.49 ns | +0.60 ns | `signoff run` (slack) |
| Flat setup / hold, `func` | met | | +14.0 ps SS / +10.1 ps FF (setup at FF +205.4 ps) | `make flat-timing` |
| Flat `scan_en` to partition SE and clock-gate enables, SS | met | | +5.94 ns | `make flat-timing` |
| Flat `clk` skew, insertion | 100 ps, 600 ps | | 88.2 ps SS, 45.8 ps FF; 467.3 ps | `make clock-tree` |
| Clock skew, port register skew | port skew 55.6 ps | 65.2 ps, 28.4 ps | 67.0 ps, 40.2 ps | `signoff run` (clocks) |
| Clock slew at TT | 60 ps | 40.7 ps | 44.6 ps | `signoff run` (clocks) |
| Data slew | 320 ps | met | met | `signoff run` (electrical) |
| Static IR drop | 1% partition, 2% top, 3% together | 0.97% | 1.90% at bump sites; sum 2.87% | `signoff run` (ir), `make shares` |
| DRC, LVS | clean | 0 (38 of 190 windows), clean | 0 (219 of 1,092 windows), clean | `signoff run` (drc, lvs) |
| Reserved M7 tracks | none used | nothing on M7 | 0 shapes on 1,013 tracks | `make manufacturability` |
| Clock trunks on M5 and above | all | 0.00 um below M5 (2,435 um on M5 and above) | 0.00 um below M5 (3,716 um on M5 and above) | `make manufacturability` |
| Padding on qualifying cells | every one | 7,657, none crowded | 7,607, none crowded | `make manufacturability` |
| Spare cells | at most 3% | 1.67% (30 groups) | 2.61% (54 groups) | `make spares` |
| SLVT share | at most 35% | 15.0% | 16.7% | `make shares` |
| Utilization | partition 52% at the start | 55.6% | 74.6% | `signoff run` (placement) |
| Placed cells | about 21,000 partition, about 16,000 top | 21,576 | 24,790, missed by 55% | `signoff run` (placement) |
| Scan chains | stitched, every chain shifts | 4 chains of 1,083, pass | 20 chains, pass (1,410, 1,410, 1,411 and 86 of the top's own) | `make scansim` |
| No unknown control output after reset | none | none (RTL and netlist) | none (RTL and netlist) | `make xreset`, `make xreset-netlist` |
| Ingress throughput (workload) | at least 127 bits/cycle | | 128.00 | bench `workload` |
| Lowest egress throughput (workload) | at least 31.7 bits/cycle | | 32.00 | bench `workload` |
| Rebuild walk | at most 128 cycles | | 128 | bench, worst over all runs |
| Key to first queue write | at most 10 cycles | | 10 | bench, worst over all runs |
| Grant to first egress beat | at most 7 cycles | | 5 | bench, worst over all runs |
| Line and branch coverage | 90% | 100% / 99.5% | 100% / 99.8% | `signoff run` (coverage) |
| Mutants caught | 26 of 30, 14 of 20 | 29/30, 17/20 | 29/30, 19/20 | `signoff run` (mutants) |
| Power (workload) | | 31.3 mW | 151.5 mW | `signoff run` (power) |
| Wire length | | 166,117 um | 296,005 um | `signoff run` (routing) |
| Die | 1.6 times taller than wide | 180.36 x 99.12 um | 259.2 x 414.72 um | floorplan, frozen |

Every figure that rests on the SRAM macros' typical-only views is an
estimate.

The top misses its size estimate because the rebuild engine and the ingress
buffer came out far larger than the estimate allowed, and because the flow
adds hold buffers, most of them on the input ports. The walk works on a whole
row of 16 entries at once, and the ingress buffer keeps its beats in flops.
The top's cells are counted by unit in *Celestine-BND bonding distributor*,
section Sizing.

The surviving mutants were read against the specification and the RTL, not
simulated. By that reading they change nothing that the ports or the macro
models can show under the inputs the design can receive: in the partition,
the commit length and number loads at a packet's end (mutants 20 and 90),
the egress queue's shift of an entry that is never read there (93) and a
flush request held for the whole flush (101); at the top, a free-block bit
on a first-and-last beat, which never occurs (9), and the egress shift
again (90).

## Tools

The project needs the `signoff` command (the sign-off tool that judges every
level; only its SIGNOFF PASS counts as signed off), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in `read_slang`,
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Tcl with
tcllib (for the IR-drop sum), Python 3 with pytest, and `rumur` (Debian
package) for the protocol models.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: reference-model tests; in the background, `signoff run --only lock,design,bench,coverage,mutants` at both levels, side by side; beside them the four-state reset check and its self-test, the partition flow through placement with its checks, the floorplan and scan target check and its self-test, `signoff run --early` at both levels, and `make bench-classes` |
| `make signoff` | both levels to GDS, both whole `signoff` runs, then the scan shift simulation, the reset check on the netlists, flat timing, the flat clock tree, the manufacturability report, the spare-cell report and the shares; writes `build/signoff/make_signoff.txt` |
| `make carrier-gds`, `make top-gds` | one level through synthesis, floorplan, placement with scan stitching, clock tree, routing, ECO, the top's route mend (`make top-mend`), fill and GDS under `build/flow` |
| `make top-views` | the partition's LEF and its Liberty views, one corner a session |
| `make carrier-final`, `make top-final` | the final database with a summary and picture |
| `make bench-classes` | the bench's `open_visit` run with the partition built for 4 classes (a copy of `rtl/` under `build/classes`) |
| `make scansim`, `make xreset`, `make xreset-netlist` | own simulations: scan shift through every chain, four-state reset check |
| `make flat-timing`, `make clock-tree` | own flat timing and flat clock figures across the hierarchy |
| `make manufacturability`, `make shares` | manufacturability report; SLVT, utilization and IR-drop sum |
| `make spares`, `make spares-picture` | spare-cell report of both final databases (functions, share, distance to a group, ties, clocks), and pictures with the groups marked |
| `make handoff`, `make handoff-selftest` | the views for chip integration under `build/handoff`, each read back, and broken inputs that must fail |
| `make bump-sources` | the top's IR feed points at the bump sites, written into its sign-off settings from the routed database |
| `make scansim-selftest`, `make flat-selftest`, `make report-selftest`, `make xreset-selftest`, `make targets-selftest` | broken inputs that each own check must fail on |
| `make model` | the two Murphi models of drain-and-move (about four minutes, outside CI) |

Each flow stage depends on a checksum of its inputs, so a stage is redone only
when the content of a script, setting or earlier database changes. `build/`
is where every result goes; it may be a link to a cache folder.

Release 1.3's metal-only ECO runs at commit 5bc93da, on release 1.2's layout:
the ECO stage (`make carrier-metal-eco`, `make top-metal-eco` and their
trials), the checks and hand-off of the patched top (the `-eco` targets) and
their self-tests. Its patch, spare connections and bench list are kept in
`eco/release_1_3/`. These targets are outside `make signoff` and CI, and
the trials name gates of release 1.2's netlist.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bnd_pkg.sv` sets `CLASSES` |
| `tb/` | the self-checking testbench, the macro models it observes, the scan shift and reset benches |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/` | model tests, generated cases, the target checker's self-test, the review's fault patch |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings by level and stage, the floorplan, grid and clock scripts, shared scripts, generated padding list, targets |
| `checks/` | own flat timing and clock checks, manufacturability and share reports |
| `signoff/` | sign-off configurations, the locked limits, `pending` |
| `runs/` | run table, run records, `signoff.csv` and layout pictures |
| `doc/` | specification, interface, design review, integration notes |
