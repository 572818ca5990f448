# directed test of a stale line under the idle allocator's tag registers, four-state, on the grade's RTL

WALK_HIT_BUILD := $(BUILD)/walk_hit
WALK_HIT_TOP := walk_hit_tb
WALK_HIT_FILES := tb/ivr_tb_pkg.sv tb/ivr_tb_axi_slave.sv checks/walk_hit_tb.sv
WALK_HIT_PERIOD_NS := 0.8
WALK_HIT_SEED ?= 1

# the grade's design description and the C0 copy, built by the rules of grade.mk and eco_c0.mk
WALK_HIT_DESIGN := $(BUILD)/$(TOP)_1g25/design.json
WALK_HIT_C0_RTL := $(BUILD)/$(TOP)_c0/rtl

# The copy that must fail lets a tag hit outside a walk touch its slot, which keeps a stale line
# from being dropped.
WALK_HIT_BROKEN := $(WALK_HIT_BUILD)/touch_outside_walk
WALK_HIT_BREAK_FILE := ivr_seq_lines.sv
WALK_HIT_BREAK := /touched\[s\] *=/ s/\(walk_active *&& *(hit\[s\])\)/\1/

.PHONY: walk_hit walk_hit_c0 walk_hit_fails

# $(call walk_hit_files,FOLDER): the grade's RTL, or its copies in FOLDER, read when the recipe runs
walk_hit_files = $$(python3 -c 'import json, os, sys; files = json.load(open(sys.argv[1]))["files"]; \
  print(" ".join(os.path.join(sys.argv[2], os.path.basename(path)) if sys.argv[2] else path for path in files))' \
  $(WALK_HIT_DESIGN) '$(1)')

# $(call walk_hit_run,NAME,RTL FILES): the simulator's file list NAME.f, run into NAME.log
walk_hit_run = printf "%s\n" +incdir+checks $(2) $(MACRO_MODELS) "-v $(CELL_MODELS)" $(WALK_HIT_FILES) \
  > $(WALK_HIT_BUILD)/$(1).f && \
  $(call SIM_RUN,$(WALK_HIT_BUILD)/$(1).f,$(WALK_HIT_TOP)) +seed=$(WALK_HIT_SEED) \
  +period_ns=$(WALK_HIT_PERIOD_NS) > $(WALK_HIT_BUILD)/$(1).log 2>&1

# A run passes when the simulator exits 0 and the test's last verdict is PASS.
# $(call walk_hit_judge,TARGET,NAME), right after the run
walk_hit_judge = status=$$?; log=$(WALK_HIT_BUILD)/$(2).log; \
  grep "^walk_hit: " $$log; \
  verdict=$$(grep -E "^walk_hit: (PASS|FAIL)" $$log | tail -n 1); \
  if [ $$status -eq 0 ] && [ "$${verdict%%,*}" = "walk_hit: PASS" ]; then \
    echo "$(1): PASS ($$log)"; \
  else \
    echo "$(1): FAIL, exit $$status, $${verdict:-no verdict} ($$log)"; exit 1; \
  fi

walk_hit: $(WALK_HIT_DESIGN) $(CELL_MODELS)
	@mkdir -p $(WALK_HIT_BUILD)
	@$(call walk_hit_run,grade,$(call walk_hit_files,)); \
	  $(call walk_hit_judge,walk_hit,grade)

walk_hit_c0: $(WALK_HIT_C0_RTL)/.patched $(CELL_MODELS)
	@mkdir -p $(WALK_HIT_BUILD)
	@$(call walk_hit_run,c0,$(WALK_HIT_C0_RTL)/$(TOP)_pkg.sv \
	  $(filter-out %/$(TOP)_pkg.sv,$(sort $(wildcard $(WALK_HIT_C0_RTL)/*.sv)))); \
	  $(call walk_hit_judge,walk_hit_c0,c0)

# The test must fail on the copy, and because the tile of picture P+4 found the stale line.
walk_hit_fails: $(WALK_HIT_DESIGN) $(CELL_MODELS)
	@rm -rf $(WALK_HIT_BROKEN) && mkdir -p $(WALK_HIT_BROKEN)
	@cp $(call walk_hit_files,) $(WALK_HIT_BROKEN)/
	@cd $(WALK_HIT_BROKEN) && cp $(WALK_HIT_BREAK_FILE) $(WALK_HIT_BREAK_FILE).orig && \
	  sed -i -E '$(WALK_HIT_BREAK)' $(WALK_HIT_BREAK_FILE) && \
	  if cmp -s $(WALK_HIT_BREAK_FILE).orig $(WALK_HIT_BREAK_FILE); then \
	    echo "walk_hit_fails: FAIL, touched in $(WALK_HIT_BREAK_FILE) has no walk_active term to take out"; exit 1; \
	  else \
	    diff $(WALK_HIT_BREAK_FILE).orig $(WALK_HIT_BREAK_FILE); true; \
	  fi
	@$(call walk_hit_run,touch_outside_walk,$(call walk_hit_files,$(WALK_HIT_BROKEN))); \
	  status=$$?; log=$(WALK_HIT_BUILD)/touch_outside_walk.log; \
	  grep "^walk_hit: " $$log; \
	  if [ $$status -ne 0 ] && grep -q "^walk_hit: FAIL.*stale line" $$log; then \
	    echo "walk_hit_fails: PASS, the test fails on the copy because a stale line was found again"; \
	  else \
	    echo "walk_hit_fails: FAIL, the test reports no stale line on the copy ($$log)"; exit 1; \
	  fi
