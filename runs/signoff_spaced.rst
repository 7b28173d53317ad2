Sign-off of the spaced base layout
=================================

The base revision's layout of commit 49e46d0: the macros 2.4 um apart, the rate-buffer ports on
clock branches of their own, and the line-buffer leads judged on global routes (record
``macro_gap``). The flow ran with ``make gds`` at eight threads. Its final DEF is the same, to
the byte, as that of the trial build of the same scripts, so the layout repeats.

Commands, from the project's root:

.. code-block:: text

   make power_sources
   make own_sims SIM_NETLIST=build/lyddite_enc/final.v
   signoff run signoff/lyddite_enc.toml -j 8 --out build/signoff/full2 --record
   make macro_drc

The project's own simulations on the final netlist:

.. code-block:: text

   scan shift: 1419 bits compared over 8 chains, 0 wrong
   SCAN PASS
   reset: 200 cycles watched, 0 with an unknown control output
   RESET PASS

The verdict is open, not signed off. Every check passes except the mutant bars, which stay on
their pending rows:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  electrical   19 of 19 items passed, 146 s
   PASS  slack        39 of 39 items passed, 157 s
   PASS  clocks       16 of 16 items passed, 246 s
   PASS  routing      6 of 6 items passed, 282 s
   PASS  ir           2 of 2 items passed, 398 s
   PASS  lvs          11 of 11 items passed, 549 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 574 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   OPEN  mutants      0 of 2 items passed, 576 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lyddite_enc (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +0.035 ns (``u_packer.s3_shift[4]`` to ``u_packer.stream_word[3]``, func, slow)
   * - hold slack, worst mode and corner
     - +0.080 ns (a read-chain scan input, fast)
   * - ``link_ready`` to the link reader, slow
     - +0.400 ns
   * - clock latency, skew and port skew (clk, slow)
     - 1.75, 0.88 and 0.29 ns
   * - clock slew at registers (typical)
     - 68 ps
   * - placed cells, utilization
     - 39,876, 52.3%
   * - standard-cell area
     - 812,075 um2
   * - power on the workload run
     - 64.0 mW (macros 7.4 mW, clock 12.2 mW)
   * - static IR drop, worst rail
     - 0.07% (0.89 mV, VDD)
   * - wire length
     - 3.32 m
   * - kit deck around the macros (``make macro_drc``)
     - 0 markers

The records ``timing``, ``congestion`` and ``ir`` give the paths, the congestion by layer and the
drop by rail of this run.

The earlier ``record`` figures came from the touching layout, and the run that compared with them
(``full1``, the same layout) failed only on setup slack, +0.035 ns against +0.328 ns within
0.143 ns. This run wrote the spaced layout's figures to ``runs/signoff.csv``.

Antennas at the SRAM pins
-------------------------

Both SRAM LEFs give every input pin its gate area (0.20 um2 on the data inputs) and the macro's
own Metal2 area, and every output pin its diffusion area. The antenna check reads them: a verbose
``check_antennas`` of the final layout in OpenROAD lists 2,924 SRAM pins with their ratios, and
finds no net or pin over its limit. The largest cumulative metal ratio at an SRAM pin is 1,683
(Metal5, at line-buffer macro 4's clock pin). So no diode is needed beside the macro inputs. What
neither check sees is the metal inside the macros beyond what their LEFs state.

Not checked
-----------

* The kit's extra DRC rules and density rules.
* The inside of the SRAM macros for DRC and LVS, which sign-off takes as black boxes even with
  their GDS named (pending row ``lyddite_enc:drc:inside_macros``). The kit's deck on the merged
  layout around every macro stands in (record ``macro_drc``).
* The mutant bars (25 of 30 and 13 of 20, record ``mutants``).
