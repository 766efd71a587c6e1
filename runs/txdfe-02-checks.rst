txdfe 02: floorplan check and flow gate on bad inputs
=====================================================

``scripts/check_floorplan.tcl`` took every macro of the top for an SRAM, so the six
partitions, whose pins are on their south edge, failed the rule that a macro's
pins stand on a short edge. Partitions are now held to R0 instead, as one layout
serves all six. The check also reads the top's placement regions against
``REGION_UTILIZATION_MAX``, follows each partition chain from its ``scan_in`` port
to the partition and from the partition to its ``scan_out`` port, and holds only
the chains of one clock to lengths one apart, since chain 27 holds the 70
``hclk`` registers alone. A miss that ``signoff/pending`` lists under
``LEVEL:CHECK`` (for example ``subband:utilization``) is printed as pending and
does not fail.

On the good placement the top passes (:doc:`txdfe-01-placement`). A copy of its
DEF was then damaged three ways: ``u_subband4`` turned to FN, the net from
``scan_out[13]``'s port buffer cut off, and the REGIONS section removed. The check
was run on it with
``make -f flow/common/level.mk LEVEL=txdfe BUILD_DIR=<scratch> CHECK_DEF=<bad DEF> check-floorplan``:

.. code-block:: text

   pass: utilization 82.2% (limit 85%)
   FAIL: region west has no area (limit 70%)
   FAIL: region hub_south has no area (limit 70%)
   ...
   FAIL: u_subband4 stands in MY, not R0
   pass: 5 partitions in R0
   FAIL: u_subband3/scan_out[1] does not reach scan_out[13]
   check_floorplan: 7 failures

It exited 1. With a pending list holding ``subband:utilization``, the partition's
placement (62.3% at the time) gave ``pending: utilization 62.3% over 62%
(subband:utilization)`` and ``check_floorplan: all passed``.

Flow gate
---------

``scripts/flow_gate`` reads, for each level, the slack of the last placement
(``reports/5_place.timing.txt``) and the flow's own gate report
(``reports/5_place.gate.txt``), which the placement writes last: names in either
mode's constraints that match nothing, unconstrained endpoints in functional mode,
macros outside the die, off the manufacturing grid or overlapping, and supply pins
on no supply net. It fails on each miss that ``signoff/pending`` does not list
under ``LEVEL:placed_setup``, ``placed_hold``, ``unmatched_sdc``, ``unconstrained``,
``illegal_macros`` or ``supply_pins``. A report that is missing, older than the
scan database that the placement started from, or unreadable fails outright.

The top was placed again from a copy of its functional constraints with
``sym_valid`` misspelt, into a scratch build folder, and the gate run there:

.. code-block:: text

   FAIL  txdfe:unmatched_sdc  1 unmatched_names, such as <scratch>/txdfe_func.sdc: get_ports sym_vaild
   flow_gate: 1 failures

Reports edited by hand then gave the other misses, and the pending list its
effect:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - setup WNS -12.0 ps, one macro overlap, two open supply pins
     - ``placed_setup``, ``illegal_macros`` and ``supply_pins`` fail, exit 1
   * - the same, with ``txdfe:placed_setup`` pending
     - ``placed_setup`` printed as pending, the other two fail, exit 1
   * - gate report removed
     - fails as missing, exit 1
   * - hold WNS given as ``INF``
     - fails as unreadable, exit 1

The gate's count of unconstrained endpoints leaves out the partitions' ``rst_n``
pins. The partition's timing model gives ``rst_n`` a setup check, so the timer
lists the pin as unconstrained when it is fed from an unclocked port, although
the top's maximum delay on ``rst_n`` times it (13.5 ps in hand at ``u_subband2``).
The sign-off command's ``constrained`` check passes on the same placement.

Not checked here: a macro overlap or an open supply pin made by the flow itself.

The project's pending keys were later written ``LEVEL.CHECK`` (for example
``subband.utilization``), because the sign-off command reads every key that holds
a colon as one of its own checks and stopped on ``txdfe:placed_setup``.
