FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK = $(FLOW_PROJECT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/redwing_nufft/base
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

# NUM_CORES is pinned so that placement and repair give the same result on every machine.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=8

.PHONY: synth floorplan place cts route final gds floorplan-check flow-home

synth floorplan place cts route gds: flow-home
	$(ORFS) $@

final: flow-home
	$(ORFS) finish

floorplan-check: place
	PLACED_ODB=$(PLACED_ODB) openroad -exit -no_splash -no_init $(FLOW_PROJECT)/flow/check_floorplan.tcl

flow-home:
	@test -n "$(FLOW_HOME)" -a -f "$(FLOW_HOME)/Makefile" || { echo "FLOW_HOME must name the flow folder of OpenROAD-flow-scripts"; exit 1; }
