# The 1.25 GHz grade: the C0 RTL with the modules of rtl_1g25/ in place of their copies, built by the
# released flow with the grade's constraints and the settings of flow/settings_1g25/

GRADE := 1g25
GRADE_BUILD := $(BUILD)/$(TOP)_$(GRADE)
GRADE_RTL_DIR := rtl_$(GRADE)
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_PERIOD_NS := 0.8
GRADE_SDC := constraints/$(TOP)_$(GRADE)_func.sdc
GRADE_SHIFT_SDC := constraints/$(TOP)_$(GRADE)_shift.sdc
GRADE_SETTINGS_DIR := flow/settings_$(GRADE)
GRADE_STAGES := $(addsuffix _$(GRADE),synth $(FLOW_STAGES) flow_checks equiv_synth equiv_place equiv_route equiv)

.PHONY: grade_design bench_$(GRADE) flow_picture_routed_$(GRADE) $(GRADE_STAGES)

# The description is written again when the grade's modules change in content, or another folder
# of them is named.
$(GRADE_BUILD)/rtl.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "$(GRADE_RTL_DIR)"; cd $(GRADE_RTL_DIR) && ls *.sv 2>/dev/null | xargs -r sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "grade_design: modules changed"; fi

$(GRADE_DESIGN): design.json scripts/c0_design.py $(wildcard eco/c0/bench_runs) $(C0_RTL_DIR)/.patched $(C0_TB_DIR)/.patched \
  $(GRADE_BUILD)/rtl.sha256
	@mkdir -p $(@D)
	python3 scripts/c0_design.py --design design.json --rtl $(C0_RTL_DIR) --bench $(C0_TB_DIR) \
	  $(if $(wildcard eco/c0/bench_runs),--runs eco/c0/bench_runs) --replace $(GRADE_RTL_DIR) \
	  --period $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC) --out $@

grade_design: $(GRADE_DESIGN)

# the grade's file list, read when a recipe runs
grade_rtl_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GRADE_DESIGN))

# Synthesis and every layout stage run in a make of their own on the grade's build folder.
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_BUILD) SYNTH_DIR=$(GRADE_BUILD)/synth \
  SYNTH_SDC=$(GRADE_SDC) SDC=$(GRADE_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) LEVEL_SETTINGS=$(GRADE_SETTINGS_DIR) \
  RTL_FILES="$(grade_rtl_files)" EQUIV_RTL="$(grade_rtl_files)"

$(GRADE_STAGES): %_$(GRADE): $(GRADE_DESIGN)
	$(GRADE_MAKE) $*

# the grade's routed picture, beside A0's
flow_picture_routed_$(GRADE): $(GRADE_DESIGN)
	$(GRADE_MAKE) flow_picture_routed PICTURE_ROUTED=doc/layout_routed_$(GRADE).png \
	  PICTURE_ROUTED_TARGET=flow_picture_routed_$(GRADE)

# the C0 bench at the grade's period, on every run of the grade's design description
bench_$(GRADE): $(GRADE_DESIGN)
	$(MAKE) --no-print-directory bench_c0 BENCH_C0_DESIGN=$(GRADE_DESIGN) BENCH_C0_BUILD=$(BUILD)/bench_$(GRADE) \
	  BENCH_PERIOD_NS=$(GRADE_PERIOD_NS)

# the grade's own checks, as A0's on the grade's build, and its hand-off
GRADE_HANDOFF_DIR := $(BUILD)/handoff_$(GRADE)
GRADE_CHECKS := $(addsuffix _$(GRADE),scan_check reset_check clock_check cell_check reset_paths floorplan_check handoff)
GRADE_CHECK_MAKE = $(GRADE_MAKE) CHECKS_LAYOUT=$(GRADE_BUILD) CHECKS_BUILD=$(BUILD)/checks_$(GRADE) \
  CLOCK_SDC=$(GRADE_SDC) RESET_SDC=$(GRADE_SDC) RESET_HANDSHAKE_MAX_PS=800 RESET_RTL="$(grade_rtl_files)" \
  HANDOFF_DIR=$(GRADE_HANDOFF_DIR) VIEW_CONSTRAINTS=constraints/$(TOP)_$(GRADE) SCAN_OUTSIDE='$(GRADE_SCAN_OUTSIDE)'

# The gate registers of the core handshake outputs follow the synchronized core reset a stage
# later and clear with it at once, and no scan flop of the kit has an asynchronous clear.
GRADE_SCAN_OUTSIDE := port_gate*=reset gate of a core handshake output, a third stage of the core reset synchronizer

.PHONY: $(GRADE_CHECKS) handoff_check_$(GRADE)

$(GRADE_CHECKS): %_$(GRADE): $(GRADE_DESIGN)
	$(GRADE_CHECK_MAKE) $*

# The grade has an abstract of its own, from its own routed database.
handoff_check_$(GRADE):
	$(call require_files,handoff_check_$(GRADE),$(addprefix $(GRADE_HANDOFF_DIR)/,$(HANDOFF_FILES)))
	@$(call read_back,$(GRADE),$(GRADE_HANDOFF_DIR),$(GRADE_HANDOFF_DIR)/$(TOP).gds,$(GRADE_HANDOFF_DIR)/$(TOP).def,$(GRADE_HANDOFF_DIR)/$(TOP).v,$(addprefix $(GRADE_HANDOFF_DIR)/,$(filter %.sdc,$(HANDOFF_FILES))),$(GRADE_HANDOFF_DIR)/$(TOP),$(SIGNOFF_DIR)/$(TOP)_$(GRADE),$(GRADE_HANDOFF_DIR)/$(TOP).lef)
