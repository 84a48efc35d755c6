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
set_max_transition $repair_max_slew [current_design]
corner_wire_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3

if {$place_step eq "global"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_dbu [ord::microns_to_dbu $site_width]
  set row_dbu [ord::microns_to_dbu $row_height]

  # Placement rows by their lower edge, for cells fixed by hand
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  proc row_at {y x width} {
    upvar rows rows
    if {![dict exists $rows $y]} {
      return ""
    }
    foreach span [dict get $rows $y] {
      lassign $span x0 x1 orient
      if {$x >= $x0 && $x + $width <= $x1} {
        return $orient
      }
    }
    return ""
  }

  # Each SRAM's tied pins get their own tie cells, fixed in the first rows
  # outside the pin halo and in line with the pins. Left to global
  # placement, stamp_even's BIST mask ties landed in band A, 300 um from
  # their pins, with 0.57 ns of slew at the typical corner.
  set halo_dbu [ord::microns_to_dbu $pin_halo]
  set ties 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set facing_south [expr {[$inst getOrient] eq "R0"}]
    if {$facing_south} {
      set first_row [expr {[$core yMin] + (([$box yMin] - $halo_dbu - [$core yMin]) / $row_dbu - 1) * $row_dbu}]
      set step [expr {-$row_dbu}]
    } else {
      set first_row [expr {[$core yMin] + (([$box yMax] + $halo_dbu - [$core yMin] + $row_dbu - 1) / $row_dbu) * $row_dbu}]
      set step $row_dbu
    }
    set tied {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
          || [[$driver getInst] getPlacementStatus] eq "FIRM"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend tied [list [$driver getInst] $x]
    }
    set free {}
    foreach entry [lsort -integer -index 1 $tied] {
      lassign $entry tie pin_x
      set width [[$tie getMaster] getWidth]
      set wanted [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site_dbu) * $site_dbu}]
      set placed 0
      for {set level 0} {$level < 4 && !$placed} {incr level} {
        set y [expr {$first_row + $level * $step}]
        set x [expr {max($wanted, [dict exists $free $level] ? [dict get $free $level] : $wanted)}]
        set orient [row_at $y $x $width]
        if {$orient eq "" || $x - $wanted > [ord::microns_to_dbu 20]} {
          continue
        }
        $tie setOrient $orient
        $tie setLocation $x $y
        $tie setPlacementStatus FIRM
        dict set free $level [expr {$x + $width}]
        set placed 1
        incr ties
      }
      if {!$placed} {
        utl::error FLW 67 "no room in line with [$inst getName] for tie [$tie getName]"
      }
    }
  }
  puts "place: $ties SRAM tie cells fixed beside their pins"

  # The pose and translation registers that the integrator writes back
  # drive only the data inputs of the SRAMs in band A, a whole cycle with
  # no logic. They are fixed in band B at the foot of the west channel,
  # against the core's west edge and under the upper macro row, so that the
  # integrator's logic stays in band B and their wires go straight up the
  # channel. Left to the placer they sat in band A by the SRAMs, and the
  # long wire fell behind the saturation logic (-0.652 ns at sign-off).
  # Fixed 80 to 445 um further east, their wires ran east over the middle
  # rows on Metal5 and the global route overflowed; fixed in band A, they
  # drew the integrator's logic across the translation row, with 700 um
  # detours between cells that the placer saw as close.
  set pose_macros {}
  set stamp_west ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match *quat_* [$inst getName]] || [string match *trans_* [$inst getName]]} {
      lappend pose_macros $inst
    }
    if {[string match *stamp_even* [$inst getName]]} {
      set stamp_west $inst
    }
  }
  set data_pins {}
  foreach inst $pose_macros {
    lappend data_pins {*}[get_pins [$inst getName]/A_DIN*]
  }
  set named {}
  foreach register [flops_of [get_fanin -to $data_pins -startpoints_only -flat]] {
    lappend named [list [$register getName] $register]
  }
  set writeback {}
  foreach entry [lsort -dictionary -index 0 $named] {
    lappend writeback [lindex $entry 1]
  }
  set upper_west ""
  foreach inst $pose_macros {
    if {[string match *trans_even* [$inst getName]]} {
      set upper_west $inst
    }
  }
  set box_x0 [$core xMin]
  set box_x1 [expr {$box_x0 + [ord::microns_to_dbu $writeback_span]}]
  set width [[[lindex $writeback 0] getMaster] getWidth]
  set pitch [expr {(int($width / $writeback_density) / $site_dbu + 1) * $site_dbu}]
  set per_row [expr {($box_x1 - $box_x0 - $width) / $pitch + 1}]
  set first_row [expr {[$core yMin] + (([[$upper_west getBBox] yMin] - [ord::microns_to_dbu $edge_halo] \
    - [$core yMin]) / $row_dbu - 1) * $row_dbu}]
  set x0 $box_x0
  set index 0
  foreach register $writeback {
    set y [expr {$first_row - ($index / $per_row) * $row_dbu}]
    set x [expr {$x0 + ($index % $per_row) * $pitch}]
    set orient [row_at $y $x $width]
    if {$orient eq ""} {
      utl::error FLW 61 "no row for [$register getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    }
    $register setOrient $orient
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    incr index
  }
  puts [format "place: %d write-back registers fixed in %d rows from %.1f %.1f" $index \
    [expr {($index + $per_row - 1) / $per_row}] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $first_row]]

  # pins follow the logic once it has a place
  global_placement -skip_io -density $place_density
  place_ports

  global_placement -timing_driven -routability_driven -density $place_density

  # Every path of the integrator now lies in band B, but the placer's
  # density spread still pushed about 245 of its cells over the
  # translation row into band A, where their wires detour around the row
  # by up to 700 um. They go back under the row's west end.
  set upper_box [$upper_west getBBox]
  set home_y [expr {[$core yMin] + (([$upper_box yMin] - [ord::microns_to_dbu $edge_halo] \
    - [$core yMin]) / $row_dbu - 1) * $row_dbu}]
  set home_x1 [[$stamp_west getBBox] xMin]
  # Put on one row, the returned cells filled the rows under the row's
  # west end to 87 to 100% in 60 um bins (against 62%), and the global
  # route overflowed there and at the foot of the west channel (1,727
  # gcell overflows). They keep their x and are dealt out over the rows
  # of band B below the row, down to the point buffer's halo, so that
  # legalization adds a few percent of density everywhere instead.
  set home_floor ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *points_lo* [$inst getName]]} {
      set home_floor [expr {[[$inst getBBox] yMax] + $halo_dbu}]
    }
  }
  if {$home_floor eq ""} {
    utl::error FLW 66 "no point buffer macro below band B"
  }
  set home_rows [expr {($home_y - $home_floor) / $row_dbu + 1}]
  set spilled {}
  foreach inst [$block getInsts] {
    if {![string match u_integrator/* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y + [[$inst getMaster] getHeight] / 2 <= [$upper_box yMin]} {
      continue
    }
    lappend spilled [list $inst $x]
  }
  set returned 0
  foreach entry [lsort -integer -index 1 $spilled] {
    lassign $entry inst x
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {min(max($x, [$core xMin]), $home_x1 - $width)}] \
      [expr {$home_y - ($returned % $home_rows) * $row_dbu}]
    incr returned
  }
  puts "place: $returned integrator cells returned from band A to band B, over $home_rows rows"

  # scan chains by location
  set scan_step stitch
  source flow/scan.tcl

  # The write-back registers may move again in legalization and repair.
  foreach register $writeback {
    $register setPlacementStatus PLACED
  }

  # buffers from timing-driven placement
  global_connect
  check_supplies
  estimate_parasitics -placement
  check_constrained
  report_design_area
  write_stage global
} else {
  # repair, without the platform's excluded cells
  set_dont_use $repair_dont_use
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
