Tridacna-DSK specification
==========================

Tridacna-DSK removes the sensor's own motion from lidar points. It integrates
IMU samples into a ring of poses, finds the two poses that bracket the
timestamp of each firing group, interpolates a rotation and a translation for
that instant, and applies them to every point of the group. The block is one
flat hard macro, ``tridacna_dsk``, on IHP SG13G2 with a core clock of up to
140 MHz.

This document defines the function bit-exactly. The Python reference model
(``model/tridacna_model.py``) implements it, and the testbench checks the RTL
against the model. Ports, registers and the ring frame format are in the
interface description (Tridacna-DSK interface, all sections).

Formats and units
-----------------

All arithmetic is two's complement. Widths below include the sign bit.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit of one LSB
   * - timestamp (IMU, header, pose)
     - 32-bit, wraps
     - 2^-20 s (one tick, about 0.95 us)
   * - gyro rate, gyro bias
     - 16-bit signed
     - 2^-12 rad/s
   * - acceleration, accelerometer bias, gravity
     - 16-bit signed
     - 2^-10 m/s^2
   * - attitude state q
     - 4 x 32-bit signed (w, x, y, z)
     - 2^-30
   * - velocity state v
     - 3 x 32-bit signed
     - 2^-16 m/s
   * - position state p
     - 3 x 32-bit signed
     - 2^-19 m
   * - pose quaternion
     - 4 x 16-bit signed, within +/-32767
     - 2^-15
   * - pose translation
     - 3 x 21-bit signed
     - 2^-8 m
   * - inverse interval
     - 16-bit unsigned
     - 2^25 / ticks
   * - interpolation factor alpha
     - 16-bit unsigned
     - 2^-16
   * - rotation matrix entry
     - 16-bit signed (Q1.15)
     - 2^-15
   * - sensor point x, y, z
     - 16-bit signed
     - 2^-8 m
   * - world point x, y, z
     - 24-bit signed
     - 2^-11 m

Timestamps wrap, so every comparison of two timestamps is made on their
signed 32-bit difference: ``a`` is later than ``b`` when ``int32(a - b) > 0``.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every narrowing rounds half to even. For an integer ``x`` and a shift
``s >= 1``::

    rne(x, s) = f + 1   if r > 2^(s-1), or if r == 2^(s-1) and f is odd
              = f       otherwise
    where f = floor(x / 2^s) and r = x - f * 2^s   (0 <= r < 2^s)

``sat(x, n)`` clamps ``x`` to [-2^(n-1), 2^(n-1) - 1]. ``satq(x)`` clamps to
[-32767, 32767], so that a pose quaternion stays closed under negation.
``mul`` is the exact integer product. No intermediate result below is
truncated: each is kept at full width until the narrowing named.

Strapdown integrator
--------------------

The integrator keeps the attitude ``q``, velocity ``v`` and position ``p`` in
the world frame, and the timestamp ``t_ref`` of the last accepted sample. At a
core reset ``q = (2^30, 0, 0, 0)``, ``v = p = 0``, and no time base is set.

Each IMU sample ``(t, g, a)`` is handled as follows, where
``dt = int32(t - t_ref)``:

1. No time base yet (first sample after a core reset or a rebase): the sample
   sets ``t_ref = t`` and writes a pose from the current state with inverse
   interval 0. Nothing is integrated.
2. ``dt <= 0`` (not advancing): the sample is dropped and counted in
   SAMPLES_DROPPED, and the count of consecutive non-advancing samples is
   raised by one. The fourth consecutive one is a rebase instead: the retained
   poses are discarded, the count returns to 0, TIME_REBASES is counted (not
   SAMPLES_DROPPED), and the sample is handled as in step 1, keeping ``q``,
   ``v`` and ``p``.
3. ``0 < dt < 513`` (closer than the least interval): dropped and counted in
   SAMPLES_DROPPED. The non-advancing count is unchanged.
4. ``dt >= 513``: accepted. The non-advancing count returns to 0. When
   ``dt > 8192`` the interval is a gap, counted in IMU_GAPS, and the step is
   limited to ``h = 8192``; otherwise ``h = dt``.

The least interval, 513 ticks, is the smallest whose inverse fits 16 bits.
The greatest, 8192 ticks (7.8 ms), keeps the integration step small enough
for the first-order update below. Accepted sample rates are therefore
128 Hz to 2 kHz.

An accepted sample is integrated with the biases and gravity in force
(``bg``, ``ba``, ``grav``), and ``M`` is the rotation matrix of the pose
written for the previous sample (the ``matrix`` function under Transform
generator)::

    gc[i]  = g[i] - bg[i]                                 17 bits
    ac[i]  = a[i] - ba[i]                                 17 bits
    th[i]  = gc[i] * h                                    angle, 2^-32 rad
    dw = -(x*th0 + y*th1 + z*th2)
    dx =   w*th0 + y*th2 - z*th1
    dy =   w*th1 + z*th0 - x*th2
    dz =   w*th2 + x*th1 - y*th0                          2^-62
    m[j]   = q[j] + rne(d[j], 33)                         2^-30
    n2     = rne(m0*m0 + m1*m1 + m2*m2 + m3*m3, 30)       2^-30
    f      = 3 * 2^30 - n2
    q[j]   = sat(rne(m[j] * f, 31), 32)                   normalized, 2^-30
    aw[i]  = M[i][0]*ac[0] + M[i][1]*ac[1] + M[i][2]*ac[2] - grav[i] * 2^15
                                                          2^-25 m/s^2
    v[i]   = sat(v[i] + rne(aw[i] * h, 29), 32)           2^-16 m/s
    p[i]   = sat(p[i] + rne(v[i] * h, 17), 32)            new v, 2^-19 m
    t_ref  = t

The quaternion update is the first-order product ``q + q x (0, th) / 2``
followed by one Newton step of normalization, ``q (3 - |q|^2) / 2``. Gravity
is the specific force that the accelerometer reads at rest, in the world
frame, so a level sensor at rest integrates no velocity.

The pose written for the sample holds::

    quat[j]  = satq(rne(q[j], 15))
    trans[i] = sat(rne(p[i], 11), 21)
    stamp    = t
    inverse  = 0                           for a gap or a first sample
             = min(65535, rne(2^25 / dt))  otherwise (quotient rounded half to even)

New register values (biases, gravity) reach the integrator only between
samples, never while one is being integrated.

Pose ring
---------

Poses are numbered in the order written, modulo 512. Pose ``k`` is stored at
address ``k >> 1`` of the even bank when ``k`` is even and of the odd bank
when it is odd, so the two poses of any bracket ``(k, k+1)`` are read in one
cycle. Each bank has three SRAMs:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Word
   * - quat_even, quat_odd (256 x 64)
     - ``{z, y, x, w}``, 16 bits each, ``w`` in [15:0]
   * - trans_even, trans_odd (256 x 64)
     - ``{1'b0, z, y, x}``, 21 bits each, ``x`` in [20:0]
   * - stamp_even, stamp_odd (256 x 48)
     - ``{inverse, stamp}``, stamp in [31:0]

The ring retains the last 512 poses at most. The oldest retained pose is
``o`` and the newest ``n``. A rebase discards all of them before the new
pose is written. A pose write takes one cycle on the three SRAMs of its bank,
wins against a read of that bank in the same cycle (the read is retried),
and the pose becomes visible to the search only after all three words are
written. Nothing is read at or beyond the write pointer.

The integrator never overwrites a pose that a group can still use. Once 512
poses are retained, writing pose ``n + 1`` drops pose ``o``. That write waits,
with imu_ready low, while pose ``o`` or ``o + 1`` is at or above the lowest
index in use (``o + 1`` too, because the search may step down to ``o`` in the
same cycle):
the search index while a group is queued or being searched, and the lower
index of a bracket handed to the transform generator and not yet read. When
the header FIFO is empty and no search or bracket is pending, poses are
written freely, so an idle point stream never holds off the IMU link.

Bracket search
--------------

Each header takes an entry of the 16-entry header FIFO. The search takes the
entries in order and finds, for the group's timestamp ``t``, the bracket
``(k, k+1)`` with ``stamp(k) <= t < stamp(k+1)``, compared as signed
differences. The retained poses are assumed to span less than 2^31 ticks.
Beyond that, which bracket the search finds is not specified. The search
index starts where the previous group's search ended, is raised to ``o``
when older poses have been dropped, and moves by one pose per cycle, after a
window refill of up to 4 cycles when it steps down, steps more than two poses
up, or steps up after the last step was down. The outcomes are:

.. list-table::
   :header-rows: 1

   * - Case
     - Poses used
     - alpha
     - Status
   * - ``o <= k < n`` with ``stamp(k) <= t < stamp(k+1)``, inverse of ``k+1`` not 0
     - ``k``, ``k+1``
     - ``min(65535, rne((t - stamp(k)) * inverse(k+1), 9))``
     - 0
   * - as above, inverse of ``k+1`` is 0 (the interval is a gap)
     - ``k``, ``k+1``
     - 0
     - GAP
   * - ``t`` earlier than ``stamp(o)``
     - ``o``, ``o``
     - 0
     - CLAMPED
   * - ``t`` not earlier than ``stamp(n)``, after the wait below
     - ``n``, ``n``
     - 0
     - EXTRAPOLATED
   * - no pose retained, after the wait below
     - identity
     - 0
     - EXTRAPOLATED
   * - any of the above with fewer than two poses retained
     - as above
     - as above
     - FEW_POSES added

The identity is the quaternion ``(32767, 0, 0, 0)`` with zero translation,
taken through the transform below like any pose.

A group whose timestamp is not earlier than the newest pose (or that finds
no pose) waits for a newer pose. Each new pose is compared as it arrives.
The wait ends once its count of core cycles from its start reaches the
current TIMEOUT (a TIMEOUT of 0 ends it at once), and the group is then
transformed with the newest pose. A fired timeout marks the IMU
stale, and while the mark is set such groups go at once, without waiting.
The next pose written clears the mark. Each group that goes with the newest
pose or with the identity is counted in GROUPS_EXTRAPOLATED, and each clamped group in
GROUPS_CLAMPED. After a result the index stays at ``k`` for a bracket, at
``o`` for a clamp and at ``max(o, n - 1)`` for the newest pose.

The compare-and-step loop closes in one cycle: from the index register,
through the selection of two entries of an eight-entry flop window of stamp
words, both 32-bit signed compares, to the choice of the next index. The
window refills from the stamp SRAMs, one even and one odd entry per cycle.

An empty group (a header beat with pt_tlast set, or a header followed
directly by another header) produces no output beat. The search skips an
entry that is known to be empty when it reaches it.

Transform generator
-------------------

For a bracket with poses ``(q0, T0)`` and ``(q1, T1)`` and factor ``alpha``::

    dot    = sum_j q0[j] * q1[j]
    q1     = -q1                       when dot < 0
    qa[j]  = rne(q0[j] * 2^16 + alpha * (q1[j] - q0[j]), 16)      2^-15
    n2     = qa0*qa0 + qa1*qa1 + qa2*qa2 + qa3*qa3                2^-30
    f      = 3 * 2^30 - n2
    qn[j]  = satq(rne(qa[j] * f, 31))                             2^-15
    T[i]   = T0[i] + rne(alpha * (T1[i] - T0[i]), 16)             2^-8 m

``qa`` is the linear interpolation of the two quaternions, and ``qn`` is that
renormalized by one Newton step. For neighbouring poses, at most 0.22 rad
apart (16 rad/s about each of three axes for 8,192 ticks), this small-angle
SLERP differs from a true SLERP of the same two poses by less than 1.5 LSB
of the matrix. The matrix ``R = matrix(qn)`` has, with
``(w, x, y, z) = qn`` and every product exact (2^-30)::

    R00 = 2^30 - 2*(y*y + z*z)   R01 = 2*(x*y - w*z)          R02 = 2*(x*z + w*y)
    R10 = 2*(x*y + w*z)          R11 = 2^30 - 2*(x*x + z*z)   R12 = 2*(y*z - w*x)
    R20 = 2*(x*z - w*y)          R21 = 2*(y*z + w*x)          R22 = 2^30 - 2*(x*x + y*y)
    Rij = sat(rne(Rij, 15), 16)

so +1.0 is saturated to 0x7FFF. The integrator uses the same ``matrix``
function on a stored pose quaternion. The generator takes at most 32 cycles
per group, and a finished result waits in a second buffer until the rotation
array takes it.

Rotation array
--------------

Every point ``(px, py, pz, intensity)`` of a group gives::

    s[i]   = R[i][0]*px + R[i][1]*py + R[i][2]*pz + T[i] * 2^15    2^-23 m
    w[i]   = sat(rne(s[i], 12), 24)                                2^-11 m

The world range of +/-4096 m equals the pose translation's, so a point beyond
it, seen from a pose near the edge of the range, saturates.

and the output beat carries ``w``, the intensity unchanged, and the group's
status with SATURATED added when any of the three coordinates saturated.

The array has ROW_LANES lanes (1 to 3). Each lane holds its own Booth-recoded
copy of the matrix rows it computes, for the current and the next group, and
each point carries a tag that selects one of them, so consecutive groups meet
no bubble. The matrix operand stays fixed for a whole group and only the
point coordinate changes, which keeps the multipliers' switching low. With
three lanes the array takes one point per cycle; with fewer, a lane computes
the rows of a point in turn, for one point every 3/ROW_LANES cycles.

Status bits
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - EXTRAPOLATED
     - the group went with the newest pose, or with the identity
   * - 1
     - CLAMPED
     - the group was earlier than the oldest retained pose
   * - 2
     - GAP
     - the bracket spans an IMU gap, so alpha is 0
   * - 3
     - FEW_POSES
     - fewer than two poses were retained
   * - 4
     - SATURATED
     - this point's world coordinates saturated
   * - 7:5
     - reserved
     - always 0

Point path
----------

Points arrive on the 64-bit stream. A beat with pt_tuser set is a header and
carries the group timestamp in [31:0]. Every other beat is a point of the open
group. A group is closed by pt_tlast on its last point, by pt_tlast on its
header (an empty group), or by the next header. Points that arrive with no
open group are dropped and counted in POINTS_DROPPED.

Points wait in the point buffer, 256 entries of 64 bits in two 256 x 32
two-port SRAMs (points_lo holds [31:0], points_hi [63:32]). Each header FIFO
entry holds the timestamp and, once the group is closed, the buffer address of
its last point. The array starts a group as soon as its matrix is ready,
without waiting for the group to close, so a group may be longer than the
buffer. pc_tlast is set on the last point of every non-empty group. Because
a group may close with the next header rather than with pt_tlast, the newest
point of an open group is read only once the next point has arrived or the
group has closed. When the
buffer or the header FIFO is full, pt_tready is low.

Latency
~~~~~~~

Latencies count core_clk edges, from the edge that takes the input beat to
the edge that takes the output beat. Once its group's matrix is ready and
pc_tready is high, a point takes at most 8 core cycles from its point-buffer
read to its output beat, and at most 3 cycles to that read from the
acceptance of the later of itself and the beat that follows it (the next
point, or the header that closes its group), 11 in all. A point sent with
pt_tlast needs no following beat. With fewer than three lanes a point can
also wait up to 3/ROW_LANES - 1 cycles for the lane to finish the point
before it, so the bound from acceptance is 13 cycles at one lane, for points
that arrive no faster than the array takes them.

Throughput
~~~~~~~~~~

For in-order groups of 32 points or more, the array delivers one point every
3/ROW_LANES cycles, plus one cycle for each pose that the search steps. Each
group also costs a header beat on the point stream, so a long stream at
ROW_LANES = 3 is limited by that port to N/(N+1) points per cycle for groups
of N points. The rate is therefore measured from a full buffer: the
testbench's workload run holds pc_tready low until pt_tready falls, then
holds it high for at most 128 groups. It prints ``FIGURE point_cycles N``,
the core cycles from the first output beat of the second group to the last
beat of the last group, and ``FIGURE point_bound M``, the sum over those
groups of points x 3/ROW_LANES plus poses stepped. point_cycles must not
exceed point_bound.

Rate rule
~~~~~~~~~

A group waits for its upper pose while its points fill the buffer. The point
rate times (IMU period + sample latency - point latency) must therefore stay
within 256 points, or pt_tready falls; no point is lost either way. The
sample latency, from acceptance on the IMU link to the pose being visible to
the search, is at most 160 core cycles unless the pose write waits for a pose
in use (Pose ring). The integrator takes one sample at a time, so imu_ready
is low from each acceptance until that sample's pose is visible. The TIMEOUT
reset value, 168,000 cycles (1.2 ms at 140 MHz), covers a 1 kHz IMU period
with 20% to spare.

Register ring and crossings
---------------------------

The register ring runs on ring_clk (25 MHz). Biases, gravity and the timeout
are written into shadow registers in the ring domain. A write of APPLY moves
them to the core domain, and a write of SNAPSHOT brings the counters back.
Both crossings use a four-phase handshake:

1. The sender loads a holding register and raises its request. Holding
   registers have no functional reset and change only while request and
   acknowledge are both low.
2. The receiver, seeing its synchronized request high while its own
   acknowledge is low, copies the holding register and raises acknowledge.
3. The sender, seeing the synchronized acknowledge, lowers its request.
4. The receiver, seeing the request low, lowers acknowledge.

Requests and acknowledges are cleared by their own domain's reset. For a
snapshot the ring raises the request and the core is the sender of data: the
core loads its holding register from the counters in step 2 and the ring
copies it into the readable snapshot registers in step 3.

An apply or a snapshot is in progress from the ring cycle in which its
request rises until the ring sees the acknowledge low again. A shadow write
lands at once, also while an apply is in progress; the apply carries the
values held when it started. A write of APPLY while one is in progress is
kept, one deep, and starts when the first has finished, with the shadow
values of that moment. SNAPSHOT behaves alike.

The core holds the applied values in its configuration registers. The timeout
takes effect at once; biases and gravity wait until the integrator is between
samples.

Resets
------

core_rst_n and ring_rst_n are asserted asynchronously and released through a
two-flop synchronizer in their own domain. Each must be held low for at least
200 ns (five ring_clk periods), which covers its own synchronizer, the other
domain's two-flop synchronizer and one cycle more.

A core reset alone clears the core domain: the integrator state and time base,
the pose ring's pointers, the header FIFO, the point buffer's pointers, the
search and transform state, the array, the egress, the counters and the
applied configuration (back to the reset values of the interface
description). While the core is in reset and until its synchronized reset is
released, pt_tready, imu_ready and pc_tvalid are low. The ring domain keeps
its shadow and snapshot registers and keeps forwarding frames.

A ring reset alone clears the shadow registers and the snapshot registers,
drops ring frames (ring_out_valid low), and returns its side of both
handshakes to idle. The core keeps running with its applied values. After
the reset the ring node drops the beats that arrive while its synchronized
reset is still asserted, and then forwards every beat unchanged, without
serving it, until it sees ring_in_valid low.

The ring raises an apply or snapshot request at the ring_clk edge that takes
the command's data beat. Each side answers at its first edge after the
output of its two-flop synchronizer changes. The outcome of a reset in each
phase of a transfer:

.. list-table::
   :header-rows: 1

   * - Reset
     - Phase
     - Outcome
   * - ring
     - apply write not yet taken (before the data beat's edge)
     - nothing is transferred; the core keeps its applied values
   * - ring
     - apply request raised, not yet seen by the core
     - the core either loads the values of the interrupted apply or loads
       nothing; it never loads reset or mixed values
   * - ring
     - acknowledge raised, or request already lowered
     - the apply has completed; the core lowers its acknowledge
   * - core
     - before the apply request
     - the core's configuration returns to reset values, and the apply
       then runs after the reset
   * - core
     - apply request raised, not yet seen by the ring's acknowledge sync
     - the core's configuration returns to reset values, then the core
       completes the apply after its reset, ending with the applied values
   * - core
     - acknowledge seen by the ring's synchronizer, request not yet lowered
     - the ring completes the handshake; the core ends with reset values
   * - core
     - request already lowered by the ring
     - the apply was complete; the core ends with reset values
   * - ring
     - snapshot in progress
     - the snapshot is abandoned; snapshot registers read 0
   * - core
     - before the snapshot request
     - the snapshot reads the cleared counters
   * - core
     - snapshot request raised, not yet acknowledged, or acknowledged and
       not yet copied
     - the ring receives either the counters before the reset or the
       cleared counters (0), never a mix
   * - core
     - snapshot completed
     - the snapshot registers keep the counters from before the reset
   * - both
     - any
     - every register returns to its reset value

Scan
----

Full scan uses sg13g2 scan flops with asynchronous reset. Chains 0 to 6 hold
core_clk flops and chain 7 holds ring_clk flops, so no chain mixes clocks. In
scan_mode the resets come from the ports, past the synchronizers. SRAMs are
not in the chains; their BIST inputs are tied inactive and A_DLY and B_DLY
are tied to 1. Clock gates are sg13g2_slgcp_1 with the test enable on scan_en.

Microarchitecture
-----------------

Every unit runs on core_clk with the synchronized core reset ``rst_n``
(active low, asserted asynchronously), except the ring side of
register_ring. Widths are in brackets. Pose indices are 9 bits (modulo 512),
buffer addresses 8 bits, and buffer pointers 9 bits so that a full buffer
differs from an empty one. Vectors of three or four components are packed
with x (or w) in the lowest bits. Unit boundaries, and the signals that
cross them:

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Job
   * - u_point_ingress
     - point_ingress
     - point stream slave, header and point split, buffer write, header FIFO
   * - u_point_buffer
     - point_buffer
     - points_lo and points_hi (sram_2p_256x32)
   * - u_integrator
     - strapdown_integrator
     - IMU link slave, bias subtraction, integration, pose write
   * - u_pose_ring
     - pose_ring
     - quat_even, quat_odd, trans_even, trans_odd (sram_1p_256x64), stamp_even,
       stamp_odd (sram_1p_256x48), pointers, arbitration, overwrite protection
   * - u_bracket_search
     - bracket_search
     - stamp window, compare-and-step, timeout and stale mark, alpha
   * - u_transform
     - transform_generator
     - SLERP, renormalization, matrix, translation, double buffer
   * - u_rotation_array
     - rotation_array
     - buffer read, Booth-recoded lanes, rounding and saturation
   * - u_cloud_egress
     - cloud_egress
     - point-cloud master, two-entry skid buffer
   * - u_register_ring
     - register_ring
     - ring node, shadow and snapshot registers, both crossings, counters,
       applied configuration
   * - u_core_reset, u_ring_reset
     - reset_sync
     - reset synchronizers with the scan_mode bypass

Each SRAM wrapper holds its kit macro as the instance ``macro``.

point_ingress to point_buffer::

    buf_wr_en, buf_wr_addr[8], buf_wr_data[64]         write, point beat as received

point_ingress and rotation_array share the buffer pointers. ``buf_wr_ptr[9]``
counts points written and ``buf_rd_ptr[9]`` points released; the buffer is
full when they differ by 256 and empty when equal.

Header FIFO, search side (point_ingress to bracket_search)::

    hdr_valid            an entry waits for the search
    hdr_stamp[32]        its timestamp
    hdr_skip             the entry is closed and empty
    hdr_take   (in)      the search takes it, or skips it when hdr_skip was high in the cycle before

Header FIFO, array side (point_ingress to rotation_array). An entry stays in
the FIFO until the array finishes it::

    grp_valid            the entry after the last finished one has been taken by the search
    grp_skipped          the search skipped it, so no matrix comes for it
    grp_closed           the group is closed
    grp_empty            closed with no point
    grp_last_addr[8]     buffer address of the group's last point, valid when closed
    grp_done   (in)      the array has finished the entry

point_buffer read (rotation_array to point_buffer)::

    buf_rd_en, buf_rd_addr[8]
    buf_rd_data[64]      the cycle after buf_rd_en, straight from the macros

strapdown_integrator to pose_ring, one pose at a time::

    pw_valid, pw_ready   pw_ready pulses in the cycle the pose becomes visible
    pw_rebase            discard every retained pose before writing this one
    pw_quat[64], pw_trans[64], pw_stamp[48]    the three words as stored

bracket_search to pose_ring::

    sr_req, sr_addr[8]           read stamp_even[sr_addr] and stamp_odd[sr_addr]
    sr_grant                     the read happens this cycle
    sr_even_data[48], sr_odd_data[48]          two cycles after sr_grant, held to the next grant
    use_valid, use_index[9]      lowest pose index the search or its bracket register still uses

pose_ring to bracket_search::

    pose_count[10]               poses retained, 0 to 512
    pose_oldest[9], pose_newest[9]
    pose_new, pose_new_index[9], pose_new_word[48]    a pose became visible
    pose_rebase                  the ring was emptied; the next pose_new is its first pose

bracket_search to transform_generator::

    br_valid, br_ready
    br_lo_index[9], br_hi_index[9]   equal for a single pose
    br_alpha[16]
    br_status[4]                 EXTRAPOLATED, CLAMPED, GAP, FEW_POSES in bits 0 to 3
    br_identity                  no pose: use the identity

transform_generator to pose_ring::

    tq_req, tq_lo_index[9], tq_hi_index[9]
    tq_grant                     the read happens this cycle
    tq_lo_quat[64], tq_lo_trans[64], tq_hi_quat[64], tq_hi_trans[64]   two cycles after tq_grant, held to the next grant

The SRAM outputs go straight into capture flops in pose_ring, hence the two
cycles. The search keeps a bracket's index protected for one cycle after
``br_valid && br_ready``, so tq_req rises in that cycle at the latest and
stays high until tq_grant.

transform_generator to rotation_array, one result per non-skipped group::

    mx_valid, mx_ready
    mx_rot[144]                  R00, R01, R02, R10, ... R22, 16 bits each, R00 lowest
    mx_trans[63]                 T x, y, z, 21 bits each
    mx_status[4]

rotation_array to cloud_egress::

    ob_valid, ob_data[96], ob_last   one output beat, formatted as on pc_tdata
    eg_space                     egress has room for every beat still in the array (from a flop)

The egress holds its output register and a queue sized to the beats in
flight when the array stops reading: 7, 6 or 4 beats in all at three, two or
one lanes. A two-entry skid buffer cannot absorb the six cycles between the
array's last read and its last beat.

register_ring to the core units (core domain)::

    cfg_gyro_bias[48], cfg_accel_bias[48], cfg_gravity[48]   x in [15:0]
    cfg_timeout[24]
    between_samples   (in, from the integrator) biases and gravity may change now
    cnt_points_dropped, cnt_samples_dropped, cnt_imu_gaps,
    cnt_groups_clamped, cnt_groups_extrapolated, cnt_time_rebases   (in, one-cycle pulses)

Scan ports are declared on the top and left unconnected in the RTL apart from
the clock gates' test enable and the reset bypass; scan_out is driven low
until the chains are stitched.

Integrator pipeline
~~~~~~~~~~~~~~~~~~~

The integrator runs a fixed program of 90 steps through one 33 x 17
multiplier. A step issued in cycle ``c`` moves through five registers:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Registered at its end
   * - c
     - program word, operand select
     - operand_a, operand_b
   * - c + 1
     - radix-4 Booth rows and carry-save tree
     - rows_sum, rows_carry
   * - c + 2
     - accumulate (67-bit add); offset select
     - accumulator, offset
   * - c + 3
     - rounding window, tie, add of the offset
     - result
   * - c + 4
     - saturation, write enable of one state register
     - attitude, velocity, position and the other targets

The program word itself is read in cycle ``c - 1``. A step's result is
therefore readable as an operand from cycle ``c + 5``, and the program never
reads a target sooner.

A velocity, position or midpoint update adds the rounded product to the old
state (``v + rne(aw h, 29)`` and the like). That old value, the offset, is
selected from the ten attitude, velocity and position registers in cycle
``c + 2`` and held in its own register, so that cycle ``c + 3`` holds only
the rounding add. A step whose result goes onto an offset register must
therefore issue at least three cycles after the last step that writes that
register (two would do with the offset read in cycle ``c + 3``). The program
meets this with a wide margin: each velocity and position register is the
offset of the one step that writes it, and so was last written in the
previous sample, and a midpoint's offset is an attitude register, last
written in the previous sample as well, at least 40 cycles earlier. The
integrator's unit test checks in every cycle that no offset register is
loaded in the cycle that selects it or in the cycle that adds it, and fails
runs in which one load is forced into either cycle.

Sizing
------

ROW_LANES was chosen after the first synthesis of the whole block, as the
value whose cell count lies nearest the planned 32,000 cells. The counts come
from the ORFS synthesis of the flow configuration (slow corner, ABC area
script, hierarchy kept), before scan and placement repair:

.. list-table::
   :header-rows: 1

   * - ROW_LANES
     - Cells
     - Standard-cell area (um^2)
   * - 3
     - 61,345
     - 853,000
   * - 2
     - 53,740
     - 783,000
   * - 1
     - 43,128
     - 654,000

Every count is above the plan, so ROW_LANES is 1. The array then delivers one
point every three cycles, 46.7 million points per second at 140 MHz. The
largest units at one lane were the integrator (10,023 cells), the array with
its lane (11,547) and the transform generator (9,284, later 7,071 once its
multipliers were split into two stages).

Floorplan and clocking
----------------------

The eight SRAMs stand in four rows across the block, and the logic fills the
two bands between them. Band A, between the quaternion and translation rows,
holds the transform generator. Band B, between the timestamp row and the
point buffer, holds the rest. Coordinates are in um from the die's
lower-left corner.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline is fixed at RTL freeze from the synthesized area, so that the
cells and SRAMs fill 53% of the core. ORFS synthesis of the frozen RTL gives
1,356,284 um^2 for the whole block, of which the eight SRAMs take 706,955 um^2
and the standard cells 649,329 um^2. The core must then hold

    1,356,284 / 0.53 = 2,559,026 um^2.

The die is a 3:2 rectangle with the wide side horizontal, and the core keeps
about 25 um to the die edge on every side for the supply ring. The core's
corners sit on the 0.48 um site grid and the 3.78 um row grid. The smallest
such die with round dimensions is 2,025 x 1,350 um, whose core runs from
(24.96, 26.46) to (1,999.68, 1,323.00) um:

    1,974.72 x 1,296.54 = 2,560,303 um^2, so the starting utilization is 53.0%.

Compared with the planning die of 1,950 x 1,300 um, the extra height goes to
band B, between the timestamp row and the point buffer, and the extra width
to the east channel. The macro rows keep their order and orientation.

Macro rows and data flow
~~~~~~~~~~~~~~~~~~~~~~~~

Every kit SRAM has its pins on its lower long edge, so R0 faces them south
and MX north, and each row is turned to face the logic that uses it. The
instances are the ``macro`` cells of the SRAM wrappers:

========== =============================== =============== ===== =============== =========== ========
Instance   Kit macro                       Size (um)       Row   Lower-left (um) Orientation Pin edge
========== =============================== =============== ===== =============== =========== ========
quat_even  RM_IHPSG13_1P_256x64_c2_bm_bist 784.48 x 118.78 north 105.12, 1202.04 R0          south
quat_odd   RM_IHPSG13_1P_256x64_c2_bm_bist 784.48 x 118.78 north 930.72, 1202.04 R0          south
trans_even RM_IHPSG13_1P_256x64_c2_bm_bist 784.48 x 118.78 upper 105.12, 831.60  MX          north
trans_odd  RM_IHPSG13_1P_256x64_c2_bm_bist 784.48 x 118.78 upper 930.72, 831.60  MX          north
stamp_even RM_IHPSG13_1P_256x48_c2_bm_bist 596.48 x 118.78 lower 480.48, 703.08  R0          south
stamp_odd  RM_IHPSG13_1P_256x48_c2_bm_bist 596.48 x 118.78 lower 1118.40, 703.08 R0          south
points_lo  RM_IHPSG13_2P_256x32_c2_bm_bist 702.83 x 136.97 south 552.48, 26.46   MX          north
points_hi  RM_IHPSG13_2P_256x32_c2_bm_bist 702.83 x 136.97 south 1296.48, 26.46  MX          north
========== =============================== =============== ===== =============== =========== ========

The rows are placed by rule on the site and row grid, with 41 um between the
two macros of a row. The quaternion row is flush with the top of the core,
80 um in from its west edge. The translation row is 250 um lower, so the two
rows face each other across band A (251.66 um) and the transform generator
reads both poses of a bracket over short wires. The timestamp row sits back
to back under the east part of the translation row, flush with its east end,
and faces south onto the bracket search and its stamp window. The point
buffer is flush with the south-east corner and faces north.

Band B follows the points from west to east: the point ingress by the pt_*
pins, the integrator and the register ring in the south-west by the IMU and
ring pins, the bracket search under the timestamps, and the rotation array
and egress in the east by the pc_* pins. In the sketch (30 um a character
across) W marks the west channel, and ``v`` or ``^`` a macro's pin edge::

           +-------------------------------------------------------------------+
           | W +------------------------+ +-------------------------+          |
           | W |     quat_even  R0      | |      quat_odd  R0       |          |
           | W +vvvvvvvvvvvvvvvvvvvvvvvv+ +vvvvvvvvvvvvvvvvvvvvvvvvv+          |
           | W                                                                 |
           | W      band A: transform generator                       east     |
           | W                                                        channel  |
           | W +^^^^^^^^^^^^^^^^^^^^^^^^+ +^^^^^^^^^^^^^^^^^^^^^^^^^+          |
           | W |     trans_even  MX     | |      trans_odd  MX      |          |
           | W +------------------------+ +-------------------------+          |
           |               +------------------+ +-------------------+          |
           >               |  stamp_even  R0  | |   stamp_odd  R0   |          >
           >               +vvvvvvvvvvvvvvvvvv+ +vvvvvvvvvvvvvvvvvvv+          >
           >                                                                   >
      pt_* >  ingress      bracket search                rotation array,       > pc_*
           >                                             egress                >
           >  band B                                                           >
           >  integrator,    +^^^^^^^^^^^^^^^^^^^^^^+ +^^^^^^^^^^^^^^^^^^^^^^^+>
           |  register ring  |    points_lo  MX     | |     points_hi  MX     ||
           |                 +----------------------+ +-----------------------+|
           +*=============-----------------------------------------------------+
            ^ core_clk    south pins

Channels and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

The kit SRAMs obstruct Metal1 to Metal4, so Metal5 is the only signal layer
across a macro, and it runs east-west. No wire crosses a macro row from north
to south, and the gaps inside the rows do not line up from the translation
row to the timestamp row. Band A is reached through the two row-end channels
only:

- The west channel, 80.16 um wide beside the quaternion and translation
  rows, carries the pose writes from the integrator.
- The east channel, 284.48 um wide from x = 1715.20 um and from the
  timestamp row's pin halo up, carries the bracket to the transform
  generator and the matrix back to the rotation array.

Both channels have soft placement blockages, so global placement leaves them
to the wires and legalization can still use them. With a density limit
instead, global placement filled the east channel with cells that the
detailed placer could not place (DPL-0036).

A hard placement blockage 40 um deep covers each macro's pin edge, which
leaves the pin wires room to escape before they meet cells. Cell rows stop
4 um short of every macro edge. The 9.74 um gap of the back-to-back pair and
the gaps inside the rows are blocked too, as they are too narrow for logic.
Between the pin halos, band A keeps about 170 um of cell rows and band B
459.65 um.

Cells placed by rule
~~~~~~~~~~~~~~~~~~~~

Two groups of cells are fixed before global placement, and the placer puts
the rest around them.

The integrator writes each pose through 127 registers (the four quaternion
components of 16 bits and the three positions of 21 bits), and these drive
nothing but the data inputs of the quaternion and translation SRAMs. That
path is a whole cycle of wire. The registers are found as the fan-in of
those data inputs and fixed in band B at the foot of the west channel: in
rows from just under the translation row downward, over the first 120 um
of row from the core's west edge, at a density of 60%. The integrator's
logic then stays in band B, and the pose wires go straight up the channel.

Two other places were tried. Left to the placer, the registers sat in band
A by the SRAMs, the placer split the saturation logic between the bands,
and a nand4_1 in band B drove 185 fF through the channel with a 3.3 ns
slew (-0.652 ns at sign-off). Fixed in band A at the channel's top, they
drew about 500 of the integrator's cells across the translation row, where
cells that the placer saw as neighbours were 700 um apart by wire. Fixed in
band B but 80 to 445 um east of the core's edge, their wires ran east over
the middle macro rows on Metal5, the only layer free there, and the global
route overflowed.

Every SRAM input whose net is driven by a tie cell (A_BM, the BIST inputs,
A_DLY and B_DLY, and the translation SRAMs' unused data bit 63) has a tie
cell of its own, fixed in the first free row outside the macro's pin
halo and in line with the pin, up to four rows out. Placed with the rest,
some of stamp_even's BIST mask ties landed in band A, 300 um from their
pins, with 0.57 ns of slew at the typical corner against the SRAM's limit
of 0.476 ns.

Antenna diodes at the SRAMs are added later, on the routed block. Every
SRAM input net gets an sg13g2_antennanp just outside the pin halo, in line
with its pin, and every gate that an SRAM output drives gets one beside it.
OpenROAD's antenna check knows an SRAM pin only from its LEF figures, while
the wire inside the macro adds up to about 40% of the limit, and a driver
protects a gate only from the layer on which metal joins the two. Nets
that the check passes can therefore break the rule in the GDS. Each round
of the timing ECO, and the functional ECO, adds a diode wherever such a net
lacks one within 50 um. The tie nets above need none, since their wires
are short.

Pins and routing layers
~~~~~~~~~~~~~~~~~~~~~~~

Each port group has its span next to the unit it serves. Pins are placed
again after the first global placement, so that they move next to their
logic within the span.

======= =============== ============== ==================================================
Edge    Span (um)       Layer          Ports
======= =============== ============== ==================================================
south   x = 30          Metal4         core_clk, at the south-west corner
south   x = 36 to 420   Metal2, Metal4 core_rst_n, ring_clk, ring_rst_n, imu_*, ring_in_*,
                                       ring_out_*, scan_*
west    y = 170 to 650  Metal3         pt_*
east    y = 170 to 650  Metal3         pc_*
======= =============== ============== ==================================================

Signal wires use Metal1 to Metal5 and clock wires Metal2 to Metal5, and
nothing above Metal5 carries a signal. The global route reduces the capacity
of Metal1 by 90%, Metal2 by 65%, Metal3 by 50%, and Metal4 and Metal5 by 15%.

Power grid
~~~~~~~~~~

The block has one supply domain, and the SRAMs' VDD!, VDDARRAY! and VSS!
pins join VDD and VSS.

=================== ================================= ======== ==========================
Layer               Shapes                            Width    Pitch
=================== ================================= ======== ==========================
Metal1              rails along the cell rows         0.44 um  7.56 um per net
TopMetal1           vertical straps, out to the ring  2.2 um   75.6 um, first at 13.6 um
Metal5              horizontal straps over each SRAM  2.0 um   20.0 um, first at 6.0 um
Metal5, TopMetal1   ring, 4.5 um outside the core     5.0 um   2.0 um spacing
=================== ================================= ======== ==========================

The rails are joined to the TopMetal1 straps by via stacks. Over an SRAM the
Metal5 straps cross the macro's upright Metal4 supply pins and are joined to
them and to the TopMetal1 straps above. The block's supply pins are on
TopMetal1, and TopMetal2 is left empty for the SoC's grid.

No Metal5 straps run over the cell rows. With them, pdngen could not place
the rail vias to TopMetal1 within about two rows of each Metal5 strap
(PDN-0178) and stopped, so the rows take their supply from TopMetal1 alone.

Static IR drop must stay within 3% of the supply on each rail, VDD and VSS,
from the SoC's supply to the block's cells. The drops of the levels add, so
the limit is shared out: the block's own grid takes at most 0.5% (6 mV at
1.2 V) from its pins, and the SoC's grid at most 2.5% down to those pins.

Clock distribution
~~~~~~~~~~~~~~~~~~

core_clk enters at the south-west corner. Most of its sinks lie in band B
and the east, and from the pin band A is reached only through the west
channel. A single tree rooted in band B was estimated at 2.8 to 3.2 ns of
insertion delay, so the clock tree stage first builds a trunk of two
buffered branches:

- The north branch runs up the middle of the west channel (x = 64.96 um)
  and east along band A to the centre of band A's sinks.
- The east branch runs north to 10 um above the point buffer's pin halo
  (y = 213.43 um), east above the point buffer row, and north to the centre
  of band B's sinks.

Sinks above the translation row (y > 950.38 um) go to the north branch and
all others to the east branch. A centre is the middle of the bounding box
of the branch's sinks. The trunk has an sg13g2_buf_16 at the start of each
branch and then every 400 um, but none within 150 um of the centre, where
the tree builder puts its sg13g2_buf_16 root. Below each root the builder
clusters up to 8 sinks within 100 um and places sg13g2_buf_8 and
sg13g2_buf_16 at most 400 um apart, balancing the gated branches against
the rest.

The builder also buffers the pin's net, which drives only the two branch
inputs beside the pin. After the tree is built, trunk_bypass takes these
buffers (clkbuf_*) off the path from the pin to each branch and keeps the
delay buffers (delaybuf_*) that balance one branch against the other.

A clock gate whose loads lie on both sides of the translation row is copied
before the tree is built. The copy takes the loads of the side with fewer
of them, shares the original's enable and test enable, and stands at their
centre, and the original moves to the centre of the loads it keeps, so that
no gated tree crosses the macro rows. The copy's enable wire crosses the
row instead, and its clock-gating check is timed with the other paths. Leaves that served
flops in both bands had reached 392 ps of clock slew at the typical corner.

The kit's Liberty sets a fanout limit of 8, which holds on clock nets too.
With dummy loads off (CTS-0118), the builder still leaves some nets of the
gated trees with 16 to 32 loads. The buffer of such a net is copied onto the
same input net for every further 8 loads, and the loads are shared out by
position, so no sink gets an extra level.

Every clock gate then moves to the centre of the loads it drives. A gate
has drive 1, and where placement had left it beside its enable logic it
drove up to 400 um of wire to its subtree: 0.5 ns on placement estimates
and 0.9 ns once routed, which the builder had balanced the whole tree
against. At its loads the gate drives a short net, and the long wire is on
its clock input, driven by an sg13g2_buf_16.

The builder balances every branch to its latest with chains of delay
buffers, so with the gates moved the tree is balanced again by script. A
delay buffer is taken out, from the top of each chain, while the latest
register below it stays at or after the latest arrival that no chain can
lower, and while its input net stays within 8 loads. A gated branch whose
registers then come more than 0.35 ns before that arrival gets
sg13g2_buf_16 pads of about 0.1 ns each ahead of its gate. In trial c3
(runs/closure.rst) this took 36 delay buffers out and put 41 pads ahead of
gates, and the registers' arrivals went from 2.190 to 3.121 ns to 2.306 to
2.741 ns on placement estimates.

The tree has no useful skew. Up to run r6 a clock gate whose registers
ended paths with under 0.3 ns of slack was padded later, which took the
integrator's result registers 0.3 ns past the balance and the skew over
0.6 ns once routed. The integrator's post stage was then shortened at its
cause (Integrator pipeline), and the pads were taken out.

Clock wires are estimated with Metal4's resistance and capacitance, where
the router puts most of them. Clock nets are routed with the signals and
without a non-default rule. Confined to Metal4 and Metal5 with double
spacing there, they came out 90 ps faster than this estimate on average,
the detailed route took about twice as long, and setup on the routed block
was 0.28 ns worse (trial t4 of runs/closure_cause.rst), so the default
rule stays. With the platform's own clock figure, close
to Metal2's resistance, the tree read 0.15 ns later than routed on average
and balanced the SRAM clock pins against the wrong arrivals (trial c1 of
runs/closure.rst).

The SRAM clock pins leave the clock before the tree is built, because the
builder would give them a tree of their own, apart from the registers that
read them. Afterwards each pin joins the buffer-driven net behind the same
clock gates whose arrival is nearest the mean arrival at the registers that
launch its address, data and enables, counting 0.2 ps per um of distance.
When a full net fits better by more than 0.05 ns, its buffer is copied next
to the SRAM. A pin still more than 70 ps early gets pads, and a gate whose
capture registers come more than 70 ps before an SRAM's input registers
is padded too (the array's capture gate, 0.25 ns early against the point
buffer's read address). The pin is then clocked with its input registers, which keeps
hold at the SRAM without delay cells. The capture registers lie behind
clock gates of their own and are clocked later, which the read data gains.
Matched to the capture registers instead, the pins came up to 0.7 ns after
their address registers, and hold repair then put 3.4 ns of delay cells into
the pose ring's read address.

The tree is balanced on placement estimates, and a branch that routes
slower than its estimate can end up late. The clock ECO (``flow/clock_eco.tcl``)
therefore runs on the routed block between the second and the last timing
round, on extracted parasitics. An SRAM clock pin more than 80 ps after the
mean of its input registers, and the branch of the latest register while
the registers spread over more than 0.57 ns, move one delay buffer up the
builder's chain that feeds them, and the nets that changed are routed
again. The margins under the limits of 0.1 and 0.6 ns cover the new wires.
In run r7 the odd quaternion and translation SRAMs' clock pins came 0.18 ns
after their input registers and one stamp register 0.15 ns after its
estimate, which took the skew to 0.624 ns (runs/release_1_1.rst).

ring_clk enters on the south edge next to the register ring and gets a small
tree in the south-west, without a trunk.

Clock budgets
~~~~~~~~~~~~~

The insertion delay of core_clk is planned against a target of 2.7 ns:

=============================== ============
Part                            Budget (ns)
=============================== ============
Input buffer                    about 0.15
Trunk, pin to root              at most 1.5
Leaf levels and clock gates     about 0.8
Insertion delay, total          2.45
=============================== ============

The limits below hold at the slow corner. scripts/clock_report.tcl measures
them on the clock-tree and routed databases, and the run records keep the
figures.

============================================================ ===========
Figure                                                       Limit (ns)
============================================================ ===========
Insertion delay, latest register clock pin, each clock       2.7
Skew, latest to earliest register clock pin, each clock      0.6
Registers on port paths, from their clock's mean arrival     0.3
Local skew of the bracket search's stamp window              0.05
SRAM clock pin, from the mean of its input registers         0.1
SRAM clock pin, after its earliest capture register          0.1
============================================================ ===========

Port budgets count from the mean clock arrival at the registers once the
tree is built, so a port register clocked away from the mean loses the
difference from its path. A clock gate would add its delay and subtree,
which is why the registers behind pt_tvalid, imu_valid, pc_tready and the
ring input load through enable muxes instead. The stamp window closes the
compare-and-step loop in one cycle (see Bracket search), so its flops need
nearly the same clock edge.

Timing modes and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times a functional mode (core_clk 7.143 ns, ring_clk 40 ns,
scan_en and scan_mode at 0) and a shift mode (both clocks 40 ns, both
controls at 1). The flow's constraints leave the controls free and time no
setup from them, so that shift paths and the reset bypass are repaired with
the functional paths. Every mode has a setup uncertainty of 0.2 ns, a hold
uncertainty of 0.05 ns and a derate of 5% on cell and net delays. Inputs
are driven by an sg13g2_buf_4 and outputs load 15 fF. The external delays,
at most (and 0 at least), are:

===================================== ================== ===========
Ports                                 Clock              Delay (ns)
===================================== ================== ===========
pt_*                                  core_clk           2.5
imu_*                                 core_clk           3.9
pc_*                                  core_clk           3.2
ring_in_*, ring_out_*                 ring_clk           18.0
scan_in, scan_out                     the chain's clock  2.0
scan_en, scan_mode                    both               2.0
===================================== ================== ===========

Paths between the two clocks, which pass through synchronizers or steady
holding registers, and paths from core_rst_n and ring_rst_n are bounded to
7.0 ns without clock latency, so that a value settles within one core cycle.
They have no hold or removal check.

Test
~~~~

The chains are given under Scan. The scan flops replace the plain flops
right after the floorplan, ahead of the power grid, because scan_replace
crashes on this kit once the grid exists. After global placement each
clock's flops are ordered along a serpentine of 60 um horizontal bands and
cut into chains of equal length.

Release 1.2: snapshot with clear
--------------------------------

Release 1.2 is planned as a functional ECO on release 1.1. It is not built,
and nothing in this section is in the block that the rest of this
specification describes. Release 1.2 would read ID 0x44534B02.

In release 1.2 a CONTROL write with bits 1 and 2 set (0x6) is a SNAPSHOT
with CLEAR. It runs the snapshot's handshake (Register ring and crossings),
and in the core cycle of step 2, in which the core loads its holding
register, every one of the six counters is zeroed. The holding register takes the counters' values from
before the clear, so the snapshot reads what was counted up to that cycle.
An event in that same cycle is counted into the cleared counter, which then
reads 1 at the next snapshot, so no event is lost between two snapshots with
clear. A saturated counter (0xFFFF) is cleared like any other. Each counter
is clocked through its own clock gate, and the gate opens for the clear as
well as for the counter's event. Bit 2 written without bit 1 does nothing.

The clear flag is a one-bit holding register on the ring side, beside the
apply's. It is loaded as the snapshot request rises, stays steady while
request or acknowledge is high, and has no functional reset. The core
samples it in step 2 together with the synchronized request, as it samples
the apply's held values, so no synchronizer is added and the 7.0 ns bound
between the clocks (Floorplan and clocking, Timing modes and port budgets)
covers it.

A snapshot is in progress while snapshot_request or the synchronized
acknowledge is high. A SNAPSHOT, with or without CLEAR, written while a
snapshot with clear is in progress is absorbed: it is not kept and nothing
more happens. A second snapshot would otherwise copy only the few events
since the clear over the first one's result before software could read it. A SNAPSHOT written while a
snapshot without clear is in progress is kept one deep as before, and the
kept snapshot clears if any write that it stands for had bit 2 set. A write
in the ring cycle in which a kept snapshot starts is merged into it, and
its bit 2 counts.

CONTROL reads bit 1 while any snapshot is in progress or kept, and bit 2
while the snapshot in progress, or the one kept, is a snapshot with clear.

A snapshot with clear adds no synchronizer, so the 200 ns reset minimum
covers it. A ring reset during a snapshot with clear can lose the counts
since the last snapshot, because the core may clear its counters while the
ring, being reset, drops the copy. The outcomes that release 1.2 adds to
the reset table under Resets:

.. list-table::
   :header-rows: 1

   * - Reset
     - Phase
     - Outcome
   * - ring
     - snapshot request with clear raised, not yet seen by the core
     - the core either clears the counters in step 2 or does nothing;
       snapshot registers read 0, so the counts since the last snapshot may
       be lost
   * - ring
     - snapshot with clear loaded by the core (acknowledge raised), or
       copied and request lowered
     - the counters were cleared in step 2 and the copy is dropped;
       snapshot registers read 0, and the counts since the last snapshot
       are lost
   * - ring
     - snapshot with clear kept behind a snapshot without clear
     - the kept snapshot is dropped and clears nothing; the one in progress
       is abandoned as a snapshot without clear is
   * - core
     - before the snapshot request with clear
     - the snapshot reads the cleared counters and clears them again
   * - core
     - snapshot request with clear raised, not yet acknowledged, or
       acknowledged and not yet copied
     - the ring receives either the counters before the clear or the
       cleared counters (0), never a mix; the counters restart from 0
       either way
   * - core
     - snapshot with clear completed
     - the snapshot registers keep the counters from before the clear

Software should give snapshots with clear one owner. A SNAPSHOT written by
anyone while a snapshot with clear is in progress is absorbed and returns
the same result, so a second agent that restarts the counts at the same
moment gets the first one's figures and not its own. After a ring reset,
software should write one snapshot with clear and take the counts from
there.
