# tridacna_dsk clock ECO on the routed block, between the second and third
# timing rounds. The tree is balanced on placement estimates, and a branch
# that routes slower than its estimate can end up late: in run r7 the odd
# quaternion and translation SRAMs' clock pins came 0.18 ns after their
# input registers and one stamp register 0.15 ns after its estimate, which
# took the skew to 0.624 ns. Each such load hangs at the end of a chain of
# the builder's delay buffers, so it moves up the chain, one buffer at a
# time, on the extracted parasitics.
source flow/settings.tcl
source flow/common.tcl

set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "eco2"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "clock_eco"}]
open_stage $flow_dir/$eco_input.odb
read_corner_spef $flow_dir/$eco_input
set report_dir $flow_dir/reports
set block [ord::get_db_block]

# the clock report's limits, less a margin for the rerouted nets
set skew_target 0.57
set sram_target 0.08

proc pin_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}]
}

# The delay buffer whose output net holds the load, or NULL
proc chain_buffer {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

# Moves a load one delay buffer up its chain
set moved {}
proc move_up {iterm reason} {
  global moved
  set buffer [chain_buffer $iterm]
  set input [[$buffer findITerm A] getNet]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $input
  dict set moved [$old getName] $old
  dict set moved [$input getName] $input
  puts [format "clock eco: %s/%s from %s to %s (%s)" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$old getName] [$input getName] $reason]
}

# register clock pins of core_clk
set registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    lappend registers $pin
  }
}

proc register_spread {} {
  global registers
  set low 1e9
  set high -1e9
  set latest NULL
  foreach pin $registers {
    set value [pin_arrival $pin]
    if {$value eq ""} {
      continue
    }
    set low [expr {min($low, $value)}]
    if {$value > $high} {
      set high $value
      set latest [sta::sta_to_db_pin $pin]
    }
  }
  return [list $low $high $latest]
}

# The latest register's branch: the first load, on the way up from the
# register, that hangs on a delay buffer's net
proc branch_root {iterm} {
  while {[chain_buffer $iterm] eq "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set next [$inst findITerm A]
    if {$next eq "NULL"} {
      set next [$inst findITerm CLK]
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return NULL
    }
    set iterm $next
  }
  return $iterm
}

# SRAM clock pins against the mean of their input registers
proc sram_offsets {} {
  global block
  set offsets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach port {A B} {
      set clock [$inst findITerm ${port}_CLK]
      if {$clock eq "NULL"} {
        continue
      }
      set name [$inst getName]
      set inputs [get_pins -quiet [list $name/${port}_ADDR* $name/${port}_DIN* $name/${port}_MEN \
        $name/${port}_WEN $name/${port}_REN]]
      set clock_pins {}
      foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell]} {
          lappend clock_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        }
      }
      set values {}
      foreach pin [lsort -unique $clock_pins] {
        set value [pin_arrival $pin]
        if {$value ne ""} {
          lappend values $value
        }
      }
      set arrival [pin_arrival [get_pins $name/${port}_CLK]]
      if {[llength $values] && $arrival ne ""} {
        lappend offsets [list $clock [expr {$arrival - [tcl::mathop::+ {*}$values] / [llength $values]}]]
      }
    }
  }
  return $offsets
}

# late SRAM clock pins
foreach entry [sram_offsets] {
  lassign $entry iterm offset
  if {$offset > $sram_target && [chain_buffer $iterm] ne "NULL"} {
    move_up $iterm [format "%.3f ns after its input registers" $offset]
  }
}

# the latest branch, while the skew is over its target
# Moved loads keep no wire until routed, so their new arrival reads a little
# early here; the margins under the limits cover it.
for {set step 0} {$step < 8} {incr step} {
  lassign [register_spread] low high latest
  puts [format "clock eco: registers at %.3f to %.3f ns" $low $high]
  if {$high - $low <= $skew_target} {
    break
  }
  set root [branch_root $latest]
  if {$root eq "NULL"} {
    puts "clock eco: the latest register, [[$latest getInst] getName], hangs on no delay buffer"
    break
  }
  move_up $root [format "skew %.3f ns" [expr {$high - $low}]]
}

# delay buffers left driving nothing go
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] == 1} {
    set input [[$inst findITerm A] getNet]
    dict set moved [$input getName] $input
    dict unset moved [$output getName]
    puts "clock eco: [$inst getName] drives nothing now and goes"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}
if {![dict size $moved]} {
  puts "clock eco: nothing to move"
}

# the nets whose loads changed are routed again
remove_fillers
global_route -start_incremental
foreach net [dict values $moved] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $report_dir/${eco_output}_drc.rpt -droute_end_iter 20 -verbose 1
check_route $report_dir/${eco_output}_drc.rpt
check_antennas
check_placement -verbose

write_stage $eco_output
write_def $flow_dir/$eco_output.def
write_corner_spef $flow_dir/$eco_output
read_corner_spef $flow_dir/$eco_output
lassign [register_spread] low high latest
puts [format "clock eco: registers at %.3f to %.3f ns after routing" $low $high]
foreach entry [sram_offsets] {
  lassign $entry iterm offset
  puts [format "clock eco: %s/%s %.3f ns from its input registers" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $offset]
}
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
