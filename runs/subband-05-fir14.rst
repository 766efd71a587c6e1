subband 05: placement with 14 filter multipliers
================================================

``FIR_MULTS`` went from 12 to 14, which adds one multiplier pair to the FIR's array.
The partition was rebuilt from synthesis through placement with the flow of
:doc:`subband-01-placement`, and with the second round of setup repair on the
legal placement that the top's placement brought in (:doc:`txdfe-01-placement`).
Timing is placed timing at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - 12 multipliers
     - 14 multipliers
   * - synthesized cells (SRAMs included)
     - 42,621
     - 44,990
   * - registers
     - 7,508
     - 7,738
   * - synthesized cell area without SRAMs (um2)
     - 5,815
     - 6,190
   * - cells after placement
     - 44,696
     - 47,245
   * - standard-cell area after placement (um2)
     - 6,700.6
     - 7,109.7
   * - utilization (cells, taps and SRAMs over the core)
     - 60.8%
     - 62.5%
   * - setup WNS, TNS (ps)
     - 11.7, 0.0
     - 10.1, 0.0
   * - hold WNS, ideal clocks (ps)
     - 20.6
     - 23.2
   * - SLVT share after synthesis, after placement
     - 4.9%, 15.2%
     - 4.4%, 14.5%

The second repair round was worth 4.9 ps on an earlier netlist of the same size
(11.4 ps before, 16.3 ps after) and cost no area. The worst endpoints stay in the
multiplier array, the interpolator and the NCO's sine.

The floorplan check fails on utilization, and on nothing else:

.. code-block:: text

   FAIL: utilization 62.5% over 62%
   pass: no row or cell within 2.16 um of 8 macros
   pass: 143 pins on their edges and layers
   pass: 7736 scan flops on 4 chains of 1934 1934 1934 1934
   check_floorplan: 1 failures

The 62% target holds for the final partition, with the clock tree and hold
repair, so the outline of 183.06 um by 135 um is too small for 14 multipliers.
With 5% more cell area for the tree and hold, the core needs about 24,800 um2,
about 6 um more width at the same height (txdfe floorplan, section Partition
outline). The outline is left as it is until it is fixed at RTL freeze.

The placed database also gave the partition's views for the top: the abstract
and a timing model for each corner, each written in a session of its own.
``sym_ready`` leaves the models 122 ps (slow), 88 ps (typical) and 68 ps (fast)
after the clock at the least load. Before the clock tree the clock pin loads the
whole unbuffered clock net (3.3 pF in the slow model), and the models' minimum
pulse width (898 ps) says the same; neither is checked at the top until the
partition has a tree.

The early sign-off run on the placed DEF gave ``SIGNOFF PARTIAL`` with lock,
placement (taps), exceptions, constrained and sdc passed in both modes. Not yet
checked: the clock tree, hold with a real tree, routing and extraction.
