first_placement: the complete RTL at ROW_LANES = 1
==================================================

This run took commit ac2dbe4 from a fresh clone through synthesis, floorplan,
scan replacement, power grid, timing-driven global placement, scan stitching,
repair and legal placement (``make place congestion``). Synthesis gave 43,128
cells and 1,361,434 um2 with the SRAMs, 57.4% of the planning core against
the 53% target. Scan replacement swapped 6,520 flops, and the stitch gave
seven core_clk chains of 861 or 862 flops and one ring_clk chain of 487.

Units at synthesis (hierarchical, so each unit keeps its cells):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - u_integrator
     - 10,023
     - 140,636
   * - u_rotation_array (one Booth lane with its carry-save tree)
     - 11,547
     - 142,733
   * - u_transform
     - 9,284
     - 122,535
   * - u_bracket_search
     - 3,979
     - 64,432
   * - u_point_ingress
     - 2,585
     - 59,758
   * - u_register_ring
     - 1,913
     - 57,105
   * - u_cloud_egress
     - 2,021
     - 34,430
   * - u_pose_ring, without its SRAMs
     - 1,725
     - 32,347
   * - eight SRAMs with their tie cells
     - 30
     - 707,115
   * - top level
     - 21
     - 345

Placement::

    [INFO RSZ-0027] Inserted 239 sg13g2_buf_1 input buffers.
    [INFO RSZ-0028] Inserted 141 sg13g2_buf_1 output buffers.
    [INFO RSZ-0038] Inserted 191 buffers in 188 nets.
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    Design area 1557022 um^2 66% utilization.

Timing at the slow corner with placement parasitics::

    place, mode func, slow corner, placement parasitics
    tns max -237.806
    wns max -5.890
    worst slack min -0.524

    place, mode shift, slow corner, placement parasitics
    tns max 0.000
    wns max 0.000

In func mode 71 endpoints of the transform generator miss by up to 5.89 ns
and 516 of the integrator by up to 0.72 ns. The worst path runs from
``u_transform/operand_b1[7]`` through a multiplier to
``u_transform/product_a[23]``, 12.45 ns of data arrival against 6.56 ns
required. It crosses about 30 levels of logic and several nets of 0.1 to
0.16 pF. The flow runs no timing repair before the clock tree, so part of
this is unrepaired wire. The hold miss of -0.524 ns is the SRAM's hold time
(0.845 ns) at ``u_pose_ring/quat_even/macro/A_DIN[5]`` with ideal clocks,
and is left to hold repair after the clock tree.

Global route, not kept, with adjustments of 0.65, 0.5, 0.15 and 0.15 on
Metal2 to Metal5::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          160012         88774           55.48%             0 /  1 / 177
    Metal3          281510        156372           55.55%             1 /  0 /  3
    Metal4          397010         76593           19.29%             0 /  1 / 282
    Metal5          478241        127929           26.75%             0 /  0 /  0
    Total          1316773        449668           34.15%             1 /  2 / 462

``make check-floorplan CHECK_STAGE=place`` met every target except the
starting utilization, which stands in signoff/pending. ``signoff run
--early`` on the globally placed database passed lock, sdc, constrained and
exceptions (SIGNOFF PARTIAL), and ``--only crossings,structure`` on the
stitched netlist passed both.

.. list-table::
   :header-rows: 1

   * - Figure
     - ROW_LANES = 3
     - ROW_LANES = 1
   * - cells at synthesis
     - 61,345
     - 43,128
   * - cells and macros over the core, placed
     - 74.8% (global)
     - 64.8%
   * - legal placement
     - failed
     - passed
   * - WNS / TNS, func (ns)
     - not timed
     - -5.890 / -237.806
   * - global-route overflow
     - not routed
     - 462

Not run: clock tree, routing, DRC, timing at the fast corner and sign-off
beyond the early run.
