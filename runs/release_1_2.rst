Release 1.2
===========

Release 1.2 takes area and power out of release 1.1 off its critical paths, at the causes that
the run record Area and power gives. The bench, the expected streams, the pins, the outline and
the macro places are release 1.1's. The only RTL change puts the packer's stage data registers
behind three clock gates.

The sign-off run
----------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` ran on a clean checkout of commit
bfc36b3, with ``build/`` empty, and took 36 minutes. It built the base revision to GDS, ran the
floorplan and scan check, the kit's deck around the macros, the packer's equivalence proof and
the netlist simulations, and signed the base off (``build/signoff/full``). Then it laid out the
idle-word revision as an ECO on that base, ran its netlist simulations and equivalence proof,
and signed it off (``build/signoff/eco-full``):

.. code-block:: text

   macro_drc: 0 markers in the windows, 62312 in the guard band not counted
   scan shift: 1419 bits compared over 8 chains, 0 wrong
   OPEN  goals        5 of 6 items passed, 0 s
           fail cell_area_um2: 8.1432e+05 (at most 8.01e+05) [open: 814,320 um2 against the goal of 801,000 um2 ...
   SIGNOFF OPEN lyddite_enc (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, levels, faults, record
   scan shift: 1419 bits compared over 8 chains, 0 wrong
   SIGNOFF OPEN lyddite_enc_eco (not signed off): 29 passed; open: mutants, goals; not applicable: levels, faults, record

Commit 17fce4f then moved one setting of the layout tool from ``flow/place.tcl`` into a hook of
``tools/layout_hooks.tcl``. ``make gds`` and ``make eco_layout`` after it gave both layouts again:
the final DEF and netlists byte for byte, and the GDS equal by KLayout's ``LayoutDiff`` (only the
time stamp in the header differs).

The packer's proof and the revision's equivalence proof both gave EQUIVALENT (their verdict
lines are under Log excerpts in ``tools/README.rst``). The goals hold setup at the slow corner of
at least 0.10 ns (0.42806 and 0.30744 ns) and power on the workload of at most 61.3 mW (59.071 and
59.086 mW). The area goal of at most 801,000 um2 fails in both (814,317 and 814,608 um2) and
stands on its pending rows. The mutant bars fail as in release 1.1, with the same counts (25 of
30 and 13 of 20) and the survivors that their pending rows describe. The drc check again reads
the kit's SRAMs as black boxes, so the ``tool:`` rows of ``signoff/pending`` stay.

Each configuration then ran again with ``--release``, which allows nothing open, on the same
layouts (``build/signoff/release-base`` and ``release-eco``, five cores each). The record check
compared the figures with the ``runs/signoff.csv`` that the run above wrote, and passed. Both
fail on the mutant bars and the area goal alone:

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 996 s
   FAIL  goals        5 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL lyddite_enc (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, levels, faults
   FAIL  mutants      0 of 2 items passed, 1040 s
   FAIL  goals        6 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL lyddite_enc_eco (not signed off): 30 passed; failed: mutants, goals; not applicable: levels, faults

Release 1.2 is therefore not signed off. Every check but the mutant bars and the area goal passes
for both revisions.

Release 1.1 against 1.2
-----------------------

Release 1.1's figures come from the clean-checkout sign-off of 136dc98, which has release 1.1's
layouts (run record Release 1.1). WNS are by the capturing clock (``flow/slack_table.py`` on each
run's timing tables). TNS is 0.000 in every row of both releases.

.. list-table:: Worst slack (ns) by mode, corner and clock; base revision, then idle-word revision
   :header-rows: 1

   * - Mode, corner, check
     - Clock
     - 1.1 base
     - 1.2 base
     - 1.1 revision
     - 1.2 revision
   * - func, slow, setup
     - clk
     - +0.333
     - +0.526
     - +0.333
     - +0.526
   * - func, slow, setup
     - link_clk
     - +0.493
     - +0.428
     - +0.390
     - +0.307
   * - func, slow, recovery
     - asynchronous
     - +1.408
     - +1.858
     - +1.408
     - +1.858
   * - func, slow, hold
     - clk
     - +0.339
     - +0.320
     - +0.339
     - +0.320
   * - func, slow, hold
     - link_clk
     - +0.421
     - +0.463
     - +0.421
     - +0.500
   * - func, typical, setup
     - clk
     - +2.315
     - +2.052
     - +2.315
     - +2.052
   * - func, typical, setup
     - link_clk
     - +1.285
     - +1.243
     - +1.217
     - +1.153
   * - func, typical, hold
     - clk
     - +0.233
     - +0.242
     - +0.233
     - +0.242
   * - func, typical, hold
     - link_clk
     - +0.241
     - +0.265
     - +0.242
     - +0.286
   * - func, fast, setup
     - clk
     - +2.694
     - +2.519
     - +2.694
     - +2.519
   * - func, fast, setup
     - link_clk
     - +1.738
     - +1.703
     - +1.700
     - +1.631
   * - func, fast, hold
     - clk
     - +0.128
     - +0.137
     - +0.128
     - +0.137
   * - func, fast, hold
     - link_clk
     - +0.144
     - +0.150
     - +0.144
     - +0.164
   * - func, fast, removal
     - asynchronous
     - +0.231
     - +0.179
     - +0.231
     - +0.179
   * - shift, slow, setup
     - clk
     - +1.827
     - +2.249
     - +1.827
     - +2.249
   * - shift, slow, recovery
     - asynchronous
     - +0.905
     - +1.352
     - +0.905
     - +1.352
   * - shift, fast, hold
     - clk
     - +0.128
     - +0.137
     - +0.128
     - +0.137
   * - shift, fast, hold
     - link_clk
     - +0.144
     - +0.150
     - +0.144
     - +0.164

.. list-table:: Layout figures, base revision (sign-off's, but where a record is named)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - standard-cell area (LEF footprint)
     - 834,363 um2
     - 814,317 um2
   * - registers (Liberty area)
     - 8,021, 512,831 um2
     - 8,021, 512,831 um2
   * - logic
     - 19,050, 191,461 um2
     - 18,967, 190,809 um2
   * - buffers
     - 8,443, 78,787 um2
     - 6,858, 60,793 um2
   * - inverters
     - 5,196, 31,474 um2
     - 5,525, 33,732 um2
   * - delay cells
     - 1,239, 19,759 um2
     - 1,005, 16,036 um2
   * - clock gates, ties, antenna cells
     - 8, 331, 1
     - 11, 325, 4
   * - cells placed / after synthesis
     - 42,289 / 31,538
     - 40,716 / 32,090
   * - power on the workload
     - 64.61 mW
     - 59.07 mW
   * - registers / clock tree / SRAMs
     - 37.93 / 12.66 / 7.36 mW
     - 35.53 / 9.73 / 7.37 mW
   * - logic / buffers and inverters / delay cells
     - 2.58 / 3.61 / 0.45 mW
     - 2.56 / 3.47 / 0.37 mW
   * - slowest data edge, slow corner
     - 0.993 ns (``write_chain[82]`` D)
     - 0.992 ns (``rebuffer1855/A``)
   * - largest load against its limit, slow corner
     - 50.1 of 64 fF (``g_bank[1]`` ``B_DOUT[15]``)
     - 60.0 of 64 fF (``g_macro[0]`` ``A_DOUT[51]``)
   * - clock latency and skew, slow corner
     - 2.14 ns, 0.57 ns
     - 2.11 ns, 0.52 ns
   * - clock slew at registers, typical
     - 59 ps
     - 100 ps
   * - port skew
     - 0.27 ns
     - 0.37 ns
   * - wire length
     - 3.308 m
     - 3.306 m
   * - global-route overflow by layer
     - 0 on Metal2 to Metal5
     - 0 on Metal2 to Metal5 (run record Congestion)
   * - static IR drop, worst rail
     - 0.12% (1.41 mV)
     - 0.09% (1.07 mV)
   * - router markers (the router's own check)
     - 3,458 Minimum Cut on Via4
     - 0

The cells and power by group come from ``flow/area_power.py`` (:doc:`area_power_1_1` and
:doc:`area_power_1_2`). The idle-word revision adds 15 cells and moves 32 (``eco_cells`` 47,
against the limit of 300; release 1.1's ECO added one), resizes 22 and rewires 47 nets. Its area
is 814,608 um2 and its power 59.09 mW. ``link_ready`` keeps 0.307 ns to the link reader at
sign-off, against 0.428 ns in the base: the change costs 0.121 ns of the 0.3 ns kept for it, and
leaves 0.007 ns above that. The flow's own reports read 0.456 ns before the change and 0.337 ns
after it (``8_link_ready_start.rpt`` and ``8_link_ready_final.rpt``).

The worst paths after
---------------------

The worst ``clk`` path reads a line-buffer SRAM (``make worst_paths`` on sign-off's slow SPEF,
the same slack as sign-off's):

.. code-block:: text

   Startpoint: u_front.u_line_buffer.g_macro[1].u_macro.u_macro
   Endpoint: u_front.u_line_buffer.read_chain[70]$_DFF_PP0_
                                 2.2648    2.2648   clock network delay (propagated)
        1    0.0346    0.1122    5.5285    7.7932 ^ u_front.u_line_buffer.g_macro[1].u_macro.u_macro/A_DOUT[6] (RM_IHPSG13_1P_256x64_c2_bm_bist)
        1    0.0379    0.2476    0.2969    8.0955 ^ max_cap11904/X (sg13g2_buf_1)
        1    0.0163    0.2491    0.2977    8.3984 v remap10573/Y (sg13g2_a22oi_1)
        1    0.0044    0.0809    0.1128    8.5126 ^ remap10062/Y (sg13g2_inv_1)
                                           8.5129   data arrival time
                                 2.3451    9.4871   clock network delay (propagated)
                                           9.0384   data required time
                                           0.5255   slack (MET)

The worst path of the link clock, and of the design, is ``link_ready`` to the link reader's output
register. Its register is clocked 0.46 ns before the mean arrival of the link clock, which the
port's input delay counts from:

.. code-block:: text

   Startpoint: link_ready (input port clocked by link_clk)
   Endpoint: u_buffer.u_reader.link_data[1]$_DFFE_PP0P_
                                 1.2566    1.2566   clock network delay (propagated)
                                 5.2000    6.4566 v input external delay
                                           7.7662   data arrival time
                                 0.7941    8.7941   clock network delay (propagated)
                                           8.1942   data required time
                                           0.4281   slack (MET)

Of the worst 50 ``clk`` paths, 35 run from the line-buffer SRAMs to the read chain (median
+0.715 ns); the rest lie in the rate evaluator and loop and the wavelet steps, all above +0.57 ns.

Power grid cuts
---------------

The router's own check of release 1.1 listed 3,458 Minimum Cut markers on Via4, which neither the
kit's deck nor sign-off's routing check showed. The technology LEF states ``MINIMUMCUT 2 WIDTH
1.4`` on Metal1 to Metal5: a via to a wire 1.4 um wide or wider needs two cuts. The power grid's
split joins from the Metal1 rails to the 2.2 um Metal5 straps had one Via4 cut each, 3,458 of
them. The grid now leaves the single-cut via rule out of those joins, so the layout tool takes the
LEF's double-cut ``Via4_DC1L``, and the router's report is empty. The kit's deck has no cut-count
rule, which is why it never showed them. Metal4 has 3,836 fewer global-route tracks (run record
Congestion), and the IR drop and its feed points are unchanged.

Density rules
-------------

Sign-off's drc ran once more on each final layout with the kit's density rules (a copy of each
configuration with ``[decks] density = true``, built as ``build/density_cfg/NAME.toml`` by ``sed``
from the committed one, run as ``signoff run build/density_cfg/NAME.toml -j 4 --only drc --out
build/signoff/density_base`` and ``density_eco``):

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 797 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1131.12, 754.11) in lyddite_enc
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1131.12, 754.11) in lyddite_enc
           fail rule/M1Fil.h: 3 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
           fail rule/M2Fil.h: 15 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (1131.12, 754.11) in lyddite_enc

Both layouts fail the same 13 rules (the revision's run took 835 s): AFil.g, M1.j, M1Fil.h,
M2.j, M2Fil.h, M3.j, M3Fil.h, M4.j, M4Fil.h, M5.j, M5Fil.h, TM1.c and TM2.c. The items for the
GDS's wires and cells and the rest of the deck pass. Release 1.1's base layout, checked the same
way, failed the same 13 rules.

The block carries no metal or active fill, so every minimum density fails: the global densities
of Activ (AFil.g), Metal1 to Metal5 (M1.j to M5.j), TopMetal1 (TM1.c) and TopMetal2 (TM2.c), and
the coverage of each 800 x 800 um window on Metal1 to Metal5 (M1Fil.h to M5Fil.h). The chip fills the block's area with the rest of the die, and its own fill
decides these rules (integration notes).

Hand-off views
--------------

``make views`` wrote the views of both revisions from the run's final files, and their checks
passed ("VIEWS CHECK PASS", "PIN ORDER CHECK PASS", 122 pins). Each corner's timing view comes
from a session of its own.

Not run or not checked
----------------------

* The kit's extra DRC rules on release 1.2's layouts (run on release 1.1's, run record Extra DRC).
* A second run of any layout with another seed, so the run-to-run spread of area and power.
