150 MHz grade
=============

The 150 MHz grade is the base's frozen RTL laid out and signed off with ``clk`` at 6.666 ns, as the
level ``lyddite_enc_150`` in ``build/lyddite_enc_150``. Everything but the core period is the
base's: the floorplan, pins, macros, power grid, spare plan, clock plan, ``link_clk``, the shift
mode and the port delays in nanoseconds. Its budgets are derived in the specification (Speed
grades).

Release 1.7 at 150 MHz
----------------------

Before any change, release 1.7's routed base at seed 4 (the release's own layout, build folder of
its clean-checkout run) was timed with the grade's constraints, with no new layout. Sign-off's
timing group ran on a copy of the grade's configuration that names the 1.7 files:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 140 s
           fail setup/func/slow_1p08V_125C: -0.036722 ns (at least 0), u_buffer.write_pointer[7]$_DFF_P_/Q to u_buffer.write_gray[2]$_DFF_P_/D; 1 of 16773 endpoints miss, by 0.03672 ns in all
   figures: period_ns=6.666 setup_slack_ns=-0.036722 hold_slack_ns=0.13087 ...

``make GRADE=150 worst_paths`` then read every path on sign-off's own slow-corner parasitics of that
layout (``PATHS_SPEF``) and on the flow's, and ``flow/path_families.py`` grouped them. Only two
paths miss +0.10 ns on sign-off's extraction, and five on the flow's, whose capacitance reads a
little higher:

.. list-table:: Paths of release 1.7's layout below +0.10 ns at 6.666 ns
   :header-rows: 1

   * - Family
     - Sign-off's extraction
     - The flow's extraction
     - Logic and wire
   * - rate-buffer pointers
     - 2, worst -0.037 ns
     - 2, worst -0.080 ns
     - 21 stages, 6.15 ns of data delay, of which 0.29 ns in wires and 2.21 ns in four drivers of
       95 to 241 fF
   * - rate loop
     - 0, worst +0.140 ns
     - 2, worst +0.064 ns
     - 33 stages, 5.95 ns, 0.02 ns in wires, largest load 36 fF
   * - cost evaluator
     - 0, worst +0.137 ns
     - 1, worst +0.068 ns
     - 23 stages, 5.94 ns, 0.06 ns in wires, largest load 114 fF
   * - line-buffer read chain
     - 0, worst +0.106 ns
     - 0
     - 7 stages, the SRAM's clock-to-output and the load multiplexer
   * - packer
     - 0, worst +0.269 ns
     - 0
     - 28 stages, 5.71 ns
   * - crossings
     - 0, worst +5.149 ns
     - 0
     - 4 stages, 1.13 ns against the bound of 6.666 ns
   * - ports
     - 0, worst +0.569 ns (``link_ready``)
     - 0
     - unchanged, ``link_clk`` keeps its period

Every other path of the 140 MHz layout moves by the period's 0.476 ns less the uncertainty's
0.015 ns. The rate loop and the cost evaluator are logic: their worst paths hold 33 and 23 stages
with almost no wire, so they keep +0.14 ns, the +0.60 ns that release 1.7's synthesis and repairs
left at 140 MHz less 0.461 ns. The read chain is bound by the SRAM's clock-to-output of up to
5.6 ns.

The write pointer's path to its Gray copy is the one that misses. It runs from
``write_pointer[7]`` through the full comparison against the synchronized read pointer, the accept
term, the increment and the Gray conversion:

.. code-block:: text

   u_buffer.write_pointer[7]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   at (1883.5, 412.0) um, above the rate buffer
   rebuffer1818/Y (sg13g2_inv_2)      145 fF   0.353 ns
   remap10393/X (sg13g2_and2_2)       242 fF   0.558 ns
   remap10906/X (sg13g2_or2_2)         94 fF   0.634 ns
   rebuffer10605/X (sg13g2_buf_2)     220 fF   0.663 ns   plus 0.136 ns of wire
   u_buffer.write_gray[2]$_DFF_P_/D   at (1803.4, 207.9) um, in the rate buffer's channel
   clock network delay 2.179 ns at launch, 2.023 ns at capture

The cause is the placement of the pointer's cone. Its registers stand above the rate buffer, and
the Gray copy stands 204 um lower in the channel, beside the link side's synchronizer
(``u_write_gray_sync.stage1`` at y = 207.9 um) that it feeds. The cone's nets span that distance,
and four of them, of 94 to 242 fF, are left on drivers of size 2, because at 7.142 ns the path
kept +0.42 ns and no repair looked at it. The capture clock also comes 0.156 ns before the launch
clock. Four drivers take 2.21 ns of the 6.15 ns, against 0.29 ns of wire delay proper.

Plan
----

The RTL stays frozen, and no report showed a path that only the RTL could close, so every fix is
in the flow, set for the grade alone:

1. Synthesis at the grade's period, so that the rate loop's and the cost sums' logic is mapped for
   6.666 ns.
2. Placement and every repair at the grade's period. Timing-driven placement then weighs the
   pointer's path to its Gray copy, which at 6.666 ns is among the worst, against the bounded
   crossing from the Gray copy to the synchronizer, which keeps 5 ns, and the clock and routed
   stages repair to the shorter period.
3. Nothing else. Drive strengths on the loop, regions for the pointer's cone and changed repair
   settings were kept in reserve for a second and third attempt.

The plan was judged at placement and at the clock stage before the first route:

.. list-table:: Attempt 1 before routing, seed 4
   :header-rows: 1

   * - Stage
     - Release 1.7 at 140 MHz
     - Grade at 150 MHz
   * - Synthesis, its own estimate of the layout
     - met with 0.03 ns to spare
     - met with 0.01 ns to spare; 31,534 cells against 32,090
   * - Placement, worst setup on ``clk`` / ``link_clk``
     - +0.226 / +0.316 ns
     - +0.093 / +0.403 ns
   * - Clock stage, the repair's last reading of the worst setup
     - +0.446 ns
     - +0.224 ns, at a line-buffer read-chain register
   * - Clock stage, hold buffers added
     - 1,100
     - 1,080

Both figures before routing were positive with the clock built, so the layout went on to routing
unchanged. The plan and the specification's section on speed grades were reviewed by one reviewer
with only the requirements and the specification (design review G1 to G8) while this first layout
ran. The review changed the grade's link contract and some of the specification's figures but no
layout setting, so the release's layout at seed 4 is this one, byte for byte.

Closure attempts
----------------

One attempt closed the grade at seed 4, so no second or third was made.

.. list-table:: Attempt 1, synthesis, placement and repairs at 6.666 ns (seed 4)
   :header-rows: 1

   * - Figure
     - Release 1.7's layout at 150 MHz
     - Grade, attempt 1
   * - Setup, func, slow, sign-off
     - -0.037 ns
     - +0.333 ns
   * - Setup, ``clk``, the flow's extraction
     - -0.080 ns
     - +0.336 ns
   * - Paths below +0.10 ns, sign-off's extraction
     - 2
     - 0
   * - Rate-buffer pointers, worst
     - -0.037 ns
     - +1.511 ns
   * - Rate loop / cost evaluator, worst
     - +0.140 / +0.137 ns
     - +0.506 / +0.496 ns
   * - Line-buffer read chain, worst
     - +0.106 ns
     - +0.333 ns
   * - Hold, fast corner
     - +0.131 ns
     - +0.126 ns

The pointer's path now has 19 stages and 4.61 ns of data delay. Its Gray copy stands at
(1951.2, 446.0) um beside the pointer at (1854.7, 396.9) um, and the long wire to the synchronizer
in the channel lies on the bounded crossing instead, which keeps +5.136 ns of its 6.666 ns. The
largest load left on the path is the write address to the four macros (314 fF on an inverter of
size 4). The worst path of the grade at sign-off is a line-buffer read, ``g_macro[0]``'s
``A_DOUT[44]`` to ``read_chain[44]``, at +0.333 ns.

The worst path of every family at 140 and 150 MHz, on sign-off's extraction, is in
``runs/timing_1_8_paths.rst``.

The link contract
-----------------

The grade's first bench run at 6.666 ns (``signoff run --only lock,design,bench`` on the grade's
configuration) ran the base's ten cases and failed the base's ``contract`` case, as its arithmetic
says it must: at 6.666 ns its 2,074-cycle lines make a 64.3 Hz frame, which 26 grants in 64 cannot
carry.

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 12 s
           fail run/test=contract: BENCH FAIL contract: status_overflow raised where the run expects none (at 64944000)

The grade's own case, ``contract_150``, takes the grade's panel timing (782 blanking cycles a line).
With 26 grants in 64 it passed at one phase of the ready pattern, but the design review (G1) showed
that the reader's start-up cycles leave the core side at 1,025 words of 1,024 in the worst phase,
so the grade's contract became 27 in 64 and the case now runs three frames that start at
different phases of the pattern. The grade's bench replaces ``contract`` with ``contract_150`` and passes all ten runs.
The base's bench is unchanged.

The spread
----------

``make GRADE=150 spread`` laid out and signed off the grade at seeds 1 to 3. The table is
``runs/spread_1_8.rst``, and the main figures are:

.. list-table:: The 150 MHz grade at seeds 1 to 4
   :header-rows: 1

   * - Figure
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4 (release)
   * - Setup, func, slow, sign-off (ns)
     - route stopped
     - +0.329
     - +0.359
     - +0.333
   * - Setup, ``clk`` / ``link_clk``, the flow (ns)
     - +0.130 after the clock stage
     - +0.335 / +0.505
     - +0.302 / +0.548
     - +0.336 / +0.413
   * - Hold, fast corner (ns), delay cells
     - route stopped
     - +0.095, 1,211
     - +0.142, 1,073
     - +0.126, 1,000
   * - Register skew, mean insertion (ns)
     - 0.286, 1.914 after the clock stage
     - 0.495, 2.289
     - 0.410, 1.871
     - 0.361, 2.154
   * - SRAM leads (ns)
     - route stopped
     - 0.096 to 0.392
     - 0.148 to 0.309
     - 0.151 to 0.403
   * - Cells added by the routed stage
     - route stopped
     - 700
     - 572
     - 847
   * - Standard-cell area (um2)
     - route stopped
     - 827,332
     - 821,959
     - 825,423
   * - Power on the workload (mW)
     - route stopped
     - 63.85
     - 63.03
     - 63.87

Seed 4 meets every bar of the grade. Seed 3 meets every bar too. Seed 2 misses three: its area is
1,385 um2 over the bar of 825,947 um2, its mean insertion is 2.289 ns against 2.154 ns and it has
1,211 delay cells against 1,147. ``make gate_trees`` on the final layouts shows a deeper tree at
seed 2: its free branches have 11 to 13 levels and a mean of 2.280 ns, against 10 to 11 levels and
2.149 ns at seed 4, and the line buffer's write and read gates reach their registers at 2.434 and
2.363 ns on average (2.173 and 2.200 ns at seed 4), with the latest register, ``write_chain[127]``,
at 2.672 ns. The later clock costs hold repair, which adds the delay cells and the area. At seed 4
the grade's mean of 2.154 ns is also 0.129 ns above the base's 2.025 ns at the same seed, since the
grade's own netlist places its registers differently. Seed 2's sign-off verdict
reads FAIL because it ran before the grade's pending rows and ``runs/signoff.csv`` rows existed,
seed 3's only on ``record`` for the second reason; both fail nothing else.

Seed 1's route stage
--------------------

At seed 1 the placement keeps +0.078 ns on ``clk`` and the clock stage +0.130 ns, but the route stage
stops. Its first edge round found 12 pins over 0.93 ns, sized seven drivers up and added three
buffers, one of which the legalizer moved 131 um for want of room. The second round sized one more
driver, and the detailed route after it left four shorts on Metal5 and Metal2 in the gap between
the line buffer's macro columns (x = 789 to 797 um, beside ``g_macro[1]`` and ``g_macro[2]``). The
extraction after it stops on shorts:

.. code-block:: text

   detailed route: 4 markers left after call 1
   detailed route: 2 markers left after call 2
   detailed route: 1 markers left after call 3
   Error: route.tcl, 567 RCX-0577

Two tries were made. The release's flow calls the router again from its own wires up to twice,
which left one marker (above). A second version gave the marked nets new global routes before each
further call. It cleared the markers, but the longer ways of those five nets put a data edge over
0.93 ns at ``write_chain[67]/D``, and the stage stopped after its three edge rounds. That version was
not kept. Seed 1 stays open. Its cause is the crowding of the column gap, which carries 9 to 12
crossing nets at seeds 2 to 4 against 5 tracks of each vertical layer (``make gap_crossings``).

Cells, area and power
---------------------

``runs/stage_changes_1_8.rst`` gives the cells that the clock and routed stages added, by reason,
for the base and the grade at seed 4, and ``runs/area_power_1_8.rst`` the grade's area and power by
class. The grade's synthesis gives 31,534 cells against 32,090, its placement adds 7,602 against
7,962, its clock stage 3,743 (1,081 for hold, 1,092 for setup) and its routed stage 847 (755 for
hold, 76 for load limits, 10 for data edges). The grade ends with 825,423 um2 of cells against the
base's 821,491, and draws 63.87 mW on the workload, 8.1% more than the base's 59.08 mW at a 7.1%
faster clock.

What was not run
----------------

- The transistor-level noise simulation of the reset nets (``make GRADE=150 reset_noise``) ran at
  seed 4 only: nine warned nets, receivers down to 0.755 of the supply, at least 0.871 after the
  first buffer and ``RESET_B`` down to 0.817 (``link_rst_n_3_0``, fast corner), against the bar of
  0.70. The weak-driver control crosses the trip level (0.333), and ``make reset_noise_fails``
  passes (``runs/reset_noise_1_8_150_seed4.rst``). Seeds 2 and 3 were not simulated.
- No second or third closure attempt was made, since the first met every bar at the release's
  seed.
- The grade's mutants are the base's draw on the grade's bench, which catches the same mutants
  (one by another run). Coverage and the gate-level runs pass on the grade's netlists.
