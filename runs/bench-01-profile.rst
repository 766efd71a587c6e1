Testbench run time on the gated RTL
===================================

The sign-off command runs the testbench in the simulator six times, four at a
time, and asks for all six within 40 s. On release 2.0's RTL they took 64 to
78 s (``signoff run signoff/txdfe.toml --only lock,design,bench -j 4``, four
runs on a shared machine), against 33.5 s for release 1.1's RTL with the same
bench and cases. The bench was built again as the command builds it (same
sources, options and ``-O1``) and profiled on the ``clip`` run (141,203 ``clk``
cycles): call counts with the simulator's ``--prof-cfuncs`` and gprof, and
instruction counts with callgrind, which do not depend on the machine's load.

Cause
-----

The gates add no scheduling pass. Both releases take the same passes in the
``clip`` run:

.. code-block:: text

   424,097    evaluations (one per clk or hclk edge or bench event)
   1,602,385  trigger computations of the active region (3.78 per evaluation)
   754,189    active region executions
   424,099    NBA region executions

What grew is the work of each pass. Release 2.0 has 638 gates, and their
outputs clock about 620 distinct ``posedge`` triggers (1.1: 121). Every trigger
computation evaluates all of them, and every region guards each block by its
triggers. Instructions of the ``clip`` run by part of the generated model:

.. list-table::
   :header-rows: 1

   * - part
     - 1.1
     - 2.0, kit model
     - 2.0, own model
   * - trigger computation
     - 2.13 G
     - 8.79 G
     - 8.71 G
   * - dispatch of the active and NBA regions
     - 0.88 G
     - 4.29 G
     - 4.29 G
   * - logic in the active region
     - 7.29 G
     - 5.39 G
     - 3.11 G
   * - logic in the NBA region
     - 5.81 G
     - 5.17 G
     - 2.94 G
   * - bench, coroutines and runtime
     - 1.48 G
     - 1.81 G
     - 1.81 G
   * - total
     - 17.59 G
     - 25.45 G
     - 20.87 G

Until now the bench did not simulate the project's model of the clock gate. The
command writes its own from the kit's Liberty statetable, a four-branch ``always_latch``,
which the simulator turns into a table lookup for each of the 638 gates, each
in a block of its own that the clock's triggers call. The project's model
(``sim/cells``, ``if (!CLK)`` around the latch) lets the simulator put every
latch of a partition under one test of the clock. Built side by side and run
four at a time, the ``clip`` run took 4.4 s with the kit model and 3.1 s with
the project's, 3.6 s with ``always_latch`` and the same test, and 3.3 s with
latch and AND in one block. A gate without the latch fails the run (``BENCH
FAIL: smp_q 58 is not a sum of six equal partitions``), since an enable that
changes after the edge then opens the gate at once, so it is no candidate.

Trial of the project's model, not kept
--------------------------------------

With ``sim/cells/ICGx1_ASAP7_75t_R.v`` named under ``[sim] models`` in both
sign-off configurations, the command simulated the cell by the project's model.
The command's help scopes that key to delay lines, oscillators and the project's
own cells, and the clock gate is a kit cell, so the configurations were returned
to the command's own model and the figures below stand as a measurement only.
``make check-icg-model`` stays. It holds the project's model, which the FIR unit
bench, the four-state run and the scan shift runs take, to the kit's statetable
over every sequence of three input steps (2,048 steps) and fails on each damaged
copy:

.. code-block:: text

   ICGx1_ASAP7_75t_R: 2048 steps of (CLK, ENA, SE), GCLK = CLK & IQ
   passed as it must: ICG MODEL PASS: 2048 steps
   failed as it must: open_high: ICG MODEL FAIL: 456 of 2048 steps differ from the cell
   failed as it must: no_test_enable: ICG MODEL FAIL: 80 of 2048 steps differ from the cell
   failed as it must: no_latch: ICG MODEL FAIL: 456 of 2048 steps differ from the cell
   failed as it must: bad_table: ICG VECTORS FAIL: ICGx1_ASAP7_75t_R: statetable next state 'X' is not L, H or N

The command's own model passes the same steps. Seconds of each run, lowest and
highest of four sign-off runs each, taken in turn with a load of 0 to 6 from
other jobs:

.. list-table::
   :header-rows: 1

   * - run
     - kit model
     - own model
   * - ``workload``
     - 6.5 to 8.1
     - 5.1 to 5.8
   * - ``align``
     - 36.3 to 40.6
     - 25.6 to 31.5
   * - ``regs``
     - 6.5 to 9.0
     - 4.4 to 6.4
   * - ``clip``
     - 4.6 to 6.6
     - 3.1 to 5.1
   * - ``partial``
     - 6.2 to 8.3
     - 4.2 to 4.8
   * - ``rewrite``
     - 3.9 to 6.2
     - 2.8 to 3.4
   * - all six
     - 63.9 to 77.8
     - 45.1 to 55.7

The partition's configuration runs the same bench: 67.7 s before and 47.1 s
after, one run each. With the project's model, the top's gate-level runs on
release 2.0's netlists, its coverage and its mutants pass as before:

.. code-block:: text

   PASS  gatesim      12 of 12 items passed, 272 s
           note: simulated by the project's own models: ICGx1_ASAP7_75t_R
   coverage lines pass 99.705 % (at least 90), 1689 of 1694 covered
   mutants all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   mutants control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The one survivor is release 2.0's (``fir_coef.sv:59``, ``'!we' stuck at 1``).

Open
----

The bench misses its 40 s, at 64 to 78 s with the command's model of the gate,
and stays listed as a miss. The cause is measured: the trigger computation and
dispatch of about 620 gated clocks, and the command's table-lookup latch. The
only fix measured, the project's gate model, rests on a configuration key
outside its stated use and was not kept. Fewer gates would weaken the gating,
and other simulator options would be needed otherwise. The design file carries defines,
not simulator options, and the gating stays as designed. The final netlist's
gate-level runs still simulate the command's own latch, because the command
flattens that netlist into its cells' functions. The partition's gate-level and
mutant runs were not tried with the project's model.
