First placement on the designed floorplan
=========================================

Commit b175388, ``LEVELS`` = 9, ``make place`` then ``make congestion``. The core is
2190.24 x 1459.08 um (3:2) from the plan. The line buffer sits in the north-west corner as three
rows of two macros, rows 1 and 2 facing one shared channel, and the rate buffer is a 2 x 2 block
in the south-east corner around one channel with the link reader at its east end.

.. image:: placed.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 31,548 (8,021 registers)
   * - starting utilization (scan netlist and macros over the core)
     - 52.5%
   * - instances after placement and repair
     - 36,774
   * - setup, clk, slow corner, ideal clocks
     - worst +0.321 ns, no failing endpoint of 16,182
   * - setup, link_clk
     - worst +0.634 ns, no failing endpoint of 497
   * - scan chains
     - seven of 1,113 to 1,115 flops on clk, one of 218 on link_clk
   * - trial global route
     - 0 overflow, 15.1% of the tracks used

The ``link_ready`` paths keep more than the 0.3 ns that the change order needs.

Line-buffer channels (R7)
-------------------------

The trial global route leaves no overflow. Its tightest gcell is at (1584.0, 964.8) to
(1612.8, 993.6) um, 116% of what detailed routing can fill, which is the east end of the
line-buffer stack where the chains pass from row 3 to row 2. 0.7% of the die is above 100%.

.. code-block:: text

   Metal2          597013         50683            8.49%
   Metal3          736033        147367           20.02%
   Metal4          686024         74685           10.89%
   Metal5          892925        167962           18.81%
   global route try: tightest area (1584.0, 964.8) (1612.8, 993.6) um: 116% of what detailed
   routing can fill; 0.7% of the die is above 100%.

Earlier trials of the same floorplan showed two faults of the flow, both fixed before this run.
Joining each Metal5 strap to its rails along its whole length walled off Metal2 to Metal4 every
68 um (7% of the die over capacity). The join is now made in stacks 20 um apart. The detailed
placer also took the channels' partial blockages for full ones and pushed the chain registers up
to 480 um out of the channels, which failed 96 SRAM read paths by up to 0.61 ns. The blockages
are now removed after global placement.

Not checked
-----------

The clock tree, hold repair, routing and the SRAM pin paths at both corners (R10) come with the
first full pass. Hold at the SRAM data inputs is expected to miss before the tree and repair, as
the plan's budget shows.
