# Lyddite-ENC

Lyddite-ENC is the fixed-rate wavelet video encoder of an automotive display-link serializer.
It takes 10-bit RGB video at two pixels per 140 MHz core cycle, codes every slice of two lines
to its exact bit budget (reversible YCoCg, vertical Haar, three-level horizontal 5/3, bit-plane
coding with a one-cycle rate loop), and hands 32-bit words to the link layer on its own 125 MHz
clock. It is one flat block, `lyddite_enc`, in IHP SG13G2 with ten SRAM macros, sized for a
2880x1080 panel at 60 Hz.

![Routed layout](runs/routed.png)

The picture and the figures below come from the routed layout of commit 6eeb83b, the outline
fixed at RTL freeze (commit 9bf70d8), and its full sign-off run `signoff_frozen` (see
[runs/](runs/README.rst)). The design is **not signed off**: the sign-off command gives
SIGNOFF OPEN, with every check passing except the mutant bars, which stay on their pending rows.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.142 ns (140 MHz) | setup slack +0.328 ns (worst of all modes and corners) | signoff_frozen |
| Link clock | 8.0 ns (125 MHz) | met, within the same worst slack | signoff_frozen |
| Hold, fast corner | 0.05 ns uncertainty | hold slack +0.053 ns | signoff_frozen |
| `link_ready` margin for the change order | 0.3 ns | +0.83 ns on `link_clk` in the flow's own timing | route_first |
| Scan shift | 25 MHz | timed in the `shift` mode at both corners, passes | signoff_frozen |
| Throughput | 2 pixels per cycle | 2.0 (bench run `workload`) | signoff_frozen |
| Cells | about 31,000 | 31,538 after synthesis at `LEVELS` = 9 | synth_levels |
| Outline | 3:2 at 50% starting utilization | die 2262.24 x 1508.22 um, 49.97% | route_first |
| Routing congestion | no overflow | 0 overflow, 0 router markers | route_first |
| Static IR drop | 3% per rail | 0.12% (1.4 mV), fed at the chip's strap crossings | signoff_frozen |
| DRC and LVS | clean | 0 markers (main rules, SRAMs as black boxes), LVS clean | signoff_frozen |
| Power on the workload | | 64.1 mW | signoff_frozen |

## What is closed and what is open

Closed:
- The specification, the reference model (encoder and decoder), the RTL and the self-checking
  testbench. All ten bench runs pass on the RTL and on both netlists, and line and branch
  coverage pass their bars.
- The RTL is frozen at commit 9bf70d8. A later RTL change needs a reason from a report, a review
  or a failing test.
- Synthesis, floorplan, scan, power grid, placement, clock trees, routing and GDS, built by one
  command in about 70 s. Timing, electrical rules, clocks, equivalence, crossings, structure,
  routing, antennas, IR drop, DRC and LVS pass the sign-off command.
- The scan shift through all eight chains and the reset from unknown values pass on the final
  netlist.

Open:
- Mutants: 25 of 30 and 13 of 20 caught, against bars of 26 and 14 (`signoff/pending`, with the
  reason for each survivor).
- Touching SRAM macros. The kit's DRC finds M1.b and M2.b markers on the lines where macros
  touch when it looks inside them, which sign-off does not. A 2 um gap failed the flow's own
  SRAM clock-lead check (run `macro_gap`).
- The kit's extra DRC rules and density rules were not run, and the SRAM pins have no antenna
  diodes.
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
| `make gds` | the whole flow to the routed GDS |
| `make signoff` | the GDS, the netlist simulations on the final netlist, and the full sign-off run |
| `make run_pictures` | the layout pictures of the run records |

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
