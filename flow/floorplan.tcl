# tridacna_dsk floorplan: outline, macros, keep-outs and pins
source flow/settings.tcl
source flow/common.tcl

read_db $flow_dir/synth.odb
read_libraries
read_constraints constraints/flow.sdc
source $platform_dir/setRC.tcl

# outline and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $site

# The platform's tracks miss the cell grid, so every signal layer gets the
# site width across and the Metal1 pitch up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# netlist clean-up
set tielo [get_lib_pins */sg13g2_tielo/L_LO]
set tiehi [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 5 [lindex $tielo 0]
repair_tie_fanout -separation 5 [lindex $tiehi 0]

# ABC's buffers go before placement, and repair buffers again where the
# placed wires need it.
remove_buffers

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {$origin + $steps * $step}]
}

proc find_macro {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 10 "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

foreach entry $macros {
  lassign $entry pattern master row side
  set inst [find_macro $pattern $master]
  set width($row,$side) [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height($row) [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set instance($row,$side) $inst
}

# North row flush with the core's top, the middle pair below band A, the
# timestamp row under the east part of the middle pair, and the point
# buffer flush with the south-east corner.
set row_y(north) [snap [expr {$core_y1 - $height(north)}] $core_y0 $row_height down]
set row_y(upper) [snap [expr {$row_y(north) - $band_a - $height(upper)}] $core_y0 $row_height down]
set row_y(lower) [snap [expr {$row_y(upper) - $pair_gap - $height(lower)}] $core_y0 $row_height down]
set row_y(south) $core_y0

set left(north,west) [snap [expr {$core_x0 + $west_channel}] $core_x0 $site_width up]
set left(north,east) [snap [expr {$left(north,west) + $width(north,west) + $macro_gap}] $core_x0 $site_width up]
set left(upper,west) $left(north,west)
set left(upper,east) $left(north,east)
set pair_east [expr {$left(upper,east) + $width(upper,east)}]
set left(lower,east) [snap [expr {$pair_east - $width(lower,east)}] $core_x0 $site_width down]
set left(lower,west) [snap [expr {$left(lower,east) - $macro_gap - $width(lower,west)}] $core_x0 $site_width down]
set left(south,east) [snap [expr {$core_x1 - $width(south,east)}] $core_x0 $site_width down]
set left(south,west) [snap [expr {$left(south,east) - $macro_gap - $width(south,west)}] $core_x0 $site_width down]

foreach key [array names instance] {
  lassign [split $key ,] row side
  set inst $instance($key)
  place_macro -macro_name [$inst getName] -location [list $left($row,$side) $row_y($row)] \
    -orientation [dict get $row_orientation $row] -exact
  $inst setPlacementStatus FIRM
  puts [format "%-40s %-4s %8.2f %8.2f" [$inst getName] [dict get $row_orientation $row] \
    $left($row,$side) $row_y($row)]
}

# rows clear of the macros
cut_rows -halo_width_x $edge_halo -halo_width_y $edge_halo

# keep-outs: the pin edges, and the gap of the back-to-back pair
proc block_area {x0 y0 x1 y1 {kind hard}} {
  set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
  if {$kind eq "soft"} {
    create_blockage -region $box -soft
  } else {
    create_blockage -region $box
  }
}

foreach key [array names instance] {
  lassign [split $key ,] row side
  set box [$instance($key) getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {[dict get $row_pin_edge $row] eq "south"} {
    block_area $x0 $y0 $x1 [expr {$y0 - $pin_halo}]
  } else {
    block_area $x0 $y1 $x1 [expr {$y1 + $pin_halo}]
  }
}
block_area $left(lower,west) [expr {$row_y(lower) + $height(lower)}] $pair_east $row_y(upper)

# Row-end channels: 80 um on the west for the pose writes, the rest of the
# width on the east for the search result and the transform. The blockages
# are soft, so global placement leaves the channels to the wires and
# legalization may still use them. With a density limit instead, global
# placement filled the east channel with cells that the detailed placer
# then failed to place (DPL-0036).
set west_x0 $core_x0
set west_x1 $left(north,west)
set east_x0 $pair_east
set east_x1 $core_x1
set channel_y0 [expr {$row_y(lower) - $pin_halo}]
block_area $west_x0 $row_y(upper) $west_x1 $core_y1 soft
block_area $east_x0 $channel_y0 $east_x1 $core_y1 soft

# Channels inside a row are too narrow for logic.
foreach row {north upper lower south} {
  set x0 [expr {$left($row,west) + $width($row,west)}]
  set x1 $left($row,east)
  block_area $x0 $row_y($row) $x1 [expr {$row_y($row) + $height($row)}]
}

# pins: core_clk at the south-west corner, the rest by edge
set die_y0 [lindex $die_area 1]
place_pin -pin_name core_clk -layer Metal4 -location [list $clock_pin_x [expr {$die_y0 + 1.0}]] \
  -pin_size {0.4 2.0}
place_ports

# checks
check_macros
check_constrained

puts "floorplan: [llength [$block getInsts]] instances"
report_design_area

# Standard cells wait for global placement. The tie cells that
# repair_tie_fanout placed would otherwise stand over the SRAMs and fail the
# power grid's check.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    $inst setPlacementStatus NONE
  }
}
write_stage floorplan
