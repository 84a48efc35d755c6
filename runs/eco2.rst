eco2: the bracket-search mend as a functional ECO on release 1.1
================================================================

ECO 2 makes release 1.1.1 from release 1.1's routed database. In release
1.1, once the pose ring held 512 poses, every search index passed the
search's retention test, ``(index - o) mod 512 < 512``. A pose write that
dropped the pose at the index therefore left the index on that ring
address, which from then on held the newest pose. With the point stream
idle for 512 samples or more, the next group's search started from an
arbitrary retained pose, and a group near the oldest pose was searched by
walking down, one pose per cycle, while later writes dropped the poses
ahead of it. The pose ring's protection (no write while the index is at
``o`` or ``o + 1``) did not hold those writes, since the index was far from
``o``. In the bench case of the Verification plan (ECO 2 bench), a group at
stamp(190) + 1 came out after 468 cycles, clamped to pose 194 (status
0x02), where the specification gives the bracket (190, 191) in about 70.

The mend is in the pose ring (``eco/eco2/rtl.patch``): a write that drops
the pose at the search index also raises ``pose_rebase``, so the search
jumps to the new oldest pose one cycle later, exactly as after a rebase.
No write can follow in that cycle, since ``pw_ready`` answers each write.
Only the ``pose_rebase`` register's next state changes, and the search's
one-cycle loop is not touched, because ``pose_rebase`` already fed its jump
from a register. rtl/ stays as release 1.1 has it.

Run
---

Run r12 (runs/release_1_1_1.rst) rebuilt release 1.1 at 8 threads, and
``make eco-route`` (``eco/functional_eco.tcl`` with ``ECO_NAME=eco2``) ran
on its final database. The script is the one that ECO 1 used, with its
register list moved to ``eco/NAME/changed_registers.tcl`` and the fix
below. Its fourth run, at commit 317936e, took 21 minutes at 8 threads;
the figures below are that run's, and the second and third gave the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO script
   * - registers changed
     - 1 (``u_pose_ring/pose_rebase``), no new flop
   * - gates copied
     - 153: the write condition (the hold compares on the search index and
       the transform read, the pose count, the header FIFO's valid) and
       the new compare of the search index with the oldest pose
   * - cells added
     - 161 (159 by sign-off's frozen check, which leaves out antenna
       diodes): the 153 gates, 6 buffers that take new loads off start nets at
       the fanout limit of 8 (``pose_count[1]``, ``use_index[0]`` and
       ``[7]``, ``pose_oldest[2]``, ``search_ptr[1]`` and ``[3]``), and 2
       antenna diodes
   * - cells removed
     - 1 (``u_pose_ring/_2011_``, the AND of the old cone)
   * - cells resized, moved
     - 0, 0
   * - nets routed again
     - 222
   * - detailed route
     - 1,127 violations after the first pass, 0 after the fifth; one
       antenna fault, mended by 2 diodes and a second route to 0

Repair before routing found nothing to do on the new cells: the six
endpoints inside its 0.2 ns margin are release 1.1's integrator paths,
which it may not touch. After routing and extraction the first repair round
read setup +0.075 ns and hold +0.051 ns and stopped.

Timing on the flow's extraction, before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r12)
     - ECO block (r12)
   * - worst setup, slow corner
     - +0.075 ns
     - +0.075 ns
   * - worst hold
     - +0.050 ns
     - +0.051 ns
   * - ``pose_rebase/D``, setup and hold
     - 
     - +0.32 ns, +0.41 ns

The paths that the ECO changed are those whose start nets took new loads.
76 endpoints within 1 ns of release 1.1's setup lost more than 20 ps; the
most were:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Release 1.1 (ns)
     - ECO block (ns)
   * - ``u_transform/step[2]/D``
     - +0.799
     - +0.152
   * - ``u_pose_ring/quat_even/macro/A_MEN``
     - +0.934
     - +0.198
   * - ``u_transform/step[0]/D``
     - +0.875
     - +0.228
   * - ``u_pose_ring/trans_odd/macro/A_MEN``
     - +0.990
     - +0.255
   * - ``u_bracket_search/state[2]/D``
     - +0.452
     - +0.300
   * - ``u_bracket_search/sr_addr[0]/D``
     - +0.745
     - +0.354

The search's loop registers (``state``, ``sr_addr``, ``pending``,
``high_less``) lost 0.1 to 0.4 ns, because the new index compare loads the
index register's nets and two of them moved onto new buffers. They keep at
least +0.30 ns.

What failed on the way
----------------------

The first ECO of run r12, at commit b7eba24, gave the same timing with 159
cells added, but its fanout step had moved a copied synthesis buffer
(``eco2_cell_2``, on ``pw_rebase``) onto the nearest net of the same signal
with room, which was that buffer's own output. Sign-off found the loop::

    fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (eco2_cell_2)
    fail registers: 1 of 6886 registers' next states differ from the synthesised netlist: u_pose_ring.pose_rebase
    fail loops/func: 1 arcs, at which the timer cuts a loop, have no set_disable_timing: eco2_cell_2/A to eco2_cell_2/X

The step now leaves out every net that the cell drives, directly or through
buffers (commit bab40be). The ECO ran again, and ``signoff run
signoff/tridacna_dsk_eco2.toml --only structure,equiv,constrained`` passed
on its block before the full sign-off. The first block's sign-off was
stopped once those checks had failed.

The second block (commit bab40be) passed every check up to DRC but
routing::

    fail rules/Metal_Spacing/Metal2: 7 in .../routing/violations.txt: u_bracket_search/_1846_ at 1007.997 48...
    fail rules/Min_Area/Metal2: 7451 in .../routing/violations.txt: _01_ at 64.800 99.960 um, _02_ at 56.160 ...
    fail rules/Min_Area/Metal3: 1551 in .../routing/violations.txt: cfg_accel_bias[40] at 208.800 108.360 um ...
    fail rules/Min_Area/Metal4: 589 in .../routing/violations.txt: clknet_0_u_integrator/g_matrix[0].matrix_ ...

The faults lie in nets all over the block, far from the ECO's. A new
OpenROAD session that read the block and ran detailed_route stopped at
once (``[ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48,
214.2) end=(14.4, 214.62), layer Metal3 on net pt_tready``), where the same
session on release 1.1's final database started with 0 violations. Because
this block, unlike the first, needed a second route for an antenna fault,
we first took the cause to be a second route in one session with the
patched netlist's database still loaded. A third block, with that database
destroyed after the cones were copied, broke the same way, and the routing
check named the real cause::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The script extracted the routed block for its repair rounds and wrote the
database afterwards; the base flow's stages write it first. The script now
writes the database and the DEF before each extraction (commit 317936e),
and the database destroy was taken out again. The fourth block is the one
judged below.

Sign-off
--------

``signoff run signoff/tridacna_dsk_eco2.toml -j 12 --record`` on the
fourth block, at commit 317936e, took 48 minutes (DRC most of it)::

    SIGNOFF PASS tridacna_dsk_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r12)
     - ECO block (r12)
   * - setup, func, slow
     - +0.074975 ns
     - +0.074976 ns (u_integrator/operand_b[13] to rows_sum[26])
   * - hold, func, fast
     - +0.024489 ns
     - +0.023728 ns (imu_data[105] to u_integrator/sample[105])
   * - frozen: cells added, removed, resized, moved
     -
     - 159, 1, 0, 0 (the two antenna diodes are not counted); 318 nets
       routed again; every except entry matched
   * - power, workload run
     - 32.51 mW
     - 32.52 mW
   * - static IR drop
     - 0.089%
     - 0.089% (1.07 mV)
   * - DRC, LVS, antennas
     - clean
     - clean
   * - equivalence and rtl
     - pass
     - pass, every register against the patched netlist and RTL

The own checks on this block (clock report, floorplan and scan check,
four-state run of the patched copy, scan shift simulation and its
bad-input run, port arrivals) all passed, with the figures of release 1.1
(runs/release_1_1_1.rst).
