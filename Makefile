# ------------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of the fhtx block
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       := build
PYTHON      ?= python3
THREADS     ?= 4
FLOW_HOME   ?= /opt/orfs/flow
PDK_ROOT    ?= /opt/pdk
export THREADS FLOW_HOME PDK_ROOT

RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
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
	$(call content_stamp,$(RTL_FILES) design.json)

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
	signoff run signoff/fhtx.toml --only lock,design,bench --out $(BUILD)/signoff-bench

verify:
	signoff run signoff/fhtx.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-verify

# ------------------------------------------------------------------------------
# Early sign-off on the placed layout
# ------------------------------------------------------------------------------

.PHONY: early
early: $(BUILD)/pnr/placed.def
	signoff run signoff/fhtx.toml --early $(BUILD)/pnr/placed.def --out $(BUILD)/signoff-early

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------

.PHONY: ci signoff
CI_STEPS := model-test compare-test cases-check verify synth place check-floorplan check-floorplan-fault check-scan check-scan-fault check-reset check-reset-fault equiv early

# Every step runs, and the summary line counts the steps that failed.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The whole sign-off, then the own checks on the final netlist.
FINAL_NETLIST := $(BUILD)/pnr/final.v

signoff: route
	signoff run signoff/fhtx.toml --record --out $(BUILD)/signoff
	$(MAKE) --no-print-directory check-vt check-clock check-floorplan-final
	$(MAKE) --no-print-directory check-vt-fault check-clock-fault
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory check-reset RESET_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FINAL_NETLIST)
