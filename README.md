# Lyddite-ENC

Lyddite-ENC is the fixed-rate wavelet video encoder of an automotive display-link serializer.
It takes 10-bit RGB video at two pixels per 140 MHz core cycle, codes every slice of two lines
to its exact bit budget (reversible YCoCg, vertical Haar, three-level horizontal 5/3, bit-plane
coding with a one-cycle rate loop), and hands 32-bit words to the link layer on its own 125 MHz
clock. It is one flat block, `lyddite_enc`, in IHP SG13G2 with ten SRAM macros, sized for a
2880x1080 panel at 60 Hz.

![Placed layout](runs/placed.png)

The picture and the figures below come from commit b175388 (runs `synth_levels` and
`place_first` in [runs/](runs/README.rst)). The design is **not signed off**: it has been
placed but not yet routed, and the full sign-off has not run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.142 ns (140 MHz) | worst setup slack +0.321 ns after placement, ideal clocks | place_first |
| Link clock | 8.0 ns (125 MHz) | worst setup slack +0.634 ns after placement | place_first |
| `link_ready` margin for the change order | 0.3 ns | more than 0.6 ns | place_first |
| Scan shift | 25 MHz | constraints pass the early sign-off; not timed on a layout | CI |
| Throughput | 2 pixels per cycle | 2.0 (bench run `workload`) | CI |
| Cells | about 31,000 | 31,548 at `LEVELS` = 9 | synth_levels |
| Outline | 3:2 at 50% starting utilization | core 2190.24 x 1459.08 um, 52.5% | place_first |
| Routing congestion | no overflow | 0 in a trial global route | place_first |
| Static IR drop | 3% per rail | not run | |
| Sign-off | SIGNOFF PASS | not run in full | |

## What is closed and what is open

Closed:
- The specification, the reference model (encoder and decoder), the RTL and the self-checking
  testbench. All ten bench runs pass under the sign-off command, and line and branch coverage
  pass their bars.
- Synthesis, floorplan, scan insertion and stitching, power grid and global placement on the
  designed floorplan. The placed netlist is proved equal to the RTL.

Open:
- Mutants: 24 of 30 and 13 of 20 caught, against bars of 26 and 14 (`signoff/pending`).
- Clock trees, routing, GDS and the full sign-off.
- The outline is fixed at RTL freeze, which has not happened yet.
- The change order's revision.

## Building and testing

The project needs the IHP SG13G2 kit under `$PDK_ROOT` (`/opt/pdk`), OpenROAD-flow-scripts'
platform files under `$FLOW_HOME`, Verilator, Python 3.11 and the sign-off command `signoff`,
which judges every result. The synthesis, layout, simulation and equivalence tools, their
versions and which of them runs each step are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `.ci/run` (calls `make ci`) | the test command: model self-test, bench with coverage and mutants, flow to global placement, equivalence proof, early sign-off, floorplan and scan check |
| `make model` | reference model self-test and decoding of every expected stream |
| `make cases` | regenerates `tests/cases` from the model |
| `make place` | synthesis, floorplan, scan, power grid, global placement |
| `make signoff` | the full sign-off run |

`build/` holds every generated file and is not committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface notes, design review, integration notes |
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the testbench, its case generator and expected streams |
| `model/` | the bit-exact reference model |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout scripts and the make rules of the flow |
| `tools/` | the tool commands and settings |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table and run records |
