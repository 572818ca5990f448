# A0 clocks and port budgets under the B0 limits
source [file join [file dirname [info script]] ivr_b0_shift.sdc]
