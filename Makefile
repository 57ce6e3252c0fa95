SHELL := /bin/bash
TOP := redwing_nufft

# GRADES
# GRADE=8ns (the default) builds the specification's block into build/. GRADE=7ns builds the 7.0 ns derivative,
# whose banks are two 256x32 macros each, into build/7ns with its own sign-off configuration. The func SDC and
# the flow configuration read the grade's period and bank from the environment.
GRADE ?= 8ns
ifeq ($(GRADE),8ns)
SIGNOFF_NAME := redwing_nufft
BUILD := build
export REDWING_DESIGN_JSON := design.json
export REDWING_BANK_MACRO := RM_IHPSG13_2P_512x32_c2_bm_bist
export REDWING_VERILOG_DEFINES :=
unexport REDWING_GRADE REDWING_CLK_PERIOD REDWING_CLK_SETUP_UNCERTAINTY FILL_CRITICAL_SLACK FILL_CRITICAL_NETS \
  GRT_METAL3_ADJUSTMENT GRT_ALLOW_CONGESTION
else ifeq ($(GRADE),7ns)
SIGNOFF_NAME := redwing_nufft_7ns
BUILD := build/7ns
export REDWING_DESIGN_JSON := design_7ns.json
export REDWING_BANK_MACRO := RM_IHPSG13_2P_256x32_c2_bm_bist
export REDWING_VERILOG_DEFINES := -DREDWING_BANK_HALVES
export REDWING_GRADE := 7ns
export REDWING_CLK_PERIOD := 7.0
export REDWING_CLK_SETUP_UNCERTAINTY := 0.21
export FILL_CRITICAL_SLACK := 0.4
export GRT_METAL3_ADJUSTMENT := 0.3
export GRT_ALLOW_CONGESTION := 1
else
$(error GRADE is 8ns or 7ns)
endif
export SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
CONFIG := $(SIGNOFF_CONFIG)
PYTHON ?= python3
CORES ?= 8

.PHONY: test function function-derivative model-test cases early signoff clean

# CI
test: function function-derivative model-test place early floorplan-check floorplan-check-bad signoff-judge-bad

function:
	signoff run $(CONFIG) -j $(CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# The derivative's RTL (the bank halves) with its own design JSON, clk at 7.0 ns; mutants run on the block's RTL.
function-derivative:
	signoff run signoff/redwing_nufft_7ns.toml -j $(CORES) --only lock,design,bench,coverage \
		--out build/7ns/signoff/function

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

early: place
	signoff run $(CONFIG) -j $(CORES) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# VECTORS
cases:
	$(PYTHON) model/gen_tables.py
	$(PYTHON) model/gen_cases.py

# SIGN-OFF
# Rebuilds the layout from the checkout through the ECO stage, then judges it: signoff-judge runs the sign-off
# command, which records its figures in runs/signoff.csv, and the project's own checks, on what is built.
SIGNOFF_RUN = signoff run $(CONFIG) -j $(CORES) --record
SIGNOFF_CHECKS = checks

.PHONY: signoff-judge signoff-judge-bad

signoff: eco
	$(MAKE) --no-print-directory signoff-judge

# Both steps always run, so that one pass lists every miss. The status is the worse of the two: sign-off's
# (0 for SIGNOFF PASS, OPEN or PARTIAL, 1 for FAIL, 2 for ERROR) and the checks' (make's 2 when any fails).
signoff-judge:
	signoff_status=0; $(SIGNOFF_RUN) || signoff_status=$$?; \
	checks_status=0; $(MAKE) -k -j 4 --output-sync=target $(SIGNOFF_CHECKS) || checks_status=$$?; \
	echo "JUDGED sign-off exit $$signoff_status, project checks exit $$checks_status"; \
	exit $$(( signoff_status > checks_status ? signoff_status : checks_status ))

# BAD INPUT
# A copy of the configuration whose design JSON names a clock port that the top does not have, so that sign-off
# fails on its design check alone, judged beside a project check that passes: signoff-judge must fail. The
# unchanged configuration beside the same check must pass, and beside that check on RTL with one reset taken
# out (as in check-xprop-reset-bad) must fail.
SIGNOFF_BAD = $(BUILD)/signoff_judge_bad
SIGNOFF_BAD_CHECK = check-xprop-reset

signoff-judge-bad:
	rm -rf $(SIGNOFF_BAD)
	mkdir -p $(SIGNOFF_BAD)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); d["clocks"][0]["port"] = "clk_absent"; \
		json.dump(d, open(sys.argv[2], "w"), indent=2)' $(REDWING_DESIGN_JSON) $(SIGNOFF_BAD)/design.json
	sed 's#^design = .*#design = "$(SIGNOFF_BAD)/design.json"#' $(CONFIG) > $(SIGNOFF_BAD)/$(SIGNOFF_NAME)_bad.toml
	grep -q '^design = "$(SIGNOFF_BAD)/design.json"' $(SIGNOFF_BAD)/$(SIGNOFF_NAME)_bad.toml
	$(MAKE) --no-print-directory signoff-judge CHECK_WORK=$(SIGNOFF_BAD)/checks SIGNOFF_CHECKS=$(SIGNOFF_BAD_CHECK) \
		SIGNOFF_RUN="signoff run $(CONFIG) -j 4 --only design --out $(SIGNOFF_BAD)/unchanged" \
		> $(SIGNOFF_BAD)/unchanged.log 2>&1
	! $(MAKE) --no-print-directory signoff-judge CHECK_WORK=$(SIGNOFF_BAD)/checks SIGNOFF_CHECKS=$(SIGNOFF_BAD_CHECK) \
		SIGNOFF_RUN="signoff run $(SIGNOFF_BAD)/$(SIGNOFF_NAME)_bad.toml -j 4 --only design --out $(SIGNOFF_BAD)/bad" \
		> $(SIGNOFF_BAD)/bad.log 2>&1
	grep "^JUDGED sign-off exit 0, project checks exit 0$$" $(SIGNOFF_BAD)/unchanged.log
	grep "^FAIL  design " $(SIGNOFF_BAD)/bad.log
	grep "fail clocks: 1 clocks lack a port" $(SIGNOFF_BAD)/bad.log
	grep "^SIGNOFF FAIL" $(SIGNOFF_BAD)/bad.log
	grep "^CHECK PASS xprop_reset" $(SIGNOFF_BAD)/bad.log
	grep "^JUDGED sign-off exit 1, project checks exit 0$$" $(SIGNOFF_BAD)/bad.log
	mkdir -p $(SIGNOFF_BAD)/rtl
	cp $(XPROP_FILES) $(SIGNOFF_BAD)/rtl/
	sed -i '/bin_valid <= 1.b0;/d' $(SIGNOFF_BAD)/rtl/bin_skid.sv
	! cmp -s rtl/bin_skid.sv $(SIGNOFF_BAD)/rtl/bin_skid.sv
	! $(MAKE) --no-print-directory signoff-judge CHECK_WORK=$(SIGNOFF_BAD)/checks SIGNOFF_CHECKS=$(SIGNOFF_BAD_CHECK) \
		XPROP_FILES="$(addprefix $(SIGNOFF_BAD)/rtl/,$(notdir $(XPROP_FILES)))" \
		SIGNOFF_RUN="signoff run $(CONFIG) -j 4 --only design --out $(SIGNOFF_BAD)/check_fails" \
		> $(SIGNOFF_BAD)/check_fails.log 2>&1
	grep "^SIGNOFF PARTIAL" $(SIGNOFF_BAD)/check_fails.log
	grep "^UNKNOWN .*bin_valid x" $(SIGNOFF_BAD)/check_fails.log
	grep "^JUDGED sign-off exit 0, project checks exit 2$$" $(SIGNOFF_BAD)/check_fails.log

clean:
	rm -rf $(BUILD)/flow $(BUILD)/eco build/signoff/$(SIGNOFF_NAME)

include flow/flow.mk
include flow/views.mk
include signoff/scripts/checks.mk
