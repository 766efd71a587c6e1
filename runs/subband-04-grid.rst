subband 04: M5 strap pitch
==========================

The partition's share of the static drop is 0.75% of the supply. The first grid
had M5 straps every 5.4 um, as the platform's default, over M1 and M2 rails on
every row. A drop analysis of the first placement (``analyze_power_grid`` with the
power of ``report_power`` at the slow corner, every input toggling at 0.2 a cycle,
sources at the M6 pins) gave:

.. code-block:: text

   Total power      : 2.33e-01 W
   Average IR drop  : 4.16e-03 V
   Worstcase IR drop: 4.52e-02 V
   Percentage drop  : 7.18 %

The worst cells stood in the 14 um channel between the fourth symbol buffer and
the twiddle macro, where the rows are fed from a single M5 strap, and in the
multiplier array. The power of this analysis is about four times the plan's 60 mW,
so the worst drop at the planned power is about 1.8%, over the share.

With the M5 straps every 2.7 um, and everything else the same:

.. list-table::
   :header-rows: 1

   * - figure
     - M5 every 5.4 um
     - M5 every 2.7 um
   * - worst drop at 233 mW (mV)
     - 45.2
     - 16.1
   * - average drop at 233 mW (mV)
     - 4.2
     - 1.7
   * - worst drop scaled to 60 mW
     - 1.8%
     - 0.66%
   * - setup WNS after placement (ps)
     - 11.7
     - 11.7

The straps take about 14% of the M5 tracks. Routing has not been run, so the cost
in congestion is not yet known, and the drop with the real workload at the typical
corner is left to the sign-off run.
