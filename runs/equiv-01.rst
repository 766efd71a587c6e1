equiv 01: placed netlists against the RTL
=========================================

Both levels' placed netlists were proved equal to their RTL with
``make equiv-subband`` and ``make equiv-txdfe`` on placements that were up to
date with the checkout. The netlist is written from ``5_place.odb`` without taps
and without the scan outputs, and the reference drops the same outputs, since the
RTL ties them low. ``scan_en`` is held at 0, so the proof covers functional mode.
At the top the six partitions are black boxes, compared at their 91 input pins
each. The partition's own logic is proved at its own level.

Both proofs ended with exit 0, and the certificate of each was checked by a
separate proof checker. At the partition the run started from ``rst_n`` held low for
16 cycles of ``clk``. At the top, with two clocks, the checker counted no cycle
and started from ``rst_n`` and ``hresetn`` asserted together, and it did not look
for glitches on clocks and resets. The checker's own lines are kept in
``tools/equiv-01.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - cells in the netlist
     - register bits, RTL / netlist
     - outputs and box pins compared
     - proof, wall / CPU
     - peak memory
   * - subband
     - 50,444
     - 9,647 / 9,593
     - 46 and 1,138
     - 21.0 s / 43.5 s
     - 1,156 MB
   * - txdfe
     - 17,902
     - 3,536 / 3,470
     - 75 and 546
     - 12.0 s / 20.0 s
     - 529 MB

Writing the reference took 0.6 s and the netlist 0.2 s at each level, at 4
threads. The RTL has more register bits than the netlist by exactly those that
synthesis removed as unread (54 and 66, by the register list of the synthesis
stages). The checker relates the others by behaviour, not one to one by name.

The synthesis stages that the checker reads as hints were added to the synthesis
script. Both levels were synthesized with and without them from the same RTL,
and the netlists were byte for byte the same. At the partition the hints were
used. At the top they were not read, because the stages name ``subband`` without
defining it, and the proof did not need them.

First attempts
--------------

The first two attempts paired a netlist from one version of the RTL with a
reference from a later one, since the NCO's sine and the interpolator had changed
in between. Both ended without an answer (exit 2). The first took 109 s without a
reset in the job, and the checker asked for ``rst_n`` as the reset. The second,
with the reset, used up its budget after 22 minutes with 1,072 registers without
a partner, among them ``u_nco.u_sincos.square_high_s1``, which the older netlist
did not have. From one consistent copy of the checkout the proof took 20 s. In
the flow the reference and the layout both follow the RTL by their content
stamps, so one make call proves a matching pair.

Fault check
-----------

In a copy of the placed partition's netlist, one XOR2 cell was changed to XNOR2.
The target failed after 8 minutes 45 seconds with exit 2, once the budget of
600 s was spent, and listed 7,579 differing points, the first of them the write
enable of ``u_symbol_path.u_buffer.g_buffer[0].u_even``. A fault therefore fails
the target, but as no answer rather than as a counterexample. With a budget of
1,800 s the same fault took 21 minutes.

Not checked
-----------

- Scan shift mode, since ``scan_en`` is held at 0. The chains are covered by the
  scan shift simulation.
- Glitches and clock-domain crossings at the top.
- The routed netlist, which CI does not reach yet. Setting ``EQUIV_STAGE`` to the
  last stage moves the proof there.
