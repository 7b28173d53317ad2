Runs
====

One line for each run that decided something. Timing is at the slow corner for setup and the
fast corner for hold, with 5% OCV and the locked uncertainty. Before the clock tree the clocks
are ideal. Area is the standard-cell area after the stage, without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk / link_clk (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`synth_levels`
     - 017fb2f
     - synthesis
     - -0.99 (estimate)
     - -102.7 (estimate)
     - not run
     - not run
     - not run
     - 650,777 at LEVELS 16
   * - :doc:`place_first`
     - b175388
     - global placement, trial global route
     - +0.32 / +0.63
     - 0
     - see record
     - 0
     - not run
     - 767,972

   * - :doc:`route_first`
     - 6eeb83b
     - GDS, full sign-off
     - +0.328 (sign-off, slow corner, worst of both clocks)
     - 0
     - +0.053
     - 0
     - 0 (main rules, macros as black boxes)
     - 812,113
   * - :doc:`signoff_frozen`
     - 6eeb83b layout, configuration of this record's commit
     - full sign-off with ``--record``
     - +0.328
     - 0
     - +0.053
     - 0
     - 0 (main rules, macros as black boxes)
     - 812,113
   * - :doc:`macro_gap`
     - 6eeb83b with a 2 um gap (two failed trials), then 49e46d0
     - trials failed the lead check or sign-off; 49e46d0 reached GDS with leads in 0 to 0.5 ns
     - see ``signoff_spaced``
     - see ``signoff_spaced``
     - see ``signoff_spaced``
     - 0
     - see ``macro_drc``
     - 812,075
   * - :doc:`signoff_spaced`
     - 49e46d0 layout (base revision)
     - full sign-off with ``--record``, SIGNOFF OPEN (mutants only)
     - +0.035 (sign-off, worst of both clocks)
     - 0
     - +0.080
     - 0 at no adjustment
     - 0 (main rules, macros as black boxes)
     - 812,075
   * - :doc:`macro_drc`
     - layouts of 6eeb83b and 49e46d0
     - the kit's deck on clips around the macros
     - not run
     - not run
     - not run
     - not run
     - 2,879 markers touching, 0 spaced
     - not run
   * - :doc:`mutants`
     - 1324f04
     - mutant survivors traced on the ports, patience trial
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`eco_layout`
     - 6e6ae5d on the 49e46d0 base layout (idle-word revision)
     - ECO to GDS, full sign-off (``eco-full``): all but record and mutants pass
     - +0.035
     - 0
     - +0.080
     - 0 new (incremental)
     - 0 (main rules, macros as black boxes)
     - 812,256

   * - :doc:`release`
     - edfaa91, clean checkout
     - ``make signoff`` of both revisions, then ``--release`` of each
     - +0.035 / +0.035
     - 0
     - +0.080
     - 0
     - 0 (main rules, macros as black boxes)
     - 812,075 / 812,256
   * - :doc:`transition_limits`
     - trials on the 1.0 base, then 2c15e99
     - cause of the earlier limit trial; clock trunk trials to the final report, then sign-off timing
     - see record
     - 0
     - see record
     - 0
     - not run
     - see record
   * - :doc:`worst_paths`
     - 332a103 (rebuilt) and 2c15e99
     - worst 50 setup paths of each clock, grouped by region, on sign-off's extraction
     - +0.035 / +0.400, then +0.333 / +0.493
     - 0
     - not run
     - not run
     - not run
     - not run
   * - :doc:`release_1_1`
     - 2c15e99, clean checkout; release 1.0 rebuilt from 332a103
     - ``make signoff`` of both revisions, then ``--release`` of each; before-and-after table
     - +0.333 / +0.493 (base), +0.333 / +0.390 (revision)
     - 0
     - +0.128
     - 0 at no adjustment
     - 0 (main rules, macros as black boxes)
     - 834,363 / 834,370
   * - :doc:`extra_drc`
     - 2c15e99 layouts of both revisions
     - sign-off drc with the kit's extra rules (``--only drc``), PASS for both
     - not run
     - not run
     - not run
     - not run
     - 0 markers of the block's; 1,032 NW.b1 inside the kit's SRAMs
     - not run
   * - :doc:`area_power`
     - trial layouts between 136dc98 and bfc36b3
     - where release 1.1's area and power went, and each measure against it, judged by sign-off's
       slack, power and placement checks
     - see record
     - 0
     - see record
     - 0
     - not run
     - 823,099 to 839,331
   * - :doc:`release_1_2`
     - bfc36b3, clean checkout
     - ``make signoff`` of both revisions, then ``--release`` of each, and the kit's density rules;
       before-and-after table
     - +0.526 / +0.428 (base), +0.526 / +0.307 (revision)
     - 0
     - +0.137
     - 0 at no adjustment
     - 0 (main rules, macros as black boxes); density rules fail without fill
     - 814,317 / 814,608
   * - :doc:`release_1_3`
     - e475c90, clean checkout
     - ``make signoff`` of both revisions with spare cells and the metal-only revision, then
       ``--release`` of each, and the kit's extra rules; before-and-after table
     - +0.450 / +0.444 (base), +0.450 / +0.280 (revision)
     - 0
     - +0.134
     - 0 at no adjustment
     - 0 (main and extra rules, macros as black boxes)
     - 847,599 / 847,599
   * - :doc:`growth_1_3`
     - builds of 5e1a393 and e475c90 (``release_1_2``, ``release_1_3``)
     - where release 1.3's cells, wire and worst shift-mode figure grew against release 1.2's: cells
       of the clock and routed stages by reason, wire by net class and stage, the reset tree
     - see record
     - 0
     - see record
     - 0
     - not run
     - 814,317 / 847,599 (base)
   * - :doc:`release_1_4`
     - 9d4b1aa, clean checkout
     - ``make signoff`` of both revisions with the clock tree entering the macro channels and the
       revision held to seven masks, then ``--release`` of each, the kit's extra rules, and two
       other placement seeds; before-and-after table
     - +0.494 / +0.490 (base), +0.494 / +0.380 (revision)
     - 0
     - +0.122
     - 0 at no adjustment
     - 0 (main and extra rules, macros as black boxes)
     - 825,666 / 825,666
   * - :doc:`release_1_5`
     - 1bfc697, clean checkout; seeds 2 and 3 at a1629a6 (same placement)
     - ``make signoff`` of the base at seed 1 with planned reset trees, the read path held in the
       channel and the gap's clock net on Metal4, ``--release`` of the base, and ``make spread`` at
       seeds 2 and 3; the revision's ECO stopped at seed 1
     - +0.441 / +0.507 (seed 1, flow); +0.416 / +0.437 (seed 2); +0.397 / +0.459 (seed 3)
     - 0
     - +0.142 / +0.104 / +0.146
     - 0 at every seed
     - 0 (macros as black boxes)
     - 822,083 / 829,682 / 835,892
   * - :doc:`release_1_6`
     - 51dfc08 clean checkout for the base, add4495 for the revision; seeds 2 and 3 at add4495
       (same base scripts)
     - ``make signoff`` of both revisions at seed 1 with the line buffer's clock trees planned,
       ``--release`` of both, ``make spread`` at seeds 2 and 3 and the revision at seed 5
     - +0.441 / +0.416 (seed 1, flow); +0.389 / +0.597 (seed 2); +0.398 / +0.464 (seed 3)
     - 0
     - +0.141 / +0.124 / +0.148
     - 0 at every seed
     - 0 (macros as black boxes)
     - 823,605 / 827,368 / 824,316

   * - :doc:`release_1_7`
     - 0578c39 clean checkout for both revisions at seed 4; seeds 1 to 3 at be8b7c2 (same flow)
     - ``make signoff`` of both revisions at seed 4 with the line-buffer macro pins reached through
       the channel's ends, ``--release`` of both, ``make spread`` at seeds 1 to 3 (the revision's
       ECO stops at seed 1), the reset nets simulated at every seed
     - +0.380 / +0.550 (seed 4, flow); +0.418 / +0.500 (seed 1); +0.434 / +0.541 (seed 2);
       +0.441 / +0.432 (seed 3)
     - 0
     - +0.131 / +0.137 / +0.142 / +0.088
     - 0 at every seed
     - 0 (macros as black boxes)
     - 821,491 / 821,549 / 823,843 / 821,762

   * - :doc:`grade_150`
     - release 1.7's layout at seed 4 timed at 6.666 ns; the grade at seeds 2 and 3 with the flow
       of e6e1ad0 (seed 2's route stage ran before the router's retry was added, which no route of
       seeds 2 to 4 needs), seed 1 at e6e1ad0
     - release 1.7's layout with the grade's constraints (sign-off timing), the grade laid out and
       signed off at seeds 1 to 4 (seed 1's route stage stops), the plan judged at placement and at
       the clock stage
     - -0.037 (1.7 at 6.666 ns, sign-off); +0.336 / +0.413 (grade, seed 4, flow); +0.335 / +0.505
       (seed 2); +0.302 / +0.548 (seed 3)
     - 0 in the grade
     - +0.126 / +0.095 / +0.142 (seeds 4, 2, 3)
     - 0 at seeds 2 to 4
     - 0 (macros as black boxes); seed 1 stopped with 1 marker
     - 825,423 / 827,332 / 821,959
   * - :doc:`release_1_8`
     - e6e1ad0 clean checkout for all three levels at seed 4
     - ``make signoff`` of the base, the revision and the 150 MHz grade, ``--release`` of each, the
       grade's views, extra-rule DRC of the grade
     - +0.380 / +0.550 (base, flow); +0.336 / +0.413 (grade, flow)
     - 0
     - +0.131 (base) / +0.126 (grade)
     - 0
     - 0 (macros as black boxes)
     - 821,491 (base) / 825,423 (grade)
   * - :doc:`release_1_9`
     - d7c668c clean checkout for all three levels at seed 4; the grade at seeds 1 to 3 and the
       base at seeds 1 to 3 laid out with the same flow
     - ``make signoff`` of the base, the revision and the 150 MHz grade, ``--release`` of each, the
       grade's views and reset noise, extra-rule DRC of the grade (timed out), clock edges of every
       layout
     - +0.380 / +0.550 (base, flow); +0.334 / +0.413 (grade, flow)
     - 0
     - +0.131 (base) / +0.125 (grade)
     - 0
     - 0 (macros as black boxes); grade seed 1 stopped with 1 marker
     - 821,491 (base) / 825,456 (grade)

The records :doc:`timing`, :doc:`congestion` and :doc:`ir` give the worst paths, the congestion
by layer and the drop by rail of each release, the latest first. :doc:`reset_coupling` lists the
reset-tree nets that the layout tool warns on and their noise simulation, whose tables
:doc:`reset_noise_1_7_seed1` to :doc:`reset_noise_1_7_seed4`, :doc:`reset_noise_1_8_150_seed4` and
:doc:`reset_noise_1_9_150_seed4` (the 150 MHz grade) are written by ``flow/reset_noise.py``.
:doc:`area_power_1_1` to :doc:`area_power_1_4`, :doc:`area_power_1_7` and :doc:`area_power_1_8` (the 150 MHz
grade) are the tables of ``flow/area_power.py`` for those releases. :doc:`timing_1_8_paths` is written by
``flow/path_families.py`` and :doc:`spread_1_8` and :doc:`spread_1_9` (the grade) by ``flow/spread_table.py``. :doc:`release_1_3_tables`, :doc:`release_1_4_tables`, :doc:`release_1_5_tables`,
:doc:`release_1_6_tables`, :doc:`release_1_7_tables`, :doc:`timing_1_3_paths`, :doc:`timing_1_4_paths`, :doc:`timing_1_5_paths`
and :doc:`timing_1_6_paths` and :doc:`timing_1_7_paths` are written by ``flow/release_table.py``, :doc:`spread_1_6` and :doc:`spread_1_7` by
``flow/spread_table.py``, :doc:`read_path` by ``make read_path_table``,
:doc:`spares` by ``flow/spare_check.py``, :doc:`eco_masks` by ``flow/gds_layers.py``,
:doc:`extra_drc_1_3`, :doc:`extra_drc_1_4`, :doc:`extra_drc_1_6`, :doc:`extra_drc_1_7` and :doc:`extra_drc_1_8` by ``flow/drc_markers.py``, and
:doc:`stage_changes_1_3`, :doc:`stage_changes_1_4`, :doc:`stage_changes_1_5`, :doc:`stage_changes_1_6`, :doc:`stage_changes_1_7`, :doc:`stage_changes_1_8`,
:doc:`wire_changes_1_3`, :doc:`wire_changes_1_4` and :doc:`wire_changes_1_7` by ``flow/stage_changes.py`` and ``flow/wire_changes.py``.

Layout pictures: ``runs/placed.png``, ``runs/routed.png`` and ``runs/layout.png`` (with the spare
groups and the signal pins marked), the congestion maps ``runs/line_buffer_congestion.png`` and
``runs/rate_buffer_congestion.png`` and ``runs/spares.png`` are of the base layout of release 1.7
at seed 4, and ``runs/eco_*_congestion.png`` of its revision (run ``release_1_7``). The pictures
whose names end in ``_150`` are of the 150 MHz grade at seed 4 of release 1.9 (run ``release_1_9``);
``placed_150.png`` and the two congestion maps are the same as release 1.8's, since the grade's
layout changes only in its route stage.
