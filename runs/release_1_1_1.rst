release_1_1_1: the release run of ECO 2
=======================================

Run r12
-------

Run r12 rebuilt release 1.1 on a new machine, with ``make route
NUM_CORES=8`` in a checkout whose flow, constraints and RTL are those of
commit 124a5b2 (no later commit touches them). The flow took 74 minutes to
its final database and read setup +0.075 ns and hold +0.050 ns on its own
extraction, r8's figures. ``make eco-route`` then ran ECO 2 on that
database (runs/eco2.rst), and ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` at commit 7906ebc built the views of both blocks,
ran every own check on both and started the two sign-offs side by side.

Release 1.1's sign-off took 57 minutes and repeated r8's figures::

    SIGNOFF PASS tridacna_dsk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.074975 ns (u_integrator/operand_b[13] to rows_sum[26]), hold
+0.024489 ns at the fast corner (imu_data[105] to u_integrator/sample[105]),
power 32.51 mW. ``runs/signoff.csv`` was rewritten with the same figures.

The ECO ran four times, since its first three blocks failed (runs/eco2.rst,
What failed on the way). The first had a combinational loop that the ECO
script's fanout step made, and its sign-off was stopped once structure,
equivalence, rtl and constrained had failed. The second, with the loop
mended (commit bab40be), failed the routing check on 7,451 minimum-area
faults of Metal2, 1,551 of Metal3, 589 of Metal4 and 7 Metal2 spacing
faults, in nets all over the block, while its other checks up to DRC
passed; that sign-off was stopped during DRC. The third, with the patched
netlist's database destroyed before routing, failed ``signoff run --only
routing,structure,equiv`` the same way, and the routing check's note gave
the cause: the script wrote the database after extracting it. The fourth
ran at commit 317936e.

The fourth ECO block passed routing, structure and equivalence on its own
first, and its views were built with ``make eco-views``. Its sign-off,
``signoff run signoff/tridacna_dsk_eco2.toml -j 12 --record`` (the command
of ``make signoff``, started by hand), took 48 minutes::

    SIGNOFF PASS tridacna_dsk_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.074976 ns and hold +0.023728 ns, 159 cells added, 1 removed, 0
resized and 0 moved with 318 nets routed again, power 32.52 mW, IR drop
0.089%, DRC, LVS and antennas clean (runs/eco2.rst). ``runs/signoff.csv``
holds both configurations' figures from this run; ECO 1's rows, from run
r9, were taken out. ``make handoff-trial`` then ran on the ECO block's
views (runs/handoff_trial.rst).

``signoff run signoff/tridacna_dsk_eco2.toml -j 12 --release`` on the same
block then read ``SIGNOFF PASS tridacna_dsk_eco2: 31 passed; not
applicable: rebuilt, levels, faults``, its record check comparing the
figures with ``runs/signoff.csv``. Its DRC left out the kit's extra rules
(``note: the kit's extra rules were not run: this is a release of over
10,000 cells``), which the full sign-off above ran and passed.

From the start of the flow to the last verdict the run took about five
hours of wall time, of which the failed ECO blocks and their stopped
sign-offs took two.

The own checks on both blocks, from ``make signoff`` (release 1.1, ECO
block of bab40be; the ECO block's checks ran again by hand on each later
block, with the same make targets):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 block
     - ECO block
   * - clock report
     - all PASS (insertion 2.383 ns, skew 0.512 ns, window 46 ps)
     - all PASS (the same figures)
   * - floorplan and scan check
     - every target met (placed block)
     - every target met
   * - four-state run
     - FOURSTATE PASS
     - FOURSTATE PASS (patched copy)
   * - point latency
     - 8, 7 and 7 cycles at ROW_LANES 1, 2 and 3; the faulty copy failed
     -
   * - scan shift simulation
     - 8 of 8 chains; the damaged netlist rejected
     - 8 of 8 chains; the damaged netlist rejected
   * - port arrivals
     -
     - 372 core_clk and 385 ring_clk port registers; scan_en 5.108 ns
       (slow) at its last scan flop
