Runs
====

Each row is one run of the flow that decided something. Timing is OpenSTA at
the slow corner (slow_1p08V_125C) with 5% derates and 0.2 ns setup
uncertainty. Up to legal placement it uses placement parasitics, ideal
clocks and the sign-off SDC of the mode named. From the clock tree on it
uses propagated clocks and the flow SDC, with the parasitics of the stage
named. Overflow comes from a global route that is not kept
(``make congestion``) or from the route stage's own.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `pdn_metal5 <pdn_metal5.rst>`_
     - stand-ins for the units not yet written
     - power grid failed (PDN-0179)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - `channel_blockages <channel_blockages.rst>`_
     - stand-ins for the units not yet written
     - legal placement failed (DPL-0036)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - `row_lanes_3 <row_lanes_3.rst>`_
     - ROW_LANES = 3, before commit ac2dbe4
     - legal placement failed (DPL-0036)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 1,066,796 cells, 706,955 macros (74.8%)
   * - `first_placement <first_placement.rst>`_
     - ac2dbe4, ROW_LANES = 1
     - legal placement
     - -5.890 (func)
     - -237.806 (func)
     - -0.524
     - 462
     - not run
     - 829,177 cells, 706,955 macros (64.8%)
   * - `place_repair <place_repair.rst>`_
     - 1a9d415 with the transform generator's rework uncommitted
     - legal placement with setup repair
     - -0.013 (func)
     - -0.013 (func)
     - -0.389 (ideal clocks)
     - not routed
     - not run
     - 1,546,086 with macros (65%)
   * - `clock_tree <clock_tree.rst>`_
     - as place_repair
     - clock tree with setup and hold repair
     - -0.584 (flow SDC)
     - -5.431 (flow SDC)
     - 0.081
     - not routed
     - not run
     - 1,642,485 with macros (69%)
   * - `route_global <route_global.rst>`_
     - as place_repair
     - global route, stopped before detailed routing
     - -1.048 (flow SDC, global route)
     - -14.6 (flow SDC, global route)
     - 0.051
     - 0, and 272 after repair
     - not run
     - not measured
   * - `clock_trunk <clock_trunk.rst>`_
     - efec72f (frozen outline, before the write-back register)
     - clock tree with setup and hold repair; global route
     - -0.024 (flow SDC); -1.687 at global route after repair
     - not recorded; -137 at global route
     - 0.031; -0.386 at global route
     - 0
     - not run
     - 1,621,342 with macros (63%)
   * - `first_signoff <first_signoff.rst>`_
     - 5a70469 (frozen RTL)
     - routed, GDS, views, full sign-off run
     - -2.227 (sign-off, slow corner)
     - 128.4 over 205 endpoints (sign-off)
     - -0.571 slow, -0.146 fast (sign-off)
     - 0
     - 0 (kit's deck)
     - 1,633,166 with macros (64%)
   * - `final_signoff <final_signoff.rst>`_
     - fda7223 (frozen RTL 5a70469, with the timing ECO)
     - routed with ECO, GDS, views, full sign-off run
     - -0.652 (sign-off, slow corner)
     - 7.88 over 53 endpoints (sign-off)
     - -0.064 slow, -0.0007 fast (sign-off)
     - 0
     - 0 (kit's deck)
     - 1,629,460 with macros (64%)
   * - `handoff_trial <handoff_trial.rst>`_
     - final_signoff's block (c843019)
     - views rebuilt, block timed through its models in a wrapper
     - port slack only, in the record
     - not timed
     - port slack only, in the record
     - not routed
     - not run
     - 2,733,750 outline
   * - `rtl_check <rtl_check.rst>`_
     - frozen RTL 5a70469, synthesized by ``flow/synth.tcl``
     - routed, before the timing ECO
     - -0.292 (route stage, extracted)
     - -5.298 (route stage, extracted)
     - -0.843 (route stage, extracted)
     - 0
     - not run (router: 0 violations)
     - 1,637,806 with macros (64%)
   * - `closure <closure.rst>`_ (r1)
     - frozen RTL 5a70469, synthesized by ``flow/synth.tcl``; flow b301368 to eb5d96c
     - routed, ECO in one and two rounds
     - -0.160 (after the second ECO round, extracted)
     - -0.964 (same)
     - +0.049 (same)
     - 0 (1,727 at 264995b)
     - not run (router: 0 violations)
     - 1,654,965 with macros (65%)
   * - `closure <closure.rst>`_ (r2)
     - as r1; flow d92d9eb, clean clone, 6 threads
     - routed, one-round ECO, full sign-off (SIGNOFF OPEN)
     - -0.747 (sign-off; ECO -0.747)
     - -11.59 over 24 endpoints (sign-off)
     - +0.023 (sign-off and ECO)
     - 0
     - 0 (kit's deck)
     - 1,653,950 with macros (65%)
   * - `release_1_0 <release_1_0.rst>`_ (r3 of closure)
     - as r1; flow eb5d96c, clean clone, 6 threads
     - routed, two ECO rounds, full sign-off (SIGNOFF OPEN)
     - -0.013 (sign-off; ECO -0.013)
     - -0.020 over 2 endpoints (sign-off)
     - +0.018 (sign-off)
     - 0
     - 0 (kit's deck)
     - 1,654,950 with macros (65%)
   * - `closure <closure.rst>`_ (r5)
     - as r1; flow 3e2b643, clean clone, 8 threads
     - routed, three ECO rounds, full sign-off (SIGNOFF FAIL: the clocks and electrical checks passed under pending rows)
     - -0.354 (sign-off; ECO -0.354)
     - -4.066 over 15 endpoints (sign-off)
     - +0.051 (sign-off and ECO)
     - 0
     - 0 (kit's deck)
     - 1,652,613 with macros (65%)
   * - `closure <closure.rst>`_ (r6)
     - as r1; flow 4499735, clean clone, 8 threads
     - routed, three ECO rounds, full sign-off (SIGNOFF OPEN: slack only)
     - -0.145 (sign-off; ECO -0.145)
     - -0.174 over 4 endpoints (sign-off)
     - +0.051 (sign-off and ECO)
     - 0
     - 0 (kit's deck)
     - 1,650,079 with macros (64%)
   * - `closure_cause <closure_cause.rst>`_ (r6 repeated)
     - as r1; flow ac0127a, clean clone, 8 threads
     - routed, extracted, no ECO
     - -1.015 (routed, extracted; global route -0.464)
     - -21.258
     - -0.028
     - 0
     - 0 (router)
     - not read
   * - `closure_cause <closure_cause.rst>`_ (t1)
     - offset register in the integrator's post stage; integrator without the generic ABC pass; tree without useful skew; 6 threads
     - routed, extracted, no ECO
     - -0.068 (routed, extracted; global route -0.070)
     - -0.121
     - -0.014
     - 0
     - 0 (router)
     - 1,663,596 with macros (65%)
   * - `closure_cause <closure_cause.rst>`_ (t4)
     - as t1; clock on Metal4 and Metal5 with double spacing, from t1's clock-tree database, 5 threads
     - routed, extracted, no ECO (not kept)
     - -0.346 (routed, extracted; global route -0.069)
     - -0.527
     - -0.020
     - 0
     - 0 (router)
     - 1,661,433 with macros (65%)
   * - `release_1_1 <release_1_1.rst>`_ (r7)
     - as t1; flow 61149f2, clean clone, 8 threads
     - routed, three ECO rounds, full sign-off (SIGNOFF FAIL: only the stale pending row of slack); clock report 3 FAIL
     - +0.075 (sign-off; ECO 0.000)
     - 0
     - +0.025 (sign-off; ECO +0.050)
     - 0
     - 0 (kit's deck)
     - 1,666,981 with macros (65%)
   * - `release_1_1 <release_1_1.rst>`_ (r8)
     - as t1; flow 322bbb9 with the clock ECO, clean clone, 8 threads
     - routed, three ECO rounds and the clock ECO, full sign-off (SIGNOFF PASS)
     - +0.075 (sign-off; ECO 0.000)
     - 0
     - +0.024 (sign-off; ECO +0.050)
     - 0
     - 0 (kit's deck)
     - 1,666,936 with macros (65%)

   * - `eco1 <eco1.rst>`_ (e1 to e10)
     - ECO 1 patch on release 1.1's final database; 8 or 4 threads
     - functional ECO, routed and extracted; e8 and e10 as the release
     - -0.522 (e1), -0.249 (e3), -0.368 (e6), -0.004 (e8, e10)
     - -0.79 (e1), -0.004 (e8)
     - +0.050
     - 0
     - 0 (router); sign-off DRC not run
     - 571 to 576 cells added, 378 removed
   * - `eco1 <eco1.rst>`_ (e11 to e17)
     - as e10, with the new wires that couple onto the integrator path
       spaced or routed again beside blockages; 8 or 7 threads
     - e11, e16 and e17 stopped in detailed routing; the others routed
       and extracted
     - -0.005 (e12), -0.004 (e13, second round), -0.011 (e14), -0.015 (e15)
     - -0.005 (e12), -0.011 (e14), -0.015 (e15)
     - +0.050
     - 0
     - 0 (router) where routed; sign-off not run
     - 572 cells added, 378 removed
   * - `release_1_2 <release_1_2.rst>`_ (r9)
     - release 1.1 rebuilt, then ECO 1; clean clone at 2cc3800 moved to b7e9d46 before the ECO, 8 threads
     - both blocks routed, full sign-off: release 1.1 SIGNOFF PASS, ECO block SIGNOFF FAIL (slack)
     - -0.004 (sign-off, ECO block); +0.075 (release 1.1)
     - -0.004
     - +0.022 (sign-off, fast)
     - 0
     - 0 (kit's deck)
     - 1,668,217 with macros (65.2%)
   * - `eco1 <eco1.rst>`_ (e18)
     - as r9's ECO, with a start buffer of the failing path sized up in
       place after the repair rounds (in r11, 8 threads) or inside the
       first round (e19, 6 threads)
     - routed and extracted; sign-off's routing check failed on both
     - +0.055 (flow), +0.055 (sign-off, r11)
     - 0
     - +0.050 (flow), +0.024 (sign-off, r11)
     - 0
     - 0 (router); 9,551 by sign-off's routing check, 54,070 by the kit's deck (r11)
     - 572 cells added, 378 removed, 1 resized
   * - `release_1_2 <release_1_2.rst>`_ (r11)
     - release 1.1 rebuilt, then ECO 1; clean clone at ee6d1c5, moved to fbed83d for the ECO with e18's step, 8 threads
     - both blocks routed, full sign-off: release 1.1 SIGNOFF PASS, ECO block with e18's step SIGNOFF FAIL (routing, drc)
     - +0.055 (sign-off, ECO block with e18's step); -0.004 (flow, ECO block of ee6d1c5); +0.075 (sign-off, release 1.1)
     - 0
     - +0.024 (sign-off, fast)
     - 0
     - 54,070 on the ECO block with e18's step, 0 on release 1.1 (kit's deck)
     - 961,264 of cells without macros, ECO block (sign-off)

   * - `eco2 <eco2.rst>`_ (r12)
     - release 1.1 with ECO 2 (eco/eco2), four ECO runs at 7 and 8 threads
     - routed and extracted; the first three blocks failed sign-off
       (a loop, then wires without their minimum-area patches), the fourth
       signed off
     - +0.075 (flow)
     - 0
     - +0.051 (flow)
     - 0
     - 0 (kit's deck, fourth block)
     - 161 cells added, 1 removed, 0 resized, 0 moved
   * - `release_1_1_1 <release_1_1_1.rst>`_ (r12)
     - release 1.1 rebuilt at the flow of 124a5b2, then ECO 2; 8 threads
     - both blocks routed, full sign-off: release 1.1 SIGNOFF PASS,
       fourth ECO block SIGNOFF PASS (30 passed)
     - +0.075 (sign-off, release 1.1); +0.075 (sign-off, ECO block)
     - 0
     - +0.024 (sign-off, release 1.1, fast); +0.024 (sign-off, ECO block, fast)
     - 0
     - 0 on release 1.1 (kit's deck); 0 (kit's deck, fourth block)
     - 959,980 of cells without macros, release 1.1 (sign-off)
   * - `sram_antenna <sram_antenna.rst>`_ (r13)
     - release 1.1 with antenna diodes at the SRAM pins, then ECO 2 with
       buffers beside its start drivers; 8 threads (sign-off at 5 and 14)
     - both blocks routed, full sign-off: release 1.1 SIGNOFF PASS (29
       passed), second ECO block SIGNOFF PASS (30 passed) and ``--release``
       SIGNOFF PASS (31 passed); the first ECO block missed setup at
       -0.040 ns (flow)
     - +0.065 (sign-off, release 1.1); +0.046 (sign-off, ECO block)
     - 0
     - +0.025 (sign-off, release 1.1, fast); +0.018 (sign-off, ECO block, fast)
     - 0
     - 0 on both (kit's deck); strict antenna check passed on both
     - 965,901 of cells without macros, release 1.1; 967,881, ECO block (sign-off)

The picture ``place.png`` shows the placed block of first_placement. It is
written by ``make congestion`` (``flow/image.tcl``) and copied here.
``layout_small.png``, the README's picture, shows the ECO 2 block of run
r13 (release 1.1.1), written from its final database by ``make
eco-picture`` (``flow/image.tcl`` at 2.876 um a pixel). ``signoff.csv``
holds the main figures of release 1.1 and of the ECO 2 block from run r13,
as ``signoff run --record`` wrote them.
