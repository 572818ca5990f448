# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT) -threads $(THREADS)

# place and route
PNR := laypnr

# simulation
SIM := poppy
VERILATOR := verilator
VERILATOR_FLAGS := --binary --timing -Wno-fatal

# equivalence
EQUIV := eqcheck
