Transition limits
=================

Release 1.1 bounds every edge at the slow corner: data at 1.0 ns and clocks at 0.5 ns, in the
constraints of both modes (specification, Transition limits). Release 1.0 set no limit, so the
slow Liberty's default of 2.51 ns was the only bar, and its worst path ended in a 1.67 ns edge.

The earlier trial
-----------------

A trial before release 1.0 held every edge under 0.75 ns in the flow. Its sign-off timing run
(``gap2_timing``, ``--only slack,electrical`` on the trial's routed layout) failed two checks:

* Slew, 14 SRAM pins at the slow corner, worst ``u_buffer.g_bank[3].u_bank.u_macro/A_BIST_ADDR[5]``
  at 0.809 ns against the SRAM's own limit of 0.5952 ns. All 14 pins hang on two tie cells that
  the floorplan adds for the macros' constant pins (``tie_macro_115`` and one more), which the
  flow keeps under dont_touch so that the repair does not buffer every macro pin. The trial's
  placement left ``tie_macro_115`` at (1724.2, 196.6) um, 74 um up the side of bank 3 from the
  pins that it drives on the bank's south edge; in release 1.0 it stands at (1721.3, 119.1) um,
  3 um from them. Neither repair may size or buffer a cell under dont_touch, and the flow's own
  limit report (``8_final_limits.rpt``) listed the pins but did not stop the run. The slew limit
  itself did not relax the SRAMs' limits: the timer takes the tighter of a pin's Liberty limit
  and the constraint's, and the trial's repair log counts 186 slew violations against 1 in
  release 1.0's.
* Hold, 52 endpoints at the fast corner, worst -0.029 ns from ``u_front.u_input.frame_end`` to
  ``u_packer.s1_end``. The flow's own final report read +0.099 ns on the same layout. The capture
  clock reached ``s1_end`` through a ``sg13g2_buf_2`` whose delay sign-off read as 0.351 ns on a
  27 fF net. The clock net above it, ``clknet_2_2_0_clk``, has 94 ohm in the flow's extraction and
  238 ohm in sign-off's, most of the difference in vias (Via resistance, below). The flow therefore
  saw that clock early. This record has not traced the 0.128 ns between the two hold figures to
  each of its parts; release 1.1 also keeps a larger hold margin in the routed repair (0.11 ns).

Neither cause lies in the limit. Release 1.1 sets the limit and removes both causes: the flow's
extraction takes the LEF's via resistance, and the final stage reads the capacitance as sign-off
does, so that its report shows what sign-off will judge.

Via resistance
--------------

The platform's RC settings give each cut of Via1 to Via4 2 ohms, a tenth of the technology LEF's
20 ohms, and the layout tool's extraction takes via resistance from those settings. Sign-off's
extraction sets the LEF's values. Release 1.0's worst net, ``net4592`` from ``rebuffer4592``
to ``u_packer.stream_word[3]``, has 102 vias on 2.8 mm of wire:

.. list-table::
   :header-rows: 1

   * - Extraction of the release 1.0 layout
     - Resistance of net4592 (ohm)
     - Capacitance (fF)
     - Setup slack to ``stream_word[3]`` (ns)
   * - flow, platform via values
     - 1,313
     - 348
     - +0.596
   * - flow, LEF via values
     - 3,149
     - 348
     - +0.439 (a different start point is worst)
   * - sign-off (capacitance times 1.12)
     - 3,170
     - 393
     - +0.035

With the LEF's via values and the capacitance scaled as sign-off scales it, the flow's final
report of a trial layout read +0.381 ns of setup at the slow corner, and sign-off +0.403 ns.

Nets that the scan controls hold
--------------------------------

Both modes hold ``scan_en`` and ``scan_mode`` by case analysis. The repair skips every net that
they hold constant, and sign-off judges them all the same: a first layout with the limits failed
slew on 91 pins at the slow corner, the scan enable's tree (SCE pins, up to 1.41 ns) and reset
pins that ``scan_mode`` selects (RESET_B of the Gray pointers, up to 1.97 ns). The design repairs
after placement and after the clock tree, and the whole repair on routes (design, setup and hold),
now run with the scan controls' case analysis lifted for their duration, so that they see these
nets as they see any other. The timing repair after the clock tree runs with them held, as
sign-off's functional mode holds them.

Tie nets
--------

Synthesis leaves one tie cell for many constant pins, such as the 82 reset pins of the flops
without a reset. The placer's repair drove those from inverter trees whose nets crossed the rate
buffer, with edges of 1.6 to 2.0 ns that the timer reads as constant and does not judge in the
flow. Before global placement, each constant input of logic now gets a tie cell of its own
(``tie_logic_*``), which the placer puts beside its pin. The macros' tie cells stay as they are.

Clock trunks
------------

The first layout with the limits and the leaf aim of 84 ps met every data limit but left four
clock pins over 0.5 ns in the flow's final report: ``clkbuf_leaf_1_clk/A`` and
``clkbuf_leaf_2_clk/A`` at 0.61 ns, ``clkbuf_3_0_0__00702_/A`` at 0.56 ns and
``clkbuf_3_2_0__00702_/A`` at 0.55 ns, with five more between 0.51 and 0.54 ns. Each sits on an
upper net of a tree that spans the die. The worst, ``clknet_leaf_0_clk``, joins one
``sg13g2_buf_8`` in the middle of the die to seven buffers and clock gates from x = 624 to
1,504 um: 3.25 mm of routed wire, 2.7 kohm in all and 412 fF at the slow corner. The edge is the
wire's, so a larger driver would not mend it.

The tree builder takes a bound on the distance between its cells. Three trials of the same
placement, each to the final report (four threads). The bound acts on routed clock wires, which
global routes do not show with their vias, and the whole flow reaches its final report in about
four minutes, so the trials were judged there rather than at global route:

.. list-table::
   :header-rows: 1

   * - Bound (um)
     - Clock pins over 0.5 ns
     - Mean insertion delay of ``clk``, slow (ns)
     - Setup clk / link_clk, flow, slow (ns)
     - Hold, fast (ns)
   * - none
     - 9
     - 1.86
     - +0.465 / +0.644
     - +0.117
   * - 600
     - 0
     - 2.15
     - +0.268 / +0.606
     - +0.133
   * - 400
     - 0
     - 2.77
     - +0.364 / +0.577
     - +0.135
   * - 200
     - 0
     - 3.93
     - +0.626 / +0.632
     - +0.122

The flow takes 600 um, the loosest bound that meets the limit, for the least insertion delay and
clock power. Sign-off's timing of that layout (``--only slack,electrical,clocks``) passed all
three checks: setup +0.333 ns, hold +0.128 ns. The same layout then came from the flow at its
usual eight threads, identical to the four-thread trial.
