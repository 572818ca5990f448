# whole sign-off: every database from the sources, the sign-off command on each, and the own checks

SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := $(TOP) $(TOP)_b0 $(TOP)_c0 $(TOP)_1g25 $(TOP)_sq
SIGNOFF_CHECKS := scan_check reset_check clock_check cell_check floorplan_check eco_b0_count eco_b0_equiv equiv_final \
  handoff_check handoff_b0_check reset_paths reset_paths_b0 reset_paths_c0 scan_check_c0 reset_check_c0 \
  handoff_c0_check bench_c0 scan_check_1g25 reset_check_1g25 clock_check_1g25 cell_check_1g25 floorplan_check_1g25 \
  reset_paths_1g25 equiv_final_1g25 handoff_check_1g25 bench_1g25 commit_window commit_window_fails \
  walk_hit walk_hit_fails scan_check_sq reset_check_sq clock_check_sq cell_check_sq floorplan_check_sq \
  floorplan_check_sq_fails reset_paths_sq equiv_final_sq handoff_check_sq bench_sq formal_resid_banks \
  formal_resid_banks_selftest stride_reads_all stride_reads_fails stale_report_all stale_report_fails \
  stale_report_fails_1g25 spread_two_all rready_hold_all rready_hold_fails clock_slew_b0 clock_slew_c0 clock_slew_fails
SIGNOFF_SUMMARY := $(BUILD)/signoff_summary.txt

.PHONY: signoff signoff_a0 signoff_b0 signoff_c0 signoff_1g25 signoff_sq signoff_checks equiv_final equiv_final_1g25 \
  equiv_final_sq

# One level's failure must not hide the other's verdict, so every step runs and the summary
# lists each. The run fails on a FAIL or ERROR verdict and on any failing own check.
signoff:
	@mkdir -p $(BUILD)
	@: > $(SIGNOFF_SUMMARY); status=0; \
	if ! $(MAKE) handoff eco_b0 handoff_b0 eco_c0 c0_design handoff_c0 grade_design handoff_1g25 sq_design handoff_sq; then echo "build: FAIL" >> $(SIGNOFF_SUMMARY); status=1; fi; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff_$$level.log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	  echo "$$level: $$(grep -E '^SIGNOFF ' $(BUILD)/signoff_$$level.log | tail -n 1)" >> $(SIGNOFF_SUMMARY); \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) $$check > $(BUILD)/signoff_$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$check: $$verdict, $$(grep -h -E 'PASS|FAIL' $(BUILD)/signoff_$$check.log | tail -n 1)" >> $(SIGNOFF_SUMMARY); \
	done; \
	cat $(SIGNOFF_SUMMARY); exit $$status

signoff_a0: handoff
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff_b0: eco_b0
	signoff run signoff/$(TOP)_b0.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff_c0: eco_c0
	signoff run signoff/$(TOP)_c0.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff_1g25: handoff_1g25
	signoff run signoff/$(TOP)_1g25.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff_sq: handoff_sq
	signoff run signoff/$(TOP)_sq.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff_checks:
	$(MAKE) -k $(SIGNOFF_CHECKS)

equiv_final:
	$(MAKE) equiv STAGE=final

equiv_final_1g25:
	$(MAKE) equiv_1g25 STAGE=final

equiv_final_sq:
	$(MAKE) equiv_sq STAGE=final
