# top-level testbench on the RTL, built as sign-off builds it and run in the project's simulator

BENCH_BUILD := $(BUILD)/bench
BENCH_TOP := ivr_tb
BENCH_FILES := tb/ivr_tb_pkg.sv tb/ivr_tb_axi_slave.sv tb/ivr_tb.sv
BENCH_RTL := rtl/$(TOP)_pkg.sv $(filter-out rtl/$(TOP)_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MACROS := sim/fakeram_256x64.sv sim/fakeram_256x128.sv
BENCH_CELLS := $(BUILD)/checks/cells/asap7_cells.v
BENCH_BINARY := $(BENCH_BUILD)/obj/$(BENCH_TOP)
BENCH_THREADS ?= 4
VERILATOR ?= verilator
VERILATOR_FLAGS ?= --binary --timing -Wno-fatal

# the runs are those of design.json, each with the core clock period added last as sign-off does
BENCH_PERIOD_NS := 0.88889
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench bench_sim

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -j $(BENCH_THREADS) --top-module $(BENCH_TOP) -Mdir $(@D) \
		-o $(BENCH_TOP) $(BENCH_RTL) $(BENCH_MACROS) -v $(BENCH_CELLS) $(BENCH_FILES) \
		> $(BENCH_BUILD)/build.log 2>&1 || { tail -n 30 $(BENCH_BUILD)/build.log; exit 1; }

# A run passes when its last line, before the simulator's own closing report, is BENCH PASS.
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_BUILD)/runs
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr '=,' '-_'); log=$(BENCH_BUILD)/runs/$$name.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BINARY) $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$(( total + elapsed )); \
	  verdict=$$(grep -v "^- " $$log | tail -n 1); \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then verdict=FAIL; failed=1; fi; \
	  printf "%-28s %7d ms  %s\n" "$$name" $$elapsed "$$verdict"; \
	done; \
	printf "%-28s %7d ms\n" total $$total; \
	grep -h "^FIGURE" $(BENCH_BUILD)/runs/*.log; \
	exit $$failed

# the same runs, four-state, in the project's simulator
$(BENCH_BUILD)/bench.f: $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES) $(BENCH_CELLS)
	@mkdir -p $(@D)
	printf "%s\n" $(BENCH_RTL) $(BENCH_MACROS) "-v $(BENCH_CELLS)" $(BENCH_FILES) > $@

bench_sim: $(BENCH_BUILD)/bench.f
	@mkdir -p $(BENCH_BUILD)/sim
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr '=,' '-_'); log=$(BENCH_BUILD)/sim/$$name.log; \
	  $(call SIM_RUN,$(BENCH_BUILD)/bench.f,$(BENCH_TOP)) $$(echo $$run | tr ',' ' ') \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then verdict=FAIL; failed=1; fi; \
	  printf "%-28s %s\n" "$$name" "$$verdict"; \
	done; \
	exit $$failed
