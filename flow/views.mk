# ------------------------------------------------------------------
# views.mk : hand-off views of the routed block and their readback
# ------------------------------------------------------------------

# Included by the Makefile after route.mk. It uses PNR_DIR, the exports
# of settings.mk, OPENROAD and GDS_PYTHON of the flow includes and the
# content stamps of the Makefile.

# ------------------------------------------------------------------
# Common settings
# ------------------------------------------------------------------

VIEW_DIR     ?= build/views
VIEW_NAME    ?= fhtx
VIEW_THREADS ?= 4
VIEW_CORNERS  = slow fast typ
VIEW_MODES    = func shift
# Scan shift is timed at the slow and the fast corner, as sign-off does.
VIEW_SHIFT_CORNERS = slow fast

VIEW_FILES = $(VIEW_NAME).gds $(VIEW_NAME).lef $(VIEW_NAME).v \
             $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).lib $(VIEW_NAME)_$(corner).spef) \
             $(foreach corner,$(VIEW_SHIFT_CORNERS),$(VIEW_NAME)_$(corner)_shift.lib) \
             $(foreach mode,$(VIEW_MODES),$(VIEW_NAME)_$(mode).sdc)

VIEW_COMMON = flow/views.tcl flow/route_setup.tcl flow/outline.tcl $(FLOW_SDC) $(DESIGN_JSON)

# The views take the routed files as they stand and never rerun a layout
# stage, so `make route` must come first. A stamp of their content stands
# in for them as the prerequisite, because the files themselves would
# pull in the stage rules of route.mk.
VIEW_ROUTED = $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.gds

$(VIEW_DIR)/stamps/routed.sha: FORCE
	@for file in $(VIEW_ROUTED); do \
	    test -f $$file || { echo "views: no $$file, run make route first"; exit 1; }; \
	done
	$(call content_stamp,$(VIEW_ROUTED))

# One router session a step, with VIEW_STEP and the corner or mode. A
# failed step removes the files $(3), which it may have left half done.
define view_session
	@mkdir -p $(VIEW_DIR)/logs
	@echo "views $(2)"
	@start=$$(date +%s); \
	$(1) VIEW_DIR=$(VIEW_DIR) STAGE_THREADS=$(VIEW_THREADS) \
	    $(PNR) -no_splash -threads $(VIEW_THREADS) -exit flow/views.tcl > $(VIEW_DIR)/logs/$(2).log 2>&1 \
	    || { tail -n 20 $(VIEW_DIR)/logs/$(2).log; rm -f $(3); exit 1; }; \
	grep -h '^views:' $(VIEW_DIR)/logs/$(2).log || true; \
	echo "views $(2) took $$(( $$(date +%s) - start )) s"
endef

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# SPEF and timing view of each corner, one session each
$(VIEW_DIR)/$(VIEW_NAME)_%.lib $(VIEW_DIR)/$(VIEW_NAME)_%.spef: $(VIEW_DIR)/stamps/routed.sha $(VIEW_COMMON)
	$(call view_session,VIEW_STEP=timing VIEW_CORNER=$*,timing_$*,$(VIEW_DIR)/$(VIEW_NAME)_$*.lib $(VIEW_DIR)/$(VIEW_NAME)_$*.spef)

# Timing view of a corner in mode shift, on the SPEF of that corner. A
# static pattern, so that the func rule above never takes these files.
$(foreach corner,$(VIEW_SHIFT_CORNERS),$(VIEW_DIR)/$(VIEW_NAME)_$(corner)_shift.lib): \
$(VIEW_DIR)/$(VIEW_NAME)_%_shift.lib: $(VIEW_DIR)/$(VIEW_NAME)_%.spef $(VIEW_COMMON)
	$(call view_session,VIEW_STEP=timing VIEW_CORNER=$* VIEW_MODE=shift,timing_$*_shift,$@)

# Each mode's constraints at the slow corner, on its SPEF
$(VIEW_DIR)/$(VIEW_NAME)_%.sdc: $(VIEW_DIR)/$(VIEW_NAME)_slow.spef $(VIEW_COMMON)
	$(call view_session,VIEW_STEP=constraints VIEW_CORNER=slow VIEW_MODE=$*,constraints_$*,$@)

$(VIEW_DIR)/$(VIEW_NAME).lef: $(VIEW_DIR)/stamps/routed.sha $(VIEW_COMMON)
	$(call view_session,VIEW_STEP=abstract VIEW_CORNER=slow,abstract,$@)

$(VIEW_DIR)/$(VIEW_NAME).gds: $(VIEW_DIR)/stamps/routed.sha
	cp $(PNR_DIR)/final.gds $@

$(VIEW_DIR)/$(VIEW_NAME).v: $(VIEW_DIR)/stamps/routed.sha
	cp $(PNR_DIR)/final.v $@

# ------------------------------------------------------------------
# Readback
# ------------------------------------------------------------------

# Reads the views in folder $(1) with OpenROAD and KLayout, and keeps
# their PASS, FAIL and note lines in $(1)/readback.log. It sets status
# to 1 on any FAIL, and on a script that stops before its summary. The
# routed DEF gives the outline and the cell count that the views are
# held to.
view_readback = \
	mkdir -p $(1)/logs; \
	READ_DIR=$(1) READ_DEF=$(PNR_DIR)/final.def STAGE_THREADS=$(VIEW_THREADS) \
	    $(OPENROAD) -no_splash -threads $(VIEW_THREADS) -exit flow/read_views.tcl \
	    > $(1)/logs/read_views.log 2>&1 || status=1; \
	$(GDS_PYTHON) flow/read_gds.py --gds $(1)/$(VIEW_NAME).gds --def $(PNR_DIR)/final.def \
	    > $(1)/logs/read_gds.log 2>&1 || status=1; \
	for log in read_views read_gds; do \
	    grep -E '^(PASS|FAIL|note|read_views:|read_gds:)' $(1)/logs/$$log.log || true; \
	    grep -q "^$$log:" $(1)/logs/$$log.log || { tail -n 20 $(1)/logs/$$log.log; status=1; }; \
	done > $(1)/readback.log

$(VIEW_DIR)/readback.txt: $(addprefix $(VIEW_DIR)/,$(VIEW_FILES)) flow/read_views.tcl flow/read_gds.py
	@echo "views readback"
	@start=$$(date +%s); status=0; \
	$(call view_readback,$(VIEW_DIR)); \
	cat $(VIEW_DIR)/readback.log; \
	echo "views readback took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi; \
	cp $(VIEW_DIR)/readback.log $@

# The readback must fail on a copy of the views whose fast SPEF lacks
# its first net. The other views are links to the good ones.
VIEW_FAULT_DIR = $(VIEW_DIR)/fault

views-fault: $(addprefix $(VIEW_DIR)/,$(VIEW_FILES)) flow/read_views.tcl flow/read_gds.py
	@rm -rf $(VIEW_FAULT_DIR)
	@mkdir -p $(VIEW_FAULT_DIR)
	@for file in $(VIEW_FILES); do ln -s $(abspath $(VIEW_DIR))/$$file $(VIEW_FAULT_DIR)/$$file; done
	@rm $(VIEW_FAULT_DIR)/$(VIEW_NAME)_fast.spef
	@awk '/^\*NAME_MAP/ { mapped = 1 } \
	     mapped && /^\*[0-9]+ / { names[$$1] = $$2 } \
	     /^\*D_NET/ && !done { skip = 1; print "views-fault: $(VIEW_NAME)_fast.spef without net " names[$$2] } \
	     !skip { print > "$(VIEW_FAULT_DIR)/$(VIEW_NAME)_fast.spef" } \
	     skip && /^\*END/ { skip = 0; done = 1 }' $(VIEW_DIR)/$(VIEW_NAME)_fast.spef
	@status=0; \
	$(call view_readback,$(VIEW_FAULT_DIR)); \
	grep -E '^(FAIL|read_views:|read_gds:)' $(VIEW_FAULT_DIR)/readback.log || true; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL spef_fast' $(VIEW_FAULT_DIR)/readback.log; then \
	    echo "the readback did not fail its spef_fast item on the broken SPEF"; exit 1; fi; \
	echo "the readback fails on the broken SPEF as it must"

# ------------------------------------------------------------------
# Models against the routed block
# ------------------------------------------------------------------

# Each timing model is timed in a one-instance top and compared, port
# by port, with the routed netlist and its SPEF timed flat, at the slow
# and the fast corner in both modes, one session each (flow/
# compare_views.tcl). flow/compare_views.py takes each figure's
# tolerance from the model's tables and fails on any figure over it.
COMPARE_DIR    = $(VIEW_DIR)/compare
COMPARE_PAIRS  = slow_func fast_func slow_shift fast_shift
COMPARE_COMMON = flow/compare_views.tcl flow/route_setup.tcl flow/outline.tcl $(FLOW_SDC) $(DESIGN_JSON)

model_of = $(VIEW_DIR)/$(VIEW_NAME)_$(1)$(if $(filter shift,$(2)),_shift).lib

# One session: $(1) step, $(2) corner, $(3) mode, $(4) output, $(5) model
define compare_session
	@mkdir -p $(COMPARE_DIR)/logs
	@COMPARE_STEP=$(1) COMPARE_CORNER=$(2) COMPARE_MODE=$(3) COMPARE_OUT=$(4) \
	    COMPARE_MODEL=$(5) COMPARE_TOP=$(COMPARE_DIR)/top.v VIEW_DIR=$(VIEW_DIR) STAGE_THREADS=$(VIEW_THREADS) \
	    $(PNR) -no_splash -threads $(VIEW_THREADS) -exit flow/compare_views.tcl \
	    > $(dir $(4))logs/$(basename $(notdir $(4))).log 2>&1 \
	    || { tail -n 20 $(dir $(4))logs/$(basename $(notdir $(4))).log; rm -f $(4); exit 1; }
endef

$(COMPARE_DIR)/top.v: $(VIEW_DIR)/$(VIEW_NAME).v flow/compare_views.py
	@mkdir -p $(COMPARE_DIR)
	$(PYTHON) flow/compare_views.py top --netlist $(VIEW_DIR)/$(VIEW_NAME).v --out $@

define compare_rules
$(COMPARE_DIR)/flat_$(1)_$(2).txt: $(VIEW_DIR)/$(VIEW_NAME).v $(VIEW_DIR)/$(VIEW_NAME)_$(1).spef $(COMPARE_COMMON)
	$$(call compare_session,flat,$(1),$(2),$$@,)

$(COMPARE_DIR)/model_$(1)_$(2).txt: $(call model_of,$(1),$(2)) $(COMPARE_DIR)/top.v $(COMPARE_COMMON)
	$$(call compare_session,model,$(1),$(2),$$@,$(call model_of,$(1),$(2)))
endef
$(foreach pair,$(COMPARE_PAIRS),$(eval $(call compare_rules,$(word 1,$(subst _, ,$(pair))),$(word 2,$(subst _, ,$(pair))))))

COMPARE_SPECS = $(foreach pair,$(COMPARE_PAIRS),$(strip \
    $(word 1,$(subst _, ,$(pair))):$(word 2,$(subst _, ,$(pair))):$(COMPARE_DIR)/flat_$(pair).txt:$(COMPARE_DIR)/model_$(pair).txt:$(call model_of,$(word 1,$(subst _, ,$(pair))),$(word 2,$(subst _, ,$(pair))))))

# Unit tests of the comparison's tables, tolerances and faulted copies
compare-test:
	$(PYTHON) -m unittest discover -s flow -p 'test_compare_views.py'

$(VIEW_DIR)/compare.txt: $(foreach pair,$(COMPARE_PAIRS),$(COMPARE_DIR)/flat_$(pair).txt $(COMPARE_DIR)/model_$(pair).txt) \
                         flow/compare_views.py flow/test_compare_views.py
	@$(MAKE) --no-print-directory compare-test
	@echo "views compare"
	@$(PYTHON) flow/compare_views.py check --out $(COMPARE_DIR)/figures.txt $(COMPARE_SPECS) > $(COMPARE_DIR)/summary.txt \
	    || { cat $(COMPARE_DIR)/summary.txt; rm -f $@; exit 1; }
	@cat $(COMPARE_DIR)/summary.txt
	@cp $(COMPARE_DIR)/summary.txt $@

# The comparison must fail on a copy of the fast view in mode func with
# two arcs moved at every table entry, the hold arc at lm_data[0] by
# +20 ps and the earliest clock-to-output arc at fh_data[0] by -20 ps,
# over the tolerance and on those two figures alone.
COMPARE_FAULT_DIR = $(VIEW_DIR)/compare-fault

$(VIEW_DIR)/compare-fault.txt: $(COMPARE_DIR)/flat_fast_func.txt $(VIEW_DIR)/$(VIEW_NAME)_fast.lib $(COMPARE_DIR)/top.v \
                               $(COMPARE_COMMON) flow/compare_views.py
	@rm -rf $(COMPARE_FAULT_DIR) $@
	@mkdir -p $(COMPARE_FAULT_DIR)/logs
	@echo "views compare fault"
	@$(PYTHON) flow/compare_views.py shift-arc --lib $(VIEW_DIR)/$(VIEW_NAME)_fast.lib --pin 'lm_data[0]' \
	    --timing-type hold_rising --add 20 --out $(COMPARE_FAULT_DIR)/hold.lib
	@$(PYTHON) flow/compare_views.py shift-arc --lib $(COMPARE_FAULT_DIR)/hold.lib --pin 'fh_data[0]' \
	    --timing-type rising_edge --early yes --add -20 --out $(COMPARE_FAULT_DIR)/$(VIEW_NAME)_fast.lib
	$(call compare_session,model,fast,func,$(COMPARE_FAULT_DIR)/model_fast_func.txt,$(COMPARE_FAULT_DIR)/$(VIEW_NAME)_fast.lib)
	@status=0; \
	$(PYTHON) flow/compare_views.py check --out $(COMPARE_FAULT_DIR)/figures.txt \
	    fast:func:$(COMPARE_DIR)/flat_fast_func.txt:$(COMPARE_FAULT_DIR)/model_fast_func.txt:$(COMPARE_FAULT_DIR)/$(VIEW_NAME)_fast.lib \
	    > $(COMPARE_FAULT_DIR)/summary.txt || status=$$?; \
	grep -E '^(FAIL|compare_views:)' $(COMPARE_FAULT_DIR)/summary.txt || true; \
	failing=$$(grep '^FAIL ' $(COMPARE_FAULT_DIR)/figures.txt | awk '{print $$4, $$5, $$NF}' | sort | tr '\n' ';'); \
	if [ $$status -ne 1 ] || [ "$$failing" != "fh_data[0] earliest tolerance;lm_data[0] hold tolerance;" ]; then \
	    echo "the comparison did not fail over tolerance on the two moved arcs alone ($$failing)"; exit 1; fi; \
	{ echo "# written by make from flow/compare_views.py: the comparison on a view with two moved arcs"; \
	  grep -E '^(FAIL|compare_views:)' $(COMPARE_FAULT_DIR)/summary.txt; } > $@; \
	echo "the comparison fails on the two moved arcs as it must"

views-compare-fault: $(VIEW_DIR)/compare-fault.txt

# ------------------------------------------------------------------
# Derates of the integration notes
# ------------------------------------------------------------------

# The notes' derate commands on this grade's slow view in a one-instance
# top, with the clock-to-output of fh_data[0] before and after them.
views-derate-level: $(VIEW_DIR)/$(VIEW_NAME)_slow.lib $(COMPARE_DIR)/top.v flow/derate_views.tcl
	@mkdir -p $(VIEW_DIR)/logs
	DERATE_STEP=timing DERATE_NAME=$(VIEW_NAME) DERATE_VIEW=$(VIEW_DIR)/$(VIEW_NAME)_slow.lib \
	DERATE_TOP=$(COMPARE_DIR)/top.v STAGE_THREADS=$(VIEW_THREADS) \
	    $(PNR) -no_splash -threads $(VIEW_THREADS) -exit flow/derate_views.tcl > $(VIEW_DIR)/logs/derate.log 2>&1 \
	    || { tail -n 20 $(VIEW_DIR)/logs/derate.log; exit 1; }
	@grep '^derate_views:' $(VIEW_DIR)/logs/derate.log

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: views views-fault views-compare-fault compare-test views-derate-level

# Every view, the readback of each, and the views against the block,
# with the comparison seen to fail on moved arcs
views: $(VIEW_DIR)/readback.txt $(VIEW_DIR)/compare.txt $(VIEW_DIR)/compare-fault.txt
