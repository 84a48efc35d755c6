release_1_2: the release run of ECO 1
=====================================

Run r11
-------

Run r10, on a clean clone at commit a18c14e, was cut off during its
sign-off, and nothing of it was kept. Run r11 started ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean clone at commit ee6d1c5,
whose ECO script is r10's. Release 1.1's flow took 122 minutes at 8
threads to its final database, with other runs on the machine part of the
time, and its views 4 more. The ECO of that script then gave r9's block
again: setup -0.004 ns and hold +0.050 ns on the flow's extraction, 572
cells added, 378 removed, none resized or moved. Every own check passed on
both blocks, and on the ECO block the floorplan and scan check read
``check_floorplan: every target met``, which r9's block had failed.

When the sign-off of that run began, the sizing step of e18
(runs/eco1.rst) had been tried on that ECO block, so the sign-off was
stopped, the clone was moved to commit fbed83d, and ``make signoff`` ran
again. Its content stamps kept every stage of release 1.1, and the ECO and
all after it ran at fbed83d (the ECO took 41 minutes). The ECO's sign-off
then passed its slack check but failed on the pending row of the old miss,
which now matched nothing. Both sign-offs were stopped, the row was
removed (commit 4e265bd), the lock was placed beside the clone (the
stopped runs had found none and judged ``lock`` not applicable), and the
two sign-offs ran again by hand with make's commands, ``signoff run
signoff/tridacna_dsk.toml -j 7 --record`` and the same for
``signoff/tridacna_dsk_eco1.toml``, side by side.

They took 96.8 minutes. Their verdicts::

    SIGNOFF PASS tridacna_dsk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL tridacna_dsk_eco1 (not signed off): 28 passed; failed: routing, drc; not applicable: rebuilt, levels, faults, record

Release 1.1 repeated r8's figures (setup +0.074975 ns, hold +0.024489 ns,
power 32.51 mW, IR drop 0.089%). The ECO block with e18's step read setup
+0.055248 ns and hold +0.023784 ns, and its frozen check passed with
``cells_added`` 571, ``cells_removed`` 378, ``cells_resized`` 1 and
``cells_moved`` 0, but ``nets_rerouted`` 38,305 against 1,396 in r9. Its
failing items::

    fail rules/Min_Area/Metal2: 7248 in .../routing/violations.txt: _01_ at 64.800 99.960 um, _02_ at 56.160 91.980 um, _04_ at 61.920 89.040 um and 7245 more
    fail rules/Min_Area/Metal3: 1662 in .../routing/violations.txt: cfg_accel_bias[40] at 208.800 108.360 um, cfg_accel_bias[8] at 257.760 80.220 um, cfg_gravity[24] at 145.920 300.720 um and 1659 more
    fail rules/Min_Area/Metal4: 631 in .../routing/violations.txt: clknet_0_u_integrator/g_matrix[0].matrix_gate at 194.880 300.300 um, ...
    fail rules/Metal_Spacing/Metal2: 10 in .../routing/violations.txt: eco1_net_499 at 317.273 85.028 um, eco1_net_499 at 317.278 85.028 um, eco1_net_499 at 317.280 85.028 um and 7 more
    fail rule/M2.b: 4 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (317.38, 85.03) in tridacna_dsk, ...
    fail rule/M2.d: 43225 of 'Min. Metal2 area (µm²) = 0.144' at (906.72, 658.56) in tridacna_dsk, ...
    fail rule/M3.d: 7899 of 'Min. Metal3 area (µm²) = 0.144' at (1011.84, 1003.38) in tridacna_dsk, ...
    fail rule/M4.d: 2942 of 'Min. Metal4 area (µm²) = 0.144' at (1497.60, 1123.92) in tridacna_dsk, ...

runs/eco1.rst gives what is known of the cause. The step was taken out of
the ECO script again, so ``make`` builds r9's ECO block, whose own checks
passed in the first part of this run but whose sign-off was stopped there.
The last whole sign-off of that block is r9's below.

On the flow's extraction the ECO block with e18's step reads setup
+0.055 ns and hold +0.050 ns, against -0.004 ns and +0.050 ns for the
ECO block of ee6d1c5 and +0.075 ns and +0.050 ns for release 1.1. Its
script's figures are 572 cells added, 378 removed, 1 resized, 0 moved and
819 nets routed again.

The own checks of this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 block
     - ECO block of ee6d1c5
     - ECO block with e18's step
   * - clock report
     - all PASS (insertion 2.383 ns, skew 0.512 ns)
     - all PASS
     - all PASS (insertion 2.389 ns, skew 0.518 ns)
   * - floorplan and scan check
     - every target met (placed block)
     - every target met
     - every target met
   * - four-state run
     - FOURSTATE PASS
     - FOURSTATE PASS (patched copy)
     - FOURSTATE PASS (patched copy)
   * - scan shift simulation
     - 8 passed, 0 failed
     - 8 passed, 0 failed (chain 7 of 489 flops)
     - 8 passed, 0 failed (chain 7 of 489 flops)
   * - its bad-input run
     - rejected the damaged netlist
     - rejected the damaged netlist
     - rejected the damaged netlist
   * - port arrivals
     -
     - r9's figures exactly (scan_en 5.273 ns slow, 1.949 ns fast)
     - scan_en 5.275 ns and 1.949 ns; ring_clk latest register 1.128 ns
       against 1.142 ns

``signoff run --release`` and ``make handoff-trial`` were not run, since
the ECO block failed. ``runs/signoff.csv`` still holds r9's figures,
because r11's ECO block is one that ``make`` no longer builds.

Run r9
------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` started on a clean clone
at commit 2cc3800. While it rebuilt release 1.1's flow, the clone was moved
to commit b7e9d46, before the ECO stage began; the commits between change
only ``eco/functional_eco.tcl`` and documents, so every stage of release
1.1 had the same inputs at both commits, and everything from the ECO on
ran at b7e9d46. Wall time at 8 threads: 154.9 minutes, with development
runs and CI beside it on the machine part of the time.

The two sign-off verdicts::

    SIGNOFF PASS tridacna_dsk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL tridacna_dsk_eco1 (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

The one failing item::

    fail setup/func/slow_1p08V_125C: -0.004396 ns (at least 0), u_integrator/instruction[21]$_DFF_PN0_/Q to u_integrator/operand_a[18]$_SDFF_PN0_/D; 1 of 14340 endpoints miss, by 0.004396 ns in all

runs/eco1.rst gives its cause as far as it was found. Release 1.1's block
repeated run r8's figures (setup +0.074975 ns, hold +0.024489 ns, power
32.51 mW, IR drop 0.089%).

The frozen check on the ECO block passed its six items with the except list
of ``signoff/tridacna_dsk_eco1_frozen.toml``, and the goals passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - ECO script
   * - cells_added
     - 571 (goal at most 600)
     - 572
   * - cells_removed
     - 378
     - 378
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0 (goal 0)
     - 0
   * - nets_rerouted
     - 1,396
     - 817 released by the script

The ECO's last figures beside sign-off's, at the slow corner unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO script (flow extraction)
     - Sign-off
   * - setup
     - -0.004 ns
     - -0.004396 ns
   * - hold (fast)
     - +0.050 ns (with the flow's 0.05 ns margin counted in)
     - +0.021612 ns
   * - shift setup
     - not reported
     - +1.603788 ns
   * - power
     - not reported
     - 32.54 mW

The own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 block
     - ECO block
   * - clock report
     - all PASS (insertion 2.383 ns, skew 0.512 ns)
     - all PASS (insertion 2.388 ns, skew 0.517 ns)
   * - floorplan and scan check
     - every target met (placed block)
     - 8 targets failed: the SRAMs' status (see runs/eco1.rst)
   * - four-state run
     - FOURSTATE PASS
     - FOURSTATE PASS (patched copy)
   * - scan shift simulation
     - 8 passed, 0 failed
     - 8 passed, 0 failed (chain 7 of 489 flops)
   * - its bad-input run
     - rejected the damaged netlist
     - rejected the damaged netlist

``make signoff`` therefore ended ``make signoff: failed: eco-check-floorplan
signoff-eco1``. The ECO script's fix for the macros' status was run once
more on r8's block as e10 (8 threads): the same -0.004 ns, and
``check_floorplan: every target met``. The release run was not repeated
with it, and ``signoff run --release`` was not run, since items are open.

``make handoff-trial`` ran on the ECO block's views and this run's sign-off
(runs/handoff_trial.rst has the method): the view checks passed, and the
port slack of the wrapper trial is in its log; those figures were not
copied into runs/handoff_trial.rst.

``runs/signoff.csv`` holds both configurations' figures as ``--record``
wrote them in this run.
