First routed layout
===================

Commit 6eeb83b, ``make -f flow/flow.mk gds pictures``, on the outline fixed at RTL freeze (core
2247.84 x 1493.10 um). The placed design gets its clock trees, timing repair, global and
detailed routing, fill and a GDS. From a clean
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
     - 39,822
   * - utilization (cells and macros over the core)
     - 53.1%
   * - setup, slow corner, clk / link_clk
     - +0.535 / +0.829 ns, no failing endpoint
   * - recovery, slow corner
     - +2.167 ns
   * - hold, fast corner, clk / link_clk
     - +0.096 / +0.134 ns
   * - hold, slow corner, clk / link_clk
     - +0.264 / +0.401 ns
   * - insertion delay, clk, slow / fast
     - 1.88 to 2.37 ns / 0.82 to 1.11 ns
   * - insertion delay, link_clk, slow / fast
     - 0.62 to 0.99 ns / 0.28 to 0.42 ns
   * - clock buffers
     - 1,459, of which 1,182 drive registers
   * - port buffers / hold buffers
     - 114 / 1,318
   * - global route overflow
     - 0, with cuts of 0.15, 0.15, 0 and 0.1 on Metal2 to Metal5
   * - router markers left
     - 0 on signal nets
   * - wire length
     - 3.29 m (Metal2 0.53, Metal3 1.31, Metal4 0.44, Metal5 1.01)

Clock trees
-----------

Both trees keep the kit's fanout limit of 8 on every net. The ``link_clk`` tree is built with
six sinks a leaf, so every leaf near the link reader can take the change order's two flops
(R9). The stage fails if any clock net drives more than 8 pins, or a ``link_clk`` leaf within
50 um of the reader more than 6. The trunks are routed on Metal4 and Metal5: routed lower, one
trunk net took 0.58 ns for an estimated 0.2 and spread the clk registers over 0.70 ns.

Each SRAM is clocked ahead of its chain registers (R10). The line-buffer chains sit behind
their clock gates, so a buffer after each gate delays both chains, and the six macros stay on
the ungated tree. Routing adds 0.03 to 0.17 ns more to the gated branches than the estimate, so
a macro that leads by over 0.14 ns at the tree gets a buffer at its clock pin (two of six here).
The rate-buffer macros leave the tree while it is built and then join the ungated net, directly
or behind a buffer of their own, whose arrival comes nearest to 0.15 ns ahead of their
registers. The final stage fails on a lead outside 0 to 0.3 ns. After routing the leads are:

.. list-table::
   :header-rows: 1

   * - Macro
     - Pin
     - Lead, slow (ns)
     - Lead, fast (ns)
   * - ``u_buffer.g_bank[0]``
     - A_CLK / B_CLK
     - 0.154 / 0.148
     - 0.065 / 0.053
   * - ``u_buffer.g_bank[1]``
     - A_CLK / B_CLK
     - 0.209 / 0.126
     - 0.065 / 0.053
   * - ``u_buffer.g_bank[2]``
     - A_CLK / B_CLK
     - 0.123 / 0.064
     - 0.056 / 0.027
   * - ``u_buffer.g_bank[3]``
     - A_CLK / B_CLK
     - 0.202 / 0.278
     - 0.081 / 0.115
   * - ``u_line_buffer.g_macro[0]``
     - A_CLK
     - 0.292
     - 0.122
   * - ``u_line_buffer.g_macro[1]`` to ``[5]``
     - A_CLK
     - 0.126 to 0.196
     - 0.030 to 0.108

Line-buffer macro 0 sits at the top of the range.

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
     - +2.54 ns
     - +0.098 ns
     - +0.535 ns
     - +1.64 ns
   * - rate buffer
     - +2.20 ns
     - +0.102 ns
     - +1.04 ns
     - +1.76 ns

The read path of line-buffer macro 0 is among the worst setup paths of the design.

Line-buffer channels (R7)
-------------------------

.. image:: line_buffer_congestion.png

The map is OpenROAD's own global route of the layout after the clock tree, with the route
stage's first layer cuts. The router's global route of the same layout, on the tracks, leaves
no overflow. Its tightest gcells lie at the east end of the stack, where the chains pass between
rows, (1584.0, 993.6) to (1612.8, 1022.4) um, at 115% of what detailed routing can fill.

Sign-off
--------

The whole sign-off ran on this layout (13 minutes on 8 threads). 29 checks pass, drc and lvs
among them. The mutant check stays open on its pending entry, and the ``record`` check wants a
row for this design in ``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 114 s
   PASS  slack        39 of 39 items passed, 120 s
   PASS  clocks       16 of 16 items passed, 183 s
   PASS  drc          3 of 3 items passed, 747 s
   PASS  lvs          11 of 11 items passed, 776 s
   figures: ... setup_slack_ns=0.32794 hold_slack_ns=0.053304 ...

Four earlier layouts of this flow failed checks that the flow now covers:

- Without port buffers, 46 ports met logic directly (``port_buffers``).
- With a setup margin of 0.05 ns the slow corner read 0.47 ns worse at sign-off than in the
  flow, and a packer path failed setup by 0.162 ns and the reset tree recovery by 0.056 ns. The
  repair now aims 0.5 ns past zero after the tree and 0.3 ns on the routed wires.
- A rate-buffer macro hung behind its own buffer on a long wire read 0.87 ns of clock slew
  against its limit of 0.60 ns. A buffered macro clock now needs more lead, so nearer nets win.
- On the outline fixed at RTL freeze, the last cell row under the north line-buffer macros kept
  its n-well 1.57 um from theirs (``rule/NW.b1``). Rows within 2.6 um of a macro are now cut.
- One clock trunk routed low took 0.58 ns for an estimated 0.2, and four port registers arrived
  0.56 ns after the mean (``port_skew``, at most 0.5 ns). Trunks now use Metal4 and Metal5.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - First layout
     - This layout
   * - setup slack, slow corner
     - -0.162 ns
     - +0.328 ns
   * - hold slack, fast corner
     - met
     - +0.053 ns
   * - recovery, func and shift modes
     - -0.056 and -0.188 ns
     - met
   * - port skew
     - not read
     - 0.178 ns
   * - clock latency / skew, clk, slow
     - not read
     - 2.14 / 0.53 ns
   * - clock slew at registers
     - not read
     - 58 ps
   * - ports without a buffer
     - 46
     - 0
   * - drc markers
     - 2,881
     - 0
   * - power
     - not read
     - 64.1 mW

The first layout's drc markers (303 of M1.b and 2,578 of M2.b) all lay on the lines where
line-buffer macros abut, between the two macros of each row and where rows 2 and 3 stand back to
back. The macros' own edge shapes come 0.05 to 0.12 um apart there. Later runs treat the macros
as black boxes and no longer count these, but the macros still abut.

Not checked
-----------

- The kit's extra drc rules and the density rules, which the configuration leaves out.
- The inside of the macros. (An earlier version of this record said that the macro views carry
  no antenna values. That was wrong: both SRAM LEFs give every input pin its gate area and the
  macro's own Metal2 area, and every output pin its diffusion area, so the flow's repair and
  sign-off's antenna check judge the nets into the macros. See the record ``signoff_spaced``.)
- The router reports 3,466 minimum-cut markers on Via4 in the supply grid's via stacks, where
  the TopMetal1 straps cross the Metal5 straps (the first at x = 17.6 um). Sign-off's routing
  and drc checks pass them, and the route stage stops only on markers of signal nets.
