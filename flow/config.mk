export DESIGN_NAME = redwing_nufft
export DESIGN_NICKNAME = redwing_nufft
export PLATFORM = ihp-sg13g2

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
# The flow's SDC is the func mode's with scan_en left free (flow.sdc); FLOW_SDC is read again once the tree is
# built. Synthesis maps for the core clock's period, which flow.sdc takes from func.sdc.
export SDC_FILE = $(FLOW_DIR)/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 8000
ifeq ($(REDWING_GRADE),7ns)
export ABC_CLOCK_PERIOD_IN_PS = 7000
endif

# Wire parasitics of the estimates, fitted to sign-off's extraction and scaled to its corners (layer_rc.tcl).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

export NUM_CORES = 8

# BANK MACRO VIEWS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
ifeq ($(REDWING_GRADE),7ns)
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
endif
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# The abc area script maps for delay at the SDC's period. Clock gates stay the RTL's own sg13g2_slgcp_1
# instances, which the platform keeps out of mapping.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# Unpacked arrays in the RTL are register files and tables, never RAMs, so they stay flops and gates. Left to
# memory inference, arrays written under two clock gates stay unmapped.
export SYNTH_SLANG_ARGS = --no-implicit-memories
ifeq ($(REDWING_GRADE),7ns)
export SYNTH_SLANG_ARGS += -DREDWING_BANK_HALVES
endif

# The generated tables are case statements, which Yosys turns into ROMs and then into gates. The largest,
# 512 x 26 bits, is over the stock limit for memories.
export SYNTH_MEMORY_MAX_BITS = 16384

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/halos.tcl
export PRE_TAPCELL_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl

# CLOCK TREE
# clock_tree.tcl builds the trunk and the region taps, and sets CTS_ARGS to the tap and gate nets that the tree
# builder spans. post_cts.tcl removes tree levels and delays the early sinks before the SDC is read again and
# timing is repaired.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Even with the estimates fitted to sign-off's extraction (layer_rc.tcl), routed nets came out longer than their
# global route, and hold came out 50 ps under the global route estimate. Both are repaired with margin.
export SETUP_SLACK_MARGIN = 0.5
export HOLD_SLACK_MARGIN = 0.1
# Routed wires also load their drivers more than the global-route estimate does. On r19's base layout, the 28
# pins that sign-off's extraction found over their slew or capacitance limit before the ECO read 3 to 35% more
# slew routed than estimated at global route (mostly sg13g2_o21ai_1 and sg13g2_mux2_1 driving long wires, whose
# estimate was already 2.24 to 2.42 ns of the 2.51 ns limit). repair_design at placement and global route
# therefore repairs to three quarters of each slew and capacitance limit.
export SLEW_MARGIN = 25
export CAP_MARGIN = 25

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# The derivative's global route ended with overflow at the west macro column's edge, where the bands' read data
# turns toward the lanes (r29: 71 of 1.8 million edges, at four places). It goes on to detailed routing, which
# clears overflow of that size by search and repair, and sign-off's DRC judges the result.
ifeq ($(GRT_ALLOW_CONGESTION),1)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
endif
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_route.tcl

# FINISH
# Decap cells placed after routing break Metal1 spacing on this kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
