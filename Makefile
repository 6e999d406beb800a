# ------------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of the fhtx block
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON      ?= python3
THREADS     ?= 4
FLOW_HOME   ?= /opt/orfs/flow
PDK_ROOT    ?= /opt/pdk
export THREADS FLOW_HOME PDK_ROOT

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

# Each speed grade is a level with its own design file, sign-off
# configuration and build folder. The 904 ps grade keeps the folders of
# its first release, and the 1228.8 MHz grade builds below it.
LEVELS := fhtx fhtx_1229
LEVEL  ?= fhtx

DESIGN_fhtx      := design.json
BUILD_fhtx       := build
DESIGN_fhtx_1229 := designs/fhtx_1229.json
BUILD_fhtx_1229  := build/fhtx_1229

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is $(LEVEL), expected one of: $(LEVELS))
endif
DESIGN_JSON := $(DESIGN_$(LEVEL))
BUILD       := $(BUILD_$(LEVEL))

SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SYNTH_DIR      := $(BUILD)/synth
PNR_DIR        := $(BUILD)/pnr
CHECKS_DIR     := $(BUILD)/checks
EQUIV_DIR      := $(BUILD)/equiv
VIEW_DIR       := $(BUILD)/views
VIEW_NAME      := $(LEVEL)
FLOW_NETLIST   := $(SYNTH_DIR)/fhtx.v

# The SDC takes the functional period of the level's design file, in ps.
export CLOCK_PERIOD_PS := $(shell $(PYTHON) -c 'import json, sys; \
    print("%g" % (json.load(open(sys.argv[1]))["clocks"][0]["period_ns"] * 1000))' $(DESIGN_JSON))
export FLOW_NETLIST VIEW_NAME

RTL_FILES   := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
TB_FILES    := tb/fhtx_tb.sv $(wildcard tb/models/*.v)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the digest of its inputs changes, so a stage
# reruns on a change of content and not of file dates.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(BUILD)/stamps/rtl.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(DESIGN_JSON))

# ------------------------------------------------------------------------------
# Tools and flow
# ------------------------------------------------------------------------------

include tools/tools.mk
include tools/checks.mk
include flow/settings.mk
include flow/flow.mk
include flow/route.mk
include flow/views.mk
include flow/picture.mk
include flow/power.mk
include flow/release.mk

# ------------------------------------------------------------------------------
# Model and test cases
# ------------------------------------------------------------------------------

.PHONY: model-test cases cases-check
model-test:
	$(PYTHON) -m unittest discover -s model -v

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	@mkdir -p $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r -q $(BUILD)/cases tests/cases

# ------------------------------------------------------------------------------
# Function checks
# ------------------------------------------------------------------------------

.PHONY: bench verify
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

verify:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-verify

# ------------------------------------------------------------------------------
# Early sign-off on the placed layout
# ------------------------------------------------------------------------------

.PHONY: early
early: $(PNR_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/placed.def --out $(BUILD)/signoff-early

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------

.PHONY: ci signoff signoff-all views-all views-derate
CI_STEPS := model-test compare-test cases-check verify synth place check-floorplan check-floorplan-fault \
            check-spares check-spares-fault check-spares-channel-fault check-spares-chain-fault check-scan check-scan-fault check-reset check-reset-fault \
            check-lanes check-lanes-fault equiv early

# The 1228.8 MHz grade shares the RTL, so its bench runs at its own period
# without a second coverage and mutant run.
CI_LEVEL_STEPS := bench synth place check-floorplan check-floorplan-fault check-spares equiv early

CI_JOBS := $(addprefix fhtx:,$(CI_STEPS)) $(addprefix fhtx_1229:,$(CI_LEVEL_STEPS)) \
           fhtx:check-dropin-placed fhtx:check-dropin-fault \
           fhtx:power-test fhtx:check-measurement fhtx:check-measurement-fault fhtx_1229:check-measurement \
           fhtx:check-release-layout-placed fhtx_1229:check-release-layout-placed

# Every step runs, and the summary line counts the steps that failed.
ci:
	@passed=0; failed=0; \
	for job in $(CI_JOBS); do \
	  echo "=== $$job"; \
	  if $(MAKE) --no-print-directory LEVEL=$${job%%:*} $${job#*:}; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$job FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The whole sign-off, then the own checks on the final netlist.
FINAL_NETLIST := $(PNR_DIR)/final.v

signoff: route
	$(MAKE) --no-print-directory check-measurement
	signoff run $(SIGNOFF_CONFIG) --record --out $(BUILD)/signoff
	$(MAKE) --no-print-directory power-breakdown decap-estimate tree-report area-table area-table-fault
	$(MAKE) --no-print-directory check-vt check-clock check-floorplan-final check-floorplan-decap-fault check-floorplan-util-fault
	$(MAKE) --no-print-directory check-spares-final
	$(MAKE) --no-print-directory check-vt-fault check-clock-fault
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory check-reset RESET_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FINAL_NETLIST)

# Both grades, one after the other, then the drop-in check of their
# views and routed layouts.
signoff-all:
	$(MAKE) --no-print-directory LEVEL=fhtx signoff
	$(MAKE) --no-print-directory LEVEL=fhtx_1229 signoff

views-all:
	$(MAKE) --no-print-directory LEVEL=fhtx views views-fault
	$(MAKE) --no-print-directory LEVEL=fhtx_1229 views views-fault
	$(MAKE) --no-print-directory check-dropin check-dropin-fault DROPIN_STAGE=final
	$(MAKE) --no-print-directory LEVEL=fhtx check-release-layout check-release-layout-fault
	$(MAKE) --no-print-directory LEVEL=fhtx_1229 check-release-layout check-release-layout-fault
	$(MAKE) --no-print-directory views-derate

# The library patterns of the integration notes, with both grades' slow
# views in one session, then each grade's derates in a top of its own.
views-derate:
	@mkdir -p $(BUILD_fhtx_1229)/views/logs
	DERATE_STEP=libraries STAGE_THREADS=$(THREADS) \
	DERATE_VIEWS="$(BUILD_fhtx)/views/fhtx_slow.lib $(BUILD_fhtx_1229)/views/fhtx_1229_slow.lib" \
	    $(OPENROAD) -no_splash -exit flow/derate_views.tcl > $(BUILD_fhtx_1229)/views/logs/derate_libraries.log 2>&1 \
	    || { tail -n 20 $(BUILD_fhtx_1229)/views/logs/derate_libraries.log; exit 1; }
	@{ echo "# written by make from flow/derate_views.tcl: the notes' derates on both grades' views"; \
	   grep '^derate_views:' $(BUILD_fhtx_1229)/views/logs/derate_libraries.log; \
	   $(MAKE) --no-print-directory -s LEVEL=fhtx views-derate-level; \
	   $(MAKE) --no-print-directory -s LEVEL=fhtx_1229 views-derate-level; } > $(BUILD_fhtx_1229)/views/derate.txt
	@cat $(BUILD_fhtx_1229)/views/derate.txt

# ------------------------------------------------------------------------------
# Drop-in of the grades
# ------------------------------------------------------------------------------

# The 1228.8 MHz grade must fit the place of the 904 ps one: the same
# abstract outline and pins, and the same die, pins and macro places.
.PHONY: check-dropin check-dropin-placed check-dropin-fault
DROPIN_LEF_fhtx      := $(BUILD_fhtx)/views/fhtx.lef
DROPIN_LEF_fhtx_1229 := $(BUILD_fhtx_1229)/views/fhtx_1229.lef

check-dropin:
	$(PYTHON) scripts/check_dropin.py --lef $(DROPIN_LEF_fhtx) $(DROPIN_LEF_fhtx_1229) \
	    --def $(BUILD_fhtx)/pnr/final.def $(BUILD_fhtx_1229)/pnr/final.def

check-dropin-placed:
	$(PYTHON) scripts/check_dropin.py \
	    --def $(BUILD_fhtx)/pnr/placed.def $(BUILD_fhtx_1229)/pnr/placed.def

# The check must fail on a copy of the second layout whose lm_data[0]
# pin stands one track pitch (0.144 um on M4) further north. It takes
# the placed layouts, or the routed ones with DROPIN_STAGE=final.
DROPIN_FAULT_DIR := $(BUILD)/dropin-fault
DROPIN_STAGE     ?= placed

check-dropin-fault:
	@mkdir -p $(DROPIN_FAULT_DIR)
	@awk '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
	     pins && /^ *- lm_data\[0\] / { pin = 1 } \
	     pin && /\+ (PLACED|FIXED) \( / { match($$0, /\( -?[0-9]+ -?[0-9]+ \)/); \
	         split(substr($$0, RSTART + 2, RLENGTH - 4), at, " "); \
	         sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " at[1] " " at[2] + 144 " )"); pin = 0; moved = 1 } \
	     { print } END { if (!moved) exit 1 }' $(BUILD_fhtx_1229)/pnr/$(DROPIN_STAGE).def > $(DROPIN_FAULT_DIR)/moved_pin.def \
	    || { echo "check-dropin-fault: no lm_data[0] pin to move"; exit 1; }
	@status=0; \
	$(PYTHON) scripts/check_dropin.py --def $(BUILD_fhtx)/pnr/$(DROPIN_STAGE).def \
	    $(DROPIN_FAULT_DIR)/moved_pin.def > $(DROPIN_FAULT_DIR)/check.log || status=$$?; \
	grep -E '^FAIL' $(DROPIN_FAULT_DIR)/check.log || true; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL def_pins .*1 differ: lm_data\[0\]$$' $(DROPIN_FAULT_DIR)/check.log; then \
	    echo "check-dropin did not fail on the moved lm_data[0] pin alone"; exit 1; fi; \
	echo "check-dropin fails on the moved pin as it must"
