# directed test of the longest m_axi_rready hold under an offered beat, four-state, at every level

RREADY_HOLD_BUILD := $(BUILD)/rready_hold
RREADY_HOLD_TOP := rready_hold_tb
RREADY_HOLD_FILES := tb/ivr_tb_pkg.sv tb/ivr_tb_axi_slave.sv checks/rready_hold_tb.sv
RREADY_HOLD_SEED ?= 1

# design descriptions of the levels, the C0 one, the grade's and the derivative's built by the
# rules of eco_c0.mk, grade.mk and sq.mk
RREADY_HOLD_A0_DESIGN := design.json
RREADY_HOLD_C0_DESIGN := $(BUILD)/$(TOP)_c0/design.json
RREADY_HOLD_1G25_DESIGN := $(BUILD)/$(TOP)_1g25/design.json
RREADY_HOLD_SQ_DESIGN := $(BUILD)/$(TOP)_sq/design.json

# The copy that must fail takes the bank read enables from the strip engine's run state instead of
# its row request, so an engine that has read its margin rows keeps its banks while it waits for
# its turn.
RREADY_HOLD_BROKEN := $(RREADY_HOLD_BUILD)/read_enable_in_run
RREADY_HOLD_BREAK_FILE := ivr_seq_strip.sv
RREADY_HOLD_BREAK := s/bank_read\[g\] = request && row_bank_enable\[g\];/bank_read[g] = (state == STRIP_RUN) \&\& row_bank_enable[g];/

.PHONY: rready_hold rready_hold_c0 rready_hold_1g25 rready_hold_sq rready_hold_all rready_hold_fails

# $(call rready_hold_files,DESIGN,FOLDER): the level's RTL, or its copies in FOLDER, read when the recipe runs
rready_hold_files = $$(python3 -c 'import json, os, sys; files = json.load(open(sys.argv[1]))["files"]; \
  print(" ".join(os.path.join(sys.argv[2], os.path.basename(path)) if sys.argv[2] else path for path in files))' \
  $(1) '$(2)')

# $(call rready_hold_run,NAME,RTL FILES,PERIOD): the simulator's file list NAME.f, run into NAME.log
rready_hold_run = printf "%s\n" +incdir+checks $(2) $(MACRO_MODELS) "-v $(CELL_MODELS)" $(RREADY_HOLD_FILES) \
  > $(RREADY_HOLD_BUILD)/$(1).f && \
  $(call SIM_RUN,$(RREADY_HOLD_BUILD)/$(1).f,$(RREADY_HOLD_TOP)) +seed=$(RREADY_HOLD_SEED) \
  +period_ns=$(3) > $(RREADY_HOLD_BUILD)/$(1).log 2>&1

# A run passes when the simulator exits 0 and the test's last verdict is PASS. The log keeps the
# longest hold of every case; the scenario lines and the verdict are shown.
# $(call rready_hold_judge,TARGET,NAME), right after the run
rready_hold_judge = status=$$?; log=$(RREADY_HOLD_BUILD)/$(2).log; \
  grep -E "^rready_hold: (scenario|PASS|FAIL)" $$log; \
  verdict=$$(grep -E "^rready_hold: (PASS|FAIL)" $$log | tail -n 1); \
  if [ $$status -eq 0 ] && [ "$${verdict%%,*}" = "rready_hold: PASS" ]; then \
    echo "$(1): PASS ($$log)"; \
  else \
    echo "$(1): FAIL, exit $$status, $${verdict:-no verdict} ($$log)"; exit 1; \
  fi

rready_hold: $(RREADY_HOLD_A0_DESIGN) $(CELL_MODELS)
	@mkdir -p $(RREADY_HOLD_BUILD)
	@$(call rready_hold_run,a0,$(call rready_hold_files,$(RREADY_HOLD_A0_DESIGN),),0.88889); \
	  $(call rready_hold_judge,rready_hold,a0)

rready_hold_c0: $(RREADY_HOLD_C0_DESIGN) $(CELL_MODELS)
	@mkdir -p $(RREADY_HOLD_BUILD)
	@$(call rready_hold_run,c0,$(call rready_hold_files,$(RREADY_HOLD_C0_DESIGN),),0.88889); \
	  $(call rready_hold_judge,rready_hold_c0,c0)

rready_hold_1g25: $(RREADY_HOLD_1G25_DESIGN) $(CELL_MODELS)
	@mkdir -p $(RREADY_HOLD_BUILD)
	@$(call rready_hold_run,1g25,$(call rready_hold_files,$(RREADY_HOLD_1G25_DESIGN),),0.8); \
	  $(call rready_hold_judge,rready_hold_1g25,1g25)

rready_hold_sq: $(RREADY_HOLD_SQ_DESIGN) $(CELL_MODELS)
	@mkdir -p $(RREADY_HOLD_BUILD)
	@$(call rready_hold_run,sq,$(call rready_hold_files,$(RREADY_HOLD_SQ_DESIGN),),0.88889); \
	  $(call rready_hold_judge,rready_hold_sq,sq)

# every level, each run whatever the others gave
rready_hold_all:
	@failed=0; \
	for level in rready_hold rready_hold_c0 rready_hold_1g25 rready_hold_sq; do \
	  $(MAKE) --no-print-directory $$level || failed=1; \
	done; \
	exit $$failed

# The test must fail on the copy, and a hold over the bound must be the first error it reports.
rready_hold_fails: $(RREADY_HOLD_A0_DESIGN) $(CELL_MODELS)
	@rm -rf $(RREADY_HOLD_BROKEN) && mkdir -p $(RREADY_HOLD_BROKEN)
	@cp $(call rready_hold_files,$(RREADY_HOLD_A0_DESIGN),) $(RREADY_HOLD_BROKEN)/
	@cd $(RREADY_HOLD_BROKEN) && cp $(RREADY_HOLD_BREAK_FILE) $(RREADY_HOLD_BREAK_FILE).orig && \
	  sed -i -E '$(RREADY_HOLD_BREAK)' $(RREADY_HOLD_BREAK_FILE) && \
	  changed=$$(diff $(RREADY_HOLD_BREAK_FILE).orig $(RREADY_HOLD_BREAK_FILE) | grep -c '^>'); \
	  if [ "$$changed" -ne 1 ]; then \
	    echo "rready_hold_fails: FAIL, $$changed lines of $(RREADY_HOLD_BREAK_FILE) changed, one expected"; exit 1; \
	  else \
	    diff $(RREADY_HOLD_BREAK_FILE).orig $(RREADY_HOLD_BREAK_FILE); true; \
	  fi
	@$(call rready_hold_run,read_enable_in_run,$(call rready_hold_files,$(RREADY_HOLD_A0_DESIGN),$(RREADY_HOLD_BROKEN)),0.88889); \
	  status=$$?; log=$(RREADY_HOLD_BUILD)/read_enable_in_run.log; \
	  grep -E "^rready_hold: (scenario|PASS|FAIL)" $$log; \
	  first=$$(grep -m 1 "^rready_hold: ERROR" $$log); \
	  if [ $$status -ne 0 ] && grep -q -E "^rready_hold: FAIL, longest hold [0-9]+ cycles \(bound 78\), over the bound" $$log \
	    && [[ "$$first" == *"over the bound"* ]]; then \
	    echo "rready_hold_fails: PASS, the test fails on the copy because m_axi_rready was held past 78 cycles"; \
	  else \
	    echo "rready_hold_fails: FAIL, the test reports no hold over the bound on the copy ($$log)"; exit 1; \
	  fi
