.. Written by flow/release_table.py from the sign-off runs of release 1.4 (commit 9d4b1aa, full and eco-full) and of release 1.5's base (commit 1bfc697, full); release 1.5's revision did not come to sign-off.

.. list-table:: Worst path of each check, 1.5 base
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - recovery/func/slow_1p08V_125C
     - 3.1857
     - ``u_core_reset.stage2$_DFF_PN0_/Q to u_front.u_line_buffer.write_chain[149]$_DFF_PP0_/RESET_B``
   * - setup/func/slow_1p08V_125C
     - 0.53482
     - ``link_ready to u_buffer.u_reader.link_data[8]$_DFFE_PP0P_/D``
   * - output_setup/func/slow_1p08V_125C
     - 1.3757
     - ``u_front.u_input.frame_open$_DFF_PP0_/Q to status_frame_active``
   * - removal/func/slow_1p08V_125C
     - 0.956
     - ``u_link_reset.stage2$_DFF_PN0_/Q to u_buffer.link_live$_DFF_PP0_/RESET_B``
   * - hold/func/slow_1p08V_125C
     - 0.38269
     - ``u_packer.stream_word[18]$_DFF_PP0_/Q to u_buffer.g_bank[3].u_bank.u_macro/A_DIN[18]``
   * - output_hold/func/slow_1p08V_125C
     - 0.49969
     - ``u_buffer.u_reader.link_data[26]$_DFFE_PP0P_/Q to link_data[26]``
   * - pulse_width/func/slow_1p08V_125C
     - 3.1118
     - ``u_front.u_line_buffer.g_macro[1].u_macro.u_macro/A_CLK``
   * - recovery/func/typ_1p20V_25C
     - 4.608
     - ``u_core_reset.stage2$_DFF_PN0_/Q to u_front.u_line_buffer.write_chain[149]$_DFF_PP0_/RESET_B``
   * - setup/func/typ_1p20V_25C
     - 1.3333
     - ``link_ready to u_buffer.u_reader.link_data[26]$_DFFE_PP0P_/D``
   * - output_setup/func/typ_1p20V_25C
     - 1.9187
     - ``u_buffer.u_reader.link_data[10]$_DFFE_PP0P_/Q to link_data[10]``
   * - removal/func/typ_1p20V_25C
     - 0.54748
     - ``u_link_reset.stage2$_DFF_PN0_/Q to u_buffer.link_live$_DFF_PP0_/RESET_B``
   * - hold/func/typ_1p20V_25C
     - 0.24131
     - ``u_front.u_line_buffer.odd_delay[28]$_DFF_PP0_/Q to u_front.u_haar.high_luma[15]$_DFF_PP0_/SCD``
   * - output_hold/func/typ_1p20V_25C
     - 0.28806
     - ``u_buffer.u_reader.link_data[26]$_DFFE_PP0P_/Q to link_data[26]``
   * - pulse_width/func/typ_1p20V_25C
     - 3.3004
     - ``u_front.u_line_buffer.write_chain[103]$_DFF_PP0_/CLK``
   * - recovery/func/fast_1p32V_m40C
     - 5.431
     - ``u_core_reset.stage2$_DFF_PN0_/Q to u_front.u_line_buffer.read_chain[187]$_DFF_PP0_/RESET_B``
   * - setup/func/fast_1p32V_m40C
     - 1.7715
     - ``link_ready to u_buffer.u_reader.link_data[26]$_DFFE_PP0P_/D``
   * - output_setup/func/fast_1p32V_m40C
     - 2.1683
     - ``u_buffer.u_reader.link_data[10]$_DFFE_PP0P_/Q to link_data[10]``
   * - removal/func/fast_1p32V_m40C
     - 0.32982
     - ``u_link_reset.stage2$_DFF_PN0_/Q to u_buffer.link_live$_DFF_PP0_/RESET_B``
   * - hold/func/fast_1p32V_m40C
     - 0.142
     - ``u_front.u_line_buffer.address[3]$_DFFE_PP0P_/Q to u_front.u_line_buffer.g_macro[0].u_macro.u_macro/A_ADDR[3]``
   * - output_hold/func/fast_1p32V_m40C
     - 0.1703
     - ``u_buffer.u_reader.link_data[26]$_DFFE_PP0P_/Q to link_data[26]``
   * - pulse_width/func/fast_1p32V_m40C
     - 3.4029
     - ``u_front.u_line_buffer.write_chain[37]$_DFF_PP0_/CLK``
   * - recovery/shift/slow_1p08V_125C
     - 2.8223
     - ``rst_n to u_front.u_line_buffer.write_chain[149]$_DFF_PP0_/RESET_B``
   * - setup/shift/slow_1p08V_125C
     - 2.8658
     - ``rst_n to u_packer.u_s2_gate.u_cell/GATE``
   * - output_setup/shift/slow_1p08V_125C
     - 26.849
     - ``u_front.u_input.frame_open$_DFF_PP0_/Q to status_frame_active``
   * - hold/shift/slow_1p08V_125C
     - 0.38269
     - ``u_packer.stream_word[18]$_DFF_PP0_/Q to u_buffer.g_bank[3].u_bank.u_macro/A_DIN[18]``
   * - output_hold/shift/slow_1p08V_125C
     - 0.49977
     - ``u_buffer.u_reader.link_data[26]$_DFFE_PP0P_/Q to link_data[26]``
   * - pulse_width/shift/slow_1p08V_125C
     - 19.523
     - ``u_buffer.g_bank[2].u_bank.u_macro/B_CLK``
   * - recovery/shift/typ_1p20V_25C
     - 4.4059
     - ``rst_n to u_front.u_line_buffer.write_chain[149]$_DFF_PP0_/RESET_B``
   * - setup/shift/typ_1p20V_25C
     - 4.5058
     - ``rst_n to u_packer.u_s2_gate.u_cell/GATE``
   * - output_setup/shift/typ_1p20V_25C
     - 27.682
     - ``u_front.u_input.frame_open$_DFF_PP0_/Q to status_frame_active``
   * - hold/shift/typ_1p20V_25C
     - 0.24125
     - ``u_front.u_line_buffer.odd_delay[28]$_DFF_PP0_/Q to u_front.u_haar.high_luma[15]$_DFF_PP0_/SCD``
   * - output_hold/shift/typ_1p20V_25C
     - 0.28804
     - ``u_buffer.u_reader.link_data[26]$_DFFE_PP0P_/Q to link_data[26]``
   * - pulse_width/shift/typ_1p20V_25C
     - 19.729
     - ``u_front.u_line_buffer.write_chain[103]$_DFF_PP0_/CLK``
   * - recovery/shift/fast_1p32V_m40C
     - 5.3274
     - ``rst_n to u_front.u_line_buffer.write_chain[149]$_DFF_PP0_/RESET_B``
   * - setup/shift/fast_1p32V_m40C
     - 5.4421
     - ``rst_n to u_packer.u_s2_gate.u_cell/GATE``
   * - output_setup/shift/fast_1p32V_m40C
     - 28.131
     - ``u_front.u_input.frame_open$_DFF_PP0_/Q to status_frame_active``
   * - hold/shift/fast_1p32V_m40C
     - 0.14202
     - ``u_front.u_line_buffer.address[3]$_DFFE_PP0P_/Q to u_front.u_line_buffer.g_macro[0].u_macro.u_macro/A_ADDR[3]``
   * - output_hold/shift/fast_1p32V_m40C
     - 0.17028
     - ``u_buffer.u_reader.link_data[26]$_DFFE_PP0P_/Q to link_data[26]``
   * - pulse_width/shift/fast_1p32V_m40C
     - 19.832
     - ``u_front.u_line_buffer.write_chain[37]$_DFF_PP0_/CLK``

