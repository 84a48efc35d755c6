# tridacna_dsk hand-off views of the routed block. VIEW=abstract writes the
# LEF abstract, the netlist and the SPEF; VIEW=liberty writes the timing
# model of one corner (VIEW_CORNER), each corner in a session of its own,
# since with both corners loaded the fast model takes the slow corner's
# clock-to-output delays.
source flow/settings.tcl
source flow/common.tcl

set view $::env(VIEW)
set view_dir $flow_dir/views
file mkdir $view_dir

read_db $flow_dir/final.odb

if {$view eq "abstract"} {
  read_libraries slow
  write_abstract_lef -bloat_occupied_layers $view_dir/tridacna_dsk.lef
  write_verilog $view_dir/tridacna_dsk.v
  write_verilog -include_pwr_gnd $view_dir/tridacna_dsk_power.v

  # parasitics from the flow's extraction rules
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file delete -force $view_dir/tridacna_dsk.spef
  write_spef $view_dir/tridacna_dsk.spef
  if {![file exists $view_dir/tridacna_dsk.spef]} {
    utl::error FLW 61 "no SPEF written: the database has no extracted wires"
  }
} elseif {$view eq "liberty"} {
  set corner $::env(VIEW_CORNER)
  read_libraries $corner
  set ::clock_tree_built 1
  read_constraints constraints/func.sdc
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_timing_model -library_name tridacna_dsk_$corner \
    $view_dir/tridacna_dsk_$corner.lib
} else {
  utl::error FLW 60 "unknown view '$view'"
}
