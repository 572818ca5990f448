BUILD ?= build
TOP ?= ivr
FLOW_BUILD := $(BUILD)/$(TOP)
NETLIST ?= $(FLOW_BUILD)/synth/$(TOP).v
SDC ?= constraints/$(TOP)_func.sdc
SHIFT_SDC ?= constraints/$(TOP)_shift.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
IMAGE_CONVERT ?= convert
PNR_HOOKS ?= tools/pnr_hooks
PNR_THREADS := 8

# Another level of the block passes LEVEL_SETTINGS, its folders of settings, each overriding the
# released ones and the folders before it.
LEVEL_SETTINGS ?=

FLOW_ENV = TOP=$(TOP) FLOW_BUILD=$(FLOW_BUILD) NETLIST=$(NETLIST) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) FLOW_HOOKS=$(PNR_HOOKS) \
  $(if $(LEVEL_SETTINGS),LEVEL_SETTINGS="$(LEVEL_SETTINGS)")

FLOW_COMMON := flow/common.tcl
floorplan_inputs := flow/floorplan.tcl flow/settings/floorplan.tcl $(NETLIST) $(SDC)
pdn_inputs := flow/pdn.tcl flow/settings/pdn.tcl $(FLOW_BUILD)/floorplan/$(TOP).odb
scan_swap_inputs := flow/scan_swap.tcl flow/settings/scan.tcl $(FLOW_BUILD)/pdn/$(TOP).odb $(SDC)
place_inputs := flow/place.tcl flow/settings/place.tcl flow/settings/floorplan.tcl flow/settings/scan.tcl $(FLOW_BUILD)/scan_swap/$(TOP).odb $(SDC)
stitch_inputs := flow/scan_stitch.tcl flow/settings/scan.tcl $(FLOW_BUILD)/place/$(TOP).odb $(SDC)
spares_inputs := flow/spares.tcl flow/settings/spares.tcl $(FLOW_BUILD)/stitch/$(TOP).odb $(SDC)
detail_place_inputs := flow/detail_place.tcl flow/settings/detail_place.tcl flow/settings/floorplan.tcl $(FLOW_BUILD)/spares/$(TOP).odb $(SDC)
cts_inputs := flow/cts.tcl flow/settings/cts.tcl flow/settings/floorplan.tcl $(FLOW_BUILD)/detail_place/$(TOP).odb $(SDC)
route_inputs := flow/route.tcl flow/settings/route.tcl flow/settings/floorplan.tcl $(FLOW_BUILD)/cts/$(TOP).odb $(SDC)
route_eco_inputs := flow/route_eco.tcl flow/settings/route_eco.tcl flow/settings/route.tcl flow/settings/floorplan.tcl \
  $(FLOW_BUILD)/route/$(TOP).odb $(SDC) $(SHIFT_SDC)
final_inputs := flow/final.tcl flow/settings/final.tcl flow/settings/route.tcl $(FLOW_BUILD)/route_eco/$(TOP).odb $(SDC)

floorplan_script := flow/floorplan.tcl
pdn_script := flow/pdn.tcl
scan_swap_script := flow/scan_swap.tcl
place_script := flow/place.tcl
stitch_script := flow/scan_stitch.tcl
spares_script := flow/spares.tcl
detail_place_script := flow/detail_place.tcl
cts_script := flow/cts.tcl
route_script := flow/route.tcl
route_eco_script := flow/route_eco.tcl
final_script := flow/final.tcl

FLOW_STAGES := floorplan pdn scan_swap place stitch spares detail_place cts route route_eco final

.PHONY: $(FLOW_STAGES) handoff flow_checks flow_picture flow_picture_routed congestion_map floorplan_check floorplan_check_fails \
  floorplan_spares_fails floorplan_chain_ends_fails FORCE

# the level's files of the settings that a stage reads
level_settings = $(foreach folder,$(LEVEL_SETTINGS),$(wildcard $(patsubst flow/settings/%,$(folder)/%,$(filter flow/settings/%,$($(1)_inputs)))))

# A stage runs again only when the checksum of its inputs changes, so a touched but unchanged file
# restarts nothing.
define stage_rules
$(FLOW_BUILD)/$(1)/inputs.sha256: $(FLOW_COMMON) $$($(1)_inputs) FORCE
	@mkdir -p $$(@D)
	@{ echo "$(PNR) $(PNR_THREADS) $(NETLIST) $(SDC)"; \
	   sha256sum $(FLOW_COMMON) $$($(1)_inputs) $$(wildcard $(PNR_HOOKS)/$(1)_*.tcl) $$(call level_settings,$(1)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi

$(FLOW_BUILD)/$(1)/$(TOP).odb: $(FLOW_BUILD)/$(1)/inputs.sha256
	set -o pipefail; $(FLOW_ENV) $(PNR) -no_init -exit $$($(1)_script) 2>&1 | tee $(FLOW_BUILD)/$(1)/$(1).log

$(1): $(FLOW_BUILD)/$(1)/$(TOP).odb
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call stage_rules,$(stage))))

$(FLOW_BUILD)/stitch/scan_chains.txt $(FLOW_BUILD)/scan_chains.txt: $(FLOW_BUILD)/stitch/$(TOP).odb
$(FLOW_BUILD)/spares/spares.txt: $(FLOW_BUILD)/spares/$(TOP).odb

# The placed database fails on unconstrained endpoints, constraints that match nothing, illegal
# macros and unconnected supplies.
flow_checks: $(FLOW_BUILD)/place/$(TOP).odb
	set -o pipefail; $(FLOW_ENV) $(PNR) -no_init -exit flow/place_checks.tcl 2>&1 | tee $(FLOW_BUILD)/place/flow_checks.log
	@! grep -E 'STA-036[0-9]|not found|matches nothing' $(FLOW_BUILD)/place/flow_checks.log

# Cells narrower than a pixel are not drawn, so the picture is drawn large and then scaled down.
# The spare clusters are ringed in yellow.
# $(call picture,STAGE,WHAT,TARGET,PNG)
define picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FLOW_BUILD)/$(1)/$(TOP).def \
	  PICTURE=$(FLOW_BUILD)/$(1)/layout.png PICTURE_MARKS=$(FLOW_BUILD)/$(1)/spare_marks.mvg PICTURE_WIDTH=1600 \
	  $(OPENROAD) -no_init -exit flow/picture.tcl
	$(IMAGE_CONVERT) $(FLOW_BUILD)/$(1)/layout.png -fill none -stroke yellow -strokewidth 5 \
	  -draw "$$(cat $(FLOW_BUILD)/$(1)/spare_marks.mvg)" -resize 800x -colors 64 \
	  -set comment "$(2) layout of $(TOP), drawn by make $(3) (flow/picture.tcl)" $(4)
endef

PICTURE_PLACED ?= doc/layout_placed.png
PICTURE_PLACED_TARGET ?= flow_picture

flow_picture: $(FLOW_BUILD)/detail_place/$(TOP).odb
	$(call picture,detail_place,placed,$(PICTURE_PLACED_TARGET),$(PICTURE_PLACED))

# routing demand of the placement's global route, with the edges over capacity
CONGESTION_MAP ?= $(FLOW_BUILD)/congestion/congestion.png
CONGESTION_MAP_TARGET ?= congestion_map

congestion_map: $(FLOW_BUILD)/detail_place/$(TOP).odb flow/congestion_map.tcl scripts/congestion_map.py
	@mkdir -p $(FLOW_BUILD)/congestion
	set -o pipefail; $(FLOW_ENV) $(PNR) -no_init -exit flow/congestion_map.tcl 2>&1 | tee $(FLOW_BUILD)/congestion/congestion_map.log
	python3 scripts/congestion_map.py --segments $(FLOW_BUILD)/congestion/segments.txt \
	  --def $(FLOW_BUILD)/detail_place/$(TOP).def --report $(FLOW_BUILD)/congestion/congestion.rpt \
	  --title "routing demand of $(TOP) at global route after placement, drawn by make $(CONGESTION_MAP_TARGET)" \
	  --out $(CONGESTION_MAP)

PICTURE_ROUTED ?= doc/layout_routed.png
PICTURE_ROUTED_TARGET ?= flow_picture_routed

flow_picture_routed: $(FLOW_BUILD)/final/$(TOP).odb
	$(call picture,final,routed,$(PICTURE_ROUTED_TARGET),$(PICTURE_ROUTED))

floorplan_check: $(FLOW_BUILD)/detail_place/$(TOP).odb
	python3 checks/floorplan_check.py --def $(FLOW_BUILD)/detail_place/$(TOP).def \
	  --floorplan $(FLOW_BUILD)/floorplan/$(TOP).def --settings flow/settings $(addprefix --settings ,$(LEVEL_SETTINGS)) \
	  --chains $(FLOW_BUILD)/scan_chains.txt --lef-dir $(PLATFORM_DIR)/lef

# The check must reject a layout with a pin on the wrong side, and one with a spare cluster taken out,
# on coverage alone.
floorplan_check_fails: floorplan_spares_fails floorplan_chain_ends_fails
	@mkdir -p $(FLOW_BUILD)
	@python3 checks/floorplan_check.py --def tests/cases/pin_wrong_side.def --settings flow/settings \
	  --lef-dir $(PLATFORM_DIR)/lef --only pins > $(FLOW_BUILD)/pin_wrong_side.log; \
	  status=$$?; cat $(FLOW_BUILD)/pin_wrong_side.log; \
	  test $$status -ne 0 && grep -q 'res_tdata\[0\] lies on the west edge' $(FLOW_BUILD)/pin_wrong_side.log

floorplan_spares_fails:
	@mkdir -p $(FLOW_BUILD)
	@python3 checks/floorplan_check.py --def tests/cases/spare_cluster_removed.def --settings flow/settings \
	  --lef-dir $(PLATFORM_DIR)/lef --only spares > $(FLOW_BUILD)/spare_cluster_removed.log; \
	  status=$$?; cat $(FLOW_BUILD)/spare_cluster_removed.log; \
	  test $$status -ne 0 && grep -q 'clusters 004 of 000 to 013 are missing' $(FLOW_BUILD)/spare_cluster_removed.log \
	    && grep -q 'sites lie beyond 20 um of every spare cluster' $(FLOW_BUILD)/spare_cluster_removed.log \
	    && grep -q 'floorplan_check: FAIL, [0-9]* passed, 2 failed' $(FLOW_BUILD)/spare_cluster_removed.log

# Under the grade's settings the check must reject a chain whose last flop stands 30 um from its
# scan_out pin.
floorplan_chain_ends_fails:
	@mkdir -p $(FLOW_BUILD)
	@python3 checks/floorplan_check.py --def tests/cases/chain_end_moved.def --settings flow/settings \
	  --settings $(GRADE_SETTINGS_DIR) --chains tests/cases/chain_end_moved_chains.txt --lef-dir $(PLATFORM_DIR)/lef \
	  --only chain_ends > $(FLOW_BUILD)/chain_end_moved.log; \
	  status=$$?; cat $(FLOW_BUILD)/chain_end_moved.log; \
	  test $$status -ne 0 && grep -q 'chain 5 ends 31.8 um from scan_out\[5\]' $(FLOW_BUILD)/chain_end_moved.log

# hand-off views
KLAYOUT ?= klayout
FINAL_DIR := $(FLOW_BUILD)/final
VIEWS_DIR := $(FINAL_DIR)/views
HANDOFF_DIR := $(BUILD)/handoff
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_THREADS := 4
# the constraints of each mode, VIEW_CONSTRAINTS_MODE.sdc
VIEW_CONSTRAINTS ?= constraints/$(TOP)
# the corner at which the SDC of each mode names its reference registers
VIEW_SDC_CORNER := SS
# the kit ships these macros without a layout, so they stay empty cells in the GDS
ABSTRACT_MACROS := fakeram_256x64 fakeram_256x128

FINAL_VIEWS := $(addprefix $(TOP).,odb def gds v spef)
WRITTEN_VIEWS := $(TOP).lef $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib)
HANDOFF_FILES := $(FINAL_VIEWS) $(WRITTEN_VIEWS)

# $(call view_env,DATABASE,SPEF) for the scripts that write views from a routed database
view_env = $(FLOW_ENV) THREADS=$(VIEW_THREADS) VIEW_DB=$(1) VIEW_SPEF=$(2)

$(addprefix $(FINAL_DIR)/$(TOP).,def v spef): $(FINAL_DIR)/$(TOP).odb

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).odb flow/gds_merge.py
	set -o pipefail; $(KLAYOUT) -zz -rd design=$(FINAL_DIR)/$(TOP).def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd top=$(TOP) -rd abstract="$(ABSTRACT_MACROS)" -r flow/gds_merge.py 2>&1 | tee $(FINAL_DIR)/gds_merge.log

$(VIEWS_DIR)/$(TOP).lef: $(FINAL_DIR)/$(TOP).odb flow/abstract.tcl
	@mkdir -p $(@D)
	set -o pipefail; $(call view_env,$<,) VIEW_LEF=$@ $(PNR) -no_init -exit flow/abstract.tcl 2>&1 | tee $(@D)/abstract.log

# The SDC of each mode names the reference registers of its port budgets, so it needs the routed block.
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEW_CONSTRAINTS)_%.sdc $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).spef flow/mode_sdc.tcl
	@mkdir -p $(@D)
	set -o pipefail; $(call view_env,$(FINAL_DIR)/$(TOP).odb,$(FINAL_DIR)/$(TOP).spef) CORNER=$(VIEW_SDC_CORNER) \
	  MODE_SDC=$< VIEW_SDC=$@ $(PNR) -no_init -exit flow/mode_sdc.tcl 2>&1 | tee $(@D)/sdc_$*.log

# The timing views are written from the functional constraints without port drivers, which the
# model would otherwise count into every arc.
$(VIEWS_DIR)/timing_model.sdc: $(VIEWS_DIR)/$(TOP)_func.sdc
	sed '/set_driving_cell/d' $< > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).spef $(VIEWS_DIR)/timing_model.sdc flow/timing_model.tcl
	set -o pipefail; $(call view_env,$(FINAL_DIR)/$(TOP).odb,$(FINAL_DIR)/$(TOP).spef) CORNER=$* \
	  VIEW_SDC=$(VIEWS_DIR)/timing_model.sdc VIEW_LIBRARY=$(TOP)_$* VIEW_LIB=$@ \
	  $(PNR) -no_init -exit flow/timing_model.tcl 2>&1 | tee $(@D)/timing_model_$*.log

$(addprefix $(HANDOFF_DIR)/,$(FINAL_VIEWS)): $(HANDOFF_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/,$(WRITTEN_VIEWS)): $(HANDOFF_DIR)/%: $(VIEWS_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/SHA256SUMS: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	cd $(@D) && sha256sum $(HANDOFF_FILES) > $(@F)

handoff: $(HANDOFF_DIR)/SHA256SUMS
