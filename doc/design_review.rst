Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row gives the failing case, its severity, the fix in the plan or the
reason for none, and the test or run that covers it. Bench runs are named by
their ``+test=`` argument.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Three lanes, 1,000 in-order groups of 32 points from a full buffer.
       Every group also costs a header beat, so the backlog runs dry after
       about 270 groups and the rate drifts to 33/32.
     - serious
     - The rate is measured from a full buffer over at most 128 groups, and
       the port limit of N/(N+1) is stated. The bench checks that pc_tvalid
       has no gap in the window beyond the counted search steps.
     - workload (point_cycles, point_bound, throughput_ratio at most 1.0)
   * - DR-02
     - IMU at 1 kHz from reset, first header 5 s later. With the search index
       held at pose 0, imu_ready falls after 511 samples and stays low.
     - serious
     - Poses are protected only while a queued or searching group, or an
       unread bracket, can use them.
     - imu_idle (600 samples before the first header, imu_ready never held)
   * - DR-03
     - Points arrive ahead of the IMU at 640,000 per second with a 1 ms IMU
       period: 640 points wait for one pose in a 256-point buffer.
     - moderate
     - The rate rule is stated in the integration notes, and the TIMEOUT
       reset value follows from it.
     - rate (one segment within the rule, one beyond it with pt_tready low
       and no point lost)
   * - DR-04
     - One lane computes a point's rows in three cycles, so an eight-stage
       pipeline takes ten. Two lanes lose half a cycle on a 33-point group.
     - serious
     - Three lanes use at most 6 of the 8 cycles; below three, each lane
       holds all rows of both matrices.
     - latency segment of basic (11 cycles from acceptance), the array's
       latency assertion, ``make sim-lanes`` at 1, 2 and 3 lanes
   * - DR-05
     - A point uses all 64 buffer bits, so pt_tlast has nowhere to be stored
       and the array cannot find a group's end.
     - moderate
     - Each header FIFO entry gets the buffer address of its group's last
       point when the group closes.
     - basic (groups of 1, 32, 33, 64 and 256 points, pc_tlast checked)
   * - DR-06
     - pc_tready registered before use tells the egress of a transfer one
       cycle late, and a beat is sent twice.
     - minor
     - pc_tready reaches only load enables of the two-entry skid buffer.
     - backpressure (random pc_tready, each beat exactly once)
   * - DR-07
     - After an apply, a ring reset alone changes the request, and the core
       loads reset shadow values.
     - serious
     - Four-phase handshakes each way, each cleared by its own reset; the
       outcome of a reset in each phase is specified.
     - reset_ring_apply, reset_ring_snapshot (a ring reset in every core
       cycle of an apply and of a snapshot)
   * - DR-08
     - A core reset in mid-traffic, next header before the next IMU sample:
       the search compares reset words, and the first sample integrates over
       t - 0.
     - serious
     - Pose count and window valid bits; the first sample only sets the time
       base; fewer than two poses gives the single pose or the identity,
       flagged; nothing is read at or beyond the write pointer.
     - reset_core_apply, search (identity and single pose), the
       four-state simulation
   * - DR-09
     - Poses at 10,000, 11,000 and 12,000; group A at 11,200 then group B at
       10,900. Neither compare holds and both streams stop.
     - serious
     - The compare has a step-down outcome, and a group older than the oldest
       retained pose is clamped and flagged.
     - search
   * - DR-10
     - The IMU stops, and every group waits the whole timeout, so pt_tready
       is low almost all the time.
     - moderate
     - A fired timeout marks the IMU stale, and newer groups then go at once;
       the next pose clears the mark.
     - search
   * - DR-11
     - Intervals from 1 tick to 2^31 cannot share one 16-bit inverse.
     - moderate
     - Intervals from 513 to 8192 ticks are accepted with inverse 2^25/dt;
       closer samples are dropped, longer intervals are gaps.
     - interval, model tests of the inverse at both limits
   * - DR-12
     - One clock root in band B reaches band A only through a row-end gap,
       for 2.8 to 3.2 ns of insertion against 2.7 ns.
     - serious
     - The trunk splits at the pin into a north branch through the west gap
       and an east branch, with a 2.45 ns insertion budget.
     - insertion and skew script (``make clock-report``) on the clock-tree
       and routed databases, run records clock_trunk and first_signoff
   * - DR-13
     - One leaf for the whole search window puts about 400 clock pins on one
       driver, against the fanout limit of 8.
     - moderate
     - The window sits on one subtree placed together, with local skew of at
       most 50 ps.
     - window local skew in the insertion and skew script; sign-off
       electrical check
   * - DR-14
     - The SRAM read slack is 7.143 - 0.2 - 1.05 x 5.40 - 0.32 = 0.95 ns, not
       1.2 ns.
     - minor
     - Every SRAM output goes straight into a capture flop at the macro.
       The capture flops sit behind clock gates, so the SRAM clock pin is
       clocked with the registers that launch its inputs, which keeps hold
       at the SRAM, and no later than its capture flops.
     - placed and sign-off setup reports of the SRAM read paths; both
       SRAM clock comparisons in the clock report

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - A ring reset clears the request and the shadow registers in the cycle
       after the core's first synchronizer stage captured the request. The
       core then loads cleared or mixed data.
     - serious
     - Data crosses from holding registers with no functional reset, loaded
       only while request and acknowledge are both low, in both directions.
     - reset_ring_apply
   * - DR-16
     - A ring reset ends between a frame's two beats. The data beat is taken
       as a command and every later frame is one beat out of step.
     - serious
     - A command is the first beat after an idle cycle, frames are
       separated by an idle cycle, one-beat frames are not served, and after
       reset the node waits for an idle cycle.
     - ring (one-beat frames and bursts), reset_ring_snapshot (reset
       between beats)
   * - DR-17
     - A header directly followed by another header never gets an end
       address, and a group longer than the buffer can never close.
     - moderate
     - A group also closes at the next header or by pt_tlast on its header,
       entries carry closed and empty flags, and the array starts a group
       before it closes.
     - basic (empty groups, a group longer than 256 points)
   * - DR-18
     - After a silence of 0x90000000 ticks every new sample looks
       non-advancing and is dropped for another half wrap.
     - moderate
     - The fourth consecutive non-advancing sample rebases the time, and the
       retained poses are discarded.
     - interval
   * - DR-19
     - Inside an IMU gap the interpolation factor is either above 1 or
       outside the inverse's range, and the model and RTL could differ.
     - moderate
     - Inverse interval 0 marks a gap, and such a bracket uses alpha 0 with
       the GAP flag.
     - interval

Review of the closure changes to the floorplan
----------------------------------------------

For timing closure the floorplan gained fixed write-back registers and tie
cells, and the clock plan gained copies of clock gates that straddle the
translation row (Tridacna-DSK specification, Cells placed by rule and Clock
distribution). The review was made apart from the change, from the
requirements and the changed floorplan and clocking sections only, by working
concrete cases through them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - A gate with 100 loads in band A and 40 in band B sits in band B by
       its enable logic. The copy takes the 40 and stays in band B, and the
       original still drives its 100 loads across the row.
     - moderate
     - The original moves to the centre of the loads it keeps.
     - sign-off clocks check (clock-pin slew at the typical corner)
   * - DR-21
     - A copied gate's enable now crosses the row as data. An enable from
       the bracket search's compare, about 1,600 um from the copy, costs
       about 0.8 ns and can fail the gating check at the slow corner.
     - moderate
     - The copies' gating checks are timed and repaired with every other
       path; the specification says so.
     - sign-off slack check (gating setup at the slow corner)
   * - DR-22
     - Trunk buffers planned at y = 213.43 um and near (65, 792) um land in
       the point buffer's tie rows and in the write-back register block.
     - minor
     - None in the plan: the trunk buffers are legalized with the tree, and
       the clock report measures the branches as built.
     - legal placement in the clock tree stage; clock report insertion
       delay
   * - DR-23
     - 3 x 21 = 63, so bit 63 of the translation SRAMs' data input is tied
       too, and a rule by pin name leaves its tie to the placer.
     - minor
     - Tied pins are found by query (an input driven by a tie cell), and
       the specification names bit 63.
     - sign-off electrical check (slew on SRAM inputs)
   * - DR-24
     - The plan gave the block the whole 3% of IR drop at its pins and the
       SoC its own drop on top, so the total could exceed 3%.
     - moderate
     - The limit is shared out: 0.5% for the block's grid, 2.5% for the
       SoC's grid down to the block's pins.
     - sign-off ir check, read against the 0.5% share in the run record
   * - DR-25
     - 1,974.72 x 1,296.54 um is 2,560,303 um^2, not 2,560,284 um^2.
     - minor
     - Corrected; the utilization of 53.0% stands.
     - floorplan check in CI (utilization)

Review of the integrator pipeline and the clock routing
-------------------------------------------------------

The integrator's post stage gained an offset register, its synthesis lost
the generic ABC pass, and the clock lost its useful skew (Tridacna-DSK
specification, Integrator pipeline and Clock distribution). The reviewed
plan also routed the clock on Metal4 and Metal5 with double spacing, which
trial t4 then did not keep (runs/closure_cause.rst). The review was made
apart from the change, from the requirements and those sections only, by
working concrete cases through them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - Trial c3 put the latest register at 2.741 ns on placement estimates,
       over the 2.7 ns limit, and the plan gives no figure without the
       useful-skew pads.
     - serious
     - None in the plan: c3 predates the Metal4 clock estimate, with which
       r5 and r6 measured 2.661 and 2.578 ns routed. The clock report
       measures the tree as built, on the clock-tree and routed databases.
     - clock report insertion delay (clock-tree and routed databases)
   * - DR-27
     - The offset rule was stated as "no load in the select cycle". A
       writer issued one cycle before the reader loads the register in the
       add cycle, which that rule and its check let through.
     - moderate
     - Restated per register: a step whose result goes onto an offset must
       issue at least three cycles after the last writer of that register.
       The check covers the select and the add cycle, only for steps that
       write, and each is shown failing on a forced load.
     - unit-integrator (both forced loads must fail)
   * - DR-28
     - An SRAM pin joined to a net 80 ps after its input registers, whose
       capture gate is 60 ps early (under the 70 ps trigger), ends 0.14 ns
       after its earliest capture register.
     - minor
     - None in the plan: the pin's limits are measured on every built tree.
     - clock report SRAM pin figures
   * - DR-29
     - A fanout copy adds a load to the net above it, which can then hold
       nine loads.
     - minor
     - None in the plan: the fanout limit on clock nets is a sign-off item.
     - sign-off electrical check (fanout on clocks)
   * - DR-30
     - With extreme biases, ``aw`` reaches 4.79e9 and needs 34 bits.
     - none
     - No fault: ``aw`` is never narrowed. The accumulator sums
       ``M (ac h)`` and ``grav 2^15 h`` exactly in 67 bits, and ``ac h``
       fits the 31-bit theta register.
     - model and unit-integrator with saturating inputs
   * - DR-31
     - At 2 kHz an acceleration under 0.0156 m/s^2 adds nothing to the
       velocity, whose unit is 2^-16 m/s.
     - minor
     - None: the formats are the frozen specification's, and this change
       does not touch them.
     - none
   * - DR-32
     - Without the generic ABC pass the integrator grows by 22,100 um^2,
       and the synthesized block fills 54.1% of the core, over the 53% that
       the outline was sized for.
     - minor
     - None: the outline was fixed at RTL freeze and stays. The pass is
       left out for the integrator alone, and the cell count is recounted
       (44,275 synthesized cells).
     - floorplan check in CI; sign-off size check

Review of ECO 1
---------------

ECO 1 makes release 1.2 from the signed-off release 1.1. A SNAPSHOT with
CLEAR zeroes the six event counters in the core cycle that takes the
snapshot, and the identifier reads 0x44534B02 (Tridacna-DSK specification,
Release 1.2: snapshot with clear). The RTL change is a patch applied to a
copy of the frozen RTL, and the ECO works on release 1.1's routed database. The review
was done by reading the ECO's plan and the block as released (the
specification, the interface description, the register ring's RTL and the
sign-off configuration), working concrete cases through them. No test or
run was made for the review itself.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO1-R1
     - POINTS_DROPPED holds 7 and CONTROL is written 0x6, with no drop in
       the take cycle. The counter's clock gate still opens only for its
       event, so the counter is not clocked and keeps 7 while the snapshot
       reads 7. The next snapshot reads 7 + n and counts the 7 twice. An
       ECO that copies only the cones of the flops' D pins misses the gate
       the same way.
     - serious
     - Each counter's gate opens for its event or the clear, in the RTL
       patch, and the ECO copies the enable cones of the six counter gates
       as well.
     - ring run of the ECO bench (snapshot with clear with and without an
       event in the take cycle, the next snapshot reading exactly the
       events since the clear); equiv and rtl checks of the ECO's sign-off
       configuration on the ECO netlist
   * - ECO1-R2
     - POINTS_DROPPED holds 100. CONTROL is written 0x6, and SNAPSHOT again
       three ring cycles later while the first request is still high. Kept
       one deep, the second starts after the first, clears again and
       copies 0 over the 100 before CONTROL bit 1 ever reads 0, so software
       waiting for bit 1 reads 0 and the 100 drops are lost.
     - serious
     - A SNAPSHOT written while a snapshot with clear is in progress is
       absorbed, not kept. The integration notes give snapshots with clear
       to one owner.
     - ring run of the ECO bench (back-to-back SNAPSHOT writes at each ring
       cycle of a snapshot with clear); the model's cases for it
   * - ECO1-R3
     - The ECO's [frozen] table keeps pins, pin order, outline and
       placement, and lists the added flops under except. Placement
       compares only the start database's cells, so those entries match no
       change, and an except entry that matches nothing fails the frozen
       check.
     - moderate
     - The table keeps the clock tree as well. Each added flop shows there
       as a new sink and is listed under clock_tree with its reason, as is
       any added clock buffer, and removed cells are listed under
       placement. A clock cell that routing or repair touches is then
       caught.
     - frozen check of the ECO's sign-off run, with its except list
   * - ECO1-R4
     - A new ring_clk flop hung on the nearest leaf that already drives 8
       sinks gives that leaf 9 against the kit's fanout limit of 8, and
       raises its slew where the worst typical clock-pin slew is already
       145.9 ps against 150 ps.
     - minor
     - A new flop takes the nearest leaf with fewer than 8 sinks, or a copy
       of that leaf's buffer on the same parent net.
     - electrical and clocks checks of the ECO's sign-off run; the clock
       report on the ECO block

The review also recomputed three figures and found them to close. The
200 ns reset minimum still covers a snapshot with clear, since the flag
adds no synchronizer and is read only while the synchronized request is
high. The flag reaches the counters and their gate enables only through
the synchronized request, inside the existing 7.0 ns bound between the
clocks. The copied cones come to about 400 to 430 cells, within the ECO's
bound of 600 added cells.
