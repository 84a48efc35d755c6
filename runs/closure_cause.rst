closure_cause: the integrator's logic depth, the estimates and the routed clock
================================================================================

Run r6 (runs/closure.rst) ended sign-off with setup -0.145 ns on four
integrator endpoints and the clock report at 0.651 ns of skew. Every attempt
up to r6 had worked in the ECO and the clock tree. The runs below went to
the cause instead. All are at the slow corner with 5% derates and 0.2 ns of
setup uncertainty, "extracted" meaning the kit's rules with capacitance
times 1.12, as in runs/closure.rst.

Reference: run r6 repeated
--------------------------

A clean clone of ac0127a at 8 threads, taken to the routed and extracted
block, repeated r6 to the last digit: setup -0.464 ns (TNS -3.007 ns, hold
-0.133 ns) at global route after repair, and -1.015 ns (TNS -21.258 ns,
hold -0.028 ns) routed and extracted. The twenty worst routed endpoints
were all in the integrator, 18 of them ``result[*]``.

The integrator's post stage
---------------------------

The failing path ran from the post stage's offset select through an AND-OR
over ten 32-bit state registers and a 38-bit add into ``result``. A
zero-wire timing of the synthesized netlist (OpenSTA on ``synth.odb``, slow
corner, ideal clock) shows why it was slow before any wire::

    u_integrator/accumulator[31] -> u_integrator/result[35]    4.096 ns
      sg13g2_nand2_1 and sg13g2_nand2b_1 alternating, 38 gates: a carry chain

The flow maps adders to Kogge-Stone carry trees (``lcu_kogge_stone.v``),
but Yosys's generic ``abc`` pass, run on the whole design ahead of the
kit's mapping, rebuilt them. Yosys's longest path in the integrator alone
went from 30 cells after the adder mapping to 48 after that pass. Mapped
with the kit's Liberty and the flow's area script, the integrator alone
gave (zero wire):

.. list-table::
   :header-rows: 1

   * - Integrator synthesis
     - Area (um^2)
     - result path (ns)
     - accumulator path (ns)
   * - with the generic pass (flow as it was)
     - 152,111
     - 3.81
     - 4.40
   * - without it
     - 170,670
     - 2.65
     - 3.10
   * - with it, area script at -D 4500 or 3000
     - 152,111
     - 3.81
     - 4.40
   * - with it, the speed script
     - 170,361
     - 4.68
     - 4.94

The delay target of the area script changes nothing, and the speed script
does not undo the pass. ``flow/synth.tcl`` now leaves the integrator out of
the generic pass; the other units keep it, since leaving the pass out for
the whole block added 4,400 cells. The block went from 42,268 to 44,275
synthesized cells (standard-cell area about 657,300 to 679,400 um^2).

The offset AND-OR moved a cycle earlier into a register of its own
(specification, Integrator pipeline), so the post stage holds only the
rounding add. With both changes, on the whole synthesized block (zero wire):
result path 4.096 to 2.802 ns, accumulator path 4.699 to 3.096 ns, and the
worst register-to-register path of the integrator 4.96 to 3.31 ns (now the
multiplier's carry-save tree).

Trial t1: the new integrator with the tree of r6 less its useful skew
----------------------------------------------------------------------

Useful skew had been added for the post stage alone (r6), and it is what
took the routed skew to 0.651 ns, so it was taken out of ``flow/cts.tcl``.
t1 ran from synthesis to the extracted, routed block at 6 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - r6 repeated
     - t1
   * - after the tree, before repair (WNS)
     - -0.236
     - -0.204
   * - global route, before repair (WNS)
     - -1.243
     - -0.612
   * - global route, after repair (WNS / TNS / hold)
     - -0.464 / -3.007 / -0.133
     - -0.070 / -0.449 / -0.175
   * - routed, extracted (WNS / TNS / hold)
     - -1.015 / -21.258 / -0.028
     - -0.068 / -0.121 / -0.014

The routed block now reads within 2 ps of the global route's figure, where
r6 lost 0.55 ns between them. Against the tree's own estimates (placement
parasitics on the clock-tree database), the 6,409 core_clk register clock
pins arrived 5.0 ps later on average on the routed, extracted block (mean
absolute difference 30.3 ps, standard deviation 46 ps, from -70 to
+155 ps), but the late tail took their spread from 0.467 ns to 0.602 ns.
The clock report, which reads extraction only on the final database and
placement estimates on the others, passed on t1's routed database with
those estimates (skew 0.465 ns, insertion 2.363 ns); the tail showed only
in the release run (below and runs/release_1_1.rst).

The integrator is no longer the block's worst unit, but it still sits
among the worst: of t1's twenty worst routed endpoints, nine are
integrator registers (``rows_sum``, ``rows_carry`` and ``operand_a``, at
-0.068 to +0.29 ns), and at global route after repair its worst path is
-0.06 ns, short of the +0.6 ns asked of it. The paths left are the
multiplier's Booth rows and five carry-save levels (3.3 ns without wire,
6.6 ns with the wires of an array spread 500 um wide) and the operand
select from ten sources spread over about 350 x 400 um. A register inside
the carry-save tree, with the program's spacing lengthened by one step, is
the next change there; it was not made.

Global-route estimates against extraction
-----------------------------------------

On r6's routed block repeated, the global route's per-net estimates were
set beside the slow-corner extraction for every signal net over 200 um
(3,726 nets), and per-layer resistance and capacitance were fitted to the
extraction by least squares (a scratch script, not kept). Extracted over
estimated, nets over 200 um:

.. list-table::
   :header-rows: 1

   * - Figures
     - C median
     - C 90th percentile
     - C outside 10%
     - R median
     - R outside 10%
   * - platform's
     - 1.099
     - 1.975
     - 2,915
     - 1.127
     - 2,936
   * - fitted
     - 1.004
     - 1.294
     - 2,358
     - 0.990
     - 1,484

The fit brings the medians to within 1%, but per-layer constants cannot
bring long nets within 10% one by one: the extracted capacitance per routed
um of such nets ranges from 1.28e-4 to 2.11e-4 pF/um (10th to 90th
percentile), and the fitted capacitance is not even ordered by layer
height. With the fitted figures a fresh global route read -1.360 ns where
the extraction read -1.015 ns, so repair would have chased paths that the
extraction does not have. The fit was not adopted. The gap that it was
meant to close came from the integrator's long paths (above), and closed
with them in t1.

The routed clock
----------------

Routing the clock before the signals was tried with the global router's
own net list (``grt::add_net_to_route`` on the 1,807 clock nets): it routes
the clock alone (370,778 um, 97% of its usage on Metal2 and Metal3), but the other
nets could not then be added in the same session. Marking them for the
incremental route crashed the router in ``GlobalRouter::addDirtyNet``, and
a second ``global_route`` routed no net at all. Three trials from t1's
clock-tree database then tried the clock on its own layers, and a spacing
rule, routed with the signals:

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock layers and rule
     - Global route after repair (WNS / TNS / hold)
     - Detailed route
     - Routed, extracted (WNS)
     - Routed clock against the tree's estimate
   * - t1 (t2b repeated its global route)
     - Metal2 to Metal5, none
     - -0.070 / -0.449 / -0.175
     - 22 min, 6 threads
     - -0.068
     - +5 ps mean, 46 ps standard deviation
   * - t2a
     - Metal4, Metal5; double spacing on Metal2 to Metal5
     - stopped in repair: GRT-0228, edge usage 65535 in the incremental route
     -
     -
     -
   * - t2c
     - Metal4, Metal5; none
     - -0.069 / -0.313 / -0.033
     - not run
     -
     -
   * - t3
     - Metal4, Metal5; double spacing on Metal2 to Metal5, set after the global route
     - -0.069 / -0.313 / -0.033
     - 25,044 violations after the first pass (t1: 14,974); clean after 5 passes, still in its antenna round after 80 min, stopped
     -
     -
   * - t4
     - Metal4, Metal5; double spacing on Metal4 and Metal5, set after the global route
     - -0.069 / -0.313 / -0.033
     - about 45 min, 5 threads
     - -0.346
     - -90 ps mean, 31 ps standard deviation

The spacing rule made the routed clock steadier against its estimate (31
against 46 ps of spread) but 90 ps faster, because the tree is built on
Metal4 at normal spacing, and t4's clock report still passed (skew
0.461 ns, insertion 2.360 ns, window 0.048 ns). Its routed setup was
0.28 ns worse than at global route, and its detailed route took about twice
as long. The clock is therefore routed as before, with the signals and
without a rule; t1 meets the clock report and the 30 ps mean against the
estimate without one. Keeping the rule would need the tree's clock wire
estimate made for it first.

What remains open
-----------------

- The integrator's margin at global route (above): its worst path is near
  0 ns after repair, not +0.6 ns, and nine of the twenty worst routed
  endpoints of t1 are integrator registers.
- The ECO's buffering on the routed block (RSZ-0075) is recorded in the
  release record.
