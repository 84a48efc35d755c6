# tridacna_dsk clock tree and the timing repair that follows it
source flow/settings.tcl
source flow/common.tcl

read_db $flow_dir/place.odb
read_libraries
read_constraints constraints/flow.sdc
set_max_transition $repair_max_slew [current_design]
corner_wire_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# The clock gates between a clock net and its port, nearest first
proc gate_chain {net} {
  set gates {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      lappend gates [$inst getName]
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $gates
}

# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the registers that read them. Their clock pins leave the net
# here and join the register tree next to their capture flops afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[clock_root $iterm] ne "core_clk"} {
      continue
    }
    lappend sram_clocks [list $inst $pin [$iterm getNet] [gate_chain [$iterm getNet]]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $sram_clocks] SRAM clock pins held off the tree"

# clock gates that drive a net
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
      lappend gates $inst
    }
  }
  return $gates
}

# A clock gate whose registers lie on both sides of the middle macro row
# drives long leaf wires across it: leaves of the integrator's gated trees
# served flops in band A and band B and reached 392 ps of clock slew at
# the typical corner. Such a gate gets a copy for the side with fewer of
# its loads, on the same enable and test enable, next to those loads.
set split_y [ord::microns_to_dbu [lindex [macro_box upper] 3]]
set copies 0
foreach inst [clock_gates] {
  set output [[$inst findITerm GCLK] getNet]
  set sides(north) {}
  set sides(south) {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sides([expr {$y > $split_y ? "north" : "south"}]) [list $iterm $x $y]
  }
  if {![llength $sides(north)] || ![llength $sides(south)]} {
    continue
  }
  set minority [expr {[llength $sides(north)] < [llength $sides(south)] ? "north" : "south"}]
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$minority]
  set copy_net [odb::dbNet_create $block [$output getName]_$minority]
  foreach pin {GATE SCE CLK} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$copy findITerm GCLK] connect $copy_net
  set x 0
  set y 0
  foreach load $sides($minority) {
    lassign $load iterm load_x load_y
    $iterm disconnect
    $iterm connect $copy_net
    incr x $load_x
    incr y $load_y
  }
  $copy setLocation [expr {$x / [llength $sides($minority)]}] [expr {$y / [llength $sides($minority)]}]
  $copy setPlacementStatus PLACED

  # The original moves to the centre of the loads it keeps, in case the
  # placer had put it on the other side with its enable logic.
  set majority [expr {$minority eq "north" ? "south" : "north"}]
  set x 0
  set y 0
  foreach load $sides($majority) {
    incr x [lindex $load 1]
    incr y [lindex $load 2]
  }
  $inst setLocation [expr {$x / [llength $sides($majority)]}] [expr {$y / [llength $sides($majority)]}]
  puts [format "clock tree: %s copied for %d of its %d loads on the %s side" [$inst getName] \
    [llength $sides($minority)] [expr {[llength $sides(north)] + [llength $sides(south)]}] $minority]
  incr copies
}
puts "clock tree: $copies clock gates copied across the middle row"

# trunk from the pin to the roots of band A and band B
set clock_fanout 8
source flow/clock_trunk.tcl

# tree below the roots, and the small ring_clk tree
repair_clock_inverters
# The kit's fanout limit of 8 holds on the clock too. Dummy loads stop the
# builder here (CTS-0118). The builder walks down through the trunk and
# builds below each root, balancing the gated branches against the rest.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 -distance_between_buffers $tree_buffer_distance \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
trunk_bypass
# The builder leaves some nets of the gated trees with 16 to 32 loads, over
# the kit's fanout limit of 8. Such a net's buffer is copied onto the same
# input net, once for every further 8 loads, and the loads are shared out
# in order of position, so that no sink gets a level more. A copy stands
# at its loads' centre, except behind a clock gate: the gate (drive 1)
# then drove up to 260 um of wire to four buffers, 0.8 to 0.9 ns at the
# slow corner, and its 256 registers in the pose ring were the latest of
# the block (3.41 ns, skew 0.77 ns). Beside the buffer they copy, the
# copies leave the gate a short net, and the long wires to the buffer
# (insertion 3.14 ns, skew 0.50 ns on the tree's estimates).
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $limit || $driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      utl::warn FLW 54 "[$net getName] has [llength $loads] loads behind [$buffer getName], which is not a buffer"
      continue
    }
    set source [[$buffer findITerm A] getNet]
    set gate [$source getFirstOutput]
    set beside [expr {$gate ne "NULL" && [string match *lgcp* [[[$gate getInst] getMaster] getName]]}]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set copy [odb::dbInst_create $block $master [$buffer getName]_split_$group]
      set output [odb::dbNet_create $block [$net getName]_split_$group]
      $output setSigType CLOCK
      set x 0
      set y 0
      foreach member $members {
        incr x [lindex $member 1]
        incr y [lindex $member 2]
      }
      if {$beside} {
        $copy setLocation {*}[$buffer getLocation]
      } else {
        $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      }
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $source
      [$copy findITerm X] connect $output
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $output
      }
      incr copies
    }
  }
  puts "clock tree: $copies buffer copies for nets over $limit loads"
}

split_clock_fanout $clock_fanout

# A clock gate has drive 1, and the placer puts it by its enable logic, up
# to 400 um from the tree below it: the first attitude gate of the
# integrator took 0.50 ns on placement estimates and 0.89 ns routed, and
# the builder balanced the whole tree on such gates. Each gate now stands
# at the centre of the loads it drives, so that its own net is short and
# the long wire is on its clock input, driven by a buffer of drive 16.
set moved 0
foreach inst [clock_gates] {
  set output [[$inst findITerm GCLK] getNet]
  set x 0
  set y 0
  set count 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found load_x load_y
      incr x $load_x
      incr y $load_y
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    incr moved
  }
}
puts "clock tree: $moved clock gates at the centre of their loads"

# The bracket window's eight clock gates hung on five nets of the tree,
# whose arrivals differed by up to 0.13 ns, and the window's 384 flops
# spread over 0.136 ns against the specification's 50 ps. They go on one
# net: a copy of the buffer that clocks the gate of median arrival, on that
# buffer's own input net, at the gates' centre.
proc join_gates {pattern} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match *lgcp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] < 2} {
    utl::error FLW 55 "no clock gates match $pattern"
  }
  set timed {}
  foreach gate $gates {
    set value [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    lappend timed [list $gate $value]
  }
  set timed [lsort -real -index 1 $timed]
  set median [lindex $timed [expr {[llength $timed] / 2}] 0]
  set driver [[[$median findITerm CLK] getNet] getFirstOutput]
  set buffer [$driver getInst]
  if {[$buffer findITerm A] eq "NULL"} {
    utl::error FLW 56 "[$median getName] is not clocked by a buffer"
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_window]
  set output [odb::dbNet_create $block clknet_window]
  $output setSigType CLOCK
  set x 0
  set y 0
  foreach gate $gates {
    lassign [$gate getLocation] gx gy
    incr x $gx
    incr y $gy
  }
  $copy setLocation [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm X] connect $output
  foreach gate $gates {
    set iterm [$gate findITerm CLK]
    $iterm disconnect
    $iterm connect $output
  }
  puts [format "clock tree: %d gates of %s on a copy of %s (arrivals %.3f to %.3f ns before)" \
    [llength $gates] $pattern [$buffer getName] [lindex $timed 0 1] [lindex $timed end 1]]
}

# SRAM ports: the registers that launch the port's address, data and
# enables
proc port_registers {inst pin} {
  set port [string index $pin 0]
  set name [$inst getName]
  set inputs [get_pins -quiet [list $name/${port}_ADDR* $name/${port}_DIN* $name/${port}_MEN \
    $name/${port}_WEN $name/${port}_REN]]
  return [flops_of [get_fanin -to $inputs -startpoints_only -flat]]
}

# SRAM ports: the registers that capture the port's read data
proc capture_registers {inst pin} {
  set port [string index $pin 0]
  set outputs [get_pins -quiet [$inst getName]/${port}_DOUT*]
  if {![llength $outputs]} {
    return {}
  }
  return [flops_of [get_fanout -from $outputs -endpoints_only -flat]]
}

proc least_arrival {registers} {
  set least ""
  foreach register $registers {
    set value [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e6 && ($least eq "" || $value < $least)} {
      set least $value
    }
  }
  return $least
}

proc mean_arrival {registers} {
  set total 0.0
  set count 0
  foreach register $registers {
    set value [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      set total [expr {$total + $value}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

# Arrivals of the built tree, to choose each SRAM pin's net
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
join_gates u_bracket_search/window_entry*gate_entry.gate
estimate_parasitics -placement

# The builder balances every branch to its latest and pads the others with
# chains of delay buffers: the ungated registers sat behind twelve of them
# (1.2 ns), balanced against gates with long output nets. With the gates at
# their loads, each chain is shortened from the top until the latest
# register below it reaches the latest arrival that no chain can lower. A
# gated branch that then comes more than 0.35 ns earlier gets buffers ahead
# of its gate.
proc clock_pin_arrival {iterm} {
  set inst [$iterm getInst]
  set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A builder's delay buffer can go where its input net then stays within
# the fanout limit.
proc removable_buffer {inst} {
  global clock_fanout
  if {![string match *delaybuf_* [$inst getName]]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    return 0
  }
  set loads [llength [clock_loads $output]]
  return [expr {$loads > 0 && [llength [clock_loads $input]] - 1 + $loads <= $clock_fanout}]
}

# least and latest register arrival below a net, and the latest less the
# delay of the removable buffers on its way
proc clock_walk {net removable} {
  set least 1e9
  set latest -1e9
  set fixed -1e9
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$inst findITerm X] ne "NULL" && $pin eq "A"} {
      set extra 0.0
      set output [[$inst findITerm X] getNet]
      if {[removable_buffer $inst]} {
        set extra [expr {[clock_pin_arrival [lindex [clock_loads $output] 0]] - [clock_pin_arrival $iterm]}]
        set ::clock_stage([$inst getName]) $extra
      }
      lassign [clock_walk $output [expr {$removable + $extra}]] low high floor
    } elseif {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && $pin eq "CLK"} {
      lassign [clock_walk [[$inst findITerm GCLK] getNet] $removable] low high floor
    } elseif {$pin eq "CLK"} {
      set low [clock_pin_arrival $iterm]
      if {$low eq ""} {
        continue
      }
      set high $low
      set floor [expr {$low - $removable}]
    } else {
      continue
    }
    set least [expr {min($least, $low)}]
    set latest [expr {max($latest, $high)}]
    set fixed [expr {max($fixed, $floor)}]
  }
  set ::clock_below([$net getName]) [list $least $latest]
  return [list $least $latest $fixed]
}

proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [clock_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Delay buffers go from the top of each chain while the latest register
# below stays over the ceiling; registers taken under the floor are padded
# at their gate afterwards. Shift is the delay taken out above the net.
proc trim_chains {net shift ceiling} {
  set removed 0
  foreach iterm [clock_loads $net] {
    incr removed [trim_load $iterm $net $shift $ceiling]
  }
  return $removed
}

proc trim_load {iterm net shift ceiling} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[removable_buffer $inst] && $pin eq "A"} {
    set output [[$inst findITerm X] getNet]
    set stage $::clock_stage([$inst getName])
    set latest [lindex $::clock_below([$output getName]) 1]
    if {$latest - $shift - $stage >= $ceiling} {
      set loads [clock_loads $output]
      bypass_buffer $inst
      set removed 1
      foreach load $loads {
        incr removed [trim_load $load $net [expr {$shift + $stage}] $ceiling]
      }
      return $removed
    }
  }
  if {[$inst findITerm X] ne "NULL" && $pin eq "A"} {
    return [trim_chains [[$inst findITerm X] getNet] $shift $ceiling]
  } elseif {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && $pin eq "CLK"} {
    return [trim_chains [[$inst findITerm GCLK] getNet] $shift $ceiling]
  }
  return 0
}

set clock_net [$block findNet core_clk]
lassign [clock_walk $clock_net 0.0] least latest clock_ceiling
set clock_floor [expr {$clock_ceiling - 0.35}]
puts [format "clock tree: core_clk registers at %.3f to %.3f ns, %.3f ns without delay buffers, floor %.3f ns" \
  $least $latest $clock_ceiling $clock_floor]

# A buffer taken out saves less than its own delay, since its driver then
# drives the longer wire, so the chains are walked again until none goes.
for {set pass 1} {$pass <= 4} {incr pass} {
  if {$pass > 1} {
    clock_walk $clock_net 0.0
  }
  set removed [trim_chains $clock_net 0.0 $clock_ceiling]
  estimate_parasitics -placement
  puts "clock tree: $removed delay buffers taken out in pass $pass"
  if {!$removed} {
    break
  }
}

# Padding: buffers of about 0.1 ns each, chained ahead of a clock pin and
# placed at its cell.
set pad_master [[ord::get_db] findMaster sg13g2_buf_16]
set pads 0
proc pad_clock_pin {iterm count} {
  global pad_master pads
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set pad [odb::dbInst_create $block $pad_master clkbuf_pad_$pads]
    set pad_net [odb::dbNet_create $block clknet_pad_$pads]
    $pad_net setSigType CLOCK
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $pad_net
    [$pad findITerm X] connect $pad_net
    incr pads
  }
}

# gates whose registers come before the floor, as long as their latest
# stays under the latest arrival of the block
lassign [clock_walk $clock_net 0.0] least latest fixed
foreach inst [clock_gates] {
  set output [[$inst findITerm GCLK] getNet]
  if {![info exists ::clock_below([$output getName])]} {
    continue
  }
  lassign $::clock_below([$output getName]) low high
  set count [expr {int(ceil(($clock_floor - $low) / 0.1))}]
  set count [expr {min($count, int(floor(($latest - $high) / 0.1)))}]
  if {$count > 0} {
    pad_clock_pin [$inst findITerm CLK] $count
  }
}
puts "clock tree: $pads buffers ahead of early clock gates"
estimate_parasitics -placement

# An SRAM clock pin goes with its input registers (below), and it must not
# come more than 0.1 ns after its first capture register. The point
# buffer's read data is captured behind the array's earliest gate, 0.25 ns
# before its read address registers, so a capture gate more than 70 ps
# early against the input registers is padded too.
set capture_pads {}
foreach entry $sram_clocks {
  lassign $entry inst pin old_net gates
  set target [mean_arrival [port_registers $inst $pin]]
  if {$target eq ""} {
    continue
  }
  foreach register [capture_registers $inst $pin] {
    set gate [lindex [gate_chain [[$register findITerm CLK] getNet]] 0]
    set value [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
    if {$gate eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
      continue
    }
    set count [expr {int(ceil(($target - 0.07 - $value) / 0.1))}]
    if {![dict exists $capture_pads $gate] || [dict get $capture_pads $gate] < $count} {
      dict set capture_pads $gate $count
    }
  }
}
dict for {gate count} $capture_pads {
  set inst [$block findInst $gate]
  set high [lindex $::clock_below([[[$inst findITerm GCLK] getNet] getName]) 1]
  set count [expr {min($count, int(floor(($latest - $high) / 0.1)))}]
  if {$count > 0} {
    pad_clock_pin [$inst findITerm CLK] $count
    puts "clock tree: $gate padded by $count for its SRAM"
  }
}
estimate_parasitics -placement
lassign [clock_walk $clock_net 0.0] least latest fixed
puts [format "clock tree: core_clk registers at %.3f to %.3f ns after balancing, $pads pads" $least $latest]

# Each SRAM clock pin goes on a buffer-driven net of the same gating as its
# old net, whose arrival is nearest the mean arrival at the registers that
# launch its inputs, counting 0.2 ps for every um from the pin. Matched to
# its capture registers instead, which lie behind clock gates, the pin was
# clocked up to 0.7 ns after its address registers, and hold repair then
# put 3.4 ns of delay cells into the pose ring's read address (-1.18 ns of
# setup). The read data gains the capture registers' later clock. A net
# within 40 ps of that mean and no more than 40 ps after the earliest
# capture register scores by distance alone; the point buffer's read clock,
# matched to its address registers only, came 0.17 to 0.20 ns after its
# first capture register.
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    continue
  }
  set value [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  lappend candidates [list $net $value $x $y [gate_chain $net]]
}

set twins 0
foreach entry $sram_clocks {
  lassign $entry inst pin old_net gates
  set iterm [$inst findITerm $pin]
  set target [mean_arrival [port_registers $inst $pin]]
  if {$target eq ""} {
    $iterm connect $old_net
    utl::warn FLW 30 "[$inst getName]/$pin has no timed registers and stays on [$old_net getName]"
    continue
  }
  set first_capture [least_arrival [capture_registers $inst $pin]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_score 1e9
  set best_full ""
  set best_full_score 1e9
  foreach candidate $candidates {
    lassign $candidate net value x y chain
    if {$chain ne $gates} {
      continue
    }
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set score [expr {max(0.0, abs($value - $target) - 0.04) + 0.0002 * $distance}]
    if {$first_capture ne ""} {
      set score [expr {$score + max(0.0, $value - $first_capture - 0.04)}]
    }
    if {[llength [$net getITerms]] - 1 < $clock_fanout} {
      if {$score < $best_score} {
        set best $net
        set best_score $score
      }
    } elseif {$score < $best_full_score} {
      set best_full $net
      set best_full_score $score
    }
  }
  if {$best eq "" && $best_full eq ""} {
    utl::error FLW 31 "no clock net of the same gating for [$inst getName]/$pin"
  }

  # A full net that fits better than any with room gets a copy of its
  # buffer on the same parent net, next to the SRAM pin.
  if {$best eq "" || $best_full_score + 0.05 < $best_score} {
    set driver [$best_full getFirstOutput]
    set buffer [$driver getInst]
    set twin [odb::dbInst_create $block [$buffer getMaster] clkbuf_sram_$twins]
    set best [odb::dbNet_create $block clknet_sram_$twins]
    $best setSigType CLOCK
    $twin setLocation $pin_x $pin_y
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$buffer findITerm A] getNet]
    [$twin findITerm [[$driver getMTerm] getName]] connect $best
    puts "clock tree: [$inst getName]/$pin on a copy of [$buffer getName]"
    incr twins
  } else {
    puts [format "clock tree: %s/%s on %s, score %.3f ns" [$inst getName] $pin [$best getName] $best_score]
  }
  $iterm connect $best
}

# A pin left more than 70 ps before its input registers is padded, as long
# as it stays within 80 ps of its first capture register.
estimate_parasitics -placement
foreach entry $sram_clocks {
  lassign $entry inst pin old_net gates
  set iterm [$inst findITerm $pin]
  set target [mean_arrival [port_registers $inst $pin]]
  set value [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
  if {$target eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
    continue
  }
  set count [expr {int(round(($target - $value) / 0.1))}]
  set first_capture [least_arrival [capture_registers $inst $pin]]
  if {$first_capture ne ""} {
    set count [expr {min($count, int(floor(($first_capture + 0.08 - $value) / 0.1)))}]
  }
  if {$target - $value > 0.07 && $count > 0} {
    pad_clock_pin $iterm $count
    puts [format "clock tree: %s/%s padded by %d (%.3f ns against %.3f ns)" [$inst getName] $pin $count $value $target]
  }
}
global_connect

# legal placement of the tree
estimate_parasitics -placement
detailed_placement

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3

# repair, setup at the slow corner and hold at the fast one, each on legal
# positions
repair_timing -setup -setup_margin 0.05
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
detailed_placement

# The hold buffers crowd the rows, and legalizing them moved cells up to
# 358 um, which cost the integrator 1.4 ns of setup. A last pass sizes and
# swaps pins without new buffers.
estimate_parasitics -placement
report_wns -digits 3
repair_timing -setup -setup_margin 0.05 -skip_buffering
global_connect

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
check_constrained
report_design_area
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_stage cts
