Release 1.4
===========

Release 1.4 takes back the area and clock skew that release 1.3 gave away, and makes the
idle-word revision a lighter metal-only change. The RTL, the bench, the spare plan, the pins,
the outline and the macro places are release 1.3's, and so is the placement: the placed DEF of
both releases is the same file.

The sign-off run
----------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` ran on a clean checkout of commit
9d4b1aa with ``build/`` empty (about 54 minutes, beside the extra DRC runs below). It built the
base to GDS, ran the floorplan and scan check, the kit's deck around the macros, the packer's
proofs and the netlist simulations, and signed the base off (``build/signoff/full``). Then it made
the idle-word revision as a metal-only change of that base, ran its simulations and its
equivalence proof, signed it off (``build/signoff/eco-full``), and wrote the spare and mask
tables:

.. code-block:: text

   macro_drc: 0 markers in the windows, 62594 in the guard band not counted
   scan shift: 1431 bits compared over 8 chains, 0 wrong
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN lyddite_enc (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, levels, faults, record
   scan shift: 1431 bits compared over 8 chains, 0 wrong
   OPEN  goals        6 of 7 items passed, 0 s
   SIGNOFF OPEN lyddite_enc_eco (not signed off): 29 passed; open: mutants, goals; not applicable: levels, faults, record
   spare check: pass
   gds layers: pass; layers that differ: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4

The packer's two proofs and the revision's proof gave EQUIVALENT. The goal left open is the cell
area of 801,000 um2 (825,666 um2). The final DEF files of both revisions equal those of the
working copy on which the figures below were first read and the extra DRC ran, byte for byte.

With ``--release`` (own ``--out``, on the same build, after the new ``runs/signoff.csv``):

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 1144 s
   FAIL  goals        5 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL lyddite_enc (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, levels, faults
   FAIL  mutants      0 of 2 items passed, 1181 s
   FAIL  goals        6 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL lyddite_enc_eco (not signed off): 30 passed; failed: mutants, goals; not applicable: levels, faults

Both fail on the mutant bars and the area goal alone; ``record`` passes against the new
``runs/signoff.csv``.

Release 1.3 against release 1.4
-------------------------------

Release 1.3's figures come from its record run (clean checkout of commit e475c90), release 1.4's
from the run above. The tables are written by ``flow/release_table.py`` into
``runs/release_1_4_tables.rst``, the worst path of every check of both revisions into
``runs/timing_1_4_paths.rst``, the cells and area by class and stage into
``runs/area_power_1_4.rst`` (``flow/area_power.py``), the cells that the clock and routed stages
added and resized by reason into ``runs/stage_changes_1_4.rst`` (``make stage_changes``), and the
routed wire by net class and layer into ``runs/wire_changes_1_4.rst`` (``make wire_changes``).

.. include:: release_1_4_tables.rst

Overflow is 0 on every layer in both releases, and TNS is 0 in every mode and corner.

Area: the edges and leads where they are made
---------------------------------------------

Release 1.3's growth was traced by stage and cause in run record ``growth_1_3``. Beyond the
spares it sat in the clock and routed stages, and both came from the clock tree. The tree
builder prices a clock wire straight across a macro row, while Metal4 and the lower layers
cannot cross a macro and the router takes the wire round the row. The line-buffer chain
registers in the channel between rows 1 and 2 were therefore clocked late (2.35 to 2.89 ns
against a mean of 2.16 ns). The clock stage bought leads for the macros with lead buffers and
the chain delay buffers, and its setup repair found 220 endpoints short of its margin. The routed
repair then started at -0.399 ns with 534 endpoints, and added 752 setup and 924 hold buffers.

Release 1.4 builds the tree so that what the tree builder prices is what the router builds
(specification, Floorplan, Macro clocking). Each clock net with loads in a macro channel hands
them to a buffer inside the channel at an open end or at a gap between columns, with a second
buffer beyond a gap's far end. The line-buffer channel has the 2.4 um gap between its columns and
the strip between the stack and the die's west edge, besides its east end; the rate-buffer
channel has the 20 um corridor, the strip at the east edge and its west end. A 2.4 um gap carried
one clock net on global routes, so the nets with the most channel loads take the gaps first. The
leads are set on the built tree by moving macro pins one level up, without chain delay buffers.
On this layout no lead buffer and no chain delay buffer was needed in either stage.

Cells added and resized by the routed stage (``runs/stage_changes_1_4.rst``; release 1.2's from
``runs/stage_changes_1_3.rst``):

.. list-table::
   :header-rows: 1

   * - Release
     - Added
     - Resized
     - Setup buffers
     - Hold buffers
     - Data edges (sized / repeated)
   * - 1.2
     - 620
     - 218
     - 0
     - 552
     - 0 / 0
   * - 1.3
     - 1,799
     - 1,176
     - 752
     - 924
     - 12 / 1
   * - 1.4
     - 752
     - 175
     - 0
     - 679
     - 14 / 1

The routed repair of release 1.4 starts at +0.004 ns on the layout tool's extraction, with 179
pins at or over their limits less the margin, and ends at +0.522 ns. The routed edge check, on
OpenROAD's timer with sign-off's capacitance, found 20 pins over 0.93 ns in its first round and
none in its second; the clock edges were under 0.5 ns throughout. The clock stage added 3,453
cells (release 1.3: 4,484), among them 1,033 hold buffers (1,270) and 775 setup buffers that
stayed (1,452), and its setup repair started from 83 endpoints short of its 0.5 ns margin (220).

Standard-cell area is 825,666 um2 (release 1.3: 847,599), of which 11,632 um2 are the spares
(five of the 76 spare flops are sg13g2_sdfrbpq_2, one more than in release 1.3, sized up by the
repairs, which treat the spare flops as the scan flops they are). Without the spares that is 814,034 um2, 283 um2 under
release 1.2's 814,317. The goal of 801,000 um2 stays open on its pending row.

Wire length fell from 3,431,047 to 3,337,599 um (release 1.2: 3,305,732). Run record
``growth_1_3`` found that release 1.3's rise of 125,315 um sat almost wholly in signal nets (86%)
whose pins differed from release 1.2's, that is the nets of the repairs' buffers; the spare and
spare tie nets took 13,956 um (11%), and the router's wire over half-perimeter stayed at 1.07. The
placement itself changed too: the room west of the link reader is 48 um wide where release 1.2's
blockage there was 30 um, and same-named registers moved 36.9 um on average. Release 1.4 keeps
that placement; the 93,448 um it saves are again in the repairs' nets (``runs/wire_changes_1_4.rst``:
signal nets -91,732 um, clock nets -883 um, spare nets -789 um).

The clock tree
--------------

Skew of ``clk`` over its 7,877 registers (the 10 SRAM clock pins apart), spares included, at the
slow corner, from the final stage's report (``8_final_latency.rpt``, ``report_clock_latency`` in
``flow/tree.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Earliest register clock pin
     - 2.022 ns, ``spare_g07_flop_0/CLK``, behind its group's clock gate
     - 1.832 ns, ``u_front.u_haar.high_chroma[18]$_DFF_PP0_/CLK``, a plain leaf near the clock
       pin on the west edge
   * - Latest register clock pin
     - 2.886 ns, ``u_front.u_line_buffer.read_chain[167]$_DFF_PP0_/CLK``, behind the line-buffer
       read gate, its delay buffer and a gated tree routed round the macro rows
     - 2.311 ns, ``u_front.u_line_buffer.write_chain[61]$_DFF_PP0_/CLK``, behind the
       line-buffer write gate, on the part of its tree south of row 3
   * - Skew over the registers
     - 0.864 ns
     - 0.478 ns (bar 0.50)
   * - Mean insertion delay
     - 2.154 ns (registers and SRAMs)
     - 1.974 ns
   * - Sign-off's clock skew figure
     - 0.894 ns
     - 0.460 ns
   * - SRAM clock leads
     - 0.014 to 0.216 ns
     - 0.030 to 0.307 ns (window 0 to 0.5 ns)
   * - Delay cells
     - 1,147
     - 990

Release 1.3's figures are read the same way from its final layout with OpenROAD's timer on the
final stage's slow parasitics (the report of that release counted the SRAM clock pins among the
registers, 0.885 ns). The line-buffer chain registers of release 1.4 lie between 2.01 and
2.31 ns: those in the channel behind their entry buffers at 2.01 to 2.14 ns, those south of
row 3 at 2.09 to 2.31 ns. Line-buffer macro 5 leads its chain by 0.030 ns, the smallest lead of
the layout, inside the window but with little room.

Hold at the fast corner is +0.122 ns in both revisions (bar +0.080).

The reset tree
--------------

Sign-off's worst setup figure of the base is the shift mode's recovery from ``rst_n`` to a
line-buffer write chain register, +0.383 ns against its 7.0 ns bound (release 1.3: +0.418 ns to
``write_chain[225]``; release 1.2: +1.352 ns). Run record ``growth_1_3`` found where release 1.3
lost the 0.93 ns: all of it before the scan-mode reset multiplexer ``_24831_``, which the path
reached at 1.86 ns against 0.87 ns in release 1.2. Release 1.2's trunk from the pin to the
multiplexer had 4 setup buffers; release 1.3's had 15 cells, nine of them load buffers that the
clock stage's load repair added in pairs 6 to 12 um apart, each stage 0.10 to 0.12 ns, and the
multiplexer stood 219 um further north. The tree after the multiplexer was as fast as before
(4.47 ns against 4.52 ns). Release 1.4 keeps the placement and the repairs, and its trunk is the
same kind: 15 buffers and 2.06 ns up to the multiplexer, then 4.02 ns of tree. The figure passes
the goal of 0.10 ns; it was not improved in this release.

.. code-block:: text

     1    9.1461    0.0455    0.0231    0.0231 ^ rst_n (in)
     1   15.3762    0.0337    0.1126    0.1357 ^ rebuffer1418/X (sg13g2_buf_8)
     1    4.1022    0.0413    0.1027    0.2385 ^ load_slew10877/X (sg13g2_buf_1)
     ...
     3   25.9610    0.0970    0.1706    2.0568 ^ load_slew10949/X (sg13g2_buf_2)
     2   12.9494    0.0681    0.2272    2.2840 ^ _24831_/X (sg13g2_mux2_2)
     ...
     7   53.0964    0.3422    0.3837    6.2965 ^ rebuffer6553/X (sg13g2_buf_1)
                                        6.3019   data arrival time
                              7.0000    7.0000   max_delay
                             -0.3154    6.6846   library recovery time
                                        0.3827   slack (MET)

The revision: margin and masks
------------------------------

``flow/eco.tcl`` on the routed base, with the revision's netlist (counts from
``build/lyddite_enc_eco/13_eco_changes.rpt`` and sign-off's frozen check):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - cells added, moved, resized, removed
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - spare cells used
     - 1 (``spare_link_inv_1_1``, sg13g2_inv_1)
     - 2 (``spare_link_inv_1_0``, sg13g2_inv_1; ``spare_link_buf_2_3``, sg13g2_buf_2)
   * - nets rewired (the ECO's count)
     - 10
     - 10
   * - nets rerouted (sign-off's frozen check)
     - 15
     - 10
   * - shapes above Metal4 removed and added
     - not counted
     - 0 and 0
   * - masks changed
     - Metal1 to Metal5, Via1 to Via4 (nine)
     - Metal1 to Metal4, Via1 to Via3 (seven)
   * - ``link_ready`` to the reader, slow corner, sign-off
     - +0.444 base, +0.280 revision
     - +0.490 base, +0.380 revision

The update again puts eight loads on the NAND2 behind ``link_ready``. The change now takes the
worst ``link_ready`` path, finds the net on it that the update loaded, and hands the loads with
more than 0.3 ns of slack to the nearest spare buffer of the link group, which takes eight.
Sign-off's path after the change:

.. code-block:: text

     input9551/X (sg13g2_buf_8)                          0.1276
     _24971_/Y (sg13g2_nand2b_2)   fanout 5, 32.24 fF    0.2690
     _24972_/X                                           0.2305
     ...
     _25034_/Y                                           0.3905
     data arrival 7.8709, required 8.2505, slack 0.3796 (MET)

To keep Via4 and Metal5, every net that the change does not rewire is held as fixed wiring while
the change is routed, and a rewired net keeps its start wiring, with the patches and joint wires
that hang on it, between the pins that stay on it; the new wiring is held to Metal2 to Metal4,
and the router's last cleanup runs under the same holds. The script stops if any shape above
Metal4 is removed or added. Its ``[frozen]`` table names the layers Via4, Metal5, TopVia1 and
TopMetal1, and sign-off's frozen check finds 0 changes on each. ``make eco_masks`` gives the seven
layers Metal1 to Metal4 and Via1 to Via3, and ``eco_masks_fails``, which allows Metal1 to Metal3
alone, fails on Metal4. No antenna violation came, so no spare diode was used. Equivalence
(``equiv``), the RTL comparison (``rtl``) and ``make eco_equivalence`` give the revision's netlist
equal to its RTL, and its bench and scan shift (1,431 bits over 8 chains, 0 wrong) pass on it.

After the revision 774 of the 776 spare cells remain: all 76 spare flops, 38 clock gates and 41
antenna diodes are free.

Extra DRC
---------

Sign-off's drc with ``extra_rules = true`` ran once on each final layout, from copies of both
configurations with only that key changed (``make extra_drc``, ``EXTRA_CONFIG`` for the
revision), each with its own ``--out``, on the working copy whose final DEF files equal the
sign-off run's:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7984 s
   SIGNOFF PARTIAL lyddite_enc (not signed off): 1 passed; not run: ...
   PASS  drc          3 of 3 items passed, 7905 s
   SIGNOFF PARTIAL lyddite_enc_eco (not signed off): 1 passed; not run: ...

``flow/drc_markers.py`` (``make drc_markers``, ``runs/extra_drc_1_4.rst``) places every marker
against the SRAM outlines: the decks front, back and extra0 to extra5 report nothing, and the
wells deck's 1,032 NW.b1 markers lie wholly inside the line-buffer SRAMs in both revisions, as in
release 1.3; sign-off takes the SRAMs as black boxes.

Spread: another placement seed
------------------------------

The layout tool takes a placement seed (hook ``place_globally``, make variable ``PLACE_SEED``;
the release is built with the tool's default, 1). ``make spread SPREAD_SEED=N`` lays the base out
with another seed in its own build folder. Neither of the two seeds tried reached a final layout,
so the spread below stops at the stages that both passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Seed 1 (the release)
     - Seed 2
     - Seed 3
   * - Standard cells after the clock stage (um2, LEF)
     - 818,768
     - 824,378
     - 819,512
   * - Register skew after the clock stage, global routes (ns)
     - 0.274
     - 0.296
     - 0.412
   * - Mean insertion delay after the clock stage, global routes (ns)
     - 1.857
     - 2.227
     - 2.059
   * - Worst setup after the clock stage, global routes (ns)
     - -0.32
     - -4.31
     - -0.48
   * - Routed repair, first and last setup on the tool's extraction (ns)
     - +0.004, +0.522
     - -1.455, -1.458
     - -0.329, +0.525
   * - Routed edge check, first round (pins over 0.93 ns)
     - 20
     - 424
     - 11
   * - Final layout
     - 825,666 um2, 59.22 mW, +0.494 / +0.490 ns, skew 0.478 ns
     - none: the edge check stopped
     - none: the router left a short

Seed 2 put the rate buffer's read multiplexers (``_25445_``, ``_25446_``) north of the upper
rate-buffer row while the capture registers stood in the channel, so their wires went round the
row (2.11 and 2.89 ns on two stages of ``g_bank[3]`` ``B_DOUT[30]`` to ``capture[3][30]``); the
routed repair could not mend that, and the edge check stopped on the scan-mode port among 424
pins. The registers that several macros share and the gates before them are free in placement.
Holding them in the channel (a placement region for the channel's gates and shared registers)
was tried on seeds 1 and 2: the channels filled, the line-buffer leads left their window on global
routes, and the trial was not kept. Seed 3 came through the routed repair (+0.525 ns), but the
reroute after the edge check's changes left one Metal5 short over line-buffer macro 1, beside the
column gap that a clock net now crosses, after 41 rounds, and extraction stopped on it. The
release's figures are those of one draw, and the flow is not robust to the seed.
