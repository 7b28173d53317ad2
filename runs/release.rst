Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` ran on a clean checkout of commit
edfaa91, with ``build/`` empty. It built the base revision to GDS, ran the floorplan and scan
check, the kit's deck around the macros and the netlist simulations, and signed it off. Then it
laid out the idle-word revision as an ECO on that base, ran its netlist simulations and
equivalence proof, and signed it off. The whole run took 30 minutes. The equivalence proof gave
EQUIVALENT (log line in ``tools/README.rst``). Both figure sets equal those of the runs
``signoff_spaced`` and ``eco_layout`` to the last digit.

.. code-block:: text

   macro_drc: 0 markers in the windows, 62736 in the guard band not counted
   scan shift: 1419 bits compared over 8 chains, 0 wrong
   SIGNOFF OPEN lyddite_enc (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
   SIGNOFF OPEN lyddite_enc_eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

Each configuration then ran again with ``--release``, which allows nothing open, on the same
layouts (``build/signoff/release-base`` and ``release-eco``). The record check compared the
figures with ``runs/signoff.csv`` and passed. Both fail on the mutant bars alone:

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 1097 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL lyddite_enc (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
   FAIL  mutants      0 of 2 items passed, 1093 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL lyddite_enc_eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

Release 1.0 is therefore not signed off. Every check but the mutant bars passes for both
revisions. The survivors and the runs that trace them are in the record ``mutants``.

A clean-checkout run of ``.ci/run`` at commit 44fdced passed in 8.5 minutes.
