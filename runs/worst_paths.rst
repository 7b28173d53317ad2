Worst setup paths, release 1.0 and 1.1
======================================

The worst 50 setup paths of each clock, one per endpoint, at the slow corner in the functional
mode, on sign-off's extraction of each base layout (``make worst_paths`` with ``PATHS_SPEF`` set to
the sign-off run's ``parasitics/slow_1p08V_125C.spef``). ``flow/worst_paths.tcl`` reads the routed
DEF, that SPEF and the slow Liberty alone, and ``flow/worst_paths.py`` groups the paths by the
regions of their start and end and wrote both tables below. The slack of each path equals
sign-off's for the same endpoint to the picosecond (worst ``clk`` paths +0.035 and +0.333 ns,
``link_ready`` +0.3995 and +0.4927 ns). The layout tool's own timer read ``link_ready`` up to
0.13 ns off, so OpenROAD's timer reads these paths (``tools/README.rst``).

Release 1.0
-----------

Layout of commit 332a103, rebuilt with ``make gds`` (its figures equal release 1.0's to the last
digit: setup +0.035365 ns, hold +0.080062 ns, power 63.971 mW), and its sign-off timing run
``--only size,layout,timing``.

.. list-table::
   :header-rows: 1

   * - Clock
     - From
     - To
     - Paths
     - Worst (ns)
     - Median (ns)
     - Largest load
     - Slowest edge
     - Wire delay
   * - clk
     - packer stage 3
     - packer pin-face chain
     - 28
     - +0.035
     - +0.401
     - 393 fF on rebuffer4592/X (sg13g2_buf_2)
     - 1.67 ns at u_packer.stream_word[3]$_DFF_PP0_/D
     - 0.74 of 6.27 ns
   * - clk
     - rate loop
     - rate loop
     - 15
     - +0.344
     - +0.473
     - 56 fF on rebuffer8920/Y (sg13g2_inv_1)
     - 0.52 ns at _34329_/A
     - 0.04 of 6.18 ns
   * - clk
     - line buffer read chain
     - vertical Haar
     - 2
     - +0.351
     - +0.428
     - 147 fF on u_front.u_line_buffer.read_chain[26]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
     - 0.93 ns at _44561_/A
     - 0.09 of 5.49 ns
   * - clk
     - packer stage 3
     - packer
     - 3
     - +0.373
     - +0.511
     - 250 fF on _27447_/Y (sg13g2_a21oi_2)
     - 1.62 ns at _28283_/A1
     - 0.12 of 6.07 ns
   * - link_clk
     - link_ready port
     - link reader
     - 41
     - +0.400
     - +0.579
     - 61 fF on rebuffer2607/Y (sg13g2_inv_4)
     - 0.20 ns at remap9800/A
     - 0.02 of 1.39 ns
   * - clk
     - rate buffer pointers
     - rate buffer pointers
     - 1
     - +0.478
     - +0.478
     - 390 fF on rebuffer9736/X (sg13g2_buf_4)
     - 1.31 ns at _24211_/B
     - 0.69 of 6.12 ns
   * - clk
     - wavelet
     - rate evaluator
     - 1
     - +0.478
     - +0.478
     - 70 fF on u_wavelet.u_former.coefficient[90]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
     - 0.57 ns at _37506_/A
     - 0.03 of 5.93 ns
   * - link_clk
     - rate buffer SRAM
     - link reader
     - 9
     - +0.702
     - +1.019
     - 341 fF on rebuffer8512/X (sg13g2_buf_4)
     - 0.76 ns at _24980_/B2
     - 0.31 of 6.79 ns


Causes, read from the paths' reports:

* Packer stage 3 to the pin-face chain of the rate buffer (28 of the 50, worst +0.035 ns). The
  chain registers stand at the pin faces of the four banks, across the channel from the packer.
  The worst net, ``rebuffer4592`` (``sg13g2_buf_2``) to ``u_packer.stream_word[3]``, is 393 fF on
  2.8 mm of wire: the router took it round the west end of the bank row, since the two columns
  of banks stood 2.4 um apart with no room for a track between them. The register saw a 1.67 ns
  edge. Nothing bounded the edge (no transition limit), and the flow's extraction read that net
  at 1,313 ohm where sign-off reads 3,170, because it took 2 ohm for each via (run record
  Transition limits). The flow therefore judged the path +0.596 ns and did not repair it.
* Packer stage 3 to packer (3, +0.373 ns): a 250 fF net on an ``a21oi_2`` with a 1.62 ns edge,
  the same want of a transition limit.
* Line-buffer read chain to the vertical Haar filter (2, +0.351 ns): 147 fF on a chain
  register's own output, 0.93 ns edge; the same.
* Rate loop (15, +0.344 ns) and wavelet to rate evaluator (1, +0.478 ns): logic depth, with short
  wires (0.04 of 6.18 ns), no long net.
* Rate-buffer Gray pointers (1, +0.478 ns): 390 fF on a ``buf_4`` across the channel, 1.31 ns edge.
* ``link_ready`` to the link reader (41 of link_clk's 50, +0.3995 ns, which the table rounds to
  +0.400 and sign-off's figures to +0.399): the port's budget (input
  delay 5.2 ns of the 8 ns cycle) and 12 stages of the reader; 0.02 ns of wire.
* Rate-buffer SRAM to the link reader (9, +0.702 ns): 341 fF on a ``buf_4``.

Fixes in release 1.1, each at its cause:

* The constraints bound every data edge at 1.0 ns and every clock edge at 0.5 ns at the slow
  corner (specification, Transition limits), and the flow's repairs aim 12% below both, with the
  scan-held and tie nets repaired too.
* The flow's extraction takes the technology LEF's via resistance, and its final report reads
  the capacitance scaled as sign-off scales it, so that a path that sign-off would judge thin is
  repaired.
* The two columns of rate-buffer banks stand 20 um apart, a corridor with a hard placement
  blockage, so that nets between the packer and the east banks' pin faces go straight across.
  The pins of release 1.0 are kept (``flow/pin_places.csv``).
* The routed repair keeps 0.12 ns of setup margin and 0.11 ns of hold margin on that
  extraction.

The RTL is unchanged: no report shows a path that the logic itself makes too long.

Release 1.1
-----------

Base layout of the release 1.1 sign-off run ``full`` (commit 2c15e99, run record Release 1.1),
timed on that run's parasitics (setup +0.333 ns, hold +0.128 ns).

.. list-table::
   :header-rows: 1

   * - Clock
     - From
     - To
     - Paths
     - Worst (ns)
     - Median (ns)
     - Largest load
     - Slowest edge
     - Wire delay
   * - clk
     - line buffer
     - line buffer read chain
     - 2
     - +0.333
     - +0.477
     - 291 fF on rebuffer5824/X (sg13g2_buf_4)
     - 0.61 ns at rebuffer9083/A
     - 0.36 of 6.42 ns
   * - clk
     - packer stage 3
     - packer pin-face chain
     - 5
     - +0.415
     - +0.570
     - 260 fF on rebuffer8205/Y (sg13g2_inv_2)
     - 0.91 ns at rebuffer8204/A
     - 0.29 of 5.89 ns
   * - link_clk
     - link_ready port
     - link reader
     - 41
     - +0.493
     - +0.568
     - 66 fF on rebuffer10184/Y (sg13g2_inv_8)
     - 0.19 ns at remap11207/A
     - 0.02 of 1.19 ns
   * - clk
     - rate evaluator
     - rate evaluator
     - 5
     - +0.543
     - +0.585
     - 161 fF on rebuffer11391/X (sg13g2_buf_2)
     - 0.52 ns at _35867_/A1
     - 0.08 of 5.99 ns
   * - clk
     - line buffer SRAM
     - line buffer read chain
     - 38
     - +0.566
     - +0.636
     - 14 fF on rebuffer1687/X (sg13g2_buf_1)
     - 0.10 ns at rebuffer1687/X
     - 0.00 of 5.93 ns
   * - link_clk
     - rate buffer SRAM
     - link reader
     - 9
     - +0.981
     - +1.118
     - 61 fF on _24854_/Y (sg13g2_inv_2)
     - 0.37 ns at _24854_/A
     - 0.02 of 6.52 ns


The packer's paths to the pin-face chain now keep +0.415 ns at worst (five in the 50; release
1.0 had 28, from +0.035 ns). Their largest load is 260 fF on an ``inv_2`` and the slowest edge
0.91 ns. The worst path is now the line buffer's ``load`` select: one register drives the load
multiplexer of the 384 read-chain registers (``read_chain <= load ? read_data : ...``) through
16 buffers and inverters in series, 4.8 ns from its clock pin to the multiplexer, and keeps
+0.333 ns, above the 0.10 ns bar. A register copy of ``load`` per macro would shorten that tree;
the RTL stays frozen, since the bar is met. ``link_ready`` to the reader keeps +0.493 ns.

The worst path of release 1.1, as the timer reports it (end of the report):

.. code-block:: text

     5    0.1580    0.5082    0.4876    7.4263 ^ rebuffer11375/X (sg13g2_buf_2)
                    0.5242    0.0749    7.5012 ^ remap11306/A (sg13g2_inv_1)
     1    0.0888    0.5318    0.6781    8.1793 v remap11306/Y (sg13g2_inv_1)
                    0.5330    0.0221    8.2014 v remap11307/A1 (sg13g2_a22oi_1)
     1    0.0060    0.1676    0.2855    8.4868 ^ remap11307/Y (sg13g2_a22oi_1)
                    0.0550    0.0001    8.5769 v u_front.u_line_buffer.read_chain[103]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                        8.5769   data arrival time
                              7.1420    7.1420   clock clk (rise edge)
                              2.2578    9.3998   clock network delay (propagated)
                             -0.2150    9.1848   clock uncertainty
                              0.0617    9.2464   clock reconvergence pessimism
                             -0.3365    8.9099   library setup time
                                        0.3330   slack (MET)
