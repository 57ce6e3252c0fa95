.PHONY: views views-write views-readback views-readback-bad views-readback-model-bad

# HAND-OFF VIEWS
# The views are written from the final database and sign-off's extraction of it, so the database and the SDC
# files must be those that one sign-off run read: VIEWS_SIGNOFF names the run's folder. GDS and SPEF are
# copies. openroad writes the rest in one session for each corner of the func mode (flow/views.tcl): Liberty at
# slow and fast, and in the slow session also the abstract, both netlists and the func SDC. The shift SDC needs
# a session of its own, because OpenSTA writes the constraints of one mode a session. Each Liberty session adds
# the SDC's derate to the model's check arcs (flow/views_derate.tcl), which the tool writes without it.
VIEWS ?= $(FLOW_PROJECT)/$(BUILD)/views
VIEWS_ODB ?= $(ECO_RESULTS)/6_final.odb
VIEWS_GDS ?= $(ECO_RESULTS)/6_final.gds
VIEWS_SIGNOFF ?= $(FLOW_PROJECT)/build/signoff/$(SIGNOFF_NAME)
VIEWS_CONSTRAINTS ?= $(FLOW_PROJECT)/constraints
VIEWS_CORNERS = slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
VIEWS_THREADS ?= 4
VIEWS_SESSION = openroad -exit -no_splash -no_init -threads $(VIEWS_THREADS) $(FLOW_PROJECT)/flow/views.tcl

views: eco
	$(MAKE) --no-print-directory -f $(FLOW_PROJECT)/Makefile views-write

views-write:
	for file in $(VIEWS_ODB) $(VIEWS_CONSTRAINTS)/func.sdc $(VIEWS_CONSTRAINTS)/shift.sdc; do \
	  hash=$$(sha256sum < $$file | cut -d' ' -f1); \
	  jq -e --arg hash $$hash '[.inputs[]] | index($$hash)' $(VIEWS_SIGNOFF)/report.json > /dev/null \
	    || { echo "views: the sign-off run in $(VIEWS_SIGNOFF) did not read $$file"; exit 1; }; \
	done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	cp $(VIEWS_GDS) $(VIEWS)/redwing_nufft.gds
	for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_SIGNOFF)/parasitics/$$corner.spef $(VIEWS)/redwing_nufft_$${corner%%_*}.spef || exit 1; \
	done
	for view in slow/func fast/func slow/shift; do \
	  corner=$${view%/*}; mode=$${view#*/}; \
	  VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_DIR=$(VIEWS) VIEWS_ODB=$(VIEWS_ODB) \
	    VIEWS_SPEF=$(VIEWS)/redwing_nufft_$$corner.spef VIEWS_CONSTRAINTS=$(VIEWS_CONSTRAINTS) VIEWS_CHECK_DERATE=1 \
	    $(VIEWS_SESSION) > $(VIEWS)/logs/$${corner}_$$mode.log 2>&1 \
	    || { echo "views: $$view stopped, see $(VIEWS)/logs"; exit 1; }; \
	  grep '^DERATE' $(VIEWS)/logs/$${corner}_$$mode.log | sed "s/^/$$corner /"; \
	done

# READ-BACK
# Each view is read once by the tool that takes it: the GDS in KLayout against the abstract, the abstract as a
# macro placed in a wrapper, both netlists against the layout, the netlist with its SPEF and SDC in OpenSTA
# against sign-off's timing of the same corner, and each Liberty model in OpenSTA with the SDC's port budgets
# against that netlist timing. A model fails where it reads more slack than the netlist by over 1% of the period.
VIEWS_READBACK = $(VIEWS)/readback
VIEWS_CLOCK_TREE ?= $(CHECK_WORK)/clock_tree
VIEWS_OPENROAD = openroad -exit -no_splash -no_init -threads $(VIEWS_THREADS)
VIEWS_STA = sta -no_splash -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_SUMMARY := READBACK|MISS|OUTLINE|TOPMETAL2|LABELS|PINS|SUPPLY|OBSTRUCTIONS|INSTANCES|NETS|SPEF|REFERENCE
VIEWS_SUMMARY := $(VIEWS_SUMMARY)|WORST|PORTS|CLOCK|LATENCY|CONSTRAINTS|ARCS|LARGEST|OVER|UNTIMED|EXCEPTIONS

views-readback:
	rm -rf $(VIEWS_READBACK)
	mkdir -p $(VIEWS_READBACK)
	for corner in $(VIEWS_CORNERS); do \
	  cmp $(VIEWS)/redwing_nufft_$${corner%%_*}.spef $(VIEWS_SIGNOFF)/parasitics/$$corner.spef \
	    && echo "READBACK PASS spef $$corner is sign-off's" || echo "READBACK FAIL spef $$corner"; \
	done > $(VIEWS_READBACK)/spef.log
	-$(VIEWS_PYTHON) $(FLOW_PROJECT)/flow/views_gds.py $(VIEWS)/redwing_nufft.gds $(VIEWS)/redwing_nufft.lef \
	  > $(VIEWS_READBACK)/gds.log 2>&1
	export VIEWS_DIR=$(VIEWS) READBACK_DIR=$(VIEWS_READBACK) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) \
	  VIEWS_CLOCK_TREE=$(VIEWS_CLOCK_TREE); \
	$(VIEWS_OPENROAD) $(FLOW_PROJECT)/flow/views_abstract.tcl > $(VIEWS_READBACK)/abstract.log 2>&1; \
	$(VIEWS_OPENROAD) $(FLOW_PROJECT)/flow/views_netlist.tcl > $(VIEWS_READBACK)/netlist.log 2>&1; \
	export VIEWS_INSTANCES=$$(awk '/^LOGICAL_INSTANCES/ {print $$2}' $(VIEWS_READBACK)/netlist.log); \
	for view in slow/func fast/func slow/shift; do \
	  VIEWS_CORNER=$${view%/*} VIEWS_MODE=$${view#*/} $(VIEWS_STA) $(FLOW_PROJECT)/flow/views_timing.tcl \
	    > $(VIEWS_READBACK)/timing_$${view%/*}_$${view#*/}.log 2>&1; \
	done; \
	for corner in slow fast; do \
	  VIEWS_CORNER=$$corner $(VIEWS_STA) $(FLOW_PROJECT)/flow/views_model.tcl > $(VIEWS_READBACK)/model_$$corner.log 2>&1; \
	done
	for log in $(VIEWS_READBACK)/*.log; do \
	  echo "== $$(basename $$log .log)"; \
	  grep -E '^($(VIEWS_SUMMARY))' $$log; \
	  grep -q '^READBACK' $$log || echo "READBACK FAIL $$(basename $$log .log): no verdict, see $$log"; \
	done > $(VIEWS_READBACK)/report.txt
	cat $(VIEWS_READBACK)/report.txt
	! grep -q '^READBACK FAIL' $(VIEWS_READBACK)/report.txt

# BAD INPUT
# The read-back must fail on a view that differs from what sign-off read: a copy of the views whose slow SPEF
# has one resistor value changed.
VIEWS_BAD ?= $(FLOW_PROJECT)/$(BUILD)/views_bad

views-readback-bad:
	rm -rf $(VIEWS_BAD)
	cp -r $(VIEWS) $(VIEWS_BAD)
	rm -rf $(VIEWS_BAD)/readback
	awk '!done && /^\*RES/ {print; getline; $$4 = $$4 * 2; done = 1} {print}' $(VIEWS)/redwing_nufft_slow.spef \
		> $(VIEWS_BAD)/redwing_nufft_slow.spef
	! $(MAKE) --no-print-directory -f $(FLOW_PROJECT)/Makefile views-readback VIEWS=$(VIEWS_BAD) > $(VIEWS_BAD)/readback.log 2>&1
	grep "^READBACK FAIL spef slow_1p08V_125C" $(VIEWS_BAD)/readback/report.txt

# The read-back must also fail on a slow model whose check arcs are as write_timing_model leaves them, without
# the derate. Only the slow func session is run again, into a copy of the views.
VIEWS_MODEL_BAD ?= $(FLOW_PROJECT)/$(BUILD)/views_model_bad

views-readback-model-bad:
	rm -rf $(VIEWS_MODEL_BAD)
	cp -r $(VIEWS) $(VIEWS_MODEL_BAD)
	rm -rf $(VIEWS_MODEL_BAD)/readback
	VIEWS_CORNER=slow VIEWS_MODE=func VIEWS_DIR=$(VIEWS_MODEL_BAD) VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SPEF=$(VIEWS_MODEL_BAD)/redwing_nufft_slow.spef VIEWS_CONSTRAINTS=$(VIEWS_CONSTRAINTS) VIEWS_CHECK_DERATE=0 \
	  $(VIEWS_SESSION) > $(VIEWS_MODEL_BAD)/logs/slow_func.log 2>&1
	! grep -q '^DERATE' $(VIEWS_MODEL_BAD)/logs/slow_func.log
	! $(MAKE) --no-print-directory -f $(FLOW_PROJECT)/Makefile views-readback VIEWS=$(VIEWS_MODEL_BAD) \
		> $(VIEWS_MODEL_BAD)/readback.log 2>&1
	grep "^READBACK FAIL model slow: [1-9]" $(VIEWS_MODEL_BAD)/readback/report.txt
