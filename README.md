# Tridacna-DSK

Tridacna-DSK is an inertial ego-motion deskew engine for a mapping lidar SoC.
It integrates IMU samples into a ring of 512 poses, finds the two poses that
bracket each firing group's timestamp, interpolates a rotation (small-angle
SLERP with renormalization) and a translation for that instant, and applies
them to every point of the group, so the points leave in world coordinates.
It is one flat hard macro, `tridacna_dsk`, on IHP SG13G2 with a 140 MHz core
clock, eight SRAMs and a 25 MHz register ring.

![routed layout](runs/layout_small.png)

**Status: not signed off.** The last full sign-off run, from `make signoff`
on a clean clone, ends SIGNOFF OPEN (runs/final_signoff.rst): 25 checks
pass, and rtl, slack, clocks and electrical are open; of the project's own
checks, the clock report and the scan simulation's bad-input test fail. The routed block has no router, antenna,
DRC or LVS violation, and equivalence, clock-domain crossings, the
gate-level runs, power and IR drop pass. Setup misses by 0.652 ns at the
slow corner on 53 endpoints, where the integrator writes its pose registers
in band A; hold misses by 64 ps on three scan-data endpoints; 52 pins break
the slew limit and 17 the capacitance limit; clock skew is 0.774 ns against
0.6 ns. Every open item, with its figure, stands in `signoff/pending`.
The rtl check failed because synthesis merged, dropped and re-encoded
registers. Synthesis now keeps every RTL register, and the check proves all
6,854 on the synthesized block (runs/rtl_check.rst). The routed block has
not been rebuilt from that synthesis yet.

**RTL freeze.** The RTL was frozen at commit 5a70469. The outline that 53%
starting utilization gives from the synthesized area of that RTL, 3:2 with
the wide side horizontal, is a 2,025 x 1,350 um die with a 1,974.72 x
1,296.54 um core (53.0%), derived in the specification (Floorplan and
clocking, Outline at RTL freeze). Since then only the flow, the
testbench's first-reset rule and the documents have changed.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.143 ns (140 MHz), setup uncertainty 0.2 ns, 5% OCV | WNS -0.652 ns, 53 of 14,206 endpoints (sign-off, max RC) | runs/final_signoff.rst |
| Hold, every corner | met, uncertainty 50 ps | -0.064 ns at the slow corner (3 endpoints), -0.0007 ns at the fast corner (1) | runs/final_signoff.rst |
| Register-ring clock, scan shift | 40 ns | no ring_clk or shift-mode setup path among the misses | runs/final_signoff.rst |
| Throughput (workload run) | point_cycles / point_bound at most 1.0 | 15,565 / 15,591 = 0.998 at ROW_LANES = 1 | bench `+test=workload` |
| Point latency | at most 8 cycles read to beat | 8 at ROW_LANES = 1 (bench assertion) | bench `+test=basic` |
| Cells | about 32,000 (ceiling 64,000) | 41,640 synthesized cells at ROW_LANES = 1 | sign-off `size` |
| Outline | 3:2, 53% starting utilization | 2,025 x 1,350 um, 53.0% at synthesis, 64% after routing | runs/final_signoff.rst |
| Clock insertion | at most 2.7 ns | 2.482 ns, routed and extracted | runs/final_signoff.rst |
| Clock skew | within 0.6 ns | 0.774 ns (routed); 0.535 ns on the clock-tree database | runs/final_signoff.rst, runs/clock_trunk.rst |
| Port registers against the mean arrival | within 0.3 ns | 0.247 ns (core_clk), 0.046 ns (ring_clk) | runs/final_signoff.rst |
| Search window local skew | at most 50 ps | 106 ps | runs/final_signoff.rst |
| Clock-pin slew, typical | at most 150 ps | 392 ps on 56 of 6,799 pins | runs/final_signoff.rst |
| Power (workload run, typical corner) | measured | 32.4 mW, from the netlist and extracted wires | sign-off `power` |
| Static IR drop | 3% per rail | 0.09% (VDD), 0.10% (VSS), fed at the TopMetal1 pins | sign-off `ir` |
| DRC, LVS, antennas | clean | DRC clean by the kit's deck (density rules not checked, no metal fill); LVS and antennas clean | runs/final_signoff.rst |
| Layers | signals on Metal1 to Metal5 | Metal1 to Metal5; TopMetal1 for the grid; TopMetal2 empty | floorplan check |
| Coverage | 90% of lines and branches | 99.4% and 98.8% | doc/verification.rst |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | doc/verification.rst |

The power figure rests on the SRAMs' Liberty views, and the IR drop on
supplies fed over every TopMetal1 pin of the block; the SoC's own drop to
those pins comes on top.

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

## Use

Tools needed: `signoff` (the project's sign-off command), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the bench's negative case, the four-state run, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check with its bad-input test, and the scan shift simulation with its bad-input test on the placed netlist |
| `make sim`, `make sim-lanes` | the twelve testbench runs, and the same at ROW_LANES 1, 2 and 3 |
| `make place`, `make cts`, `make route` | the flow to placement, clock tree, and routing with the timing ECO |
| `make gds`, `make views` | the GDS, and the hand-off views: GDS, LEF abstract, netlists, the sign-off SPEF and Liberty at the slow and fast corners, SDC of each mode |
| `make handoff-trial` | after `make signoff`: the views checked against what the SoC needs, and the block's ports timed through its models in a wrapper against sign-off (runs/handoff_trial.rst) |
| `make signoff` | everything from a clean checkout to the GDS and views, then the own checks (clock report on the routed block, floorplan check on the placed block, four-state run, scan shift simulation and its bad-input test) and the full sign-off run; about 2.5 hours on 8 threads |

`build/` holds every result and is rebuilt from the committed files; a
stage is redone when the content of its inputs changes.
