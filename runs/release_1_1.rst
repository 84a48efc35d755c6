release_1_1: the release run
============================

Run r7: the first full run of the new integrator
------------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran on a clean clone at
commit 61149f2 (the integrator's offset register and synthesis, the tree
without useful skew; runs/closure_cause.rst). Wall time at 8 threads:
133.1 minutes, 54 of them in the DRC deck, with other runs on the machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS (ns)
     - Hold (ns)
   * - global route, after repair
     - -0.070 / -0.449
     - -0.175
   * - routed, extracted
     - -0.068 / -0.068
     - -0.015
   * - ECO round 1
     - -0.050 / -0.050 (re-extracted)
     - -0.010
   * - ECO round 2
     - 0.000 / 0.000 (re-extracted)
     - +0.050
   * - sign-off
     - +0.075
     - +0.025

Setup repair in the ECO needed one resized gate; of the buffering moves,
repair_design reported one failure (RSZ-0075, makeBufferedNet on
``u_transform/_07175_/Y``). Sign-off passed every check that it ran but
one: ``slack`` failed only on its own item for the pending row
``tridacna_dsk:slack``, under which nothing failed any more::

    fail pending/*: nothing fails under the pending row tridacna_dsk:slack: remove the row
    SIGNOFF FAIL tridacna_dsk (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The clock report on the final database failed three figures::

    FAIL core_clk skew                                  0.624 ns (limit 0.6)
    FAIL u_pose_ring/quat_odd/macro/A_CLK to its input registers (138)   0.180 ns (limit 0.1)
    FAIL u_pose_ring/trans_odd/macro/A_CLK to its input registers (137)   0.179 ns (limit 0.1)

Only this report reads the extraction on the final database; on the
routed database it reads placement estimates, which is why trial t1
passed it there. On the extraction, the registers spread from 1.871 to
2.495 ns against 1.882 to 2.349 ns on the tree's estimates. The latest was
a single stamp register, ``u_pose_ring/sr_even_data[42]``, behind the north
copy of the stamp gate (2.495 ns against 2.349 ns estimated), and the
capture registers of the odd quaternion and translation SRAMs followed at
2.44 to 2.45 ns (about 2.28 ns estimated). The two SRAM clock pins and the
stamp gate all hung on ``delaynet_9_core_clk``, the end of a chain of five
of the builder's delay buffers, 2.324 ns at its driver.

The fix is the clock ECO (``flow/clock_eco.tcl``, specification, Clock
distribution), run between the second and the last timing round. On r7's
eco2 database, at 4 threads, it moved the two SRAM pins and the stamp gate
to ``delaynet_8_core_clk`` and the odd transform gate one buffer up its
chain, took out ``delaybuf_9_core_clk``, and routed the changed nets again
with no violation left. The last timing round then found nothing to
repair, and the clock report on that final database passed every figure:
insertion 2.383 ns, skew 0.512 ns, bracket window 0.046 ns, the odd SRAM
pins 0.085 and 0.076 ns from their input registers.

Run r8: the release run
-----------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran once on a clean
clone at commit 322bbb9, with the lock beside it, from synthesis to the
sign-off command. Between 322bbb9 and the commit that lands this record
only the records, the README, the integration notes and the hand-off
record changed. Wall time at 8 threads: 116.8 minutes, about 34 of them in
the DRC deck, with other runs on the machine. Up to the second ECO round
r8 repeated r7 to the last digit. The clock ECO made the same moves as on
r7's eco2 database (above), and the last timing round found nothing to
repair::

    clock eco: registers at 1.871 to 2.383 ns after routing
    eco: 0 SRAM pins over their limits buffered
    eco: 0 nets routed again

Sign-off read::

    SIGNOFF PASS tridacna_dsk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: every check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO's last reading
     - Sign-off
   * - setup, slow corner (ns)
     - 0.000 (worst +0.075 after repair)
     - +0.075 (``u_integrator/rows_sum[26]``)
   * - hold (ns)
     - +0.050
     - +0.024 (fast corner, ``u_integrator/sample[105]``)
   * - clock skew at the port registers (ns)
     -
     - 0.215 (limit 0.5)
   * - clock-pin slew, typical (ps)
     -
     - 145.9 (limit 150)
   * - power, workload (mW)
     -
     - 32.5
   * - IR drop
     -
     - 0.089% (1.07 mV)
   * - DRC
     - 0 router violations
     - 0 (kit's deck, density not checked)

Worst slack of each clock and mode from sign-off's timing (the endpoint's
clock from its clock pin; clock-gate enables and SRAM pins, all of
core_clk, were above these)::

    mode   corner  clock     setup    hold
    func   slow    core_clk  +0.075   +0.168
    func   slow    ring_clk  +6.014   +0.235
    func   fast    core_clk  +2.104   +0.024
    func   fast    ring_clk  +6.633   +0.053
    shift  slow    core_clk  +5.821   +0.168
    shift  slow    ring_clk  +6.014   +0.235
    shift  fast    core_clk  +6.582   +0.024
    shift  fast    ring_clk  +6.633   +0.053

The project's own checks all passed: the clock report on the final
database (insertion 2.383 ns, skew 0.512 ns, window 0.046 ns, port
registers 0.130 and 0.097 ns from the mean, every SRAM clock pin within
0.1 ns), the floorplan and scan check, the four-state run, and the scan
simulation of all eight chains with its bad-input run. The hand-off trial
(``make handoff-trial``) was run on r8's views; its figures are in
runs/handoff_trial.rst and the integration notes.

The worst setup endpoint is still in the integrator (its multiplier's
carry-save tree); the integrator's +0.6 ns at global route asked for in
runs/closure_cause.rst was not reached.

``signoff run signoff/tridacna_dsk.toml --release`` on the same build, at
12 threads, with its own output folder, read::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS tridacna_dsk: 30 passed; not applicable: frozen, rebuilt, levels, faults

Buffering in the ECO (RSZ-0075)
-------------------------------

Up to r6 setup repair on the routed block failed to buffer on every net it
tried (65 times in r6's first round, for example
``[WARNING RSZ-0075] makeBufferedNet failed for driver u_integrator/place19279/X``),
so the ECO could only resize. The cause, found on r6's routed block
repeated: on a routed block ``repair_timing`` builds its buffer trees from
the global router's routes, and in a new session ``global_route
-start_incremental`` leaves the router with no routes. It reads the stored
guides only through ``estimate_parasitics -global_routing`` (or
``grt::have_routes``), which ``flow/eco.tcl`` never called.
``rsz::rebuffer_net`` on three failing drivers failed with the routed or
global-route source, worked with placement parasitics, and worked without a
warning once the guides had been read. Two more faults showed once
buffering worked: the first buffer insertion stopped the session (SIGFPE
in ``dpl::Opendp::pointOffMacro``, called from
``Resizer::insertBufferPostProcess``) until ``check_placement`` had made
the detailed placer read the rows, and nets whose stored guides missed one
of their pins (EST-0026; 2, 26 and 28 nets in the three rounds) stopped
repair with RSZ-0074 unless they were held as they were.

A change to ``flow/eco.tcl`` with those three steps (``check_placement``,
``estimate_parasitics -global_routing`` before the SPEF is read, and the
incompletely routed nets set don't-touch until hold repair) was run on r6's
routed block at 4 threads, against the unchanged script on the same input:

.. list-table::
   :header-rows: 1

   * - Round
     - Re-extracted WNS / TNS (ns), unchanged
     - with the change
     - Setup buffers, unchanged / with the change
   * - 1
     - -0.335 / -1.064
     - -0.076 / -0.400
     - 0 / 5 (4 sg13g2_buf_8 kept)
   * - 2
     - -0.110 / -0.112
     - -0.123 / -0.703
     - 0 / 1
   * - 3
     - -0.145 / -0.174
     - 0.000 / 0.000
     - 0 / 0

Every round routed clean. The second round was worse with the change: its
slew and fanout repair, timed on global-route estimates that still read
lighter than the extraction, put a fanout buffer at the start of the worst
path. Sign-off, the clock report and the views were not run on that block.
The change was found after run r8 had started and is not part of release
1.1, whose ECO needed one resized gate and no buffer. It is the first step
for a block that needs buffering on its routed wires.
