Macro gap trial
===============

The first routed layout (run ``route_first``) keeps the line-buffer macros of a row, and rows 2
and 3, touching, as are the two rate-buffer macros of each row. A sign-off run that looked inside
the macros found 303 markers of M1.b and 2,578 of M2.b on those lines, where the macros' own edge
shapes come 0.05 to 0.12 um apart. The current sign-off treats the kit's macros as black boxes
and passes, so the fault is real but not counted.

We tried a 2 um gap between touching macros in ``flow/floorplan.tcl`` on top of commit 6eeb83b.
Placement, the tree and routing ran, but the final stage stopped on its own check of the SRAM
clock leads:

.. code-block:: text

   Error: finish.tcl, 36 macro clock: u_buffer.g_bank\[0\].u_bank.u_macro/A_CLK is 0.368 ns ahead
   of its chain registers, outside 0 to 0.3 ns

The clock stage had put that pin 0.133 ns ahead by its placement estimate. After routing, its
chain registers arrived 0.13 ns later and the macro 0.07 ns earlier. In the same run the pin of
``g_bank[1]`` came out 0.16 ns behind its registers. Two changes did not cure it: a smaller
target lead (0.10 ns, range 0.04 to 0.18 ns) gave 0.387 and -0.181 ns, and taking candidate nets
from the registers' own branch first changed nothing, because those nets have no room for another
pin. With the reach cut from 200 to 80 um no net qualified at all.

A second trial kept the gap and changed how the rate-buffer macros are clocked: each macro
stays a sink of the tree, balanced with its registers, and where it leads them by less than
0.08 ns a buffer of its own (sg13g2_buf_4) in front of its chain registers on each leaf puts them
later. The leads then held after routing (0.14 to 0.30 ns on port A, 0.13 to 0.19 ns on port B),
so the flow ran to GDS, but the full sign-off of that layout failed three checks that the
committed layout passes:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.13655 ns (at least 0), u_packer.s3_shift[2]$_DFF_PP0_/Q to
        u_packer.stream_word[7]$_DFF_PP0_/D; 12 of 16659 endpoints miss, by 0.8242 ns in all
   fail capacitance/func/slow_1p08V_125C: 32 pins over; worst u_front.u_color.color_pair[11]$_DFF_PP0_/Q 327.7 fF (at most 300)
   fail port_skew/func/slow_1p08V_125C/clk: 0.60826 ns (at most 0.5), u_packer.stream_word[120]$_DFF_PP0_/CLK at 2.566, mean 1.958

The extra buffers on the core clock's leaves beside the packer moved its registers later than
the port registers' mean, and the repair left long nets on the color stage. Both trials are
reverted, and the lead of 0.30 ns on one port-A pin sat at the plan's limit in any case.

The estimate that picks a rate-buffer macro's clock net is the weak point: a pin on a net up to
200 um away from the macro sees routed wire that the placement estimate does not. The next step
is to choose the net after global routing, from routed parasitics, or to give each rate-buffer
macro a buffer of its own on the branch of its chain registers. The layout of run
``route_first`` stays the release candidate until then, with the touching macros listed as open.
