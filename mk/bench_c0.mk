# C0 bench on the C0 RTL: every run of build/ivr_c0/design.json, built and judged as make bench does

BENCH_C0_BUILD ?= $(BUILD)/bench_c0
BENCH_C0_DESIGN := $(BUILD)/$(TOP)_c0/design.json
BENCH_C0_BINARY = $(BENCH_C0_BUILD)/obj/$(BENCH_TOP)

# Another folder of RTL or bench sources may stand in for the patched copy, by the same file
# names (BENCH_C0_RTL=rtl runs the C0 bench on A0, BENCH_C0_TB=tb the released bench on C0).
BENCH_C0_RTL ?=
BENCH_C0_TB ?=
BENCH_C0_SOURCES := $(if $(BENCH_C0_RTL),$(wildcard $(BENCH_C0_RTL)/*.sv)) $(if $(BENCH_C0_TB),$(wildcard $(BENCH_C0_TB)/*.sv))

# $(call bench_c0_files,KEYS,FOLDER): a file list of the design description, read when the recipe runs
bench_c0_files = $$(python3 -c 'import json, os, sys; files = json.load(open(sys.argv[1]))$(1); \
  print(" ".join(os.path.join(sys.argv[2], os.path.basename(path)) if sys.argv[2] else path for path in files))' \
  $(BENCH_C0_DESIGN) '$(2)')

.PHONY: bench_c0

$(BENCH_C0_BINARY): $(BENCH_C0_DESIGN) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_C0_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -j $(BENCH_THREADS) --top-module $(BENCH_TOP) -Mdir $(@D) -o $(BENCH_TOP) \
		$(call bench_c0_files,["files"],$(BENCH_C0_RTL)) $(BENCH_MACROS) -v $(BENCH_CELLS) \
		$(call bench_c0_files,["bench"]["files"],$(BENCH_C0_TB)) \
		> $(BENCH_C0_BUILD)/build.log 2>&1 || { tail -n 30 $(BENCH_C0_BUILD)/build.log; exit 1; }

bench_c0: $(BENCH_C0_BINARY)
	@mkdir -p $(BENCH_C0_BUILD)/runs
	@failed=0; total=0; \
	runs=$$(python3 -c 'import json, sys; print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_C0_DESIGN)); \
	for run in $$runs; do \
	  name=$$(echo $$run | tr -d '+' | tr '=,' '-_'); log=$(BENCH_C0_BUILD)/runs/$$name.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_C0_BINARY) $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$(( total + elapsed )); \
	  verdict=$$(grep -v "^- " $$log | tail -n 1); \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then verdict=FAIL; failed=1; fi; \
	  printf "%-28s %7d ms  %s\n" "$$name" $$elapsed "$$verdict"; \
	done; \
	printf "%-28s %7d ms\n" total $$total; \
	grep -h "^FIGURE" $(BENCH_C0_BUILD)/runs/*.log; \
	exit $$failed
