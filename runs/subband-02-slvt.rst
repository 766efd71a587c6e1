subband 02: share of SLVT cells
===============================

Synthesis mixes the LVT, RVT and SLVT libraries of the slow corner. With its
default price on leakage it took SLVT cells wherever they were a little faster:

.. code-block:: text

   cells 40482  LVT 10736  RVT 22040  SLVT 7706  SLVT share 19.0% (limit 25.0%)

The first placement's timing repair then changes the flavour of thousands of cells
(8,483 in :doc:`subband-01-placement`), and adds about ten points of SLVT, which
would leave the partition over the 25% ceiling before the clock tree and hold
repair. A leakage price of 0.3 on the leakier flavours was set in the synthesis
script. The netlist then met the synthesis estimate of the clock with 3 ps to
spare.

.. list-table::
   :header-rows: 1

   * - figure
     - default price
     - price 0.3
   * - synthesized cells
     - 40,490
     - 42,621
   * - cell area with SRAMs (um2)
     - 13,441.8
     - 13,643.8
   * - SLVT share after synthesis
     - 19.0%
     - 4.9%
   * - SLVT share after placement
     - not placed
     - 15.2%
   * - synthesis estimate of the clock
     - missed by 34 ps
     - met, 3 ps to spare

``scripts/slvt_share`` measures the share on every synthesized and placed netlist
of the flow. The clock tree and hold repair are still to be counted.
