# sustained rate of tiles of two and three candidates within the disparity spread, four-state, at every level

SPREAD_TWO_BUILD := $(BUILD)/spread_two
SPREAD_TWO_TOP := spread_two_tb
SPREAD_TWO_FILES := tb/ivr_tb_pkg.sv tb/ivr_tb_axi_slave.sv checks/spread_two_tb.sv
SPREAD_TWO_SEED ?= 1
SPREAD_TWO_SEEDS ?= 3

# design descriptions of the levels, the C0 one, the grade's and the derivative's built by the
# rules of eco_c0.mk, grade.mk and sq.mk
SPREAD_TWO_A0_DESIGN := design.json
SPREAD_TWO_C0_DESIGN := $(BUILD)/$(TOP)_c0/design.json
SPREAD_TWO_1G25_DESIGN := $(BUILD)/$(TOP)_1g25/design.json
SPREAD_TWO_SQ_DESIGN := $(BUILD)/$(TOP)_sq/design.json

.PHONY: spread_two spread_two_c0 spread_two_1g25 spread_two_sq spread_two_all

# $(call spread_two_files,DESIGN,FOLDER): the level's RTL, or its copies in FOLDER, read when the recipe runs
spread_two_files = $$(python3 -c 'import json, os, sys; files = json.load(open(sys.argv[1]))["files"]; \
  print(" ".join(os.path.join(sys.argv[2], os.path.basename(path)) if sys.argv[2] else path for path in files))' \
  $(1) '$(2)')

# $(call spread_two_run,NAME,RTL FILES,PERIOD): the simulator's file list NAME.f, run into NAME.log
spread_two_run = printf "%s\n" +incdir+checks $(2) $(MACRO_MODELS) "-v $(CELL_MODELS)" $(SPREAD_TWO_FILES) \
  > $(SPREAD_TWO_BUILD)/$(1).f && \
  $(call SIM_RUN,$(SPREAD_TWO_BUILD)/$(1).f,$(SPREAD_TWO_TOP)) +seed=$(SPREAD_TWO_SEED) \
  +seeds=$(SPREAD_TWO_SEEDS) +period_ns=$(3) > $(SPREAD_TWO_BUILD)/$(1).log 2>&1

# A run passes when the simulator exits 0 and the test's last verdict is PASS.
# $(call spread_two_judge,TARGET,NAME), right after the run
spread_two_judge = status=$$?; log=$(SPREAD_TWO_BUILD)/$(2).log; \
  grep "^spread_two: " $$log; \
  verdict=$$(grep -E "^spread_two: (PASS|FAIL)" $$log | tail -n 1); \
  if [ $$status -eq 0 ] && [ "$${verdict%%,*}" = "spread_two: PASS" ]; then \
    echo "$(1): PASS ($$log)"; \
  else \
    echo "$(1): FAIL, exit $$status, $${verdict:-no verdict} ($$log)"; exit 1; \
  fi

spread_two: $(SPREAD_TWO_A0_DESIGN) $(CELL_MODELS)
	@mkdir -p $(SPREAD_TWO_BUILD)
	@$(call spread_two_run,a0,$(call spread_two_files,$(SPREAD_TWO_A0_DESIGN),),0.88889); \
	  $(call spread_two_judge,spread_two,a0)

spread_two_c0: $(SPREAD_TWO_C0_DESIGN) $(CELL_MODELS)
	@mkdir -p $(SPREAD_TWO_BUILD)
	@$(call spread_two_run,c0,$(call spread_two_files,$(SPREAD_TWO_C0_DESIGN),),0.88889); \
	  $(call spread_two_judge,spread_two_c0,c0)

spread_two_1g25: $(SPREAD_TWO_1G25_DESIGN) $(CELL_MODELS)
	@mkdir -p $(SPREAD_TWO_BUILD)
	@$(call spread_two_run,1g25,$(call spread_two_files,$(SPREAD_TWO_1G25_DESIGN),),0.8); \
	  $(call spread_two_judge,spread_two_1g25,1g25)

spread_two_sq: $(SPREAD_TWO_SQ_DESIGN) $(CELL_MODELS)
	@mkdir -p $(SPREAD_TWO_BUILD)
	@$(call spread_two_run,sq,$(call spread_two_files,$(SPREAD_TWO_SQ_DESIGN),),0.88889); \
	  $(call spread_two_judge,spread_two_sq,sq)

# every level, each run whatever the others gave
spread_two_all:
	@failed=0; \
	for level in spread_two spread_two_c0 spread_two_1g25 spread_two_sq; do \
	  $(MAKE) --no-print-directory $$level || failed=1; \
	done; \
	exit $$failed
