# ivr implementation: RTL to GDS, checks and hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
TOP := ivr
THREADS ?= 8

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make bench | synth | floorplan | place | detail_place | cts | route | handoff | handoff_b0 | handoff_check | equiv_synth | equiv_place | equiv_route | cell_breakdown | bench_covers | bench_sram | model | refmodel | signoff | ci"
