# Lyddite-ENC

Lyddite-ENC is the fixed-rate wavelet video encoder of an automotive display-link serializer.
It takes 10-bit RGB video at two pixels per 140 MHz core cycle, codes every slice of two lines
to its exact bit budget (reversible YCoCg, vertical Haar, three-level horizontal 5/3, bit-plane
coding with a one-cycle rate loop), and hands 32-bit words to the link layer on its own 125 MHz
clock. It is one flat block, `lyddite_enc`, in IHP SG13G2 with ten SRAM macros, sized for a
2880x1080 panel at 60 Hz. It is delivered in two revisions: the base, which lowers `link_valid`
when its rate buffer runs empty, and the idle-word revision, which sends the idle word
0x00000000 with `link_valid` high instead, laid out as a metal-only change of the base's routed
database, on the base's spare cells. The base also comes in a 150 MHz speed grade, the same RTL
laid out and signed off with a 6.666 ns core clock as the level `lyddite_enc_150`, for panels with
longer blanking.

![Layout of the base revision: SRAMs in green, cells in grey, spare groups in yellow, clock wires, and a marker at each signal pin](runs/layout.png)

**Release 1.9** is commit 58f0499; the commits after it only name it here. All three levels were
laid out and signed off by one `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
d7c668c with `build/` empty, at placement seed 4, without a stop (run record `release_1_9`). The
grade's seeds 1 to 3 come from `make GRADE=150 spread` with the same flow, the base's from release
1.7 (`runs/spread_1_7.rst`), whose layouts this flow rebuilds with the same figures.

Release 1.9 holds every clock edge of the grade under the constraints' limit of 0.5 ns at the slow
corner. The route stage's edge check now judges each pin of the clock network against that limit
itself, since OpenROAD's timer applies it to no pin of a propagated clock, and sign-off's
electrical check does not hold clock pins to it either. In the grade at seed 4 the stage put a
repeater behind the buffer that drives each line-buffer gate's two half-row buffers, and its worst
clock edge is now 0.288 ns (`make edge_report`). The base at seeds 1 to 4 and its revision at seed
4 have no clock edge over the limit (at most 0.464 ns) and are release 1.7's layouts, rebuilt with
the same flow and sign-off figures. All three levels are signed off with every check passing except the mutant bars and the area
goal, which stay on pending rows: SIGNOFF OPEN for all three levels, and with `--release` SIGNOFF
FAIL on those two checks alone, with `record` passing. The grade keeps +0.326 ns of setup at
sign-off's slow corner at seed 4. At seed 1 its route stage stops, and seed 2 misses the area bar,
the mean insertion bar and the delay-cell bar (open items below). The idle-word revision of the
grade is not part of this release.

| Target | Specification | Base, seed 4 | Revision, seed 4 | 150 MHz grade, seed 4 (release) | Grade, seed 1 | Grade, seed 2 | Grade, seed 3 |
|---|---|---|---|---|---|---|---|
| Core clock, slow corner | 7.142 ns (140 MHz), grade 6.666 ns (150 MHz); goal of 0.10 ns setup | +0.380 ns (flow); functional worst +0.424 ns at sign-off | +0.380 ns (flow) | +0.334 ns (flow); functional worst +0.326 ns at sign-off | route stopped; +0.130 ns after the clock stage | +0.339 ns; +0.327 ns at sign-off | +0.303 ns; +0.361 ns at sign-off |
| Link clock, slow corner | 8.0 ns (125 MHz); goal of 0.10 ns | +0.550 ns (flow) | +0.410 ns (flow) | +0.413 ns (flow) | route stopped | +0.505 ns | +0.548 ns |
| Shift mode, `rst_n` recovery, slow | 7.0 ns bound; kept at +1.0 ns | +3.003 ns | the base's | +2.933 ns | route stopped | +2.574 ns | +2.492 ns |
| Hold, fast corner | 0.05 ns uncertainty; kept at +0.080 ns, at most 1,147 delay cells | +0.131 ns, 1,124 delay cells | +0.131 ns | +0.125 ns, 1,000 delay cells | route stopped | +0.119 ns, 1,211 (over) | +0.142 ns, 1,073 |
| `link_ready` in the revision, slow | 0.3 ns kept for the change order | | +0.426 ns at sign-off (+0.470 ns flow) | no revision | | | |
| Data transition, slow | 1.0 ns; at most 0.95 ns at sign-off | 0.926 ns worst | the same | 0.933 ns | route stopped | 0.917 ns | 0.933 ns |
| Clock transition, slow | 0.5 ns (flow's reading, `make edge_report`) | 0.303 ns worst, 0 pins over | 0.303 ns, 0 over | 0.288 ns, 0 over | route stopped | 0.463 ns, 0 over | 0.271 ns, 0 over |
| Standard-cell area | goal of 801,000 um2; at most 825,947 um2 | 821,491 um2, of which 11,380 spares (goal open) | 821,491 um2 | 825,456 um2, of which 11,378 spares (goal open) | route stopped | 827,394 um2 (over) | 821,979 um2 |
| Power on the workload | goal of 61.3 mW, grade 65.7 mW | 59.08 mW | 59.09 mW | 63.87 mW | route stopped | 63.86 mW | 63.03 mW |
| Clock skew over the registers, slow | at most 0.50 ns, mean insertion at most 2.154 ns | 0.358 ns, mean 2.025 ns | the base's | 0.351 ns, mean 2.148 ns | 0.286 ns, 1.914 ns after the clock stage | 0.262 ns, 2.281 ns (over) | 0.300 ns, 1.867 ns |
| SRAM clock lead | 0 to 0.5 ns; kept 0.05 to 0.45 ns; no chain delay at the clock stage | 0.152 to 0.261 ns, none | the base's | 0.129 to 0.402 ns, none | route stopped | 0.095 to 0.223 ns, none | 0.148 to 0.230 ns, none |
| Port skew, slow | 0.5 ns | 0.14 ns | 0.14 ns | 0.10 ns | route stopped | 0.10 ns | 0.09 ns |
| Cells added by the routed stage | at most 1,000 | 602 | | 849 | route stopped | 702 | 574 |
| Reset nets, lowest `RESET_B` in a noise simulation | above 0.70 of the supply | 0.765 | | 0.819 (9 warned nets) | not simulated | not simulated | not simulated |
| Spare cells | at most 2% of the cell area; every register within 250 um | 38 groups, 761 cells, 1.39%; farthest register 199 um | 4 used | 38 groups, 761 cells, 1.38%; farthest register 200 um | | | |
| ECO size and masks | 0 cells added or moved; seven masks | | 0, 0; seven | no revision | | | |
| Scan shift | 25 MHz, 8 chains | passes, 1,425 bits, 0 wrong | passes | passes | route stopped | passes | passes |
| Throughput | 2 pixels per cycle | 2.0 (bench run `workload`) | 2.0 | 2.0 at 6.666 ns | | | |
| Outline | 3:2 at 50% starting utilization, die fixed at freeze | 2262.24 x 1508.22 um | the same | the same, 49.97% starting utilization | the same | the same | the same |
| Routing | no overflow, no marker | 0, 0; 3,360,145 um of wire | 0, 0 | 0, 0; 3,354,665 um | 1 marker left (stopped) | 0, 0 | 0, 0 |
| Static IR drop | 3% per rail | 0.06% | 0.06% | 0.07% | route stopped | 0.07% | 0.08% |
| DRC and LVS | clean | 0 markers (SRAMs as black boxes), LVS clean | the same | the same | route stopped | the same | the same |
| Mutants | 85% of all, 70% of control | 83% and 65% (open) | the same | the same (open) | | the same | the same |

The grade's layout is pictured in `runs/layout_150.png`. The grade's seed 2 and 3 columns come
from its whole sign-off run at each seed (spread table `runs/spread_1_9.rst`, run record
`release_1_9`), and seed 1's from its clock stage. The flow figures (setup, skew, leads, cells)
are the final stage's, the clock transitions the flow's edge report on the final layout, and the
others sign-off's. The base's seeds 1 to 3 are in `runs/spread_1_7.rst`.

### Changes since release 1.8

- The route stage's edge check (`flow/edge_check.tcl`) judges every pin of the clock network against
  the constraints' clock limit of 0.5 ns and counts those over it with the data edges, so that the
  stage's edge rounds put a repeater on their nets. `make edge_report` lists the worst clock pin
  as well, `make edge_check_fails` runs the check on a copy of the final layout whose clock tree
  leaves are all sg13g2_buf_1 (65 clock pins over in the base, 86 in the grade), and `make signoff`
  runs both on every level and the report on the revision (specification, Transition limits).
- The 150 MHz grade's layout changes with it: a repeater behind the buffer that drives the read
  gate's half-row buffers at seeds 1 to 4, another for the write gate's at seeds 2 and 4, and one
  for two rate-buffer SRAM clock pins at seed 2. Seed 1's route stage still stops. The base's
  layouts at seeds 1 to 4 have no clock pin over the limit and do not change.

### Changes since release 1.7

- The 150 MHz grade (specification, Speed grades): the functional constraints read the core
  period from `CORE_PERIOD` and derive the setup uncertainty and the crossing bound from it,
  `make GRADE=150` builds the grade in `build/lyddite_enc_150`, and its sign-off configuration
  `signoff/lyddite_enc_150.toml` carries the locked limits of the level, the setup margin, the area
  goal and a power goal of 65.7 mW. The plan was reviewed before its layout (design review G1 to
  G8).
- The grade's link contract is 27 grants in 64 link cycles, and the bench runs its own contract
  case (`contract_150`) at 6.666 ns. The start-up cycles of the reader now enter both contracts.
- `make signoff` builds and signs off all three levels. `make GRADE=150 spread`,
  `spread_table` and `views` serve the grade, and the views check refuses functional constraints
  of the other grade's period.
- The route stage calls the router again, up to twice, when a detailed route ends with markers.
- Records: `make worst_paths` lists the bounded crossings as well, and `flow/path_families.py`
  gives the worst path of each family of paths side by side (`runs/timing_1_8_paths.rst`).

### Rebuilding earlier releases

Release 1.8 (commit 4d08807; its README at commit 0f9bd23) is rebuilt by `git checkout 0f9bd23`,
then `make signoff` with `HOME` set, at seed 4; its grade differs from release 1.9's only in the
route stage. Release 1.7 (commit 87105cb; its README at commit e655022) is rebuilt the same way
from e655022. Release 1.8's and 1.9's `make signoff` give release 1.7's base and revision: the
base's final DEF of the release 1.8 run equals release 1.7's, release 1.9's base has the same flow
and sign-off figures, and both levels' figures lie within the record check's 2% of release 1.7's
rows of `runs/signoff.csv`, which the release 1.9 record left as they were. Release 1.6 (commit
6852137; its README at commit 0f520d4) and release 1.5 (commit 91b133e; README at 5717102) stay
buildable the same way, both at seed 1, where release 1.5's revision does not come to a layout.
Release 1.4 is commit 8ad1182 (README at c17e80e), release 1.3 commit a10f8d0 (README at c83766b),
release 1.2 commit 856cc58 (README at 5e1a393), release 1.1 commit 41d780b and release 1.0 commit
332a103, each rebuilt the same way.

## What is closed and what is open

Closed:
- The specification, the reference model (encoder and decoder), the RTL and the self-checking
  testbench, for both revisions. All bench runs pass on the RTL and on the base's netlist, and line
  and branch coverage pass their bars. The grade's bench, the base's runs at 6.666 ns with the
  grade's contract case, passes on the RTL and on the grade's netlists.
- The RTL was frozen at commit 9bf70d8 for releases 1.0 and 1.1. Release 1.2 changes the
  packer's clocking alone, proved equal to release 1.1's packer at what the rate buffer reads
  (`make packer_equivalence`). The idle-word revision is a patch in `eco/` that make applies to a
  copy of the RTL.
- The base to GDS from one command at seeds 1 to 4. Timing, electrical rules, clocks, equivalence,
  crossings, structure, routing, antennas, IR drop, DRC and LVS pass the sign-off command at every
  seed, and so do the revision's at seed 4.
- Clock edges: no clock pin is over the constraints' 0.5 ns at the slow corner, as the flow's edge
  check reads it on the final layouts, in the base at seeds 1 to 4 (worst 0.446 to 0.464 ns at
  seeds 1 to 3, 0.303 ns at seed 4), the revision at seed 4 (0.303 ns) and the grade at seeds 2 to
  4 (0.463, 0.271 and 0.288 ns); `make edge_check_fails` shows the check counting them.
- The 150 MHz grade (release 1.9): signed off at seed 4 with every check passing but the pending
  mutant bars and area goal, and every bar of the grade met there: setup +0.326 ns at sign-off
  (+0.334 ns on `clk` and +0.413 ns on `link_clk` in the flow), hold +0.125 ns with 1,000 delay
  cells, shift-mode recovery +2.933 ns, worst data edge 0.933 ns, worst clock edge 0.288 ns, skew
  0.351 ns at a mean insertion of 2.148 ns, leads 0.129 to 0.402 ns with no chain delay, 849 cells
  added by the routed stage, 825,456 um2 of cells, 63.87 mW, IR 0.07%, and its own bench at
  6.666 ns with the grade's contract.
  Release 1.7's layout missed +0.10 ns on the write pointer's path to its Gray copy at 150 MHz
  (-0.037 ns), and one attempt (synthesis, placement and repairs at the grade's period) closed it
  (run record `grade_150`). The grade's views, written again from release 1.9's layout, pass their
  check.
- At the release's seed both revisions pass every check of sign-off but the pending mutant bars
  and area goal, and both meet every bar of releases 1.6 and 1.7: area 821,491 um2, skew 0.358 ns
  at a mean insertion of 2.025 ns, hold +0.131 ns with 1,124 delay cells, leads 0.152 to
  0.261 ns with no chain delay, the shift mode's reset recovery +3.003 ns, 602 cells added by the
  routed stage, `link_ready` +0.426 ns in the revision.
- The revision at seeds 2, 3 and 4 is a metal-only change of seven masks with 0 cells added or
  moved, with Via4, Metal5, TopVia1 and TopMetal1 unchanged by the ECO's stop and by `make
  eco_upper_shapes`, and its layout checks (frozen, equivalence, slack, clocks, electrical,
  routing, antennas) pass. `link_ready` keeps +0.526 and +0.361 ns at sign-off at seeds 2 and 3.
- Clock: at seeds 1, 3 and 4 every clock bar is met (skew at most 0.414 ns, mean insertion at most
  2.118 ns, leads 0.105 to 0.304 ns, no chain delay round, at most 1,124 delay cells, hold at least
  +0.088 ns, the routed stage adding at most 717 cells, area at most 821,762 um2).
- Reset nets: every net on the layout tool's coupling warning at seeds 1 to 4 was simulated with
  its driver, extraction, neighbours, buffers and flops at the fast and slow corners. The lowest
  `RESET_B` is 0.761 of the supply (bar 0.70), and each seed's weak-driver control crosses the
  trip level (`runs/reset_coupling.rst`).
- Sign-off's drc with the kit's extra rules passes on both revisions at seed 4 and on the 150 MHz
  grade's release 1.8 layout; its only markers, 1,032 NW.b1, lie inside the line-buffer SRAMs, as
  in every release since 1.3 (`runs/extra_drc_1_7.rst`, `runs/extra_drc_1_8.rst`).
- Spare cells: 38 groups at seed 4, every register within 199 um of one, the link group beside
  the link reader and the ready pair beside the `link_ready` pin (`make spare_check`,
  `runs/spares.rst`).
- The SRAM macros stand 2.4 um apart. The kit's deck run on the merged layout around every macro
  finds nothing (`make macro_drc`).
- Hand-off views (`make views`, with their check and its failing control) of both revisions at
  seed 4 (written in release 1.7 from the same layouts) and of the 150 MHz grade, the committed pin order and its check, and the integration notes, which say how a later
  change is made in metal.

Open:
- The 150 MHz grade at seed 1: the route stage stops. After the third edge round (a data driver
  sized up) the router leaves one short on Metal5 in the gap between the line-buffer columns, and
  its two further calls do not clear it (run record `release_1_9`). In release 1.8 the same stop
  came after an edge fix, and a try that routed the marked nets anew left an edge over 0.93 ns and
  was not kept (run record `grade_150`).
- Sign-off's drc with the kit's extra rules on the grade's release 1.9 layout: its run timed out
  after 180 minutes on the latch-up deck while other runs shared the machine (run record
  `release_1_9`). The main rules pass in the grade's sign-off.
- The 150 MHz grade at seed 2: area 827,394 um2 against the bar of 825,947 um2, mean insertion
  2.281 ns against 2.154 ns and 1,211 delay cells against 1,147. Its clock tree has one or two
  levels more than at seed 4 (free branches at a mean of 2.280 ns), the line-buffer gates'
  registers come later still, and the hold repair adds the cells.
- The 150 MHz grade's mean insertion at seed 4 is 2.148 ns, 0.006 ns under the bar, and its area
  825,456 um2 is 491 um2 under its bar.
- The idle-word revision of the 150 MHz grade is not part of release 1.9, and the grade's reset nets
  were simulated at seed 4 only.
- Base seed 1: the revision's ECO stops on its own check of the layers above Metal4. The update's loads
  on `link_ready`'s path go to a buffer inside the link group there, the routes of two tie nets
  cleared at its pins leave the group's room over its tracks, and the router's last cleanup adds a
  Via4. The ECO scripts are kept as in release 1.6 (run record `release_1_7`).
- Base seed 2: mean insertion 2.166 ns against 2.154 ns. The line-buffer gates' 768 registers come
  0.16 to 0.18 ns after the mean, and the route stage's trigger for a gate move (skew over 0.42 ns)
  is not reached at 0.416 ns. Four attempts are recorded (run record `release_1_7`).
- The macro pins' lead is the outcome of the tree builder's balance and not a delay built for it
  (design review C8).
- Mutants: 25 of 30 and 13 of 20 caught, against bars of 26 and 14, at every level (run record
  `mutants`, and `signoff/pending`).
- Sign-off takes the kit's SRAM macros as black boxes for DRC and LVS, even with their GDS named
  (a `tool:` row in `signoff/pending` for each level, tried again in this release with the same
  note). The kit's deck on clips of the merged layout stands in.
- Standard-cell area: 821,491 um2 against the goal of 801,000 um2, of which 11,380 um2 are spare
  cells, and 825,456 um2 in the 150 MHz grade (pending rows).
- The kit's density rules fail on the layouts, which carry no fill (run record `release_1_2`).
  Fill is left to the chip.

Known weaknesses:
- The layout tool warns that 5 to 10 nets of the held reset trees per seed could be moved by
  switching neighbours by 0.62 of the supply or more. Simulated, the receivers dip to 0.508 of the
  supply at the lowest (seed 4, `rst_n_5_2`), the first buffers' outputs stay above 0.86 and the
  lowest `RESET_B` is 0.761, 0.061 above the bar. The simulation takes each net alone, with ideal
  neighbours that all fall at once and an ideal supply, in the functional mode only.
- The tree builder balances the short row-3 branch of the write gate with a weak buffer on
  646 um of wire, which reads 0.2 ns later than planned once routed (release 1.6, seed 1).
- The line-buffer gates' trees still come 0.1 to 0.2 ns after the other registers once routed;
  the route stage moves a gate only when the skew is over 0.42 ns.
- The ECO clears other nets' wiring at a used spare's pins, and inside a full spare group the
  reroute can run out of tracks (seed 1).
- Image quality at low bit rates is poor: the plan's greedy rate loop starves the coarsest
  subbands. The reset weights give 40.8 dB at 8 bits per pixel on the natural test picture, and
  far less below 4 bits per pixel (`model/quality.py`).
- The bench checks that a frame's last partial word leaves after the frame end, but not how soon
  after it (run record `mutants`).
- Sign-off's frozen table has no key for macros or the power grid. The ECO holds the TopMetal1
  straps by layer and stops on a moved macro, and the base's floorplan check stands in.
- The layout tool's timer reads some edges far lower than sign-off; the routed stage reads them
  with OpenROAD, but the repairs themselves still work on the tool's timer.
- Sign-off's electrical check does not hold clock pins to the constraints' clock limit of 0.5 ns,
  and OpenROAD's timer applies it to no pin of a propagated clock. The route stage's own check
  (`flow/edge_check.tcl`) is the only one that judges clock edges on the routed layout, and it
  reads the flow's extraction with the capacitance raised by 12%, not sign-off's.
- The base's worst clock edges at seeds 1 to 3 come within 0.04 to 0.05 ns of the limit (0.446 to
  0.464 ns, at inputs of the line-buffer trees' half-row buffers, which the tree builder drives
  through sg13g2_buf_2 leaves).
- The packer's gated stage registers hold their last step, so the output word, and with it the
  rate-buffer SRAMs' data pins, differ from release 1.1's in cycles without a write. The proof
  covers only what the rate buffer reads.
- The revision uses no spare flop, so a spare flop's metal-only turn-on is specified but not
  exercised in a layout.
- The layout tool's reading of the reset nets' coupling comes from a command outside its help.

## Building and testing

The project needs the IHP SG13G2 kit under `$PDK_ROOT` (`/opt/pdk`), OpenROAD-flow-scripts'
platform files under `$FLOW_HOME`, KLayout, Verilator, Python 3.11 and the sign-off command
`signoff`, which judges every result. The synthesis, layout, simulation and equivalence tools,
their versions and which of them runs each step are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `.ci/run` (calls `make ci`) | the test command: model self-test, both revisions' benches with coverage and mutants, flow to global placement, equivalence proof, early sign-off, floorplan and scan check, the packer's proof and its failing control, and the 150 MHz grade's bench at 6.666 ns and early sign-off on its placed layout |
| `make model` | reference model self-test and decoding of every expected stream |
| `make place` | synthesis, floorplan, scan, power grid, global placement |
| `make gds` | the base revision's whole flow to GDS |
| `make eco_layout` | the idle-word revision as a metal-only change of the base's routed database, to GDS |
| `make signoff` | both revisions and the 150 MHz grade to GDS, their own checks and simulations, and the three sign-off runs |
| `make GRADE=150 ...` | any target below for the 150 MHz grade, in `build/lyddite_enc_150` |
| `make views` | hand-off views of a revision (`BUILD=build/lyddite_enc` or `build/lyddite_enc_eco`) or of the grade (`GRADE=150`) |
| `make macro_drc` | the kit's deck around every macro of the merged layout |
| `make spare_check`, `make spare_table`, `make spares_picture` | the spare groups checked on the placed (or `SPARE_DEF`) layout, their table and picture |
| `make eco_masks` | the layers on which the revision's GDS differs from the base's |
| `make eco_upper_shapes` | the ECO's stop on a changed shape above Metal4, on the final layouts of both revisions |
| `make eco_split` | the ECO's split of a moved pin's wiring tried on 30 nets of the base, with `eco_split_fails` |
| `make gate_trees` | every clock gate's tree beside the free branches (`GATE_STAGE=6_clock` or `final`) |
| `make stack_crossings_fails` | the clock stage's check that no clock net crosses the line-buffer stack, and its failing control |
| `make gap_crossings` | the nets that cross the line-buffer stack at its gap, by layer |
| `make reset_noise`, `make reset_noise_fails` | the warned reset nets simulated with the kit's transistor models, and the failing control |
| `make link_ready_nets` | the nets of `link_ready`'s worst path in both revisions |
| `make edge_report`, `make edge_check_fails` | data edges of the final layout over 0.95 ns and clock edges over 0.5 ns, read by OpenROAD's timer, with the worst clock pin; the control on a copy with weak clock leaves |
| `make extra_drc` | sign-off's drc with the kit's extra rules (`EXTRA_CONFIG` names the revision's configuration) |
| `make spread` | both revisions laid out with another placement seed (`SPREAD_SEED`) in `build/seedN/`, with the base's whole sign-off and the revision's layout checks |
| `make spread_table` | the figures of both revisions (or of the grade) at seeds 1 to 4 side by side, the release's seed marked (`SPREAD_TABLE`; `SPREAD_STOPPED` names a seed without a revision) |
| `make worst_paths` | the worst setup paths of each clock and the bounded crossings on the final layout, grouped by region (`flow/path_families.py` groups them by family) |
| `make read_path_table` | where the rate buffer's read path stands after placement at seeds 1 to 3 (`runs/read_path.rst`) |
| `make stage_changes`, `make wire_changes` | cells added and resized by the clock and routed stages, and routed wire by net class and layer, beside an earlier build (`CHANGES_BEFORE`) |
| `make packer_equivalence` | the gated packer proved equal to release 1.1's at what the rate buffer reads |
| `make run_pictures`, `make eco_pictures` | the layout pictures of the run records |

`build/` holds every generated file and is not committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface notes, design review, integration notes |
| `rtl/` | the RTL, one module per file |
| `eco/` | the idle-word revision's patches, file list and make rules |
| `formal/` | the packer view that the packer's equivalence proof compares |
| `tb/`, `tests/` | the testbench, its case generators and expected streams |
| `model/` | the bit-exact reference model |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout, ECO and view scripts, and the make rules of the flow |
| `tools/` | the tool commands and settings |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `runs/` | run table and run records |
