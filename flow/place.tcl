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
  # repair, without the platform's excluded cells
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
  estimate_parasitics -placement
  buffer_ports
  repair_design
  detailed_placement

  # Setup is repaired on legal positions, since legalizing after repair
  # cost up to 1 ns on the transform's paths. The margin is for the tree and
  # the wires still to come.
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.1

  # Repair strings rebuffer chains onto side paths that then become the
  # worst ones (185 buffers, -0.98 ns on u_transform/operand_b1). They go,
  # and a second pass sizes and swaps without new buffers.
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]} {
      lappend chained [$inst getName] [[$driver getInst] getName]
    }
  }
  set chained [lsort -unique $chained]
  puts "place: [llength $chained] chained rebuffers removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.1 -skip_buffering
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
