Congestion
==========

Base revision
-------------

Run ``full`` of the release 1.1 sign-off (record Release 1.1), layout of commit 2c15e99. The
route stage tries global-route adjustments of 0.15, 0.15, 0 and 0.1 on Metal2 to Metal5 first,
then 0.10, 0.10, 0 and 0.05, and lowers them until nothing overflows. On this layout both tries
left a few edges over, which all had free tracks, and the route went on with no adjustment, as
in release 1.0:

.. code-block:: text

   [INFO GRT-9010] 33 gcell edges exceed the adjusted capacity by 49 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1584.0, 1022.4) (1612.8, 1051.2) um: 112% of what detailed routing can fill; 0.6% of the die is above 100%.
   [INFO GRT-9010] 22 gcell edges exceed the adjusted capacity by 23 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (2232.0, 345.6) (2262.2, 374.4) um: 120% of what detailed routing can fill; 0.8% of the die is above 100%.
   global route: no overflow with adjustments 0.0 0.0 0.0 0.0 on Metal2 to Metal5

.. list-table:: Global route without adjustment, by layer (release 1.0 in brackets)
   :header-rows: 1

   * - Layer
     - Resource (tracks)
     - Demand
     - Usage
     - Overflow
   * - Metal2
     - 636,035 (636,654)
     - 56,582 (56,654)
     - 8.9% (8.9%)
     - 0 (0)
   * - Metal3
     - 787,561 (788,326)
     - 156,302 (152,118)
     - 19.9% (19.3%)
     - 0 (0)
   * - Metal4
     - 631,875 (632,502)
     - 73,482 (73,666)
     - 11.6% (11.7%)
     - 0 (0)
   * - Metal5
     - 940,125 (940,431)
     - 171,829 (177,613)
     - 18.3% (18.9%)
     - 0 (0)

The tightest gcell of that route, (1555.2, 1209.6) to (1584.0, 1238.4) um, sits at the east end
of the line-buffer stack, at 122% of what detailed routing can fill, and 0.8% of the die is above
100% (release 1.0: 120% at the west edge, 1.1%). Detailed routing left no marker (sign-off
``routing``: 0 violations). The global route's wire length is 4,210,281 um (release 1.0:
4,199,465 um).

The pictures show the global route of the clock stage's placement with the first adjustments,
which is the demand that detailed routing meets: ``runs/line_buffer_congestion.png`` (the stack
and its shared channel) and ``runs/rate_buffer_congestion.png`` (the 2 x 2 block, its channel
and the link reader at its east end). The macros themselves show as full, because they block
Metal2 to Metal4. The 20 um corridor between the two columns of rate-buffer banks shows as a
light band across the block: the nets from the packer to the east banks' pin faces take it.

Idle-word revision
------------------

Run ``eco-full`` of the release 1.1 sign-off, the ECO layout on the base above (record
``eco_layout``). The ECO keeps every cell and wire of the base but the nets that it rewired: 10
pins of existing gates move onto 5 nets of the link reader, and the repair adds one buffer
(``fanout14994``) on the reader's select tree. The incremental global route and the detailed
route of those nets left no marker of their own (``13_eco_route.log``: ``Number of violations
= 0`` after the ECO's first detailed route, and sign-off ``routing`` passes). The incremental
global routes print no table by layer, so the table above, from the base's full global route,
is the last one for the rest of the layout.

The pictures ``runs/eco_line_buffer_congestion.png`` and ``runs/eco_rate_buffer_congestion.png``
come from OpenROAD's own global route of the revision's final DEF, so they show routed demand
rather than the clock stage's. The line-buffer stack is unchanged, and the rate-buffer channel
differs from the base only at the link reader.
