EQUIV_DIR = $(FLOW_BUILD)/equiv
EQUIV_THREADS ?= $(THREADS)
EQUIV_BUDGET_S ?= 240
EQUIV_MEMORY_GB ?= 8
EQUIV_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQUIV_HINTS = $(SYNTH_DIR)/hints
EQUIV_CLOCKS := core_clk apb_clk

# slow-corner views, as synthesis reads them
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_,SEQ_$(vt)_SS_nldm_220123.lib \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz)) $(EQUIV_LIB_DIR)/fakeram_256x64.lib $(EQUIV_LIB_DIR)/fakeram_256x128.lib

# Layout netlists carry scan flops, so scan_en is held low and the scan outputs, which the RTL ties
# low, are taken off both designs. The chains are left to the scan check. Taps, fillers and decaps
# have no function and no timing view.
SCAN_ENABLE_PORT := scan_en
SCAN_OUTPUT_PORT := scan_out
PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*
EQUIV_LAYOUT_OPTIONS = --constant $(SCAN_ENABLE_PORT)=0 --remove-port $(SCAN_OUTPUT_PORT) \
  --ignore-cell $(foreach cell,$(PHYSICAL_CELLS),'$(cell)')

STAGE ?= route
stage_netlist = $(FLOW_BUILD)/$(1)/$(TOP).v

# $(call equiv_check,NAME,STAGE,NETLIST) is one shell command.
layout_stage = $(filter-out synth,$(1))
define equiv_check
mkdir -p $(EQUIV_DIR)/$(1) && \
if [ ! -f $(3) ]; then echo "equiv $(1): FAIL, $(3) is missing"; exit 1; fi && \
$(if $(call layout_stage,$(2)),python3 checks/remove_ports.py --top $(TOP) --port $(SCAN_OUTPUT_PORT) $(3) $(EQUIV_DIR)/$(1)/scan_off.v,:) && \
$(EQUIV_RUN) --name $(1) --work $(EQUIV_DIR)/$(1) --source $(3) \
  --netlist $(if $(call layout_stage,$(2)),$(EQUIV_DIR)/$(1)/scan_off.v,$(3)) \
  --top $(TOP) --rtl $(EQUIV_RTL) --lib $(EQUIV_LIBS) --clock $(EQUIV_CLOCKS) --hints $(EQUIV_HINTS) \
  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) --memory-gb $(EQUIV_MEMORY_GB) \
  $(if $(call layout_stage,$(2)),$(EQUIV_LAYOUT_OPTIONS))
endef

.PHONY: equiv equiv_synth equiv_place equiv_route equiv_selftest

equiv:
	@$(call equiv_check,$(STAGE),$(STAGE),$(call stage_netlist,$(STAGE)))

equiv_synth:
	@$(call equiv_check,synth,synth,$(SYNTH_NETLIST))

equiv_place:
	@$(call equiv_check,place,place,$(call stage_netlist,place))

equiv_route:
	@$(call equiv_check,route,route,$(call stage_netlist,route))

# The check must reject a netlist with one gate inverted, and for a difference, not for want of an answer.
# On the placed netlist the difference took 291 s and 321 s to find, so that stage needs EQUIV_BUDGET_S=600.
EQUIV_SELFTEST_STAGE ?= synth
EQUIV_INVERTED := $(EQUIV_DIR)/selftest_inverted.v

equiv_selftest:
	@mkdir -p $(EQUIV_DIR)
	python3 tests/cases/equiv_inverted_gate.py $(call stage_netlist,$(EQUIV_SELFTEST_STAGE)) $(EQUIV_INVERTED)
	@if ( $(call equiv_check,selftest,$(EQUIV_SELFTEST_STAGE),$(EQUIV_INVERTED)) ) > $(EQUIV_DIR)/selftest.log 2>&1; then \
	  cat $(EQUIV_DIR)/selftest.log; \
	  echo "equiv_selftest: FAIL, the netlist with an inverted gate passed"; \
	  exit 1; \
	fi; \
	if ! grep -q 'equiv selftest: FAIL, not equivalent' $(EQUIV_DIR)/selftest.log; then \
	  cat $(EQUIV_DIR)/selftest.log; \
	  echo "equiv_selftest: FAIL, the check failed, but found no difference"; \
	  exit 1; \
	fi; \
	echo "equiv_selftest: PASS, the inverted gate was rejected"; \
	grep '^equiv selftest: FAIL' $(EQUIV_DIR)/selftest.log
