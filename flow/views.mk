# Hand-off views of csce

VIEWS_DB ?= $(BUILD_DIR)/6_final.odb
VIEWS_DIR ?= $(BUILD_DIR)/views_out
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_CORNERS := ss tt ff
HANDOFF_DIR := handoff
# A database from before the tree stage has ideal clocks
VIEWS_TREE ?= $(if $(filter 2_% 3_% 4_%,$(notdir $(VIEWS_DB))),0,1)
export VIEWS_DB VIEWS_DIR VIEWS_TREE

VIEWS_NETLIST := $(VIEWS_DIR)/csce.v $(VIEWS_DIR)/csce_pg.v
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/csce_$(corner).spef)
VIEWS_SDC := $(VIEWS_DIR)/csce_func.sdc $(VIEWS_DIR)/csce_shift.sdc
VIEWS_LEF := $(VIEWS_DIR)/csce.lef
VIEWS_LIB := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/csce_$(corner).lib $(VIEWS_DIR)/csce_$(corner)_early.lib)
VIEWS_ALL := $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LEF) $(VIEWS_LIB)

# The GDS is the final stage's, so it joins only views of that stage
ifeq ($(VIEWS_DB),$(BUILD_DIR)/6_final.odb)
VIEWS_ALL += $(VIEWS_DIR)/csce.gds
endif

.PHONY: views views-netlist views-spef views-sdc views-lef views-lib handoff views-check
views: $(VIEWS_ALL)
	@echo "views: $(words $(VIEWS_ALL)) views of $(VIEWS_DB) in $(VIEWS_DIR)"
	@for corner in $(VIEWS_CORNERS); do echo "views: parasitics of $$corner $$(cat $(VIEWS_WORK)/csce_$$corner.parasitics)"; done
views-netlist: $(VIEWS_NETLIST)
views-spef: $(VIEWS_SPEF)
views-sdc: $(VIEWS_SDC)
views-lef: $(VIEWS_LEF)
views-lib: $(VIEWS_LIB)

# Layout
$(VIEWS_DIR)/csce.gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(@D)
	ln -sfn $(abspath $<) $@

# Netlists with and without supply pins
$(VIEWS_WORK)/netlist.stamp: flow/views_netlist.tcl flow/names.tcl $(VIEWS_DB) FORCE
	$(stamp)

$(VIEWS_NETLIST) &: $(VIEWS_WORK)/netlist.stamp
	$(call timed,$(OPENROAD) -log $(LOG_DIR)/views_netlist.log flow/views_netlist.tcl)

# Parasitics, one session for each corner
$(VIEWS_WORK)/spef.stamp: flow/views_spef.tcl flow/names.tcl flow/corners.tcl $(STAGE_VIEWS) $(VIEWS_DB) FORCE
	$(stamp)

$(VIEWS_DIR)/csce_%.spef: $(VIEWS_WORK)/spef.stamp
	$(call timed,VIEWS_CORNER=$* $(OPENROAD) -log $(LOG_DIR)/views_spef_$*.log flow/views_spef.tcl)

# Constraints for the top in both modes
$(VIEWS_WORK)/sdc.stamp: flow/views_sdc.tcl flow/names.tcl flow/corners.tcl $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS_SPEF) FORCE
	$(stamp)

$(VIEWS_DIR)/csce_func.sdc: $(VIEWS_WORK)/sdc.stamp
	$(call timed,VIEWS_MODE=func VIEWS_BLOCK_SDC=$(FUNC_SDC) $(OPENROAD) -log $(LOG_DIR)/views_sdc_func.log flow/views_sdc.tcl)

$(VIEWS_DIR)/csce_shift.sdc: $(VIEWS_WORK)/sdc.stamp
	$(call timed,VIEWS_MODE=shift VIEWS_BLOCK_SDC=$(SHIFT_SDC) $(OPENROAD) -log $(LOG_DIR)/views_sdc_shift.log flow/views_sdc.tcl)

# Abstract
$(VIEWS_WORK)/lef.stamp: flow/views_lef.tcl $(VIEWS_DB) FORCE
	$(stamp)

$(VIEWS_LEF): $(VIEWS_WORK)/lef.stamp
	$(call timed,$(OPENROAD) -log $(LOG_DIR)/views_lef.log flow/views_lef.tcl)

# Functional constraints without the driving cell, for the timing models
$(VIEWS_WORK)/csce_func_undriven.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	echo "# Run-time copy of $(FUNC_SDC) made by flow/views.mk, without set_driving_cell" > $@
	sed '/^set_driving_cell/d' $< >> $@

# Timing models, one session for each corner
$(VIEWS_WORK)/lib.stamp: flow/views_lib.tcl flow/views_model.tcl flow/names.tcl flow/corners.tcl $(VIEWS_WORK)/csce_func_undriven.sdc $(VIEWS_SPEF) FORCE
	$(stamp)

# Each session writes the late model and the early one beside it
define views_model
$(VIEWS_DIR)/csce_$(1).lib $(VIEWS_DIR)/csce_$(1)_early.lib &: $(VIEWS_WORK)/lib.stamp
	$$(call timed,VIEWS_CORNER=$(1) $$(OPENROAD) -log $$(LOG_DIR)/views_lib_$(1).log flow/views_lib.tcl)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(corner))))

# Copy the generated abstract, models and constraints for committing
handoff: $(VIEWS_LEF) $(VIEWS_LIB) $(VIEWS_SDC)
	@mkdir -p $(HANDOFF_DIR)
	cp $^ $(HANDOFF_DIR)/

# Read every view back: the abstract in a wrapper die, the netlist with
# each SPEF and both modes' constraints, and the committed models against
# the block's own timing at each corner
VIEWS_CHECK_DIR ?= $(BUILD_DIR)/views_check
VIEWS_CHECK_LEF ?= $(HANDOFF_DIR)/csce.lef
VIEWS_CHECK_LIB_DIR ?= $(HANDOFF_DIR)
export VIEWS_CHECK_DIR VIEWS_CHECK_LEF VIEWS_CHECK_LIB_DIR
VIEWS_CHECK_RUN = VIEWS_CHECK_STEP=$(1) VIEWS_CORNER=$(2) $(if $(filter model netlist,$(1)),sta,openroad) -no_init -no_splash -exit -threads 2 \
  flow/views_check.tcl 2>&1 | tee $(VIEWS_CHECK_DIR)/$(1)$(if $(2),_$(2))$(3).log

views-check: $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_WORK)/csce_func_undriven.sdc
	@rm -rf $(VIEWS_CHECK_DIR)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	$(call VIEWS_CHECK_RUN,ports,) || status=1; \
	$(call VIEWS_CHECK_RUN,lef,) || status=1; \
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_MODE=func $(call VIEWS_CHECK_RUN,netlist,$$corner) || status=1; \
	  $(call VIEWS_CHECK_RUN,block,$$corner) || status=1; \
	  $(call VIEWS_CHECK_RUN,model,$$corner) || status=1; \
	done; \
	VIEWS_MODE=shift $(call VIEWS_CHECK_RUN,netlist,ss,_shift) || status=1; \
	if [ $$status -eq 0 ]; then echo "VIEWS_CHECK PASS"; else echo "VIEWS_CHECK FAIL"; fi; \
	exit $$status
