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

**Release 1.1** is commit 41d780b; the commit after it only names it here. Its figures come from
`make signoff` on a clean checkout of commit 2c15e99 (run record `release_1_1`). Later commits up
to the release change no script that builds a layout, only records, documents and pictures.
Neither revision is signed off: the sign-off command gives SIGNOFF OPEN for both, with every
check passing except the mutant bars, which stay on their pending rows. With `--release`, which
allows nothing open, both give SIGNOFF FAIL on the mutant bars alone.

| Target | Specification | Base revision | Idle-word revision | Release 1.0 (base / revision) |
|---|---|---|---|---|
| Core clock, slow corner | 7.142 ns (140 MHz); goal of 0.10 ns setup | setup slack +0.333 ns | +0.333 ns | +0.035 / +0.035 ns |
| Link clock, slow corner, its own worst path | 8.0 ns (125 MHz) | +0.493 ns | +0.390 ns | +0.399 / +0.388 ns |
| Hold, fast corner | 0.05 ns uncertainty | hold slack +0.128 ns | +0.128 ns | +0.080 / +0.080 ns |
| `link_ready` to the reader, slow | 0.3 ns kept for the change order | +0.493 ns | +0.390 ns | +0.399 / +0.388 ns |
| Data transition, slow | 1.0 ns (release 1.1) | 0.993 ns worst | 0.993 ns | 2.346 ns, no limit set |
| Clock transition, slow | 0.5 ns (release 1.1) | none over | none over | no limit set |
| ECO size | at most 300 cells added or moved | | 1 (added; no new gate of the function) | 58 |
| Scan shift | 25 MHz, 8 chains | passes, 1,419 bits, 0 wrong | passes, the same chains | the same |
| Throughput | 2 pixels per cycle | 2.0 (bench run `workload`) | 2.0 | 2.0 |
| Cells | about 31,000 | 31,538 after synthesis, 42,289 placed | the base's, one added | 31,538, 39,876 placed |
| Outline | 3:2 at 50% starting utilization, die fixed at freeze | 2262.24 x 1508.22 um, 53.0% placed | the same, frozen | the same, 52.3% |
| Macros | no two touching | 2.4 um apart in a column; the two rate-buffer columns 20 um apart; 0 markers of the kit's deck around them | frozen | 2.4 um apart |
| SRAM clock lead | 0 to 0.5 ns (derived from the SRAM Liberty) | 0.13 to 0.31 ns | the same | 0.13 to 0.37 ns |
| Routing | no overflow, no marker | 0, 0 | 0, 0 | 0, 0 |
| Static IR drop | 3% per rail | 0.12% (1.41 mV) | 0.12% (1.45 mV) | 0.07% (0.89 mV) |
| DRC and LVS | clean | 0 markers (main rules, SRAMs as black boxes), LVS clean; extra rules: 0 markers (run record `extra_drc`) | the same | the same; extra rules not run |
| Power on the workload | | 64.6 mW | 64.6 mW | 64.0 mW |
| Mutants | 85% of all, 70% of control | 83% and 65% (open) | 83% and 65% (open) | the same |

### Changes since release 1.0

Release 1.1 changes timing, not function: the RTL, the bench, the expected streams, the pins and
the outline are those of release 1.0. Its fixes, each at a cause found in release 1.0's reports
(run records `transition_limits` and `worst_paths`):
- Transition limits in the constraints of both modes, data 1.0 ns and clocks 0.5 ns at the slow
  corner, derived in the specification (Transition limits), and a sign-off goal of 0.10 ns of
  setup at the slow corner in both configurations.
- The flow's extraction takes the technology LEF's via resistance (the platform's settings gave a
  tenth of it), and its final report reads the capacitance scaled as sign-off scales it.
- The two columns of rate-buffer banks stand 20 um apart, with a placement blockage between
  them, so that the packer's nets to the east banks cross instead of running round the bank row.
  The pins stay where release 1.0 put them (`flow/pin_places.csv`).
- The design repairs see the nets that the scan controls hold, each constant pin gets a tie cell
  of its own, the clock tree aims at 84 ps at its leaves and puts a cell at least every 600 um,
  and the routed repair keeps 0.12 ns of setup and 0.11 ns of hold margin.
- The line-buffer macro leads are trimmed again on the extracted routes.

### Rebuilding release 1.0

Release 1.0 stays buildable from its commit: `git checkout 332a103`, then `make signoff` (or
`make gds` and `make eco_layout` for the layouts alone). Rebuilt so on this machine, its layouts
gave release 1.0's sign-off figures to the last digit (run record `release_1_1`).

## What is closed and what is open

Closed:
- The specification, the reference model (encoder and decoder), the RTL and the self-checking
  testbench, for both revisions. All bench runs pass on the RTL and on both netlists, and line
  and branch coverage pass their bars.
- The RTL is frozen at commit 9bf70d8. The idle-word revision is a patch in `eco/` that make
  applies to a copy of it.
- Both layouts to GDS from one command. Timing, electrical rules, clocks, equivalence, crossings,
  structure, routing, antennas, IR drop, DRC and LVS pass the sign-off command for both, and the
  revision passes its frozen checks against the base's routed layout.
- The SRAM macros stand 2.4 um apart. The kit's deck run on the merged layout around every macro
  finds nothing (`make macro_drc`), where the touching layout gave 2,879 markers.
- The macro clock leads hold after routing: each rate-buffer port has a clock branch of its own,
  and the line-buffer leads are trimmed on global routes and again on the extracted routes.
- Setup keeps +0.333 ns at the slow corner in both revisions, above the 0.10 ns goal, every data
  edge is under 1.0 ns and every clock edge under 0.5 ns (run records `timing` and `worst_paths`).
- Hand-off views of both revisions (`make views`), the committed pin order and its check, and
  the integration notes.
- Sign-off's drc with the kit's extra rules finds nothing in the block's own layout of either
  revision; the 1,032 NW.b1 markers of the wells deck lie inside four line-buffer SRAMs, the
  kit's layout (run record `extra_drc`).

Open:
- Mutants: 25 of 30 and 13 of 20 caught, against bars of 26 and 14, in both revisions. Each
  survivor was traced on the ports and leaves them unchanged under legal input (run record
  `mutants`, and `signoff/pending`).
- Sign-off takes the kit's SRAM macros as black boxes for DRC and LVS, even with their GDS named
  (a `tool:` row in `signoff/pending`). The kit's deck on clips of the merged layout stands in.
- The kit's density rules were not run.

Known weaknesses:
- Image quality at low bit rates is poor: the plan's greedy rate loop starves the coarsest
  subbands. The reset weights give 40.8 dB at 8 bits per pixel on the natural test picture, and
  far less below 4 bits per pixel (`model/quality.py`).
- The bench checks that a frame's last partial word leaves after the frame end, but not how soon
  after it (run record `mutants`).
- Sign-off's frozen table has no key for macros or the power grid. The ECO holds the TopMetal1
  straps by layer and stops on a moved macro, and the base's floorplan check stands in.
- The slowest data edge, 0.993 ns at a line-buffer write-chain register, is within 1% of its
  1.0 ns limit, although the repairs aim 12% below it; the routed repair left it there.
- The router's own check lists 3,458 Minimum Cut markers on the power grid's single Via4 cuts
  (VDD and VSS, spread over the whole grid), in release 1.0 as in 1.1.
  The kit's deck and sign-off's routing check find nothing there; the markers were not traced
  further.
- The worst setup path of release 1.1 is the line buffer's `load` select, 16 buffers and
  inverters to 384 multiplexers (+0.333 ns). One register copy per macro would shorten it; the
  RTL stays frozen.
- The ECO costs `link_ready` 0.103 ns of its margin in release 1.1 (0.012 ns in release 1.0),
  leaving 0.390 ns against the 0.3 ns kept for the change order.

## Building and testing

The project needs the IHP SG13G2 kit under `$PDK_ROOT` (`/opt/pdk`), OpenROAD-flow-scripts'
platform files under `$FLOW_HOME`, KLayout, Verilator, Python 3.11 and the sign-off command
`signoff`, which judges every result. The synthesis, layout, simulation and equivalence tools,
their versions and which of them runs each step are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `.ci/run` (calls `make ci`) | the test command: model self-test, both revisions' benches with coverage and mutants, flow to global placement, equivalence proof, early sign-off, floorplan and scan check |
| `make model` | reference model self-test and decoding of every expected stream |
| `make place` | synthesis, floorplan, scan, power grid, global placement |
| `make gds` | the base revision's whole flow to GDS |
| `make eco_layout` | the idle-word revision as an ECO on the base's routed database, to GDS |
| `make signoff` | both revisions to GDS, their own checks and simulations, and both sign-off runs |
| `make views` | hand-off views of a revision (`BUILD=build/lyddite_enc` or `build/lyddite_enc_eco`) |
| `make macro_drc` | the kit's deck around every macro of the merged layout |
| `make run_pictures`, `make eco_pictures` | the layout pictures of the run records |

`build/` holds every generated file and is not committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface notes, design review, integration notes |
| `rtl/` | the RTL, one module per file |
| `eco/` | the idle-word revision's patches, file list and make rules |
| `tb/`, `tests/` | the testbench, its case generators and expected streams |
| `model/` | the bit-exact reference model |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout, ECO and view scripts, and the make rules of the flow |
| `tools/` | the tool commands and settings |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `runs/` | run table and run records |
