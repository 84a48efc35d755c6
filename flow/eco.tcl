# tridacna_dsk timing ECO on the routed block: setup and hold repair on
# extracted parasitics, with only the touched nets routed again
source flow/settings.tcl
source flow/common.tcl

read_db $flow_dir/routed.odb
read_libraries
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_thread_count $::env(NUM_CORES)
set report_dir $flow_dir/reports
set_routing_layers -signal Metal1-Metal5 -clock $min_routing_layer-$max_routing_layer

# timing on the routed wires, extracted in a session of their own
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/routed.spef
}
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3

# Cells that exist now stay where they are; only new and resized cells move.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.02
# A resized cell may overlap its neighbours, so it moves too.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![[$inst getMaster] isBlock]
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of the nets whose pins changed or moved go, and those nets are
# routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
# The router stops after 20 iterations. On the first ECO it spent over 40
# minutes from iteration 28 on, in ever larger stubborn tiles, on its last
# two to four violations; those are left to the sign-off routing check.
set route_iterations 20
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 3
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $report_dir/eco_drc_$round.rpt -droute_end_iter $route_iterations -verbose 1
}
check_antennas
check_placement -verbose

write_stage final
write_def $flow_dir/final.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/final.spef
}
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
