Release 1.8
===========

Release 1.8 adds the 150 MHz speed grade of the base, the level ``lyddite_enc_150`` (record
150 MHz grade). The RTL, the bench and its cases, the ``eco/`` patch, the ECO scripts, the
floorplan, the power grid and the clock plan are release 1.7's. The functional constraints now
take the core period from ``CORE_PERIOD``, which the base sets to 7.142 ns, so the base and its
revision are laid out as in release 1.7.

The sign-off run
----------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6`` ran once on a clean checkout of commit
e6e1ad0 with ``build/`` empty and ``HOME`` set, through all three levels without a stop, in 75
minutes. It built the base to GDS at placement seed 4, signed it off, made the revision as a
metal-only change of the routed base and signed it off, then built the grade to GDS at seed 4 and
signed it off, each level with its floorplan and scan check, the kit's deck around the macros, the
packer's proofs and the netlist simulations:

.. code-block:: text

   FLOORPLAN CHECK PASS
   macro_drc: 0 markers in the windows, 62275 in the guard band not counted
   scan shift: 1425 bits compared over 8 chains, 0 wrong
   OPEN  mutants      0 of 2 items passed, 914 s
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN lyddite_enc (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, levels, faults, record
   scan shift: 1425 bits compared over 8 chains, 0 wrong
   OPEN  mutants      0 of 2 items passed, 916 s
   OPEN  goals        6 of 7 items passed, 0 s
   SIGNOFF OPEN lyddite_enc_eco (not signed off): 29 passed; open: mutants, goals; not applicable: levels, faults, record
   gds layers: pass; layers that differ: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4
   eco: shapes_above_metal4_removed 0
   eco: shapes_above_metal4_added 0
   split: 30 nets, two splits each, 0 failed
   FLOORPLAN CHECK PASS
   macro_drc: 0 markers in the windows, 62466 in the guard band not counted
   scan shift: 1425 bits compared over 8 chains, 0 wrong
   OPEN  mutants      0 of 2 items passed, 822 s
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN lyddite_enc_150 (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, levels, faults, record

The equivalence check of the routed revision against the patched RTL returned EQUIVALENT, and so
did the packer's proofs on both layouts. All three levels are open on their pending rows alone:
the mutant bars and the area goal of 801,000 um2 (821,491 um2 for the base and its revision,
825,423 um2 for the grade). The record wrote the grade's rows of ``runs/signoff.csv`` and left the
base's and the revision's rows as release 1.7 wrote them, since every figure came out the same.

The base's final DEF of this run is byte for byte release 1.7's (run ``release_1_7``, compared with
``cmp``), and so are its flow summary and sign-off figures (setup +0.424 ns, hold +0.131 ns,
821,491 um2, 59.08 mW). The grade's final DEF is byte for byte that of the grade's first layout
at seed 4 (record 150 MHz grade).

The runs with ``--release``, each with its own ``--out``, on the same layouts and the new
``runs/signoff.csv``:

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 954 s
   FAIL  goals        5 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL lyddite_enc (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, levels, faults
   FAIL  mutants      0 of 2 items passed, 996 s
   FAIL  goals        6 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL lyddite_enc_eco (not signed off): 30 passed; failed: mutants, goals; not applicable: levels, faults
   FAIL  mutants      0 of 2 items passed, 913 s
   FAIL  goals        5 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL lyddite_enc_150 (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, levels, faults

Each level fails on the mutant bars and the area goal alone, and ``record`` passes. The sign-off
runs still note that they check the kit's SRAMs as black boxes and that nothing fails under the
pending ``tool:`` rows on their insides; the rows stay.

Hand-off views
--------------

``make GRADE=150 views views_fails`` wrote the grade's views from this run's layout. The check
passed, and its failing control found all five faults of the bad copy, among them functional
constraints with the base's period:

.. code-block:: text

   9 views and 122 ports checked
   VIEWS CHECK PASS
   PIN ORDER CHECK PASS
   views check fails on the bad views, as it must

Extra-rule DRC
--------------

``make GRADE=150 extra_drc`` ran sign-off's drc with the kit's extra rules on the grade's GDS of
this run, at three cores in 145 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8695 s

Its only markers are the 1,032 NW.b1 inside the line-buffer SRAMs that every release since 1.3
shows, and no deck marks anything outside or touching a macro (``runs/extra_drc_1_8.rst``, written
by ``flow/drc_markers.py``). The base and its revision were not run again, since their layouts are
release 1.7's.

What stays open
---------------

- The grade at seed 1: the route stage stops on shorts in the line-buffer column gap after an edge
  fix (record 150 MHz grade).
- The grade at seed 2: area 827,332 um2 against 825,947 um2, mean insertion 2.289 ns against
  2.154 ns and 1,211 delay cells against 1,147.
- The grade at seed 4 meets its bars with little room: a mean insertion of 2.154 ns at the bar and
  524 um2 of area under it.
- The open items of release 1.7 stand as they were: the revision's ECO stop at seed 1, the base's
  mean insertion at seed 2, the macro lead as the tree builder's outcome (design review C8), the
  mutant bars, the area goal and the SRAMs as black boxes in sign-off's DRC and LVS.
- The grade has no idle-word revision, and its reset nets were simulated at seed 4 only (lowest
  ``RESET_B`` 0.817 of the supply, record 150 MHz grade).
