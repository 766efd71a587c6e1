release-1.1: the ECO signed off beside release 1.0
===================================================

One run of ``make signoff SIGNOFF_RECORD=1`` in a clean clone of ``85b2acd``,
with the locked limits beside it, built both levels of release 1.0 from
synthesis to GDS, then the ECO of release 1.1 on the released top, and signed
off all three. It took 102 minutes and ended ``sign-off: 19 passed, 0 failed``.
``make handoff`` and ``make check-handoff-negative`` followed in the same clone.

Release 1.0 rebuilt
-------------------

The final DEF of each level is byte for byte the released one:

.. code-block:: text

   0ff967b381ce0cfc78f6d1d1045e54c4223d30fdfdb170dc047cd95e1bb862c9  build/subband/10_final.def
   88f6e9ddf93ad69c043f4e5e26a68467f3d3ff8f44874a9d0f4696940db2e097  build/txdfe/10_final.def

.. code-block:: text

   SIGNOFF PASS subband: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txdfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS txdfe_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock is now compared (``lock 2 of 2``), so each level counts one check more
than in :doc:`release-1.0`; every figure of the two 1.0 levels is unchanged.

The ECO
-------

.. code-block:: text

   registers changed 1 added 2 removed 0 outputs changed 0 cells copied 25 nets reused 44
   tap buffer eco1_tap0 on net3595 (slack 33.8 ps in the release) for 1 new loads
   ... (8 tap buffers, on nets of 33.8 to 97.8 ps)
   scan: u_reg_bank.error_q\[19\]$_SDFF_PP0_ on chain 25 after u_reg_bank.error_q\[18\]$_SDFF_PP0_
   scan: u_sum6.sum_clipped$_SDFF_PP0_ on chain 24 after u_sum6.smp_valid$_SDFF_PP0_
   fill cells removed under new cells: 51
   placement: 35 new cells in hub_south
   signal nets crossing new cells, routed again: 60
   nets to route: 147
   round 1: 8 new cells one threshold flavour faster (path to u_sum6.sum_clipped, -1.2 ps at the router's timer)

The sign-off's frozen check and goals:

.. code-block:: text

   cells_added=35 cells_removed=5 cells_resized=0 cells_moved=0 nets_rerouted=133
   ports, pins, pin_order, outline: 0 changes
   placement: the five cells of the old read path of rdata[19] removed (listed)
   clock_tree: u_sum6.sum_clipped and u_reg_bank.error_q[19] added (listed)

The ECO's final DEF (sha256 ``64473705a6e9...``) came out byte for byte the
same in this run, in the working tree and in CI's run from a clean clone of
``35c4de6``.

The 35 added cells are the 25 copied gates, the two scan flops and the 8 tap
buffers. Of the 147 nets that the scratch session routed, 133 were nets of the
release, and the rest are new.

The ECO's own checks (``make eco1-check``), and each check on a damaged copy
(``make eco1-check-negative``, from the working tree on the same layout):

.. code-block:: text

   pass: 35 new cells in hub_south, 2 new clocks free of clock gates
   clock nets 203: 201 unchanged, changed 2: clknet_leaf_12_clk_trunk_east2_net clknet_leaf_3_clk_trunk_east2_net
   pass: every other clock net's wiring as at the start
   caught outside: FAIL: eco1_cell0 lies outside hub_south
   caught gated: FAIL: clock of u_sum6.sum_clipped$_SDFF_PP0_ passes u_coef_synth.u_datapath_gate.u_icg (ICGx1_ASAP7_75t_R)
   caught moved_clock: FAIL: clk_trunk_root_net changed its wiring or sinks

The new clocks each pass 13 buffers from ``clk`` (the trunk, the east arm and
the hub's free tree) and no clock gate.

Touched paths
-------------

Worst slack of each group of endpoints in ps, setup at SS and hold at FF, in
sta on each level's final netlist and SPEF (``make -f flow/txdfe/eco1/stages.mk
touched``):

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - ``u_sum6.smp_i[*]``
     - 16
     - 76.4
     - 63.6
     - 54.1
     - 56.7
   * - ``u_sum6.smp_q[*]``
     - 16
     - 117.9
     - 101.7
     - 45.0
     - 45.1
   * - ``u_sum6.smp_valid``
     - 1
     - 281.3
     - 282.2
     - 49.7
     - 47.6
   * - ``u_sum6.smp_mark``
     - 1
     - 301.5
     - 299.1
     - 31.8
     - 32.7
   * - ``u_sum6.sum_clipped``
     - 1
     -
     - 39.3
     -
     - 51.1
   * - ``u_reg_bank.error_q[*]``
     - 20
     - 88.0
     - 89.2
     - 44.2
     - 44.4
   * - ``u_reg_bank.rdata[*]``
     - 32
     - 90.4
     - 79.6
     - 42.9
     - 38.4

``sum6``'s output registers keep 63.6 ps (I) and 101.7 ps (Q). The 12.8 ps that
``smp_i`` lost is the tap buffers' input and wire on the adder's sum outputs,
which are ``FAx1`` cells. Without the buffers the loss was 56 ps
(:doc:`txdfe_eco1-01-trial`).

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup, SS / TT / FF (sign-off)
     - +6.2 / +132.6 / +186.2 ps
     - +11.2 / +130.9 / +184.3 ps
   * - hold, SS / TT / FF (sign-off)
     - +33.2 / +18.8 / +10.3 ps
     - +31.9 / +18.8 / +10.3 ps
   * - port registers from the mean clock arrival, SS / TT / FF
     - 14.7 / 9.4 / 7.8 ps
     - 14.3 / 9.5 / 7.8 ps
   * - flat, functional: setup SS, hold FF
     - +6.2, +7.1 ps
     - +11.2, +8.0 ps
   * - flat, scan shift: setup SS, hold FF
     - +2,583.4, +7.1 ps
     - +2,581.4, +8.5 ps
   * - clock insertion and skew across both levels, SS
     - 539.0 and 57.9 ps
     - 539.0 and 57.9 ps
   * - top registers' clock arrival, SS (tap report)
     - 459.5 to 489.8 ps, mean 474.2
     - 460.5 to 490.8 ps, mean 474.8
   * - static drop (VDD)
     - 1.08%
     - 1.08%
   * - power at TT on the workload
     - 367.5 mW
     - 367.5 mW
   * - SLVT share of the top's cells
     - 24.2%
     - 24.2%

The worst setup path gained 5 ps although it was not touched. It is the same
decode of the synthesizer's step counter as in 1.0 (now to ``remaining[5]``),
whose fourth load buffer (``load_slew7883``) drove the read path cells that the
ECO removed: its load fell from 27.6 fF to 23.3 fF.

The partition's taps are unchanged. The top's registers arrive 0.6 ps later on
average, because two leaf nets carry one more register each.

The project's checks on the ECO layout all passed: four-state reset runs of the
patched RTL, scan shift through all 28 chains (1,130, 1,130, 1,129 and 70 in the
top), 6 stages for every partition in the patched synthesis and the layout,
channels, the floorplan and outline, SLVT 24.2%.

Worst paths of the sign-off
---------------------------

Release 1.1's top, setup at SS, +11.2 ps:

.. code-block:: text

   Startpoint: u_coef_synth.tick[1]$_SDFFE_PP0P_
   Endpoint: u_coef_synth.remaining[5]$_DFFE_PP_
                     0.4968 ^ u_coef_synth.tick[1]$_SDFFE_PP0P_/CLK (free east tree)
           0.1128    0.6097 ^ .../QN (SDFHx1_ASAP7_75t_R)
           ...       (AND4, NAND2, OR2, AND2 and four load buffers)
           0.0221    0.9795 v load_slew7883/Y (BUFx12f_ASAP7_75t_SL, 8 loads, 23.3 fF)
           0.1062    1.0857 v _26594_/Y (OA332x1_ASAP7_75t_R)
                     1.0981   data arrival time
                     1.1257 ^ u_coef_synth.remaining[5]$_DFFE_PP_/CLK (behind u_datapath_gate)
                     1.1094   data required time
                     0.0112   slack (MET)

Held, as in 1.0, by the depth and fanout of the step counter's decode.

Release 1.1's top, hold at FF, +10.3 ps: the same scan connection as in 1.0,
``u_coef_synth.window_q[10]`` (gated branch) to ``u_coef_synth.wr_data[15]/SI``
(free branch), arrival 0.3343 ns against 0.3239 ns required, held by the balance
of the gated and free branches. The partition is release 1.0's; its worst paths
are in :doc:`release-1.0`.

Hand-off
--------

``make handoff`` (126 s in the clone, after the sign-off) built and checked the
views of the partition, of release 1.0's top and of release 1.1's top
(``build/handoff/txdfe_eco1``, with the partition's views of 1.0):

.. code-block:: text

   check_handoff: subband all passed
   pass: txdfe timing: func setup SS 6.2 ps against 6.2 ps (+0.0) ...; hold FF 8.5 ps against 10.3 ps (-1.8) ...; margin 25 ps
   check_handoff: txdfe all passed
   pass: txdfe timing: func setup SS 11.2 ps against 11.2 ps (+0.0) at u_coef_synth.remaining[5]$_DFFE_PP_/D;
         hold FF 8.6 ps against 10.3 ps (-1.7) at u_coef_synth.twiddle_index[7]$_SDFFE_PP0P_/SI; margin 25 ps
   check_handoff: txdfe all passed                  (release 1.1)

``make check-handoff-negative`` then caught every damaged view: 5 of 5 for the
partition, 7 of 7 for release 1.0's top and 7 of 7 for release 1.1's top.

Not run or not judged
---------------------

The sign-off command found nothing to judge in antenna (the kit has no rules),
rebuilt and faults (none listed), and record (the figures were written to
``runs/signoff.csv`` for the first time for ``txdfe_eco1``). The mutant draw of
the patched bench left the three survivors listed in :doc:`../doc/verification`.
