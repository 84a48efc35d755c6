eco1: the functional ECO on release 1.1
========================================

ECO 1 makes release 1.2 from release 1.1's routed database. A CONTROL write
with bits 1 and 2 set is a SNAPSHOT with CLEAR, which zeroes the six event
counters in the cycle the core takes their snapshot, and the identifier
reads 0x44534B02 (Tridacna-DSK specification, Release 1.2: snapshot with
clear). rtl/ stays as release 1.1 has it. ``eco/rtl.patch`` changes only
``register_ring.sv`` in a copy under ``build/eco1/src``, the unchanged
``flow/synth.tcl`` synthesizes the copy (44,234 cells against release
1.1's 44,275; Yosys numbers its internal nets across modules, so ABC maps
some unchanged units differently), and ``eco/functional_eco.tcl`` changes
``build/flow/final.odb`` as ``make`` rebuilds it.

How the script works
--------------------

The registers whose next state the patch changes are named in the script
by their RTL names: the 96 counter bits (the clear), the six counter clock
gates (their enables open for the clear), ``snapshot_pending`` (a SNAPSHOT
during a snapshot with clear is absorbed), ``ring_out_data[0]`` to ``[2]``
(identifier bits and CONTROL bit 2), and the new flags ``snapshot_clear``
and ``snapshot_pending_clear``: 108 registers. A structural comparison of
the two synthesized netlists could not pick them, since it also flagged
1,912 registers of unchanged units. Sign-off's equivalence check compares
every register of the result with the patched netlist, so a register left
off the list would fail there.

Each register's fan-in cone, or enable cone for a clock gate, is copied
from the patched netlist. A cone stops at registers, found in the database
by name, and at input ports, read behind their port buffers. A synthesis
buffer is left out where the nets on both sides together stay within the
kit's fanout limit of 8. The gates of the old cones that nothing reads any
more are removed with the antenna diodes on their nets. The two new flops
are scan flops. Each joins chain 7 just ahead of the nearest ring_clk flop
and takes that flop's shift enable. No ring_clk leaf within 100 um drives
fewer than 8 sinks (the nearest with room is 226 um away), so each new
flop hangs on a copy of the nearest leaf buffer whose parent net has room
(design review ECO1-R4). A new load that would take a start net past 8
moves to a buffered net of the same signal.

Copied gates start at the register whose cone reached them, and the new
cells are legalized with every start cell locked. Repair works on the new
cells only: start cells are held (dont_touch), and start nets too while
repair may buffer. Start nets whose pins changed are timed on their
placement estimate in that first repair. The changed nets are routed
incrementally, and repair runs again on the extracted block, sizing new
gates only, until setup and hold are met, a round changes nothing, or
three rounds are spent.

Result in run r9
----------------

Run r9 is the ECO stage of the release run (runs/release_1_2.rst), at
8 threads, on release 1.1's final database as that run rebuilt it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO script
     - Sign-off frozen check
   * - registers changed
     - 108 (2 new)
     -
   * - gates copied
     - 554 (33 of them synthesis buffers kept for fanout)
     -
   * - cells added
     - 572
     - 571 (goal: at most 600)
   * - cells removed
     - 378 (377 synthesized gates and one placement buffer)
     - 378
   * - cells resized, moved
     - 0, 0
     - 0, 0 (goal: no start cell moved)
   * - nets routed again
     - 817
     - 1,396 (the router also rewired neighbours)
   * - chain 7
     - 489 flops (487 in release 1.1)
     -

The frozen check passed with its except list
(``signoff/tridacna_dsk_eco1_frozen.toml``, written by the script): the
two new flops and the two clock buffer copies under clock_tree, and the
378 removed cells under placement.

Timing of the paths through the new gates, on the flow's extraction of the
ECO block (``report_checks -through`` the copies' outputs):

.. list-table::
   :header-rows: 1

   * - Group
     - Worst endpoint
     - Slack (ns)
   * - core_clk setup
     - ``g_counter[1].u_counter_gate.gate/GATE``
     - +1.69
   * - ring_clk setup
     - ``snapshot_pending_clear/D``
     - +18.05
   * - between the clocks (7.0 ns bound)
     - ``g_counter[4].value[3]/D``
     - +1.60
   * - core_clk hold
     - ``g_counter[5].value[0]/D``
     - +0.25
   * - ring_clk hold
     - ``ring_out_data[2]/D``
     - +0.27

Before and after, on the flow's extraction: release 1.1 reads setup
+0.075 ns and hold +0.050 ns; the ECO block reads setup -0.004 ns and hold
+0.050 ns. Sign-off reads release 1.1 at +0.074975 ns setup and
+0.024489 ns hold, and the ECO block at -0.004396 ns setup::

    fail setup/func/slow_1p08V_125C: -0.004396 ns (at least 0), u_integrator/instruction[21]$_DFF_PN0_/Q to u_integrator/operand_a[18]$_SDFF_PN0_/D; 1 of 14340 endpoints miss, by 0.004396 ns in all

That path runs through no new gate: it is release 1.1's fanout chain of
placement buffers from ``instruction[21]`` in the integrator, beside the
register ring. In release 1.1 it is not among the five worst core_clk
endpoints of sign-off's report, the fifth of which reads +0.167 ns; on
the ECO block it reads -0.004 ns, and ``operand_a[6]`` of the same select
fell from +0.113 ns to +0.040 ns. The miss stands in ``signoff/pending``.
Its cause is found below (coupling onto the integrator's wires).

The ECO script of run r9 also left every start cell PLACED after its
legalizations, the eight SRAMs included, where release 1.1 has them FIRM,
so the floorplan check on the ECO block failed on the eight macro targets
(placement and orientation are unchanged). The script now gives every
start cell its own status back (commit f9a3897 and the commit after it; run e10 below).

Coupling onto the integrator's wires
------------------------------------

After run r9 the failing path was timed on both of r9's extractions (its
base block and its ECO block) with the flow's libraries and constraints.
The cells, pins and wire lengths of the path are the same in both. It lost
0.187 ns, 0.135 ns of it in placement buffer ``place21774`` and the buffer
after it, because ``place21774``'s output net ``net21773`` (246.5 um in
both blocks) went from 56.4 to 76.1 fF of load and from 0.363 to 0.486 ns
of slew. The
slow extraction of that net shows the cause::

    release 1.1:  total 31.8 fF, coupled 11.0 fF to 35 nets
    ECO block:    total 49.4 fF, coupled 30.9 fF to 36 nets
                  u_register_ring/snapshot_pending  11.4 fF
                  eco1_net_544                       8.5 fF

(SPEF figures before the slow corner's 1.12 scale.) Both are wires that
the ECO routed. ``snapshot_pending`` grew from 43 um to 371 um, since
CONTROL bit 2 now reads it at ``ring_out_data[2]``, 260 um to the west,
and its Metal5 run lies on the track next to ``net21773``'s (y = 81.48 um
against 81.06 um) for 102 um. The extraction counts coupling capacitance
as load, as sign-off's does, so a new wire on the next track slows a path
that the ECO did not touch. The same buffer tree selects every
``operand_a`` bit, and all of them lost 0.07 to 0.23 ns. The script now
lists every start endpoint that lost more than 20 ps; in e12 that was 135
endpoints, the worst the two above, and the ``sample`` registers at the
IMU port lost about 0.03 ns each with more than 0.26 ns left.

The attempts on this path ran the ECO script on release 1.1's database of
run r8 at 8 threads (e11 to e14), or a second script on an ECO block made
so (the probe at 4 threads, e15 to e17 at 7):

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - e11
     - a rule of double spacing (``create_ndr -spacing *2``) on every
       changed signal net
     - given before the incremental global route it stopped that route
       (``[ERROR GRT-0229] Vertical edge usage exceeds the maximum
       allowed``); given after it, detailed routing's first iteration
       stood at 5,852 violations after 8 minutes (863 without the rule)
       and made no progress in 10 more. Stopped.
   * - e12
     - the same rule only on the six new nets that couple 1 fF or more
       onto the failing path (found in the extraction), which were
       routed again
     - routed clean, but on the same tracks: ``snapshot_pending``
       coupled 12.8 fF before and 13.3 fF after, and setup stayed at
       -0.005 ns. The router held the rule only against wires it placed
       itself.
   * - e13
     - blockages on the tracks on both sides of every wire of 20 um or
       more of the failing path's start nets, for one route
     - no change: the router found 0 violations, because it checks only
       the nets that it routes.
   * - e14
     - the e13 blockages, with the coupling new nets of e12 routed again
       under them
     - worse: setup -0.011 ns after each of the three rounds. The router
       took ``snapshot_pending`` off its Metal5 run but routed
       ``eco1_net_544`` on Metal5 at y = 80.64 um from x = 284 to 360 um,
       inside a blockage (80.54 to 80.74 um), and its coupling stayed at
       8.5 fF. The blockages were not honoured by the detailed router in
       the ECO's session, which had routed once before they were made.
       Taken out of the script again.
   * - probe
     - e14's block in a new OpenROAD session: the same blockages beside
       ``net21773`` only, ``eco1_net_544`` routed again
     - the router kept out of the blockages: ``eco1_net_544`` ran on
       Metal5 at y = 80.22 um, two tracks from ``net21773``. A new session
       reads blockages that the ECO's session does not.
   * - e15
     - a second script in a session of its own after the ECO script, on
       e10's block: blockages beside the failing path's 14 start nets (58
       blockages), and the four new nets coupling onto them routed again;
       a second round on what then fails
     - routed clean, but the moved wires coupled onto the next critical
       paths: -0.030 ns after the first round, then -0.015 ns at
       ``operand_a[6]``, with ``rows_sum[26]`` (+0.075 ns in release 1.1's
       worst group) at +0.010 ns.
   * - e16
     - as e15, with blockages beside every start net on a path within
       0.15 ns of failing (56 nets, 338 blockages) and the 12 new nets
       coupling onto them routed again
     - detailed routing went from 520 violations to 34 by its fifth
       iteration, stayed at 34 for two more, and its eighth iteration
       took over 5 minutes for 30% of the block. Stopped.
   * - e17
     - as e16, with blockages only where a critical start net's wire
       passes within 10 um of a coupling new net's pins (66 blockages)
     - detailed routing went from 111 violations to 8 to 10 and still
       had 10 after its 20 iterations, so the route check stopped the
       script (``Error: coupling.tcl, 309 FLW-0043``). Its report lists
       shorts and spacing faults between blockages and start nets on
       Metal2 (``u_register_ring/staged[63]``,
       ``g_counter[5].value[7]``, ``u_integrator/_01401_``): a new
       session checks every wire, and those start wires could not leave
       the blocked tracks at their pins.

Runs e11 to e17 worked on the wires, and each move of a coupling wire
landed beside the next critical path or left the router unable to finish.
Run e18 worked on the cells instead. The coupling wires stay where the
router put them, and a start buffer of the same select tree is sized up in
place, so that it drives its load harder. A stronger cell is tried only
where it fits at the same origin in the free sites to its right, so no
start cell moves, and its nets are routed again. The step stood in the ECO
script at commit fbed83d, after the repair rounds, and ran in release run
r11 (runs/release_1_2.rst):

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - e18
     - each start gate on a failing path (not a register or clock cell)
       tried at every stronger size of its function that fits at its
       origin, on the extracted block, and the best kept, one cell at a
       time; the router's run skipped in a round that changes no net
     - one step: placement buffer ``u_integrator/place21756`` at
       (148.8, 529.2) um, which drives 8 loads of the select tree, from
       ``sg13g2_buf_1`` to ``sg13g2_buf_2``, setup -0.004 to +0.040 ns
       before its two nets were routed again, and +0.055 ns (hold
       +0.050 ns) on the extraction after. Sign-off's slack check passed,
       and its frozen check passed with 1 cell resized and 0 moved (on a
       probe block with only that change). Its routing check failed on 9,551 violations, and the kit's deck
       on 54,070 (M2.d, M3.d and M4.d minimum area, 4 of M2.b spacing);
       ``nets_rerouted`` read 38,305 (1,396 in r9).

The router was asked for 2 nets, read 100,000 guides, started its first
iteration at 440 violations and ended at 0 by its own count. Sign-off's
routing check, which reads the routed nets back into a new session,
found::

    fail rules/Min_Area/Metal2: 7248 ... _01_ at 64.800 99.960 um, _02_ at 56.160 91.980 um
    fail rules/Min_Area/Metal3: 1662 ... cfg_accel_bias[40] at 208.800 108.360 um
    fail rules/Min_Area/Metal4: 631 ... clknet_0_u_integrator/g_matrix[0].matrix_gate at 194.880 300.300 um
    fail rules/Metal_Spacing/Metal2: 10 ... eco1_net_499 at 317.273 85.028 um

The min-area faults lie on 5,545 nets, nearly all in the block's west
strip (x below 250 um, at every height), on wires that the ECO did not
touch, and the ECO block's ring_clk arrivals moved (latest register 1.128
ns against 1.142 ns), so that route rewired far more than its two nets.
e18 skipped the router's run in the repair round that changed nothing. In
e19 (6 threads) the step ran inside that round instead, before its route,
with that run kept. The router again started at 440 violations, and
sign-off's routing check (``--only routing``) found the same 9,551
faults, so the skipped run was not the cause. In r9 the session's last
route had nothing to route. Here it routed two nets, after one full route
and one antenna repair route in the same session, and it rewired 38,305
nets without their minimum-area patches, although its own count was 0.
The step was taken out of the script again, so ``make`` builds the block
of r9 once more. The next try is to route the resized cells' two nets
without a third route of the whole session, in a new session read from
the ECO's DEF, since one read from its database failed in the first form
of e18 (below).

What failed on the way
----------------------

The development runs e1 to e10 ran the script on run r8's final database,
which is release 1.1's (the rebuild at 1544d70 repeated it exactly).

* e1 stopped several times before it routed. A copied gate was connected
  to a held port net (``[ERROR ODB-0373] Attempt to connect iterm to
  dont_touch net pt_tdata[19]``), so ports are read behind their port
  buffers. Repair stopped after an estimate from the global routes had
  been read ahead of the netlist changes (``[ERROR EST-0104] inconsistent
  parasitics state``), so the extraction is read first and the global
  router started afterwards, as the base flow's timing ECO does; the ECO
  needed no buffering on routed nets. Slew repair tried to buffer a start
  net whose loads are held (``[WARNING ODB-1211] InsertBufferBeforeLoads:
  Load pin 'u_register_ring/apply_request$_DFFE_PN0P_/RESET_B' is
  dont_touch``, ``[ERROR RSZ-3006]``), so new loads on full start nets
  move elsewhere. Two faults of the script itself (a register-name pattern
  and a removal queue that held freed nets) were fixed on the way. The
  first whole run read setup -0.522 ns on the enables of counter gates 4
  and 2: the copied saturation compare, nine gates deep like release
  1.1's, had slews of 0.6 to 0.9 ns against 0.2 to 0.4 ns, because the
  copies, placed at the mean of their connections, had spread toward the
  event sources (arrival 8.77 ns against 5.04 ns in release 1.1).
* e2 added repair on the extraction with start nets held, and a pin swap
  stopped it (``[ERROR ODB-0373] Attempt to connect iterm to dont_touch
  net u_register_ring/g_counter\[4\].value\[11\]``).
* e3 held only start cells for setup repair. Repair read the worst enable
  at +0.073 ns after one resize and seven pin swaps, and the next
  extraction read -0.249 ns: repair times the nets that it changes on
  their global routes, which miss pins of the new nets (``[WARNING
  EST-0026] Missing route to pin eco1_cell_290/A in net
  eco1_net_276``). Sign-off on that block (without DRC, and without the
  bench, whose ECO cases were not there yet) passed equiv, rtl, frozen,
  crossings, clocks, LVS and IR drop, and failed fanout at one start buffer
  (``u_register_ring/place20558/X 9 (at most 8)``), where a new flop's
  reset had been given a buffer on a net already at 8.
* e4 was stopped for e5. e5 estimated from placement after the extraction
  in the repair rounds (``[ERROR EST-0104]`` again).
* e6 repaired to a margin of 0.5 ns in rounds: -0.519 ns, then -0.368 ns,
  then slew repair stopped on a partial global route (``[ERROR RSZ-0074]
  Failed to build tree from global routes for pin 'fanout24363/X' and net
  'net24353' ... found route to 7 pins, expected 8``). Repair on routed
  wires now only sizes and swaps pins.
* e7 timed the start nets with changed pins on their placement estimate.
  Repair still saw no miss on the enables; it was stopped for e8.
* e8 placed each copied gate at the register whose cone reached it. The
  first route read -0.004 ns, on the integrator path above, and the
  repair rounds found nothing to change. It then stopped in its last
  lines because the script file was edited while it ran (``invalid
  command name "}"``): OpenROAD reads the script as it goes.
* e9 and e10 tried the placement status fix. In e9 the status was also
  taken for the new cells, which stayed locked (``[WARNING DPL-0006] Site
  aligned check failed (559)``, ``[ERROR DPL-0033]``); e10 is the fixed
  script.
* e18's first form ran in a script of its own on the ECO block, in a new
  OpenROAD session opened from the ECO's ``final.odb``. Its sizing step
  read +0.040 ns, but the router stopped before it routed the two nets
  (``[ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 214.2)
  end=(14.4, 214.62), layer Metal3 on net pt_tready``, 36 such lines on
  nets that the ECO had not touched), so the step went into the ECO
  script, whose session has routed before. The first ECO run with it
  stopped in the new step (``invalid command name "PLACED"``: the
  placement status is a string, not an object); the fixed step is the one
  that ran in release run r11.
