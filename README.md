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

![Routed layout of the base revision](runs/routed.png)

**Release 1.3** is commit a10f8d0; the commit after it only names it here. Its figures come from `make
signoff` on a clean checkout of commit e475c90 (run record `release_1_3`). Later commits up to the
release change records, documents, the pending rows' wording and the record generators, and
commit caa3e33 moves one option of the layout tool into a hook; built again after that move,
both layouts came out the same, DEF and netlists byte for byte.
Neither revision is signed off: the sign-off command gives SIGNOFF OPEN for both, with every
check passing except the mutant bars and the area goal, which stay on their pending rows. With
`--release`, which allows nothing open, both give SIGNOFF FAIL on these alone.

Release 1.3 puts 38 groups of spare cells into the base (11,630 um2, 1.37% of the cell area), so
that a late change costs metal masks alone, and makes the idle-word revision such a change: no
cell is added, moved, sized or removed, and only Metal1 to Metal5 and Via1 to Via4 differ from
the base (run record `release_1_3`, `runs/spares.rst`, `runs/eco_masks.rst`).

![Spare cells of the base, highlighted](runs/spares.png)

| Target | Specification | Base revision | Idle-word revision | Release 1.2 (base / revision) |
|---|---|---|---|---|
| Core clock, slow corner | 7.142 ns (140 MHz); goal of 0.10 ns setup | setup slack +0.450 ns | +0.450 ns | +0.526 / +0.526 ns |
| Link clock, slow corner, its own worst path | 8.0 ns (125 MHz); goal of 0.10 ns | +0.444 ns | +0.280 ns | +0.428 / +0.307 ns |
| Hold, fast corner | 0.05 ns uncertainty; kept at +0.080 ns | hold slack +0.134 ns | +0.134 ns | +0.137 / +0.137 ns |
| `link_ready` to the reader, slow | 0.3 ns kept for the change order | +0.444 ns | +0.280 ns (0.020 ns short of the 0.3 ns kept) | +0.428 / +0.307 ns |
| Data transition, slow | 1.0 ns; at most 0.95 ns at sign-off (release 1.3) | 0.929 ns worst | 0.929 ns worst | 0.992 ns worst |
| Clock transition, slow | 0.5 ns | none over | none over | none over |
| Standard-cell area | goal of 801,000 um2 (release 1.2) | 847,599 um2, of which 11,630 spares (open) | the same | 814,317 / 814,608 um2 |
| Power on the workload | goal of 61.3 mW | 60.08 mW, of which spares 0.08 | 60.09 mW | 59.07 / 59.09 mW |
| Spare cells | at most 2% of the cell area; every register within 250 um | 38 groups, 776 cells, 1.37%; farthest register 212 um | 1 spare used | none |
| ECO size | 0 cells added or moved (release 1.3) | | 0 added, 0 moved, 0 resized; 10 nets rewired, 15 rerouted | 15 added, 32 moved |
| Masks changed by the revision | metal and via layers only | | Metal1 to Metal5, Via1 to Via4 | every layer (placement ECO) |
| Scan shift | 25 MHz, 8 chains | passes, 1,431 bits, 0 wrong, the spare flops in their chains | passes, the same chains | 1,419 bits, 0 wrong |
| Throughput | 2 pixels per cycle | 2.0 (bench run `workload`) | 2.0 | 2.0 |
| Cells | about 31,000 | 43,263 placed, of which 776 spares | the base's | 40,716 placed |
| Outline | 3:2 at 50% starting utilization, die fixed at freeze | 2262.24 x 1508.22 um | the same, frozen | the same |
| Macros | no two touching | 2.4 um apart in a column; 0 markers of the kit's deck around them | frozen | the same |
| SRAM clock lead | 0 to 0.5 ns (derived from the SRAM Liberty) | 0.06 to 0.23 ns | the same | 0.13 to 0.34 ns |
| Clock skew / port skew, slow | port skew 0.5 ns | 0.89 / 0.22 ns | the same | 0.52 / 0.37 ns |
| Routing | no overflow, no marker | 0, 0 | 0, 0 | 0, 0 |
| Static IR drop | 3% per rail | 0.07% (0.90 mV, VSS) | 0.07% (0.90 mV, VSS) | 0.09% / 0.09% |
| DRC and LVS | clean | 0 markers (main and extra rules, SRAMs as black boxes), LVS clean | the same | the same (main rules) |
| Mutants | 85% of all, 70% of control | 83% and 65% (open) | 83% and 65% (open) | the same |

### Changes since release 1.2

- Spare cells (specification, Floorplan, Spare cells): a group sized for the idle-word change
  order in the room west of the link reader, and 37 small groups placed from the registers, each
  with gates tied low, an antenna diode and two scan flops behind a clock gate that the group's
  own flop, cleared by reset, keeps shut in the functional mode. `make spare_check` and its
  failing control run in CI.
- The idle-word revision is a metal-only change (`flow/eco.tcl`): added cells go onto spares,
  cells that no longer serve stay in place, and the script stops on any cell added, moved, sized
  or removed. Its sign-off freezes the cell layers and the supply straps' layers.
- The routed stage reads edges with OpenROAD's timer, as sign-off does (the layout tool's timer
  read 0.58 ns at a pin where sign-off read 0.9855 ns), acts on data edges over 0.93 ns, sizes up
  any kind of driver, puts a repeater halfway along a clock wire whose edge is over 0.5 ns, and
  reads the macro clock leads again after each such change. The worst data edge at sign-off is
  0.929 ns (release 1.2: 0.992).
- Standard-cell area rose by 33,282 um2 (4.1%), 11,630 of it spares; power rose by 1.01 mW
  (0.08 of it the spares').

### Rebuilding earlier releases

Release 1.2 (commit 856cc58; its README at commit 5e1a393 gives its changes since 1.1) stays
buildable from its commit: `git checkout 5e1a393`, then `make signoff` (or `make gds` and `make
eco_layout` for the layouts alone). Rebuilt so for this release's record, its layouts gave its
sign-off figures again (run record `release_1_3`). The same holds for release 1.1 at commit
41d780b and release 1.0 at commit 332a103 (run record `release_1_1`).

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
  revision passes its frozen checks against the base's routed layout, including `base_layers`
  and `placement`: it is a metal-only change.
- Spare cells: 38 groups, every register within 212 um of one, the link group beside the link
  reader, 1.37% of the cell area (`make spare_check`, `runs/spares.rst`).
- The SRAM macros stand 2.4 um apart. The kit's deck run on the merged layout around every macro
  finds nothing (`make macro_drc`), where the touching layout gave 2,879 markers.
- The macro clock leads hold after routing: each rate-buffer port has a clock branch of its own,
  and the line-buffer leads are trimmed on global routes and again on the extracted routes.
- Setup keeps +0.444 ns on `link_clk` and +0.450 ns on `clk` at the slow corner in the base
  (+0.280 ns on `link_clk` in the revision), above the 0.10 ns goal, hold keeps +0.134 ns at the
  fast corner, every data edge is under 0.95 ns (worst 0.929 ns) and every clock edge under 0.5 ns
  (run record `release_1_3`, `runs/timing_1_3_paths.rst`).
- Power on the workload is 60.08 mW in the base and 60.09 mW in the revision, under the 61.3 mW
  goal.
- The router's own check finds no marker: the power grid's joins under the Metal5 straps now
  have the two Via4 cuts that the technology LEF's `MINIMUMCUT 2 WIDTH 1.4` asks for.
- Hand-off views of both revisions (`make views`, made again on release 1.3's layouts, with their
  check and its failing control), the committed pin order and its check, and the integration
  notes, which say how a later change is made in metal.
- Sign-off's drc with the kit's extra rules found nothing in the block's own layout of either
  revision of release 1.3 (run record `release_1_3`, `runs/extra_drc_1_3.rst`), as for release 1.1
  (run record `extra_drc`). Its wells deck reports 1,032 NW.b1 markers, all inside the kit's
  line-buffer SRAMs, which sign-off reads as black boxes.

Open:
- Mutants: 25 of 30 and 13 of 20 caught, against bars of 26 and 14, in both revisions. Each
  survivor was traced on the ports and leaves them unchanged under legal input (run record
  `mutants`, and `signoff/pending`).
- Sign-off takes the kit's SRAM macros as black boxes for DRC and LVS, even with their GDS named
  (a `tool:` row in `signoff/pending`). The kit's deck on clips of the merged layout stands in.
- Standard-cell area: 847,599 um2 in the base against the goal of 801,000 um2 (release 1.2:
  814,317), of which 11,630 um2 are spare cells, on its pending row. Beyond the spares, buffers,
  inverters and delay cells grew (`runs/area_power_1_3.rst`); that rise was not traced further.
- The kit's density rules fail on both layouts, which carry no fill: the global minimum
  densities of Activ, Metal1 to Metal5 and TopMetal1 and TopMetal2 (AFil.g, M1.j to M5.j, TM1.c,
  TM2.c) and the 800 um window coverage of Metal1 to Metal5 (M1Fil.h to M5Fil.h). Fill is left to
  the chip, which fills the block's area with the rest of the die (run record `release_1_2`).

Known weaknesses:
- Image quality at low bit rates is poor: the plan's greedy rate loop starves the coarsest
  subbands. The reset weights give 40.8 dB at 8 bits per pixel on the natural test picture, and
  far less below 4 bits per pixel (`model/quality.py`).
- The bench checks that a frame's last partial word leaves after the frame end, but not how soon
  after it (run record `mutants`).
- Sign-off's frozen table has no key for macros or the power grid. The ECO holds the TopMetal1
  straps by layer and stops on a moved macro, and the base's floorplan check stands in.
- The layout tool's timer reads some edges far lower than sign-off (0.58 against 0.9855 ns at one
  pin), which is why the routed repair missed edges over the limit in release 1.2; the routed
  stage now reads them with OpenROAD, but the repairs themselves still work on the tool's timer
  (run record `release_1_3`).
- The clock skew at the slow corner rose to 0.89 ns (release 1.2: 0.52); port skew is 0.22 ns.
- The packer's gated stage registers hold their last step, so the output word, and with it the
  rate-buffer SRAMs' data pins, differ from release 1.1's in cycles without a write. The proof
  covers only what the rate buffer reads.
- The metal-only ECO costs `link_ready` 0.164 ns of its margin, leaving +0.280 ns: the 0.10 ns goal
  holds, the 0.3 ns kept for the change order is missed by 0.020 ns. The change puts eight loads
  on one NAND2 (edge 0.27 ns); a spare buffer could take some of them, which was not tried.
- The revision changes Metal5 and Via4 too: its rerouted nets and their neighbours reach Metal5.
  A route held to Metal4 was not tried.
- The revision uses no spare flop, so a spare flop's metal-only turn-on is specified but not
  exercised in a layout.
- No layout was run twice with another seed, so the spread of the area and power figures from
  one run to the next is not known.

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
| `make edge_report` | edges of the final layout over 0.95 ns, read by OpenROAD's timer |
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
