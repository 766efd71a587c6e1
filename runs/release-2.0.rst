Release 2.0
===========

Release 2.0 gates the clock of nearly every register bank and is a new base
layout of both levels, with release 1.1's clipped-sum flag folded into the RTL,
testbench and model. It was built and judged by one run of ``make signoff SIGNOFF_RECORD=1`` in a
clean clone of ``ca56f5b`` beside the locked limits (lock compared), and then
``make handoff check-handoff-negative`` in the same clone. The run took 67
minutes and ended ``sign-off: 14 passed, 0 failed``. Its final DEFs (partition
sha256 ``e592c590…``, top ``a517747b…``) are byte for byte those of the working
tree from which the power runs below were made.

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
       rebuilt, faults, record
   * - flat timing of both levels
     - functional setup +14.7 ps (SS), hold +8.8 ps (FF); scan shift setup
       +2,607.8 ps, hold +9.5 ps
   * - clock across both levels
     - insertion 560.1 ps, skew 55.0 ps at SS; 354.8 ps and 42.4 ps at FF
   * - project checks
     - four-state reset (3 orders), scan shift of 28 chains, 6 stages for every
       partition, channels (widest 9.828 um), floorplan and outline of both
       levels, SLVT 12.3% and 18.4%, gating coverage of both levels and its
       negative test: all passed
   * - ``signoff/pending``
     - empty
   * - ``make handoff``
     - views of both levels built and checked; the top timed from the views
       alone gives setup +18.1 ps (sign-off +16.8) and hold +8.8 ps (sign-off
       +9.3); ``make check-handoff-negative`` caught 5 of 5 and 7 of 7 damaged
       views

The mutant draws caught 29 of 30 and 18 of 20 in the partition, 29 of 30 and 20
of 20 at the top; coverage is 99.8% of lines and branches in the partition and
99.7% and 99.1% at the top. The survivors are analysed in the document "txdfe
verification". The sign-off's ``rtl`` check of the partition rests 931 of its
30,038 compare points on 20,000 random cycles (the FIR's column registers); the
project's equivalence proof of the routed netlist (``make equiv-subband``) proves
them in full.

The worst paths of each level's sign-off:

.. code-block:: text

   subband  slack setup/func/SS pass 0.009098 ns (at least 0), sym_data[31] to skid_data[31]$_DFFE_PP_/D
   subband  slack hold/func/FF pass 0.00713 ns (at least 0), cw_data[31] to cw_data_q[31]$_DFF_P_/D
   txdfe    slack setup/func/SS pass 0.016775 ns (at least 0), sym_data[11] to u_steer.u_port.g_skid.main_data[11]$_DFFE_PP_/D
   txdfe    slack hold/func/FF pass 0.009277 ns (at least 0), u_coef_synth.u_sincos.theta_q[3]$_DFF_P_/QN to u_coef_synth.u_sincos.theta_q[1]$_DFF_P_/SI

Both setup paths are symbol inputs into their port registers, limited by the
budgets: 450 ps of the partition's 678 ps go to the top's station and band
segment, and at the top 270 ps go to the unit before the block, counted from the
mean register, whose late derate on a latency of 490 ps takes another 49 ps. The
partition's hold path is the coefficient bus's port register, with no logic
behind the port, limited by the hold pads that its own setup budget leaves room
for. The top's is a scan stitch between two registers of the synthesizer's sine
and cosine pipeline, which holds in the functional mode too, limited by the skew
of the tree behind the pipeline's gate at FF; the repair padded it to +9.3 ps
against the 8 ps uncertainty.

Gating coverage
---------------

``make check-gating-subband`` and ``check-gating-txdfe`` on the synthesized
netlists. Every bank of 8 or more holding flops has its row in the
specification's clock gate table, so both pass; in 1.1 both failed (40 and 32
unlisted banks, :doc:`power-01-baseline`). Holding counts include the flops that
hold behind a gate.

.. list-table:: Partition
   :header-rows: 1

   * - unit
     - flops 1.1
     - behind a gate 1.1
     - holding 1.1
     - flops 2.0
     - behind a gate 2.0
     - holding 2.0
   * - ``u_fir``
     - 5,478
     - 0
     - 1,607
     - 5,507
     - 5,411
     - 20
   * - ``u_symbol_path``
     - 1,197
     - 0
     - 842
     - 1,200
     - 1,132
     - 31
   * - ``u_nco``
     - 1,132
     - 260
     - 49
     - 1,144
     - 1,129
     - 0
   * - ``u_interp``
     - 1,089
     - 1,080
     - 1
     - 1,089
     - 1,080
     - 1
   * - ``u_sb_regs``
     - 325
     - 256
     - 49
     - 325
     - 298
     - 23
   * - ``u_sb_timing``
     - 185
     - 0
     - 102
     - 186
     - 106
     - 22
   * - partition's own registers
     - 165
     - 0
     - 76
     - 165
     - 0
     - 76
   * - ``u_reset_sync``
     - 2
     - 0
     - 0
     - 2
     - 0
     - 0
   * - total
     - 9,573
     - 1,596 (16.7%)
     - 2,726
     - 9,618
     - 9,156 (95.2%)
     - 173

.. list-table:: Top
   :header-rows: 1

   * - unit
     - flops 1.1
     - behind a gate 1.1
     - holding 1.1
     - flops 2.0
     - behind a gate 2.0
     - holding 2.0
   * - ``u_coef_synth``
     - 1,478
     - 1,406
     - 179
     - 1,478
     - 1,461
     - 132
   * - ``u_reg_bank``
     - 465
     - 0
     - 460
     - 465
     - 443
     - 381
   * - ``u_sum6``
     - 441
     - 0
     - 0
     - 441
     - 390
     - 0
   * - ``u_steer``
     - 128
     - 0
     - 89
     - 134
     - 30
     - 89
   * - ``u_sta_a_sym``, ``u_sta_b_sym``
     - 176
     - 0
     - 174
     - 176
     - 166
     - 174
   * - ``u_ahb_slave``
     - 74
     - 0
     - 68
     - 74
     - 33
     - 68
   * - ``u_cw_arbiter``
     - 49
     - 0
     - 40
     - 49
     - 40
     - 0
   * - ``u_timing_gen``
     - 32
     - 0
     - 2
     - 33
     - 29
     - 2
   * - sample and coefficient stations (14)
     - 518
     - 0
     - 0
     - 518
     - 488
     - 0
   * - status, timing, event and free stations, resets
     - 110
     - 0
     - 0
     - 110
     - 0
     - 0
   * - total
     - 3,471
     - 1,406 (40.5%)
     - 1,012
     - 3,478
     - 3,080 (88.6%)
     - 846

The partition's registers left on the free clock are the port registers, the
reset synchronizer, the timing unit's counters, which load in every cycle, and
small banks under 8 flops. At the top, most of the holding flops that remain are
behind gates: the register file's registers keep the multiplexer of their address
decode behind the write gate, the symbol stations keep their backpressure
multiplexer behind the payload gate, and the synthesizer's job registers load at
one step of a job behind the datapath's gate. The west end's symbol port
registers (80) and the AHB-Lite read data (32) stay on the free clock as port
registers.

Power
-----

``make power`` on the final layouts of this commit (final DEF sha256 of the
partition ``e592c590…``, of the top ``a517747b…``), with the same windows and
the same six-plus-one runs as release 1.1's (:doc:`power-01-baseline`). Logic is
everything but the SRAM macros, whose views charge every clock edge.

.. list-table:: Block power at TT (mW)
   :header-rows: 1

   * - case
     - release
     - logic
     - SRAM
     - total
     - sequential
     - clock
     - combinational
     - leakage
   * - full workload
     - 1.1
     - 244.65
     - 198.27
     - 442.91
     - 118.88
     - 41.55
     - 84.22
     - 6.64
   * - full workload
     - 2.0
     - 204.20
     - 200.06
     - 404.26
     - 87.56
     - 36.89
     - 79.75
     - 6.73
   * - partial load
     - 1.1
     - 163.54
     - 196.98
     - 360.52
     - 99.82
     - 41.54
     - 22.18
     - 6.74
   * - partial load
     - 2.0
     - 66.86
     - 197.37
     - 264.23
     - 27.22
     - 19.19
     - 20.45
     - 6.86

On the full workload the logic falls by 16.5% (target: no rise); on the partial
load by 59.1% (target: at least 40%, at most 98.12 mW).

.. list-table:: Logic power of each part (mW)
   :header-rows: 1

   * - part
     - full 1.1
     - full 2.0
     - partial 1.1
     - partial 2.0
   * - ``u_subband0``
     - 38.17
     - 31.57
     - 27.14 (7.68 Msps)
     - 12.54
   * - ``u_subband1``
     - 39.17
     - 33.11
     - 22.00 (disabled)
     - 3.75
   * - ``u_subband2``
     - 39.93
     - 33.94
     - 30.35 (15.36 Msps)
     - 17.85
   * - ``u_subband3``
     - 39.57
     - 33.52
     - 22.00 (disabled)
     - 3.75
   * - ``u_subband4``
     - 38.88
     - 32.72
     - 31.85 (30.72 Msps)
     - 20.23
   * - ``u_subband5``
     - 39.20
     - 33.02
     - 22.00 (disabled)
     - 3.75
   * - top's own cells
     - 9.72
     - 6.32
     - 8.19
     - 4.99

``scripts/power_units`` splits a partition's run by unit (mW, SRAM macros
included in the total):

.. list-table:: By unit
   :header-rows: 1

   * - unit
     - ``u_subband0``, full, 1.1
     - 2.0
     - ``u_subband4``, partial, 1.1
     - 2.0
     - ``u_subband1``, disabled, 1.1
     - 2.0
   * - ``u_fir``
     - 12.94
     - 11.23
     - 11.53
     - 6.18
     - 9.80
     - 0.23
   * - clock tree
     - 6.40
     - 5.06
     - 6.40
     - 3.52
     - 6.40
     - 1.87
   * - ``u_nco``
     - 2.47
     - 1.64
     - 2.36
     - 1.50
     - 1.96
     - 0.65
   * - ``u_symbol_path``
     - 2.14
     - 0.17
     - 2.12
     - 0.17
     - 2.15
     - 0.18
   * - ``u_interp``
     - 0.67
     - 0.66
     - 0.67
     - 0.66
     - 0.51
     - 0.03
   * - ``u_sb_timing``, ``u_sb_regs``
     - 0.49
     - 0.25
     - 0.49
     - 0.25
     - 0.49
     - 0.31
   * - cells with no unit in their name
     - 13.06
     - 12.56
     - 8.28
     - 7.96
     - 0.70
     - 0.49
   * - SRAM macros
     - 33.01
     - 33.30
     - 32.94
     - 33.13
     - 32.77
     - 32.77
   * - total
     - 71.18
     - 64.87
     - 64.80
     - 53.36
     - 54.78
     - 36.52

Synthesis names most combinational and repair cells with no unit, so that row
holds much of the FIR's arithmetic. A disabled partition keeps its register file,
its input and timing units, its port registers, the NCO's phase and step and the
sine and cosine stages behind them clocked: 3.75 mW of logic, against 22.00 mW in
1.1. The top's own cells fall from 9.72 to 6.32 mW on the full workload, mostly in
``sum6`` (1.24 to 0.64 mW) and the register file (0.83 to 0.05 mW).

What was not run
----------------

The power runs took the layouts of the working tree at ``e2b6759``, whose final
DEFs the release run at ``ca56f5b`` rebuilt byte for byte (the later commits
change the bench's cases and documents only); they were not repeated in the
release clone. The SRAM figures rest on the kit's fakeram views and are estimates.
