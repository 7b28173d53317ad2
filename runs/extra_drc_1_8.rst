.. Written by flow/drc_markers.py from grade=build/signoff/extra_drc_150/drc.

.. list-table:: Markers inside / touching / outside the SRAM macros
   :header-rows: 1

   * - Deck
     - Rule
     - grade
   * - ``back``
     - none
     - 0 / 0 / 0
   * - ``extra0``
     - none
     - 0 / 0 / 0
   * - ``extra1``
     - none
     - 0 / 0 / 0
   * - ``extra2``
     - none
     - 0 / 0 / 0
   * - ``extra3``
     - none
     - 0 / 0 / 0
   * - ``extra4``
     - none
     - 0 / 0 / 0
   * - ``extra5``
     - none
     - 0 / 0 / 0
   * - ``front``
     - none
     - 0 / 0 / 0
   * - ``wells``
     - NW.b1
     - 1032 / 0 / 0

