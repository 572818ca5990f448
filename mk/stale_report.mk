# directed test of stale lines while a layer's progress report is invalid, four-state, at every level

STALE_REPORT_BUILD := $(BUILD)/stale_report
STALE_REPORT_TOP := stale_report_tb
STALE_REPORT_FILES := tb/ivr_tb_pkg.sv tb/ivr_tb_axi_slave.sv checks/stale_report_tb.sv
STALE_REPORT_SEED ?= 1

# design descriptions of the levels, the C0 one, the grade's and the derivative's built by the
# rules of eco_c0.mk, grade.mk and sq.mk
STALE_REPORT_A0_DESIGN := design.json
STALE_REPORT_C0_DESIGN := $(BUILD)/$(TOP)_c0/design.json
STALE_REPORT_1G25_DESIGN := $(BUILD)/$(TOP)_1g25/design.json
STALE_REPORT_SQ_DESIGN := $(BUILD)/$(TOP)_sq/design.json

# The copy that must fail drops a line two pictures behind its layer's report only while the
# report is valid, so a report held invalid through three pictures keeps every line.
STALE_REPORT_BROKEN := $(STALE_REPORT_BUILD)/behind_valid_report
STALE_REPORT_BREAK_FILE := ivr_seq_lines.sv
STALE_REPORT_BREAK := s/(behind_report\[s\] *= *)!layer_valid *\|\| */\1layer_valid \&\& /

.PHONY: stale_report stale_report_c0 stale_report_1g25 stale_report_sq stale_report_all stale_report_fails \
  stale_report_fails_1g25

# $(call stale_report_files,DESIGN,FOLDER): the level's RTL, or its copies in FOLDER, read when the recipe runs
stale_report_files = $$(python3 -c 'import json, os, sys; files = json.load(open(sys.argv[1]))["files"]; \
  print(" ".join(os.path.join(sys.argv[2], os.path.basename(path)) if sys.argv[2] else path for path in files))' \
  $(1) '$(2)')

# $(call stale_report_run,NAME,RTL FILES,PERIOD): the simulator's file list NAME.f, run into NAME.log
stale_report_run = printf "%s\n" +incdir+checks $(2) $(MACRO_MODELS) "-v $(CELL_MODELS)" $(STALE_REPORT_FILES) \
  > $(STALE_REPORT_BUILD)/$(1).f && \
  $(call SIM_RUN,$(STALE_REPORT_BUILD)/$(1).f,$(STALE_REPORT_TOP)) +seed=$(STALE_REPORT_SEED) \
  +period_ns=$(3) > $(STALE_REPORT_BUILD)/$(1).log 2>&1

# A run passes when the simulator exits 0 and the test's last verdict is PASS.
# $(call stale_report_judge,TARGET,NAME), right after the run
stale_report_judge = status=$$?; log=$(STALE_REPORT_BUILD)/$(2).log; \
  grep "^stale_report: " $$log; \
  verdict=$$(grep -E "^stale_report: (PASS|FAIL)" $$log | tail -n 1); \
  if [ $$status -eq 0 ] && [ "$${verdict%%,*}" = "stale_report: PASS" ]; then \
    echo "$(1): PASS ($$log)"; \
  else \
    echo "$(1): FAIL, exit $$status, $${verdict:-no verdict} ($$log)"; exit 1; \
  fi

stale_report: $(STALE_REPORT_A0_DESIGN) $(CELL_MODELS)
	@mkdir -p $(STALE_REPORT_BUILD)
	@$(call stale_report_run,a0,$(call stale_report_files,$(STALE_REPORT_A0_DESIGN),),0.88889); \
	  $(call stale_report_judge,stale_report,a0)

stale_report_c0: $(STALE_REPORT_C0_DESIGN) $(CELL_MODELS)
	@mkdir -p $(STALE_REPORT_BUILD)
	@$(call stale_report_run,c0,$(call stale_report_files,$(STALE_REPORT_C0_DESIGN),),0.88889); \
	  $(call stale_report_judge,stale_report_c0,c0)

stale_report_1g25: $(STALE_REPORT_1G25_DESIGN) $(CELL_MODELS)
	@mkdir -p $(STALE_REPORT_BUILD)
	@$(call stale_report_run,1g25,$(call stale_report_files,$(STALE_REPORT_1G25_DESIGN),),0.8); \
	  $(call stale_report_judge,stale_report_1g25,1g25)

stale_report_sq: $(STALE_REPORT_SQ_DESIGN) $(CELL_MODELS)
	@mkdir -p $(STALE_REPORT_BUILD)
	@$(call stale_report_run,sq,$(call stale_report_files,$(STALE_REPORT_SQ_DESIGN),),0.88889); \
	  $(call stale_report_judge,stale_report_sq,sq)

# every level, each run whatever the others gave
stale_report_all:
	@failed=0; \
	for level in stale_report stale_report_c0 stale_report_1g25 stale_report_sq; do \
	  $(MAKE) --no-print-directory $$level || failed=1; \
	done; \
	exit $$failed

# The test must fail on the copy, and because the tile of picture P+4 found the stale lines of P.
# $(call stale_report_break_run,TARGET,DESIGN,FOLDER,NAME,PERIOD): the level's RTL copied into FOLDER
# with the break, run as NAME and judged
define stale_report_break_run
@rm -rf $(3) && mkdir -p $(3)
@cp $(call stale_report_files,$(2),) $(3)/
@cd $(3) && cp $(STALE_REPORT_BREAK_FILE) $(STALE_REPORT_BREAK_FILE).orig && \
  sed -i -E '$(STALE_REPORT_BREAK)' $(STALE_REPORT_BREAK_FILE) && \
  changed=$$(diff $(STALE_REPORT_BREAK_FILE).orig $(STALE_REPORT_BREAK_FILE) | grep -c '^>'); \
  if [ "$$changed" -ne 1 ]; then \
    echo "$(1): FAIL, $$changed lines of behind_report in $(STALE_REPORT_BREAK_FILE) changed, one expected"; exit 1; \
  else \
    diff $(STALE_REPORT_BREAK_FILE).orig $(STALE_REPORT_BREAK_FILE); true; \
  fi
@$(call stale_report_run,$(4),$(call stale_report_files,$(2),$(3)),$(5)); \
  status=$$?; log=$(STALE_REPORT_BUILD)/$(4).log; \
  grep "^stale_report: " $$log; \
  if [ $$status -ne 0 ] && grep -q "^stale_report: FAIL.*stale lines of picture P found" $$log; then \
    echo "$(1): PASS, the test fails on the copy because the tile of picture P+4 found stale lines"; \
  else \
    echo "$(1): FAIL, the test reports no stale line on the copy ($$log)"; exit 1; \
  fi
endef

stale_report_fails: $(STALE_REPORT_A0_DESIGN) $(CELL_MODELS)
	$(call stale_report_break_run,stale_report_fails,$(STALE_REPORT_A0_DESIGN),$(STALE_REPORT_BROKEN),behind_valid_report,0.88889)

# the same break in the grade's own sequencer (rtl_1g25/ivr_seq_lines.sv)
stale_report_fails_1g25: $(STALE_REPORT_1G25_DESIGN) $(CELL_MODELS)
	$(call stale_report_break_run,stale_report_fails_1g25,$(STALE_REPORT_1G25_DESIGN),$(STALE_REPORT_BROKEN)_1g25,behind_valid_report_1g25,0.8)
