# Celestine-BND

Celestine-BND is the four-carrier hash-and-weight bonding distributor of a
microwave backhaul modem. It takes one 128-bit AXI4-Stream from the Ethernet
switch, hashes each packet's flow key to one of 2,048 buckets, and sends the
packet to the radio carrier that owns the bucket. Each carrier has its own
queue, deficit round-robin scheduler and 32-bit credit-controlled egress. When
the modem's adaptive-modulation controller sends new capacity weights, a
rebuild engine moves as few buckets as it can, and packets of moved buckets
wait in a park buffer until the old carrier has sent everything ahead of them,
so no flow is reordered. The block is closed on ASAP7 at 900 MHz as a top level
(`bnd_top`) holding four instances of one hardened partition (`bnd_carrier`).

![Routed top level](runs/bnd_top_routed.png)

The specification is `doc/specification.rst`, ports and registers are in
`doc/interface.rst`, the review findings and their tests in
`doc/design_review.rst`, and the integration notes in `doc/integration.rst`.

## Status

The design is **not signed off**. Both levels are routed to GDS, and both
whole `signoff` runs end OPEN, not PASS: every remaining miss is a row in
`signoff/pending`. RTL freeze is not declared yet, because the sizing check
after the first routing (review finding R10) points to `CLASSES` 7 instead
of 8, which moves the outline too.

Open at the partition: clock slew at the typical corner (61.0 ps on 14 of
4,399 register clock pins, limit 60). Open at the top: clock slew at the
typical corner (up to 157.6 ps behind the ingress buffer's clock gates) and
port register skew (64.2 ps against 55.6), static IR drop 2.26% against the
top's 2%, 1,312 DRC errors in the power grid's via stacks, the RTL comparison
of the AHB slave (synthesis recodes its state machine), one scan input's data
slew, and the partition's OPEN run. Own checks open: flat `clk` skew 108.1 ps
against 100, and 82 um (partition) and 275 um (top) of clock trunk on M4.
`make signoff` has not been run from a clean checkout.

Layout figures come from the databases built at commit e20c9b6 and the
sign-off runs on them (partition: `signoff run --record`, in
`runs/signoff.csv`; top: one whole run). Later commits changed documents,
sign-off settings (the AHB crossing entries) and the pending list, not the
RTL, constraints or flow. Every figure that rests on the SRAM macros'
typical-only views is an estimate.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Setup slack, SS, `func` | met | +12.0 ps | +6.3 ps | `signoff run` (slack) |
| Hold slack, FF / SS | met | +6.2 / +18.9 ps | +1.7 / +22.1 ps | `signoff run` (slack) |
| Setup slack, SS, `shift` | met | +5.66 ns | +0.42 ns | `signoff run` (slack) |
| Flat setup / hold, `func` | met | | +10.1 ps SS / +1.7 ps FF | `make flat-timing` |
| Flat `clk` skew, insertion | 100 ps, 600 ps | | 108.1 ps (open), 497.3 ps at SS | `make clock-tree` |
| Clock slew at TT | 60 ps | 61.0 ps (open) | 157.6 ps (open) | `signoff run` (clocks) |
| Static IR drop | 1% partition, 2% top, 3% together | 0.64% | 2.26% (open); sum 2.90% | `signoff run` (ir), `make shares` |
| DRC, LVS | clean | 0, clean | 1,312 in the grid (open), clean | `signoff run` (drc, lvs) |
| Reserved M7 tracks | none used | nothing on M7 | 0 shapes on 1,013 tracks | `make manufacturability` |
| Clock trunks on M5 and above | all | 82 um on M4 (open) | 275 um on M4 (open) | `make manufacturability` |
| Padding on qualifying cells | every one | 7,531, none crowded | 7,449, none crowded | `make manufacturability` |
| SLVT share | at most 35% | 15.6% | 18.6% | `make shares` |
| Utilization | partition 52% at the start | 55.1% | 75.1% | `make shares` |
| Placed cells | about 21,000 / 16,000 | 21,505 | 23,754 (open) | `signoff run` (placement) |
| Scan chains | stitched, every chain shifts | 4 chains, pass | 20 chains, pass | `make scansim` |
| No unknown control output after reset | none | none (RTL and netlist) | none (RTL and netlist) | `make xreset`, `make xreset-netlist` |
| Ingress throughput (workload) | at least 127 bits/cycle | | 128.00 | bench `workload` |
| Lowest egress throughput (workload) | at least 31.7 bits/cycle | | 32.00 | bench `workload` |
| Rebuild walk | at most 128 cycles | | 128 | bench, worst over all runs |
| Key to first queue write | at most 10 cycles | | 10 | bench, worst over all runs |
| Grant to first egress beat | at most 7 cycles | | 5 | bench, worst over all runs |
| Line and branch coverage | 90% | 100% / 100% | 100% / 100% | `signoff run` (coverage) |
| Mutants caught | 26 of 30, 14 of 20 | 28/30, 17/20 | 28/30, 19/20 | `signoff run` (mutants) |
| Power (workload) | | 30.9 mW | 149.7 mW | `signoff run` (power) |
| Die | 1.6 times taller than wide | 181.872 x 99.12 um | 259.2 x 414.72 um | floorplan |

A run of `.ci/run` on a fresh clone of commit 58d7f7e, with its own build
folder and an empty `HOME`, passed every step up to the top's synthesis, which
stopped because the partition's fast view had not been written (26 min 33 s).
Commit a66023c makes synthesis wait for every view; with it, the two remaining steps (top synthesis and its early sign-off run) passed in the same clone in 2 min 49 s. A whole CI run at a66023c has not been made. Earlier CI runs on clones
shared this tree's build folder through a committed link, so they were not
clean runs.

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
| `make ci` | the test command: reference-model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the four-state reset check and its self-test, the partition flow through placement with its checks, the floorplan and scan target check and its self-test, and `signoff run --early` at both levels |
| `make signoff` | both levels to GDS, both whole `signoff` runs, then the scan shift simulation, the reset check on the netlists, flat timing, the flat clock tree, the manufacturability report and the shares; writes `build/signoff/make_signoff.txt` |
| `make carrier-gds`, `make top-gds` | one level through synthesis, floorplan, placement with scan stitching, clock tree, routing, ECO, fill and GDS under `build/flow` |
| `make top-views` | the partition's LEF and its Liberty views, one corner a session |
| `make carrier-final`, `make top-final` | the final database with a summary and picture |
| `make scansim`, `make xreset`, `make xreset-netlist` | own simulations: scan shift through every chain, four-state reset check |
| `make flat-timing`, `make clock-tree` | own flat timing and flat clock figures across the hierarchy |
| `make manufacturability`, `make shares` | manufacturability report; SLVT, utilization and IR-drop sum |
| `make scansim-selftest`, `make flat-selftest`, `make report-selftest`, `make xreset-selftest`, `make targets-selftest` | broken inputs that each own check must fail on |
| `make model` | the two Murphi models of drain-and-move (about four minutes, outside CI) |

Each flow stage depends on a checksum of its inputs, so a stage is redone only
when the content of a script, setting or earlier database changes. `build/`
is where every result goes; it may be a link to a cache folder.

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
