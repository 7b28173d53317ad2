.. Written by flow/spare_check.py from the final layout of make gds.

Spare groups: 38, 776 cells, 11632.1 um2, 1.41% of the standard-cell area (825666.3 um2). Farthest register: 212 um from group g04. Link group: 153 um from ``link_ready``, at most 138 um from the reader's 33 output registers.

.. list-table::
   :header-rows: 1

   * - Group
     - Centre (um)
     - Spread (um)
     - Cells
     - Area (um2)
     - Flops: clock leaf, chain
   * - link
     - (2109, 195)
     - 34
     - 8 a21oi_1, 4 a22oi_1, 6 and2_1, 4 antennanp, 4 buf_2, 8 inv_1, 6 mux2_1, 12 nand2_1, 4 nand3_1, 12 nor2_1, 8 o21ai_1, 4 or2_1, 1 sdfrbpq_1, 1 sdfrbpq_2, 1 slgcp_1, 23 tielo, 4 xor2_1
     - 1085.0
     - flop_0: leaf clknet_leaf_0_link_clk, chain 7; flop_1: leaf clknet_leaf_0_link_clk, chain 7
   * - g01
     - (70, 1362)
     - 15
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_0_clknet_channel_8, chain 0; flop_1: leaf clknet_leaf_0_clknet_channel_8, chain 0
   * - g02
     - (1404, 1353)
     - 16
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_2_clknet_channel_8, chain 4; flop_1: leaf clknet_leaf_2_clknet_channel_8, chain 4
   * - g03
     - (567, 208)
     - 14
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_12_clk, chain 1; flop_1: leaf clknet_leaf_12_clk, chain 1
   * - g04
     - (1387, 562)
     - 18
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_22_clk, chain 4; flop_1: leaf clknet_leaf_22_clk, chain 4
   * - g05
     - (2066, 975)
     - 15
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_18_clk, chain 6; flop_1: leaf clknet_leaf_18_clk, chain 6
   * - g06
     - (722, 945)
     - 18
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_13_clk, chain 2; flop_1: leaf clknet_leaf_13_clk, chain 2
   * - g07
     - (273, 647)
     - 17
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_9_clk, chain 0; flop_1: leaf clknet_leaf_9_clk, chain 0
   * - g08
     - (1870, 610)
     - 20
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_22_clk, chain 5; flop_1: leaf clknet_leaf_22_clk, chain 5
   * - g09
     - (1638, 170)
     - 13
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 1 sdfrbpq_1, 1 sdfrbpq_2, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 286.7
     - flop_0: leaf clknet_leaf_1_clknet_channel_0, chain 4; flop_1: leaf clknet_leaf_1_clknet_channel_0, chain 4
   * - g10
     - (1089, 194)
     - 14
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_1_clknet_channel_1, chain 3; flop_1: leaf clknet_leaf_1_clknet_channel_1, chain 3
   * - g11
     - (932, 1307)
     - 14
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_1_clknet_channel_8, chain 2; flop_1: leaf clknet_leaf_1_clknet_channel_8, chain 2
   * - g12
     - (1164, 907)
     - 13
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_15_clk, chain 3; flop_1: leaf clknet_leaf_15_clk, chain 3
   * - g13
     - (491, 1316)
     - 16
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_1_clknet_channel_8, chain 1; flop_1: leaf clknet_leaf_1_clknet_channel_8, chain 1
   * - g14
     - (1661, 1000)
     - 17
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_19_clk, chain 5; flop_1: leaf clknet_leaf_19_clk, chain 5
   * - g15
     - (810, 572)
     - 15
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_12_clk, chain 2; flop_1: leaf clknet_leaf_12_clk, chain 2
   * - g16
     - (292, 912)
     - 15
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_10_clk, chain 0; flop_1: leaf clknet_leaf_10_clk, chain 0
   * - g17
     - (531, 665)
     - 13
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_9_clk, chain 1; flop_1: leaf clknet_leaf_9_clk, chain 1
   * - g18
     - (408, 416)
     - 15
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_8_clk, chain 0; flop_1: leaf clknet_leaf_8_clk, chain 0
   * - g19
     - (2066, 715)
     - 14
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_18_clk, chain 6; flop_1: leaf clknet_leaf_18_clk, chain 6
   * - g20
     - (1415, 845)
     - 19
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_21_clk, chain 4; flop_1: leaf clknet_leaf_21_clk, chain 4
   * - g21
     - (1107, 678)
     - 13
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_17_clk, chain 3; flop_1: leaf clknet_leaf_17_clk, chain 3
   * - g22
     - (1360, 168)
     - 14
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_0_clknet_channel_0, chain 4; flop_1: leaf clknet_leaf_0_clknet_channel_0, chain 4
   * - g23
     - (1891, 856)
     - 16
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_18_clk, chain 6; flop_1: leaf clknet_leaf_18_clk, chain 6
   * - g24
     - (1665, 481)
     - 15
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_22_clk, chain 5; flop_1: leaf clknet_leaf_22_clk, chain 5
   * - g25
     - (706, 1314)
     - 13
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 1 sdfrbpq_1, 1 sdfrbpq_2, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 286.7
     - flop_0: leaf clknet_leaf_1_clknet_channel_8, chain 2; flop_1: leaf clknet_leaf_1_clknet_channel_8, chain 2
   * - g26
     - (1860, 1094)
     - 15
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_19_clk, chain 5; flop_1: leaf clknet_leaf_19_clk, chain 5
   * - g27
     - (1172, 1298)
     - 12
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_2_clknet_channel_8, chain 3; flop_1: leaf clknet_leaf_2_clknet_channel_8, chain 3
   * - g28
     - (265, 1302)
     - 14
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_0_clknet_channel_8, chain 0; flop_1: leaf clknet_leaf_0_clknet_channel_8, chain 0
   * - g29
     - (1040, 466)
     - 14
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_16_clk, chain 3; flop_1: leaf clknet_leaf_16_clk, chain 3
   * - g30
     - (872, 832)
     - 17
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_14_clk, chain 2; flop_1: leaf clknet_leaf_14_clk, chain 2
   * - g31
     - (858, 238)
     - 20
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_0_clknet_channel_1, chain 2; flop_1: leaf clknet_leaf_0_clknet_channel_1, chain 2
   * - g32
     - (1652, 770)
     - 19
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_22_clk, chain 5; flop_1: leaf clknet_leaf_22_clk, chain 5
   * - g33
     - (1944, 474)
     - 13
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_23_clk, chain 6; flop_1: leaf clknet_leaf_23_clk, chain 6
   * - g34
     - (1881, 203)
     - 14
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_2_clknet_channel_0, chain 6; flop_1: leaf clknet_leaf_2_clknet_channel_0, chain 6
   * - g35
     - (1626, 1187)
     - 12
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 1 sdfrbpq_1, 1 sdfrbpq_2, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 286.7
     - flop_0: leaf clknet_leaf_20_clk, chain 4; flop_1: leaf clknet_leaf_20_clk, chain 4
   * - g36
     - (620, 450)
     - 16
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 2 sdfrbpq_1, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 284.9
     - flop_0: leaf clknet_leaf_12_clk, chain 1; flop_1: leaf clknet_leaf_12_clk, chain 1
   * - g37
     - (472, 888)
     - 18
     - 1 a21oi_1, 1 antennanp, 1 buf_2, 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 1 sdfrbpq_1, 1 sdfrbpq_2, 1 slgcp_1, 3 tielo, 1 xor2_1
     - 286.7
     - flop_0: leaf clknet_leaf_11_clk, chain 1; flop_1: leaf clknet_leaf_11_clk, chain 1

