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

# The derivative's copy of ivr_resid_banks against the released module: from corresponding states,
# every register and output stays equal. With the equivalence of the derivative's netlist with its
# own RTL this ties the netlist to the C0 RTL, which no register pairing can do for the copies.
BANKS_FORMAL_DIR := $(FORMAL_BUILD)/resid_banks
BANKS_FAULT_FROM := ({8{select_2\[c\]\[0\]}} \& bank_data\[0\]\[Low +: 8\])
BANKS_FAULT_TO := ({8{select_2[c][0]}} \& bank_data[1][Low +: 8])

.PHONY: formal_resid_banks formal_resid_banks_selftest

# $(call banks_run,NAME,DERIVATIVE MODULE)
define banks_run
	@rm -rf $(BANKS_FORMAL_DIR)/$(1) && mkdir -p $(BANKS_FORMAL_DIR)/$(1)
	@python3 tests/formal/open_banks.py rtl/ivr_resid_banks.sv $(BANKS_FORMAL_DIR)/$(1)/banks_released.sv --name banks_released
	@python3 tests/formal/open_banks.py $(2) $(BANKS_FORMAL_DIR)/$(1)/banks_derivative.sv --name banks_derivative
	@BANKS_DIR=$(abspath $(BANKS_FORMAL_DIR)/$(1)) sby -f -d $(BANKS_FORMAL_DIR)/$(1)/run tests/formal/resid_banks.sby \
	  > $(BANKS_FORMAL_DIR)/$(1).log 2>&1; echo "exit $$?" >> $(BANKS_FORMAL_DIR)/$(1).log
endef

formal_resid_banks:
	$(call banks_run,proof,rtl_sq/ivr_resid_banks.sv)
	@grep -E 'summary: successful|DONE' $(BANKS_FORMAL_DIR)/proof.log | sed 's/^SBY *[0-9:]* //'
	@grep -q 'DONE (PASS, rc=0)' $(BANKS_FORMAL_DIR)/proof.log && grep -qx 'exit 0' $(BANKS_FORMAL_DIR)/proof.log \
	  && echo "formal_resid_banks: PASS" || { echo "formal_resid_banks: FAIL ($(BANKS_FORMAL_DIR)/proof.log)"; exit 1; }

# The bad input takes one bank's byte from the wrong bank.
formal_resid_banks_selftest:
	@mkdir -p $(BANKS_FORMAL_DIR)
	@sed 's/$(BANKS_FAULT_FROM)/$(BANKS_FAULT_TO)/' rtl_sq/ivr_resid_banks.sv > $(BANKS_FORMAL_DIR)/fault.sv
	@! cmp -s rtl_sq/ivr_resid_banks.sv $(BANKS_FORMAL_DIR)/fault.sv \
	  || { echo "formal_resid_banks_selftest: FAIL, the fault was not applied"; exit 1; }
	$(call banks_run,fault,$(BANKS_FORMAL_DIR)/fault.sv)
	@if grep -q 'DONE (FAIL, rc=2)' $(BANKS_FORMAL_DIR)/fault.log; then \
	  echo "formal_resid_banks_selftest: the proof rejects its bad input:"; \
	  grep -m1 'failed assertion' $(BANKS_FORMAL_DIR)/fault.log | sed 's/^SBY *[0-9:]* //'; \
	else \
	  grep -E 'summary|DONE' $(BANKS_FORMAL_DIR)/fault.log; \
	  echo "formal_resid_banks_selftest: FAIL, the bad input was not rejected"; exit 1; \
	fi
