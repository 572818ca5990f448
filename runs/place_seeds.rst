Placement spread over seeds
===========================

Run
---

``make detail_place`` on the 52% outline with the trial netlist efacb65879d5, five times at each of
two placement densities, with ``-random_seed`` 1 to 5 (1 is the placer's default). The functional
constraints now also time ``scan_out`` against ``apb_clk``; that small change alone moved the
default draw from -41.9 ps to -65.8 ps, which is what prompted the series.

Results
-------

=====  ===========================  ===========================
seed   density 0.60                 density 0.70
=====  ===========================  ===========================
1      -65.8 / -680 ps              -31.7 / -433 ps
2      -20.6 / -68 ps               -61.6 / -944 ps
3      -16.1 / -107 ps              -33.3 / -134 ps
4      -11.3 / -52 ps               -57.8 / -1,019 ps
5      -14.5 / -37 ps               -99.1 / -107 ps
=====  ===========================  ===========================

(WNS / TNS after detailed placement. Global routing ended with 0 to 2 edges over at 0.60.)

Diagnosis
---------

A single draw moves WNS by up to 50 ps, about 6% of the period, so one run can neither confirm nor
reject a setting. Over five draws, 0.60 is better than 0.70 (median WNS -16 against -58 ps, median
TNS -68 against -433 ps), which confirms the density kept after the single-draw comparison.

In the two worst draws (0.60 seed 1, 0.70 seed 5) the worst endpoint is ``res_tvalid``: the core
reset synchronizer in the southwest reaches the east port through 14 to 17 buffers of the reset
tree, whose shape depends on where the placer puts the reset's loads. In the other eight it is an
interpolator filter register (``g_lane[*]`` or ``g_column[*]`` ``saved_sum``). Both go back to the
RTL: a copy of the last synchronizer stage for the handshake outputs, and a register inside the
carry-save tree.

Fix
---

The seed is now a stated setting (``place_seed`` in ``flow/settings/place.tcl``), left at 1, so
that a draw can be repeated and others tried on purpose. Placed timing is quoted as the spread of
draws, not as one figure.
