# tridacna_dsk hand-off views of the routed block. Each corner's timing
# model is written by an OpenROAD run of its own, since with both corners loaded
# the fast model takes the slow corner's clock-to-output delays.
source flow/settings.tcl
source flow/common.tcl

set view $::env(VIEW)
set view_dir $flow_dir/views
file mkdir $view_dir

read_db $flow_dir/final.odb

# The sign-off SPEF names its nets with a divider of its own choice, and
# the timer keeps it for later reads unless it is set back.
proc read_corner_spef {corner} {
  global flow_dir
  set file $flow_dir/final_$corner.spef
  set stream [open $file]
  set divider ""
  while {$divider eq "" && [gets $stream line] >= 0} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $stream
  if {$divider eq ""} {
    utl::error FLW 62 "$file has no DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef -corner $corner $file
  sta::set_path_divider /

  # Outputs that drive nothing (the write ports' A_DOUT of the point buffer)
  # have no wire and so no parasitics.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} \
          $report -> bare bare_pins partial partial_pins]} {
    utl::error FLW 64 "cannot read the parasitic annotation report for $file"
  }
  set missing {}
  foreach name [concat [split $bare_pins \n] [split $partial_pins \n]] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend missing $name
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $name
    }
  }
  puts "$file: $bare drivers without parasitics and $partial in part, [expr {$bare + $partial - [llength $missing]}] of them driving nothing"
  if {[llength $missing]} {
    utl::error FLW 65 "$file leaves [llength $missing] driven nets without parasitics, such as [lindex $missing 0]"
  }
}

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/tridacna_dsk.lef

  # fillers have no signal pins, and neither logic nor devices
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend fillers [$master getName]
    }
  }
  set fillers [lsort -unique $fillers]
  write_verilog -remove_cells $fillers $view_dir/tridacna_dsk.v
  write_verilog -include_pwr_gnd -remove_cells $fillers $view_dir/tridacna_dsk_power.v

} elseif {$view eq "liberty"} {
  set corner $::env(VIEW_CORNER)
  read_libraries $corner
  read_corner_spef $corner
  set ::clock_tree_built 1
  read_constraints constraints/func.sdc
  # One model holds both modes, so scan_en and scan_mode are left free and
  # the scan and reset-bypass arcs join the functional ones.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_propagated_clock [all_clocks]
  # The model leaves the derates out (it came out the same with them at
  # 1.0), so the SoC's own derates apply to it.
  set model $view_dir/tridacna_dsk_$corner.lib
  write_timing_model -library_name tridacna_dsk_$corner $model.tmp

  # The model gives the cell area of the standard cells and the supplies as
  # signal inputs. The SoC needs the outline and supply pins.
  set stream [open $model.tmp]
  set text [read $stream]
  close $stream
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  set outline [expr {([lindex $die_area 2] - [lindex $die_area 0]) * ([lindex $die_area 3] - [lindex $die_area 1])}]
  set supplies "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n\n  lu_table_template"
  set text [regsub {  lu_table_template} $text $supplies]
  set text [regsub {area : [0-9.]+ ?\n} $text "area : $outline;\n"]
  foreach {pin type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$pin\"\\) \{\[^\}\]*\}"
    set replacement "pg_pin(\"$pin\") \{\n      voltage_name : $pin;\n      pg_type : $type;\n    \}"
    if {![regsub $pattern $text $replacement text]} {
      utl::error FLW 63 "the timing model has no pin $pin"
    }
  }
  set stream [open $model.tmp w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $model.tmp $model

} elseif {$view eq "constraints"} {
  # each mode's SDC as the timer holds it on the routed block, with the
  # port budgets resolved to their reference registers
  set mode $::env(VIEW_MODE)
  read_libraries
  foreach corner {slow fast} {
    read_corner_spef $corner
  }
  set ::clock_tree_built 1
  read_constraints constraints/$mode.sdc
  write_sdc -no_timestamp $view_dir/tridacna_dsk_$mode.sdc

} else {
  utl::error FLW 60 "unknown view '$view'"
}
