# tridacna_dsk scan shift mode

create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Shift mode holds the scan flops on SCD and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the resets straight from the ports, past the synchronizers.
set_case_analysis 1 [get_ports scan_mode]

source constraints/common.sdc
