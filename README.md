# Harbor-EQ

Harbor-EQ is the preamble-assisted MMSE equalizer of an SOQPSK-TG flight-test telemetry receiver, built as one hardened level, `harbor_eq`, in IHP SG13G2 at 155 MHz. It buffers the complex samples of one diversity channel in eight 256x48 SRAMs, estimates a 32-tap channel from each packet's periodic preamble, factors the noise-loaded 60x60 correlation matrix in eight two-port 256x32 SRAMs, and filters the packet with the 60 solved taps. The chip carries two instances.

![Placed layout, cell density](doc/layout.png)

The design is **not signed off**. The RTL, testbench, model, constraints and flow run at full size up to a placed, timed netlist that is proved equal to the RTL, and every bench run passes. Scan stitching, clock trees, routing, fill, the GDS and the whole sign-off run are scripted but not yet run on this netlist.

## Targets and results

Every figure below comes from commit `c1e4504` (RTL with `SOLVER_LANES = 3`), run on this machine on 2026-12-23, with the runs named in the last column. The run table is `runs/runs.csv`.

| Target | Limit | Measured | State | Run |
|---|---|---|---|---|
| Tap latency at 3 lanes | 18,000 cycles | 17,280 cycles (`FIGURE solve_cycles`) | met | bench workload, `build/ci/function` |
| Lane count | 3 to 10 | 3 | met | bench workload |
| Drain rate | 10.33 cycles a bit | 10.000 | met | bench workload |
| Peak window | at least 2,000 cycles | 41,860 ns (6,490 cycles) | met | bench workload |
| Bench runs | all pass | 11 of 11 pass, 22 s together | met | `signoff run --only lock,design,bench` at `6114fc6` |
| Cells | about 110,000 planned, 220,000 ceiling | 148,197 after synthesis | over plan | `make synth` |
| Standard-cell area | about 2.0 mm2 planned | 2.43 mm2 after synthesis, 2.89 mm2 placed with scan flops | over plan | `make synth`, `make place` |
| Utilization | 66% | 68.3% of a trial 2,891.5 x 1,927.8 um core | trial outline | `make check-floorplan` |
| Setup at slow, placed | within 5% of 6.45 ns (-0.32 ns) | -0.055 ns (func and mbist), +0.761 ns (scan shift) | met for this stage | `make place` |
| Hold at fast, placed | 0 | +0.072 ns, macro inputs +0.072 ns | met for this stage | `make place` |
| Global-route congestion at placement | no overflow | 3% of the die over capacity, 927 gcell edges short, west buffer column | open | `make place` |
| Equivalence, placed netlist against RTL | proved | proved in 90 s | met | `make equiv NETLIST=build/pnr/placed.def` |
| Early sign-off (constraints) | pass | lock, sdc, constrained, exceptions pass | met | `make early` |
| Numerical accuracy | at most 0.5 dB above a double-precision solve | at most +0.13 dB, no clamped pivot at 40 dB | met | `python3 model/test_model.py` |
| Mutants | 85% of 30, 70% of 20 in control | 23 of 30 (76.7%), control bar met | open, survivors in `signoff/pending` | `signoff run --only mutants` at `6114fc6` |
| Coverage, gate simulation | sign-off bars | not run | open | |
| Routing, antennas, fill, DRC, LVS, IR drop, power | sign-off bars | not run | open | |

The level is flat, so its own timing is the flat timing.

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, the sign-off command's lock, design, bench and mutant checks, synthesis at full size, the floorplan, grid and placement, the slack and floorplan checks, the early sign-off check on the placed DEF, and the equivalence proof of the placed netlist against the RTL. It takes about 16 minutes on this machine with the cores free. `make route`, `make finish`, `make views` and `make checklist` take the placed design on through the clock tree to the GDS and the hand-off views.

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
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/` | generated vectors in `tests/cases/` and the bench scripts |
| `constraints/` | one SDC for each mode, and the shared files they read |
| `flow/`, `scripts/` | layout stages in OpenROAD Tcl, and the Python for floorplan, pins and checks |
| `tools/` | the tool-specific make include, synthesis script and notes |
| `signoff/` | sign-off configuration, limits and open items |
| `runs/` | the run table and the records of runs that decided something |

## Open items

- The solver is 2.6 times its planned size (about 17,000 cells a lane and 13,000 for the reciprocal square root), so even three lanes give 148,000 cells against the planned 110,000. The lane count is set to 3, the accepted value nearest the plan. Reducing the lane and reciprocal square root logic is the next area work.
- Placement leaves 3% of the die congested in the buffer column, and one input-to-register path from `m_axis_tready` misses by 0.055 ns.
- Nine mutants survive the bench (listed in `signoff/pending`), and coverage is not yet part of CI. Routing, fill, the GDS and the whole sign-off run are not yet run on the three-lane netlist.
