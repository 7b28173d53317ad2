Sign-off of the frozen design
=============================

``make signoff`` steps on the routed layout of commit 6eeb83b (the outline fixed at RTL freeze),
then ``signoff run signoff/lyddite_enc.toml -j 12 --out build/signoff/full --record``, with the
supplies fed at the 590 points of ``signoff/lyddite_enc.sources.toml``. It took 11 minutes. The
project's own netlist simulations ran on the final netlist first:

.. code-block:: text

   scan shift: 1419 bits compared over 8 chains, 0 wrong
   SCAN PASS
   reset: 200 cycles watched, 0 with an unknown control output
   RESET PASS

The verdict is open, not signed off. Every check passes but the mutants, which stay on their
pending rows:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 100 s
   PASS  clocks       16 of 16 items passed, 149 s
   PASS  ir           2 of 2 items passed, 456 s
           note: static, with ideal supplies: VDD at the 290 points of power.sources; VSS at the 300 points of power.sources
   PASS  lvs          11 of 11 items passed, 634 s
   PASS  drc          3 of 3 items passed, 667 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   OPEN  mutants      0 of 2 items passed, 332 s
   SIGNOFF OPEN lyddite_enc (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +0.328 ns
   * - hold slack, worst mode and corner
     - +0.053 ns
   * - clock latency, skew and port skew (clk, slow)
     - 2.14, 0.53 and 0.18 ns
   * - clock slew at registers (typical)
     - 58 ps
   * - placed cells, utilization
     - 39,825, 52.3%
   * - power on the workload run
     - 64.1 mW (macros 7.4 mW, clock 12.5 mW)
   * - static IR drop, worst rail
     - 0.12% (1.4 mV)
   * - wire length
     - 3.29 m

The figures went to ``runs/signoff.csv``, against which later runs are held within 2%.

Not checked: the kit's extra DRC rules and density rules, the inside of the SRAM macros (black
boxes for DRC and LVS), and the touching macros described in the record ``macro_gap``. An earlier
version of this record also listed antenna ratios at the macro pins as unchecked. In fact the
antenna check passed with the SRAM LEFs' own antenna values, as the record ``signoff_spaced``
explains.
