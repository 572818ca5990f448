SYNTH_DIR := $(BUILD)/$(TOP)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/$(TOP)_func.sdc
RTL_FILES := rtl/$(TOP)_pkg.sv $(filter-out rtl/$(TOP)_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Synthesis runs again only when the checksum of its inputs changes, as the layout stages do.
$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) FORCE
	@mkdir -p $(@D)
	@{ echo "$(SYNTH_RUN)"; sha256sum $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(SYNTH_RUN) -out $(SYNTH_DIR) -sdc $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/classes.rpt
