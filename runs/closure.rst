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
