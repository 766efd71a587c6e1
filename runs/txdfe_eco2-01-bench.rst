txdfe_eco2-01: the release 2.2 patch on RTL
===========================================

Release 2.2 resets ``SUM_SHIFT`` to 3 and steps ``ID`` to 0x7D5E0602. These runs
judge ``eco/release-2.2.patch`` on the copy that ``make eco2-src`` makes, with
its model, its new case and its bench. The ECO's own sign-off configuration was
not yet in the tree, so ``bench-test-eco2`` named a scratch configuration with
the top's limits, modes and macros and ``designs/txdfe_eco2.json``.

Model and case
--------------

``make model-test-eco2`` passed the patched model's 53 self-tests and the
generator's check of the copy's six cases. The check failed (exit 1) on the copy
once a line of ``reset_shift/expect.hex`` was removed, and once the case folder
was deleted. The unpatched tree still passes ``make model-test`` (49 tests, five
cases).

::

   reset_shift: 4608 symbol words, 3000 samples, n_last 2999, 108310 cycles, 0 saturated,
   slack 53370 cycles, largest part 43689, largest shifted sum 32766

The largest shifted sum lies in Q at sample 256, where the six parts are in
phase at the start of their level. In the model the same parts clip at a shift
of 0, 1 and 2 in 1,742, 749 and 523 of the 3,000 samples, and at 3 in none.

Bench
-----

``make bench-test-eco2`` passed every run. The sign-off command ran them four at
a time on the shared machine (load average 4 to 6).

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - seconds
     - result
   * - ``workload``
     - 151,976
     - 7.0
     - pass, ``FIGURE output_msps 491.520000``
   * - ``align``
     - 911,894
     - 38.6
     - pass
   * - ``regs``
     - 175,625
     - 7.9
     - pass
   * - ``clip``
     - 141,203
     - 4.3
     - pass
   * - ``workload``, ``partial``
     - 177,996
     - 6.3
     - pass
   * - ``workload``, ``rewrite``
     - 119,584
     - 5.4
     - pass
   * - ``workload``, ``reset_shift``
     - 115,473
     - 3.8
     - pass, 3,000 samples compared, 0 mismatches
   * - all seven
     -
     - 73.4
     -

The bench stays over its budget of 40 s, which release 2.0 already missed.

.. list-table::
   :header-rows: 1

   * - bench
     - runs
     - seconds
   * - release 2.0 (RTL, idle machine)
     - 6
     - 67
   * - release 2.2 patched copy (RTL, load 4 to 6)
     - 7
     - 73.4

The new run adds 3.8 s. The same seven runs took 66.3 s in an earlier run at a
load of 6 to 9 (before the RTL part of the patch was final, with the same
change written by hand), so the times move by about a tenth with the machine's
load.

Wrong RTL
---------

The patched bench was run on three wrong copies of the RTL. Each failed, and
the runs that the change does not touch passed.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``align``
     - ``regs``
     - ``reset_shift``
   * - unpatched (``SUM_SHIFT`` 1, ``ID`` 0x7D5E0601)
     - fail, 40 failures (``ID`` after each reset, ``SUM_SHIFT`` read 1)
     - fail, 5 failures (``ID``, ``SUM_SHIFT`` read 1)
     - fail from sample 0 (``i 32767 q 32767``, expected ``i 11998 q 11998``)
   * - ``SUM_SHIFT`` resets to 2
     - fail, 2 failures (``SUM_SHIFT`` read 2 after ``rst_n`` alone and after
       both resets)
     - fail, 1 failure (``SUM_SHIFT`` read 2)
     - fail from sample 0 (``i 23997 q 23997``)
   * - revision left at 0x01
     - fail, 40 failures (``ID``)
     - fail, 4 failures (``ID``)
     - pass

On the unpatched RTL the ``reset_shift`` run sits at the rail and stops at 40
mismatches, before its end check of ``ERROR[19]``. The four-state reset run with
the patched bench passed its three orders on the patched RTL and failed all
three on the unpatched RTL (``XPROP FAIL: ID reads 7d5e0601``).

Not run
-------

Coverage, mutants and the gate-level runs of the patched bench were not run.
