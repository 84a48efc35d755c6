# tridacna_dsk timing ECO on the routed block: setup and hold repair on
# extracted parasitics at sign-off's corners, with only the touched nets
# routed again. It runs three times: on the routed block (ECO_INPUT routed,
# ECO_OUTPUT eco1), then on each round's result and extraction (eco2, and
# final after the clock ECO), where the nets that the first round made have
# their routed wires.
source flow/settings.tcl
source flow/common.tcl
source flow/sram_diodes.tcl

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
# The SRAMs' own limits (0.595 ns of slew at the slow corner, 64 fF on an
# output) are tighter than the cells'. Repair times the far end of a wire by
# its estimate, so it left trans_even's A_ADDR at 0.79 ns at the end of a
# 0.32 pF net through three rounds. A pin over its limit gets a buffer of
# its own just outside the pin halo: an input on the buffer's output, or an
# output's loads on the buffer.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set sram_buffers 0
foreach line [split $violators \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![[$inst getMaster] isBlock] || [$inst findITerm [get_property $pin lib_pin_name]] eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set offset [ord::microns_to_dbu [expr {$pin_halo + 2.0}]]
  set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $offset : [$box yMin] - $offset}]
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if {[$iterm isInputSignal]} {
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell sg13g2_buf_4 \
      -location $location -buffer_name sram_pin_buffer_$sram_buffers -net_name sram_pin_net_$sram_buffers
  } else {
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $loads -buffer_cell sg13g2_buf_8 \
      -location $location -buffer_name sram_pin_buffer_$sram_buffers -net_name sram_pin_net_$sram_buffers
  }
  incr sram_buffers
}
# The flow's capacitance check passed trans_even's A_DOUT[5] at 64.3 fF,
# which sign-off read over the SRAM's 64 fF. An SRAM output whose net holds
# more than 90% of that gets a buffer too.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {![llength $loads]} {
      continue
    }
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name [get_nets -of_objects $pin]]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $report -> capacitance]} {
      utl::error FLW 44 "no capacitance for the net of [get_full_name $pin]"
    }
    if {$capacitance <= 0.9 * 0.064} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set offset [ord::microns_to_dbu [expr {$pin_halo + 2.0}]]
    set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $offset : [$box yMin] - $offset}]
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $loads -buffer_cell sg13g2_buf_8 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_pin_buffer_$sram_buffers -net_name sram_pin_net_$sram_buffers
    incr sram_buffers
  }
}
puts "eco: $sram_buffers SRAM pins over their limits buffered"

set weak_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use [concat $repair_dont_use $weak_cells]
# The margins cover the nets that are routed again.
repair_design -slew_margin 10 -cap_margin 10
# Taking a buffer out needs the global route of its input net, and a net
# whose incremental route reached only one of its two pins stopped setup
# repair in a third round (RSZ-0074 on u_integrator/control_post[8]). Repair
# is then run again without that move; sizing, pin swaps, cloning and
# buffering went through on the same block.
utl::teeStringBegin
set failed [catch {repair_timing -setup -setup_margin 0.05} message]
set output [utl::teeStringEnd]
if {$failed} {
  if {![string match {*RSZ-0074*} $output]} {
    utl::error FLW 45 "setup repair stopped: $message"
  }
  puts "eco: setup repair again without buffer removal"
  repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
}
unset_dont_use $weak_cells
repair_timing -hold -hold_margin 0.05
add_sram_diodes sram_diode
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
