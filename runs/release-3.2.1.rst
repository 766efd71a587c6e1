Release 3.2.1
=============

Release 3.2.1 lays out release 3.2's top again, with the placement, repair and
pass changes of :doc:`txdfe-13-every-endpoint`. The RTL, the constraints and the
partition are 3.2's. It was judged by one run of ``make signoff
SIGNOFF_RECORD=1`` in a clean clone of ``8c1a72a`` beside the locked limits
(lock compared), with an empty ``HOME`` and an empty ``signoff/pending``. The run
rebuilt both levels from synthesis. The final DEFs are ``70614f862c9bb45a…``
(partition, byte for byte 3.2's) and ``1fe9f198adb11f16…`` (top), byte for byte
those of the working-tree builds of ``d3e855b``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/subband.toml``
     - ``SIGNOFF PASS subband: 28 passed``; not applicable frozen, antenna,
       rebuilt, levels, faults, record (figures written)
   * - ``signoff run signoff/txdfe.toml``
     - ``SIGNOFF PASS txdfe: 29 passed``; not applicable frozen, antenna,
       rebuilt, faults, record (figures written)
   * - flat timing of both levels
     - functional setup +8.6 ps (SS), +178.8 ps (FF); hold +24.1 ps (SS),
       +7.8 ps (FF); scan shift setup +2,607.4 ps, hold +10.2 ps (FF)
   * - clock across both levels
     - insertion 564.4 ps, skew 64.3 ps at SS; 356.7 ps and 51.0 ps at FF
   * - project checks
     - four-state reset run, scan shift of every chain (28 chains, 7,344
       shifts), stage count (6 at every partition), channels (widest
       9.828 um): passed; floorplan and outline with the port register regions,
       the spare groups, bus spares and revision pairs, SLVT, gating coverage
       and its negative test, the clock gate model: all passed
   * - ``check-cell-models``
     - 253 cell kinds of the routed netlists (208 combinational, 23 with state,
       22 without function), 1,287,561 vectors: every model set passes; the
       damaged copies fail
   * - ``check-align-forced`` on the RTL
     - ``force_first`` (78.4 s), ``force_mark`` (72.5 s) and the six
       ``mode_force`` cases (6.9 to 9.7 s): BENCH PASS
   * - ``check-align-mode``
     - the six ``MODE`` cases unforced: BENCH PASS
   * - ``check-align-mode-mutants``
     - ``settle_short`` caught by ``enable_early`` and ``enable_wait_unchecked``,
       ``forward_kept`` by ``enable_taken``
   * - ``check-align-netlist`` on the routed top
     - the eight forced runs (8.0 to 83.7 s) and the six ``MODE`` cases
       unforced: BENCH PASS; in ``enable_wait_checked`` the forward left in
       cycle 8, taken from partition 3's ``cw_`` pins in cycle 11 less 3 stages
   * - ``check-time-long``, ``check-time-mutant``
     - ``TIME[21]`` read at 0, 1 and 0; the mutant fails on a ``TIME`` read
   * - ``check-coupling``, ``check-coupling-negative``
     - all 43 segments meet under the estimate (least setup +4.6 ps, least hold
       +31.9 ps); the negative test fails on every damaged input as it must
   * - ``signoff/pending``
     - empty, so ``signoff-pending`` passes

The whole run took 128 minutes and ended ``sign-off: 24 passed, 0 failed``. A
power run of the same clone's layouts shared the machine from the partition's
sign-off on, and a CI run of the same commit in another clone for its last 20
minutes.

.. code-block:: text

   SIGNOFF PASS subband: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txdfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check-time-long: BENCH PASS, TIME[21] read at 0, 1 and 0
   check-coupling: every bus segment meets setup and hold under the estimate
   sign-off: 24 passed, 0 failed

``make handoff`` and ``make check-handoff-negative`` then passed in the same
clone: the top timed from the views reads setup +12.1 ps at SS (the sign-off's
+12.1 ps) and hold +7.9 ps at FF (the sign-off's +8.7 ps), and 5 of 5 and 7 of
7 damaged views were caught.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.2
     - release 3.2.1
   * - partition setup, SS / TT / FF (ps)
     - +5.3 / +62.9 / +91.4
     - +5.3 / +62.9 / +91.4
   * - partition hold, SS / TT / FF (ps)
     - +21.5 / +12.7 / +6.3
     - +21.5 / +12.7 / +6.3
   * - top setup, SS / TT / FF (ps)
     - +12.6 / +128.1 / +184.1
     - +12.1 / +107.3 / +157.4
   * - top hold, SS / TT / FF (ps)
     - +35.4 / +20.5 / +10.1
     - +33.6 / +20.1 / +8.7
   * - flat, functional setup SS / hold FF (ps)
     - +8.6 / +7.8
     - +8.6 / +7.8
   * - flat, scan shift setup / hold FF (ps)
     - +2,607.9 / +10.2
     - +2,607.4 / +10.2
   * - clock insertion / skew across both levels, SS (ps)
     - 566.4 / 64.7
     - 564.4 / 64.3
   * - clock insertion / skew, FF (ps)
     - 358.1 / 51.5
     - 356.7 / 51.0
   * - port registers from the mean, partition / top (ps)
     - 23.7 / 13.0
     - 23.7 / 10.0
   * - static IR drop, partition / top
     - 0.37% / 0.81%
     - 0.37% / 0.76%
   * - SLVT share, partition / top
     - 8.3% / 15.4%
     - 8.3% / 19.3%
   * - top cells after synthesis / final, cell area (um2)
     - 15,221 / 22,402, 3,189.7
     - 15,221 / 22,616, 3,187.2
   * - spares, partition / top, farthest unit
     - 35.5 / 49.0 um
     - 35.5 / 47.6 um
   * - bus spares: repeaters and station cells, farthest
     - 6,001, 53.3 um
     - 6,219, 53.2 um
   * - mutants, top / partition
     - 29 of 30 and 20 of 20 / 29 of 30 and 19 of 20
     - 29 of 30 and 20 of 20 / 28 of 30 and 19 of 20
   * - coverage, top / partition (lines, branches)
     - 99.7%, 99.1% / 99.8%, 99.8%
     - 99.7%, 99.1% / 99.8%, 99.8%
   * - global route over the adjusted capacity, partition / top
     - 6 / 1 tracks, every edge with free tracks
     - 6 / 1 tracks, every edge with free tracks
   * - router violations, open wiring
     - 0, 0 at both levels
     - 0, 0 at both levels
   * - logic power at TT, full workload / partial load (mW)
     - 203.70 / 66.49 (-59.3%)
     - 204.03 / 66.83 (-59.1% against 1.1's 163.54)
   * - with the SRAM, full workload / partial load (mW)
     - 401.94 / 263.43
     - 402.28 / 263.77

The power figures are from ``make power POWER_RELEASE=3.2.1`` in the same clone
after the run; the partition runs read 3.2's partition layout, so their figures
move only with the top's activity at their pins, and the top's own cells take
6.75 mW (3.2: 6.41 mW) of the full workload.

The worst paths of the sign-off:

.. code-block:: text

   subband setup/func/SS  0.005318 ns, sym_valid to word_tag[5]$_DFFE_PP_/D
   subband hold/func/FF   0.006309 ns, sym_valid to skid_full$_DFF_P_/D
   txdfe   setup/func/SS  0.012109 ns, sym_valid to u_steer.u_port.g_skid.skid_data[34]$_DFFE_PP_/D
   txdfe   hold/func/FF   0.008663 ns, u_sum6.g_input[0].q_q[10]$_DFF_P_/QN to u_hub_smp1.g_plain.g_data.data_q[28]$_DFF_P_/SI
   txdfe   ir drop/VSS    0.76071 % (at most 2.25), 5.33 mV at clkstg_west_3317 (31.59, 11.34)

The top's worst setup path is now the symbol input into the steering port's
skid, whose decode stands at the west end, and its worst hold path a scan shift
path between two hub registers. The partition's surviving mutants in this run's
draw are in ``fir_schedule`` (the reset condition of ``write_pending`` stuck at
0) and ``sb_timing`` (a constant bit of ``count_phase == 2'd2`` inverted in
``phase_next``), and, in the control draw, ``fir_mac`` (the reset of
``tap_delay``); the top's is in ``fir_coef`` (``!we`` stuck at 1 in ``arrive``).
The draws differ from run to run; each passes its limit.

Coupling check
--------------

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - release 3.2
     - release 3.2.1
   * - segments that miss under the estimate
     - 7
     - 0
   * - cw hub to p2 p5, setup under the estimate
     - -12.5
     - +4.7
   * - sym steer to p0 p3
     - -1.3
     - +36.6
   * - tim hub to p2 p5
     - -1.3
     - +61.0
   * - smp station a to station b
     - -0.5
     - +25.1
   * - smp station b to hub, p1 p4
     - -1.3
     - +17.8
   * - sts station b to hub
     - -1.9
     - +8.3
   * - sts p2 p5 to hub
     - -1.5
     - +9.8
   * - least setup under the estimate
     - -12.5 (cw hub to p2 p5)
     - +4.6 (cw station b to p1 p4)
   * - least hold under the estimate
     - +36.9 (free p2 p5 to station b)
     - +31.9 (smp p1 p4 to station b)
   * - worst setup under the estimate outside the buses (reported)
     - -96.0 (``u_reset_hub.stage2`` to ``u_sum6.first_q[3]``)
     - -54.3 (in a partition, into a symbol buffer SRAM)
   * - worst hold under the estimate outside the buses (reported)
     - -1.3 (in a partition)
     - -1.3 (in a partition, ``cw_data_q[9]`` into the twiddle SRAM)

The bus plan's table (:doc:`../doc/busplan`, section "Coupling estimate") gives
every segment, as ``scripts/segment_layers`` wrote it from this run's coupling
reports and final DEF.
