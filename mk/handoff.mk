# B0 hand-off, and the read-back of the hand-off views

HANDOFF_B0_DIR := $(BUILD)/handoff_b0
ECO_B0_VIEWS_DIR := $(ECO_B0_BUILD)/views
ECO_B0_VIEWS := $(addprefix $(TOP).,odb def gds v spef)
ECO_B0_WRITTEN_VIEWS := $(foreach mode,$(VIEW_MODES),$(TOP)_b0_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP)_b0_$(corner).lib)
ECO_B0_RECORDS := changes.txt equivalence.txt port_arcs.txt
HANDOFF_B0_FILES := $(ECO_B0_VIEWS) $(ECO_B0_WRITTEN_VIEWS) $(ECO_B0_RECORDS)

# the outline and pins of the specification, and the macros of the architecture
HANDOFF_OUTLINE_UM := 257.094 161.730
HANDOFF_SIGNAL_PINS := 736
HANDOFF_MACRO_COUNT := 13
# The Liberty leaves the OCV derate out of its output arcs and has no credit for the clock path
# that an arc shares with the reference register, together about 5% of a port path.
HANDOFF_LIBERTY_TOLERANCE_PS := 30
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: handoff_b0 handoff_check handoff_b0_check handoff_check_fails

# B0 views
$(ECO_B0_VIEWS_DIR)/$(TOP)_b0_%.sdc: constraints/$(TOP)_b0_%.sdc constraints/$(TOP)_%.sdc $(ECO_B0_BUILD)/$(TOP).odb \
  $(ECO_B0_BUILD)/$(TOP).spef flow/mode_sdc.tcl
	@mkdir -p $(@D)
	set -o pipefail; $(call view_env,$(ECO_B0_BUILD)/$(TOP).odb,$(ECO_B0_BUILD)/$(TOP).spef) CORNER=$(VIEW_SDC_CORNER) \
	  MODE_SDC=$< VIEW_SDC=$@ $(PNR) -no_init -exit flow/mode_sdc.tcl 2>&1 | tee $(@D)/sdc_$*.log

$(ECO_B0_VIEWS_DIR)/timing_model.sdc: $(ECO_B0_VIEWS_DIR)/$(TOP)_b0_func.sdc
	sed '/set_driving_cell/d' $< > $@

# B0 moves port arcs against A0 (port_arcs.txt), so it has timing views of its own.
$(ECO_B0_VIEWS_DIR)/$(TOP)_b0_%.lib: $(ECO_B0_BUILD)/$(TOP).odb $(ECO_B0_BUILD)/$(TOP).spef \
  $(ECO_B0_VIEWS_DIR)/timing_model.sdc flow/timing_model.tcl
	set -o pipefail; $(call view_env,$(ECO_B0_BUILD)/$(TOP).odb,$(ECO_B0_BUILD)/$(TOP).spef) CORNER=$* \
	  VIEW_SDC=$(ECO_B0_VIEWS_DIR)/timing_model.sdc VIEW_LIBRARY=$(TOP)_b0_$* VIEW_LIB=$@ \
	  $(PNR) -no_init -exit flow/timing_model.tcl 2>&1 | tee $(@D)/timing_model_$*.log

# change count, equivalence and port arcs against A0
$(HANDOFF_B0_DIR)/changes.txt: $(ECO_B0_START_DEF) $(ECO_B0_BUILD)/$(TOP).def checks/eco_count.py
	@mkdir -p $(@D)
	set -o pipefail; { $(call eco_count,$(ECO_B0_START_DEF),$(ECO_B0_BUILD)/$(TOP).def); \
	  echo; cat $(ECO_B0_BUILD)/changes.rpt; } > $@.new
	mv $@.new $@

$(HANDOFF_B0_DIR)/equivalence.txt: $(ECO_B0_BUILD)/$(TOP).v $(EQUIV_RTL)
	@mkdir -p $(@D)
	set -o pipefail; ( $(call equiv_check,$(TOP)_b0,eco_b0,$<) ) 2>&1 | tee $@.log
	grep '^equiv \|^assumes\|not proved' $@.log > $@

$(HANDOFF_B0_DIR)/port_arcs.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib \
  $(ECO_B0_VIEWS_DIR)/$(TOP)_b0_$(corner).lib) checks/handoff_check.py
	@mkdir -p $(@D)
	set -o pipefail; for corner in $(VIEW_CORNERS); do \
	  python3 checks/handoff_check.py --name "B0 against A0 at $$corner" arcs --base $(VIEWS_DIR)/$(TOP)_$$corner.lib \
	    --other $(ECO_B0_VIEWS_DIR)/$(TOP)_b0_$$corner.lib || exit 1; \
	done > $@.new
	mv $@.new $@

$(addprefix $(HANDOFF_B0_DIR)/,$(ECO_B0_VIEWS)): $(HANDOFF_B0_DIR)/%: $(ECO_B0_BUILD)/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_B0_DIR)/,$(ECO_B0_WRITTEN_VIEWS)): $(HANDOFF_B0_DIR)/%: $(ECO_B0_VIEWS_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_B0_DIR)/SHA256SUMS: $(addprefix $(HANDOFF_B0_DIR)/,$(HANDOFF_B0_FILES))
	cd $(@D) && sha256sum $(HANDOFF_B0_FILES) > $(@F)

handoff_b0: $(HANDOFF_B0_DIR)/SHA256SUMS
	@cat $(HANDOFF_B0_DIR)/changes.txt $(HANDOFF_B0_DIR)/equivalence.txt

# read-back
# The checks read the views that are there and build none of them. The Liberty of each corner is
# compared with the sign-off timing of the functional mode at that corner, with the port driver of
# the constraints put on its pins from the kit's view of that corner, as sign-off times the block.
# $(call read_back,NAME,FOLDER,GDS,DEF,NETLIST,SDCS,LIBERTY PREFIX,SIGN-OFF RUN[,LEF]) is one shell command,
# with the A0 LEF when none is given.
define read_back
status=0; \
$(KLAYOUT_PYTHON) checks/handoff_check.py --name $(1)_lef lef --lef $(or $(9),$(HANDOFF_DIR)/$(TOP).lef) \
  --platform $(CHECKS_PLATFORM) --outline $(HANDOFF_OUTLINE_UM) --pins $(HANDOFF_SIGNAL_PINS) --netlist $(5) \
  --def $(4) --macro-lef $(addprefix $(CHECKS_PLATFORM)/lef/,$(addsuffix .lef,$(ABSTRACT_MACROS))) || status=1; \
$(KLAYOUT_PYTHON) checks/handoff_check.py --name $(1)_gds gds --gds $(3) --lef $(or $(9),$(HANDOFF_DIR)/$(TOP).lef) --def $(4) \
  --platform $(CHECKS_PLATFORM) --outline $(HANDOFF_OUTLINE_UM) --pins $(HANDOFF_SIGNAL_PINS) \
  --abstract $(ABSTRACT_MACROS) || status=1; \
PLATFORM_DIR=$(CHECKS_PLATFORM) MACROS="$(ABSTRACT_MACROS)" MACRO_COUNT=$(HANDOFF_MACRO_COUNT) TOP=$(TOP) \
  NETLIST=$(5) SDCS="$(6)" LIBERTY="$(foreach corner,$(VIEW_CORNERS),$(7)_$(corner).lib)" \
  $(OPENROAD) -no_init -exit -threads $(VIEW_THREADS) checks/handoff_link.tcl > $(2)/link.log 2>&1 || status=1; \
grep '^handoff_check' $(2)/link.log | sed 's/handoff_check netlist/handoff_check $(1)_netlist/' || status=1; \
for corner in $(VIEW_CORNERS); do \
  python3 checks/handoff_check.py --name $(1)_liberty_$$corner liberty --lib $(7)_$$corner.lib \
    --signoff $(8)/timing/func/$$corner --tolerance-ps $(HANDOFF_LIBERTY_TOLERANCE_PS) \
    --cells $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_*_$${corner}_nldm_*.lib.gz || status=1; \
done; \
exit $$status
endef

handoff_check:
	$(call require_files,handoff_check,$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)))
	@$(call read_back,a0,$(HANDOFF_DIR),$(HANDOFF_DIR)/$(TOP).gds,$(HANDOFF_DIR)/$(TOP).def,$(HANDOFF_DIR)/$(TOP).v,$(addprefix $(HANDOFF_DIR)/,$(filter %.sdc,$(HANDOFF_FILES))),$(HANDOFF_DIR)/$(TOP),$(SIGNOFF_DIR)/$(TOP))

# B0 keeps the outline, pins and macros of A0, and with them its LEF.
handoff_b0_check:
	$(call require_files,handoff_b0_check,$(HANDOFF_DIR)/$(TOP).lef $(addprefix $(HANDOFF_B0_DIR)/,$(HANDOFF_B0_FILES)))
	@$(call read_back,b0,$(HANDOFF_B0_DIR),$(HANDOFF_B0_DIR)/$(TOP).gds,$(HANDOFF_B0_DIR)/$(TOP).def,$(HANDOFF_B0_DIR)/$(TOP).v,$(addprefix $(HANDOFF_B0_DIR)/,$(filter %.sdc,$(HANDOFF_B0_FILES))),$(HANDOFF_B0_DIR)/$(TOP)_b0,$(SIGNOFF_DIR)/$(TOP)_b0)

# The LEF check must reject a LEF with one pin removed.
HANDOFF_LEF_FAILS = $(KLAYOUT_PYTHON) checks/handoff_check.py lef --lef tests/cases/handoff_pin_removed.lef \
  --platform $(CHECKS_PLATFORM) --outline $(HANDOFF_OUTLINE_UM) --pins $(HANDOFF_SIGNAL_PINS)

# The Liberty check must reject a view whose setup of prog_picture[4] lies 60 ps below its own.
HANDOFF_LIBERTY_FAILS = python3 checks/handoff_check.py liberty --lib tests/cases/handoff_setup_low/ivr_SS.lib \
  --signoff tests/cases/handoff_setup_low --tolerance-ps $(HANDOFF_LIBERTY_TOLERANCE_PS) \
  --cells $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_*_SS_nldm_*.lib.gz

handoff_check_fails:
	@mkdir -p $(CHECKS_BUILD)
	@$(HANDOFF_LEF_FAILS) > $(CHECKS_BUILD)/handoff_pin_removed.log; \
	  status=$$?; cat $(CHECKS_BUILD)/handoff_pin_removed.log; \
	  test $$status -ne 0 && grep -q '735 signal pins, 736 expected' $(CHECKS_BUILD)/handoff_pin_removed.log
	@$(HANDOFF_LIBERTY_FAILS) > $(CHECKS_BUILD)/handoff_setup_low.log; \
	  status=$$?; cat $(CHECKS_BUILD)/handoff_setup_low.log; \
	  test $$status -ne 0 && grep -q 'prog_picture\[4\] setup from core_clk: .* (-6[0-9]\.[0-9])' $(CHECKS_BUILD)/handoff_setup_low.log
