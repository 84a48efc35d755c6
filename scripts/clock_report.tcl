# Clock tree figures of a stage's database against their limits (ns)
source flow/settings.tcl
source flow/common.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set stage [setting CLOCK_STAGE cts]
set limit(latency) [setting CLOCK_LATENCY_LIMIT 2.7]
set limit(skew) [setting CLOCK_SKEW_LIMIT 0.6]
set limit(port) [setting CLOCK_PORT_LIMIT 0.3]
set limit(window) [setting CLOCK_WINDOW_LIMIT 0.05]
set limit(sram) [setting CLOCK_SRAM_LIMIT 0.1]

read_db $flow_dir/$stage.odb
read_libraries slow
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
corner_wire_rc slow
if {$stage eq "final"} {
  read_spef $flow_dir/final_slow.spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

set failures 0
proc verdict {label value limit {unit ns}} {
  global failures
  if {$value eq "" || ![string is double -strict $value]} {
    puts [format "FAIL %-44s not measured" $label]
    incr failures
    return
  }
  set status [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$status eq "FAIL"} {
    incr failures
  }
  puts [format "%s %-44s %7.3f %s (limit %s)" $status $label $value $unit $limit]
}

# late clock arrival at a pin, empty where no clock reaches it
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc spread {values} {
  if {![llength $values]} {
    return ""
  }
  set sorted [lsort -real $values]
  return [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

proc mean {values} {
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# register clock pins by clock
proc clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set value [arrival $pin]
    if {$value eq ""} {
      return ""
    }
    lappend values $value
  }
  return $values
}

# insertion delay and skew
foreach clock {core_clk ring_clk} {
  set pins($clock) [clock_pins $clock]
  set values($clock) [arrivals $pins($clock)]
  puts [format "%s: %d register clock pins" $clock [llength $pins($clock)]]
  if {$values($clock) eq ""} {
    verdict "$clock insertion delay" "" $limit(latency)
    verdict "$clock skew" "" $limit(skew)
    continue
  }
  set sorted [lsort -real $values($clock)]
  verdict "$clock insertion delay" [lindex $sorted end] $limit(latency)
  verdict "$clock skew" [spread $values($clock)] $limit(skew)
  puts [format "     %-44s %7.3f ns" "$clock least latency" [lindex $sorted 0]]
  puts [format "     %-44s %7.3f ns" "$clock mean latency" [mean $values($clock)]]
}

# registers on port paths against their clock's mean arrival
proc port_registers {ports direction} {
  if {$direction eq "in"} {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  set clock_pins {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} {
      continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin]} {
      lappend clock_pins $clock_pin
    }
  }
  return [lsort -unique $clock_pins]
}

set port_groups {
  core_clk in  {pt_tvalid pt_tdata[*] pt_tuser pt_tlast imu_valid imu_data[*] pc_tready}
  core_clk out {pt_tready imu_ready pc_tvalid pc_tdata[*] pc_tlast}
  ring_clk in  {ring_in_valid ring_in_data[*]}
  ring_clk out {ring_out_valid ring_out_data[*]}
}
foreach {clock direction names} $port_groups {
  set label "$clock registers at ${direction}puts, from the mean"
  set registers [port_registers [get_ports $names] $direction]
  if {![llength $registers] || $values($clock) eq ""} {
    verdict $label "" $limit(port)
    continue
  }
  set center [mean $values($clock)]
  set register_values [arrivals $registers]
  if {[llength $register_values] != [llength $registers]} {
    verdict $label "" $limit(port)
    continue
  }
  set worst 0.0
  set worst_pin ""
  foreach pin $registers value $register_values {
    if {abs($value - $center) >= $worst} {
      set worst [expr {abs($value - $center)}]
      set worst_pin $pin
    }
  }
  verdict "$label ([llength $registers])" $worst $limit(port)
  puts [format "     worst %s at %.3f ns, mean %.3f ns" [get_full_name $worst_pin] \
    [arrival $worst_pin] $center]
}

# local skew of the bracket search's stamp window
set window {}
foreach pin $pins(core_clk) {
  if {[string match "u_bracket_search/window_entry*" [get_full_name $pin]]} {
    lappend window $pin
  }
}
set window_values [arrivals $window]
verdict "bracket window local skew ([llength $window])" \
  [expr {[llength $window] ? [spread $window_values] : ""}] $limit(window)

# each SRAM clock pin against the registers that launch its inputs, and
# no later than the registers that capture its read data
proc launch_pins {inst port} {
  set name [$inst getName]
  set inputs [get_pins -quiet [list $name/${port}_ADDR* $name/${port}_DIN* $name/${port}_MEN \
    $name/${port}_WEN $name/${port}_REN]]
  return [port_registers $inputs out]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach port {A B} {
    if {[$inst findITerm ${port}_CLK] eq "NULL"} {
      continue
    }
    set sram_arrival [arrival [get_pins [$inst getName]/${port}_CLK]]
    set label "[$inst getName]/${port}_CLK to its input registers"
    set flops [launch_pins $inst $port]
    set flop_values [arrivals $flops]
    if {$sram_arrival eq "" || ![llength $flops] || $flop_values eq ""} {
      verdict $label "" $limit(sram)
    } else {
      verdict "$label ([llength $flops])" [expr {abs([mean $flop_values] - $sram_arrival)}] $limit(sram)
    }
    set captures [port_registers [get_pins -quiet [$inst getName]/${port}_DOUT*] in]
    if {![llength $captures]} {
      continue
    }
    set label "[$inst getName]/${port}_CLK after its capture registers"
    set capture_values [arrivals $captures]
    if {$sram_arrival eq "" || $capture_values eq ""} {
      verdict $label "" $limit(sram)
    } else {
      verdict "$label ([llength $captures])" \
        [expr {$sram_arrival - [lindex [lsort -real $capture_values] 0]}] $limit(sram)
    }
  }
}

if {$failures} {
  puts "clock report: $failures FAIL"
  exit 1
}
puts "clock report: all PASS"
