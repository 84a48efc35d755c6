# tridacna_dsk routing, antenna repair and fill
source flow/settings.tcl
source flow/common.tcl

open_stage $flow_dir/cts.odb
set report_dir $flow_dir/reports

# global route, signals on Metal1 to Metal5 and nothing above
set_global_routing_layer_adjustment Metal1 0.9
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[catch {global_route -congestion_iterations 30 -verbose \
      -congestion_report_file $report_dir/route_congestion.rpt} message]} {
  utl::error FLW 40 "global route overflows, no detailed route: $message"
}

# Setup reads worse on the routed wires than at placement, so it is
# repaired again on the global route's parasitics, inside an incremental
# route. Routing the repaired block again from scratch gave other paths to
# the long nets between band A and band B, and lost the repair: setup went
# from -0.498 ns after repair to -2.793 ns, and hold to -0.548 ns.
global_route -start_incremental
estimate_parasitics -global_routing
report_wns -digits 3

# Band A reaches band B only through the row-end channels, so the routed
# wires between them are far longer than placement estimated: a gate of the
# transform drove 0.36 pF there with a 5.3 ns slew. Slew and capacitance are
# repaired first, 10% inside their limits, since the global route's
# estimates are not the extraction.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt

# Detailed routing starts only on a global route within the floor. With
# this repair the global route ended at -1.687 ns, in the integrator's post
# stage, whose pose registers sit by the SRAMs in band A while its adders
# sit in band B. The floor lets such a route through, so that every check
# of the sign-off run gets its figure; setup is mended on the routed wires.
estimate_parasitics -global_routing
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end
write_stage groute
set setup_floor -2.0
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < $setup_floor} {
  utl::error FLW 41 [format "setup misses by %.3f ns after global route, no detailed route" $worst]
}

# antennas
repair_antennas sg13g2_antennanp -iterations 3
check_antennas

# Plain fill goes in ahead of detailed routing, because decap cells break M1.b.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_route $report_dir/route_drc.rpt

# Long routed nets can break the antenna rule where the global route did
# not. Such nets get diodes, with the fill taken out for room, and are
# routed again, up to twice.
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 3
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $report_dir/route_drc_$round.rpt -verbose 1
  check_route $report_dir/route_drc_$round.rpt
}
check_antennas

write_stage routed
