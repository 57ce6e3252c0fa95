CHECK_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECK_RESULTS ?= $(BUILD)/flow/results/ihp-sg13g2/redwing_nufft/eco
CHECK_WORK ?= $(BUILD)/checks
CHECK_BAD = $(CHECK_WORK)/bad
CHECK_TOP ?= redwing_nufft
OPENROAD_SCRIPT = openroad -no_splash -no_init -exit
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

GATED_DESIGN ?= $(CHECK_RESULTS)/6_final.odb
POWER_DESIGN ?= $(CHECK_RESULTS)/6_final.odb
# The parasitics are those of the last whole sign-off run, at typical for power and at slow and fast for the tree.
SIGNOFF_SPEF ?= build/signoff/$(SIGNOFF_NAME)/parasitics
POWER_SPEF ?= $(SIGNOFF_SPEF)/typ_1p20V_25C.spef
CLOCK_DESIGN ?= $(CHECK_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(SIGNOFF_SPEF)/slow_1p08V_125C.spef $(SIGNOFF_SPEF)/fast_1p32V_m40C.spef
CLOCK_SDC ?= constraints/func.sdc constraints/shift.sdc
SCAN_DESIGN ?= $(CHECK_RESULTS)/6_final.odb
FINAL_GDS ?= $(CHECK_RESULTS)/6_final.gds
XPROP_FILES ?= $(wildcard rtl/*.sv)

.PHONY: checks check-floorplan check-gated-share check-power-ratio check-clock-tree check-tm2-spacing check-xprop-reset \
	check-scan-shift check-antenna-strict check-fill-timing check-selftest check-gated-share-bad check-power-ratio-bad \
	check-clock-tree-bad check-tm2-spacing-bad check-xprop-reset-bad check-scan-shift-bad check-antenna-strict-bad \
	check-fill-timing-bad check-density check-density-bad

# PROJECT CHECKS
checks: check-floorplan check-gated-share check-power-ratio check-clock-tree check-tm2-spacing check-xprop-reset \
	check-scan-shift check-antenna-strict check-fill-timing check-density

# Outline, utilization (cells and macros over the core), bank placement, scan chains and layers, on the final
# layout; its bad input is the turned bank of floorplan-check-bad.
check-floorplan:
	PLACED_ODB=$(CHECK_RESULTS)/6_final.odb $(OPENROAD_SCRIPT) flow/check_floorplan.tcl

check-gated-share:
	CHECK_WORK=$(CHECK_WORK) $(CHECK_SCRIPTS)/gated_share.sh $(GATED_DESIGN) $(CHECK_TOP)

check-power-ratio:
	CHECK_WORK=$(CHECK_WORK) CHECK_TOP=$(CHECK_TOP) $(CHECK_SCRIPTS)/power_ratio.sh $(POWER_DESIGN) \
		constraints/func.sdc $(POWER_SPEF)

check-clock-tree:
	CHECK_WORK=$(CHECK_WORK) $(CHECK_SCRIPTS)/clock_tree.sh $(CLOCK_DESIGN) $(CLOCK_SDC) $(CLOCK_SPEF)

check-tm2-spacing:
	$(KLAYOUT_PYTHON) $(CHECK_SCRIPTS)/tm2_spacing.py $(FINAL_GDS)

check-xprop-reset:
	CHECK_WORK=$(CHECK_WORK) $(CHECK_SCRIPTS)/xprop_reset.sh $(XPROP_FILES)

check-scan-shift:
	CHECK_WORK=$(CHECK_WORK) $(CHECK_SCRIPTS)/scan_shift.sh $(SCAN_DESIGN) $(CHECK_TOP)

# Stands in for the part of sign-off's antenna check that judges a gate by its net's final connectivity only.
check-antenna-strict:
	CHECK_WORK=$(CHECK_WORK) $(CHECK_SCRIPTS)/antenna_strict.sh $(FINAL_GDS) $(CHECK_TOP)

# Stands in for sign-off's timing, whose extraction leaves the metal fill out: slack, the clock tree and clock-pin
# slew with the fill extracted as ground, against the same figures from sign-off's own extraction.
FILL_DESIGN ?= $(CHECK_RESULTS)/6_final.odb

check-fill-timing:
	CHECK_WORK=$(CHECK_WORK) $(CHECK_SCRIPTS)/fill_timing.sh $(FILL_DESIGN) $(SIGNOFF_SPEF)

# The kit's density deck on the final GDS, with the block's extent as the chip: global and 800 um window density
# of each layer. TopMetal2 belongs to the chip and is reported only.
check-density:
	$(KLAYOUT_PYTHON) $(CHECK_SCRIPTS)/density_table.py $(FINAL_GDS) --top $(CHECK_TOP) --work $(CHECK_WORK)/density \
		--threads 3

# POWER BY PART
# Reads the power_ratio results already in CHECK_WORK and the sign-off run that SIGNOFF_SPEF belongs to.
SIGNOFF_REPORT ?= $(dir $(patsubst %/,%,$(SIGNOFF_SPEF)))report.json
SIGNOFF_RECORD ?= runs/signoff.csv
POWER_WORK ?= $(CHECK_WORK)/power_ratio
POWER_BREAKDOWN ?= $(CHECK_WORK)/power_breakdown.txt

.PHONY: power-breakdown
power-breakdown:
	CHECK_TOP=$(CHECK_TOP) POWER_BREAKDOWN=$(POWER_BREAKDOWN) $(CHECK_SCRIPTS)/power_breakdown.sh $(POWER_WORK) \
		$(SIGNOFF_REPORT) $(SIGNOFF_RECORD)

# CELLS BY KIND
# Count and area of the standard cells by kind, with the cell power of the power_ratio runs in POWER_WORK, which
# must have been made from the same database. CELL_POWER=0 leaves the power out. flow/cell_compare.py sets two
# reports side by side.
CELL_DESIGN ?= $(CHECK_RESULTS)/6_final.odb
CELL_REPORT ?= $(CHECK_WORK)/cell_report.tsv
CELL_POWER ?= 1

.PHONY: cell-report
cell-report:
	mkdir -p $(dir $(CELL_REPORT))
	CELL_DESIGN=$(CELL_DESIGN) CELL_REPORT=$(CELL_REPORT) CELL_POWER=$(CELL_POWER) CELL_POWER_WORK=$(POWER_WORK) \
		$(OPENROAD_SCRIPT) $(FLOW_PROJECT)/flow/cell_report.tcl

# BAD INPUTS
# Each target plants one fault in a copy of the check's input and passes only when the check fails on it
# for that fault.
check-selftest: check-gated-share-bad check-power-ratio-bad check-clock-tree-bad check-tm2-spacing-bad \
	check-xprop-reset-bad check-scan-shift-bad check-antenna-strict-bad check-fill-timing-bad check-density-bad \
	check-fill-timing-shift-bad check-spare-in-use-bad

check-gated-share-bad:
	mkdir -p $(CHECK_BAD)
	CHECK_DESIGN=$(GATED_DESIGN) CHECK_TOP=$(CHECK_TOP) CHECK_OUTPUT=$(CHECK_BAD)/ungated.v \
		$(OPENROAD_SCRIPT) $(CHECK_SCRIPTS)/make_ungated.tcl > $(CHECK_BAD)/ungated.log
	! CHECK_WORK=$(CHECK_BAD) $(CHECK_SCRIPTS)/gated_share.sh $(CHECK_BAD)/ungated.v $(CHECK_TOP) \
		> $(CHECK_BAD)/gated_share.log
	grep "CHECK FAIL gated_share: .* gated, limit" $(CHECK_BAD)/gated_share.log

# 2,000 flops toggling on the clock port draw several milliwatts, well over the idle budget.
check-power-ratio-bad:
	mkdir -p $(CHECK_BAD)
	CHECK_DESIGN=$(POWER_DESIGN) CHECK_TOP=$(CHECK_TOP) CHECK_FLOPS=2000 CHECK_OUTPUT=$(CHECK_BAD)/toggling.v \
		$(OPENROAD_SCRIPT) $(CHECK_SCRIPTS)/make_toggling.tcl > $(CHECK_BAD)/toggling.log
	! CHECK_WORK=$(CHECK_BAD) CHECK_TOP=$(CHECK_TOP) $(CHECK_SCRIPTS)/power_ratio.sh $(CHECK_BAD)/toggling.v \
		constraints/func.sdc > $(CHECK_BAD)/power_ratio.log
	grep "CHECK FAIL power_ratio: idle draws" $(CHECK_BAD)/power_ratio.log

check-clock-tree-bad:
	mkdir -p $(CHECK_BAD)
	CHECK_DESIGN=$(CLOCK_DESIGN) CHECK_OUTPUT=$(CHECK_BAD)/late_clock.odb \
		$(OPENROAD_SCRIPT) $(CHECK_SCRIPTS)/make_late_clock.tcl > $(CHECK_BAD)/late_clock.log
	for sdc in $(CLOCK_SDC); do \
		cp $$sdc $(CHECK_BAD)/; \
		echo 'set_max_transition 0.05 -clock_path [all_clocks]' >> $(CHECK_BAD)/$$(basename $$sdc); \
	done
	! CHECK_WORK=$(CHECK_BAD) $(CHECK_SCRIPTS)/clock_tree.sh $(CHECK_BAD)/late_clock.odb \
		$(addprefix $(CHECK_BAD)/,$(notdir $(CLOCK_SDC))) $(CLOCK_SPEF) > $(CHECK_BAD)/clock_tree.log
	grep "^MISS .* insertion delay" $(CHECK_BAD)/clock_tree.log
	grep "^MISS .* over the SDC slew limit" $(CHECK_BAD)/clock_tree.log

check-tm2-spacing-bad:
	mkdir -p $(CHECK_BAD)
	$(KLAYOUT_PYTHON) $(CHECK_SCRIPTS)/make_tm2_lines.py $(CHECK_BAD)/tm2_clean.gds
	$(KLAYOUT_PYTHON) $(CHECK_SCRIPTS)/tm2_spacing.py $(CHECK_BAD)/tm2_clean.gds
	$(KLAYOUT_PYTHON) $(CHECK_SCRIPTS)/make_tm2_lines.py $(CHECK_BAD)/tm2_close.gds --with-violation
	! $(KLAYOUT_PYTHON) $(CHECK_SCRIPTS)/tm2_spacing.py $(CHECK_BAD)/tm2_close.gds > $(CHECK_BAD)/tm2_spacing.log
	grep "^FIGURE tm2_spacing_edge_pairs 2$$" $(CHECK_BAD)/tm2_spacing.log

check-xprop-reset-bad:
	rm -rf $(CHECK_BAD)/rtl
	mkdir -p $(CHECK_BAD)/rtl
	cp $(XPROP_FILES) $(CHECK_BAD)/rtl/
	sed -i '/bin_valid <= 1.b0;/d' $(CHECK_BAD)/rtl/bin_skid.sv
	! cmp -s rtl/bin_skid.sv $(CHECK_BAD)/rtl/bin_skid.sv
	! CHECK_WORK=$(CHECK_BAD) $(CHECK_SCRIPTS)/xprop_reset.sh $(CHECK_BAD)/rtl/*.sv > $(CHECK_BAD)/xprop_reset.log
	grep "^UNKNOWN .*bin_valid x" $(CHECK_BAD)/xprop_reset.log

check-scan-shift-bad:
	mkdir -p $(CHECK_BAD)
	CHECK_DESIGN=$(SCAN_DESIGN) CHECK_TOP=$(CHECK_TOP) CHECK_OUTPUT=$(CHECK_BAD)/stopped_gate.v \
		$(OPENROAD_SCRIPT) $(CHECK_SCRIPTS)/make_stopped_gate.tcl > $(CHECK_BAD)/stopped_gate.log
	! CHECK_WORK=$(CHECK_BAD) $(CHECK_SCRIPTS)/scan_shift.sh $(CHECK_BAD)/stopped_gate.v $(CHECK_TOP) \
		> $(CHECK_BAD)/scan_shift.log
	grep "CHECK FAIL scan_shift: a pattern did not arrive intact" $(CHECK_BAD)/scan_shift.log

# An inverter whose input carries a Metal1 plate and no diffusion; the same cell with a short stub passes.
check-antenna-strict-bad:
	mkdir -p $(CHECK_BAD)
	$(KLAYOUT_PYTHON) $(CHECK_SCRIPTS)/make_antenna_plate.py $(CHECK_BAD)/antenna_stub.gds --clean
	CHECK_WORK=$(CHECK_BAD)/stub $(CHECK_SCRIPTS)/antenna_strict.sh $(CHECK_BAD)/antenna_stub.gds antenna_plate
	$(KLAYOUT_PYTHON) $(CHECK_SCRIPTS)/make_antenna_plate.py $(CHECK_BAD)/antenna_plate.gds
	! CHECK_WORK=$(CHECK_BAD)/plate $(CHECK_SCRIPTS)/antenna_strict.sh $(CHECK_BAD)/antenna_plate.gds antenna_plate \
		> $(CHECK_BAD)/antenna_strict.log
	grep "^CHECK FAIL antenna_strict: 2 gate polygons" $(CHECK_BAD)/antenna_strict.log

# Fill bars beside every clock wire and plates above and below it slow the tree past its insertion limit.
check-fill-timing-bad:
	rm -rf $(CHECK_BAD)/clock_fill
	mkdir -p $(CHECK_BAD)/clock_fill
	CHECK_DESIGN=$(FILL_DESIGN) CHECK_OUTPUT=$(CHECK_BAD)/clock_fill/6_final.odb \
		$(OPENROAD_SCRIPT) $(CHECK_SCRIPTS)/make_clock_fill.tcl > $(CHECK_BAD)/clock_fill.log
	ln -s $(abspath $(dir $(FILL_DESIGN)))/1_2_yosys.v $(CHECK_BAD)/clock_fill/
	! CHECK_WORK=$(CHECK_BAD) $(CHECK_SCRIPTS)/fill_timing.sh $(CHECK_BAD)/clock_fill/6_final.odb $(SIGNOFF_SPEF) \
		> $(CHECK_BAD)/fill_timing.log
	grep "^MISS clk insertion delay" $(CHECK_BAD)/fill_timing.log

# The same layout before its Activ and GatPoly fill, which AFil.g rejects.
check-density-bad:
	mkdir -p $(CHECK_BAD)
	! $(KLAYOUT_PYTHON) $(CHECK_SCRIPTS)/density_table.py $(CHECK_RESULTS)/6_2_fill_cell.gds --top $(CHECK_TOP) \
		--work $(CHECK_BAD)/density --threads 3 > $(CHECK_BAD)/density.log
	grep "^CHECK FAIL density: Activ: the deck reports AFil.g x1" $(CHECK_BAD)/density.log

.PHONY: check-fill-timing-shift-bad check-spare-in-use-bad

# Fill along the scan-enable net nearest its capacitance limit in shift. scan_en is a constant in func, where the
# net's capacitance is not checked, so only the shift mode misses. OpenSTA checks the slew at its loads in both
# modes, so the fill has a bar on one side only, which takes the net over its capacitance limit and leaves the
# slew at its loads under theirs. Bars on both sides put r27's net 0.11 pF over and its loads' slew 0.08 ns over.
check-fill-timing-shift-bad:
	rm -rf $(CHECK_BAD)/scan_enable_fill
	mkdir -p $(CHECK_BAD)/scan_enable_fill
	CHECK_DESIGN=$(FILL_DESIGN) CHECK_SPEF=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef CHECK_SDC=constraints/shift.sdc \
		CHECK_PORT=scan_en $(OPENROAD_SCRIPT) $(CHECK_SCRIPTS)/find_tree_net.tcl > $(CHECK_BAD)/scan_enable_net.log
	CHECK_DESIGN=$(FILL_DESIGN) CHECK_OUTPUT=$(CHECK_BAD)/scan_enable_fill/6_final.odb CHECK_FILL_BARS=1 \
		CHECK_FILL_NETS="$$(awk '/^NET / {print $$2}' $(CHECK_BAD)/scan_enable_net.log)" \
		$(OPENROAD_SCRIPT) $(CHECK_SCRIPTS)/make_clock_fill.tcl > $(CHECK_BAD)/scan_enable_fill.log
	ln -s $(abspath $(dir $(FILL_DESIGN)))/1_2_yosys.v $(CHECK_BAD)/scan_enable_fill/
	! CHECK_WORK=$(CHECK_BAD)/scan_enable_fill $(CHECK_SCRIPTS)/fill_timing.sh \
		$(CHECK_BAD)/scan_enable_fill/6_final.odb $(SIGNOFF_SPEF) > $(CHECK_BAD)/fill_timing_shift.log
	grep "^MISS capacitance slack shift -[0-9.]* pF with fill" $(CHECK_BAD)/fill_timing_shift.log
	! grep "^MISS .* func " $(CHECK_BAD)/fill_timing_shift.log

# A spare flop wired in as a copy of its nearest flop counts as a logic flop, so it is missing from every chain
# and the gated share counts one flop more and one spare less than on the unchanged netlist.
check-spare-in-use-bad:
	mkdir -p $(CHECK_BAD)
	CHECK_DESIGN=$(CHECK_RESULTS)/6_final.odb CHECK_TOP=$(CHECK_TOP) CHECK_OUTPUT=$(CHECK_BAD)/spare_in_use \
		$(OPENROAD_SCRIPT) $(CHECK_SCRIPTS)/make_spare_in_use.tcl > $(CHECK_BAD)/spare_in_use.log
	! PLACED_ODB=$(CHECK_BAD)/spare_in_use.odb $(OPENROAD_SCRIPT) flow/check_floorplan.tcl \
		> $(CHECK_BAD)/spare_floorplan.log
	grep "^FAIL every scan flop is in a chain" $(CHECK_BAD)/spare_floorplan.log
	awk '/^FAIL every scan flop is in a chain/ {split($$0, count, /[^0-9]+/); found = count[3] - count[2] == 1} \
		END {exit !found}' $(CHECK_BAD)/spare_floorplan.log
	CHECK_DESIGN=$(CHECK_RESULTS)/6_final.odb CHECK_TOP=$(CHECK_TOP) CHECK_OUTPUT=$(CHECK_BAD)/spare_unused.v \
		$(OPENROAD_SCRIPT) $(CHECK_SCRIPTS)/write_netlist.tcl > $(CHECK_BAD)/spare_unused.log
	$(CHECK_SCRIPTS)/gated_share.sh $(CHECK_BAD)/spare_unused.v $(CHECK_TOP) > $(CHECK_BAD)/gated_share_unused.log
	$(CHECK_SCRIPTS)/gated_share.sh $(CHECK_BAD)/spare_in_use.v $(CHECK_TOP) > $(CHECK_BAD)/gated_share_in_use.log
	grep -h "^flip-flops:" $(CHECK_BAD)/gated_share_unused.log $(CHECK_BAD)/gated_share_in_use.log
	awk '/^flip-flops:/ {gsub(/,/, ""); flops[++runs] = $$2; spares[runs] = $$5} \
		END {exit !(runs == 2 && flops[2] == flops[1] + 1 && spares[2] == spares[1] - 1)}' \
		$(CHECK_BAD)/gated_share_unused.log $(CHECK_BAD)/gated_share_in_use.log
