.. Written by flow/release_table.py from the sign-off runs of release 1.4 (commit 9d4b1aa, full and eco-full) and of release 1.5's base (commit 1bfc697, full); release 1.5's revision did not come to sign-off.

.. list-table:: Cells and area
   :header-rows: 1

   * - Figure
     - 1.4 base
     - 1.4 revision
     - 1.5 base
   * - Placed cells
     - 41,530
     - 41,530
     - 40,930
   * - Standard-cell area (um2)
     - 825,666
     - 825,666
     - 822,083
   * - Utilization (%)
     - 52.73
     - 52.73
     - 52.63

.. list-table:: Power on the workload (mW)
   :header-rows: 1

   * - Figure
     - 1.4 base
     - 1.4 revision
     - 1.5 base
   * - Total
     - 59.22
     - 59.23
     - 59.75
   * - Internal
     - 45.62
     - 45.63
     - 46.06
   * - Switching
     - 13.59
     - 13.59
     - 13.67
   * - Leakage
     - 0.01
     - 0.01
     - 0.01
   * - Clock tree
     - 9.86
     - 9.86
     - 10.48
   * - Registers
     - 35.56
     - 35.57
     - 35.56
   * - Logic
     - 6.43
     - 6.43
     - 6.33
   * - Macros
     - 7.37
     - 7.37
     - 7.37

.. list-table:: Worst slack / WNS (ns); TNS is 0 wherever the worst slack is positive
   :header-rows: 1

   * - Figure
     - 1.4 base
     - 1.4 revision
     - 1.5 base
   * - setup, func, slow_1p08V_125C
     - +0.491 / 0.000
     - +0.380 / 0.000
     - +0.535 / 0.000
   * - hold, func, slow_1p08V_125C
     - +0.395 / 0.000
     - +0.395 / 0.000
     - +0.383 / 0.000
   * - setup, func, typ_1p20V_25C
     - +1.311 / 0.000
     - +1.253 / 0.000
     - +1.333 / 0.000
   * - hold, func, typ_1p20V_25C
     - +0.227 / 0.000
     - +0.227 / 0.000
     - +0.241 / 0.000
   * - setup, func, fast_1p32V_m40C
     - +1.755 / 0.000
     - +1.724 / 0.000
     - +1.772 / 0.000
   * - hold, func, fast_1p32V_m40C
     - +0.122 / 0.000
     - +0.122 / 0.000
     - +0.142 / 0.000
   * - setup, shift, slow_1p08V_125C
     - +0.383 / 0.000
     - +0.383 / 0.000
     - +2.822 / 0.000
   * - hold, shift, slow_1p08V_125C
     - +0.395 / 0.000
     - +0.395 / 0.000
     - +0.383 / 0.000
   * - setup, shift, typ_1p20V_25C
     - +2.932 / 0.000
     - +2.932 / 0.000
     - +4.406 / 0.000
   * - hold, shift, typ_1p20V_25C
     - +0.227 / 0.000
     - +0.227 / 0.000
     - +0.241 / 0.000
   * - setup, shift, fast_1p32V_m40C
     - +4.360 / 0.000
     - +4.360 / 0.000
     - +5.327 / 0.000
   * - hold, shift, fast_1p32V_m40C
     - +0.122 / 0.000
     - +0.122 / 0.000
     - +0.142 / 0.000

.. list-table:: Worst setup path at the slow corner
   :header-rows: 1

   * - Figure
     - 1.4 base
     - 1.4 revision
     - 1.5 base
   * - Worst setup path, func, slow
     - 0.49052 ns (at least 0), link_ready to u_buffer.u_reader.link_data[5]$_DFFE_PP0P_/D
     - 0.37962 ns (at least 0), link_ready to u_buffer.u_reader.link_data[5]$_DFFE_PP0P_/D
     - 0.53482 ns (at least 0), link_ready to u_buffer.u_reader.link_data[8]$_DFFE_PP0P_/D

.. list-table:: Transitions, loads and clocks
   :header-rows: 1

   * - Figure
     - 1.4 base
     - 1.4 revision
     - 1.5 base
   * - Worst transition, slow (ns)
     - 0.9313
     - 0.9313
     - 0.9127
   * - Pin
     - u_front.u_line_buffer.write_chain[330]$_DFF_PP0_/D
     - u_front.u_line_buffer.write_chain[330]$_DFF_PP0_/D
     - u_front.u_line_buffer.write_chain[332]$_DFF_PP0_/D
   * - Worst capacitance, slow (fF)
     - 53.51
     - 53.51
     - 55.12
   * - Clock skew (ns)
     - 0.460
     - 0.460
     - 0.439
   * - Clock latency, clk, slow (ns)
     - 1.958
     - 1.958
     - 2.040
   * - Port skew, worst (ns)
     - 0.133
     - 0.133
     - 0.110
   * - Clock slew at registers, typical (ps)
     - 95.5
     - 95.5
     - 108.6

.. list-table:: Routing and supply
   :header-rows: 1

   * - Figure
     - 1.4 base
     - 1.4 revision
     - 1.5 base
   * - Wire length (um)
     - 3,337,599
     - 3,337,802
     - 3,358,390
   * - Metal2 (um)
     - 529,923
     - 529,961
     - 521,449
   * - Metal3 (um)
     - 1,310,322
     - 1,310,393
     - 1,281,072
   * - Metal4 (um)
     - 468,329
     - 468,424
     - 494,367
   * - Metal5 (um)
     - 1,029,025
     - 1,029,025
     - 1,061,501
   * - Vias
     - 357,274
     - 357,305
     - 356,456
   * - Router markers
     - 0
     - 0
     - 0
   * - IR drop, VDD (%)
     - 0.061
     - 0.061
     - 0.070
   * - IR drop, VSS (%)
     - 0.070
     - 0.070
     - 0.056

Verdicts: 1.4 base: OPEN; 1.4 revision: OPEN; 1.5 base: OPEN
