# Synthesis of tridacna_dsk in OpenROAD-flow-scripts; later stages are the Tcl scripts beside this file
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = tridacna_dsk
export DESIGN_NICKNAME = tridacna_dsk
export PLATFORM = ihp-sg13g2

# sources, package first
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/tridacna_pkg.sv \
  $(filter-out %/tridacna_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc

# SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)

# corners; the SRAMs' fast view is characterised at -55 C
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis maps at the slow corner. ABC runs its area script, whose mapping
# is for delay. Units keep their hierarchy, so that equal registers of
# different units or lanes, such as the per-lane matrix copies of the
# rotation array, are not merged into one that fans out over the die.
export ABC_CLOCK_PERIOD_IN_PS = 7143
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

# our own script in place of ORFS's, so that registers keep their RTL names
# and functions
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
