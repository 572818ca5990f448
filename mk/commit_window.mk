# directed test of a command offered across a COMMIT, four-state, on the grade's RTL

COMMIT_WINDOW_BUILD := $(BUILD)/commit_window
COMMIT_WINDOW_TOP := commit_window_tb
COMMIT_WINDOW_FILES := tb/ivr_tb_pkg.sv tb/ivr_tb_axi_slave.sv checks/commit_window_tb.sv
COMMIT_WINDOW_PERIOD_NS := 0.8
COMMIT_WINDOW_SEED ?= 1

# the grade's design description and the C0 copy, built by the rules of grade.mk and eco_c0.mk
COMMIT_WINDOW_DESIGN := $(BUILD)/$(TOP)_1g25/design.json
COMMIT_WINDOW_C0_RTL := $(BUILD)/$(TOP)_c0/rtl
COMMIT_WINDOW_GRADE_RTL := rtl_1g25

# The copy that must fail leaves the pin register's valid bit out of core_idle, and keeps it in BUSY.
COMMIT_WINDOW_BROKEN := $(COMMIT_WINDOW_BUILD)/idle_without_pin
COMMIT_WINDOW_BREAK_FILE := ivr_seq.sv
COMMIT_WINDOW_BREAK := /core_idle <=/ s/!command_taken *&& *//

.PHONY: commit_window commit_window_c0 commit_window_fails

# $(call commit_window_files,FOLDER): the grade's RTL, or its copies in FOLDER, read when the recipe runs
commit_window_files = $$(python3 -c 'import json, os, sys; files = json.load(open(sys.argv[1]))["files"]; \
  print(" ".join(os.path.join(sys.argv[2], os.path.basename(path)) if sys.argv[2] else path for path in files))' \
  $(COMMIT_WINDOW_DESIGN) '$(1)')

# $(call commit_window_run,NAME,RTL FILES): the simulator's file list NAME.f, run into NAME.log
commit_window_run = printf "%s\n" +incdir+checks $(2) $(MACRO_MODELS) "-v $(CELL_MODELS)" $(COMMIT_WINDOW_FILES) \
  > $(COMMIT_WINDOW_BUILD)/$(1).f && \
  $(call SIM_RUN,$(COMMIT_WINDOW_BUILD)/$(1).f,$(COMMIT_WINDOW_TOP)) +seed=$(COMMIT_WINDOW_SEED) \
  +period_ns=$(COMMIT_WINDOW_PERIOD_NS) > $(COMMIT_WINDOW_BUILD)/$(1).log 2>&1

# A run passes when the simulator exits 0 and the test's last verdict is PASS.
# $(call commit_window_judge,TARGET,NAME), right after the run
commit_window_judge = status=$$?; log=$(COMMIT_WINDOW_BUILD)/$(2).log; \
  grep "^commit_window: " $$log; \
  verdict=$$(grep -E "^commit_window: (PASS|FAIL)" $$log | tail -n 1); \
  if [ $$status -eq 0 ] && [ "$${verdict%%,*}" = "commit_window: PASS" ]; then \
    echo "$(1): PASS ($$log)"; \
  else \
    echo "$(1): FAIL, exit $$status, $${verdict:-no verdict} ($$log)"; exit 1; \
  fi

commit_window: $(COMMIT_WINDOW_DESIGN) $(CELL_MODELS)
	@mkdir -p $(COMMIT_WINDOW_BUILD)
	@test -f $(COMMIT_WINDOW_GRADE_RTL)/ivr_seq_cmd.sv || { echo "commit_window: FAIL, $(COMMIT_WINDOW_GRADE_RTL)/ivr_seq_cmd.sv is missing"; exit 1; }
	@$(call commit_window_run,grade,$(call commit_window_files,)); \
	  $(call commit_window_judge,commit_window,grade)

# the same test on C0, which has no pin register
commit_window_c0: $(COMMIT_WINDOW_C0_RTL)/.patched $(CELL_MODELS)
	@mkdir -p $(COMMIT_WINDOW_BUILD)
	@$(call commit_window_run,c0,$(COMMIT_WINDOW_C0_RTL)/$(TOP)_pkg.sv \
	  $(filter-out %/$(TOP)_pkg.sv,$(sort $(wildcard $(COMMIT_WINDOW_C0_RTL)/*.sv)))); \
	  $(call commit_window_judge,commit_window_c0,c0)

# The test must fail on the copy, and for the mixed configuration that the missing bit causes.
commit_window_fails: $(COMMIT_WINDOW_DESIGN) $(CELL_MODELS)
	@rm -rf $(COMMIT_WINDOW_BROKEN) && mkdir -p $(COMMIT_WINDOW_BROKEN)
	@cp $(call commit_window_files,) $(COMMIT_WINDOW_BROKEN)/
	@cd $(COMMIT_WINDOW_BROKEN) && cp $(COMMIT_WINDOW_BREAK_FILE) $(COMMIT_WINDOW_BREAK_FILE).orig && \
	  sed -i -E '$(COMMIT_WINDOW_BREAK)' $(COMMIT_WINDOW_BREAK_FILE) && \
	  if cmp -s $(COMMIT_WINDOW_BREAK_FILE).orig $(COMMIT_WINDOW_BREAK_FILE); then \
	    echo "commit_window_fails: FAIL, core_idle in $(COMMIT_WINDOW_BREAK_FILE) has no pin register term to take out"; exit 1; \
	  else \
	    diff $(COMMIT_WINDOW_BREAK_FILE).orig $(COMMIT_WINDOW_BREAK_FILE); true; \
	  fi
	@$(call commit_window_run,idle_without_pin,$(call commit_window_files,$(COMMIT_WINDOW_BROKEN))); \
	  status=$$?; log=$(COMMIT_WINDOW_BUILD)/idle_without_pin.log; \
	  grep "^commit_window: " $$log; \
	  assertions=$$(grep -c "assertion failed" $$log); \
	  if [ $$status -ne 0 ] && grep -q "^commit_window: FAIL.*mixed configuration" $$log; then \
	    echo "commit_window_fails: PASS, the test fails on the copy for a mixed configuration ($$assertions RTL assertion failures as well)"; \
	  else \
	    echo "commit_window_fails: FAIL, the test reports no mixed configuration on the copy ($$log)"; exit 1; \
	  fi
