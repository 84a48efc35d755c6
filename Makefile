# tridacna_dsk build

NUM_CORES ?= 8
export NUM_CORES

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

# short, so that ABC does not hang
export TMPDIR := /tmp

FLOW := build/flow
ORFS_WORK := $(FLOW)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/tridacna_dsk/base
SIGNOFF_CONFIG := signoff/tridacna_dsk.toml

STAMP := python3 scripts/stamp.py
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

RTL := rtl/tridacna_pkg.sv $(filter-out rtl/tridacna_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := constraints/common.sdc constraints/flow.sdc
FLOW_COMMON := flow/settings.tcl flow/common.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
  NUM_CORES=$(NUM_CORES)

.PHONY: all synth floorplan global place congestion early check-floorplan check-floorplan-bad ci model-test sim sim-lanes fourstate \
  signoff-design cts route clock-report gds signoff views clean-flow FORCE antenna-strict eco-antenna-strict antenna-strict-bad \
  eco-sources eco-synth eco-route eco-sim-negative eco-signoff-design eco-views eco-clock-report \
  eco-picture eco-check-floorplan eco-fourstate eco-scan-sim eco-scan-sim-bad eco-port-arrivals \
  clock-report-final check-floorplan-place scan-sim scan-sim-bad scan-sim-global sim-negative unit-integrator point-latency

all: place

# Every stage depends on a stamp that scripts/stamp.py rewrites only when
# the sha256 of the stage's inputs changes, so a stage is redone when the
# content of its inputs changes and never for a date alone.

# synthesis in ORFS
$(FLOW)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL) flow/config.mk flow/synth.tcl $(CONSTRAINTS) --text "$(RTL)"

$(FLOW)/synth.v: $(FLOW)/synth.stamp
	rm -rf $(ORFS_WORK)
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $(FLOW)/synth.odb
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(FLOW)/synth.v

# own stages in openroad, each from the database of the one before:
# stage name, script, input database, further inputs, environment
define stage
$(FLOW)/$(1).stamp: $(3) FORCE
	@$$(STAMP) $$@ flow/$(2).tcl $$(FLOW_COMMON) $$(CONSTRAINTS) $(3) $(4) --text "$(5)"

$(FLOW)/$(1).odb: $(FLOW)/$(1).stamp
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	$(5) $$(OPENROAD) flow/$(2).tcl 2>&1 | tee $(FLOW)/logs/$(1).log
endef

$(eval $(call stage,floorplan,floorplan,$(FLOW)/synth.v))
$(eval $(call stage,scan,scan,$(FLOW)/floorplan.odb))
$(eval $(call stage,pdn,pdn,$(FLOW)/scan.odb))
$(eval $(call stage,global,place,$(FLOW)/pdn.odb,flow/scan.tcl,PLACE_STEP=global))
$(eval $(call stage,place,place,$(FLOW)/global.odb,,PLACE_STEP=legal))

floorplan: $(FLOW)/floorplan.odb
global: $(FLOW)/global.odb
place: $(FLOW)/place.odb $(FLOW)/reports/place_func.txt $(FLOW)/reports/place_shift.txt

# timing of the placed database in each sign-off mode, slow corner
$(FLOW)/reports/place_%.stamp: $(FLOW)/place.odb FORCE
	@$(STAMP) $@ flow/report.tcl $(FLOW_COMMON) constraints/common.sdc constraints/$*.sdc $(FLOW)/place.odb

$(FLOW)/reports/place_%.txt: $(FLOW)/reports/place_%.stamp
	MODE=$* STAGE=place $(OPENROAD) flow/report.tcl 2>&1 | tee $(FLOW)/logs/report_place_$*.log

# global-route congestion and a picture of the placed block, outside CI
congestion: $(FLOW)/place.odb
	MODE=func STAGE=place CONGESTION=1 $(OPENROAD) flow/report.tcl 2>&1 \
	  | tee $(FLOW)/logs/congestion_place.log
	QT_QPA_PLATFORM=offscreen STAGE=place IMAGE=$(FLOW)/reports/place.png $(OPENROAD) flow/image.tcl

# checks, on the globally placed database unless CHECK_STAGE=place
CHECK_STAGE ?= global
CHECK_LEGAL := $(if $(filter place,$(CHECK_STAGE)),1,0)

early: $(FLOW)/$(CHECK_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(FLOW)/$(CHECK_STAGE).odb

check-floorplan: $(FLOW)/$(CHECK_STAGE).odb
	CHECK_DATABASE=$(FLOW)/$(CHECK_STAGE).odb CHECK_LEGAL=$(CHECK_LEGAL) $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a layout with a turned macro, a pin on the wrong
# edge and a halo without its blockage, each by its own target.
check-floorplan-bad: $(FLOW)/$(CHECK_STAGE).odb
	@mkdir -p $(FLOW)/logs
	@status=0; \
	CHECK_DATABASE=$(FLOW)/$(CHECK_STAGE).odb CHECK_LEGAL=$(CHECK_LEGAL) \
	  CHECK_DAMAGE=tests/cases/floorplan_bad/damage.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/logs/check_floorplan_bad.log 2>&1 || status=$$?; \
	grep -E '^FAIL' $(FLOW)/logs/check_floorplan_bad.log || true; \
	if [ $$status -eq 0 ]; then echo "check_floorplan passed a damaged layout"; exit 1; fi; \
	for target in "macro quat_even" "pin edges" "halo blockages"; do \
	  grep -q "^FAIL $$target:" $(FLOW)/logs/check_floorplan_bad.log \
	    || { echo "check_floorplan missed the damage to $$target"; exit 1; }; \
	done; \
	echo "check_floorplan rejected the damaged layout, as it must"

signoff-design:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants

# reference model tests, and the cases it writes must equal the committed ones
model-test:
	python3 -m pytest -q model

# testbench runs outside the sign-off command, and at every lane count
sim:
	bash tb/run_bench.sh

sim-lanes:
	bash scripts/sim_lanes.sh

# the bench must fail a case whose held-port check is broken
sim-negative:
	bash tb/run_bench.sh --negative

# scan shift through every chain of the routed netlist, and the same run on
# a netlist with one chain broken, which must fail
scan-sim: $(FLOW)/final.odb
	bash tests/scan/run.sh

scan-sim-bad: $(FLOW)/final.odb
	bash tests/scan/run_bad.sh

# the same pair on the globally placed database, for CI
scan-sim-global: $(FLOW)/global.odb
	SCAN_DATABASE=$(FLOW)/global.odb bash tests/scan/run.sh
	SCAN_DATABASE=$(FLOW)/global.odb bash tests/scan/run_bad.sh

# the integrator's unit test against the model, and its offset check on a
# forced state load, which must fail
unit-integrator:
	bash tests/unit/strapdown_integrator_run.sh

# point path testbench at every lane count, and its read-to-beat check on a
# copy with one more egress stage, which must fail
point-latency:
	bash tests/unit/point_latency_run.sh
	bash tests/faults/point_latency_negative.sh

# four-state Icarus run: no control output unknown after reset
fourstate:
	bash tests/fourstate/run.sh

ci: model-test unit-integrator point-latency sim-negative fourstate signoff-design eco-sim-negative eco-signoff-design global early check-floorplan check-floorplan-bad scan-sim-global
	@echo "ci: 13 passed, 0 failed"

$(eval $(call stage,cts,cts,$(FLOW)/place.odb,flow/clock_trunk.tcl))
# routing, then the timing ECO on the routed database in three rounds, with
# the clock ECO ahead of the last
$(eval $(call stage,routed,route,$(FLOW)/cts.odb))
$(FLOW)/extract.stamp: $(FLOW)/routed.odb FORCE
	@$(STAMP) $@ flow/extract.tcl $(FLOW_COMMON) $(FLOW)/routed.odb

$(FLOW)/routed_slow.spef: $(FLOW)/extract.stamp
	$(OPENROAD) flow/extract.tcl 2>&1 | tee $(FLOW)/logs/extract.log

$(eval $(call stage,eco1,eco,$(FLOW)/routed.odb,$(FLOW)/routed_slow.spef flow/sram_diodes.tcl,ECO_INPUT=routed ECO_OUTPUT=eco1))
$(FLOW)/eco1.stamp: $(FLOW)/routed_slow.spef
$(eval $(call stage,eco2,eco,$(FLOW)/eco1.odb,flow/sram_diodes.tcl,ECO_INPUT=eco1 ECO_OUTPUT=eco2))
$(eval $(call stage,clock_eco,clock_eco,$(FLOW)/eco2.odb,,ECO_INPUT=eco2 ECO_OUTPUT=clock_eco))
$(eval $(call stage,final,eco,$(FLOW)/clock_eco.odb,flow/sram_diodes.tcl,ECO_INPUT=clock_eco ECO_OUTPUT=final))

cts: $(FLOW)/cts.odb
route: $(FLOW)/final.odb

# clock figures of a built stage against their limits
CLOCK_STAGE ?= cts
clock-report: $(FLOW)/$(CLOCK_STAGE).odb
	CLOCK_STAGE=$(CLOCK_STAGE) $(OPENROAD) scripts/clock_report.tcl 2>&1 \
	  | tee $(FLOW)/logs/clock_report_$(CLOCK_STAGE).log

# GDS streamed from the routed DEF
$(FLOW)/gds.stamp: $(FLOW)/final.odb FORCE
	@$(STAMP) $@ scripts/stream_gds.sh $(FLOW)/final.odb

$(FLOW)/final.gds: $(FLOW)/gds.stamp
	bash scripts/stream_gds.sh 2>&1 | tee $(FLOW)/logs/gds.log

gds: $(FLOW)/final.gds

# Hand-off views of a routed block (release 1.1's in build/flow, the ECO's in
# build/eco2). Each corner's timing model and each mode's SDC is written by an
# OpenROAD run of its own. The SPEF of each corner is the final stage's
# sign-off extraction, copied as it is.
VIEW_FILES := tridacna_dsk.gds tridacna_dsk.lef tridacna_dsk_slow.lib tridacna_dsk_fast.lib \
  tridacna_dsk_slow.spef tridacna_dsk_fast.spef tridacna_dsk_func.sdc tridacna_dsk_shift.sdc

define view_rules
$(1)/views.stamp: $(1)/final.odb FORCE
	@mkdir -p $(1)/views $(1)/logs
	@$$(STAMP) $$@ flow/views.tcl flow/lef_antenna.py $$(FLOW_COMMON) constraints/common.sdc \
	  constraints/func.sdc constraints/shift.sdc $(1)/final.odb $(1)/final_slow.spef $(1)/final_fast.spef

$(1)/views/tridacna_dsk.lef: $(1)/views.stamp
	FLOW_DIR=$(1) VIEW=abstract $$(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/logs/views_abstract.log
	FLOW_DIR=$(1) openroad -python -no_init -no_splash -exit flow/lef_antenna.py 2>&1 \
	  | tee -a $(1)/logs/views_abstract.log

$(1)/views/tridacna_dsk_%.lib: $(1)/views.stamp
	FLOW_DIR=$(1) VIEW=liberty VIEW_CORNER=$$* $$(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/logs/views_$$*.log

$(1)/views/tridacna_dsk_%.sdc: $(1)/views.stamp
	FLOW_DIR=$(1) VIEW=constraints VIEW_MODE=$$* $$(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/logs/views_$$*.log

$(1)/views/tridacna_dsk_%.spef: $(1)/views.stamp
	cp $(1)/final_$$*.spef $$@

$(1)/views/tridacna_dsk.gds: $(1)/final.gds
	@mkdir -p $(1)/views
	cp $$< $$@
endef

$(eval $(call view_rules,$(FLOW)))
VIEWS := $(FLOW)/views
views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

# Hand-off trial, outside CI, on the released block's views (the ECO
# block's): the views checked against what the SoC needs, then the block in a
# wrapper, under a TopMetal2 grid and with wires routed to its pins, and its
# ports timed at each corner and mode against the sign-off run of the same
# build. It reads that run's timing, so make signoff (or the sign-off
# command) comes first.
HANDOFF := build/handoff
HANDOFF_SIGNOFF = build/signoff/tridacna_dsk_$(ECO_NAME)
.PHONY: handoff-trial

handoff-trial: eco-views
	@mkdir -p $(HANDOFF)
	python3 scripts/check_views.py $(ECO)/views 2>&1 | tee $(HANDOFF)/check_views.log
	for corner in slow fast; do \
	  for mode in func shift; do \
	    FLOW_DIR=$(ECO) SIGNOFF_DIR=$(HANDOFF_SIGNOFF) TRIAL_CORNER=$$corner TRIAL_MODE=$$mode \
	      $(OPENROAD) flow/handoff_trial.tcl 2>&1 | tee $(HANDOFF)/trial_$${corner}_$$mode.log; \
	  done; \
	done
	python3 scripts/handoff_compare.py --trial $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) 2>&1 \
	  | tee $(HANDOFF)/compare.log

# The full rebuild to GDS and views, then the project's own checks and the
# sign-off command. Every check runs, and the summary lists those that failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
OWN_CHECKS := clock-report-final check-floorplan-place fourstate point-latency scan-sim scan-sim-bad \
  eco-clock-report eco-check-floorplan eco-fourstate eco-scan-sim eco-scan-sim-bad eco-port-arrivals

clock-report-final: $(FLOW)/final.odb
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=final

check-floorplan-place: $(FLOW)/place.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=place

# Antenna ratios of a block's GDS, the SRAMs' own wire included, by the
# kit's antenna deck made strict (scripts/antenna_strict.sh). The sign-off
# command's antenna check sees an SRAM only through its LEF.
ANTENNA_THREADS ?= 1

antenna-strict: $(FLOW)/final.gds
	@mkdir -p $(FLOW)/logs
	ANTENNA_THREADS=$(ANTENNA_THREADS) bash scripts/antenna_strict.sh $(FLOW)/final.gds $(FLOW)/antenna 2>&1 \
	  | tee $(FLOW)/logs/antenna_strict.log

# The check must fail the routed block before the timing ECO adds the
# SRAM diodes. It takes as long as the check itself, so it is run by hand.
antenna-strict-bad: $(FLOW)/routed.odb
	ANTENNA_THREADS=$(ANTENNA_THREADS) bash scripts/antenna_strict_bad.sh

# Release 1.1's configuration judges the base block and the ECO's judges
# the ECO block. The two sign-off runs and the two strict antenna checks go
# side by side.
SIGNOFF_JOBS ?= 6

signoff: views eco-views
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	mkdir -p build/logs; \
	$(MAKE) --no-print-directory antenna-strict > build/logs/antenna_strict.log 2>&1 & antenna=$$!; \
	$(MAKE) --no-print-directory eco-antenna-strict > build/logs/antenna_strict_$(ECO_NAME).log 2>&1 & eco_antenna=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/logs/signoff.log 2>&1 & base=$$!; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/logs/signoff_$(ECO_NAME).log 2>&1 & eco=$$!; \
	wait $$base || failed="$$failed signoff"; \
	wait $$eco || failed="$$failed signoff-$(ECO_NAME)"; \
	wait $$antenna || failed="$$failed antenna-strict"; \
	wait $$eco_antenna || failed="$$failed eco-antenna-strict"; \
	tail -n 1 build/logs/antenna_strict.log build/logs/antenna_strict_$(ECO_NAME).log; \
	tail -n 5 build/logs/signoff.log build/logs/signoff_$(ECO_NAME).log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# ---------------------------------------------------------------------------
# ECO 2 on release 1.1's routed database
# ---------------------------------------------------------------------------
# The RTL and bench patches of eco/eco2 are applied to copies under
# build/eco2/src, never to rtl/ or tb/. The copy also holds design.json, the
# four-state test and the cases, so that scripts run from its root see the
# patched design. ECO 1's patches in eco/eco1 are not built here (README).
ECO_NAME := eco2
ECO := build/$(ECO_NAME)
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/$(ECO_NAME)
ECO_CONFIG := signoff/tridacna_dsk_$(ECO_NAME).toml
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_ORFS_RESULTS := $(ECO)/orfs/results/ihp-sg13g2/tridacna_dsk/base
ECO_COPIED := $(RTL) $(sort $(wildcard tb/*.sv tb/*.sh tb/cells/*)) design.json \
  $(sort $(wildcard tests/fourstate/*)) $(sort $(shell find tests/cases -type f))

$(ECO)/rtl.stamp: FORCE
	@$(STAMP) $@ $(RTL) $(ECO_PATCHES)/rtl.patch

$(ECO_SRC)/rtl/tridacna_dsk.sv: $(ECO)/rtl.stamp
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_PATCHES)/rtl.patch

$(ECO)/src.stamp: FORCE
	@$(STAMP) $@ $(ECO_COPIED) $(ECO_PATCHES)/tb.patch

$(ECO_SRC)/tb/tridacna_tb.sv: $(ECO)/src.stamp $(ECO_SRC)/rtl/tridacna_dsk.sv
	rm -rf $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/design.json
	mkdir -p $(ECO_SRC)/tests
	cp -r tb design.json $(ECO_SRC)/
	cp -r tests/fourstate tests/cases $(ECO_SRC)/tests/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_PATCHES)/tb.patch

eco-sources: $(ECO_SRC)/tb/tridacna_tb.sv

# the patched RTL through the unchanged synthesis script
$(ECO)/synth.stamp: $(ECO_SRC)/rtl/tridacna_dsk.sv FORCE
	@$(STAMP) $@ $(ECO_RTL) flow/config.mk flow/synth.tcl $(CONSTRAINTS) --text "$(ECO_RTL)"

$(ECO)/synth.v: $(ECO)/synth.stamp
	rm -rf $(ECO)/orfs
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO)/orfs VERILOG_FILES="$(abspath $(ECO_RTL))" synth
	cp $(ECO_ORFS_RESULTS)/1_synth.odb $(ECO)/synth.odb
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@

eco-synth: $(ECO)/synth.v

# the ECO script on release 1.1's final database and its extraction
$(ECO)/final.stamp: $(ECO)/synth.v $(FLOW)/final.odb FORCE
	@$(STAMP) $@ eco/functional_eco.tcl $(ECO_PATCHES)/changed_registers.tcl $(FLOW_COMMON) flow/sram_diodes.tcl \
	  $(CONSTRAINTS) $(ECO)/synth.v $(FLOW)/final.odb $(FLOW)/final_slow.spef $(FLOW)/final_fast.spef

$(ECO)/final.odb: $(ECO)/final.stamp
	@mkdir -p $(ECO)/logs $(ECO)/reports
	FLOW_DIR=$(ECO) ECO_NAME=$(ECO_NAME) $(OPENROAD) eco/functional_eco.tcl 2>&1 | tee $(ECO)/logs/final.log

eco-route: $(ECO)/final.odb

# GDS and views of the ECO block, by the base flow's scripts
$(ECO)/gds.stamp: $(ECO)/final.odb FORCE
	@$(STAMP) $@ scripts/stream_gds.sh $(ECO)/final.odb

$(ECO)/final.gds: $(ECO)/gds.stamp
	FLOW_DIR=$(ECO) bash scripts/stream_gds.sh 2>&1 | tee $(ECO)/logs/gds.log

$(eval $(call view_rules,$(ECO)))
eco-views: $(addprefix $(ECO)/views/,$(VIEW_FILES))

# the strict antenna check on the ECO block's GDS
eco-antenna-strict: $(ECO)/final.gds
	@mkdir -p $(ECO)/logs
	ANTENNA_THREADS=$(ANTENNA_THREADS) bash scripts/antenna_strict.sh $(ECO)/final.gds $(ECO)/antenna 2>&1 \
	  | tee $(ECO)/logs/antenna_strict.log

# the README's picture of the ECO block, copied to runs/layout_small.png
eco-picture: $(ECO)/final.odb
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(ECO) STAGE=final IMAGE=$(ECO)/reports/layout_small.png \
	  IMAGE_RESOLUTION=2.876 $(OPENROAD) flow/image.tcl

# own checks on the ECO block; the four-state run reads the patched copy
eco-clock-report: $(ECO)/final.odb
	FLOW_DIR=$(ECO) CLOCK_STAGE=final $(OPENROAD) scripts/clock_report.tcl 2>&1 \
	  | tee $(ECO)/logs/clock_report_final.log

eco-check-floorplan: $(ECO)/final.odb
	CHECK_DATABASE=$(ECO)/final.odb CHECK_LEGAL=1 $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(ECO)/logs/check_floorplan.log

eco-fourstate: eco-sources
	bash $(ECO_SRC)/tests/fourstate/run.sh

eco-scan-sim: $(ECO)/final.odb
	SCAN_DATABASE=$(ECO)/final.odb bash tests/scan/run.sh

eco-scan-sim-bad: $(ECO)/final.odb
	SCAN_DATABASE=$(ECO)/final.odb bash tests/scan/run_bad.sh

# clock arrivals at the port-path registers and scan_en's latest arrival,
# for the integration notes
eco-port-arrivals: $(ECO)/final.odb
	FLOW_DIR=$(ECO) $(OPENROAD) scripts/port_arrivals.tcl 2>&1 | tee $(ECO)/logs/port_arrivals.log

# the ECO 2 bench must fail release 1.1's RTL, whose search index is not
# raised to the oldest pose once the ring is full
eco-sim-negative: eco-sources
	bash tests/faults/eco2_negative.sh

eco-signoff-design: eco-sources
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants

clean-flow:
	rm -rf $(FLOW)

-include tb/bench.mk
