Power and gating coverage of release 1.1
========================================

Release 1.1 is the baseline of release 2.0. It was measured on its own layouts,
the partition as released in 1.0 (final DEF sha256 ``0ff967b3…``) and the ECO top
(``64473705…``), both from ``make signoff`` at 85b2acd, copied to ``build/r11``.
The sources are 1.1's own (``git archive 85b2acd``) with this tree's case files,
since the partial-load case is new. ``make power-1.1`` repeats the runs, and
``make release-1.1-build`` rebuilds the layouts from 85b2acd first: run once in
a clean clone of this tree, it took 5 minutes and gave both final DEFs byte for
byte.

Method
------

Power is the sign-off command's power check at TT, on the final netlists with
their extracted parasitics, with the activity of the bench's workload test
counted over the span of each case's checked output samples only
(``[power] from_ns`` and ``to_ns``). ``scripts/power_window`` finds the spans on
the RTL simulation: the ``clk`` edges that load the first and the last checked
sample into the output register.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - checked samples
     - window (ns)
     - cycles
   * - ``workload``
     - ``+test=workload``
     - 0 to 3,000
     - 96,919.761 to 103,021.761
     - 9,000
   * - ``partial``
     - ``+test=workload +case=partial +last=20792``
     - 17,792 to 20,792
     - 114,561.999 to 120,663.999
     - 9,000

The partition's run measures one named instance, so every case takes six
partition runs, one for each of ``u_subband0`` to ``u_subband5``, and one run of
the top for the top's own cells (its figure less the partitions', which it counts
under macro power). ``scripts/power_sum`` adds them. The SRAM views charge every
clock edge whatever the chip enable, so the SRAM macros are shown apart and the
targets are set on the rest, the logic column below. The SRAM figures rest on the
kit's fakeram Liberty and are estimates.

A first window in the partial case, samples 0 to 3,000, was moved: at 7.68 Msps
partition 0 cannot play slot 0, and its first output is sample 17,792, so in
samples 0 to 3,000 only two subbands played.

Results
-------

Power in mW at TT. Sequential, clock and combinational split the logic column;
leakage is part of them.

.. list-table:: Full workload, six subbands at 30.72 Msps, filters at their longest
   :header-rows: 1

   * - part
     - logic
     - SRAM
     - total
     - sequential
     - clock
     - combinational
     - leakage
   * - each partition (0 to 5)
     - 38.17 to 39.93
     - 33.01 to 33.06
     - 71.18 to 72.99
     - 18.93 to 19.22
     - 6.52
     - 12.72 to 14.19
     - 1.09
   * - top's own cells
     - 9.72
     - 0
     - 9.72
     - 4.44
     - 2.46
     - 2.82
     - 0.10
   * - block
     - 244.65
     - 198.27
     - 442.91
     - 118.88
     - 41.55
     - 84.22
     - 6.64

.. list-table:: Partial load, partitions 0, 2 and 4 at 7.68, 15.36 and 30.72 Msps, half-length filters, 1, 3 and 5 disabled
   :header-rows: 1

   * - part
     - logic
     - SRAM
     - total
     - sequential
     - clock
     - combinational
     - leakage
   * - ``u_subband0`` (7.68 Msps)
     - 27.14
     - 32.81
     - 59.95
     - 16.07
     - 6.51
     - 4.56
     - 1.10
   * - ``u_subband2`` (15.36 Msps)
     - 30.35
     - 32.91
     - 63.26
     - 16.94
     - 6.51
     - 6.90
     - 1.10
   * - ``u_subband4`` (30.72 Msps)
     - 31.85
     - 32.94
     - 64.80
     - 17.39
     - 6.52
     - 7.94
     - 1.10
   * - ``u_subband1``, ``3``, ``5`` (disabled), each
     - 22.00
     - 32.77
     - 54.78
     - 15.09
     - 6.51
     - 0.40
     - 1.11
   * - top's own cells
     - 8.19
     - 0
     - 8.19
     - 4.15
     - 2.46
     - 1.58
     - 0.11
   * - block
     - 163.54
     - 196.98
     - 360.52
     - 99.82
     - 41.54
     - 22.18
     - 6.74

A disabled partition still draws 22.0 mW of logic, 81% of a running one at the
same load, almost all of it sequential and clock power: its registers are clocked
in every cycle and only their data stands still. Release 2.0's targets follow:
at most 244.65 mW of logic on the full workload, and at most 98.12 mW (40% below
163.54) on the partial load.

Gating coverage
---------------

``scripts/gate_coverage`` read the synthesized netlists of 1.1 (the partition's
and the ECO top's ``1_synth.v``). It counts a flop as holding when its next state
depends on its output, is positive unate in it, and equals it for some input, so
an adder's bit (an accumulator or counter) does not count. The clock gate table
did not exist yet, so every holding bank of 8 or more flops was unlisted, and the
check failed on both levels, as expected: 40 banks in the partition and 32 at the
top.

.. list-table:: Partition, release 1.1 (20 gates)
   :header-rows: 1

   * - unit
     - flops
     - behind a gate
     - holding
   * - partition's own registers
     - 165
     - 0
     - 76
   * - ``u_fir``
     - 5,478
     - 0
     - 1,607
   * - ``u_interp``
     - 1,089
     - 1,080
     - 1
   * - ``u_nco``
     - 1,132
     - 260
     - 49
   * - ``u_sb_regs``
     - 325
     - 256
     - 49
   * - ``u_sb_timing``
     - 185
     - 0
     - 102
   * - ``u_symbol_path``
     - 1,197
     - 0
     - 842
   * - ``u_reset_sync``
     - 2
     - 0
     - 0
   * - total
     - 9,573
     - 1,596
     - 2,726

.. list-table:: Top, release 1.1 (1 gate)
   :header-rows: 1

   * - unit
     - flops
     - behind a gate
     - holding
   * - ``u_coef_synth``
     - 1,478
     - 1,406
     - 179
   * - ``u_reg_bank``
     - 465
     - 0
     - 460
   * - ``u_steer``
     - 128
     - 0
     - 89
   * - ``u_sta_a_sym``, ``u_sta_b_sym``
     - 176
     - 0
     - 174
   * - ``u_ahb_slave``
     - 74
     - 0
     - 68
   * - ``u_cw_arbiter``
     - 49
     - 0
     - 40
   * - ``u_sum6``
     - 441
     - 0
     - 0
   * - ``u_timing_gen``
     - 32
     - 0
     - 2
   * - stations, hubs and resets (36 units)
     - 628
     - 0
     - 0
   * - total
     - 3,471
     - 1,406
     - 1,012

The holding count includes the flops that hold behind a gate (34 in the
partition's NCO and 130 in the synthesizer's datapath). The check took 10.3 s on
the partition and 5.0 s on the top. ``make check-gating-negative`` then passed an
intact hand-made netlist and failed on each damaged copy (the listed bank
renamed, an accumulator's addend tied low so that it holds, the netlist cut
short, a table row that cannot be read).
