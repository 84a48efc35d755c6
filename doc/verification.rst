Verification
============

The block is checked against a bit-exact Python model of the specification
(``model/tridacna_model.py``). ``model/make_cases.py`` drives the model with
stimulus and writes the expected output beats and register reads into the
twelve case files of ``tests/cases/``. The top-level testbench
(``tb/tridacna_tb.sv``) reads a case, drives the point stream, the IMU link
and the register ring concurrently between barriers, and compares every
output beat, pc_tlast and ring read in order. The model raises an error for
any case whose outcome would depend on timing, so every case is exact.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - workload
     - throughput from a full buffer over 128 groups, FIGURE point_cycles and
       point_bound, activity for power (DR-01)
   * - basic
     - groups of 1, 32, 33, 64 and 256 points, a group longer than the
       buffer, empty groups, dropped points, the latency bound, and a group
       still open when the array finishes the one before, at each of the 16
       header FIFO entries (DR-04, DR-05, DR-17)
   * - backpressure
     - random stalls on every stream, each beat exactly once (DR-06)
   * - ring
     - every register, reset values, apply and snapshot, frames for other
       nodes, done frames, one-beat frames and bursts (DR-16)
   * - imu_idle
     - 600 samples before the first header, the IMU link never held (DR-02)
   * - rate
     - points ahead of the IMU on both sides of the rate rule (DR-03)
   * - search
     - step down, clamp, and half turns about z, x and z again, so that the
       renormalization changes the matrix through each quaternion component
       (DR-09); then, after both resets, timeout, stale mark, no pose and a
       single pose, and 16 waiting groups that fill the header FIFO (DR-08,
       DR-10)
   * - interval
     - interval limits, gaps, rebases, biases, gravity, saturation (DR-11,
       DR-18, DR-19)
   * - reset_ring_apply
     - a shadow write during an apply, a queued apply, a ring reset at a
       barrier, and the ring reset swept over an apply (DR-07, DR-15)
   * - reset_ring_snapshot
     - a ring reset between a frame's beats (DR-16), and the ring reset
       swept over a snapshot
   * - reset_core_apply
     - core reset in mid-traffic and at a barrier, old SRAM words after a
       reset (DR-08), and the core reset swept over an apply
   * - reset_core_snapshot
     - both resets together and each alone from a state left by random
       traffic, both resets at random cycles in mid-traffic, and the core
       reset swept over a snapshot

Every run also checks the stream protocol, that pt_tready, imu_ready and
pc_tvalid are low through a core reset and ring_out_valid through a ring
reset, that valid is driven in the first cycle after a reset, and that the
IMU link is never held longer than one sample's processing while no group is
pending. ``make sim-lanes`` runs all twelve at ROW_LANES 1, 2 and 3. The
sign-off command allows twelve runs at most, so the order and stale cases
share the search run, with both resets between them.

The resets start released and fall at 130 ns, so that every flop sees an
asserting edge. Nothing at the ports is taken or checked before that first
reset, since a netlist may start from any state: the sign-off command's
gate-level runs start from random values and from all ones, and before this
rule the bench counted the beats that such a start put out.

A ``held N`` line in a case requires pt_tready to keep the next point-stream
beat waiting for at least N cycles. The search run uses it on the header that
follows 16 waiting groups, which must stay out until the first group times
out (about 1,500 cycles at a TIMEOUT of 1,500). ``bash tb/run_bench.sh
--negative`` runs the cases in ``tests/cases/negative/``, each of which the
bench must fail with the message named in the case. They put a ``held`` line
on a header that the idle block takes at once, send a frame marked
``unserved`` to a node that serves it, and give two ``rdalt`` reads that
agree with different choices.

Reset sweep
-----------

The four reset runs each end with a sweep of one reset alone over one
transfer between the clocks. A sweep point first brings the block to a known
state, then writes APPLY or SNAPSHOT, and asserts the reset in one core cycle
of that write. Cycles are counted from the first core edge after the ring
edge that takes the write's data beat, from 10 cycles before it to 30 after.
The 41 points start inside the ring cycle that takes the command beat and end
after the transfer has finished, so every core cycle of the transfer gets one
point and every ring cycle after the command beat five or six. The reset is
asserted 0.15 of a core period after a core edge and released exactly 200 ns
later, the minimum length of the specification.

Beats sent in the first cycle after the reset ends are part of each point.
After a ring reset a four-beat frame starts in the first ring cycle. The node
must not serve it, so each beat may be dropped or forwarded as sent, and the
two shadow registers it would write must then read their reset values. After
a core reset an IMU sample, a header and three points are presented in the
first core cycle. They must be taken once the ready outputs rise, and the
points come out when the next samples bracket their group. A read of the ID
register goes out in the first ring cycle after a core reset as well.

For an apply the core holds configuration A and the shadows hold B, where A,
B and the reset values R differ in every bias and gravity field. Six IMU
samples and the three points then show which configuration the core ended
with. The generator checks that each field alone changes those output beats,
so a mix of two configurations is caught as well. The timeout is not told
apart, because it changes no output value. For a snapshot every counter is
above 0 before the reset, so the counters before the reset (K), the cleared
counters (Z) and any mix of them read differently.

The specification states the outcome of each phase of a transfer, but the
phases are internal events. A point therefore accepts both outcomes while
its phase cannot be told from the ports. For the bounds we take the request
to rise at most one ring cycle after the data beat, and each side to answer
at most three edges of its own clock after the other side changed. Times are
from the ring edge that takes the data beat, for a core period of 7.143 ns:

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome checked
     - Cycles
   * - reset_ring_apply
     - A before the data beat, B after 61.4 ns (one ring cycle and three
       core cycles), A or B between
     - A up to -2, either -1 to 8, B from 9
   * - reset_ring_snapshot
     - snapshot registers read 0, and the next snapshot reads the counters
     - all 41
   * - reset_core_apply
     - B before 40 ns (the ring's first edge), R after 160 ns (its fourth),
       B or R between
     - B up to 4, either 5 to 22, R from 23
   * - reset_core_snapshot
     - Z before the data beat, K after 160 ns, the whole of K or of Z
       between
     - Z up to -2, either -1 to 22, K from 23

Some cycles fall in no phase that the specification names, and the sweep
then expects the outcome that follows from the rest of the specification:

- A ring reset before the APPLY write lands leaves the core with A, since
  the core keeps its applied values.
- A core reset before the request is raised ends with B for an apply, since
  the apply runs after the reset, and with Z for a snapshot.
- A core reset after the ring has copied a snapshot leaves K in the
  snapshot registers, which are in the ring domain.
- A core reset after the ring's synchronizer has caught the acknowledge but
  before the ring has lowered its request falls in the window where either
  outcome is accepted.
- The beats of a frame that is still running when the ring node leaves its
  synchronized reset may be dropped or forwarded as sent, but never served.

After each point CONTROL and every shadow register are read. In the snapshot
runs a further snapshot must then return the counters of that moment, so the
handshake is seen to return to idle. Before its sweep, reset_core_snapshot
asserts both resets together at eight random cycles of traffic that carries
IMU samples, groups, shadow writes and an APPLY or SNAPSHOT write. That traffic is neither modelled nor checked. The beats that
follow the reset are, and every register must then read its reset value.

The case lines for this are:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``resetat D NS data|start C [abort]``
     - assert reset D (core, ring or both) at core cycle C of the next
       segment, counted from the data beat or from the segment's start, and
       release it NS later. With abort, the items not yet taken are dropped
       and nothing is checked before the release.
   * - ``after``
     - the items that follow start in the first cycle after the reset ends
   * - ``unserved N beats``
     - a frame the node must not serve
   * - ``rdalt A V0 V1 ...``
     - a read that may return any of the values, with every such read of a
       segment taking the same choice

Figures
-------

Measured by ``signoff run --only lock,design,bench,coverage,mutants`` in
``make ci`` on commit cb8f26a (a clean clone, as CI runs it):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 of 12 runs pass; point_cycles 15,565 against point_bound 15,591
   * - coverage
     - 99.4% of lines and 98.8% of branches (bar 90%)
   * - mutants, all modules
     - 26 of 30 caught (86.7%)
   * - mutants, control logic
     - 19 of 20 caught (95%)

With the reset sweep, on commit 6340724, ``signoff run --only design,bench``
and ``--only coverage,mutants`` gave the same results: 12 of 12 runs pass in
6.1 s of RTL simulation, with 99.4% of lines, 98.8% of branches, and 26 of
30 and 19 of 20 mutants caught by the same survivors. ``signoff run --only
gatesim`` passed all twelve runs on the netlist of ``make synth`` from three
random starts and from all ones. The final netlist was not built for that
run, so the gate-level runs on it are still to be seen.

Surviving mutants
-----------------

``signoff run signoff/tridacna_dsk.toml --only bench,coverage,mutants`` with
the cases above catches 26 of 30 mutants over all modules and 19 of 20 in
control logic. The full header FIFO and the third half turn in the search
run and the open groups at every FIFO entry in basic were added for
mutants that had survived (the FIFO never reading full, an entry closed by
any point while open, and a lost write of the renormalized x component).
The five that remain have been analysed and none is caught by a test. Three
are equivalent at the ports in a zero-delay simulation, and two change only
the cycle of an event that the specification does not fix.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why no run catches it
   * - clock_gate, integrator midpoint gate
     - clock inverted at the gate's CLK pin
     - Equivalent in RTL simulation. The register then loads at the falling
       edge the value it would load at the next rising edge, and the
       integrator's fixed step program never reads a midpoint register in
       the cycle it is written. Only static timing would see the half-cycle
       path.
   * - bracket_search, ``state == FINISH``
     - FINISH no longer freezes the window
     - Timing only. A rebase that arrives while a bracket is being finished
       moves the window to the oldest pose in FINISH instead of one cycle
       later in IDLE. The bracket is already registered, so at most the
       next group's refill, and with it its bracket, comes a cycle sooner.
   * - pose_ring, transform even read
     - the even bank is read for every bracket
     - Equivalent. For a bracket of two odd poses the extra read only
       reloads the even capture registers, and the bank select keeps both
       outputs on the odd bank until the next grant, which reloads the bank
       it uses. The read cannot meet a pose write, because a write takes the
       cycle and tq_grant stays low.
   * - bracket_search, window valid bits
     - every refilled entry marked valid, also for a pose not retained
     - Equivalent. The step reads only entries from its index, never below
       the oldest pose, up to the newest pose of its late view. A pose
       enters that view three cycles after its write, and by then its own
       fill has replaced a word read before the write, or the slot has been
       retargeted, which clears the valid bit.
   * - bracket_search handoff
     - br_ready inverted, so the search index is not held in the cycle
       after a handoff
     - Timing only. With 512 poses retained, a bracket whose lower pose is
       o + 1 and no other header waiting, a pending pose write drops pose o
       one cycle sooner, before the bracket is read. The bracket does not
       use pose o, so imu_ready rises a cycle earlier and the bracket read
       follows a cycle later, with the same values.

ECO 2 bench
-----------

Release 1.1.1 is release 1.1 with ECO 2, which mends the bracket search
once the pose ring is full: a pose write that drops the pose at the search
index also raises pose_rebase, so the index moves to the new oldest pose
(Tridacna-DSK specification, Bracket search). Its bench is the release 1.1
bench with ``eco/eco2/tb.patch`` applied, run on the copy of the RTL that
``eco/eco2/rtl.patch`` changes; ``make eco-sources`` makes both copies under
``build/eco2/src``. The patched bench reads ``tests/cases/eco2/NAME.txt``
where it exists and ``tests/cases/NAME.txt`` otherwise.
``model/make_cases.py`` writes only the search run's case there: release
1.1's search case, followed by the three parts below, each after a core
reset with TIMEOUT 500 applied. The twelve runs stay as they are.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
   * - first beat of the reference group
     - a group one pose above an odd index; its cycles from header to first
       beat are the reference for the two bounds below
   * - search from the oldest pose after 512 samples
     - samples 0 to 600 with no header, then a group at stamp(94) + 1: the
       search starts at o = 89 and steps five poses up, so the first beat
       comes at most 4 cycles plus a refill of 4 after the reference's
   * - bracket at the oldest pose while poses drop
     - samples 601 to 700, then a group at stamp(190) + 1 with samples 701 to
       710 sent beside it: exact beats with bracket (190, 191), status 0 and
       alpha 109, the first beat no later than the reference's, and
       GROUPS_CLAMPED reading 0 at the next snapshot

The model refuses a pose drop while points are in flight, so the expected
beats of the last group come from a model run that takes the group before
samples 701 to 710. With the mend the bracket does not depend on that order,
since the writes that would drop pose o wait while the index is at o or
o + 1. Two new case lines carry the bounds: ``firstbeat reference`` before a
header stores that group's cycles from header to first beat, and
``firstbeat S`` bounds the next group, whose search steps S poses, at the
reference plus abs(S) - 1 plus a refill of 4 when one is due.

Negative case. ``bash tests/faults/eco2_negative.sh`` (``make
eco-sim-negative``, in CI) runs the patched bench's search run on release
1.1's RTL, unmended, and passes only if it ends in BENCH FAIL with the
failures of both new checks. At commit eb532a4 it failed as it must:

.. code-block:: text

   FAIL first beat of the group of case line 1597 came 489 cycles after its
   header, limit 77 (reference 69, search steps 5) [search from the oldest
   pose after 512 samples]
   FAIL output beat 318: 02cefa00060c0198ebff72ef last 0, expected
   00cefa0005db0198e5ff72dd last 0 (case line 1715) [bracket at the oldest
   pose while poses drop]

The first beats measured by the patched bench, in cycles from the header:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1, 1 lane
     - Mended, 1 lane
     - Mended, 3 lanes
     - Limit, 1 lane
   * - reference, one pose up
     - 69
     - 69
     - 67
     -
   * - five poses up from o = 89
     - 489
     - 73
     - 71
     - 77
   * - one pose up from o = 189
     - 468, status 0x02
     - 69
     - 67
     - 69

Figures of the ECO 2 bench, from ``signoff run signoff/tridacna_dsk_eco2.toml
-j 4 --only lock,design,bench,coverage,mutants`` on commit eb532a4 with the
patched copy from ``make eco-sources``: the bench passed 12 of 12 runs
(point_cycles 15,565 against point_bound 15,591), coverage was 99.4% of
lines (1,270 of 1,278) and 98.8% of branches (575 of 582), and 26 of 30
mutants were caught (86.7%), 19 of 20 in control logic (95%). The five
survivors are those of release 1.1 analysed under Surviving mutants (the
midpoint clock gate, ``state == FINISH``, the transform even read, the
window valid bits and br_ready at the handoff). No mutant was drawn in the
mended line.

ECO 1 bench
-----------

Release 1.2, to add ECO 1, is not yet made, and ECO 1 is not in the build:
its patches lie in ``eco/eco1`` and were last built and checked at commit
124a5b2, where ``make eco-sources`` applied them. Release 1.2 adds the
snapshot with clear and reads 0x44534B02 as its identifier (Tridacna-DSK
specification, Release 1.2: snapshot with clear). Its bench is the release
1.1 bench with ``eco/eco1/tb.patch`` applied, run on the copy of the RTL that
``eco/eco1/rtl.patch`` changes. The model takes a release setting
(``TridacnaDsk("1.2")``), and at release 1.1 it behaves as before, so the
cases in ``tests/cases/`` stay as they are. ``model/make_cases.py`` also
writes release 1.2's cases into ``tests/cases/eco1/``: backpressure,
reset_ring_apply and reset_core_apply again with the new identifier, and
ring, reset_ring_snapshot and reset_core_snapshot with the new identifier and
the checks below. The patched bench reads ``tests/cases/eco1/NAME.txt``
where it exists and ``tests/cases/NAME.txt`` otherwise, so the other six runs
keep their release 1.1 cases and the list of twelve runs is unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - What it does
   * - every counter cleared
     - ring
     - all six counters above 0, CONTROL written 0x6 with no event near the
       take: the snapshot reads the counters and the next one reads 0
       (ECO1-R1)
   * - event in the take cycle
     - ring
     - one dropped point, and in a second sweep one dropped IMU sample,
       presented at each core cycle from 10 before the data beat of the 0x6
       write to 30 after it. Two dropped points and a dropped sample before
       each step keep the other counter above 0 with no event near the take
   * - absorbed SNAPSHOT
     - ring
     - POINTS_DROPPED at 100, CONTROL 0x6 and then 0x2 with its data beat 3
       to 12 ring cycles after the first (ECO1-R2)
   * - kept behind a plain snapshot
     - ring
     - CONTROL writes 2 2, 2 6, 2 6 2 and 2 2 6 in one burst: the snapshot
       registers get the counters, and the next snapshot reads 0 only where
       a write had bit 2
   * - bit 2 without bit 1
     - ring
     - 0x4 and 0x5 change neither the counters nor the snapshot registers,
       and CONTROL reads 0 and 1 straight after them
   * - CONTROL bit 2
     - ring
     - CONTROL read three ring cycles after 0x6, and after 0x2 then 0x6,
       reads 0x6, after 0x2 alone 0x2, and 0 once the barrier has passed
   * - saturated counter
     - ring
     - 65,540 dropped points hold POINTS_DROPPED at 0xFFFF, and a snapshot
       with clear reads 0xFFFF and clears it
   * - identifier
     - ring, backpressure and the four reset runs
     - ID reads 0x44534B02
   * - ring reset over a snapshot with clear
     - reset_ring_snapshot
     - the reset sweep over a 0x6 write, from a state with all six counters
       above 0
   * - ring reset over a kept snapshot with clear
     - reset_ring_snapshot
     - the reset sweep over 0x2 followed by 0x6
   * - core reset over a snapshot with clear
     - reset_core_snapshot
     - the reset sweep of the plain snapshot, repeated with 0x6

The take is the core cycle of step 2 and cannot be seen at the ports, and
the specification gives no latency from a dropped point or sample to its
counter. Each step of the event sweep therefore accepts the event counted
before the take (the snapshot reads c + 1 and the next one 0) or in or
after the take cycle (c, then 1). Both reads must agree on the same
alternative, which is the rule that the two snapshots add up to every event,
and the other five counters must read their value and then 0. At the end of
the run the bench requires a step with the first alternative followed by
one with the second, so the sweep is seen to cross the take. With a fixed
latency from the beat to its counter, the first step of the second
alternative has its event in the take cycle. Both sweeps change between
cycles -2 and -1 on the patched RTL (``sweep points: the outcome changes
between steps -2 and -1`` in the ring run's log).

The absorbed SNAPSHOT uses the bounds of the reset sweeps. The ring lowers
its request at its third edge at the earliest and its synchronizer shows the
acknowledge low two edges later, so a second write whose data beat is taken
up to 5 ring cycles after the first must be absorbed, and the 100 drops are
read. By the bounds the ring has lowered its request by its fourth edge and
seen the acknowledge low by its seventh, so from 8 cycles on the write must
start a new snapshot, which reads 0. At 6 and 7 either is accepted, with the
same choice for every counter. On the patched RTL the writes at 6 and 7 are
absorbed too, so the RTL sits at the slow end of the bounds. A frame needs
an idle cycle before the next, so 3 ring cycles is the closest a second
write can follow, and it is the case of the design review.

In the ring reset sweep over a 0x6 write the snapshot registers must read 0
after the reset, CONTROL and the shadows their reset values, and the next
snapshot with clear must read either every counter as it was (K) or every
counter cleared (Z), never a mix, followed by a snapshot that reads 0. As
for an apply, K holds up to cycle -2, Z from cycle 9 (one ring cycle and
three core cycles after the data beat), and either between. In the sweep
over 0x2 and then 0x6 the reset comes before the plain snapshot can have
finished, so the kept snapshot with clear is dropped and must clear nothing:
the next plain snapshot reads the counters as they were. The core reset
sweep expects what it expects for a plain snapshot, and the counters read 0
afterwards in both.

The patched bench reads these case lines as well:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``eventat data C``
     - the segment's stream beats start at core cycle C, counted as for
       ``resetat`` from the data beat of the segment's first frame
   * - ``gap N``
     - the next ring frame follows N idle ring cycles instead of one
   * - ``repeat N``
     - the next ``pt`` or ``imu`` line is sent N times
   * - ``samechoice``
     - the segment's ``rdalt`` reads keep the choice of the segment before
   * - ``sweepstep NAME S``
     - the segment's ``rdalt`` choice is step S of sweep NAME
   * - ``check TEXT``
     - every failure from here on names the check TEXT

Negative case. ``tests/faults/eco1_clear_gate.patch`` is applied on top of
the RTL patch to a further copy and takes the clear out of the enables of the
six counter clock gates, the fault of ECO1-R1. ``bash
tests/faults/eco1_negative.sh`` runs the patched bench's ring run on that
copy and passes only if the run ends in BENCH FAIL with a failure of the
check "snapshot with clear of every counter". On commit 5a994ff it failed as it
must, first with ``FAIL ring beat for case line 293: 00000006, expected
00000000 [snapshot with clear of every counter]``, the POINTS_DROPPED read
of the snapshot after the clear. Six more hand-made faults of the patched
register ring were run through the same ring run, and each failed its own
check: the event in the take cycle lost, a SNAPSHOT kept during a snapshot
with clear, the kept snapshot ignoring bit 2 of the writes it stands for,
CONTROL bit 2 not shown for a kept snapshot with clear, no clear at all, and
a saturated counter left uncleared.

Figures of the ECO 1 bench, from ``signoff run signoff/tridacna_dsk_eco1.toml
-j 4 --only lock,design,bench,coverage,mutants`` on commit 5a994ff with the
patched copy from ``make eco-sources``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 of 12 runs pass in 13.3 s of RTL simulation; point_cycles 15,565
       against point_bound 15,591
   * - coverage
     - 99.4% of lines (1,280 of 1,288) and 98.8% of branches (580 of 587)
   * - mutants, all modules
     - 26 of 30 caught (86.7%)
   * - mutants, control logic
     - 19 of 20 caught (95%), with one mutant set aside and redrawn

The runs took between 0.10 s (rate) and 2.94 s (reset_core_snapshot) under
the sign-off command, which runs them four at a time. Run one after the
other by ``tb/run_bench.sh`` of the patched copy they took 11.2 s, of which
ring took 1.74 s, reset_ring_snapshot 2.26 s and reset_core_snapshot 3.32 s.
The ring run now covers 275,755 core cycles and reset_core_snapshot, the
longest, 418,770.

The survivors are four of those of release 1.1 (the midpoint clock gate,
``state == FINISH``, the transform even read and the window valid bits) and
br_ready at the handoff, each analysed under Surviving mutants. The mutant
set aside, the enable of quat_even stuck at 1, only adds reads of that SRAM
in cycles whose data no capture register takes, since the capture flops load
only in the cycle after a granted read. The three mutants drawn in the
register ring (the kept snapshot's clear flag inverted, and the first stage
of each snapshot synchronizer stuck at 0) are caught.

Own checks
----------

``make check-floorplan`` holds the placed database to the floorplan and scan
targets, and ``make check-floorplan-bad`` shows it failing on a damaged
layout. The unit testbenches under ``tests/unit/`` check each unit against
the specification's formulas.

The point path testbench (``tests/unit/point_path_tb.sv``) holds the ingress,
the point buffer, the rotation array and the egress, and checks every output
beat against the rotation formula. It also times each point from its
point-buffer read to its output beat, the 8-cycle bound of the Tridacna-DSK
specification, Latency. The time starts at the edge that takes the read
(buf_rd_en, with the point identified by the one last written at
buf_rd_addr) and ends at the edge at which pc_tvalid and pc_tready take that
point's beat. The array's stages, the egress queue and its output register
are therefore all inside it. The rotation array's own ``read_to_beat``
assertion is not, because it compares two shift registers of the same read
signal and stops at ob_valid. A point that takes more than 8 cycles fails
the run with ``point N took D cycles from its buffer read to its output beat,
above 8``, and every run prints its worst time as ``FIGURE read_to_beat_max``.

A point is left out when pc_tready was low at any edge after its read,
because its beat then waits for the sink. No point is left out for its
matrix, since the array reads a point only once the group's matrix is in its
slot. The basic, empty and latency runs hold pc_tready high, and the
testbench fails them if a single point is left out, so a delay cannot hide
behind the rule there. ``bash tests/unit/point_latency_run.sh`` runs all six
scenarios at ROW_LANES 1, 2 and 3 (the block is built with one lane) and
fails when a run fails or prints no figure. ``make point-latency`` runs it and
the negative run below, in CI and among the own checks of ``make signoff``.
At commit 124a5b2 with this testbench it gave:

.. list-table::
   :header-rows: 1

   * - ROW_LANES
     - Runs with pc_tready high
     - Worst of all six runs
     - Build and run time
   * - 1
     - 8 cycles
     - 8 cycles
     - 7 s
   * - 2
     - 7 cycles
     - 7 cycles
     - 7 s
   * - 3
     - 6 cycles
     - 7 cycles
     - 8 s

At three lanes the worst time comes from the run with random pc_tready, in
which beats queued in the egress during an earlier stall can still hold a
point back for a cycle.

``bash tests/faults/point_latency_negative.sh`` applies
``tests/faults/point_latency_stage.patch`` to a copy of the RTL, which adds a
register stage in front of the egress and one more entry to its queue, and
passes only if the point path testbench fails with the message above. It
runs one lane unless ``FAULT_LANES`` names others. On the faulty copy every
run at one lane failed at 9 cycles, while the beat data, the rate bound, the
array's assertion and the acceptance-to-beat time of the latency run (11
cycles against its limit of 11) all passed. At two and three lanes the same
copy gave 8 cycles and passed, since the bound leaves one and two cycles of
slack there, so a single extra stage is caught at one lane only.

``make unit-integrator`` (in CI) runs the integrator's unit test on the
model's vectors (549 samples at the default seed) and checks the offset
rule of the integrator pipeline in every cycle: for a step that writes its
result onto an offset, the attitude, velocity or position register that it
adds is loaded neither in the cycle that selects it nor in the cycle that
adds it. Two more runs of the same build force one velocity load into each
of those cycles, and each must fail with the check's own message, which
they do. At the default seed the check saw 2,900 offset reads and no such
load, and a run of 45,521 samples with saturating inputs
(``SATURATE=1 SEED=3``) saw 453,030. Four
hand-made mutants of the new offset registers were run through the unit
test, which failed all four: the velocity select decoded as a position
select, bit 0 of the select stuck at 0, bit 0 of the offset stuck at 0, and
the position select removed. The first and third were also run through the
bench's basic and workload runs; basic passed both and workload failed both.

``make fourstate`` runs the whole block in Icarus from
reset with idle, known inputs and fails if pt_tready, imu_ready, pc_tvalid,
ring_out_valid or scan_out is unknown after the release; with the resets
left undriven it failed on 2,800 samples, as it must.

``make scan-sim`` writes the netlist of a flow database (the routed one by
default, ``SCAN_DATABASE`` otherwise) and shifts a marker and a
pseudo-random pattern, 64 bits longer than the chain, through each of the
eight chains in Icarus with the kit's cell and SRAM models. Each chain is
traced from scan_out back to scan_in in the database, so its length is not
assumed, and it is clocked by its own clock at 40 ns with scan_mode and
scan_en high and the resets released. The kit's flop models get a 100 ps
output delay, since with zero-delay flops the clock tree's buffers let bits
race through. ``make scan-sim-bad`` cuts one flop out of chain 3 in a copy
of the netlist and passes only if that chain, and no other, fails one clock
short. The cut follows the chain from scan_in as the trace does, through
buffers, delay cells and inverters. The second flop is made to shift its own
output, and the third is fed from the net that fed the second, so whatever
buffers that link holds stay in the path. A link that inverts is never cut
out, because the chain's polarity would change, so the cut moves further
down the chain instead. CI runs both on the globally placed database. On
the global and routed databases of final_signoff, chains 0 to 6 hold 901 or
902 core_clk flops and chain 7 holds 487 ring_clk flops, every chain
shifted, and with the cut chain 3 returned the marker after 900 clocks
while the other seven passed. On the routed netlist a port buffer sits
between scan_in[3] and the first flop, and hold repair has put delay cells
on links further down. With the walk lengthened by hand for one run, a cut
at the 336th flop, whose link passes an sg13g2_dlygate4sd3_1, failed in the
same way. The simulation checks shift connectivity only, not capture or
timing.

``make clock-report`` measures the clock tree of a stage's database against
the specification's clock budgets (insertion delay, skew, port registers
against their mean arrival, the bracket window's local skew and each SRAM
clock pin against its registers); results are in the run records.

``make antenna-strict`` and ``make eco-antenna-strict`` judge the antenna
ratios of each block's GDS, with the SRAM layouts in it, by a copy of the
kit's antenna deck that ``scripts/antenna_strict.sh`` writes at run time.
The kit's deck lets a diode anywhere on a net protect every gate of it, and
OpenROAD's antenna check, which the sign-off command runs, sees an SRAM pin
only through its LEF figures. In the copy a diode or a driver counts only
from the layer on which metal joins it to the gate, and every net is held
to the limit for nets without a diode (200 for the cumulative metal ratio).
A cumulative metal ratio up to 220 is listed and stands, as the sign-off
command's notes on closing allow for this copy. Any other item fails the
check. ``make signoff`` runs both beside the sign-off command. In run r13
each took 13 to 15 minutes at two threads. ``make antenna-strict-bad`` streams the routed block before
the timing ECO, whose SRAM pins have no diodes yet, and passes only if the
check fails there with items over the limits. In run r13 the check failed
there on 18 items, the gates of points_lo's B_ADDR[4] and B_ADDR[7] inside
the macro at ratios of 265.6 and 238.0 from Metal4 up (243.0 on Metal3 for
B_ADDR[4]), and listed 60 more up to 220.
