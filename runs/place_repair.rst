place_repair: setup repair in the place stage
=============================================

The place stage used to end with repair_design and legal placement, so the
placed WNS was judged on unrepaired logic. It now repairs setup on the
legal positions with a 0.1 ns margin and legalizes again. The run took the
RTL of the working tree while the transform generator's rework was in
progress (commit 1a9d415 with uncommitted edits in rtl/), from synthesis to
legal placement (``make place``).

The first attempt repaired before legalization. Repair reached its target,
and the legalizer then moved its new buffers far enough to lose it again::

        final |  0 |  67 |  80 |  0 |  27 |  +0.1% |  0.054 |  0.0 |  0.0 |  2 | u_transform/operand_b1\[0\]$_DFF_P_/D
    tns max -1.03
    wns max -0.95

The worst path after legalization ran through a string of sixteen
``u_transform/rebuffer*`` buffers (sg13g2_buf_1, about 0.105 ns each) on
its way to ``u_transform/operand_b1[0]``. Repair had built the chain on a
side path, and the chain became the critical path. We now legalize first,
repair, remove every rebuffer cell that drives or is driven by another
one, and run a second pass that only sizes and swaps pins. On the first
attempt's database, removing 185 such buffers took WNS from -0.98 to 0.00
ns by itself.

The committed flow's repair log::

       0* |  0 |   0 |   0 |  0 |   0 |  +0.0% | -0.710 | -5.3 | -30.8 | 489 | u_integrator/operand_a\[26\]$_DFF_P_/D
    final |  0 |  37 |  46 |  0 |   7 |  +0.0% | -0.100 | -0.5 |  -0.1 |   2 | u_integrator/operand_a\[26\]$_DFF_P_/D
    place: 37 chained rebuffers removed
    [INFO RSZ-0026] Removed 37 buffers.
    final |  0 |  20 |  46 |  0 |  16 |  +0.0% | -0.031 | -0.1 |  -0.0 |   1 | u_integrator/operand_a\[26\]$_DFF_P_/D

Timing at the slow corner with placement parasitics and ideal clocks::

    place, mode func, slow corner, placement parasitics
    tns max -0.013
    wns max -0.013
    worst slack min -0.389

    place, mode shift, slow corner, placement parasitics
    tns max 0.000
    wns max 0.000

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair (after legal placement)
     - After repair
   * - WNS, func (ns)
     - -0.710
     - -0.013
   * - TNS, func (ns)
     - -30.8
     - -0.013
   * - failing endpoints
     - 489
     - 1 (``u_integrator/operand_a[26]``)
   * - hold, ideal clocks (ns)
     - not recorded
     - -0.389
   * - design area (um2)
     - not recorded
     - 1,546,086 (65%)

The "before" column is the repair log's first row, on the legal placement
that the earlier flow would have ended with. The remaining miss of 13 ps
lies in the integrator's multiplier operand and is left to the repair after
the clock tree. The one slew miss at ``u_pose_ring/stamp_even/macro/A_ADDR[2]``
(0.61 ns against 0.60 ns) is left as well. Not run: congestion, so this row
has no overflow figure.
