First synthesis and the LEVELS setting
======================================

The first synthesis of the whole RTL ran at commit 017fb2f with ``LEVELS`` = 16, the planned
number of candidate levels. It gave 35,031 cells and 8,154 registers, 13% above the planned
31,000. ``LEVELS`` sets the number of cost sums and rate-loop candidates, so the
same RTL was synthesized at other settings (``read_rtl -parameter LEVELS=N`` in a scratch copy of the synthesis
script) and counted cells the same way.

.. list-table::
   :header-rows: 1

   * - LEVELS
     - Cells
   * - 16
     - 35,031
   * - 12
     - 33,483
   * - 11
     - 32,828
   * - 10
     - 32,041
   * - 9
     - 31,548
   * - 8
     - 31,813

Nine levels come nearest 31,000, so the top now defaults to 9 (commit 4b43753). Eight levels
came out larger than nine. Nine candidates are levels 0, 1, 3, 5, 7, 9, 11, 13 and 15, and the
step of two keeps more of the cost comparisons equal between neighbours. The expected streams of
the testbench were regenerated for nine levels, and all ten runs pass.

Split by unit
-------------

Synthesis with every module kept whole (a scratch run, 32,808 cells against 31,548 flat)
gives this split at nine levels. Macros count as one cell each, and a line-buffer macro's count
includes its tie cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - Input stage and configuration
     - 771
     - 1,500
   * - Color transform
     - 354
     - 500
   * - Line-buffer chains, macros and ties
     - 2,687
     - 2,500
   * - Vertical Haar
     - 733
     - 600
   * - Horizontal 5/3
     - 5,698
     - 4,500
   * - Step former
     - 4,566
     - 2,500
   * - Cost evaluator
     - 3,365
     - 9,000 (16 levels)
   * - Rate loop
     - 4,067
     - 2,000
   * - Packer
     - 9,341
     - 5,500
   * - Rate buffer and link reader
     - 1,098
     - 2,000
   * - Resets, synchronizers, gates and top
     - 128
     - 400

The step former and the packer are the largest departures. The step former holds a block's
level-1 details, which arrive over 16 cycles and leave in 4, and the H-row steps follow the
L-row steps by 8 cycles, so its delay lines hold that peak. The packer assembles a step of up to
124 bits in every cycle through variable shifts over four stages. The cost evaluator at nine
levels is far below the plan's figure for sixteen.

Not checked here: timing beyond synthesis's own estimate (worst -0.99 ns, fixed by the layout's
repair at placement).
