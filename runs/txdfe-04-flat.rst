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
late). The two modes run as two sessions side by side, 9 minutes in all, most of
it reading the SPEF of the six instances.

Results
-------

On the layouts of :doc:`subband-09-outline` and :doc:`txdfe-03-route`:

.. code-block:: text

   func slow setup wns 7.4 ps tns 0.0 ps hold wns 25.6 ps tns 0.0 ps
   func fast setup wns 165.7 ps tns 0.0 ps hold wns 7.8 ps tns 0.0 ps
   scan_shift slow setup wns 2583.8 ps tns 0.0 ps hold wns 25.6 ps tns 0.0 ps
   scan_shift fast setup wns 2757.8 ps tns 0.0 ps hold wns 8.2 ps tns 0.0 ps
   slow insertion 520.1 ps skew 48.8 ps sinks 60879
     latest late 520.1 ps u_subband3/skid_data[6]$_DFFE_PP_/CLK
     earliest mid 434.3 ps u_subband0/u_nco.out_q[16]$_DFFE_PP_/CLK
     latest mid 483.1 ps u_coef_synth.token[0]$_SDFF_PP0_/CLK
   fast insertion 292.9 ps skew 29.8 ps sinks 60879

.. list-table::
   :header-rows: 1

   * - figure
     - slow (SS)
     - fast (FF)
   * - setup WNS, func (ps)
     - 7.4
     - 165.7
   * - hold WNS, func (ps)
     - 25.6
     - 7.8
   * - setup and hold WNS, scan shift (ps)
     - 2,583.8 and 25.6
     - 2,757.8 and 8.2
   * - clock insertion, limit 650 ps (ps)
     - 520.1
     - 292.9
   * - clock skew across both levels, limit 120 ps (ps)
     - 48.8
     - 29.8
   * - partitions' registers, mid arrival (ps)
     - 434.3 to 481.6
     - 243.4 to 272.4
   * - top's registers, mid arrival (ps)
     - 443.0 to 483.1
     - 242.9 to 272.7

The worst setup path at the slow corner is ``rst_n`` into the reset synchronizer
of ``u_subband2`` under its maximum delay (40.3 ps in hand) among the port paths,
and 7.4 ps inside the partitions. The least hold slack is 7.8 ps at the fast
corner, inside ``u_subband1``, against 6.7 ps for the partition alone. Every bus
segment meets, by 52.9 ps of setup at the least (coefficient writes from the hub
to partitions 2 and 5) and 41.0 ps of hold (symbol word to partitions 0 and 3);
the table of :doc:`/busplan` holds each.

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
with the checks, the proofs and the 9 minutes of flat timing the flow's part of
the test stays near 25 minutes. That sum is an estimate: the whole test command
was not run here.
