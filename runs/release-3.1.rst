Release 3.1
===========

Release 3.1 is a new base layout of the top around release 2.1's partition. It
was judged by one run of ``make signoff SIGNOFF_RECORD=1`` in a clean clone of
``d5e30bf`` beside the locked limits (lock compared), with an empty ``HOME``.
The run rebuilt both levels from synthesis. The partition's final DEF is 2.1's
byte for byte (sha256 ``a0e06674fad8ddcf…``), after the router's own commands
moved into ``tools/layout_steps.tcl``; the top's is ``71b0db537834bc0b…``, the
same as the working tree's build from which the power was measured.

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
     - functional setup +7.3 ps (SS), +200.2 ps (FF); hold +24.1 ps (SS),
       +2.2 ps (FF); scan shift setup +2,614.7 ps, hold +6.8 ps (FF)
   * - clock across both levels
     - insertion 548.0 ps, skew 56.8 ps at SS; 340.2 ps and 38.7 ps at FF
   * - project checks
     - four-state reset, scan shift of every chain, stage count, channels:
       5 passed; floorplan and outline with the spare groups, bus spares and
       revision pairs, SLVT, gating coverage and its negative test, the clock
       gate model: all passed
   * - ``check-cell-models``
     - 259 cell kinds of the routed netlists (214 combinational, 23 with state,
       22 without function), 1,155,001 vectors: every model set passes; 8
       damaged copies fail
   * - ``check-align-forced`` on the RTL
     - ``force_first`` (67.5 s), ``force_mark`` (64.9 s) and the six
       ``mode_force`` cases (6.0 to 8.9 s): BENCH PASS
   * - ``check-align-mode``
     - the six ``MODE`` cases unforced (6.9 to 8.6 s): BENCH PASS, ``ERROR`` 0
   * - ``check-align-mode-mutants``
     - ``settle_short`` caught by ``enable_early`` and ``enable_wait_unchecked``,
       ``forward_kept`` by ``enable_taken``
   * - ``check-align-netlist`` on the routed top
     - the eight forced runs (9.2 to 93.8 s) and the six ``MODE`` cases unforced
       (10.0 to 10.9 s): BENCH PASS; in ``enable_wait_checked`` the forward
       left in cycle 8, taken from partition 3's ``cw_`` pins in cycle 11 less 3
       stages, the mark at F + 16 was checked and ``ERROR`` read 00800000, and
       in ``enable_wait_unchecked`` the mark at F + 15 was not (``ERROR`` 0)
   * - ``check-time-long``, ``check-time-mutant``
     - ``TIME[21]`` read at 0, 1 and 0 over 2,993,408 cycles; the mutant fails
       on the read after the second boundary
   * - ``signoff/pending``
     - ``txdfe.coupling``, so ``signoff-pending`` fails

The whole run took 141 minutes and ended ``sign-off: 23 passed, 1 failed``, the
one failure being ``signoff-pending``, which lists ``txdfe.coupling``. A
continuous integration run (``.ci/run``) shared the machine during its first 50
minutes.

.. code-block:: text

   SIGNOFF PASS subband: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txdfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   settle_short caught by enable_early: BENCH FAIL: ERROR reads 00800000 after the MODE3 write (late mark forced), alignment flags expected 000000 (edge 115813, time 78521000)
   forward_kept caught by enable_taken: BENCH FAIL: ERROR reads 00800000 after the MODE3 write (late mark forced), alignment flags expected 000000 (edge 115813, time 78521000)
   check-time-long: BENCH PASS, TIME[21] read at 0, 1 and 0
   check-time-mutant: caught by a TIME read
   FAIL: segment cw hub to p2 p5 setup -22.7 ps under the estimate
   pending: txdfe.coupling
   sign-off step failed: signoff-pending
   sign-off: 23 passed, 1 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (3.0.1)
     - release 3.1
   * - top setup, SS / TT / FF (ps)
     - +12.6 / +135.6 / +190.1
     - +7.3 / +133.2 / +188.1
   * - top hold, SS / TT / FF (ps)
     - +30.7 / +20.0 / +10.1
     - +32.9 / +18.6 / +10.2
   * - top's worst setup path
     - symbol bus, station b to ``u_subband2/sym_data[20]``
     - ``u_reset_hub.stage2`` to ``u_coef_synth.u_sincos_gate.u_icg/ENA``
   * - partition setup SS / hold FF (ps)
     - +6.5 / +9.8
     - +6.5 / +9.8 (the same layout)
   * - flat, functional setup SS / hold FF (ps)
     - +11.4 / +8.6
     - +7.3 / +2.2
   * - flat, scan shift setup / hold FF (ps)
     - +2,608.7 / +12.1
     - +2,614.7 / +6.8
   * - clock insertion / skew across both levels, SS (ps)
     - 554.1 / 72.6
     - 548.0 / 56.8
   * - clock insertion / skew, FF (ps)
     - 344.8 / 48.4
     - 340.2 / 38.7
   * - port registers from the mean, partition / top (ps)
     - 17.9 / 11.5
     - 17.9 / 12.5
   * - static IR drop, partition / top
     - 0.37% / 0.73%
     - 0.37% / 0.92%
   * - SLVT share, partition / top
     - 13.3% / 18.1%
     - 13.3% / 22.5%
   * - top cells after synthesis / in the final layout
     - 15,123 / 22,384
     - 15,193 / 23,212
   * - top cell area (um2, sign-off)
     - 3,185.2
     - 3,302.0
   * - spare groups of the top, farthest unit
     - 15 groups, 210 cells, 48.4 um
     - 15 groups, 210 cells, 51.9 um
   * - bus spares: repeaters and station cells, farthest
     - 6,130, 53.5 um
     - 6,232, 53.4 um
   * - revision tie pairs
     - 8, each abutting
     - 8, each abutting
   * - scan chains of the top
     - 1,159, 1,160, 1,160 and 74
     - 1,159, 1,160, 1,160 and 74
   * - gating coverage, top / partition
     - 3,137 of 3,565 / 9,156 of 9,618
     - 3,137 of 3,565 / 9,156 of 9,618
   * - mutants, top / partition
     - 29 of 30 and 20 of 20 / 28 of 30 and 19 of 20
     - 29 of 30 and 20 of 20 / 28 of 30 and 19 of 20
   * - coverage, top / partition (lines, branches)
     - 99.7%, 99.1% / 99.8%, 99.8%
     - 99.7%, 99.1% / 99.8%, 99.8%
   * - global route over the adjusted capacity, first route / after its repair
     - 5 / 3 tracks
     - 0 / 0
   * - router violations
     - 0
     - 0
   * - logic power at TT, full workload / partial load (mW)
     - 203.59 / 66.31
     - 203.63 / 66.32 (-59.4% against 1.1's 163.54)
   * - with the SRAM, full workload / partial load (mW)
     - 403.63 / 263.68
     - 403.66 / 263.69

The top's worst setup path is now the reset's release from the hub's
synchronizer into the enables of the hub's clock gates, a chain of buffers whose
wires the router's extraction prices about 22 ps faster than the sign-off's
(:doc:`txdfe-11-extraction`):

.. code-block:: text

   setup/func/SS  0.007276 ns, u_reset_hub.stage2$_DFF_PN1_/QN to u_coef_synth.u_sincos_gate.u_icg/ENA
   hold/func/FF   0.010194 ns, u_reg_bank.wdata_q[25]$_DFF_P_/QN to u_reg_bank.nco[0][11]$_SDFFE_PP0P_/SI
   setup/func/TT  0.13316 ns, sym_valid to u_steer.u_port.g_skid.skid_flag$_DFFE_PP_/D
   ir drop/VDD    0.91929 % (at most 2.25), 6.43 mV at clkbuf_0_clk_trunk_east2_net (599.67, 102.33)

Flat hold at FF is least on a symbol input into the steering logic:

.. code-block:: text

   2.2   sym_tag[1] (input port) to u_steer.free_q[0]$_DFF_P_
   3.9   sym_tag[1] (input port) to u_steer.start_q[0]$_SDFF_PP0_
   9.3   u_reg_bank.wdata_q[25]$_DFF_P_ to u_reg_bank.nco[0][11]$_SDFFE_PP0P_

``make flat-timing`` times both corners in one session. The coupling check's
plain session of the fast corner alone read that path at 6.1 ps on the same
layout, and the sign-off's top at FF reads +10.2 ps.

Coupling check
--------------

``make check-coupling`` on the run's layouts: 42 of the 43 bus segments meet
setup and hold under the estimate. The table of every segment, with the layers
of its worst path and the nets under the spacing rule, is in :doc:`../doc/busplan`,
section "Coupling estimate". Against release 3.0 (:doc:`coupling-01-release-3.0`):

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - release 3.0
     - release 3.1
   * - segments that miss under the estimate
     - 9
     - 1
   * - worst bus segment, setup under the estimate
     - -90.7 (cw hub to p2 p5)
     - -22.7 (cw hub to p2 p5)
   * - sym station b to p2 p5, setup plain / estimate
     - 11.4 / -78.0
     - 89.7 / 28.1
   * - sym steer to p0 p3, setup plain / estimate
     - 17.4 / -62.6
     - 54.7 / 25.1
   * - cw station b to p1 p4, setup plain / estimate
     - 30.0 / -52.0
     - 76.9 / 15.1
   * - sts station b to hub, setup plain / estimate
     - 67.3 / -41.7
     - 70.8 / 34.9
   * - worst bus hold under the estimate
     - 23.4
     - 30.0 (smp p1 p4 to station b)
   * - worst setup under the estimate outside the buses (reported)
     - -86.4
     - -77.0 (``u_reg_bank.fwd_valid`` to ``u_cw_arbiter.cw_data[6]``)
   * - worst hold under the estimate outside the buses (reported)
     - 0.8
     - 0.8 (inside a partition)

.. code-block:: text

   cw     hub to p2 p5                    45.8     -22.7     105.5      91.1
   FAIL: segment cw hub to p2 p5 setup -22.7 ps under the estimate
   setup_estimate slow setup wns -77.0 ps tns -1830.9 ps
   hold_estimate fast hold wns 0.8 ps tns 0.0 ps
   pending: txdfe.coupling

``check-coupling-negative`` then failed, as it must, on a SPEF whose coupling
line was cut short, one with a coupling on one net only, a clock net missing
from the SPEF, a segment removed from a report and a report removed. The open
segment's cause is in :doc:`txdfe-12-coupling`.

Changes from release 3.0.1
--------------------------

- ``ID`` reads 0x7D5E0604; the RTL changes only in the revision field's value.
- Station b's symbol word leaves through one inverter for each of partitions 2
  and 5, placed in the station (:doc:`txdfe-10-station-b`).
- The long runs of 13 bus segments take a spacing rule before detailed routing,
  and a pass after the routed repair repairs on OpenROAD's extraction with the
  coupling estimate on the bus nets; the router's repair margin is 15 ps
  (:doc:`txdfe-11-extraction`, :doc:`txdfe-12-coupling`).
- The router's own commands are steps in ``tools/layout_steps.tcl``.
- Two ``MODE`` cases hold the forward behind a synthesizer write.
- The coupling check and its negative test are in ``make signoff``.

Not run or not closed
---------------------

The coupling check stays open for one segment (above). ``make signoff`` does
not run ``make power``, which was run on the working tree's layouts, whose top
DEF equals this run's. ``.ci/run`` does not run the coupling check. From a
clean clone of ``8bbab2c`` with an empty ``HOME`` and the machine to itself,
``.ci/run`` took 47 minutes 14 seconds and ended ``19 passed, 0 failed``, over
the 45 minutes asked (52 minutes beside this run).

Hand-off
--------

``make handoff`` and ``make check-handoff-negative`` then passed in the same
clone (4 minutes): the views of both levels were built and checked, the top
timed from its views alone gives setup +7.3 ps at SS (sign-off +7.3) and hold
+8.8 ps at FF (sign-off +10.2, on ``u_steer.free_q[0]``), and 5 of 5 and 7 of 7
damaged views were caught.

.. code-block:: text

   pass: txdfe timing: func setup SS 7.3 ps against 7.3 ps (+0.0) at u_coef_synth.u_sincos_gate.u_icg/ENA; hold FF 8.8 ps against 10.2 ps (-1.4) at u_steer.free_q[0]$_DFF_P_/D; margin 10 ps
   check_handoff: 5 of 5 damaged views caught
   check_handoff: 7 of 7 damaged views caught
