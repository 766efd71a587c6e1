Release 2.1
===========

Release 2.1 is a new base layout of both levels with spare cell groups and the
revision field of ``ID`` driven from tie pairs that one via can set. Function,
ports and the testbench are release 2.0's. It was built and judged by one run of
``make signoff SIGNOFF_RECORD=1`` in a clean clone of ``df082da`` beside the
locked limits (lock compared), the run that also built and signed off release
2.2 (:doc:`release-2.2`). Its final DEFs (partition sha256 ``a0e06674…``, top
``9bcdb13a…``) are byte for byte those of the working tree from which the power
runs below were made. The hand-off ran afterwards in the same clone at
``33a756c``, which changes the hand-off check's margin, a make prerequisite and
documents, and no layout.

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
     - functional setup +14.0 ps (SS), hold +3.5 ps (FF); scan shift setup
       +2,613.8 ps, hold +6.2 ps (FF)
   * - clock across both levels
     - insertion 556.8 ps, skew 56.8 ps at SS; 346.7 ps and 38.7 ps at FF
   * - project checks
     - four-state reset (3 orders), scan shift of 28 chains (7,344 shifts at
       the top, 7,272 in a partition), 6 stages for every partition, channels
       (widest 9.828 um), floorplan and outline of both levels with the spare
       groups and the 8 abutting revision pairs, SLVT 13.3% and 14.1%, gating
       coverage of both levels and its negative test, the clock gate model
       against the cell: all passed
   * - ``signoff/pending``
     - empty
   * - ``make handoff`` (at ``33a756c``)
     - views of the partition and the top built and checked; the top timed
       from its views alone gives setup +15.7 ps (sign-off +15.7) and hold
       +7.8 ps (sign-off +8.6)
   * - ``make check-handoff-negative``
     - at ``df082da`` the top's copy with its SPEF capacitance unit written as
       FF moved the slack by only +22.4 ps and -22.7 ps and passed the 25 ps
       margin (6 of 7 caught). With the margin at 10 ps (``33a756c``), 5 of 5
       and 7 of 7 were caught

The whole ``make signoff`` took 120 minutes and ended ``sign-off: 25 passed, 0
failed``; its steps for release 2.2 are in :doc:`release-2.2`.

The partition's utilization is 60.6% (limit 62%). Static drop is 0.35% VDD and
0.37% VSS in the partition (limit 0.75%), 0.79% and 0.81% at the top (limit
2.25%). Port registers stand at most 17.9 ps (partition) and 10.2 ps (top) from
their mean clock arrival (limit 33.9 ps). Coverage is 99.8% of lines and
branches in the partition, and 99.7% of lines and 99.1% of branches at the top.
The mutant draws caught 28 of 30 (one proved equivalent, one set aside by the
command's rule) and 18 of 20 in the partition, 29 of 30 and 20 of 20 at the top.
Every survivor is one of release 2.0's, analysed in the document "txdfe
verification". The bench's six runs took 75 s (partition's configuration) and 77
s (top's) against the command's 40 s, which it notes and passes (run record
"Testbench run time on the gated RTL").

The worst paths of each level's sign-off:

.. code-block:: text

   subband  setup/func/SS  0.006503 ns (at least 0), sym_valid to word_tag[3]$_DFFE_PP_/D
   subband  hold/func/FF   0.00983 ns (at least 0), sym_data[31] to word_data[31]$_DFFE_PP_/D
   txdfe    setup/func/SS  0.015726 ns (at least 0), u_coef_synth.u_sincos.p1b_s3[1]$_DFF_P_/QN to u_coef_synth.u_sincos.p2b_low_s4[19]$_DFF_P_/D
   txdfe    hold/func/FF   0.008615 ns (at least 0), u_sum6.smp_q[7]$_SDFF_PP0_/QN to u_sum6.smp_q[1]$_SDFF_PP0_/SI

The partition's setup path is the symbol input into its word register, as in
2.0. It is limited by the port budget, which gives 450 ps of the 678 ps to the
top's station and band segment, and leaves the input buffer and six gates of
the word decode 147 ps after the clock's 209 ps at the register:

.. code-block:: text

                              0.4500    0.6588 ^ input external delay
     1    1.3240    0.0155    0.0030    0.6617 ^ sym_valid (in)
     3    1.7658    0.0084    0.0158    0.6775 ^ input2114/Y (BUFx6f_ASAP7_75t_SL)
     ...
     1    0.5872    0.0211    0.0270    0.8058 ^ _085102_/Y (AO332x1_ASAP7_75t_SL)
                                        0.8059   data arrival time
                                        0.8124   data required time
                                        0.0065   slack (MET)

Its hold path is the symbol data's port register with no logic behind the port,
padded to +9.8 ps at FF, and limited by the setup budget of the same input. The
top's setup path is a stage of the coefficient synthesizer's sine and cosine
pipeline, an adder of 15 gates behind the pipeline's clock gate, 602 ps from
clock to data in a period of 678 ps. The top's hold path is the scan stitch
between two output port registers of the summation, QN straight to SI, whose
capture clock comes from a neighbouring leaf 42 ps later. The repair left it at
+8.6 ps against the 8 ps uncertainty. With the spares in, the top's worst setup
moved from 2.0's symbol input (+16.8 ps) to the synthesizer's pipeline
(+15.7 ps), and its hold from +9.3 to +8.6 ps. The partition went from +9.1 to
+6.5 ps of setup and from +7.1 to +9.8 ps of hold.

Flat timing gave the functional hold at FF as +3.5 ps, from the symbol tag input
into the top's ``u_steer.free_q[1]``, a path that the top's own sign-off times
at its port and meets there. Flat setup is +14.0 ps at SS.

Spare groups
------------

Each level's final stage reports its groups (``reports/10_final.spares.txt``),
and the floorplan check holds every unit to its limit and finds no spare in use.

.. list-table::
   :header-rows: 1

   * - kind
     - a group
     - partition (35 groups)
     - top (15 groups)
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - 70
     - 30
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 70
     - 30
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 70
     - 30
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``BUFx2`` (RVT)
     - 1 each
     - 35 each
     - 15 each
   * - ``SDFHx1``, ``ICGx1`` (RVT)
     - 1 each
     - 35 each
     - 15 each
   * - ``TIEHIx1``, ``TIELOx1`` (RVT)
     - 1 each
     - 35 each
     - 15 each
   * - all
     - 14
     - 490 (0.90% of 54,148 cells)
     - 210 (0.97% of 21,610 cells)

Largest distance from any cell of a unit to the middle of its nearest group (x
plus y), partition, limit 40 um:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - farthest (um)
   * - ``u_symbol_path``
     - 1,224
     - 36.0
   * - ``u_fir``
     - 5,540
     - 23.2
   * - ``u_interp``
     - 1,098
     - 23.1
   * - ``u_nco``
     - 1,161
     - 22.7
   * - ``u_sb_timing``
     - 191
     - 20.8
   * - ``u_sb_regs``
     - 337
     - 20.1
   * - ``u_reset_sync``
     - 2
     - 18.7

Top, limit 60 um, the units above 40 um and a few others (the report lists all
52):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - farthest (um)
   * - ``u_coef_synth``
     - 1,482
     - 45.1
   * - ``u_reg_bank``
     - 470
     - 43.8
   * - ``u_hub_smp2_1``
     - 37
     - 42.9
   * - ``u_timing_gen``
     - 35
     - 42.4
   * - ``u_hub_sts0``, ``u_hub_sts5``, ``u_hub_sts3``
     - 7 each
     - 41.8, 41.0, 40.9
   * - ``u_sta_b_smp1``
     - 37
     - 40.2
   * - ``u_sum6``
     - 449
     - 32.6
   * - ``u_steer``
     - 135
     - 14.9

Repeaters in the channels between partitions belong to no unit and stand up to
190.1 um from a group (``rebuffer453``). The revision field's eight tie pairs
stand abutting in the hub, each in one row.

Power
-----

``make power`` on the working tree's layouts (final DEFs equal to the release
run's), by release 2.0's method: six partition runs and the top's own cells, TT,
over each case's checked samples. Logic is everything but the SRAM macros.

.. list-table::
   :header-rows: 1

   * - case
     - logic 2.0 (mW)
     - logic 2.1 (mW)
     - total 2.0 (mW)
     - total 2.1 (mW)
     - spares 2.1 (mW)
   * - full workload
     - 204.20
     - 203.35
     - 404.26
     - 403.38
     - 0.0004
   * - partial load
     - 66.86
     - 66.14
     - 264.23
     - 263.51
     - 0.0004

The spares only leak: 0.058 uW in a partition's 490 and 0.025 uW in the top's
210, with no internal or switching power, in both cases. Release 2.1's logic
power split at the full workload is 87.53 mW sequential, 36.09 mW clock,
79.73 mW combinational and 6.74 mW leakage (2.0: 87.56, 36.89, 79.75 and 6.73).
A disabled partition draws 3.63 mW of logic (2.0: 3.75).

Not run
-------

The antenna check is not applicable to the kit, as in every release. The power
figures were not taken in the release clone itself; they come from the working
tree's layouts, whose final DEFs have the same sha256.
