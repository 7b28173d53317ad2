Congestion
==========

Release 1.9
-----------

The grade's placement, clock stage and first global route are release 1.8's; only its route stage's
edge rounds differ (record Release 1.9). The router left 0 markers at seeds 2 to 4, with
3,360,563, 3,333,769 and 3,354,665 um of wire, and at seed 1 one short in the line-buffer column
gap, where the route stage stopped. The base and its revision are release 1.7's.

Release 1.8
-----------

The 150 MHz grade at seed 4 (record Release 1.8). Its route stage's global route has no overflow
at seeds 2 to 4, and the router left 0 markers there:

.. code-block:: text

   global route: no overflow with adjustments 0.0 0.0 0.0 0.0 on Metal2 to Metal5

Wire length is 3,361,708, 3,332,629 and 3,354,086 um at seeds 2 to 4. Nine, 12 and 10 nets cross
the line-buffer stack at its gap at seeds 2 to 4, against 5 tracks of each vertical layer
(``make gap_crossings``). At seed 1 the router left shorts in that gap after an edge fix and the
route stage stopped (record 150 MHz grade). The grade's congestion maps are
``runs/line_buffer_congestion_150.png`` and ``runs/rate_buffer_congestion_150.png``. The base and
its revision are release 1.7's.

Release 1.7
-----------

Base layout of the release 1.7 sign-off at seed 4 (record Release 1.7). The line-buffer macros'
channel pins now enter with the free clock's channel loads at the channel's ends, and the east end
has a door outside the stack. The route stage's global route has no overflow on any layer at
seeds 1 to 4, and the router left 0 markers:

.. code-block:: text

   global route: no overflow with adjustments 0.0 0.0 0.0 0.0 on Metal2 to Metal5

Wire length is 3,397,199, 3,391,412, 3,328,158 and 3,360,145 um at seeds 1 to 4 (release 1.6:
3,405,670 um at seed 1; by class and layer in ``runs/wire_changes_1_7.rst``). Ten nets cross the
line-buffer stack at its gap at seed 4, 8 to 13 at the other seeds (``make gap_crossings``, table in
record Release 1.7). The revision's metal-only change rerouted 10 nets below Metal5 at seed 4 (8
rewired) with 0 markers. The congestion maps ``runs/line_buffer_congestion.png`` and
``runs/rate_buffer_congestion.png`` are of the seed 4 base, ``runs/eco_line_buffer_congestion.png``
and ``runs/eco_rate_buffer_congestion.png`` of its revision.

Release 1.6
-----------

Base layout of the release 1.6 sign-off at seed 1 (record Release 1.6). The line buffer's gates
stand at the gap, and the clock stage sends the write gate's net through the gap, the read gate's
through the west strip and the open east end, and the free clock's channel loads through both
ends. The route stage's global route has no overflow on any layer at seeds 1 to 3:

.. code-block:: text

   global route: no overflow with adjustments 0.0 0.0 0.0 0.0 on Metal2 to Metal5

SEED_WIRE The revision's metal-only change rerouted 18 nets at seed 1 below Metal5 (9 rewired, 9
cleared from the used spares' pins), and its router left 0 markers. The congestion maps
``runs/line_buffer_congestion.png`` and ``runs/rate_buffer_congestion.png`` are of the seed 1 base,
``runs/eco_line_buffer_congestion.png`` and ``runs/eco_rate_buffer_congestion.png`` of its
revision. How many nets cross the stack at the gap was not counted again.

Release 1.5
-----------

Base layout of the release 1.5 sign-off at seed 1 (record Release 1.5). The clock net through the
line-buffer gap is now held to Metal4, and 15 nets cross the stack at the gap, where 21 did at
seed 3 of release 1.4. The first two tries of the route stage left a few gcell edges over their
adjusted capacity, all with free tracks, and the route went on with no adjustment; overflow is 0
on every layer, at every seed:

.. code-block:: text

   global route try: 20 gcell edges over their adjusted capacity by 22 tracks, all with free tracks
   global route try: 17 gcell edges over their adjusted capacity by 18 tracks, all with free tracks
   global route: no overflow with adjustments 0.0 0.0 0.0 0.0 on Metal2 to Metal5

The router left 0 markers at seeds 1 to 3. Wire length is 3,358,390, 3,404,385 and
3,355,652 um (release 1.4: 3,337,599 um at seed 1). The congestion maps
``runs/line_buffer_congestion.png`` and ``runs/rate_buffer_congestion.png`` are of the seed 1
layout. The routed revision was not made at seed 1.

Release 1.4
-----------

Base layout of the release 1.4 sign-off (record Release 1.4). The clock stage's channel entries
take one clock net through the 2.4 um gap between the line-buffer columns and three through the
strip between that stack and the die's west edge, two more into the channel's east end, and, in
the rate buffer, one through the 20 um corridor, one through the strip at the east edge and one
into the channel's west end. Both
first tries of the route stage again left a few gcell edges over their adjusted capacity, all
with free tracks, and the route went on with no adjustment; overflow is 0 on every layer:

.. code-block:: text

   global route try: 25 gcell edges over their adjusted capacity by 41 tracks, all with free tracks
   global route try: 23 gcell edges over their adjusted capacity by 24 tracks, all with free tracks
   global route: no overflow with adjustments 0.0 0.0 0.0 0.0 on Metal2 to Metal5

Wire length fell from 3,431,047 to 3,337,599 um, on every layer (``runs/wire_changes_1_4.rst``).
The router left 0 markers. The revision's metal-only change rerouted 10 nets (sign-off's frozen
check) below Metal5, and its router left 0 markers too. The congestion maps
``runs/line_buffer_congestion.png`` and ``runs/rate_buffer_congestion.png`` are of this layout.

Release 1.3
-----------

Base layout of the release 1.3 sign-off (commit e475c90). As in release 1.2, both first tries of
the route stage left a few gcell edges over their adjusted capacity, all with free tracks, and the
route went on with no adjustment; overflow is 0 on every layer:

.. code-block:: text

   global route try: 21 gcell edges over their adjusted capacity by 31 tracks, all with free tracks
   global route try: 26 gcell edges over their adjusted capacity by 26 tracks, all with free tracks
   global route: no overflow with adjustments 0.0 0.0 0.0 0.0 on Metal2 to Metal5

Wire length rose from 3,305,732 to 3,431,047 um (Metal3 carries the most, as before; the lengths
by layer are in ``runs/release_1_3_tables.rst``). The router left 0 markers. The revision's
metal-only change rerouted 15 nets (sign-off's frozen check), and its router left 0 markers too.
The congestion maps
``runs/line_buffer_congestion.png`` and ``runs/rate_buffer_congestion.png`` are of this layout.

The sections below are release 1.2's.

Base revision
-------------

Run ``full`` of the release 1.2 sign-off (record Release 1.2), layout of commit bfc36b3. The
route stage tries global-route adjustments of 0.15, 0.15, 0 and 0.1 on Metal2 to Metal5 first,
then 0.10, 0.10, 0 and 0.05, and lowers them until nothing overflows. On this layout both tries
left a few edges over, which all had free tracks, and the route went on with no adjustment, as
in releases 1.0 and 1.1:

.. code-block:: text

   global route try: 26 gcell edges over their adjusted capacity by 43 tracks, all with free tracks
   global route try: tightest area (2232.0, 345.6) (2262.2, 374.4) um: 114% of what detailed routing can fill; 0.7% of the die is above 100%.
   global route try: 18 gcell edges over their adjusted capacity by 19 tracks, all with free tracks
   global route try: tightest area (1555.2, 1008.0) (1584.0, 1036.8) um: 117% of what detailed routing can fill; 1.0% of the die is above 100%.
   global route: no overflow with adjustments 0.0 0.0 0.0 0.0 on Metal2 to Metal5

.. list-table:: Global route without adjustment, by layer (release 1.1 in brackets)
   :header-rows: 1

   * - Layer
     - Resource (tracks)
     - Demand
     - Usage
     - Overflow
   * - Metal2
     - 636,035 (636,035)
     - 55,889 (56,582)
     - 8.8% (8.9%)
     - 0 (0)
   * - Metal3
     - 787,561 (787,561)
     - 155,897 (156,302)
     - 19.8% (19.9%)
     - 0 (0)
   * - Metal4
     - 628,039 (631,875)
     - 75,727 (73,482)
     - 12.1% (11.6%)
     - 0 (0)
   * - Metal5
     - 940,125 (940,125)
     - 170,546 (171,829)
     - 18.1% (18.3%)
     - 0 (0)

Metal4 lost 3,836 tracks to the double-cut Via4 of the power grid's joins. The tightest gcell of
that route, (0.0, 1209.6) to (28.8, 1238.4) um, sits at the west edge by the line-buffer stack, at
120% of what detailed routing can fill, and 1.1% of the die is above 100% (release 1.1: 122% at
the east end of the stack, 0.8%). Detailed routing left no marker (sign-off ``routing``: 0
violations), and the router's own check lists none either. The global route's wire length is
4,216,391 um (release 1.1: 4,210,281 um).

The pictures show the global route of the clock stage's placement with the first adjustments,
which is the demand that detailed routing meets: ``runs/line_buffer_congestion.png`` (the stack
and its shared channel) and ``runs/rate_buffer_congestion.png`` (the 2 x 2 block, its channel
and the link reader at its east end). The macros themselves show as full, because they block
Metal2 to Metal4. The 20 um corridor between the two columns of rate-buffer banks shows as a
light band across the block: the nets from the packer to the east banks' pin faces take it.

Idle-word revision
------------------

Run ``eco-full`` of the release 1.2 sign-off, the ECO layout on the base above (record
``eco_layout``). The ECO keeps every cell and wire of the base but the nets that it rewired: 14
pins of existing gates move onto 7 nets of the link reader, and its repair adds 15 cells, moves
32 and resizes 22, on 47 rewired nets. The incremental global route and the detailed route of
those nets left no marker (``13_eco_route_drc.rpt`` is empty, and sign-off ``routing`` passes).
The incremental global routes print no table by layer, so the table above, from the base's full
global route, is the last one for the rest of the layout.

The pictures ``runs/eco_line_buffer_congestion.png`` and ``runs/eco_rate_buffer_congestion.png``
come from OpenROAD's own global route of the revision's final DEF, so they show routed demand
rather than the clock stage's. The line-buffer stack is unchanged, and the rate-buffer channel
differs from the base only at the link reader.
