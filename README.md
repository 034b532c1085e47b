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

Release 1.3 is **signed off**. It changes two fields of the top's registers
(`ID` reads version 2, and `STATUS` bit 8 is the sticky `DRAIN_DROPPED`) as
a metal-only ECO on release 1.2's top. The partitions and the top's base
layers, placement, pins and outline stay as released, and 11 masks change
(M1 to M6, V1 to V5). `rtl/` and `tb/` keep release 1.2's sources. The
change is `eco/rtl.patch` (RTL and bench), with the spare connections in
`eco/bnd_top.eco` (14 spares of groups 21 and 31).

One fresh clone of 78c9c87 with an empty build folder ran `make signoff`
with 8 threads in 18,946 s (`runs/release_1_3.rst`): SIGNOFF PASS for the
partition (29 checks), release 1.2's top (31) and the patched top (32,
`equiv` proving the patched netlist against the patched synthesis), and
every own check on both tops passed. The rebuilt levels equal release 1.2's
byte for byte (DEF, netlists, timing views; GDS and SPEF apart from dates).
The ECO changed 32 nets and no other wire. Under the release bars
(`signoff run --release`, empty pending list) the partition and the patched
top gave SIGNOFF PASS, and `make handoff` and `make handoff-eco` passed every
read-back: base layers unchanged, 11 masks to order again, 32 changed nets,
634 spares left, the partition's views equal to release 1.2's in 18
comparisons. The paths that the patch made have at least +212.5 ps of setup
at SS and +21.5 ps of hold at FF. The layout pictures are of the patched top.

Open: carried from release 1.2, for the next release that changes the base
layers, the trunk-fed clock repeater `max_length5067` at 127.2 ps at SS.

CI with the patched bench passed on the landing of 78c9c87 in 1,650 s
(release 1.2's landing: 1,686 s; the aim is 20 minutes). `make ci` now runs
the function runs of both levels and the patched bench side by side, in the
background beside the reset check and the partition's placement: by hand,
`.ci/run` passed on a fresh clone with an empty `HOME` and 8 jobs in
1,004 s, beside the clean build's flow on 8 threads.

From one commit, `make signoff` builds release 1.2's levels from `rtl/` and
then release 1.3's top from them: `eco/rtl.patch` is applied to a copy under
`build/eco`, synthesised with the top's settings, and `make top-metal-eco`
connects the spares on release 1.2's final top into
`build/flow/bnd_top_metal_eco`. Release 1.2's results stay in `build/flow/bnd_top`
and `build/flow/bnd_carrier`.

Release 1.2 adds spare-cell groups at both levels for metal-only ECOs, a
spare-cell report, a metal-only ECO stage and trunk-fed clock buffers sized
in the clock tree stage. One fresh clone of 9fcf75e ran `make signoff` with
8 threads in 20,085 s: SIGNOFF PASS at both levels (29 and 31 checks), and
the scan shift simulation, reset check, flat timing, flat clock tree,
manufacturability report, spare report and shares all pass
(`runs/release_1_2.rst`). Under the release bars (`signoff run --release`, empty pending list) both levels gave SIGNOFF PASS, and `make handoff` passed every read-back, the spare lists included. Release 1.2 is **signed off**.

- Figures of that build: setup at SS +31.3 ps (partition) and +21.5 ps
  (top), hold at FF +10.0 and +10.1 ps, top clock slew at TT 43.8 ps, flat
  `clk` skew at SS 87.3 ps, flat hold at FF +8.3 ps.
- The timing ECO's last round now repairs hold alone, and the stage fails
  when its own timing still misses. The first clean build, of cebbf86, had
  missed hold at the top by 2.6 ps after the ECO's second round.
- Spares: 30 groups (360 cells, 1.70% of the partition's cells) and 54
  groups (648 cells, 2.60% of the top's), every logic cell within 19.19 um
  (partition) and 19.48 um (top, west of the partition column) of a complete
  group. The 183 top cells in the channels and the east strip, which get no
  group, lie up to 198.8 um from one.
- Metal-only ECO: a trial that moved one gate's loads onto a spare of the
  release build's partition rerouted 4 nets, moved no other wire and gave
  SIGNOFF PASS with its own configuration and frozen table. The top's stage
  has run once, on the first build's top (4 nets, no other wire), where its
  sign-off failed on that database's own hold miss.
- Open: one trunk-fed clock driver at the top stays above 62 ps at SS
  (`max_length5067`, 127.2 ps, a repeater on a long wire). The top's slack,
  power and wire-length rows in `runs/signoff.csv`, still release 1.1's at
  this release, were renewed from this build in 53d4583 (`--only
  routing,power,slack --record`).

Release 1.1 (ce96546) was signed off from a clean build of afc2f67
(`runs/release_1_1.rst`). CI runs `.ci/run` on each landed commit.

The table gives release 1.3's figures, from its clean build of 78c9c87
(`runs/release_1_3.rst`): the partition, which is release 1.2's, and the
patched top. Where the patched top differs from release 1.2's top, release
1.2's figure follows in brackets. Every figure that rests on the SRAM
macros' typical-only views is an estimate.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Setup slack, SS / TT / FF, `func` | met | +31.3 / +58.9 / +72.3 ps | +21.4 / +152.8 / +210.6 ps (+21.5 / +152.7 / +210.5) | `signoff run` (slack) |
| Hold slack, SS / TT / FF | met | +29.3 / +17.4 / +10.0 ps | +14.7 / +18.3 / +10.1 ps | `signoff run` (slack) |
| Setup slack, SS, `shift` | met | +5.75 ns | +0.45 ns | `signoff run` (slack) |
| Paths that the patch made, setup SS / hold FF | met | | at least +212.5 ps / +21.5 ps (hold at SS at least +51.8 ps) | `make eco-paths` |
| Flat setup / hold, `func` | met | | +30.1 ps SS / +8.3 ps FF (setup at FF +196.6 ps; release 1.2: +198.1) | `make flat-timing-eco` |
| Flat `clk` skew, insertion | 100 ps, 600 ps | | 87.3 ps SS, 55.0 ps FF; 471.0 ps | `make clock-tree-eco` |
| Clock skew, port register skew | port skew 55.6 ps | 39.3 ps, 24.6 ps | 54.9 ps, 19.9 ps | `signoff run` (clocks) |
| Clock slew at TT | 60 ps | 40.1 ps | 43.8 ps | `signoff run` (clocks) |
| Data slew | 320 ps | met | met | `signoff run` (electrical) |
| Static IR drop | 1% partition, 2% top, 3% together | 0.84% | 1.89% at bump sites; sum 2.73% | `signoff run` (ir), `make shares` |
| DRC, LVS | clean | 0 (38 of 190 windows), clean | 0 (219 of 1,092 windows), clean | `signoff run` (drc, lvs) |
| Reserved M7 tracks | none used | nothing on M7 | 0 shapes on 1,013 tracks | `make manufacturability` |
| Clock trunks on M5 and above | all | 0.00 um below M5 (2,361 um on M5 and above) | 0.00 um below M5 (3,948 um on M5 and above) | `make manufacturability` |
| Padding on qualifying cells | every one | 7,546, none crowded | 7,609, none crowded | `make manufacturability` |
| SLVT share | at most 35% | 15.2% | 15.8% | `make shares` |
| Utilization | partition 52% at the start | 55.4% | 74.7% | `signoff run` (placement) |
| Placed cells | about 21,000 partition, about 16,000 top | 21,191 | 24,925, missed by 56% | `signoff run` (placement) |
| Scan chains | stitched, every chain shifts | 4 chains, pass | 20 chains, pass, the new register on chain 2 | `make scansim`, `make scansim-eco` |
| No unknown control output after reset | none | none (RTL and netlist) | none (RTL and netlist) | `make xreset`, `make xreset-netlist-eco` |
| Ingress throughput (workload) | at least 127 bits/cycle | | 128.00 | bench `workload` |
| Lowest egress throughput (workload) | at least 31.7 bits/cycle | | 32.00 | bench `workload` |
| Rebuild walk | at most 128 cycles | | 128 | bench, worst over all runs |
| Key to first queue write | at most 10 cycles | | 10 | bench, worst over all runs |
| Grant to first egress beat | at most 7 cycles | | 5 | bench, worst over all runs |
| Line and branch coverage | 90% | 100% / 99.5% | 100% / 99.8% | `signoff run` (coverage) |
| Mutants caught | 26 of 30, 14 of 20 | 29/30, 17/20 | 29/30, 19/20 | `signoff run` (mutants) |
| Power (workload) | | 31.2 mW | 151.2 mW | `signoff run` (power) |
| Wire length | | 162,879 um | 292,946 um (292,571) | `signoff run` (routing) |
| Die | 1.6 times taller than wide | 180.36 x 99.12 um | 259.2 x 414.72 um | floorplan, frozen |

The top misses its size estimate because the rebuild engine and the ingress
buffer came out far larger than the estimate allowed, and because the flow
adds hold buffers, most of them on the input ports. The walk works on a whole row of 16
entries at once, and the ingress buffer keeps its beats in flops. The top's
cells are counted by unit in *Celestine-BND bonding distributor*, section
Sizing.

The surviving mutants were read against the specification and the RTL, not
simulated. By that reading they change nothing that the ports or the macro
models can show under the inputs the design can receive: the partition's
commit length and number loads at a packet's end (two), the egress queue's
shift of an entry that is never read there (at both levels), a flush request
held for the whole flush, and at the top a free-block bit on a first-and-last
beat, which never occurs. The top mutant that moved one grant by a cycle
after a timeout flush is now caught by the bench.

For release 1.1, `.ci/run` passed on a fresh clone of ce96546 with its own
build folder and an empty `HOME`, in 24 min 41 s with 8 jobs, beside a
sign-off run.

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
| `make ci` | the test command: reference-model tests; in the background, `signoff run --only lock,design,bench,coverage,mutants` at both levels, side by side; beside them the four-state reset check and its self-test, the partition flow through placement with its checks, the floorplan and scan target check and its self-test, and `signoff run --early` at both levels |
| `make signoff` | both levels to GDS, both whole `signoff` runs, then the scan shift simulation, the reset check on the netlists, flat timing, the flat clock tree, the manufacturability report, the spare-cell report and the shares; writes `build/signoff/make_signoff.txt` |
| `make carrier-gds`, `make top-gds` | one level through synthesis, floorplan, placement with scan stitching, clock tree, routing, ECO, fill and GDS under `build/flow` |
| `make top-views` | the partition's LEF and its Liberty views, one corner a session |
| `make carrier-final`, `make top-final` | the final database with a summary and picture |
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
