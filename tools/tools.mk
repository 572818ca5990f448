# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# options of one level, such as -min-flop-drive 2
SYNTH_OPTIONS ?=
SYNTH_RUN = $(strip $(SYNTH) $(SYNTH_SCRIPT) -threads $(THREADS) $(SYNTH_OPTIONS))

# place and route
PNR := laypnr

# simulation
SIM := poppy
SIM_THREADS ?= 4
# four-state run of a file list: $(call SIM_RUN,FILES.f,TOP)
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 -f $(1) --top $(2)
# netlists with the kit's cell models, whose specify blocks are left out
SIM_NETLIST_RUN = $(SIM) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 -f $(1) --top $(2)
VERILATOR := verilator
VERILATOR_FLAGS := --binary --timing -Wno-fatal

# equivalence
EQUIV := eqcheck
# one netlist against the RTL, ending on a PASS or FAIL line (tools/equiv.py --help)
EQUIV_RUN = python3 tools/equiv.py --checker $(EQUIV) --synthesis $(SYNTH)
# second mapping of the C0 cones onto the spare kinds
C0_MAP_RUN = $(SYNTH) tools/c0_map.tcl
