# C0 functional ECO: patched copies of the RTL and bench, their synthesis, and the metal-only ECO

ECO_C0_BUILD := $(BUILD)/$(TOP)_c0
C0_RTL_PATCH := eco/c0/rtl.patch
C0_TB_PATCH := eco/c0/tb.patch
C0_RTL_DIR := $(ECO_C0_BUILD)/rtl
C0_TB_DIR := $(ECO_C0_BUILD)/tb
C0_DESIGN := $(ECO_C0_BUILD)/design.json
C0_RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
C0_TB_SOURCES := $(sort $(wildcard tb/*.sv))
C0_RTL_FILES := $(patsubst rtl/%,$(C0_RTL_DIR)/%,$(RTL_FILES))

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
