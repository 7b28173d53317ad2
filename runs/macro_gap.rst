Macro gap
=========

The layouts up to commit 6eeb83b (run ``route_first``) placed the line-buffer macros of a row,
rows 2 and 3, and the two rate-buffer macros of each row edge to edge. A run of the kit's deck on
the merged layout with the macros' own shapes found 303 markers of M1.b and 2,578 of M2.b along
those joints, where the macros' Metal1 and Metal2 come 0.05 to 0.12 um apart. Sign-off takes the
kit's macros as black boxes, so it passed that layout.

Commit 49e46d0 puts every facing pair 2.4 um apart (the derivation is in the specification,
Floorplan) and changes how the macros are clocked. The layout of that commit is the base
revision's, run ``signoff_spaced``.

First trials
------------

Two earlier trials of a 2 um gap kept the old macro clocking and failed:

* A rate-buffer macro's clock pin was put on the tree net whose placement estimate came nearest
  to the wanted lead, up to 200 um away. Once routed, ``g_bank[0]`` port A led its registers by
  0.368 ns and ``g_bank[1]`` trailed its own by 0.16 ns.
* Buffers in front of the chain registers held the leads (0.13 to 0.30 ns), but made the packer's
  registers late. Sign-off then failed setup (-0.137 ns on ``u_packer.s3_shift[2]`` to
  ``u_packer.stream_word[7]``), port skew (0.608 ns against 0.5) and capacitance (32 pins, the
  worst 327.7 fF on ``u_front.u_color.color_pair[11]``).

Cause and fix
-------------

Clock wires into the two macro channels must run round the macros, which the placement estimate
does not see. A global route of the first spaced layout showed the drift before detailed routing:
the gated line-buffer branches read 0.4 to 0.57 ns later than the macros beside them, as the
detailed routes then confirmed (0.34 to 0.41 ns, outside the plan's 0.3 ns).

* Each rate-buffer port now has a branch of its own. A buffer just off the macro's clock pin
  drives the pin and, through the leaves that the tree builder adds below it, the port's chain
  registers. Read capture registers that several banks share stay on the main tree. The lead is
  one leaf stage, and it moved by less than 0.03 ns from placement to routing.
* The line-buffer leads are measured on global routes in the clock stage. A pin more than
  0.45 ns ahead gets a buffer, and one less than 0.18 ns ahead moves one level up its tree.
* The lead window was derived from the SRAM Liberty as 0 to 0.5 ns (specification, Macro
  clocking).
* The routed repair's setup target was raised to 0.5 ns and each capacitance limit keeps 12% in
  hand, because sign-off reads 12% more wire capacitance at the slow corner than the flow's
  extraction. Before that, a first spaced layout failed sign-off setup by 0.032 ns and 22 pins
  were over 300 fF.

A trial that also held every edge under 0.75 ns in the flow lost hold at the fast corner
(-0.029 ns) and relaxed the SRAMs' own tighter slew limits, so it was dropped.

Leads once routed
-----------------

Lead of each macro over the mean of its chain registers at the slow corner, from the final
stage's extracted wires (``8_final_macros.rpt``).

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Touching (6eeb83b), ns
     - Spaced (49e46d0), ns
   * - rate buffer banks 0 to 3, port A
     - 0.154, 0.209, 0.123, 0.202
     - 0.169, 0.164, 0.163, 0.165
   * - rate buffer banks 0 to 3, port B
     - 0.148, 0.126, 0.064, 0.278
     - 0.133, 0.136, 0.134, 0.134
   * - line buffer macros 0 to 5
     - 0.292, 0.196, 0.129, 0.129, 0.126, 0.174
     - 0.296, 0.254, 0.372, 0.285, 0.295, 0.197

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Touching (``signoff_frozen``)
     - Spaced (``signoff_spaced``)
   * - markers of the kit's deck around the macros
     - 303 M1.b, 2,578 M2.b
     - see run record ``macro_drc``
   * - setup slack, worst (ns)
     - +0.328
     - +0.035
   * - TNS (ns)
     - 0
     - 0
   * - hold slack, worst (ns)
     - +0.053
     - +0.080
   * - port skew, clk, slow (ns)
     - 0.18
     - 0.29
   * - clock skew over all registers and macros, slow (ns)
     - 0.53
     - 0.88
   * - global-route overflow
     - 0 at adjustments 0.15, 0.15, 0, 0.1
     - 0 at no adjustment (6 edges over at 0.15)
   * - standard-cell area (um2)
     - 812,113
     - 812,075

Both layouts have their worst setup path from the packer's shift stage to a rate-buffer chain
register at a pin face (``u_packer.s3_shift[1]`` to ``stream_word[56]`` before,
``u_packer.s3_shift[4]`` to ``stream_word[3]`` after). In the spaced layout the last net is
393 fF on a ``sg13g2_buf_2``, so the register's D pin sees a 1.67 ns edge against 0.50 ns
before, and the library setup time grows to 0.64 ns. The capture clock now comes 0.05 ns before
the launch clock, against 0.33 ns before, so the loss is in the data path's last nets, not in the
clock.

Not checked: the kit's extra DRC rules and density rules.
