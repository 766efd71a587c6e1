Release 3.0
===========

Release 3.0 is a new base layout of the top around release 2.1's partition. It
carries each partition's ``smp_first`` to the hub, checks every partition's marks
and first samples there against the top's own timing (``ERROR[25:20]``), folds in
release 2.2 (``SUM_SHIFT`` resets to 3), reads ``ID`` 0x7D5E0603 and adds spare
repeaters along the buses. It was built and judged by one run of ``make signoff
SIGNOFF_RECORD=1`` in a clean clone of ``8343cf6`` beside the locked limits (lock
compared), with an empty ``HOME``. An earlier run of the same kind at ``8662283``
stopped at the top's sign-off, whose structure check failed because its
configuration still listed ``ahb_hwdata[25:22]`` as unread, although ``ERROR``
now takes them. ``8343cf6`` shortens the list to bits 31:26 and changes nothing
else that a build reads. Its other 28 checks of the top passed there, and the
final DEFs of both runs are equal.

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
     - functional setup +11.4 ps (SS), hold +8.6 ps (FF); scan shift setup
       +2,608.7 ps, hold +12.1 ps (FF)
   * - clock across both levels
     - insertion 554.1 ps, skew 72.6 ps at SS; 344.8 ps and 48.4 ps at FF
   * - project checks
     - four-state reset (3 orders), scan shift of 28 chains (7,344 shifts at
       the top, 7,272 in a partition), 6 stages for every partition and 3 for
       ``smp_first`` to the hub input register, channels (widest 9.828 um),
       floorplan and outline of both levels with the spare groups, the bus
       spares and the 8 abutting revision pairs, SLVT 13.3% and 18.1%, gating
       coverage of both levels and its negative test, the clock gate model
       against the cell: all passed
   * - forced alignment faults on the routed top (``check-align-netlist``)
     - ``force_first`` and ``force_mark`` on partition 2: BENCH PASS, 889,320
       cycles each
   * - ``signoff/pending``
     - empty

The whole ``make signoff`` took 80 minutes, its first half beside the stopped
run's last checks, and ended ``sign-off: 16 passed, 0 failed``. ``make handoff`` and ``make
check-handoff-negative`` then passed in the same clone: the views of the
partition and the top were built and checked, the top timed from its views alone
gives setup +12.6 ps (sign-off +12.6) and hold +8.6 ps (sign-off +10.1), and 5 of
5 and 7 of 7 damaged views were caught.

The partition's final DEF has the sha256 ``a0e06674fad8ddcf…``, release 2.1's,
and its sign-off gives 2.1's figures: setup +6.5 ps (SS), hold +9.8 ps (FF),
utilization 60.6%, static drop 0.37%, port registers within 17.9 ps of their
mean. Its bench now plays the seven runs of release 3.0. Its coverage is 99.8%
of lines and branches, and its mutant draws caught 28 of 30 (one proved
equivalent, one set aside by the command's rule) and 19 of 20 (2.1: 28 and 18).
The stopped run at ``8662283`` gave 29 of 30 and did not list the ``sincos``
adder's low bit (survivor 9 here) as a survivor. That mutant is equivalent,
because it changes only ``rb_sum[0]``, which nothing reads. The command gives
its proof of a mutant 20 s of CPU time. The same proof ended ``Networks are
equivalent`` 18.3 s and 18.7 s after it started in two earlier runs of the
partition, and in this run, with eight jobs beside it, its log ends without a
verdict, so the mutant stayed a survivor. With the mutant applied by
hand, all seven runs of the bench pass with the unmutated bench's text, from
both starts and in six repetitions, so the bench plays no part in the
difference.
The top's final DEF has the sha256 ``930a43084253…``. Its static drop is 0.73%
(limit 2.25%), its port registers stand at most 11.5 ps from their mean (limit
33.9 ps), and its coverage is 99.7% of lines and 99.1% of branches, with 29 of
30 and 20 of 20 mutants caught. The one survivor of each level is in the
document "txdfe verification".

Worst paths
-----------

.. code-block:: text

   subband  setup/func/SS  0.006503 ns, sym_valid to word_tag[3]$_DFFE_PP_/D
   subband  hold/func/FF   0.00983 ns, sym_data[31] to word_data[31]$_DFFE_PP_/D
   txdfe    setup/func/SS  0.012613 ns, u_sta_b_sym.g_skid.main_data[20]$_DFFE_PP_/QN to u_subband2/sym_data[20]
   txdfe    hold/func/FF   0.01013 ns, u_coef_synth.window_q[13]$_DFFE_PP_/QN to u_coef_synth.window_q[12]$_DFFE_PP_/SI

The partition's paths are release 2.1's: the symbol input into its word
register, limited by the port budget that gives 450 ps of the period to the
top's station and band segment, and the symbol data's port register with no
logic behind the port, padded to +9.8 ps at FF.

The top's setup path is the symbol bus from station b in the band to partition
2, the longest segment of the bus plan. The station's output inverter drives
both partitions 2 and 5 and stands at the hub's west edge, so the route runs
east along the band and up the east channel, through ten repeaters:

.. code-block:: text

     0.5230 ^ u_sta_b_sym.g_skid.main_data[20]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     0.6107 ^ u_sta_b_sym.g_skid.main_data[20]$_DFFE_PP_/QN
     0.7262 v _16227_/Y (INVx8_ASAP7_75t_SL)
     ...    8 buffers of the repair
     0.9420 v u_subband2/sym_data[20] (subband)

It met at +57.9 ps in release 2.1, and the routed repair's new margin holds it at
+12.6 ps (:doc:`txdfe-09-bus-spares`). The top's hold path is a scan stitch
between two registers of the synthesizer's window behind one clock gate, QN
straight to SI, held at +10.1 ps at FF against the 8 ps uncertainty.

New paths
---------

The alignment check's worst setup path, from the final stage's report, is into
its slot count (``u_align_check.slot_left[14]``) at +22.5 ps; its worst hold is
+12.9 ps. The new ``smp_first`` wires, timed flat across both levels:

.. code-block:: text

   bus    segment                     setup_ps   hold_ps
   first  p0 p3 to station a             203.5      63.9
   first  station a to station b         228.9     112.0
   first  station b to hub, p0 p3         73.5     180.3
   first  p1 p4 to station b             195.6      49.7
   first  station b to hub, p1 p4         80.3     172.8
   first  p2 p5 to hub                   273.3      81.6

Every segment of the bus plan, timed flat across both levels (worse of SS and FF
in functional mode):

.. code-block:: text

   bus    segment                     setup_ps   hold_ps
   sym    steer to p0 p3                  17.4      81.1
   sym    steer to station a             107.7      68.3
   sym    station a to p1 p4              50.9      76.7
   sym    station a to station b         125.1      74.6
   sym    station b to p2 p5              11.4      89.8
   ready  p0 p3 to steer                 124.9      41.8
   ready  p1 p4 to station a             124.3      58.9
   ready  p2 p5 to station b             122.7      64.6
   cw     hub to p2 p5                    25.2     122.0
   cw     hub to station b               103.7      81.0
   cw     station b to p1 p4              30.0     153.5
   cw     station b to station a          95.6      74.5
   cw     station a to p0 p3              70.5     103.6
   tim    hub to station b               152.0     169.9
   tim    station b to station a         180.7     128.5
   tim    station a to p0 p3              72.7      91.1
   tim    station b to p1 p4              96.9     144.0
   tim    hub to p2 p5                   198.5     101.7
   smp    p0 p3 to station a             172.9      56.5
   smp    station a to station b         146.7      85.5
   smp    station b to hub, p0 p3         73.5     110.1
   smp    p1 p4 to station b             192.0      41.4
   smp    station b to hub, p1 p4         80.3      80.9
   smp    p2 p5 to hub                   148.8      78.3
   first  p0 p3 to station a             203.5      63.9
   first  station a to station b         228.9     112.0
   first  station b to hub, p0 p3         73.5     180.3
   first  p1 p4 to station b             195.6      49.7
   first  station b to hub, p1 p4         80.3     172.8
   first  p2 p5 to hub                   273.3      81.6
   sts    p0 p3 to station a             172.0      55.3
   sts    station a to station b         149.5      86.9
   sts    station b to hub                67.3     153.4
   sts    p1 p4 to station b             186.5      50.0
   sts    p2 p5 to hub                   128.7      80.4
   free   p0 p3 to steer                 258.3      65.9
   free   p1 p4 to station a             187.1     104.5
   free   p2 p5 to station b             174.0      91.7
   free   station b to station a         265.5     103.3
   free   station a to steer             297.5      50.5
   event  steer to station a             293.5     100.3
   event  station a to station b         208.3      98.9
   event  station b to hub                54.6     159.5

No partition carries a feedthrough.

Spares of the top
-----------------

The final stage's spare report (``reports/10_final.spares.txt``), which the
floorplan check holds to its limits:

.. code-block:: text

   groups 15 cells 210
   bus groups 20 cells 160
   unit                           cells farthest um  cell
   u_align_check                     57        44.0  u_align_check.slot_left[6]
   u_coef_synth                    1482        48.4  u_coef_synth.u_sincos.ra_high_s8[5]
   u_sum6                           455        46.2  u_sum6.first_q[5]
   ... (42 units, all within 48.4 um; limit 60)

   bus, kind                      cells farthest um  cell
   cw repeater                     1076        53.5  rebuffer2460
   cw station                        88        31.8  u_sta_b_cw.g_plain.g_data.data_q[22]
   event repeater                    22        46.2  load_slew6609
   smp repeater                    2323        53.2  hold4955
   smp station                      456        42.5  u_hub_smp5_0.g_plain.g_data.data_q[15]
   sts repeater                     490        51.0  rebuffer59
   sym repeater                    1306        53.4  load_slew7678
   tim repeater                      72        52.4  load_slew7345
   every bus                       6130        53.5  rebuffer2460

The unit spares are 210 cells (0.94% of the top's 22,384) and the bus spares
160 (0.71%), in groups of four ``BUFx3`` SLVT buffers, two ``INVx2`` SLVT
inverters and a tie pair. In release 2.1 a bus repeater stood up to 190 um from
any spare. The check failed as it must on a copy with the bus buffers moved to
the die's corner (``FAIL: bus cw repeater load_slew5630 is 773.4 um from a spare
BUFx3_ASAP7_75t_SL`` on the trial layout).

Power
-----

``make power`` on the working tree's layouts, whose final DEFs equal the release
run's, by release 2.0's method: six partition runs and the top's own cells, TT,
over each case's checked samples. Logic is everything but the SRAM macros.

.. list-table::
   :header-rows: 1

   * - case
     - logic 2.1 (mW)
     - logic 3.0 (mW)
     - total 2.1 (mW)
     - total 3.0 (mW)
     - alignment check (mW)
   * - full workload
     - 203.35
     - 203.59
     - 403.38
     - 403.63
     - 0.07
   * - partial load
     - 66.14
     - 66.31
     - 263.51
     - 263.68
     - 0.07

The top's own logic went from 6.25 to 6.50 mW on the full workload and from
4.97 to 5.14 mW on the partial load (2.1's figures from its power runs of the
release record, ``build/power/2.1``). The check's
share counts its named cells; its two clock gates' leaves are in the clock
tree's 2.21 mW, and the 18 first flags in their stations' figures.

Testbench
---------

The bench is release 2.2's patched bench with the alignment checks. Against it
(commit ``954e2f4``, where the patch was folded in), ``tb/`` changed in two files
with 288 lines added and 5 removed: ``txdfe_tb.sv`` (``ID`` 0x7D5E0603, the
arming tracker and the read of ``ERROR[25:20]`` at the end of every case, the
forced tests' expectations, and ``clip``'s stop, restart, new spacing and
threshold slots) and ``sample_checker.sv`` (a ``sym_sync`` restart a whole
number of samples later). The forcing module, the netlist's sequential cell
models and the make targets are new in ``tests/align/``. The four-state run's
bench changed its ``ID`` only.

The bench's seven runs took 84 s in the partition's configuration and 79 s in
the top's in the release run, against the command's goal of 40 s, which it
notes and passes (2.1's six runs: 75 and 77 s; 2.2's seven: 69 s). In the top's
run, ``align`` took 39.1 s, ``clip`` 10.7 s, ``regs`` 7.3 s, ``workload`` 7.0 s,
``partial`` 6.1 s, ``rewrite`` 4.5 s and ``reset_shift`` 4.1 s of simulation.
``align`` alone takes about the whole budget, since it plays more than one half
subframe. The forced runs, outside the command's bench, take about a minute each
(65.6 s of simulation for ``force_first`` on the routed top).

A fault forced at a partition's output port is the only way to see a bit of
``ERROR[25:20]`` set, because correct hardware never sets one. The forced runs
show on the RTL and on the routed top that only the forced partition's bit is
set, that a write of 1 clears it, and that it stays clear through the next half
subframe. Run without the forcing, or with the late mark on another partition,
they fail. The partition's mutant of ``sb_timing`` that changes only
``smp_first`` (``due_write + 3'd3``) is caught by ``clip``; the other six runs
miss it (the document "txdfe verification" gives why). The clip thresholds at
exactly 32,767 and -32,768 are now tested in ``clip``. Bit 1 of the
half-subframe number stays untested, since it needs 1,474,556 cycles after a
``sym_sync``.

Picture
-------

``doc/txdfe.png`` is the routed top of this run (``make readme-picture``).

Not run
-------

The antenna check is not applicable to the kit, as in every release. The power
figures come from the working tree's layouts, whose final DEFs have the same
sha256 as the release run's. The netlist forced runs take the project's own
models of the kit's sequential cells, which are not proved against the kit's.
