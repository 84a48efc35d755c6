# Timing of a stage's database in one mode at the slow corner, with
# placement parasitics; optionally global-route congestion
source flow/settings.tcl
source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set report $flow_dir/reports/${stage}_${mode}.txt

read_db $flow_dir/$stage.odb
read_libraries slow
read_constraints constraints/$mode.sdc
corner_wire_rc slow

# congestion from a global route that is not kept
if {[info exists ::env(CONGESTION)]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $flow_dir/reports/${stage}_congestion.rpt
}

# timing
estimate_parasitics -placement
sta::redirect_file_begin $report
puts "$stage, mode $mode, slow corner, placement parasitics"
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 \
  -fields {fanout slew cap}
report_checks -path_delay min -group_path_count 3 -digits 3
report_design_area
sta::redirect_file_end
puts "timing report in $report"
report_tns -digits 3
report_wns -digits 3
