final_signoff: routed block with the timing ECO, full sign-off run
===================================================================

``make signoff`` ran on a clean clone with ``NUM_CORES=8``. The clone was
made at commit e1dd2f8, which built synthesis through the route stage.
The ECO stage then failed three times and was mended in the repository
(see below); the clone was brought to each fix with ``git pull`` and
``make signoff`` was started again in it, and every time only the stages
whose inputs had changed were rebuilt: extraction and the ECO, then the
GDS, the views, the own checks and the sign-off command. Between e1dd2f8
and the last fix, fda7223, only the Makefile, ``flow/eco.tcl``,
``flow/extract.tcl`` and ``signoff/pending`` changed, so the earlier
stages' results stand for fda7223. The last start was
``make signoff SIGNOFF_ARGS=--record``, which wrote ``runs/signoff.csv``.

The ECO stage
-------------

A trial of the ECO on a copy of first_signoff's routed database showed that
extraction in the ECO's own session breaks its incremental detailed route
(``[ERROR DRT-1010] Unsupported non-orthogonal wire``); the same database
routed again without the extraction showed none. The extraction therefore
runs in ``flow/extract.tcl``, and the ECO reads its SPEF for both corners.
In this clone the ECO stage then stopped three times. First the SPEF was
not yet a prerequisite of the stage (``stamp: input build/flow/routed.spef
does not exist``). Next the router left 2 to 4 violations and spent over 40
minutes in ever larger stubborn tiles; it was stopped at iteration 53 and
is now limited to 20 iterations. Then the legality check failed::

    [WARNING DPL-0005] Overlap check failed (24).
     u_transform/_08466_ (sg13g2_inv_1) overlaps u_integrator/place19207 (sg13g2_buf_2)
    [ERROR DPL-0033] detailed placement checks failed.

It had locked every cell that existed before the repair in place, resized
ones too, so a cell sized up overlapped its neighbour; those overlaps were
also what the router could not clear. Resized cells now move with the new
ones. The last version read, on the extracted wires at nominal RC::

    tns max -20.282
    wns max -1.965
    worst slack min -0.293

then repaired 42 nets for slew and capacitance (14 cells resized, 10
buffers), resized 24 cells for setup and added 70 hold buffers, routed 254
touched nets again without violations, added 11 antenna diodes in one more
round, and ended at::

    tns max 0.000
    wns max 0.000
    worst slack max 0.004
    worst slack min -0.007
    Design area 1629460 um^2 64% utilization.

The route stage before it had ended at -0.950 ns (TNS -7.1 ns) and hold
-0.166 ns on one corner's extraction, without router violations.

Sign-off
--------

The verdict was ``SIGNOFF FAIL``, 24 checks passing. Two failures had no
pending row at that commit and have one now, so the same results read as
open. The kit's DRC deck took 2,634 s and found nothing (it notes that the
density rules were not checked; the block has no metal fill). The
figures::

    figures: synth_cells=41640 die_area_um2=2.7338e+06 core_area_um2=2.5603e+06
      cell_area_um2=9.225e+05 wire_length_um=3.0868e+06 power_mw=32.448
      period_ns=7.143 setup_slack_ns=-0.65176 hold_slack_ns=-0.063933
      throughput_ratio=0.99833
    SIGNOFF FAIL tridacna_dsk (not signed off): 24 passed; failed: rtl, electrical;
      open: slack, clocks

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, macros, grid, routing, antenna, drc, lvs, parasitics
     - pass
   * - design, size, bench, coverage, mutants, gatesim (24 runs on the
       synthesized and final netlists), structure, crossings, equiv
     - pass
   * - corners, sdc, constrained, exceptions, goals, power, ir
     - pass; 32.4 mW on the workload, IR drop 0.09% (VDD) and 0.10% (VSS)
   * - slack (open)
     - ``setup/func/slow_1p08V_125C: -0.65176 ns ...
       u_integrator/result[37]$_DFF_P_/Q to
       u_integrator/g_quaternion[1].pose_value[0]$_DFF_P_/D; 53 of 14206
       endpoints miss, by 7.88 ns in all``; hold -0.064 ns at the slow
       corner (3 endpoints, ``u_transform/round_total[12]`` to
       ``u_pose_ring/trans_odd_q[45]/SCD``) and -0.0007 ns at the fast one
   * - clocks (open)
     - ``slew/func/typ_1p20V_25C: 392.25 ps (at most 150),
       u_integrator/g_quaternion[1].attitude_value[7]$_DFF_PN0_/CLK; 56 of
       6799 pins over``
   * - electrical (fail, now pending)
     - ``slew/func/slow_1p08V_125C: 52 pins over; worst
       u_integrator/_16272_/B1 3.416 ns (at most 2.507)``;
       ``capacitance: 17 pins over; worst u_transform/alpha[6]$_DFF_P_/Q
       438.8 fF (at most 300)``
   * - rtl (fail, now pending)
     - ``registers: 101 of 6862 registers' next states differ from the RTL:
       u_transform.g_multiplier[0].multiplicand[0] ...``, with 24 RTL
       registers without a partner (constant bits that synthesis removed,
       such as ``u_integrator.rows_sum[65:62]``). Not analysed; every bench
       run passes on both netlists, and equivalence of the final netlist to
       the synthesized one is proved.
   * - record
     - written, 16 figures, not compared

With the pending rows of commit 203ac27 pulled into the clone, ``make
signoff`` ran again. No stage was rebuilt; the own checks and the sign-off
command ran on the same build, and the figures came out the same::

    PASS  drc          3 of 3 items passed, 2941 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN tridacna_dsk (not signed off): 25 passed; open: rtl, slack, clocks, electrical
    make signoff: failed: clock-report-final scan-sim-bad

The two own checks that fail are the clock report (skew, bracket window,
SRAM clock pins against their capture registers) and the scan simulation's
bad-input test, both listed in the pending items.

Compared with first_signoff, setup went from -2.227 to -0.652 ns (205 to
53 endpoints), hold from -0.571 to -0.064 ns, slew misses from 81 to 52
pins, and the name clash, the gate-level failures and the scan
simulation's build failure are gone.

The project's own checks on the routed database:

- clock report: insertion delay 2.482 ns (limit 2.7), port registers within
  0.247 ns of the mean (0.3), every SRAM clock pin within 0.093 ns of the
  registers that launch its inputs; skew 0.774 ns (0.6), the bracket
  window's local skew 0.106 ns (0.05) and six SRAM clock pins 0.19 to
  0.73 ns after their earliest capture register (0.1) fail;
- floorplan and scan check on the placed database: every target met
  (53.0% starting utilization, 59.9% after placement);
- four-state run: passed;
- scan shift simulation of the routed netlist: 8 chains of 901 or 902
  core_clk flops and 487 ring_clk flops passed in 53 s; its bad-input test
  could not damage chain 3, whose first links now hold hold-repair buffers,
  and failed.

Setup misses where the write-back register drives the integrator's pose
registers, which the placer put by the SRAMs in band A, 53 endpoints at
most 0.652 ns short at the slow corner with maximum RC. The ECO's own
timing, at nominal RC, read it as met, so the ECO needs a margin of about
0.7 ns there or the sign-off's SPEF. The slew and capacitance misses lie
on the same long nets between the bands. Not tried: keeping the
integrator out of band A (the placer diverged with a region on it, GPL-0305
and GPL-0307), and a setup margin in the ECO.
