# Lyddite-ENC

Lyddite-ENC is the fixed-rate wavelet video encoder of an automotive display-link serializer.
It takes 10-bit RGB video at two pixels per 140 MHz core cycle, codes every slice of two lines
to its exact bit budget (reversible YCoCg, vertical Haar, three-level horizontal 5/3, bit-plane
coding with a one-cycle rate loop), and hands 32-bit words to the link layer on its own 125 MHz
clock. It is one flat block, `lyddite_enc`, in IHP SG13G2 with ten SRAM macros, sized for a
2880x1080 panel at 60 Hz. It is delivered in two revisions: the base, which lowers `link_valid`
when its rate buffer runs empty, and the idle-word revision, which sends the idle word
0x00000000 with `link_valid` high instead, laid out as an ECO on the base's routed database.

![Routed layout of the base revision](runs/routed.png)

**Release 1.2** is commit 856cc58; the commit after it only names it here. Its figures come from
`make signoff` on a clean checkout of commit bfc36b3 (run record `release_1_2`). Later commits up
to the release change records, documents, pictures, comments, the wording of the pending rows
and `tools/README.rst`, and commit 17fce4f moves one setting of the layout tool into a hook. Built
again after that move, both layouts came out the same: DEF and netlists byte for byte, and the GDS
equal by KLayout's layout comparison. Neither revision is signed off: the sign-off command gives
SIGNOFF OPEN for both, with every check passing except the mutant bars and the area goal, which stay on their
pending rows. With `--release`, which allows nothing open, both give SIGNOFF FAIL on these alone.

| Target | Specification | Base revision | Idle-word revision | Release 1.1 (base / revision) |
|---|---|---|---|---|
| Core clock, slow corner | 7.142 ns (140 MHz); goal of 0.10 ns setup | setup slack +0.526 ns | +0.526 ns | +0.333 / +0.333 ns |
| Link clock, slow corner, its own worst path | 8.0 ns (125 MHz) | +0.428 ns | +0.307 ns | +0.493 / +0.390 ns |
| Hold, fast corner | 0.05 ns uncertainty; kept at +0.080 ns | hold slack +0.137 ns | +0.137 ns | +0.128 / +0.128 ns |
| `link_ready` to the reader, slow | 0.3 ns kept for the change order | +0.428 ns | +0.307 ns | +0.493 / +0.390 ns |
| Data transition, slow | 1.0 ns | none over | none over | 0.993 ns worst |
| Clock transition, slow | 0.5 ns | none over | none over | none over |
| Standard-cell area | goal of 801,000 um2 (release 1.2) | 814,317 um2 (open) | 814,608 um2 (open) | 834,363 / 834,370 um2 |
| Power on the workload | goal of 61.3 mW (release 1.2) | 59.07 mW | 59.09 mW | 64.6 / 64.6 mW |
| ECO size | at most 300 cells added or moved | | 47 (15 added, 32 moved) | 1 |
| Scan shift | 25 MHz, 8 chains | passes, 1,419 bits, 0 wrong | passes, the same chains | the same |
| Throughput | 2 pixels per cycle | 2.0 (bench run `workload`) | 2.0 | 2.0 |
| Cells | about 31,000 | 32,090 after synthesis, 40,716 placed | the base's and the ECO's | 31,538, 42,289 placed |
| Outline | 3:2 at 50% starting utilization, die fixed at freeze | 2262.24 x 1508.22 um | the same, frozen | the same |
| Macros | no two touching | 2.4 um apart in a column; 0 markers of the kit's deck around them | frozen | the same |
| SRAM clock lead | 0 to 0.5 ns (derived from the SRAM Liberty) | 0.13 to 0.34 ns | the same | 0.13 to 0.31 ns |
| Routing | no overflow, no marker | 0, 0; the router's own check 0 | 0, 0 | 0, 0; 3,458 router markers on Via4 |
| Static IR drop | 3% per rail | 0.09% (1.07 mV) | 0.09% (1.13 mV) | 0.12% / 0.12% |
| DRC and LVS | clean | 0 markers (main rules, SRAMs as black boxes), LVS clean | the same | the same |
| Mutants | 85% of all, 70% of control | 83% and 65% (open) | 83% and 65% (open) | the same |

### Changes since release 1.1

Release 1.2 takes area and power off the paths that keep slack, at the causes that release
1.1's layouts show (run record `area_power`):
- The packer's stage 1 to 3 data registers (636 bits), which loaded in every cycle and changed in
  2 to 5% of them on the workload, sit behind three clock gates that their valid flags open. This
  is the only RTL change. It is proved equal to release 1.1's packer at what the rate buffer reads
  (`make packer_equivalence`), and the port signatures of all ten bench runs are unchanged.
- The clock tree's leaves aim at 140 ps, so `sg13g2_buf_2` drives each leaf of eight registers.
- Each scan strip is ordered by clock gate. In release 1.1, 628 of the 898 shift paths between
  gate domains needed hold cells; the hold cells on shift paths went from 1,070 to 99.
- Timed placement, setup repair and the routed repair give slack beyond their targets back for
  area.
- Layout reads copies of the line-buffer SRAM views with the read pins' capacitance limit in
  picofarads, as sign-off reads it, which halves the buffers at those pins.
- The routed stage reads the constraints again on extracted wires, and sizes up the driver of any
  pin whose edge passes its limit with sign-off's capacitance scaling.
- The power grid joins its Metal1 rails to the Metal5 straps through double-cut Via4, which the
  technology LEF's minimum-cut rule asks for under 2.2 um straps. The router's 3,458 markers of
  release 1.1 are gone.

Standard-cell area fell by 20,043 um2 (2.4%), not the 4% asked. Power fell by 5.54 mW (8.6%).

### Rebuilding earlier releases

Release 1.1 stays buildable from its commit: `git checkout 41d780b`, then `make signoff` (or
`make gds` and `make eco_layout` for the layouts alone). The same holds for release 1.0 at commit
332a103, whose rebuilt layouts gave its sign-off figures to the last digit (run record
`release_1_1`).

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
  revision passes its frozen checks against the base's routed layout.
- The SRAM macros stand 2.4 um apart. The kit's deck run on the merged layout around every macro
  finds nothing (`make macro_drc`), where the touching layout gave 2,879 markers.
- The macro clock leads hold after routing: each rate-buffer port has a clock branch of its own,
  and the line-buffer leads are trimmed on global routes and again on the extracted routes.
- Setup keeps +0.428 ns at the slow corner in the base (+0.307 ns in the revision), above the
  0.10 ns goal, hold keeps +0.137 ns at the fast corner, every data edge is under 1.0 ns and every
  clock edge under 0.5 ns (run record `timing`).
- Power on the workload is 59.07 mW in the base, under the 61.3 mW goal (run record
  `area_power`).
- The router's own check finds no marker: the power grid's joins under the Metal5 straps now
  have the two Via4 cuts that the technology LEF's `MINIMUMCUT 2 WIDTH 1.4` asks for.
- Hand-off views of both revisions (`make views`), the committed pin order and its check, and
  the integration notes.
- Sign-off's drc with the kit's extra rules found nothing in the block's own layout of either
  revision of release 1.1 (run record `extra_drc`). It was not run on release 1.2's layouts.

Open:
- Mutants: 25 of 30 and 13 of 20 caught, against bars of 26 and 14, in both revisions. Each
  survivor was traced on the ports and leaves them unchanged under legal input (run record
  `mutants`, and `signoff/pending`).
- Sign-off takes the kit's SRAM macros as black boxes for DRC and LVS, even with their GDS named
  (a `tool:` row in `signoff/pending`). The kit's deck on clips of the merged layout stands in.
- Standard-cell area: 814,317 um2 in the base against the goal of 801,000 um2 (release 1.1:
  834,363), on its pending row. The scan flops, the fanout limit of 8 and the SRAMs' hold times
  set most of what is left (run record `area_power`).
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
- The slowest data edge, 0.992 ns at `rebuffer1855/A`, is within 1% of its 1.0 ns limit. The
  routed stage sizes up the driver of a pin over the limit on sign-off's capacitance scaling,
  but does nothing for one just under it.
- The routed repair's own view missed two pins over the edge limit in a trial, which the routed
  stage's check on sign-off's capacitance scaling now catches (run record `area_power`); the
  cause of the difference in the repair was not traced.
- The packer's gated stage registers hold their last step, so the output word, and with it the
  rate-buffer SRAMs' data pins, differ from release 1.1's in cycles without a write. The proof
  covers only what the rate buffer reads.
- The ECO costs `link_ready` 0.121 ns of its margin, leaving +0.307 ns against the 0.3 ns kept for
  the change order.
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
| `make eco_layout` | the idle-word revision as an ECO on the base's routed database, to GDS |
| `make signoff` | both revisions to GDS, their own checks and simulations, and both sign-off runs |
| `make views` | hand-off views of a revision (`BUILD=build/lyddite_enc` or `build/lyddite_enc_eco`) |
| `make macro_drc` | the kit's deck around every macro of the merged layout |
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
