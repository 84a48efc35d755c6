# Procedures shared by the flow's stages

proc read_libraries {{corners {slow fast}}} {
  global liberty
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $liberty($corner) {
      read_liberty -corner $corner $file
    }
  }
}

# Wire estimates at each corner: the platform's figures, with the
# capacitance scaled as sign-off scales its extraction (settings.tcl), so
# that repair sees the slow corner's long wires as sign-off does.
proc corner_wire_rc {{corners {slow fast}}} {
  global platform_dir corner_capacitance
  set file [open $platform_dir/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  foreach corner $corners {
    set scale [dict get $corner_capacitance $corner]
    foreach line $lines {
      if {![regexp {^set_(layer|wire)_rc } $line]} {
        continue
      }
      set options [lrange $line 1 end]
      set at [lsearch -exact $options -capacitance]
      if {$at >= 0} {
        lset options [expr {$at + 1}] [expr {[lindex $options [expr {$at + 1}]] * $scale}]
      }
      [lindex $line 0] {*}$options -corner $corner
    }

    # Clock nets are estimated as Metal4, where the router puts most of
    # them. With the platform's figure (nearly Metal2's resistance) the tree
    # of trial c1 read 0.153 ns later on average than routed, and its SRAM
    # clock pins up to 0.15 ns off the routed balance; as Metal4 it read
    # 0.034 ns early and the SRAM pins within 0.03 ns of routed.
    set_wire_rc -clock -layer Metal4 -corner $corner
  }
}

# A stage's session from the clock tree on: libraries at both corners, the
# flow's constraints with propagated clocks, wire estimates by corner, the
# cells that repair must not use, and the routing layers.
proc open_stage {database} {
  global repair_dont_use repair_max_slew min_routing_layer max_routing_layer
  read_db $database
  read_libraries
  set ::clock_tree_built 1
  read_constraints constraints/flow.sdc
  set_propagated_clock [all_clocks]
  set_max_transition $repair_max_slew [current_design]
  corner_wire_rc
  set_dont_use $repair_dont_use
  set_thread_count $::env(NUM_CORES)
  set_routing_layers -signal Metal1-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
}

# Extracted parasitics of a routed database at each corner, as written by
# write_corner_spef
proc read_corner_spef {stem} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# One extraction, written once per corner with the capacitance unit scaled
# as in corner_wire_rc. The kit's rules and the technology's per-cut via
# resistances are those of sign-off.
proc write_corner_spef {stem} {
  global platform_dir corner_capacitance
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stem.spef.tmp
  foreach corner {slow fast} {
    set scale [dict get $corner_capacitance $corner]
    set input [open $stem.spef.tmp]
    set output [open ${stem}_$corner.spef.tmp w]
    set header 1
    while {[gets $input line] >= 0} {
      if {$header && [string match "*C_UNIT *" $line]} {
        set line "*C_UNIT $scale PF"
        set header 0
      }
      puts $output $line
    }
    close $input
    close $output
    file rename -force ${stem}_$corner.spef.tmp ${stem}_$corner.spef
  }
  file delete $stem.spef.tmp
}

# The router's violation report must be empty.
proc check_route {report} {
  if {![file exists $report]} {
    utl::error FLW 42 "detailed route wrote no violation report $report"
  }
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  if {$count || [file size $report] > 0} {
    utl::error FLW 43 "detailed route left $count violations ([file size $report] bytes in $report)"
  }
}

# A pattern in the SDC that matches nothing stops the stage, where OpenSTA
# would only warn.
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_base
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      utl::error FLW 1 "constraint matches nothing: $message"
    }
    ::sta::sta_warn_base $id $message
  }
  set status [catch {read_sdc $sdc} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_base ::sta::sta_warn
  if {$status} {
    error $result
  }
}

proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
  set report [sta::redirect_string_end]
  puts $report
  if {[string trim $report] ne ""} {
    utl::error FLW 2 "check_setup found unconstrained or unclocked logic"
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 3 "$open supply pins are unconnected"
  }
}

proc write_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb.tmp
  file rename -force $flow_dir/$name.odb.tmp $flow_dir/$name.odb
}

# Macros must be placed inside the core, on the manufacturing grid, and
# apart from each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      puts "illegal macro $name: not placed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
          || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "illegal macro $name: outside the core"
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      puts "illegal macro $name: off the manufacturing grid"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] \
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        puts "illegal macro $name: overlaps $other"
        incr faults
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults} {
    utl::error FLW 4 "$faults macro placement faults"
  }
}

# Ports by edge; core_clk is fixed at the south-west corner beforehand.
proc place_ports {} {
  global pin_groups south_pin_span west_pin_span east_pin_span
  global horizontal_pin_layer vertical_pin_layers
  set_io_pin_constraint -region bottom:[join $south_pin_span -] \
    -pin_names [get_ports [dict get $pin_groups south]]
  set_io_pin_constraint -region left:[join $west_pin_span -] \
    -pin_names [get_ports [dict get $pin_groups west]]
  set_io_pin_constraint -region right:[join $east_pin_span -] \
    -pin_names [get_ports [dict get $pin_groups east]]
  place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layers \
    -min_distance 2 -min_distance_in_tracks
}

# The clock port behind a register's clock pin, through buffers,
# inverters and clock gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 20 "the netlist has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# registers of the given pins
proc flops_of {pins} {
  set registers {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} {
      continue
    }
    set register [sta::sta_to_db_inst $cell]
    if {[$register findITerm CLK] ne "NULL"} {
      lappend registers $register
    }
  }
  return [lsort -unique $registers]
}

# bounding box of a macro row (settings.tcl), in um
proc macro_box {row} {
  global macros
  set box {}
  foreach entry $macros {
    lassign $entry pattern master entry_row
    if {$entry_row ne $row} {
      continue
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} {
        continue
      }
      set edge [$inst getBBox]
      set corners [list [ord::dbu_to_microns [$edge xMin]] [ord::dbu_to_microns [$edge yMin]] \
        [ord::dbu_to_microns [$edge xMax]] [ord::dbu_to_microns [$edge yMax]]]
      if {$box eq ""} {
        set box $corners
      } else {
        lassign $box x0 y0 x1 y1
        lassign $corners u0 v0 u1 v1
        set box [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
      }
    }
  }
  if {$box eq ""} {
    utl::error FLW 50 "no macro in row $row"
  }
  return $box
}
