.. Written by flow/release_table.py from the reports of make signoff for release 1.2 (checkout of commit 5e1a393) and release 1.3 (clean checkout, run record Release 1.3).

.. list-table:: Worst path of each check, 1.3 base
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - recovery/func/slow_1p08V_125C
     - 1.5569
     - ``u_core_reset.stage2$_DFF_PN0_/Q to u_wavelet.u_transform.g_component[2].level2_smooth_2[5]$_DFF_PP0_/RESET_B``
   * - setup/func/slow_1p08V_125C
     - 0.44402
     - ``link_ready to u_buffer.u_reader.link_data[9]$_DFFE_PP0P_/D``
   * - output_setup/func/slow_1p08V_125C
     - 0.83741
     - ``spare_g27_flop_1/Q to scan_out[3]``
   * - removal/func/slow_1p08V_125C
     - 0.62879
     - ``u_link_reset.stage2$_DFF_PN0_/Q to u_buffer.u_reader.capture[2][23]$_DFFE_PP0P_/RESET_B``
   * - hold/func/slow_1p08V_125C
     - 0.31157
     - ``u_packer.stream_word[93]$_DFF_PP0_/Q to u_buffer.g_bank[0].u_bank.u_macro/A_DIN[0]``
   * - output_hold/func/slow_1p08V_125C
     - 0.40528
     - ``u_buffer.u_reader.link_data[26]$_DFFE_PP0P_/Q to link_data[26]``
   * - pulse_width/func/slow_1p08V_125C
     - 2.9919
     - ``u_front.u_line_buffer.g_macro[0].u_macro.u_macro/A_CLK``
   * - recovery/func/typ_1p20V_25C
     - 3.6688
     - ``u_core_reset.stage2$_DFF_PN0_/Q to u_wavelet.u_transform.g_component[2].u_level3.even_held[5]$_DFF_PP0_/RESET_B``
   * - setup/func/typ_1p20V_25C
     - 1.2793
     - ``link_ready to u_buffer.u_reader.link_data[9]$_DFFE_PP0P_/D``
   * - output_setup/func/typ_1p20V_25C
     - 1.8086
     - ``spare_g27_flop_1/Q to scan_out[3]``
   * - removal/func/typ_1p20V_25C
     - 0.35018
     - ``u_link_reset.stage2$_DFF_PN0_/Q to u_buffer.u_reader.capture[2][23]$_DFFE_PP0P_/RESET_B``
   * - hold/func/typ_1p20V_25C
     - 0.24575
     - ``u_packer.partial[93]$_DFFE_PP0P_/Q to u_packer.partial[4]$_DFFE_PP0P_/SCD``
   * - output_hold/func/typ_1p20V_25C
     - 0.23794
     - ``u_buffer.u_reader.link_data[26]$_DFFE_PP0P_/Q to link_data[26]``
   * - pulse_width/func/typ_1p20V_25C
     - 3.267
     - ``u_front.u_line_buffer.g_macro[0].u_macro.u_macro/A_CLK``
   * - recovery/func/fast_1p32V_m40C
     - 4.7253
     - ``u_core_reset.stage2$_DFF_PN0_/Q to u_packer.stream_word[28]$_DFF_PP0_/RESET_B``
   * - setup/func/fast_1p32V_m40C
     - 1.7238
     - ``link_ready to u_buffer.u_reader.occupancy[2]$_DFFE_PP0P_/D``
   * - output_setup/func/fast_1p32V_m40C
     - 2.2881
     - ``u_buffer.u_reader.link_data[31]$_DFFE_PP0P_/Q to link_data[31]``
   * - removal/func/fast_1p32V_m40C
     - 0.19792
     - ``u_link_reset.stage2$_DFF_PN0_/Q to u_buffer.u_reader.capture[2][23]$_DFFE_PP0P_/RESET_B``
   * - hold/func/fast_1p32V_m40C
     - 0.13442
     - ``u_packer.stream_word[56]$_DFF_PP0_/Q to u_buffer.g_bank[2].u_bank.u_macro/A_DIN[25]``
   * - output_hold/func/fast_1p32V_m40C
     - 0.13605
     - ``u_buffer.u_reader.link_data[26]$_DFFE_PP0P_/Q to link_data[26]``
   * - pulse_width/func/fast_1p32V_m40C
     - 3.3958
     - ``u_front.u_line_buffer.g_macro[0].u_macro.u_macro/A_CLK``
   * - recovery/shift/slow_1p08V_125C
     - 0.41828
     - ``rst_n to u_front.u_line_buffer.write_chain[225]$_DFF_PP0_/RESET_B``
   * - setup/shift/slow_1p08V_125C
     - 0.66316
     - ``rst_n to u_front.u_line_buffer.u_write_gate.u_cell/GATE``
   * - output_setup/shift/slow_1p08V_125C
     - 26.31
     - ``spare_g27_flop_1/Q to scan_out[3]``
   * - hold/shift/slow_1p08V_125C
     - 0.31157
     - ``u_packer.stream_word[93]$_DFF_PP0_/Q to u_buffer.g_bank[0].u_bank.u_macro/A_DIN[0]``
   * - output_hold/shift/slow_1p08V_125C
     - 0.40505
     - ``u_buffer.u_reader.link_data[26]$_DFFE_PP0P_/Q to link_data[26]``
   * - pulse_width/shift/slow_1p08V_125C
     - 19.421
     - ``u_front.u_line_buffer.g_macro[0].u_macro.u_macro/A_CLK``
   * - recovery/shift/typ_1p20V_25C
     - 2.9404
     - ``rst_n to u_front.u_line_buffer.write_chain[225]$_DFF_PP0_/RESET_B``
   * - setup/shift/typ_1p20V_25C
     - 3.0443
     - ``rst_n to u_front.u_line_buffer.u_write_gate.u_cell/GATE``
   * - output_setup/shift/typ_1p20V_25C
     - 27.282
     - ``spare_g27_flop_1/Q to scan_out[3]``
   * - hold/shift/typ_1p20V_25C
     - 0.24569
     - ``u_packer.partial[93]$_DFFE_PP0P_/Q to u_packer.partial[4]$_DFFE_PP0P_/SCD``
   * - output_hold/shift/typ_1p20V_25C
     - 0.23797
     - ``u_buffer.u_reader.link_data[26]$_DFFE_PP0P_/Q to link_data[26]``
   * - pulse_width/shift/typ_1p20V_25C
     - 19.696
     - ``u_front.u_line_buffer.g_macro[0].u_macro.u_macro/A_CLK``
   * - recovery/shift/fast_1p32V_m40C
     - 4.3058
     - ``rst_n to u_front.u_line_buffer.read_chain[306]$_DFF_PP0_/RESET_B``
   * - setup/shift/fast_1p32V_m40C
     - 4.3807
     - ``rst_n to u_front.u_line_buffer.u_write_gate.u_cell/GATE``
   * - output_setup/shift/fast_1p32V_m40C
     - 27.828
     - ``spare_g27_flop_1/Q to scan_out[3]``
   * - hold/shift/fast_1p32V_m40C
     - 0.13442
     - ``u_packer.stream_word[56]$_DFF_PP0_/Q to u_buffer.g_bank[2].u_bank.u_macro/A_DIN[25]``
   * - output_hold/shift/fast_1p32V_m40C
     - 0.13604
     - ``u_buffer.u_reader.link_data[26]$_DFFE_PP0P_/Q to link_data[26]``
   * - pulse_width/shift/fast_1p32V_m40C
     - 19.825
     - ``u_front.u_line_buffer.g_macro[0].u_macro.u_macro/A_CLK``

.. list-table:: Worst path of each check, 1.3 revision
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - recovery/func/slow_1p08V_125C
     - 1.5569
     - ``u_core_reset.stage2$_DFF_PN0_/Q to u_wavelet.u_transform.g_component[2].level2_smooth_2[5]$_DFF_PP0_/RESET_B``
   * - setup/func/slow_1p08V_125C
     - 0.27985
     - ``link_ready to u_buffer.u_reader.link_data[9]$_DFFE_PP0P_/D``
   * - output_setup/func/slow_1p08V_125C
     - 0.83741
     - ``spare_g27_flop_1/Q to scan_out[3]``
   * - removal/func/slow_1p08V_125C
     - 0.62879
     - ``u_link_reset.stage2$_DFF_PN0_/Q to u_buffer.u_reader.capture[2][23]$_DFFE_PP0P_/RESET_B``
   * - hold/func/slow_1p08V_125C
     - 0.31157
     - ``u_packer.stream_word[93]$_DFF_PP0_/Q to u_buffer.g_bank[0].u_bank.u_macro/A_DIN[0]``
   * - output_hold/func/slow_1p08V_125C
     - 0.40523
     - ``u_buffer.u_reader.link_data[26]$_DFFE_PP0P_/Q to link_data[26]``
   * - pulse_width/func/slow_1p08V_125C
     - 2.9919
     - ``u_front.u_line_buffer.g_macro[0].u_macro.u_macro/A_CLK``
   * - recovery/func/typ_1p20V_25C
     - 3.6688
     - ``u_core_reset.stage2$_DFF_PN0_/Q to u_wavelet.u_transform.g_component[2].u_level3.even_held[5]$_DFF_PP0_/RESET_B``
   * - setup/func/typ_1p20V_25C
     - 1.1861
     - ``link_ready to u_buffer.u_reader.link_data[9]$_DFFE_PP0P_/D``
   * - output_setup/func/typ_1p20V_25C
     - 1.8086
     - ``spare_g27_flop_1/Q to scan_out[3]``
   * - removal/func/typ_1p20V_25C
     - 0.35018
     - ``u_link_reset.stage2$_DFF_PN0_/Q to u_buffer.u_reader.capture[2][23]$_DFFE_PP0P_/RESET_B``
   * - hold/func/typ_1p20V_25C
     - 0.24575
     - ``u_packer.partial[93]$_DFFE_PP0P_/Q to u_packer.partial[4]$_DFFE_PP0P_/SCD``
   * - output_hold/func/typ_1p20V_25C
     - 0.23792
     - ``u_buffer.u_reader.link_data[26]$_DFFE_PP0P_/Q to link_data[26]``
   * - pulse_width/func/typ_1p20V_25C
     - 3.267
     - ``u_front.u_line_buffer.g_macro[0].u_macro.u_macro/A_CLK``
   * - recovery/func/fast_1p32V_m40C
     - 4.7253
     - ``u_core_reset.stage2$_DFF_PN0_/Q to u_packer.stream_word[28]$_DFF_PP0_/RESET_B``
   * - setup/func/fast_1p32V_m40C
     - 1.6752
     - ``link_ready to u_buffer.u_reader.link_data[22]$_DFFE_PP0P_/D``
   * - output_setup/func/fast_1p32V_m40C
     - 2.2883
     - ``u_buffer.u_reader.link_data[31]$_DFFE_PP0P_/Q to link_data[31]``
   * - removal/func/fast_1p32V_m40C
     - 0.19792
     - ``u_link_reset.stage2$_DFF_PN0_/Q to u_buffer.u_reader.capture[2][23]$_DFFE_PP0P_/RESET_B``
   * - hold/func/fast_1p32V_m40C
     - 0.13442
     - ``u_packer.stream_word[56]$_DFF_PP0_/Q to u_buffer.g_bank[2].u_bank.u_macro/A_DIN[25]``
   * - output_hold/func/fast_1p32V_m40C
     - 0.13604
     - ``u_buffer.u_reader.link_data[26]$_DFFE_PP0P_/Q to link_data[26]``
   * - pulse_width/func/fast_1p32V_m40C
     - 3.3958
     - ``u_front.u_line_buffer.g_macro[0].u_macro.u_macro/A_CLK``
   * - recovery/shift/slow_1p08V_125C
     - 0.41828
     - ``rst_n to u_front.u_line_buffer.write_chain[225]$_DFF_PP0_/RESET_B``
   * - setup/shift/slow_1p08V_125C
     - 0.66316
     - ``rst_n to u_front.u_line_buffer.u_write_gate.u_cell/GATE``
   * - output_setup/shift/slow_1p08V_125C
     - 26.31
     - ``spare_g27_flop_1/Q to scan_out[3]``
   * - hold/shift/slow_1p08V_125C
     - 0.31157
     - ``u_packer.stream_word[93]$_DFF_PP0_/Q to u_buffer.g_bank[0].u_bank.u_macro/A_DIN[0]``
   * - output_hold/shift/slow_1p08V_125C
     - 0.40501
     - ``u_buffer.u_reader.link_data[26]$_DFFE_PP0P_/Q to link_data[26]``
   * - pulse_width/shift/slow_1p08V_125C
     - 19.421
     - ``u_front.u_line_buffer.g_macro[0].u_macro.u_macro/A_CLK``
   * - recovery/shift/typ_1p20V_25C
     - 2.9404
     - ``rst_n to u_front.u_line_buffer.write_chain[225]$_DFF_PP0_/RESET_B``
   * - setup/shift/typ_1p20V_25C
     - 3.0443
     - ``rst_n to u_front.u_line_buffer.u_write_gate.u_cell/GATE``
   * - output_setup/shift/typ_1p20V_25C
     - 27.282
     - ``spare_g27_flop_1/Q to scan_out[3]``
   * - hold/shift/typ_1p20V_25C
     - 0.24569
     - ``u_packer.partial[93]$_DFFE_PP0P_/Q to u_packer.partial[4]$_DFFE_PP0P_/SCD``
   * - output_hold/shift/typ_1p20V_25C
     - 0.23794
     - ``u_buffer.u_reader.link_data[26]$_DFFE_PP0P_/Q to link_data[26]``
   * - pulse_width/shift/typ_1p20V_25C
     - 19.696
     - ``u_front.u_line_buffer.g_macro[0].u_macro.u_macro/A_CLK``
   * - recovery/shift/fast_1p32V_m40C
     - 4.3058
     - ``rst_n to u_front.u_line_buffer.read_chain[306]$_DFF_PP0_/RESET_B``
   * - setup/shift/fast_1p32V_m40C
     - 4.3807
     - ``rst_n to u_front.u_line_buffer.u_write_gate.u_cell/GATE``
   * - output_setup/shift/fast_1p32V_m40C
     - 27.828
     - ``spare_g27_flop_1/Q to scan_out[3]``
   * - hold/shift/fast_1p32V_m40C
     - 0.13442
     - ``u_packer.stream_word[56]$_DFF_PP0_/Q to u_buffer.g_bank[2].u_bank.u_macro/A_DIN[25]``
   * - output_hold/shift/fast_1p32V_m40C
     - 0.13603
     - ``u_buffer.u_reader.link_data[26]$_DFFE_PP0P_/Q to link_data[26]``
   * - pulse_width/shift/fast_1p32V_m40C
     - 19.825
     - ``u_front.u_line_buffer.g_macro[0].u_macro.u_macro/A_CLK``

