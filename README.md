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

**Release 1.4** is commit 8ad1182; the commit after it only names it here. Its figures come from `make
signoff` on a clean checkout of commit 9d4b1aa (run record `release_1_4`). Neither revision is signed
off: the sign-off command gives SIGNOFF OPEN for both, with every check passing except the mutant
bars and the area goal, which stay on their pending rows. With `--release`, which allows nothing
open, both give SIGNOFF FAIL on these alone.

Release 1.4 takes back the area and clock skew that release 1.3 gave away. Clock nets now reach
the macro channels through their open ends and the gaps between macro columns, where release 1.3's
clock tree was priced straight across the macro rows and routed round them; the skew over the
registers fell from 0.86 to 0.48 ns and the cell area from 847,599 to 825,666 um2. The idle-word
revision stays a metal-only change, now with Via4 and Metal5 unchanged and with `link_ready` kept
at +0.380 ns (run record `release_1_4`).

| Target | Specification | Base revision | Idle-word revision | Release 1.3 (base / revision) |
|---|---|---|---|---|
| Core clock, slow corner | 7.142 ns (140 MHz); goal of 0.10 ns setup | setup slack +0.494 ns | +0.494 ns | +0.450 / +0.450 ns |
| Link clock, slow corner, its own worst path | 8.0 ns (125 MHz); goal of 0.10 ns | +0.490 ns | +0.380 ns | +0.444 / +0.280 ns |
| Shift mode, `rst_n` recovery, slow | 7.0 ns bound | +0.383 ns | +0.383 ns | +0.418 / +0.418 ns |
| Hold, fast corner | 0.05 ns uncertainty; kept at +0.080 ns | hold slack +0.122 ns | +0.122 ns | +0.134 / +0.134 ns |
| `link_ready` to the reader, slow | 0.3 ns kept for the change order | +0.490 ns | +0.380 ns | +0.444 / +0.280 ns |
| Data transition, slow | 1.0 ns; at most 0.95 ns at sign-off | 0.931 ns worst | 0.931 ns worst | 0.929 ns |
| Clock transition, slow | 0.5 ns | none over | none over | none over |
| Standard-cell area | goal of 801,000 um2; at most 825,947 um2 (release 1.4) | 825,666 um2, of which 11,632 spares (goal open) | the same | 847,599 um2 |
| Power on the workload | goal of 61.3 mW | 59.22 mW | 59.23 mW | 60.08 / 60.09 mW |
| Clock skew over the registers, slow | at most 0.50 ns (release 1.4), insertion at most 2.154 ns | 0.478 ns, mean insertion 1.974 ns | the same | 0.864 ns, 2.154 ns |
| SRAM clock lead | 0 to 0.5 ns (derived from the SRAM Liberty) | 0.030 to 0.307 ns | the same | 0.014 to 0.216 ns |
| Port skew, slow | 0.5 ns | 0.13 ns | 0.13 ns | 0.22 ns |
| Spare cells | at most 2% of the cell area; every register within 250 um | 38 groups, 776 cells, 1.41%; farthest register 212 um | 2 spares used | 1 used |
| ECO size | 0 cells added or moved | | 0 added, 0 moved, 0 resized; 10 nets rerouted | 0 added; 15 nets rerouted |
| Masks changed by the revision | metal and via layers only; Via4 and Metal5 kept (release 1.4) | | Metal1 to Metal4, Via1 to Via3 | Metal1 to Metal5, Via1 to Via4 |
| Scan shift | 25 MHz, 8 chains | passes, 1,431 bits, 0 wrong | passes, the same chains | the same |
| Throughput | 2 pixels per cycle | 2.0 (bench run `workload`) | 2.0 | 2.0 |
| Cells | about 31,000 | 41,530 placed, of which 776 spares | the base's | 43,263 placed |
| Outline | 3:2 at 50% starting utilization, die fixed at freeze | 2262.24 x 1508.22 um | the same, frozen | the same |
| Macros | no two touching | 2.4 um apart in a column; 0 markers of the kit's deck around them | frozen | the same |
| Routing | no overflow, no marker | 0, 0; 3,337,599 um of wire | 0, 0 | 0, 0; 3,431,047 um |
| Static IR drop | 3% per rail | 0.07% (0.84 mV, VSS) | 0.07% (0.84 mV, VSS) | 0.08% (0.90 mV) |
| DRC and LVS | clean | 0 markers (main and extra rules, SRAMs as black boxes), LVS clean | the same | the same |
| Mutants | 85% of all, 70% of control | 83% and 65% (open) | 83% and 65% (open) | the same |

### Changes since release 1.3

- Clock tree (specification, Floorplan, Macro clocking): each clock net with loads in a channel
  between macro rows hands them to a buffer inside the channel at an open end or at a gap
  between columns, with a second buffer beyond a gap's far end, so that the tree builder prices
  what the router builds. The macro leads are set on the built tree by moving pins up, without
  chain delay buffers. The routed stage added 752 cells and resized 175 (release 1.3: 1,799 and
  1,176; release 1.2: 620 and 218).
- The final stage reports skew over the registers, with the SRAMs' leads apart.
- The idle-word revision holds every net it does not rewire, keeps the start wiring of the nets it
  does, routes its own wires on Metal2 to Metal4, and stops if a shape above Metal4 changes; a
  spare buffer takes the slack-rich loads off the NAND2 on the `link_ready` path. Its sign-off
  freezes Via4 and Metal5 too.
- A layout picture with the spare groups and pins (`runs/layout.png`), a placement seed setting
  (`PLACE_SEED`, `make spread`), `make extra_drc`, and the stage and wire change tables
  (`make stage_changes wire_changes`).

### Rebuilding earlier releases

Release 1.3 (commit a10f8d0; its README at commit c83766b gives its changes since 1.2) stays
buildable from its commit: `git checkout c83766b`, then `make signoff` (or `make gds` and `make
eco_layout` for the layouts alone). Release 1.2 is commit 856cc58 (README at 5e1a393), release 1.1
commit 41d780b and release 1.0 commit 332a103, each rebuilt the same way (run records
`release_1_3` and `release_1_1`).

## What is closed and what is open

Closed:
- The specification, the reference model (encoder and decoder), the RTL and the self-checking
  testbench, for both revisions. All bench runs pass on the RTL and on both netlists, and line
  and branch coverage pass their bars.
- The RTL was frozen at commit 9bf70d8 for releases 1.0 and 1.1. Release 1.2 changes the
  packer's clocking alone, proved equal to release 1.1's packer at what the rate buffer reads
  (`make packer_equivalence`). The idle-word revision is a patch in `eco/` that make applies to a
  copy of the RTL.
- Both layouts to GDS from one command. Timing, electrical rules, clocks, equivalence, crossings,
  structure, routing, antennas, IR drop, DRC and LVS pass the sign-off command for both, and the
  revision passes its frozen checks against the base's routed layout, including `base_layers`,
  `placement` and the layers Via4, Metal5, TopVia1 and TopMetal1: it is a metal-only change of
  seven masks.
- Release 1.4's bars: cell area 825,666 um2 against 825,947 um2, skew over the registers 0.478 ns
  against 0.50 ns at a mean insertion of 1.974 ns, hold +0.122 ns with 990 delay cells (release
  1.3: 1,147), `link_ready` +0.380 ns in the revision against 0.30 ns, and the revision's
  Via4 and Metal5 unchanged (run record `release_1_4`).
- Spare cells: 38 groups, every register within 212 um of one, the link group beside the link
  reader, 1.41% of the cell area (`make spare_check`, `runs/spares.rst`).
- The SRAM macros stand 2.4 um apart. The kit's deck run on the merged layout around every macro
  finds nothing (`make macro_drc`), where the touching layout gave 2,879 markers.
- The macro clock leads hold after routing, between 0.030 and 0.307 ns.
- Setup keeps +0.494 ns on `clk` and +0.490 ns on `link_clk` at the slow corner in the base
  (+0.380 ns on `link_clk` in the revision), above the 0.10 ns goal; every data edge is under
  0.95 ns (worst 0.931 ns) and every clock edge under 0.5 ns (`runs/timing_1_4_paths.rst`).
- Power on the workload is 59.22 mW in the base and 59.23 mW in the revision, under the 61.3 mW goal.
- The router's own check finds no marker in either revision.
- Hand-off views of both revisions (`make views`, with their check and its failing control), the
  committed pin order and its check, and the integration notes, which say how a later change is
  made in metal.
- Sign-off's drc with the kit's extra rules: it found nothing in the block's own layout of either revision of release 1.4 (run record `release_1_4`, `runs/extra_drc_1_4.rst`); its wells deck reports 1,032 NW.b1 markers, all inside the kit's line-buffer SRAMs, which sign-off reads as black boxes.

Open:
- Mutants: 25 of 30 and 13 of 20 caught, against bars of 26 and 14, in both revisions. Each
  survivor was traced on the ports and leaves them unchanged under legal input (run record
  `mutants`, and `signoff/pending`).
- Sign-off takes the kit's SRAM macros as black boxes for DRC and LVS, even with their GDS named
  (a `tool:` row in `signoff/pending`, tried again in this release with the same note). The kit's
  deck on clips of the merged layout stands in.
- Standard-cell area: 825,666 um2 against the goal of 801,000 um2, of which 11,632 um2 are spare
  cells; without them 814,034 um2, 283 um2 under release 1.2 (pending row).
- The kit's density rules fail on both layouts, which carry no fill (run record `release_1_2`).
  Fill is left to the chip.

Known weaknesses:
- The layout is not robust to the placement seed. Of two other seeds, neither reached a final
  layout: seed 2 placed the rate buffer's read multiplexers across the macro row from their
  capture registers, and seed 3's reroute after the edge check left a Metal5 short beside the
  line-buffer column gap that a clock net crosses (run record `release_1_4`). The release's
  figures are those of one draw, and their spread is known only up to the clock stage (cell area
  within 0.7%, register skew 0.27 to 0.41 ns on global routes).
- The shift mode's reset recovery keeps +0.383 ns: the trunk from `rst_n` to the scan-mode reset
  multiplexer has 15 buffers (2.06 ns), where release 1.2's had 4 (0.87 ns); the clock stage's load
  repair puts buffers there in pairs a few microns apart. It was not changed in this release.
- Line-buffer macro 5 leads its chain registers by 0.030 ns, inside the 0 to 0.5 ns window with
  little room.
- Image quality at low bit rates is poor: the plan's greedy rate loop starves the coarsest
  subbands. The reset weights give 40.8 dB at 8 bits per pixel on the natural test picture, and
  far less below 4 bits per pixel (`model/quality.py`).
- The bench checks that a frame's last partial word leaves after the frame end, but not how soon
  after it (run record `mutants`).
- Sign-off's frozen table has no key for macros or the power grid. The ECO holds the TopMetal1
  straps by layer and stops on a moved macro, and the base's floorplan check stands in.
- The layout tool's timer reads some edges far lower than sign-off (0.58 against 0.9855 ns at one
  pin in release 1.3); the routed stage reads them with OpenROAD, but the repairs themselves still
  work on the tool's timer.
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
| `make spread_table` | the figures of both revisions at seeds 1 to 3 side by side, the release's seed marked (`runs/spread_1_5.rst`) |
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
