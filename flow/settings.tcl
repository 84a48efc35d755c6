# tridacna_dsk settings shared by the flow's stages and its checks

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# libraries by corner
set sram_cells {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
set liberty(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set liberty(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach cell $sram_cells {
  lappend liberty(slow) $sram_dir/lib/${cell}_slow_1p08V_125C.lib
  lappend liberty(fast) $sram_dir/lib/${cell}_fast_1p32V_m55C.lib
}

# outline fixed at RTL freeze for 53% starting utilization, core on the
# site and row grid (see the specification's floorplan section)
set die_area {0 0 2025 1350}
set core_area {24.96 26.46 1999.68 1323.00}
set site CoreSite
set site_width 0.48
set row_height 3.78

# macro rows, from the north edge down; each entry is the instance pattern,
# the kit macro and the row
set macros {
  {*u_pose_ring*quat_even*macro   RM_IHPSG13_1P_256x64_c2_bm_bist north west}
  {*u_pose_ring*quat_odd*macro    RM_IHPSG13_1P_256x64_c2_bm_bist north east}
  {*u_pose_ring*trans_even*macro  RM_IHPSG13_1P_256x64_c2_bm_bist upper west}
  {*u_pose_ring*trans_odd*macro   RM_IHPSG13_1P_256x64_c2_bm_bist upper east}
  {*u_pose_ring*stamp_even*macro  RM_IHPSG13_1P_256x48_c2_bm_bist lower west}
  {*u_pose_ring*stamp_odd*macro   RM_IHPSG13_1P_256x48_c2_bm_bist lower east}
  {*u_point_buffer*points_lo*macro RM_IHPSG13_2P_256x32_c2_bm_bist south west}
  {*u_point_buffer*points_hi*macro RM_IHPSG13_2P_256x32_c2_bm_bist south east}
}

# Every kit SRAM has its pins on the bottom edge, so R0 faces them south
# and MX north.
set row_orientation {north R0 upper MX lower R0 south MX}
set row_pin_edge {north south upper north lower south south north}

# spacing of the rows, in um
set west_channel 80.0
set macro_gap 41.0
set band_a 250.0
set pair_gap [expr {2 * $row_height}]
set pin_halo 40.0
set edge_halo 4.0

# pins: edge, and the span along it in um
set clock_pin_x 30.0
set south_pin_span {36 420}
set west_pin_span {170 650}
set east_pin_span {170 650}
set pin_groups {
  south {core_rst_n ring_clk ring_rst_n imu_* ring_in_* ring_out_* scan_*}
  west  {pt_*}
  east  {pc_*}
}
set horizontal_pin_layer Metal3
set vertical_pin_layers {Metal2 Metal4}

# Sign-off extracts once with the kit's rules and times the slow corner
# with 12% more capacitance and the fast one with 12% less; the flow's
# estimates and extractions follow it.
set corner_capacitance {slow 1.12 fast 0.88}

# Slew limit for repair, in ns. At the kit's own limit of 2.5 ns at the
# slow corner, weak gates kept 150 to 180 fF wires between the bands with
# 2.4 to 2.8 ns slews, which cost up to 3 ns on one path of the
# integrator at global route.
set repair_max_slew 1.0

# cells that repair must not use: the platform's excluded ones and the
# clock gates
set repair_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# placement; the write-back registers of the integrator are fixed before
# global placement at this density, in a span of band B from the core's
# west edge
set place_density 0.62
set writeback_density 0.6
set writeback_span 120.0

# clock tree: trunk buffers every 400 um, and the builder's buffers 400 um
# apart below the roots, which took 0.17 ns off the insertion delay of
# 200 um on the placed block
set tree_buffer_distance 400

# scan: chains 0 to 6 on core_clk, chain 7 on ring_clk
set scan_chains {core_clk 7 ring_clk 1}
set synchronizer_first_stage *first_stage*
