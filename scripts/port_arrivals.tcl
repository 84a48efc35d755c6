# Clock arrival at the registers on port paths and scan_en's latest
# arrival, on the routed block at both corners (ns)
source flow/settings.tcl
source flow/common.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# routed block and its extraction
foreach file {final.odb final_slow.spef final_fast.spef} {
  if {![file isfile $flow_dir/$file] || ![file size $flow_dir/$file]} {
    fail "$flow_dir/$file is missing or empty"
  }
}
read_db $flow_dir/final.odb
read_libraries
if {[catch {read_corner_spef $flow_dir/final} message]} {
  fail "the extraction does not read: $message"
}

# wires at each corner
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set bare {}
  foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $pins] + [llength $ports] < 2} {
      continue
    }
    foreach pin $pins {
      if {[get_property $pin direction] eq "output" && ![sta::parasitics_annotated $pin $scene]} {
        lappend bare [get_full_name $pin]
      }
    }
    foreach port $ports {
      set pin [sta::get_port_pin $port]
      if {[get_property $port direction] eq "input" && ![sta::parasitics_annotated $pin $scene]} {
        lappend bare [get_full_name $pin]
      }
    }
  }
  if {[llength $bare]} {
    fail "the $corner corner has no extraction for [llength $bare] driven nets, such as [lindex $bare 0]"
  }
}

# Both parts time the shift mode. The SDC procedures of the port budgets
# refuse a second mode in one session, and the clock network and the port
# paths are the same in both modes.
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
set_propagated_clock [all_clocks]

# The timer's arrival properties take the worst of both corners, so the
# paths at each pin are read by corner, once sta::find_timing has brought
# them up to date. A register's arrival is midway between early and late,
# as the port budgets count it.
sta::find_timing
proc clock_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set times($side) {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\d+ $corner \\^$side $clock \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times($side) [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times(min)] || ![llength $times(max)]} {
    fail "$clock reaches [get_full_name $pin] with no rising edge at the $corner corner"
  }
  set early [tcl::mathfunc::min {*}$times(min)]
  set late [tcl::mathfunc::max {*}$times(max)]
  return [sta::time_sta_ui [expr {($early + $late) / 2}]]
}

proc summary {label values} {
  if {![llength $values]} {
    fail "$label: no registers"
  }
  set sorted [lsort -real $values]
  return [format "min %.3f max %.3f count %d" [lindex $sorted 0] [lindex $sorted end] [llength $values]]
}

# registers by clock, without the SRAMs
set port_groups {
  core_clk {pt_* imu_* pc_*}
  ring_clk {ring_in_* ring_out_*}
}
foreach {clock patterns} $port_groups {
  set clock_pins {}
  set clock_pin_of {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend clock_pins $pin
      dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
    }
  }
  if {![llength $clock_pins]} {
    fail "$clock clocks no register"
  }

  # registers on port paths
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  if {![llength $inputs] || ![llength $outputs]} {
    fail "$clock port groups $patterns: [llength $inputs] inputs, [llength $outputs] outputs"
  }
  set port_pins {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to $outputs -startpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [dict exists $clock_pin_of [get_full_name $cell]]} {
      dict set port_pins [get_full_name $cell] [dict get $clock_pin_of [get_full_name $cell]]
    }
  }

  # arrivals by corner
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin $clock_pins {
      dict set arrivals $pin [clock_arrival $pin $clock $corner]
    }
    set values [dict values $arrivals]
    set sorted [lsort -real -stride 2 -index 1 $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

    set port_values {}
    foreach pin [dict values $port_pins] {
      lappend port_values [dict get $arrivals $pin]
    }
    puts "arrival $clock $corner port_registers [summary "$clock $corner port registers" $port_values]"
    puts [format "arrival %s %s registers mean %.3f %s" $clock $corner $mean [summary "$clock $corner" $values]]
    puts [format "arrival %s %s earliest %.3f pin %s" $clock $corner [lindex $sorted 1] [get_full_name [lindex $sorted 0]]]
    puts [format "arrival %s %s latest %.3f pin %s" $clock $corner [lindex $sorted end] [get_full_name [lindex $sorted end-1]]]
  }
}

# scan_en from its port
# Shift mode holds scan_en high by case analysis, which leaves it no
# arrival, so the case is lifted. Its delay counts from the port's own
# arrival, which removes the input delay and its reference register.
unset_case_analysis [get_ports scan_en]
sta::find_timing

proc latest_from_port {pins corner} {
  set latest ""
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        set start [$path start_path]
        if {![regexp "^\\d+ $corner " [$path tag]] || [get_full_name [$start pin]] ne "scan_en"} {
          continue
        }
        set delay [expr {[$path arrival] - [$start arrival]}]
        if {$latest eq "" || $delay > [lindex $latest 0]} {
          set latest [list $delay $pin $path]
        }
      }
      $paths finish
    }
  }
  return $latest
}

proc buffers_on {path} {
  set count 0
  foreach pin [$path pins] {
    if {[get_property $pin direction] eq "output"} {
      set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
      if {![get_property $cell is_buffer]} {
        fail "scan_en passes [get_full_name $pin], which is no buffer"
      }
      incr count
    }
  }
  return $count
}

# scan flops and clock gates
set scan_flops [get_pins -quiet -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == SCE"]
set clock_gates [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*"] -filter "lib_pin_name == SCE"]
foreach {label pins} [list scan_flops $scan_flops clock_gates $clock_gates] {
  if {![llength $pins]} {
    fail "scan_en: no $label"
  }
  foreach corner {slow fast} {
    set latest [latest_from_port $pins $corner]
    if {$latest eq ""} {
      fail "scan_en reaches no $label at the $corner corner"
    }
    lassign $latest delay pin path
    puts [format "scan_en %s %s latest %.3f count %d buffers %d pin %s" $label $corner \
      [sta::time_sta_ui $delay] [llength $pins] [buffers_on $path] [get_full_name $pin]]
  }
}
