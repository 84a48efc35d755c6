# Netlist and scan chain order of a flow database, for the shift simulation
source flow/common.tcl

set database $::env(SCAN_DATABASE)
set out $::env(SCAN_OUT)

read_db $database
set block [ord::get_db_block]
write_verilog $out/netlist.v

# chain ports
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] && $index >= $chain_count} {
    set chain_count [expr {$index + 1}]
  }
}
puts "scan ports: $chain_count"

# Each chain is followed from scan_out back through the SCD pins to scan_in.
# Buffers and delay cells may sit on a link after repair, and an inverter
# flips the data seen at scan_out, so the parity is passed on to the testbench.
proc trace_chain {block chain} {
  set output [$block findBTerm scan_out\[$chain\]]
  if {$output eq "NULL"} {
    return [list fault "no port scan_out\[$chain\]"]
  }
  set net [$output getNet]
  set length 0
  set inverted 0
  set clocks {}
  set steps 0
  set limit [llength [$block getInsts]]

  while {1} {
    if {$net eq "NULL"} {
      return [list fault "open link after $length flops from scan_out"]
    }
    if {[incr steps] > $limit} {
      return [list fault "link loop through [$net getName]"]
    }

    set source ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
      }
    }
    if {$source ne ""} {
      if {$source ne "scan_in\[$chain\]"} {
        return [list fault "starts at port $source"]
      }
      break
    }

    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return [list fault "net [$net getName] has [llength $drivers] drivers"]
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]

    if {[string match sg13g2_sdf* $master] && $pin eq "Q"} {
      incr length
      set clock [clock_root [$inst findITerm CLK]]
      if {$clock eq ""} {
        return [list fault "no clock port behind [$inst getName]"]
      }
      dict set clocks $clock 1
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      return [list fault "link through [$inst getName] ($master)"]
    }
  }

  if {$length == 0} {
    return [list fault "no flops between scan_in and scan_out"]
  }
  if {[dict size $clocks] != 1} {
    return [list fault "mixes the clocks [dict keys $clocks]"]
  }
  return [list chain [dict keys $clocks] $length $inverted]
}

set handle [open $out/chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set result [trace_chain $block $chain]
  if {[lindex $result 0] eq "fault"} {
    puts "FAIL scan chain $chain: [lindex $result 1]"
    continue
  }
  lassign $result - clock length inverted
  puts $handle "$chain $clock $length $inverted"
  puts "scan chain $chain: $length flops on $clock[expr {$inverted ? ", inverted" : ""}]"
}
close $handle
