# Repeat check: each stage is run a second time from the build's own
# input files, in a folder of its own, and must write byte-identical
# output files. A stage whose input, output or run is missing fails.
# SPEF files are compared without their *DATE line, the time of writing.
# make repeat runs every stage below, one after another (about as long
# as the build); make repeat-STAGE runs one.

REPEAT_DIR ?= build/repeat
REPEAT_STAGES ?= synth floorplan pdn gpl scan place cts shift grt grt_repair grt_finish route final gds views
REPEAT_REPORT := $(REPEAT_DIR)/repeat.txt

# For each stage: the build's files that it reads, the files that it
# writes, and its command (the same as the stage's rule) in the folder $(1)
REPEAT_OUT_synth := 1_synth.v
REPEAT_CMD_synth = yosys -c flow/synth.tcl -l $(1)/logs/1_synth.log > /dev/null
REPEAT_IN_floorplan := 1_synth.v cells_by_unit.txt
REPEAT_OUT_floorplan := 2_floorplan.odb
REPEAT_CMD_floorplan = $(OPENROAD) -log $(1)/logs/2_floorplan.log flow/floorplan.tcl
REPEAT_IN_pdn := 2_floorplan.odb
REPEAT_OUT_pdn := 3_pdn.odb
REPEAT_CMD_pdn = $(OPENROAD) -log $(1)/logs/3_pdn.log flow/pdn.tcl
REPEAT_IN_gpl := 3_pdn.odb
REPEAT_OUT_gpl := 4_1_gpl.odb
REPEAT_CMD_gpl = $(OPENROAD) -log $(1)/logs/4_1_gpl.log flow/global_place.tcl
REPEAT_IN_scan := 4_1_gpl.odb synchronizers.txt
REPEAT_OUT_scan := 4_2_scan.odb scan_chains.txt
REPEAT_CMD_scan = $(OPENROAD) -log $(1)/logs/4_2_scan.log flow/stitch.tcl
REPEAT_IN_place := 4_2_scan.odb
REPEAT_OUT_place := 4_place.odb 4_place.v
REPEAT_CMD_place = $(OPENROAD) -log $(1)/logs/4_place.log flow/place.tcl
REPEAT_IN_cts := 4_place.odb
REPEAT_OUT_cts := 5_cts.odb
REPEAT_CMD_cts = $(OPENROAD) -log $(1)/logs/5_cts.log flow/cts.tcl
REPEAT_IN_shift := 5_cts.odb
REPEAT_OUT_shift := 5_2_shift.odb
REPEAT_CMD_shift = $(OPENROAD) -log $(1)/logs/5_2_shift.log flow/shift_hold.tcl
REPEAT_IN_grt := 5_2_shift.odb
REPEAT_OUT_grt := 6_1_1_grt.odb
REPEAT_CMD_grt = $(OPENROAD) -log $(1)/logs/6_1_1_grt.log flow/global_route.tcl
REPEAT_IN_grt_repair := 6_1_1_grt.odb
REPEAT_OUT_grt_repair := 6_1_2_grt.odb
REPEAT_CMD_grt_repair = $(OPENROAD) -log $(1)/logs/6_1_2_grt.log flow/grt_repair.tcl
REPEAT_IN_grt_finish := 6_1_2_grt.odb npc_pairs.txt
REPEAT_OUT_grt_finish := 6_1_grt.odb
REPEAT_CMD_grt_finish = $(OPENROAD) -log $(1)/logs/6_1_grt.log flow/grt_finish.tcl
REPEAT_IN_route := 6_1_grt.odb npc_pairs.txt
REPEAT_OUT_route := 6_2_1_route.odb 6_2_route.odb
REPEAT_CMD_route = $(OPENROAD) -log $(1)/logs/6_2_route.log flow/detail_route.tcl
REPEAT_IN_final := 6_2_route.odb
REPEAT_OUT_final := 6_final.odb 6_final.def 6_final.v
REPEAT_CMD_final = $(OPENROAD) -log $(1)/logs/6_final.log flow/finish.tcl
REPEAT_IN_gds := 6_final.def
REPEAT_OUT_gds := 6_final.gds
REPEAT_CMD_gds = klayout -zz -rd design=$(DESIGN) -rd def_file=$(1)/6_final.def \
  -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt -rd lyp=$(PLATFORM_DIR)/sky130hd.lyp \
  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" \
  -rd out_file=$(1)/6_final.gds -r flow/gds.py > $(1)/logs/6_final_gds.log
# The views are made by their own rules from the build's final database
REPEAT_IN_views :=
REPEAT_OUT_views := $(patsubst $(VIEWS_DIR)/%,views_out/%,$(filter-out %.gds,$(VIEWS_ALL)))
REPEAT_CMD_views = env BUILD_DIR=$(BUILD_DIR) $(MAKE) --no-print-directory views VIEWS_DIR=$(1)/views_out LOG_DIR=$(1)/logs > $(1)/logs/views.log

.PHONY: repeat
repeat:
	@mkdir -p $(REPEAT_DIR)
	@rm -f $(REPEAT_REPORT)
	status=0; \
	for stage in $(REPEAT_STAGES); do $(MAKE) --no-print-directory repeat-$$stage || status=1; done; \
	echo "repeat: summary"; cat $(REPEAT_REPORT); \
	if [ $$status -ne 0 ] || [ $$(grep -c ': PASS$$' $(REPEAT_REPORT)) -ne $(words $(REPEAT_STAGES)) ]; then \
	  echo "repeat: FAIL"; exit 1; fi; \
	echo "repeat: PASS, $(words $(REPEAT_STAGES)) stages"

# Run one stage again and compare
repeat-%: FORCE
	@test -n "$(REPEAT_OUT_$*)" || { echo "repeat: $*: no such stage"; exit 1; }
	@mkdir -p $(REPEAT_DIR)
	rm -rf $(REPEAT_DIR)/$*
	mkdir -p $(REPEAT_DIR)/$*/logs
	@for name in $(REPEAT_IN_$*); do \
	  test -f $(BUILD_DIR)/$$name || { echo "repeat: $*: FAIL, the build has no $$name" | tee -a $(REPEAT_REPORT); exit 1; }; \
	  cp -p $(BUILD_DIR)/$$name $(REPEAT_DIR)/$*/; \
	done
	@start=$$(date +%s); \
	if ! BUILD_DIR=$(REPEAT_DIR)/$* $(call REPEAT_CMD_$*,$(REPEAT_DIR)/$*); then \
	  echo "repeat: $*: FAIL, the stage stopped (log in $(REPEAT_DIR)/$*/logs)" | tee -a $(REPEAT_REPORT); exit 1; fi; \
	echo "repeat: $* ran in $$(( $$(date +%s) - start )) s"
	python3 scripts/repeat_compare.py $* $(BUILD_DIR) $(REPEAT_DIR)/$* $(REPEAT_OUT_$*) | tee -a $(REPEAT_REPORT)
