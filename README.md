# Tridacna-DSK

Tridacna-DSK is an inertial ego-motion deskew engine for a mapping lidar SoC.
It integrates IMU samples into a ring of 512 poses, finds the two poses that
bracket each firing group's timestamp, interpolates a rotation (small-angle
SLERP with renormalization) and a translation for that instant, and applies
them to every point of the group, so the points leave in world coordinates.
It is one flat hard macro, `tridacna_dsk`, on IHP SG13G2 with a 140 MHz core
clock, eight SRAMs and a 25 MHz register ring.

![placed layout](runs/layout_small.png)

**Status: not signed off.** The block is taken through placement, a clock
tree and a global route. Detailed routing, GDS and the full sign-off run have
not been made yet: after the clock tree, setup misses by 1.05 ns at global
route in the integrator's operand paths, and a repeated global route after
repair overflowed. The open items stand in `signoff/pending` and in the run
records under `runs/`.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.143 ns (140 MHz), setup uncertainty 0.2 ns, 5% OCV | WNS -0.013 ns after placement and repair (ideal clocks); -0.584 ns after the clock tree | runs/place_repair.rst, runs/clock_tree.rst |
| Hold, fast corner | met, uncertainty 50 ps | +0.081 ns after the clock tree | runs/clock_tree.rst |
| Register-ring clock | 40 ns, asynchronous | met after placement | runs/first_placement.rst |
| Throughput (workload run) | point_cycles / point_bound at most 1.0 | 15,565 / 15,591 = 0.998 at ROW_LANES = 1 | bench `+test=workload` |
| Point latency, read to beat | at most 8 cycles | 8 at ROW_LANES = 1 (array assertion); 13 from acceptance | bench `+test=basic` |
| Cells | about 32,000 (ceiling 64,000) | 43,128 after synthesis at ROW_LANES = 1 | runs/first_placement.rst |
| Outline | 3:2, 53% starting utilization | 1,950 x 1,300 um planning die, 57.4% at synthesis | runs/first_placement.rst |
| Clock insertion | at most 2.7 ns | 2.89 ns, stock tree (planned trunk not built) | runs/clock_tree.rst |
| Clock skew | within 0.6 ns | 0.477 ns on the clock-tree database | runs/clock_tree.rst |
| Setup at global route | met | WNS -1.048 ns after repair, no overflow before repair | runs/route_global.rst |
| Static IR drop | 3% per rail | not measured | |
| DRC, LVS | clean | not run | |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | doc/verification.rst |

The placed timing of place_repair was taken with the transform generator's
two-stage multipliers before they were committed (fa158f2); the clock-tree
figures come from the same database.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `tridacna_dsk` |
| `tb/` | top-level testbench `tridacna_tb` and its run script |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | testbench cases written by `model/make_cases.py` |
| `tests/unit/` | unit testbenches of the RTL units |
| `constraints/` | SDC by mode (func, shift) and the flow's copy |
| `flow/` | ORFS synthesis settings and the own Tcl stages from floorplan to placement |
| `scripts/` | content stamps for make, the floorplan and scan check |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |

## Use

Tools needed: `signoff` (the project's sign-off command), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the four-state run, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check with its bad-input test |
| `make sim` | the twelve testbench runs (`tb/run_bench.sh`) |
| `make sim-lanes` | the testbench at ROW_LANES 1, 2 and 3 |
| `make place` | synthesis, floorplan, scan, power grid and placement with repair |
| `make cts` | clock tree with setup and hold repair |

`build/` holds every result and is rebuilt from the committed files; a
stage is redone when the content of its inputs changes.
