# Lyddite-ENC

Lyddite-ENC is the fixed-rate wavelet video encoder of an automotive display-link serializer.
It takes 10-bit RGB video at two pixels per 140 MHz core cycle, codes every slice of two lines
to its exact bit budget (reversible YCoCg, vertical Haar, three-level horizontal 5/3, bit-plane
coding with a one-cycle rate loop), and hands 32-bit words to the link layer on its own 125 MHz
clock. It is one flat block, `lyddite_enc`, in IHP SG13G2 with ten SRAM macros, sized for a
2880x1080 panel at 60 Hz. It is delivered in two revisions: the base, which lowers `link_valid`
when its rate buffer runs empty, and the idle-word revision, which sends the idle word
0x00000000 with `link_valid` high instead, laid out as a metal-only change of the base's routed
database, on the base's spare cells.

![Layout of the base revision: SRAMs in green, cells in grey, spare groups in yellow, clock wires, and a marker at each signal pin](runs/layout.png)

**Release 1.5** is commit 91b133e; the commit after it only names it here. Its figures come
from `make signoff` on a clean checkout of commit 1bfc697 at placement seed 1, and from `make
spread` at seeds 2 and 3 (run record `release_1_5`). The base is not signed off: the sign-off command
gives SIGNOFF OPEN, with every check passing except the mutant bars and the area goal, which stay
on their pending rows. The idle-word revision is not laid out at the release's seed in this
release: its ECO stopped on its own check of the layers above Metal4 (below, and a pending row).
At seeds 2 and 3 the same ECO scripts made it with 0 cells added or moved and seven masks.

Release 1.5 makes the closure hold at every placement seed, at its causes: the rate buffer's
read multiplexers are held with their registers in the channel, the clock net through the
line-buffer gap is held to the gap's Metal4 tracks, each scan chain ends next to its output pin,
and the reset pins drive planned trees. All three seeds reach a final layout, and the routed
stage's first reading of setup is +0.534, +0.501 and +0.137 ns (release 1.4: +0.004, -1.455 and
-0.329 ns, two seeds without a final layout).

| Target | Specification | Base, seed 1 (release) | Seed 2 | Seed 3 | Release 1.4 (base / revision) |
|---|---|---|---|---|---|
| Core clock, slow corner | 7.142 ns (140 MHz); goal of 0.10 ns setup | +0.441 ns (flow); functional worst +0.535 ns at sign-off | +0.416 ns | +0.397 ns | +0.494 / +0.494 ns |
| Link clock, slow corner | 8.0 ns (125 MHz); goal of 0.10 ns | +0.507 ns (flow), +0.535 ns at sign-off | +0.437 ns | +0.459 ns | +0.490 / +0.380 ns |
| Shift mode, `rst_n` recovery, slow | 7.0 ns bound; kept at +1.0 ns (release 1.5) | +2.822 ns | +2.524 ns | +2.423 ns | +0.383 ns |
| Hold, fast corner | 0.05 ns uncertainty; kept at +0.080 ns | +0.142 ns, 1,085 delay cells | +0.104 ns, 1,209 | +0.146 ns, 1,209 | +0.122 ns, 990 |
| `link_ready` in the revision, slow | 0.3 ns kept for the change order | no revision layout | +0.352 ns | +0.447 ns or more | +0.380 ns |
| Data transition, slow | 1.0 ns; at most 0.95 ns at sign-off | 0.913 ns worst | 0.932 ns | 0.930 ns | 0.931 ns |
| Standard-cell area | goal of 801,000 um2; at most 825,947 um2 | 822,083 um2, of which 11,353 spares (goal open) | 829,682 um2 | 835,892 um2 | 825,666 um2 |
| Power on the workload | goal of 61.3 mW | 59.75 mW | 59.28 mW | 59.93 mW | 59.22 / 59.23 mW |
| Clock skew over the registers, slow | at most 0.50 ns, mean insertion at most 2.154 ns | 0.441 ns, mean 2.050 ns | 0.512 ns, 2.079 ns | 0.607 ns, 2.419 ns | 0.478 ns, 1.974 ns |
| SRAM clock lead | 0 to 0.5 ns; kept 0.05 to 0.45 ns (release 1.5) | 0.102 to 0.326 ns | 0.108 to 0.389 ns | 0.086 to 0.348 ns | 0.030 to 0.307 ns |
| Port skew, slow | 0.5 ns | 0.11 ns | 0.40 ns | 0.12 ns | 0.13 ns |
| Cells added by the routed stage | at most 1,000 (release 1.5) | 565 | 640 | 1,853 | 752 |
| Spare cells | at most 2% of the cell area; every register within 250 um | 37 groups, 758 cells, 1.38%; farthest register 201 um | the same rule | the same rule | 38 groups, 776 cells |
| ECO size and masks | 0 cells added or moved; seven masks | ECO stopped (above Metal4) | 0, 0; seven | 0, 0; seven | 0, 0; seven |
| Scan shift | 25 MHz, 8 chains | passes, 1,425 bits, 0 wrong | not run | not run | passes |
| Throughput | 2 pixels per cycle | 2.0 (bench run `workload`) | 2.0 | 2.0 | 2.0 |
| Outline | 3:2 at 50% starting utilization, die fixed at freeze | 2262.24 x 1508.22 um | the same | the same | the same |
| Routing | no overflow, no marker | 0, 0; 3,358,390 um of wire | 0, 0 | 0, 0 | 0, 0 |
| Static IR drop | 3% per rail | 0.07% | 0.11% | 0.14% | 0.07% |
| DRC and LVS | clean | 0 markers (SRAMs as black boxes), LVS clean | the same | the same | the same |
| Mutants | 85% of all, 70% of control | 83% and 65% (open) | the same | the same | the same |

The seed 2 and 3 columns come from their whole sign-off runs (seed 3's `record` check fails on
its endpoint count against release 1.4's record, run record `release_1_5`).

### Changes since release 1.4

- Floorplan (specification, Floorplan): a macro's pin-face region holds the gates between its
  outputs and its own registers too, sized from their area, so the rate buffer's read path stays
  in the channel at every seed (`make read_path_table`, `runs/read_path.rst`).
- Scan: each chain ends on its flop nearest the scan output pin.
- Reset distribution (specification, Reset distribution): `rst_n` and `link_rst_n` drive planned
  trees, built in the placement stage and held from the later repairs (`flow/reset_tree.tcl`).
  The shift mode's recovery went from +0.383 to +2.822 ns, and spare flops no longer take a
  synchronizer's reset.
- Clock: the net through the line-buffer gap is held to Metal4 on global routes and in routing;
  the routed stage moves a macro pin up where its lead is under 0.10 ns and a line-buffer clock
  gate up where the register skew is over 0.42 ns; hold keeps 0.08 ns at the clock stage; a
  routed pass whose edge fixes changed the layout ends with the routed repair.
- `make spread` lays out and judges both revisions at another seed, `make eco_upper_shapes`
  runs the ECO's stop above Metal4 on its own, with its failing control.

### Rebuilding earlier releases

Release 1.4 (commit 8ad1182; its README at commit c17e80e gives its changes since 1.3) stays
buildable from its commit: `git checkout c17e80e`, then `make signoff` (or `make gds` and `make
eco_layout` for the layouts alone). Release 1.3 is commit a10f8d0 (README at c83766b), release 1.2
commit 856cc58 (README at 5e1a393), release 1.1 commit 41d780b and release 1.0 commit 332a103, each
rebuilt the same way.

## What is closed and what is open

Closed:
- The specification, the reference model (encoder and decoder), the RTL and the self-checking
  testbench, for both revisions. All bench runs pass on the RTL and on the base's netlist, and line
  and branch coverage pass their bars.
- The RTL was frozen at commit 9bf70d8 for releases 1.0 and 1.1. Release 1.2 changes the
  packer's clocking alone, proved equal to release 1.1's packer at what the rate buffer reads
  (`make packer_equivalence`). The idle-word revision is a patch in `eco/` that make applies to a
  copy of the RTL.
- The base to GDS from one command at seeds 1 to 3. Timing, electrical rules, clocks, equivalence,
  crossings, structure, routing, antennas, IR drop, DRC and LVS pass the sign-off command at every
  seed.
- At the release's seed every bar of release 1.4 and 1.5 holds for the base: area 822,083 um2,
  skew 0.441 ns at a mean insertion of 2.050 ns, hold +0.142 ns with 1,085 delay cells, leads 0.102
  to 0.326 ns, the shift mode's reset recovery +2.822 ns, 565 cells added by the routed stage.
- At seeds 2 and 3 the revision is a metal-only change of seven masks, with 0 cells added or
  moved, EQUIVALENT, its frozen layers unchanged and `link_ready` at +0.352 ns or more.
- Spare cells: 37 groups at seed 1 (the plan's rule gives 37 to 38 by placement), every register within 201 um of one, the link group beside the link
  reader (`make spare_check`, `runs/spares.rst`).
- The SRAM macros stand 2.4 um apart. The kit's deck run on the merged layout around every macro
  finds nothing (`make macro_drc`).
- Hand-off views (`make views`, with their check and its failing control), the committed pin order
  and its check, and the integration notes, which say how a later change is made in metal.

Open:
- The idle-word revision at the release's seed: its ECO stopped because 6 shapes above Metal4 of
  the rewired net `net3831` were removed and 3 added (the Metal5 start wiring that went with a
  moved pin to the new net was not kept by the route), so the revision has no layout, no
  sign-off run and no `--release` run at seed 1 (pending row, run record `release_1_5`). The
  last idle-word revision laid out at a release's seed is release 1.4's, on release 1.4's base.
- Seed 3: skew 0.607 ns, mean insertion 2.419 ns, 1,209 delay cells, 1,853 cells added by the
  routed stage and 835,892 um2 miss their bars, after three attempts at the cause, the depth of
  the line buffer's gated clock trees (run record `release_1_5`). Seed 2: skew 0.512 ns, 1,209
  delay cells and 829,682 um2 miss theirs.
- Mutants: 25 of 30 and 13 of 20 caught, against bars of 26 and 14 (run record `mutants`, and
  `signoff/pending`).
- Sign-off takes the kit's SRAM macros as black boxes for DRC and LVS, even with their GDS named
  (a `tool:` row in `signoff/pending`, tried again in this release with the same note). The kit's
  deck on clips of the merged layout stands in.
- Standard-cell area: 822,083 um2 against the goal of 801,000 um2, of which 11,353 um2 are spare
  cells (pending row).
- The kit's density rules fail on the layouts, which carry no fill (run record `release_1_2`).
  Fill is left to the chip.
- Sign-off's drc with the kit's extra rules was not run in this release.

Known weaknesses:
- The layout tool warns that 8 to 27 nets of the held reset trees could be flipped by switching
  neighbours; its repairs cannot act on held nets, and the warning was not followed up.
- Fifteen nets still cross the line-buffer stack at its gap against eight vertical tracks, so
  another seed could crowd it again.
- The line buffer's gated clock trees are the deepest of the block and set the skew and the mean
  insertion at every seed; moving the gates up on routes costs hold buffers (seed 3).
- Image quality at low bit rates is poor: the plan's greedy rate loop starves the coarsest
  subbands. The reset weights give 40.8 dB at 8 bits per pixel on the natural test picture, and
  far less below 4 bits per pixel (`model/quality.py`).
- The bench checks that a frame's last partial word leaves after the frame end, but not how soon
  after it (run record `mutants`).
- Sign-off's frozen table has no key for macros or the power grid. The ECO holds the TopMetal1
  straps by layer and stops on a moved macro, and the base's floorplan check stands in.
- The layout tool's timer reads some edges far lower than sign-off; the routed stage reads them
  with OpenROAD, but the repairs themselves still work on the tool's timer.
- The packer's gated stage registers hold their last step, so the output word, and with it the
  rate-buffer SRAMs' data pins, differ from release 1.1's in cycles without a write. The proof
  covers only what the rate buffer reads.
- The revision uses no spare flop, so a spare flop's metal-only turn-on is specified but not
  exercised in a layout.

## Building and testing

The project needs the IHP SG13G2 kit under `$PDK_ROOT` (`/opt/pdk`), OpenROAD-flow-scripts'
platform files under `$FLOW_HOME`, KLayout, Verilator, Python 3.11 and the sign-off command
`signoff`, which judges every result. The synthesis, layout, simulation and equivalence tools,
their versions and which of them runs each step are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `.ci/run` (calls `make ci`) | the test command: model self-test, both revisions' benches with coverage and mutants, flow to global placement, equivalence proof, early sign-off, floorplan and scan check, the packer's proof and its failing control |
| `make model` | reference model self-test and decoding of every expected stream |
| `make place` | synthesis, floorplan, scan, power grid, global placement |
| `make gds` | the base revision's whole flow to GDS |
| `make eco_layout` | the idle-word revision as a metal-only change of the base's routed database, to GDS |
| `make signoff` | both revisions to GDS, their own checks and simulations, and both sign-off runs |
| `make views` | hand-off views of a revision (`BUILD=build/lyddite_enc` or `build/lyddite_enc_eco`) |
| `make macro_drc` | the kit's deck around every macro of the merged layout |
| `make spare_check`, `make spare_table`, `make spares_picture` | the spare groups checked on the placed (or `SPARE_DEF`) layout, their table and picture |
| `make eco_masks` | the layers on which the revision's GDS differs from the base's |
| `make eco_upper_shapes` | the ECO's stop on a changed shape above Metal4, on the final layouts of both revisions |
| `make edge_report` | edges of the final layout over 0.95 ns, read by OpenROAD's timer |
| `make extra_drc` | sign-off's drc with the kit's extra rules (`EXTRA_CONFIG` names the revision's configuration) |
| `make spread` | both revisions laid out with another placement seed (`SPREAD_SEED`) in `build/seedN/`, with the base's whole sign-off and the revision's layout checks |
| `make spread_table` | the figures of both revisions at seeds 1 to 3 side by side, the release's seed marked (`runs/spread_1_5.rst`; it needs the revision at every seed) |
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
