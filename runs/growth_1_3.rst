Release 1.3 against release 1.2: cells, wire and the reset tree
===============================================================

Release 1.3 has 2,547 placed cells more than release 1.2 (43,263 against 40,716), 3.8% more
routed wire (3,431,047 against 3,305,732 um) and a worst setup figure of +0.418 ns against
+1.352 ns, while its spare cells are 776. This record finds where each came from.

How the tables were made
------------------------

Both releases' base builds of ``make signoff`` (commits 5e1a393 and e475c90), with ``REL12`` and
``REL13`` standing for their ``build`` folders; ``-o route -o final`` keeps make from remaking
either layout:

.. code-block:: text

   make -f Makefile -f flow/records.mk -o route -o final stage_changes wire_changes \
       BUILD=REL13/lyddite_enc CHANGES_BEFORE=REL12/lyddite_enc CHANGES_NAMES="1.2 1.3" \
       CHANGES_REPORTS="REL12/signoff/full/report.json REL13/signoff/full/report.json" \
       STAGE_CHANGES_RST=runs/stage_changes_1_3.rst WIRE_CHANGES_RST=runs/wire_changes_1_3.rst
   make -f Makefile -f flow/records.mk -o route stage_changes_fails BUILD=REL13/lyddite_enc \
       STAGE_CHANGES_BAD=SCRATCH/bad
   stage changes fail without the routed log and on a cut one, as they must

The tables are :doc:`stage_changes_1_3` (``flow/stage_changes.py``) and :doc:`wire_changes_1_3`
(``flow/wire_changes.py``). The wire lengths that ``flow/wire_changes.py`` sums from each final
DEF equal sign-off's figures of both releases in total and on every layer.

Cells
-----

.. list-table:: Cells added by the clock and routed stages, by reason
   :header-rows: 1

   * - Stage, reason
     - 1.2
     - 1.3
   * - clock stage, clock tree
     - 1,343
     - 1,483
   * - clock stage, hold
     - 1,066
     - 1,270
   * - clock stage, setup
     - 1,311
     - 1,452
   * - clock stage, load limits
     - 21
     - 155
   * - clock stage, port buffers, macro leads and chain delay
     - 114
     - 124
   * - clock stage, all (removed)
     - 3,855 (1,235)
     - 4,484 (1,382)
   * - routed stage, hold
     - 552
     - 924
   * - routed stage, setup
     - 0
     - 752
   * - routed stage, load limits
     - 64
     - 117
   * - routed stage, edges, macro leads, antennas
     - 4
     - 6
   * - routed stage, all
     - 620
     - 1,799

Of the 2,547 cells more, 776 are the spares and 110 other cells of placement; the clock stage adds
482 more (629 more added, 147 more removed) and the routed stage 1,179 more. The routed stage also
resized 1,176 cells against 218; the edge check names 12 of them, and the repairs, which count
their resizes but name no cell, account for the rest (setup 930 resizes, hold 255, load limits
174 in release 1.3). Release 1.3's clock stage ended 0.09 ns short of setup, and its routed repair
began at a setup slack of -0.399 ns with 534 failing endpoints, where release 1.2 began at +0.026
ns with one: hence the 752 setup buffers. Of release 1.3's 924 hold buffers, 435 come from that
first repair and 489 from the repair that follows the macro-lead check on routes (new in release
1.3), which added a delay buffer after each line-buffer clock gate; that repair found a hold slack
of +0.093 ns, under its margin, at 14 endpoints.

Wire length
-----------

.. list-table:: Routed wire (um) and the signal nets' half-perimeter
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
     - Change
   * - routed wire, all nets
     - 3,305,732
     - 3,431,047
     - +125,315 (+3.8%)
   * - signal nets
     - 3,094,143
     - 3,202,379
     - +108,237 (86% of the rise)
   * - spare nets and spare tie nets (``spare_*``)
     - 0
     - 13,956
     - +13,956 (11%)
   * - clock nets
     - 189,372
     - 192,648
     - +3,276 (3%)
   * - ``tie_logic_*`` and ``tie_macro_*`` nets
     - 22,217
     - 22,064
     - -153
   * - signal nets, half-perimeter at placement
     - 2,763,489
     - 2,807,483
     - +43,994 (+1.6%)
   * - signal nets, half-perimeter after the clock stage
     - 2,855,750
     - 2,918,926
     - +63,177 (+2.2%)
   * - signal nets, half-perimeter routed
     - 2,888,627
     - 2,992,700
     - +104,072 (+3.6%)
   * - signal nets, routed wire over half-perimeter
     - 1.071
     - 1.070
     -
   * - routed wire of the 20,581 signal nets with the same name and pins in both
     - 516,835
     - 518,195
     - +1,360 (+0.3%)
   * - routed wire of the other signal nets (19,165 and 20,785)
     - 2,577,308
     - 2,684,185
     - +106,877

Every layer grew (Metal2 +2.4%, Metal3 +3.7%, Metal4 +4.8%, Metal5 +4.1%), the signal nets on
each. The spares' own nets give 11% of the rise and the clock 3%; the rest is signal nets. The
router did not get worse: routed wire over half-perimeter is 1.071 and 1.070, and the signal nets
that connect the same pins in both releases route to within 0.3%. Placement did change. The
synthesized netlist is the same, but the floorplan's hard blockage west of the link reader, the
room of the link spare group, is 48 um wide in release 1.3 against 30 um, and global placement
differs from its first reported iteration on; registers of the same name stand 36.9 um apart
on average (median 21.1 um, 1,174 over 50 um, 234 over 200 um). Yet the half-perimeter of the
nets both placements share moved by only +1,559 um. The rise lies in the nets whose pins differ,
mostly those of the repairs' buffers: their half-perimeter is 42,435 um longer at placement,
66,758 um after the clock stage and 107,295 um routed. So the wire follows the repairs: release
1.3's clock and routed stages added 4,484 and 1,799 cells against 3,855 and 620, and the routed
layout has 41,366 signal nets against 39,746.

Reset tree
----------

The worst setup figure of release 1.3, shift mode at the slow corner, is the recovery from
``rst_n`` to ``u_front.u_line_buffer.write_chain[225]`` at +0.418 ns against the 7.0 ns
``max_delay``; release 1.2's was +1.352 ns at ``read_chain[181]``. Both paths pass the reset
multiplexer ``_24831_``, which hands ``rst_n`` to the core in scan mode, and the endpoints behind
it share the stretch before it. From sign-off's ``setup.rpt`` (release 1.2, then 1.3):

.. code-block:: text

        1   44.9825    0.0543    0.1493    0.6808 ^ rebuffer7626/X (sg13g2_buf_8)
        1    8.4699    0.0746    0.1919    0.8727 ^ _24831_/X (sg13g2_mux2_1)
                                           5.3949   data arrival time
                                -0.2526    6.7474   library recovery time
                                           1.3524   slack (MET)

        2    8.0698    0.0284    0.1153    1.6759 ^ load_slew15678/X (sg13g2_buf_8)
        3   10.4448    0.0612    0.1793    1.8552 ^ _24831_/X (sg13g2_mux2_2)
                                           6.3209   data arrival time
                                -0.2608    6.7392   library recovery time
                                           0.4183   slack (MET)

The 0.934 ns are lost before the multiplexer: its output comes 0.983 ns later (1.855 against
0.873 ns), while the tree after it is 0.057 ns faster (4.466 against 4.522 ns over 24 cells
against 19) and the recovery time 0.008 ns longer. From ``rst_n`` to the multiplexer release 1.2
has 4 buffers (``rebuffer``, from the setup repair at placement, buf_4 and buf_8, 0.15 to 0.18 ns
each over spans of 136 to 387 um); release 1.3 has 15: three ``rebuffer`` cells from placement,
two ``load_slew`` cells from placement's load-limit repair, nine ``load_slew`` cells that the clock
stage put in (``load_slew11671`` to ``11676`` and ``11747`` to ``11749``, buf_1 to buf_8 when
that stage ended) and ``load_slew15678`` from the routed stage, which sized twelve of them up to buf_16.
Each costs 0.10 to 0.12 ns, and four pairs stand 6 to 12 um apart, a buffer driving the next one
beside it (``load_slew11671``/``11747``, ``rebuffer8037``/``load_slew11673``,
``load_slew11674``/``11748``, ``load_slew9538``/``11675``). Placement put the multiplexer 219 um
further north, at (923.0, 892.1) against (901.0, 672.8) um in the final DEFs, so the trunk runs up
the west edge to y = 767 um before it turns east: 1,724 um from cell to cell against 1,431 um
(+20%), but 15 stages against 4. Weak cells do not explain the loss: none stands before the
multiplexer in either release, and after it release 1.2 has 15 buf_1 and buf_2 (11 from the setup
repair, 3 from the load-limit repair, one fanout buffer) and release 1.3 has 14 (8 setup, 5 load
limits, and ``hold16712``, a hold buffer of the routed stage right after the multiplexer, 0.131
ns). In sign-off's ``sta.tsv``, 211 ``rst_n`` recovery endpoints of release 1.3 have under 1 ns
of slack and none of release 1.2's; ``write_chain[225]`` itself had +3.128 ns in release 1.2.
