Release 3.2
===========

Release 3.2 mends three faults at the ports of release 3.1
(:doc:`bench-02-port-faults`) and lays out both levels again, with the
partition's write bus and timing port registers at their pins
(:doc:`subband-12-port-registers`). It was judged by one run of ``make signoff
SIGNOFF_RECORD=1`` in a clean clone of ``a52f8ba`` beside the locked limits
(lock compared), with an empty ``HOME``. The run rebuilt both levels from
synthesis. The final DEFs are ``70614f862c9bb45a…`` (partition) and
``9c45ab0ffcd35622…`` (top), byte for byte those of the working tree's build
from which the power and the bus plan's coupling table were taken.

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
     - functional setup +8.6 ps (SS), +196.3 ps (FF); hold +24.1 ps (SS),
       +7.8 ps (FF); scan shift setup +2,607.9 ps, hold +10.2 ps (FF)
   * - clock across both levels
     - insertion 566.4 ps, skew 64.7 ps at SS; 358.1 ps and 51.5 ps at FF
   * - project checks
     - four-state reset run, scan shift of every chain, stage count, channels:
       5 passed; floorplan and outline with the port register regions, the
       spare groups, bus spares and revision pairs, SLVT, gating coverage and
       its negative test, the clock gate model: all passed
   * - ``check-cell-models``
     - 251 cell kinds of the routed netlists (206 combinational, 23 with state,
       22 without function), 1,287,269 vectors: every model set passes; the
       damaged copies fail
   * - ``check-align-forced`` on the RTL
     - ``force_first`` (57.6 s), ``force_mark`` (54.4 s) and the six
       ``mode_force`` cases (5.5 to 5.7 s): BENCH PASS
   * - ``check-align-mode``
     - the six ``MODE`` cases unforced: BENCH PASS, ``ERROR`` 0
   * - ``check-align-mode-mutants``
     - ``settle_short`` caught by ``enable_early`` and ``enable_wait_unchecked``,
       ``forward_kept`` by ``enable_taken``
   * - ``check-align-netlist`` on the routed top
     - the eight forced runs (6.5 to 62.2 s) and the six ``MODE`` cases
       unforced: BENCH PASS; in ``enable_wait_checked`` the forward left in
       cycle 8, taken from partition 3's ``cw_`` pins in cycle 11 less 3 stages
   * - ``check-time-long``, ``check-time-mutant``
     - ``TIME[21]`` read at 0, 1 and 0; the mutant fails on a ``TIME`` read
   * - ``check-coupling``, ``check-coupling-negative``
     - 36 of 43 segments meet under the estimate, 7 fail (below); the negative
       test fails on every damaged input as it must
   * - ``signoff/pending``
     - ``txdfe.coupling``, so ``signoff-pending`` fails

The whole run took 95 minutes and ended ``sign-off: 23 passed, 1 failed``, the
one failure being ``signoff-pending``. A power run of the working tree's
layouts shared the machine during its first hour.

.. code-block:: text

   SIGNOFF PASS subband: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txdfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check-time-long: BENCH PASS, TIME[21] read at 0, 1 and 0
   FAIL: segment cw hub to p2 p5 setup -12.5 ps under the estimate
   pending: txdfe.coupling
   sign-off step failed: signoff-pending
   sign-off: 23 passed, 1 failed
   release run exit 2 after 5707 s

``make handoff`` and ``make check-handoff-negative`` then passed in the same
clone: the top timed from the views reads setup +12.6 ps at SS (the sign-off's
+12.6 ps) and hold +9.2 ps at FF (the sign-off's +10.1 ps), and 5 of 5 and 7 of
7 damaged views were caught.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1
     - release 3.2
   * - partition setup, SS / TT / FF (ps)
     - +6.5 / +63.3 / +91.5
     - +5.3 / +62.9 / +91.4
   * - partition hold, SS / TT / FF (ps)
     - +24.2 / +16.1 / +9.8
     - +21.5 / +12.7 / +6.3
   * - top setup, SS / TT / FF (ps)
     - +7.3 / +133.2 / +188.1
     - +12.6 / +128.1 / +184.1
   * - top hold, SS / TT / FF (ps)
     - +32.9 / +18.6 / +10.2
     - +35.4 / +20.5 / +10.1
   * - flat, functional setup SS / hold FF (ps)
     - +7.3 / +2.2
     - +8.6 / +7.8
   * - flat, scan shift setup / hold FF (ps)
     - +2,614.7 / +6.8
     - +2,607.9 / +10.2
   * - clock insertion / skew across both levels, SS (ps)
     - 548.0 / 56.8
     - 566.4 / 64.7
   * - clock insertion / skew, FF (ps)
     - 340.2 / 38.7
     - 358.1 / 51.5
   * - port registers from the mean, partition / top (ps)
     - 17.9 / 12.5
     - 23.7 / 13.0
   * - static IR drop, partition / top
     - 0.37% / 0.92%
     - 0.37% / 0.81%
   * - SLVT share, partition / top
     - 13.3% / 22.5%
     - 8.3% / 15.4%
   * - partition cells after synthesis / final, utilization
     - 45,604 / 54,148, 60.6%
     - 46,003 / 54,559, 60.8%
   * - top cells after synthesis / final, cell area (um2)
     - 15,193 / 23,212, 3,302.0
     - 15,221 / 22,402, 3,189.7
   * - spares, partition / top, farthest unit
     - 36.0 / 51.9 um
     - 35.5 / 49.0 um
   * - bus spares: repeaters and station cells, farthest
     - 6,232, 53.4 um
     - 6,001, 53.3 um
   * - gating coverage, top / partition
     - 3,137 of 3,565 / 9,156 of 9,618
     - 3,137 of 3,565 / 9,156 of 9,618
   * - mutants, top / partition
     - 29 of 30 and 20 of 20 / 28 of 30 and 19 of 20
     - 29 of 30 and 20 of 20 / 29 of 30 and 19 of 20
   * - coverage, top / partition (lines, branches)
     - 99.7%, 99.1% / 99.8%, 99.8%
     - 99.7%, 99.1% / 99.8%, 99.8%
   * - global route over the adjusted capacity, partition / top
     - 6 / 0 tracks
     - 6 / 1 tracks, every edge with free tracks
   * - router violations, open wiring
     - 0, not gated
     - 0, 0 at both levels, gated in ``make test``
   * - logic power at TT, full workload / partial load (mW)
     - 203.63 / 66.32
     - 203.70 / 66.49 (-59.3% against 1.1's 163.54)
   * - with the SRAM, full workload / partial load (mW)
     - 403.66 / 263.69
     - 401.94 / 263.43

The power figures are from ``make power`` on the working tree's layouts, equal to
this run's, with the windows of release 3.2's bench (the bus model moves the
cases by 14 and -24 cycles).

The worst paths of the sign-off:

.. code-block:: text

   subband setup/func/SS  0.005318 ns, sym_valid to word_tag[5]$_DFFE_PP_/D
   subband hold/func/FF   0.006309 ns, sym_valid to skid_full$_DFF_P_/D
   txdfe   setup/func/SS  0.012587 ns, u_reset_hub.stage2$_DFF_PN1_/QN to u_sum6.first_q[5]$_SDFF_PP0_/D
   txdfe   hold/func/FF   0.010148 ns, u_hub_smp5_1.g_plain.flag_q[2]$_SDFF_PP0_/QN to u_coef_synth.wr_data[30]$_DFF_P_/SI
   txdfe   ir drop/VDD    0.80671 % (at most 2.25), 5.65 mV at clkbuf_leaf_0_clk_trunk_east2_net (599.67, 62.91)

The partition's hold at FF fell from +9.8 to +6.3 ps on the symbol input's port
station, whose ready now also decodes the held word's start bit; flat, the
least hold at FF is +7.8 ps inside a partition's FIR history. The partition's
two surviving mutants are in ``fir_schedule`` (a reset condition stuck at 0) and
``fir_mac`` (the reset of ``tap_delay``).

Coupling check
--------------

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - release 3.1
     - release 3.2
   * - segments that miss under the estimate
     - 1
     - 7
   * - worst bus segment, setup under the estimate
     - -22.7 (cw hub to p2 p5)
     - -12.5 (cw hub to p2 p5)
   * - other misses
     - none
     - sym steer to p0 p3 -1.3, tim hub to p2 p5 -1.3, smp station a to
       station b -0.5, smp station b to hub p1 p4 -1.3, sts station b to hub
       -1.9, sts p2 p5 to hub -1.5
   * - worst setup under the estimate outside the buses (reported)
     - -77.0
     - -96.0 (``u_reset_hub.stage2`` to ``u_sum6.first_q[3]``)
   * - worst hold under the estimate (reported)
     - 0.8
     - -1.3, inside partition 2 (``cw_data_q[9]`` to the twiddle macro)

The causes are in :doc:`subband-12-port-registers`. The table of every segment
is in :doc:`../doc/busplan`, section "Coupling estimate".

Changes from release 3.1
------------------------

- ``ID`` reads 0x7D5E0605. The AHB-Lite slave refuses an address phase sampled in
  its reset and holds ``ahb_hreadyout`` high in reset; ``sb_input`` takes every
  word but a start word at once.
- Both benches drive ``ahb_hready`` from a bus model; the ``regs`` run checks
  the three faults, and ``align`` expects ERROR for the first access after
  ``hresetn``.
- The flow gate reads each level's final layout report and fails on router
  violations and open wiring; ``check-flow-gate-negative`` is in ``make test``.
- The partition's write bus and timing port registers stand in placement
  regions at their pins; the regions' report is shared by both levels.
- The interface gives the latest cycle for a symbol's last word and closes ten
  open points; the power windows follow the new bench.

Not run or not closed
---------------------

The coupling check stays open on seven segments (above). ``make signoff`` does
not run ``make power``, which was run on the working tree's layouts. ``.ci/run``
does not run the coupling check. From a clean clone of ``fa2df67`` (RTL, flow
and bench as at ``a52f8ba``) with an empty ``HOME``, ``.ci/run`` took 35 minutes
29 seconds and ended ``20 passed, 0 failed``; layout trials and the hand-off run
shared the machine for about 20 minutes of it. The one-cycle ERROR for an address phase
sampled on an earlier edge of the slave's reset is not made by any run.
