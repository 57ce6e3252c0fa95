.PHONY: views

# HAND-OFF VIEWS
# One openroad session for each corner and mode: Liberty and SPEF at slow and fast in func, the SDC of both modes,
# the abstract and the netlist once.
VIEWS = $(FLOW_PROJECT)/build/views

views: eco
	mkdir -p $(VIEWS)
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/redwing_nufft.gds
	for view in slow/func fast/func slow/shift; do \
	  VIEWS_CORNER=$${view%/*} VIEWS_MODE=$${view#*/} VIEWS_DIR=$(VIEWS) FINAL_ODB=$(ECO_RESULTS)/6_final.odb \
	    openroad -exit -no_splash -no_init $(FLOW_PROJECT)/flow/views.tcl || exit 1; \
	done
