# formal proofs on the RTL of the sequencer

FORMAL_BUILD := $(BUILD)/formal
FORMAL_JOB := tests/formal/lines_idle.sby
FORMAL_FAULT_RTL := $(FORMAL_BUILD)/fault_rtl

.PHONY: formal_lines_idle formal_lines_idle_selftest

# $(call formal_run,NAME,RTL) runs the job on the RTL folder and leaves its log in the work folder.
define formal_run
	@mkdir -p $(FORMAL_BUILD)
	@FORMAL_RTL=$(abspath $(2)) sby -f -d $(FORMAL_BUILD)/$(1) $(FORMAL_JOB) > $(FORMAL_BUILD)/$(1).log 2>&1; \
	  echo "exit $$?" >> $(FORMAL_BUILD)/$(1).log
endef

# A pass needs the proof itself. A timeout, an unknown or an error fails the target.
formal_lines_idle:
	$(call formal_run,lines_idle,rtl)
	@grep -E 'summary|DONE' $(FORMAL_BUILD)/lines_idle.log | sed 's/^SBY *[0-9:]* //'
	@grep -q 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/lines_idle.log && grep -qx 'exit 0' $(FORMAL_BUILD)/lines_idle.log \
	  && echo "formal_lines_idle: PASS" || { echo "formal_lines_idle: FAIL ($(FORMAL_BUILD)/lines_idle.log)"; exit 1; }

# The bad input is a copy of the RTL whose allocator takes a job while the command queue is
# empty, so a line slot waits with no tile queued.
FORMAL_FAULT_FROM := assign alloc_present = alloc_tile != write_tile;
FORMAL_FAULT_TO := assign alloc_present = 1'b1;

formal_lines_idle_selftest:
	@rm -rf $(FORMAL_FAULT_RTL) && mkdir -p $(FORMAL_FAULT_RTL) && cp rtl/*.sv $(FORMAL_FAULT_RTL)/
	@sed -i "s/$(FORMAL_FAULT_FROM)/$(FORMAL_FAULT_TO)/" $(FORMAL_FAULT_RTL)/ivr_seq_cmd.sv
	@grep -qF "$(FORMAL_FAULT_TO)" $(FORMAL_FAULT_RTL)/ivr_seq_cmd.sv \
	  || { echo "formal_lines_idle_selftest: FAIL, the fault was not applied"; exit 1; }
	$(call formal_run,lines_idle_fault,$(FORMAL_FAULT_RTL))
	@if grep -q 'DONE (FAIL, rc=2)' $(FORMAL_BUILD)/lines_idle_fault.log; then \
	  echo "formal_lines_idle_selftest: the proof rejects its bad input:"; \
	  grep -m1 'failed assertion' $(FORMAL_BUILD)/lines_idle_fault.log | sed 's/^SBY *[0-9:]* //'; \
	else \
	  grep -E 'summary|DONE' $(FORMAL_BUILD)/lines_idle_fault.log; \
	  echo "formal_lines_idle_selftest: FAIL, the bad input was not rejected"; exit 1; \
	fi
