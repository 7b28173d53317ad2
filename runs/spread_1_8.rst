.. Written by flow/spread_table.py from seeds 2 and 3: build/seed2/lyddite_enc_150, build/signoff/seed2_150, build/seed3/lyddite_enc_150 and build/signoff/seed3_150 of make GRADE=150 spread with the release's flow; seed 4: build/lyddite_enc_150 and build/signoff/full_150 of the release 1.8 make signoff run. Seed 1's route stage stopped, so it has no column (record 150 MHz grade).

.. list-table:: 150 MHz grade
   :header-rows: 1

   * - Figure
     - Seed 2
     - Seed 3
     - Seed 4 (release)
   * - Standard-cell area (um2)
     - 827,332
     - 821,959
     - 825,423
   * - Power on the workload (mW)
     - 63.85
     - 63.03
     - 63.87
   * - Setup, clk, func, slow, the flow's extraction (ns)
     - +0.335
     - +0.302
     - +0.336
   * - Setup, link_clk, func, slow, the flow's extraction (ns)
     - +0.505
     - +0.548
     - +0.413
   * - Setup, func, slow, sign-off (ns)
     - +0.329
     - +0.359
     - +0.333
   * - Its path
     - ``u_front.u_line_buffer.g_macro[2].u_macro.u_macro/A_DOUT[61] to u_front.u_line_buffer.read_chain[189]$_DFF_PP0_/D``
     - ``u_packer.s3_shift[0]$_DFF_PP0_/Q to u_packer.stream_word[111]$_DFF_PP0_/D``
     - ``u_front.u_line_buffer.g_macro[0].u_macro.u_macro/A_DOUT[44] to u_front.u_line_buffer.read_chain[44]$_DFF_PP0_/D``
   * - Setup, shift, slow, sign-off (ns)
     - +2.338
     - +2.408
     - +2.436
   * - Its path
     - ``setup: rst_n to u_packer.u_s1_gate.u_cell/GATE``
     - ``recovery: rst_n to u_front.u_line_buffer.read_chain[312]$_DFF_PP0_/RESET_B``
     - ``setup: rst_n to u_packer.u_s1_gate.u_cell/GATE``
   * - Hold, worst corner, sign-off (ns)
     - +0.095
     - +0.142
     - +0.126
   * - Delay cells
     - 1,211
     - 1,073
     - 1,000
   * - Worst data edge, func, slow (ns)
     - 0.923
     - 0.932
     - 0.933
   * - Its pin
     - ``u_front.u_line_buffer.write_chain[78]$_DFF_PP0_/D``
     - ``u_front.u_line_buffer.write_chain[327]$_DFF_PP0_/D``
     - ``u_packer.stream_word[100]$_DFF_PP0_/D``
   * - clk register skew, slow (ns)
     - 0.495
     - 0.410
     - 0.361
   * - clk mean insertion, slow (ns)
     - 2.289
     - 1.871
     - 2.154
   * - clk earliest and latest register, slow (ns)
     - 2.177 to 2.672
     - 1.752 to 2.162
     - 2.038 to 2.399
   * - SRAM clock leads, slow (ns)
     - 0.096 to 0.392
     - 0.148 to 0.309
     - 0.151 to 0.403
   * - Wire length (um)
     - 3,361,708
     - 3,332,629
     - 3,354,086
   * - Clock stage, cells added / resized
     - 4,613 / 1,179
     - 3,886 / 1,129
     - 3,743 / 1,310
   * - Routed stage, cells added / resized
     - 700 / 200
     - 572 / 284
     - 847 / 272
   * - Sign-off verdict
     - FAIL
     - FAIL
     - OPEN
