.. Written by flow/spread_table.py from seeds 2 and 3: build/seed2/lyddite_enc_150, build/signoff/seed2_150, build/seed3/lyddite_enc_150 and build/signoff/seed3_150 of make GRADE=150 spread with the release's flow; seed 4: build/lyddite_enc_150 and build/signoff/full_150 of the release 1.9 make signoff run. Seed 1's route stage stopped, so it has no column.

.. list-table:: 150 MHz grade
   :header-rows: 1

   * - Figure
     - Seed 2
     - Seed 3
     - Seed 4 (release)
   * - Standard-cell area (um2)
     - 827,394
     - 821,979
     - 825,456
   * - Power on the workload (mW)
     - 63.86
     - 63.03
     - 63.87
   * - Setup, clk, func, slow, the flow's extraction (ns)
     - +0.339
     - +0.303
     - +0.334
   * - Setup, link_clk, func, slow, the flow's extraction (ns)
     - +0.505
     - +0.548
     - +0.413
   * - Setup, func, slow, sign-off (ns)
     - +0.327
     - +0.361
     - +0.326
   * - Its path
     - ``u_front.u_line_buffer.g_macro[2].u_macro.u_macro/A_DOUT[61] to u_front.u_line_buffer.read_chain[189]$_DFF_PP0_/D``
     - ``u_packer.s3_shift[0]$_DFF_PP0_/Q to u_packer.stream_word[111]$_DFF_PP0_/D``
     - ``u_front.u_line_buffer.g_macro[0].u_macro.u_macro/A_DOUT[44] to u_front.u_line_buffer.read_chain[44]$_DFF_PP0_/D``
   * - Setup, shift, slow, sign-off (ns)
     - +2.338
     - +2.457
     - +2.436
   * - Its path
     - ``setup: rst_n to u_packer.u_s1_gate.u_cell/GATE``
     - ``setup: rst_n to u_packer.u_s1_gate.u_cell/GATE``
     - ``setup: rst_n to u_packer.u_s1_gate.u_cell/GATE``
   * - Hold, worst corner, sign-off (ns)
     - +0.119
     - +0.142
     - +0.125
   * - Delay cells
     - 1,211
     - 1,073
     - 1,000
   * - Worst data edge, func, slow (ns)
     - 0.917
     - 0.933
     - 0.933
   * - Its pin
     - ``u_packer.stream_word[11]$_DFF_PP0_/D``
     - ``u_front.u_line_buffer.read_chain[254]$_DFF_PP0_/SCD``
     - ``u_packer.stream_word[100]$_DFF_PP0_/D``
   * - clk register skew, slow (ns)
     - 0.262
     - 0.300
     - 0.351
   * - clk mean insertion, slow (ns)
     - 2.281
     - 1.867
     - 2.148
   * - clk earliest and latest register, slow (ns)
     - 2.178 to 2.440
     - 1.739 to 2.039
     - 2.039 to 2.390
   * - SRAM clock leads, slow (ns)
     - 0.095 to 0.223
     - 0.148 to 0.230
     - 0.129 to 0.402
   * - Wire length (um)
     - 3,360,563
     - 3,333,769
     - 3,354,665
   * - Clock stage, cells added / resized
     - 4,613 / 1,179
     - 3,886 / 1,129
     - 3,743 / 1,310
   * - Routed stage, cells added / resized
     - 702 / 201
     - 574 / 282
     - 849 / 272
   * - Sign-off verdict
     - FAIL
     - FAIL
     - OPEN
