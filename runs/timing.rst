Timing
======

Sign-off extracts the routed layout afresh and times each mode at each corner with propagated
clocks, the locked uncertainty (3% of the period for setup, 50 ps for hold) and 5% OCV. The slow
corner takes the extraction's capacitance times 1.12 and the fast corner times 0.88. The
constraints hold transition limits of 1.0 ns for data and 0.5 ns for clocks, and the sign-off
configurations a goal of 0.10 ns of setup at the slow corner. Release 1.1's figures and paths are
in the run records Release 1.1 and Release 1.2.

Release 1.9
-----------

Run ``full_150`` of the release 1.9 sign-off at seed 4 (record Release 1.9), and the grade's runs
``seed2_150`` and ``seed3_150`` of ``make GRADE=150 spread``. The base and its revision are release
1.7's layouts, with the figures below. In the 150 MHz grade every check has positive slack in both
modes at every corner. At seed 4 its functional setup is +0.326 ns on the same line-buffer read as
in release 1.8 (``g_macro[0]``'s ``A_DOUT[44]`` to ``read_chain[44]``), and the flow's final reading
is +0.334 ns on ``clk`` and +0.413 ns on ``link_clk``. The shift mode's worst is the packer's clock
gate enable behind the reset tree (+2.436 ns), and the recovery to the registers keeps +2.933 ns.
Hold at the fast corner is +0.125 ns on ``vid_data[30]`` to its input register. The worst data
edge is 0.933 ns at ``stream_word[100]/D`` and the worst clock edge 0.288 ns in the flow's reading.
Register skew is 0.351 ns at a mean insertion of 2.148 ns, and port skew 0.10 ns. The seeds side
by side are in ``runs/spread_1_9.rst``.

Release 1.8
-----------

Run ``full_150`` of the release 1.8 sign-off at seed 4 (record Release 1.8), and the grade's runs
``seed2_150`` and ``seed3_150`` of ``make GRADE=150 spread``. The base and its revision are release
1.7's, rebuilt to the same layout, with the figures below. In the 150 MHz grade every check has
positive slack in both modes at every corner. At seed 4 its functional setup is +0.333 ns on a
line-buffer read (``g_macro[0]``'s ``A_DOUT[44]`` to ``read_chain[44]``), and the flow's final
reading is +0.336 ns on ``clk`` and +0.413 ns on ``link_clk``. The rate buffer's write pointer to its
Gray copy, release 1.7's worst path, keeps +1.511 ns (record 150 MHz grade), and the bounded
crossings keep +5.136 ns of their 6.666 ns. The shift mode's worst is the packer's clock gate enable
behind the reset tree (+2.436 ns), and the recovery to the registers keeps +2.933 ns. Hold at the
fast corner is +0.126 ns on ``vid_data[30]`` to its input register. The worst data edge is 0.933 ns
at ``stream_word[100]/D``. Register skew is 0.361 ns at a mean insertion of 2.154 ns, and port skew
0.11 ns. The worst path of each family at 140 and 150 MHz is in ``runs/timing_1_8_paths.rst``, the
seeds side by side in ``runs/spread_1_8.rst``.

Release 1.7
-----------

Runs ``full`` and ``eco-full`` of the release 1.7 sign-off at seed 4 (record Release 1.7), and the
base runs ``seed1`` to ``seed3`` of ``make spread``. Every check has positive slack in both modes at
every corner in both revisions. The worst path of each check is in ``runs/timing_1_7_paths.rst``,
and the slack of each mode and corner beside release 1.6's in ``runs/release_1_7_tables.rst``. At
seed 4 the functional setup of both revisions is +0.424 ns on the rate buffer's write pointer to
its Gray copy, and the flow's final reading is +0.380 ns on ``clk`` and +0.550 ns on ``link_clk``
(the revision's +0.410 ns). The revision's ``link_ready`` paths keep +0.426 ns at sign-off's slow
corner, with the update's loads behind a spare buffer 21 um from the first gate. The shift mode's
worst is the packer's clock gate enable behind the reset tree (+2.700 ns, ``rst_n`` to
``u_packer.u_s1_gate``), and the recovery to the registers keeps +3.003 ns. Hold at the fast corner
is +0.131 ns on the link reader's ``read_pointer[9]`` to a rate-buffer SRAM's address. The worst
data edge is 0.926 ns at ``write_chain[323]/D``. Register skew is 0.358 ns at a mean insertion of
2.025 ns (project's report), sign-off's skew figure 0.351 ns, and port skew 0.14 ns.

Release 1.6
-----------

Runs ``full`` and ``eco-full`` of the release 1.6 sign-off at seed 1 (record Release 1.6), and the
base runs ``seed2`` and ``seed3`` of ``make spread``. Every check has positive slack in both modes at
every corner in both revisions. The worst path of each check of both revisions is in
``runs/timing_1_6_paths.rst``, and the slack of each mode and corner beside release 1.5's base and
release 1.4's revision in ``runs/release_1_6_tables.rst``. At seed 1 the base's functional setup is
+0.434 ns on ``link_ready`` to ``link_data[20]``, and the flow's final reading is +0.441 ns on
``clk`` and +0.416 ns on ``link_clk``. The revision's functional setup is +0.161 ns on
``link_ready`` to ``link_data[13]``, whose path carries the wire to a spare buffer 150 um away
(record Release 1.6). The shift mode's worst is the packer's clock gate enable behind the reset
tree (+2.403 ns, ``rst_n`` to ``u_packer.u_s2_gate``), and the recovery to the registers keeps
+3.034 ns. Hold at the fast corner is +0.141 ns on the link reader's ``read_pointer[6]`` to a
rate-buffer SRAM's address. The worst data edge is 0.917 ns at ``read_chain[233]/SCD``. Register
skew is 0.497 ns at a mean insertion of 2.041 ns (project's report), sign-off's skew figure
0.480 ns, and port skew 0.14 ns.

Release 1.5
-----------

Run ``full`` of the release 1.5 sign-off at seed 1 (record Release 1.5), and runs ``seed2`` and
``seed3`` of ``make spread``. Every check has positive slack in both modes at every corner. The
worst path of each check of the base is in ``runs/timing_1_5_paths.rst``, and the slack of each
mode and corner beside release 1.4's in ``runs/release_1_5_tables.rst``. At seed 1 the functional
mode's worst setup is +0.535 ns on ``link_ready`` to ``link_data[8]``, and the flow's final
reading per clock is +0.441 ns on ``clk`` and +0.507 ns on ``link_clk``. The shift mode's worst
is now a clock gate's enable behind the reset tree (+2.866 ns, ``rst_n`` to
``u_packer.u_s2_gate``), and the recovery to the registers keeps +2.822 ns (release 1.4:
+0.383 ns). Hold at the fast corner is +0.142 ns on ``u_front.u_line_buffer.address[3]`` to a
line-buffer SRAM's address. The worst data edge is 0.913 ns at ``write_chain[332]/D``. Register
skew is 0.441 ns at a mean insertion of 2.050 ns (project's report), and sign-off's skew figure
0.439 ns. The revision has no run at seed 1.

Release 1.4
-----------

Runs ``full`` and ``eco-full`` of the release 1.4 sign-off (record Release 1.4). Every check has
positive slack in both modes at every corner, so WNS and TNS are 0. The worst path of each check
of both revisions is in ``runs/timing_1_4_paths.rst`` and the slack of each mode and corner beside
release 1.3's in ``runs/release_1_4_tables.rst``. Per clock at the slow corner, on sign-off's
parasitics read by OpenROAD (``make worst_paths``): ``clk`` +0.494 ns in both revisions
(line-buffer macro 3 read to ``read_chain[249]``), ``link_clk`` +0.490 ns in the base and
+0.380 ns in the revision, both on ``link_ready`` to ``link_data[5]``. The shift mode's worst is
the recovery from ``rst_n`` to ``write_chain[231]``, +0.383 ns against its 7.0 ns bound (the
reset trunk, record Release 1.4). Hold at the fast corner is +0.122 ns in both, on
``u_front.u_haar.high_luma[12]`` to ``u_wavelet.u_transform.high_delay[37]``. The worst data edge
is 0.9313 ns at ``write_chain[330]/D`` and the worst load 53.51 fF at a line-buffer SRAM's data
output, in both. Clock skew over the registers is 0.478 ns at a mean insertion of 1.974 ns
(sign-off's figure 0.460 ns), port skew 0.13 ns, and the SRAM leads lie between 0.030 and
0.307 ns.

Release 1.3
-----------

Runs ``full`` and ``eco-full`` of the release 1.3 sign-off (record Release 1.3), layouts of commit
e475c90. Every check has positive slack in both modes at every corner, so WNS and TNS are 0. The
worst path of each check of both revisions is in ``runs/timing_1_3_paths.rst`` and the slack of
each mode and corner beside release 1.2's in ``runs/release_1_3_tables.rst`` (both written by
``flow/release_table.py``). Per clock at the slow corner, on sign-off's parasitics read by
OpenROAD (``make worst_paths``): ``clk`` +0.450 ns in both revisions (reset synchronizer to the
line buffer; packer stage 3 to its pin-face chain +0.473 ns), ``link_clk`` +0.444 ns in the base
and +0.280 ns in the revision, both on ``link_ready`` to the reader's output registers. Hold at
the fast corner is +0.134 ns in both. The worst data edge is 0.9288 ns at ``rebuffer1808/A`` and
the worst load 56.11 fF at a line-buffer SRAM's data output, in both.

The sections below are release 1.2's.

Base revision
-------------

Run ``full`` of the release 1.2 sign-off (record Release 1.2), layout of commit bfc36b3.

.. list-table:: Worst path of each mode and corner
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - setup, func, slow
     - +0.428
     - ``link_ready`` to ``u_buffer.u_reader.link_data[1]``
   * - setup, func, typical
     - +1.243
     - ``link_ready`` to ``u_buffer.u_reader.link_data[1]``
   * - setup, func, fast
     - +1.703
     - ``link_ready`` to ``u_buffer.u_reader.link_data[1]``
   * - hold, func, slow
     - +0.320
     - ``write_chain[109]`` to ``g_macro[1]`` macro ``A_DIN[45]``
   * - hold, func, typical
     - +0.242
     - ``u_front.u_line_buffer.address[0]`` to ``g_macro[0]`` macro ``A_ADDR[0]``
   * - hold, func, fast
     - +0.137
     - ``u_packer.stream_word[112]`` to ``g_bank[0]`` macro ``A_DIN[19]``
   * - recovery, shift, slow
     - +1.352
     - ``rst_n`` to ``read_chain[181]`` reset
   * - hold, shift, fast
     - +0.137
     - as in the functional mode

The worst path of the design is now the link clock's own, ``link_ready`` to the link reader's
output register, +0.428 ns at the slow corner (release 1.1: +0.493 ns). The worst ``clk`` path is
a line-buffer SRAM read, ``g_macro[1]`` ``A_DOUT[6]`` to ``read_chain[70]`` through four stages,
+0.526 ns. The line buffer's ``load`` select, release 1.1's worst at +0.333 ns, now keeps
+0.727 ns to ``read_chain[61]``. The median of the worst 50 ``clk`` paths is +0.736 ns
(``make worst_paths`` on sign-off's slow SPEF).

Per clock at the slow corner in the functional mode: setup ``clk`` +0.526 ns and ``link_clk``
+0.428 ns, recovery +1.858 ns; hold at the fast corner ``clk`` +0.137 ns and ``link_clk``
+0.150 ns. TNS is 0 everywhere. The slowest data edge is 0.992 ns at ``rebuffer1855/A``, against
the 1.0 ns limit, and no clock pin passes 0.5 ns (sign-off ``electrical``).

Clock figures at the slow corner: latency 2.11 ns (mean of ``clk``), skew over all registers and
macros 0.52 ns, port skew 0.37 ns against 0.5 ns, clock slew at registers 100 ps (typical; the
leaves aim at 140 ps at the slow corner). The SRAM clock leads lie between 0.13 and 0.34 ns
(flow's final report, ``8_final_macros.rpt``), inside the 0 to 0.5 ns window.

Idle-word revision
------------------

Run ``eco-full`` of the release 1.2 sign-off, the ECO layout on the base above.

.. list-table:: Worst path of each mode and corner
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - setup, func, slow
     - +0.307
     - ``link_ready`` to ``u_buffer.u_reader.link_data[22]``
   * - setup, func, typical
     - +1.153
     - ``link_ready`` to ``u_buffer.u_reader.link_data[22]``
   * - setup, func, fast
     - +1.631
     - ``link_ready`` to ``u_buffer.u_reader.link_data[22]``
   * - hold, func, slow
     - +0.320
     - as in the base
   * - hold, func, typical
     - +0.242
     - as in the base
   * - hold, func, fast
     - +0.137
     - as in the base
   * - recovery, shift, slow
     - +1.352
     - as in the base
   * - hold, shift, fast
     - +0.137
     - as in the base

``link_ready`` keeps 0.307 ns at the slow corner to ``u_buffer.u_reader.link_data[22]`` in
sign-off's timing, against 0.428 ns in the base: the change costs 0.121 ns of the 0.3 ns that the
plan kept for it (release 1.1: 0.103 ns). The flow's own reports, on its extraction with the
capacitance scaled as at sign-off, read 0.456 ns before the change and 0.337 ns after it
(``8_link_ready_start.rpt`` and ``8_link_ready_final.rpt``). The ``clk`` paths are the base's
(+0.526 ns).
