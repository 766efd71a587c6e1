txdfe 04: flat timing and the clock across both levels
======================================================

The top and its six partitions were timed as one netlist in OpenSTA
(``scripts/flat_timing.tcl``, ``make flat-timing`` and ``make check-clock``). A
session links the top's final netlist with the partition's, reads the top's SPEF
and the partition's once for each instance (``read_spef -path``), and times one
mode at the slow and the fast corner, with the built trees of both levels
propagated and the port budgets counted from the mean arrival of all registers.
The partition's SRAM derate, which its own constraints set, is added. In
functional mode the session also times every segment of the bus plan and takes
the arrival of ``clk`` at every register and SRAM clock pin of both levels. The
make targets then hold each report to a line for each corner, fail on any
``FAIL:`` line, and hold the clock to 650 ps of insertion (the latest late
arrival) and 120 ps of skew (the spread of the arrivals midway between early and
late). The two modes run as two sessions side by side, 8 minutes in all, most of
it reading the SPEF of the six instances.

Results
-------

On the final layouts of :doc:`subband-09-outline` and :doc:`txdfe-03-route`, with
the top's taps brought to the mean of its own registers:

.. code-block:: text

   func slow setup wns -3.3 ps tns -9.8 ps hold wns 22.7 ps tns 0.0 ps
   FAIL: func slow setup slack -3.3 ps
   func fast setup wns 170.8 ps tns 0.0 ps hold wns 3.4 ps tns 0.0 ps
   scan_shift slow setup wns 2574.0 ps tns 0.0 ps hold wns 25.6 ps tns 0.0 ps
   scan_shift fast setup wns 2755.1 ps tns 0.0 ps hold wns 8.3 ps tns 0.0 ps
   slow insertion 519.0 ps skew 52.3 ps sinks 60879
     latest late 519.0 ps u_subband3/skid_data[6]$_DFFE_PP_/CLK
     earliest mid 428.2 ps u_coef_synth.u_sincos.p1b_base_s2[16]$_DFF_P_/CLK
   fast insertion 292.2 ps skew 29.4 ps sinks 60879
   check-clock: insertion within 650 ps, skew within 120 ps

.. list-table::
   :header-rows: 1

   * - figure
     - before the second balance pass, slow and fast
     - final, slow (SS)
     - final, fast (FF)
   * - setup WNS, func (ps)
     - 7.4 and 165.7
     - -3.3 (TNS -9.8)
     - 170.8
   * - hold WNS, func (ps)
     - 25.6 and 7.8
     - 22.7
     - 3.4
   * - setup and hold WNS, scan shift (ps)
     - 2,583.8 and 25.6, 2,757.8 and 8.2
     - 2,574.0 and 25.6
     - 2,755.1 and 8.3
   * - clock insertion, limit 650 ps (ps)
     - 520.1 and 292.9
     - 519.0
     - 292.2
   * - clock skew across both levels, limit 120 ps (ps)
     - 48.8 and 29.8
     - 52.3
     - 29.4
   * - partitions' registers, mid arrival (ps)
     - 434.3 to 481.6, 243.4 to 272.4
     - 434.2 to 480.5
     - 243.3 to 271.7
   * - top's registers, mid arrival (ps)
     - 443.0 to 483.1, 242.9 to 272.7
     - 428.2 to 453.0
     - 242.3 to 252.2

Both setup misses are port paths at the slow corner: ``sym_valid`` into
``u_steer`` (-3.3 ps) and ``rst_n`` into the reset synchronizer of ``u_subband2``
under its maximum delay (-2.3 ps). The flat session counts the port budgets from
the mean of both levels' registers, which the second pass left 20 ps after the
top's west end. The least hold slack is 3.4 ps at the fast corner, from
``u_coef_synth`` into ``u_hub_smp2_1``. Every bus segment meets, by 35.2 ps of
setup at the least (samples from partitions 2 and 5 to the hub) and 40.0 ps of
hold (symbol word to partitions 0 and 3); the table of :doc:`/busplan` holds
each. ``signoff/pending`` lists ``txdfe.flat_timing`` for the two misses, which
``make flat-timing`` then prints as pending; a missing or unreadable report
fails all the same.

No constraint of either level limits the slew of the clock paths
(``set_max_transition -clock_path``), so there is no clock pin slew check of its
own; the sign-off's ``clocks`` check holds the clock pin slew.

Three settings of OpenSTA 3 had to be found first:

* A SPEF read without a name takes its file's name, and both levels' files are
  ``10_final.spef``, so each partition's replaced the top's. The top's trunk
  then timed at 15 ps a stage, with pin loads alone. Every file is now read under
  one name and both scenes use it.
* ``with_output_to_variable`` catches nothing of ``report_arrival`` here, so
  the arrivals come from each pin's clock paths.
* ``define_scene`` replaces ``define_corners``, so that every command names its
  scene.

Bad inputs
----------

Each target was made to fail on purpose, with copies of the reports in a scratch
folder (``FLAT_DIR``, ``STAMPS``):

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the good reports
     - both pass, exit 0
   * - ``CLOCK_SKEW_MAX=20``
     - ``FAIL: slow skew 48.8 ps over 20 ps`` and the fast corner, exit 2
   * - the fast corner's line taken out of ``func.timing.txt``
     - ``FAIL: no fast line in .../func.timing.txt``, exit 2
   * - no routed database (``BUILD_DIR`` empty)
     - ``FAIL: flat timing needs .../10_final.v``, exit 2
   * - a script error (``get_full_name`` on a list, in the first version)
     - the session stops, its report is removed, exit 2

CI
--

``flow-ci`` now takes both levels through the final stage, and ``scripts/flow_gate``
reads the final stage's timing and gate reports. The equivalence proofs read the
routed netlist (``EQUIV_STAGE=10_final``). ``flat-timing`` and ``check-clock``
stand in the test command after the proofs. From synthesis, the partition takes
about 3 minutes to its views and the top about 4 minutes to its final stage, so
with the checks, the proofs and the 8 minutes of flat timing the flow's part of
the test stays near 25 minutes. That sum is an estimate: the whole test command
was not run here.
