release_1_0: the release run
============================

The run
-------

``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` ran once on a clean
clone at commit eb5d96c, with an empty HOME, from synthesis to the sign-off
command (run r3 of runs/closure.rst). Between eb5d96c and the commit that
lands this record only the records, the README and ``signoff/pending``
changed; every input of the build is the same (a later ECO change was
tried and taken back, see closure). Wall time at 6 threads: 97.6 minutes,
41.7 of them in the DRC deck.

Verdict
-------

::

    SIGNOFF OPEN tridacna_dsk (not signed off): 25 passed; open: slack, clocks, electrical;
      not applicable: lock, frozen, rebuilt, levels, faults, record
    make signoff: failed: clock-report-final

Since the verdict is not SIGNOFF PASS, ``signoff run --release`` was not
run. ``lock`` was not applicable: the sign-off command found no lock beside
the clone to compare the project's copy with.

Checks that passed: design, size, structure, antenna, bench (16 items),
crossings, equiv, placement, parasitics, grid, corners, coverage, rtl (6
items), macros, routing, power, constrained, exceptions, sdc, gatesim (24
runs on the routed netlist), ir, lvs, mutants, drc (kit's deck; density
not checked, no fill) and goals.

Figures written by ``--record`` (``runs/signoff.csv``)::

    bench_point_cycles=15565 bench_point_bound=15591 synth_cells=42326
    die_area_um2=2.7338e+06 core_area_um2=2.5603e+06 cell_area_um2=9.4799e+05
    wire_length_um=3.3039e+06 power_mw=33.412 period_ns=7.143
    setup_slack_ns=-0.013173 hold_slack_ns=0.017887 timed_endpoints=31730
    exceptions=10 excepted_endpoints=3992 max_delays_ns=7 throughput_ratio=0.99833

The ECO's last figures (second round, on its own extraction at both
corners) beside sign-off's:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO
     - Sign-off
   * - setup, slow corner
     - -0.013 ns, TNS -0.020 ns
     - -0.013173 ns, 2 of 14,272 endpoints, 0.01976 ns in all
   * - hold
     - +0.048 ns (both corners loaded)
     - +0.017887 ns

Setup agrees within 1 ps. Hold differs by 30 ps: the ECO reads both
corners in one session, sign-off one corner at a time; both are met.

Own checks
----------

- floorplan and scan check on the placed block: every target met
  (utilization 60.6%, starting utilization 53.2%, 6,854 scan flops on
  eight chains);
- four-state run: FOURSTATE PASS;
- scan shift simulation on the routed netlist: 8 of 8 chains pass; its
  bad-input test cut chain 3 after its second flop (through the hold
  buffers) and the simulation rejected it (459 of 974 bits wrong);
- clock report on the routed block: 7 FAIL (below).

What stayed open
----------------

Each item stands in ``signoff/pending`` with its figure and cause:

- slack: setup -0.013 ns on 2 endpoints in the integrator
  (u_integrator/g_vector[0].position_value[3] to u_integrator/result[28]);
- electrical: slew at six A_ADDR pins of trans_even (0.71 to 0.79 ns
  against the SRAM's 0.595 ns at the slow corner, 0.54 ns against 0.476 at
  typical, 0.40 against 0.38 at fast), and trans_even A_DOUT[5] at 64.33 fF
  against 64 fF;
- clocks: port skew 0.509 ns against 0.5 ns on
  u_integrator/g_quaternion[0].attitude_value[7];
- clock report: insertion 3.318 ns against 2.7, skew 0.919 ns against 0.6,
  bracket window 0.225 ns against 0.05, four SRAM clock pins over 0.1 ns.

The block is not signed off. The release goes out from this routed
database. The hand-off views were built by this run (``make views`` is part
of ``make signoff``); the hand-off trial (runs/handoff_trial.rst) and the
measured figures in the integration notes come from the earlier block of
final_signoff and were not run again on this one.
