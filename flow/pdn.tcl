# tridacna_dsk power grid: Metal1 rails, TopMetal1 straps, a Metal5 and
# TopMetal1 ring, Metal5 across the SRAMs, block pins on TopMetal1; TopMetal2
# stays empty
source flow/settings.tcl
source flow/common.tcl

read_db $flow_dir/scan.odb
read_libraries

# supplies
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Metal5 straps over the rows cost the Metal1 rails within two
# rows of each strap their vias to TopMetal1 (PDN-0178), so the rows are
# fed from TopMetal1 alone and Metal5 carries the ring and the SRAM grids.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them
# and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_cells -voltage_domains CORE -grid_over_boundary \
  -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# checks
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage pdn
