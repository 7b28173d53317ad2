IR drop
=======

Sign-off computes the static drop at the typical corner (1.2 V) with the workload's power,
feeding each rail at the 293 (VDD) and 300 (VSS) points where the chip's TopMetal2 straps, 150 um
apart, cross the block's TopMetal1 straps (``signoff/lyddite_enc.sources.toml``, written by
``flow/power_sources.py``). Release 1.1 moved the east column of rate-buffer banks, which adds
one VDD strap over the bank rows at x = 1547.48 um (three more feed points than release 1.0's 290).
The worst point and median of each rail come from sign-off's ``ir/RAIL.voltage.csv``.

Base revision
-------------

Run ``full`` of the release 1.1 sign-off (record Release 1.1), 64.6 mW on the workload.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 584 s
   Worstcase IR drop: 1.41e-03 V
   Percentage drop  : 0.12 %

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Median drop
     - Release 1.0
   * - VDD
     - 1.41 mV (0.12%)
     - Metal1 rail at (2254.1, 200.2) um, a hold buffer of the link reader by the east edge
     - 0.11 mV
     - 0.89 mV at (9.6, 593.5) um
   * - VSS
     - 0.73 mV (0.06%)
     - Metal1 rail at (1575.3, 862.1) um, a clock buffer of the tree
     - 0.10 mV
     - 0.68 mV at (496.3, 929.9) um

The limit is 3% per rail. The figures rest on the chip feeding every crossing. With fewer feed
points the drop grows, and the integration notes give the pitch that this figure assumes.

Idle-word revision
------------------

Run ``eco-full`` of the release 1.1 sign-off, 64.6 mW on the workload.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Median drop
   * - VDD
     - 1.45 mV (0.12%)
     - Metal1 rail at (2254.1, 200.2) um, as in the base
     - 0.11 mV
   * - VSS
     - 0.73 mV (0.06%)
     - Metal1 rail at (1575.3, 862.1) um, as in the base
     - 0.10 mV

The ECO's buffer at the link reader adds 0.04 mV at the VDD worst point.
