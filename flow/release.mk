# ------------------------------------------------------------------
# release.mk : power measurement and layout held to a release
# ------------------------------------------------------------------

# Included by the Makefile. It uses LEVEL, SIGNOFF_CONFIG, DESIGN_JSON,
# PYTHON, BUILD and PNR_DIR of the Makefile.

.PHONY: check-measurement check-measurement-fault
.PHONY: check-release-layout check-release-layout-fault check-release-layout-placed

# A planted fault must make the check $(4) exit 1, failing item $(3)
# and no other. $(1) is the check's command line and $(2) its log.
define expect_fault
	status=0; $(1) > $(2) || status=$$?; \
	grep '^FAIL' $(2) || true; \
	if [ $$status -ne 1 ] || [ $$(grep -c '^FAIL' $(2)) -ne 1 ] || ! grep -q '^FAIL $(subst .,\.,$(3)) ' $(2); then \
	    echo "$(4) did not fail on $(3) alone (exit $$status), see $(2)"; exit 1; \
	fi; \
	echo "$(4) fails on $(3) as it must"
endef

# ------------------------------------------------------------------
# Power measurement
# ------------------------------------------------------------------

MEASUREMENT_SNAPSHOT     = signoff/measurement.json
MEASUREMENT_FAULT_DIR    = $(BUILD)/measurement-fault
MEASUREMENT_FAULT_CORNER = SS
MEASUREMENT_CHECK        = $(PYTHON) scripts/check_measurement.py --level $(LEVEL) --reference $(MEASUREMENT_SNAPSHOT)

check-measurement:
	$(MEASUREMENT_CHECK) --config $(SIGNOFF_CONFIG)

# Two faults: the slow corner for power, in a configuration that includes
# the level's own, and the bench's last run dropped from a copy of the
# design file, which a copy of the configuration names.
check-measurement-fault:
	@rm -rf $(MEASUREMENT_FAULT_DIR)
	@mkdir -p $(MEASUREMENT_FAULT_DIR)
	@printf 'include = "%s"\n\n[power]\ncorner = "%s"\n' $(SIGNOFF_CONFIG) $(MEASUREMENT_FAULT_CORNER) \
	    > $(MEASUREMENT_FAULT_DIR)/slow_corner.toml
	@$(call expect_fault,$(MEASUREMENT_CHECK) --config $(MEASUREMENT_FAULT_DIR)/slow_corner.toml,$(MEASUREMENT_FAULT_DIR)/slow_corner.log,power.corner,check-measurement)

	@$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    print("check-measurement-fault: dropped", design["bench"]["plusargs"].pop()); \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(DESIGN_JSON) $(MEASUREMENT_FAULT_DIR)/design.json
	@sed -E 's|^design[[:space:]]*=.*|design = "$(MEASUREMENT_FAULT_DIR)/design.json"|' $(SIGNOFF_CONFIG) \
	    > $(MEASUREMENT_FAULT_DIR)/dropped_run.toml
	@grep -q '^design = "$(MEASUREMENT_FAULT_DIR)/design.json"$$' $(MEASUREMENT_FAULT_DIR)/dropped_run.toml \
	    || { echo "check-measurement-fault: $(SIGNOFF_CONFIG) names no design file"; exit 1; }
	@$(call expect_fault,$(MEASUREMENT_CHECK) --config $(MEASUREMENT_FAULT_DIR)/dropped_run.toml,$(MEASUREMENT_FAULT_DIR)/dropped_run.log,bench.plusargs,check-measurement)

# ------------------------------------------------------------------
# Outline, pins and macro places
# ------------------------------------------------------------------

# The routed layout and the abstract by default. DROPIN_STAGE=placed on
# the command line takes the placed layout alone, for CI where no views
# exist. The Makefile's own default of DROPIN_STAGE serves check-dropin
# and is not taken here.
RELEASE_LAYOUT       = signoff/release_1_7_layout.json
RELEASE_LAYOUT_STAGE = $(if $(filter command environment,$(origin DROPIN_STAGE)),$(DROPIN_STAGE),final)
RELEASE_LAYOUT_LEF   = $(BUILD)/views/$(LEVEL).lef
RELEASE_LAYOUT_DEF   = $(PNR_DIR)/$(RELEASE_LAYOUT_STAGE).def
RELEASE_FAULT_DIR    = $(BUILD)/release-layout-fault
RELEASE_FAULT_MACRO  = u_bank_a.g_macro\[0\].u_ram
RELEASE_LAYOUT_CHECK = $(PYTHON) scripts/check_dropin.py --reference $(RELEASE_LAYOUT) --level $(LEVEL)

check-release-layout:
	@case "$(RELEASE_LAYOUT_STAGE)" in final|placed) ;; \
	    *) echo "check-release-layout: DROPIN_STAGE is $(RELEASE_LAYOUT_STAGE), expected final or placed"; exit 1;; esac
	$(RELEASE_LAYOUT_CHECK) $(if $(filter final,$(RELEASE_LAYOUT_STAGE)),--lef $(RELEASE_LAYOUT_LEF)) --def $(RELEASE_LAYOUT_DEF)

# The fault moves one macro east by the step of the first row, which is
# one placement site (0.054 um on ASAP7).
check-release-layout-fault:
	@rm -rf $(RELEASE_FAULT_DIR)
	@mkdir -p $(RELEASE_FAULT_DIR)
	@MACRO='$(RELEASE_FAULT_MACRO)' awk '/^ROW / && !step { step = $$(NF - 2) } \
	     /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	     inside && index($$0, "- " ENVIRON["MACRO"] " ") && match($$0, /\( -?[0-9]+ -?[0-9]+ \)/) { \
	         split(substr($$0, RSTART + 2, RLENGTH - 4), at, " "); \
	         $$0 = substr($$0, 1, RSTART - 1) "( " at[1] + step " " at[2] " )" substr($$0, RSTART + RLENGTH); moved = 1 } \
	     { print } END { if (!moved || !step) exit 1 }' $(RELEASE_LAYOUT_DEF) > $(RELEASE_FAULT_DIR)/moved_macro.def \
	    || { echo "check-release-layout-fault: no $(RELEASE_FAULT_MACRO) to move in $(RELEASE_LAYOUT_DEF)"; exit 1; }
	@$(call expect_fault,$(RELEASE_LAYOUT_CHECK) --def $(RELEASE_FAULT_DIR)/moved_macro.def,$(RELEASE_FAULT_DIR)/check.log,def_macros,check-release-layout)

check-release-layout-placed:
	@$(MAKE) --no-print-directory check-release-layout check-release-layout-fault DROPIN_STAGE=placed
