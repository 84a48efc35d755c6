# tridacna_dsk placement: global placement, scan stitching, repair, legal placement
source flow/settings.tcl
source flow/common.tcl

read_db $flow_dir/pdn.odb
read_libraries
read_constraints constraints/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3

# pins follow the logic once it has a place
global_placement -skip_io -density $place_density
place_ports

# global placement
global_placement -timing_driven -routability_driven -density $place_density
write_stage global

# scan chains by location
set scan_step stitch
source flow/scan.tcl

# repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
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
