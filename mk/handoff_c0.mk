# C0 hand-off (the views of the metal-only ECO, the masks that it changed and the spares that it used)
# and the scan and reset checks on the C0 netlist

HANDOFF_C0_DIR := $(BUILD)/handoff_c0
ECO_C0_VIEWS_DIR := $(ECO_C0_BUILD)/views
ECO_C0_VIEWS := $(addprefix $(TOP).,odb def gds v spef)
ECO_C0_WRITTEN_VIEWS := $(TOP).lef $(foreach mode,$(VIEW_MODES),$(TOP)_c0_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP)_c0_$(corner).lib)
ECO_C0_RECORDS := changed_masks.txt spares_used.txt nets_rerouted.txt
HANDOFF_C0_FILES := $(ECO_C0_VIEWS) $(ECO_C0_WRITTEN_VIEWS) $(ECO_C0_RECORDS)
HANDOFF_C0_SIGNOFF ?= $(SIGNOFF_DIR)/$(TOP)_c0
MASK_COMPARE_THREADS := 4

.PHONY: handoff_c0 handoff_c0_check handoff_c0_check_fails scan_check_c0 reset_check_c0

# C0 views
$(ECO_C0_VIEWS_DIR)/$(TOP).lef: $(ECO_C0_BUILD)/$(TOP).odb flow/abstract.tcl
	@mkdir -p $(@D)
	set -o pipefail; $(call view_env,$<,) VIEW_LEF=$@ $(PNR) -no_init -exit flow/abstract.tcl 2>&1 | tee $(@D)/abstract.log

# C0 keeps the B0 constraints, with the reference registers named again on its own database.
$(ECO_C0_VIEWS_DIR)/$(TOP)_c0_%.sdc: constraints/$(TOP)_b0_%.sdc constraints/$(TOP)_%.sdc $(ECO_C0_BUILD)/$(TOP).odb \
  $(ECO_C0_BUILD)/$(TOP).spef flow/mode_sdc.tcl
	@mkdir -p $(@D)
	set -o pipefail; $(call view_env,$(ECO_C0_BUILD)/$(TOP).odb,$(ECO_C0_BUILD)/$(TOP).spef) CORNER=$(VIEW_SDC_CORNER) \
	  MODE_SDC=$< VIEW_SDC=$@ $(PNR) -no_init -exit flow/mode_sdc.tcl 2>&1 | tee $(@D)/sdc_$*.log

$(ECO_C0_VIEWS_DIR)/timing_model.sdc: $(ECO_C0_VIEWS_DIR)/$(TOP)_c0_func.sdc
	sed '/set_driving_cell/d' $< > $@

$(ECO_C0_VIEWS_DIR)/$(TOP)_c0_%.lib: $(ECO_C0_BUILD)/$(TOP).odb $(ECO_C0_BUILD)/$(TOP).spef \
  $(ECO_C0_VIEWS_DIR)/timing_model.sdc flow/timing_model.tcl
	set -o pipefail; $(call view_env,$(ECO_C0_BUILD)/$(TOP).odb,$(ECO_C0_BUILD)/$(TOP).spef) CORNER=$* \
	  VIEW_SDC=$(ECO_C0_VIEWS_DIR)/timing_model.sdc VIEW_LIBRARY=$(TOP)_c0_$* VIEW_LIB=$@ \
	  $(PNR) -no_init -exit flow/timing_model.tcl 2>&1 | tee $(@D)/timing_model_$*.log

# every layer of the C0 GDS against B0, reported whether or not a layer changed
$(HANDOFF_C0_DIR)/changed_masks.txt: $(ECO_B0_BUILD)/$(TOP).gds $(ECO_C0_BUILD)/$(TOP).gds checks/mask_compare.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) checks/mask_compare.py compare --base $(ECO_B0_BUILD)/$(TOP).gds --other $(ECO_C0_BUILD)/$(TOP).gds \
	  --base-name B0 --other-name C0 --threads $(MASK_COMPARE_THREADS) --out $@.new
	mv $@.new $@

# The ECO's own record of the spares is written with its edits.
$(ECO_C0_BUILD)/spares_used.txt: $(ECO_C0_BUILD)/edits.tcl ;

$(HANDOFF_C0_DIR)/spares_used.txt: $(ECO_C0_BUILD)/spares_used.txt $(ECO_C0_BUILD)/$(TOP).def scripts/spares_used.py
	@mkdir -p $(@D)
	python3 scripts/spares_used.py --record $< --slew $(ECO_C0_BUILD)/slew_buffers.txt --def $(ECO_C0_BUILD)/$(TOP).def --out $@.new
	mv $@.new $@

$(ECO_C0_BUILD)/nets_rerouted.txt: $(ECO_C0_BUILD)/$(TOP).odb ;

$(addprefix $(HANDOFF_C0_DIR)/,$(ECO_C0_VIEWS) nets_rerouted.txt): $(HANDOFF_C0_DIR)/%: $(ECO_C0_BUILD)/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_C0_DIR)/,$(ECO_C0_WRITTEN_VIEWS)): $(HANDOFF_C0_DIR)/%: $(ECO_C0_VIEWS_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_C0_DIR)/SHA256SUMS: $(addprefix $(HANDOFF_C0_DIR)/,$(HANDOFF_C0_FILES))
	cd $(@D) && sha256sum $(HANDOFF_C0_FILES) > $(@F)

handoff_c0: $(HANDOFF_C0_DIR)/SHA256SUMS
	@tail -n 2 $(HANDOFF_C0_DIR)/changed_masks.txt
	@head -n 1 $(HANDOFF_C0_DIR)/spares_used.txt

# read-back, no change on a base layer, and every net of B0 that C0 did not route again kept as it was
handoff_c0_check:
	$(call require_files,handoff_c0_check,$(addprefix $(HANDOFF_C0_DIR)/,$(HANDOFF_C0_FILES)))
	@status=0; \
	( $(call read_back,c0,$(HANDOFF_C0_DIR),$(HANDOFF_C0_DIR)/$(TOP).gds,$(HANDOFF_C0_DIR)/$(TOP).def,$(HANDOFF_C0_DIR)/$(TOP).v,$(addprefix $(HANDOFF_C0_DIR)/,$(filter %.sdc,$(HANDOFF_C0_FILES))),$(HANDOFF_C0_DIR)/$(TOP)_c0,$(HANDOFF_C0_SIGNOFF),$(HANDOFF_C0_DIR)/$(TOP).lef) ) || status=1; \
	python3 checks/mask_compare.py judge --report $(HANDOFF_C0_DIR)/changed_masks.txt || status=1; \
	python3 checks/held_nets.py --base $(ECO_B0_BUILD)/$(TOP).def --other $(HANDOFF_C0_DIR)/$(TOP).def \
	  --rerouted $(HANDOFF_C0_DIR)/nets_rerouted.txt || status=1; \
	exit $$status

# The mask check must reject a layout in which a spare inverter was resized in place.
MASK_CASE_DIR := $(CHECKS_BUILD)/selftest/mask
MASK_CASES := mask_before mask_spare_resized

$(MASK_CASE_DIR)/%.gds: tests/cases/%.def flow/gds_merge.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -rd design=$< -rd out=$@ -rd platform=$(CHECKS_PLATFORM) -rd top=mask_case -rd abstract="" \
	  -r flow/gds_merge.py > $(@D)/$*.log 2>&1 || { cat $(@D)/$*.log; exit 1; }

MASK_COMPARE_FAILS = $(KLAYOUT_PYTHON) checks/mask_compare.py compare --base $(MASK_CASE_DIR)/mask_before.gds \
  --other $(MASK_CASE_DIR)/mask_spare_resized.gds --base-name before --other-name after --threads 1 \
  --out $(MASK_CASE_DIR)/changed_masks.txt && python3 checks/mask_compare.py judge --report $(MASK_CASE_DIR)/changed_masks.txt

checks-selftest handoff_c0_check_fails: $(addprefix $(MASK_CASE_DIR)/,$(addsuffix .gds,$(MASK_CASES)))

handoff_c0_check_fails:
	@( $(MASK_COMPARE_FAILS) ) > $(MASK_CASE_DIR)/mask_spare_resized.log 2>&1; \
	  status=$$?; cat $(MASK_CASE_DIR)/mask_spare_resized.log; \
	  test $$status -ne 0 && grep -q 'FAIL, base layers changed: .*GATE' $(MASK_CASE_DIR)/mask_spare_resized.log
	@python3 checks/held_nets.py --base tests/cases/held_nets_before.def --other tests/cases/held_nets_moved.def \
	  --rerouted tests/cases/held_nets_rerouted.txt > $(MASK_CASE_DIR)/held_nets_moved.log 2>&1; \
	  status=$$?; cat $(MASK_CASE_DIR)/held_nets_moved.log; \
	  test $$status -ne 0 && grep -q 'FAIL, 0 held nets missing, 1 changed' $(MASK_CASE_DIR)/held_nets_moved.log

# scan shift through the chains of A0, which B0 and C0 keep
SCAN_C0_NETLIST ?= $(ECO_C0_BUILD)/$(TOP).v
SCAN_C0_CHAINS ?= $(CHECKS_LAYOUT)/scan_chains.txt
SCAN_C0_STICKY := u_seq.command_error*=C0 sticky flop, outside because joining a chain needs a chain edit that the metal-only change does not make

scan_check_c0: $(CELL_MODELS)
	$(call require_files,scan_check_c0,$(SCAN_C0_NETLIST) $(SCAN_C0_CHAINS))
	$(call scan_simulation,$(SCAN_C0_NETLIST),$(SCAN_C0_CHAINS),$(CHECKS_BUILD)/scan_c0,--census flow/settings/scan.tcl --outside '$(SCAN_C0_STICKY)')
	python3 checks/scan_check.py judge --out $(CHECKS_BUILD)/scan_c0 --log $(CHECKS_BUILD)/scan_c0/sim.log

# four-state reset from power-up, on the patched RTL and on the routed C0 netlist
RESET_C0_NETLIST ?= $(ECO_C0_BUILD)/$(TOP).v

reset_check_c0: $(CELL_MODELS)
	$(call require_files,reset_check_c0,$(RESET_C0_NETLIST) $(C0_RTL_FILES))
	@status=0; \
	( $(call reset_run,c0_rtl,SIM_RUN,$(CELL_MODELS) $(MACRO_MODELS) $(C0_RTL_FILES)) ) || status=1; \
	( $(call reset_run,c0_netlist,SIM_NETLIST_RUN,$(CELL_MODELS) $(MACRO_MODELS) $(RESET_C0_NETLIST)) ) || status=1; \
	exit $$status
