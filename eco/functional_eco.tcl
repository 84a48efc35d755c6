# A functional ECO on release 1.1's final database: the registers whose next
# state the ECO's RTL patch changes get their fan-in cones from the patched
# netlist. ECO_NAME names the ECO; eco/ECO_NAME/changed_registers.tcl lists
# those registers.
source flow/settings.tcl
source flow/common.tcl
source flow/sram_diodes.tcl

set base_dir [expr {[info exists ::env(BASE_DIR)] ? $::env(BASE_DIR) : "build/flow"}]
set eco_name $::env(ECO_NAME)
set report_dir $flow_dir/reports
file mkdir $report_dir

open_stage $base_dir/final.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Sign-off's equivalence check proves every register of the result against
# the patched netlist, so a register missed in the list fails there.
source eco/$eco_name/changed_registers.tcl

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# a register's RTL name, without the cell type that synthesis appends
proc register_name {inst} {
  set name [plain_name [$inst getName]]
  regsub {\$_[A-Z0-9_]+$} $name {} name
  return $name
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[string match sg13g2_*df* [$master getName]] || [string match sg13g2_*lgcp* [$master getName]]}]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# loads other than antenna diodes, which hang on a net without reading it
proc real_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# every input pin on a net, antenna diodes too, as the fanout limit counts
proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc data_pin {inst} {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    return GATE
  }
  return D
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Timing before, on release 1.1's extraction
# ---------------------------------------------------------------------------

set start_cells {}
set held_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst isDoNotTouch]} {
    dict set held_cells [$inst getName] 1
  }
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [$net isDoNotTouch]
}

# Timing is read on the extraction before the global router starts, the
# order of the base flow's timing ECO. Repair then times the new nets
# without wire. The placer checks the rows before repair places a buffer
# (runs/release_1_1.rst, buffering in the ECO).
read_corner_spef $base_dir/final
puts "$eco_name: timing of release 1.1"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# each endpoint's worst setup slack within 1 ns, to find the start paths
# that the new wires slow down
proc endpoint_slacks {} {
  set slacks {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 1.0] {
    dict set slacks [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
  }
  return $slacks
}
set start_slacks [endpoint_slacks]

remove_fillers
check_placement
global_route -start_incremental

# ---------------------------------------------------------------------------
# Patched netlist
# ---------------------------------------------------------------------------

set new_db [odb::dbDatabase_create]
odb::read_db $new_db $flow_dir/synth.odb
set new_block [[$new_db getChip] getBlock]

set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set registers [register_name $inst] $inst
  }
}

set targets {}
foreach inst [$new_block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  foreach pattern $changed_registers {
    if {[string match $pattern [register_name $inst]]} {
      lappend targets $inst
      break
    }
  }
}
puts "$eco_name: [llength $targets] registers change"

# New flops are scan flops from the start, named as synthesis names them.
set added {}
foreach target $targets {
  set name [register_name $target]
  if {[dict exists $registers $name]} {
    continue
  }
  set master [string map {sg13g2_df sg13g2_sdf} [[$target getMaster] getName]]
  set flop [odb::dbInst_create $block [$db findMaster $master] [$target getName]]
  set output [odb::dbNet_create $block ${eco_name}_flop_net_[llength $added]]
  [$flop findITerm Q] connect $output
  dict set registers $name $flop
  lappend added $flop
  puts "$eco_name: new flop [$flop getName] ($master)"
}

# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------

# A net of the patched netlist maps to the database: a port to its net, a
# register output to the same register's output, and any other gate is
# copied with its own fan-in. A buffer is left out where the net before it
# and the net after it together stay within the kit's fanout limit of 8.
set copied {}
set copied_cells {}
set cell_register {}
proc copy_net {net} {
  global block db registers copied copied_cells cell_register current_register eco_name
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {[llength [real_loads $input]] - 1 + [llength [real_loads $net]] > 8} {
      break
    }
    set net $input
  }
  if {[dict exists $copied $net]} {
    return [dict get $copied $net]
  }

  # An input port's net is held by its port buffer, so the copy reads the
  # buffer's output.
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set mapped [port_net [$bterm getName]]
      set loads [real_loads $mapped]
      if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        utl::error FLW 65 "port [$bterm getName] has no port buffer"
      }
      foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
          set mapped [$iterm getNet]
        }
      }
      dict set copied $net $mapped
      return $mapped
    }
  }
  if {$driver eq ""} {
    utl::error FLW 60 "net [$net getName] of the patched netlist has no driver"
  }

  set gate [$driver getInst]
  set pin [[$driver getMTerm] getName]
  if {[is_register $gate]} {
    set name [register_name $gate]
    if {![dict exists $registers $name]} {
      utl::error FLW 61 "register $name of the patched netlist is not in the database"
    }
    set mapped [[[dict get $registers $name] findITerm $pin] getNet]
    if {$mapped eq "NULL"} {
      utl::error FLW 62 "register $name has no net on $pin"
    }
    dict set copied $net $mapped
    return $mapped
  }

  set index [llength $copied_cells]
  set cell [odb::dbInst_create $block [$db findMaster [[$gate getMaster] getName]] ${eco_name}_cell_$index]
  lappend copied_cells $cell
  dict set cell_register $cell $current_register
  set mapped [odb::dbNet_create $block ${eco_name}_net_$index]
  [$cell findITerm $pin] connect $mapped
  dict set copied $net $mapped
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$cell findITerm [[$iterm getMTerm] getName]] connect [copy_net [$iterm getNet]]
    }
  }
  return $mapped
}

set old_nets {}
foreach target $targets {
  set register [dict get $registers [register_name $target]]
  set current_register $register
  set pin [data_pin $target]
  set cone [copy_net [[$target findITerm $pin] getNet]]
  set iterm [$register findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set old_nets [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $cone
}
puts "$eco_name: [llength $copied_cells] gates copied from the patched netlist"

# Reset pins of the new flops: the net of a register that shares the reset
# in the patched netlist
foreach flop $added {
  set target [$new_block findInst [$flop getName]]
  set reset [[$target findITerm RESET_B] getNet]
  set found ""
  foreach iterm [$reset getITerms] {
    set other [$iterm getInst]
    if {[is_register $other] && [dict exists $registers [register_name $other]] && $other ni $added
        && [[dict get $registers [register_name $other]] findITerm RESET_B] ne "NULL"} {
      set found [[[dict get $registers [register_name $other]] findITerm RESET_B] getNet]
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 63 "no register shares the reset of [$flop getName]"
  }
  [$flop findITerm RESET_B] connect $found
}

# ---------------------------------------------------------------------------
# Dead cones
# ---------------------------------------------------------------------------

# Gates of the old cones that nothing reads any more go, with the antenna
# diodes on their nets.
set removed {}
set shrunk $old_nets
set queue [dict keys $old_nets]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [real_loads $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set gate [$driver getInst]
    if {[is_register $gate]} {
      continue
    }
    set dead 1
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
          && [llength [real_loads [$iterm getNet]]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
        dict set shrunk [[$iterm getNet] getName] 1
      }
    }
    lappend removed [$gate getName]
    odb::dbInst_destroy $gate
  }
  foreach iterm [$net getITerms] {
    lappend removed [[$iterm getInst] getName]
    odb::dbInst_destroy [$iterm getInst]
  }
  dict unset shrunk [$net getName]
  odb::dbNet_destroy $net
}
set queue {}
puts "$eco_name: [llength $removed] cells of the old cones removed"

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------

# A copied gate starts at the register whose cone first reached it, where
# the old cone's gates stood. Placed at the mean of their connections
# instead, the gates of the counter gate enables spread toward the far
# event sources, and the first route read those enables 0.5 ns late.
# The new flops and their cones then start at the mean of the placed cells
# they connect to, in a few passes so that gates between new gates follow
# their neighbours.
set new_cells [concat $added $copied_cells]
set placed {}
foreach cell $copied_cells {
  set register [dict get $cell_register $cell]
  if {$register ni $added} {
    lassign [center $register] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    dict set placed $cell 1
  }
}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach cell $new_cells {
    if {[dict exists $placed $cell]} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $cell || ([$neighbour getPlacementStatus] eq "NONE" && ![dict exists $placed $neighbour])} {
          continue
        }
        lassign [center $neighbour] cx cy
        incr x $cx
        incr y $cy
        incr count
      }
    }
    if {$count} {
      $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
      $cell setPlacementStatus PLACED
      dict set placed $cell 1
    }
  }
}
foreach cell $new_cells {
  if {![dict exists $placed $cell]} {
    utl::error FLW 64 "new cell [$cell getName] connects to nothing placed"
  }
}

# ---------------------------------------------------------------------------
# Clock and scan of the new flops
# ---------------------------------------------------------------------------

# The leaf nets of each clock: nets of its tree, through buffers and
# inverters only, that reach register clock pins.
proc leaf_nets {clock} {
  set leaves {}
  set queue [list [port_net $clock]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

# A new flop takes the nearest leaf that drives fewer than 8 sinks, the
# kit's fanout limit, within 100 um. Failing that it gets a copy of the
# nearest leaf's buffer on that buffer's input net, where that net has room.
set clock_buffers {}
foreach flop $added {
  set target [$new_block findInst [$flop getName]]
  set clock [[[$target findITerm CLK] getNet] getName]
  lassign [center $flop] fx fy
  set best ""
  set best_full ""
  foreach net [leaf_nets $clock] {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    lassign [center [$driver getInst]] bx by
    set distance [expr {abs($bx - $fx) + abs($by - $fy)}]
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[fanout $parent] < 8 && ($best_full eq "" || $distance < [lindex $best_full 0])} {
      set best_full [list $distance $net]
    }
    if {[fanout $net] < 8 && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $net]
    }
  }
  if {$best ne "" && [lindex $best 0] <= [ord::microns_to_dbu 100]} {
    set leaf [lindex $best 1]
  } else {
    set copy_of [[driver_of [lindex $best_full 1]] getInst]
    set buffer [odb::dbInst_create $block [$copy_of getMaster] ${eco_name}_clock_buffer_[llength $clock_buffers]]
    set leaf [odb::dbNet_create $block ${eco_name}_clock_net_[llength $clock_buffers]]
    $leaf setSigType CLOCK
    foreach iterm [$copy_of getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        [$buffer findITerm $pin] connect [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        [$buffer findITerm $pin] connect $leaf
      }
    }
    $buffer setLocation $fx $fy
    $buffer setPlacementStatus PLACED
    lappend clock_buffers $buffer
    lappend new_cells $buffer
  }
  [$flop findITerm CLK] connect $leaf
  puts "$eco_name: [$flop getName] clocked from [$leaf getName] ([fanout $leaf] sinks)"
}

# A new flop joins the chain of its clock just ahead of the nearest flop of
# that chain, and takes that flop's shift enable.
foreach flop $added {
  set clock [clock_root [$flop findITerm CLK]]
  lassign [center $flop] fx fy
  set best ""
  foreach inst [$block getInsts] {
    if {$inst in $added || [$inst findITerm SCD] eq "NULL" || [clock_root [$inst findITerm CLK]] ne $clock} {
      continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  set next [lindex $best 1]
  set link [[$next findITerm SCD] getNet]
  [$flop findITerm SCD] connect $link
  [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
  dict set shrunk [$link getName] 1
  puts "$eco_name: [$flop getName] in the $clock chain ahead of [$next getName]"
}

# A new load on a start net that it takes past the fanout limit of 8 moves
# to the nearest net of the same signal with room, through the buffers
# before and after it. Where there is none, a buffer takes the new loads
# and as many of the nearest start loads as the limit needs.
proc same_signal {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    set current [lindex $found $index]
    set driver [driver_of $current]
    set next {}
    if {$driver ne "" && [is_buffer [$driver getInst]]} {
      lappend next [[[$driver getInst] findITerm A] getNet]
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    foreach candidate $next {
      if {$candidate ne "NULL" && $candidate ni $found} {
        lappend found $candidate
      }
    }
  }
  return $found
}

# the nets that a cell drives, and those after them through buffers
proc driven_nets {inst} {
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in $found} {
      continue
    }
    lappend found $net
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [is_buffer [$load getInst]]} {
        lappend queue [[[$load getInst] findITerm X] getNet]
      }
    }
  }
  return $found
}

# A copied buffer on a start net has its own output among that net's
# signal; moving its input there would close a loop, so a cell never moves
# onto a net that it drives.
set fanout_buffers {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || ![dict exists $start_nets [$net getName]] || [fanout $net] <= 8} {
      continue
    }
    lassign [center $inst] x y
    set best ""
    set own [driven_nets $inst]
    foreach candidate [same_signal $net] {
      set driver [driver_of $candidate]
      if {$candidate eq $net || $candidate in $own || $driver eq "" || [fanout $candidate] >= 8} {
        continue
      }
      lassign [center [$driver getInst]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $candidate]
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect [lindex $best 1]
      dict set shrunk [$net getName] 1
      puts "$eco_name: [$inst getName] moved from [$net getName] to [[lindex $best 1] getName] for fanout"
      continue
    }

    set moved_loads {}
    set start_loads {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[dict exists $start_cells [[$load getInst] getName]]} {
        lassign [center [$load getInst]] lx ly
        lappend start_loads [list [expr {abs($lx - $x) + abs($ly - $y)}] $load]
      } else {
        lappend moved_loads $load
      }
    }
    set extra [expr {[fanout $net] - [llength $moved_loads] + 1 - 8}]
    foreach entry [lrange [lsort -integer -index 0 $start_loads] 0 [expr {$extra - 1}]] {
      lappend moved_loads [lindex $entry 1]
    }
    set index [llength $fanout_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] ${eco_name}_fanout_buffer_$index]
    set output [odb::dbNet_create $block ${eco_name}_fanout_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set x 0
    set y 0
    foreach load $moved_loads {
      $load disconnect
      $load connect $output
      lassign [center [$load getInst]] cx cy
      incr x $cx
      incr y $cy
    }
    $buffer setLocation [expr {$x / [llength $moved_loads]}] [expr {$y / [llength $moved_loads]}]
    $buffer setPlacementStatus PLACED
    lappend fanout_buffers $buffer
    dict set shrunk [$net getName] 1
    puts "$eco_name: [$net getName] buffered for [llength $moved_loads] loads"
  }
}
set new_cells [concat $new_cells $fanout_buffers]

# The copied cones sit at the mean of what they connect, often hundreds of
# um from the start cells that they read. A start driver that also had to
# reach such a load would carry the whole new wire on its own paths, which
# behind a weak scan flop costs close to a nanosecond. New loads over 100 um
# from the start driver therefore take a buffer placed beside that driver.
set long_buffers {}
set reach [ord::microns_to_dbu 100]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || ![dict exists $start_nets [$net getName]]
      || [$net isDoNotTouch]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![dict exists $start_cells [[$driver getInst] getName]]} {
    continue
  }
  lassign [center [$driver getInst]] dx dy
  set far {}
  foreach load [real_loads $net] {
    if {[dict exists $start_cells [[$load getInst] getName]]} {
      continue
    }
    lassign [center [$load getInst]] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > $reach} {
      lappend far $load
    }
  }
  if {![llength $far]} {
    continue
  }
  set index [llength $long_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] ${eco_name}_long_buffer_$index]
  set output [odb::dbNet_create $block ${eco_name}_long_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach load $far {
    $load disconnect
    $load connect $output
  }
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  lappend long_buffers $buffer
  dict set shrunk [$net getName] 1
  puts "$eco_name: [$net getName] buffered at its driver for [llength $far] new loads"
}
set new_cells [concat $new_cells $long_buffers]
global_connect

# ---------------------------------------------------------------------------
# Legal places and timing repair on the new cells only
# ---------------------------------------------------------------------------

# Start cells are locked around each legalization and then get their own
# status back, so that macros stay FIRM and taps FIXED.
set start_status {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
}
proc lock_start_cells {status} {
  global block start_status
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      if {$status eq "LOCKED"} {
        $inst setPlacementStatus LOCKED
      } else {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
      }
    }
  }
}

lock_start_cells LOCKED
detailed_placement
lock_start_cells restore

# Repair may size and buffer the new cells; start cells and nets are held,
# and those that were held at the start stay held.
proc hold_start {held {nets 1}} {
  global block start_cells start_nets held_cells
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![dict exists $held_cells [$inst getName]]} {
      $inst setDoNotTouch $held
    }
  }
  if {!$nets} {
    return
  }
  foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![dict get $start_nets [$net getName]]} {
      $net setDoNotTouch $held
    }
  }
}

# A start net whose pins changed keeps its old extraction, which holds none
# of the new wire: timed so, the first route read a counter gate enable
# 0.6 ns later than repair had. Such nets are left out of the extraction
# that repair reads, so that they are timed on their placement estimate.
set changed_nets [dict keys $shrunk]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $start_nets [$net getName]]} {
      lappend changed_nets [$net getName]
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
foreach corner {slow fast} {
  set input [open $base_dir/final_$corner.spef]
  set output [open $report_dir/unchanged_$corner.spef w]
  set index {}
  set skip 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> number name]} {
      dict set index $number $name
    } elseif {[regexp {^\*D_NET \*([0-9]+) } $line -> number]} {
      set skip [expr {[lsearch -sorted -exact $changed_nets [dict get $index $number]] >= 0}]
    }
    if {!$skip} {
      puts $output $line
    }
    if {$skip && $line eq "*END"} {
      set skip 0
    }
  }
  close $input
  close $output
}
puts "$eco_name: [llength $changed_nets] start nets with changed pins timed on their estimate"

hold_start 1
estimate_parasitics -placement
read_corner_spef $report_dir/unchanged
puts "$eco_name: timing after the edits, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set weak_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use [concat $repair_dont_use $weak_cells]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.2 -skip_buffer_removal
unset_dont_use $weak_cells
repair_timing -hold -hold_margin 0.05
hold_start 0
add_sram_diodes ${eco_name}_sram_diode

lock_start_cells LOCKED
detailed_placement
lock_start_cells restore
check_placement -verbose

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------

# Every net that reaches a cell that is new or resized since the round
# began, or that lost a pin, is routed again. Start cells have not moved, so
# no other net changed.
set eco_routed {}
proc route_changed {round_cells lost tag} {
  global block report_dir eco_routed eco_name
  set touched {}
  foreach name $lost {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $round_cells $name] && [dict get $round_cells $name] eq [[$inst getMaster] getName]} {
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
    dict set eco_routed [$net getName] 1
  }
  puts "$eco_name: $tag: [dict size $touched] nets routed again"
  global_route -end_incremental
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect

  # as in the base flow's timing ECO, the router stops after 20 iterations
  detailed_route -output_drc $report_dir/${eco_name}_${tag}_drc.rpt -droute_end_iter 20 -verbose 1
  check_route $report_dir/${eco_name}_${tag}_drc.rpt
  for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 3
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $report_dir/${eco_name}_${tag}_drc_$round.rpt -droute_end_iter 20 -verbose 1
    check_route $report_dir/${eco_name}_${tag}_drc_$round.rpt
  }
  check_antennas
  check_placement -verbose
  return [dict size $touched]
}

proc master_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  return $names
}

set start_masters {}
dict for {name entry} $start_cells {
  dict set start_masters $name [lindex $entry 1]
}
set rerouted [route_changed $start_masters [dict keys $shrunk] edits]

# ---------------------------------------------------------------------------
# Repair on the routed wires
# ---------------------------------------------------------------------------

# A new wire on the track beside an old one loads it with coupling
# capacitance, which the extraction counts in full. In run r9 two new nets
# ran 100 um beside an integrator buffer net on the next Metal5 track and
# added 20 fF to its 56 fF, which took a release 1.1 path through no new
# gate from +0.183 to -0.004 ns. Each round therefore names the start nets
# of the failing paths and the new wires that couple onto them. Neither a
# rule of double spacing (runs e11, e12) nor blockages beside those start
# nets (e13, e14) moved the new wires in this session's incremental route
# (runs/eco1.rst).
proc failing_start_nets {} {
  global block eco_routed
  set victims {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$end path] pins] {
      set iterm [$block findITerm [get_full_name $pin]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getSigType] eq "SIGNAL" && ![dict exists $eco_routed [$net getName]]} {
        dict set victims [$net getName] $net
      }
    }
  }
  return [dict values $victims]
}

# The nets that the ECO routed and that couple 1 fF or more onto those
# start nets, from the slow corner's extraction (in its units)
proc report_coupling {spef nets} {
  global eco_routed eco_name
  set victims {}
  foreach net $nets {
    dict set victims [$net getName] 1
  }
  set input [open $spef]
  set index {}
  set victim 0
  set section ""
  set coupling {}
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      if {[regexp {^\*([0-9]+) (\S+)$} $line -> number name]} {
        dict set index $number $name
      } elseif {[regexp {^\*D_NET \*([0-9]+) } $line -> number]} {
        set victim [dict exists $victims [dict get $index $number]]
      } else {
        regexp {^\*(CAP|RES|CONN|END)} $line -> section
      }
    } elseif {$victim && $section eq "CAP" && [regexp {^[0-9]+ \S+ \*([0-9]+)\S* (\S+)$} $line -> number value]} {
      set name [dict get $index $number]
      if {[dict exists $eco_routed $name]} {
        if {![dict exists $coupling $name]} {
          dict set coupling $name 0
        }
        dict set coupling $name [expr {[dict get $coupling $name] + $value}]
      }
    }
  }
  close $input
  puts "$eco_name: [llength $nets] start nets on failing paths"
  dict for {name value} $coupling {
    if {$value >= 0.001} {
      puts [format "$eco_name:   %s couples %.1f fF onto them" $name [expr {$value * 1000}]]
    }
  }
}

# Repair before routing timed the new loads of start nets on those nets'
# old extraction, which holds none of their new wire. The first route read
# the saturation compare of two counter gate enables up to 0.5 ns late, so
# repair runs again on the extracted block, on the new cells only, until
# setup and hold are met or three rounds are spent.
#
# Extraction drops the router's patches (the minimum-area rectangles) from
# the wires in memory, so the database and the DEF are written before each
# extraction. Written after it, as in run r12's second block, they lacked
# every patch and failed the routing check with 9,591 faults.
set stage_written 0
for {set round 1} {$round <= 3} {incr round} {
  write_stage final
  write_def $flow_dir/final.def
  set stage_written 1
  write_corner_spef $flow_dir/routed
  read_corner_spef $flow_dir/routed
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "$eco_name: routed, round %d: setup %.3f ns, hold %.3f ns" $round $setup $hold]
  if {$setup >= 0 && $hold >= 0} {
    break
  }
  report_coupling $flow_dir/routed_slow.spef [failing_start_nets]

  # A net that repair changes is timed on its global route, whose guides
  # miss some pins of the new nets (EST-0026) and read too light: after the
  # first route, repair read the worst path 0.073 ns early that the
  # extraction then read at -0.249 ns. Setup repair therefore works to a
  # margin of 0.5 ns, and the round is repeated on the new extraction.
  # Estimating from placement here instead stopped repair (EST-0104, an
  # inconsistent parasitics state after the extraction).
  set round_cells [master_names]
  remove_fillers
  check_placement
  global_route -start_incremental

  # Setup repair here only sizes the new gates and swaps their pins, since
  # a buffer tree needs whole global routes, which some new nets lack
  # (RSZ-0074 stopped slew repair in a second round). A pin swap connects a
  # new gate to a start net, which a held net refuses (ODB-0373), so only
  # the start cells stay held.
  hold_start 1 0
  set_dont_use [concat $repair_dont_use $weak_cells]
  repair_timing -setup -setup_margin 0.5 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  unset_dont_use $weak_cells
  hold_start 1
  repair_timing -hold -hold_margin 0.05
  hold_start 0
  add_sram_diodes ${eco_name}_sram_diode
  lock_start_cells LOCKED
  detailed_placement
  lock_start_cells restore
  check_placement -verbose
  set changed [route_changed $round_cells {} repair_$round]
  set rerouted [expr {$rerouted + $changed}]

  # A round that changed nothing leaves what only start cells can mend.
  if {$changed == 0} {
    break
  }
  set stage_written 0
}

if {!$stage_written} {
  write_stage final
  write_def $flow_dir/final.def
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

set added_count 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added_count
    continue
  }
  lassign [dict get $start_cells $name] location master
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set file [open $report_dir/${eco_name}_cells.txt w]
puts $file "cells added $added_count"
puts $file "cells removed [llength $removed]"
puts $file "cells resized $resized"
puts $file "cells moved $moved"
puts $file "nets routed again $rerouted"
foreach name $removed {
  puts $file "removed $name"
}
close $file
puts "$eco_name: cells added $added_count, removed [llength $removed], resized $resized, moved $moved"

# The except list of the ECO's frozen check, named as the check prints
# cells, for signoff/tridacna_dsk_${eco_name}_frozen.toml
proc printed_name {name} {
  return [string map {/ .} [plain_name $name]]
}
set file [open $report_dir/frozen_except.toml w]
puts $file "# Generated by eco/functional_eco.tcl (build/$eco_name/reports/frozen_except.toml):"
puts $file "# the changes of the ECO that the frozen check of its block excepts"
puts $file "\[frozen\]"
puts $file "except = \["
if {[llength $added]} {
  puts $file "  # clock tree: the new flops are new sinks, each on a leaf with room or on a"
  puts $file "  # copy of a leaf buffer where no leaf within 100 um drove fewer than 8 sinks"
}
foreach cell [concat $added $clock_buffers] {
  puts $file "  \"[printed_name [$cell getName]]\","
}
puts $file "  # placement: gates of the old cones that nothing reads after the ECO"
foreach name [lsort $removed] {
  puts $file "  \"[printed_name $name]\","
}
puts $file "\]"
close $file

write_corner_spef $flow_dir/final
read_corner_spef $flow_dir/final
puts "$eco_name: timing of the ECO block"
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end

# start endpoints that lost more than 20 ps, most first
set losses {}
dict for {pin slack} [endpoint_slacks] {
  if {[dict exists $start_slacks $pin]} {
    set before [dict get $start_slacks $pin]
    if {$before - $slack > 0.02} {
      lappend losses [list $pin $before $slack]
    }
  }
}
puts "$eco_name: [llength $losses] start endpoints within 1 ns lost more than 20 ps of setup slack"
foreach loss [lsort -real -index 2 $losses] {
  puts [format "$eco_name:   %-60s %7.3f -> %7.3f ns" {*}$loss]
}

# paths through the copied gates
set copies [get_pins -quiet -of_objects [get_cells ${eco_name}_*] -filter "direction == output"]
report_checks -path_delay max -through $copies -group_path_count 20 -format end
report_checks -path_delay min -through $copies -group_path_count 20 -format end
report_design_area
