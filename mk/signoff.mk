# whole sign-off: both databases from the sources, the sign-off command on each, and the own checks

SIGNOFF_THREADS ?= 8

.PHONY: signoff signoff_a0 signoff_b0 signoff_checks

signoff: signoff_a0 signoff_b0 signoff_checks

signoff_a0: handoff
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS)

# The B0 run follows the A0 run, since only one whole sign-off runs on the machine at a time.
signoff_b0: eco_b0 signoff_a0
	signoff run signoff/$(TOP)_b0.toml -j $(SIGNOFF_THREADS)

signoff_checks: handoff eco_b0
	$(MAKE) checks eco_b0_count eco_b0_equiv
	$(MAKE) equiv STAGE=final
