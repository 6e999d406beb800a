# ------------------------------------------------------------------
# flow.mk : floorplan and placement stages of the layout
# ------------------------------------------------------------------

# The place-and-route command $(PNR) comes from the tool include and
# takes OpenROAD's command line. The floorplan check and the picture
# read the placed DEF in OpenROAD itself.
OPENROAD ?= openroad

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

FLOW_COMMON = flow/settings.mk flow/setup.tcl flow/outline.tcl $(DESIGN_JSON)

# Each stage reads the database of the one before, so a run starts again
# at the first stage whose script or input changed.
define run_stage
	@mkdir -p $(PNR_DIR)/logs $(FLOW_REPORTS)
	@echo "stage $(2)"
	@start=$$(date +%s); \
	$(PNR) -no_splash -threads $(FLOW_THREADS) -exit flow/$(1).tcl > $(PNR_DIR)/logs/$(2).log 2>&1 \
	    || { tail -n 40 $(PNR_DIR)/logs/$(2).log; exit 1; }; \
	echo "stage $(2) took $$(( $$(date +%s) - start )) s"
endef

# The stamp of a stage follows the content of its script, the common
# settings and the stamp of the stage before, so a stage reruns only when
# one of these changed, whatever the file dates.

$(PNR_DIR)/stamps/1_floorplan.sha: FORCE $(FLOW_NETLIST)
	$(call content_stamp,flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST) $(FLOW_SDC))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/stamps/1_floorplan.sha
	$(call run_stage,floorplan,1_floorplan)

$(PNR_DIR)/stamps/2_macros.sha: FORCE $(PNR_DIR)/stamps/1_floorplan.sha
	$(call content_stamp,flow/macros.tcl $(FLOW_COMMON) $(PNR_DIR)/stamps/1_floorplan.sha)

$(PNR_DIR)/2_macros.odb: $(PNR_DIR)/stamps/2_macros.sha | $(PNR_DIR)/1_floorplan.odb
	$(call run_stage,macros,2_macros)

$(PNR_DIR)/stamps/3_pins.sha: FORCE $(PNR_DIR)/stamps/2_macros.sha
	$(call content_stamp,flow/pins.tcl $(FLOW_COMMON) $(PNR_DIR)/stamps/2_macros.sha)

$(PNR_DIR)/3_pins.odb: $(PNR_DIR)/stamps/3_pins.sha | $(PNR_DIR)/2_macros.odb
	$(call run_stage,pins,3_pins)

$(PNR_DIR)/stamps/4_pdn.sha: FORCE $(PNR_DIR)/stamps/3_pins.sha
	$(call content_stamp,flow/pdn.tcl $(FLOW_COMMON) $(PNR_DIR)/stamps/3_pins.sha)

$(PNR_DIR)/4_pdn.odb: $(PNR_DIR)/stamps/4_pdn.sha | $(PNR_DIR)/3_pins.odb
	$(call run_stage,pdn,4_pdn)

$(PNR_DIR)/stamps/5_scan_swap.sha: FORCE $(PNR_DIR)/stamps/4_pdn.sha
	$(call content_stamp,flow/scan_swap.tcl $(FLOW_COMMON) $(PNR_DIR)/stamps/4_pdn.sha)

$(PNR_DIR)/5_scan_swap.odb: $(PNR_DIR)/stamps/5_scan_swap.sha | $(PNR_DIR)/4_pdn.odb
	$(call run_stage,scan_swap,5_scan_swap)

# A placement seed other than the flow's own, for builds that measure the
# spread over seeds, goes into the stamp with the files.
$(PNR_DIR)/stamps/6_global_place.sha: FORCE $(PNR_DIR)/stamps/5_scan_swap.sha
	@mkdir -p $(dir $@)
	@{ sha256sum flow/global_place.tcl $(FLOW_COMMON) $(wildcard $(ROUTE_HOOKS)/global_place.tcl) \
	      $(PNR_DIR)/stamps/5_scan_swap.sha; echo "seed $(PLACE_SEED)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_DIR)/6_global_place.odb: $(PNR_DIR)/stamps/6_global_place.sha | $(PNR_DIR)/5_scan_swap.odb
	$(call run_stage,global_place,6_global_place)

$(PNR_DIR)/stamps/6_spares.sha: FORCE $(PNR_DIR)/stamps/6_global_place.sha
	$(call content_stamp,flow/spares.tcl $(FLOW_COMMON) $(PNR_DIR)/stamps/6_global_place.sha)

$(PNR_DIR)/6_spares.odb: $(PNR_DIR)/stamps/6_spares.sha | $(PNR_DIR)/6_global_place.odb
	$(call run_stage,spares,6_spares)

$(PNR_DIR)/stamps/7_scan_stitch.sha: FORCE $(PNR_DIR)/stamps/6_spares.sha
	$(call content_stamp,flow/scan_stitch.tcl $(FLOW_COMMON) $(PNR_DIR)/stamps/6_spares.sha)

$(PNR_DIR)/7_scan_stitch.odb: $(PNR_DIR)/stamps/7_scan_stitch.sha | $(PNR_DIR)/6_spares.odb
	$(call run_stage,scan_stitch,7_scan_stitch)

$(PNR_DIR)/stamps/8_detail_place.sha: FORCE $(PNR_DIR)/stamps/7_scan_stitch.sha
	$(call content_stamp,flow/detail_place.tcl $(FLOW_COMMON) $(PNR_DIR)/stamps/7_scan_stitch.sha)

$(PNR_DIR)/8_detail_place.odb $(PNR_DIR)/placed.def $(PNR_DIR)/placed.v &: $(PNR_DIR)/stamps/8_detail_place.sha | $(PNR_DIR)/7_scan_stitch.odb
	$(call run_stage,detail_place,8_detail_place)

$(PNR_DIR)/stamps/9_report_place.sha: FORCE $(PNR_DIR)/stamps/8_detail_place.sha
	$(call content_stamp,flow/report_place.tcl flow/channels.tcl $(FLOW_COMMON) $(PNR_DIR)/stamps/8_detail_place.sha)

$(FLOW_REPORTS)/place_timing.rpt: $(PNR_DIR)/stamps/9_report_place.sha | $(PNR_DIR)/8_detail_place.odb
	$(call run_stage,report_place,9_report_place)

# ------------------------------------------------------------------
# Checks and picture
# ------------------------------------------------------------------

# Growth of the standard cells after placement (tree, repair, hold and
# ECO cells), which the floorplan check adds to the placed cells before
# it holds them to 54.00% of the L. Each grade's area table over three
# placement seeds gave 86.9 to 133.3 um2 at 904 ps and 108.0 to
# 125.1 um2 at 813.8 ps (run seeds-02), rounded up here.
FLOOR_GROWTH_UM2_fhtx      = 135
FLOOR_GROWTH_UM2_fhtx_1229 = 130
export FLOOR_GROWTH_UM2 = $(FLOOR_GROWTH_UM2_$(LEVEL))
export CHECK_LEVEL      = $(LEVEL)

# The floorplan check on a DEF: the placed one in CI, the final one at
# sign-off, where it also sees the wires, fill and supply shapes.
define floorplan_check
	@status=0; \
	CHECK_DEF=$(1) CHECK_ROUTED=$(3) CHECK_DECAP_CELLS=$(DECAP_PLACED) \
	    $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl \
	    > $(PNR_DIR)/logs/$(2).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|check_floorplan:)' $(PNR_DIR)/logs/$(2).log || true; \
	if ! grep -q '^check_floorplan:' $(PNR_DIR)/logs/$(2).log; then \
	    tail -n 20 $(PNR_DIR)/logs/$(2).log; exit 1; fi; \
	python3 scripts/pending.py floorplan $(PNR_DIR)/logs/$(2).log signoff/pending
endef

# Decap cells that the decap stage placed, which the final layout must
# still hold.
DECAP_PLACED = $$(awk '$$1 == "decap_cells" { print $$2 }' $(FLOW_REPORTS)/11_decap.txt 2> /dev/null)

check-floorplan: $(PNR_DIR)/placed.def flow/check_floorplan.tcl flow/outline.tcl
	$(call floorplan_check,$(PNR_DIR)/placed.def,check_floorplan,0)

check-floorplan-final: $(PNR_DIR)/final.def flow/check_floorplan.tcl flow/outline.tcl
	$(call floorplan_check,$(PNR_DIR)/final.def,check_floorplan_final,1)

# The check must fail on a copy of the placed DEF in which the first
# placed component stands 5 um inside the notch from the die's
# northeast corner (DEF units of 1000 per micron).
$(PNR_DIR)/notch_fault.def: $(PNR_DIR)/placed.def
	awk '/^DIEAREA/ { for (i = 1; i <= NF; i++) if ($$i ~ /^[0-9]+$$/) { \
	         if (n++ % 2) { if ($$i > top) top = $$i } else { if ($$i > right) right = $$i } } } \
	     !moved && /^ +- .*\+ PLACED \( / { \
	         sub(/\+ PLACED \( -?[0-9]+ -?[0-9]+ \)/, "+ PLACED ( " right - 5000 " " top - 5000 " )"); moved = 1 } \
	     { print }' $< > $@

# The pin of lm_data[0] moves up the west edge to the die's north-west
# corner, beside the weight macros and off the free stretch.
$(PNR_DIR)/pin_fault.def: $(PNR_DIR)/placed.def
	awk '/^DIEAREA/ { for (i = 1; i <= NF; i++) if ($$i ~ /^[0-9]+$$/ && n++ % 2) { if ($$i > top) top = $$i } } \
	     /^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
	     pins && /^ *- lm_data\[0\] / { pin = 1 } \
	     pin && /\+ (PLACED|FIXED) \( / { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( 50 " top - 5000 " )"); pin = 0; moved = 1 } \
	     { print } END { if (!moved) exit 1 }' $< > $@ || { rm -f $@; exit 1; }

# The die grows by one row (0.27 um) at the north, off release 1.7's
# outline.
$(PNR_DIR)/outline_fault.def: $(PNR_DIR)/placed.def
	awk '/^DIEAREA/ { for (i = 1; i <= NF; i++) if ($$i ~ /^[0-9]+$$/ && n++ % 2) { if ($$i > top) top = $$i } \
	         n = 0; for (i = 1; i <= NF; i++) if ($$i ~ /^[0-9]+$$/ && n++ % 2 && $$i == top) { $$i = top + 270; grown = 1 } } \
	     { print } END { if (!grown) exit 1 }' $< > $@ || { rm -f $@; exit 1; }

# Every scan flop becomes an x4 (1.674 um wide against 1.35 um at x1),
# about 360 um2 or 1.4% of the L more, in place.
$(PNR_DIR)/util_fault_%.def: $(PNR_DIR)/%.def
	awk '/^ +- [^ ]+ SDFHx[123]_ASAP7_75t_(R|L|SL) / { sub(/ SDFHx[123]_ASAP7_75t_/, " SDFHx4_ASAP7_75t_"); grown++ } \
	     { print } END { if (!grown) exit 1 }' $< > $@ || { rm -f $@; exit 1; }

$(PNR_DIR)/decap_fault.def: $(PNR_DIR)/final.def flow/decap_fault.tcl
	CHECK_DEF=$< FAULT_DEF=$@ $(OPENROAD) -no_splash -exit flow/decap_fault.tcl \
	    > $(PNR_DIR)/logs/decap_fault.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/decap_fault.log; rm -f $@; exit 1; }

$(PNR_DIR)/supply_fault.def: $(PNR_DIR)/placed.def flow/supply_fault.tcl
	CHECK_DEF=$< FAULT_DEF=$@ $(OPENROAD) -no_splash -exit flow/supply_fault.tcl \
	    > $(PNR_DIR)/logs/supply_fault.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/supply_fault.log; rm -f $@; exit 1; }

# $(1) faulty DEF, $(2) item that must fail, $(3) what was planted
define floorplan_fault
	@status=0; \
	CHECK_DEF=$(1) CHECK_ROUTED=0 $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl \
	    > $(1:.def=.log) 2>&1 || status=$$?; \
	grep -E '^FAIL' $(1:.def=.log) || true; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL $(2)' $(1:.def=.log); then \
	    echo "check-floorplan did not fail on $(3)"; exit 1; fi; \
	echo "check-floorplan fails on $(3) as it must"
endef

check-floorplan-fault: $(PNR_DIR)/notch_fault.def $(PNR_DIR)/pin_fault.def $(PNR_DIR)/supply_fault.def \
                       $(PNR_DIR)/outline_fault.def $(PNR_DIR)/util_fault_placed.def flow/check_floorplan.tcl flow/outline.tcl
	$(call floorplan_fault,$(PNR_DIR)/notch_fault.def,notch,a cell in the notch)
	$(call floorplan_fault,$(PNR_DIR)/pin_fault.def,pins,a pin off its edge)
	$(call floorplan_fault,$(PNR_DIR)/supply_fault.def,supplies,mirrored SRAMs without supply vias)
	$(call floorplan_fault,$(PNR_DIR)/outline_fault.def,outline,a die one row taller than release 1.7's)
	$(call floorplan_fault,$(PNR_DIR)/util_fault_placed.def,utilization_placed_$(LEVEL),every scan flop at x4)

# On the final layout, utilization must fail with every scan flop at x4.
check-floorplan-util-fault: $(PNR_DIR)/util_fault_final.def flow/check_floorplan.tcl flow/outline.tcl
	@status=0; \
	CHECK_DEF=$< CHECK_ROUTED=1 CHECK_DECAP_CELLS=$(DECAP_PLACED) \
	    $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl > $(<:.def=.log) 2>&1 || status=$$?; \
	grep -E '^FAIL' $(<:.def=.log) || true; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL utilization_routed_$(LEVEL) ' $(<:.def=.log); then \
	    echo "check-floorplan did not fail on a final layout with every scan flop at x4"; exit 1; fi; \
	echo "check-floorplan fails on a final layout with every scan flop at x4 as it must"

# On the final layout, the decap count must fail once every decap cell
# is gone, as remove_fillers would leave it.
check-floorplan-decap-fault: $(PNR_DIR)/decap_fault.def flow/check_floorplan.tcl flow/outline.tcl
	@status=0; \
	CHECK_DEF=$< CHECK_ROUTED=1 CHECK_DECAP_CELLS=$(DECAP_PLACED) \
	    $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl > $(<:.def=.log) 2>&1 || status=$$?; \
	grep -E '^FAIL' $(<:.def=.log) || true; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL decap ' $(<:.def=.log); then \
	    echo "check-floorplan did not fail on a final layout without decap"; exit 1; fi; \
	echo "check-floorplan fails on a final layout without decap as it must"

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------

# The spare groups of the plan that the spare stage wrote, on the placed
# layout in CI and on the final one at sign-off.
SPARE_CHECK = $(PYTHON) scripts/check_spares.py --plan $(FLOW_REPORTS)/spares.txt --platform $(PLATFORM_DIR) \
    --pitch $(SPARE_PITCH_UM) --origin $(FLOOR_CORE_MARGIN_UM) --reach $(SPARE_REACH_UM) \
    --min-span $(SPARE_MIN_SPAN_UM) --lane $(SPARE_CHANNEL_LANE_UM)
SPARE_FAULT_GROUP         ?= spare_3_1
SPARE_CHANNEL_FAULT_GROUP ?= spare_ch1_0

check-spares: $(PNR_DIR)/placed.def $(PNR_DIR)/placed.v scripts/check_spares.py
	$(SPARE_CHECK) --def $(PNR_DIR)/placed.def --netlist $(PNR_DIR)/placed.v | tee $(FLOW_REPORTS)/spares_placed.txt

check-spares-final: $(PNR_DIR)/final.def $(PNR_DIR)/final.v scripts/check_spares.py
	$(SPARE_CHECK) --def $(PNR_DIR)/final.def --netlist $(PNR_DIR)/final.v | tee $(FLOW_REPORTS)/spares_final.txt

# The check must fail on a copy of the placed layout without one group,
# its flops taken out of their chain: a grid group, and the southmost
# group of the middle weight channel, among the densest channel cells,
# where the groups beside it overlap least.
# $(1) group, $(2) folder
define spare_fault
	@mkdir -p $(2)
	CHECK_DEF=$(PNR_DIR)/placed.def SPARE_FAULT_GROUP=$(1) \
	FAULT_DEF=$(2)/placed.def FAULT_NETLIST=$(2)/placed.v \
	    $(OPENROAD) -no_splash -exit flow/spare_fault.tcl > $(2)/fault.log 2>&1 \
	    || { tail -n 20 $(2)/fault.log; exit 1; }
	@status=0; \
	$(SPARE_CHECK) --def $(2)/placed.def --netlist $(2)/placed.v > $(2)/check.log || status=$$?; \
	grep -E '^FAIL' $(2)/check.log || true; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL groups .*missing $(1)_' $(2)/check.log \
	   || ! grep -q '^FAIL reach_' $(2)/check.log; then \
	    echo "check-spares did not fail on the layout without $(1)"; exit 1; fi; \
	echo "check-spares fails on the layout without $(1) as it must"
endef

check-spares-fault: $(PNR_DIR)/placed.def flow/spare_fault.tcl scripts/check_spares.py
	$(call spare_fault,$(SPARE_FAULT_GROUP),$(PNR_DIR)/spare-fault)

check-spares-channel-fault: $(PNR_DIR)/placed.def flow/spare_fault.tcl scripts/check_spares.py
	$(call spare_fault,$(SPARE_CHANNEL_FAULT_GROUP),$(PNR_DIR)/spare-channel-fault)

# It must also fail where a functional flop stands between a group's two
# flops in their chain, so that the first flop's free state reaches a
# functional flop's scan input.
check-spares-chain-fault: $(PNR_DIR)/placed.def flow/spare_chain_fault.tcl scripts/check_spares.py
	@mkdir -p $(PNR_DIR)/spare-chain-fault
	CHECK_DEF=$(PNR_DIR)/placed.def SPARE_FAULT_GROUP=$(SPARE_FAULT_GROUP) \
	FAULT_DEF=$(PNR_DIR)/spare-chain-fault/placed.def FAULT_NETLIST=$(PNR_DIR)/spare-chain-fault/placed.v \
	    $(OPENROAD) -no_splash -exit flow/spare_chain_fault.tcl > $(PNR_DIR)/spare-chain-fault/fault.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/spare-chain-fault/fault.log; exit 1; }
	@grep -h '^spare_chain_fault:' $(PNR_DIR)/spare-chain-fault/fault.log
	@status=0; \
	$(SPARE_CHECK) --def $(PNR_DIR)/spare-chain-fault/placed.def --netlist $(PNR_DIR)/spare-chain-fault/placed.v \
	    > $(PNR_DIR)/spare-chain-fault/check.log || status=$$?; \
	grep -E '^FAIL' $(PNR_DIR)/spare-chain-fault/check.log || true; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL unused .*$(SPARE_FAULT_GROUP)_flop_0/QN to ' $(PNR_DIR)/spare-chain-fault/check.log; then \
	    echo "check-spares did not fail with a flop stitched inside $(SPARE_FAULT_GROUP)"; exit 1; fi; \
	echo "check-spares fails with a flop stitched inside $(SPARE_FAULT_GROUP) as it must"

$(PNR_DIR)/placed.png: $(PNR_DIR)/placed.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_UM_PER_PIXEL=0.25 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/logs/picture.log; exit 1; }

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: floorplan place check-floorplan check-floorplan-final check-floorplan-fault picture \
        check-floorplan-decap-fault check-floorplan-util-fault check-spares check-spares-final check-spares-fault \
        check-spares-channel-fault check-spares-chain-fault

floorplan: $(PNR_DIR)/4_pdn.odb

place: $(PNR_DIR)/8_detail_place.odb $(FLOW_REPORTS)/place_timing.rpt

# The routed picture shows the upper signal layers beside the M9 straps.
$(PNR_DIR)/final.png: $(PNR_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_UM_PER_PIXEL=0.25 PICTURE_LAYERS="M6 M7 M9" \
	QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/picture_final.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/logs/picture_final.log; exit 1; }

picture: $(PNR_DIR)/placed.png $(PNR_DIR)/final.png
