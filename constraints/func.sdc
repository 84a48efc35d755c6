# tridacna_dsk functional mode

create_clock -name core_clk -period 7.143 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Scan shift is off in functional mode, so the scan flops take D.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the resets come through their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

source constraints/common.sdc
