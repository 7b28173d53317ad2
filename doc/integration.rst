Integration notes
=================

``lyddite_enc`` is delivered as a hardened block with its GDS, LEF, Liberty views for the slow,
typical and fast corners, the final netlist, SPEF and the SDC of both modes. It is placed once on
the chip and needs two clocks, two resets and one supply pair.

Clocks and resets
-----------------

* ``clk`` runs at 140 MHz and carries the video. ``link_clk`` runs at 125 MHz and comes from the
  link layer. The two are asynchronous, and the block makes no assumption about their phase.
* Both clocks must run while either reset is asserted, and each reset must stay asserted for at
  least 16 cycles of each clock (128 ns at the nominal clocks). Shorter resets leave the rate
  buffer's pointers in an undefined state.
* A core reset alone withdraws the word on the link and leaves the link side reading an empty
  buffer. A link reset alone makes the core side drop the rest of the current frame.

Link-layer contract
-------------------

The link layer owns ``link_ready``. It must raise it in at least 26 cycles of every window of 64
consecutive ``link_clk`` cycles, which is 40.6% of the link against the 40.2% that the densest
configuration needs on average. The contract assumes the video timing of the 2880x1080 panel at
60 Hz with 2074 core cycles a line and 1125 lines a frame. Shorter blanking raises the share the
link must give.

* A word is offered with ``link_valid`` high and stays on ``link_data`` until the cycle in which
  ``link_ready`` is high. Only a reset withdraws it.
* ``link_ready`` may be derived late in the cycle (the block budgets 5.2 ns of the 8 ns period
  outside), but it must be a clean function of the link layer's own flops.
* Every payload word has bit 31 set. The frame header's first word, 0x4C594431, is the only word
  with bit 31 clear, so a receiver that lost words finds the next frame by it.
* If the contract is broken and the buffer fills, the rest of that frame is dropped and
  ``status_overflow`` stays high until the next frame starts whole.

A later revision of the block will send the idle word 0x00000000 with ``link_valid`` high when the
buffer is empty. That revision is delivered separately, and the link layer must then drop idle
words.

Video source
------------

* Two pixels a cycle on ``clk``, lines delimited by ``vid_de``, at least 64 cycles between lines
  and 512 cycles of vertical blanking, an even number of lines a frame. ``vid_hs`` is not used.
* ``vid_vs`` must rise at least 320 cycles before the first line of the next frame.
* Configuration packets ride in vertical blanking and must end at least 32 cycles before
  ``vid_vs`` falls. ``status_cfg_error`` reports a rejected packet.

Physical
--------

* Signal pins: video, ``clk`` and ``rst_n`` on the west edge, the link port, ``link_clk``,
  ``link_rst_n`` and the status outputs on the east edge, scan on the south edge. The pin order is
  written by the floorplan script and listed in the hand-off LEF.
* Signals use Metal1 to Metal5. The block's supply pins are its TopMetal1 straps, vertical and
  75.6 um apart for each rail. TopMetal2 belongs to the chip, which feeds the block where its
  TopMetal2 straps cross ours. The static drop figure of the block assumes horizontal TopMetal2
  straps at most 150 um apart for each rail, with a via stack at every crossing, and counts only
  the block's own share of the drop.
* Scan has eight chains, seven on ``clk`` and one on ``link_clk``, shifted at 25 MHz with
  ``scan_en`` and ``scan_mode`` high.
