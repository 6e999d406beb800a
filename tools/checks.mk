# ------------------------------------------------------------------
# checks.mk : scan shift and four-state reset checks by simulation
# ------------------------------------------------------------------

SIM         ?= poppy
PYTHON      ?= python3
THREADS     ?= 4
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

CHECKS_DIR       ?= build/checks
CHECK_TIMEOUT_S  ?= 600
SIM_RUN           = timeout $(CHECK_TIMEOUT_S) $(SIM) sim --seed 1 --threads $(THREADS) -nospecify

# The kit has models for its RVT cells only. The LVT and SLVT cells are
# simulated as wrappers around their RVT twins, written into the build.
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    := $(addprefix $(CELL_MODEL_DIR)/, \
                    asap7sc7p5t_AO_RVT_TT_201020.v \
                    asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                    asap7sc7p5t_OA_RVT_TT_201020.v \
                    asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                    asap7sc7p5t_SEQ_RVT_TT_220101.v)
SEQ_MODEL      := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SRAM_MODELS    := tb/models/fakeram7_256x32.v tb/models/fakeram_256x128.v

SCAN_NETLIST        ?= $(PNR_DIR)/placed.v
SCAN_REPORT         ?= $(PNR_DIR)/reports/scan_chains.txt
SCAN_FAULT_CHAIN    ?= 7
SCAN_FAULT_POSITION ?= 120

RESET_NETLIST ?= $(SYNTH_DIR)/fhtx.v
RESET_CYCLES  ?= 2 16
RESET_VECTORS ?= tests/cases/workload
RESET_PRBS    ?= 4

.PHONY: check-scan check-scan-fault check-reset check-reset-fault check-lanes check-lanes-fault

# ------------------------------------------------------------------
# Shared steps
# ------------------------------------------------------------------

# Each step appends PASS, FAIL and NOTE lines to items.txt in its folder
# and sets the shell variable status on any failure, missing file or
# crash. The simulations run only when the shell variable inputs is 0.

# $(1) files, $(2) folder
define need_files
for file in $(1); do \
  if [ ! -f $$file ]; then echo "FAIL inputs missing file $$file" >> $(2)/items.txt; status=1; fi; \
done; \
if ! command -v $(SIM) > /dev/null; then echo "FAIL inputs simulator $(SIM) not found" >> $(2)/items.txt; status=1; fi
endef

# $(1) folder
define vt_models
if [ $$status -eq 0 ]; then \
  $(PYTHON) tests/vt_models.py --out $(1)/vt_models.v $(CELL_MODELS) > $(1)/vt_models.log 2>&1 \
    || { echo "FAIL vt_models see $(1)/vt_models.log" >> $(1)/items.txt; status=1; }; \
fi
endef

# $(1) folder, $(2) name, $(3) file list, $(4) top and plusargs, $(5) summary text
define simulate
if [ $$inputs -eq 0 ]; then \
  printf '%s\n' $(3) > $(1)/$(2).f; \
  sim_status=0; \
  $(SIM_RUN) -f $(1)/$(2).f --top $(4) > $(1)/$(2).log 2>&1 || sim_status=$$?; \
  grep -E '^(PASS|FAIL|NOTE) ' $(1)/$(2).log >> $(1)/items.txt || true; \
  if ! grep -q '^$(5)' $(1)/$(2).log; then \
    echo "FAIL $(2) simulation ended without its summary (exit $$sim_status), see $(1)/$(2).log" >> $(1)/items.txt; \
    status=1; \
  elif [ $$sim_status -ne 0 ]; then \
    status=1; \
  fi; \
fi
endef

# $(1) check name, $(2) folder, $(3) design
define summary
cat $(2)/items.txt; \
passed=$$(grep -c '^PASS ' $(2)/items.txt || true); \
failed=$$(grep -c '^FAIL ' $(2)/items.txt || true); \
if [ $$status -ne 0 ] && [ $$failed -eq 0 ]; then echo "FAIL $(1) a step failed without an item"; failed=1; fi; \
echo "$(1): $$passed passed, $$failed failed on $(3) in $$SECONDS s"; \
test $$failed -eq 0
endef

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

# $(1) netlist, $(2) folder
define scan_check
rm -rf $(2); mkdir -p $(2); : > $(2)/items.txt; status=0; \
$(call need_files,$(1) $(SCAN_REPORT) $(CELL_MODELS) $(SRAM_MODELS),$(2)); \
$(call vt_models,$(2)); \
inputs=$$status; \
if [ $$inputs -eq 0 ]; then \
  $(PYTHON) tests/scan/scan_chains.py trace --netlist $(1) --report $(SCAN_REPORT) \
    --include $(2)/scan_chains.svh $(CELL_MODELS) $(SRAM_MODELS) >> $(2)/items.txt 2>&1 || status=1; \
  if [ ! -f $(2)/scan_chains.svh ]; then \
    echo "FAIL shift simulation not run, no chain include" >> $(2)/items.txt; status=1; inputs=1; \
  fi; \
fi; \
$(call simulate,$(2),shift,+incdir+$(2) $(CELL_MODELS) $(2)/vt_models.v $(SRAM_MODELS) $(1) tests/scan/scan_shift_tb.sv,scan_shift_tb,scan shift: )
endef

check-scan:
	@SECONDS=0; $(call scan_check,$(SCAN_NETLIST),$(CHECKS_DIR)/scan); \
	$(call summary,check-scan,$(CHECKS_DIR)/scan,$(SCAN_NETLIST))

# Two adjacent flops of one chain get each other's scan input, which
# drops one flop from the chain. The check must fail on that chain and
# on no other.
check-scan-fault:
	@SECONDS=0; fault_dir=$(CHECKS_DIR)/scan-fault; rm -rf $$fault_dir; mkdir -p $$fault_dir; \
	$(PYTHON) tests/scan/scan_chains.py fault --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	  --chain $(SCAN_FAULT_CHAIN) --position $(SCAN_FAULT_POSITION) --out $$fault_dir/fault.v \
	  || { echo "FAIL check-scan-fault the fault could not be planted"; exit 1; }; \
	$(call scan_check,$$fault_dir/fault.v,$$fault_dir/check); \
	grep -E '^FAIL ' $$fault_dir/check/items.txt || true; \
	others=$$(grep -E '^FAIL shift_chain_' $$fault_dir/check/items.txt | grep -vc '^FAIL shift_chain_$(SCAN_FAULT_CHAIN) ' || true); \
	shifted=$$(grep -c '^PASS shift_chain_' $$fault_dir/check/items.txt || true); \
	if [ $$status -ne 0 ] \
	   && grep -q '^FAIL trace_chain_$(SCAN_FAULT_CHAIN) ' $$fault_dir/check/items.txt \
	   && grep -q '^FAIL shift_chain_$(SCAN_FAULT_CHAIN) ' $$fault_dir/check/items.txt \
	   && [ $$others -eq 0 ] && [ $$shifted -eq 15 ]; then \
	  echo "PASS check-scan-fault chain $(SCAN_FAULT_CHAIN) failed in trace and shift, 15 other chains passed, in $$SECONDS s"; \
	else \
	  echo "FAIL check-scan-fault the planted fault in chain $(SCAN_FAULT_CHAIN) was not reported as expected (exit $$status, $$others other chains failed, $$shifted passed)"; \
	  exit 1; \
	fi

# ------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------

# $(1) design name, $(2) design files, $(3) folder, $(4) extra plusargs
define reset_runs
for cycles in $(RESET_CYCLES); do \
  $(call simulate,$(3),$(1)_reset$$cycles,$(2) tests/reset/reset_x_tb.sv,reset_x_tb +label=$(1)_reset$$cycles \
    +reset_cycles=$$cycles +vectors=$(RESET_VECTORS) +prbs=$(RESET_PRBS) $(4),reset check ); \
done
endef

check-reset:
	@SECONDS=0; dir=$(CHECKS_DIR)/reset; rm -rf $$dir; mkdir -p $$dir; : > $$dir/items.txt; status=0; \
	$(call need_files,$(RTL_FILES) $(RESET_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) $(RESET_VECTORS).in.hex $(RESET_VECTORS).out.hex,$$dir); \
	$(call vt_models,$$dir); \
	inputs=$$status; \
	$(call reset_runs,rtl,$(SEQ_MODEL) $(SRAM_MODELS) $(RTL_FILES),$$dir,); \
	stitched=; if grep -q '\.SI(' $(RESET_NETLIST) 2> /dev/null; then stitched=+scan_out_free; fi; \
	$(call reset_runs,netlist,+define+NETLIST $(CELL_MODELS) $$dir/vt_models.v $(SRAM_MODELS) $(RESET_NETLIST),$$dir,$$stitched); \
	$(call summary,check-reset,$$dir,RTL and $(RESET_NETLIST))

# The reset of the start-up counter behind lm_ready is taken out of a
# copy of the RTL. The check must fail on lm_ready going unknown.
check-reset-fault:
	@SECONDS=0; dir=$(CHECKS_DIR)/reset-fault; rm -rf $$dir; mkdir -p $$dir; : > $$dir/items.txt; status=0; \
	sed "s/^\( *\)startup <= 3'd0;/\1startup <= startup;/" rtl/fhtx_input.sv > $$dir/fhtx_input.sv; \
	changed=$$(diff rtl/fhtx_input.sv $$dir/fhtx_input.sv | grep -c '^>' || true); \
	$(call need_files,$(RTL_FILES) $(SEQ_MODEL) $(SRAM_MODELS) $(RESET_VECTORS).in.hex $(RESET_VECTORS).out.hex,$$dir); \
	inputs=$$status; \
	$(call reset_runs,rtl_fault,$(SEQ_MODEL) $(SRAM_MODELS) $(subst rtl/fhtx_input.sv,$$dir/fhtx_input.sv,$(RTL_FILES)),$$dir,); \
	grep -E '^FAIL ' $$dir/items.txt || true; \
	if [ $$changed -eq 1 ] && [ $$status -ne 0 ] \
	   && ! grep -q '^PASS rtl_fault_reset[0-9]*\.control_known ' $$dir/items.txt \
	   && [ $$(grep -c '^FAIL rtl_fault_reset[0-9]*\.control_known unknown at edge [0-9]*: lm_ready x' $$dir/items.txt) -eq $(words $(RESET_CYCLES)) ]; then \
	  echo "PASS check-reset-fault lm_ready unknown after reset in every run without the start-up counter's reset, in $$SECONDS s"; \
	else \
	  echo "FAIL check-reset-fault the removed reset was not reported as expected ($$changed lines patched, exit $$status)"; \
	  exit 1; \
	fi

# ------------------------------------------------------------------
# Bench at the other lane counts
# ------------------------------------------------------------------

# Sign-off's bench runs fhtx at the RTL's default lane count. This check
# runs the same testbench, unchanged, at each other count the datasheet
# allows, under a top that sets the count of its fhtx instance. The runs
# are those of the design file and of the second bench of the level's
# sign-off configuration.
CHECK_LANES       ?= 3 5
LANES_FAULT_COUNT ?= 3
LANES_BENCH_FILES := tests/lanes/fhtx_lanes_tb.sv tb/fhtx_tb.sv $(SEQ_MODEL) $(SRAM_MODELS)
LANES_RUNS_SCRIPT := import json, sys, tomllib; \
  runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  extra = tomllib.load(open(sys.argv[2], "rb")).get("extra_bench", []); \
  runs += [run for bench in extra if bench["top"] == "fhtx_tb" for run in bench["plusargs"]]; \
  print("\n".join(runs))

# $(1) folder, $(2) design files, $(3) lane counts
define lanes_runs
rm -rf $(1); mkdir -p $(1); : > $(1)/items.txt; status=0; \
$(call need_files,$(LANES_BENCH_FILES) $(2) $(DESIGN_JSON) $(SIGNOFF_CONFIG),$(1)); \
inputs=$$status; \
if [ $$inputs -eq 0 ]; then \
  $(PYTHON) -c '$(LANES_RUNS_SCRIPT)' $(DESIGN_JSON) $(SIGNOFF_CONFIG) > $(1)/runs.txt \
    || { echo "FAIL inputs runs not read from $(DESIGN_JSON) and $(SIGNOFF_CONFIG)" >> $(1)/items.txt; status=1; inputs=1; }; \
  if [ $$inputs -eq 0 ] && [ $$(grep -c '^+test=' $(1)/runs.txt) -eq 0 ]; then \
    echo "FAIL inputs no bench run listed" >> $(1)/items.txt; status=1; inputs=1; \
  fi; \
fi; \
if [ $$inputs -eq 0 ]; then \
  printf '%s\n' $(LANES_BENCH_FILES) $(2) > $(1)/files.f; \
  for lanes in $(3); do \
    while IFS= read -r run; do \
      name=lanes$$lanes.$$(echo "$$run" | sed 's/^+test=//; s/ +/./g; s/=//g'); \
      sim_status=0; \
      $(SIM_RUN) --timescale 1ns/1ps -f $(1)/files.f --top fhtx_lanes_tb -G LANES=$$lanes $$run \
        < /dev/null > $(1)/$$name.log 2>&1 || sim_status=$$?; \
      if [ $$sim_status -eq 0 ] && grep -q "^lanes: fhtx runs with LANES = $$lanes$$" $(1)/$$name.log \
         && grep -q '^BENCH PASS' $(1)/$$name.log; then \
        echo "PASS $$name $$(grep -m1 '^summary: test' $(1)/$$name.log | sed 's/^summary: test [^,]*, //')" >> $(1)/items.txt; \
        figures=$$(grep '^FIGURE ' $(1)/$$name.log | sed 's/^FIGURE //' | paste -sd ' ' - || true); \
        if [ -n "$$figures" ]; then echo "NOTE $$name figures $$figures" >> $(1)/items.txt; fi; \
      else \
        echo "FAIL $$name exit $$sim_status, $$(grep -m1 -E '^ERROR|^BENCH' $(1)/$$name.log || echo 'no verdict'), see $(1)/$$name.log" >> $(1)/items.txt; \
        status=1; \
      fi; \
    done < $(1)/runs.txt; \
  done; \
fi
endef

check-lanes:
	@SECONDS=0; $(call lanes_runs,$(CHECKS_DIR)/lanes,$(RTL_FILES),$(CHECK_LANES)); \
	$(call summary,check-lanes,$(CHECKS_DIR)/lanes,the RTL at LANES $(CHECK_LANES))

# The planted fault reads the first antenna of a lane cycle from the
# wrong weight row, which the last antenna's row covers at LANES = 4.
# Every run at LANES = $(LANES_FAULT_COUNT) must fail on a beat mismatch.
check-lanes-fault:
	@SECONDS=0; dir=$(CHECKS_DIR)/lanes-fault; rm -rf $$dir; mkdir -p $$dir; \
	patch --quiet -o - rtl/fhtx_weight_fetch.sv tests/faults/row_table.patch > $$dir/fhtx_weight_fetch.sv \
	  || { echo "FAIL check-lanes-fault the fault could not be planted"; exit 1; }; \
	$(call lanes_runs,$$dir/check,$(subst rtl/fhtx_weight_fetch.sv,$$dir/fhtx_weight_fetch.sv,$(RTL_FILES)),$(LANES_FAULT_COUNT)); \
	cat $$dir/check/items.txt; \
	runs=$$(grep -c '^+test=' $$dir/check/runs.txt 2> /dev/null || echo 0); \
	mismatched=$$(grep -c '^FAIL lanes$(LANES_FAULT_COUNT)\.[^ ]* exit [0-9]*, ERROR cycle [0-9]*: beat mismatch' $$dir/check/items.txt || true); \
	if [ $$runs -gt 0 ] && [ $$mismatched -eq $$runs ] && ! grep -q '^PASS ' $$dir/check/items.txt; then \
	  echo "PASS check-lanes-fault all $$runs runs at LANES = $(LANES_FAULT_COUNT) failed on a beat mismatch, in $$SECONDS s"; \
	else \
	  echo "FAIL check-lanes-fault $$mismatched of $$runs runs at LANES = $(LANES_FAULT_COUNT) failed on a beat mismatch"; \
	  exit 1; \
	fi
