# Yosys synthesis of tridacna_dsk, run by ORFS in place of its own script
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Every RTL register must leave synthesis as a register of its own, so that
# the netlist can be proved against the RTL register by register. The
# datapath registers have no reset, and Yosys takes their start value as a
# don't-care. Without -keepdc it merges registers that load the same value
# and drops those that load a constant, and the netlist then differs from
# the RTL until their first load. There is no fsm pass, because a recoded
# state register keeps the bit names of the binary one.

# coarse, by unit
yosys proc
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean

# units above the minimum size keep their hierarchy
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
flatten
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean

# fine
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc

# The integrator skips the generic ABC pass. That pass turned the
# Kogge-Stone carry trees of its accumulate and rounding adders into carry
# chains, 1.2 ns slower at the slow corner before any wire, for 12% less
# area in the unit. The mapping below keeps the trees.
abc strapdown_integrator* %n
opt -fast -keepdc
chformal -remove
delete t:\$print

# register names from the wires they drive, before aliases are purged
yosys rename -wire
opt -purge -keepdc

# A register whose every wire was an alias has no name yet, so it takes the
# name of its output bit.
splitnets
yosys rename -wire t:*DFF*

# cells of the kit
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt -keepdc
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
