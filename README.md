# Harbor-EQ

Harbor-EQ is the preamble-assisted MMSE equalizer of an SOQPSK-TG flight-test telemetry receiver, built as one hardened level, `harbor_eq`, in IHP SG13G2 at 155 MHz. It buffers the complex samples of one diversity channel in eight 256x48 SRAMs, estimates a 32-tap channel from each packet's periodic preamble, factors the noise-loaded 60x60 correlation matrix in eight two-port 256x32 SRAMs, and filters the packet with the 60 solved taps. The chip carries two instances.

![Routed layout](doc/layout.png)

The design is **not signed off**. It runs from a clean checkout to a routed, filled GDS on the stated outline, and the second whole sign-off run, recorded in `runs/signoff.csv`, gave SIGNOFF FAIL. Its only real misses are one setup path of 0.321 ns and one macro output pin 6.7 fF over its load limit, besides the deck's global TopMetal2 density, which the specification leaves to the chip. The other failed items are the configuration's own: pending rows of misses that are now gone, and one unread-input entry whose name matched nothing. The RTL is frozen. Every open item is listed below and in `signoff/pending`.

## Targets and results

Every figure below comes from the second full pass: the layout built with the flow files of commit `f582a4d` and the fill of `990f23e`, and the sign-off run `make signoff RECORD=--record` on it, on this machine on 2026-12-24. The pass is described in `runs/second_pass.rst`, and the run table is `runs/runs.csv`.

| Target | Limit | Measured | State | Run |
|---|---|---|---|---|
| Tap latency at 3 lanes | 18,000 cycles | 17,187 cycles (`FIGURE solve_cycles`) | met | sign-off bench |
| Lane count | 3 to 10 | 3 | met | sign-off bench |
| Drain rate | 10.33 cycles a bit | 10.000 | met | sign-off bench |
| Bench runs | all pass | 12 of 12, and gate simulation 24 of 24 | met | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.5% of branches | met | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | met | sign-off mutants |
| Cells | about 75,000 planned at 3 lanes (the specification's 110,000 is for 8 lanes), 220,000 in the limits | 123,253 after synthesis, 153,936 routed without fill and decap | over plan, within the bar | `make cells`, `make checklist` |
| Standard-cell area | about 2.0 mm2 planned | 2.16 mm2 after synthesis, 2.85 mm2 routed | over plan | same |
| Outline | 1.5:1 at 66% | core 2,897.28 x 1,931.58 um, die 2,917.44 x 1,954.26 um (5,701,436 um2); routed utilization 67.0% | met | `make checklist` |
| Setup, routed | 0 | flow +0.038 ns; sign-off -0.321 ns on 7 endpoints of lane 2's crossbar read | open | `make route`, sign-off slack |
| Hold, routed | 0 | flow +0.053 ns at fast; sign-off passes every mode and corner | met | same |
| Port budgets | as the interface gives | met in every mode and corner | met | sign-off slack |
| Global-route overflow | none | every edge over its derated capacity has free tracks | met | `make route` |
| Router violations, unrouted nets, antennas | 0 | 0, 0, 0 | met | `make route`, `make finish`, sign-off routing and antenna |
| Equivalence | proved | routed DEF against the RTL proved by the equivalence checker; sign-off equiv and rtl pass (202 of 79,512 rtl points on random cycles) | met | `make equiv`, sign-off |
| Clock-domain crossings | every crossing listed and of its scheme | all pass; two stale pending rows fail | met | sign-off crossings |
| Electrical limits | Liberty and SDC | one macro output over its load (70.71 fF against 64 fF); test-enable slew, port buffers and the 300 fF net are mended | open | sign-off electrical |
| Clock slew at typical | 150 ps | passes | met | sign-off clocks |
| Scan shift through every chain | all 8 chains | pass on the final netlist | met | `make scan-sim` |
| Control outputs known after reset | no X | pass on the RTL | met | `make xcheck` |
| Macro clock lead at slow | 0.6 to 1.0 ns | 0.639 ns | met | `make checklist` |
| Decap | at least 4%, no 50 um square without it | 15.9%, largest bare square 44 um | met | `make checklist` |
| Spare cells | 1% of instances, 150 um pitch | 1.48%, 129.4 um | met | `make checklist` |
| Fill density | every layer's rule | every layer within its rule; Metal2 to Metal4 at 38.7%, 39.2%, 45.2% | met | `make checklist` |
| IR drop | 1.25% for the block at 1.25 times peak | 0.50% on VDD, 0.44% on VSS, scaled from 0.40% and 0.35% at peak (148.8 mW) | met | sign-off ir, power |
| DRC, LVS | clean, no waiver | LVS clean; DRC one marker, `TM2.c` (global TopMetal2 density), every other rule and all fill density rules clean | TopMetal2 open as a tool row | sign-off drc, lvs |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass, electrical open; rtl, structure, crossings, drc, slack, clocks and record fail, all but slack's setup and drc's `TM2.c` on stale pending rows or the unread-input entry | open | `make signoff RECORD=--record` |

The planned cell count at 3 lanes comes from the budget by unit behind the specification's 110,000 cells at 8 lanes, which gives each lane 6,500 cells and the crossbar 6,000 and counts 3,000 hold delay cells that the layout inserts. Three lanes, three eighths of the crossbar and no hold delay cells make 74,750 synthesized cells. `doc/synthesis.rst` compares the netlist with it unit by unit.

The IR limit is the block's 1.25% share of the specification's 2% per rail at 1.25 times peak power. The sign-off ir check applies the power of the workload's peak window (148.8 mW at the slow corner), not 1.25 times it, and measured 4.28 mV (0.40%) on VDD and 3.77 mV (0.35%) on VSS. Static drop scales with current, so these were scaled by 1.25 to 5.35 mV (0.50%) and 4.71 mV (0.44%), against 13.5 mV.

The level is flat, so its own timing is the flat timing.

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

A clean clone of commit `2db30f8` passed it in 44 minutes on this machine, with an empty HOME. It runs the model's self-test; the sign-off command's lock, design, bench, coverage and mutant checks; synthesis, floorplan, grid and placement at full size; the placement's slack and floorplan checks and the early sign-off check on the placed DEF; scan stitching, spares and decap, clock trees, global and detailed routing; the route gate (router violations, unrouted nets, macros, supplies, unconstrained endpoints, constraints that match nothing and slack, against `signoff/pending`); the equivalence proof of the routed netlist; and the scan shift and reset checks.

`make signoff` rebuilds the level from a clean checkout to the filled GDS and the hand-off views, runs the project's own checks and then the whole sign-off run. It runs outside CI, in about two hours on 8 threads with 31 GB of memory at its peak. `make signoff RECORD=--record` also renews `runs/signoff.csv`, which the sign-off command's record check compares with. `make views` builds the GDS, LEF, a Liberty file for each corner (each in its own session, from constraints without `set_driving_cell`), the netlist, the SPEF and the SDC.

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
| `signoff/` | sign-off configuration, limits and open items |
| `runs/` | the run table and the records of runs that decided something |

## RTL freeze

The RTL is frozen at commit `5263b47`. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit. One change has been made since: the reset synchronizers' scan bypass is the kit's multiplexer cell, which synthesis keeps, because the first whole sign-off run failed the `core_rst_n` crossing and the `core_rst_n` to `s_axis_tready` budget where synthesis had built the bypass with a consensus term.

## Open items

Every item below stands in `signoff/pending` with its figure, except where it says otherwise. The records are `runs/second_pass.rst` and, for the first pass, `runs/route_first_pass.rst` and `runs/signoff_first_pass.rst`.

- **Lane 2's crossbar read.** Sign-off finds -0.321 ns on 7 endpoints from `u_solver.g_lane[2].u_lane.w_q` to `u_solver.u_crossbar.lane_read_data`, a path that crosses the middle bank rows. The flow's own extraction reads +0.038 ns on the same layout, so the flow needs a setup margin there, or the crossbar read needs a register stage nearer the lane.
- **Macro output load.** Matrix bank 2's `A_DOUT[10]` drives 70.71 fF at the slow corner against the macro's 64 fF. A buffer beside the pin would mend it.
- **Routed repair.** The router's repair on extracted parasitics undoes each of its rounds on gaps of one and three sites that it cannot fill, so it makes no change. This layout met the flow's timing without it. `tools/README.rst` has the details.
- **Configuration mistakes in the recorded run.** The run failed `structure`, because the unread-input entry named `reg_wdata[31:24]`, which matches nothing. It also failed `crossings`, `slack`, `clocks` and `rtl` on pending rows whose misses are gone. The entry now names the eight bits and the rows are removed. `signoff run --only structure` and `--only crossings` then passed (7 of 7 and 12 of 12 items). The other checks were not run again.
- **TopMetal2 density.** The deck applies the chip's global TopMetal2 density (25%, `TM2.c`) to the block, which leaves that layer empty for the chip as the specification says. The row in `signoff/pending` starts with 'tool:', and the checklist's item 'nothing on TopMetal2' stands in for it.
- **Checklist windows.** `scripts/checklist.py` steps its density windows on a 200 um grid and leaves out the deck's windows that end on the east and north edges, so it can miss a window that the deck catches. Sign-off's DRC judges the real windows.
- **Fill coupling.** Sign-off extracts the DEF, which has no metal fill, so the fill's coupling capacitance (0.42 um from the wires) is left out of its timing.
- **Names.** The scripted tree and delay cells share their names with their output nets, and the final stage renames 3,871 nets.
