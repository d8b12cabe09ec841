# Harbor-EQ

Harbor-EQ is the preamble-assisted MMSE equalizer of an SOQPSK-TG flight-test telemetry receiver, built as one hardened level, `harbor_eq`, in IHP SG13G2 at 155 MHz. It buffers the complex samples of one diversity channel in eight 256x48 SRAMs, estimates a 32-tap channel from each packet's periodic preamble, factors the noise-loaded 60x60 correlation matrix in eight two-port 256x32 SRAMs, and filters the packet with the 60 solved taps. The chip carries two instances.

![Routed layout](doc/layout.png)

**Release 1.3 is commit `f6969f6`**, and it is **not signed off**: its whole sign-off run ends SIGNOFF OPEN on the two rows of `signoff/pending`. Release 1.3 is release 1.2's RTL, bench and constraints laid out again from the scan stage, so that every scan chain begins and ends on a flop of the main clock tree, with a delay cell after each scan input. That mends the clocks check that failed release 1.2: its scan chain 2 ended on a flop below the estimator's clock gate, 0.648 ns after the mean clock arrival at slow, where 0.5 ns is allowed. `make signoff RECORD=--record` ran on this machine on 2026-12-26 at commit `90df939`, whose RTL, constraint and flow files are the release's but for the comments of one procedure in the scan stitching script (`f6969f6`). Every check of the whole sign-off run passed or had nothing to judge, except two items that stand in `signoff/pending`: the tap latency at three lanes (goal `solve_bound_ratio`, 1.83) and the deck's global TopMetal2 density (`TM2.c`, a tool row).

Open items of release 1.3:
- **Tap latency at three lanes is missed.** For the workload of eight back-to-back packets of 1,300 samples at 10 Mbit/s, the worst packet gets its taps 32,920 cycles after its preamble ends, against 18,000; two packets are given the current taps and one sample is held off. Three lanes meet the bound only for back-to-back packets of at least 2,218 samples. Eight lanes meet it (8,548 cycles at worst). The bench's workload run reports it and the sign-off goal `solve_bound_ratio` judges it (1.83 against 1.0); the row stands in `signoff/pending`.
- `TM2.c`, the deck's global TopMetal2 density, which the specification leaves to the chip (tool row of `signoff/pending`; the checklist's 'nothing on TopMetal2' stands in). It was tried again with this release and fails as before.
- **Reset check on the final netlist.** `test_scan_out[7:1]` stay unknown after reset (release 1.2: `[1:0]`), because only chain 0 ends on a flop with a functional reset. The scan stitching meant to end every chain on one, but its test reads only the reset net's own driver, and placement buffers the tie nets of the flops without a reset. Listed miss.
- **Checklist.** 47 of 48 items pass. The macro clock lead is 0.596 ns at slow against the checklist's 0.6 to 1.0 ns (the plan asks for about 0.8 ns): after routing this clock tree's registers came 0.21 ns earlier than release 1.2's and its macro pins only 0.06 ns earlier. Hold and setup at the macros pass in sign-off. Listed miss.
- `make correlate` fails on 54 of 240 endpoints (flow against sign-off), all setup at slow, where the flow is up to 77.5 ps more pessimistic than sign-off; so `make signoff` ends with an error.
- The release bars were not run; they would fail on the two pending rows, since `--release` lets nothing stand as pending.

**Release 1.2 is commit `5d43af9`**, a layout of the same RTL whose whole sign-off run failed the clocks check and had not ended at its landing (`runs/release_1_2.rst`). **Release 1.1 is commit `47e2350`** (revision 1 as a metal-only change of release 1.0) and **release 1.0 is commit `5eb76ee`**. Both are SIGNOFF OPEN on the `TM2.c` tool row alone; their tables are in `runs/release_1_1.rst` and `runs/closure.rst`. Both have the three faults that releases 1.2 and 1.3 mend, and both met the tap latency bound only by a figure that left out the packets that waited for the solver.

Each item is detailed under Open items below.

## Targets and results of release 1.3

Every figure below comes from one run: `make signoff RECORD=--record` on this machine on 2026-12-26, at commit `90df939`, on the build that the same make targets had made earlier in the session at commits `ea3689f` (scan stage to detailed route) and `90df939` (routed ECO and finishing), on release 1.2's synthesis and placement (`runs/release_1_3.rst`). It ran the layout targets (all up to date, so make reused them), the views, the project's own checks, the whole sign-off run `signoff run signoff/harbor_eq.toml -j 8 --out build/signoff --record` with the fill comparison and the workload at 8 lanes beside it, and it was to run the checklist, `make correlate` and the reset check on the final netlist. It was stopped after the sign-off run: the script of the scan stage had been committed again meanwhile (`f6969f6`, comments only), so the checklist's prerequisites began to lay the block out again. That stage's DEFs came out byte for byte the same as before, the later databases were kept, with their dates renewed in stage order so that make would not build them again, and the three steps were then run on the same build, with the same targets. The feed-point currents and the clock insertion were computed afterwards from the run's files. The run table is `runs/runs.csv`.

| Target | Limit | Measured | State | Run |
|---|---|---|---|---|
| Tap latency at 3 lanes, over every packet of the workload | 18,000 cycles | 32,920 cycles at worst (`FIGURE solve_cycles`, ratio 1.83); 2 packets given the current taps; 1 sample held off for 449 cycles; the bound holds for back-to-back packets of at least 2,218 samples | **missed** (listed in `signoff/pending`) | sign-off goal `solve_bound_ratio`, the bench's workload run |
| Lane count | 3 to 10 | 3; at 8 lanes the workload passes, every packet within 8,548 cycles | met | sign-off goals, `tests/run_lanes.sh 8` |
| Drain rate | 10.33 cycles a bit | 10.000 | met | sign-off goals |
| Bench runs | all pass | 16 of 16 items on the RTL; gate simulation 24 of 24 on the synthesized and final netlists | met | sign-off bench, gatesim |
| The three mended faults | each test fails before the mend | 10 of 10 fault patches fail the bench: the three faults of release 1.2 (each with its own test) and revision 1's seven | met | sign-off faults |
| Coverage | 90% of lines and branches | 99.3% of lines (2,199 of 2,214) and 98.6% of branches (838 of 850) | met | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 90% of 30 (27 caught, 5 more proved equivalent), control 100% of 20; survivors 8, 14 and 34 | met | sign-off mutants |
| Cells | about 75,000 planned at 3 lanes, 220,000 in the limits | 123,546 after synthesis | over plan, within the bar | `make cells` |
| Outline | die at most 5,701,437 um2, aspect 1.49 to 1.51 | die 2,917.44 x 1,954.26 um (5,701,436 um2, aspect 1.493), as release 1.0 | met | sign-off goals |
| Setup, routed | 0 | sign-off +0.103 ns at slow in the functional and BIST modes, +1.006 ns in scan shift; the flow's own extraction +0.058 ns | met | sign-off slack, `make eco` |
| Hold, routed | 0 | sign-off +0.058 ns at fast; the flow +0.058 ns | met | same |
| Port registers' clock | within 0.5 ns of the mean arrival | 0.221 ns at slow, 0.151 ns at typical and 0.113 ns at fast (`u_ingress.out_word_q[7]`), 0 of 186 port registers over; every scan chain begins and ends on an ungated flop | met | sign-off clocks (24 of 24) |
| Flow against sign-off | within 20 ps on the 20 worst endpoints of each mode, corner and check | 54 of 240 beyond 20 ps, all setup at slow, the flow worse by up to 77.5 ps; every hold endpoint within 11 ps | open | `make correlate` |
| Router violations, unrouted nets, antennas | 0 | 0, 0, 0 | met | `make eco`, `make check-route`, sign-off routing and antenna |
| Equivalence | proved | final DEF against the RTL proved (48 s); sign-off equiv 6 of 6 and rtl 7 of 7 | met | `make equiv`, sign-off |
| Clock-domain crossings | every crossing listed and of its scheme | 12 of 12 | met | sign-off crossings |
| Scan shift through every chain | all 8 chains | pass on the final netlist: seven `core_clk` chains of 3,500 or 3,501 flops, 76 on `reg_clk` | met | `make scan-sim` |
| Memory BIST on the final netlist | every macro driven and compared | 16 of 16, done after 5,135 cycles, fail 0; a stuck bit in bank 5's model caught | met | `make mbist-sim` |
| Control outputs known after reset | no X | RTL: pass. Final netlist: `test_scan_out[7:1]` unknown (release 1.2: `[1:0]`) | open (listed miss) | `make xcheck`, `make xcheck-netlist` |
| Checklist | every item | 47 of 48 pass, after rejecting the faulty layout; failed: the macro clock lead, 0.596 ns at slow against 0.6 to 1.0 ns. Spare pitch 128.4 um, decap share 15.64%, utilization 67.2% | open (listed miss) | `make checklist` |
| Hand-off views | match the final database | 22 of 22; port timing within 6.2, 2.7 and 3.0 ps at slow, typical and fast (10 ps allowed) | met | `make views` |
| Power, IR drop | 1.25% for the block at 1.25 times peak | 148.73 mW at the workload's peak (slow corner); static drop 0.404% on VDD (4.36 mV) and 0.353% on VSS (3.81 mV) at peak, so 0.51% and 0.44% at 1.25 times peak | met | sign-off power, ir |
| DRC, LVS | clean, no waiver | LVS 11 of 11; DRC 3 of 4 items, open on `TM2.c` alone; every other rule, the extra rules among them, clean | open (tool row) | sign-off drc, lvs |
| Fill and timing | the fill costs no more than the setup margin | upper bound 40 ps at slow setup with the fill taken as grounded (worst +0.064 ns); hold at fast loses up to 4 ps (+0.054 ns) | met | `make fill-timing` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed, 4 had nothing to judge; open on the `solve_bound_ratio` goal and the `TM2.c` tool row, both in `signoff/pending`; 132 minutes, DRC done at 99 minutes | open | `make signoff` |
| Release bars | nothing open | not run for release 1.3 | not run | |
| CI | within 180 minutes | a clean clone of `62eccd4` passed `.ci/run` with an empty HOME on this machine in 5,383 s (19 steps); the landing of release 1.2 passed in 4,441 s | met | `.ci/run` on a clean clone |

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test; the sign-off command's lock, design, bench, coverage and mutant checks; synthesis, floorplan, grid and placement at full size; the placement's slack, floorplan and read-data load checks and the early sign-off check on the placed DEF; scan stitching, spares and decap, clock trees, global and detailed routing and the routed ECO; the route gate (router violations, unrouted nets, macros, supplies, unconstrained endpoints, constraints that match nothing, the ECO's slack against `signoff/pending`, and the read-data loads); the equivalence proof of the ECO's netlist; the reset check; scan shift through every chain; the two-port collision check; memory BIST on the ECO's netlist; the finishing stage; and the cases of the feed-current and clock-insertion checks. Each of the project's checks first rejects a faulty input from `tests/cases/`. The bench's workload run passes and prints the tap latency miss at three lanes, which the sign-off goal `solve_bound_ratio` judges in the whole run. CI passed `make ci` in 4,441 s at the landing of release 1.2, and a clean clone of `62eccd4`, with this release's scan stitching and ECO, passed `.ci/run` with an empty HOME on this machine in 5,383 s.

`make signoff` makes the release from a clean checkout: synthesis, placement and the layout to the filled GDS and the hand-off views, the placement and route checks, the reset check on the RTL, scan shift, the collision check, memory BIST and the equivalence proof on the final netlist, then the whole sign-off run of `signoff/harbor_eq.toml` into `build/signoff` with the fill comparison and the workload at 8 lanes beside it, the checklist, `make correlate` and the reset check on the final netlist. It runs outside CI. On the 1.3 build the sign-off run took 132 minutes with the layout already built, its DRC ending 99 minutes in. `make signoff` rebuilds any stage whose script is newer than its database, so a script edited during the run starts the layout again in the steps after it. `make signoff RECORD=--record` also renews the `harbor_eq` rows of `runs/signoff.csv`, which the sign-off command's record check compares with.

Other targets: `make views` builds the GDS, the LEF abstract, a Liberty file for each corner (each in its own session, from constraints without `set_driving_cell`), both netlists, the SPEF of each corner and the SDC of each mode, and compares them with the final database; `make fill-timing` measures what the metal fill costs in timing; `make run-images` draws the units and the congestion of the final layout; `make mbist-sim`, `make scan-sim` and `make collision-sim` run those simulations on a netlist or DEF given as `NETLIST`. `make feed-currents` and `make clock-insertion` give the current through each supply feed point and the clock insertion delay at the registers from a whole sign-off run's files.

`build/` holds every product and is never committed. Make it a link to a folder with room if you like.

## What you need

- The sign-off command `signoff`, which judges the design. Its configuration is `signoff/harbor_eq.toml`, with the specification's limits in `signoff/harbor_eq.limits.toml` and the open items in `signoff/pending`.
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
| `signoff/` | the sign-off configuration, the limits, the open items and the fault patches; `harbor_eq_eco.toml` is release 1.1's |
| `eco/` | release 1.1's metal-only change (RTL and bench patches, spare cells' connections, faults, make rules), outside the build and CI; it runs at commit `47e2350` |
| `runs/` | the run table, the records of runs that decided something, the recorded sign-off figures and release 1.0's product sums |

## Release

**Release 1.3 is commit `f6969f6`.** Its RTL, constraint and flow files are those of `90df939`, at which `make signoff` ran the whole sign-off run on the layout that the flow files of `ea3689f` and `90df939` had made, but for the comments and the name of one procedure of `flow/scan_stitch.tcl`, which change no result. The commits after it change documents and records. It is not signed off: the whole run ends SIGNOFF OPEN on the tap latency goal and the `TM2.c` tool row.

**Release 1.2 is commit `5d43af9`**: the first layout of the mended RTL (`runs/release_1_2.rst`). Its whole sign-off run failed the clocks check on one port register and had not ended when it landed.

**Release 1.1 is commit `47e2350`**: revision 1 as a metal-only change on release 1.0's database, made by `make signoff` at that commit (`runs/release_1_1.rst`). SIGNOFF OPEN on the `TM2.c` tool row alone, and the release bars fail on that row. The change's scripts and patches stay in `eco/` and `signoff/harbor_eq_eco.toml`, outside the build and CI, and run from a checkout of `47e2350`.

**Release 1.0 is commit `5eb76ee`** (`runs/closure.rst`). SIGNOFF OPEN on the `TM2.c` tool row alone, and the release bars fail on that row. `runs/release_1.0.sha256` keeps its products' sums, which `make release-1.0-check` compares with at `47e2350`.

Releases 1.0 and 1.1 have the three faults that releases 1.2 and 1.3 mend, and their tap latency figure, 17,187 cycles, left out the packets that waited for the solver.

## RTL freeze

The RTL is frozen at commit `5263b47`. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit. Since then the reset synchronizers' scan bypass became the kit's multiplexer cell, which synthesis keeps, because the first whole sign-off run failed the `core_rst_n` crossing and the `core_rst_n` to `s_axis_tready` budget where synthesis had built the bypass with a consensus term. For release 1.2, revision 1's logic moved into the RTL, and three faults found in simulation of the RTL were mended (`runs/release_1_2.rst`, section 1). Release 1.3 changes no RTL.

## Open items

The record of release 1.3 is `runs/release_1_3.rst`, and that of release 1.2 `runs/release_1_2.rst`. Release 1.1's release run is in `runs/release_1_1.rst` and revision 1's construction in `runs/eco_revision1.rst`; release 1.0's release run, its closing build and the third pass are in `runs/closure.rst`, and earlier passes in `runs/second_pass.rst`, `runs/route_first_pass.rst` and `runs/signoff_first_pass.rst`.

- **Tap latency at three lanes.** The specification bounds the time from a preamble's last sample to its taps at 18,000 cycles with three lanes, for continuous packets at up to 10 Mbit/s. The workload's eight back-to-back packets of 1,300 samples arrive every 10,075 cycles, and a solve that does not wait takes 17,187, so packets queue for the solver:

  | Packet | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
  |---|---|---|---|---|---|---|---|---|
  | Cycles to its taps | 17,187 | 23,747 | 30,316 | current taps | 26,801 | 32,920 | current taps | 29,406 |

  Two packets are given the current taps (`DROP_COUNT` 2), and `s_axis_tready` holds off one sample, for 449 cycles. The bound holds at three lanes for back-to-back packets of at least 2,218 samples (17,187 cycles at 7.75 cycles a sample). At eight lanes every packet gets its taps within 8,548 cycles and nothing is held off. Meeting the bound at 1,300 samples needs a solve shorter than the packets' spacing, which means more lanes and a new floorplan; this release does not attempt it. The workload run passes and prints the miss, and the sign-off goal `solve_bound_ratio` (1.83) fails on it; its row stands in `signoff/pending`.
- **Bench source after a hold-off.** The bench's 10 Mbit/s source delays every later sample by the time a sample is held off, instead of queueing samples that arrive meanwhile, so after the hold-off, which falls in packet 4, the later preambles end 442 cycles late and their latencies are measured from there. `FIGURE held_off_samples` counts samples that waited, not the time.
- **TopMetal2 density.** The deck applies the chip's global TopMetal2 density (25%, `TM2.c`) to the block, which leaves that layer to the chip as the specification says. The row in `signoff/pending` starts with 'tool:'; the checklist's item 'nothing on TopMetal2' stands in for it. `doc/integration.rst` gives the density that the chip must reach over the block. The row was tried again with this release's run and still fails the same way.
- **Reset check on netlists.** `make xcheck-netlist` fails on the final netlist: `test_scan_out[7:1]` stay unknown after reset, where release 1.2 had `[1:0]`. Only chain 0 ends on a flop with a functional reset (`u_regs.sequence_q[170]`). The scan stitching's test reads only the driver of a flop's reset net, and placement buffers the tie nets of the flops without a reset, so they pass it too. A test that follows the net through buffers would end every chain on a reset flop, but changes the layout. The specification gives the scan outputs no value outside scan shift. The miss stays listed.
- **Macro clock lead.** The checklist wants the macro clock pins 0.6 to 1.0 ns ahead of the registers at slow (the plan: about 0.8 ns); the flow's clock report of the final database gives 0.596 ns (0.286 ns at fast). The clock tree stage had 0.814 ns; after routing the registers' mean came to 2.451 ns, 0.21 ns under release 1.2's, while the macros' came to 1.856 ns. Hold into the macros (+0.058 ns over the whole block) and their read paths pass in sign-off. Listed miss.
- **Fill and timing.** The fill's coupling is in no sign-off timing figure. Its upper bound (grounded fill) is 40 ps at slow setup, which leaves +0.064 ns; hold at fast loses up to 4 ps and keeps +0.054 ns. Floating fill was not modelled.
- **Flow against sign-off.** `make correlate` fails its 20 ps bound on 54 of 240 endpoints, all of them setup endpoints at slow, where the flow is worse than sign-off by up to 77.5 ps; every hold endpoint agrees within 11 ps. The cause found at release 1.0 stands: the router's extractor gives more capacitance than OpenROAD's, which equals sign-off's. `make signoff` ends with an error for this reason.
- **Clock skew by ECO.** The routed ECO clocked 18 late registers later with 16 buffers, none on a port path.
- **Release.** The release bars were not run on release 1.3. They fail on `TM2.c` for releases 1.0 and 1.1, since `--release` lets no item stand as pending, and would fail on both rows here.
- **Mutants.** The sign-off draw of release 1.3 left mutants 8, 14 and 34 alive; they are the survivors of release 1.0's draw (14 is its mutant 13, lane 2's tap write stuck at 1). They rest on a reading and on proofs (`tests/cases/mutants/`), and the proof of mutant 14's change (`13_tap_write_stuck.patch`, named after its number in release 1.0's draw) ended undecided.
- **Register writes at a core reset.** A write that the core executed just before a core reset can be acknowledged in the reset's first `reg_clk` edges, and runs once more after the reset when its request is still registered as the core leaves reset (interface page, Clocks and resets).
- **Names.** The final stage renames 3,884 nets that share their names with instances.
