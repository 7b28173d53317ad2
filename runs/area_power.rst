Area and power
==============

Release 1.1 kept +0.333 ns of setup and spent a third of its cell area after synthesis on
buffers, hold cells and the clock tree. This record says where the area and the power went in
release 1.1, which measures we laid out against each cause, and what each gained.

The tables come from ``flow/area_power.py``, which reads the stage netlists of a layout and the
sign-off run of it (``power/instances.tsv`` and the workload's activity). :doc:`area_power_1_1`
is its output for release 1.1 (the clean-checkout ``make signoff`` of 136dc98, the same layouts
as release 1.1), and :doc:`area_power_1_2` for release 1.2. Areas there are Liberty areas, which
come out 2,600 um2 above sign-off's footprint count (``sg13g2_sdfrbpq_2`` is 72.6 um2 in the slow
Liberty and 65.3 um2 in the LEF). Figures in the text below are sign-off's.

Where the area went in release 1.1
----------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - um2 (Liberty)
     - Added by
     - What made it
   * - registers
     - 512,831
     - synthesis 392,939, then the scan swap +116,426 and sizing +3,466
     - every flop is a scan flop (49 to 64 um2); 382 ended at size 2 for load and setup paths
   * - logic, and the inverters and buffers of synthesis
     - 202,579
     - synthesis
     -
   * - macro ties
     - 2,134
     - floorplan
     - 294 ties of the SRAMs' test and idle pins in groups of eight (the fanout limit)
   * - placement repair
     - 52,997
     - placement
     - edge and load limits with 12% in hand: 1,359 cells for ``scan_en`` (8,021 pins at a fanout
       limit of 8), 410 at the line-buffer SRAM read pins, whose capacitance limit the layout read
       as 6.4e-14 pF, and about 5,100 on long nets of logic and register outputs; 37 ties, one
       for each constant pin of logic
   * - clock tree
     - 24,892
     - clock stage
     - 1,086 ``sg13g2_buf_4`` leaves for a leaf edge of 84 ps, 337 ``sg13g2_buf_8`` in the upper
       levels and the macro branches
   * - hold cells
     - 29,143
     - clock stage 16,063, routing 13,080
     - 1,070 on shift paths (``SCD``), 1,119 at SRAM data, address and enable pins, 455 on
       functional paths
   * - setup repair after the tree (``remap``, ``rebuffer``)
     - 9,999
     - clock stage
     - setup paths, with the stage's 0.5 ns margin
   * - port buffers
     - 1,582
     - clock stage
     - a buffer at every port that switches
   * - other repairs
     - 808
     - clock stage 141, routing 667
     - edge limits on routes, one antenna cell
   * - total
     - 836,966 (sign-off 834,363)
     -
     -

Timed placement keeps the buffers of its repair passes. A trial that kept none of them (trial A,
``-keep_resize_below_overflow 0``) left the placement repair to add 5,103 buffers in 2,015 nets
instead, for the same area at placement (777,954 against 777,999 um2) and a worse placement
(clk +0.096 against +0.451 ns). The 4,076 size-1 buffers are therefore not set by slack but by
the edge, load and fanout limits, and removing them before a second buffering gains nothing.

The shift paths explain the hold cells on ``SCD``. Counted on the routed netlist of release 1.1:

.. list-table::
   :header-rows: 1

   * - Shift path between flops
     - Paths
     - With hold cells
   * - on one leaf of the tree
     - 1,529
     - 0
   * - behind one clock gate, on different leaves
     - 5,567
     - 167
   * - behind different clock gates, or a gate and the free clock
     - 898
     - 628

The register clocks spread over 0.27 ns at the fast corner (0.59 ns at the slow one), most of it
between gated and free branches, which the tree builder balances coarsely. The chains were
ordered by place alone, so every strip crossed between gate domains many times.

The SRAM data pins need their hold cells. Their hold time is 0.33 to 0.42 ns at the fast corner
and about 1.0 ns at the slow one, against clock leads of 0.13 to 0.31 ns, which the
specification bounds at 0.5 ns. A trial that left the line-buffer data pins out of the clock
stage's hold repair (trial B) had the routed repair put about 1,000 cells back at them.

Where the power went in release 1.1
-----------------------------------

Of 64.61 mW on the workload, registers took 37.93 mW and the clock tree 12.66 mW. A fit of each
register's internal power against the toggle rate of its output puts 27.0 of the registers'
35.2 mW of internal power at the clock pin, 5.8 uW for a flop on the free clock whose output
never moves. The 1,086 leaf buffers drew 7.2 mW of the tree's power. The register activity of
the workload showed 1,020 bits on the free clock whose output changed in under 5% of cycles,
5.9 mW together, most of them the packer's stage registers (``s1_field`` 240 bits in 2.5% of
cycles, ``s2_back``, ``s2_front``, ``s3_step``), which loaded in every cycle.

Measures
--------

Each trial was laid out to GDS from the working tree and judged by ``signoff run --only
slack,power,placement`` (``electrical`` and ``routing`` from trial I on). Setup is the worst
slack at the slow corner and hold at the fast corner, both in the functional mode.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cell area (um2)
     - Power (mW)
     - Setup / hold (ns)
     - Outcome
   * - release 1.1
     -
     - 834,363
     - 64.61
     - +0.333 / +0.128
     -
   * - B
     - line-buffer SRAM data pins out of the clock stage's hold repair
     - 832,514
     - 64.58
     - +0.484 / +0.124
     - dropped: the routed repair padded the pins again
   * - C
     - B, and slack beyond the targets given back for area by timed placement and setup repair
       (hook ``give_back_spare_slack``) and by the routed repair's first round
     - 823,099
     - 63.71
     - +0.326 / +0.098
     - the recovery is kept
   * - D
     - placement density 0.70 and 0.78 in place of 0.62
     - 770,785 and 770,235 at placement (773,296)
     - not run
     - +0.146, +0.175 at placement (+0.366)
     - dropped: 0.3% less area for half the placement slack
   * - E
     - clock gates inferred by synthesis from register enables
     - no gate inferred
     -
     -
     - dropped, see below
   * - F
     - C without B; the packer's stage data registers behind three clock gates (RTL); clock
       leaves aimed at 140 ps; layout copies of the line-buffer SRAM views with the read pins'
       capacitance limit in pF; double-cut Via4 in the power grid
     - 838,055
     - 59.43
     - +0.288 / +0.064
     - hold at input ports under the 0.080 ns bar
   * - G
     - F with leaves at 84 ps
     - 832,975
     - 61.69
     - +0.368 / +0.134
     - power over the 61.3 mW goal
   * - H
     - F, with the constraints read again on extracted wires before the routed repair
     - 839,331
     - 59.47
     - +0.447 / +0.132
     - hold mended; area over release 1.1
   * - I
     - H, with each scan strip ordered by clock gate
     - 814,306
     - 59.07
     - +0.428 / +0.137
     - two pins over the 1.0 ns edge limit
   * - K
     - I, with the drivers of pins over the edge limit on sign-off's capacitance sized up
     - 814,317
     - 59.07
     - +0.428 / +0.137
     - release 1.2

A trial J, which capped unbuffered wires at 600 um in the placement and clock-stage repairs in
place of K's sizing, came out at 835,048 um2 (Liberty) with three clock pins over the 0.5 ns clock
limit in the layout's own report, and was not signed off.

Trial I took the hold cells from 29,143 to 19,842 um2 (Liberty). Its chains keep 41 shift paths
between gate domains, 12 with hold cells, and the hold cells on ``SCD`` went from 1,070 to 99.
The leaf change took the clock tree from 24,892 to 17,337 um2 and its power with the packer's
gates from 12.66 to 9.8 mW. The SRAM views with the read pins' limit in pF took the placement
repair's buffers at those pins from 410 to 194.

Clock gating by synthesis (trial E) infers nothing in this design. Every enable is read from a
register whose asynchronous clear comes through the reset bypass multiplexer of
``reset_sync`` (``scan_mode`` selects the reset pin), and synthesis keeps the multiplexer of any
enable behind a clear that is neither timed nor a reset input: ``scan_mode`` is held by case
analysis and the reset pins carry a ``set_max_delay``. A copy of the RTL without the bypass got
106 gates for 502 bits and 7,992 um2 less at synthesis, with each gate's test enable tied low, so
that its registers would not shift. The bypass is needed for scan, so the packer's gates were
written into the RTL behind the ``clock_gate`` wrapper instead, with the activity table above as
the reason.

Ties were left as they are. Of release 1.2's 325 tie cells (2,359 um2), 294 tie the SRAMs' test
and idle pins in groups of eight, the fanout limit, so they cannot be shared further. The other 31
each hold one constant pin of logic, which is the fix of release 1.1 for a shared tie that
placement put far from its pins and whose buffered nets broke the edge limit. Sharing them by
region would save at most about 200 um2, so it was not tried.

The packer's gates
------------------

The data registers of the packer's stages 1, 2 and 3 (636 bits) now load on clocks that
``code_valid``, ``s1_valid`` and ``s2_valid`` open. Each stage's data is read only in the cycle
after its valid flag, and the packer's output word is written into the rate buffer only with
``buffer_write``. The output word itself stays on the free clock, since it feeds the rate-buffer
SRAMs, whose clock branches serve registers on that clock. On the ten bench runs the three gates
were open in 20.2% of the core cycles (41.0% in the workload run).

What was proved and what was simulated:

* ``make packer_equivalence`` proves the new packer equal to release 1.1's (commit 41d780b) at
  what the rate buffer reads: ``buffer_write``, ``status_overflow`` and ``buffer_data`` while
  ``buffer_write`` is high, from two clocks of reset, with registers free and ``scan_en`` at 0.
  The equivalence tool proves release 1.1's RTL against the netlist of the new packer, and that
  netlist against the new RTL (both EQUIVALENT). ``make packer_equivalence_fails`` runs the
  same proof on a copy whose stage-3 gate opens on ``s1_valid`` and must find it unequal.
* ``buffer_data`` itself differs in cycles without a write, so the rate-buffer SRAMs' data pins
  move differently while their write enable is low. The proof does not cover glitches on the
  gated clocks or the shift mode.
* A port monitor bound into the design folded every output port into a signature at every edge
  of its clock in all ten bench runs, with release 1.1's RTL and with the new one. All twenty
  signatures matched in each run. Copies with a wrong gate enable changed the signatures of all
  ten runs and failed them. The monitor ran once and is not part of the repository.
* The locked bench passes on the RTL and both netlists in sign-off, and the mutant figures stay
  25 of 30 and 13 of 20, with the survivors that the pending rows describe.

What limits the area
--------------------

The area goal of 801,000 um2 stays open at 814,317 um2 (``signoff/pending``). Three measures
paid and were kept (trials C, I and the leaves of F). What is left is set by the scan flops
(512,831 um2, 116,426 um2 of it the scan swap), the fanout limit of 8, which alone asks about
1,150 buffers for ``scan_en``, and the SRAMs' hold times at their data pins, which take about
1,100 hold cells.

Unchecked: no trial was run twice with another seed, so the spread of a layout's area from one
run to the next was not measured. Trials F to H differ by up to 6,400 um2 between settings that
touch only the tree or the constraints.
