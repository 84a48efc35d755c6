# tridacna_dsk timing ECO on the routed block: setup and hold repair on
# extracted parasitics at sign-off's corners, with only the touched nets
# routed again. It runs twice: on the routed block (ECO_INPUT routed,
# ECO_OUTPUT eco1), and again on the first round's result and extraction,
# where the nets that the first round made have their routed wires.
source flow/settings.tcl
source flow/common.tcl

set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "routed"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "final"}]
open_stage $flow_dir/$eco_input.odb
set report_dir $flow_dir/reports

# timing on the routed wires, extracted in a session of their own
read_corner_spef $flow_dir/$eco_input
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
# Repair times the nets that it makes without wire (EST-0027: the timer
# cannot hold extracted and estimated wires at once). A fanout buffer of
# drive 1 that it put on what became a 0.18 pF net cost 0.92 ns once
# routed: the ECO read +0.026 ns and its re-extraction -0.99 ns. With
# buf_1 and buf_2 left out it took a delay cell instead (1.42 ns, -1.07 ns).
# Slew, fanout and setup repair therefore use neither the smallest buffers
# nor the delay cells; hold repair gets them back.
set weak_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use [concat $repair_dont_use $weak_cells]
# The margins cover the nets that are routed again.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
unset_dont_use $weak_cells
repair_timing -hold -hold_margin 0.05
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
# two to four violations. A violation left stops the stage.
set route_iterations 20
detailed_route -output_drc $report_dir/${eco_output}_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_route $report_dir/${eco_output}_drc.rpt
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 3
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $report_dir/${eco_output}_drc_$round.rpt -droute_end_iter $route_iterations -verbose 1
  check_route $report_dir/${eco_output}_drc_$round.rpt
}
check_antennas
check_placement -verbose

write_stage $eco_output
write_def $flow_dir/$eco_output.def

# final timing at sign-off's corners; the two SPEF files go to the views
write_corner_spef $flow_dir/$eco_output
read_corner_spef $flow_dir/$eco_output
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_design_area
