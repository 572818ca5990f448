Release runs of both levels
===========================

``signoff run signoff/ivr.toml --release -j 8`` and then ``signoff run signoff/ivr_b0.toml
--release -j 8``, from 08:25 to 09:27, in the clone of the clean ``make signoff``
(runs/signoff_release.rst) on its build, with the clone brought to commit dd78bf8 (documents and
records only since 557151a). Both gave SIGNOFF PASS, and the record check compared every figure
with runs/signoff.csv:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ivr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ivr_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal those of the clean run (A0 setup +23.6 ps, hold +6.8 ps, 75.65 mW; B0 setup
+22.1 ps, hold +3.2 ps, 199 cells changed). The two rows of the pending list are the project's
own (mutant 93 and the acknowledge-low rule) and did not stop either release run.
