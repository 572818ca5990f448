# project checks of the targets that sign-off does not measure

CHECKS_BUILD := $(BUILD)/checks
CHECKS_LAYOUT := $(BUILD)/$(TOP)
CHECKS_PLATFORM = $(FLOW_HOME)/platforms/asap7
CELL_MODELS := $(CHECKS_BUILD)/cells/asap7_cells.v
MACRO_MODELS := sim/fakeram_256x64.sv sim/fakeram_256x128.sv
CHECK_LEFS = $(addprefix $(CHECKS_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef)
CHECK_THREADS := 4

# limits of the specification
CLOCK_INSERTION_MAX_PS := 350
CLOCK_SKEW_MAX_PS := 80
SLVT_MAX_PCT := 28
HOLD_BUFFER_MAX_PCT := 10
FLOORPLAN_UTILIZATION_PCT := 52
FLOORPLAN_UTILIZATION_TOLERANCE_PCT := 1
RESET_HANDSHAKE_MAX_PS := 888

# $(call latest_stage,EXTENSION,STAGES): the last stage, in flow order, whose file exists
latest_stage = $(or $(lastword $(foreach stage,$(2),$(if $(wildcard $(CHECKS_LAYOUT)/$(stage)/$(TOP).$(1)),$(stage)))),$(firstword $(2)))

.PHONY: checks scan_check reset_check reset_paths reset_paths_b0 reset_paths_c0 reset_paths_fails clock_check cell_check cell_breakdown checks-selftest FORCE
FORCE:

checks: scan_check reset_check clock_check cell_check

# The checks judge the layouts and netlists that are there and build none of them, so that a
# check never starts a flow run. A missing input fails the check.
# $(call require_files,CHECK,FILES)
define require_files
	@for file in $(2); do \
	  if [ ! -f $$file ]; then echo "$(1): FAIL, $$file is missing"; exit 1; fi; \
	done
endef

$(CELL_MODELS): checks/cell_models.py
	python3 checks/cell_models.py --out $@

# scan shift through every chain of the stitched netlist
SCAN_STAGE ?= $(call latest_stage,v,detail_place cts route final eco)
SCAN_NETLIST ?= $(CHECKS_LAYOUT)/$(SCAN_STAGE)/$(TOP).v
SCAN_CHAINS ?= $(CHECKS_LAYOUT)/scan_chains.txt
# other flops outside the chains, PATTERN=REASON
SCAN_OUTSIDE ?=

# $(call scan_simulation,NETLIST,CHAINS,FOLDER,BENCH_OPTIONS)
define scan_simulation
	python3 checks/scan_check.py bench --netlist $(1) --chains $(2) --models $(CELL_MODELS) \
	  --macro-models $(MACRO_MODELS) --out $(3) $(4)
	$(call SIM_NETLIST_RUN,$(3)/files.f,scan_tb) > $(3)/sim.log 2>&1; echo "exit $$?" >> $(3)/sim.log
endef

scan_check: $(CELL_MODELS)
	$(call require_files,scan_check,$(SCAN_NETLIST) $(SCAN_CHAINS))
	$(call scan_simulation,$(SCAN_NETLIST),$(SCAN_CHAINS),$(CHECKS_BUILD)/scan,--census flow/settings/scan.tcl $(if $(SCAN_OUTSIDE),--outside '$(SCAN_OUTSIDE)'))
	python3 checks/scan_check.py judge --out $(CHECKS_BUILD)/scan --log $(CHECKS_BUILD)/scan/sim.log

# four-state reset from power-up, on the RTL and on the synthesized netlist
RESET_NETLIST ?= $(CHECKS_LAYOUT)/synth/$(TOP).v
RESET_RTL = rtl/$(TOP)_pkg.sv $(filter-out rtl/$(TOP)_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# $(call reset_run,NAME,SIMULATION,FILES) passes on the bench's PASS line with a clean exit.
define reset_run
	run=$(CHECKS_BUILD)/reset/$(1); \
	mkdir -p $$run; \
	printf '%s\n' $(abspath $(3) checks/reset_check_tb.sv) > $$run/files.f; \
	$(call $(2),$$run/files.f,reset_check_tb) > $$run/sim.log 2>&1; \
	status=$$?; \
	line=$$(grep -m1 '^reset_check: ' $$run/sim.log); \
	if [ -z "$$line" ]; then \
	  echo "reset_check $(1): FAIL, no verdict, simulation exit $$status ($$run/sim.log)"; \
	  exit 1; \
	fi; \
	echo "$${line/reset_check:/reset_check $(1):}"; \
	if [ $$status -ne 0 ]; then \
	  echo "reset_check $(1): FAIL, simulation exit $$status ($$run/sim.log)"; \
	  exit 1; \
	fi; \
	case "$$line" in *": PASS"*) ;; *) exit 1 ;; esac
endef

reset_check: $(CELL_MODELS)
	$(call require_files,reset_check,$(RESET_NETLIST))
	@status=0; \
	( $(call reset_run,rtl,SIM_RUN,$(CELL_MODELS) $(MACRO_MODELS) $(RESET_RTL)) ) || status=1; \
	( $(call reset_run,netlist,SIM_NETLIST_RUN,$(CELL_MODELS) $(MACRO_MODELS) $(RESET_NETLIST)) ) || status=1; \
	exit $$status

# reset assertion to the handshake outputs at SS, on the routed A0 or, with RESET_STEPPING=b0 or c0,
# on that ECO under the B0 constraints
RESET_STEPPING ?= a0
RESET_LAYOUT ?= $(if $(filter a0,$(RESET_STEPPING)),$(CHECKS_LAYOUT)/final,$(BUILD)/$(TOP)_$(RESET_STEPPING))
RESET_SDC ?= constraints/$(TOP)$(if $(filter-out a0,$(RESET_STEPPING)),_b0)_func.sdc
RESET_HANDSHAKES := core_rst_n=cmd_ready,cur_tready,res_tvalid,m_axi_arvalid,m_axi_rready apb_rst_n=apb_pready

# $(call reset_timing,NAME,DESIGN,SPEF,SDC,FOLDER) passes on the PASS line with a clean exit.
define reset_timing
	mkdir -p $(5); \
	PLATFORM_DIR=$(CHECKS_PLATFORM) CORNER=SS DESIGN=$(2) SPEF=$(3) SDC=$(4) TOP=$(TOP) \
	  BOUND_PS=$(RESET_HANDSHAKE_MAX_PS) HANDSHAKES="$(RESET_HANDSHAKES)" REPORT=$(5)/$(1).rpt \
	  THREADS=$(CHECK_THREADS) $(PNR) -no_init -exit checks/reset_paths.tcl > $(5)/$(1).log 2>&1; \
	status=$$?; \
	grep '^reset_paths: ' $(5)/$(1).log; \
	if ! grep -q '^reset_paths: \(PASS\|FAIL\)' $(5)/$(1).log; then \
	  echo "reset_paths: FAIL, no verdict, exit $$status ($(5)/$(1).log)"; \
	  exit 1; \
	fi; \
	test $$status -eq 0 && grep -q '^reset_paths: PASS' $(5)/$(1).log
endef

reset_paths:
	$(call require_files,reset_paths,$(RESET_LAYOUT)/$(TOP).odb $(RESET_LAYOUT)/$(TOP).spef)
	@$(call reset_timing,$(RESET_STEPPING),$(RESET_LAYOUT)/$(TOP).odb,$(RESET_LAYOUT)/$(TOP).spef,$(RESET_SDC),$(CHECKS_BUILD)/reset_paths)

reset_paths_b0 reset_paths_c0: reset_paths_%:
	$(MAKE) --no-print-directory reset_paths RESET_STEPPING=$*

# The check must reject a block whose core reset reaches res_tvalid through a long buffer chain.
RESET_PATHS_FAILS = $(call reset_timing,selftest,tests/cases/reset_slow_handshake.v,,tests/cases/reset_slow_handshake.sdc,$(SELFTEST)/reset_paths)

reset_paths_fails:
	@mkdir -p $(SELFTEST)
	@( $(RESET_PATHS_FAILS) ) > $(SELFTEST)/reset_slow_handshake.log; \
	  status=$$?; cat $(SELFTEST)/reset_slow_handshake.log; \
	  test $$status -ne 0 && grep -q 'FAIL, 1 of 6 paths over .*core_rst_n to res_tvalid' $(SELFTEST)/reset_slow_handshake.log

# clock arrivals at every corner, from a database after the clock tree
CLOCK_STAGE ?= $(call latest_stage,def,cts route final eco)
CLOCK_DEF ?= $(CHECKS_LAYOUT)/$(CLOCK_STAGE)/$(TOP).def
CLOCK_SDC ?= constraints/$(TOP)_func.sdc
CLOCK_CORNERS := SS TT FF
# extracted parasitics, CORNER.spef in this folder; estimated from placement when empty
CLOCK_SPEF_DIR ?=
# The specification estimates the clock wire on M5.
CLOCK_WIRE_LAYER ?= M5
PORT_EXCLUDE ?= core_rst_n apb_rst_n scan_*
CLOCK_DIR = $(CHECKS_BUILD)/clock/$(CLOCK_STAGE)

# $(call measure_arrivals,DESIGN,SDC,FOLDER) runs the corners side by side.
define measure_arrivals
	mkdir -p $(3); \
	for corner in $(CLOCK_CORNERS); do \
	  PLATFORM_DIR=$(CHECKS_PLATFORM) CORNER=$$corner DESIGN=$(1) TOP=$(TOP) SDC=$(2) OUT=$(3)/$$corner.tsv \
	    SPEF=$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$$corner.spef) CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) \
	    PORT_EXCLUDE="$(PORT_EXCLUDE)" THREADS=$(CHECK_THREADS) \
	    $(PNR) -no_init -exit checks/clock_arrivals.tcl > $(3)/$$corner.log 2>&1 & \
	done; \
	status=0; \
	for corner in $(CLOCK_CORNERS); do wait -n || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 5 $(3)/*.log; exit 1; fi
endef

arrival_tables = $(foreach corner,$(CLOCK_CORNERS),$(corner)=$(1)/$(corner).tsv)

$(CLOCK_DIR)/inputs.sha256: FORCE
	$(call require_files,clock_check,$(CLOCK_DEF) $(if $(CLOCK_SPEF_DIR),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_SPEF_DIR)/$(corner).spef)))
	@mkdir -p $(@D)
	@{ echo "$(PNR) $(CLOCK_DEF) $(CLOCK_SPEF_DIR) $(CLOCK_WIRE_LAYER) $(PORT_EXCLUDE)"; \
	   sha256sum $(CLOCK_DEF) $(CLOCK_SDC) checks/clock_arrivals.tcl $(wildcard $(CLOCK_SPEF_DIR)/*.spef); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CLOCK_DIR)/arrivals.done: $(CLOCK_DIR)/inputs.sha256
	$(call measure_arrivals,$(CLOCK_DEF),$(CLOCK_SDC),$(CLOCK_DIR))
	touch $@

clock_check: $(CLOCK_DIR)/arrivals.done
	python3 checks/clock_check.py --arrivals $(call arrival_tables,$(CLOCK_DIR)) --clock core_clk \
	  --insertion-max-ps $(CLOCK_INSERTION_MAX_PS) --insertion-corner SS --skew-max-ps $(CLOCK_SKEW_MAX_PS)

# cell mix and hold buffers at every stage present, utilization at the floorplan
CELL_STAGES ?= floorplan place spares detail_place cts route final eco
CELL_FLOORPLAN := $(CHECKS_LAYOUT)/floorplan/$(TOP).def
# the name that the timing repair gives the buffers that it inserts for hold
HOLD_PATTERN ?= hold*
cell_stage_files = $(wildcard $(CHECKS_LAYOUT)/synth/$(TOP).v $(foreach stage,$(CELL_STAGES),$(CHECKS_LAYOUT)/$(stage)/$(TOP).def))

# $(call cell_mix,STAGE=FILE...,FLOORPLAN)
cell_mix = python3 checks/cell_check.py --lef $(CHECK_LEFS) --stages $(1) --floorplan $(2) \
  --slvt-max-pct $(SLVT_MAX_PCT) --hold-pattern '$(HOLD_PATTERN)' --hold-max-pct $(HOLD_BUFFER_MAX_PCT) \
  --utilization-pct $(FLOORPLAN_UTILIZATION_PCT) \
  $(if $(FLOORPLAN_UTILIZATION_TOLERANCE_PCT),--utilization-tolerance-pct $(FLOORPLAN_UTILIZATION_TOLERANCE_PCT))

cell_check:
	$(call require_files,cell_check,$(CELL_FLOORPLAN))
	$(call cell_mix,$(foreach file,$(cell_stage_files),$(notdir $(patsubst %/,%,$(dir $(file))))=$(file)),$(CELL_FLOORPLAN))

# instances and cell area by kind at each stage, for the specification
BREAKDOWN_BUILD ?= the layout of commit $(shell git rev-parse --short HEAD)
BREAKDOWN_STAGES = synthesis=$(CHECKS_LAYOUT)/synth/$(TOP).v placed=$(CHECKS_LAYOUT)/detail_place/$(TOP).def \
  'routed A0=$(CHECKS_LAYOUT)/final/$(TOP).def' B0=$(BUILD)/$(TOP)_b0/$(TOP).def

cell_breakdown:
	python3 scripts/cell_breakdown.py --lef $(CHECK_LEFS) --stages $(BREAKDOWN_STAGES) --build "$(BREAKDOWN_BUILD)" \
	  --command "make cell_breakdown" --out doc/cell_breakdown.inc

# Every check must reject its bad input in tests/cases, and for the fault that the input holds.
SELFTEST := $(CHECKS_BUILD)/selftest

# $(call expect_failure,NAME,COMMAND,PATTERN)
define expect_failure
	@if ( $(2) ) > $(SELFTEST)/$(1).log 2>&1; then \
	  cat $(SELFTEST)/$(1).log; \
	  echo "checks-selftest: $(1) accepted its bad input"; \
	  exit 1; \
	fi; \
	if ! grep -q -E '$(3)' $(SELFTEST)/$(1).log; then \
	  cat $(SELFTEST)/$(1).log; \
	  echo "checks-selftest: $(1) failed, but not for the fault of its bad input"; \
	  exit 1; \
	fi; \
	echo "checks-selftest: $(1) rejects its bad input: $$(grep -m1 -E '$(3)' $(SELFTEST)/$(1).log)"
endef

checks-selftest: $(CELL_MODELS)
	mkdir -p $(SELFTEST)
	$(call scan_simulation,tests/cases/scan_bypassed_flop.v,tests/cases/scan_bypassed_flop_chains.txt,$(SELFTEST)/scan)
	$(call expect_failure,scan_check,python3 checks/scan_check.py judge --out $(SELFTEST)/scan --log $(SELFTEST)/scan/sim.log,chain 5 FAIL.*observed 2 stages)
	$(call scan_simulation,tests/cases/scan_flop_outside.v,tests/cases/scan_flop_outside_chains.txt,$(SELFTEST)/scan_outside,--census flow/settings/scan.tcl)
	$(call expect_failure,scan_check_outside,python3 checks/scan_check.py judge --out $(SELFTEST)/scan_outside --log $(SELFTEST)/scan_outside/sim.log,stray_flop .* no reason known)
	$(call expect_failure,reset_check,$(call reset_run,selftest,SIM_RUN,rtl/ivr_reset_sync.sv tests/cases/reset_unknown_ivr.sv),FAIL. [0-9]+ of [0-9]+ handshake samples not low during reset. [1-9][0-9]* of)
	$(call measure_arrivals,tests/cases/clock_long_branch.v,tests/cases/clock_long_branch.sdc,$(SELFTEST)/clock)
	$(call expect_failure,clock_check,python3 checks/clock_check.py --arrivals $(call arrival_tables,$(SELFTEST)/clock) --insertion-max-ps $(CLOCK_INSERTION_MAX_PS) --skew-max-ps $(CLOCK_SKEW_MAX_PS),FAIL. insertion delay [0-9.]+ ps at SS)
	$(call expect_failure,cell_check,$(call cell_mix,eco=tests/cases/cell_mix_bad.def,tests/cases/cell_mix_bad.def),FAIL .SLVT. hold. utilization.)
	$(call expect_failure,handoff_check,$(HANDOFF_LEF_FAILS),735 signal pins. 736 expected)
	$(call expect_failure,reset_paths,$(RESET_PATHS_FAILS),FAIL. 1 of 6 paths over .*core_rst_n to res_tvalid)
	$(call expect_failure,floorplan_check,python3 checks/floorplan_check.py --def tests/cases/spare_cluster_removed.def --settings flow/settings --lef-dir $(CHECKS_PLATFORM)/lef --only spares,clusters 004 of 000 to 013 are missing)
	$(call expect_failure,floorplan_chain_ends,python3 checks/floorplan_check.py --def tests/cases/chain_end_moved.def --settings flow/settings --settings $(GRADE_SETTINGS_DIR) --chains tests/cases/chain_end_moved_chains.txt --lef-dir $(CHECKS_PLATFORM)/lef --only chain_ends,chain 5 ends 31.8 um from scan_out.5.)
	$(call expect_failure,mask_compare,$(MASK_COMPARE_FAILS),FAIL. base layers changed: .*GATE)
	$(call expect_failure,held_nets,python3 checks/held_nets.py --base tests/cases/held_nets_before.def --other tests/cases/held_nets_moved.def --rerouted tests/cases/held_nets_rerouted.txt,FAIL. 0 held nets missing. 1 changed)
	@echo "checks-selftest: 9 checks rejected 11 bad inputs"
