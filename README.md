# Tridacna-DSK

Tridacna-DSK is an inertial ego-motion deskew engine for a mapping lidar SoC.
It integrates IMU samples into a ring of 512 poses, finds the two poses that
bracket each firing group's timestamp, interpolates a rotation (small-angle
SLERP with renormalization) and a translation for that instant, and applies
them to every point of the group, so the points leave in world coordinates.
It is one flat hard macro, `tridacna_dsk`, on IHP SG13G2 with a 140 MHz core
clock, eight SRAMs and a 25 MHz register ring.

![routed layout of release 1.1.1](runs/layout_small.png)

## Targets and measured results

Release 1.1.1 is release 1.1 with ECO 2, which mends the bracket search:
once the pose ring held 512 poses, release 1.1 could start a search far
from the oldest pose, so a group near it came out up to about 500 cycles
late or clamped to a newer pose. ECO 2 was made as a functional ECO on
release 1.1's routed database (runs/eco2.rst). Both blocks carry antenna
diodes at every SRAM input net and beside every gate that an SRAM output
drives (runs/sram_antenna.rst). Figures from run r13 (that record): the
flow, the ECO and the sign-off command's full run on the ECO block at 8
threads or more, at the commits named there. Release 1.1 is the block that
the ECO started from; its sign-off in r13 read SIGNOFF PASS with setup
+0.065 ns and hold +0.025 ns.

| Target | Specification | Measured, release 1.1.1 | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.143 ns (140 MHz), setup uncertainty 0.2 ns, 5% OCV | +0.046 ns setup (u_integrator/instruction[22] to operand_a[6], a release 1.1 path; release 1.1 +0.065 ns) | r13 |
| Hold, every corner | met, uncertainty 50 ps | +0.018 ns (fast corner, imu_data[105] to u_integrator/sample[105]) | r13 |
| Mode func, worst setup and hold | as above | setup +0.046 ns (slow), +1.552 ns (typical), +2.109 ns (fast, imu_valid to sample[98]); hold +0.155 ns (slow), +0.018 ns (fast) | r13 |
| Mode shift, worst setup and hold | 40 ns, both clocks | setup +5.821 ns (slow) and +6.582 ns (fast), apply_hold[15] to staged[15] across the clocks; recovery +3.167 ns (slow, core_rst_n to u_transform/issue_b2[0]); hold +0.155 ns (slow), +0.018 ns (fast) | r13 |
| ECO size | at most 600 cells added, no start cell moved | 198 added, 1 removed, 0 resized, 0 moved, 377 nets routed again (sign-off `frozen`) | r13 |
| Throughput (workload run) | point_cycles / point_bound at most 1.0 | 15,565 / 15,591 = 0.998 at ROW_LANES = 1 | bench `+test=workload`, r13 |
| Point latency | at most 8 cycles read to beat | 8 at ROW_LANES = 1 (the block's), 7 at 2 and 6 at 3 with pc_tready high, from the point-buffer read to the edge that takes the pc beat | point path testbench, `make point-latency`, r13 |
| Cells | about 32,000 (ceiling 64,000) | 44,482 synthesized cells of the patched RTL (release 1.1: 44,267) | sign-off `size`, r13 |
| Outline | 3:2, 53% starting utilization | 2,025 x 1,350 um, 54.1% at synthesis, 65.4% after the ECO | floorplan check, r13 |
| Clock insertion | at most 2.7 ns | 2.397 ns at the slow corner, routed and extracted | r13 (clock report) |
| Clock skew | within 0.6 ns | 0.526 ns | r13 (clock report) |
| Port registers against the mean arrival | within 0.3 ns (sign-off: 0.5 ns) | 0.147 ns at inputs, 0.103 ns at outputs (clock report); sign-off 0.219 ns | r13 |
| Search window local skew | at most 50 ps | 46 ps | r13 (clock report) |
| SRAM clock pins against their registers | within 0.1 ns | met at every SRAM port (worst 0.077 ns) | r13 (clock report) |
| Clock-pin slew, typical | at most 150 ps | 146.2 ps | r13 (sign-off `clocks`) |
| Slew, capacitance, fanout | the cells' and SRAMs' Liberty limits | met | r13 (sign-off `electrical`) |
| Power (workload run, typical corner) | measured | 32.6 mW, from the netlist and extracted wires | r13 (sign-off `power`) |
| Static IR drop | 3% per rail, 0.5% of it in the block | 0.089% (1.07 mV), from sign-off `ir` with supplies fed at the TopMetal1 pins | r13 |
| DRC, LVS, antennas | clean | DRC clean by the kit's deck (density rules not checked, no metal fill); LVS and antennas clean; the strict antenna check on the GDS passed, with two standard-cell gates at 200.1 and 200.2 standing | r13 |
| Layers | signals on Metal1 to Metal5 | Metal1 to Metal5; TopMetal1 for the grid; TopMetal2 empty | floorplan check, r13 |
| Coverage | 90% of lines and branches | 99.4% and 98.8% on the patched RTL | r13 (sign-off `coverage`) |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 on the patched RTL | r13 (sign-off `mutants`) |

The power figure rests on the SRAMs' Liberty views, and the IR drop on
supplies fed over every TopMetal1 pin of the block; the SoC's own drop to
those pins comes on top (doc/integration.rst).

**Status: release 1.1.1 is signed off.** In run r13 the ECO block's
sign-off read `SIGNOFF PASS tridacna_dsk_eco2: 30 passed`, and every own
check passed on it, the strict antenna check included; release 1.1's
sign-off, on the block that the ECO started from, read `SIGNOFF PASS
tridacna_dsk: 29 passed`. `signoff run
--release` on the ECO's configuration then read `SIGNOFF PASS
tridacna_dsk_eco2: 31 passed`, its record check matching runs/signoff.csv.

The sign-off command's antenna check sees an SRAM only through its LEF
figures, so the strict antenna check (`make antenna-strict`, `make
eco-antenna-strict`) judges each block's GDS with the SRAMs' own wire
beside it. It counts a diode or driver only from the metal that joins it,
and lets a cumulative metal ratio up to 220 stand against the limit of 200.

**ECO 1.** ECO 1 (release 1.2: a SNAPSHOT with CLEAR that zeroes the event
counters, and identifier 0x44534B02) is not in the build and not in
release 1.1.1. Its patches, register list and design description stay in
`eco/eco1`, its configuration in `signoff/tridacna_dsk_eco1.toml`, its bench
fault in `tests/faults/eco1_*` and its cases in `tests/cases/eco1`; they run
at commit 124a5b2, where `make eco-route` and `make signoff` built and
judged its block. That block missed setup by 0.004 ns (runs/eco1.rst,
runs/release_1_2.rst).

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
Icarus Verilog, KLayout, Python 3 with pytest, GNU patch, and the IHP
SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the integrator's unit test with its offset check and that check's bad-input run, the point path testbench's read-to-beat check at ROW_LANES 1, 2 and 3 with its bad-input run, the bench's negative case, the four-state run, `signoff run --only lock,design,bench,coverage,mutants` on release 1.1 and on the ECO's patched copy, the ECO bench's negative case, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check with its bad-input test, and the scan shift simulation with its bad-input test on the placed netlist |
| `make sim`, `make sim-lanes` | the twelve testbench runs, and the same at ROW_LANES 1, 2 and 3 |
| `make place`, `make cts`, `make route` | the flow to placement, clock tree, and routing with the timing ECO in three rounds on extracted parasitics, each round adding the antenna diodes that SRAM nets lack |
| `make gds`, `make views` | the GDS, and the hand-off views: GDS, LEF abstract, netlists, the sign-off SPEF and Liberty at the slow and fast corners, SDC of each mode |
| `make eco-sources`, `make eco-synth`, `make eco-route`, `make eco-views`, `make eco-picture` | ECO 2: the RTL and bench patches of `eco/eco2` applied to copies in `build/eco2/src`, the patched RTL synthesized by the unchanged synthesis script, `eco/functional_eco.tcl` on release 1.1's final database, the ECO block's GDS and views in `build/eco2/views`, and the picture above |
| `make antenna-strict`, `make eco-antenna-strict` | each block's GDS, SRAM layouts included, through the kit's antenna deck made strict (a diode or driver counts only from the metal that joins it); `make antenna-strict-bad` runs it on the routed block before the SRAM diodes, which it must fail |
| `make handoff-trial` | after `make signoff`: the ECO block's views checked against what the SoC needs, and the block's ports timed through its models in a wrapper against sign-off (runs/handoff_trial.rst) |
| `make signoff` | everything from a clean checkout: release 1.1's flow to GDS and views, ECO 2 and its GDS and views, the own checks on both blocks (clock report, floorplan and scan check, four-state run, point latency, scan shift simulation and its bad-input test, and on the ECO block the port arrivals and the picture), then both sign-off configurations and both strict antenna checks side by side |

`build/` holds every result and is rebuilt from the committed files; a
stage is redone when the content of its inputs changes.

## Hand-off views

`make eco-views` writes release 1.1.1's into `build/eco2/views` from the
ECO block, and `make views` writes release 1.1's into `build/flow/views`;
run r13 built both, and the hand-off trial ran on the ECO block's. Release 1.0's came
from run r3 (runs/release_1_0.rst). How the SoC uses them is in
doc/integration.rst.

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
| `rtl/` | SystemVerilog, one module per file; top `tridacna_dsk`; release 1.1's RTL, locked |
| `eco/` | the functional ECO script; `eco/eco2`: ECO 2's RTL and bench patches, its changed registers and the patched copy's design description; `eco/eco1`: the same for ECO 1, outside the build |
| `tb/` | top-level testbench `tridacna_tb`, its run script and the clock gate's model |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | testbench cases written by `model/make_cases.py` |
| `tests/unit/`, `tests/fourstate/`, `tests/scan/` | unit testbenches, the four-state Icarus run, the scan shift simulation |
| `constraints/` | SDC by mode (func, shift) and the flow's copy |
| `flow/` | the synthesis script and its ORFS settings, and the Tcl stages from floorplan to the timing ECO and the views |
| `scripts/` | content stamps for make, the floorplan and scan check, the clock report, GDS streaming, the strict antenna check |
| `signoff/` | sign-off configurations of release 1.1 and of the ECO 2 block (and ECO 1's, outside the build), locked limits, the ECOs' frozen except lists, pending items |
| `doc/` | specification (with floorplan and clocking), interface, design review, verification, integration notes |
| `runs/` | run table, run records and `signoff.csv` |

