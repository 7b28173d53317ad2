Design review
=============

The plan was reviewed against the requirements before design work started, by reading it through
concrete cases: ordinary operation, limits and mode changes, and budgets. A second review of the
plan added three cases (S1 to S3), a probe of the input timing one (S4) and the layouts two
more (S5, S6). The planned line-buffer clock trees of release 1.6 were reviewed from the
requirements and the specification alone before their layout (C1 to C7), and so were the ways to the line-buffer macro pins of release 1.7 (C8 to C17) and the budgets of the 150 MHz speed grade (G1 to G8). Every fault below was shown on a worked case and the plan or the specification
now carries its fix. The last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The stream did not carry the truncation level. Magnitudes {5,0,0,0} at level 0 and
       {10,0,0,0} at level 1 gave the same 17 bits.
     - serious
     - every step opens with its level, one bit when it repeats and five when it changes
     - model decoder check of every expected stream, bench run ``levels``
   * - R2
     - Padding piled up at slice ends, so a black frame at 8 bpp with the link at 40% filled the
       rate buffer to 32,725 of 32,768 bits.
     - serious
     - the remaining budget is clamped after each step to the schedule plus a 1,024-bit bank and to
       124 bits a remaining step, and the step is padded by the clamped amount
     - bench run ``contract`` (black and dark frames at the worst grant pattern), peak derivation
       in the specification
   * - R3
     - A link share averaged over a line pair did not bound the buffer. 20 to 25% during the odd
       line left 35,800 to 37,900 bits in a 32,768-bit buffer.
     - serious
     - the link contract is a minimum of 26 grants in every window of 64 link cycles, with the
       video timing it assumes
     - bench runs ``contract`` and ``overflow``, integration notes
   * - R4
     - The change order's idle word could occur in coded data, so a receiver that drops idle words
       would slip by 32 bits.
     - serious for the change order
     - every link word from the buffer has bit 31 set and carries 31 bits, the idle word has it
       clear
     - bench run ``gaps`` in this revision, the change order's own bench later
   * - R5
     - Some configurations could not end a slice on its exact count (a 192-pixel last slice, or a
       budget below the floor cost).
     - serious
     - the line width must be a multiple of the slice width, and the bits per slice must lie from
       the floor cost to 8 bits per pixel
     - bench run ``config``
   * - R6
     - Narrow slices gave more steps than cycles (a 360-wide slice needs 184 steps in 180 cycles).
     - serious
     - slice widths are multiples of 32
     - bench runs ``narrow`` and ``workload``
   * - R7
     - Three south-facing line-buffer rows left 86 tracks for about 141 chain nets at the west
       side.
     - serious
     - rows 1 and 2 face one shared channel, row 3 faces the core, the chains pass between rows at
       the east end only
     - global-route congestion map of the stack at the first placement
   * - R8
     - One reader could not sit at the east end of two rate-buffer channels 374 um apart.
     - minor
     - the rate buffer is a 2 x 2 block in the south-east corner with one shared channel
     - placed layout picture, ``link_ready`` and ``link_data`` path reports
   * - R9
     - The change order's two flops had no clock leaf to join, because the kit's fanout limit of 8
       binds clock nets.
     - serious for the change order
     - the ``link_clk`` leaves within 50 um of the reader are built with at most six sinks
     - the clock stage's own check, which stops the flow if a ``link_clk`` leaf within 50 um of
       the reader drives more than six sinks
   * - R10
     - SRAM budgets used raw datasheet figures. DIN hold at the slow corner is about 1.05 ns
       against 0.27 to 0.39 ns of clock-to-Q.
     - minor
     - read budget of 5.5 ns plus the load multiplexer, macros clocked early (0 to 0.3 ns in the
       plan, 0 to 0.5 ns once derived from the Liberty, see S6), delay cells in the pin channels
     - setup and hold reports at every SRAM pin at both corners after the clock tree
   * - S1
     - The floor cost left out the level change. A 32-wide slice with 80 bits could reach its
       last step with 5 bits left, where a change back to the last level costs 8.
     - serious
     - every slice starts with level 15 as its previous level, a level other than 15 must leave 4
       bits more than the floor while steps remain, and level 15 ignores the running target
     - model self-test of that case, bench run ``narrow``
   * - S2
     - After lost words a receiver could lock onto payload that equals the sync value, and stay
       there every frame.
     - serious
     - the header's first link word has bit 31 clear and differs from the idle word, and each
       frame ends with a zero-filled buffer word so the header starts a new one
     - bench runs ``overflow`` and ``link_reset``, which find every frame by that word
   * - S3
     - A reset of one domain alone cleared a Gray pointer asynchronously, so the other side could
       capture a false pointer and send stale words.
     - serious
     - pointers have no asynchronous reset. A reset becomes a stop on both sides by a synchronized
       handshake, and each side clears its own pointer in its own clock once both have stopped
     - bench runs ``core_reset``, ``link_reset`` and ``reset_sweep``, and the rate buffer's
       pointer assertion
   * - S4
     - A probe of the input timing found that ``vid_vs`` could rise as late as 64 cycles before the
       next frame's first line. The frame end, 257 cycles after the rise, then came after the next
       frame start, which cleared the last partial word (28 of 32 words arrived).
     - moderate
     - the specification requires ``vid_vs`` to rise at least 320 cycles before the next frame's
       first line, which every panel timing meets with lines to spare
     - the bench's timing rules in ``tests/make_cases.py``
   * - S5
     - The first layouts placed the SRAMs edge to edge. Their own Metal1 and Metal2 shapes then
       came 0.05 to 0.12 um apart across the joint, 303 markers of M1.b and 2,578 of M2.b, which
       sign-off did not see because it takes the kit's macros as black boxes.
     - serious
     - facing macros stand 2.4 um apart, derived from the kit's well, metal and strap spacing
       (specification, Floorplan)
     - the floorplan check's macro gap rule and its failing copy, and the kit's deck run on the
       merged layout around every macro pair (``make macro_drc``, run record ``macro_drc``)
   * - S6
     - A macro's clock pin put on a tree net picked by the placement estimate drifted up to 0.3 ns
       once routed, because clock wires into the macro channels run round the macros. Buffers in
       front of the chain registers held the leads but made registers on port paths late.
     - serious
     - the leads are measured and set on global routes and again on the extracted routes, and
       the lead window is derived from the SRAM Liberty as 0 to 0.5 ns; from release 1.4 clock
       nets enter the macro channels only through their entries (S9)
     - the clock and final stages' lead checks, run record ``macro_gap``
   * - S7
     - Release 1.2 carried no spare cells, so any late change, the idle-word rule among them,
       added or moved cells and needed a full mask set.
     - moderate
     - spare groups in the base (specification, Floorplan, Spare cells): one sized for the
       change order beside the link reader, the others placed from the registers so that none
       lies more than 250 um from a group; flops behind clock gates that are off in the
       functional mode, on their leaves and chains
     - ``make spare_check`` and ``spare_check_fails``, the table of ``make spare_table``, and
       sign-off of the base (equivalence, structure, crossings, scan shift, power)
   * - S8
     - The idle-word revision of release 1.2 was a placement ECO of 47 cells.
     - moderate
     - the revision is a metal-only change of the base with spares (``flow/eco.tcl``), which stops
       if a cell is added, moved, sized or removed
     - sign-off of the revision with ``[frozen]`` keeping ``base_layers``, ``placement`` and the
       unchanged layers, the ECO's change counts, the shapes above Metal4 compared on the final
       layouts (``make eco_upper_shapes``), and the masks compared by layer (``make eco_masks``)
   * - S9
     - The tree builder prices a clock wire straight across a macro row, where the router takes it
       round the row. In release 1.3 the line-buffer chain registers were clocked up to 0.73 ns
       after the mean of the tree, the skew over the registers was 0.86 ns, and the routed stage
       added 1,799 cells where release 1.2 added 620.
     - serious
     - each clock net with loads in a channel between macro rows hands them to a buffer inside the
       channel at an open end or at a gap between columns (specification, Floorplan, Macro
       clocking)
     - the final stage's clock report (skew over the registers, with the macros' leads apart),
       the lead checks of the clock, route and final stages, and run record ``release_1_4``
   * - C1
     - The route stage's gate move for skew and the macro lead rules both act on all six
       line-buffer macros at once. A move that takes half of each macro's chain registers 0.25 ns
       earlier lowers a 0.10 ns lead to about -0.025 ns, and a chain delay buffer on a gate can
       raise the skew again, so the two rules could undo each other.
     - serious
     - the route stage moves gates first (at most three times), sets the leads after them on the
       same extraction, and then alternates edges and leads at most three passes, stopping on
       more; the leads move macro pins on the free tree, and a chain delay buffer goes on a gate
       only where a line-buffer pin cannot move (specification, Line-buffer clock trees). The
       reviewer's separate leads for the write and read chains were not adopted
     - the route and final stages' lead checks (window 0 to 0.5 ns), run record ``release_1_6``
   * - C2
     - The lead window was derived from a 0.15 ns difference between global routes and routes,
       and the new subsection named 0.25 ns for the gated trees.
     - moderate
     - the specification says which figure is which: 0.15 ns for the macros' leads, 0.25 ns the
       lateness of the gated trees up to release 1.5, which the route stage's skew reading covers
     - the final stage's lead check on extracted routes
   * - C3
     - The route stage's trigger of 0.42 ns had no derivation, and a move that raised the skew
       was not taken back.
     - moderate
     - 0.42 ns is the bar of 0.50 ns less 0.08 ns for the later reroutes; a seed over the bar
       after the moves is listed with its figures rather than stopped
     - the project's skew script at every seed (run record ``release_1_6``)
   * - C4
     - The size-1 clock gates drove their branches directly, up to 2,000 um of wire on one net.
     - moderate
     - each gate drives one sg13g2_buf_16 beside it, the root of its tree
     - ``make gate_trees`` (levels and wire below each gate)
   * - C5
     - The strip between the die edge and the stack had no stated room, and the nets through each
       entry of the channel were not listed.
     - moderate
     - the strip is counted as room for three clock nets, and the specification names the nets
       through the gap, the strip and the east end; the floorplan check does not test it
     - the clock stage's channel buffers in its log, global route overflow and the router's
       markers at every seed
   * - C6
     - The tree builder would pad the short row-3 branches by any means, and balancing at the slow
       corner could leave the line buffer's own shift paths skewed at the fast corner.
     - minor
     - both branches of the write gate have five cells to a register, the row-3 branches are held
       from the tree builder, and the skew is reported at the fast corner too
     - the clock and final stages' latency reports at both corners, hold at sign-off
   * - C7
     - The macro size behind the gap's length was not given, and the gates kept their place only
       through the clock stage.
     - minor
     - the specification gives the macro size (784.48 by 118.78 um, a gap of 240 um), and the
       gates are fixed from the clock stage to the end
     - ``make gate_trees`` on the final layout (gate places)
   * - C8
     - The macro pins' lead is what the tree builder's balance leaves between the gated chain
       registers and the free macro pins, not a delay built for it, so a seed where the balance
       falls otherwise has no planned margin.
     - serious
     - not fixed: the specification says that the lead is an outcome of the balance and keeps the
       lead rules as the guard. A lead built into the tree (an insertion delay in the macros' timing
       views) was not tried, since the flow's timer reads the same views
     - leads at the clock stage's first reading and on the final extraction at seeds 1 to 4, and
       chain delay rounds counted, run record ``release_1_7``
   * - C9
     - The only evidence was read on global routes, whose error of 0.15 ns can take a lead of
       0.074 ns below the window.
     - serious
     - the route stage reads the leads again on extracted routes and moves a pin under 0.10 ns up
       one level; the record gives each macro's lead on the final extraction at every seed
     - the final stage's lead check, run record ``release_1_7``
   * - C10
     - The route stage's gate moves shift half of each macro's chain registers, and a channel pin
       has one clean move before its net runs past the repeater spacing.
     - moderate
     - not changed: the route stage moves gates first and sets the leads after them on the same
       extraction (C1), and the final stage reports the skew after the last lead change
     - the final stage's skew and lead reports at every seed
   * - C11
     - The leaves of the macro pins were the tree builder's choice, and nothing checked that no
       clock wire crosses the stack.
     - serious
     - the clock stage stops on a clock net that joins pins below and above a line-buffer row; the
       channel's open end gets a door so that the builder reaches it from outside. Leaves planned
       and fixed before the tree were tried at seeds 1 to 4 and raised the leads of seeds 2 and 4
       to 0.42 to 0.60 ns, so the leaves stay the builder's
     - ``stack_crossings`` in the clock stage at every seed, ``make stack_crossings_fails``
   * - C12
     - No cell size, delay or edge was derived for the macro paths.
     - moderate
     - not fixed: the specification gives the ways and their lengths; the cells are the builder's,
       and the edges are held by the route stage's edge check and sign-off
     - sign-off's edge check at every seed
   * - C13
     - The lead window is stated as 0 to 0.5, 0.05 to 0.45, 0.10 to 0.45 and 0.10 to 0.40 ns in
       different places, and its corner and derate are not said.
     - minor
     - not changed in this release: 0 to 0.5 ns at the slow corner without derates is the window,
       and the others are the stages' aims and triggers inside it
     - the final stage's lead check
   * - C14
     - The strip's use by signal nets and the west-edge pins is not counted, and integration is not
       told that clock wires run in the block's west margin.
     - minor
     - not changed: the strip carries the same two clock nets as in release 1.6
     - global route overflow and the router's markers at every seed
   * - C15
     - A pin rule by distance alone would take in the rate buffer's pins, which also lie outside
       their channel.
     - moderate
     - the rule selects the line buffer's instances, and the rate buffer keeps the handling of
       release 1.6 (specification, Macro clocking)
     - the rate buffer's leads at every seed
   * - C16
     - The macro pins share the free clock's channel nets with the spare clock gates, whose number
       and places change with the seed.
     - minor
     - kept: the side split follows the loads' spread
     - leads at every seed
   * - C17
     - The subsection read as history, and its pin place disagreed with the middle of the face.
     - minor
     - the pin's place is given from the macro's view (386.5 um from the west end of its face)
     - none
   * - G1
     - The grade's contract counted every grant of the odd line, but the buffer is empty when the
       line starts and the first word needs at least four link cycles to reach ``link_valid``. At
       26 grants in 64 with the high run over those cycles, 474 grants move words and the core
       side sees 1,025 words of a 1,024-word buffer.
     - serious
     - the start-up cycles enter both derivations (the base keeps 20 whole windows), and the grade's
       link layer must grant 27 cycles in 64, which leaves 17 words of room
     - bench case ``contract_150`` at 6.666 ns with 37 idle and 27 ready cycles, three frames that
       start at different phases of the pattern
   * - G2
     - The base's contract gave 21.66 us for 2,708 core cycles, which is 19.34 us.
     - moderate
     - corrected, the link cycles were right
     - none
   * - G3
     - The line buffer's read path had no budget at 6.666 ns: 0.36 ns is left for the load
       multiplexer and its wire, against 0.82 ns in the base.
     - moderate
     - the budget is stated, and only the load multiplexer and its buffers may stand between
       ``DOUT`` and the chain register
     - sign-off's setup slack on the read-chain registers at every seed of the grade
   * - G4
     - The Gray bound equals the core period, so a launch skew between the pointer's bits could let
       a newer change arrive before an older one.
     - minor
     - not changed: the bounded paths keep at least 5.1 ns of the 6.666 ns bound at seed 4, far
       more than the skew bar of 0.50 ns, so no later change can overtake an earlier one
     - sign-off's slack on the crossing bounds at every seed of the grade
   * - G5
     - The status outputs' 2.866 ns does not show the clock insertion that it carries.
     - minor
     - not changed: sign-off counts the port budgets from the mean clock arrival, which holds the
       insertion
     - sign-off's setup slack on the status outputs at every seed of the grade
   * - G6
     - Figures derived at 140 MHz were not restated for 6.666 ns: the edge limit's share, the
       address paths' slack and the length of a line pair.
     - minor
     - the grade's values are given beside the base's
     - none
   * - G7
     - The specification did not say whether the grade reuses the base's netlist, so its starting
       utilization was open.
     - minor
     - the grade is synthesized anew, and its starting utilization is given (49.97%)
     - ``make check_floorplan`` on the grade
   * - G8
     - The reset handshake takes five ``link_clk`` cycles, not four.
     - minor
     - corrected, with its length in each grade (97 and 94 ns), still under the 128 ns minimum
     - bench runs ``core_reset``, ``link_reset`` and ``reset_sweep`` at both periods
