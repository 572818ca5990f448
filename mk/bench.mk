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

.PHONY: bench bench_sim bench_covers bench_sram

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
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr '=,' '-_'); log=$(BENCH_BUILD)/sim/$$name.log; \
	  start=$$(date +%s%N); \
	  $(call SIM_RUN,$(BENCH_BUILD)/bench.f,$(BENCH_TOP)) $$(echo $$run | tr ',' ' ') \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$(( total + elapsed )); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then verdict=FAIL; failed=1; fi; \
	  printf "%-28s %7d ms  %s\n" "$$name" $$elapsed "$$verdict"; \
	done; \
	printf "%-28s %7d ms\n" total $$total; \
	exit $$failed

# The covers of the design review are counted on the RTL alone, because the bench itself must
# run unchanged on the netlists. Each cover must be hit by at least one run.
COVERS_FILE := tests/covers_bind.sv
COVERS_BUILD := $(BENCH_BUILD)/covers
COVERS_BINARY := $(COVERS_BUILD)/obj/$(BENCH_TOP)
COVER_RUNS ?= $(BENCH_RUNS)

$(COVERS_BINARY): $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_FILES) $(COVERS_FILE)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -j $(BENCH_THREADS) --top-module $(BENCH_TOP) -Mdir $(@D) \
		-o $(BENCH_TOP) $(BENCH_RTL) $(BENCH_MACROS) -v $(BENCH_CELLS) $(BENCH_FILES) $(COVERS_FILE) \
		> $(COVERS_BUILD)/build.log 2>&1 || { tail -n 30 $(COVERS_BUILD)/build.log; exit 1; }

bench_covers: $(COVERS_BINARY)
	@mkdir -p $(COVERS_BUILD)/runs
	@failed=0; counts=$(COVERS_BUILD)/counts.txt; : > $$counts; \
	for run in $(COVER_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr '=,' '-_'); log=$(COVERS_BUILD)/runs/$$name.log; \
	  $(COVERS_BINARY) $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL" $$log; then \
	    echo "$$name: FAIL, the run does not pass ($$log)"; failed=1; \
	  fi; \
	  grep "^COVER " $$log | sed "s/^COVER /$$name /" >> $$counts; \
	done; \
	for cover in $$(grep -o 'COVER [a-z0-9_]*' $(COVERS_FILE) | cut -d' ' -f2); do \
	  total=$$(awk -v c=$$cover '$$2 == c { n += $$3 } END { print n + 0 }' $$counts); \
	  runs=$$(awk -v c=$$cover '$$2 == c && $$3 > 0 { printf "%s ", $$1 }' $$counts); \
	  if [ "$$total" -gt 0 ]; then verdict=hit; else verdict=MISSED; failed=1; fi; \
	  printf "%-32s %8d  %-6s %s\n" $$cover $$total $$verdict "$$runs"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench_covers: FAIL"; else echo "bench_covers: PASS"; fi; \
	exit $$failed

# the project's SRAM models, in both simulators: a second write to one address replaces the first
SRAM_TEST := tests/sram_overwrite_tb.sv
SRAM_MODELS ?= $(BENCH_MACROS)
SRAM_BUILD := $(BENCH_BUILD)/sram

bench_sram: $(SRAM_MODELS) $(SRAM_TEST)
	@mkdir -p $(SRAM_BUILD)
	@failed=0; \
	$(VERILATOR) $(VERILATOR_FLAGS) -j $(BENCH_THREADS) --top-module sram_overwrite_tb -Mdir $(SRAM_BUILD)/obj \
	  -o sram_overwrite_tb $(SRAM_MODELS) $(SRAM_TEST) > $(SRAM_BUILD)/build.log 2>&1 \
	  && $(SRAM_BUILD)/obj/sram_overwrite_tb > $(SRAM_BUILD)/verilator.log 2>&1; \
	status=$$?; \
	printf "%s\n" $(SRAM_MODELS) $(SRAM_TEST) > $(SRAM_BUILD)/sram.f; \
	$(call SIM_RUN,$(SRAM_BUILD)/sram.f,sram_overwrite_tb) > $(SRAM_BUILD)/sim.log 2>&1; \
	sim_status=$$?; \
	for run in verilator:$$status sim:$$sim_status; do \
	  log=$(SRAM_BUILD)/$${run%%:*}.log; \
	  if [ $${run##*:} -eq 0 ] && grep -q "^2 passed, 0 failed" $$log; then \
	    echo "bench_sram $${run%%:*}: PASS"; \
	  else \
	    echo "bench_sram $${run%%:*}: FAIL ($$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
