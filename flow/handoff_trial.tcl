# Hand-off trial of the block's views at one corner and mode
source flow/settings.tcl

set corner $::env(TRIAL_CORNER)
set trial_mode $::env(TRIAL_MODE)
set view_dir $flow_dir/views
set trial_dir [expr {[info exists ::env(TRIAL_DIR)] ? $::env(TRIAL_DIR) : "build/handoff"}]
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/tridacna_dsk"}]
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
file mkdir $trial_dir

# kit and block views
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
read_lef $view_dir/tridacna_dsk.lef
set kit_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_liberty $kit_dir/lib/sg13g2_stdcell_$kit_corner.lib
read_liberty $view_dir/tridacna_dsk_$corner.lib
read_verilog flow/handoff_wrapper.v
link_design handoff_wrapper

# wrapper floorplan, the block 100 um in from the south-west corner
set margin 100
set block_width [expr {[lindex $die_area 2] - [lindex $die_area 0]}]
set block_height [expr {[lindex $die_area 3] - [lindex $die_area 1]}]
set wrapper_area [list 0 0 [expr {$block_width + 2 * $margin}] [expr {$block_height + 2 * $margin}]]
initialize_floorplan -die_area $wrapper_area -core_area $wrapper_area -site $site
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set block_inst [$block findInst u_block]
$block_inst setOrigin [expr {$margin * $units}] [expr {$margin * $units}]
$block_inst setPlacementStatus FIRM
set box [$block_inst getBBox]
puts "trial: u_block placed at [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}],\
  [expr {[$box getDX] / $units}] x [expr {[$box getDY] / $units}] um"
if {[$box getDX] != $block_width * $units || [$box getDY] != $block_height * $units} {
  utl::error FLW 70 "the block's LEF outline is not $block_width x $block_height um"
}

# SoC grid on TopMetal2 across the block, landing on its TopMetal1 pins
add_global_connection -net VDD -inst_pattern u_block -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_block -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name soc_grid
add_pdn_stripe -grid soc_grid -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 50.0 -starts_with POWER
define_pdn_grid -macro -name block_grid -instances u_block -halo {0 0 0 0}
add_pdn_connect -grid block_grid -layers {TopMetal1 TopMetal2}
pdngen
foreach net_name {VDD VSS} {
  set landed 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
        incr landed
      }
    }
  }
  puts "trial: $net_name lands on the block through $landed TopVia2 via arrays"
  if {!$landed} {
    utl::error FLW 71 "the TopMetal2 grid does not land on the block's $net_name pins"
  }
}

# Wrapper pins routed to the block's pins through its LEF, in one of the
# four runs only, since the routes depend on neither corner nor mode.
if {$corner eq "slow" && $trial_mode eq "func"} {
  make_tracks
  place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks
  set_routing_layers -signal Metal2-Metal5
  global_route
  file delete -force $trial_dir/route_drc.rpt
  detailed_route -output_drc $trial_dir/route_drc.rpt -droute_end_iter 20
  set routed 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    } else {
      incr routed
    }
  }
  set stream [open $trial_dir/route_drc.rpt]
  set violations [regexp -all {violation type} [read $stream]]
  close $stream
  puts "trial: $routed nets routed to the block's pins, $unrouted unrouted, $violations routing violations"
  if {$unrouted || $violations} {
    utl::error FLW 73 "the wrapper's nets do not reach the block's pins cleanly"
  }
}

# SoC register clock: the arrival at the register that the port budgets
# count from, in the sign-off run of the same build
set signoff_file $signoff_dir/timing/$trial_mode/$kit_corner/sta.tsv
set stream [open $signoff_file]
set block_insertion {}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    dict set block_insertion [lindex $fields 1] [lindex $fields 3]
  }
}
close $stream
foreach clock {core_clk ring_clk} {
  if {![dict exists $block_insertion $clock]} {
    utl::error FLW 72 "$signoff_file gives no reference arrival of $clock"
  }
  puts "trial: SoC registers on $clock arrive [dict get $block_insertion $clock] ns after the block's pin"
}

# worst slack at each of the block's pins
source flow/handoff_trial.sdc
report_checks -path_delay max -group_path_count 3 -digits 3 > $trial_dir/setup_${corner}_$trial_mode.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $trial_dir/hold_${corner}_$trial_mode.rpt
set table [open $trial_dir/ports_${corner}_$trial_mode.tsv w]
puts $table "port\tdirection\tsetup_ns\thold_ns"
foreach pin [get_pins u_block/*] {
  set direction [get_property $pin direction]
  if {$direction in {input output}} {
    puts $table "[get_property $pin lib_pin_name]\t$direction\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
  }
}
close $table
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
