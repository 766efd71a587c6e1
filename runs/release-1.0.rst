release 1.0: make signoff and make handoff from a clean clone
=============================================================

A clean clone of commit 02242af, in a folder of its own with an empty build
folder, ran

.. code-block:: text

   make signoff SIGNOFF_RECORD=1
   make handoff
   make check-handoff-negative

in 67 minutes 38 seconds (17:57 to 19:05 on the 15-core machine, the layout
stages at 8 threads and the sign-off runs at ``-j 8``). It rebuilt both levels
from synthesis to GDS; the final DEF of each level is byte for byte that of the
working tree on which :doc:`txdfe-06-clock-power` and :doc:`subband-10-signoff`
were run. ``SIGNOFF_RECORD=1`` wrote both levels' rows of ``runs/signoff.csv``,
which were copied back; a later ``make signoff`` is compared with them.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS subband: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txdfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   func slow setup wns 6.2 ps tns 0.0 ps hold wns 30.3 ps tns 0.0 ps
   func fast setup wns 199.2 ps tns 0.0 ps hold wns 7.1 ps tns 0.0 ps
   scan_shift slow setup wns 2583.4 ps tns 0.0 ps hold wns 30.3 ps tns 0.0 ps
   scan_shift fast setup wns 2755.8 ps tns 0.0 ps hold wns 7.1 ps tns 0.0 ps
   slow insertion 539.0 ps skew 57.9 ps sinks 60879
   fast insertion 332.9 ps skew 40.0 ps sinks 60879
   check-clock: insertion within 650 ps, skew within 120 ps
   project checks: 5 passed, 0 failed
   signoff/pending is empty
   sign-off: 11 passed, 0 failed

``lock`` is not applicable in a clone outside the project's own folder, which
has no copy of the locked files beside it to compare with; the working tree's
runs passed it. ``record`` is not applicable in a run that writes the figures.
The project's checks read the routed netlists and DEF: the four-state reset run
(three orders of the resets), scan shift through all 28 chains, six register
stages for every partition, the channels (9.828 um at most), and the floorplan
checks with each level's outline. The SLVT check read the placed netlists
(8.6% and 8.9%); the routed shares, from the final stage's report, are 9.2% in
the partition and 24.2% in the top, against 25%.

.. list-table::
   :header-rows: 1

   * - figure
     - subband
     - txdfe
   * - setup slack, func, SS / TT / FF (ps)
     - +3.6 / +61.0 / +89.1
     - +6.2 / +132.6 / +186.2
   * - hold slack, func, SS / TT / FF (ps)
     - +23.8 / +17.9 / +10.4
     - +33.2 / +18.8 / +10.3
   * - scan shift setup at SS (ps)
     - +2,675.9
     - +2,593.8
   * - mean clock arrival at SS, skew, port registers from the mean (ps)
     - 171.5, 28.9, 17.5
     - 474.1, 30.3, 14.7
   * - static drop, VDD / VSS (limits 0.75% and 2.25%)
     - 0.35% / 0.41%
     - 1.08% / 0.95%
   * - power at TT on the workload (mW)
     - 60.0, of which 32.8 SRAM
     - 367.5, of which 360 in the partitions
   * - cells after synthesis, logic cells of both levels
     - 48,098
     - 14,595; 302,637
   * - utilization
     - 60.8%
     - 83.1% with the partitions
   * - DRC violations, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - coverage, lines and branches
     - 99.8%, 99.8%
     - 99.7%, 98.9%
   * - mutants, all and control
     - 93.3%, 90%
     - 93.3%, 95%
   * - bench, RTL simulation time of the runs (s)
     - 22.9
     - 21.7

Mutants that survived the partition's draw: the clear of ``write_pending`` in
``fir_schedule`` and bit 0 of ``rb_low_s8`` in ``sincos`` (both argued equivalent
in :doc:`../doc/verification`), and in control logic the ``cosine`` load of
``ifft_butterfly`` (equivalent) and the due-queue pointer of ``sb_timing``, which
shows only on the partition's ``smp_first``, an output that the top leaves open.

Hand-off
--------

.. code-block:: text

   check_handoff: subband all passed
   check_handoff: txdfe all passed
   pass: txdfe timing: func setup SS 6.2 ps against 6.2 ps (+0.0) ...; hold FF 8.5 ps against 10.3 ps (-1.8) ...; margin 25 ps
   check_handoff: 5 of 5 damaged views caught      (subband)
   check_handoff: 7 of 7 damaged views caught      (txdfe)

Every view of both levels passed its check: the LEF's pins against the
netlist's ports (141 and 237) and the GDS's pin shapes (143 and 239 with the
supplies), the Liberty models at three corners, the SPEF (58,424 and 22,929
loaded nets, all annotated) and the SDC of both modes. The top timed from its
views alone gave the sign-off's worst setup slack exactly and its worst hold
slack 1.8 ps lower, within the stated 25 ps.

Not run in this clone: ``make port-budgets``, whose table in
:doc:`../doc/busplan` was made on the same layouts in the working tree, and
``make test``, which CI runs.

Worst paths of the sign-off
---------------------------

These are the worst setup path at SS and the worst hold path at FF of each
level's functional mode, from the sign-off's own timing reports of this run
(``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``), cut to their
ends and totals. Times are in ns.

Partition, setup at SS, +3.6 ps:

.. code-block:: text

   Startpoint: cw_data[5] (input port clocked by clk)
   Endpoint: cw_data_q[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                     0.1864 ^ u_fir.u_mac.slice_i[0][1][19]$_DFF_P_/CLK (the mean arrival's register)
           0.4500    0.6364 v input external delay
           0.0405    0.6782 v hold5387/Y (BUFx4_ASAP7_75t_R)
           0.0406    0.7188 v hold5388/Y (BUFx4_ASAP7_75t_R)
           0.0405    0.7593 v input2956/Y (BUFx4_ASAP7_75t_R)
           0.0297    0.7890 v hold6522/Y (BUFx2_ASAP7_75t_R)
                     0.8287 ^ cw_data_q[5]$_DFF_P_/CLK
                     0.7926   data required time
                     0.0036   slack (MET)

The configuration bus input from the top. Its budget (450 ps after the mean
clock arrival) leaves 156 ps to the register, and the input buffer and the
three hold buffers that the fast corner needs on the same pin take 153 ps of
it, so the path is held by the port budget and the hold pads, not by logic.

Partition, hold at FF, +10.4 ps:

.. code-block:: text

   Startpoint: u_fir.u_mac.negate_q[3][3]$_DFF_P_
   Endpoint: u_fir.u_schedule.control[1][15]$_DFF_P_
                     0.0935 ^ u_fir.u_mac.negate_q[3][3]$_DFF_P_/CLK (clkbuf_leaf_108_clk)
           0.0302    0.1238 v u_fir.u_mac.negate_q[3][3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                     0.1239 v u_fir.u_schedule.control[1][15]$_DFF_P_/SI
                     0.1111 ^ u_fir.u_schedule.control[1][15]$_DFF_P_/CLK (clkbuf_leaf_109_clk)
          -0.0138             clock reconvergence pessimism
                     0.1135   data required time
                     0.0104   slack (MET)

A scan connection between neighbours on a chain, from QN straight to SI, which
the functional mode still times for hold. The capture leaf arrives 17.6 ps
after the launch leaf, against 30 ps of clock to output, so the path is held by
the skew between two leaves and the flop's own delay.

Top, setup at SS, +6.2 ps:

.. code-block:: text

   Startpoint: u_coef_synth.tick[1]$_SDFFE_PP0P_
   Endpoint: u_coef_synth.remaining[7]$_DFFE_PP_
                     0.4962 ^ u_coef_synth.tick[1]$_SDFFE_PP0P_/CLK (free east tree)
           0.1128    0.6091 ^ .../QN (SDFHx1_ASAP7_75t_R)
           0.0660    0.6751 ^ _19632_/Y (AND4x2_ASAP7_75t_SL)
           ...       (NAND2, OR2, AND2 and four load buffers)
           0.1093    1.0886 v _26602_/Y (OA332x1_ASAP7_75t_R)
                     1.1017   data arrival time
                     1.1245 ^ u_coef_synth.remaining[7]$_DFFE_PP_/CLK (behind u_datapath_gate)
          -0.0200             clock uncertainty
           0.0338             clock reconvergence pessimism
                     1.1079   data required time
                     0.0062   slack (MET)

The coefficient synthesizer's step counter: a decode of ``tick`` fans out
through four load buffers to every bit of ``remaining``. The capture register
sits behind the synthesizer's clock gate and is clocked 128 ps after the
launch, which the path already uses, so it is held by the decode's depth and
fanout.

Top, hold at FF, +10.3 ps:

.. code-block:: text

   Startpoint: u_coef_synth.window_q[10]$_DFFE_PP_
   Endpoint: u_coef_synth.wr_data[15]$_DFFE_PP_
                     0.2981 ^ u_coef_synth.window_q[10]$_DFFE_PP_/CLK (behind u_datapath_gate)
           0.0355    0.3335 v .../QN (SDFHx1_ASAP7_75t_L)
                     0.3336 v u_coef_synth.wr_data[15]$_DFFE_PP_/SI
                     0.3299 ^ u_coef_synth.wr_data[15]$_DFFE_PP_/CLK (free east tree)
           0.0080             clock uncertainty
          -0.0215             clock reconvergence pessimism
                     0.3233   data required time
                     0.0103   slack (MET)

Again a scan connection timed in the functional mode, here from the gated
branch to the free one, whose leaf arrives 32 ps later. The path is held by
the balance between the gated and the free branches of the hub's tree.
