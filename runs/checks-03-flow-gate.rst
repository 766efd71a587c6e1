checks 03: the flow gate times the final netlists in sta
========================================================

CI's flow gate (``scripts/flow_gate``) failed a clean clone of commit 72a1288 on
the top's setup, although the sign-off of the same layout passed:

.. code-block:: text

   FAIL  txdfe.setup  WNS -0.6 ps, TNS -1.0 ps
   step failed: flow-ci

The gate read the final stage's report, which the router's own timer makes. On
the path from ``u_coef_synth.tick[1]`` to ``u_coef_synth.remaining[7]`` that
timer gave a data arrival of 1,108.5 ps and a slack of -0.6 ps, with the same
required time as the sign-off (1,107.9 ps), which gave an arrival of 1,101.7 ps
and +6.2 ps on the same parasitics. The difference lies in the router's delay
calculation, not in the layout or its wires.

The flow now times each level's final netlist and SPEF in sta, one session a
mode, at the slow and the fast corner (``make final-timing-<level>``,
``flow/common/level_timing.tcl``), and the gate reads those reports. On the
layouts of release 1.0:

.. code-block:: text

   subband  func slow setup wns 3.4 ps hold wns 23.7 ps; func fast setup wns 94.6 ps hold wns 8.9 ps
   subband  scan_shift slow setup wns 2676.8 ps; scan_shift fast hold wns 8.9 ps
   txdfe    func slow setup wns 6.2 ps hold wns 33.2 ps; func fast setup wns 193.0 ps hold wns 8.5 ps
   txdfe    scan_shift slow setup wns 2581.9 ps; scan_shift fast hold wns 9.5 ps
   flow_gate: passed

The top's figures equal the sign-off's setup (+6.2 ps) and are 1.8 ps under its
hold (+10.3 ps); the partition's are within 0.2 ps and 1.5 ps of its own run.
The gate was seen to fail on a copy of the partition's report with its slow
setup made negative, and on one with the fast corner's line removed:

.. code-block:: text

   FAIL  subband.setup  func slow WNS -3.4 ps, TNS 0.0 ps
   FAIL  subband: no func fast slack in build/subband/reports/10_final.sta_func.txt
   flow_gate: 2 failures

The layouts, their databases and the release's sign-off are unchanged.
