# ------------------------------------------------------------------
# power.mk : power breakdown of a signed-off level, and its test
# ------------------------------------------------------------------

# The breakdown reads the sign-off run's power folder and report, the
# level's final netlist and limits; the overrides point it at another
# build folder (an older release, read only) and POWER_OUT moves the
# outputs out of it. The activity file is read when it exists.
POWER_DIR      ?= $(BUILD)/signoff/power
POWER_REPORT   ?= $(BUILD)/signoff/report.json
POWER_NETLIST  ?= $(PNR_DIR)/final.v
POWER_LIMITS   ?= signoff/$(LEVEL).limits.toml
POWER_ACTIVITY ?= $(POWER_DIR)/../activity/activity.tcl
POWER_OUT      ?= $(BUILD)/power

.PHONY: power-breakdown power-test

power-breakdown:
	@mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/power_breakdown.py --level $(LEVEL) \
	    --power-dir $(POWER_DIR) --report $(POWER_REPORT) \
	    --netlist $(POWER_NETLIST) --limits $(POWER_LIMITS) \
	    --period-ns $$($(PYTHON) -c 'print($(CLOCK_PERIOD_PS) / 1000)') \
	    $(if $(wildcard $(POWER_ACTIVITY)),--activity $(POWER_ACTIVITY)) \
	    --csv $(POWER_OUT)/breakdown.csv --rst $(POWER_OUT)/breakdown.rst \
	    > $(POWER_OUT)/breakdown.log \
	    || { cat $(POWER_OUT)/breakdown.log; exit 1; }
	@echo "power breakdown of $(LEVEL): $(POWER_OUT)/breakdown.rst"

# The script on the toy layout of tests/power, with its planted faults
power-test:
	$(PYTHON) -m unittest discover -s tests/power -p 'test_power_breakdown.py' -v

# ------------------------------------------------------------------
# Decap
# ------------------------------------------------------------------

# The decap cells' capacitance from the kit's netlist of their layouts
# and its typical models, beside the capacitance switched in one cycle
# at TT (0.70 V). Both are estimates.
DECAP_KIT ?= $(PDK_ROOT)/asap7

.PHONY: decap-estimate
decap-estimate:
	@mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/decap_estimate.py --def $(PNR_DIR)/final.def \
	    --netlists $(foreach vt,R L SL,$(DECAP_KIT)/netlist/asap7sc7p5t_28_$(vt).cdl) \
	    --model $(DECAP_KIT)/models/ngspice/7nm_TT.pm --report $(POWER_REPORT) \
	    --voltage 0.70 --period-ns $$($(PYTHON) -c 'print($(CLOCK_PERIOD_PS) / 1000)') \
	    | tee $(POWER_OUT)/decap.txt
