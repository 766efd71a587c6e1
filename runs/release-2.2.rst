Release 2.2
===========

Release 2.2 is the first metal-only ECO on release 2.1's routed top. The reset
value of ``SUM_SHIFT`` goes from 1 to 3, and the revision field of ``ID`` steps
from 0x01 to 0x02, so ``ID`` reads 0x7D5E0602. The partition is release 2.1's,
untouched. The change to RTL, testbench, model, case generator and documents is
``eco/release-2.2.patch``, which make applies to a copy under ``build/eco2/src``,
and the layout change is the scripted stage ``make eco2`` on 2.1's routed
database (:doc:`../doc/eco`). It was built and judged in the same run of ``make
signoff SIGNOFF_RECORD=1`` as release 2.1, in a clean clone of ``df082da`` beside
the locked limits (lock compared) (:doc:`release-2.1`). Its final DEF (sha256
``a6f4d279…``) is byte for byte the one of the working tree from which the
touched paths and the picture below were made, and of the trial run
(:doc:`txdfe_eco2-02-layout`).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/txdfe_eco2.toml``
     - ``SIGNOFF PASS txdfe_eco2: 30 passed``; not applicable antenna,
       rebuilt, faults, record (figures written)
   * - its ``frozen`` check against release 2.1's final DEF
     - 15 of 15: base layers, placement, ports, pins and outline 0 changes,
       and 0 changes on V4 to M9
   * - its goals
     - cells added 0, removed 0, moved 0, resized 0 (each at most 0); nets
       routed again 6 (at most 6)
   * - its ``equiv`` and ``rtl`` checks
     - the ECO's final netlist equal to the patched synthesis in all 3,478
       registers, 75 outputs and 546 macro inputs; against the patched RTL,
       3,381 registers proved and 97 of 11,055 compare points on 20,000
       random cycles (the synthesizer's sine and cosine pipeline), 0
       differences in 64 random runs
   * - ``make equiv-txdfe_eco2``
     - the ECO's final netlist proved equal to the patched RTL in full
       (the proof passed, with scan enable held at 0)
   * - the patched bench
     - seven runs pass on the patched RTL in 69 s (40 s budget, missed as in
       2.1), and on the patched synthesis and the ECO's final netlist from
       four start states each; coverage 99.7% of lines and 99.1% of branches,
       mutants 29 of 30 and 20 of 20
   * - timing, drop, DRC and LVS of the ECO's top
     - setup +15.7 ps (SS), hold +8.6 ps (FF), both 2.1's paths; static drop
       0.79% VDD and 0.81% VSS; DRC 0 violations; LVS 0 shorts, 0 of 22,128
       nets open
   * - ``make eco2-check``
     - 1 spare used of 210, of its kind; the 8 revision pairs abut and read
       0x02; every cell in its place with its master and every clock net's
       wiring as at the start. ``make eco2-check-negative`` caught all 10
       damaged copies (a register added, another register changed, the spare
       renamed, of another kind, another spare driving the net, a revision pair
       apart, a wrong revision, a moved cell, a resized cell, a moved trunk
       wire)
   * - project checks on the ECO's top
     - flat timing of both levels: functional setup +14.0 ps (SS), hold
       +3.5 ps (FF), scan shift setup +2,613.8 ps, hold +6.2 ps, as on 2.1;
       the clock across both levels: insertion 556.8 ps and skew 56.8 ps at
       SS, as on 2.1; the four-state run of the patched RTL in its three reset
       orders; scan shift of 28 chains (7,344 shifts); 6 stages for every
       partition; channels; the floorplan check (``15 spare groups of 210
       cells, 1 used by an ECO``, the revision pairs abutting); SLVT 14.1%:
       all passed
   * - ``make handoff`` and ``check-handoff-negative`` (at ``33a756c``)
     - 2.2's views built and checked beside the partition's; the top timed
       from its views gives setup +15.7 ps and hold +7.8 ps (sign-off +15.7
       and +8.6); 7 of 7 damaged views caught

The patch
---------

The patched RTL was synthesized onto the spare kinds, the two register kinds
that synthesis needs and the macros. Its registers were paired with release
2.1's by their RTL names without the suffix that encodes the reset value. The
cones stage found one changed register and the two revision bits, and found the
changed register's new data input as one spare XOR2 over two nets already in
the layout, proved equal by z3:

.. code-block:: text

   paired: u_reg_bank.sum_shift[1]$_SDFFE_PP0P_ as u_reg_bank.sum_shift[1]$_SDFFE_PP1P_
   revision bit 0: 1 loads from u_reg_bank.u_revision.g_bit[0].u_high to u_reg_bank.u_revision.g_bit[0].u_low
   revision bit 1: 1 loads from u_reg_bank.u_revision.g_bit[1].u_low to u_reg_bank.u_revision.g_bit[1].u_high
   u_reg_bank.sum_shift[1]: 1 spare cells over _06056_ and net1531, 16 forms tried
   registers paired 3478 renamed 1 changed 1: u_reg_bank.sum_shift[1]

``_06056_`` is the register's old data input, which is low whenever the
synchronous reset is asserted, and ``net1531`` is a copy of that reset beside the
register. Their exclusive OR is the old next value with a reset value of 1. The
register keeps its 2.1 instance, clock and scan chain; only its D pin moves to
the spare's output. No gate was replaced, so no cell lost its loads.

Spares used, nets rerouted, spares left
---------------------------------------

.. list-table::
   :header-rows: 1

   * - kind
     - instance
     - group
     - distance from the cells it connects
   * - ``XOR2x1_ASAP7_75t_R``
     - ``spare_g12_xor2``
     - ``spare_g12``
     - 9.49 um

Six nets were routed again, in a scratch session in which the other 22,120
nets were held as special wiring, and spliced into the edited DEF:

.. list-table::
   :header-rows: 1

   * - net
     - wire before (um)
     - wire after (um)
     - layers after
   * - ``u_reg_bank.u_revision.value[0]``
     - 0.32
     - 0.13
     - M3
   * - ``u_reg_bank.u_revision.value[1]``
     - 0.05
     - 0.22
     - M2
   * - ``spare_g12_low`` (the group's tie net)
     - 7.78
     - 7.79
     - M2 to M4
   * - ``_06056_`` (old data input, now the spare's input)
     - 0.70
     - 9.27
     - M2 to M4
   * - ``net1531`` (reset copy, now also the spare's input)
     - 8.66
     - 27.81
     - M2 to M4
   * - ``eco2_net0`` (spare output to the register's D)
     -
     - 9.43
     - M2 to M4

Each revision bit's net keeps its name and its load and is driven by the other
tie of its abutting pair. Group ``spare_g12`` has 11 free logic spares left and
every other group 12 (of 12, the tie cells aside): 179 free logic spares at the
top, and the partition's 35 groups untouched.

.. image:: release-2.2-eco.png
   :alt: the ECO's area in the hub, the spare XOR2 of group 12 labelled and the
         rerouted nets drawn in magenta

Touched paths
-------------

``make eco2-touched``: the touched endpoints and nets, worst slack in ps, timed
by sta on the final netlists and SPEF of release 2.1 and 2.2, setup at SS and
hold at FF.

.. list-table::
   :header-rows: 1

   * - endpoints or net
     - setup 2.1
     - setup 2.2
     - hold 2.1
     - hold 2.2
   * - ``u_reg_bank.sum_shift[1]/D``
     - 196.9
     - 131.2
     - 68.4
     - 83.8
   * - ``u_reg_bank.sum_shift[0]/D``
     - 190.1
     - 190.1
     - 45.5
     - 45.5
   * - ``u_reg_bank.rdata[*]/D`` (32)
     - 62.0
     - 62.0
     - 42.9
     - 42.9
   * - through ``net1531``
     - 105.1
     - 96.3
     - 92.4
     - 96.8

The revision and tie nets carry no timed path. The register's setup fell by
65.7 ps with the spare and its 27.8 um of new wire, and stays far from the
block's worst path.

The new case
------------

The patch adds the case ``reset_shift``: six subbands at 30.72 Msps that never
write ``SUM_SHIFT``, each partition at the largest level whose part stays within
43,689. From the model, the largest part is 43,689 and the largest shifted sum
32,766, with no clipped sample at a shift of 3 (1,742 of 3,000 clip at 0, 749 at
1, 523 at 2). The generator's line for it:

.. code-block:: text

   reset_shift: 4608 symbol words, 3000 samples, n_last 2999, 108310 cycles, 0 saturated, slack 53370 cycles, largest part 43689, largest shifted sum 32766

On the unpatched RTL the run fails at sample 0 (output at the rail, 32,767
against 11,998), as do the reset checks of ``align`` and ``regs``
(:doc:`txdfe_eco2-01-bench`).


Repeat at 1d119e2
-----------------

CI failed on ``677d4fe``: the verification plan had gained a section after the
patch was made, so the patch's hunk for that document no longer applied, and the
patched model, bench, ECO checks and proof could not run. ``1d119e2`` rebases
that hunk onto the document's new last section and changes nothing else. In a
clean clone of ``1d119e2`` beside the locked limits, ``.ci/run`` with an empty
``HOME`` passed (``19 passed, 0 failed``, 35 minutes), and then ``make signoff``,
without ``SIGNOFF_RECORD``, so that each level's ``record`` check compares its
figures with ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS subband: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS txdfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS txdfe_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   sign-off: 25 passed, 0 failed

The run took 110 minutes. The three final DEFs (sha256 ``a0e06674…``,
``9bcdb13a…``, ``a6f4d279…``) equal the release run's byte for byte, and the
sign-off slacks are the same: partition +6.5 / +9.8 ps, top and ECO top +15.7 /
+8.6 ps. The bench's runs took 68 s (partition's configuration), 66 s (top's)
and 64 s (the ECO's seven), still over the 40 s goal. ``make handoff`` and
``make check-handoff-negative`` then passed in the same clone (5 of 5, 7 of 7
and 7 of 7 damaged views caught).
