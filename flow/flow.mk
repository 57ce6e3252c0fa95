FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK = $(FLOW_PROJECT)/$(BUILD)/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/redwing_nufft/base
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/redwing_nufft/eco
ECO_WORK = $(FLOW_PROJECT)/$(BUILD)/eco

# NUM_CORES is pinned so that placement and repair give the same result on every machine.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=8

ORFS_ECO = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(ORFS))

.PHONY: synth floorplan place cts grt route final gds eco floorplan-check flow-home

synth floorplan place cts grt route gds: flow-home
	$(ORFS) $@

final: flow-home
	$(ORFS) finish

# ECO
# The routed database of the base flow is first given its metal fill (flow/fill_block.tcl). The last repair then
# runs on the filled database, against the parasitics that sign-off extracts from it, and routes only the nets
# that it touched (flow/eco.tcl): a round in the func mode, then a hold round in the shift mode. A session that
# changes the layout takes the metal fill out before it edits and makes it again once it has routed. Each round starts from sign-off's extraction of the round before, so the nets that a round
# adds are timed from their extracted wires in the next. The stage stops at the first round that finds no miss in
# either mode, or after ECO_ROUNDS rounds. A sign-off parasitics run reports the misses of the layout before it
# and so may fail; a round goes on only if all three corners' SPEF files were written. A net that the parasitics
# run finds open or partly routed is routed again from scratch in the round's func session: in r11 the detailed
# router's repair around a round's new cells cut a clock trunk net that the round had not touched. The last
# round's result is the eco variant's 6_1_fill.odb, which the flow's own final report and GDS steps then take up.
# The GDS merge puts the metal fill in a cell of its own, which is flattened into the top cell, and the front-end
# fill (Activ and GatPoly, outside every cell) is added to the GDS alone.
ECO_ROUNDS = 4

# FILL_CRITICAL_SLACK, when set (the 7.0 ns derivative), keeps the fill further from the nets of func setup paths
# under that slack before fill (flow/fill_critical.tcl, flow/fill.tcl). Every round's refill takes the same list.
ifneq ($(FILL_CRITICAL_SLACK),)
export FILL_CRITICAL_NETS = $(ECO_WORK)/critical_nets
endif

# The stage runs again only when the content of its inputs changes: the routed database, the SDC files and
# the scripts.
ECO_INPUTS = $(FLOW_PROJECT)/flow/eco.tcl $(FLOW_PROJECT)/flow/layer_rc.tcl $(FLOW_PROJECT)/constraints/func.sdc \
	$(FLOW_PROJECT)/constraints/shift.sdc $(FLOW_RESULTS)/6_final.odb $(FLOW_PROJECT)/flow/fill.tcl \
	$(FLOW_PROJECT)/flow/fill.json $(FLOW_PROJECT)/flow/fill_block.tcl $(FLOW_PROJECT)/flow/gds_fill_cell.py \
	$(FLOW_PROJECT)/flow/fill_feol.py $(FLOW_PROJECT)/flow/fill_critical.tcl
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)

eco: gds
	@key=$$(echo $(ECO_ROUNDS) $(FILL_CRITICAL_SLACK) | cat - $(ECO_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_RESULTS)/inputs.sha256 2>/dev/null)" = "$$key" ]; then \
	  echo "eco: inputs unchanged, $(ECO_RESULTS) kept"; \
	else \
	  $(MAKE) --no-print-directory -f $(FLOW_PROJECT)/Makefile eco-run && echo $$key > $(ECO_RESULTS)/inputs.sha256; \
	fi

.PHONY: eco-run eco-round
eco-run:
	rm -rf $(ECO_RESULTS) $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)/round0
	if [ -n "$(FILL_CRITICAL_SLACK)" ]; then \
	  signoff run $(CONFIG) -j 8 --only parasitics -D results=$(FLOW_RESULTS) --out $(ECO_WORK)/round0/parasitics \
	    > $(ECO_WORK)/round0/parasitics.log 2>&1; \
	  test -s $(ECO_WORK)/round0/parasitics/parasitics/slow_1p08V_125C.spef || { echo "no sign-off SPEF before fill"; exit 1; }; \
	  FILL_INPUT=$(FLOW_RESULTS)/6_final.odb FILL_CRITICAL_SPEF=$(ECO_WORK)/round0/parasitics/parasitics/slow_1p08V_125C.spef \
	    FILL_CRITICAL_SDC=$(FLOW_PROJECT)/constraints/func.sdc openroad -exit -no_splash -no_init \
	    $(FLOW_PROJECT)/flow/fill_critical.tcl > $(ECO_WORK)/round0/critical.log 2>&1 || exit 1; \
	  tail -n 1 $(ECO_WORK)/round0/critical.log; \
	fi
	FILL_INPUT=$(FLOW_RESULTS)/6_final.odb FILL_OUTPUT=$(ECO_WORK)/round0/6_final.odb \
		FILL_REPORT=$(ECO_WORK)/round0/fill.tsv openroad -exit -no_splash -no_init $(FLOW_PROJECT)/flow/fill_block.tcl \
		> $(ECO_WORK)/round0/fill.log 2>&1
	ln -s $(FLOW_RESULTS)/1_2_yosys.v $(ECO_WORK)/round0/
	last=0; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  $(MAKE) --no-print-directory -f $(FLOW_PROJECT)/Makefile eco-round ECO_ROUND=$$round || exit 1; \
	  last=$$round; \
	  touched=$$(( $$(cat $(ECO_WORK)/round$$round/touched_func) + $$(cat $(ECO_WORK)/round$$round/touched_shift) )); \
	  echo "eco: round $$round touched $$touched nets"; \
	  if [ $$touched -eq 0 ]; then break; fi; \
	  if [ $$round -eq $(ECO_ROUNDS) ]; then echo "eco: misses remain after $(ECO_ROUNDS) rounds; sign-off will list them"; fi; \
	done; \
	echo $$last > $(ECO_WORK)/last_round; \
	cp $(ECO_WORK)/round$$last/6_final.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(ORFS_ECO) do-6_report do-gds
	$(FLOW_PYTHON) $(FLOW_PROJECT)/flow/gds_fill_cell.py $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_2_fill_cell.gds \
		redwing_nufft > $(ECO_WORK)/gds_fill.log
	$(FLOW_PYTHON) $(FLOW_PROJECT)/flow/fill_feol.py $(ECO_RESULTS)/6_2_fill_cell.gds $(ECO_RESULTS)/6_final.gds \
		>> $(ECO_WORK)/gds_fill.log
	cat $(ECO_WORK)/gds_fill.log

# One round, ECO_ROUND, on the result of the round before it.
ECO_LAST = $(ECO_WORK)/round$(shell echo $$(($(ECO_ROUND) - 1)))
ECO_THIS = $(ECO_WORK)/round$(ECO_ROUND)

eco-round:
	rm -rf $(ECO_THIS)
	mkdir -p $(ECO_THIS)
	-signoff run $(CONFIG) -j 8 --only parasitics -D results=$(ECO_LAST) \
		--out $(ECO_THIS)/parasitics > $(ECO_THIS)/parasitics.log 2>&1
	for corner in slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C; do \
	  test -s $(ECO_THIS)/parasitics/parasitics/$$corner.spef || { echo "no sign-off SPEF for $$corner"; exit 1; }; \
	done
	jq -e -r '.checks.parasitics.items[].text' $(ECO_THIS)/parasitics/report.json > $(ECO_THIS)/parasitics_items.txt
	sed -n 's/.*(unrouted or open?): //p' $(ECO_THIS)/parasitics_items.txt | tr ',' '\n' | sed 's/^ *//; /^$$/d' \
		| sort -u > $(ECO_THIS)/open_nets
	ECO_MODE=func ECO_INPUT=$(ECO_LAST)/6_final.odb ECO_SDC=$(FLOW_PROJECT)/constraints/func.sdc \
		ECO_OPEN_NETS=$(ECO_THIS)/open_nets \
		ECO_SPEF_DIR=$(ECO_THIS)/parasitics/parasitics ECO_OUTPUT=$(ECO_THIS)/func.odb \
		ECO_REPORTS=$(ECO_THIS)/reports_func ECO_TOUCHED=$(ECO_THIS)/touched_func \
		openroad -exit -no_splash -no_init $(FLOW_PROJECT)/flow/eco.tcl > $(ECO_THIS)/eco_func.log 2>&1
	test -s $(ECO_THIS)/touched_func -a -s $(ECO_THIS)/func.odb
	ECO_MODE=shift ECO_INPUT=$(ECO_THIS)/func.odb ECO_SDC=$(FLOW_PROJECT)/constraints/shift.sdc ECO_OPEN_NETS= \
		ECO_SPEF_DIR=$(ECO_THIS)/parasitics/parasitics ECO_OUTPUT=$(ECO_THIS)/6_final.odb \
		ECO_REPORTS=$(ECO_THIS)/reports_shift ECO_TOUCHED=$(ECO_THIS)/touched_shift \
		openroad -exit -no_splash -no_init $(FLOW_PROJECT)/flow/eco.tcl > $(ECO_THIS)/eco_shift.log 2>&1
	test -s $(ECO_THIS)/touched_shift -a -s $(ECO_THIS)/6_final.odb
	ln -s $(FLOW_RESULTS)/1_2_yosys.v $(ECO_THIS)/

floorplan-check: place
	PLACED_ODB=$(PLACED_ODB) openroad -exit -no_splash -no_init $(FLOW_PROJECT)/flow/check_floorplan.tcl

flow-home:
	@test -n "$(FLOW_HOME)" -a -f "$(FLOW_HOME)/Makefile" || { echo "FLOW_HOME must name the flow folder of OpenROAD-flow-scripts"; exit 1; }

# CELLS BY UNIT
# A second synthesis that keeps the hierarchy, only for counting; buffers and ties are left out of the count.
UNIT_WORK = $(FLOW_PROJECT)/$(BUILD)/units
UNIT_NETLIST = $(UNIT_WORK)/results/ihp-sg13g2/redwing_nufft/hier/1_2_yosys.v
UNITS = u_gridder.u_front_end u_gridder.u_kernel_weights u_gridder.g_lane u_gridder u_bank_s \
	u_processor.u_dispersion u_processor.u_pool u_processor.u_fft u_processor.u_output u_processor.u_twiddle \
	u_processor u_sequencer u_reg_file u_ahb_slave u_reset_sync

.PHONY: unit-cells
unit-cells: flow-home
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
		WORK_HOME=$(UNIT_WORK) FLOW_VARIANT=hier NUM_CORES=4 SYNTH_HIERARCHICAL=1 synth
	yosys -q -p "read_liberty -lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
		read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(REDWING_BANK_MACRO)_slow_1p08V_125C.lib; \
		read_verilog $(UNIT_NETLIST); hierarchy -top redwing_nufft; delete t:sg13g2_buf_* t:sg13g2_tiehi t:sg13g2_tielo; \
		tee -q -o $(UNIT_WORK)/unit_stat.txt stat -liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib -top redwing_nufft"
	set -o pipefail; python3 $(FLOW_PROJECT)/flow/unit_cells.py $(UNIT_WORK)/unit_stat.txt $(UNITS) | tee $(UNIT_WORK)/unit_cells.txt

# PICTURES
# PICTURE_ODB names the database to draw; the DEF is written beside the picture. PICTURE_WINDOW, in um as
# "x0 y0 x1 y1", draws a part of it, and PICTURE_FILLS=1 draws the metal fill too.
PICTURE_ODB ?= $(PLACED_ODB)
PICTURE ?= $(FLOW_PROJECT)/$(BUILD)/pictures/layout.png
PICTURE_WINDOW ?=
PICTURE_FILLS ?= 0
PLATFORM_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(REDWING_BANK_MACRO).lef

.PHONY: picture
picture:
	mkdir -p $(dir $(PICTURE))
	openroad -exit -no_splash -no_init <<< "read_db $(PICTURE_ODB); write_def $(PICTURE:.png=.def)"
	klayout -zz -r $(FLOW_PROJECT)/flow/picture.py -rd layout=$(PICTURE:.png=.def) -rd out=$(PICTURE) -rd width=1200 \
		-rd lefs="$(PLATFORM_LEFS)" -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
		-rd window="$(PICTURE_WINDOW)" -rd fills=$(PICTURE_FILLS)

# PORT REPORT
# REPORT_ODB and REPORT_SDC name the database and its constraints.
REPORT_ODB ?= $(PLACED_ODB)
REPORT_SDC ?= $(PLACED_ODB:.odb=.sdc)

.PHONY: report-ports
report-ports:
	REPORT_ODB=$(REPORT_ODB) REPORT_SDC=$(REPORT_SDC) openroad -exit -no_splash -no_init $(FLOW_PROJECT)/flow/report_ports.tcl

# The floorplan check must fail on a copy with one bank turned the wrong way, on one with a pin past the
# outline, and on one with a fill square beside a pin.
.PHONY: floorplan-check-bad
floorplan-check-bad: place
	mkdir -p $(FLOW_PROJECT)/$(BUILD)/checks/bad
	PLACED_ODB=$(PLACED_ODB) ROTATED_ODB=$(FLOW_PROJECT)/$(BUILD)/checks/bad/rotated.odb \
		openroad -exit -no_splash -no_init $(FLOW_PROJECT)/flow/rotate_bank.tcl
	! PLACED_ODB=$(FLOW_PROJECT)/$(BUILD)/checks/bad/rotated.odb openroad -exit -no_splash -no_init \
		$(FLOW_PROJECT)/flow/check_floorplan.tcl > $(FLOW_PROJECT)/$(BUILD)/checks/bad/floorplan.log
	grep "FAIL s1b2 orientation R0, MX wanted" $(FLOW_PROJECT)/$(BUILD)/checks/bad/floorplan.log
	PLACED_ODB=$(PLACED_ODB) BAD_ODB=$(FLOW_PROJECT)/$(BUILD)/checks/bad/pin_outside.odb \
		openroad -exit -no_splash -no_init $(FLOW_PROJECT)/flow/pin_outside.tcl
	! PLACED_ODB=$(FLOW_PROJECT)/$(BUILD)/checks/bad/pin_outside.odb openroad -exit -no_splash -no_init \
		$(FLOW_PROJECT)/flow/check_floorplan.tcl > $(FLOW_PROJECT)/$(BUILD)/checks/bad/pin_outside.log
	grep "FAIL pin shapes within the outline (226 shapes, 1 past it: clk)" $(FLOW_PROJECT)/$(BUILD)/checks/bad/pin_outside.log
	PLACED_ODB=$(PLACED_ODB) BAD_ODB=$(FLOW_PROJECT)/$(BUILD)/checks/bad/fill_at_pin.odb \
		openroad -exit -no_splash -no_init $(FLOW_PROJECT)/flow/fill_at_pin.tcl
	! PLACED_ODB=$(FLOW_PROJECT)/$(BUILD)/checks/bad/fill_at_pin.odb openroad -exit -no_splash -no_init \
		$(FLOW_PROJECT)/flow/check_floorplan.tcl > $(FLOW_PROJECT)/$(BUILD)/checks/bad/fill_at_pin.log
	grep "FAIL no fill within 2.0 um of a signal pin on its layer or the next ones (1 pins with fill nearer: clk)" \
		$(FLOW_PROJECT)/$(BUILD)/checks/bad/fill_at_pin.log
