BUILD ?= build
TOP ?= ivr
FLOW_BUILD := $(BUILD)/$(TOP)
NETLIST ?= $(FLOW_BUILD)/synth/$(TOP).v
SDC ?= constraints/$(TOP)_func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
IMAGE_CONVERT ?= convert
PNR_HOOKS ?= tools/pnr_hooks
PNR_THREADS := 8

FLOW_ENV = TOP=$(TOP) FLOW_BUILD=$(FLOW_BUILD) NETLIST=$(NETLIST) SDC=$(SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) FLOW_HOOKS=$(PNR_HOOKS)

FLOW_COMMON := flow/common.tcl
floorplan_inputs := flow/floorplan.tcl flow/settings/floorplan.tcl $(NETLIST) $(SDC)
pdn_inputs := flow/pdn.tcl flow/settings/pdn.tcl $(FLOW_BUILD)/floorplan/$(TOP).odb
scan_swap_inputs := flow/scan_swap.tcl flow/settings/scan.tcl $(FLOW_BUILD)/pdn/$(TOP).odb $(SDC)
place_inputs := flow/place.tcl flow/settings/place.tcl flow/settings/floorplan.tcl flow/settings/scan.tcl $(FLOW_BUILD)/scan_swap/$(TOP).odb $(SDC)
stitch_inputs := flow/scan_stitch.tcl flow/settings/scan.tcl $(FLOW_BUILD)/place/$(TOP).odb $(SDC)
detail_place_inputs := flow/detail_place.tcl flow/settings/detail_place.tcl $(FLOW_BUILD)/stitch/$(TOP).odb $(SDC)
cts_inputs := flow/cts.tcl flow/settings/cts.tcl flow/settings/floorplan.tcl $(FLOW_BUILD)/detail_place/$(TOP).odb $(SDC)
route_inputs := flow/route.tcl flow/settings/route.tcl flow/settings/floorplan.tcl $(FLOW_BUILD)/cts/$(TOP).odb $(SDC)
route_eco_inputs := flow/route_eco.tcl flow/settings/route_eco.tcl flow/settings/route.tcl flow/settings/floorplan.tcl \
  $(FLOW_BUILD)/route/$(TOP).odb $(SDC)
final_inputs := flow/final.tcl flow/settings/final.tcl flow/settings/route.tcl $(FLOW_BUILD)/route_eco/$(TOP).odb $(SDC)

floorplan_script := flow/floorplan.tcl
pdn_script := flow/pdn.tcl
scan_swap_script := flow/scan_swap.tcl
place_script := flow/place.tcl
stitch_script := flow/scan_stitch.tcl
detail_place_script := flow/detail_place.tcl
cts_script := flow/cts.tcl
route_script := flow/route.tcl
route_eco_script := flow/route_eco.tcl
final_script := flow/final.tcl

FLOW_STAGES := floorplan pdn scan_swap place stitch detail_place cts route route_eco final

.PHONY: $(FLOW_STAGES) handoff flow_checks flow_picture floorplan_check floorplan_check_fails FORCE

# A stage runs again only when the checksum of its inputs changes, so a touched but unchanged file
# restarts nothing.
define stage_rules
$(FLOW_BUILD)/$(1)/inputs.sha256: $(FLOW_COMMON) $$($(1)_inputs) FORCE
	@mkdir -p $$(@D)
	@{ echo "$(PNR) $(PNR_THREADS) $(NETLIST) $(SDC)"; \
	   sha256sum $(FLOW_COMMON) $$($(1)_inputs) $$(wildcard $(PNR_HOOKS)/$(1)_*.tcl); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi

$(FLOW_BUILD)/$(1)/$(TOP).odb: $(FLOW_BUILD)/$(1)/inputs.sha256
	set -o pipefail; $(FLOW_ENV) $(PNR) -no_init -exit $$($(1)_script) 2>&1 | tee $(FLOW_BUILD)/$(1)/$(1).log

$(1): $(FLOW_BUILD)/$(1)/$(TOP).odb
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call stage_rules,$(stage))))

$(FLOW_BUILD)/stitch/scan_chains.txt $(FLOW_BUILD)/scan_chains.txt: $(FLOW_BUILD)/stitch/$(TOP).odb

# The placed database fails on unconstrained endpoints, constraints that match nothing, illegal
# macros and unconnected supplies.
flow_checks: $(FLOW_BUILD)/place/$(TOP).odb
	set -o pipefail; $(FLOW_ENV) $(PNR) -no_init -exit flow/place_checks.tcl 2>&1 | tee $(FLOW_BUILD)/place/flow_checks.log
	@! grep -E 'STA-036[0-9]|not found|matches nothing' $(FLOW_BUILD)/place/flow_checks.log

# Cells narrower than a pixel are not drawn, so the picture is drawn large and then scaled down.
flow_picture: $(FLOW_BUILD)/detail_place/$(TOP).odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FLOW_BUILD)/detail_place/$(TOP).def \
	  PICTURE=$(FLOW_BUILD)/detail_place/layout.png PICTURE_WIDTH=1600 $(OPENROAD) -no_init -exit flow/picture.tcl
	$(IMAGE_CONVERT) $(FLOW_BUILD)/detail_place/layout.png -resize 800x -colors 64 \
	  -set comment "placed layout of $(TOP), drawn by make flow_picture (flow/picture.tcl)" doc/layout_placed.png

floorplan_check: $(FLOW_BUILD)/detail_place/$(TOP).odb
	python3 checks/floorplan_check.py --def $(FLOW_BUILD)/detail_place/$(TOP).def \
	  --floorplan $(FLOW_BUILD)/floorplan/$(TOP).def --settings flow/settings \
	  --chains $(FLOW_BUILD)/scan_chains.txt --lef-dir $(PLATFORM_DIR)/lef

# The check must reject a layout with a pin on the wrong side.
floorplan_check_fails:
	@mkdir -p $(FLOW_BUILD)
	@python3 checks/floorplan_check.py --def tests/cases/pin_wrong_side.def --settings flow/settings \
	  --lef-dir $(PLATFORM_DIR)/lef --only pins > $(FLOW_BUILD)/pin_wrong_side.log; \
	  status=$$?; cat $(FLOW_BUILD)/pin_wrong_side.log; \
	  test $$status -ne 0 && grep -q 'res_tdata\[0\] lies on the west edge' $(FLOW_BUILD)/pin_wrong_side.log

# hand-off views
KLAYOUT ?= klayout
FINAL_DIR := $(FLOW_BUILD)/final
HANDOFF_DIR := $(BUILD)/handoff
VIEW_CORNERS := SS TT FF
# the kit ships these macros without a layout, so they stay empty cells in the GDS
ABSTRACT_MACROS := fakeram_256x64 fakeram_256x128
HANDOFF_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef $(TOP).sdc $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib)

$(addprefix $(FINAL_DIR)/$(TOP).,def v lef spef sdc): $(FINAL_DIR)/$(TOP).odb

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).odb flow/gds_merge.py
	set -o pipefail; $(KLAYOUT) -zz -rd design=$(FINAL_DIR)/$(TOP).def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd top=$(TOP) -rd abstract="$(ABSTRACT_MACROS)" -r flow/gds_merge.py 2>&1 | tee $(FINAL_DIR)/gds_merge.log

# The timing views are written from constraints without port drivers, which the model would
# otherwise count into every arc.
$(FINAL_DIR)/$(TOP)_views.sdc: $(SDC) $(FINAL_DIR)/$(TOP).odb
	sed '/set_driving_cell/d' $(SDC) > $@

$(FINAL_DIR)/$(TOP)_%.lib: $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).spef $(FINAL_DIR)/$(TOP)_views.sdc flow/timing_model.tcl
	set -o pipefail; $(FLOW_ENV) CORNER=$* VIEW_SDC=$(FINAL_DIR)/$(TOP)_views.sdc \
	  $(PNR) -no_init -exit flow/timing_model.tcl 2>&1 | tee $(FINAL_DIR)/timing_model_$*.log

handoff: $(addprefix $(FINAL_DIR)/,$(HANDOFF_FILES))
	mkdir -p $(HANDOFF_DIR)
	cp $^ $(HANDOFF_DIR)/
