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
       buffer, empty groups, dropped points, the latency bound (DR-04, DR-05,
       DR-17)
   * - backpressure
     - random stalls on every stream, each beat exactly once (DR-06)
   * - ring
     - every register, reset values, apply and snapshot, frames for other
       nodes, done frames, one-beat frames and bursts (DR-16)
   * - imu_idle
     - 600 samples before the first header, the IMU link never held (DR-02)
   * - rate
     - points ahead of the IMU on both sides of the rate rule (DR-03)
   * - order
     - step down, clamp, and half turns about two axes (DR-09)
   * - stale
     - timeout, stale mark, no pose and a single pose (DR-08, DR-10)
   * - interval
     - interval limits, gaps, rebases, biases, gravity, saturation (DR-11,
       DR-18, DR-19)
   * - reset_core
     - core reset in mid-traffic and at a barrier, old SRAM words after a
       reset (DR-08)
   * - reset_ring
     - ring reset in each phase of an apply and a snapshot, a shadow write
       during an apply, a reset between a frame's beats (DR-07, DR-15)
   * - reset_both
     - both resets together and each at its 200 ns minimum from a state left
       by random traffic

Every run also checks the stream protocol, that pt_tready, imu_ready and
pc_tvalid are low through a core reset and ring_out_valid through a ring
reset, that valid is driven in the first cycle after a reset, and that the
IMU link is never held longer than one sample's processing while no group is
pending. ``make sim-lanes`` runs all twelve at ROW_LANES 1, 2 and 3.

Figures
-------

Measured by ``signoff run --only lock,design,bench,coverage,mutants`` on
commit 964c8eb (a clean clone, as CI runs it):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 of 12 runs pass; point_cycles 15,565 against point_bound 15,591
   * - coverage
     - 99.4% of lines and 98.9% of branches (bar 90%)
   * - mutants, all modules
     - 26 of 30 caught
   * - mutants, control logic
     - 16 of 20 caught

Surviving mutants
-----------------

Each survivor below still needs a test or a proof; none has been shown to
be equivalent.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why no run catches it yet
   * - clock_gate, integrator midpoint gate
     - clock inverted at the gate's CLK pin
     - the registers then load half a cycle early, and in a zero-delay
       simulation nothing reads them in between
   * - bracket_search, ``state == FINISH``
     - one state bit inverted in the freeze condition
     - no run has a pose write in the finishing cycle of a search
   * - pose_ring, transform even read
     - the even bank is read for every bracket
     - the extra read's data is not used; a test would need a pose write to
       collide with it
   * - bracket_search, window valid bits
     - every refilled entry marked valid
     - the case with old words after a reset does not make the window hold
       an entry beyond the newest pose when the search reaches it
   * - bracket_search handoff
     - br_ready inverted
     - not yet analysed
   * - transform_generator, normalize write
     - one row of the renormalized quaternion never written
     - not yet analysed
   * - point_ingress, close by point
     - every open entry closed by a point's pt_tlast
     - not yet analysed
   * - point_ingress, FIFO full
     - the header FIFO never reads full
     - no case fills all 16 entries

Own checks
----------

``make check-floorplan`` holds the placed database to the floorplan and scan
targets, and ``make check-floorplan-bad`` shows it failing on a damaged
layout. The unit testbenches under ``tests/unit/`` check each unit against
the specification's formulas. ``make fourstate`` runs the whole block in Icarus from
reset with idle, known inputs and fails if pt_tready, imu_ready, pc_tvalid,
ring_out_valid or scan_out is unknown after the release; with the resets
left undriven it failed on 2,800 samples, as it must. The scan shift
simulation through every chain and the clock report on a routed database
have not been run yet.
