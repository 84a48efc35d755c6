closure: write-back placement, clock gates, corner parasitics and the ECO
==========================================================================

The runs that followed final_signoff, each fixing one class of violation
at its cause. All start from the project's own synthesis (``flow/synth.tcl``,
42,326 cells) and run at 8 threads unless stated. Timing is at the slow
corner with 5% derates and 0.2 ns setup uncertainty; "extracted" means the
kit's rules with capacitance times 1.12 at the slow corner and 0.88 at the
fast one, as sign-off extracts (``write_corner_spef`` in
``flow/common.tcl``).

Placement of the write-back registers and the integrator
--------------------------------------------------------

final_signoff's setup miss (-0.652 ns) was the integrator's write-back into
the pose registers, which placement had put by the SRAMs in band A. The
127 registers that drive only the quaternion and translation SRAMs' A_DIN
are now fixed in band B at the foot of the west channel (specification,
Cells placed by rule). The earlier attempts at other places are in the
specification's text; the two runs below were made at commits 264995b and
b301368.

At 264995b the integrator cells that global placement spilled over the
translation row (532) were put back on one row under the row's west end.
Legalization packed them there: in 60 um bins the rows at y 720 to 780 um
reached 87 to 100% cell area, against a target of 62%. The global route
overflowed (1,727 gcell overflows, 1,547 of them on gcells of capacity 0,
where 83 nets were forced straight over the SRAM rows because the channel
foot was full)::

    Metal2  466   Metal3  183   Metal4  850   Metal5  64   total 1727

A second global placement with band A held and blocked diverged
(GPL-0305: band B alone is 78% full against the 62% target). At b301368 the
spilled cells keep their x and are dealt out over the 164 rows of band B
under the row; the densest bin is then 85%, and::

    global route overflow        0
    global route, before repair  WNS -1.063 ns
    global route, after repair   WNS -0.283 ns, TNS -3.671 ns, hold -0.006 ns

The worst paths after repair are inside the integrator (result and
operand_a), not the write-back: the write-back no longer appears among the
twenty worst endpoints. Dealing the cells over the whole band lengthens some
of the integrator's own wires; that is where the remaining setup miss sits
(below).

Clock gates and the tree
------------------------

Read with ``scripts/clock_report.tcl`` on the clock-tree database
(placement parasitics, slow corner, capacitance times 1.12):

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - Window skew (ns)
     - Setup / hold after the tree (ns)
   * - b301368: fanout copies at their loads' centre
     - 3.406
     - 0.771
     - 0.152
     - +0.035 / +0.034
   * - copies behind a clock gate beside the buffer they copy
     - 3.136
     - 0.502
     - 0.136
     - +0.067 / +0.034
   * - as above, and every clock gate moved to its loads' centre
     - 3.104
     - 0.935
     - 0.194
     - -0.130 / +0.044
   * - d92d9eb: copies beside the buffer, window gates on one buffer
     - 3.136
     - 0.502
     - 0.092
     - +0.067 / +0.034

The latest registers had been the pose ring's 256 read-data registers
(3.26 to 3.41 ns): the builder left their gated roots with 16 to 32 loads,
the fanout split put three copies of the root buffer up to 260 um away on
the clock gate's own output, and the gate (drive 1) took 0.8 to 0.9 ns to
drive them. Moving every gate to its loads made the gated branches early
instead (least latency 2.169 ns) and was not kept. The window's eight gates
hung on five tree nets whose arrivals differed by 0.12 ns; on one buffer
the window's spread is 0.092 ns at the tree's estimates.

On the routed block of run r2 below (sign-off's extraction), the same tree
reads differently: insertion 3.350 ns, skew 0.951 ns (least latency
2.399 ns), window 0.225 ns. The tree is balanced on placement estimates and
routed with the signal nets; that is the open cause of the clock report's
misses (signoff/pending).

Post-route timing on sign-off's parasitics
-------------------------------------------

The route stage and the ECO now read one extraction written at both corners
(``flow/extract.tcl``, ``write_corner_spef``), the ECO stops on router
violations (``check_route``), and both share one session set-up
(``open_stage``). On the routed block of b301368 (r1)::

    routed, extracted        WNS -1.044 ns   TNS -8.951 ns   hold -0.093 ns

The ECO repairs slew, capacitance and fanout, then setup, then hold, routes
the touched nets again and extracts the result. The timer cannot hold
extracted and estimated wires at once (estimating over the extraction stops
repair with EST-0104), so the nets that repair makes are timed without
wire. What that cost, each ECO on the same routed block:

.. list-table::
   :header-rows: 1

   * - ECO
     - In the ECO (ns)
     - Re-extracted WNS / TNS (ns)
     - Hold (ns)
     - Cause of the worst path
   * - one round, all cells
     - +0.026
     - -0.990 / -18.970
     - +0.043
     - fanout buffer sg13g2_buf_1 on 0.179 pF, 0.92 ns
   * - buf_1 and buf_2 left out
     - +0.064
     - -1.067 / -20.754
     - +0.017
     - the same buffer became sg13g2_dlygate4sd3_1, 1.42 ns
   * - buffers below drive 4 and delay cells left out until hold (5cee7c1)
     - +0.051
     - -0.355 / -3.532
     - +0.011
     - a221oi_1 and nand4_1 on 48 to 50 fF, moved by legalization
   * - second round on that result (eb5d96c)
     - -0.053
     - -0.160 / -0.964
     - +0.049
     - integrator result path, sizing exhausted

The second round repairs on routed wires everywhere, so what it reads is
close to what it leaves (0.1 ns apart against 1 ns for the first round).

Full run r2 (clean clone at d92d9eb, 6 threads, one-round ECO of 264995b)
--------------------------------------------------------------------------

``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` on a clean clone took
92.6 minutes of wall time, 41.6 of them in the DRC deck. The ECO's last
figures and sign-off's, side by side:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO (final_slow/fast.spef)
     - Sign-off
   * - setup, slow corner
     - -0.747 ns, TNS -11.589 ns
     - -0.74706 ns, 24 of 14,272 endpoints, 11.59 ns in all
   * - hold
     - +0.023 ns
     - +0.022789 ns

The verdict was ``SIGNOFF OPEN``, 25 checks passing and slack, clocks and
electrical open. rtl and equiv pass. The clock-pin slew at typical, which
final_signoff had failed at 392 ps, passes since the gates are copied per
side of the row. Left open: setup as above; slew on 16 pins, all SRAM
inputs of trans_even (worst A_DIN[40], 0.979 ns against the SRAM's
0.595 ns at the slow corner) and one capacitance pin (trans_even A_DOUT[5],
64.32 fF against 64 fF); port skew 0.539 ns against 0.5 ns on one register
(u_integrator/g_quaternion[0].attitude_value[7]). Of the project's own
checks only the clock report failed (7 items, figures above); the floorplan
and scan check, the four-state run, the scan simulation and its bad-input
test passed, the last now on the routed netlist (the damage follows chain 3
through its hold buffers and scan-sim rejects it).

The same routed block through the one-round ECO of 5cee7c1 read -0.137 ns
(TNS -0.737 ns) and hold -0.086 ns after re-extraction; the second round
of eb5d96c is what the release run carries.

Full run r3 (clean clone at eb5d96c, 6 threads, two ECO rounds)
------------------------------------------------------------------

The same stages as r2 up to the routed block, which came out the same
(routed, extracted: WNS -0.611 ns, TNS -3.804 ns, hold -0.074 ns). The two
ECO rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Read at its start (ns)
     - In the round after repair (ns)
     - Re-extracted WNS / TNS (ns)
     - Hold (ns)
   * - 1
     - -0.611
     - -0.112 (sizing exhausted)
     - -0.137 / -0.737
     - -0.086
   * - 2
     - -0.137
     - +0.040
     - -0.013 / -0.020
     - +0.048

Sign-off read setup -0.013173 ns on 2 of 14,272 endpoints (the ECO
-0.013 ns), again within 1 ps. Open beside it: slew at six A_ADDR pins of
trans_even, 0.71 to 0.79 ns against the SRAM's 0.595 ns, on a 0.32 pF net
that repair had left in every round; trans_even A_DOUT[5] at 64.33 fF
against 64 fF, which the flow's own capacitance check passed; port skew
0.509 ns against 0.5 ns on u_integrator/g_quaternion[0].attitude_value[7].
The clock report on the routed block: insertion 3.318 ns, skew 0.919 ns,
window 0.225 ns, and four SRAM clock pins over 0.1 ns (points_hi B_CLK
0.426 ns after its first capture register, points_lo B_CLK 0.290 ns after
and 0.126 ns from its input registers, quat_odd A_CLK 0.117 ns from its
input registers).

A third round, tried by hand on r3's result with the same script
(ECO_INPUT=final), read -0.013 ns, sized one cell and ended at +0.014 ns
re-extracted, hold +0.051 ns. Run r3 is the release run
(runs/release_1_0.rst).

Trial r4: three rounds and buffers at SRAM pins (not kept)
-----------------------------------------------------------

Commits 824d9cd and 74cd1a6 gave the ECO a third round and, in each round,
a buffer beside every SRAM pin over the SRAM's own limit (an input on the
buffer's output, or an output's loads behind it, at the pin's x just
outside the 40 um halo), and left buffering out of setup repair. r4 ran
them at 8 threads on r3's routed block (r3's clone brought forward with
``git pull``):

.. list-table::
   :header-rows: 1

   * - Round
     - Read at its start (ns)
     - SRAM pins buffered
     - Re-extracted WNS / TNS (ns)
     - Hold (ns)
   * - 1
     - -0.611
     - 15
     - -0.105 / -0.568
     - +0.028
   * - 2
     - -0.105
     - 0
     - -0.044 / -0.083
     - +0.048
   * - 3
     - -0.044
     - 0
     - stopped
     - 

The third round's setup repair stopped the stage, with and without
buffering::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_integrator/offset_select\[8\]$_DFF_PN0_/Q' and net
    'u_integrator/control_post\[8\]' at grid (320400, 766800): found route to 1 pins, expected 2

The buffers cleared every SRAM pin over its limit in the first round, but
two rounds then ended 31 ps worse in setup than r3's, and the third round
cannot run on this block until the incremental global route of that net is
mended. The ECO went back to eb5d96c's two rounds (commit e2a296b), so that
the flow builds the released database; the trial stays here for the next
closure step. No sign-off run was made on r4.

The third ECO round and RSZ-0074 (trial e1)
--------------------------------------------

The round that stopped r4 was run again on r4's second-round block with
single repair moves left out, one at a time. Only leaving out buffer
removal let setup repair finish (without gate cloning, or without cloning
and buffering, it stopped on the same net). Taking a buffer out needs the
global route of the buffer's input net, and the incremental route of
u_integrator/control_post[8] reached one of its two pins. The ECO now runs
setup repair again without buffer removal when the first attempt stops on
RSZ-0074 (commit 216f03f), and has three rounds with the SRAM-pin buffers
of r4. On r4's block the third round then read::

    eco: setup repair again without buffer removal
    eco: 11 nets routed again
    re-extracted   WNS 0.000 ns (worst slack +0.001 ns)   hold +0.048 ns

Clock gates at their loads, and the tree balanced again (trials c1 to c4)
--------------------------------------------------------------------------

The clock report's misses on r3's routed block came from two things, read
from the arrival at every clock driver of the clock-tree and routed
databases:

- The clock gates (drive 1) stood where placement had put them, by their
  enable logic, up to 400 um from the subtree that they drive. The gate
  stage took 0.19 to 0.97 ns routed, against 0.20 to 0.75 ns on placement
  estimates; the first attitude gate of the integrator took 0.50 ns
  estimated and 0.89 ns routed, and its registers were the latest of the
  block (3.318 ns).
- The builder balanced every branch to those gates with chains of delay
  buffers: the 1,101 ungated registers sat behind twelve of them (1.2 ns),
  and gated branches behind up to twelve more.

Commit 3e2b643 moves every gate to the centre of its loads after the
builder, then takes delay buffers out of the chains from the top while the
latest register below stays at or after the latest arrival that no chain
can lower, pads gated branches more than 0.35 ns early, pads the array's
capture gate to the point buffer's read address, and pads SRAM clock pins
left early. Trial c1 (an earlier state of the same script, without the
SRAM padding and with 0.5 ps per um in the SRAM pins' score) was routed and extracted from release 1.0's placed block;
c3 is the script of 3e2b643 on the tree's estimates:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - r3, routed
     - c3, estimates
     - c1, routed
   * - Insertion (2.7)
     - 3.318
     - 2.717
     - 2.651
   * - Skew (0.6)
     - 0.919
     - 0.433
     - 0.544
   * - Window (0.05)
     - 0.225
     - 0.068
     - 0.062
   * - SRAM clock pins over 0.1
     - 4
     - 0
     - 7

The SRAM pins of c1 were balanced on estimates that the routed clock did
not keep. For the same tree of c1, the arrival at every register against
its routed arrival, with clock wires estimated in four ways:

.. list-table::
   :header-rows: 1

   * - Clock wire estimate
     - Mean, estimate less routed (ns)
     - Standard deviation (ns)
     - Skew, estimate (ns)
   * - platform's clock figure
     - +0.153
     - 0.047
     - 0.433
   * - Metal2
     - +0.259
     - 0.051
     - 0.468
   * - Metal3
     - +0.149
     - 0.045
     - 0.499
   * - Metal4
     - -0.034
     - 0.049
     - 0.541
   * - Metal5
     - -0.275
     - 0.053
     - 0.495

Routed skew was 0.544 ns. With Metal4, the SRAM pins' offsets from their
input registers came within 0.03 ns of the routed ones (quat_even -0.113
against -0.133 ns, trans_even -0.118 against -0.142 ns, points_lo B_CLK
-0.135 against -0.127 ns), where the platform's figure had read -0.026 and
-0.034 ns for the first two. The flow now estimates clock wires as Metal4
(``corner_wire_rc``, commit 4499735).

Full run r5 (clean clone at 3e2b643, 8 threads)
-----------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``. The clock report on
the routed block passed insertion (2.661 ns), skew (0.555 ns) and every
port register; it failed the window (0.080 ns) and two SRAM pins
(quat_even A_CLK 0.112 ns and trans_even A_CLK 0.120 ns from their input
registers), both balanced on the platform's clock estimate. Sign-off's
clocks check passed (port skew within 0.5 ns), and so did electrical: the
ECO buffered 15 SRAM pins in its first round. Setup did not close:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS (ns)
     - Hold (ns)
   * - routed, extracted
     - -0.825 / -10.203
     - -0.025
   * - ECO round 1
     - -0.297 / -3.589
     - +0.012
   * - ECO round 2
     - -0.358 / -3.915
     - +0.051
   * - ECO round 3
     - -0.354 / -4.066
     - +0.051

Sign-off read -0.35411 ns on 15 endpoints, u_integrator/offset_select[7]
to u_integrator/result[28]. The clock side of that path::

    u_integrator/offset_select[7]$_DFF_PN0_/CLK          2.508 (launch, ungated)
    u_integrator/result[28]$_DFF_P_/CLK           9.126 - 7.143 = 1.983 (capture, behind u_result_gate)

The balanced tree clocked the result registers 0.5 ns before the ungated
registers that launch into them, while paths from the result registers
had 1.37 ns to spare on the tree's estimates; in r3 the capture had been
0.1 ns later than the launch. Sizing could not make up 0.5 ns on a path of
thirty gates, so the third round ended where the second had.

Useful skew at the clock gates (trial c4)
-----------------------------------------

Commit 4499735 pads a gate whose registers end paths with under 0.3 ns of
setup slack by half the difference between its launch and capture slack,
by at most 0.5 ns, and to no more than 0.2 ns past the latest arrival that
no chain can lower or 0.5 ns past the earliest register. On r5's placed
block, with clock wires estimated as Metal4:

.. list-table::
   :header-rows: 1

   * - After the tree (estimates)
     - 3e2b643 (r5, c3)
     - 4499735, before the pads
     - c4
   * - Registers' arrivals (ns)
     - 2.306 to 2.741 (platform's clock figure)
     - 1.961 to 2.397 (Metal4)
     - 1.941 to 2.476 (Metal4)
   * - Setup before repair (ns)
     - -0.513
     - -0.512
     - -0.147
   * - Clock report misses
     - 2 (c3: insertion 2.717 ns, window 0.068 ns)
     -
     - 0 (insertion 2.476 ns, skew 0.534 ns)

c4 was run with a limit of 0.55 ns past the earliest register, and gave the
result gate 0.4 ns. Commit 4499735 keeps 0.5 ns for margin against the
routed clock (the standard deviation above is 0.05 ns), which gives the
result gate 0.3 ns (setup before repair -0.236 ns in r6), the integrator's
pipeline gate 0.1 ns and one gate of the pose ring 0.2 ns.

Full run r6 (clean clone at 4499735, 8 threads)
-----------------------------------------------

The clock tree with clock wires estimated as Metal4 and useful skew
(12 pads from the balancing; the result gate 0.3 ns, the integrator's
pipeline gate 0.1 ns and the north copy of the pose ring's odd stamp gate
0.2 ns from useful skew). After the tree: setup -0.236 ns before repair,
+0.055 ns after, hold +0.042 ns. The ECO's rounds:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS (ns)
     - Hold (ns)
   * - global route, after repair
     - -0.464 / -3.007
     - -0.133
   * - routed, extracted
     - -1.015 / -21.258
     - -0.028
   * - ECO round 1 (15 SRAM pins buffered)
     - -0.335 / -1.064
     - +0.031
   * - ECO round 2
     - -0.110 / -0.112
     - +0.050
   * - ECO round 3
     - -0.145 / -0.174
     - +0.051

The clock report on the routed block passed every figure but one:
insertion 2.578 ns, the window, every SRAM clock pin and every port
register pass; skew is 0.651 ns against 0.6 ns. The latest registers are
the single register behind the north copy of the odd stamp gate
(2.578 ns), padded by useful skew, and the translation and pose gates of
the integrator (2.51 to 2.56 ns), which the chain trimming left at
2.43 to 2.46 ns on the tree's estimates; the earliest are transform
matrix registers at 1.93 ns. On the tree's estimates the spread was
0.521 ns, so the routed clock spread 0.13 ns further than the Metal4
estimate foresaw, where in c1 the two had agreed within 3 ps.

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` took 144.6 minutes of
wall time (49 of them in the DRC deck), with other runs on the machine.
Sign-off read::

    SIGNOFF OPEN tridacna_dsk (not signed off): 27 passed; open: slack
    fail setup/func/slow_1p08V_125C: -0.14507 ns (at least 0),
      u_integrator/offset_select[7]$_DFF_PN0_/Q to u_integrator/result[9]$_DFF_P_/D;
      4 of 14272 endpoints miss, by 0.1737 ns in all

The ECO's last figure (-0.145 ns) matches. electrical and clocks pass
(port skew 0.154 ns, clock-pin slew 135.7 ps at typical), hold is
+0.051 ns at the fast corner, power 32.8 mW, IR drop 0.10% on VDD
(1.15 mV) and 0.09% on VSS (1.02 mV). Of the project's own checks only the
clock report fails, on skew alone; the floorplan and scan check, the
four-state run and the scan simulation with its bad-input test pass. Run
r6 is the best routed database of this closure: its one sign-off miss and
its one clock report miss stand in signoff/pending with their causes and
the attempts above. Commit a7df61a changes only how the clock-tree script
finds its gates; at 8 threads it writes a clock-tree database identical to
r6's, byte for byte.

Trial e4: placement estimates under the extraction in the ECO (not kept)
------------------------------------------------------------------------

Setup repair in the ECO times the nets that it makes without wire
(EST-0027), and its buffering fails on every net from the incremental
global route (RSZ-0075), so it can only size. With
``estimate_parasitics -placement`` after ``global_route -start_incremental``
and the extraction read over it, the new nets got Steiner estimates and
buffering worked, but repair then read the long nets that it touched as
their placement estimate: the round ended at +0.001 ns in the session,
after 5 resizes and one buffer, and at -0.573 ns (TNS -7.337 ns)
re-extracted, against -0.335 ns (TNS -1.064 ns) for the same round of r6.
Buffer removal also stopped on GRT-0703 (a route that reached no pin).
The trial was stopped after its first round and the ECO left as it was.
