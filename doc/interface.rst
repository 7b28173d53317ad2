Lyddite-ENC interface
=====================

``lyddite_enc`` has a video port and status outputs on the core clock, a link port on its own
clock, and scan ports. The bit format of the link words and every rule behind the figures below
are in the specification. This note lists what is seen at the ports and how simultaneous events
are resolved.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 140 MHz (150 MHz in the 150 MHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low, at least 16 cycles of each clock
   * - ``vid_de``
     - in
     - 1
     - ``clk``
     - west
     - data enable. With ``vid_vs`` low a pixel pair, with ``vid_vs`` high a packet word
   * - ``vid_hs``
     - in
     - 1
     - ``clk``
     - west
     - horizontal sync, not used
   * - ``vid_vs``
     - in
     - 1
     - ``clk``
     - west
     - vertical sync, high in vertical blanking
   * - ``vid_data``
     - in
     - 60
     - ``clk``
     - west
     - pixel 0 in bits 29:0, pixel 1 in bits 59:30, each {R, G, B} of 10 bits
   * - ``status_frame_active``
     - out
     - 1
     - ``clk``
     - east
     - high while a frame is being received
   * - ``status_overflow``
     - out
     - 1
     - ``clk``
     - east
     - high from the first buffer word dropped for a full buffer to the next frame start
   * - ``status_cfg_error``
     - out
     - 1
     - ``clk``
     - east
     - high after a rejected packet, low after an accepted one
   * - ``link_clk``
     - in
     - 1
     -
     - east
     - link clock, 125 MHz, asynchronous to ``clk``
   * - ``link_rst_n``
     - in
     - 1
     - async
     - east
     - link reset, active low, at least 16 cycles of each clock
   * - ``link_data``
     - out
     - 32
     - ``link_clk``
     - east
     - link word, from a flop
   * - ``link_valid``
     - out
     - 1
     - ``link_clk``
     - east
     - ``link_data`` holds a word, from a flop
   * - ``link_ready``
     - in
     - 1
     - ``link_clk``
     - east
     - the link layer takes the word in this cycle
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - test mode, takes both resets from the pins
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - chain inputs, chains 0 to 6 on ``clk`` and 7 on ``link_clk``
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - chain outputs

Timing at the ports
-------------------

Budgets count from the mean clock arrival at the registers, at the slow corner, in functional
mode. Every input is driven by sg13g2_buf_2 and every output drives 15 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``vid_*``
     - ``clk``, 7.142 ns (6.666 ns in the 150 MHz grade)
     - 3.2 ns
     -
   * - ``status_*``
     - ``clk``, 7.142 ns (6.666 ns in the 150 MHz grade)
     -
     - 3.6 ns
   * - ``link_ready``
     - ``link_clk``, 8.0 ns
     - 5.2 ns
     -
   * - ``link_data``, ``link_valid``
     - ``link_clk``, 8.0 ns
     -
     - 5.2 ns
   * - ``scan_*`` in shift mode
     - both, 40 ns
     - 10 ns
     - 10 ns
   * - ``rst_n``, ``link_rst_n``
     - none
     - asynchronous, bounded to 7.0 ns
     -

``vid_*`` inputs go straight into flops. ``link_data`` and ``link_valid`` leave straight from flops,
and ``link_ready`` reaches only the output register's enable and the prefetch FIFO's pop.

Configuration fields
--------------------

The block has no register bus. Its settings arrive as packets on the video port in vertical
blanking, and they act as the registers below. The packet layout is in the specification.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Reset
     - Legal values
   * - line width
     - 12
     - 2880
     - a multiple of the slice width W from W to 2880
   * - slice width
     - 10
     - 960
     - a multiple of 32 from 32 to 960
   * - bits per slice
     - 16
     - 15360
     - 2 x slice width to 16 x slice width
   * - weight k (k = 0 to 7)
     - 3
     - 0, 1, 3, 5, 2, 3, 5, 7 for k = 0 to 7
     - 0 to 7, added to the level of subband k

A packet that breaks any rule is rejected as a whole. The active configuration changes only at
a frame start, and the link carries it in the frame header.

Simultaneous events
-------------------

.. list-table::
   :header-rows: 1

   * - Events
     - Outcome
   * - several packets in one blanking period
     - each is judged on its own, in arrival order. The last accepted one is used at the next frame
       start, and ``status_cfg_error`` shows the verdict on the last one
   * - packet word left unpaired when ``vid_vs`` falls
     - rejected as a packet, ``status_cfg_error`` rises
   * - ``vid_de`` high while ``vid_vs`` is high
     - always a packet word, never video
   * - frame start while earlier words are still in the rate buffer
     - the header follows them in order
   * - buffer word while the buffer is full
     - the word is dropped, ``status_overflow`` rises, the rest of the frame is dropped
   * - frame start while ``status_overflow`` is high
     - ``status_overflow`` falls three cycles after the first pixel pair of the next frame is on
       the port, and the header is written, if there is room
   * - buffer empty
     - ``link_valid`` low. ``link_ready`` has no effect
   * - ``link_ready`` low with ``link_valid`` high
     - the same word is held
   * - ``rst_n`` during a transfer on the link
     - the word on the link is withdrawn (``link_valid`` falls) and the buffer is emptied
   * - ``link_rst_n`` during a frame
     - the buffer is emptied and the core side drops the rest of the frame. ``status_overflow``
       does not rise. A frame that starts within 40 ns after ``link_rst_n`` rises (three
       ``link_clk`` and two ``clk`` cycles) may be dropped whole. Every later frame is sent whole,
       with the configuration and frame number running on
   * - both resets, in any order and overlap
     - as ``rst_n`` on the core side and ``link_rst_n`` on the link side
   * - video or ``link_ready`` while its side is in reset
     - ignored
   * - first cycle after a reset ends
     - ``link_valid`` is low and stays low until data arrives. After ``rst_n`` rises, the video
       port ignores its inputs on the first two rising edges of ``clk`` and takes them from the
       third. Video is ignored until ``vid_vs`` has been high once

Link-layer contract
-------------------

The link layer must raise ``link_ready`` in at least 26 cycles of every window of 64 consecutive
``link_clk`` cycles. With the video timing of the target panel (2074 core cycles a line, 1125
lines a frame at 60 Hz) the rate buffer then never overflows at any legal configuration, for
busy and for black content. The derivation is in the specification, under Link contract. The
150 MHz grade needs 27 cycles of every 64, with its panel timing of 2222 core cycles a line
(specification, Link contract of the 150 MHz grade). A word offered on the link is withdrawn only
by a reset.

Idle-word revision
------------------

The idle-word revision has the same ports and timing. Only what is seen on the link port
changes, as listed below. Every other row above holds for both revisions. The specification
gives the rule and the reset timing under Idle-word revision.

.. list-table::
   :header-rows: 1

   * - Events
     - Outcome in the idle-word revision
   * - buffer empty while the link side runs
     - ``link_valid`` high with the idle word 0x00000000 on ``link_data``
   * - ``link_ready`` low with the idle word presented
     - the idle word is held, also when a link word arrives behind it
   * - ``link_ready`` high with the idle word presented
     - the idle word is taken, and the next waiting link word, or another idle word, follows
   * - idle word on the link
     - the receiver drops it by its code, at any place in the stream
   * - first cycle after ``link_rst_n`` ends
     - ``link_valid`` is low. It rises with the idle word on the third ``link_clk`` edge after
       ``link_rst_n`` rises
   * - first cycles after ``rst_n`` ends
     - ``link_valid`` is low. It rises with the idle word within 8 ``link_clk`` cycles after
       ``rst_n`` rises
   * - ``rst_n`` while an idle word is presented
     - the idle word is withdrawn (``link_valid`` falls) as a link word would be

Note that ``link_valid`` is high in every cycle outside a reset, so the link layer must not take
it alone as a sign of data.
