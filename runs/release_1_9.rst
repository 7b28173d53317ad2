Release 1.9
===========

Release 1.9 holds the clock edges of the 150 MHz grade under the constraints' clock limit of
0.5 ns at the slow corner (specification, Transition limits). The RTL, the bench, the constraints,
the floorplan, the clock plan and the ECO are release 1.8's. The route stage's edge check
(``flow/edge_check.tcl``) now reads every pin of the clock network against the clock limit, and
the stage's edge rounds act on them as on data edges.

The clock edges of release 1.8
------------------------------

The grade's layout of release 1.8 at seed 4, rebuilt from commit 0f9bd23 with the final stage's
figures of release 1.8 (setup +0.336 and +0.413 ns, skew 0.361 ns at a mean insertion of
2.154 ns), had six clock pins over the limit on the flow's final extraction with the capacitance
raised by 12%, read with OpenROAD's timer by the check of this release:

.. code-block:: text

   clock pins read: 11075
   clock pins over 0.50 ns: 6
   clkbuf_write_row3_east/A                   0.50    0.56   -0.06 (VIOLATED)
   clkbuf_write_row3_west/A                   0.50    0.56   -0.06 (VIOLATED)
   clkbuf_leaf_0__00706_/X                    0.50    0.56   -0.06 (VIOLATED)
   clkbuf_read_row3_east/A                    0.50    0.52   -0.02 (VIOLATED)
   clkbuf_read_row3_west/A                    0.50    0.51   -0.01 (VIOLATED)
   clkbuf_leaf_2__00705_/X                    0.50    0.51   -0.01 (VIOLATED)
   pins over: 6

These are the half-row buffers of the two line-buffer gates and the sg13g2_buf_2 leaf that the
tree builder put before each pair, driving about 780 um of wire to them. The final stage's own
limit report listed the same six pins, and the release 1.8 sign-off passed its electrical check on
this layout. The route stage's check had read none of them: OpenROAD's timer applies a
``set_max_transition -clock_path`` limit only to pins it takes for an ideal clock, and leaves those
out of the check, so with propagated clocks every clock pin was held to the data limit of 0.93 ns.
On the same layout it counted no pin over a clock limit of 0.2 ns, with clocks propagated or ideal.

The check now lists each clock-network pin whose edge is over the clock limit (and under the data
limit, since those are in the timer's own list) in the report's columns, adds them to the count
that the route stage reads, and names the worst clock pin. ``make edge_check_fails`` runs it on a
copy of the final layout whose clock-tree leaf buffers are all sg13g2_buf_1 and requires clock pins
over the limit; in the run below it counted 65 in the base and 86 in the grade.

The route stage at each seed
----------------------------

A clock pin over the limit puts a repeater (sg13g2_buf_8) halfway along its net, as the stage's
rounds did for data edges, and the leads are read again after it:

.. list-table::
   :header-rows: 1

   * - Level, seed
     - Clock repeaters put in by the route stage
     - Worst clock edge on the final layout (ns)
   * - Grade, seed 1
     - behind the read gate's half-row buffer driver
     - route stopped (one short on Metal5 in the column gap after the third edge round)
   * - Grade, seed 2
     - behind both gates' half-row buffer drivers; one for the A_CLK pins of rate-buffer banks 0
       and 1
     - 0.463, ``u_buffer.g_bank[0].u_bank.u_macro/A_CLK``
   * - Grade, seed 3
     - behind the read gate's half-row buffer driver
     - 0.271, ``u_buffer.g_bank[3].u_bank.u_macro/B_CLK``
   * - Grade, seed 4 (release)
     - behind both gates' half-row buffer drivers
     - 0.288, ``u_buffer.g_bank[3].u_bank.u_macro/B_CLK``
   * - Base, seeds 1 to 3
     - none
     - 0.446, 0.464 and 0.462 at half-row buffer inputs
   * - Base and revision, seed 4 (release)
     - none
     - 0.303, ``clkbuf_0_link_clk/A``

The base's layouts at seeds 1 to 4 have the flow summary, skew, mean insertion and leads of
release 1.7 (``runs/spread_1_7.rst``), since no clock pin was over the limit there and the stage
ran as before. The grade's figures at seeds 2 to 4 are in ``runs/spread_1_9.rst``. At seed 4 the
grade's skew fell from 0.361 to 0.351 ns and its mean insertion from 2.154 to 2.148 ns, and the
routed stage added 849 cells (847 in release 1.8). At seed 2 the skew fell from 0.495 to
0.262 ns; its mean insertion (2.281 ns), area (827,394 um2) and delay cells (1,211) stay over
their bars. Seed 1's route stage stops as in release 1.8, on one short in the gap between the
line-buffer columns that the router's two further calls do not clear.

The sign-off run
----------------

``make signoff SIGNOFF_FLAGS=--record`` ran once on a clean checkout of commit d7c668c with
``build/`` empty and ``HOME`` set, through all three levels without a stop, in 108 minutes beside
other runs. Each level's edge report and its failing control now run before its sign-off:

.. code-block:: text

   FLOORPLAN CHECK PASS
   macro_drc: 0 markers in the windows, 62275 in the guard band not counted
   worst clock pin: clkbuf_0_link_clk/A 0.3029 ns
   clock pins over 0.50 ns: 0
   clock pins over 0.50 ns: 65
   edge check fails on the layout with weak clock leaves, as it must
   scan shift: 1425 bits compared over 8 chains, 0 wrong
   OPEN  mutants      0 of 2 items passed, 836 s
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN lyddite_enc (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, levels, faults, record
   scan shift: 1425 bits compared over 8 chains, 0 wrong
   OPEN  mutants      0 of 2 items passed, 707 s
   OPEN  goals        6 of 7 items passed, 0 s
   SIGNOFF OPEN lyddite_enc_eco (not signed off): 29 passed; open: mutants, goals; not applicable: levels, faults, record
   gds layers: pass; layers that differ: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4
   eco: shapes_above_metal4_removed 0
   eco: shapes_above_metal4_added 0
   split: 30 nets, two splits each, 0 failed
   worst clock pin: clkbuf_0_link_clk/A 0.3029 ns
   clock pins over 0.50 ns: 0
   FLOORPLAN CHECK PASS
   macro_drc: 0 markers in the windows, 62484 in the guard band not counted
   worst clock pin: u_buffer.g_bank[3].u_bank.u_macro/B_CLK 0.2884 ns
   clock pins over 0.50 ns: 0
   clock pins over 0.50 ns: 86
   edge check fails on the layout with weak clock leaves, as it must
   scan shift: 1425 bits compared over 8 chains, 0 wrong
   OPEN  mutants      0 of 2 items passed, 1040 s
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN lyddite_enc_150 (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, levels, faults, record

The second edge report is the revision's. The equivalence proofs of the revision and of the
packer on both layouts returned EQUIVALENT. The record rewrote the grade's rows of
``runs/signoff.csv`` (cell area 825,456 um2, hold +0.125 ns, power 63.87 mW, setup +0.326 ns, wire
3,354,665 um) and left the base's and the revision's as they were. The base's final DEF of this
run is byte for byte that of a build of the same commit in another folder, and so is the grade's.

The grade's electrical check on this layout, as sign-off prints it:

.. code-block:: text

   slew/func/slow_1p08V_125C | 0 pins over; worst u_packer.stream_word[100]$_DFF_PP0_/D 0.9326 ns (at most 1)
   slew/shift/slow_1p08V_125C | 0 pins over; worst u_packer.stream_word[100]$_DFF_PP0_/D 0.9326 ns (at most 1)

Its limit is the data limit on every pin; the clock edges stand on the flow's check above. The
route stage's check reads the functional constraints. Run by hand with the shift mode's
constraints (``EDGE_SDC=constraints/lyddite_enc_shift.sdc``) on the same final layouts, it reads
the same clock pins: 0 over the limit on this release's grade (worst 0.2884 ns at
``u_buffer.g_bank[3].u_bank.u_macro/B_CLK``), and 6 on the release 1.8 layout above (worst
0.5633 ns at ``clkbuf_write_row3_east/A``).

The runs with ``--release``, each with its own ``--out``, on the same layouts and the new
``runs/signoff.csv``:

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 1039 s
   FAIL  goals        5 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL lyddite_enc (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, levels, faults
   FAIL  mutants      0 of 2 items passed, 743 s
   FAIL  goals        6 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL lyddite_enc_eco (not signed off): 30 passed; failed: mutants, goals; not applicable: levels, faults
   FAIL  mutants      0 of 2 items passed, 1023 s
   FAIL  goals        5 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL lyddite_enc_150 (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, levels, faults

Each level fails on the mutant bars and the area goal alone, and ``record`` passes. The pending
``tool:`` rows on the SRAMs' insides stay, with the same notes as in release 1.8.

The grade's seeds 2 and 3 were signed off by ``make GRADE=150 spread`` (runs ``seed2_150`` and
``seed3_150``): every check but ``record`` passes or is open on its pending row, and ``record``
fails there as in release 1.8, since it holds each seed to the release's recorded figures.

Hand-off views
--------------

``make GRADE=150 views views_fails`` wrote the grade's views from this run's layout. The check
passed, and its failing control found the faults of the bad copy:

.. code-block:: text

   9 views and 122 ports checked
   VIEWS CHECK PASS
   PIN ORDER CHECK PASS
   views check fails on the bad views, as it must

The base's and the revision's views are release 1.7's, from the same layouts.

Reset noise
-----------

``make GRADE=150 reset_noise reset_noise_fails`` on the grade's final layout (a build of the same
commit whose final DEF equals this run's) simulated the nine warned reset nets at both corners:
all pass, the lowest ``RESET_B`` is 0.819 of the supply (0.817 in release 1.8), and the weak-driver
control on ``resetnet_rst_n_2_54`` crosses the trip level (``RESET_B`` 0.301 of the supply). The
table is ``runs/reset_noise_1_9_150_seed4.rst``.

Extra-rule DRC
--------------

``make GRADE=150 extra_drc`` ran sign-off's drc with the kit's extra rules on the grade's GDS (of a
build of the same commit whose final DEF equals this run's), at three cores, while two layouts and
four sign-off runs shared the machine. It did not finish:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 11109 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra4.log

The deck that ran out of time is ``extra4`` (latch-up, LU.c and LU.c1); the GDS checks passed.
Release 1.8's pass of the extra rules (``runs/extra_drc_1_8.rst``) was on release 1.8's layout,
so the extra rules on the grade's release 1.9 layout are open. A second run was started on an
otherwise idle machine.

What stays open
---------------

- The grade at seed 1: the route stage stops on a short in the line-buffer column gap.
- Sign-off's drc with the kit's extra rules on the grade's release 1.9 layout: the first run timed
  out on the latch-up deck.
- The grade at seed 2: area 827,394 um2 against 825,947 um2, mean insertion 2.281 ns against
  2.154 ns and 1,211 delay cells against 1,147.
- The grade at seed 4 meets its bars with little room: a mean insertion of 2.148 ns against
  2.154 ns and 491 um2 of area under the bar.
- Sign-off's electrical check does not judge clock edges against the clock limit; the flow's check
  reads the flow's extraction, not sign-off's. The base's worst clock edges at seeds 1 to 3 lie
  0.036 to 0.054 ns under the limit.
- The open items of release 1.8 stand as they were: the revision's ECO stop at seed 1, the base's
  mean insertion at seed 2, the macro lead as the tree builder's outcome (design review C8), the
  mutant bars, the area goal, the SRAMs as black boxes in sign-off's DRC and LVS, no idle-word
  revision of the grade, and the grade's reset nets simulated at seed 4 only.
