Idle-word revision layout
=========================

The sections below describe the revision as release 1.0 laid it out (commit 6e6ae5d). Release
1.1 runs the same scripted stages on the new base; its figures are in the last section.

The idle-word revision changes only the link reader's output register: a load with no word
waiting takes the idle word 0x00000000, and ``link_valid`` stays high outside a flush. It is laid
out as an ECO on the routed base (``build/lyddite_enc/final.odb``) with ``make eco_layout``, at
commit 6e6ae5d, on 4 threads. The whole ECO takes under a minute.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Output in ``build/lyddite_enc_eco``
   * - chains of the base
     - ``flow/eco_chains.tcl``
     - ``10_eco_chains.txt``
   * - target netlist
     - ``flow/eco_target.tcl``
     - ``10_eco_target.v``
   * - netlist update, placement, route, repair
     - ``flow/eco.tcl``
     - ``11_eco_netlist``, ``12_eco_place``, ``13_eco_route`` (.odb, .def, .v),
       ``13_eco_changes.rpt``
   * - final checks and extraction
     - ``flow/eco_finish.tcl`` (the base's ``finish.tcl``)
     - ``final.odb``, ``final.def``, ``final.v``, ``8_final.spef``, ``8_final_*.rpt``
   * - GDS
     - ``flow/gds.py``
     - ``final.gds``
   * - ``link_ready`` slack, base and ECO
     - ``flow/eco_link_ready.tcl``
     - ``8_link_ready_start.rpt``, ``8_link_ready_final.rpt``

Target netlist
--------------

A full resynthesis of the revision differs from the base netlist everywhere and has no scan, so
the layout cannot take it as it is. Taken directly, it would turn all 8,021 scan flops back into
plain flops and drop the scan-path and hold buffers. The target is therefore the revision's
synthesized netlist (33,261 cells) with the base's scan put back: every flop is swapped as in
``flow/scan.tcl``, given the base's flop size (306 flops were sized up to ``sg13g2_sdfrbpq_2``
in the base), and stitched to the same shift source. The sources are traced in the routed base
through buffers, delay cells and inverter pairs, which the routed repair had put on 8 chains.

Netlist update
--------------

The layout tool's netlist update (hook ``take_netlist`` in ``tools/layout_hooks.tcl``) proved the
revision's function with the base's own gates. It moves 4 gate pins onto existing nets and adds
no gate, so the idle word costs no area. The moved pins put the existing net for no load
(``link_valid`` high and ``link_ready`` low) on the hold select of the 32 ``link_data`` bits and
on ``link_valid``'s next state. The plan had allowed about 80 gates and two flops, and neither is
needed. The stage stops if any register, block or port comes, goes, changes kind or is renamed,
or if a net is left unproved. On the revision's synthesized netlist without scan it stops as it
must (``make eco_target_fails``).

.. list-table::
   :header-rows: 1

   * - Netlist update
     - Count
   * - inputs of registers, blocks and ports checked
     - 43,103
   * - of these with another signal
     - 0
   * - gates added / removed
     - 0 / 0
   * - pins of kept cells on other nets
     - 4
   * - nets with other pins
     - 5
   * - registers that change kind, come or go
     - 0

The reserved 30 x 40 um blockage west of the reader is removed. With no new gate to place, the
detailed placer runs with every other cell locked and moves nothing, and the freed room gets fill.

Timing repair
-------------

After the incremental global and detailed route, the flow's extraction gives 0.066 ns of setup
slack from ``link_ready`` to the reader's registers, against 0.529 ns in the base. The ``load``
net now drives the inverter tree of all 32 hold selects. The base route keeps 0.5 ns of setup
margin for the extra wire capacitance that sign-off reads, so 41 endpoints (183 paths through
247 gates) fell below it. No hold path and no load limit was affected.

A first repair of the whole block resized and buffered cells outside the change and moved two
``link_clk`` leaf buffers, which failed sign-off's frozen clock tree (``ecolayout-1``). The repair
is now held to the gates of the paths below the margins: every other cell and net is
``dont_touch`` and every other cell is locked. It adds 26 repeaters and one hold buffer on the
``load`` net and its select tree, and resizes 27 gates there.

.. list-table::
   :header-rows: 1

   * - Setup slack, ``link_ready`` to the read control, slow corner
     - Base
     - ECO before repair
     - ECO
   * - worst, of 41 registers (ns)
     - 0.529 (``link_data[2]``)
     - 0.066
     - 0.525 (``link_data[7]``)

The base and ECO figures are from ``make eco_link_ready`` on each layout's own extraction. The
figure before repair is the flow's ``eco: routed worst setup`` line of ``13_eco_route.log``.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``13_eco_changes.rpt``
     - sign-off ``ecolayout-2``
   * - cells added
     - 27 (3 in the freed room)
     - 27
   * - cells resized
     - 27
     - 27
   * - cells moved
     - 31
     - 31
   * - cells removed
     - 0
     - 0
   * - nets with other pins / nets rerouted
     - 49
     - 142

Cells added and moved come to 58, against the bound of 300. The moved cells are resized gates
of the repair. Fill is not counted.

Checks
------

The routed ECO keeps every stage check of the base: no router marker, no antenna violation, no
wiring fault, macro clock leads within 0 to 0.5 ns, and no failing endpoint at either corner
(``8_final_summary.rpt``: setup 0.552 ns on ``clk`` and 0.525 ns on ``link_clk``, hold 0.099 ns
at the fast corner).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make eco_equivalence``
     - the routed netlist equals the revision's RTL, with ``scan_en`` low
   * - ``make eco_equivalence_fails``
     - the base's routed netlist is not equal to the revision's RTL, at ``link_valid`` and the
       32 ``link_data`` bits
   * - ``make eco_sims``
     - scan shift passes (1,419 bits over 8 chains, 0 wrong), reset from unknown values passes,
       and both checks fail on their bad inputs
   * - ``make eco_layout_signoff`` (``build/signoff/ecolayout-2``)
     - frozen, equiv, slack, clocks, electrical, routing and antenna pass
   * - ``make eco_signoff`` (``build/signoff/eco-full``)
     - FAIL, with 30 checks passed, mutants open as listed in ``signoff/pending``, and record
       failed for want of a row in ``runs/signoff.csv``

Sign-off lines of ``ecolayout-2``::

    PASS  frozen       7 of 7 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 131 s
    PASS  antenna      1 of 1 items passed, 153 s
    PASS  electrical   19 of 19 items passed, 176 s
    PASS  slack        39 of 39 items passed, 176 s
    PASS  routing      6 of 6 items passed, 187 s
    PASS  clocks       16 of 16 items passed, 241 s
    figures: wire_length_um=3.3213e+06 period_ns=7.142 setup_slack_ns=0.035096 hold_slack_ns=0.080062

Lines of the revision's whole sign-off (``eco-full``), where every other check passes::

    OPEN  mutants      0 of 2 items passed, 1104 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lyddite_enc_eco: run once with --record, and commit it
    figures: bench_pixels_per_cycle=2 synth_cells=33251 die_area_um2=3.412e+06 core_area_um2=3.3562e+06 cell_area_um2=8.1226e+05 wire_length_um=3.3213e+06 power_mw=63.983 period_ns=7.142 setup_slack_ns=0.035096 hold_slack_ns=0.080062 timed_endpoints=49282 exceptions=14 excepted_endpoints=15994 max_delays_ns=7 eco_cells=58
    SIGNOFF FAIL lyddite_enc_eco (not signed off): 30 passed; failed: record; open: mutants; not applicable: levels, faults

Sign-off's worst setup path (0.035 ns) ends at ``u_packer.stream_word[3]``, outside the change.
The base's own sign-off (``build/signoff/full2``) has the same worst path, at 0.035 ns.

What failed or was not checked
------------------------------

- That first whole sign-off failed at record, since ``runs/signoff.csv`` had no row for the
  revision yet. ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit edfaa91
  then built both revisions and wrote the row, with the same figures:

  .. code-block:: text

     N/A   record       15 figures were written to runs/signoff.csv, not compared
     SIGNOFF OPEN lyddite_enc_eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record
- The mutant bars stay open at the base's figures (25 of 30 and 13 of 20 caught), with no
  survivor in the link reader.

- Sign-off's [frozen] table has no key for macros or the power grid. It holds the TopMetal1
  straps and TopVia1 by layer. Metal1 cannot be held, since the reroute changes 130 of its
  pin-access vias (``ecolayout-3``). The ECO stage itself stops if a macro moves, and the base's
  floorplan check stands in for the macros' placement rules.
- The floorplan check (``flow/check_floorplan.py``) was not run on the ECO's layout. It reads
  placed DEF only, and its chain trace follows buffers but not the inverter pairs of the routed
  netlist. The scan shift simulation covers the chains instead.
- Sign-off times ``link_ready`` only within its worst paths, so the before-and-after figures are
  the flow's own extraction.

Release 1.1
-----------

``make eco_layout`` on the release 1.1 base, in the clean-checkout sign-off run of commit 2c15e99
(run record Release 1.1). The stages and their checks are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - pins of kept cells on other nets / nets with other pins
     - 4 / 5
     - 10 / 5
   * - gates of the function added
     - 0
     - 0
   * - repair: cells added / resized / moved
     - 27 / 27 / 0 (26 repeaters and one hold buffer)
     - 1 / 0 / 0 (``fanout14994``, ``sg13g2_buf_1``)
   * - sign-off ``eco_cells`` (at most 300)
     - 58
     - 1
   * - ``link_ready`` setup, flow, base / ECO before repair / ECO (ns)
     - 0.529 / 0.066 / 0.525
     - 0.606 / 0.104 / 0.502
   * - ``link_ready`` setup, sign-off, base / ECO (ns)
     - 0.400 / 0.388
     - 0.493 / 0.390
   * - equivalence to the revision's RTL
     - EQUIVALENT
     - EQUIVALENT
   * - scan shift on the final netlist
     - 1,419 bits, 0 wrong
     - 1,419 bits, 0 wrong
   * - sign-off frozen (clock tree, ports, pins, pin order, outline, TopVia1, TopMetal1)
     - pass
     - pass

The figure "before repair" is the flow's ``eco: routed worst setup`` line, which is the worst of
all paths on the flow's extraction in that session; the flow's base figure is that of
``8_link_ready_start.rpt``. The change costs the reader 0.103 ns in sign-off's timing, against
0.012 ns in release 1.0, where the repair had bought back more with 27 cells; 0.390 ns stays
above the 0.3 ns that the plan keeps for the change order.
