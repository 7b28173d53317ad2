.. Written by flow/release_table.py from the reports of make signoff for release 1.3 (clean checkout of commit e475c90, run record Release 1.3) and release 1.4 (clean checkout, run record Release 1.4).

.. list-table:: Worst path of each check, 1.4 base
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - recovery/func/slow_1p08V_125C
     - 1.8313
     - ``u_core_reset.stage2$_DFF_PN0_/Q to spare_g22_flop_0/RESET_B``
   * - setup/func/slow_1p08V_125C
     - 0.49052
     - ``link_ready to u_buffer.u_reader.link_data[5]$_DFFE_PP0P_/D``
   * - output_setup/func/slow_1p08V_125C
     - 0.89367
     - ``spare_g25_flop_1/Q to scan_out[2]``
   * - removal/func/slow_1p08V_125C
     - 0.68295
     - ``u_core_reset.stage2$_DFF_PN0_/Q to u_front.u_line_buffer.write_chain[61]$_DFF_PP0_/RESET_B``
   * - hold/func/slow_1p08V_125C
     - 0.39479
     - ``u_front.u_line_buffer.odd_delay[53]$_DFF_PP0_/Q to u_front.u_line_buffer.odd_pair[53]$_DFF_PP0_/SCD``
   * - output_hold/func/slow_1p08V_125C
     - 0.52696
     - ``u_buffer.u_reader.link_data[28]$_DFFE_PP0P_/Q to link_data[28]``
   * - pulse_width/func/slow_1p08V_125C
     - 3.0603
     - ``u_buffer.g_bank[3].u_bank.u_macro/A_CLK``
   * - recovery/func/typ_1p20V_25C
     - 3.825
     - ``u_core_reset.stage2$_DFF_PN0_/Q to spare_g22_flop_0/RESET_B``
   * - setup/func/typ_1p20V_25C
     - 1.3111
     - ``link_ready to u_buffer.u_reader.link_data[3]$_DFFE_PP0P_/D``
   * - output_setup/func/typ_1p20V_25C
     - 1.8446
     - ``spare_g25_flop_1/Q to scan_out[2]``
   * - removal/func/typ_1p20V_25C
     - 0.39333
     - ``u_core_reset.stage2$_DFF_PN0_/Q to u_front.u_line_buffer.write_chain[61]$_DFF_PP0_/RESET_B``
   * - hold/func/typ_1p20V_25C
     - 0.22719
     - ``u_front.u_haar.high_luma[12]$_DFF_PP0_/Q to u_wavelet.u_transform.high_delay[37]$_DFF_PP0_/D``
   * - output_hold/func/typ_1p20V_25C
     - 0.29912
     - ``u_buffer.u_reader.link_data[28]$_DFFE_PP0P_/Q to link_data[28]``
   * - pulse_width/func/typ_1p20V_25C
     - 3.2954
     - ``u_buffer.g_bank[3].u_bank.u_macro/A_CLK``
   * - recovery/func/fast_1p32V_m40C
     - 4.9347
     - ``u_core_reset.stage2$_DFF_PN0_/Q to u_wavelet.u_transform.low_pair[4]$_DFF_PP0_/RESET_B``
   * - setup/func/fast_1p32V_m40C
     - 1.7549
     - ``link_ready to u_buffer.u_reader.link_data[3]$_DFFE_PP0P_/D``
   * - output_setup/func/fast_1p32V_m40C
     - 2.1893
     - ``u_buffer.u_reader.link_data[22]$_DFFE_PP0P_/Q to link_data[22]``
   * - removal/func/fast_1p32V_m40C
     - 0.24025
     - ``u_core_reset.stage2$_DFF_PN0_/Q to u_front.u_line_buffer.write_chain[61]$_DFF_PP0_/RESET_B``
   * - hold/func/fast_1p32V_m40C
     - 0.12248
     - ``u_front.u_haar.high_luma[12]$_DFF_PP0_/Q to u_wavelet.u_transform.high_delay[37]$_DFF_PP0_/D``
   * - output_hold/func/fast_1p32V_m40C
     - 0.17374
     - ``u_buffer.u_reader.link_data[28]$_DFFE_PP0P_/Q to link_data[28]``
   * - pulse_width/func/fast_1p32V_m40C
     - 3.4115
     - ``u_front.u_line_buffer.read_chain[14]$_DFF_PP0_/CLK``
   * - recovery/shift/slow_1p08V_125C
     - 0.38274
     - ``rst_n to u_front.u_line_buffer.write_chain[231]$_DFF_PP0_/RESET_B``
   * - setup/shift/slow_1p08V_125C
     - 0.53174
     - ``rst_n to u_packer.u_s3_gate.u_cell/GATE``
   * - output_setup/shift/slow_1p08V_125C
     - 26.367
     - ``spare_g25_flop_1/Q to scan_out[2]``
   * - hold/shift/slow_1p08V_125C
     - 0.39484
     - ``u_front.u_line_buffer.odd_delay[53]$_DFF_PP0_/Q to u_front.u_line_buffer.odd_pair[53]$_DFF_PP0_/SCD``
   * - output_hold/shift/slow_1p08V_125C
     - 0.52694
     - ``u_buffer.u_reader.link_data[28]$_DFFE_PP0P_/Q to link_data[28]``
   * - pulse_width/shift/slow_1p08V_125C
     - 19.489
     - ``u_buffer.g_bank[3].u_bank.u_macro/A_CLK``
   * - recovery/shift/typ_1p20V_25C
     - 2.9319
     - ``rst_n to u_front.u_line_buffer.read_chain[237]$_DFF_PP0_/RESET_B``
   * - setup/shift/typ_1p20V_25C
     - 3.0408
     - ``rst_n to u_packer.u_s3_gate.u_cell/GATE``
   * - output_setup/shift/typ_1p20V_25C
     - 27.318
     - ``spare_g25_flop_1/Q to scan_out[2]``
   * - hold/shift/typ_1p20V_25C
     - 0.22718
     - ``u_front.u_haar.high_luma[12]$_DFF_PP0_/Q to u_wavelet.u_transform.high_delay[37]$_DFF_PP0_/D``
   * - output_hold/shift/typ_1p20V_25C
     - 0.29911
     - ``u_buffer.u_reader.link_data[28]$_DFFE_PP0P_/Q to link_data[28]``
   * - pulse_width/shift/typ_1p20V_25C
     - 19.724
     - ``u_buffer.g_bank[3].u_bank.u_macro/A_CLK``
   * - recovery/shift/fast_1p32V_m40C
     - 4.3599
     - ``rst_n to u_wavelet.u_transform.low_pair[4]$_DFF_PP0_/RESET_B``
   * - setup/shift/fast_1p32V_m40C
     - 4.4516
     - ``rst_n to u_packer.u_s3_gate.u_cell/GATE``
   * - output_setup/shift/fast_1p32V_m40C
     - 27.837
     - ``spare_g25_flop_1/Q to scan_out[2]``
   * - hold/shift/fast_1p32V_m40C
     - 0.12248
     - ``u_front.u_haar.high_luma[12]$_DFF_PP0_/Q to u_wavelet.u_transform.high_delay[37]$_DFF_PP0_/D``
   * - output_hold/shift/fast_1p32V_m40C
     - 0.17372
     - ``u_buffer.u_reader.link_data[28]$_DFFE_PP0P_/Q to link_data[28]``
   * - pulse_width/shift/fast_1p32V_m40C
     - 19.841
     - ``u_front.u_line_buffer.read_chain[14]$_DFF_PP0_/CLK``

.. list-table:: Worst path of each check, 1.4 revision
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - recovery/func/slow_1p08V_125C
     - 1.8313
     - ``u_core_reset.stage2$_DFF_PN0_/Q to spare_g22_flop_0/RESET_B``
   * - setup/func/slow_1p08V_125C
     - 0.37962
     - ``link_ready to u_buffer.u_reader.link_data[5]$_DFFE_PP0P_/D``
   * - output_setup/func/slow_1p08V_125C
     - 0.89367
     - ``spare_g25_flop_1/Q to scan_out[2]``
   * - removal/func/slow_1p08V_125C
     - 0.68295
     - ``u_core_reset.stage2$_DFF_PN0_/Q to u_front.u_line_buffer.write_chain[61]$_DFF_PP0_/RESET_B``
   * - hold/func/slow_1p08V_125C
     - 0.39479
     - ``u_front.u_line_buffer.odd_delay[53]$_DFF_PP0_/Q to u_front.u_line_buffer.odd_pair[53]$_DFF_PP0_/SCD``
   * - output_hold/func/slow_1p08V_125C
     - 0.52627
     - ``u_buffer.u_reader.link_data[28]$_DFFE_PP0P_/Q to link_data[28]``
   * - pulse_width/func/slow_1p08V_125C
     - 3.0603
     - ``u_buffer.g_bank[3].u_bank.u_macro/A_CLK``
   * - recovery/func/typ_1p20V_25C
     - 3.825
     - ``u_core_reset.stage2$_DFF_PN0_/Q to spare_g22_flop_0/RESET_B``
   * - setup/func/typ_1p20V_25C
     - 1.2527
     - ``link_ready to u_buffer.u_reader.link_data[5]$_DFFE_PP0P_/D``
   * - output_setup/func/typ_1p20V_25C
     - 1.8446
     - ``spare_g25_flop_1/Q to scan_out[2]``
   * - removal/func/typ_1p20V_25C
     - 0.39333
     - ``u_core_reset.stage2$_DFF_PN0_/Q to u_front.u_line_buffer.write_chain[61]$_DFF_PP0_/RESET_B``
   * - hold/func/typ_1p20V_25C
     - 0.22719
     - ``u_front.u_haar.high_luma[12]$_DFF_PP0_/Q to u_wavelet.u_transform.high_delay[37]$_DFF_PP0_/D``
   * - output_hold/func/typ_1p20V_25C
     - 0.29913
     - ``u_buffer.u_reader.link_data[28]$_DFFE_PP0P_/Q to link_data[28]``
   * - pulse_width/func/typ_1p20V_25C
     - 3.2954
     - ``u_buffer.g_bank[3].u_bank.u_macro/A_CLK``
   * - recovery/func/fast_1p32V_m40C
     - 4.9347
     - ``u_core_reset.stage2$_DFF_PN0_/Q to u_wavelet.u_transform.low_pair[4]$_DFF_PP0_/RESET_B``
   * - setup/func/fast_1p32V_m40C
     - 1.7243
     - ``link_ready to u_buffer.u_reader.occupancy[2]$_DFFE_PP0P_/D``
   * - output_setup/func/fast_1p32V_m40C
     - 2.189
     - ``u_buffer.u_reader.link_data[22]$_DFFE_PP0P_/Q to link_data[22]``
   * - removal/func/fast_1p32V_m40C
     - 0.24025
     - ``u_core_reset.stage2$_DFF_PN0_/Q to u_front.u_line_buffer.write_chain[61]$_DFF_PP0_/RESET_B``
   * - hold/func/fast_1p32V_m40C
     - 0.12248
     - ``u_front.u_haar.high_luma[12]$_DFF_PP0_/Q to u_wavelet.u_transform.high_delay[37]$_DFF_PP0_/D``
   * - output_hold/func/fast_1p32V_m40C
     - 0.17374
     - ``u_buffer.u_reader.link_data[28]$_DFFE_PP0P_/Q to link_data[28]``
   * - pulse_width/func/fast_1p32V_m40C
     - 3.4115
     - ``u_front.u_line_buffer.read_chain[14]$_DFF_PP0_/CLK``
   * - recovery/shift/slow_1p08V_125C
     - 0.38274
     - ``rst_n to u_front.u_line_buffer.write_chain[231]$_DFF_PP0_/RESET_B``
   * - setup/shift/slow_1p08V_125C
     - 0.53174
     - ``rst_n to u_packer.u_s3_gate.u_cell/GATE``
   * - output_setup/shift/slow_1p08V_125C
     - 26.367
     - ``spare_g25_flop_1/Q to scan_out[2]``
   * - hold/shift/slow_1p08V_125C
     - 0.39484
     - ``u_front.u_line_buffer.odd_delay[53]$_DFF_PP0_/Q to u_front.u_line_buffer.odd_pair[53]$_DFF_PP0_/SCD``
   * - output_hold/shift/slow_1p08V_125C
     - 0.52625
     - ``u_buffer.u_reader.link_data[28]$_DFFE_PP0P_/Q to link_data[28]``
   * - pulse_width/shift/slow_1p08V_125C
     - 19.489
     - ``u_buffer.g_bank[3].u_bank.u_macro/A_CLK``
   * - recovery/shift/typ_1p20V_25C
     - 2.9319
     - ``rst_n to u_front.u_line_buffer.read_chain[237]$_DFF_PP0_/RESET_B``
   * - setup/shift/typ_1p20V_25C
     - 3.0408
     - ``rst_n to u_packer.u_s3_gate.u_cell/GATE``
   * - output_setup/shift/typ_1p20V_25C
     - 27.318
     - ``spare_g25_flop_1/Q to scan_out[2]``
   * - hold/shift/typ_1p20V_25C
     - 0.22718
     - ``u_front.u_haar.high_luma[12]$_DFF_PP0_/Q to u_wavelet.u_transform.high_delay[37]$_DFF_PP0_/D``
   * - output_hold/shift/typ_1p20V_25C
     - 0.29912
     - ``u_buffer.u_reader.link_data[28]$_DFFE_PP0P_/Q to link_data[28]``
   * - pulse_width/shift/typ_1p20V_25C
     - 19.724
     - ``u_buffer.g_bank[3].u_bank.u_macro/A_CLK``
   * - recovery/shift/fast_1p32V_m40C
     - 4.3599
     - ``rst_n to u_wavelet.u_transform.low_pair[4]$_DFF_PP0_/RESET_B``
   * - setup/shift/fast_1p32V_m40C
     - 4.4516
     - ``rst_n to u_packer.u_s3_gate.u_cell/GATE``
   * - output_setup/shift/fast_1p32V_m40C
     - 27.837
     - ``spare_g25_flop_1/Q to scan_out[2]``
   * - hold/shift/fast_1p32V_m40C
     - 0.12248
     - ``u_front.u_haar.high_luma[12]$_DFF_PP0_/Q to u_wavelet.u_transform.high_delay[37]$_DFF_PP0_/D``
   * - output_hold/shift/fast_1p32V_m40C
     - 0.17372
     - ``u_buffer.u_reader.link_data[28]$_DFFE_PP0P_/Q to link_data[28]``
   * - pulse_width/shift/fast_1p32V_m40C
     - 19.841
     - ``u_front.u_line_buffer.read_chain[14]$_DFF_PP0_/CLK``

