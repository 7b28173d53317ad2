.. Written by flow/release_table.py from the reports of make signoff for release 1.3 (clean checkout of commit e475c90, run record Release 1.3) and release 1.4 (clean checkout, run record Release 1.4).

.. list-table:: Cells and area
   :header-rows: 1

   * - Figure
     - 1.3 base
     - 1.3 revision
     - 1.4 base
     - 1.4 revision
   * - Placed cells
     - 43,263
     - 43,263
     - 41,530
     - 41,530
   * - Standard-cell area (um2)
     - 847,599
     - 847,599
     - 825,666
     - 825,666
   * - Spare cells (um2)
     - 0
     - 0
     - 11,632
     - 11,632
   * - Area without the spares (um2)
     - 847,599
     - 847,599
     - 814,034
     - 814,034
   * - Utilization (%)
     - 53.39
     - 53.39
     - 52.73
     - 52.73

.. list-table:: Power on the workload (mW)
   :header-rows: 1

   * - Figure
     - 1.3 base
     - 1.3 revision
     - 1.4 base
     - 1.4 revision
   * - Total
     - 60.08
     - 60.09
     - 59.22
     - 59.23
   * - Internal
     - 46.18
     - 46.19
     - 45.62
     - 45.63
   * - Switching
     - 13.88
     - 13.88
     - 13.59
     - 13.59
   * - Leakage
     - 0.01
     - 0.01
     - 0.01
     - 0.01
   * - Clock tree
     - 10.34
     - 10.34
     - 9.86
     - 9.86
   * - Registers
     - 35.55
     - 35.56
     - 35.56
     - 35.57
   * - Logic
     - 6.83
     - 6.83
     - 6.43
     - 6.43
   * - Macros
     - 7.37
     - 7.37
     - 7.37
     - 7.37

.. list-table:: Worst slack / WNS (ns); TNS is 0 wherever the worst slack is positive
   :header-rows: 1

   * - Figure
     - 1.3 base
     - 1.3 revision
     - 1.4 base
     - 1.4 revision
   * - setup, func, slow_1p08V_125C
     - +0.444 / 0.000
     - +0.280 / 0.000
     - +0.491 / 0.000
     - +0.380 / 0.000
   * - hold, func, slow_1p08V_125C
     - +0.312 / 0.000
     - +0.312 / 0.000
     - +0.395 / 0.000
     - +0.395 / 0.000
   * - setup, func, typ_1p20V_25C
     - +1.279 / 0.000
     - +1.186 / 0.000
     - +1.311 / 0.000
     - +1.253 / 0.000
   * - hold, func, typ_1p20V_25C
     - +0.238 / 0.000
     - +0.238 / 0.000
     - +0.227 / 0.000
     - +0.227 / 0.000
   * - setup, func, fast_1p32V_m40C
     - +1.724 / 0.000
     - +1.675 / 0.000
     - +1.755 / 0.000
     - +1.724 / 0.000
   * - hold, func, fast_1p32V_m40C
     - +0.134 / 0.000
     - +0.134 / 0.000
     - +0.122 / 0.000
     - +0.122 / 0.000
   * - setup, shift, slow_1p08V_125C
     - +0.418 / 0.000
     - +0.418 / 0.000
     - +0.383 / 0.000
     - +0.383 / 0.000
   * - hold, shift, slow_1p08V_125C
     - +0.312 / 0.000
     - +0.312 / 0.000
     - +0.395 / 0.000
     - +0.395 / 0.000
   * - setup, shift, typ_1p20V_25C
     - +2.940 / 0.000
     - +2.940 / 0.000
     - +2.932 / 0.000
     - +2.932 / 0.000
   * - hold, shift, typ_1p20V_25C
     - +0.238 / 0.000
     - +0.238 / 0.000
     - +0.227 / 0.000
     - +0.227 / 0.000
   * - setup, shift, fast_1p32V_m40C
     - +4.306 / 0.000
     - +4.306 / 0.000
     - +4.360 / 0.000
     - +4.360 / 0.000
   * - hold, shift, fast_1p32V_m40C
     - +0.134 / 0.000
     - +0.134 / 0.000
     - +0.122 / 0.000
     - +0.122 / 0.000

.. list-table:: Worst setup path at the slow corner
   :header-rows: 1

   * - Figure
     - 1.3 base
     - 1.3 revision
     - 1.4 base
     - 1.4 revision
   * - Worst setup path, func, slow
     - 0.44402 ns (at least 0), link_ready to u_buffer.u_reader.link_data[9]$_DFFE_PP0P_/D
     - 0.27985 ns (at least 0), link_ready to u_buffer.u_reader.link_data[9]$_DFFE_PP0P_/D
     - 0.49052 ns (at least 0), link_ready to u_buffer.u_reader.link_data[5]$_DFFE_PP0P_/D
     - 0.37962 ns (at least 0), link_ready to u_buffer.u_reader.link_data[5]$_DFFE_PP0P_/D

.. list-table:: Transitions, loads and clocks
   :header-rows: 1

   * - Figure
     - 1.3 base
     - 1.3 revision
     - 1.4 base
     - 1.4 revision
   * - Worst transition, slow (ns)
     - 0.9288
     - 0.9288
     - 0.9313
     - 0.9313
   * - Pin
     - rebuffer1808/A
     - rebuffer1808/A
     - u_front.u_line_buffer.write_chain[330]$_DFF_PP0_/D
     - u_front.u_line_buffer.write_chain[330]$_DFF_PP0_/D
   * - Worst capacitance, slow (fF)
     - 56.11
     - 56.11
     - 53.51
     - 53.51
   * - Clock skew (ns)
     - 0.894
     - 0.894
     - 0.460
     - 0.460
   * - Clock latency, clk, slow (ns)
     - 2.154
     - 2.154
     - 1.958
     - 1.958
   * - Port skew, worst (ns)
     - 0.223
     - 0.223
     - 0.133
     - 0.133
   * - Clock slew at registers, typical (ps)
     - 102.6
     - 102.6
     - 95.5
     - 95.5

.. list-table:: Routing and supply
   :header-rows: 1

   * - Figure
     - 1.3 base
     - 1.3 revision
     - 1.4 base
     - 1.4 revision
   * - Wire length (um)
     - 3,431,047
     - 3,431,116
     - 3,337,599
     - 3,337,802
   * - Metal2 (um)
     - 539,352
     - 539,343
     - 529,923
     - 529,961
   * - Metal3 (um)
     - 1,325,367
     - 1,325,408
     - 1,310,322
     - 1,310,393
   * - Metal4 (um)
     - 484,307
     - 484,318
     - 468,329
     - 468,424
   * - Metal5 (um)
     - 1,082,021
     - 1,082,047
     - 1,029,025
     - 1,029,025
   * - Vias
     - 367,255
     - 367,259
     - 357,274
     - 357,305
   * - Router markers
     - 0
     - 0
     - 0
     - 0
   * - IR drop, VDD (%)
     - 0.059
     - 0.060
     - 0.061
     - 0.061
   * - IR drop, VSS (%)
     - 0.075
     - 0.075
     - 0.070
     - 0.070

Verdicts: 1.3 base: OPEN; 1.3 revision: OPEN; 1.4 base: OPEN; 1.4 revision: OPEN
