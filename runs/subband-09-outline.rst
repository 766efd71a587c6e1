subband 09: outline at RTL freeze and the second sign-off run
==============================================================

The routed partition of :doc:`subband-07-route` filled 67.2% of its core, over
the 62% of the final partition. At RTL freeze the outline was grown to 192.78 um
by 141.48 um (3,570 sites by 524 rows), the same share in both directions so that
the top stays a 2:1 rectangle, with the core 1.08 um inside it as before. The
derivation is in :doc:`/floorplan`, section Partition outline. The macro scripts
place against the core edges, so the SRAMs kept their places in the plan: the
history macros on the east edge, the coefficient macro on the north edge with
its pins west, the symbol buffers on the west edge and at the north-west, and
every pin on the south edge. The floorplan check passed on the final DEF:

.. code-block:: text

   pass: utilization 60.8% (limit 62%)
   pass: no row or cell within 2.16 um of 8 macros
   pass: u_fir.u_coef.u_coef.u_macro (R0) has its pins on its west edge, facing the logic
   ...
   pass: 143 pins on their edges and layers
   pass: 9571 scan flops on 4 chains of 2392 2393 2393 2393
   check_floorplan: all passed

Later port clocks
-----------------

On the new outline the registers with later port clocks came out 35.1 ps from
the mean arrival at the slow corner, over the sign-off's 33.9 ps, and the clock
pin slew reached 65.4 ps at ``skid_data[6]``. The later clocks were driven by a
BUFx4f each, six of them for 75 registers. With a BUFx6f in its place:

.. list-table::
   :header-rows: 1

   * - figure
     - BUFx4f
     - BUFx6f
   * - port registers from the mean, slow (ps)
     - 35.1
     - 27.5
   * - clock pin slew, slow (ps)
     - 65.4
     - 53.1
   * - skew of the mid arrivals, slow and fast (ps)
     - 43.8 and 28.7
     - 35.5 and 24.1
   * - setup WNS, slow (ps)
     - 1.7
     - 1.2
   * - hold WNS, fast (ps)
     - 5.8
     - 6.7

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first outline (:doc:`subband-07-route`)
     - RTL freeze outline
   * - die (um)
     - 183.06 x 135.0
     - 192.78 x 141.48
   * - cells, standard-cell area (um2)
     - 53,618, 8,223.8
     - 53,618, 8,216.5
   * - utilization
     - 67.2%
     - 60.8%
   * - setup WNS, slow and fast (ps)
     - 9.0 and 90.2
     - 1.2 and 87.3
   * - hold WNS, slow and fast (ps)
     - 11.9 and 8.9
     - 17.8 and 6.7
   * - clock insertion, slow and fast (ps)
     - 225.6 and 130.0
     - 222.3 and 130.5
   * - skew of the mid arrivals, slow and fast (ps)
     - 38.1 and 21.1
     - 35.5 and 24.1
   * - global route overflow, router violations, wiring faults
     - 0, 0, 0
     - 0, 0, 0

The partition goes from synthesis to views in 1.5 minutes on this outline, and
from the clock tree to the GDS and views in 1.3 minutes.

Sign-off run
------------

``signoff run signoff/subband.toml --out build/signoff/subband -j 8`` ran on this
layout and its GDS in 22 minutes and ended in ``SIGNOFF FAIL``, with 25 checks
passed and three failed:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 894 s
           error run: run test=reset_clk,verilator+rand+reset+2,verilator+seed+7,seed=7 of txdfe_tb passed once and then did not
   FAIL  gatesim      6 of 18 items passed, 1216 s
           fail synth/test=mix_free: ... tests/cases/mix_free/events.hex:0: $readmem file not found
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for subband: run once with --record, and commit it
   SIGNOFF FAIL subband (not signed off): 25 passed; failed: mutants, gatesim, record

The bench and its cases changed while the run went on: the test cases of
``mix_free``, ``late_filter`` and others were removed and the bench's list of
runs in ``designs/subband.json`` was cut down, so the gate simulations found no
case files and the mutant run saw a test pass once and then fail. These two
checks say nothing about this layout and must be run again once the bench is
settled. ``record`` needs a run with ``--record``. ``structure`` now passes.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - the flow's final report
   * - setup slack, func, SS, TT, FF (ps)
     - 2.6, 59.2, 89.4
     - 1.2 (SS), 87.3 (FF)
   * - hold slack, func, SS, TT, FF (ps)
     - 24.2, 13.4, 7.9
     - 17.8 (SS), 6.7 (FF)
   * - setup slack, scan shift, SS (ps)
     - 2,664
     - 
   * - mean clock arrival, SS (ps), skew (ps)
     - 173.3, 35.0
     - 175.7, 35.5
   * - port registers from the mean, SS (ps)
     - 27.0, against 33.9
     - 27.5
   * - clock pin slew, TT (ps)
     - 35.7, against 60
     - 53.1 at SS
   * - static drop
     - 0.35% (2.5 mV), against 0.75%
     - 
   * - power on the workload (mW)
     - 60.2, of which 32.8 SRAM (estimate) and 6.7 clock
     - 
   * - DRC, LVS, routing
     - pass (33,579 markers in 10 rules that stock blocks break too), pass, pass
     - 0 router violations
   * - cell area (um2), utilization
     - 8,216.8, 60.8%
     - 8,216.5, 60.8%

Not judged here: the skew and insertion across both levels, which the top's flat
timing measures (:doc:`txdfe-04-flat`). Every SRAM figure rests on the SRAMs'
typical views and is an estimate.
