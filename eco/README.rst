Idle-word revision
==================

In the idle-word revision the link reader presents the idle word 0x00000000 with ``link_valid``
high whenever no link word is waiting, where the base revision lowers ``link_valid``. The rule
and its reset timing are in the specification under Idle-word revision, and the view from the
ports is in the interface notes. Both revisions are delivered.

The base RTL and bench stay as frozen, so make still rebuilds the base. The revision is two
patches that make applies to a copy of ``rtl/`` and ``tb/`` in ``build/lyddite_enc_eco/src``,
with no fuzz, so a changed line next to a hunk stops the build.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``idle_word.patch``
     - the link reader, 6 lines added and 1 changed, no new flop or port
   * - ``idle_word_bench.patch``
     - the bench's receiver, which drops idle words by their code, and its new checks
   * - ``design.json``
     - the revision's file list, which points into the copy
   * - ``faults/*.patch``
     - deliberate bugs in the revision, each of which one new check must catch
   * - ``eco.mk``
     - the targets below, included by the Makefile

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``eco_sources``
     - copies the frozen sources and applies the patches
   * - ``eco_patches``
     - writes the patches back from an edited copy
   * - ``eco_model``
     - the model's receiver check, and the same check with a bad idle word
   * - ``eco_bench``
     - every run of the revision's bench in the simulator
   * - ``eco_bench_fails``
     - the revision's bench on the base RTL, on each fault and on two stimuli without their cases
   * - ``eco_function``
     - all of the above, then sign-off's lock, design, bench, coverage and mutants

To change the revision, edit the copy, run ``make eco_patches`` and commit the patches. The
bench patch must be renewed the same way whenever the frozen bench changes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make eco_bench``
     - all 12 runs pass
   * - ``make eco_bench_fails``
     - every run fails on the base RTL (``link_valid low while the link side runs``), and each
       fault and stimulus fails with its own message
   * - ``make eco_function`` (sign-off in ``build/signoff/eco-3``)
     - lock, design, bench and coverage pass, with lines 825 of 825 and branches 248 of 249 (the
       scan-mode arm of the reset synchronizer). Mutants stay open at 25 of 30 and 13 of 20
       caught, the base's figures, as listed in ``signoff/pending``. No survivor is in the link
       reader

The revision's layout is an ECO on the base's routed database, made by the targets of
``flow/eco_flow.mk`` (``make eco_layout``). Its stages, counts, timing and sign-off are in the
run record ``eco_layout``, and ``make signoff`` builds and signs off both revisions.
