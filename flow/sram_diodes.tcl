# Antenna diodes at the SRAM pins
#
# check_antennas knows an SRAM pin only from its LEF figures. The wire
# inside the macro adds up to about 40% of the limit, and a driver protects
# a gate only from the layer on which metal joins the two, so a net that
# check_antennas passes can break the rule in the GDS. Every SRAM input net
# therefore gets an sg13g2_antennanp just outside the pin halo, and every
# gate that an SRAM output drives gets one beside it. A net from a tie cell
# in line with its pin needs none, since its 40 to 80 um of wire stay far
# below the limit.
#
# add_sram_diodes adds only the diodes that a net still lacks within 50 um
# of its target, so that every ECO round can call it again after its own
# edits. The new diodes are left PLACED at their targets for the caller to
# legalize.

proc diode_near {net x y reach_x reach_y} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    lassign [$iterm getAvgXY] found dx dy
    if {!$found} {
      set box [$inst getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {abs($dx - $x) <= $reach_x && abs($dy - $y) <= $reach_y} {
      return 1
    }
  }
  return 0
}

proc tie_near {net x y reach_x reach_y} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set tx [expr {([$box xMin] + [$box xMax]) / 2}]
    set ty [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($tx - $x) <= $reach_x && abs($ty - $y) <= $reach_y} {
      return 1
    }
  }
  return 0
}

proc add_sram_diodes {prefix} {
  global pin_halo
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set height [$master getHeight]

  # first free index of this prefix
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}_(\[0-9\]+)\$" [$inst getName] -> number] && $number >= $index} {
      set index [expr {$number + 1}]
    }
  }

  # targets: {net x y reach_x reach_y}
  set targets {}
  set halo_reach [ord::microns_to_dbu [expr {$pin_halo + 50.0}]]
  set side_reach [ord::microns_to_dbu 50.0]
  set tie_reach [ord::microns_to_dbu 24.0]
  set gate_reach [ord::microns_to_dbu 50.0]
  set offset [ord::microns_to_dbu [expr {$pin_halo + 2.0}]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isInputSignal]} {
        if {[tie_near $net $x $y $tie_reach $halo_reach]} {
          continue
        }
        set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $offset : [$box yMin] - $offset}]
        lappend targets [list $net $x $y $side_reach $halo_reach]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {![$load isInputSignal] || [[$gate getMaster] isBlock]
              || [[$gate getMaster] getName] eq "sg13g2_antennanp"} {
            continue
          }
          lassign [$load getAvgXY] found lx ly
          lappend targets [list $net $lx $ly $gate_reach $gate_reach]
        }
      }
    }
  }

  set added {}
  foreach target $targets {
    lassign $target net x y reach_x reach_y
    if {[diode_near $net $x $y $reach_x $reach_y]} {
      continue
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$index]
    incr index
    [$diode findITerm A] connect $net
    $diode setOrient R0
    $diode setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $diode setPlacementStatus PLACED
    lappend added $diode
  }
  puts "sram diodes: [llength $targets] SRAM pins and gates, [llength $added] diodes added"
  return $added
}
