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

The estimate that picks a rate-buffer macro's clock net is the weak point: a pin on a net up to
200 um away from the macro sees routed wire that the placement estimate does not. The next step
is to choose the net after global routing, from routed parasitics, or to give each rate-buffer
macro a buffer of its own on the branch of its chain registers. The layout of run
``route_first`` stays the release candidate until then, with the touching macros listed as open.
