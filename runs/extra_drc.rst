DRC with the kit's extra rules
==============================

Sign-off's drc check with ``extra_rules = true`` ran once on each revision's final layout of
release 1.1 (commit 2c15e99; the layouts equal those of run record Release 1.1): a copy of each
configuration with only that key changed (``build/extra_cfg``), run as
``signoff run build/extra_cfg/NAME.toml -j 4 --only drc --out build/signoff/extra_drc_base``
(``-j 3`` and ``extra_drc_eco`` for the revision). Besides the main rules (decks ``front``,
``back`` and ``wells``), the kit's full deck then runs in six parts, ``extra0`` to ``extra5``,
each a single-threaded KLayout run on the whole flat GDS.

Both runs passed, with the notes of the main runs ("black boxes, not checked inside" for the
kit's SRAMs, "density was not checked"):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7377 s
   SIGNOFF PARTIAL lyddite_enc (not signed off): 1 passed; not run: ...
   PASS  drc          3 of 3 items passed, 7702 s
   SIGNOFF PARTIAL lyddite_enc_eco (not signed off): 1 passed; not run: ...

Markers by deck and rule
------------------------

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules reported
     - Base revision
     - Idle-word revision
     - KLayout time, base
   * - ``extra0`` (wells, active, gate, implants, contacts: NW, PWB, NBL, Act, AFil, TGO, Gat, GFil, pSD, nSDB, EXTB and more)
     - 194
     - 0
     - 0
     - 75.5 min
   * - ``extra1`` (latch-up LU.a)
     - 1
     - 0
     - 0
     - 10.7 min
   * - ``extra2`` (latch-up LU.d)
     - 1
     - 0
     - 0
     - 9.2 min
   * - ``extra3`` (latch-up LU.d1)
     - 1
     - 0
     - 0
     - 9.4 min
   * - ``extra4`` (latch-up LU.c, LU.c1)
     - 2
     - 0
     - 0
     - 120.1 min
   * - ``extra5`` (metal and via rules M1 to M5, V1 to V4, fill rules, slits: 93 rules)
     - 93
     - 0
     - 0
     - 4.9 min
   * - ``front``, ``back`` (main rules)
     - tiled
     - 0
     - 0
     -
   * - ``wells`` (main rules)
     - tiled
     - 1,032 NW.b1
     - 1,032 NW.b1
     -

The rule counts are the ``Rule NAME: N error(s)`` lines of each deck's log; ``front``, ``back``
and ``wells`` write no such lines, and their markers are the items of their ``.lyrdb`` files.

The 1,032 NW.b1 markers
-----------------------

Every one of them lies inside the outline of a line-buffer SRAM, 258 in each of
``g_macro[0]`` to ``g_macro[3]`` (markers' boxes against the macros' placed outlines in
``final.def``), so they are the kit's SRAM layout, not the block's. The main drc check of the
release 1.1 runs reports the same deck clean, since it takes the kit's SRAMs as black boxes
(the ``tool:`` row of ``signoff/pending``). The same 1,032 markers are in the ``wells`` report
of release 1.0's layout (commit 332a103 rebuilt, ``--only drc``, PASS). Nothing of the block's own layout is flagged, so nothing
was fixed.

Density rules (M1.j and the like, and the chip's metal fill) are not in these decks and were not
run; the chip owns the fill (integration notes).
