Timing
======

Sign-off extracts the routed layout afresh and times each mode at each corner with propagated
clocks, the locked uncertainty (3% of the period for setup, 50 ps for hold) and 5% OCV. The slow
corner takes the extraction's capacitance times 1.12 and the fast corner times 0.88. Release 1.1
adds the constraints' transition limits (data 1.0 ns, clocks 0.5 ns) and the goal of 0.10 ns of
setup at the slow corner. Release 1.0's figures and paths are in the run records Release 1.1
and Worst setup paths.

Base revision
-------------

Run ``full`` of the release 1.1 sign-off (record Release 1.1), layout of commit 2c15e99.

.. list-table:: Worst path of each mode and corner
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - setup, func, slow
     - +0.333
     - ``u_front.u_line_buffer.load`` to ``read_chain[103]``
   * - setup, func, typical
     - +1.285
     - ``link_ready`` to ``u_buffer.u_reader.link_data[2]``
   * - setup, func, fast
     - +1.738
     - ``link_ready`` to ``u_buffer.u_reader.landed[1]``
   * - hold, func, slow
     - +0.339
     - ``u_packer.stream_word[0]`` to ``g_bank[3]`` macro ``A_DIN[0]``
   * - hold, func, typical
     - +0.233
     - ``odd_pair[56]`` to ``u_wavelet.u_transform.high_delay[37]`` scan input
   * - hold, func, fast
     - +0.128
     - ``high_delay[37]`` to ``u_front.u_haar.low_luma[11]`` scan input
   * - recovery, shift, slow
     - +0.905
     - ``rst_n`` to ``read_chain[181]`` reset
   * - hold, shift, fast
     - +0.128
     - as in the functional mode

The worst setup path is the line buffer's ``load`` select, which one register drives through 16
buffers and inverters to the load multiplexers of the 384 read-chain registers (run record
Worst setup paths, with its report lines). The packer's paths to the rate buffer's pin-face
chain, release 1.0's worst at +0.035 ns, keep +0.415 ns. The link clock's own worst path is
``link_ready`` to ``u_buffer.u_reader.link_data[2]``, +0.493 ns at the slow corner, above the
0.3 ns that the plan keeps for the change order.

Per clock at the slow corner in the functional mode: setup ``clk`` +0.333 ns and ``link_clk``
+0.493 ns, recovery +1.408 ns; hold at the fast corner ``clk`` +0.128 ns and ``link_clk``
+0.144 ns. TNS is 0 everywhere. The slowest data edge is 0.993 ns at
``u_front.u_line_buffer.write_chain[82]`` D, against the 1.0 ns limit, and no clock pin passes
0.5 ns (sign-off ``electrical``).

The worst hold paths are scan inputs. The flow's routed repair aims 0.11 ns above zero on an
extraction that takes the technology LEF's via resistance, and sign-off reads 0.128 ns.

Clock figures at the slow corner: latency 2.14 ns (mean of ``clk``), skew over all registers and
macros 0.57 ns, port skew 0.20 ns (``clk``) and 0.27 ns (``link_clk``) against 0.5 ns, clock slew
at registers 59 ps (typical). The SRAM clock leads lie between 0.13 and 0.31 ns (flow's final
report, ``8_final_macros.rpt``), inside the 0 to 0.5 ns window.

Idle-word revision
------------------

Run ``eco-full`` of the release 1.1 sign-off, the ECO layout on the base above.

.. list-table:: Worst path of each mode and corner
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - setup, func, slow
     - +0.333
     - as in the base
   * - setup, func, typical
     - +1.217
     - ``link_ready`` to ``u_buffer.u_reader.link_data[2]``
   * - setup, func, fast
     - +1.700
     - ``link_ready`` to ``u_buffer.u_reader.occupancy[2]``
   * - hold, func, slow
     - +0.339
     - as in the base
   * - hold, func, typical
     - +0.233
     - as in the base
   * - hold, func, fast
     - +0.128
     - as in the base
   * - recovery, shift, slow
     - +0.905
     - as in the base
   * - hold, shift, fast
     - +0.128
     - as in the base

``link_ready`` keeps 0.390 ns at the slow corner to ``u_buffer.u_reader.link_data[2]`` in
sign-off's timing, against 0.493 ns in the base: the change costs 0.103 ns of the 0.3 ns that the
plan kept for it. The flow's own reports, on its extraction with the capacitance scaled as at
sign-off, read 0.606 ns before the change and 0.502 ns after it (``8_link_ready_start.rpt`` and
``8_link_ready_final.rpt``).
