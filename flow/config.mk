# Flow settings for csce

export DESIGN := csce
export BUILD_DIR ?= build/csce

# Kit and views
export PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export TYPICAL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
export FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export RCX_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane

# SRAM macro and its run-time copies
export SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_KIT_LEF := $(SRAM_DIR)/lef/$(SRAM_NAME).lef
SRAM_KIT_LIB := $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
export SRAM_LEF := $(BUILD_DIR)/views/$(SRAM_NAME).lef
export SRAM_LIB := $(BUILD_DIR)/views/$(SRAM_NAME).lib

# Constraints
export FUNC_SDC := constraints/csce_func.sdc
export SHIFT_SDC := constraints/csce_shift.sdc

# Cells kept out of synthesis and repair
export DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_*
export CLOCK_GATE_CELL := sky130_fd_sc_hd__sdlclkp_1
export TIE_CELL := sky130_fd_sc_hd__conb_1
export BUFFER_CELL := sky130_fd_sc_hd__buf_4

# Floorplan
export CORE_UTILIZATION := 45
# Placed over synthesized and scan cell area in the fenced placement run F
export PLACEMENT_GROWTH := 1.14
# The outline is fixed at RTL freeze (1,768 x 2,652 um, from 45% starting
# utilization at 1.5:1), so that a later netlist cannot move it
export DIE_WIDTH := 1768
export CORE_MARGIN := 10
export MACRO_HALO := 10
export MAX_ROUTING_LAYER := met4
export MIN_ROUTING_LAYER := met1

# Placement and scan
# The placer fills the busiest region to about this density and repair
# adds 1 to 2 points, which keeps every region under 55%.
export PLACE_DENSITY := 0.52
export LARGE_NET_LOADS := 500
export MAX_FANOUT := 20
export TREE_BUFFER_CELL := sky130_fd_sc_hd__buf_8
export SCAN_CHAINS := 16
export THREADS := 8
export SEED := 42

# Hold margins of the shift mode's repair (flow/shift_hold.tcl)
# Shift hold is repaired at placement estimates only, since one session
# cannot time both modes' port budgets. On V2's tree the worst shift hold
# went from -0.257 ns at ff and -0.138 ns at ss with placement estimates
# (run V3f) to -0.337 and -0.592 ns routed (V2b). Run R5p measured the
# loss per tree: the cfg_clk tree's registers need the 0.3 ns margin, the
# others lost under 0.18 ns at the first percentile.
export SHIFT_HOLD_MARGIN_CFG ?= 0.3
export SHIFT_HOLD_MARGIN ?= 0.15

# Setup margin of the repairs on the fresh global route (flow/grt_repair.tcl)
# The worst endpoint moved by 0.3 to 0.5 ns between routes of the same
# cells in runs R3 and R4, so the repair aims above zero by that much.
export SETUP_REPAIR_MARGIN ?= 0.3

# Slew and capacitance margin, in percent, of the last repair on the global route (flow/grt_finish.tcl)
# Sign-off read 357 slew misses at ss on run R7s's route where the global
# route stage left 143 on its estimate, so the last repair aims 20% inside.
export GRT_SLEW_MARGIN ?= 20

# Detailed routing
# Threads of the router and the last pass of its route
# (flow/detail_route.tcl). Diodes, guard buffers and the repair of the
# routed design follow in the routing session (flow/route_repair.tcl).
# The route of run R7f reached 0 violations after pass 19 (45 violations
# held through passes 13 to 15), so the bound of 64 passes is there only
# to end a route that does not converge.
export ROUTE_THREADS ?= 14
export DETAIL_ROUTE_ITERATIONS ?= 64
# Repair rounds of the routed design in the routing session
# (flow/route_repair.tcl), 0 to 4. The flow runs none: each round trades
# setup and slew for antenna nets, and a build with rounds has broken
# the met3 minimum area and met1 width and spacing rules, for a cause
# not found, so the route stage's database is the route itself.
export ROUTE_REPAIR_ROUNDS ?= 0
