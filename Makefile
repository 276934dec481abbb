# BEAMISH-CSCE flow

include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
LOG_DIR := $(BUILD_DIR)/logs
SIGNOFF_DIR := build/signoff

.PHONY: probe all ci synth floorplan pdn gpl scan place ci-place ci-check ci-check-func ci-check-shift check-floorplan figures clean FORCE
all: place

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
gpl: $(BUILD_DIR)/4_1_gpl.odb
scan: $(BUILD_DIR)/4_2_scan.odb
place: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/reports/4_place_summary.txt

# Rewrite a stamp only when the hash of its inputs changes, so that
# a stage runs again on new content and never on a new date alone
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: $(notdir $@) changed"; fi
endef

# Run a stage and log its time
define timed
	@mkdir -p $(LOG_DIR)
	@start=$$(date +%s); $(1); \
	seconds=$$(( $$(date +%s) - start )); \
	echo "make: $(notdir $@) took $$seconds s"; \
	echo "$(notdir $@) $$seconds" >> $(LOG_DIR)/stage_times.txt
endef

# Copy the SRAM views for the flow
$(BUILD_DIR)/views.stamp: $(SRAM_KIT_LEF) $(SRAM_KIT_LIB) Makefile FORCE
	$(stamp)

# Give each input pin a gate area so that antenna repair protects it
# 0.06 um2 is about one minimum-size gate (0.42 x 0.15 um), the smallest
# that the pin can drive and so the largest antenna ratio
$(SRAM_LEF): $(BUILD_DIR)/views.stamp
	@mkdir -p $(@D)
	echo "# Run-time copy of $(SRAM_KIT_LEF) made by the Makefile, with ANTENNAGATEAREA on inputs" > $@
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $(SRAM_KIT_LEF) >> $@

# Drop the 0.04 ns pin transition limit, which no driver meets at the slow corner
$(SRAM_LIB): $(BUILD_DIR)/views.stamp
	@mkdir -p $(@D)
	echo "/* Run-time copy of $(SRAM_KIT_LIB) made by the Makefile, without pin max_transition */" > $@
	sed '/^[[:space:]]*max_transition[[:space:]]*:/d' $(SRAM_KIT_LIB) >> $@

# Synthesis
$(BUILD_DIR)/synth.stamp: flow/synth.tcl flow/config.mk $(RTL_FILES) $(SRAM_LIB) FORCE
	$(stamp)

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "make: no RTL files, design.json missing or empty"; exit 1; }
	$(call timed,yosys -c flow/synth.tcl -l $(LOG_DIR)/1_synth.log > /dev/null)

# Slack of the synthesized netlist by unit, ideal clocks and no wires
.PHONY: synth-slack
synth-slack: $(BUILD_DIR)/1_synth.v
	sta -no_init -no_splash -exit scripts/synth_slack.tcl | tee $(BUILD_DIR)/synth_slack.txt

# Floorplan
$(BUILD_DIR)/floorplan.stamp: flow/floorplan.tcl flow/common.tcl flow/config.mk $(PLATFORM_DIR)/make_tracks.tcl $(BUILD_DIR)/1_synth.v $(SRAM_LEF) FORCE
	$(stamp)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(call timed,$(OPENROAD) -log $(LOG_DIR)/2_floorplan.log flow/floorplan.tcl)

# Power grid
$(BUILD_DIR)/pdn.stamp: flow/pdn.tcl flow/common.tcl flow/config.mk $(BUILD_DIR)/2_floorplan.odb FORCE
	$(stamp)

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(call timed,$(OPENROAD) -log $(LOG_DIR)/3_pdn.log flow/pdn.tcl)

# Global placement
$(BUILD_DIR)/gpl.stamp: flow/global_place.tcl flow/fanout.tcl flow/fence.tcl flow/common.tcl flow/config.mk flow/layer_rc.tcl $(FUNC_SDC) $(BUILD_DIR)/3_pdn.odb FORCE
	$(stamp)

$(BUILD_DIR)/4_1_gpl.odb: $(BUILD_DIR)/gpl.stamp
	$(call timed,$(OPENROAD) -log $(LOG_DIR)/4_1_gpl.log flow/global_place.tcl)

# Scan stitching
$(BUILD_DIR)/scan.stamp: flow/stitch.tcl flow/scan.tcl flow/common.tcl flow/config.mk $(FUNC_SDC) $(BUILD_DIR)/4_1_gpl.odb FORCE
	$(stamp)

$(BUILD_DIR)/4_2_scan.odb: $(BUILD_DIR)/scan.stamp
	$(call timed,$(OPENROAD) -log $(LOG_DIR)/4_2_scan.log flow/stitch.tcl)

# Repair and detailed placement
$(BUILD_DIR)/place.stamp: flow/place.tcl flow/fence.tcl flow/legalize.tcl flow/mirror.tcl flow/common.tcl flow/config.mk flow/layer_rc.tcl $(FUNC_SDC) $(BUILD_DIR)/4_2_scan.odb FORCE
	$(stamp)

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/place.stamp
	$(call timed,$(OPENROAD) -log $(LOG_DIR)/4_place.log flow/place.tcl)

# Placement reports
$(BUILD_DIR)/report.stamp: flow/place_report.tcl flow/layer_rc.tcl flow/common.tcl flow/config.mk $(FUNC_SDC) $(BUILD_DIR)/4_place.odb FORCE
	$(stamp)

$(BUILD_DIR)/reports/4_place_summary.txt: $(BUILD_DIR)/report.stamp
	$(call timed,$(OPENROAD) -log $(LOG_DIR)/4_place_report.log flow/place_report.tcl)

# Continuous integration: synthesis to stitched global placement, then
# the constraint, macro and supply checks in both modes and early sign-off
ci-place: ci-check
	$(call timed,signoff run signoff/csce.toml --early $(BUILD_DIR)/4_2_scan.odb --out $(SIGNOFF_DIR)/early)

ci-check: ci-check-func ci-check-shift

ci-check-func: $(BUILD_DIR)/4_2_scan.odb
	$(call timed,CHECK_SDC=$(FUNC_SDC) $(OPENROAD) -log $(LOG_DIR)/ci_check_func.log flow/ci_check.tcl)

ci-check-shift: $(BUILD_DIR)/4_2_scan.odb
	$(call timed,CHECK_SDC=$(SHIFT_SDC) $(OPENROAD) -log $(LOG_DIR)/ci_check_shift.log flow/ci_check.tcl)

# Test command: model checks, the repeat check's cases, bench and
# mutants, the flow through global placement with its checks, the placed
# floorplan check, and the placement stage run again and compared
CI_CHECKS := lock,design,bench,mutants,coverage

ci:
	python3 model/test_model.py
	python3 model/check_dr1.py
	bash tests/repeat/run_tests.sh
	$(call timed,signoff run signoff/csce.toml --only $(CI_CHECKS) -j 8 --out $(SIGNOFF_DIR)/ci)
	$(MAKE) ci-place
	$(MAKE) check-floorplan
	$(MAKE) repeat-place

# Floorplan and scan targets
check-floorplan: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) -log $(LOG_DIR)/check_floorplan.log scripts/check_floorplan.tcl

# Figures of the placed design for the run record
figures: $(BUILD_DIR)/4_place.odb
	@mkdir -p runs
	FIGURE_DB=$< FIGURE_PNG=$(BUILD_DIR)/reports/4_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(LOG_DIR)/figures.log flow/figures.tcl
	convert $(BUILD_DIR)/reports/4_place.png -colors 64 -set comment "Generated by flow/figures.tcl from 4_place.odb" runs/csce_place.png
	cp $(BUILD_DIR)/reports/4_place_density.txt runs/csce_place_density.txt
	cp $(BUILD_DIR)/cells_by_unit.txt runs/cells_by_unit.txt

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# Clock trees, routing, GDS and sign-off
include flow/route.mk

# Hand-off views for the receiver top
include flow/views.mk

# Global route probe of the placement, with its overflow by region
PROBE_DB ?= $(BUILD_DIR)/4_place.odb
PROBE_ITERATIONS ?= 10
export PROBE_DB PROBE_ITERATIONS
probe: $(PROBE_DB)
	$(call timed,$(OPENROAD) -log $(LOG_DIR)/probe_route.log flow/probe_route.tcl)
	python3 scripts/overflow_map.py $(BUILD_DIR)/reports/probe_congestion.rpt | tee $(BUILD_DIR)/reports/probe_overflow_map.txt

# Restart test on the netlist with SDF timing
include flow/sdf.mk

# Repeat check of every stage
include flow/repeat.mk
