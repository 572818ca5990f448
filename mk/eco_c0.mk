# C0 functional ECO: patched copies of the RTL and bench, their synthesis, and the metal-only ECO

ECO_C0_BUILD := $(BUILD)/$(TOP)_c0
C0_RTL_PATCH := eco/c0/rtl.patch
C0_TB_PATCH := eco/c0/tb.patch
C0_RTL_DIR := $(ECO_C0_BUILD)/rtl
C0_TB_DIR := $(ECO_C0_BUILD)/tb
C0_DESIGN := $(ECO_C0_BUILD)/design.json
C0_RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
C0_TB_SOURCES := $(sort $(wildcard tb/*.sv))
C0_RTL_FILES = $(patsubst rtl/%,$(C0_RTL_DIR)/%,$(RTL_FILES))

.PHONY: c0_rtl c0_tb c0_design c0_synth

# The copies are made afresh from rtl/ and tb/ as released, which stay untouched.
$(ECO_C0_BUILD)/rtl.sha256: $(C0_RTL_SOURCES) $(C0_RTL_PATCH) FORCE
	@mkdir -p $(@D)
	@sha256sum $(C0_RTL_SOURCES) $(C0_RTL_PATCH) > $@.new
	@if cmp -s $@.new $@ && [ -d $(C0_RTL_DIR) ]; then rm $@.new; else mv $@.new $@; echo "c0_rtl: inputs changed"; fi

$(C0_RTL_DIR)/.patched: $(ECO_C0_BUILD)/rtl.sha256
	rm -rf $(C0_RTL_DIR) && mkdir -p $(C0_RTL_DIR) && cp $(C0_RTL_SOURCES) $(C0_RTL_DIR)/
	patch -p1 -s -d $(C0_RTL_DIR) < $(C0_RTL_PATCH)
	touch $@

$(C0_RTL_FILES): $(C0_RTL_DIR)/.patched

c0_rtl: $(C0_RTL_DIR)/.patched

$(ECO_C0_BUILD)/tb.sha256: $(C0_TB_SOURCES) $(wildcard $(C0_TB_PATCH)) FORCE
	@mkdir -p $(@D)
	@sha256sum $(C0_TB_SOURCES) $(wildcard $(C0_TB_PATCH)) > $@.new
	@if cmp -s $@.new $@ && [ -d $(C0_TB_DIR) ]; then rm $@.new; else mv $@.new $@; echo "c0_tb: inputs changed"; fi

$(C0_TB_DIR)/.patched: $(ECO_C0_BUILD)/tb.sha256
	@test -f $(C0_TB_PATCH) || { echo "c0_tb: FAIL, $(C0_TB_PATCH) is missing"; exit 1; }
	rm -rf $(C0_TB_DIR) && mkdir -p $(C0_TB_DIR) && cp $(C0_TB_SOURCES) $(C0_TB_DIR)/
	patch -p1 -s -d $(C0_TB_DIR) < $(C0_TB_PATCH)
	touch $@

c0_tb: $(C0_TB_DIR)/.patched

# design description of C0: the patched copies, and the bench runs of eco/c0/bench_runs added to the released ones
$(C0_DESIGN): design.json scripts/c0_design.py $(wildcard eco/c0/bench_runs) $(C0_RTL_DIR)/.patched $(C0_TB_DIR)/.patched
	python3 scripts/c0_design.py --design design.json --rtl $(C0_RTL_DIR) --bench $(C0_TB_DIR) \
	  $(if $(wildcard eco/c0/bench_runs),--runs eco/c0/bench_runs) --out $@

c0_design: $(C0_DESIGN)

# resynthesis of the patched copy with the A0 script: the reference netlist of C0's equivalence
C0_SYNTH_DIR := $(ECO_C0_BUILD)/synth
C0_SYNTH_NETLIST := $(C0_SYNTH_DIR)/$(TOP).v

$(C0_SYNTH_DIR)/inputs.sha256: $(C0_RTL_DIR)/.patched $(SYNTH_SDC) $(SYNTH_SCRIPT) FORCE
	@mkdir -p $(@D)
	@{ echo "$(SYNTH_RUN)"; sha256sum $(C0_RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "c0_synth: inputs changed"; fi

$(C0_SYNTH_NETLIST): $(C0_SYNTH_DIR)/inputs.sha256
	$(SYNTH_RUN) -out $(C0_SYNTH_DIR) -sdc $(SYNTH_SDC) $(C0_RTL_FILES) > $(C0_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(C0_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(C0_SYNTH_DIR)/classes.rpt

c0_synth: $(C0_SYNTH_NETLIST)

# the cones that differ from B0, from the resynthesized netlist
B0_NETLIST := $(BUILD)/$(TOP)_b0/$(TOP).v
B0_DATABASE := $(BUILD)/$(TOP)_b0/$(TOP).odb
B0_LAYOUT := $(BUILD)/$(TOP)_b0/$(TOP).def
C0_CONES_DIR := $(ECO_C0_BUILD)/cones
C0_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
C0_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(C0_LIB_DIR)/asap7sc7p5t_,SEQ_$(vt)_SS_nldm_220123.lib \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz))
C0_SPARE_KINDS = $(shell sed -n 's/^set spare_logic {\(.*\)}/\1/p' flow/settings/spares.tcl | \
  awk '{for (i = 1; i <= NF; i += 2) printf "%s ", $$i}') \
  $(shell sed -n 's/^set spare_alternate {\(.*\)}/\1/p; s/^set spare_tie_\(low\|high\) //p' flow/settings/spares.tcl)
C0_SPARE_VT := L

$(C0_CONES_DIR)/cone.sv: $(C0_SYNTH_NETLIST) $(B0_NETLIST) $(SYNTH_NETLIST) scripts/c0_cones.py
	@mkdir -p $(@D)
	python3 scripts/c0_cones.py --new $(C0_SYNTH_NETLIST) --base $(B0_NETLIST) --reference $(SYNTH_NETLIST) \
	  --lib $(C0_LIBS) --macro fakeram_256x64:rd_out fakeram_256x128:rd_out \
	  --ignore 'TAPCELL*' 'FILLER*' 'DECAP*' 'spare_*' 'scan_lockup*' --skip-port 'scan_out*' \
	  --cone $@ --map $(@D)/map.json --report $(@D)/cones.rpt

# the arrival of each edge of the cones in B0, and the window after which each point is required
$(C0_CONES_DIR)/edges.txt: $(C0_CONES_DIR)/cone.sv scripts/c0_timing.py
	python3 scripts/c0_timing.py edges --map $(C0_CONES_DIR)/map.json --out $@

$(C0_CONES_DIR)/arrivals.txt: $(C0_CONES_DIR)/edges.txt flow/c0_arrivals.tcl $(B0_DATABASE)
	set -o pipefail; $(ECO_C0_FLOW) ECO_START=$(B0_DATABASE) ECO_START_SPEF=$(BUILD)/$(TOP)_b0/$(TOP).spef EDGES=$< ARRIVALS=$@ \
	  $(PNR) -no_init -exit flow/c0_arrivals.tcl > $(@D)/arrivals.log 2>&1 || { tail -n 20 $(@D)/arrivals.log; exit 1; }

$(C0_CONES_DIR)/cone.sdc: $(C0_CONES_DIR)/cone.sv $(C0_CONES_DIR)/arrivals.txt scripts/c0_timing.py
	python3 scripts/c0_timing.py constraints --cone $< --arrivals $(C0_CONES_DIR)/arrivals.txt --out $@

# the cones mapped a second time onto the spare kinds alone
$(ECO_C0_BUILD)/map/patch.v: $(C0_CONES_DIR)/cone.sv $(C0_CONES_DIR)/cone.sdc tools/c0_map.tcl flow/settings/spares.tcl
	@mkdir -p $(@D)
	$(C0_MAP_RUN) -cone $< -constraints $(C0_CONES_DIR)/cone.sdc -out $(@D) -kinds "$(strip $(C0_SPARE_KINDS))" -vt $(C0_SPARE_VT) > $(@D)/map.log 2>&1 \
	  || { tail -n 20 $(@D)/map.log; exit 1; }
	@cat $(@D)/cells.rpt

# each gate and new register on a spare of its kind in B0
# The two XNOR2 spares of cluster 92, at the west edge between the APB pins, have outputs that the
# router finds no access point to, so the patch may not take them.
C0_SPARES_UNUSABLE := spare_092_xnor2x1_*
$(ECO_C0_BUILD)/edits.tcl: $(ECO_C0_BUILD)/map/patch.v $(B0_LAYOUT) $(C0_CONES_DIR)/arrivals.txt scripts/c0_assign.py \
  scripts/c0_place_timing.py
	python3 scripts/c0_assign.py --patch $< --map $(C0_CONES_DIR)/map.json --def $(B0_LAYOUT) --netlist $(B0_NETLIST) --lib $(C0_LIBS) \
	  --arrivals $(C0_CONES_DIR)/arrivals.txt --unusable '$(C0_SPARES_UNUSABLE)' \
	  --tcl $@ --report $(ECO_C0_BUILD)/spares_used.txt

# the metal-only ECO on the routed B0 database: the patch, then rounds of transition repair on the
# extracted result, each routing only the nets that it touched, with every other net held
ECO_C0_SDC := constraints/$(TOP)_b0_func.sdc
ECO_C0_THREADS := 8
ECO_C0_FLOW = TOP=$(TOP) FLOW_BUILD=$(BUILD)/$(TOP) SDC=$(ECO_C0_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
  THREADS=$(ECO_C0_THREADS) FLOW_HOOKS=$(PNR_HOOKS)
ECO_C0_SETTINGS := flow/settings/eco_c0.tcl flow/common.tcl flow/settings/route.tcl flow/settings/floorplan.tcl \
  $(ECO_C0_SDC)
ECO_C0_REPAIRS := 1 2
ECO_C0_LAST := $(ECO_C0_BUILD)/pass$(lastword $(ECO_C0_REPAIRS))
C0_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: eco_c0

eco_c0: $(ECO_C0_BUILD)/$(TOP).gds

$(ECO_C0_BUILD)/pass0/edited.def: flow/eco_c0.tcl $(ECO_C0_SETTINGS) $(B0_DATABASE) $(ECO_C0_BUILD)/edits.tcl
	@mkdir -p $(@D)
	set -o pipefail; $(ECO_C0_FLOW) ECO_BUILD=$(@D) ECO_START=$(B0_DATABASE) ECO_START_SPEF=$(BUILD)/$(TOP)_b0/$(TOP).spef \
	  ECO_EDITS=$(ECO_C0_BUILD)/edits.tcl $(PNR) -no_init -exit flow/eco_c0.tcl 2>&1 | tee $(@D)/eco_c0.log

define c0_repair
$$(ECO_C0_BUILD)/pass$(1)/edited.def: flow/eco_c0_repair.tcl $$(ECO_C0_SETTINGS) $$(ECO_C0_BUILD)/pass$(2)/$$(TOP).odb
	@mkdir -p $$(@D)
	set -o pipefail; $$(ECO_C0_FLOW) ECO_BUILD=$$(@D) ECO_PASS=$(1) ECO_START=$$(ECO_C0_BUILD)/pass$(2)/$$(TOP).odb \
	  ECO_START_SPEF=$$(ECO_C0_BUILD)/pass$(2)/$$(TOP).spef ECO_REGISTERS=$$(ECO_C0_BUILD)/pass0/registers.txt \
	  $$(PNR) -no_init -exit flow/eco_c0_repair.tcl 2>&1 | tee $$(@D)/eco_c0_repair.log
endef
$(foreach pass,$(ECO_C0_REPAIRS),$(eval $(call c0_repair,$(pass),$(shell echo $$(($(pass) - 1))))))

# A round that touched nothing keeps its layout as it is.
.PRECIOUS: $(ECO_C0_BUILD)/pass%/edited.def $(ECO_C0_BUILD)/pass%/routed.def $(ECO_C0_BUILD)/pass%/$(TOP).odb
$(ECO_C0_BUILD)/pass%/routed.def: $(ECO_C0_BUILD)/pass%/edited.def scripts/c0_hold_nets.py flow/eco_c0_route.tcl $(ECO_C0_SETTINGS)
	set -e -o pipefail; if [ ! -s $(@D)/touched.txt ]; then cp $< $@; exit 0; fi; \
	python3 scripts/c0_hold_nets.py hold --def $< --nets $(@D)/touched.txt --lef $(C0_LEF) --out $(@D)/scratch.def; \
	$(ECO_C0_FLOW) ECO_BUILD=$(@D) $(PNR) -no_init -exit flow/eco_c0_route.tcl > $(@D)/eco_c0_route.log 2>&1 \
	  || { tail -n 20 $(@D)/eco_c0_route.log; exit 1; }; \
	python3 scripts/c0_hold_nets.py splice --def $< --routed $(@D)/scratch_routed.def --nets $(@D)/touched.txt --out $@

$(ECO_C0_BUILD)/pass%/$(TOP).odb: $(ECO_C0_BUILD)/pass%/routed.def flow/eco_c0_final.tcl $(ECO_C0_SETTINGS)
	set -o pipefail; $(ECO_C0_FLOW) ECO_BUILD=$(@D) $(PNR) -no_init -exit flow/eco_c0_final.tcl 2>&1 | tee $(@D)/eco_c0_final.log

# the last round's layout, with the nets routed again and the spares taken over every round
$(ECO_C0_BUILD)/$(TOP).odb: $(ECO_C0_LAST)/$(TOP).odb
	cp $(ECO_C0_LAST)/$(TOP).odb $(ECO_C0_LAST)/$(TOP).def $(ECO_C0_LAST)/$(TOP).v $(ECO_C0_LAST)/$(TOP).spef $(@D)/
	rm -rf $(@D)/reports && cp -r $(ECO_C0_LAST)/reports $(@D)/reports
	cp $(ECO_C0_BUILD)/pass0/registers.txt $(@D)/registers.txt
	cat $(addsuffix /slew_buffers.txt,$(addprefix $(ECO_C0_BUILD)/pass,$(ECO_C0_REPAIRS))) > $(@D)/slew_buffers.txt
	cat $(addsuffix /touched.txt,$(addprefix $(ECO_C0_BUILD)/pass,0 $(ECO_C0_REPAIRS))) | sort -u | sed '/^$$/d' > $(@D)/nets_rerouted.txt

$(addprefix $(ECO_C0_BUILD)/$(TOP).,def v spef): $(ECO_C0_BUILD)/$(TOP).odb

$(ECO_C0_BUILD)/$(TOP).gds: $(ECO_C0_BUILD)/$(TOP).odb flow/gds_merge.py
	set -o pipefail; $(KLAYOUT) -zz -rd design=$(ECO_C0_BUILD)/$(TOP).def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd top=$(TOP) -rd abstract="$(ABSTRACT_MACROS)" -r flow/gds_merge.py 2>&1 | tee $(ECO_C0_BUILD)/gds_merge.log
