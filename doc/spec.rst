Lyddite-ENC specification
=========================

Lyddite-ENC is the video encoder of a display-link serializer. It takes 10-bit RGB video at two
pixels per core clock, compresses every slice of two lines to an exact number of bits with a
reversible color transform, a vertical Haar step, a three-level horizontal 5/3 wavelet and a
bit-plane coder, and hands the result to the link layer as 32-bit words on its own clock. It is
built as one flat block, ``lyddite_enc``, in IHP SG13G2 and closes at 140 MHz at the slow corner
(1.08 V, 125 C), and in a 150 MHz speed grade (Speed grades). It must carry a 2880x1080 panel at
60 Hz.

This document is the reference for the RTL, the reference model (``model/``) and the testbench.
Ports and their timing are listed in the interface notes. Every number that a test depends on is
given here once.

Video input
-----------

Video arrives on ``clk`` with ``vid_de``, ``vid_hs``, ``vid_vs`` and ``vid_data[59:0]``. A cycle
with ``vid_de`` high and ``vid_vs`` low carries two pixels. Pixel 0 (the left one) is in bits
29:0 and pixel 1 in bits 59:30. Within a pixel, red is in bits 29:20, green in 19:10 and blue in
9:0. The input has no ready, so the encoder never stalls it.

* A line is one run of ``vid_de`` high while ``vid_vs`` is low. Every line carries exactly the
  configured line width, so a line of 2880 pixels lasts 1440 cycles.
* Between two lines ``vid_de`` stays low for at least 64 cycles.
* ``vid_vs`` high marks vertical blanking. A frame is the set of lines between two periods of
  ``vid_vs`` high. Its first line has number 0. Lines 2j and 2j+1 form line pair j. A frame must
  have an even number of lines, and a last unpaired line is not coded.
* Vertical blanking lasts at least 512 cycles from the end of the last line of a frame to the
  first line of the next one, and ``vid_vs`` stays high for at least 64 of them.
* ``vid_vs`` rises at least 320 cycles before the first line of the next frame. The frame ends
  257 cycles after the rise, so a first line that starts at most 256 cycles after the rise
  discards the frame's last partial word.
* ``vid_vs`` may be high more than once between two frames. Each period pairs its own packet
  words, and the frame end and the 320 cycles count from the first rise.
* Blanking and frames have no upper bound on their length.
* ``vid_hs`` is not used. Lines are delimited by ``vid_de`` alone.

The frame starts with the first pixel pair of line 0 (frame start). The frame ends 257 cycles
after ``vid_vs`` rises (frame end), which leaves the coding pipeline empty. Both events are
taken two cycles after the port, once the inputs are registered, so ``status_frame_active``
rises two cycles after the first pixel pair of a frame is on the port and falls two cycles after
``vid_vs`` rises. ``status_cfg_error`` also changes two cycles after the word that decides it,
and for a word left unpaired two cycles after the first cycle with ``vid_vs`` low.
Video that arrives after a reset is ignored until ``vid_vs`` has been high once.

Configuration packets
---------------------

While ``vid_vs`` is high, every cycle with ``vid_de`` high carries one packet word. Words pair
up in arrival order within one blanking period, and each pair is one packet. A word left
without a partner when ``vid_vs`` falls is a rejected packet.

.. list-table:: Packet words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 59:48
     - marker, must be 0xC0F
   * - 0
     - 47:36
     - line width in pixels
   * - 0
     - 35:26
     - slice width in pixels
   * - 0
     - 25:10
     - bits per slice
   * - 0
     - 9:0
     - ignored
   * - 1
     - 23:0
     - subband weights, weight of subband k in bits 3k+2:3k
   * - 1
     - 59:24
     - ignored

A packet is accepted only if all of the following hold, with W the slice width:

* the marker is 0xC0F,
* W is a multiple of 32 from 32 to 960,
* the line width is a multiple of W from W to 2880,
* the bits per slice lie from 2W to 16W.

The lower bound is the floor cost of four bits for each of the slice's W/2 steps. The upper
bound is 8 bits per pixel, which is also below the step cap of 124 bits times the steps.

An accepted packet becomes the pending configuration and clears ``status_cfg_error``. A rejected
packet sets ``status_cfg_error`` and leaves the pending configuration as it was. The flag keeps
its value until the next packet is judged. The pending configuration becomes the active one at
the next frame start, so it never changes within a frame. A packet must end at least 32 cycles
before ``vid_vs`` falls.

After reset both configurations hold line width 2880, slice width 960, 15,360 bits per slice
(8 bits per pixel) and the weights 0, 1, 3, 5, 2, 3, 5, 7 for subbands 0 to 7 (0xF5AAC8 in
word 1), and ``status_cfg_error`` is low.

The encoder derives from the active configuration the steps per slice S = W/2, the share
q = floor(bits / S) and the extra bits r = bits mod S. q lies from 4 to 32.

Transform
---------

Color
~~~~~

Each pixel is turned into YCoCg by the reversible lifting form, with ``>>`` an arithmetic shift:

.. code-block:: text

   Co = R - B
   t  = B + (Co >> 1)
   Cg = G - t
   Y  = t + (Cg >> 1)

Y lies in 0 to 1023, Co and Cg in -1023 to 1023. The line buffer stores a pixel as 32 bits,
{Y[9:0], Co[10:0], Cg[10:0]}.

Vertical Haar
~~~~~~~~~~~~~

For every column and component of a line pair, with e from line 2j and o from line 2j+1:

.. code-block:: text

   H = o - e
   L = e + (H >> 1)

This gives two rows for each component, L (row 0) and H (row 1), so six rows in all.

Horizontal 5/3
~~~~~~~~~~~~~~

Every row is cut into slices of W columns, and each slice of each row is transformed on its own.
One level of the reversible 5/3 lifting transform maps a sequence x[0..N-1] (N even) to
d[0..N/2-1] and s[0..N/2-1]:

.. code-block:: text

   d[n] = x[2n+1] - ((x[2n] + x[2n+2]) >> 1)
   s[n] = x[2n] + ((d[n-1] + d[n] + 2) >> 2)

with symmetric extension at both ends of the slice, x[N] = x[N-2] and d[-1] = d[0]. Level 1 runs
on the W samples of the row and gives H1 = d and L1 = s. Level 2 runs on L1 and gives H2 and L2,
and level 3 runs on L2 and gives H3 and L3. A slice row therefore holds W/2 coefficients of H1,
W/4 of H2, and W/8 each of H3 and L3. Every coefficient fits in 16 bits signed, and every
magnitude is below 2^15.

Subbands are numbered k = 4 row + band, with band 0 for L3, 1 for H3, 2 for H2 and 3 for H1.

Steps
-----

A step carries twelve coefficients: one group of four consecutive coefficients of one subband
for each of Y (group 0), Co (group 1) and Cg (group 2), at the same positions. Coefficient i of a
group is at position p + i. A slice is coded as W/32 blocks, and block b holds 16 steps in this
order:

.. list-table:: Steps of block b
   :header-rows: 1

   * - Steps
     - Row
     - Subband
     - Positions p
   * - 0 to 3
     - L
     - H1 (k = 3)
     - 16b, 16b+4, 16b+8, 16b+12
   * - 4, 5
     - L
     - H2 (k = 2)
     - 8b, 8b+4
   * - 6
     - L
     - H3 (k = 1)
     - 4b
   * - 7
     - L
     - L3 (k = 0)
     - 4b
   * - 8 to 15
     - H
     - as steps 0 to 7, with k + 4
     - as steps 0 to 7

A slice thus has exactly S = W/2 steps. The slices of a line pair are coded from left to right,
and the line pairs of a frame in order.

Coding format
-------------

Every step is coded at one truncation level L from 0 to 15. The group of subband k is truncated
at t = min(15, L + weight k). For a group with magnitudes m0 to m3 and signs, let q_i = m_i >> t
and let n be the bit length of the largest q_i (0 when all are 0). The group is sent as:

1. n one bits, then one zero bit,
2. n bit planes from plane n-1 down to plane 0, each plane as q_0, q_1, q_2, q_3 at that plane,
3. one sign bit (1 for negative) for each coefficient whose q_i is not 0, in the order i = 0 to 3.

A group therefore costs 5n + 1 + z bits, where z is the number of non-zero q_i.

A step opens with its level. When L equals the level of the previous step of the same slice, the
level costs one 0 bit. Otherwise it is a 1 bit followed by L in four bits, most significant first.
Group 0, group 1 and group 2 follow, then the padding bits of the step, all zero. The first step
of a slice compares its level with 15.

Level 15 truncates every plane, so a step at level 15 costs 4 bits after a step at level 15 and 8
bits after any other level. This is the floor cost.

Candidate levels
~~~~~~~~~~~~~~~~

``LEVELS`` (8 to 16) sets the number of candidate levels. Candidate c (0 to LEVELS-1) has level
floor(15c / (LEVELS-1)), so the last candidate is level 15. The reference model takes ``LEVELS``
as an argument, and the stream never depends on it except through the levels that the rate loop
can choose.

The decoder reconstructs a coefficient as 0 when q is 0 and otherwise as
±(q·2^t + 2^(t-1)), where the 2^(t-1) term is left out at t = 0. Level 0 with weight 0 is
lossless.

Rate control
------------

Every slice ends on exactly its configured bit count. The rate loop keeps the remaining budget B
of the slice, which starts at the configured bits, and the previous level P, which starts at 15.
Let k be the number of steps of the slice left after the current one, so k runs from S-1 down to
0. The even schedule leaves sched(k) = q·k + min(k, r) bits after the step, and the clamp bound
is bound(k) = min(sched(k) + 1024, 124k).

For every candidate level L, with cost(L) the step's bits before padding:

* it fits the step cap if cost(L) is at most 124,
* it is feasible if cost(L) is at most B - 4k - f, where f is 4 when L is not 15 and k > 0, and
  0 otherwise,
* it meets the target if cost(L) is at most B - sched(k), or if L is 15.

The loop picks the lowest candidate level that fits the cap, is feasible and meets the target.
Level 15 always qualifies. After the step, with B' = B - cost(L):

* the next budget is min(B', bound(k)),
* the step is padded with B' - min(B', bound(k)) zero bits,
* P becomes L.

At the last step k is 0 and the bound is 0, so the slice ends on exactly its bits. A step with
its padding never exceeds 124 bits, because the bound of the previous step keeps B at most 124
times the remaining steps and at most one share above the schedule plus the bank. The 4 bits of
f keep room for the 8-bit level change back to level 15 that the next step may need.

The target lets the slice spend what earlier steps left unspent. The bank of 1,024 bits lets a
slice run behind its schedule by that much and no more, so padding is spread over the slice and
a black picture fills the rate buffer at the same pace as a busy one. The slice also never runs
more than 8 bits ahead of its schedule, because a level that meets the target leaves at least
sched(k), and the only other choice, level 15, costs at most 8 bits against a share of at least
4.

Weights
~~~~~~~

The loop is greedy within each step's allowance, so the steps that come first in a block spend
what the schedule gives them, and the L3 steps, whose large values cost the most, are left with
little. The subband weights move bits to the low subbands by truncating the high ones harder.
With all weights 0 the natural test picture reconstructs at 17.4 dB at 8 bits per pixel, and
with the reset weights at 40.8 dB (``model/quality.py``, 960x4 pictures). Lower rates want
steeper weights, which the host sets by packet.

Link words and frames
---------------------

Every link word from the rate buffer has bit 31 set and carries 31 stream bits in bits 30:0,
the earliest in bit 30. Four link words form one 128-bit buffer word, which carries 124 stream
bits, and link word 0 of a buffer word is sent first.

A frame on the link is one header word followed by the payload words of its steps:

.. list-table:: Frame header (one buffer word)
   :header-rows: 1

   * - Link word
     - Value
   * - 0
     - 0x4C594431 (bit 31 clear)
   * - 1
     - {1, 3'b000, line width[11:0], bits per slice[15:0]}
   * - 2
     - {1, 5'b00000, slice width[9:0], frame number[15:0]}
   * - 3
     - {1, 7'b0000000, weights[23:0]}

The header is written at frame start with the configuration that becomes active there. The
frame number counts frames from 0 after a core reset and wraps at 16 bits. The payload is the
concatenation of every step of the frame. At frame end a last partial buffer word is filled
with zero bits and written, so every frame starts on a new buffer word.

Because payload words have bit 31 set, only the header word 0 has it clear, and a receiver that
lost words finds the next frame by it. The change order's idle word is 0x00000000, which equals
neither.

Rate buffer and link
--------------------

The rate buffer is a dual-clock FIFO of 256 words of 128 bits in four two-port macros. The core
side writes whole buffer words at one address of all four macros. The link side reads link words
one at a time (macro = the low two bits of the read pointer). Pointers cross as Gray code through
two-flop synchronizers. The buffer holds 1,024 link words, or 31,744 stream bits.

The link reader keeps a prefetch FIFO and an output register on ``link_clk``. ``link_data`` and
``link_valid`` come straight from flops. A word is transferred in every cycle with both
``link_valid`` and ``link_ready`` high. Once ``link_valid`` is high it stays high with the same
word until the transfer, unless a reset intervenes. When the buffer is empty, ``link_valid`` is
low. With ``link_ready`` held high and data waiting, one word leaves in every link cycle.
The prefetch FIFO holds four link words. With ``link_ready`` held low from an empty buffer, 257
buffer words are written before one is dropped, since the reader's registers take one buffer word
out of the macros.

Link contract
~~~~~~~~~~~~~

The link layer must raise ``link_ready`` in at least 26 cycles of every window of 64 consecutive
link cycles. The contract assumes the video timing of the target panel:

* 2880 pixels a line, 1440 active core cycles and 634 blanking cycles (2074 in all),
* 1125 lines a frame at 60 Hz, so 2074 x 1125 x 60 = 139.995 million core cycles a second,
* ``clk`` at 140 MHz and ``link_clk`` at 125 MHz.

At the highest rate (8 bits per pixel) a line pair carries 3 x 15,360 = 46,080 stream bits, or
1,486.5 link words. All of them are produced while the odd line is coded, which takes 1440 core
cycles (10.29 us, 1,285.7 link cycles), and none in the remaining 2,708 core cycles (19.34 us,
2,418 link cycles) of the pair.

* During the odd line the link takes at least 20 x 26 = 520 words, so the backlog grows by at
  most 1,487 - 520 = 967 words.
* In the rest of the pair the link takes at least 37 x 26 = 962 words plus 12 in the last 50
  cycles, 974 in all, so the backlog is gone before the next odd line.
* The peak is therefore 967 words, plus one buffer word written at once and one word of lead
  over the schedule, 975 of 1,024. A grant moves nothing until the first word of the line has
  passed the write pointer's synchronizer, the reader's occupancy register, the macro read and
  the output register, at least four link cycles, but the remaining 1,281.7 cycles of the odd
  line still hold 20 whole windows. The synchronizer delay of the read pointer hides at most four
  more words from the core side, which still leaves room.

Black content gives no higher peak. The clamp lets a slice lag its schedule by at most 1,024
bits and lead it by at most 8, so its words are produced no earlier than those of busy content,
and the last step of every slice still lands on the slice's count. At lower rates the peak is
lower. The link takes 26/64 = 40.6% of its cycles against the 40.2% that the average needs.

If the link grants less than the contract, the buffer can fill. A buffer word that finds the
buffer full is dropped, ``status_overflow`` is raised, and the packer drops every later word of
the frame, the final partial word included. At the next frame start it clears
``status_overflow`` and writes the header, so the receiver resumes there. If the header itself
finds the buffer full, that frame is dropped in the same way.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 7.142 ns (140 MHz), 6.666 ns (150 MHz) in the 150 MHz grade
     - video input, transforms, coder, packer, rate buffer port A
   * - ``link_clk``
     - 8.0 ns (125 MHz), asynchronous to ``clk``
     - rate buffer port B, link reader
   * - both, shift mode
     - 40 ns (25 MHz)
     - scan shift

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and ``link_rst_n`` for
``link_clk``. Each is asserted asynchronously and released through a two-flop synchronizer on
its own clock. Both clocks must run continuously, in and out of reset. After ``rst_n`` rises, the
video port ignores its inputs on the first two rising edges of ``clk`` and takes them from the
third.

The pointers of the rate buffer must never jump while the other side samples them, because a
Gray pointer that changes several bits at once can be captured as a false value. The pointers
and their Gray copies therefore have no asynchronous reset. A reset is passed to the other side
as a flush request, and each side clears its own pointer in its own clock once the other side
has stopped.

Each side keeps two registered flags that cross to the other side through two-flop
synchronizers: live, which is low while its own reset is asserted, and stop.

1. A side is stopped while its own reset is asserted or while it sees the other side not live.
   A reset raises its own side's stop at once. A stopped core side writes nothing, and a stopped
   link side reads nothing, empties its prefetch FIFO and holds ``link_valid`` low.
2. Each side clears its pointer when it is stopped and sees the other side's stop, so the jump
   happens while nobody uses the pointer.
3. When the reset is released, its side becomes live and leaves its stop, and the other side
   leaves its stop once it sees that. Neither side waits for the other's stop to fall, so the
   handshake cannot hold itself. The cleared pointers crossed while the reset was asserted.

The whole handshake takes at most four cycles of ``clk`` and five of ``link_clk``, with the bounds
on the reset pin and on the crossings about 97 ns in the base and 94 ns in the 150 MHz grade, so
every reset must stay asserted
for at least 16 cycles of ``clk`` and 16 cycles of ``link_clk`` (128 ns at the nominal clocks).
Outcomes of each reset:

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Core side
     - Link side
   * - ``rst_n`` alone
     - everything returns to its reset state, the frame number to 0 and the configuration to its
       default. Coding starts again at the first frame start after ``vid_vs`` has been high.
     - the word in the output register and the prefetch FIFO are discarded, ``link_valid`` falls,
       and the link side then reads an empty buffer.
   * - ``link_rst_n`` alone
     - the buffer is flushed. The packer drops the rest of the current frame and resumes with the
       header at a frame start, at the latest at the first one more than 40 ns after ``link_rst_n``
       rises. ``status_overflow`` does not rise. The configuration and the frame number are kept.
     - everything returns to its reset state, ``link_valid`` is low.
   * - both
     - as ``rst_n`` alone
     - as ``link_rst_n`` alone

No port accepts a transfer while the logic behind it is in reset. Video is ignored, and
``link_valid`` is low, so ``link_ready`` has no effect.

Speed grades
~~~~~~~~~~~~

The same RTL is laid out and signed off in two speed grades. The base runs ``clk`` at 140 MHz and
is the level ``lyddite_enc``. The 150 MHz grade is the level ``lyddite_enc_150``, with its own
build folder and sign-off configuration. Everything else is shared: the outline, the floorplan,
the pins, ``link_clk``, the shift mode, the port delays in nanoseconds, the layers, IR drop and
the cell ceiling. The idle-word revision exists only for the base.

The functional constraints take the core period from the variable ``CORE_PERIOD`` of the mode,
and derive the rest from it:

.. list-table:: Core clock of each grade
   :header-rows: 1

   * - Figure
     - 140 MHz base
     - 150 MHz grade
   * - ``clk`` period
     - 7.142 ns
     - 6.666 ns
   * - Setup uncertainty (3%, rounded up to 1 ps)
     - 0.215 ns
     - 0.200 ns
   * - Bound on the Gray pointers and reset requests between the clocks
     - 7.0 ns
     - 6.666 ns
   * - Video input delay
     - 3.2 ns, 44.8% of the period
     - 3.2 ns, 48.0% of the period
   * - Status output delay
     - 3.6 ns, 50.4% of the period
     - 3.6 ns, 54.0% of the period
   * - Left inside the block for a video input, after uncertainty
     - 3.727 ns
     - 3.266 ns
   * - Left inside the block for a status output, after uncertainty
     - 3.327 ns
     - 2.866 ns

The grade is synthesized anew from the same RTL at its own period, then scanned, placed and
repaired at that period in the base's floorplan. Its scan netlist and the macros take
1,677,028 um2, a starting utilization of 49.97% (the base's take 1,679,550 um2, 50.04%).

The line buffer's read path tightens most. From an SRAM's clock edge to its read-chain register
it keeps 6.666 - 0.200 - 5.57 = 0.90 ns for the register's setup (0.49 ns at a 0.52 ns edge),
the margin of 0.10 ns and the load multiplexer with its wire, which leaves 0.36 ns at the lowest
lead of 0.05 ns (0.82 ns in the base). The read-chain registers therefore stand at the pin faces,
as the floorplan places them, and nothing but the load multiplexer and its buffers may stand
between ``DOUT`` and ``D``. The address paths keep about 4.5 ns of slack instead of 5 ns, and a
data edge of 1.0 ns is 15% of the grade's period.

The bound between the clocks must keep every bit of a Gray pointer within one period of the
faster clock, which is ``clk`` in both grades, so it is the smaller of 7.0 ns and the core
period. The reset pins keep their bound of 7.0 ns in both grades. The link port keeps 5.2 ns
(65%) of the 8.0 ns link period, so ``link_ready`` leaves 2.56 ns for the reader after
uncertainty in both grades.

Both grades are held to the same margins: at least +0.10 ns of setup on each clock at the slow
corner on sign-off's extraction, at least +0.080 ns of hold at the fast corner, clock skew and
insertion as in Macro clocking, and the area goal. The power goal scales with the core clock,
from 61.3 mW at 140 MHz to 65.7 mW at 150 MHz.

Link contract of the 150 MHz grade
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The 150 MHz grade serves panels with the same active line and frame rate and a longer
horizontal blanking: 150 MHz / (1125 x 60) = 2,222 core cycles a line, of which 1440 are active
and 782 are blanking. A line pair of 4,444 cycles lasts 29.62 us, or 3,703 link cycles, and the
odd line is coded in 1440 x 6.666 ns = 9.60 us, 1,199.9 link cycles instead of 1,285.7. The base's
26 grants in 64 cycles no longer fit:

* 1,199 whole cycles hold 18 windows and 47 cycles of a nineteenth. The first four cycles can
  move nothing, since the buffer is empty when the odd line starts, so the link takes at least
  18 x 26 + (43 - 38) = 473 words while the line is coded.
* The backlog then grows by 1,487 - 473 = 1,014 words, and the peak as the core side sees it is
  1,014 + 4 + 4 + 4 = 1,026, over the 1,024 words of the buffer.

The grade's link layer must therefore raise ``link_ready`` in at least 27 cycles of every window
of 64 consecutive link cycles (42.2%, against the 40.2% that the average needs):

* During the odd line the link takes at least 18 x 27 + (43 - 37) = 492 words, so the backlog
  grows by at most 995 words.
* In the remaining 2,503 link cycles of the pair the link takes at least 39 x 27 = 1,053 words,
  so the backlog is gone before the next odd line.
* The peak is 995 words, plus one buffer word written at once and one word of lead, 1,003 of
  1,024, and 1,007 as the core side sees it, which leaves 17 words of room (45 in the base).

The testbench checks this contract at the grade's period with that panel timing, and with the
ready pattern that grants the least (37 cycles low, then 27 high). A pair lasts 55 link cycles
more than a whole number of windows, and the case starts its three frames at different points of
the pattern, so its six line pairs meet the pattern at different phases. The base's own contract case
does not apply to the grade: at 6.666 ns its 2,074-cycle lines make a 64.3 Hz frame, whose 1,487
words a pair cannot pass through 26 of 64 of the 3,456 link cycles that the pair then lasts
(1,404 words at least), so the buffer must fill.

Modes and scan
--------------

The block has two modes, ``func`` (``scan_en`` = 0, ``scan_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``scan_mode`` = 1, both clocks at 40 ns). Every flop is a scan flop
(sg13g2_sdfrbpq_1). There are eight chains from ``scan_in[k]`` to ``scan_out[k]``, seven on
``clk`` and one on ``link_clk``, so no chain crosses clocks and none needs a lockup latch. No
chain ends on the first stage of a synchronizer. ``scan_mode`` takes both resets from the pins
past their synchronizers. Clock gates are sg13g2_slgcp_1 with their test enable on ``scan_en``.
The chains are stitched after placement, so ``scan_out`` is tied low in the RTL. Each chain takes
a strip of the core from south to north, and within the strip the flops behind one clock gate
follow each other, because a shift path between two gates' branches of the tree needs hold
delay in most cases.

Floorplan
---------

The outline was fixed at RTL freeze (commit named in the README). The starting
utilization is the standard-cell area of the scan netlist, before the clock tree and repair,
plus the macro area: 1,676,962 um2, of which the ten macros take 944,150 um2. At 50% this needs
a core of 3,353,924 um2. The die is 3:2, and its margin around the core is 15 sites (7.2 um) on
each side and 2 rows (7.56 um) at the top and bottom, so with a core of h rows the core width is
1.5 h + 8.28 um. Rounded to whole rows (3.78 um) and sites (0.48 um) this gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - core
     - 2247.84 x 1493.10 um (4683 sites by 395 rows), 3,356,249 um2
   * - die
     - 2262.24 x 1508.22 um, ratio 1.4999
   * - starting utilization
     - 49.97%

* The line buffer stands in the north-west corner, flush with the north and west core edges, as
  three rows of two macros (1,571 um wide). Rows 1 and 2 face one shared channel, and row 3
  stands back to back with row 2 and faces the open core. Each macro's chain registers sit at its
  own pin face, and the chains pass between rows at the east end of the stack only.
* During global placement each macro's own registers, and the gates between its outputs and
  them, are held in a region along its pin face, sized from their area. Gates left free were
  pushed out of the full rate-buffer channel at one placement seed, over the upper macro row.
* The rate buffer is a 2 x 2 block in the south-east corner, flush with the south and east edges.
  All four macros face one channel that holds the write and read capture registers, and the link
  reader sits at its east end next to the link pins, with space beside it for the change order.
* Logic follows the data flow in the L-shaped rest: input stage and color transform near the
  west pins, transforms under the line buffer, cost evaluator and rate loop in the centre, packer
  beside the rate buffer.
* Video pins, ``clk`` and ``rst_n`` are on the west edge, the link port, its clock and reset and
  the status outputs on the east edge, scan on the south edge. Signals use Metal1 to Metal5.
* The power grid has Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps, which
  are the block's supply pins. Each macro has Metal5 straps across its Metal4 supply stripes.

Macros never touch. Two macros that face each other, side by side in a row or back to back
(line-buffer rows 2 and 3), stand 2.4 um apart, except the two rate-buffer columns, which stand
20 um apart (below). The gap follows from the macros' own edges and the
kit's rules:

* The n-well of both SRAMs reaches every edge of the macro. Wells that are not joined need
  1.8 um between them (NW.b1), which also covers the 0.62 um between joined wells (NW.b).
* Metal3 lines up to 0.82 um wide reach the short edges, and Metal4 strips 2.8 to 4.4 um wide
  reach the long edge opposite the pins. Facing lines over 0.39 um wide need 0.24 um (Mn.e).
  Metal1 and Metal2 stop 0.025 to 0.3 um inside the edge, so touching macros put them 0.05 to
  0.12 um apart, which broke M1.b and M2.b.
* The macro grids' Metal5 straps end inside the macros, 4.3 um (VDD) and 7.9 um (VSS) from the
  edges at the line-buffer gap, so they set no bound. Release 1.0 took them to end 1 um beyond
  each macro, which the routed layout of release 1.5 showed to be wrong.

The gap is 2.4 um, five placement sites, above the 1.8 um of the wells. It holds no row, since
rows within 2.6 um of a macro are cut. Four Metal2 and four Metal4 tracks run along it, and
Metal5 crosses it, so a vertical wire there has those eight tracks or wrong-way Metal5 in the
strip between the strap ends. The channels keep their widths: the
shared line-buffer channel stays at 140 um for its chain nets (R7), and the rate-buffer channel
at 100 um (R8).

The rate buffer's upper row is 1,408 um long. Metal4 and the lower layers cannot cross a macro,
so in release 1.0, where its two macros stood 2.4 um apart, every net between the rate-buffer
channel and the core north of it went round the row's west end; a 2-pin net of the packer was
2.8 mm long for a span of 855 um, and clock nets ran up to eight times their span. Release 1.1
stands the two rate-buffer columns 20 um apart, which gives about 40 tracks on each vertical layer.
The corridor holds no cell, since both of its sides are macro halos. The west column moves
17.6 um west; the channel, the outline and every signal pin stay where they were (the floorplan
places the pins from release 1.0's layout).

Macro clocking
~~~~~~~~~~~~~~

Each SRAM is clocked ahead of its chain registers, the registers that drive its data inputs
through buffers alone or take its data outputs through a few gates. The lead L is the mean
clock arrival at those registers minus the arrival at the macro's clock pin, at the slow corner.
A lead helps the data input hold, which the macro needs most, and the read path, and costs time
only on paths into the macro:

.. list-table::
   :header-rows: 1

   * - Path
     - Liberty figure
     - Bound on L
   * - chain register to ``DIN`` (hold, slow)
     - hold 0.45 to 1.20 ns, flop clock-to-Q 0.27 to 0.39 ns
     - each 0.1 ns of L saves about one delay cell per pin, so L >= 0
   * - ``DOUT`` to capture register (hold, fast)
     - clock-to-output at least 1.85 ns
     - L below 1.85 ns less flop hold, derates and uncertainty (about 1.5 ns)
   * - ``DOUT`` to capture register (setup, slow)
     - clock-to-output up to 5.57 ns
     - gains L
   * - control register to ``ADDR``, ``MEN``, ``WEN``, ``REN`` (setup, slow)
     - setup up to 0.97 ns
     - loses L, against about 5 ns of slack

The plan's window was 0 to 0.3 ns. With the macros spaced, global routes show that clock wires
into the channels read up to 0.15 ns differently once routed, so the window is 0 to
0.5 ns. Its upper end keeps a margin of about 1 ns to the read hold limit and costs the address
paths a tenth of their slack. The final stage stops on a lead outside this window, and the
clock stage on one more than 0.15 ns outside it on global routes.

The lead is set on the built tree. The tree builder balances every register and macro clock
pin, and each macro pin is then moved one level up its tree, towards the root, until it leads by
at least 0.10 ns on global routes (and back, if a move lost lead). A pin that leads by more than
0.45 ns gets a buffer of its own, and where a line-buffer macro still leads by too little with no
pin left to move, each of its chain gates gets a delay buffer. Global routes read these leads up
to 0.15 ns off their routed values, so the route stage reads them again on the extracted routes:
a pin over 0.45 ns gets a buffer, and where one is under 0.05 ns the chain gates get a delay
buffer; the changed clock nets are routed anew and timing is repaired again. From release 1.5 the
route stage moves a pin that leads by less than 0.10 ns one level up and buffers one over
0.40 ns, and a chain delay buffer is used only where a line-buffer pin cannot move. Every lead
then keeps 0.05 ns inside the window after the later reroutes.

For the tree builder to balance what the router builds, no clock wire may have to go round a
macro row. Metal4 and the lower layers cannot cross a macro, so a channel between facing rows is
reached only at an open end or through a gap between two columns that runs out to the open core
(the 2.4 um gap of the line-buffer stack, the 20 um corridor of the rate buffer, and the strip
between the die edge and a stack flush with the core edge). Before the tree is built, each clock
net with loads in a channel and its driver outside hands those loads to a buffer inside the
channel at the nearest entry, and at a gap a second buffer outside its far end drives the first.
A 2.4 um gap carried one clock net on global routes, so the nets with the most loads in the
channel take the gaps first, and a net of fewer than 16 loads stays whole unless they spread over
600 um or more. At seed 2 a trial that kept the free clock's seven channel loads (spare clock
gates) whole at the west end clocked a spare flop 1,420 um along the channel last of all. The net through a gap
is held to Metal4, the one clock layer that runs along it, on global routes and in routing. Left
free, it wove through the strap-free Metal5 strip over both macros, and the signals crossing
there shorted at one placement seed. In release 1.3, whose
tree builder priced the straight way across the macros, the line-buffer chain registers were
clocked at 2.35 to 2.89 ns at the slow corner against a mean of 2.16 ns, and the skew over the
registers was 0.86 ns.

The line buffer's macro pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each line-buffer macro has one clock pin (``A_CLK``), 386.5 um from the west end of its pin face, so
the six pins stand in two columns at x = 393.7 um (macros 0, 3 and 4) and x = 1,180.6 um (1, 2 and 5):

.. list-table::
   :header-rows: 1

   * - Macros
     - Pin face
     - y of the pins
     - Way in for a clock wire
   * - 0 and 1 (row 3)
     - south, toward the open core
     - 1,001.9 um
     - from the core below the stack
   * - 3 and 2 (row 2)
     - north, the channel's floor
     - 1,241.9 um
     - through the channel's ends (the gap is the write gate's)
   * - 4 and 5 (row 1)
     - south, the channel's ceiling
     - 1,381.9 um
     - as row 2

The pins of rows 1 and 2 lie 0.13 um outside the channel's box. Up to release 1.6 the channel step
therefore left them to the tree builder, which priced the straight way across the stack and drove
them from buffers under row 3. At seed 3 of release 1.6 a buffer in the channel also drove
macro 0's pin under row 3. The router takes each such wire round the stack, through the gap or an
end, 500 to 1,000 um longer than the builder priced. The leads read at the clock stage were off by
up to 0.6 ns, moved by 0.3 ns from one global route to the next, and at seed 3 put five chain delay
buffers behind both gates. At seed 4 the clock stage stopped on macro 3's lead.

The pins are now reached only by ways that the router can take:

* The channel step counts a line-buffer pin within 1 um of the channel as one of its loads. The
  four channel pins join the free clock's channel loads (the spare clock gates of the channel),
  which are split by side because they spread over 600 um: macros 3 and 4 enter through the strip
  by the die edge, 381 um along the channel from the entry, and macros 2 and 5 through the east
  end, 388 um from it.
* The channel's open east end gets a door buffer 20 um beyond the stack, as a gap does, so that the
  tree builder reaches the end's channel buffers from outside the stack. Without it, the read
  gate's tree at seed 1 reached its east channel buffer through a buffer that the builder put in
  the channel, 310 um above its driver under row 3.
* Row 3's pins face the open core, and the builder clocks them there with the registers around
  them.
* The clock stage stops on any clock net that joins pins below and above a line-buffer row, more
  than 50 um inside the row's ends (``stack_crossings``), except a door's net through its gap.
  ``make stack_crossings_fails`` shows the check refusing macro 0's pin moved onto macro 3's net,
  as the builder had clocked it at seed 3 of release 1.6.
* The rate buffer's macros keep the handling of release 1.6. Their pins lie outside their channel
  too, but the rate buffer's channel is entered at both ends and its leads stayed in the window.

The gap still carries the write gate's net alone, and the strip the read gate's west way and the
free clock's west loads, which now include two macro pins.

The tree builder balances every register, and the branches behind the gates, against one aim.
The lead is what that balance leaves between the gated chain registers and the free macro pins, so
it is an outcome of the tree and not a delay built for it. On these ways the six pins led by 0.09 to
0.20 ns at the clock stage's first reading on global routes at seeds 1 to 4 (run record Release
1.7), inside the aim of 0.10 to 0.45 ns but for a few pins at 0.09 ns, which the lead rules move up
one level. No chain delay buffer was needed. The lead rules above stay as the guard, and a chain
delay round at the clock stage counts as a miss in the records. One global route in a few sends the
net through the gap round the stack, and the channel's registers then read 0.9 ns late, so the
clock stage reads a lead outside its stop window once more on a second global route before it
stops.

Line-buffer clock trees
~~~~~~~~~~~~~~~~~~~~~~~

The line buffer's write and read gates (``u_write_gate``, ``u_read_gate``) each clock 384 chain
registers, 64 at each macro's pin face. 256 of them sit in the channel between rows 1 and 2 and
128 under row 3, and both sets span the stack's full width of 1,571 um. The middle of each set
lies on the gap between the stack's columns (x = 793 um), which is also the only way into the
channel away from its ends. Up to release 1.5 the gates were placed with their enable logic and
the tree builder grew their trees from there. Each gate then stood anywhere from x = 664 to
1,095 um, its tree ran through 6 to 10 levels and doubled back along row 3, and the skew over the
registers of seed 3's final layout was 0.607 ns.

The trees are therefore planned from the floorplan:

* Both gates stand side by side at the south end of the gap, 12 um under row 3, from placement
  on. They are fixed from the clock stage on, since the tree builder moved one of them 285 um
  east in a trial.
* The write gate's channel registers are reached through the gap: a buffer outside its far end
  drives one inside the channel, which feeds both halves of the channel (785 um each way). The
  macros are 784.48 by 118.78 um, so the gap through rows 2 and 3 is 240 um long.
* The gap carries one clock net, so the read gate reaches the channel at its two ends: the
  registers of the west half through the strip between the die edge and the stack (a buffer at
  each end of the strip), and those of the east half through the open east end. Each way runs
  about 780 um along row 3, 260 to 330 um up to the channel and up to 785 um along it, and the
  tree builder puts repeaters on it (a cell at least every 600 um). The strip is the die's
  7.2 um margin, outside the rows, and is counted as room for three clock nets (one per 2.4 um,
  as at the gap). It carries the read gate's west way and the free clock's channel loads on the
  west side, and the east end the read gate's east way and the free clock's loads on the east
  side.
* Under row 3 each gate drives one buffer at the middle of each half row of 64 registers, 390 um
  away.
* The tree builder builds everything else: a buffer beside each gate (it put an sg13g2_buf_4 to
  sg13g2_buf_16 there at every seed), the repeaters on the read gate's ways, the levels below the
  channel and half-row buffers, and the delay that balances the branches of a gate.
* The tree builder may drive a gate's two half-row buffers, about 780 um apart, from one
  sg13g2_buf_2, whose edge at their inputs then comes close to the clock limit of 0.5 ns once
  routed, or over it (Transition limits). The routed stage's edge check puts a repeater behind
  such a buffer: in the 150 MHz grade behind the read gate's at seeds 1 to 4 and the write gate's
  at seeds 2 and 4. The base takes none: its worst clock edges, 0.446 to 0.464 ns at seeds 1 to 3,
  are at half-row buffer inputs.

The sizes follow from the kit's fanout limit of 8. A half row of 64 registers takes 8 leaves,
which its buffer drives directly, and a channel half of 128 registers 16 leaves and two middle
buffers. So the write gate's registers under row 3 are two levels below their half-row buffer,
and those in the channel three levels below the channel buffer, which the door buffer drives
through the gap. The tree builder counts the delay behind a gate when it balances, so it taps
each gate's clock input where the gated registers meet the free ones, the read gate, whose ways
are the longest, higher than the write gate.

.. list-table:: Clock stage, slow corner, global routes (stage reports; release 1.6 from its record runs)
   :header-rows: 1

   * - Seed
     - Skew over the registers, release 1.5
     - Mean insertion, release 1.5
     - Skew, planned trees
     - Mean insertion, planned trees
   * - 1
     - 0.248 ns
     - 1.937 ns
     - 0.293 ns
     - 1.917 ns
   * - 2
     - 0.281 ns
     - 1.947 ns
     - 1.053 ns (one register read 2.890 ns; 0.316 ns on a second global route)
     - 1.942 ns
   * - 3
     - 0.546 ns
     - 2.239 ns
     - 0.633 ns
     - 2.107 ns

At seed 3 the west column's three line-buffer macros were clocked 0.5 ns after their chain
registers before the leads were set, and the lead rules put five chain delay buffers behind each
gate (run record ``release_1_6``).

The route stage reads the skew over the registers on the extracted routes, since global routes
read the gated trees about 0.25 ns early up to release 1.5. While the skew is over 0.42 ns (0.08
ns under the bar of 0.50 ns, for the later reroutes) with the latest registers all below one
line-buffer gate, it moves that gate one level up its tree, at most three times. The gate moves
come first and the macro leads are set after them on the same extraction, so a move that takes
lead from the line-buffer macros is made good by the lead rules above.

Reset distribution
~~~~~~~~~~~~~~~~~~

Each reset pin drives a planned tree, built on the global placement and held under dont_touch
so that no later repair rebuffers it (``flow/reset_tree.tcl``). The synchronizer and the
scan-mode multiplexer stand at the root of the tree, and a chain of repeaters brings the pin to
them. Behind the multiplexer, the loads are grouped by place into leaves of at most eight, level
by level up to the multiplexer, with edges aimed at 0.5 ns at the leaves and 0.3 ns above them.
The table gives the trees of the release's placement seed. In the shift mode the pin reaches every register's reset through this tree within the 7.0 ns
bound. The functional mode times the same tree from the synchronizer as recovery and removal.

.. list-table::
   :header-rows: 1

   * - Tree
     - Loads
     - Pin to multiplexer
     - Multiplexer to registers
   * - ``rst_n``
     - 7,840 (7,831 reset pins)
     - 3 buffers
     - 1,155 buffers, 988 leaves, 8 levels
   * - ``link_rst_n``
     - 176
     - 1 buffer
     - 26 buffers, 22 leaves, 3 levels

The layout tool reads 24 to 30 nets of the trees on placement estimates, and 6 to 9 on the routed
layouts of seeds 1 to 3, as nets that switching neighbours could move by 0.62 of the supply or
more (up to 0.77). Nearly all are long trunks above the leaves and the pin's chain. Wider
spacing, Metal4 and Metal5, stronger drivers and repeaters on the long trunks did not clear them,
so the trees are built as before.

A flop that holds a one is cleared when ``RESET_B`` falls below 0.49 of the supply at every
corner. We require every ``RESET_B`` to stay above 0.70 of the supply, which keeps 0.21 of the
supply in hand for what the simulation leaves out. Every warned net of a final layout is
simulated with the kit's transistor models (``make reset_noise``). The deck holds the net's
extracted network with its own driver, every buffer below it with its output net, and the flops,
at the fast corner (``mos_ff``, 1.32 V, -40 C, fast extraction and edges) and the slow corner
(``mos_ss``, 1.08 V, 125 C, slow extraction and edges). All neighbours fall at once as ideal
ramps with their drivers' edges. A copy of the worst-coupled warned net with a weak driver must
fall below the trip level, or the run fails. On the release 1.7 layouts of seeds 1 to 4 the
receivers dip to 0.508 of the supply at the lowest, no first buffer falls below 0.860, and the
lowest ``RESET_B`` is 0.761, at the one flop that hangs on the warned trunk ``link_rst_n_3_0``
itself. The margin over the bar is therefore 0.061 of the supply (record Reset trees and
coupling, sections Simulated glitches and Release 1.7). The layout tool's warning is kept in the
records as a bound beside these figures.

The RTL is frozen from that commit on. A later RTL change needs a reason from a sign-off report,
a review finding or a failing test, and its commit message gives it.

Spare cells
~~~~~~~~~~~

From release 1.3 the base carries spare cells, so that a late change of a few gates, or the
idle-word rule of the change order, changes metal and via layers alone and keeps the cell layers
of the masks. The spares are put into the layout after global placement (``flow/spares.tcl``);
the RTL holds none of them, so the mutant draw, the RTL comparison and the bench see the same
RTL as before.

The change classes that the spares serve:

* The idle-word rule as the change order sizes it: about 80 gates and two flops on ``link_clk``,
  beside the rate-buffer read control, on the path from ``link_ready``. Its group stands in the
  room that the floorplan keeps west of the link reader (``link`` below).
* Small fixes of a few gates and up to two flops anywhere in the core on ``clk``.

.. list-table:: Spare groups
   :header-rows: 1

   * - Group
     - Cells
     - Reason
   * - ``link``, one, in the room west of the link reader (48 x 40 um)
     - 8 inverters, 12 NAND2, 12 NOR2, 6 AND2, 4 OR2, 8 AOI21, 8 OAI21, 4 AOI22, 4 NAND3,
       6 MUX2, 4 XOR2, 4 buffers (sg13g2_buf_2), 4 antenna diodes; 2 scan flops behind one clock
       gate on ``link_clk``
     - 80 gates for the change order's estimate. The read control is built of NAND, NOR and the
       AOI/OAI forms, with a multiplexer a data bit and a few exclusive ORs for compares; buffers
       split loads that a change adds; diodes mend an antenna on a new wire without a new cell
   * - ``ready``, one, 30 um inside the ``link_ready`` pin
     - 2 buffers (sg13g2_buf_2) and their tie cell
     - loads that the idle-word rule hangs on the first nets of ``link_ready``'s path, behind a
       buffer beside their driver (below)
   * - ``g01`` and up, spread over the standard-cell area
     - 2 inverters, 2 NAND2, 2 NOR2, 1 AOI21, 1 OAI21, 1 MUX2, 1 XOR2, 1 buffer, 1 antenna diode;
       2 scan flops behind one clock gate on ``clk``
     - one cell of each common function for a fix of a few gates, and a register pair

Every gate input of a spare, and each spare flop's data input, is tied low by a tie cell of its
group (sg13g2_tielo, at most eight pins a tie cell, the kit's fanout limit), and every gate
output is left unconnected. The gates, tie
cells and tie nets are under dont_touch, so that no repair sizes, buffers or removes them. Their
inputs are not left floating, and their outputs drive nothing, so they draw leakage alone.

Spare flops are scan flops (sg13g2_sdfrbpq_1; the placement repair may size one up, as it did
the link group's second flop, which drives the gate's enable and the chain). Each group's flops hang below a clock gate of
their own (sg13g2_slgcp_1) on a leaf of the group's clock: ``link_clk`` for the link group,
``clk`` for the others. The gate's test enable ``SCE`` is on ``scan_en``, so the flops shift with
their chain in the shift mode. Its functional enable ``GATE`` is the output of the group's last
spare flop, whose ``D`` is tied low and whose ``RESET_B`` is on the reset of the nearest register
of the same clock. A reset therefore closes the gate, and in the functional mode the flops take
no clock edge and draw no clock power beyond the gate's own clock pin; after a scan shift, the
first functional edge loads the low ``D`` and closes it again. A tied-low ``GATE`` would do the
same in silicon, but sign-off's timer then reads the gated clock as constant in the shift mode as
well (``scan_en`` high does not reach its evaluation of the cell), so the spare flops and the scan
inputs after them went untimed in both modes; with the enable from a register, every spare flop
is a timed register in both modes. The flops are put in before the chains are stitched, so each
sits in the chain of its strip, ordered with the flops of its clock gate. Turning one on takes
metal alone: its ``D`` leaves the tie cell for the new logic, and the gate's ``GATE`` leaves the
spare flop for the new enable, or for a spare inverter whose input stays tied low (a constant
high) for a flop that loads in every cycle. The flop stays on its leaf, its reset and its chain.

The groups stand where the placed registers are, found by query rather than on a grid. After
global placement the placer's register places are read. The link group's centre comes first;
then the register farthest from every centre becomes the next centre, until every register is
within 215 um of one. Each further centre then moves to the register nearest the mean of the
registers that it serves. The 35 um left to the bound of 250 um is for legalization. The link
group has about 1,100 um2 of cells, which fill 57% of the room kept for it.

The ready pair is planned from the update's own netlist. The idle-word rule reads
``link_ready`` in the read control, so the update gives the output net of ``link_ready``'s first
gate up to nine new loads, and the next net of the path up to three. The change order keeps
0.3 ns on those paths, so the ECO keeps the loads within 0.3 ns of the net's worst load on the net
and hangs the rest on the spare buffer nearest the net's driver. That driver stands beside the
pin at most seeds (x = 2,241 to 2,249 um, with the pin at x = 2,262 um), where the repairs put the
port's buffer and the first gate, and in the reader at others (x = 2,146 um at seed 2 of release
1.6). In release 1.6 the nearest spare buffer was the link group's, 150 um west of a driver beside
the pin. The wire to it raised the first net from 11 to 56 fF and took 0.28 ns from the path.
Two buffers therefore stand 30 um inside the pin, found by query from the pin's place, and the
link group's four buffers serve a driver in the reader. The ECO itself is unchanged.

Their cost is bounded at 2% of the base's standard-cell area. The run records give the groups'
places, their cells, area and flops with clock leaf and chain (``runs/spares.rst``, written by
``make spare_table``), and the power that they draw on the workload.

How the sign-off checks see them: the spares are cells of the layout that no RTL port or
register reaches. Equivalence and the RTL comparison take them as logic that drives nothing, in
the functional mode with ``scan_en`` low; structure sees tie cells and unloaded outputs; crossings
and scan see the spare flops on their own clock gates and chains. ``make spare_check`` checks the
groups on the placed layout (every register within 250 um of a group, the link group within
250 um of ``link_ready`` and of the reader's output registers, the share of the area, each flop
behind a clock gate and on a chain), and ``make spare_check_fails`` shows that the check fails on
a copy with nine groups moved away.

Transition limits
~~~~~~~~~~~~~~~~~

Each edge is bounded at the slow corner (1.08 V, 125 C), where edges are slowest, by a limit in
the constraints of both modes:

.. list-table::
   :header-rows: 1

   * - Nets
     - Limit
     - Reason
   * - data
     - 1.0 ns
     - See below.
   * - clock
     - 0.5 ns
     - Below the SRAMs' clock pin limit of 0.5952 ns, with 16% in hand.
   * - SRAM inputs
     - 0.5952 ns
     - The SRAMs' own Liberty limit on every address, data, control and clock pin. It is tighter
       than the data limit and stays in force.

The figures come from the slow Liberty files:

* The standard cells are characterised for input edges from 0.0186 to 2.5074 ns. Their default
  limit, 2.5074 ns, is the top of that range, and before release 1.1 it was the only bar on a
  data edge.
* A flop's setup time grows with the edge at its D pin: 0.32 ns at 0.02 ns, 0.49 ns at
  0.52 ns, 0.57 ns at 1.0 ns, 0.61 ns at 1.26 ns and 0.74 ns at 2.51 ns (sg13g2_sdfrbpq_1,
  rising data, fast clock edge). Every cell that a slow edge drives is slower too.
* The SRAMs' tables reach 1.0 ns, and each input pin of both SRAMs is limited to 0.5952 ns.
* A limit of 1.0 ns is 14% of the ``clk`` period (7.142 ns), 15% of the 150 MHz grade's 6.666 ns,
  and 12.5% of the ``link_clk`` period.
  At that edge a flop's setup time is 0.08 ns above its value at 0.5 ns. Release 1.0's worst
  path ended in a 1.67 ns edge, which took 0.64 ns of setup.

The clock tree's leaves aim at about 0.09 ns at the registers, and sign-off holds the registers'
clock pins to 0.15 ns at the typical corner. The clock limit applies to the whole tree, including
the clock gates and the SRAMs' clock pins. In release 1.0 the slowest clock edges at the slow
corner were 0.42 ns at the line-buffer clock gates and 0.39 ns at the line-buffer SRAMs.
The tree's upper nets cross the die, so the tree puts one of its cells at least every 600 um of
the way; without that bound, four trunk pins reached 0.55 to 0.61 ns once routed.

The layout's repairs of edges and loads keep 12% of each limit in hand, since sign-off's slow
corner reads 12% more wire capacitance than the flow's extraction. From release 1.3 the routed
stage also reads every edge as sign-off does, with OpenROAD's timer on an exact extraction with
the capacitance raised by 12%, and acts on data edges over 0.93 ns, so that no data edge at
sign-off exceeds 0.95 ns: the layout tool's own timer read 0.58 ns at a pin where sign-off read
0.9855 ns. It acts on clock edges over 0.5 ns as well, with a repeater halfway along the net.
OpenROAD's timer applies the constraints' clock limit to no pin of a propagated clock, and
sign-off's electrical check does not hold clock pins to the clock limit, so the stage's check
reads every pin of the clock network against the clock limit itself (``make edge_report`` on a
final layout, with the failing control ``make edge_check_fails``). It is the project's only check
of the clock limit after the tree is routed.

Microarchitecture
-----------------

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Input stage
     - ``video_input``, ``config_parser``
     - registers the video port with no logic ahead of the flops, counts lines and columns,
       parses packets, divides the bits per slice by the steps
   * - Color transform
     - ``color_transform``
     - YCoCg-R for two pixels a cycle
   * - Line buffer
     - ``line_buffer``
     - six 256x64 single-port macros at one address, one write chain and one read chain of
       64 bits for each macro
   * - Vertical Haar
     - ``vertical_haar``
     - L and H for two columns and three components a cycle
   * - Horizontal 5/3
     - ``horizontal_53``
     - three lifting levels on six rows, two samples a row a cycle at level 1
   * - Step former
     - ``step_former``
     - collects the coefficients of each block and emits its 16 steps in order
   * - Cost evaluator
     - ``cost_evaluator``
     - bit lengths of the groups and the base cost of every candidate, pipelined
   * - Rate loop
     - ``rate_loop``
     - one-cycle choice of the level, padding and next budget
   * - Packer
     - ``packer``
     - appends each step's bits and the header, writes 128-bit buffer words
   * - Rate buffer
     - ``rate_buffer``
     - four two-port macros, Gray pointers, flush handshake
   * - Link reader
     - ``link_reader``
     - prefetch FIFO and output register on ``link_clk``

The line buffer is written on even lines and read on odd lines, so its single-port macros never
see both in one cycle. Macro k holds pixels 2k and 2k+1 of each group of 12 pixels, at address
floor(column / 12). The write chain shifts 64 bits a cycle from macro to macro and writes all
six macros every sixth cycle. The read chain loads all six macros' outputs every sixth cycle and
shifts them out, so no point of the layout sees more than one macro's pins and one chain
register.

Clock gates cut the clock of the write chain outside even lines, of the read chain outside odd
lines, of the transform and coding pipeline outside odd lines and the 256 cycles after them
(``pipe_enable``), and of the configuration registers outside accepted packets and frame starts.
In the packer, the data registers of stages 1, 2 and 3 are clocked only in cycles in which the
valid flag ahead of them is set (``code_valid``, ``s1_valid``, ``s2_valid``), since each stage's
data is read only in the cycle after its flag. The valid, start, end and emit flags, the fill
count and the output word stay on the free clock. On the workload these data registers changed in
2 to 5% of cycles while they were clocked in every cycle (release 1.1, run record Area and power).

The rate loop closes in one cycle. For every candidate it compares both allowances with the
candidate's cost and computes the candidate's next budget and padding in parallel, so the cycle
holds only those subtractions, a priority pick of the lowest qualifying level and a one-hot
multiplexer onto the registers. The cost evaluator delivers every candidate's cost without the
level field, and the loop adds 1 or 5 with its registered previous level.

The link reader refills its prefetch FIFO from its registered occupancy, never from
``link_ready``, which drives only the FIFO's pop and the output register's enable.

Idle-word revision
------------------

The idle-word revision changes only the link reader. Where the base revision lowers
``link_valid`` when no link word is waiting, the revision keeps ``link_valid`` high and presents
the idle word 0x00000000. The rest of this specification holds for both revisions. The revision
is the frozen RTL with the patch in ``eco/`` applied, and both revisions are delivered.

* The idle word is 0x00000000. Its bit 31 is clear, so it differs from every payload word, and
  it differs from the header's first word 0x4C594431. A receiver drops every idle word wherever
  it comes, which can be inside a slice, between two header words, before a frame end or between
  frames. Idle words carry no stream bits and count for no frame.
* The output register loads in every cycle with ``link_ready`` high or ``link_valid`` low, as in
  the base revision. It takes the oldest waiting link word, and the idle word when none is
  waiting.
* A presented idle word follows the usual valid and ready rule. It stays on ``link_data`` with
  ``link_valid`` high until a cycle with ``link_ready`` high takes it, even if a link word arrives
  in the meantime. That word follows in the next cycle at the earliest.
* ``link_valid`` is low while the link side is stopped, which is while ``link_rst_n`` is
  asserted and from a few cycles into ``rst_n`` until the flush handshake ends. At every other
  time it is high.

.. list-table:: First cycles after a reset in the idle-word revision
   :header-rows: 1

   * - Reset
     - ``link_valid``
   * - ``link_rst_n`` alone
     - low until the third rising edge of ``link_clk`` after ``link_rst_n`` rises, then high with
       the idle word, which the link layer can take on the fourth edge
   * - ``rst_n`` alone
     - falls within 8 ``link_clk`` cycles after ``rst_n`` falls, as in the base revision, and
       rises with the idle word within 8 ``link_clk`` cycles after ``rst_n`` rises
   * - both
     - as the later of the two releases

The link side leaves reset on the second edge of its synchronizer, and the output register loads
the idle word on the next edge. After ``rst_n`` the core synchronizer releases on the second
``clk`` edge and the core side becomes live on the third. That level crosses two ``link_clk``
flops, and the reader loads the idle word on the next edge. This takes at most three ``clk``
cycles and four ``link_clk`` cycles, or 53.4 ns against the 64 ns of the bound. The first word
after either reset is always the idle word, because the buffer is empty then.

An idle word that waits for ``link_ready`` can take one grant that the base revision would have
given to a link word. This happens at most once each time the buffer runs empty, so the peak of
the buffer under the link contract rises by at most one word, to 976 of 1,024. The contract
itself is unchanged. With ``link_ready`` held high the link still takes one word in every cycle
while words are waiting.

The change adds no port and no flop. The output register's data input gains the idle word as a
third choice, selected from ``landed`` alone, and ``link_valid`` becomes the inverse of the flush
request. ``link_ready`` still reaches only the prefetch FIFO's pop and the output register's
enable.

Tests of the revision
~~~~~~~~~~~~~~~~~~~~~

The revision's testbench is the base testbench with the patch in ``eco/`` applied. Its receiver
drops idle words by their code before it compares frames, and it adds these checks:

* ``link_valid`` is high in every ``link_clk`` cycle from the ninth after both resets are high.
* A word with bit 31 clear is either the header's first word or the idle word.
* After ``link_rst_n`` alone, ``link_valid`` is low up to the third edge and carries the idle word
  after it.
* The first word after ``rst_n`` alone is the idle word.

The base runs keep their cases and are checked by these rules too. Two runs are added:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
   * - ``idle``
     - 4 bits per pixel with ``link_ready`` high, so the buffer runs empty inside slices, before the
       frame end and in blanking, then ``link_ready`` in bursts of 16 cycles and at random in 45%
       of cycles, so that link words arrive behind a held idle word. The run fails unless each of
       these cases occurred.
   * - ``idle_reset``
     - two link resets and two core resets in blanking while idle words are sent, once with
       ``link_ready`` high and once with an idle word held. The run fails unless the first cycle
       after at least two resets of each kind was checked.
