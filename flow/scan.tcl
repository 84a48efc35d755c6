# tridacna_dsk scan: flops swapped for scan flops before the power grid,
# chains stitched by location after global placement
#
# The replace step runs as its own stage. place.tcl sets scan_step to
# stitch and sources this file in its session.

if {![info exists ::scan_step]} {
  set ::scan_step replace
}

if {$::scan_step eq "replace"} {
  source flow/settings.tcl
  source flow/common.tcl

  read_db $flow_dir/floorplan.odb
  read_libraries
  read_constraints constraints/flow.sdc

  # On this kit scan_replace crashes once the power grid exists, so it runs
  # here, ahead of pdn.tcl.
  set_dft_config -max_chains 8 -clock_mixing no_mix
  scan_replace

  # shift enable
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set flops 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      [$inst findITerm SCE] connect $scan_enable
      incr flops
    } elseif {[string match sg13g2_df* $master]} {
      lappend plain [$inst getName]
    }
  }
  if {[llength $plain]} {
    utl::error FLW 21 "[llength $plain] flops were not replaced: [lrange $plain 0 9]"
  }
  puts "scan: $flops scan flops, SCE on scan_en"

  write_stage scan
} else {

  # Stitch: chains 0 to 6 share the core_clk flops and chain 7 takes the
  # ring_clk flops. Each clock's flops are ordered along a serpentine of
  # horizontal bands and cut into chains of equal length.
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu 60]
  array unset domain
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $scan_chains $root]} {
      utl::error FLW 22 "scan flop [$inst getName] is clocked by '$root'"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend domain($root) [list $row $key $inst]
  }

  set chain 0
  set stitched {}
  foreach {clock count} $scan_chains {
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $domain($clock)]]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$total * $part / $count}]
      set last [expr {$total * ($part + 1) / $count - 1}]
      set members {}
      foreach item [lrange $ordered $first $last] {
        lappend members [lindex $item 2]
      }

      # A chain must not end on a synchronizer's first stage, whose output
      # would then reach the scan_out port.
      if {[string match $synchronizer_first_stage [[lindex $members end] getName]]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
      }

      set source [port_net scan_in\[$chain\]]
      foreach inst $members {
        [$inst findITerm SCD] connect $source
        set q [$inst findITerm Q]
        set source [$q getNet]
        if {$source eq "NULL"} {
          set source [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
          $q connect $source
        }
      }

      # scan_out was tied low until now
      set output [$block findBTerm scan_out\[$chain\]]
      set old [$output getNet]
      if {$old ne "NULL"} {
        $output disconnect
        foreach iterm [$old getITerms] {
          set tie [$iterm getInst]
          if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
          }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
          odb::dbNet_destroy $old
        }
      }
      $output connect $source
      lappend stitched [list $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
      incr chain
    }
  }

  foreach entry $stitched {
    puts [format "scan chain %d on %s: %d flops, %s to %s" {*}$entry]
  }
}
