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
