# Harbor-EQ

Harbor-EQ is the preamble-assisted MMSE equalizer of an SOQPSK-TG flight-test telemetry receiver, built as one hardened level, `harbor_eq`, in IHP SG13G2 at 155 MHz. It buffers the complex samples of one diversity channel in eight 256x48 SRAMs, estimates a 32-tap channel from each packet's periodic preamble, factors the noise-loaded 60x60 correlation matrix in eight two-port 256x32 SRAMs, and filters the packet with the 60 solved taps. The chip carries two instances.

![Routed layout](doc/layout.png)

**Release 1.1 is commit `47e2350`**, and it is **not signed off**. Release 1.1 is revision 1 of the block: release 1.0 with a metal-only change that adds an interrupt at the end of every packet (`IRQ_STATUS` bit 4, `PACKET_DONE`, with its enable in `IRQ_ENABLE` bit 4) and a revision field (`STATUS` bits 19:16, reading 1). `make signoff`, run as one command from a clean checkout of `47e2350` in an empty build folder on 2026-12-25, rebuilt release 1.0 byte for byte, built the change on release 1.0's database, and gave **SIGNOFF OPEN** in the whole sign-off run of `signoff/harbor_eq_eco.toml`: 30 checks passed, 3 had nothing to judge (rebuilt, levels, and record, which wrote the run's figures because none were recorded yet), and drc is open on one item. That item is `TM2.c`, the deck's global TopMetal2 density, which the specification leaves to the chip; it stands in `signoff/pending` as a 'tool:' row. Every other DRC rule, LVS, setup, hold, equivalence, the frozen base layers and the change's own goals pass. The release bars (`signoff run --release`), run once on that build, give **SIGNOFF FAIL** on `TM2.c` alone, because a release lets no item stand as pending; every other check passed.

Open items of release 1.1:
- `TM2.c`, the deck's global TopMetal2 density, which the specification leaves to the chip (tool row of `signoff/pending`; the checklist's 'nothing on TopMetal2' stands in).
- The release bars fail on `TM2.c` alone (31 checks passed), since a release allows no pending item.
- The reset check on the final netlist fails: `test_scan_out[1:0]` stay unknown after reset, as in release 1.0. This is a listed miss, and `make signoff` ends with an error after everything else for this reason.
- The free spare cells' pitch after the change is 181.2 um overall and 175 to 224 um by type, over the specification's 150 um (pending rows with their figures).
- Mutant 13 still rests on a reading; its equivalence proof ended undecided.

**Release 1.0 is commit `5eb76ee`**: SIGNOFF OPEN on the `TM2.c` tool row alone, and the release bars fail on that row (see Release).

Each item is detailed under Open items below.

## Targets and results of release 1.1

Every figure below comes from the 1.1 release run: `make signoff` run as one command on this machine on 2026-12-25, from a clean checkout of commit `47e2350` with an empty build folder (194 minutes). It rebuilt release 1.0 and checked its products against `runs/release_1.0.sha256`, then made the change's connections, routing, filled GDS and views, ran the project's own checks on them, the whole sign-off run `signoff run signoff/harbor_eq_eco.toml -j 8 --out build/eco/signoff --record`, the checklist and the reset check. The comparisons with other builds, the feed-point currents and the clock insertion were computed afterwards from that run's files, by targets added after `47e2350`, as the table says. The run is described in `runs/release_1_1.rst`, and the run table is `runs/runs.csv`.

| Target | Limit | Measured | State | Run |
|---|---|---|---|---|
| Release 1.0 rebuilt | byte for byte | the netlist, every stage's DEF, the final netlist and the views, 24 of 24 files equal to release 1.0's sums; the GDS equal record for record but for 12,583 dated headers | met | `make release-1.0-check`, `scripts/gds_same.py` |
| Against the change's first build | the same products | the change's netlist, DEFs, chains, fill report and views, 19 of 19 files byte for byte as in the build of 2026-12-25 morning; its GDS equal but for 12,581 dated headers; its whole sign-off run gave the same items in every check, and its timing, IR and power files are the first build's | met | `make eco-compare` |
| Bench on the patched RTL | every run passes, revision 1 read | 12 of 12 runs; `FIGURE revision 1`; the reset check's simulation of the routed netlist also reads `STATUS` as 0x00013100 | met | sign-off bench |
| Tap latency, lanes, drain rate | 18,000 cycles; 3 to 10; 10.33 cycles a bit | 17,187 cycles, 3 lanes, 10.000, as in release 1.0 | met | sign-off bench |
| Fault patches on the new logic | each fails a check | 7 of 7, each caught by the bench's register run | met | sign-off faults |
| Coverage and mutants on the patched RTL | 90% of lines and branches; 85% of 30, 70% of 20 in control | 99.32% of lines, 98.46% of branches; 27 of 30 and 20 of 20, as in release 1.0 | met | sign-off coverage, mutants |
| Cells added, removed, resized or moved | 0 | 0, 0, 0, 0 | met | sign-off goals (13 of 13) |
| Frozen: ports, placement, base layers, pins, pin order, outline, clock tree, TopVia1, TopMetal1 | unchanged | 9 of 9 unchanged | met | sign-off frozen |
| Masks changed | metal and via only | Metal1 to Metal5 and Via1 to Via4; every layer below Metal1, TopVia1 and TopMetal1 identical; Metal5 and Via4 only where old segments were removed | met | `make gds-compare` |
| Equivalence | equal to the patched RTL; against release 1.0's RTL different at the new logic alone | proved; against release 1.0's RTL the first difference is at `reg_irq`, and with `reg_irq` and `reg_rdata` left out the proof passes; sign-off equiv 6 of 6 and rtl 7 of 7 | met | `make eco-equiv eco-equiv-release`, sign-off |
| Setup, routed | 0 | +0.145 ns in the functional and BIST modes at slow (release 1.0: +0.145); scan shift at slow +0.757 ns (release 1.0: +1.477), on the new read of bit 4 | met | sign-off slack |
| Hold, routed | 0 | +0.047 ns at fast (release 1.0: +0.048) | met | sign-off slack |
| Scan shift through every chain | all 8 chains, lengths within one flop | chains 0 to 6 at 3,500 flops, chain 7 at 78; every chain shifts | met | `make scan-sim`, checklist |
| Memory BIST on the changed netlist | 16 of 16, faulty copy caught | 16 of 16 after 5,135 cycles; bank 5's stuck bit caught | met | `make mbist-sim` |
| Control outputs known after reset, final netlist | no X | `test_scan_out[1:0]` unknown, as in release 1.0's final netlist | open (listed miss) | `make xcheck-netlist` |
| LEF | equal to release 1.0's | 165 pins and every other statement equal line for line; the two supply pins stand first in the file | met, pin for pin | `make eco-views` |
| Liberty, netlists, SPEF, SDC | match the changed database | 22 of 22; port timing within 5.4, 2.1 and 1.4 ps at slow, typical and fast | met | `make eco-views` |
| Spare cells | 1% of instances, 150 um pitch | 2,860 free (1.45%), 20 used; pitch 181.2 um overall, 175 to 224 um by type | open (pending, with figures) | checklist |
| Checklist | every item | 40 pass and 8 pending (the spare pitches), 0 fail, after rejecting the faulty layout | open (pending rows) | `make eco-checklist` |
| Power, IR drop | 1.25% for the block at 1.25 times peak | 147.95 mW in the peak window; static drop 0.51% on VDD and 0.40% on VSS at that power, so 0.64% and 0.50% at 1.25 times peak, as in release 1.0 | met | sign-off power, ir |
| Feed-point currents | for the chip's grid | VDD 136.11 mA and VSS 135.96 mA over six points each at peak; three figures moved from release 1.0's, by 0.02 mA at most | given | `make eco-feed-currents` (after `47e2350`) |
| Clock insertion | for the chip's tree | `core_clk` at slow 2.09 to 2.76 ns, mean 2.26 ns; every arrival within 0.24 ps of release 1.0's | given | `make eco-clock-insertion` (after `47e2350`) |
| DRC, LVS | clean, no waiver | LVS clean (11 of 11); DRC 3 of 4 items, open on `TM2.c` alone; every other rule, the extra rules among them, clean | open (tool row) | sign-off drc, lvs |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 30 passed, 3 not applicable, drc open on the `TM2.c` tool row | open (tool row) | the 1.1 release run |
| Release bars | nothing open | SIGNOFF FAIL: 31 passed, 2 not applicable, drc fails on `TM2.c` alone; faults 7 of 7, record 23 of 23 | open (tool row) | `signoff run signoff/harbor_eq_eco.toml --release` |
| CI | within 180 minutes | passed in 111 minutes (6,632 s) at the landing of `a088f76`; the landing of release 1.1 adds three case checks of seconds | met | `.ci/run` on a clean clone |

`doc/integration.rst` gives the chip team what changes with release 1.1 (section Release 1.1): the views that changed and the LEF that did not, the masks, the spare cells left by type, the two flops added to the scan chains, and the figures of supply current, IR drop and clock insertion.

## Targets and results of release 1.0

Every figure below comes from release 1.0's release run: `make signoff` (in its release 1.0 form, now `make signoff-1.0`) run as one command on this machine on 2026-12-24, from a clean checkout of commit `5eb76ee` with an empty build folder. It made the netlist, the layout, the filled GDS and the views, ran the project's own checks, the whole sign-off run `signoff run signoff/harbor_eq.toml -j 8 --out build/signoff`, and beside it the fill comparison and the workload at 8 lanes, and then the checklist and `make correlate`. Its netlist, every stage's DEF and the views came out byte for byte as those of the closing build, and its GDS differs only in the date fields. The release run is described in section 9 of `runs/closure.rst`, and the run table is `runs/runs.csv`. Commits after `5eb76ee` change only documents and records.

| Target | Limit | Measured | State | Run |
|---|---|---|---|---|
| Tap latency at 3 lanes | 18,000 cycles | 17,187 cycles (`FIGURE solve_cycles`) | met | sign-off bench |
| Lane count | 3 to 10 | 3; the workload also passes at 8 lanes (8,548 cycles) | met | sign-off bench, `tests/run_lanes.sh 8` |
| Drain rate | 10.33 cycles a bit | 10.000 | met | sign-off bench |
| Bench runs | all pass | 12 of 12, and gate simulation 24 of 24 | met | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.5% of branches | met | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20; the three survivors change no output (see `runs/closure.rst`) | met | sign-off mutants |
| Cells | about 75,000 planned at 3 lanes (the specification's 110,000 is for 8 lanes), 220,000 in the limits | 123,253 after synthesis, 157,201 routed without fill and decap | over plan, within the bar | `make cells`, the final DEF |
| Standard-cell area | about 2.0 mm2 planned | 2.16 mm2 after synthesis, 2.87 mm2 routed | over plan | same |
| Outline | 1.5:1 at 66%; die at most 5,701,437 um2, aspect 1.49 to 1.51 | core 2,897.28 x 1,931.58 um, die 2,917.44 x 1,954.26 um (5,701,436 um2, aspect 1.493); utilization 67.5% | met | sign-off goals, `make checklist` |
| Setup, routed | 0 | sign-off +0.145 ns; the flow's own extraction +0.028 ns | met | sign-off slack, `make eco` |
| Hold, routed | 0 | sign-off +0.048 ns; the flow +0.051 ns at fast | met | same |
| Flow against sign-off | within 20 ps on the 20 worst endpoints of each mode, corner and check | 99 of 240 beyond 20 ps, all setup: 59 at slow (up to 103.9 ps) and 40 at fast in func and mbist (up to 92.8 ps), the flow always the worse; hold within 8.9 ps | open: the router's extractor gives 7.8% more capacitance on the median net than OpenROAD's, which equals sign-off's, on the same DEF | `make correlate` |
| Port budgets | as the interface gives | met in every mode and corner | met | sign-off slack |
| SRAM read-data load | 64 fF at slow; the project's margin 48 fF | at most 18.3 fF (buffer bank 2), every read register within 69 um of its pin | met | `make check-route` |
| Global-route overflow | none | every edge over its derated capacity has free tracks | met | `make global_route` |
| Router violations, unrouted nets, antennas | 0 | 0, 0, 0 | met | `make eco`, `make finish`, sign-off routing and antenna |
| Equivalence | proved | final DEF against the RTL proved (58 s); sign-off equiv and rtl pass | met | `make equiv`, sign-off |
| Clock-domain crossings | every crossing listed and of its scheme | 12 of 12 | met | sign-off crossings |
| Electrical limits | Liberty and SDC, a buffer at each port | 28 of 28 | met | sign-off electrical |
| Clocks | slew at typical 150 ps, port registers near the mean | 24 of 24 | met | sign-off clocks |
| Scan shift through every chain | all 8 chains | pass on the final netlist | met | `make scan-sim` |
| Memory BIST on the final netlist | every macro driven and compared | 16 of 16, done after 5,135 cycles, fail 0; a stuck bit in bank 5's model caught | met | `make mbist-sim` |
| Two-port collisions | none | none in any bench run; the check fails on both faulty cases | met | sign-off bench, `make collision-sim` |
| Control outputs known after reset | no X | pass on the RTL | met | `make xcheck` |
| Macro clock lead at slow | 0.6 to 1.0 ns | 0.754 ns | met | `make checklist` |
| Checklist | every item | 41 of 41 pass, after rejecting the faulty layout | met | `make checklist` |
| Hand-off views | match the final database | LEF, Liberty at three corners, SPEF and SDC all match (22 of 22); port timing within 5.4 ps (10 ps allowed) | met | `make views` |
| IR drop | 1.25% for the block at 1.25 times peak | 0.64% on VDD, 0.50% on VSS, scaled from 0.51% and 0.40% at peak (147.95 mW) | met | sign-off ir, power |
| DRC, LVS | clean, no waiver | LVS clean; DRC one marker, `TM2.c` (global TopMetal2 density); every other rule and all fill density rules clean | TopMetal2 open as a tool row | sign-off drc, lvs |
| Fill and timing | the fill costs no more than the setup margin | upper bound 43 ps at slow setup with the fill taken as grounded (worst +0.102 ns), against +145 ps of margin; fast hold gains 6 ps | met | `make fill-timing` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 passed, 4 not applicable, drc open on the `TM2.c` tool row; the record check matched all 22 figures of `runs/signoff.csv` | open (tool row) | the release run |
| Release bars | nothing open | SIGNOFF FAIL: 29 passed, drc fails on `TM2.c` alone | open (tool row) | `signoff run --release` on the release run's build |

Sign-off extracts the DEF, which holds no metal fill, so no sign-off timing figure includes the fill. The fill keeps 1.5 um from the wires of the 1,257 nets on paths within 0.35 ns of failing at setup, and 0.42 um from other wires. `make fill-timing` puts the fill's shapes on a grounded net and extracts again. At slow, setup then moves from +0.145 to +0.102 ns (the crossbar read bit `lane_read_data[74]`), against -0.018 ns with the third pass's fill. At fast, setup moves by 2 ps and hold gains 6 ps, and slow hold loses up to 14 ps on endpoints with at least 0.17 ns of slack. Floating fill costs less than that bound.

The planned cell count at 3 lanes comes from the budget by unit behind the specification's 110,000 cells at 8 lanes, which gives each lane 6,500 cells and the crossbar 6,000 and counts 3,000 hold delay cells that the layout inserts. Three lanes, three eighths of the crossbar and no hold delay cells make 74,750 synthesized cells. `doc/synthesis.rst` compares the netlist with it unit by unit.

The IR limit is the block's 1.25% share of the specification's 2% per rail at 1.25 times peak power. The sign-off ir check applies the power of the workload's peak window (147.95 mW at the slow corner), not 1.25 times it, and measured 5.51 mV (0.51%) on VDD and 4.31 mV (0.40%) on VSS. Static drop scales with current, so these were scaled by 1.25 to 6.89 mV (0.64%) and 5.39 mV (0.50%), against 13.5 mV.

The level is flat, so its own timing is the flat timing.

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test; the sign-off command's lock, design, bench, coverage and mutant checks; synthesis, floorplan, grid and placement at full size; the placement's slack, floorplan and read-data load checks and the early sign-off check on the placed DEF; scan stitching, spares and decap, clock trees, global and detailed routing and the routed ECO; the route gate (router violations, unrouted nets, macros, supplies, unconstrained endpoints, constraints that match nothing, the ECO's slack against `signoff/pending`, and the read-data loads); the equivalence proof of the ECO's netlist; the reset check; scan shift through every chain; the two-port collision check; and memory BIST on the ECO's netlist. It then runs release 1.0's finishing stage and revision 1's checks (`make eco-ci`): the sign-off command's lock, design, bench, coverage and mutant checks on the patched RTL, the routing stage of the change, synthesis of the patched RTL, both equivalence proofs and scan shift on the changed netlist. Last come the cases of the feed-current, clock-insertion and GDS record checks. Each of the project's checks first rejects a faulty input from `tests/cases/`. CI passed it at the landing of `a088f76` in 111 minutes (6,632 s). A clean clone of commit `35688f8`, which brought revision 1, passed it in 90 minutes (5,406 s) on this machine with an empty HOME, while a whole sign-off run shared the machine.

`make signoff` makes release 1.1. From a clean checkout it rebuilds release 1.0 to the filled GDS and the hand-off views (`make synth place finish views` and the placement and route checks), checks those products against `runs/release_1.0.sha256` (`make release-1.0-check`), and then runs `make eco-signoff`: the change's connections, routing and filled GDS (`make metal-eco`), its views (`make eco-views`), the flow's timing of the change (`make eco-timing`), its own checks (`make eco-checks`: synthesis of the patched RTL, equivalence with it and against release 1.0's RTL, scan shift, memory BIST and the GDS layer comparison), the whole sign-off run of `signoff/harbor_eq_eco.toml` into `build/eco/signoff`, the checklist of the changed database, and the reset check on the changed netlist. It runs outside CI and took 194 minutes in the 1.1 release run (see `runs/release_1_1.rst` for each step). The reset check fails, as on release 1.0 (see Open items), so `make signoff` ends with an error after everything else has run. `make signoff RECORD=--record` also renews the `harbor_eq_eco` rows of `runs/signoff.csv`, which the sign-off command's record check compares with.

`make signoff-1.0` is release 1.0's own sign-off, as `make signoff` was at release 1.0: the same rebuild, release 1.0's own checks, the whole sign-off run of `signoff/harbor_eq.toml` into `build/signoff` with the fill comparison and the workload at 8 lanes beside it, the checklist and `make correlate`. It took 208 minutes in release 1.0's release run, and ends with an error while `make correlate` fails. A clean checkout of `5eb76ee` runs the same steps as `make signoff`.

Other targets: `make views` builds the GDS, the LEF abstract, a Liberty file for each corner (each in its own session, from constraints without `set_driving_cell`), both netlists, the SPEF of each corner and the SDC of each mode, and compares them with the final database; `make fill-timing` measures what the metal fill costs in timing; `make run-images` draws the units and the congestion of the final layout; `make mbist-sim`, `make scan-sim` and `make collision-sim` run those simulations on a netlist or DEF given as `NETLIST`. `make release-1.0-manifest` writes `runs/release_1.0.sha256` from a build of release 1.0. `make eco-compare REFERENCE=DIR` compares the change's products with another build folder: netlists, DEFs, chains and views byte for byte, and both GDS files record for record with the dates of their headers left out. `make feed-currents` and `make clock-insertion` (and `eco-feed-currents`, `eco-clock-insertion` for release 1.1) give the current through each supply feed point and the clock insertion delay at the registers from a whole sign-off run's files.

`build/` holds every product and is never committed. Make it a link to a folder with room if you like.

## What you need

- The sign-off command `signoff`, which judges the design. Its configuration is `signoff/harbor_eq.toml` for release 1.0 and `signoff/harbor_eq_eco.toml` for revision 1 (release 1.1), both with the specification's limits in `signoff/harbor_eq.limits.toml` and the open items in `signoff/pending`.
- The synthesis, layout, simulation and equivalence tools listed with their versions in `tools/README.rst`. Everything that names them is in `tools/`.
- OpenROAD, KLayout, Verilator and Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the plan (the specification), the interface, the design review, integration notes, synthesis notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench, the scan shift and reset testbenches |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/` | generated vectors and fault cases in `tests/cases/`, and the bench scripts |
| `constraints/` | one SDC for each mode, and the shared files they read |
| `flow/`, `scripts/` | layout stages in OpenROAD Tcl, and the Python for floorplan, pins, fill and checks |
| `tools/` | the tool-specific make includes, synthesis script, layout hooks and notes |
| `signoff/` | sign-off configurations of release 1.0 and revision 1 (release 1.1), the limits and the open items |
| `eco/` | revision 1: the RTL and bench patches, the spare cells' connections, the fault patches and the make rules |
| `runs/` | the run table, the records of runs that decided something, the recorded sign-off figures and release 1.0's product sums |

## Release

**Release 1.1 is commit `47e2350`.** It adds `make signoff` in its release 1.1 form, `make signoff-1.0` and `runs/release_1.0.sha256` to the files of revision 1; its design, constraint, flow, patch and check files are the release's. The commits after it, up to the one that brings this line, add the feed-current, clock-insertion, GDS record and product comparison targets with their scripts and cases, which read the release run's files and change nothing that the run made (`make ci` also runs their cases), and change documents and records. Release 1.1 is not signed off: its whole sign-off run is OPEN on the `TM2.c` tool row, and the release bars fail on that row.

From a clean checkout of `47e2350`, `make signoff RECORD=--record` ran to its verdict, SIGNOFF OPEN, and every figure in the table of release 1.1 is from that run (`runs/release_1_1.rst`). It exited with an error at its last step, the reset check, which fails as on release 1.0. Its products equal those of the change's first build, netlists, DEFs and views byte for byte and the GDS up to its dates, and so do its sign-off figures.

`signoff run signoff/harbor_eq_eco.toml --release -j 8 --out build/eco/release` then ran once on the release run's build (82 minutes, 2026-12-25, 15:26 to 16:48; its first 10 minutes beside the release run's checklist and reset check). It gave **SIGNOFF FAIL**: 31 checks passed and 2 were not applicable (rebuilt, levels). drc failed on `TM2.c` alone, the same marker as the whole run, because a release allows no open item; the release leaves out the kit's extra DRC rules for a block of over 10,000 cells, which the whole run had run and passed. The fault patches were caught 7 of 7, and the record check compared the run with the 21 figures that the release run had recorded and passed (23 of 23 items).

**Release 1.0 is commit `5eb76ee`.** Its design, constraint, flow and check files are release 1.0's, and make still rebuilds it byte for byte: the 1.1 release run rebuilt it first and found all 24 listed files equal to `runs/release_1.0.sha256` (the netlist, every stage's DEF, the final netlist and the views), and its GDS equal record for record, but for its dates, to the GDS of an earlier rebuild of release 1.0 whose listed files had matched. It is not signed off: the sign-off verdict is OPEN on the `TM2.c` tool row, and the release bars fail on that row. Its own sign-off is still run by `make signoff-1.0` at this commit, or by `make signoff` in a clean checkout of `5eb76ee`; its figures are in the table of release 1.0 above.

From a clean checkout of `5eb76ee`, `make signoff` ran to its verdict, SIGNOFF OPEN, and every figure in the table of release 1.0 is from that run. The command exited with an error afterwards, because `make correlate` fails (see Open items).

`signoff run signoff/harbor_eq.toml --release -j 8 --out build/release` then ran once on that run's build (60 minutes, 2026-12-24, ended 23:55). It gave **SIGNOFF FAIL**: 29 checks passed, and 4 were not applicable. drc failed on `TM2.c` alone, the same marker as the whole run, because a release allows no open item. The release leaves out the kit's extra DRC rules for a block of over 10,000 cells, which the whole run had run and passed. The release's record check compared all 22 figures of `runs/signoff.csv` and passed. An earlier run of the release bars on the closing build, whose layout is the same, gave the same result.

## Revision 1

Revision 1 adds an interrupt at the end of every packet (`IRQ_STATUS` bit 4, `PACKET_DONE`, with its enable in `IRQ_ENABLE` bit 4) and a revision field (`STATUS` bits 19:16, reading 1) to release 1.0, as a metal-only change on release 1.0's final database; it is released as release 1.1. The interface page gives the change and tells software how to tell the revisions apart. Release 1.0's RTL, constraints and flow scripts are unchanged, so make still rebuilds release 1.0 byte for byte; the RTL and bench changes are patches in `eco/` that make applies to a copy in `build/eco/src/`, and the change has its own sign-off configuration, `signoff/harbor_eq_eco.toml`, with the same limits, a `[frozen]` table and its own goals. `eco/connections.txt` puts the logic on 20 spare cells of six clusters, the 44 changed nets are routed up to Metal4 with every other wire held, and the metal fill is redone around them. How the change was made, and the timing of its endpoints, are in the run record of revision 1 (`runs/eco_revision1.rst`); its release is in `runs/release_1_1.rst`.

`make metal-eco` builds the change from release 1.0's final database, rebuilding that first if needed: the spare cells' connections, the routing of the changed nets, and the GDS with its fill. `make eco-signoff` adds the views, the timing, the own checks (equivalence both ways, scan shift, BIST, the GDS comparison), the whole sign-off run of `signoff/harbor_eq_eco.toml` into `build/eco/signoff`, the checklist and the reset check; `make signoff` runs it after rebuilding release 1.0. `make eco-slack` tabulates the changed endpoints' slack from release 1.0's whole run and the change's. CI runs `make eco-ci`: the change's bench, coverage and mutants, its routing stage and both equivalence proofs, and scan shift on the changed netlist.

## RTL freeze

The RTL is frozen at commit `5263b47`. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit. One change has been made since: the reset synchronizers' scan bypass is the kit's multiplexer cell, which synthesis keeps, because the first whole sign-off run failed the `core_rst_n` crossing and the `core_rst_n` to `s_axis_tready` budget where synthesis had built the bypass with a consensus term.

## Open items

The record of release 1.1's release run is `runs/release_1_1.rst`, and that of revision 1's construction `runs/eco_revision1.rst`. The record of release 1.0's release run, the closing build and the third pass is `runs/closure.rst`; earlier passes are in `runs/second_pass.rst`, `runs/route_first_pass.rst` and `runs/signoff_first_pass.rst`.

- **TopMetal2 density.** For release 1.0 and release 1.1 alike, the deck applies the chip's global TopMetal2 density (25%, `TM2.c`) to the block, which leaves that layer to the chip as the specification says. The row in `signoff/pending` starts with 'tool:'; the checklist's item 'nothing on TopMetal2' stands in for it. `doc/integration.rst` gives the density that the chip must reach over the block.
- **Fill and timing.** The fill's coupling is in no sign-off timing figure. Its upper bound (grounded fill) is 43 ps at slow setup against 145 ps of margin, now that the fill keeps clear of the slowest paths' wires. Floating fill was not modelled. The extraction lumps a floating piece's coupling to ground.
- **Flow against sign-off.** The flow's own extraction reads setup up to 104 ps worse than sign-off's on short nets. The timer agrees within 12 ps when given sign-off's SPEF. `make correlate` therefore fails its 20 ps bound on 99 of 240 endpoints, all setup endpoints (59 at slow, 40 at fast) and all on the safe side, and `make signoff` ends with an error after its sign-off run for this reason.
  - The closing build located the difference in the router's extractor. The same DEF, rules file and via resistances give 7.8% more capacitance on the median net in the router's extraction than in OpenROAD's, and OpenROAD's equals sign-off's net by net.
  - Extracting with OpenROAD in the flow would need a DEF written and read back in each ECO round, since the two tools read different database schemas. That change has not been made.
- **Clock skew by ECO.** 30 registers of the solver's gather path got clock buffers of their own in the ECO (29 buffers), because repair on the routed layout could not shorten a 25-gate path whose clock came 0.24 ns early.
- **Release.** The release bars fail on `TM2.c`, which `--release` does not let stand as pending, for release 1.0 (29 passed) and for release 1.1 (31 passed). Both releases are marked with that failure stated. Passing them needs either TopMetal2 in the block, which the specification leaves to the chip, or a deck that checks TopMetal2's global density only at the chip.
- **Reset check on netlists.** `make xcheck-netlist` now finds the flop behind `test_mbist_done` through the layout's buffers, so its faulty copy is caught on the synthesized netlist and on both final netlists. It passes on the synthesized netlist, and fails on release 1.0's and revision 1's final netlists: `test_scan_out[1:0]` stay unknown after reset, because chains 0 and 1 end on estimator data flops without reset. The bench counts the scan outputs among the control outputs, and the specification gives them no value outside scan shift. The miss stays listed.
- **Mutant 13** rests on a reading of the RTL: `make mutant-proofs` proved mutant 34 equal to the RTL (24 s), but its proof of mutant 13 ended without an answer after 527 s, and the target fails on it. Mutant 8 was shown equal by a proof in the release's records.
- **Spare pitch of revision 1.** The change used all seven spares of cluster 75, so the overall pitch is 181.2 um and each cell type's is 175 to 224 um, over the specification's 150 um. The rows stand in `signoff/pending` with their figures. Taking the scan output buffer from cluster 74 would have kept one free spare at cluster 75 and the overall pitch near 128.5 um; this was seen after the change was routed.
- **Names.** The final stage renames 3,879 nets that share their names with instances.
