# Clock-pin transitions against the constraints' clock-path limit
# Sign-off's electrical check here judges clock pins against the data limit of the constraints (80 ps
# at B0), not against their clock-path limit (50 ps), so this check stands in for that part. It reads
# sign-off's own parasitics of the level at each corner, in each mode, and first makes sure that
# sign-off judged the same layout.

CLOCK_SLEW_CORNERS := SS TT FF
CLOCK_SLEW_BUILD = $(CHECKS_BUILD)/clock_slew

# $(call clock_slew,NAME,DEF,SPEF_FOLDER,MODE=SDC ...,CORNERS) runs each mode at each corner and
# passes only if each run ends with a PASS line.
define clock_slew
	mkdir -p $(CLOCK_SLEW_BUILD)/$(1); status=0; \
	for pair in $(4); do \
	  mode=$${pair%%=*}; sdc=$${pair#*=}; \
	  for corner in $(5); do \
	    log=$(CLOCK_SLEW_BUILD)/$(1)/$${mode}_$$corner.log; \
	    PLATFORM_DIR=$(CHECKS_PLATFORM) FLOW_BUILD=$(CLOCK_SLEW_BUILD)/$(1) TOP=$(TOP) CORNER=$$corner MODE=$$mode \
	      DESIGN=$(2) SDC=$$sdc SPEF=$(3)/$$corner.spef \
	      REPORT=$(CLOCK_SLEW_BUILD)/$(1)/$${mode}_$$corner.rpt THREADS=$(CHECK_THREADS) \
	      $(PNR) -no_init -exit checks/clock_slew.tcl > $$log 2>&1; \
	    run=$$?; \
	    grep '^clock_slew: ' $$log | grep -v 'unread line' | head -n 20; \
	    if ! grep -q "^clock_slew: $$mode $$corner: \(PASS\|FAIL\)" $$log; then \
	      echo "clock_slew: $$mode $$corner: FAIL, no verdict, exit $$run ($$log)"; status=1; \
	    elif [ $$run -ne 0 ] || ! grep -q "^clock_slew: $$mode $$corner: PASS" $$log; then status=1; fi; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "clock_slew $(1): PASS"; else echo "clock_slew $(1): FAIL"; fi; \
	exit $$status
endef

# sign-off's parasitics of a level, with a check that its layout is the level's
# $(call clock_slew_level,NAME,DEF,SIGNOFF_FOLDER,MODE=SDC ...)
define clock_slew_level
	$(call require_files,clock_slew $(1),$(2) $(3)/layout/final.def $(foreach corner,$(CLOCK_SLEW_CORNERS),$(3)/parasitics/$(corner).spef))
	@if ! cmp -s $(2) $(3)/layout/final.def; then \
	  echo "clock_slew $(1): FAIL, sign-off's parasitics in $(3) are of another layout than $(2)"; exit 1; fi
	@$(call clock_slew,$(1),$(2),$(3)/parasitics,$(4),$(CLOCK_SLEW_CORNERS))
endef

.PHONY: clock_slew_b0 clock_slew_c0 clock_slew_fails

clock_slew_b0:
	$(call clock_slew_level,b0,$(BUILD)/$(TOP)_b0/$(TOP).def,$(BUILD)/signoff/$(TOP)_b0,\
	  func=constraints/$(TOP)_b0_func.sdc shift=constraints/$(TOP)_b0_shift.sdc)

clock_slew_c0:
	$(call clock_slew_level,c0,$(BUILD)/$(TOP)_c0/$(TOP).def,$(BUILD)/signoff/$(TOP)_c0,\
	  func=constraints/$(TOP)_b0_func.sdc shift=constraints/$(TOP)_b0_shift.sdc)

# The check must reject a register whose leaf wire takes its clock pin over the clock-path limit,
# and must not count its data pin, which is over that limit but within the data limit.
clock_slew_fails:
	@mkdir -p $(SELFTEST)/clock_slew && cp tests/cases/clock_slew_long_leaf.spef $(SELFTEST)/clock_slew/SS.spef
	@( $(call clock_slew,long_leaf,tests/cases/clock_slew_long_leaf.def,$(SELFTEST)/clock_slew,\
	  func=tests/cases/clock_slew_long_leaf.sdc,SS) ) > $(SELFTEST)/clock_slew/long_leaf.log 2>&1; \
	  status=$$?; cat $(SELFTEST)/clock_slew/long_leaf.log; \
	  test $$status -ne 0 && grep -q 'clock_slew: func SS: FAIL, 2 of 4 clock pins over; worst u_reg/CLK' $(SELFTEST)/clock_slew/long_leaf.log
