# ------------------------------------------------------------------
# route.mk : clock tree, routing, recovery and GDS stages
# ------------------------------------------------------------------

# Included by the Makefile after flow.mk. It uses the PNR_DIR, settings
# and exports of flow.mk and the content stamps of the Makefile.

# ------------------------------------------------------------------
# Common settings
# ------------------------------------------------------------------

ROUTE_THREADS ?= 8
GDS_PYTHON    ?= $(or $(PYTHON_EXE),python3)

# Hooks of the router's own options. Empty, the stages use OpenROAD's
# commands alone.
export ROUTE_HOOKS ?= tools/hooks

ROUTE_COMMON = flow/settings.mk flow/route_setup.tcl $(FLOW_SDC) $(DESIGN_JSON) \
               $(wildcard $(ROUTE_HOOKS)/*.tcl)

# Like run_stage, with the thread count of the stage passed to the
# script as STAGE_THREADS so that set_thread_count pins it too.
define route_stage
	@mkdir -p $(PNR_DIR)/logs $(FLOW_REPORTS)
	@echo "stage $(2)"
	@start=$$(date +%s); \
	STAGE_THREADS=$(3) $(PNR) -no_splash -threads $(3) -exit flow/$(1).tcl > $(PNR_DIR)/logs/$(2).log 2>&1 \
	    || { tail -n 40 $(PNR_DIR)/logs/$(2).log; rm -f $(PNR_DIR)/$(2).odb; exit 1; }; \
	echo "stage $(2) took $$(( $$(date +%s) - start )) s"
endef

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

# As in the placement stages, a stamp follows the content of the
# script, the common files and the stamp of the stage before, and the
# database is rebuilt when its stamp changes.

$(PNR_DIR)/stamps/9_cts.sha: FORCE $(PNR_DIR)/stamps/8_detail_place.sha
	$(call content_stamp,flow/cts.tcl $(ROUTE_COMMON) $(PNR_DIR)/stamps/8_detail_place.sha)

$(PNR_DIR)/9_cts.odb: $(PNR_DIR)/stamps/9_cts.sha | $(PNR_DIR)/8_detail_place.odb
	$(call route_stage,cts,9_cts,$(FLOW_THREADS))

$(PNR_DIR)/stamps/10_repair.sha: FORCE $(PNR_DIR)/stamps/9_cts.sha
	$(call content_stamp,flow/repair_timing.tcl $(ROUTE_COMMON) $(PNR_DIR)/stamps/9_cts.sha)

$(PNR_DIR)/10_repair.odb: $(PNR_DIR)/stamps/10_repair.sha | $(PNR_DIR)/9_cts.odb
	$(call route_stage,repair_timing,10_repair,$(FLOW_THREADS))

$(PNR_DIR)/stamps/11_groute.sha: FORCE $(PNR_DIR)/stamps/10_repair.sha
	$(call content_stamp,flow/global_route.tcl flow/channels.tcl $(ROUTE_COMMON) $(PNR_DIR)/stamps/10_repair.sha)

$(PNR_DIR)/11_groute.odb: $(PNR_DIR)/stamps/11_groute.sha | $(PNR_DIR)/10_repair.odb
	$(call route_stage,global_route,11_groute,$(ROUTE_THREADS))

$(PNR_DIR)/stamps/11_decap.sha: FORCE $(PNR_DIR)/stamps/11_groute.sha
	$(call content_stamp,flow/decap.tcl $(ROUTE_COMMON) $(PNR_DIR)/stamps/11_groute.sha)

$(PNR_DIR)/11_decap.odb: $(PNR_DIR)/stamps/11_decap.sha | $(PNR_DIR)/11_groute.odb
	$(call route_stage,decap,11_decap,$(FLOW_THREADS))

$(PNR_DIR)/stamps/12_droute.sha: FORCE $(PNR_DIR)/stamps/11_decap.sha
	$(call content_stamp,flow/detail_route.tcl $(ROUTE_COMMON) $(PNR_DIR)/stamps/11_decap.sha)

$(PNR_DIR)/12_droute.odb: $(PNR_DIR)/stamps/12_droute.sha | $(PNR_DIR)/11_decap.odb
	$(call route_stage,detail_route,12_droute,$(ROUTE_THREADS))

$(PNR_DIR)/stamps/13_fill.sha: FORCE $(PNR_DIR)/stamps/12_droute.sha
	$(call content_stamp,flow/fill.tcl $(ROUTE_COMMON) $(PNR_DIR)/stamps/12_droute.sha)

$(PNR_DIR)/13_fill.odb: $(PNR_DIR)/stamps/13_fill.sha | $(PNR_DIR)/12_droute.odb
	$(call route_stage,fill,13_fill,$(ROUTE_THREADS))

$(PNR_DIR)/stamps/14_eco.sha: FORCE $(PNR_DIR)/stamps/13_fill.sha
	$(call content_stamp,flow/eco.tcl $(ROUTE_COMMON) $(PNR_DIR)/stamps/13_fill.sha)

$(PNR_DIR)/14_eco.odb: $(PNR_DIR)/stamps/14_eco.sha | $(PNR_DIR)/13_fill.odb
	$(call route_stage,eco,14_eco,$(ROUTE_THREADS))

$(PNR_DIR)/stamps/15_vt_recover.sha: FORCE $(PNR_DIR)/stamps/14_eco.sha
	$(call content_stamp,flow/vt_recover.tcl $(ROUTE_COMMON) $(PNR_DIR)/stamps/14_eco.sha)

$(PNR_DIR)/15_vt_recover.odb: $(PNR_DIR)/stamps/15_vt_recover.sha | $(PNR_DIR)/14_eco.odb
	$(call route_stage,vt_recover,15_vt_recover,$(FLOW_THREADS))

$(PNR_DIR)/stamps/16_final.sha: FORCE $(PNR_DIR)/stamps/15_vt_recover.sha
	$(call content_stamp,flow/final.tcl $(ROUTE_COMMON) $(PNR_DIR)/stamps/15_vt_recover.sha)

$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.spef &: $(PNR_DIR)/stamps/16_final.sha | $(PNR_DIR)/15_vt_recover.odb
	$(call route_stage,final,16_final,$(FLOW_THREADS))

$(PNR_DIR)/stamps/17_gds.sha: FORCE $(PNR_DIR)/stamps/16_final.sha
	$(call content_stamp,flow/gds.py flow/route.mk $(PNR_DIR)/stamps/16_final.sha)

$(PNR_DIR)/final.gds: $(PNR_DIR)/stamps/17_gds.sha | $(PNR_DIR)/final.def
	@echo "stage 17_gds"
	@start=$$(date +%s); \
	$(GDS_PYTHON) flow/gds.py --platform $(PLATFORM_DIR) --def $(PNR_DIR)/final.def --out $@ \
	    > $(PNR_DIR)/logs/17_gds.log 2>&1 || { tail -n 40 $(PNR_DIR)/logs/17_gds.log; exit 1; }; \
	echo "stage 17_gds took $$(( $$(date +%s) - start )) s"

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

# Each prints PASS or FAIL lines and a summary, keeps its table in
# reports/ and fails the target on any FAIL. CHECK_STAGE names the
# database.
define route_check
	@mkdir -p $(PNR_DIR)/logs $(FLOW_REPORTS)
	@status=0; \
	CHECK_STAGE=$(2) STAGE_THREADS=$(FLOW_THREADS) $(PNR) -no_splash -threads $(FLOW_THREADS) \
	    -exit flow/$(1).tcl > $(PNR_DIR)/logs/$(1)_$(2).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|$(1):)' $(PNR_DIR)/logs/$(1)_$(2).log || tail -n 20 $(PNR_DIR)/logs/$(1)_$(2).log; \
	if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
endef

# Vt mix and leakage at TT, before and after recovery. The limits bind
# the recovered database only.
$(FLOW_REPORTS)/vt_14_eco.txt: export CHECK_VT_LIMITS = 0
$(FLOW_REPORTS)/vt_14_eco.txt: flow/check_vt.tcl $(ROUTE_COMMON) $(PNR_DIR)/14_eco.odb
	$(call route_check,check_vt,14_eco)

$(FLOW_REPORTS)/vt_15_vt_recover.txt: export CHECK_VT_LIMITS = 1
$(FLOW_REPORTS)/vt_15_vt_recover.txt: flow/check_vt.tcl $(ROUTE_COMMON) $(PNR_DIR)/15_vt_recover.odb
	$(call route_check,check_vt,15_vt_recover)

# Insertion delay and skew over every register and SRAM clock pin.
$(FLOW_REPORTS)/clock_15_vt_recover.txt: flow/check_clock.tcl $(ROUTE_COMMON) $(PNR_DIR)/15_vt_recover.odb
	$(call route_check,check_clock,15_vt_recover)

# Each check must fail on a copy of the layout with a planted fault: every
# RVT cell made SLVT, or one SRAM clocked straight from the port.
define route_check_fault
	@mkdir -p $(PNR_DIR)/logs
	STAGE_THREADS=$(FLOW_THREADS) $(PNR) -no_splash -threads $(FLOW_THREADS) \
	    -exit flow/$(2).tcl > $(PNR_DIR)/logs/$(2).log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/logs/$(2).log; exit 1; }
	@status=0; \
	CHECK_STAGE=$(2) STAGE_THREADS=$(FLOW_THREADS) $(PNR) -no_splash -threads $(FLOW_THREADS) \
	    -exit flow/$(1).tcl > $(PNR_DIR)/logs/$(1)_$(2).log 2>&1 || status=$$?; \
	grep -E '^FAIL' $(PNR_DIR)/logs/$(1)_$(2).log || true; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL $(3)' $(PNR_DIR)/logs/$(1)_$(2).log; then \
	    echo "$(1) did not fail its $(3) item on $(2)"; exit 1; fi; \
	echo "$(1) fails on $(2) as it must"
endef

# Clock tree after the builder and on the final netlist. The final
# network's power comes from the sign-off run.
$(FLOW_REPORTS)/tree_%.txt: flow/tree_report.tcl $(ROUTE_COMMON) $(PNR_DIR)/%.odb
	$(call route_check,tree_report,$*)

TREE_POWER_REPORT ?= $(BUILD)/signoff/report.json

tree-report: $(FLOW_REPORTS)/tree_9_cts.txt $(FLOW_REPORTS)/tree_15_vt_recover.txt
	@test -f $(TREE_POWER_REPORT) || { echo "tree-report: no sign-off report $(TREE_POWER_REPORT)"; exit 1; }
	$(PYTHON) -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	    print("clock network at TT (sign-off): %.3f mW of %.3f mW in standard cells" \
	          % (figures["clock_power_mw"], figures["power_mw"] - figures["macro_power_mw"]))' \
	    $(TREE_POWER_REPORT) | tee $(FLOW_REPORTS)/tree_power.txt

check-vt-fault: export CHECK_VT_LIMITS = 1
check-vt-fault: $(PNR_DIR)/15_vt_recover.odb flow/vt_fault.tcl flow/check_vt.tcl
	$(call route_check_fault,check_vt,vt_fault,slvt)

check-clock-fault: $(PNR_DIR)/9_cts.odb flow/clock_fault.tcl flow/check_clock.tcl
	$(call route_check_fault,check_clock,clock_fault,srams)

# ------------------------------------------------------------------
# Area table
# ------------------------------------------------------------------

# Standard-cell area and count after every stage, by kind, with the Vt
# mix: one instance list a stage database, then the table of them all.
AREA_STAGES = 1_floorplan 4_pdn 5_scan_swap 6_global_place 6_spares 7_scan_stitch 8_detail_place \
              9_cts 10_repair 11_groute 12_droute 14_eco 15_vt_recover

$(PNR_DIR)/area/%.txt: $(PNR_DIR)/%.odb flow/area_dump.tcl flow/outline.tcl
	@mkdir -p $(PNR_DIR)/area $(PNR_DIR)/logs
	AREA_STAGE=$* AREA_OUT=$@ $(PNR) -no_splash -threads 1 -exit flow/area_dump.tcl \
	    > $(PNR_DIR)/logs/area_$*.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/area_$*.log; rm -f $@; exit 1; }

$(FLOW_REPORTS)/area_table.txt: $(addprefix $(PNR_DIR)/area/,$(addsuffix .txt,$(AREA_STAGES))) scripts/area_table.py
	$(PYTHON) scripts/area_table.py --dumps $(PNR_DIR)/area --reports $(FLOW_REPORTS) \
	    --stages "$(AREA_STAGES)" --title "level $(LEVEL), $(CLOCK_PERIOD_PS) ps" --out $@

area-table: $(FLOW_REPORTS)/area_table.txt

# The table must fail where the cells of the last stage no longer match
# the count that the stage reported: one cell line left out of a copy.
area-table-fault: $(FLOW_REPORTS)/area_table.txt
	@rm -rf $(PNR_DIR)/area-fault && cp -r $(PNR_DIR)/area $(PNR_DIR)/area-fault
	@last=$(lastword $(AREA_STAGES)); \
	awk '!/^#/ && !dropped && $$2 !~ /^(TAPCELL|FILLER|DECAP|fakeram)/ { dropped = 1; next } { print }' \
	    $(PNR_DIR)/area/$$last.txt > $(PNR_DIR)/area-fault/$$last.txt
	@status=0; \
	$(PYTHON) scripts/area_table.py --dumps $(PNR_DIR)/area-fault --reports $(FLOW_REPORTS) \
	    --stages "$(AREA_STAGES)" --title fault --out $(PNR_DIR)/area-fault/table.txt \
	    > $(PNR_DIR)/area-fault/check.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'cells in the dump, the stage reported' $(PNR_DIR)/area-fault/check.log; then \
	    echo "area-table did not fail on a dump without one cell"; exit 1; fi; \
	grep 'cells in the dump' $(PNR_DIR)/area-fault/check.log; \
	echo "area-table fails on a dump without one cell as it must"

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: cts eco final gds route check-vt check-clock check-vt-fault check-clock-fault tree-report area-table area-table-fault

cts: $(PNR_DIR)/10_repair.odb

eco: $(PNR_DIR)/14_eco.odb

final: $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.spef

gds: $(PNR_DIR)/final.gds

# Everything that sign-off reads from the layout.
route: final gds

check-vt: $(FLOW_REPORTS)/vt_14_eco.txt $(FLOW_REPORTS)/vt_15_vt_recover.txt

check-clock: $(FLOW_REPORTS)/clock_15_vt_recover.txt
