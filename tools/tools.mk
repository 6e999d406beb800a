# ------------------------------------------------------------------
# tools.mk : tool commands, synthesis and equivalence targets
# ------------------------------------------------------------------

SYNTH   = gatesyn
PNR     = laypnr
SIM     = poppy
EQUIV   = eqcheck

THREADS ?= 4
LANES   ?=

DESIGN_JSON ?= design.json
SDC_FILE    ?= flow/fhtx.sdc
RTL_FILES   ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
SS_LIBS   = $(foreach vt,SLVT LVT RVT, \
              $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
              $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
              $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
              $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
              $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib \
             $(ASAP7_DIR)/lib/NLDM/fakeram7_256x32.lib

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

SYNTH_DIR ?= build/synth

.PHONY: synth synth-units
synth: $(SYNTH_DIR)/fhtx.v

# The stamp follows the content of the inputs, so a new checkout or a touched
# file with the same content does not rerun synthesis.
$(SYNTH_DIR)/inputs.sha: FORCE
	@mkdir -p $(SYNTH_DIR)
	@sha256sum tools/synth.tcl $(SDC_FILE) $(DESIGN_JSON) $(RTL_FILES) | sed 's/$$/ LANES=$(LANES)/' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/fhtx.v: $(SYNTH_DIR)/inputs.sha
	find $(SYNTH_DIR) -mindepth 1 ! -name inputs.sha -delete
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FILE) \
	LANES=$(LANES) THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|Note: \[FLOW-040\])' $(SYNTH_DIR)/synth.log || true

# Cell count and area by unit, from a run that keeps the module
# hierarchy. Its netlist serves no later step.
synth-units: tools/synth.tcl $(SDC_FILE) $(DESIGN_JSON) $(RTL_FILES)
	rm -rf $(SYNTH_DIR)/units
	mkdir -p $(SYNTH_DIR)/units
	SYNTH_DIR=$(SYNTH_DIR)/units RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FILE) \
	LANES=$(LANES) THREADS=$(THREADS) KEEP_HIERARCHY=1 \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/units/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/units/synth.log; exit 1; }

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

# The last netlist of the layout flow, or the synthesized one before the
# layout has run.
EQUIV_NETLIST ?= $(firstword $(wildcard $(PNR_DIR)/placed.v) $(SYNTH_DIR)/fhtx.v)
EQUIV_DIR     ?= build/equiv
EQUIV_WALL_S  ?= 1800

# The checker refuses paths through a link and inputs in its working
# folder, so it runs in the resolved folder with its inputs one below.
# Scan is compared in functional mode, with scan_en held at 0 and the
# scan outputs, which the RTL ties low, taken off both designs.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'fhtx'
verilog_design2_top: 'fhtx'
liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(SS_LIBS) $(MACRO_LIBS))))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef
export EQUIV_JOB

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top fhtx $(if $(LANES),-G LANES=$(LANES)) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 40 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck_netlist.py --top fhtx --remove-port scan_out \
	  $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)); status=0; \
	  $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -E 'Verdict|diagnosis' run.log || tail -n 20 run.log; \
	  if [ $$status -ne 0 ]; then \
	    echo "equivalence of $(EQUIV_NETLIST) not proved (exit $$status)"; exit 1; \
	  fi
