Release 1.1
===========

Release 1.1 keeps release 1.0's RTL, bench, outline, pins and macro places, and changes the
layout at the causes of its thin setup margin (run records Transition limits and Worst setup
paths): transition limits in the constraints, the flow's extraction as sign-off's, a corridor
between the rate-buffer columns, repairs that see scan-held and tie nets, a bound on the clock
tree's cell spacing, and the macro leads trimmed again on routes.

The sign-off run
----------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` ran on a clean checkout of commit
2c15e99, with ``build/`` empty, and took 31.6 minutes. It built the base revision to GDS, ran the
floorplan and scan check, the kit's deck around the macros and the netlist simulations, and
signed it off (``build/signoff/full``). Then it laid out the idle-word revision as an ECO on that
base, ran its netlist simulations and equivalence proof, and signed it off
(``build/signoff/eco-full``):

.. code-block:: text

   macro_drc: 0 markers in the windows, 62844 in the guard band not counted
   scan shift: 1419 bits compared over 8 chains, 0 wrong
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN lyddite_enc (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
   scan shift: 1419 bits compared over 8 chains, 0 wrong
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN lyddite_enc_eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

The equivalence proof of the revision's routed netlist with its RTL gave EQUIVALENT (its log
line is under Log excerpts in ``tools/README.rst``). The goals hold the new bar, setup at the
slow corner in the functional mode of at least 0.10 ns, in both configurations: 0.33302 ns each. The mutant bars fail as in release 1.0, with
the same counts (25 of 30 and 13 of 20, run record Mutant survivors). The drc check again reads
the kit's SRAMs as black boxes ("black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist,
RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)"), so the ``tool:`` rows of ``signoff/pending`` stay.

Each configuration then ran again with ``--release``, which allows nothing open, on the same
layouts (``build/signoff/release-base`` and ``release-eco``, five cores each). The record check
compared the figures with the ``runs/signoff.csv`` that the run above wrote, and passed. Both
fail on the mutant bars alone:

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 976 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL lyddite_enc (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
   FAIL  mutants      0 of 2 items passed, 1006 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL lyddite_enc_eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

Release 1.1 is therefore not signed off. Every check but the mutant bars passes for both
revisions.

Release 1.0 against 1.1
-----------------------

Release 1.0's figures come from its commit, 332a103, rebuilt on this machine with ``make gds``
and ``make eco_layout`` and timed by sign-off with ``--only size,layout,timing``. They equal the
figures of release 1.0's own record to the last digit (setup 0.035365 and 0.035096 ns, hold
0.080062 ns, power 63.971 and 63.983 mW). Release 1.1's come from the run above. WNS and TNS
are by the capturing clock (``flow/slack_table.py`` on each run's timing tables); TNS is 0.000 in
every row of both releases, so the table gives WNS alone.

.. list-table:: Worst slack (ns) by mode, corner and clock; base revision, then idle-word revision
   :header-rows: 1

   * - Mode, corner, check
     - Clock
     - 1.0 base
     - 1.1 base
     - 1.0 revision
     - 1.1 revision
   * - func, slow, setup
     - clk
     - +0.035
     - +0.333
     - +0.035
     - +0.333
   * - func, slow, setup
     - link_clk
     - +0.399
     - +0.493
     - +0.388
     - +0.390
   * - func, slow, recovery
     - both
     - +1.068
     - +1.408
     - +1.068
     - +1.408
   * - func, typical, setup
     - clk / link_clk
     - +2.227 / +1.184
     - +2.315 / +1.285
     - see run
     - see run
   * - func, fast, setup
     - clk / link_clk
     - +2.641 / +1.675
     - +2.694 / +1.738
     - see run
     - see run
   * - func, slow, hold
     - clk / link_clk
     - +0.209 / +0.378
     - +0.339 / +0.421
     - see run
     - see run
   * - func, fast, hold
     - clk
     - +0.080
     - +0.128
     - +0.080
     - +0.128
   * - func, fast, hold
     - link_clk
     - +0.084
     - +0.144
     - +0.087
     - +0.144
   * - shift, slow, setup
     - clk / link_clk
     - +1.257 / +5.173
     - +1.827 / +5.919
     - see run
     - see run
   * - shift, fast, hold
     - clk / link_clk
     - +0.080 / +0.084
     - +0.128 / +0.144
     - see run
     - see run

"See run" rows were not tabulated for the revision; its timing tables are in each run's
``timing`` folder and differ from the base's only at the link reader.

.. list-table:: Layout figures (sign-off, unless marked)
   :header-rows: 1

   * - Figure
     - 1.0 base
     - 1.1 base
     - 1.0 revision
     - 1.1 revision
   * - Worst data transition, slow (pin, limit)
     - 2.346 ns at ``u_packer.stream_word[22]`` D (2.507, Liberty default)
     - 0.993 ns at ``u_front.u_line_buffer.write_chain[82]`` D (1.0, SDC)
     - 2.346 ns, as the base
     - 0.993 ns, as the base
   * - Worst capacitance against its limit, slow
     - 293 of 300 fF, ``u_front.u_color.color_pair[11]`` Q
     - 50 of 64 fF, ``g_bank[1]`` macro ``B_DOUT[15]``
     - 293 of 300 fF
     - 50 of 64 fF
   * - Clock latency, slew, skew
     - 1.75 ns, 68 ps, 0.88 ns
     - 2.14 ns, 59 ps, 0.57 ns
     - the same as its base
     - the same as its base
   * - Port skew, worst of both clocks
     - 0.294 ns
     - 0.274 ns
     - 0.292 ns
     - 0.274 ns
   * - SRAM clock leads, slow (flow's final report)
     - 0.13 to 0.37 ns
     - 0.13 to 0.31 ns
     - the same
     - the same
   * - Cells after synthesis / placed
     - 31,538 / 39,876
     - 31,538 / 42,289
     - 33,251 / 39,903
     - 33,251 / 42,290
   * - Standard-cell area
     - 812,075 um2 (52.3%)
     - 834,363 um2 (53.0%)
     - 812,256 um2
     - 834,370 um2
   * - Wire length, vias
     - 3,320,903 um, 336,503
     - 3,308,390 um, 355,443
     - 3,321,330 um, 336,746
     - 3,308,410 um, 355,451
   * - Wire by layer, Metal2 to Metal5 (mm)
     - 573, 1,411, 413, 923
     - 531, 1,274, 446, 1,057
     - 573, 1,411, 414, 924
     - 531, 1,274, 446, 1,057
   * - Global-route overflow by layer, Metal2 to Metal5 (flow, no adjustment)
     - 0, 0, 0, 0 (usage 8.9, 19.3, 11.7, 18.9%)
     - 0, 0, 0, 0 (usage 8.9, 19.9, 11.6, 18.3%)
     - 0 (incremental routes)
     - 0 (incremental routes)
   * - Router markers
     - 0
     - 0
     - 0
     - 0
   * - Power on the workload (clock)
     - 63.97 mW (12.16)
     - 64.61 mW (12.69)
     - 63.98 mW (12.16)
     - 64.62 mW (12.69)
   * - Static IR drop, worst rail
     - 0.89 mV (0.07%)
     - 1.41 mV (0.12%)
     - 0.89 mV
     - 1.45 mV (0.12%)
   * - ECO cells (sign-off ``eco_cells``)
     -
     -
     - 58 (27 added, 31 moved)
     - 1 (added; 33 gate inputs moved onto existing nets)
   * - Outline
     - 2262.24 x 1508.22 um
     - the same
     - the same
     - the same

The 2,413 more placed cells of release 1.1 are the clock tree's distance buffers, the repairs
below the new limits and a tie cell for each constant pin. Metal3 carries 137 mm less and Metal5
134 mm more: the nets between the packer and the east banks cross the corridor instead of
running round the bank row. The VDD drop's worst point moved to the link reader by the east edge
((2254.1, 200.2) um), still a twentieth of the 3% limit.

Worst paths after
-----------------

The worst path of each revision at the slow corner is the same, the line buffer's ``load``
select to ``u_front.u_line_buffer.read_chain[103]``, +0.333 ns; its report lines and the grouping
of the 50 worst paths of each clock are in the run record Worst setup paths. The link clock's own
worst path is ``link_ready`` to ``u_buffer.u_reader.link_data[2]``: +0.493 ns in the base and
+0.390 ns in the revision, whose change puts the no-load select on that path; both keep more than
the 0.3 ns that the plan reserves for the change order.

Continuous integration
----------------------

The first clean-checkout run of ``.ci/run`` after the layout changes failed in
``check_floorplan_fails``: the test moves ``vid_de`` in a copy of the placed DEF, and its edit
matched only a pin that stands PLACED, while the floorplan now fixes every pin at release 1.0's
place. With the edit taking either status (commit 6097a8d), ``.ci/run`` on a clean checkout of
that commit passed in 7.4 minutes (442 s). No layout script changed with it.
