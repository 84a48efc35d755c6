# tridacna_dsk placement in two stages: global placement with the scan
# chains stitched (place_step global), then repair and legal placement
# (place_step legal)
source flow/settings.tcl
source flow/common.tcl

set place_step [expr {[info exists ::env(PLACE_STEP)] ? $::env(PLACE_STEP) : "legal"}]
set start [dict get {global pdn legal global} $place_step]

read_db $flow_dir/$start.odb
read_libraries
read_constraints constraints/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3

if {$place_step eq "global"} {
  # pins follow the logic once it has a place
  global_placement -skip_io -density $place_density
  place_ports

  global_placement -timing_driven -routability_driven -density $place_density

  # scan chains by location
  set scan_step stitch
  source flow/scan.tcl

  # buffers from timing-driven placement
  global_connect
  check_supplies
  estimate_parasitics -placement
  check_constrained
  report_design_area
  write_stage global
} else {
  # repair
  estimate_parasitics -placement
  buffer_ports
  repair_design
  global_connect

  # legal placement
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  check_macros

  # checks
  check_supplies
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  estimate_parasitics -placement
  check_constrained
  report_design_area
  report_tns
  report_wns
  write_stage place
}
