Release 1.3
===========

Release 1.3 puts spare cells into the base and makes the idle-word revision a metal-only change
of that base. The RTL, the bench, the pins, the outline and the macro places are release 1.2's.

The sign-off run
----------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` ran on a clean checkout of commit
e475c90 with ``build/`` empty (about 48 minutes). It built the base to GDS, ran the floorplan and
scan check, the kit's deck around the macros, the packer's proofs and the netlist simulations,
and signed the base off (``build/signoff/full``). Then it made the idle-word revision as a
metal-only change of that base, ran its simulations and its equivalence proof, signed it off
(``build/signoff/eco-full``), and wrote the spare and mask tables:

.. code-block:: text

   macro_drc: 0 markers in the windows, 62836 in the guard band not counted
   scan shift: 1431 bits compared over 8 chains, 0 wrong
   OPEN  goals        5 of 6 items passed, 0 s
           fail cell_area_um2: 8.476e+05 (at most 8.01e+05) [open: ...]
   SIGNOFF OPEN lyddite_enc (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, levels, faults, record
   scan shift: 1431 bits compared over 8 chains, 0 wrong
   SIGNOFF OPEN lyddite_enc_eco (not signed off): 29 passed; open: mutants, goals; not applicable: levels, faults, record
   spare check: pass
   gds layers: pass; layers that differ: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5

The packer's two proofs and the revision's proof gave EQUIVALENT. Commit caa3e33 then moved the
layout tool's exact extraction option of the routed stage into a hook of
``tools/layout_hooks.tcl``; ``make gds`` and ``make eco_layout`` after it, from the same placed
and clocked stages, gave both final DEF files and the base's final netlist byte for byte. An earlier clean run of this
release, at commit 4e424f7, was ended by the machine's memory limit (several sign-off runs side
by side) after the base's checks; its layouts were not the release's.

With ``--release`` (own ``--out``, on the same build, after the new ``runs/signoff.csv``):

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 1171 s
   FAIL  goals        5 of 6 items passed, 0 s
   SIGNOFF FAIL lyddite_enc (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, levels, faults
   FAIL  mutants      0 of 2 items passed, 1242 s
   FAIL  goals        6 of 7 items passed, 0 s
   SIGNOFF FAIL lyddite_enc_eco (not signed off): 30 passed; failed: mutants, goals; not applicable: levels, faults

Both fail on the mutant bars and the area goal alone; ``record`` passes against the new
``runs/signoff.csv``.

A ``--release`` run of the base from another working copy of the same layouts, whose
``runs/signoff.csv`` still held release 1.2's figures, also failed ``record`` (cell area, wire
length and excepted endpoints against release 1.2's); that is why the release runs above follow
the record.

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures come from ``make signoff`` on a checkout of commit 5e1a393, which rebuilt
its layouts from the placement on (its setup, hold, area and power came out as in run record
Release 1.2), release 1.3's from the run above. The tables are written
by ``flow/release_table.py`` into ``runs/release_1_3_tables.rst``.

.. include:: release_1_3_tables.rst

Overflow is 0 on every layer in both releases: the route stage stops on any overflow of global
routing, and took adjustments of 0 on Metal2 to Metal5. TNS is 0 in every mode and corner.

Per clock, on sign-off's slow parasitics read by OpenROAD (``make worst_paths``):

.. list-table::
   :header-rows: 1

   * - Path
     - 1.2 base
     - 1.2 revision
     - 1.3 base
     - 1.3 revision
   * - ``clk``, worst
     - +0.526
     - +0.526
     - +0.450 (reset synchronizer to the line buffer)
     - +0.450
   * - ``link_clk``, ``link_ready`` to the reader
     - +0.428
     - +0.307
     - +0.444
     - +0.280

The worst path of the revision, ``link_ready`` to ``link_data[9]`` (slow corner, sign-off's
parasitics, ``make worst_paths``):

.. code-block:: text

   Startpoint: link_ready (input port clocked by link_clk)
   Endpoint: u_buffer.u_reader.link_data[9]$_DFFE_PP0P_
                                 1.1291    1.1291   clock network delay (propagated)
                                 5.2000    6.3291 v input external delay
        8    0.0533    0.2690    0.2498    6.7977 v remap11260/Y (sg13g2_nand2_2)
        3    0.0327    0.1767    0.2323    7.4848 v rebuffer11134/X (sg13g2_buf_1)
        1    0.0039    0.1404    0.1903    7.8577 v remap10849/Y (sg13g2_nand3_1)
                                           7.8579   data arrival time
                                 0.7379    8.7379   clock network delay (propagated)
                                -0.2400    8.4979   clock uncertainty
                                -0.3601    8.1377   library setup time
                                           8.1377   data required time

The slack is +0.280 ns. The change puts eight loads on ``remap11260`` (its edge is 0.269 ns),
which costs the path 0.164 ns; the goal of 0.10 ns holds, and the margin of 0.3 ns that the
floorplan kept for the change order is missed by 0.020 ns. The worst path of every check of both
revisions is in ``runs/timing_1_3_paths.rst``.

Spare cells
-----------

38 groups, 776 cells, 11,630 um2, 1.37% of the standard-cell area of 847,599 um2 (bound 2%);
their power on the workload is 0.084 mW (the sum over the 776 ``spare_*`` instances of the base
run's ``power/instances.tsv``), leakage and the clock gates' clock pins. The farthest register lies 212 um from a group
(bound 250 um). The link group stands 154 um from ``link_ready`` and at most 139 um from the
reader's 33 output registers. The groups, their cells, area, and each flop's clock leaf and chain
are in ``runs/spares.rst`` (``make spare_table``), and their places in ``runs/spares.png``
(``make spares_picture``).

How the checks saw them: ``make spare_check`` passes and ``spare_check_fails`` fails on its
moved copy. Equivalence, the RTL comparison, structure, crossings and the lock pass with no new
pending row and no new ``[[allow]]`` entry. With the clock gates' enables tied low, an early
sign-off run failed ``constrained`` with 32 unconstrained endpoints in both modes (the scan
inputs after spare flops and seven scan outputs): sign-off's timer read the gated clocks as
constant even with ``scan_en`` high. The enables now come from each group's last spare flop,
which the reset clears. The mutant draw takes the RTL alone, which holds no spare; its figures
are release 1.2's (25 of 30, 13 of 20) before and after.

The metal-only revision
-----------------------

``flow/eco.tcl`` on the routed base, with the revision's netlist (counts from
``build/lyddite_enc_eco/13_eco_changes.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (placement ECO)
     - Release 1.3 (metal-only)
   * - cells added
     - 15
     - 0
   * - cells moved
     - 32
     - 0
   * - cells resized
     - 22
     - 0
   * - cells removed
     - 0
     - 0
   * - spare cells used
     - none
     - 1 (``spare_link_inv_1_1``, sg13g2_inv_1, for the update's one new inverter)
   * - cells left driving nothing that serves
     - 0
     - 5 (``remap10671``, ``remap11263``, ``rebuffer15737``, ``rebuffer15747``, ``rebuffer15749``)
   * - nets with other pins (the ECO's count)
     - 47
     - 10
   * - nets rerouted (sign-off's frozen check)
     - not recorded
     - 15
   * - netlist update
     - 33 gate inputs moved
     - 1 register input changed, 32 gate inputs moved, 1 cell added, 5 removed

The revision's sign-off freezes ``base_layers``, ``placement``, the clock tree, ports, pins, pin
order and outline, and the layers TopVia1 and TopMetal1, and its goal ``eco_cells`` (cells added
plus moved) is at most 0. The masks that change, from ``make eco_masks`` (``runs/eco_masks.rst``):
Metal1 to Metal5 and Via1 to Via4; TopVia1, TopMetal1 and every cell layer are the same, and every
placed cell stands at the same place. The rerouted nets and their neighbours reach Metal5, so
the change does not keep Via4 and Metal5. No antenna violation came (check_antennas in the ECO and
sign-off's antenna check), so no spare diode was used. The revision's bench (sign-off's bench and gatesim) and scan shift
(``make eco_sims``: 1,431 bits over 8 chains, 0 wrong) pass on its netlist with the base's chains;
it uses no spare flop. Equivalence (``equiv``), the RTL comparison (``rtl``) and ``make
eco_equivalence`` give the revision's netlist equal to its RTL.

Loose ends of release 1.2
-------------------------

The kit's extra DRC rules. Sign-off's drc with ``extra_rules = true`` ran once on each final
layout: copies of both configurations with only that key changed (``build/extra_cfg``), run as
``signoff run build/extra_cfg/NAME.toml -j 3 --only drc --out build/signoff/extra_drc_base``
(``extra_drc_eco`` for the revision), on a working copy whose final DEF files equal the sign-off
run's byte for byte. Both passed, with the notes of the main runs ("black boxes, not checked
inside" for the kit's SRAMs, "density was not checked"):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9564 s
   SIGNOFF PARTIAL lyddite_enc (not signed off): 1 passed; not run: ...
   PASS  drc          3 of 3 items passed, 8808 s
   SIGNOFF PARTIAL lyddite_enc_eco (not signed off): 1 passed; not run: ...

Every marker in the decks' report databases, placed against the SRAM macros' outlines by
``flow/drc_markers.py`` (``runs/extra_drc_1_3.rst``): the main decks ``front`` and ``back`` and
the six parts of the kit's full deck (``extra0`` to ``extra5``) report nothing, and the
``wells`` deck reports 1,032 NW.b1 markers in each revision, all wholly inside the line-buffer
SRAMs, none touching or outside them. The main-rule runs of release 1.2 and 1.3 hold the same
1,032 markers; sign-off leaves them out, as it reads the kit's SRAMs as black boxes (the
``tool:`` rows of ``signoff/pending``). Closed.

The slowest data edge. Release 1.2's routed repair, and the routed stage's own check, work on
the layout tool's timer, which reads some edges far lower than sign-off: on a release 1.3 trial
it read 0.58 ns at ``rebuffer1141/A``, where OpenROAD's timer read 0.9853 ns on the flow's own
parasitics and sign-off read 0.9855 ns. In release 1.2 the repair kept its first round with two
pins at or over its limit less the margin and undid its rounds 2 to 4 by its own rule (the
messages are in ``tools/README.rst``), and the stage's check then sized the two drivers up once,
which left 0.992 ns. The routed stage now reads the edges with
OpenROAD's timer (``flow/edge_check.tcl``) on an exact extraction with sign-off's capacitance
scaling, and acts on data edges over 0.93 ns (here 13, then 3, then 0 pins). In two trials that
acted so, each detailed route also moved clock wires, and the line-buffer leads fell from 0.2 to
0.3 ns to as low as -0.169 ns by the final stage, which stopped on them; the stage now reads the
leads again after the edges (here it put one more delay buffer after each line-buffer gate,
twice) and the edges again after the leads. The worst data edge at sign-off is 0.9288 ns in both
revisions (``rebuffer1808/A``), and ``make edge_report`` finds no pin over 0.95 ns. Closed.

Hand-off views of both revisions were made again from these layouts (``make views``, on a working
copy of the same layouts): ``VIEWS CHECK PASS`` and ``PIN ORDER CHECK PASS`` for each, and
``views_fails`` fails on its bad copy, as it must.
