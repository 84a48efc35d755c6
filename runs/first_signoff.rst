first_signoff: the first routed block and the first full sign-off run
======================================================================

``make signoff`` ran on a clean clone of commit 5a70469 (the frozen RTL,
with the integrator's write-back register) with ``NUM_CORES=8``. It built
the block from synthesis to a routed database, the GDS and the views, ran
the project's own checks and then ``signoff run signoff/tridacna_dsk.toml``.
The flow had no ECO stage yet; the route stage wrote the final database.

Route
-----

The global route met every layer without overflow. Repair on its
parasitics, inside an incremental route, took setup from -1.428 to
-0.276 ns, but the closing incremental route left -1.378 ns (TNS -11.9 ns)
and hold -0.108 ns. The floor before detailed routing was -2.0 ns, so the
router went on. Antenna repair needed three rounds before detailed routing
(100, 20 and 7 violations, 29 diodes) and one after it (3 nets). The
detailed route ended without violations::

    [INFO DRT-0198] Complete detail routing.
    Total wire length on LAYER Metal2 = 756749 um.
    Total wire length on LAYER Metal3 = 1150220 um.
    Total wire length on LAYER Metal4 = 424654 um.
    Total wire length on LAYER Metal5 = 742915 um.
    Total number of vias = 361380.
    Design area 1633166 um^2 64% utilization.

Sign-off
--------

The verdict was ``SIGNOFF FAIL``: 13 checks passed (among them placement,
grid, macros, corners, sdc, constrained, exceptions, size, bench, coverage
and mutants), and routing, antenna, LVS and DRC found nothing, so their
pending rows had to go. The kit's DRC deck took 2,559 s. What failed, and
why:

.. list-table::
   :header-rows: 1

   * - Check
     - The tool's line
     - Cause and fix
   * - rtl, structure, crossings, equiv, power, ir
     - ``ERROR: Cannot add cell `\clk_trunk_east_0' because a signal with
       the same name was already created``
     - The trunk's nets bore the names of their buffers, which a Verilog
       netlist cannot hold. The nets are now ``clknet_trunk_*`` (e1dd2f8).
       The scan simulation stopped on the same netlist.
   * - parasitics
     - ``6 of 56215 loaded nets have no or partial parasitics ...
       clk_trunk_east_1, clk_trunk_north_1``
     - The same name clash, in the SPEF.
   * - gatesim
     - ``FAIL output beat 0: 7006f0c3... expected 0087a3ff...`` from seed2,
       seed3 and all ones, on the synthesized netlist
     - The bench took the beats that the netlist, started from random
       values, put out in the 130 ns before the first reset. The bench now
       checks nothing before then (e1dd2f8); the synthesized netlist then
       passed every case.
   * - slack (pending)
     - ``setup/func/slow_1p08V_125C: -2.2273 ns ... u_transform/tq_hi_index[0]
       to u_pose_ring/trans_odd/macro/A_MEN; 205 of 14206 endpoints miss``;
       hold -0.571 ns at the slow corner and -0.146 ns at the fast one
     - The SRAM clock pins were matched to their capture registers, which
       lie behind clock gates, up to 0.7 ns after the registers that launch
       the address. Hold repair then put five sg13g2_dlygate4sd3_1 (3.4 ns)
       into the pose ring's read address. The pins are now matched to the
       launching registers (e1dd2f8), and an ECO stage repairs the routed
       block on extracted wires.
   * - electrical
     - ``slew/func/slow_1p08V_125C: 81 pins over; worst u_pose_ring/_2017_/A
       4.017 ns``; ``capacitance: u_transform/alpha[11]$_DFF_P_/Q 477.2 fF``
     - Nets that the global route detoured round the SRAM rows, left
       without repair after detailed routing. The ECO stage runs
       repair_design on the extracted wires.
   * - clocks (pending)
     - ``slew/func/typ_1p20V_25C: 292.01 ps (at most 150),
       u_integrator/g_quaternion[1].attitude_value[7]$_DFF_P_/CLK; 57 of
       6799 pins over``
     - A leaf of the attitude gate's tree serves flops on both sides of the
       translation SRAM row, 200 um apart. Not fixed.
   * - record
     - ``runs/signoff.csv has no row for tridacna_dsk``
     - First run; the file is written with ``--record``.

The project's own checks on the routed database: the clock report passed
insertion delay (2.482 ns against 2.7 ns, on extracted wires) and the port
registers, and failed skew (0.774 ns against 0.6 ns), the bracket window
(0.106 ns against 0.05 ns) and six SRAM clock pins. The floorplan check and
the four-state run passed.

Two flow faults showed up on the way to this run. The detailed router
now stops on its old layer flags (``DRT-0509 -bottom_routing_layer is
deprecated``), which ended the first attempt; the layers now come from
``set_routing_layers`` (48df246). In the ECO trials, extraction in the same
session changed the router's wires, and the incremental detailed route then
stopped with ``DRT-1010 Unsupported non-orthogonal wire``; routing the same
database again without extraction gave none, so extraction runs in its own
session (``flow/extract.tcl``). Extraction alone also annotates one corner,
which made the flow's own post-route report read setup as met.
