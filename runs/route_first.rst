First routed layout
===================

Commit 78ec81e, ``make -f flow/flow.mk gds pictures``. The placed design of :doc:`place_first` gets
its clock trees, timing repair, global and detailed routing, fill and a GDS. From a clean
checkout the whole flow takes about 70 s on 8 threads, of which the clock tree stage takes 25 s,
routing 20 s and the GDS merge 9 s.

.. image:: routed.png

Figures
-------

Timing is from the flow's own extraction of the routed layout, with 5% OCV and the locked
uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (without fill and macros)
     - 39,982
   * - utilization (cells and macros over the core)
     - 55.7%
   * - setup, slow corner, clk / link_clk
     - +0.445 / +0.696 ns, no failing endpoint
   * - recovery, slow corner
     - +1.518 ns
   * - hold, fast corner, clk / link_clk
     - +0.063 / +0.123 ns
   * - hold, slow corner, clk / link_clk
     - +0.186 / +0.392 ns
   * - insertion delay, clk, slow / fast
     - 2.15 to 2.58 ns / 0.91 to 1.16 ns
   * - insertion delay, link_clk, slow / fast
     - 0.57 to 0.89 ns / 0.25 to 0.38 ns
   * - clock buffers
     - 1,547, of which 1,161 drive registers
   * - hold buffers
     - 1,051
   * - global route overflow
     - 0, at cuts of 0.1, 0.1, 0 and 0.05 on Metal2 to Metal5
   * - router markers left
     - 0 on signal nets
   * - wire length
     - 3.31 m (Metal2 0.53, Metal3 1.29, Metal4 0.45, Metal5 1.03)

Clock trees
-----------

Both trees keep the kit's fanout limit of 8 on every net. The ``link_clk`` tree is built with
six sinks a leaf, so every leaf near the link reader can take the change order's two flops
(R9). The stage fails if any clock net drives more than 8 pins, or a ``link_clk`` leaf within
50 um of the reader more than 6.

Each SRAM is clocked ahead of its chain registers (R10). The line-buffer chains sit behind
their clock gates, so two buffers after each gate delay both chains, and the six macros stay
on the ungated tree. The rate-buffer macros leave the tree while it is built and then join the
ungated net, directly or behind a buffer of their own, whose arrival comes nearest to 0.15 ns
ahead of their registers. After routing the leads are:

.. list-table::
   :header-rows: 1

   * - Macro
     - Pin
     - Lead, slow (ns)
     - Lead, fast (ns)
   * - ``u_buffer.g_bank[0]``
     - A_CLK / B_CLK
     - 0.118 / 0.145
     - 0.040 / 0.057
   * - ``u_buffer.g_bank[1]``
     - A_CLK / B_CLK
     - 0.140 / 0.139
     - 0.048 / 0.055
   * - ``u_buffer.g_bank[2]``
     - A_CLK / B_CLK
     - 0.199 / 0.160
     - 0.081 / 0.062
   * - ``u_buffer.g_bank[3]``
     - A_CLK / B_CLK
     - 0.198 / 0.278
     - 0.092 / 0.117
   * - ``u_line_buffer.g_macro[0]`` to ``[5]``
     - A_CLK
     - 0.148 to 0.233
     - 0.064 to 0.156

SRAM boundary (R10)
-------------------

Worst slack at every macro's inputs and outputs after routing (``8_final_macro_slack.rpt``):

.. list-table::
   :header-rows: 1

   * - Macros
     - Input setup, slow
     - Input hold, fast
     - Output setup, slow
     - Output hold, fast
   * - line buffer
     - +3.17 ns
     - +0.063 ns
     - +0.445 ns
     - +1.69 ns
   * - rate buffer
     - +1.77 ns
     - +0.117 ns
     - +0.933 ns
     - +1.77 ns

The read path of line-buffer macro 0 is the worst setup path of the design.

Line-buffer channels (R7)
-------------------------

.. image:: line_buffer_congestion.png

The map is OpenROAD's own global route of the layout after the clock tree, with the route
stage's first layer cuts. Over the whole die it leaves 33 tracks over on Metal2. The router's
global route of the same layout, on the tracks, leaves none.

Sign-off
--------

The whole sign-off ran once on this layout (12 minutes on 8 threads). 28 checks pass, and drc
and lvs are clean. The mutant check stays open on its pending entry, and the ``record`` check
wants a row for this design in ``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 131 s
   PASS  slack        39 of 39 items passed, 136 s
   PASS  clocks       16 of 16 items passed, 213 s
   PASS  routing      6 of 6 items passed, 304 s
   PASS  lvs          11 of 11 items passed, 622 s
   PASS  drc          3 of 3 items passed, 702 s
   figures: ... setup_slack_ns=0.17058 hold_slack_ns=0.054904 ...

A first layout of the same flow, without port buffers and with smaller setup margins, had
failed three checks. Its port paths ran straight from flops to pins, its slow corner read
0.47 ns worse at sign-off than in the flow, and one rate-buffer macro hung on a long wire behind
its own buffer:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_buffer.g_bank[3].u_bank.u_macro/A_CLK
        0.8692 ns (at most 0.5952)
   fail port_buffers: 46 ports meet logic with no buffer or pad between
   fail setup/func/slow_1p08V_125C: -0.16239 ns (at least 0), u_packer.s3_shift[5]$_DFF_PP0_/Q
        to u_packer.stream_word[114]$_DFF_PP0_/D
   fail recovery/func/slow_1p08V_125C: -0.056232 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q
        to u_packer.stream_word[46]$_DFF_PP0_/RESET_B

We now buffer every switching port before the tree, repair setup to a margin of 0.5 ns after the
tree and 0.3 ns on the routed wires, and ask a buffered macro clock for 0.06 ns more lead. The
slow corner's sign-off reading includes 12% more wire capacitance than the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - First layout
     - This layout
   * - setup slack, slow corner
     - -0.162 ns
     - +0.171 ns
   * - recovery slack, shift mode, slow corner
     - -0.188 ns
     - met
   * - hold slack, fast corner
     - met
     - +0.055 ns
   * - clock-pin slew over the limit
     - 1 pin (0.87 ns)
     - none
   * - ports without a buffer
     - 46
     - 0
   * - clock latency / skew (clk, slow)
     - not read
     - 2.39 / 0.47 ns
   * - clock slew at registers
     - not read
     - 63 ps
   * - drc markers
     - 2,881
     - 0

The first layout's drc markers (303 of M1.b and 2,578 of M2.b) all lay on the lines where
line-buffer macros abut: x = 791.68 um between the two macros of each row, and y = 1089.08 um
where rows 2 and 3 stand back to back. The macros' own edge shapes come 0.05 to 0.12 um apart
there. The present drc run treats the macros as black boxes and no longer counts these, but the
macros are placed as before.

Not checked
-----------

- The kit's extra drc rules and the density rules, which the configuration leaves out.
- Antenna ratios at the macros' pins, which neither the flow nor sign-off sees, since the macro
  views carry no antenna values. We have not yet placed diodes beside the macro inputs.
- The router reports 3,238 minimum-cut markers on Via4 in the supply grid's via stacks, where
  the TopMetal1 straps cross the Metal5 straps (the first at x = 18.8 um). Sign-off's routing
  and drc checks pass them, and the route stage stops only on markers of signal nets.
