# directed test of line reads at large strides and across 2^40, four-state, at every level

STRIDE_READS_BUILD := $(BUILD)/stride_reads
STRIDE_READS_TOP := stride_reads_tb
STRIDE_READS_FILES := tb/ivr_tb_pkg.sv tb/ivr_tb_axi_slave.sv checks/stride_reads_tb.sv
STRIDE_READS_SEED ?= 1

# design descriptions of the levels, the C0 one, the grade's and the derivative's built by the
# rules of eco_c0.mk, grade.mk and sq.mk
STRIDE_READS_A0_DESIGN := design.json
STRIDE_READS_C0_DESIGN := $(BUILD)/$(TOP)_c0/design.json
STRIDE_READS_1G25_DESIGN := $(BUILD)/$(TOP)_1g25/design.json
STRIDE_READS_SQ_DESIGN := $(BUILD)/$(TOP)_sq/design.json

# The copy that must fail takes the row offsets' partial products back to 18 bits, which drops
# the top bit of seven times a stride above 37,448 bytes.
STRIDE_READS_BROKEN := $(STRIDE_READS_BUILD)/partial_18_bits
STRIDE_READS_BREAK_FILE := ivr_seq_fetch.sv
STRIDE_READS_BREAK := s/logic \[18:0\] (luma|chroma)_partial;/logic [17:0] \1_partial;/

.PHONY: stride_reads stride_reads_c0 stride_reads_1g25 stride_reads_sq stride_reads_all stride_reads_fails

# $(call stride_reads_files,DESIGN,FOLDER): the level's RTL, or its copies in FOLDER, read when the recipe runs
stride_reads_files = $$(python3 -c 'import json, os, sys; files = json.load(open(sys.argv[1]))["files"]; \
  print(" ".join(os.path.join(sys.argv[2], os.path.basename(path)) if sys.argv[2] else path for path in files))' \
  $(1) '$(2)')

# $(call stride_reads_run,NAME,RTL FILES,PERIOD): the simulator's file list NAME.f, run into NAME.log
stride_reads_run = printf "%s\n" +incdir+checks $(2) $(MACRO_MODELS) "-v $(CELL_MODELS)" $(STRIDE_READS_FILES) \
  > $(STRIDE_READS_BUILD)/$(1).f && \
  $(call SIM_RUN,$(STRIDE_READS_BUILD)/$(1).f,$(STRIDE_READS_TOP)) +seed=$(STRIDE_READS_SEED) \
  +period_ns=$(3) > $(STRIDE_READS_BUILD)/$(1).log 2>&1

# A run passes when the simulator exits 0 and the test's last verdict is PASS.
# $(call stride_reads_judge,TARGET,NAME), right after the run
stride_reads_judge = status=$$?; log=$(STRIDE_READS_BUILD)/$(2).log; \
  grep "^stride_reads: " $$log; \
  verdict=$$(grep -E "^stride_reads: (PASS|FAIL)" $$log | tail -n 1); \
  if [ $$status -eq 0 ] && [ "$${verdict%%,*}" = "stride_reads: PASS" ]; then \
    echo "$(1): PASS ($$log)"; \
  else \
    echo "$(1): FAIL, exit $$status, $${verdict:-no verdict} ($$log)"; exit 1; \
  fi

stride_reads: $(STRIDE_READS_A0_DESIGN) $(CELL_MODELS)
	@mkdir -p $(STRIDE_READS_BUILD)
	@$(call stride_reads_run,a0,$(call stride_reads_files,$(STRIDE_READS_A0_DESIGN),),0.88889); \
	  $(call stride_reads_judge,stride_reads,a0)

stride_reads_c0: $(STRIDE_READS_C0_DESIGN) $(CELL_MODELS)
	@mkdir -p $(STRIDE_READS_BUILD)
	@$(call stride_reads_run,c0,$(call stride_reads_files,$(STRIDE_READS_C0_DESIGN),),0.88889); \
	  $(call stride_reads_judge,stride_reads_c0,c0)

stride_reads_1g25: $(STRIDE_READS_1G25_DESIGN) $(CELL_MODELS)
	@mkdir -p $(STRIDE_READS_BUILD)
	@$(call stride_reads_run,1g25,$(call stride_reads_files,$(STRIDE_READS_1G25_DESIGN),),0.8); \
	  $(call stride_reads_judge,stride_reads_1g25,1g25)

stride_reads_sq: $(STRIDE_READS_SQ_DESIGN) $(CELL_MODELS)
	@mkdir -p $(STRIDE_READS_BUILD)
	@$(call stride_reads_run,sq,$(call stride_reads_files,$(STRIDE_READS_SQ_DESIGN),),0.88889); \
	  $(call stride_reads_judge,stride_reads_sq,sq)

# every level, each run whatever the others gave
stride_reads_all:
	@failed=0; \
	for level in stride_reads stride_reads_c0 stride_reads_1g25 stride_reads_sq; do \
	  $(MAKE) --no-print-directory $$level || failed=1; \
	done; \
	exit $$failed

# The test must fail on the copy, and because lines were read at wrong addresses.
stride_reads_fails: $(STRIDE_READS_A0_DESIGN) $(CELL_MODELS)
	@rm -rf $(STRIDE_READS_BROKEN) && mkdir -p $(STRIDE_READS_BROKEN)
	@cp $(call stride_reads_files,$(STRIDE_READS_A0_DESIGN),) $(STRIDE_READS_BROKEN)/
	@cd $(STRIDE_READS_BROKEN) && cp $(STRIDE_READS_BREAK_FILE) $(STRIDE_READS_BREAK_FILE).orig && \
	  sed -i -E '$(STRIDE_READS_BREAK)' $(STRIDE_READS_BREAK_FILE) && \
	  changed=$$(diff $(STRIDE_READS_BREAK_FILE).orig $(STRIDE_READS_BREAK_FILE) | grep -c '^>'); \
	  if [ "$$changed" -ne 2 ]; then \
	    echo "stride_reads_fails: FAIL, $$changed of the two 19-bit partial products in $(STRIDE_READS_BREAK_FILE) taken back to 18 bits"; exit 1; \
	  else \
	    diff $(STRIDE_READS_BREAK_FILE).orig $(STRIDE_READS_BREAK_FILE); true; \
	  fi
	@$(call stride_reads_run,partial_18_bits,$(call stride_reads_files,$(STRIDE_READS_A0_DESIGN),$(STRIDE_READS_BROKEN)),0.88889); \
	  status=$$?; log=$(STRIDE_READS_BUILD)/partial_18_bits.log; \
	  grep "^stride_reads: " $$log; \
	  if [ $$status -ne 0 ] && grep -q "^stride_reads: FAIL.*reads at wrong addresses" $$log; then \
	    echo "stride_reads_fails: PASS, the test fails on the copy because lines were read at wrong addresses"; \
	  else \
	    echo "stride_reads_fails: FAIL, the test reports no read at a wrong address on the copy ($$log)"; exit 1; \
	  fi
