# B0 ECO on the routed A0 database

ECO_B0_BUILD := $(BUILD)/$(TOP)_b0
ECO_B0_START := $(BUILD)/$(TOP)/final/$(TOP).odb
ECO_B0_START_DEF := $(BUILD)/$(TOP)/final/$(TOP).def
ECO_B0_SDC := constraints/$(TOP)_b0_func.sdc
ECO_B0_SHIFT_SDC := constraints/$(TOP)_b0_shift.sdc
ECO_B0_THREADS := 4
PNR_HOOKS ?= tools/pnr_hooks
ECO_B0_INPUTS := flow/eco_b0.tcl flow/extract_vias.tcl flow/settings/eco_b0.tcl flow/common.tcl flow/settings/route.tcl \
  flow/settings/floorplan.tcl $(ECO_B0_SDC) $(ECO_B0_SHIFT_SDC) constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc \
  $(wildcard $(PNR_HOOKS)/eco_b0_*.tcl) $(ECO_B0_START)

# limits of the change, in percent
ECO_CHANGED_MAX_PCT := 4
ECO_HOLD_BUFFER_MAX_PCT := 10
ECO_HOLD_PATTERN := hold*

.PHONY: eco_b0 eco_b0_count eco_b0_equiv eco_count_fails

eco_b0: $(ECO_B0_BUILD)/$(TOP).gds eco_b0_count

$(ECO_B0_BUILD)/$(TOP).odb: $(ECO_B0_INPUTS)
	@mkdir -p $(@D)
	set -o pipefail; TOP=$(TOP) FLOW_BUILD=$(BUILD)/$(TOP) ECO_BUILD=$(ECO_B0_BUILD) ECO_START=$(ECO_B0_START) \
	  SDC=$(ECO_B0_SDC) SHIFT_SDC=$(ECO_B0_SHIFT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(ECO_B0_THREADS) \
	  FLOW_HOOKS=$(PNR_HOOKS) OPENROAD=$(OPENROAD) $(PNR) -no_init -exit flow/eco_b0.tcl 2>&1 | tee $(ECO_B0_BUILD)/eco_b0.log

$(addprefix $(ECO_B0_BUILD)/$(TOP).,def v spef): $(ECO_B0_BUILD)/$(TOP).odb

$(ECO_B0_BUILD)/$(TOP).gds: $(ECO_B0_BUILD)/$(TOP).odb flow/gds_merge.py
	set -o pipefail; $(KLAYOUT) -zz -rd design=$(ECO_B0_BUILD)/$(TOP).def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd top=$(TOP) -rd abstract="$(ABSTRACT_MACROS)" -r flow/gds_merge.py 2>&1 | tee $(ECO_B0_BUILD)/gds_merge.log

# cells added, resized or moved against A0, and hold-buffer area, from the two DEFs
# $(call eco_count,START,ECO)
eco_count = python3 checks/eco_count.py --start $(1) --eco $(2) --lef $(CHECK_LEFS) \
  --changed-max-pct $(ECO_CHANGED_MAX_PCT) --hold-pattern '$(ECO_HOLD_PATTERN)' --hold-max-pct $(ECO_HOLD_BUFFER_MAX_PCT)

eco_b0_count:
	$(call require_files,eco_b0_count,$(ECO_B0_START_DEF) $(ECO_B0_BUILD)/$(TOP).def)
	$(call eco_count,$(ECO_B0_START_DEF),$(ECO_B0_BUILD)/$(TOP).def)

# The count must reject an ECO that moves too many cells.
eco_count_fails:
	@mkdir -p $(ECO_B0_BUILD)
	@$(call eco_count,tests/cases/eco_start.def,tests/cases/eco_too_many_moves.def) > $(ECO_B0_BUILD)/eco_count_fails.log; \
	  status=$$?; cat $(ECO_B0_BUILD)/eco_count_fails.log; \
	  test $$status -ne 0 && grep -q 'eco_count: FAIL (changed)' $(ECO_B0_BUILD)/eco_count_fails.log

# the B0 netlist against the RTL
eco_b0_equiv:
	@$(call equiv_check,$(TOP)_b0,eco_b0,$(ECO_B0_BUILD)/$(TOP).v)
