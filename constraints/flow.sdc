# tridacna_dsk constraints for placement and repair

# The functional clocks with scan_en and scan_mode left free, so that the
# shift paths and the reset bypass are repaired together with the functional
# paths. Sign-off holds them by case analysis in func.sdc and shift.sdc.
create_clock -name core_clk -period 7.143 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

source constraints/common.sdc

# Shift runs at 40 ns and functional mode holds scan_en and scan_mode low,
# so no sign-off mode times them against the 7.143 ns clock. Their setup is
# left to shift.sdc, and their hold stays for repair.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
