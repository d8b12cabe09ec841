# Harbor-EQ

Harbor-EQ is the preamble-assisted MMSE equalizer of an SOQPSK-TG flight-test telemetry receiver, built as one hardened level, `harbor_eq`, in IHP SG13G2 at 155 MHz. It buffers the complex samples of one diversity channel in eight 256x48 SRAMs, estimates a 32-tap channel from each packet's periodic preamble, factors the noise-loaded 60x60 correlation matrix in eight two-port 256x32 SRAMs, and filters the packet with the 60 solved taps. The chip carries two instances.

![Routed layout](doc/layout.png)

The design is **not signed off**. It runs from a clean checkout to a routed, filled GDS, and one whole sign-off run has been made on it, with the verdict SIGNOFF FAIL. The RTL is frozen. The misses are listed below and in `signoff/pending`, each with its figure.

## Targets and results

Every figure below comes from the build of commit `daaa68b` (the flow's files) with the final stage of `ca24508` and the sign-off run of `runs/signoff_first_pass.rst`, run on this machine on 2026-12-23, unless the last column names another run. The run table is `runs/runs.csv`, and the routing runs are described in `runs/route_first_pass.rst`.

| Target | Limit | Measured | State | Run |
|---|---|---|---|---|
| Tap latency at 3 lanes | 18,000 cycles | 17,187 cycles (`FIGURE solve_cycles`) | met | bench workload |
| Lane count | 3 to 10 | 3 | met | bench workload |
| Drain rate | 10.33 cycles a bit | 10.000 | met | bench workload |
| Bench runs | all pass | 12 of 12 | met | `signoff run --only lock,design,bench,coverage,mutants` |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.5% of branches | met | same run |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | met | same run |
| Cells | about 110,000 planned, 220,000 in the limits | 122,966 after synthesis, 153,157 routed without fill and decap | over plan, within the bar | `make synth`, `runs/route_first_pass.rst` |
| Standard-cell area | about 2.0 mm2 planned | 2.15 mm2 after synthesis, 2.80 mm2 routed | over plan | same |
| Outline | 1.5:1 at 66% | first pass on a 2,778.24 x 1,852.20 um trial core at 73.6%; outline for the next pass 2,917.44 x 1,954.26 um die (5,701,436 um2) | set at RTL freeze | plan, Outline |
| Setup at slow, routed | 0 | flow: -0.554 ns (func), -0.506 ns (mbist), +1.499 ns (scan shift), one endpoint (`core_rst_n` to `s_axis_tready`); sign-off: -0.848 ns on that path, -0.238 ns on 5 crossbar endpoints | open | `make route`, `signoff run` |
| Hold, routed | 0 | flow: -0.023 ns at slow into matrix bank 3, +0.067 ns at fast; sign-off: +0.097 ns at slow, +0.032 ns at fast | open in the flow | `make route`, `signoff run` |
| Global-route overflow | none | every edge over its derated capacity has free tracks | met | `make route` |
| Router violations, unrouted nets, antennas | 0 | 0, 0, 0 | met | `make route`, `make finish` |
| Equivalence, routed netlist against RTL | proved | proved in 73 s | met | `make equiv NETLIST=build/be/8_route.def` |
| Scan shift through every chain | all 8 chains | pass on the routed netlist | met | `make scan-sim` |
| Control outputs known after reset | no X | pass on the RTL | met | `make xcheck` |
| Macro clock lead at slow | 0.6 to 1.0 ns | 0.613 ns | met | `make checklist` |
| Decap share | at least 4% | 10.3% | met | `make checklist` |
| Rows without decap | no 50 um square | 117 um square | open | `make checklist` |
| Spare cells | 1% of instances, 150 um pitch | 1.29%, farthest row point 154.9 um | pitch open | `make checklist` |
| Fill density | every layer's rule | Activ, GatPoly, Metal1, Metal5 and TopMetal1 met; Metal2 25.7%, Metal3 28.2%, Metal4 32.2% against 35% | open | `make checklist` |
| IR drop at peak | 1.0% for the block | 0.459% (145.8 mW) | met | `signoff run` |
| DRC, LVS | clean, no waiver | LVS clean; DRC 19 markers, all density (Metal2 to Metal4, TopMetal2) | open | `signoff run` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; rtl, structure, crossings, drc, slack, clocks, electrical and record fail | open | `make signoff`, `runs/signoff_first_pass.rst` |

The level is flat, so its own timing is the flat timing.

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test; the sign-off command's lock, design, bench, coverage and mutant checks; synthesis, floorplan, grid and placement at full size; the placement's slack and floorplan checks and the early sign-off check on the placed DEF; scan stitching, spares and decap, clock trees, global and detailed routing; the route gate (router violations, unrouted nets, macros, supplies, unconstrained endpoints, constraints that match nothing and slack, against `signoff/pending`); the equivalence proof of the routed netlist; and the scan shift and reset checks. A clean clone of commit `9ccc801` passed it in 37 minutes on this machine, with an empty HOME.

`make signoff` rebuilds the level from a clean checkout to the filled GDS and the hand-off views, runs the project's own checks and then the whole sign-off run. It runs outside CI. In this pass its steps were run one by one (`make route`, `make finish`, `make checklist`, `make equiv`, `make xcheck`, `make scan-sim` and the sign-off run), not as the one target, and `make views` was not run. `make views` builds the GDS, LEF, a Liberty file for each corner (each in its own session, from constraints without `set_driving_cell`), the netlist, the SPEF and the SDC.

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

The RTL is frozen at commit `5263b47`. From now on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Open items

Every item below stands in `signoff/pending` with its figure. The records are `runs/route_first_pass.rst` and `runs/signoff_first_pass.rst`.

- **Fill density.** DRC fails only on density (19 markers). Metal2, Metal3 and Metal4 reach 25.7%, 28.2% and 32.2% against 35%. The fill keeps 0.45 um from every wire, uses squares of 1 um and more, and leaves the macros alone. Some 800 um windows also miss the fill rules `M2Fil.h` and `M3Fil.h`. TopMetal2 is empty by design (`TM2.c`), since it belongs to the chip, so that row's reason starts with 'tool:'.
- **Reset to `s_axis_tready`.** The assertion of `core_rst_n` reaches `s_axis_tready` through the reset synchronizer's bypass gate, the reset tree and the ready gate. It misses by 0.554 ns in the flow and 0.848 ns in sign-off. Synthesis built that bypass multiplexer with a consensus term, which keeps the raw reset on the path in the functional mode. The same term fails the `core_rst_n` crossing. A multiplexer that synthesis keeps as written would remove both, and registering `s_axis_tready` would cut the path.
- **Other timing.** The odd solver lane's crossbar read misses setup by 0.238 ns in sign-off, though the flow's own extraction meets it. The crossbar's write data into matrix bank 3 misses hold by 0.023 ns at the slow corner in the flow, though sign-off passes it. Seven clock pins have 216 ps of slew at the typical corner against 150 ps.
- **Electrical.** 13 clock-gate test-enable pins are over their slew limit (2.653 ns against 2.507 ns), one net carries 309.7 fF against 300 fF, and 53 ports have no buffer.
- **Register check.** The `rtl` check's register pairing finds 3,425 solver registers different from the RTL. The equivalence proof of the same routed netlist, with registers free, passes. The cause is not yet found.
- **Unread inputs.** `reg_wdata[31:24]` are read by no register and need an `[[allow]]` entry.
- **`test_mbist_en` crossing.** Its entry matches no crossing, because the constraints time the pin against `core_clk`.
- **Checklist.** The largest square of rows without decap is 117 um against 50 um. The farthest row point from a spare cluster is 154.9 um against 150 um. Utilization is 73.6% on the trial core. The outline for the next pass, in the plan's Outline section, gives 65.9%.
- **Record.** `runs/signoff.csv` does not exist yet, because the first whole run was not made with `--record`.
- **Abutting matrix rows.** The deck's raw report also has 2,072 `M2.b` and 8 `NW.b1` markers where matrix rows 2 and 3 abut, between the two macros' layouts. The check leaves them out, because it does not judge the inside of the kit's macros, but the floorplan should leave a row between them.
- **Names.** The scripted tree and delay cells share their names with their output nets, and the final stage renames 2,763 nets. The stages that add them should name the nets apart.
- **Still to do.** The three timing views in `make views` have not been built from this database. The flow's placement-stage slack gate lists the BIST pattern fanout, which the clock tree stage meets.
