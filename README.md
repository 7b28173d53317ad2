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

**Release 1.0** is the commit that first carries this paragraph. Its figures come from
`make signoff` on a clean checkout of commit edfaa91, whose layout scripts are those of commits
49e46d0 (base) and 6e6ae5d (ECO). Later commits up to the release change no script that builds
a layout, only pictures, documents, pending rows and records (runs `signoff_spaced`, `eco_layout` and `release`). Neither revision is
signed off: the sign-off command gives SIGNOFF OPEN for both, with every check passing except
the mutant bars, which stay on their pending rows. With `--release`, which allows nothing open,
both give SIGNOFF FAIL on the mutant bars alone.

| Target | Specification | Base revision | Idle-word revision |
|---|---|---|---|
| Core clock, slow corner | 7.142 ns (140 MHz) | setup slack +0.035 ns | +0.035 ns |
| Link clock | 8.0 ns (125 MHz) | met within the same worst slack | met |
| Hold, fast corner | 0.05 ns uncertainty | hold slack +0.080 ns | +0.080 ns |
| `link_ready` to the reader, slow | 0.3 ns kept for the change order | +0.400 ns | +0.388 ns |
| ECO size | at most 300 cells added or moved | | 58 (27 added, 31 moved, no new gate of the function) |
| Scan shift | 25 MHz, 8 chains | passes, 1,419 bits, 0 wrong | passes, the same chains |
| Throughput | 2 pixels per cycle | 2.0 (bench run `workload`) | 2.0 |
| Cells | about 31,000 | 31,538 after synthesis | the base's cells, 27 added by the repair |
| Outline | 3:2 at 50% starting utilization, die fixed at freeze | 2262.24 x 1508.22 um, 52.3% placed | the same, frozen |
| Macros | no two touching | 2.4 um apart, 0 markers of the kit's deck around them | frozen |
| SRAM clock lead | 0 to 0.5 ns (derived from the SRAM Liberty) | 0.13 to 0.37 ns | the same |
| Routing | no overflow, no marker | 0, 0 | 0, 0 |
| Static IR drop | 3% per rail | 0.07% (0.89 mV) | 0.07% (0.89 mV) |
| DRC and LVS | clean | 0 markers (main rules, SRAMs as black boxes), LVS clean | the same |
| Power on the workload | | 64.0 mW | 64.0 mW |
| Mutants | 85% of all, 70% of control | 83% and 65% (open) | 83% and 65% (open) |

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
  and the line-buffer leads are trimmed on global routes.
- Hand-off views of both revisions (`make views`), the committed pin order and its check, and
  the integration notes.

Open:
- Mutants: 25 of 30 and 13 of 20 caught, against bars of 26 and 14, in both revisions. Each
  survivor was traced on the ports and leaves them unchanged under legal input (run record
  `mutants`, and `signoff/pending`).
- Sign-off takes the kit's SRAM macros as black boxes for DRC and LVS, even with their GDS named
  (a `tool:` row in `signoff/pending`). The kit's deck on clips of the merged layout stands in.
- The kit's extra DRC rules and density rules were not run.
- Setup slack at the slow corner is thin (+0.035 ns). The worst path ends at a rate-buffer chain
  register through a 393 fF net and a 1.67 ns edge (run record `timing`).

Known weaknesses:
- Image quality at low bit rates is poor: the plan's greedy rate loop starves the coarsest
  subbands. The reset weights give 40.8 dB at 8 bits per pixel on the natural test picture, and
  far less below 4 bits per pixel (`model/quality.py`).
- The bench checks that a frame's last partial word leaves after the frame end, but not how soon
  after it (run record `mutants`).
- Sign-off's frozen table has no key for macros or the power grid. The ECO holds the TopMetal1
  straps by layer and stops on a moved macro, and the base's floorplan check stands in.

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
