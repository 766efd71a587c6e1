subband 10: whole sign-off run of the partition on the settled bench
====================================================================

``signoff run signoff/subband.toml -j 8 --record`` ran on the partition of commit
0e9df24 (raw reset bound of 150 ps, parasitics from the sign-off's extractor,
supply pins of the abstract in 10.8 um pieces), with the bench of that commit,
which did not change during the run. It took 25 minutes and wrote the
partition's row of ``runs/signoff.csv``. Every check passed on the design; three
failed only because ``signoff/pending`` still listed them from
:doc:`subband-09-outline`:

.. code-block:: text

   FAIL  gatesim      6 of 7 items passed, 1212 s
           fail pending/*: nothing fails under the pending row subband:gatesim: remove the row
   FAIL  mutants      2 of 3 items passed, 1406 s
           fail pending/*: nothing fails under the pending row subband:mutants: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row subband:record: remove the row
   SIGNOFF FAIL subband (not signed off): 26 passed; failed: mutants, gatesim, record;
           not applicable: frozen, antenna, rebuilt, levels, faults

The three rows were removed, and the next whole run from a clean checkout is the
partition's sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF (ps)
     - +3.6 / +61.0 / +89.1
   * - hold slack, func, SS / TT / FF (ps)
     - +23.8 / +17.9 / +10.4
   * - scan shift setup at SS, hold at FF (ps)
     - +2,675.9, +10.4
   * - clock latency (mean, SS), skew, clock pin slew, port registers from the mean
     - 171.5 ps, 28.9 ps, 34.2 ps, 17.5 ps
   * - power at TT on the workload, of which SRAM and clock (mW)
     - 60.0, 32.8 and 6.4
   * - static drop (limit 0.75%)
     - 0.41%, 2.8 mV
   * - cells after synthesis, placed, utilization
     - 48,098, 53,962, 60.8%
   * - DRC violations, router violations, LVS
     - 0 (33,892 markers in 10 rules that stock blocks break too), 0, clean
   * - coverage, lines and branches
     - 99.8%, 99.8%
   * - mutants caught, all and control
     - 90.0% (27 of 30), 90.0%
   * - RTL against the final netlist
     - pass; 951 of 29,903 compare points rest on 20,000 random cycles

Mutants that survived the draw of this run: ``fir_schedule.sv`` line 206, the
``rst || !run`` condition of ``write_pending`` stuck at 0; ``sb_input.sv`` line
40, ``!sym_tag[3]`` of the stray flag stuck at 0; ``sincos.sv`` line 199, bit 0 of
``rb_low_s8`` stuck at 0 in ``rb_sum``. Their analysis stands in
:doc:`../doc/verification`.
