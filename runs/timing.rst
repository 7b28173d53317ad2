Timing
======

Sign-off extracts the routed layout afresh and times each mode at each corner with propagated
clocks, the locked uncertainty (3% of the period for setup, 50 ps for hold) and 5% OCV. The slow
corner takes the extraction's capacitance times 1.12 and the fast corner times 0.88.

Base revision
-------------

Run ``signoff_spaced``, layout of commit 49e46d0.

.. list-table:: Worst path of each mode and corner
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - setup, func, slow
     - +0.035
     - ``u_packer.s3_shift[4]`` to ``u_packer.stream_word[3]``
   * - setup, func, typical
     - +1.184
     - ``link_ready`` to ``u_buffer.u_reader.link_data[2]``
   * - setup, func, fast
     - +1.675
     - ``link_ready`` to ``u_buffer.u_reader.link_data[2]``
   * - hold, func, slow
     - +0.209
     - ``u_packer.stream_word[97]`` to ``g_bank[0]`` macro ``A_DIN[4]``
   * - hold, func, typical
     - +0.176
     - ``u_front.u_line_buffer.address[1]`` to ``g_macro[0]`` macro ``A_ADDR[1]``
   * - hold, func, fast
     - +0.080
     - ``read_chain[231]`` to ``read_chain[238]`` scan input
   * - setup, shift, slow
     - +1.257
     - ``rst_n`` to the line-buffer read gate's enable
   * - hold, shift, fast
     - +0.080
     - ``read_chain[231]`` to ``read_chain[238]`` scan input

The worst setup path ends at a rate-buffer chain register at the pin face of bank 3. Its last
net is 393 fF on a ``sg13g2_buf_2``, and the register sees a 1.67 ns edge:

.. code-block:: text

     1   64.4350    0.9878    0.8778    6.5444 ^ _26448_/Y (sg13g2_o21ai_1)
     1  393.1087    1.1945    0.9239    7.4683 ^ rebuffer4592/X (sg13g2_buf_2)
                    1.6710    0.6397    8.1080 ^ u_packer.stream_word[3]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                             -0.6446    8.1434   library setup time
                                        0.0354   slack (MET)

``link_ready``, which arrives 5.2 ns into the 8 ns link cycle, keeps 0.400 ns at the slow corner
to ``u_buffer.u_reader.link_data[2]``, above the 0.3 ns that the plan keeps for the change order.

The worst hold path at the fast corner is a scan input inside the line buffer's read chain.
The macros' data inputs have 0.21 ns at the slow corner, where their hold times are longest. The
flow's routed repair aims 0.05 ns above zero on its own extraction, and sign-off reads 0.080 ns.

Clock figures at the slow corner: latency 1.75 ns (mean of ``clk``), skew over all registers and
macros 0.88 ns, port skew 0.29 ns against 0.5 ns, clock slew at registers 68 ps (typical).

Idle-word revision
------------------

Run ``eco-full``, the ECO layout of commit 6e6ae5d on the base above.

.. list-table:: Worst path of each mode and corner
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - setup, func, slow
     - +0.035
     - ``u_packer.s3_shift[4]`` to ``u_packer.stream_word[3]``, as in the base
   * - setup, func, typical
     - +1.177
     - ``link_ready`` to ``u_buffer.u_reader.link_data[7]``
   * - setup, func, fast
     - +1.655
     - ``link_ready`` to ``u_buffer.u_reader.landed[2]``
   * - hold, func, slow
     - +0.209
     - ``u_packer.stream_word[97]`` to ``g_bank[0]`` macro ``A_DIN[4]``
   * - hold, func, typical
     - +0.176
     - ``u_front.u_line_buffer.address[1]`` to ``g_macro[0]`` macro ``A_ADDR[1]``
   * - hold, func, fast
     - +0.080
     - ``read_chain[231]`` to ``read_chain[238]`` scan input
   * - setup, shift, slow
     - +1.257
     - ``rst_n`` to the line-buffer read gate's enable
   * - hold, shift, fast
     - +0.080
     - ``read_chain[231]`` to ``read_chain[238]`` scan input

``link_ready`` keeps 0.388 ns at the slow corner to the link reader in sign-off's timing, against
0.400 ns in the base, so the change costs 0.012 ns of the 0.3 ns that the plan kept for it. Before
its repair the ECO had left 0.066 ns on the flow's own extraction (record ``eco_layout``).
