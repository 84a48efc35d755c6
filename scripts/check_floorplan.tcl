# Floorplan and scan targets held against the placed tridacna_dsk and the flow's settings
source flow/settings.tcl
source flow/common.tcl

set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$flow_dir/place.odb"}]
read_db $database
if {[info exists ::env(CHECK_DAMAGE)]} {
  source $::env(CHECK_DAMAGE)
}

# A target listed in signoff/pending as check_floorplan.NAME is OPEN while
# it misses, and fails once it is met, so that the row gets removed.
set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] \n] {
    if {[regexp {^check_floorplan\.(\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $handle
}

set block [ord::get_db_block]
set failures 0
proc verdict {name ok detail} {
  global failures pending
  set key [string map {" " _} $name]
  if {[dict exists $pending $key]} {
    set word [expr {$ok ? "FAIL" : "OPEN"}]
    if {$ok} {
      set detail "$detail; met, so the pending row check_floorplan.$key must go"
    }
  } else {
    set word [expr {$ok ? "PASS" : "FAIL"}]
  }
  puts "$word $name: $detail"
  if {$word eq "FAIL"} {
    incr failures
  }
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# targets; the ceiling leaves room for the clock tree and timing repair
set target_utilization 0.53
set utilization_tolerance 0.02
set utilization_ceiling 0.70
set target_halo 40.0
set south_pin_limit 420.0
set clock_corner_limit 50.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set expected_macros {
  quat_even  RM_IHPSG13_1P_256x64_c2_bm_bist R0 north
  quat_odd   RM_IHPSG13_1P_256x64_c2_bm_bist R0 north
  trans_even RM_IHPSG13_1P_256x64_c2_bm_bist MX middle
  trans_odd  RM_IHPSG13_1P_256x64_c2_bm_bist MX middle
  stamp_even RM_IHPSG13_1P_256x48_c2_bm_bist R0 middle
  stamp_odd  RM_IHPSG13_1P_256x48_c2_bm_bist R0 middle
  points_lo  RM_IHPSG13_2P_256x32_c2_bm_bist MX south
  points_hi  RM_IHPSG13_2P_256x32_c2_bm_bist MX south
}
set port_edges {
  pt_* west  imu_* south  ring_* south  scan_* south
  core_rst_n south  ring_rst_n south  core_clk south  pc_* east
}

# outline: 3:2, wide side horizontal
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - 1.5) < 0.015}] [format "die %.2f x %.2f um, ratio %.3f" \
  [um [$die dx]] [um [$die dy]] $ratio]

# utilization: cells without fill, and macros, over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area_um2}]
verdict utilization [expr {$utilization <= $utilization_ceiling}] [format \
  "%.1f%% of the core (cells %.0f um2, macros %.0f um2), ceiling %.0f%%" \
  [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $utilization_ceiling}]]

# starting utilization: the synthesized cells and macros over the core
set synth_report build/flow/orfs/reports/ihp-sg13g2/tridacna_dsk/base/synth_stat.txt
set synth_area ""
if {[file exists $synth_report]} {
  set handle [open $synth_report]
  regexp {Chip area for top module '[^']*': ([0-9.]+)} [read $handle] -> synth_area
  close $handle
}
if {$synth_area eq ""} {
  verdict "starting utilization" 0 "no area in $synth_report"
} else {
  set start [expr {$synth_area / $core_area_um2}]
  verdict "starting utilization" [expr {abs($start - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of the core at synthesis (%.0f um2), target %.0f%%" [expr {100 * $start}] \
      $synth_area [expr {100 * $target_utilization}]]
}

# macros: kit cell, orientation, row
set macro_boxes {}
foreach {name master orientation row} $expected_macros {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match "*$name*macro" [$inst getName]] && [[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict "macro $name" 0 "[llength $found] instances found"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  dict set macro_boxes $name $box
  set ok [expr {[[$inst getMaster] getName] eq $master && [$inst getOrient] eq $orientation \
    && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  switch $row {
    north {set in_row [expr {[um [$core yMax]] - $y1 < $row_height}]}
    south {set in_row [expr {$y0 - [um [$core yMin]] < $row_height}]}
    middle {set in_row [expr {$y0 > [um [$core yMin]] + 300 && $y1 < [um [$core yMax]] - 300}]}
  }
  verdict "macro $name" [expr {$ok && $in_row}] [format "%s %s at (%.2f, %.2f), %s row" \
    [[$inst getMaster] getName] [$inst getOrient] $x0 $y0 $row]
}
if {[dict size $macro_boxes] == 8} {
  set aligned [expr {[[dict get $macro_boxes quat_even] xMin] == [[dict get $macro_boxes trans_even] xMin]
    && [[dict get $macro_boxes quat_odd] xMin] == [[dict get $macro_boxes trans_odd] xMin]
    && [[dict get $macro_boxes stamp_odd] xMax] <= [[dict get $macro_boxes trans_odd] xMax]
    && [[dict get $macro_boxes stamp_even] xMin] > [[dict get $macro_boxes trans_even] xMin]
    && [[dict get $macro_boxes stamp_odd] yMax] <= [[dict get $macro_boxes trans_odd] yMin]
    && [$core xMax] - [[dict get $macro_boxes points_hi] xMax] < [ord::microns_to_dbu $site_width]}]
  verdict "macro rows" $aligned "quaternion and translation rows aligned, timestamps under the east part, point buffer flush east"
}

# keep-outs: a hard blockage over the halo on each macro's pin edge, and
# once placement is legal, no cell in it
set halo [ord::microns_to_dbu $target_halo]
set zones {}
foreach {name master orientation row} $expected_macros {
  if {![dict exists $macro_boxes $name]} {
    continue
  }
  set box [dict get $macro_boxes $name]
  if {$orientation eq "R0"} {
    set zone [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]]
  } else {
    set zone [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]]
  }
  dict set zones $name $zone
}
set uncovered {}
dict for {name zone} $zones {
  lassign $zone x0 y0 x1 y1
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $x0 && [$area yMin] <= $y0
        && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend uncovered $name
  }
}
verdict "halo blockages" [expr {[llength $uncovered] == 0 && [dict size $zones] == 8}] \
  [expr {[llength $uncovered] ? "no hard blockage over the halo of [join $uncovered {, }]"
    : "hard blockages of $target_halo um on every pin edge"}]

set inside 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict for {name zone} $zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$inside < 5} {
        puts "  [$inst getName] in the halo of $name"
      }
      incr inside
    }
  }
}
if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
  verdict "macro halos" [expr {$inside == 0}] "$inside cells within $target_halo um of a macro's pin edge"
} else {
  puts "NOTE macro halos: $inside cells overlap a halo before legal placement, which is not judged here"
}

# pins: edge, span and layer
set misplaced 0
set layers_seen {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  foreach {pattern side} $port_edges {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      dict set layers_seen $layer 1
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set on [expr {
        $edge eq "west" ? [$box xMin] == [$die xMin] :
        $edge eq "east" ? [$box xMax] == [$die xMax] :
        $edge eq "south" ? [$box yMin] == [$die yMin] && [um $x] < $south_pin_limit : 0}]
      if {$name eq "core_clk"} {
        set on [expr {$on && [um $x] < $clock_corner_limit}]
      }
      if {!$on || $layer ni $signal_layers} {
        if {$misplaced < 5} {
          puts "  $name at ([um $x], [um $y]) on $layer, expected $edge"
        }
        incr misplaced
      }
    }
  }
}
verdict "pin edges" [expr {$misplaced == 0}] \
  "$misplaced pins off their edge; west points, south IMU, ring and scan within x < $south_pin_limit um, core_clk in the south-west corner, east output"

# routing layers: settings, supply pins on TopMetal1, nothing on TopMetal2
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
verdict "routing layers" [expr {$min_routing_layer eq "Metal2" && $max_routing_layer eq "Metal5"
  && [dict keys $supply_layers] eq {TopMetal1} && $top_metal2 == 0}] \
  "signals $min_routing_layer to $max_routing_layer, supply pins on [dict keys $supply_layers], $top_metal2 shapes on TopMetal2"

# scan chains: traced from each scan_in through buffers to its scan_out
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && $pin eq "A"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
verdict "scan flops" [expr {$plain_flops == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flops, $plain_flops flops without scan"

set chain_clocks {}
foreach {clock count} $scan_chains {
  for {set i 0} {$i < $count} {incr i} {
    lappend chain_clocks $clock
  }
}
verdict "scan chain count" [expr {[llength $chain_clocks] == 8 && [lrange $chain_clocks 0 6] eq [lrepeat 7 core_clk]
  && [lindex $chain_clocks 7] eq "ring_clk"}] "chains 0 to 6 on core_clk, chain 7 on ring_clk in the settings"

for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set expected [lindex $chain_clocks $chain]
  set bterm [$block findBTerm scan_in\[$chain\]]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set clocks {}
  set last ""
  set problem ""
  while {$net ne "NULL" && $problem eq ""} {
    set loads [loads_through_buffers $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 0 && [llength $ports] == 1 && [lindex $ports 0 1] eq "scan_out\[$chain\]"} {
      break
    }
    if {[llength $flops] != 1} {
      set problem "[llength $flops] scan inputs after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set last [lindex $flops 0 1]
    if {[dict get $scan_flops [$last getName]]} {
      set problem "[$last getName] is in two chains"
      break
    }
    dict set scan_flops [$last getName] 1
    dict set clocks [clock_root [$last findITerm CLK]] 1
    incr length
    set net [[$last findITerm Q] getNet]
  }
  if {$problem eq "" && $net eq "NULL"} {
    set problem "ends without reaching scan_out\[$chain\]"
  }
  if {$problem eq "" && [dict keys $clocks] ne [list $expected]} {
    set problem "clocks [dict keys $clocks], expected $expected"
  }
  if {$problem eq "" && [string match $synchronizer_first_stage [$last getName]]} {
    set problem "ends on the synchronizer stage [$last getName]"
  }
  verdict "scan chain $chain" [expr {$problem eq ""}] \
    [expr {$problem eq "" ? "$length flops on $expected" : $problem}]
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
verdict "scan coverage" [expr {$unchained == 0}] "$unchained scan flops on no chain"

# shift enable: every scan flop's SCE comes from scan_en through buffers only;
# repair builds chains of 40 and more buffers from this 6,500-pin net
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set wrong_enable 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]
      && [source_port [$inst findITerm SCE]] ne "scan_en"} {
    incr wrong_enable
  }
}
verdict "scan enable" [expr {$wrong_enable == 0}] "$wrong_enable scan flops with SCE not on scan_en"

if {$failures} {
  puts "check_floorplan: $failures targets failed"
  exit 1
}
puts "check_floorplan: every target met"
