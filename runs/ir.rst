IR drop
=======

Sign-off computes the static drop at the typical corner (1.2 V) with the workload's power,
feeding each rail at the 290 (VDD) and 300 (VSS) points where the chip's TopMetal2 straps, 150 um
apart, cross the block's TopMetal1 straps (``signoff/lyddite_enc.sources.toml``, written by
``flow/power_sources.py``).

Base revision
-------------

Run ``signoff_spaced``, layout of commit 49e46d0, 64.0 mW on the workload.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 398 s
   Worstcase IR drop: 8.89e-04 V
   Percentage drop  : 0.07 %

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Median drop
   * - VDD
     - 0.89 mV (0.07%)
     - Metal1 rail at (9.6, 593.5) um, the west edge below the line buffer
     - 0.10 mV
   * - VSS
     - 0.68 mV (0.06%)
     - Metal1 rail at (496.3, 929.9) um, 72 um south of the line-buffer stack
     - 0.10 mV

The limit is 3% per rail. The figures rest on the chip feeding every crossing. With fewer feed
points the drop grows, and the integration notes give the pitch that this figure assumes.

Idle-word revision
------------------

Run ``eco-full``, the ECO layout of commit 6e6ae5d, 64.0 mW on the workload.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Median drop
   * - VDD
     - 0.89 mV (0.07%)
     - Metal1 rail at (9.6, 593.5) um, as in the base
     - 0.10 mV
   * - VSS
     - 0.76 mV (0.06%)
     - Metal1 rail at (2254.0, 196.3) um, at the link reader by the east edge
     - 0.10 mV

The ECO's repeaters at the link reader move the worst VSS point there, 0.08 mV above the base's
worst.
