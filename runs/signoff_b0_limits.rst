B0 limits that bind
===================

The B0 configuration included the base limits and then set its own clock entries. For each key
the first entry that matches binds, so the sign-off check of the SDC most likely held B0's hold
uncertainty to the base 5 ps, although the B0 SDC sets 10 ps and timing ran at 10 ps. The
report's line (``uncertainty/func: holds at 3 corners``) does not show which bound it applied,
and the old arrangement was not tried with a value between the two.

B0's clock entries, with 10 ps of hold uncertainty in each mode, and its 50 ps clock transition
limit now stand in ``signoff/ivr_b0.limits.toml``, which ``signoff/ivr_b0.toml`` includes ahead of
the base limits. The 80 ps data transition limit cannot be carried there, because the base limits
already set ``max_slew_ns``. It is set by the B0 SDC's ``set_max_transition 80``, which the
electrical check reads.

To see the bound applied, the SDC check was run on the B0 database with a copy of the B0
functional SDC at 7 ps of hold uncertainty (``--only sdc``, a configuration and SDC under
``build/probe``, not committed), 22 minutes:

.. code-block:: text

   FAIL  sdc          22 of 23 items passed, 1337 s
           fail uncertainty/func: apb_clk hold, core_clk hold: 0.007 ns (above 0 and at least 0.01)

The same check on the committed B0 SDC (10 ps) passed 23 of 23 items.

=========================  ==================  ==================
SDC hold uncertainty       7 ps                10 ps (committed)
=========================  ==================  ==================
uncertainty/func           fails, least 10 ps  passes
uncertainty/shift          passes (10 ps)      passes
=========================  ==================  ==================
