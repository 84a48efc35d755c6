# core_clk trunk, sourced by the clock tree stage before the tree is built.
# The pin is at the south-west corner, band A is reached only through the
# west channel, and most sinks lie in band B. Two buffered branches leave
# the pin: one north through the west channel and east along band A to a
# root at the centre of band A's sinks, and one east above the point buffer
# row to a root at the centre of band B's sinks. The builder then makes the
# tree below each root.

set trunk_buffer sg13g2_buf_16
set trunk_spacing 400.0
set trunk_last_stage 150.0

# Buffer sites along a path of straight segments: one at the start and then
# one every $trunk_spacing um, leaving out the root, where the builder puts
# its own root buffer at the centre of the sinks. A site closer than
# $trunk_last_stage um to the root is dropped.
proc stage_points {path} {
  global trunk_spacing trunk_last_stage
  set points {}
  set walked 0.0
  set next 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next <= $walked + $length} {
      set fraction [expr {$length > 0 ? ($next - $walked) / $length : 0.0}]
      lappend points [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]
      set next [expr {$next + $trunk_spacing}]
    }
    set walked [expr {$walked + $length}]
  }
  if {[llength $points] && $walked - ($next - $trunk_spacing) < $trunk_last_stage} {
    set points [lrange $points 0 end-2]
  }
  return $points
}

proc build_branch {name path source} {
  global trunk_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $trunk_buffer]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set input $source
  set stage 0
  set points [stage_points $path]
  if {![llength $points]} {
    utl::error FLW 52 "the $name branch is too short for a trunk"
  }
  foreach {x y} $points {
    set inst [odb::dbInst_create $block $master clk_trunk_${name}_$stage]
    if {$stage == [llength $points] / 2 - 1} {
      set output [odb::dbNet_create $block core_clk_$name]
    } else {
      set output [odb::dbNet_create $block clknet_trunk_${name}_$stage]
    }
    $output setSigType CLOCK
    $inst setLocation [ord::microns_to_dbu [expr {$x - $width / 2}]] [ord::microns_to_dbu [expr {$y - $height / 2}]]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    puts [format "clock trunk: %-22s at %7.1f %7.1f" [$inst getName] $x $y]
    set input $output
    incr stage
  }
  return $input
}

set trunk_block [ord::get_db_block]
set trunk_source [$trunk_block findNet core_clk]
set core [$trunk_block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]

# sinks on either side of the top of the middle pair
set split_y [lindex [macro_box upper] 3]
set sinks(north) {}
set sinks(east) {}
foreach iterm [$trunk_source getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set side [expr {[ord::dbu_to_microns $y] > $split_y ? "north" : "east"}]
  lappend sinks($side) [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# roots at the centre of each side's sinks
foreach side {north east} {
  if {![llength $sinks($side)]} {
    utl::error FLW 51 "core_clk has no sinks on the $side side"
  }
  set xs [lsort -real [lmap sink $sinks($side) {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks($side) {lindex $sink 2}]]
  set root_x($side) [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set root_y($side) [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  puts [format "clock trunk: %d sinks %s, root at %.1f %.1f" [llength $sinks($side)] $side \
    $root_x($side) $root_y($side)]
}

# branch paths from the pin
set pin_box [[$trunk_block findBTerm core_clk] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set start_y [expr {$core_y0 + 2.0}]
set channel_x [expr {$core_x0 + $west_channel / 2}]
set east_y [expr {[lindex [macro_box south] 3] + $pin_halo + 10.0}]

set north_path [list $channel_x [expr {$start_y + 20.0}] $channel_x $root_y(north) \
  $root_x(north) $root_y(north)]
set east_path [list [expr {$pin_x + 20.0}] $start_y [expr {$pin_x + 20.0}] $east_y \
  $root_x(east) $east_y $root_x(east) $root_y(east)]

foreach side {north east} {
  set root_net($side) [build_branch $side [set ${side}_path] $trunk_source]
  foreach sink $sinks($side) {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $root_net($side)
  }
}

# The builder buffers the pin's net again, although it drives only the two
# branch inputs beside the pin. After the tree is built, trunk_bypass takes
# the builder's tree buffers (clkbuf_*) off the path from the pin to each
# branch input. Its delay buffers (delaybuf_*), which balance one branch
# against the other, stay in their order.
proc trunk_bypass {} {
  set block [ord::get_db_block]
  set pin_net [$block findNet core_clk]
  set removed {}
  foreach side {north east} {
    set input [[$block findInst clk_trunk_${side}_0] findITerm A]
    set chain {}
    set net [$input getNet]
    while {$net ne $pin_net} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match clkbuf_* [$driver getName]] && ![string match delaybuf_* [$driver getName]]} {
        utl::error FLW 53 "clk_trunk_${side}_0 is driven through [$driver getName], not a builder's buffer"
      }
      set chain [linsert $chain 0 $driver]
      set net [[$driver findITerm A] getNet]
    }
    set net $pin_net
    foreach driver $chain {
      if {[string match clkbuf_* [$driver getName]]} {
        lappend removed $driver
        continue
      }
      set pin [$driver findITerm A]
      $pin disconnect
      $pin connect $net
      set net [[$driver findITerm X] getNet]
    }
    $input disconnect
    $input connect $net
  }
  set removed [lsort -unique $removed]
  foreach driver $removed {
    set output [[$driver findITerm X] getNet]
    odb::dbInst_destroy $driver
    if {[llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  puts "clock trunk: [llength $removed] buffers taken off the pin's net"
}
