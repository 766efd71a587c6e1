subband 08: first whole sign-off run of the partition
=====================================================

The sign-off command ran every check of ``signoff/subband.toml`` on the routed
partition of :doc:`subband-07-route` (the final DEF and the GDS merged from it),
with ``-j 8``. It took 34 minutes and ended in ``SIGNOFF FAIL``, with 26 checks
passed and two failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 42 s
           fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": sym_tag[0], sym_tag[1], sym_tag[2]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for subband: run once with --record, and commit it
   SIGNOFF FAIL subband (not signed off): 26 passed; failed: structure, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``structure`` fails on the three bits of the subband index that the partition
takes into its skid station and never reads (:doc:`subband-07-route`, section
What failed). Either the RTL drops them at the port, or the configuration lists
them under ``[[allow]]`` with that reason. ``record`` fails because no run has
yet written the partition's figures to ``runs/signoff.csv``. That is done with
``--record`` once the layout is the one to be committed.

The other checks passed. Their figures:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - the flow's final report
   * - setup slack, func, SS, TT, FF (ps)
     - 10.0, 63.2, 90.4
     - 9.0 (SS), 90.2 (FF)
   * - hold slack, func, SS, TT, FF (ps)
     - 17.3, 16.9, 11.8
     - 11.9 (SS), 8.9 (FF)
   * - setup slack, scan shift, SS (ps)
     - 2,702
     - 
   * - mean clock arrival, SS, TT, FF (ps)
     - 174.4, 128.8, 104.1
     - 177.2 (SS), 105.2 (FF)
   * - clock skew (ps)
     - 37.5
     - 38.1 (SS)
   * - port registers from the mean, SS (ps)
     - 28.9, against 33.9
     - 29.5
   * - clock pin slew, TT (ps)
     - 35.4, against 60
     - 52.9 at SS
   * - static drop, VDD and VSS
     - 0.34% and 0.34%, against 0.75%
     - 
   * - power on the workload (mW)
     - 60.7, of which 32.9 SRAM (estimate) and 7.0 clock
     - 
   * - router violations, DRC violations, LVS
     - 0, 0 (30,907 markers in 13 rules that stock blocks break too), pass
     - 0 router violations
   * - cell area (um2), utilization
     - 8,224.1, 67.2%
     - 8,223.8, 67.2%
   * - synthesized cells
     - 48,098, against 144,000
     - 

The port registers with later clocks (:doc:`subband-06-clock-tree`) are the
farthest from the mean, ``skid_data[14]`` at 203.3 ps against 174.4 ps, with 5 ps
left under the sign-off's bound. The bench, gate simulations, coverage (99.8% of
lines, 99.8% of branches), mutants (90% and 90%), equivalence and the RTL check
passed. The RTL check is not a full proof: 953 of 29,903 compare points, in the
FIR's new column stage, rest on 20,000 random cycles. Four mutants survived, for
the bench to catch: the reset of ``write_pending`` (``fir_schedule.sv`` line 206),
``stray`` in ``sb_input.sv`` line 40, bit 0 of ``rb_low_s8`` in ``sincos.sv`` line
199 and the phase test of the butterfly's cosine (``ifft_butterfly.sv`` line 100).

Not judged by this run: utilization, which the project's floorplan check holds
to 62% and which is 67.2% (pending), and the skew across both levels, which
needs the top's tree. Every SRAM figure rests on the SRAMs' typical views and
is an estimate.
