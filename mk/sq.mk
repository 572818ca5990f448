# The square derivative: the C0 RTL, with the modules of rtl_sq/ in place of their copies, built by
# the released flow in the second SoC's slot, with A0's clocks under the B0 limits and the settings
# of the grade's repairs and of flow/settings_sq/

SQ := sq
SQ_BUILD := $(BUILD)/$(TOP)_$(SQ)
SQ_RTL_DIR := rtl_$(SQ)
SQ_DESIGN := $(SQ_BUILD)/design.json
SQ_SDC := constraints/$(TOP)_$(SQ)_func.sdc
SQ_SHIFT_SDC := constraints/$(TOP)_$(SQ)_shift.sdc
SQ_SETTINGS := flow/settings_1g25 flow/settings_$(SQ)
# Every flop drives a scan input after stitching, which synthesis never sees, so the flops start at x2.
SQ_SYNTH_OPTIONS := -min-flop-drive 2
SQ_STAGES := $(addsuffix _$(SQ),synth $(FLOW_STAGES) flow_checks equiv_synth equiv_place equiv_route equiv)

.PHONY: sq_design floorplan_check_sq_fails path_classes_$(SQ) bench_$(SQ) flow_picture_routed_$(SQ) flow_picture_$(SQ) congestion_map_$(SQ) $(SQ_STAGES)

$(SQ_BUILD)/rtl.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "$(SQ_RTL_DIR)"; ls $(SQ_RTL_DIR)/*.sv 2>/dev/null | xargs -r sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "sq_design: modules changed"; fi

$(SQ_DESIGN): design.json scripts/c0_design.py $(wildcard eco/c0/bench_runs) $(C0_RTL_DIR)/.patched $(C0_TB_DIR)/.patched \
  $(SQ_BUILD)/rtl.sha256
	@mkdir -p $(@D)
	python3 scripts/c0_design.py --design design.json --rtl $(C0_RTL_DIR) --bench $(C0_TB_DIR) \
	  $(if $(wildcard eco/c0/bench_runs),--runs eco/c0/bench_runs) $(if $(wildcard $(SQ_RTL_DIR)/*.sv),--replace $(SQ_RTL_DIR)) \
	  --sdc $(SQ_SDC) --out $@

sq_design: $(SQ_DESIGN)

sq_rtl_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SQ_DESIGN))

SQ_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(SQ_BUILD) SYNTH_DIR=$(SQ_BUILD)/synth \
  SYNTH_SDC=$(SQ_SDC) SDC=$(SQ_SDC) SHIFT_SDC=$(SQ_SHIFT_SDC) LEVEL_SETTINGS="$(SQ_SETTINGS)" SYNTH_OPTIONS="$(SQ_SYNTH_OPTIONS)" \
  RTL_FILES="$(sq_rtl_files)" EQUIV_RTL="$(sq_rtl_files)"

$(SQ_STAGES): %_$(SQ): $(SQ_DESIGN)
	$(SQ_MAKE) $*

flow_picture_routed_$(SQ): $(SQ_DESIGN)
	$(SQ_MAKE) flow_picture_routed PICTURE_ROUTED=doc/layout_routed_$(SQ).png \
	  PICTURE_ROUTED_TARGET=flow_picture_routed_$(SQ)

bench_$(SQ): $(SQ_DESIGN)
	$(MAKE) --no-print-directory bench_c0 BENCH_C0_DESIGN=$(SQ_DESIGN) BENCH_C0_BUILD=$(BUILD)/bench_$(SQ)

# own checks and hand-off
SQ_HANDOFF_DIR := $(BUILD)/handoff_$(SQ)
SQ_CHECKS := $(addsuffix _$(SQ),scan_check reset_check clock_check cell_check reset_paths floorplan_check handoff)
SQ_CHECK_MAKE = $(SQ_MAKE) CHECKS_LAYOUT=$(SQ_BUILD) CHECKS_BUILD=$(BUILD)/checks_$(SQ) \
  CLOCK_SDC=$(SQ_SDC) RESET_SDC=$(SQ_SDC) RESET_RTL="$(sq_rtl_files)" FLOORPLAN_UTILIZATION_PCT=58 FLOORPLAN_UTILIZATION_TOLERANCE_PCT= \
  HANDOFF_DIR=$(SQ_HANDOFF_DIR) VIEW_CONSTRAINTS=constraints/$(TOP)_$(SQ)

.PHONY: $(SQ_CHECKS) handoff_check_$(SQ)

$(SQ_CHECKS): %_$(SQ): $(SQ_DESIGN)
	$(SQ_CHECK_MAKE) $*

# the second SoC's slot
handoff_check_$(SQ): HANDOFF_OUTLINE_UM := 189.0 189.0

handoff_check_$(SQ):
	$(call require_files,handoff_check_$(SQ),$(addprefix $(SQ_HANDOFF_DIR)/,$(HANDOFF_FILES)))
	@$(call read_back,$(SQ),$(SQ_HANDOFF_DIR),$(SQ_HANDOFF_DIR)/$(TOP).gds,$(SQ_HANDOFF_DIR)/$(TOP).def,$(SQ_HANDOFF_DIR)/$(TOP).v,$(addprefix $(SQ_HANDOFF_DIR)/,$(filter %.sdc,$(HANDOFF_FILES))),$(SQ_HANDOFF_DIR)/$(TOP),$(SIGNOFF_DIR)/$(TOP)_$(SQ),$(SQ_HANDOFF_DIR)/$(TOP).lef)

# pictures of the placement and of its routing demand
SQ_CONGESTION_MAP ?= doc/congestion_sq.png
SQ_PICTURE_PLACED ?= doc/layout_placed_sq.png

flow_picture_$(SQ): $(SQ_DESIGN)
	$(SQ_MAKE) flow_picture PICTURE_PLACED=$(SQ_PICTURE_PLACED) PICTURE_PLACED_TARGET=flow_picture_$(SQ)

congestion_map_$(SQ): $(SQ_DESIGN)
	$(SQ_MAKE) congestion_map CONGESTION_MAP=$(SQ_CONGESTION_MAP) CONGESTION_MAP_TARGET=congestion_map_$(SQ)

# The derivative's floorplan check must reject the derivative laid out with A0's pin sides.
SQ_A0_SIDES_BUILD := $(BUILD)/$(TOP)_sq_a0_sides

floorplan_check_sq_fails: $(SQ_DESIGN)
	$(SQ_MAKE) floorplan FLOW_BUILD=$(SQ_A0_SIDES_BUILD) NETLIST=$(SQ_BUILD)/synth/$(TOP).v \
	  LEVEL_SETTINGS="$(SQ_SETTINGS) tests/cases/sq_a0_sides" > $(SQ_A0_SIDES_BUILD).log 2>&1 || { tail $(SQ_A0_SIDES_BUILD).log; exit 1; }
	@python3 checks/floorplan_check.py --def $(SQ_A0_SIDES_BUILD)/floorplan/$(TOP).def --settings flow/settings \
	  $(addprefix --settings ,$(SQ_SETTINGS)) --lef-dir $(PLATFORM_DIR)/lef --only outline,pins > $(SQ_A0_SIDES_BUILD)/check.log; \
	  status=$$?; grep -v '^FAIL' $(SQ_A0_SIDES_BUILD)/check.log; grep -c '^FAIL' $(SQ_A0_SIDES_BUILD)/check.log | sed 's/$$/ failures, the first:/'; \
	  grep -m 3 '^FAIL' $(SQ_A0_SIDES_BUILD)/check.log; \
	  test $$status -ne 0 && grep -q 'cmd_valid lies on the south edge, expected east' $(SQ_A0_SIDES_BUILD)/check.log \
	    && grep -q 'res_tvalid lies on the east edge, expected south' $(SQ_A0_SIDES_BUILD)/check.log

# placed timing by path class, with the worst path of each
path_classes_$(SQ): $(SQ_DESIGN)
	set -o pipefail; TOP=$(TOP) FLOW_BUILD=$(SQ_BUILD) NETLIST=$(SQ_BUILD)/synth/$(TOP).v SDC=$(SQ_SDC) SHIFT_SDC=$(SQ_SHIFT_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) FLOW_HOOKS=$(PNR_HOOKS) LEVEL_SETTINGS="$(SQ_SETTINGS)" \
	  PATH_STAGE=detail_place PATH_SLACK_PS=0 PATH_ENDS=$(SQ_BUILD)/detail_place/path_ends.tsv \
	  $(PNR) -no_init -exit flow/path_ends.tcl 2>&1 | tail -n 1
	python3 scripts/path_classes.py $(SQ_BUILD)/detail_place/path_ends.tsv --margin 44 --out $(SQ_BUILD)/detail_place/path_classes.txt
