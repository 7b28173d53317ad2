.. Written by flow/spare_check.py from the final layout of make gds.

Spare groups: 37, 758 cells, 11352.7 um2, 1.38% of the standard-cell area (822082.9 um2). Farthest register: 201 um from group g04. Link group: 151 um from ``link_ready``, at most 136 um from the reader's 33 output registers.

.. list-table::
   :header-rows: 1

   * - Group
     - Centre (um)
     - Spread (um)
     - Cells
     - Area (um2)
     - Flops: clock leaf, chain
   * - link
     - (2111, 195)
     - 33
     - 8 a21oi_1, 4 a22oi_1, 6 and2_1, 4 antennanp, 4 buf_2, 8 inv_1, 6 mux2_1, 12 nand2_1, 4 nand3_1, 12 nor2_1, 8 o21ai_1, 4 or2_1, 2 sdfrbpq_1, 1 slgcp_1, 23 tielo, 4 xor2_1
     - 1083.2
     - flop_0: leaf clknet_leaf_0_link_clk, chain 7; flop_1: leaf clknet_leaf_0_link_clk, chain 7
   * - g01
     - (84, 1360)
     - 15
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 1 sdfrbpq_1, 1 sdfrbpq_2, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 286.7
     - flop_0: leaf clknet_leaf_0_clknet_channel_8, chain 0; flop_1: leaf clknet_leaf_0_clknet_channel_8, chain 0
   * - g02
     - (1420, 1355)
     - 14
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 1 sdfrbpq_1, 1 sdfrbpq_2, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 286.7
     - flop_0: leaf clknet_leaf_2_clknet_channel_8, chain 4; flop_1: leaf clknet_leaf_2_clknet_channel_8, chain 4
   * - g03
     - (541, 223)
     - 13
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_13_clk, chain 1; flop_1: leaf clknet_leaf_13_clk, chain 1
   * - g04
     - (1364, 590)
     - 16
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 1 sdfrbpq_1, 1 sdfrbpq_2, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 286.7
     - flop_0: leaf clknet_leaf_19_clk, chain 4; flop_1: leaf clknet_leaf_19_clk, chain 4
   * - g05
     - (2052, 957)
     - 22
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_25_clk, chain 6; flop_1: leaf clknet_leaf_25_clk, chain 6
   * - g06
     - (691, 950)
     - 16
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_23_clk, chain 1; flop_1: leaf clknet_leaf_23_clk, chain 1
   * - g07
     - (354, 629)
     - 17
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_15_clk, chain 0; flop_1: leaf clknet_leaf_15_clk, chain 0
   * - g08
     - (1626, 194)
     - 18
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_1_clknet_channel_0, chain 4; flop_1: leaf clknet_leaf_1_clknet_channel_0, chain 4
   * - g09
     - (1644, 939)
     - 14
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_26_clk, chain 5; flop_1: leaf clknet_leaf_26_clk, chain 5
   * - g10
     - (940, 1309)
     - 15
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 1 sdfrbpq_1, 1 sdfrbpq_2, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 286.7
     - flop_0: leaf clknet_leaf_1_clknet_channel_8, chain 2; flop_1: leaf clknet_leaf_1_clknet_channel_8, chain 2
   * - g11
     - (1082, 193)
     - 13
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_channel_1, chain 3; flop_1: leaf clknet_channel_1, chain 3
   * - g12
     - (1137, 917)
     - 16
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_21_clk, chain 3; flop_1: leaf clknet_leaf_21_clk, chain 3
   * - g13
     - (1861, 541)
     - 18
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_25_clk, chain 5; flop_1: leaf clknet_leaf_25_clk, chain 5
   * - g14
     - (496, 1338)
     - 14
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 1 sdfrbpq_1, 1 sdfrbpq_2, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 286.7
     - flop_0: leaf clknet_leaf_1_clknet_channel_8, chain 1; flop_1: leaf clknet_leaf_1_clknet_channel_8, chain 1
   * - g15
     - (813, 597)
     - 23
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_12_clk, chain 2; flop_1: leaf clknet_leaf_12_clk, chain 2
   * - g16
     - (244, 926)
     - 16
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_16_clk, chain 0; flop_1: leaf clknet_leaf_16_clk, chain 0
   * - g17
     - (2077, 701)
     - 17
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_25_clk, chain 6; flop_1: leaf clknet_leaf_25_clk, chain 6
   * - g18
     - (1815, 1095)
     - 16
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_26_clk, chain 5; flop_1: leaf clknet_leaf_26_clk, chain 5
   * - g19
     - (587, 689)
     - 16
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_20_clk, chain 1; flop_1: leaf clknet_leaf_20_clk, chain 1
   * - g20
     - (1086, 664)
     - 14
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_28_clk, chain 3; flop_1: leaf clknet_leaf_28_clk, chain 3
   * - g21
     - (406, 375)
     - 16
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_14_clk, chain 0; flop_1: leaf clknet_leaf_14_clk, chain 0
   * - g22
     - (1361, 205)
     - 19
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 1 sdfrbpq_1, 1 sdfrbpq_2, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 286.7
     - flop_0: leaf clknet_leaf_0_clknet_channel_0, chain 4; flop_1: leaf clknet_leaf_0_clknet_channel_0, chain 4
   * - g23
     - (1618, 699)
     - 13
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_25_clk, chain 4; flop_1: leaf clknet_leaf_25_clk, chain 4
   * - g24
     - (1886, 836)
     - 18
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_25_clk, chain 6; flop_1: leaf clknet_leaf_25_clk, chain 6
   * - g25
     - (1374, 840)
     - 15
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_28_clk, chain 4; flop_1: leaf clknet_leaf_28_clk, chain 4
   * - g26
     - (395, 875)
     - 18
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_22_clk, chain 0; flop_1: leaf clknet_leaf_22_clk, chain 0
   * - g27
     - (1134, 1285)
     - 13
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_2_clknet_channel_8, chain 3; flop_1: leaf clknet_leaf_2_clknet_channel_8, chain 3
   * - g28
     - (1562, 454)
     - 12
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_19_clk, chain 4; flop_1: leaf clknet_leaf_19_clk, chain 4
   * - g29
     - (883, 858)
     - 17
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_21_clk, chain 2; flop_1: leaf clknet_leaf_21_clk, chain 2
   * - g30
     - (1106, 450)
     - 20
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_18_clk, chain 3; flop_1: leaf clknet_leaf_18_clk, chain 3
   * - g31
     - (251, 1290)
     - 12
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_0_clknet_channel_8, chain 0; flop_1: leaf clknet_leaf_0_clknet_channel_8, chain 0
   * - g32
     - (1847, 208)
     - 13
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 1 sdfrbpq_1, 1 sdfrbpq_2, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 286.7
     - flop_0: leaf clknet_leaf_2_clknet_channel_0, chain 5; flop_1: leaf clknet_leaf_2_clknet_channel_0, chain 5
   * - g33
     - (695, 1298)
     - 14
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_1_clknet_channel_8, chain 1; flop_1: leaf clknet_leaf_1_clknet_channel_8, chain 1
   * - g34
     - (812, 322)
     - 14
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_12_clk, chain 2; flop_1: leaf clknet_leaf_12_clk, chain 2
   * - g35
     - (580, 465)
     - 15
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_13_clk, chain 1; flop_1: leaf clknet_leaf_13_clk, chain 1
   * - g36
     - (1637, 1150)
     - 16
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 1 sdfrbpq_1, 1 sdfrbpq_2, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 286.7
     - flop_0: leaf clknet_leaf_27_clk, chain 4; flop_1: leaf clknet_leaf_27_clk, chain 4

