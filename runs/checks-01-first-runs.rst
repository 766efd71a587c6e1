checks 01: project checks on the placed levels, and on bad inputs
=================================================================

The project checks (the document "txdfe checks", section "Project checks") were run on the placed partition and
the placed top, and each was then run on an input damaged on purpose to see it
fail. Copies of ``build/subband`` and ``build/txdfe`` (``1_synth.v``,
``5_place.v``, ``5_place.def``, the partition's LEF) were taken first, because
other stages were running, and the checks were pointed at them with
``BUILD_DIR``, ``PARTITION_BUILD_DIR`` and ``PARTITION_LEF``.

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``check-xprop``
     - three runs pass; no unknown control output after either reset
     - 1.1 s
   * - ``check-scan-subband``
     - 4 chains of 1,934, not inverting; every single one arrived after 1,934
       shifts
     - 5.4 s
   * - ``check-scan-txdfe``
     - 24 partition chains of 1,934, top chains of 1,037 (inverting), 1,038,
       1,038 and 70; 49,599 scan flops
     - 9.3 s
   * - ``check-stages-txdfe``
     - 6 stages for all six partitions, in the synthesized and the placed
       netlists
     - 11.8 s
   * - ``check-channels-txdfe``
     - 7 channels, widest 9.720 um
     - 1.8 s

.. code-block:: text

   chain 24: length 1037, inverted 1, single one arrived after 1037 shifts
   chain 27: length 70, inverted 0, single one arrived after 70 shifts
   SCAN PASS: 28 chains, 5934 shifts
   u_subband5: 6 register stages to the output register (smp_first not read)
   pass: every partition 6 stages (limit 8)
   u_subband4   u_subband5   north-south width   9.612 um  length  135.000 um  cells 179

The top's ``smp_first`` pins are unconnected, as the RTL leaves them, and the
stage check reports them as not read. The channels hold 81 to 179 of the top's
cells each, clock taps and repair buffers among them, which the check allows.

The partition's utilization is measured by the floorplan check. On the same
placed partition it read 62.5% over the 62% limit, which ``signoff/pending``
lists, so it printed ``pending: utilization 62.5% over 62%
(subband:utilization)``. The routed figure will be higher by the clock tree and
the repair buffers.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - check
     - damage
     - outcome
   * - ``check-xprop``
     - the reset of ``ready_q`` removed from a copy of ``ahb_slave``
     - ``XPROP FAIL: ahb_hreadyout x, ahb_hresp 0`` from the release of
       ``hresetn`` on in all three runs (1,563 failures in ``both``), exit 2
   * - ``check-scan-subband``
     - ``SE`` of ``u_fir.u_bank.bank`` tied to 0 in a copy of the netlist
     - the trace still passes, and the simulation fails: ``chain 1 at shift
       1934 reads x, expected 0``, the single one never arrives, exit 2
   * - ``check-scan-subband``
     - expected length of chain 0 given as 10
     - ``chain 0 at shift 10 reads x``, which also shows that the simulation
       starts unknown
   * - ``check-scan-txdfe``
     - no netlist in ``BUILD_DIR``
     - ``SCAN FAIL: no netlist .../5_place.v``, exit 2
   * - ``check-stages-txdfe``
     - ``D`` of ``u_hub_smp2_1``'s valid flop joined to the input of
       ``u_hub_smp2_0`` in a copy of the synthesized top
     - ``u_subband2: 5-6 register stages`` and ``FAIL: stage counts differ:
       [5, 6]``, exit 2; the placed netlist beside it still passed
   * - ``check-channels-txdfe``
     - ``u_subband1`` moved 1 um east in a copy of the DEF
     - ``FAIL: channel u_subband0 to u_subband1 is 10.612 um wide, over 10.0
       um``, exit 2
   * - ``netlist_walk``
     - a netlist with a comma missing between two pins
     - ``FAIL: broken.v:3: expected ',', found '.'``, exit 2

The missing comma was first read without complaint. The reader now requires a
comma or a closing parenthesis after every pin and port.

The first trace stopped early on the partition's chain 0 with ``chain forks``,
because the logic reads every ``QN`` through an inverter. The trace now follows
buffers and inverters only as far as the chain element behind them, and fails
only if two such elements share a net.

Not checked
-----------

The routed databases do not exist yet, so the scan and stage checks have run on
placed netlists only, and the partition's utilization at its final database is
unmeasured. The four-state run never sees ``smp_valid`` high, since nothing is
played before the first strobe, so ``smp_i`` and ``smp_q`` were not checked under
it.
