.. Written by flow/release_table.py from the reports of make signoff for release 1.2 (checkout of commit 5e1a393) and release 1.3 (clean checkout, run record Release 1.3).

.. list-table:: Cells and area
   :header-rows: 1

   * - Figure
     - 1.2 base
     - 1.2 revision
     - 1.3 base
     - 1.3 revision
   * - Placed cells
     - 40,716
     - 40,731
     - 43,263
     - 43,263
   * - Standard-cell area (um2)
     - 814,317
     - 814,608
     - 847,599
     - 847,599
   * - Spare cells (um2)
     - 0
     - 0
     - 11,630
     - 11,630
   * - Area without the spares (um2)
     - 814,317
     - 814,608
     - 835,969
     - 835,969
   * - Utilization (%)
     - 52.39
     - 52.40
     - 53.39
     - 53.39

.. list-table:: Power on the workload (mW)
   :header-rows: 1

   * - Figure
     - 1.2 base
     - 1.2 revision
     - 1.3 base
     - 1.3 revision
   * - Total
     - 59.07
     - 59.09
     - 60.08
     - 60.09
   * - Internal
     - 45.63
     - 45.64
     - 46.18
     - 46.19
   * - Switching
     - 13.43
     - 13.43
     - 13.88
     - 13.88
   * - Leakage
     - 0.01
     - 0.01
     - 0.01
     - 0.01
   * - Clock tree
     - 9.77
     - 9.77
     - 10.34
     - 10.34
   * - Registers
     - 35.53
     - 35.54
     - 35.55
     - 35.56
   * - Logic
     - 6.40
     - 6.41
     - 6.83
     - 6.83
   * - Macros
     - 7.37
     - 7.37
     - 7.37
     - 7.37

.. list-table:: Worst slack / WNS (ns); TNS is 0 wherever the worst slack is positive
   :header-rows: 1

   * - Figure
     - 1.2 base
     - 1.2 revision
     - 1.3 base
     - 1.3 revision
   * - setup, func, slow_1p08V_125C
     - +0.428 / 0.000
     - +0.307 / 0.000
     - +0.444 / 0.000
     - +0.280 / 0.000
   * - hold, func, slow_1p08V_125C
     - +0.320 / 0.000
     - +0.320 / 0.000
     - +0.312 / 0.000
     - +0.312 / 0.000
   * - setup, func, typ_1p20V_25C
     - +1.243 / 0.000
     - +1.153 / 0.000
     - +1.279 / 0.000
     - +1.186 / 0.000
   * - hold, func, typ_1p20V_25C
     - +0.242 / 0.000
     - +0.242 / 0.000
     - +0.238 / 0.000
     - +0.238 / 0.000
   * - setup, func, fast_1p32V_m40C
     - +1.703 / 0.000
     - +1.631 / 0.000
     - +1.724 / 0.000
     - +1.675 / 0.000
   * - hold, func, fast_1p32V_m40C
     - +0.137 / 0.000
     - +0.137 / 0.000
     - +0.134 / 0.000
     - +0.134 / 0.000
   * - setup, shift, slow_1p08V_125C
     - +1.352 / 0.000
     - +1.352 / 0.000
     - +0.418 / 0.000
     - +0.418 / 0.000
   * - hold, shift, slow_1p08V_125C
     - +0.320 / 0.000
     - +0.320 / 0.000
     - +0.312 / 0.000
     - +0.312 / 0.000
   * - setup, shift, typ_1p20V_25C
     - +3.558 / 0.000
     - +3.558 / 0.000
     - +2.940 / 0.000
     - +2.940 / 0.000
   * - hold, shift, typ_1p20V_25C
     - +0.242 / 0.000
     - +0.242 / 0.000
     - +0.238 / 0.000
     - +0.238 / 0.000
   * - setup, shift, fast_1p32V_m40C
     - +4.825 / 0.000
     - +4.825 / 0.000
     - +4.306 / 0.000
     - +4.306 / 0.000
   * - hold, shift, fast_1p32V_m40C
     - +0.137 / 0.000
     - +0.137 / 0.000
     - +0.134 / 0.000
     - +0.134 / 0.000

.. list-table:: Worst setup path at the slow corner
   :header-rows: 1

   * - Figure
     - 1.2 base
     - 1.2 revision
     - 1.3 base
     - 1.3 revision
   * - Worst setup path, func, slow
     - 0.42806 ns (at least 0), link_ready to u_buffer.u_reader.link_data[1]$_DFFE_PP0P_/D
     - 0.30744 ns (at least 0), link_ready to u_buffer.u_reader.link_data[22]$_DFFE_PP0P_/D
     - 0.44402 ns (at least 0), link_ready to u_buffer.u_reader.link_data[9]$_DFFE_PP0P_/D
     - 0.27985 ns (at least 0), link_ready to u_buffer.u_reader.link_data[9]$_DFFE_PP0P_/D

.. list-table:: Transitions, loads and clocks
   :header-rows: 1

   * - Figure
     - 1.2 base
     - 1.2 revision
     - 1.3 base
     - 1.3 revision
   * - Worst transition, slow (ns)
     - 0.9919
     - 0.9919
     - 0.9288
     - 0.9288
   * - Pin
     - rebuffer1855/A
     - rebuffer1855/A
     - rebuffer1808/A
     - rebuffer1808/A
   * - Worst capacitance, slow (fF)
     - 60.00
     - 60.00
     - 56.11
     - 56.11
   * - Clock skew (ns)
     - 0.523
     - 0.523
     - 0.894
     - 0.894
   * - Clock latency, clk, slow (ns)
     - 2.110
     - 2.110
     - 2.154
     - 2.154
   * - Port skew, worst (ns)
     - 0.367
     - 0.367
     - 0.223
     - 0.223
   * - Clock slew at registers, typical (ps)
     - 99.9
     - 99.9
     - 102.6
     - 102.6

.. list-table:: Routing and supply
   :header-rows: 1

   * - Figure
     - 1.2 base
     - 1.2 revision
     - 1.3 base
     - 1.3 revision
   * - Wire length (um)
     - 3,305,732
     - 3,306,430
     - 3,431,047
     - 3,431,116
   * - Metal2 (um)
     - 526,559
     - 526,737
     - 539,352
     - 539,343
   * - Metal3 (um)
     - 1,277,618
     - 1,277,646
     - 1,325,367
     - 1,325,408
   * - Metal4 (um)
     - 461,988
     - 462,272
     - 484,307
     - 484,318
   * - Metal5 (um)
     - 1,039,566
     - 1,039,775
     - 1,082,021
     - 1,082,047
   * - Vias
     - 353,105
     - 353,265
     - 367,255
     - 367,259
   * - Router markers
     - 0
     - 0
     - 0
     - 0
   * - IR drop, VDD (%)
     - 0.089
     - 0.094
     - 0.059
     - 0.060
   * - IR drop, VSS (%)
     - 0.062
     - 0.062
     - 0.075
     - 0.075

Verdicts: 1.2 base: OPEN; 1.2 revision: OPEN; 1.3 base: OPEN; 1.3 revision: OPEN
