Runs
====

One line for each run that decided something. Timing is at the slow corner for setup and the
fast corner for hold, with 5% OCV and the locked uncertainty. Before the clock tree the clocks
are ideal. Area is the standard-cell area after the stage, without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk / link_clk (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`synth_levels`
     - 017fb2f
     - synthesis
     - -0.99 (estimate)
     - -102.7 (estimate)
     - not run
     - not run
     - not run
     - 650,777 at LEVELS 16
   * - :doc:`place_first`
     - b175388
     - global placement, trial global route
     - +0.32 / +0.63
     - 0
     - see record
     - 0
     - not run
     - 767,972

   * - :doc:`route_first`
     - 6eeb83b
     - GDS, full sign-off
     - +0.328 (sign-off, slow corner, worst of both clocks)
     - 0
     - +0.053
     - 0
     - 0 (main rules, macros as black boxes)
     - 812,113
   * - :doc:`signoff_frozen`
     - 6eeb83b layout, configuration of this record's commit
     - full sign-off with ``--record``
     - +0.328
     - 0
     - +0.053
     - 0
     - 0 (main rules, macros as black boxes)
     - 812,113
   * - :doc:`macro_gap`
     - 6eeb83b with a 2 um macro gap, two clocking schemes
     - final stage fails its macro-lead check; the second scheme reached GDS and failed sign-off's
       setup (-0.137 ns), capacitance and port skew
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached

Layout pictures: ``runs/placed.png`` (run ``place_first``) and ``runs/routed.png`` (run
``route_first``).
