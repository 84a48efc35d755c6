# Tridacna-DSK

Tridacna-DSK is an inertial ego-motion deskew engine for a mapping lidar SoC.
It integrates IMU samples into a ring of 512 poses, finds the two poses that
bracket each firing group's timestamp, interpolates a rotation (small-angle
SLERP with renormalization) and a translation for that instant, and applies
them to every point of the group, so the points leave in world coordinates.
It is one flat hard macro, `tridacna_dsk`, on IHP SG13G2 with a 140 MHz core
clock, eight SRAMs and a 25 MHz register ring.

![routed layout](runs/layout_small.png)

## Targets and measured results

Figures from run r8, release 1.1 (runs/release_1_1.rst): `make signoff` at
commit 322bbb9 on a clean clone, the sign-off command's full run on the
routed block. The later commits change only documents and records.
Release 1.0 (runs/release_1_0.rst) came from the earlier run r3.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.143 ns (140 MHz), setup uncertainty 0.2 ns, 5% OCV | +0.075 ns setup (sign-off, max RC) | r8 |
| Hold, every corner | met, uncertainty 50 ps | +0.024 ns (fast corner) | r8 |
| Register-ring clock | 40 ns | setup +6.014 ns, hold +0.053 ns (fast) | r8 |
| Scan shift, both clocks | 40 ns | core_clk setup +5.821 ns, ring_clk +6.014 ns; hold +0.024 and +0.053 ns (fast) | r8 |
| Throughput (workload run) | point_cycles / point_bound at most 1.0 | 15,565 / 15,591 = 0.998 at ROW_LANES = 1 | bench `+test=workload`, r8 |
| Point latency | at most 8 cycles read to beat | 8 at ROW_LANES = 1 (bench assertion) | bench `+test=basic` |
| Cells | about 32,000 (ceiling 64,000) | 44,267 synthesized cells at ROW_LANES = 1 | sign-off `size`, r8 |
| Outline | 3:2, 53% starting utilization | 2,025 x 1,350 um, 54.1% at synthesis, 65% after routing | r8 |
| Clock insertion | at most 2.7 ns | 2.383 ns at the slow corner, routed and extracted | r8 (clock report) |
| Clock skew | within 0.6 ns | 0.512 ns | r8 (clock report) |
| Port registers against the mean arrival | within 0.3 ns (sign-off: 0.5 ns) | 0.130 ns at inputs, 0.097 ns at outputs (clock report); sign-off 0.215 ns | r8 |
| Search window local skew | at most 50 ps | 46 ps | r8 (clock report) |
| SRAM clock pins against their registers | within 0.1 ns | met at every SRAM port (worst 0.085 ns) | r8 (clock report) |
| Clock-pin slew, typical | at most 150 ps | 145.9 ps | r8 (sign-off `clocks`) |
| Slew, capacitance, fanout | the cells' and SRAMs' Liberty limits | met | r8 (sign-off `electrical`) |
| Power (workload run, typical corner) | measured | 32.5 mW, from the netlist and extracted wires | r8 (sign-off `power`) |
| Static IR drop | 3% per rail, 0.5% of it in the block | 0.088% on VDD (1.05 mV) and 0.089% on VSS (1.07 mV), from sign-off `ir` with supplies fed at the TopMetal1 pins | r8 |
| DRC, LVS, antennas | clean | DRC clean by the kit's deck (density rules not checked, no metal fill); LVS and antennas clean | r8 |
| Layers | signals on Metal1 to Metal5 | Metal1 to Metal5; TopMetal1 for the grid; TopMetal2 empty | floorplan check, r8 |
| Coverage | 90% of lines and branches | 99.4% and 98.8% | doc/verification.rst |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | doc/verification.rst |

The power figure rests on the SRAMs' Liberty views, and the IR drop on
supplies fed over every TopMetal1 pin of the block; the SoC's own drop to
those pins comes on top (doc/integration.rst).

**Status: signed off.** Run r8 (release 1.1) ends SIGNOFF PASS with 29 checks passing, and every own check passes: the clock report on the routed block, the floorplan and scan check, the four-state run, and the scan simulation with its bad-input test. `signoff/pending` is empty.

**RTL freeze.** The RTL was frozen at commit 5a70469. The outline that 53%
starting utilization gives from the synthesized area of that RTL, 3:2 with
the wide side horizontal, is a 2,025 x 1,350 um die with a 1,974.72 x
1,296.54 um core, derived in the specification (Floorplan and clocking,
Outline at RTL freeze). Since then the flow, the synthesis script, the
testbench and the documents have changed, and for release 1.1 the
integrator's post stage gained an offset register (commit b6f5b39, design
review DR-26 to DR-32); the outline stays.

## Tools

The project needs `signoff`, the installed sign-off command: only its
SIGNOFF PASS signs the block off. It also needs OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the integrator's unit test with its offset check and that check's bad-input run, the bench's negative case, the four-state run, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check with its bad-input test, and the scan shift simulation with its bad-input test on the placed netlist |
| `make sim`, `make sim-lanes` | the twelve testbench runs, and the same at ROW_LANES 1, 2 and 3 |
| `make place`, `make cts`, `make route` | the flow to placement, clock tree, and routing with the timing ECO in three rounds on extracted parasitics |
| `make gds`, `make views` | the GDS, and the hand-off views: GDS, LEF abstract, netlists, the sign-off SPEF and Liberty at the slow and fast corners, SDC of each mode |
| `make handoff-trial` | after `make signoff`: the views checked against what the SoC needs, and the block's ports timed through its models in a wrapper against sign-off (runs/handoff_trial.rst) |
| `make signoff` | everything from a clean checkout to the GDS and views, then the own checks (clock report on the routed block, floorplan check on the placed block, four-state run, scan shift simulation and its bad-input test) and the full sign-off run; 116.8 minutes on 8 threads in run r8, beside other runs |

`build/` holds every result and is rebuilt from the committed files; a
stage is redone when the content of its inputs changes.

## Hand-off views

`make views` writes them into `build/flow/views` from the final database of
the flow; run r8 (release 1.1) built them from its final database, and those of release
1.0 came from run r3 (runs/release_1_0.rst). How the SoC uses them is in doc/integration.rst.

| File | What it is |
|---|---|
| `tridacna_dsk.gds` | the layout, with the kit's SRAM layouts in it and nothing on TopMetal2 |
| `tridacna_dsk.lef` | abstract: the 2,025 x 1,350 um outline, signal pins on their edges and layers with antenna figures, VDD and VSS pins on TopMetal1, obstructions over Metal1 to Metal5 and TopMetal1 |
| `tridacna_dsk_slow.lib`, `tridacna_dsk_fast.lib` | timing models of the extracted block at the slow and fast corners, each written in an OpenROAD run of its own, both modes in one model |
| `tridacna_dsk.v`, `tridacna_dsk_power.v` | the final netlist for timing, and with VDD and VSS ports for LVS |
| `tridacna_dsk_slow.spef`, `tridacna_dsk_fast.spef` | the final extraction at both corners, capacitance scaled by 1.12 and 0.88 as sign-off scales it |
| `tridacna_dsk_func.sdc`, `tridacna_dsk_shift.sdc` | each mode's constraints as the timer holds them on the routed block |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `tridacna_dsk` |
| `tb/` | top-level testbench `tridacna_tb`, its run script and the clock gate's model |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | testbench cases written by `model/make_cases.py` |
| `tests/unit/`, `tests/fourstate/`, `tests/scan/` | unit testbenches, the four-state Icarus run, the scan shift simulation |
| `constraints/` | SDC by mode (func, shift) and the flow's copy |
| `flow/` | the synthesis script and its ORFS settings, and the Tcl stages from floorplan to the timing ECO and the views |
| `scripts/` | content stamps for make, the floorplan and scan check, the clock report, GDS streaming |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification (with floorplan and clocking), interface, design review, verification, integration notes |
| `runs/` | run table, run records and `signoff.csv` |

