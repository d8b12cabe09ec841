# Harbor-EQ

Harbor-EQ is the preamble-assisted MMSE equalizer of an SOQPSK-TG flight-test telemetry receiver, built as one hardened level, `harbor_eq`, in IHP SG13G2 at 155 MHz. It buffers the complex samples of one diversity channel in eight 256x48 SRAMs, estimates a 32-tap channel from each packet's periodic preamble, factors the noise-loaded 60x60 correlation matrix in eight two-port 256x32 SRAMs, and filters the packet with the 60 solved taps. The chip carries two instances.

![Routed layout](doc/layout.png)

**Release 1.2 is commit `5d43af9`**, and it is **not signed off**. Release 1.2 is a new layout of revision 1, made from its RTL, which now holds revision 1's logic (an interrupt at the end of every packet and a revision field) and three mended faults: `reg_ack` and `reg_rdata` at a core reset, the upper limit of the diagonal loading, and a BIST run cut by a short drop of `test_mbist_en`. `make signoff RECORD=--record` ran on this machine on 2026-12-26 at commit `4cd7777`, whose RTL, constraints and flow are the release's, and ran the whole sign-off run of `signoff/harbor_eq.toml`. That run had not ended when this work landed: faults and record were still running. It had already failed on one design item, the clock of one port register (clocks, 22 of 24): `u_estimator.product_q[4][18]`, the last flop of scan chain 2 and the driver of `test_scan_out[2]`, is clocked 0.648 ns after the mean at slow, where 0.5 ns is allowed. Its bench then failed the workload run on the tap latency bound, and sign-off could not run what depends on that run: coverage, power, IR and three goals gave errors, and mutants and the workload's gate-level runs could not judge. The bench now lets the `solve_bound_ratio` goal judge the bound from a passing run (`5d43af9`), but no whole sign-off run has used that bench yet. Setup (+0.093 ns), hold (+0.083 ns), LVS, equivalence, crossings, routing, antennas, the SDC and electrical checks, and DRC apart from the `TM2.c` tool row passed.

Open items of release 1.2:
- **Tap latency at three lanes is missed.** For the workload of eight back-to-back packets of 1,300 samples at 10 Mbit/s, the worst packet gets its taps 32,920 cycles after its preamble ends, against 18,000; two packets are given the current taps and one sample is held off. Three lanes meet the bound only for back-to-back packets of at least 2,218 samples. Eight lanes meet it (8,548 cycles at worst). The bench's workload run reports it and the sign-off goal `solve_bound_ratio` judges it (1.83 against 1.0); the row stands in `signoff/pending`.
- `TM2.c`, the deck's global TopMetal2 density, which the specification leaves to the chip (tool row of `signoff/pending`; the checklist's 'nothing on TopMetal2' stands in).
- **Port register clock.** The estimator's gated clock leaves come up to 3.74 ns at slow against a mean of 2.66 ns, and scan chain 2 ends on one of them, 0.648 ns after the mean (0.5 ns allowed). This fails the clocks check; fixing it needs a clock tree or a chain order that keeps port registers near the mean, and a new layout.
- **Power, IR drop, coverage and mutants were not judged for release 1.2**, because its whole sign-off run used the bench that failed the workload run. The figures of release 1.0 (147.95 mW, 0.51% and 0.40% at peak) are not this layout's.
- The reset check on the final netlist fails: `test_scan_out[1:0]` stay unknown after reset, as in releases 1.0 and 1.1 (listed miss).
- `make correlate` fails on 90 of 240 endpoints (flow against sign-off), so `make signoff` ends with an error.
- The release bars were not run.

**Release 1.1 is commit `47e2350`** (revision 1 as a metal-only change of release 1.0) and **release 1.0 is commit `5eb76ee`**. Both are SIGNOFF OPEN on the `TM2.c` tool row alone; their tables are in `runs/release_1_1.rst` and `runs/closure.rst`. Both have the three faults that release 1.2 mends, and both met the tap latency bound only by a figure that left out the packets that waited for the solver.

Each item is detailed under Open items below.

## Targets and results of release 1.2

Every figure below comes from one run: `make signoff RECORD=--record` on this machine on 2026-12-26, at commit `4cd7777`, on the build that the same make targets had made earlier in the session at commit `6404941`, whose RTL, constraint and flow files are those of `4cd7777` (`runs/release_1_2.rst`). It ran synthesis, placement, the layout to the filled GDS and the views (all up to date, so make reused them), the project's own checks, the whole sign-off run `signoff run signoff/harbor_eq.toml -j 8 --out build/signoff --record` with the fill comparison and the workload at 8 lanes beside it, and then the checklist, `make correlate` and the reset check on the final netlist. The feed-point currents and the clock insertion were computed afterwards from the run's files. The run table is `runs/runs.csv`.

| Target | Limit | Measured | State | Run |
|---|---|---|---|---|
| Tap latency at 3 lanes, over every packet of the workload | 18,000 cycles | 32,920 cycles at worst (`FIGURE solve_cycles`, ratio 1.83); 2 packets given the current taps; 1 sample held off for 449 cycles; the bound holds for back-to-back packets of at least 2,218 samples | **missed** (listed in `signoff/pending`) | the bench's workload run; the goal errored in the run, whose bench failed that run |
| Lane count | 3 to 10 | 3; at 8 lanes the workload passes, every packet within 8,548 cycles | met | the bench's workload run (the run's goal errored, see below), `tests/run_lanes.sh 8` |
| Drain rate | 10.33 cycles a bit | 10.000 | met | the bench's workload run (the run's goal errored) |
| Bench runs | all pass | 11 of 12 pass in the run, the workload failing on the tap latency alone, and gate simulation 22 of 24 (the workload on both netlists); with the bench of `5d43af9` the workload run passes and prints the miss | open | sign-off bench, gatesim |
| The three mended faults | each test fails before the mend | each of the three tests fails with its fault patch and passes without it; revision 1's seven fault patches are caught too | not ended at landing | sign-off faults |
| Coverage | 90% of lines and branches | not judged: the check stops when a run fails, and the run's bench failed the workload | open | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | not judged: the check needs every run to pass with no mutant on | open (the latency miss) | sign-off mutants |
| Cells | about 75,000 planned at 3 lanes, 220,000 in the limits | 123,546 after synthesis | over plan, within the bar | `make cells` |
| Outline | die at most 5,701,437 um2, aspect 1.49 to 1.51 | die 2,917.44 x 1,954.26 um (5,701,436 um2, aspect 1.493), as release 1.0 | met | sign-off goals |
| Setup, routed | 0 | sign-off +0.093 ns at slow in the functional and BIST modes, +1.124 ns in scan shift; the flow's own extraction +0.058 ns | met | sign-off slack, `make eco` |
| Hold, routed | 0 | sign-off +0.083 ns at fast; the flow +0.071 ns | met | same |
| Port registers' clock | within 0.5 ns of the mean arrival | `u_estimator.product_q[4][18]`, the last flop of scan chain 2, which drives `test_scan_out[2]`, 0.648 ns after the mean of 2.657 ns at slow | **failed** | sign-off clocks (22 of 24) |
| Flow against sign-off | within 20 ps on the 20 worst endpoints of each mode, corner and check | 90 of 240 beyond 20 ps: 87 setup, the flow worse by up to 67 ps but for 2 scan-shift endpoints where it is better by up to 37 ps; one hold endpoint at fast, the flow 36.5 ps better, in each of the three modes | open | `make correlate` |
| Router violations, unrouted nets, antennas | 0 | 0, 0, 0 | met | `make eco`, `make check-route`, sign-off routing and antenna |
| Equivalence | proved | final DEF against the RTL proved (59 s); sign-off equiv 6 of 6 and rtl 7 of 7 | met | `make equiv`, sign-off |
| Clock-domain crossings | every crossing listed and of its scheme | 12 of 12 | met | sign-off crossings |
| Scan shift through every chain | all 8 chains | pass on the final netlist: seven `core_clk` chains of 3,500 or 3,501 flops, 76 on `reg_clk` | met | `make scan-sim` |
| Memory BIST on the final netlist | every macro driven and compared | 16 of 16, done after 5,135 cycles, fail 0; a stuck bit in bank 5's model caught | met | `make mbist-sim` |
| Control outputs known after reset | no X | RTL: pass. Final netlist: `test_scan_out[1:0]` unknown, as in releases 1.0 and 1.1 | open (listed miss) | `make xcheck`, `make xcheck-netlist` |
| Checklist | every item | 45 of 46 pass, after rejecting the faulty layout; spare pitch 128.4 um, decap share 15.23%, utilization 67.8%, macro clock lead 0.742 ns; the sign-off item could not be read while the run was still going | open (run beside the sign-off run) | `make checklist` |
| Hand-off views | match the final database | 22 of 22; port timing within 6.7, 3.0 and 1.6 ps at slow, typical and fast (10 ps allowed) | met | `make views` |
| Power, IR drop | 1.25% for the block at 1.25 times peak | not measured: power and IR take the workload run's activity, and that run failed | open | sign-off power, ir |
| DRC, LVS | clean, no waiver | LVS 11 of 11; DRC 3 of 4 items, open on `TM2.c` alone; every other rule, the extra rules among them, clean | open (tool row) | sign-off drc, lvs |
| Fill and timing | the fill costs no more than the setup margin | upper bound 53 ps at slow setup with the fill taken as grounded (worst +0.040 ns); hold gains up to 40 ps | met | `make fill-timing` |
| Sign-off | SIGNOFF PASS | not reached at landing; failed items by then: clocks (port skew), coverage, power, ir and goals (errors after the workload run failed), with bench, mutants, gatesim and drc open | **failed** (clocks) | `make signoff` |
| Release bars | nothing open | not run for release 1.2 | not run | |
| CI | within 180 minutes | not run on a clean clone before this landing; the landing of release 1.1 passed in 5,321 s | | `.ci/run` on a clean clone |

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test; the sign-off command's lock, design, bench, coverage and mutant checks; synthesis, floorplan, grid and placement at full size; the placement's slack, floorplan and read-data load checks and the early sign-off check on the placed DEF; scan stitching, spares and decap, clock trees, global and detailed routing and the routed ECO; the route gate (router violations, unrouted nets, macros, supplies, unconstrained endpoints, constraints that match nothing, the ECO's slack against `signoff/pending`, and the read-data loads); the equivalence proof of the ECO's netlist; the reset check; scan shift through every chain; the two-port collision check; memory BIST on the ECO's netlist; the finishing stage; and the cases of the feed-current and clock-insertion checks. Each of the project's checks first rejects a faulty input from `tests/cases/`. The bench's workload run passes and prints the tap latency miss at three lanes, which the sign-off goal `solve_bound_ratio` judges in the whole run. CI passed `make ci` in 5,321 s at the landing of release 1.1; this version of it had not run on a clean clone when release 1.2 landed. Its bench and coverage checks passed on this checkout (`runs/release_1_2.rst`, section 8).

`make signoff` makes the release from a clean checkout: synthesis, placement and the layout to the filled GDS and the hand-off views, the placement and route checks, the reset check on the RTL, scan shift, the collision check, memory BIST and the equivalence proof on the final netlist, then the whole sign-off run of `signoff/harbor_eq.toml` into `build/signoff` with the fill comparison and the workload at 8 lanes beside it, the checklist, `make correlate` and the reset check on the final netlist. It runs outside CI. On this build the sign-off run took longer than 170 minutes with the layout already built, and its DRC alone 153 minutes. `make signoff RECORD=--record` also renews the `harbor_eq` rows of `runs/signoff.csv`, which the sign-off command's record check compares with.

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

**Release 1.2 is commit `5d43af9`.** Its RTL, constraint and flow files are those of `4cd7777`, at which `make signoff` made the layout and ran the whole sign-off run; `5d43af9` changes the bench's workload run to report the latency miss instead of failing, and `signoff/pending`. The commits after it change documents and records. It is not signed off: its whole sign-off run had failed the clocks check on one port register, and had not ended, when this work landed.

**Release 1.1 is commit `47e2350`**: revision 1 as a metal-only change on release 1.0's database, made by `make signoff` at that commit (`runs/release_1_1.rst`). SIGNOFF OPEN on the `TM2.c` tool row alone, and the release bars fail on that row. The change's scripts and patches stay in `eco/` and `signoff/harbor_eq_eco.toml`, outside the build and CI, and run from a checkout of `47e2350`.

**Release 1.0 is commit `5eb76ee`** (`runs/closure.rst`). SIGNOFF OPEN on the `TM2.c` tool row alone, and the release bars fail on that row. `runs/release_1.0.sha256` keeps its products' sums, which `make release-1.0-check` compares with at `47e2350`.

Releases 1.0 and 1.1 have the three faults that release 1.2 mends, and their tap latency figure, 17,187 cycles, left out the packets that waited for the solver.

## RTL freeze

The RTL is frozen at commit `5263b47`. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit. Since then the reset synchronizers' scan bypass became the kit's multiplexer cell, which synthesis keeps, because the first whole sign-off run failed the `core_rst_n` crossing and the `core_rst_n` to `s_axis_tready` budget where synthesis had built the bypass with a consensus term. For release 1.2, revision 1's logic moved into the RTL, and three faults found in simulation of the RTL were mended (`runs/release_1_2.rst`, section 1).

## Open items

The record of release 1.2 is `runs/release_1_2.rst`. Release 1.1's release run is in `runs/release_1_1.rst` and revision 1's construction in `runs/eco_revision1.rst`; release 1.0's release run, its closing build and the third pass are in `runs/closure.rst`, and earlier passes in `runs/second_pass.rst`, `runs/route_first_pass.rst` and `runs/signoff_first_pass.rst`.

- **Tap latency at three lanes.** The specification bounds the time from a preamble's last sample to its taps at 18,000 cycles with three lanes, for continuous packets at up to 10 Mbit/s. The workload's eight back-to-back packets of 1,300 samples arrive every 10,075 cycles, and a solve that does not wait takes 17,187, so packets queue for the solver:

  | Packet | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
  |---|---|---|---|---|---|---|---|---|
  | Cycles to its taps | 17,187 | 23,747 | 30,316 | current taps | 26,801 | 32,920 | current taps | 29,406 |

  Two packets are given the current taps (`DROP_COUNT` 2), and `s_axis_tready` holds off one sample, for 449 cycles. The bound holds at three lanes for back-to-back packets of at least 2,218 samples (17,187 cycles at 7.75 cycles a sample). At eight lanes every packet gets its taps within 8,548 cycles and nothing is held off. Meeting the bound at 1,300 samples needs a solve shorter than the packets' spacing, which means more lanes and a new floorplan; this release does not attempt it. The workload run fails on the miss, and the sign-off `solve_bound_ratio` goal (1.83), the mutant check, which needs every run to pass with no mutant on, and the workload's gate-level runs fail with it. Each stands in `signoff/pending` with its reason.
- **Bench source after a hold-off.** The bench's 10 Mbit/s source delays every later sample by the time a sample is held off, instead of queueing samples that arrive meanwhile, so after the hold-off, which falls in packet 4, the later preambles end 442 cycles late and their latencies are measured from there. `FIGURE held_off_samples` counts samples that waited, not the time.
- **TopMetal2 density.** The deck applies the chip's global TopMetal2 density (25%, `TM2.c`) to the block, which leaves that layer to the chip as the specification says. The row in `signoff/pending` starts with 'tool:'; the checklist's item 'nothing on TopMetal2' stands in for it. `doc/integration.rst` gives the density that the chip must reach over the block.
- **Port register clock.** The clocks check fails at slow in the functional and BIST modes: `u_estimator.product_q[4][18]`, the last flop of scan chain 2, which drives `test_scan_out[2]`, is clocked at 3.305 ns against a mean of 2.657 ns, 0.648 ns late where 0.5 ns is allowed. It sits on a leaf of the estimator's gated clock, which this clock tree delivers late (registers 2.38 to 3.74 ns at slow, against 2.09 to 2.76 ns in release 1.0). Listed in `signoff/pending`. A clock tree that keeps those leaves near the mean, or a chain order that does not end on them, and a new layout are needed.
- **Checks that release 1.2's run could not judge.** The whole run used the bench that failed the workload run on the latency bound, so coverage, power, IR and the three goals that take the workload's figures gave errors, and mutants and the workload's gate-level runs did not judge. The bench now passes that run and reports the miss (`5d43af9`); a whole sign-off run with it has not been made.
- **Fill and timing.** The fill's coupling is in no sign-off timing figure. Its upper bound (grounded fill) is 53 ps at slow setup, which leaves +0.040 ns; hold gains up to 40 ps. Floating fill was not modelled.
- **Flow against sign-off.** `make correlate` fails its 20 ps bound on 90 of 240 endpoints: 87 setup endpoints, where the flow is worse by up to 67 ps except for two scan-shift endpoints where it is better by up to 37 ps, and one hold endpoint at fast where the flow is 36.5 ps better than sign-off, in each mode. The cause found at release 1.0 stands: the router's extractor gives more capacitance than OpenROAD's, which equals sign-off's. `make signoff` ends with an error for this reason.
- **Clock skew by ECO.** The routed ECO clocked 15 late registers later with 13 buffers on 7 clock nets.
- **Release.** The release bars were not run on release 1.2. They fail on `TM2.c` for releases 1.0 and 1.1, since `--release` lets no item stand as pending.
- **Reset check on netlists.** `make xcheck-netlist` fails on the final netlist: `test_scan_out[1:0]` stay unknown after reset, because chains 0 and 1 end on estimator data flops without reset. The specification gives the scan outputs no value outside scan shift. The miss stays listed.
- **Mutants.** Release 1.0's survivors (8, 13 and 34) rest on a reading and on proofs; mutant 13's proof ended undecided. The mended RTL's draw has not been judged.
- **Register writes at a core reset.** A write that the core executed just before a core reset can be acknowledged in the reset's first `reg_clk` edges, and runs once more after the reset when its request is still registered as the core leaves reset (interface page, Clocks and resets).
- **Names.** The final stage renames 3,884 nets that share their names with instances.
