Congestion
==========

Base revision
-------------

Run ``signoff_spaced``, layout of commit 49e46d0. The route stage tries global-route adjustments
of 0.15, 0.15, 0 and 0.1 on Metal2 to Metal5 first and lowers them until nothing overflows. On
this layout the first two settings left a few edges over, at the west mouth of the rate-buffer
channel and at the east end of the line-buffer stack, and the route went on with no
adjustment:

.. code-block:: text

   [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (806.4, 345.6) (835.2, 374.4) um: 115% of what detailed routing can fill
   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1555.2, 1209.6) (1584.0, 1238.4) um: 118% of what detailed routing can fill
   global route: no overflow with adjustments 0.0 0.0 0.0 0.0 on Metal2 to Metal5

.. list-table:: Global route without adjustment, by layer
   :header-rows: 1

   * - Layer
     - Resource (tracks)
     - Demand
     - Usage
     - Overflow
   * - Metal2
     - 636,654
     - 56,654
     - 8.9%
     - 0
   * - Metal3
     - 788,326
     - 152,118
     - 19.3%
     - 0
   * - Metal4
     - 632,502
     - 73,666
     - 11.7%
     - 0
   * - Metal5
     - 940,431
     - 177,613
     - 18.9%
     - 0

The tightest gcell of that route, (0, 1209.6) to (28.8, 1238.4) um, sits at the west edge beside
line-buffer row 2, at 120% of what detailed routing can fill, and 1.1% of the die is above
100%. Detailed routing left no marker (sign-off ``routing``: 0 violations).

The pictures show the global route of the clock stage's placement with the first adjustments,
which is the demand that detailed routing meets: ``runs/line_buffer_congestion.png`` (the stack
and its shared channel) and ``runs/rate_buffer_congestion.png`` (the 2 x 2 block, its channel
and the link reader at its east end). The macros themselves show as full, because they block
Metal2 to Metal4. Both channels are busy along their whole length and hottest at their mouths.

Idle-word revision
------------------

Run ``eco-full``, the ECO layout of commit 6e6ae5d on the base above (record ``eco_layout``). The
ECO keeps every cell and wire of the base but the 142 nets that it rerouted: the ``load`` net of
the link reader, its select tree, the 26 repeaters and the resized gates of the repair, all at
the east end of the rate-buffer channel. The incremental global route and the detailed route of
those nets left no marker (``13_eco_route.log``: ``Number of violations = 0`` after the last
detailed route, and sign-off ``routing`` passes). The incremental global routes stored no
congestion marker (GRT-1279) and print no table by layer, so the table above, from the base's
full global route, is the last one for the rest of the layout.

The pictures ``runs/eco_line_buffer_congestion.png`` and ``runs/eco_rate_buffer_congestion.png``
come from OpenROAD's own global route of the revision's final DEF, so they show routed demand
rather than the clock stage's. The line-buffer stack is unchanged, and the rate-buffer channel
differs from the base only at the link reader.
