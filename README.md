# Harbor-EQ

Harbor-EQ is the preamble-assisted MMSE equalizer of an SOQPSK-TG flight-test telemetry receiver, built as one hardened level, `harbor_eq`, in IHP SG13G2 at 155 MHz. It buffers the complex samples of one diversity channel in eight 256x48 SRAMs, estimates a 32-tap channel from each packet's periodic preamble, factors the noise-loaded 60x60 correlation matrix in eight two-port 256x32 SRAMs, and filters the packet with the 60 solved taps. The chip carries two instances.

![Routed layout](doc/layout.png)

**Release 1.4 is commit `c785bbc`**, and it is **not signed off**: its whole sign-off run ends SIGNOFF OPEN on the two rows of `signoff/pending` that name sign-off checks. Release 1.4 mends a fault of the register port that releases 1.1 to 1.3 share: when a request held through a core reset was dropped just after the core left reset, the acknowledge of its second execution could be taken by the next transfer, which was then acknowledged early and could return another register's value. The block was laid out again from synthesis. The bench's sample source now keeps 10 Mbit/s through a hold-off, which moves the tap latency figures. The whole sign-off run `signoff run signoff/harbor_eq.toml -j 8 --out build/signoff --record` ran on this machine on 2026-12-26 at commit `c785bbc`, on the layout that the flow built from synthesis with the same RTL, constraint and flow files. Every check passed or had nothing to judge, except two items that stand in `signoff/pending`: the tap latency at three lanes (goal `solve_bound_ratio`, 1.85) and the deck's global TopMetal2 density (`TM2.c`, a tool row).

Open items of release 1.4:
- **Tap latency at three lanes is missed.** For the workload of eight back-to-back packets of 1,300 samples at 10 Mbit/s, the worst packet gets its taps 33,237 cycles after its preamble ends, against 18,000. Two packets are given the current taps, and `s_axis_tready` holds the input off in 20 spells of 594 cycles in all, the longest 449 cycles. Three lanes meet the bound only for back-to-back packets of at least 2,218 samples. Eight lanes meet it (8,548 cycles at worst). The sign-off goal `solve_bound_ratio` judges it (1.85 against 1.0), and the row stands in `signoff/pending`.
- `TM2.c`, the deck's global TopMetal2 density, which the specification leaves to the chip (tool row of `signoff/pending`; the checklist's 'nothing on TopMetal2' stands in). It was tried again with this release and fails as before.
- **Reset check on the final netlist.** `test_scan_out[1:0]` stay unknown after reset, because scan chains 0 and 1 end on flops without a functional reset. Listed in `signoff/pending` as a project row.
- `make correlate` fails on 56 of 240 endpoints (flow against sign-off), all setup at slow, where the flow is up to 80.6 ps more pessimistic than sign-off. Listed in `signoff/pending` as a project row; `make signoff` would end with an error for it and for the reset check.
- Mutant 17, new in this draw (`~ack_q` stuck at 1 in the register port), survives; by reading it changes nothing that can be seen, but it was not proved.
- The release bars were not run; they would fail on the pending rows, since `--release` lets nothing stand as pending.

**Release 1.3 is commit `f6969f6`** and **release 1.2 is commit `5d43af9`**, layouts of the same RTL with the register port fault (`runs/release_1_3.rst`, `runs/release_1_2.rst`). **Release 1.1 is commit `47e2350`** (revision 1 as a metal-only change of release 1.0) and **release 1.0 is commit `5eb76ee`**. Both are SIGNOFF OPEN on the `TM2.c` tool row alone; their tables are in `runs/release_1_1.rst` and `runs/closure.rst`. Both have the three faults that release 1.2 mends, release 1.1 also has the register port fault that release 1.4 mends (release 1.0 was not tried for it), and both met the tap latency bound only by a figure that left out the packets that waited for the solver.

Each item is detailed under Open items below.

## Targets and results of release 1.4

Every figure below comes from the build of release 1.4 on this machine on 2026-12-26 and its whole sign-off run (`runs/release_1_4.rst`). The steps of `make signoff` were run by their own targets, in another order, to save time: the layout targets from synthesis to the hand-off views (`make synth cells place finish check-route views`, 8 threads) at commit `73a10c1`, whose RTL, constraint and flow files are the release's; then, on that build at commit `c785bbc`, the whole sign-off run `signoff run signoff/harbor_eq.toml -j 8 --out build/signoff --record`, which started once the GDS was written, with the placement checks, the reset check on the RTL, scan shift, the collision check, memory BIST, the equivalence proof, the views, the fill comparison and the workload at 8 lanes beside it; and after it the checklist, `make correlate` and the reset check on the final netlist. The feed-point currents and the clock insertion were computed from the run's files. The run table is `runs/runs.csv`.

| Target | Limit | Measured | State | Run |
|---|---|---|---|---|
| Tap latency at 3 lanes, over every packet of the workload | 18,000 cycles | 33,237 cycles at worst (`FIGURE solve_cycles`, ratio 1.85); 2 packets given the current taps; the input held off in 20 spells of 594 cycles in all, the longest 449; the bound holds for back-to-back packets of at least 2,218 samples | **missed** (listed in `signoff/pending`) | sign-off goal `solve_bound_ratio`, the bench's workload run |
| Lane count | 3 to 10 | 3; at 8 lanes the workload passes, every packet within 8,548 cycles | met | sign-off goals, `tests/run_lanes.sh 8` |
| Drain rate | 10.33 cycles a bit | 10.000 | met | sign-off goals |
| Bench runs | all pass | 16 of 16 items on the RTL; gate simulation 24 of 24 on the synthesized and final netlists | met | sign-off bench, gatesim |
| The mended faults | each test fails before the mend | 12 of 12 fault patches fail the bench: the three register port faults of this release and of release 1.2 (each caught by the `resets` runs), release 1.2's loading and BIST faults, and revision 1's seven | met | sign-off faults |
| Coverage | 90% of lines and branches | 99.5% of lines and 98.8% of branches | met | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 87% of 30 (26 caught, 5 more proved equivalent), control 100% of 20; survivors 8, 14, 17 and 34 | met | sign-off mutants |
| Cells | about 75,000 planned at 3 lanes, 220,000 in the limits | 123,359 after synthesis | over plan, within the bar | `make cells` |
| Outline | die at most 5,701,437 um2, aspect 1.49 to 1.51 | die 2,917.44 x 1,954.26 um (5,701,436 um2, aspect 1.493), as release 1.0 | met | sign-off goals |
| Setup, routed | 0 | sign-off +0.164 ns at slow in the functional and BIST modes (`u_fir.g_lane[0].u_lane.im_sum_q[13]`), +0.986 ns in scan shift, +0.584 ns at typical, +0.739 ns at fast; the flow's own extraction +0.078 ns | met | sign-off slack, `make eco` |
| Hold, routed | 0 | sign-off +0.062 ns at fast (`u_fir.g_lane[2].u_lane.sample_q[19]`, its scan input), +0.080 ns at typical, +0.090 ns at slow; the flow +0.064 ns | met | same |
| Port registers' clock | within 0.5 ns of the mean arrival | 0.223 ns at slow, 0 port registers over; every scan chain begins and ends on an ungated flop | met (clocks 24 of 24) | sign-off clocks |
| Flow against sign-off | within 20 ps on the 20 worst endpoints of each mode, corner and check | 56 of 240 beyond 20 ps, all setup at slow (20 each in the functional and BIST modes, 16 in scan shift), the flow worse by up to 80.6 ps; every hold endpoint within 17.2 ps | open (listed in `signoff/pending`) | `make correlate` |
| Router violations, unrouted nets, antennas | 0 | 0, 0, 0 | met | `make eco`, `make check-route`, sign-off routing and antenna |
| Equivalence | proved | final DEF against the RTL proved (83 s); sign-off equiv 6 of 6 and rtl 7 of 7 (200 of 79,514 compare points by 20,000 random cycles) | met | `make equiv`, sign-off |
| Clock-domain crossings | every crossing listed and of its scheme | 12 of 12 | met | sign-off crossings |
| Scan shift through every chain | all 8 chains | pass on the final netlist: seven `core_clk` chains of 3,500 or 3,501 flops, 77 on `reg_clk` | met | `make scan-sim` |
| Memory BIST on the final netlist | every macro driven and compared | 16 of 16, done after 5,135 cycles, fail 0; a stuck bit in bank 5's model caught | met | `make mbist-sim` |
| Control outputs known after reset | no X | RTL: pass. Final netlist: `test_scan_out[1:0]` unknown | open (listed in `signoff/pending`) | `make xcheck`, `make xcheck-netlist` |
| Checklist | every item | 48 of 48 pass, after rejecting the faulty layout: macro clock lead 0.656 ns at slow, spare pitch 128.8 um, decap share 15.57%, utilization 67.4% | met | `make checklist` |
| Hand-off views | match the final database | 22 of 22; port timing within 9.9, 7.0 and 3.7 ps at slow, typical and fast (10 ps allowed) | met | `make views` |
| Power, IR drop | 1.25% for the block at 1.25 times peak | 148.96 mW at the workload's peak (slow corner); static drop 0.444% on VDD (4.80 mV) and 0.354% on VSS (3.82 mV) at peak, so 0.56% and 0.44% at 1.25 times peak | met | sign-off power, ir |
| DRC, LVS | clean, no waiver | LVS 11 of 11; DRC 3 of 4 items, open on `TM2.c` alone; every other rule, the extra rules among them, clean | open (tool row) | sign-off drc, lvs |
| Fill and timing | the fill costs no more than the setup margin | upper bound 76 ps at slow setup with the fill taken as grounded (worst +0.088 ns); hold at fast gains 7 ps (+0.069 ns) | met | `make fill-timing` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed, 4 had nothing to judge; open on the `solve_bound_ratio` goal and the `TM2.c` tool row, both in `signoff/pending`; 181 minutes, DRC done at 139 minutes | open | whole sign-off run |
| Release bars | nothing open | not run for release 1.4 | not run | |
| CI | within 180 minutes | not run on a clean clone for this release; a clean clone of `62eccd4` (release 1.3) passed `.ci/run` with an empty HOME on this machine in 5,383 s (19 steps) | not run for 1.4 | `.ci/run` |

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test; the sign-off command's lock, design, bench, coverage and mutant checks; synthesis, floorplan, grid and placement at full size; the placement's slack, floorplan and read-data load checks and the early sign-off check on the placed DEF; scan stitching, spares and decap, clock trees, global and detailed routing and the routed ECO; the route gate (router violations, unrouted nets, macros, supplies, unconstrained endpoints, constraints that match nothing, the ECO's slack against `signoff/pending`, and the read-data loads); the equivalence proof of the ECO's netlist; the reset check; scan shift through every chain; the two-port collision check; memory BIST on the ECO's netlist; the finishing stage; and the cases of the feed-current and clock-insertion checks. Each of the project's checks first rejects a faulty input from `tests/cases/`. The bench's workload run passes and prints the tap latency miss at three lanes, which the sign-off goal `solve_bound_ratio` judges in the whole run. CI passed `make ci` in 4,441 s at the landing of release 1.2 and in 5,057 s at that of release 1.3, and a clean clone of `62eccd4` passed `.ci/run` with an empty HOME on this machine in 5,383 s. No clean clone of release 1.4 was run before it landed.

`make signoff` makes the release from a clean checkout: synthesis, placement and the layout to the filled GDS and the hand-off views, the placement and route checks, the reset check on the RTL, scan shift, the collision check, memory BIST and the equivalence proof on the final netlist, then the whole sign-off run of `signoff/harbor_eq.toml` into `build/signoff` with the fill comparison and the workload at 8 lanes beside it, the checklist, `make correlate` and the reset check on the final netlist. It runs outside CI. On the 1.4 build the sign-off run took 181 minutes with the layout already built and other steps beside it, its DRC ending 139 minutes in. `make signoff` rebuilds any stage whose script is newer than its database, so a script edited during the run starts the layout again in the steps after it. `make signoff RECORD=--record` also renews the `harbor_eq` rows of `runs/signoff.csv`, which the sign-off command's record check compares with.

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

**Release 1.4 is commit `c785bbc`.** Its RTL, bench, constraint and flow files are those of the layout and of the whole sign-off run that this README's table gives. The commits after it add the pending list's project rows, documents and records. It is not signed off: the whole run ends SIGNOFF OPEN on the tap latency goal and the `TM2.c` tool row.

**Release 1.3 is commit `f6969f6`**: release 1.2's RTL laid out again from the scan stage so that every scan chain begins and ends on a flop of the main clock tree (`runs/release_1_3.rst`). SIGNOFF OPEN on the tap latency goal and the `TM2.c` tool row. It has the register port fault that release 1.4 mends.

**Release 1.2 is commit `5d43af9`**: the first layout of the RTL with revision 1's logic and three mended faults (`runs/release_1_2.rst`). Its whole sign-off run failed the clocks check on one port register and had not ended when it landed.

**Release 1.1 is commit `47e2350`**: revision 1 as a metal-only change on release 1.0's database, made by `make signoff` at that commit (`runs/release_1_1.rst`). SIGNOFF OPEN on the `TM2.c` tool row alone, and the release bars fail on that row. The change's scripts and patches stay in `eco/` and `signoff/harbor_eq_eco.toml`, outside the build and CI, and run from a checkout of `47e2350`.

**Release 1.0 is commit `5eb76ee`** (`runs/closure.rst`). SIGNOFF OPEN on the `TM2.c` tool row alone, and the release bars fail on that row. `runs/release_1.0.sha256` keeps its products' sums, which `make release-1.0-check` compares with at `47e2350`.

Releases 1.0 and 1.1 have the three faults that release 1.2 mends, and their tap latency figure, 17,187 cycles, left out the packets that waited for the solver.

## RTL freeze

The RTL is frozen at commit `5263b47`. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit. Since then the reset synchronizers' scan bypass became the kit's multiplexer cell, which synthesis keeps, because the first whole sign-off run failed the `core_rst_n` crossing and the `core_rst_n` to `s_axis_tready` budget where synthesis had built the bypass with a consensus term. For release 1.2, revision 1's logic moved into the RTL, and three faults found in simulation of the RTL were mended (`runs/release_1_2.rst`, section 1). Release 1.3 changed no RTL. For release 1.4, the register port's acknowledge was mended after a fault found in simulation of the RTL (`runs/release_1_4.rst`, section 1).

## Open items

The record of release 1.4 is `runs/release_1_4.rst`, that of release 1.3 `runs/release_1_3.rst`, and that of release 1.2 `runs/release_1_2.rst`. Release 1.1's release run is in `runs/release_1_1.rst` and revision 1's construction in `runs/eco_revision1.rst`; release 1.0's release run, its closing build and the third pass are in `runs/closure.rst`, and earlier passes in `runs/second_pass.rst`, `runs/route_first_pass.rst` and `runs/signoff_first_pass.rst`.

- **Tap latency at three lanes.** The specification bounds the time from a preamble's last sample to its taps at 18,000 cycles with three lanes, for continuous packets at up to 10 Mbit/s. The workload's eight back-to-back packets of 1,300 samples arrive every 10,075 cycles, and a solve that does not wait takes 17,187, so packets queue for the solver. The bench's source keeps 10 Mbit/s as frame sync must: samples that come due while `s_axis_tready` is low queue behind the held one and follow it one a cycle.

  | Packet | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
  |---|---|---|---|---|---|---|---|---|
  | Cycles to its taps | 17,187 | 23,747 | 30,316 | current taps | 26,801 | 33,237 | current taps | 29,848 |

  Two packets are given the current taps (`DROP_COUNT` 2). `s_axis_tready` holds the input off in 20 spells of 594 cycles in all, the longest 449 cycles, with up to 57 samples queued behind the held one. The bound holds at three lanes for back-to-back packets of at least 2,218 samples (17,187 cycles at 7.75 cycles a sample). At eight lanes every packet gets its taps within 8,548 cycles and nothing is held off. Meeting the bound at 1,300 samples needs a solve shorter than the packets' spacing, which means more lanes and a new floorplan; this release does not attempt it. The workload run passes and prints the miss, and the sign-off goal `solve_bound_ratio` (1.85) fails on it; its row stands in `signoff/pending`.
- **TopMetal2 density.** The deck applies the chip's global TopMetal2 density (25%, `TM2.c`) to the block, which leaves that layer to the chip as the specification says. The row in `signoff/pending` starts with 'tool:'; the checklist's item 'nothing on TopMetal2' stands in for it. `doc/integration.rst` gives the density that the chip must reach over the block. The row was tried again with this release's run and still fails the same way.
- **Reset check on netlists.** `make xcheck-netlist` fails on the final netlist: `test_scan_out[1:0]` stay unknown after reset, because chains 0 and 1 end on flops without a functional reset (`u_estimator.difference_re_q[11]` and `u_solver.g_bank[6].u_bank.read_q[6]`) that the check's 1,500 cycles of traffic do not load. The other chains end on flops that have a reset or that the traffic loads. The scan stitching means to end every chain on a flop with a reset, but its test reads only the driver of a flop's reset net, and placement buffers the tie nets of the flops without a reset, so they pass it too. A test that follows the net through buffers would end every chain on a reset flop, but changes the layout, and this release does not attempt it. The specification gives the scan outputs no value outside scan shift. The miss stands in `signoff/pending` as a project row.
- **Macro clock lead.** The checklist wants the macro clock pins 0.6 to 1.0 ns ahead of the registers at slow (the plan: about 0.8 ns). The flow's clock report of the final database gives 0.656 ns at slow and 0.323 ns at fast, so the item passes again; release 1.3 had 0.596 ns.
- **Fill and timing.** The fill's coupling is in no sign-off timing figure. Its upper bound (grounded fill) is 76 ps at slow setup, which leaves +0.088 ns, and 113 ps in scan shift (+0.873 ns); hold at fast gains 7 ps (+0.069 ns). Floating fill was not modelled.
- **Flow against sign-off.** `make correlate` fails its 20 ps bound on 56 of 240 endpoints, all of them setup endpoints at slow, where the flow is worse than sign-off by up to 80.6 ps; every hold endpoint agrees within 17.2 ps. The cause found at release 1.0 stands: the router's extractor gives more capacitance than OpenROAD's, which equals sign-off's. The miss stands in `signoff/pending` as a project row.
- **Clock skew by ECO.** The routed ECO clocked 4 late registers later with 4 buffers, none on a port path.
- **Release.** The release bars were not run on release 1.4. They fail on `TM2.c` for releases 1.0 and 1.1, since `--release` lets no item stand as pending, and would fail on the pending rows here.
- **Mutants.** The sign-off draw of release 1.4 left mutants 8, 14, 17 and 34 alive. 8, 14 and 34 are the survivors of release 1.0's draw (14 is its mutant 13, lane 2's tap write stuck at 1); they rest on a reading and on proofs (`tests/cases/mutants/`), and the proof of mutant 14's change (`13_tap_write_stuck.patch`, named after its number in release 1.0's draw) ended undecided. Mutant 17 is new: `~ack_q` stuck at 1 in the register port's `ack_rise`. By reading it only reloads `rdata_q` with an unchanged `read_hold` while `reg_ack` is high; this was not proved, and `make mutant-proofs` was not run.
- **Register writes at a core reset.** A write that the core executed just before a core reset can be acknowledged in the reset's first `reg_clk` edges, and runs once more after the reset when its request is still registered as the core leaves reset. A request held through the reset is acknowledged again only if `reg_req` is still high when `reg_ack` would rise (interface page, Clocks and resets).
- **Register port after a core reset.** The mend takes a new request's acknowledge only once the synchronized acknowledge has been seen low since the request was registered. That holds because the requester keeps `reg_req` low for at least one `reg_clk` edge between transfers, so the core's acknowledge is low at some edge between two executions at 155 MHz and 20 MHz. Other clock ratios were not simulated. The acknowledge flop now also reads `reg_req` through logic, within the port's 22 ns input budget. The bench's sweep found the second part of the fault only with a requester built from flops, in 3 and 10 of 112 trials on the two seeds, so a similar fault could escape other seeds.
- **Names.** The final stage renames 3,882 nets that share their names with instances.
