release_1_2: the release run of ECO 1
=====================================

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
