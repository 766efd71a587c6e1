txdfe 05: first whole sign-off run of the top
=============================================

``signoff run signoff/txdfe.toml --out build/signoff/txdfe -j 8`` ran on the
routed top of :doc:`txdfe-03-route` as it stood before the second balance pass
(taps balanced to the partitions' latency alone), with its final DEF and its GDS
holding the six partitions' own GDS, after the partition's run of
:doc:`subband-09-outline`. It took 33 minutes, 31 of them in the DRC deck on 410
of the die's 2,048 windows, and ended in ``SIGNOFF FAIL`` with 23 checks passed
and seven failed:

.. code-block:: text

   FAIL  structure    fail unread_input: 11 unread inputs not listed under [[allow]]: ahb_htrans[0], ahb_hwdata[22] ...
   FAIL  slack        fail setup/func/SS: -0.011879 ns, sym_data[11] to u_steer.u_port.g_skid.main_data[11]$_DFFE_PP_/D;
                      67 of 7414 endpoints miss, by 0.3941 ns in all
   FAIL  crossings    fail reset/rst_n: rst_n reaches u_subband0.rst_n, which is no flip-flop ...
   FAIL  clocks       fail port_skew/func/SS/clk: 0.042193 ns (at most 0.0339), u_steer.hold[0][4]$_DFFE_PP_/CLK at 0.4378, mean 0.48
                      fail port_skew/func/TT/clk: 0.04975 ns ...
                      fail port_skew/func/FF/clk: 0.055865 ns ...
   FAIL  ir           fail drop/VDD: 3.6256 % (at most 2.25), 25.4 mV at u_subband2 (501.606, 246.597)
                      fail drop/VSS: 3.0286 % (at most 2.25), 21.2 mV at u_subband4 (298.998, 95.013)
   FAIL  levels       fail subband: build/signoff/subband/report.json says FAIL
   ERROR record       error run: runs/signoff.csv has no row for txdfe
   SIGNOFF FAIL txdfe (not signed off): 23 passed; failed: structure, crossings, ir, slack, clocks, levels, record

The bench, gate simulations, coverage, mutants, equivalence, the RTL check, DRC
(no violation; 295,025 markers in 15 rules that stock blocks break too), LVS,
routing, grid, power and the rest of timing passed.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - the flow's final report
   * - setup slack, func, SS, TT, FF (ps)
     - -11.9, 78.0, 121.6
     - 5.7 (SS), 165.6 (FF)
   * - hold slack, func, SS, TT, FF (ps)
     - 28.6, 18.0, 9.3
     - 28.8 (SS), 9.4 (FF)
   * - mean clock arrival of the top's registers, skew (ps)
     - 480.0, 84.6
     - 461 (SS, mid arrival), 40 (spread of the mid arrivals)
   * - clock pin slew (ps)
     - 38.1
     - 
   * - static drop
     - 3.63% (25.4 mV), against 2.25%
     - 
   * - power (mW)
     - 368.2, of which 361.2 in the six partitions (60.2 mW each, from their own run)
     - 
   * - cells of both levels, utilization
     - 302,762, 83.1%
     - 
   * - DRC violations, router violations
     - 0, 0
     - 0

What was done after the run
---------------------------

``structure`` and ``crossings`` are matters of the configuration. The slave does
not read ``ahb_htrans[0]`` (a transfer starts on ``htrans[1]``, so NONSEQ and SEQ
are served alike) nor ``ahb_hwdata[31:22]`` (the widest register field, a
subband's filter setting, has 22 bits); both now stand under ``[[allow]]`` with
those reasons. ``rst_n`` reaches each partition's ``rst_n`` pin, behind which
the partition's own ``reset_sync`` stands and its own run checks it; a
``[[crossing]]`` entry of scheme ``other`` now names the six pins.

``slack`` and ``clocks`` both come from the west end's registers, which the tap
balance put 13 ps before the mean arrival of the top's registers by the flow's
timer and 42 ps before it by the sign-off's. The second balance pass of
:doc:`txdfe-03-route` brings every top tap but the clock gate's to the top's
mean. On that layout ``signoff run ... --only structure,crossings,timing`` (a
copy of the configuration with the edits above, ``build/signoff/txdfe.fix``)
gave:

.. list-table::
   :header-rows: 1

   * - check
     - whole run
     - second pass
     - second pass, partitions at their late clock tree path
   * - structure
     - FAIL, 11 unread inputs
     - PASS
     - PASS
   * - crossings
     - FAIL, ``rst_n`` to the partitions
     - PASS
     - PASS
   * - slack, setup func SS (ps)
     - -11.9, 67 endpoints, -394 in all
     - -19.8, 23 endpoints, -242 in all
     - -20.6, 83 endpoints, -1,025 in all
   * - clocks, port registers from the mean, SS, TT, FF (ps)
     - 42.2, 49.8, 55.9
     - pass, 35.4, 44.8
     - 36.6, 44.9, 51.7

The third column balanced the partitions at their clock pin plus the late clock
tree path of their view (188 ps at SS) instead of the middle of early and late
(163 ps), and was worse on both, so the layout of the second column is kept.

The setup misses are all symbol inputs into ``u_steer``. The input budget counts
from a reference register in the hub, whose clock path shares only the root
with the west end's, so the 5% derates of both 480 ps branches count in full.
The hold repair at the fast corner pads these short input paths with up to eight
buffers, about 200 ps at the slow corner, and setup then misses:

.. code-block:: text

   0.4929 ^ u_reg_bank.filter[54]$_SDFFE_PP0P_/CLK (reference, late)
   0.7629 ^ input external delay
   ... hold8231, hold4386, hold8302 ...
   1.0621 v u_steer.hold[3][0]$_DFFE_PP_/D    slack -0.0198

The sign-off's mean arrival stands 35 ps to 45 ps above the top's registers at
the typical and fast corners on every layout tried, so the west end cannot be
balanced onto it by the flow's own timer alone. The static drop fails under the
partitions, where the top's M7 straps, a pair every 10.8 um, carry the six
partitions' 361 mW down to their M6 pins. ``levels`` follows the partition's run,
and ``record`` needs a run with ``--record``. Each stands in ``signoff/pending``.

Not run again: the whole sign-off on the layout with the second pass, and the
partition's sign-off, whose bench checks must be repeated on a settled bench.
