IR drop
=======

Sign-off computes the static drop at the typical corner (1.2 V) with the workload's power,
feeding each rail at the 293 (VDD) and 300 (VSS) points where the chip's TopMetal2 straps, 150 um
apart, cross the block's TopMetal1 straps (``signoff/lyddite_enc.sources.toml``, written by
``flow/power_sources.py``). Release 1.1 moved the east column of rate-buffer banks, which adds
one VDD strap over the bank rows at x = 1547.48 um (three more feed points than release 1.0's 290).
Release 1.2 joins the Metal1 rails to the Metal5 straps through double-cut Via4, which leaves the
feed points as they were.
The worst point and median of each rail come from sign-off's ``ir/RAIL.voltage.csv``.

Release 1.9
-----------

Run ``full_150`` of the release 1.9 sign-off, the 150 MHz grade at seed 4:

.. code-block:: text

   drop/VDD | 0.069667 % (at most 3), 0.836 mV at u_front.u_line_buffer.odd_delay[12]$_DFF_PP0_ (1597.01, 1091.93)
   drop/VSS | 0.0595 % (at most 3), 0.714 mV at u_front.u_haar.low_luma[1]$_DFF_PP0_ (710.823, 930.182)

At seeds 2 and 3 the worst rail reads 0.068% and 0.077%. The base and its revision are release
1.7's.

Release 1.8
-----------

Run ``full_150`` of the release 1.8 sign-off, the 150 MHz grade at seed 4, with the base's feed
points:

.. code-block:: text

   drop/VDD 0.069667 % (at most 3), 0.836 mV at u_front.u_line_buffer.odd_delay[12]$_DFF_PP0_ (1597.01, 1091.93)
   drop/VSS 0.059417 % (at most 3), 0.713 mV at u_front.u_haar.low_luma[1]$_DFF_PP0_ (710.823, 930.182)

At seeds 2 and 3 the worst rail reads 0.073% and 0.077%. The grade draws 63.87 mW on the workload
against the base's 59.08 mW. The base and its revision are release 1.7's.

Release 1.7
-----------

Runs ``full`` and ``eco-full`` of the release 1.7 sign-off at seed 4 (record Release 1.7), with the
same feed points. Both revisions read the same worst points:

.. code-block:: text

   drop/VDD 0.055667 % (at most 3), 0.668 mV at _45134_ (1606.94, 1092.59)
   drop/VSS 0.0595 % (at most 3), 0.714 mV at _45568_ (555.509, 930.151)

At seeds 1 to 3 the worst rail reads 0.052%, 0.065% and 0.103% (sign-off runs ``seed1`` to
``seed3``).

Release 1.6
-----------

Runs ``full`` and ``eco-full`` of the release 1.6 sign-off at seed 1 (record Release 1.6), with the
same feed points. Both revisions read the same worst points, since the revision changes no cell:

.. code-block:: text

   drop/VDD 0.059 % (at most 3), 0.708 mV at clkbuf_3_0__f__00705_ (8.231, 993.862)
   drop/VSS 0.059417 % (at most 3), 0.713 mV at clkbuf_6_7__f_clk (1547, 929.577)

At seeds 2 and 3 the worst rail reads 0.062% and 0.057% (sign-off runs ``seed2`` and ``seed3``).

Release 1.5
-----------

Run ``full`` of the release 1.5 sign-off at seed 1 (record Release 1.5), with the same feed
points; the revision has no run at that seed. The worst points:

.. code-block:: text

   drop/VDD 0.070083 % (at most 3), 0.841 mV at clkbuf_door_5 (15.317, 994.592)
   drop/VSS 0.056417 % (at most 3), 0.677 mV at clkbuf_8_0__f_clk (1274.36, 990.662)

At seeds 2 and 3 the worst rail reads 0.108% and 0.139% (sign-off runs ``seed2`` and ``seed3``).

Release 1.4
-----------

Runs ``full`` and ``eco-full`` of the release 1.4 sign-off (record Release 1.4), with the same
feed points:

.. list-table::
   :header-rows: 1

   * - Rail
     - Base revision
     - Idle-word revision
   * - VDD
     - 0.062% (0.738 mV at ``clkbuf_door_5``, 15.3, 994.6 um)
     - 0.062% (0.738 mV, the same point)
   * - VSS
     - 0.070% (0.841 mV at ``clkbuf_5_6__f_clk``, 971.5, 997.6 um)
     - 0.070% (0.841 mV, the same point)

Release 1.3
-----------

Runs ``full`` and ``eco-full`` of the release 1.3 sign-off (record Release 1.3), with the same
feed points (the spare cells sit in the rows and change no strap):

.. list-table::
   :header-rows: 1

   * - Rail
     - Base revision
     - Idle-word revision
   * - VDD
     - 0.059% (0.713 mV at ``output9626``, 2249.3, 207.6 um)
     - 0.060% (0.724 mV at ``hold15547``, 2244.5, 207.7 um)
   * - VSS
     - 0.075% (0.899 mV at ``clkbuf_leaf_9_clk``, 997.4, 997.6 um)
     - 0.075% (0.899 mV, the same point)

The sections below are release 1.2's.

Base revision
-------------

Run ``full`` of the release 1.2 sign-off (record Release 1.2), 59.07 mW on the workload.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 412 s
   Worstcase IR drop: 1.07e-03 V
   Percentage drop  : 0.09 %

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Median drop
     - Release 1.1
   * - VDD
     - 1.07 mV (0.09%)
     - Metal1 rail at (2253.1, 193.1) um, an output buffer of the link port by the east edge
     - 0.09 mV
     - 1.41 mV at (2254.1, 200.2) um
   * - VSS
     - 0.74 mV (0.06%)
     - Metal1 rail at (1186.6, 241.9) um, in the south half of the core
     - 0.09 mV
     - 0.73 mV at (1575.3, 862.1) um

The limit is 3% per rail. The figures rest on the chip feeding every crossing. With fewer feed
points the drop grows, and the integration notes give the pitch that this figure assumes.

Idle-word revision
------------------

Run ``eco-full`` of the release 1.2 sign-off, 59.09 mW on the workload.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Median drop
   * - VDD
     - 1.13 mV (0.09%)
     - Metal1 rail at (2254.6, 192.8) um, beside the base's worst point
     - 0.09 mV
   * - VSS
     - 0.74 mV (0.06%)
     - Metal1 rail at (1186.6, 241.9) um, as in the base
     - 0.09 mV

The ECO's cells at the link reader add 0.06 mV at the VDD worst point.
