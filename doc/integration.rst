Integration notes
=================

``lyddite_enc`` is delivered as a hardened block in two revisions, the base and the idle-word
revision, and in a 150 MHz speed grade of the base (section Speed grades), each with its GDS,
LEF, Liberty views for the slow and fast corners, the final netlist, SPEF at the max and min RC
corners and the SDC of both modes. It is placed once on the chip and
needs two clocks, two resets and one supply pair.

Hand-off views
--------------

``make views`` writes the views of the routed layout in ``BUILD`` into ``BUILD/views``. It runs
with ``BUILD=build/lyddite_enc`` for the base, ``BUILD=build/lyddite_enc_eco`` for the idle-word
revision and ``GRADE=150`` for the 150 MHz grade. It reads only the revision's final database, netlist and GDS and rebuilds
nothing, so the GDS step must have run on the same route. On the base layout it took 20 seconds with ``FLOW_THREADS=2``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``lyddite_enc.gds``
     - the layout with the cells and SRAMs merged in
     - copy of the flow's final GDS
   * - ``lyddite_enc.lef``
     - outline, pins and an obstruction over the whole outline on every layer that the block
       uses (Metal1 to TopMetal1)
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``lyddite_enc.v``
     - the final netlist
     - copy of the flow's final netlist
   * - ``lyddite_enc_slow_1p08V_125C.lib``, ``lyddite_enc_fast_1p32V_m40C.lib``
     - timing models of the functional mode
     - ``write_timing_model``, one layout-tool session a corner
   * - ``lyddite_enc_max.spef``, ``lyddite_enc_min.spef``
     - parasitics at the max and min RC corners
     - the layout tool's extraction
   * - ``lyddite_enc_func.sdc``, ``lyddite_enc_shift.sdc``
     - constraints of both modes as the routed layout is timed
     - ``write_sdc`` after the clock trees are built

* Each Liberty view is written in a session that has only its own corner loaded. With both
  corners loaded, the fast view would take the slow corner's clock-to-output and hide hold misses
  at the top.
* The timing models are written from the functional constraints without ``set_driving_cell``,
  because the driver's delay would otherwise be counted into every arc from an input. The tool
  leaves exceptions with ``-to`` out of a model. In these constraints they are only the bounds
  between the two clocks, which no port path takes.
* The SPEF files are extracted as sign-off extracts them, with the kit's nominal rules, the
  technology LEF's cut resistances and all capacitance scaled by 1.12 (max) or 0.88 (min). The
  extraction engine is the layout tool's, so the files are close to sign-off's own but not the
  same. Sign-off's timing figures rest on its own extraction.
* Input and output delays in the SDC count from a register near the mean clock arrival
  (``-reference_pin``), as in the committed constraints. Every input is driven by sg13g2_buf_2
  and every output drives 15 fF.
* The target ends with a check that fails on a missing or empty view, on a port of the netlist
  that the LEF or a Liberty view lacks, and on a LEF pin out of the committed pin order.
  ``make views_fails`` runs the same check on a damaged copy of the views and passes only if the
  check finds every fault.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
   * - ``clk``
     - 7.142 ns (140 MHz), video and core
     - 40 ns (25 MHz)
   * - ``link_clk``
     - 8.0 ns (125 MHz), link port
     - 40 ns (25 MHz)

* ``link_clk`` comes from the link layer. The two clocks are asynchronous, and the block makes no
  assumption about their phase.
* Both clocks must run continuously, in and out of reset, and each reset must stay asserted for at
  least 16 cycles of each clock (128 ns at the nominal clocks). Shorter resets leave the rate
  buffer's pointers in an undefined state.
* Each reset pin drives a buffer tree inside the block (about 1,160 buffers for ``rst_n``, 27 for
  ``link_rst_n``). In scan shift, where the pins reach every register directly, the recovery from
  ``rst_n`` keeps 3.0 ns of its 7.0 ns bound at the slow corner at the release's placement seed.
* A core reset alone withdraws the word on the link and leaves the link side reading an empty
  buffer. A link reset alone makes the core side drop the rest of the current frame.

Link-layer contract
-------------------

The link layer owns ``link_ready``. It must raise it in at least 26 cycles of every window of 64
consecutive ``link_clk`` cycles (27 with the 150 MHz grade, section Speed grades), which is 40.6% of the link against the 40.2% that the densest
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

The two revisions differ only in what the link carries while the buffer is empty:

.. list-table::
   :header-rows: 1

   * - Revision
     - Buffer empty
   * - base
     - no idle word, ``link_valid`` is low
   * - idle-word revision
     - the idle word 0x00000000 with ``link_valid`` high

The link layer must drop idle words when it takes the idle-word revision. Note that
``link_valid`` is then high in every cycle outside a reset. The exact outcomes and the reset
timing of that revision are in ``doc/interface.rst``, section Idle-word revision.

Speed grades
------------

The block comes in two speed grades from the same RTL, each laid out and signed off on its own.
A chip takes one of them, by the core clock that its video timing needs:

.. list-table::
   :header-rows: 1

   * - Grade
     - Level and build folder
     - ``clk``
     - Panel timing
     - Link contract
     - Revisions
   * - base
     - ``lyddite_enc``, ``build/lyddite_enc``
     - 7.142 ns (140 MHz)
     - 2,074 core cycles a line
     - 26 of 64 link cycles
     - base and idle-word revision
   * - 150 MHz grade
     - ``lyddite_enc_150``, ``build/lyddite_enc_150``
     - 6.666 ns (150 MHz)
     - 2,222 core cycles a line (782 blanking)
     - 27 of 64 link cycles
     - base only

The grade's ports, pin places, outline, supplies, reset rules, ``link_clk`` and shift mode are the
base's, and its views carry the same cell name, ``lyddite_enc``. What differs at the ports:

* The video inputs and status outputs keep their budgets in nanoseconds, 3.2 ns and 3.6 ns
  outside the block, which are 48% and 54% of the grade's period instead of 45% and 50%.
* The budgets count from the mean clock arrival at the registers, which is 2.148 ns in the grade
  at the release's seed against 2.025 ns in the base, so the grade's Liberty views give other
  arcs at the same pins.
* The link layer must raise ``link_ready`` in at least 27 cycles of every 64 (specification, Link
  contract of the 150 MHz grade), because the odd line's words come in 1,200 link cycles instead
  of 1,286.
* The grade has no idle-word revision. A chip that needs the idle word takes the base.

``make GRADE=150 views`` writes the grade's views into ``build/lyddite_enc_150/views``. Its check
also refuses functional constraints whose core period is not the grade's.

Video source
------------

* Two pixels a cycle on ``clk``, lines delimited by ``vid_de``, at least 64 cycles between lines
  and 512 cycles of vertical blanking, an even number of lines a frame. ``vid_hs`` is not used.
* ``vid_vs`` must rise at least 320 cycles before the first line of the next frame.
* Configuration packets ride in vertical blanking and must end at least 32 cycles before
  ``vid_vs`` falls. ``status_cfg_error`` reports a rejected packet.

Physical
--------

The pin order is committed in ``flow/pin_order.csv``, which lists every signal pin with its edge,
its layer and its place along the edge. Places count from 1 at the south end of the west and
east edges and at the west end of the south edge. The north edge has no pins. Each pin is a
0.72 x 0.20 um shape at the die edge. The floorplan check holds the placed layout to the file,
and the views check holds the hand-off LEF to it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Signals
     - Span along the edge
   * - west
     - Metal3
     - 65
     - ``vid_data[59:0]``, ``vid_de``, ``vid_hs``, ``vid_vs``, ``clk``, ``rst_n``
     - y = 28 to 754 um
   * - east
     - Metal3
     - 39
     - ``link_data[31:0]``, ``link_valid``, ``link_ready``, ``link_clk``, ``link_rst_n``,
       ``status_cfg_error``, ``status_frame_active``, ``status_overflow``
     - y = 171 to 516 um
   * - south
     - Metal2
     - 18
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``scan_mode``
     - x = 27 to 827 um

The spans are those of the layout that the pin order file was written from.

* Signals use Metal1 to Metal5. The LEF blocks Metal1 to TopMetal1 over the whole outline, so
  the chip routes across the block on TopMetal2 only.
* The block's supply pins are its TopMetal1 straps, vertical and 75.6 um apart for each rail,
  and one short VDD strap at x = 1547.48 um over the rate-buffer banks, from the bottom edge up
  to 420 um.
* The chip owns TopMetal2 and the metal fill. The block's GDS has filler cells in its rows but no
  metal or active fill. Without it the kit's density rules fail on the block alone: the global
  minimum densities of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 (AFil.g, M1.j to M5.j,
  TM1.c, TM2.c) and the 800 um window coverage of Metal1 to Metal5 (M1Fil.h to M5Fil.h). The
  chip's fill must bring these up over the block's area.
* The chip feeds the block where its TopMetal2 straps cross the block's TopMetal1 straps. The
  static drop figure of the block assumes horizontal TopMetal2 straps 150 um apart for each rail,
  with the VSS straps midway between the VDD straps and a via stack at every crossing. That gives
  293 VDD and 300 VSS feed points, which ``flow/power_sources.py`` writes from the power grid and
  sign-off reads from ``signoff/lyddite_enc.sources.toml``. The figure counts only the block's own
  share of the drop, 0.12% (1.41 mV) on the worst rail in the release 1.1 sign-off run of the
  base layout (run record Release 1.1).
* Scan has eight chains, seven on ``clk`` and one on ``link_clk``, shifted at 25 MHz with
  ``scan_en`` and ``scan_mode`` high.

Later changes in metal
----------------------

From release 1.3 the base carries spare cells (specification, Floorplan, Spare cells), so a
small change to a delivered revision changes metal and via layers alone. The idle-word revision
is made so (``flow/eco.tcl``, run record ``release_1_4``), and a later change follows the same
steps:

1. Change the RTL and synthesize it; the revision's netlist takes the base's scan flops, chains
   and spare cells as they stand (``flow/eco_chains.tcl``, ``flow/eco_target.tcl``).
2. The routed base takes on that netlist. Each cell that the update adds goes onto the nearest
   unused spare of its function, whose inputs leave their tie cells; a cell that no longer
   serves stays in place with its output on nothing. A net over the fanout limit hands its
   loads with the most slack to a spare buffer. The script stops if any cell would be added,
   moved, sized or removed.
3. Every net that the change does not rewire is held as it stands, a rewired net keeps its start
   wiring between the pins that stay on it, and the new wiring is routed on Metal2 to Metal4.
   Wiring above Metal4 that serves pins of both the old and the new net stays with the old one,
   and its via down to a moved pin is met by a spare antenna diode. Other nets' wiring on Metal1
   and Metal2 at a spare pin that the change uses is routed anew. The script stops if a shape
   above Metal4 is removed or added, and the masks are compared layer by layer
   (``make eco_masks``).

The stop on shapes above Metal4 can also be run on its own. ``make eco_upper_shapes`` compares the
Via4, Metal5 and higher shapes of every signal net between the base's final layout and the
revision's, with the same procedure as the ECO script, and fails naming each shape that was added
or removed. On the release 1.4 layouts both hold 51,542 such shapes and none differs. Its control
``make eco_upper_shapes_fails`` moves one Metal5 segment of a copy of the revision up a track and
passes only if the comparison fails with that segment gone and its copy new. Both run in
``make signoff`` beside ``eco_masks`` and ``eco_masks_fails``.

A new flop takes a spare flop: its data input leaves the tie cell for the new logic, and its
group's clock gate enable leaves the group's last spare flop for the new enable (or for a spare
inverter with its input tied low, a constant high). The flop keeps its leaf, reset and chain,
so the scan chains and the clock tree do not change.

At release 1.7's placement seed (seed 4) the idle-word revision uses four spare cells: the two
buffers of the ready pair beside the ``link_ready`` pin (``spare_ready_buf_2_0`` and ``_2_1``), which
take the new loads of the path's first two nets, and two antenna diodes of the link group
(``spare_link_antennanp_1`` and ``_3``) at vias of kept Metal5 wiring.
It changes Metal1 to Metal4 and Via1 to Via3 alone. Via4, Metal5, TopVia1 and TopMetal1 (the supply
straps) and every cell layer stay as in the base, so a later change of the same kind touches these
seven masks alone. The groups and their cells are in ``runs/spares.rst`` (38 groups with the ready
pair, 761 cells at seed 4), and the masks that the revision alters in ``runs/eco_masks.rst``. At
this seed the revision's ``link_ready`` paths keep +0.426 ns at sign-off's slow corner, over the
0.3 ns that the change order keeps.

A change that uses a spare inside a full group can fail. At placement seed 1 the same change took
a buffer of the link group, the ECO cleared two tie nets at its pins, their routes ran out of
tracks in the group's room, and the router's last cleanup added a Via4, on which the ECO stops
(run record ``release_1_7``). Such a stop is resolved by hand or by taking a spare outside the
group.

SRAM timing views
-----------------

The ten SRAMs are timed from the kit's own Liberty views, which exist for all three corners. The
fast view is characterized at -55 C, while the cells' fast corner is at -40 C.

* Setup and hold at the SRAM pins rest on them. In release 1.7's sign-off run of the base, the
  block's worst hold is 0.131 ns at the fast corner, into a rate-buffer SRAM's address. The macro clock leads that the
  clock stage checks rest on them too.
* The macro share of the power figure, and through it the drop figure, rests on the typical
  view.
* The hand-off timing models do not. No timed path from an input or to an output passes through
  an SRAM, as a path search on the base layout (functional mode, slow corner) showed.
