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
