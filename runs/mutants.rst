Mutant survivors
================

The mutants check of the frozen RTL (commit 9bf70d8) draws 30 mutants over all modules and 20 in
control logic. It ran on its own with ``signoff run signoff/lyddite_enc.toml -j 3 --only
mutants`` three times, each into its own folder under ``build/signoff``:

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Mutants check
   * - ``mutants-0``
     - nothing, the bench before the new frames
     - 398 s
   * - ``mutants-1``
     - ``patience = 12`` in an uncommitted copy of the configuration
     - 400 s
   * - ``mutants-2``
     - the two frames of commits 850d64f and e1a7b46, run with ``--only bench,mutants``
     - 414 s, bench 22 s

All three drew the same mutants and reached the same verdicts:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
   note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (``mutants-0``)
     - After (``mutants-2``)
     - Bar
   * - all
     - 25 of 30 (83.3%)
     - 25 of 30 (83.3%)
     - 26 (85%)
   * - control
     - 13 of 20 (65%)
     - 13 of 20 (65%)
     - 14 (70%)

Both bars stay open. No survivor is reached by an input that the specification allows, so no test
can catch one.

Port traces of the survivors
----------------------------

For each survivor a scratch copy of ``rtl/`` with that one change was made, and the bench was built with
Verilator 5.046 and a monitor bound into the design. The monitor folds every output port into a
64-bit signature at every edge of its clock (``status_*`` and ``scan_out`` on ``clk``,
``link_valid`` and, while it is high, ``link_data`` on ``link_clk``). All twelve copies gave the
signatures of the unchanged RTL in all ten runs, so none of them moves a port by even one cycle
under the bench's inputs. As a control, a copy whose frame end comes one cycle late (``end_count``
loaded with 257) changed the signatures of seven runs.

On the unchanged RTL the monitor also watched the conditions that the reasons below rely on, over
the ten runs of commit e1a7b46:

.. list-table::
   :header-rows: 1

   * - Condition
     - Seen
   * - cycles with ``pipe_enable`` low and a valid flag set in the gated pipeline
     - 0 of 174,484
   * - cycles from the last Haar pair of a line pair until the gated pipeline is empty
     - 22
   * - cycles ``pipe_enable`` is high before the first Haar pair of a line pair
     - at least 67
   * - coding-clock cycles inside a slice without a step
     - 0 in 795 slices
   * - ``end_count`` at a frame start
     - 0 at all 180 starts, the closest 320 cycles after the ``vid_vs`` rise
   * - gated clock edges of the pipeline, coding and divider clocks in a core reset
     - 19 in each of 77 resets
   * - largest coefficient magnitude
     - 5626, and no coefficient of -15360

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port changes under legal input
   * - 5 (all)
     - ``hold_count[0]`` stuck at 0, so the hold ends after 129 cycles instead of 258
     - the pipeline is empty 22 cycles after an odd line, and opens again at least 67 cycles before
       the next one
   * - 12 (all)
     - ``level2_smooth_3`` of component 1 never reset
     - its input is a reset register, so the first of the 19 gated edges of every reset clears it
   * - 26 (all)
     - bit 10 dropped from the low-zero term of bit length 14
     - differs only for the coefficient -15360, and no picture gives more than 5626 (2.75 x 2046,
       the largest sum of absolute taps over slice widths 32 to 960 times a full-swing Haar detail)
   * - 27 (all)
     - ``target_step[3]`` set in a cycle that neither reloads nor advances
     - the steps of a slice come in consecutive coding cycles, right after the reload
   * - 28 (all)
     - ``merged_line`` never reset
     - nine stages fed from reset registers, flushed by the 19 gated edges of every reset
   * - 91 (control)
     - ``end_count`` reloaded in every cycle of an open frame
     - differs only if a frame starts before the last frame's end, which the 320-cycle rule for
       ``vid_vs`` forbids
   * - 93 (control)
     - ``hold_count`` never counts down, so ``pipe_enable`` stays high
     - the extra clock edges come only while the gated pipeline is empty
   * - 95 (control)
     - the coding clock gate open outside reset and shut during it
     - as 93, and every register of the coding pipeline has an asynchronous reset
   * - 96 (control)
     - ``divide_step`` never reset
     - it shifts to zero within six of the 19 gated edges of every reset
   * - 98 (control)
     - the loop registers take the chosen level in every cycle
     - as 27
   * - 103 (control)
     - macro 3 of the line buffer enabled in every cycle
     - the extra reads are never loaded into the read chain
   * - 106 (control)
     - the line-buffer address starts at 32
     - the write and the read of a line pair use the same offset, and a line needs at most 240
       addresses, so no two groups share one

The reset cases rest on the specification's rule that both clocks run for at least 16 cycles while
a reset is asserted. The clock gates are open during reset, and the core reset is released two
cycles after the pin, which gave at least 19 edges in every reset of the runs.

Patience and the set-aside analysis
-----------------------------------

In ``mutants-0`` the analysis that sets a survivor aside finished for 26, 103 and 106, and found for
each that the change reaches further than its rules allow once the inputs are unconstrained. It
stopped undecided at its 25 s CPU limit for the other nine. The equivalence proofs found
counterexamples from the all-zero start for 5, 93, 95, 96, 98, 103 and 106, and ran out of time
frames for 12, 26, 27, 28 and 91.

With ``patience = 12`` (``mutants-1``) the command lines kept the same limits, 10 s of CPU for a
bench run, 20 s for a proof and 25 s for the set-aside analysis, and the verdicts and the run time
did not change. Patience buys nothing here, so ``signoff/lyddite_enc.toml`` has no patience line and
CI keeps its time. None of the nine undecided survivors touches a RAM or a clock gate's test pin, so
a finished analysis would not set them aside anyway.

New frames
----------

Two reasons rest on limits that no run had reached, so a frame was added for each:

* ``levels`` has a frame at slice width 32 whose Co channel swings fully in the sign pattern of H3
  at position 1. It gives 5626, the largest coefficient of any picture. Before, the largest in any
  run was 4092, so no coefficient of bit length 13 had been coded.
* ``gaps`` raises ``vid_vs`` 192 cycles after the last line of a frame and starts the next frame 320
  cycles after the rise, so the frame end comes 62 cycles before the next frame start. Before, the
  closest was 512 cycles. The bench has a new stimulus command, ``vs_delay``, for this.

Neither frame catches a survivor, as the table above expects. With them the design, bench and
coverage checks pass (``mutants-3``), and so does gatesim on the synthesized and the final netlist
(``mutants-4``, 20 of 20 items).

Weakness and gaps
-----------------

* The bench checks that the last partial word of a frame leaves after the frame end, but not how
  soon. The control copy with the frame end one cycle late passes every run.
* The signatures cover the ten bench runs, not every legal input. The claims beyond them are the
  reasoning in the survivors table.
* The monitor and the scratch copies of the RTL were kept in ``build/`` and are not committed.
