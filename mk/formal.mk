# formal proofs on the RTL of the sequencer

FORMAL_BUILD := $(BUILD)/formal
FORMAL_JOB := tests/formal/lines_idle.sby
FORMAL_FAULT_RTL := $(FORMAL_BUILD)/fault_rtl
FORMAL_TIMEOUT := 1800
FORMAL_SOLVERS := 4

.PHONY: formal_lines_idle formal_lines_idle_c0 formal_lines_idle_selftest

# Layers in proof order. Each sby task is a full proof of its layer (queue, pipelines, probe,
# engines, idle) or builds the model and checks the first cycle (tags, keys, slots), whose
# induction step then runs once for each invariant below.
LINES_IDLE_LAYERS := queue pipelines probe engines tags keys slots idle
LINES_IDLE_INVARIANTS_tags := $(shell for s in $$(seq 0 31); do for t in $$(seq $$((s + 1)) 31); do \
  echo $$((32 * s + t)); done; echo $$((1024 + s)); done)
LINES_IDLE_INVARIANTS_keys := $(shell seq 0 159)
LINES_IDLE_INVARIANTS_slots := $(shell for s in $$(seq 0 31); do for k in $$(seq 0 7); do echo $$((8 * s + k)); done; done)

# yices stalls on the key lemmas, which z3 proves in about 20 s each
LINES_IDLE_SOLVER_tags := yices
LINES_IDLE_SOLVER_keys := z3
LINES_IDLE_SOLVER_slots := yices

# a slot run ties the probe to the job of its slot in the checked cycle
LINES_IDLE_TIE_slots := always 1\nassume [probe_tie]\n

# $(call lines_idle_split,FOLDER,LAYER) runs the induction step of every invariant of a split layer,
# FORMAL_SOLVERS at a time, leaves one line a run in FOLDER/LAYER.split and fails unless every run
# proved its invariant.
define lines_idle_split
	@mkdir -p $(1)/$(2)/split
	@printf '%s\n' $(LINES_IDLE_INVARIANTS_$(2)) | xargs -P $(FORMAL_SOLVERS) -I{} sh -c \
	  'printf "always\nassume (= [target] (_ bv{} 11))\n$(LINES_IDLE_TIE_$(2))" > $(1)/$(2)/split/{}.smtc; \
	   timeout $(FORMAL_TIMEOUT) yosys-smtbmc -s $(LINES_IDLE_SOLVER_$(2)) $(LINES_IDLE_OPTIONS_$(LINES_IDLE_SOLVER_$(2))) \
	     --presat -i -t 1 --noprogress --smtc $(1)/$(2)/split/{}.smtc $(1)/$(2)/model/design_smt2.smt2 \
	     > $(1)/$(2)/split/{}.log 2>&1; \
	   echo "{} exit $$? $$(tail -n 1 $(1)/$(2)/split/{}.log)"' > $(1)/$(2).split
	@proved=$$(grep -c ' exit 0 .*Status: PASSED$$' $(1)/$(2).split); \
	  echo "$(2): $$proved of $(words $(LINES_IDLE_INVARIANTS_$(2))) induction runs proved" >> $(1)/summary; \
	  [ $$proved -eq $(words $(LINES_IDLE_INVARIANTS_$(2))) ]
endef

LINES_IDLE_OPTIONS_yices := --unroll
LINES_IDLE_SPLIT := tags keys slots

.PHONY: $(addprefix lines_idle_split_,$(LINES_IDLE_SPLIT))
$(addprefix lines_idle_split_,$(LINES_IDLE_SPLIT)): lines_idle_split_%:
	$(call lines_idle_split,$(LINES_IDLE_FOLDER),$*)

# $(call lines_idle_proof,FOLDER,RTL) proves the layers in order and stops at the first that fails,
# leaving one line a layer in FOLDER/summary.
define lines_idle_proof
	@rm -rf $(1) && mkdir -p $(1)
	@for layer in $(LINES_IDLE_LAYERS); do \
	  start=$$(date +%s); \
	  FORMAL_RTL=$(abspath $(2)) timeout $(FORMAL_TIMEOUT) sby -f -d $(1)/$$layer $(FORMAL_JOB) $$layer \
	    > $(1)/$$layer.log 2>&1; \
	  echo "exit $$?" >> $(1)/$$layer.log; \
	  result=fail; \
	  if grep -q 'DONE (PASS, rc=0)' $(1)/$$layer.log && grep -qx 'exit 0' $(1)/$$layer.log; then \
	    result=pass; \
	    case " $(LINES_IDLE_SPLIT) " in *" $$layer "*) \
	      $(MAKE) -s --no-print-directory lines_idle_split_$$layer LINES_IDLE_FOLDER=$(1) || result=fail ;; \
	    esac; \
	  fi; \
	  echo "$$layer $$result $$(( $$(date +%s) - start )) s" >> $(1)/summary; \
	  [ $$result = pass ] || break; \
	done
endef

# A pass needs a full proof of every layer. A timeout, an unknown or an error fails the target.
formal_lines_idle:
	$(call lines_idle_proof,$(FORMAL_BUILD)/lines_idle,rtl)
	@cat $(FORMAL_BUILD)/lines_idle/summary
	@[ $$(grep -c '^[a-z]* pass ' $(FORMAL_BUILD)/lines_idle/summary) -eq $(words $(LINES_IDLE_LAYERS)) ] \
	  && echo "formal_lines_idle: PASS" || { echo "formal_lines_idle: FAIL ($(FORMAL_BUILD)/lines_idle)"; exit 1; }

# C0's patch changes ivr_seq (the sticky command error) and the package, so the proof is run on the
# patched copy too, which the derivative also takes.
formal_lines_idle_c0: $(C0_RTL_DIR)/.patched
	$(call lines_idle_proof,$(FORMAL_BUILD)/lines_idle_c0,$(C0_RTL_DIR))
	@cat $(FORMAL_BUILD)/lines_idle_c0/summary
	@[ $$(grep -c '^[a-z]* pass ' $(FORMAL_BUILD)/lines_idle_c0/summary) -eq $(words $(LINES_IDLE_LAYERS)) ] \
	  && echo "formal_lines_idle_c0: PASS" || { echo "formal_lines_idle_c0: FAIL ($(FORMAL_BUILD)/lines_idle_c0)"; exit 1; }

# The bad input is a copy of the RTL whose allocator takes a job while the command queue is
# empty, so a line slot waits with no tile queued. The layered proof must fail on it, and a
# bounded run of every invariant must give the trace.
FORMAL_FAULT_FROM := assign alloc_present = alloc_tile != write_tile;
FORMAL_FAULT_TO := assign alloc_present = 1'b1;

formal_lines_idle_selftest:
	@rm -rf $(FORMAL_FAULT_RTL) && mkdir -p $(FORMAL_FAULT_RTL) && cp rtl/*.sv $(FORMAL_FAULT_RTL)/
	@sed -i "s/$(FORMAL_FAULT_FROM)/$(FORMAL_FAULT_TO)/" $(FORMAL_FAULT_RTL)/ivr_seq_cmd.sv
	@grep -qF "$(FORMAL_FAULT_TO)" $(FORMAL_FAULT_RTL)/ivr_seq_cmd.sv \
	  || { echo "formal_lines_idle_selftest: FAIL, the fault was not applied"; exit 1; }
	$(call lines_idle_proof,$(FORMAL_BUILD)/lines_idle_fault,$(FORMAL_FAULT_RTL))
	@cat $(FORMAL_BUILD)/lines_idle_fault/summary
	@FORMAL_RTL=$(abspath $(FORMAL_FAULT_RTL)) timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_BUILD)/lines_idle_fault/bounded \
	  $(FORMAL_JOB) bounded > $(FORMAL_BUILD)/lines_idle_fault/bounded.log 2>&1; \
	  echo "exit $$?" >> $(FORMAL_BUILD)/lines_idle_fault/bounded.log
	@if grep -q '^[a-z]* fail ' $(FORMAL_BUILD)/lines_idle_fault/summary \
	    && grep -q 'DONE (FAIL, rc=2)' $(FORMAL_BUILD)/lines_idle_fault/bounded.log; then \
	  echo "formal_lines_idle_selftest: the proof rejects its bad input:"; \
	  grep -m1 'failed assertion' $(FORMAL_BUILD)/lines_idle_fault/bounded.log | sed 's/^SBY *[0-9:]* //'; \
	else \
	  grep -E 'summary|DONE' $(FORMAL_BUILD)/lines_idle_fault/bounded.log; \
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
