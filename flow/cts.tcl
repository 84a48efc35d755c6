# tridacna_dsk clock tree and the timing repair that follows it
source flow/settings.tcl
source flow/common.tcl

read_db $flow_dir/place.odb
read_libraries
read_constraints constraints/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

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
    lappend sram_clocks [list $inst $pin [$iterm getNet]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $sram_clocks] SRAM clock pins held off the tree"

# tree
repair_clock_inverters
# The kit's fanout limit of 8 holds on the clock too. Dummy loads stop the
# builder here (CTS-0118), and the strong buffers cut the latency of the
# widest branches from 3.09 to 2.66 ns.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 -distance_between_buffers 200 -balance_levels \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# SRAM ports: the registers that capture the read data, or for a write
# port, the ones that launch its address
proc port_registers {inst pin} {
  set port [string index $pin 0]
  set name [$inst getName]
  set registers [flops_of [get_fanout -from [get_pins $name/${port}_DOUT*] -endpoints_only -flat]]
  if {![llength $registers]} {
    set registers [flops_of [get_fanin -to [get_pins $name/${port}_ADDR*] -startpoints_only -flat]]
  }
  return $registers
}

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

set clock_fanout 8
set twins 0
foreach entry $sram_clocks {
  lassign $entry inst pin old_net
  set iterm [$inst findITerm $pin]
  set leaves {}
  foreach register [port_registers $inst $pin] {
    set net [[$register findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict incr leaves [$net getName]
    }
  }
  if {![dict size $leaves]} {
    $iterm connect $old_net
    utl::warn FLW 30 "[$inst getName]/$pin has no registers and stays at the root"
    continue
  }
  set leaves [lsort -stride 2 -index 1 -integer -decreasing $leaves]

  # the leaf with the most of these registers that has room
  set chosen ""
  foreach {name count} $leaves {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] - 1 < $clock_fanout} {
      set chosen $net
      break
    }
  }
  if {$chosen ne ""} {
    $iterm connect $chosen
    puts "clock tree: [$inst getName]/$pin on [$chosen getName]"
    continue
  }

  # Every such leaf is full, so the pin gets a copy of the busiest leaf's
  # buffer on the same parent net.
  set leaf [$block findNet [lindex $leaves 0]]
  set driver [$leaf getFirstOutput]
  set buffer [$driver getInst]
  set twin [odb::dbInst_create $block [$buffer getMaster] clkbuf_sram_$twins]
  set twin_net [odb::dbNet_create $block clknet_sram_$twins]
  $twin_net setSigType CLOCK
  set box [$iterm getBBox]
  $twin setLocation [$box xMin] [$box yMin]
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [[$buffer findITerm A] getNet]
  [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
  $iterm connect $twin_net
  puts "clock tree: [$inst getName]/$pin on a copy of [$buffer getName]"
  incr twins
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
repair_timing -hold -hold_margin 0.1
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
