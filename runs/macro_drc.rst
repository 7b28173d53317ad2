Macro surroundings DRC
======================

Sign-off reads the kit's SRAM macros as black boxes, so the shapes near a macro's edge are never
checked against its neighbour or against the routing around it. ``make macro_drc`` runs the kit's
KLayout deck (``run_drc.py``) on a flat clip of ``$(BUILD)/final.gds`` that holds these
surroundings. The clip has two kinds of windows:

* one across every pair of macros that face each other with a gap of at most 20 um, reaching
  5 um into both macros and 5 um past their ends,
* one strip along every edge of every macro, 5 um into the macro and 5 um out of it.

The union of the windows, widened by a 5 um guard band, is copied flat into
``$(BUILD)/macro_drc/macro_windows.gds``. Shapes cut at the clip's border give false width,
enclosure and via-size markers in the guard band, so only markers that touch a window are
counted. A marker that lies in a pair window is put to the pair, not to an edge strip. The check
exits with 1 on any counted marker and with 2 when it cannot run: a missing file, no macro, no
window, a table whose log does not end, or a report that does not read. ``make macro_drc_fails``
moves line-buffer macro ``g_macro[1]`` west in a copy of the GDS until it abuts ``g_macro[0]``
(``flow/macro_abut.py``) and passes only if the check exits with 1 and reports M1.b markers
between the two.

Both targets ran on private copies of two layouts, one with every facing pair abutting (the
earlier layout) and one with the 2.4 um gaps, because another flow run was writing
``build/lyddite_enc`` at the time:

.. code-block:: text

   make -o gds macro_drc BUILD=build/macro_drc_dev/touching_run        # final.gds -> touching.gds
   make -o gds macro_drc BUILD=build/macro_drc_dev/gap_run             # final.gds -> gap.gds
   make -o gds macro_drc_fails BUILD=build/macro_drc_dev/gap_run

Rule tables
-----------

The deck ran 36 main tables on 3 threads, one thread each: nwell, pwellblock, nbulay, activ,
activfiller, thickgateox, gatpoly, gatpolyfiller, psd, cont, contbar, npnsubstratetie,
schottkydiode, latchup, metal1, metaln (Metal2 to Metal5), metalnfiller, via1, vian (Via2 to
Via4), topvia1, topmetal1, topmetal1filler, topvia2, topmetal2, topmetal2filler, passiv,
copperpillar, pad, solderbump, sealring, mim, metalslits, lbe, pin, forbidden and angle.

These were not run:

* offgrid, because the line-buffer macros' own Metal1 pin shapes are off the 5 nm grid (for
  example at x = 795.551 um). A trial run on the pair windows of the gapped copy found 24 such
  markers in the windows, which no placement can change.
* density, because a clip has no meaningful density windows.
* antenna, because the nets are cut at the clip's border.
* the extra rules (``sg13g2_maximal``), which the kit marks as unverified and slow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Input
     - Facing gaps (um)
     - Clip (um2)
     - Clip / deck / total (s)
     - Counted markers
     - Guard-band markers
     - Exit
   * - touching
     - 0.00 (all 7 pairs)
     - 304,833
     - 41 / 172 / 214
     - 2,879 (303 M1.b, 2,576 M2.b)
     - 66,529
     - 1
   * - gapped
     - 2.40 (all 7 pairs)
     - 310,360
     - 34 / 173 / 208
     - 0
     - 62,706
     - 0
   * - gapped, ``g_macro[1]`` moved
     - 0.00 for ``g_macro[0]|g_macro[1]``, else 2.40
     - 310,074
     - 34 / 175 / 210
     - 361
     - 62,651
     - 1

The touching copy gives exactly the 303 M1.b markers of the earlier run that looked inside the
macros, and 2,576 M2.b markers where that run had 2,578. The two missing M2.b markers are not in
any window, and where they lie is not known. Every marker sits in a line-buffer pair. The two
abutting rate-buffer pairs (``g_bank[0]|g_bank[2]`` and ``g_bank[1]|g_bank[3]``) give none.

.. code-block:: text

   window                               rule                  markers
   g_macro[0]|g_macro[1]                M1.b                       94
   g_macro[0]|g_macro[3]                M2.b                     1280
   g_macro[1]|g_macro[2]                M1.b                       14
   g_macro[1]|g_macro[2]                M2.b                     1296
   g_macro[3]|g_macro[2]                M1.b                       94
   g_macro[4]|g_macro[5]                M1.b                      101

   macro_drc: 2879 markers in the windows, 66529 in the guard band not counted
   macro_drc: FAIL in 214 s

The M1.b markers of ``g_macro[0]|g_macro[1]`` partly fall to ``g_macro[1]|g_macro[2]``, whose
window is listed first and covers the north end of the abutting line. With the 2.4 um gaps the
gapped copy is clean. In the moved copy the abutting pair gives the same 101 M1.b markers as in
the touching copy (94 in its own window and 7 at its north end). The routing still ends where
the moved macro's pins were, which gives the Metal2 and Metal3 markers along its south edge:

.. code-block:: text

   macro_abut: moved u_front.u_line_buffer.g_macro[1].u_macro.u_macro by (-2.400, 0.000) um to abut u_front.u_line_buffer.g_macro[0].u_macro.u_macro
   g_macro[0]|g_macro[1]                M1.b                       94
   g_macro[0]|g_macro[1]                M2.a                        2
   g_macro[0]|g_macro[1]                M2.b                       90
   g_macro[0]|g_macro[1]                M3.b                        2
   g_macro[0]|g_macro[1]                M3.e                        1
   g_macro[0]|g_macro[1]                V2.b                        2
   g_macro[1].south                     M2.a                       92
   g_macro[1].south                     M2.b                       66
   g_macro[1]|g_macro[2]                M1.b                        7
   g_macro[1]|g_macro[2]                M2.b                        5
   macro_drc: 361 markers in the windows, 62651 in the guard band not counted
   macro_drc: FAIL in 210 s
   macro DRC fails on the abutting copy, as it must

Base layout
-----------

``make macro_drc`` on the base revision's own layout (commit 49e46d0, run ``signoff_spaced``)
gave the same result as the gapped copy:

.. code-block:: text

   macro_drc: 0 markers in the windows, 62736 in the guard band not counted
   macro_drc: PASS in 201 s

Guard band
----------

A first run on the gapped copy with a 10 um guard took 304 s, and all of its 39,919 guard-band
markers lay within 0.5 um of a cut edge. The guard is 5 um, which cut the run to about
3.5 minutes. The exit code 2 was seen for a missing GDS, for a macro name with no instance and
for a deck that wrote no table log.

Not checked
-----------

* Latch-up rule LU.b looks 20 um for a substrate tie, further than the guard, so an LU.b marker
  in a window could come from a tie cut off by the clip. None was seen.
* Net-based rules (NW.b, NW.b1) see only the connections inside the clip. Wells tied together
  outside it look like different nets. None was seen.
* Text labels are not copied into the clip. They only name devices (varicaps, bipolars) that
  the windows do not hold.
* The 2.4 um gaps are far beyond M1.b and M2.b. The check tells that they are clean on the kit's
  deck, not that the gap is the smallest that would be.
