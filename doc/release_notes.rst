Release notes
=============

Release 1.1
-----------

Release 1.1 adds the clipped-sum flag, ``ERROR[19]``, and is otherwise release
1.0. The summation sets the flag when a valid output sample was clipped in I or
in Q, meaning that the sum after ``SUM_SHIFT`` lay outside -32,768 to 32,767
before saturation, so that software which sets ``SUM_SHIFT`` from the subbands'
powers can see clipped samples. The bit is write-one-to-clear and resets to 0,
and a clip in the cycle of its clear sets it again. No port, clock, crossing,
reset or partition changed, and the partition and its views are release 1.0's.

The change was made as an ECO on release 1.0's routed top (:doc:`eco`). The RTL,
testbench and model changes are the patch ``eco/release-1.1.patch``. The ECO
added 35 cells (25 gates copied from the patched synthesis, two scan flops and
eight tap buffers), removed the five cells of the old read path of bit 19,
moved and resized no start cell, and routed 133 of the release's nets again;
every clock net but the two leaf nets that took the new registers kept its
wiring.

It was built and judged by one run of ``make signoff SIGNOFF_RECORD=1`` in a
clean clone of ``85b2acd``, which rebuilt release 1.0 byte for byte first,
recorded in :doc:`../runs/release-1.1`.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/txdfe_eco1.toml``
     - ``SIGNOFF PASS txdfe_eco1``: 30 passed, not applicable antenna, rebuilt,
       faults and record
   * - the same run for release 1.0
     - ``SIGNOFF PASS subband`` (28 passed) and ``SIGNOFF PASS txdfe`` (29
       passed), the lock compared
   * - the ECO's own checks
     - new cells in ``hub_south``, new clocks free of clock gates, 201 of 203
       clock nets unchanged; each check caught its damaged copy
   * - flat timing of both levels
     - functional setup +11.2 ps (SS), hold +8.0 ps (FF); scan shift setup
       +2,581.4 ps
   * - clock across both levels
     - insertion 539.0 ps, skew 57.9 ps at SS
   * - project checks on the ECO layout
     - all passed (four-state reset, scan shift, stages, channels, floorplan,
       SLVT 24.2%)

Setup of the top at SS is +11.2 ps and hold at FF +10.3 ps. ``sum6``'s output
registers went from +76.4 to +63.6 ps (I) and from +117.9 to +101.7 ps (Q),
and the new ``sum_clipped`` register has +39.3 ps. Static drop (1.08%) and power
(367.5 mW) are unchanged.

The known weaknesses of release 1.0 stand. The clip run of the patched bench
never puts a sum exactly on 32,767 or -32,768, because its six equal subbands
give multiples of 6, so a threshold wrong in its lowest bits passes the bench.

Release 1.0 remains buildable: ``make gds-txdfe`` (and ``make signoff``) rebuild
its layouts byte for byte from this tree, since the ECO reads them and changes
nothing of the release's RTL, scripts or constraints.

Release 1.0
-----------

Release 1.0 is commit ``02242af``. The block is the full design at its targets:
six hardened ``subband`` partitions with 48 SRAM macros and the top level,
routed to GDS on the outline fixed at RTL freeze (partition 192.78 um by
141.48 um, die 637.416 um by 318.6 um).

The release was built and judged by one run of ``make signoff SIGNOFF_RECORD=1``
and then ``make handoff`` and ``make check-handoff-negative`` in a clean clone of
that commit, recorded in :doc:`../runs/release-1.0`.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/subband.toml``
     - ``SIGNOFF PASS subband``: 27 passed, not applicable lock, frozen, antenna,
       rebuilt, levels, faults and record
   * - ``signoff run signoff/txdfe.toml``
     - ``SIGNOFF PASS txdfe``: 28 passed, not applicable lock, frozen, antenna,
       rebuilt, faults and record
   * - flat timing of both levels, both modes
     - setup +6.2 ps (SS), hold +7.1 ps (FF); scan shift setup +2,583.4 ps
   * - clock across both levels
     - insertion 539.0 ps, skew 57.9 ps at SS (limits 650 and 120 ps)
   * - project checks
     - four-state reset run, scan shift through 28 chains, 6 stages for every
       partition, channels, floorplan and outline of both levels, SLVT share:
       all pass
   * - ``signoff/pending``
     - empty
   * - ``make signoff``
     - ``sign-off: 11 passed, 0 failed``

Hand-off views
--------------

``make handoff`` built the views of each level under ``build/handoff/<level>/``
from the final databases of that run, and checked each one as
:doc:`integration` (section Hand-off views) describes.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - check
   * - GDS
     - ``txdfe.gds`` (with the six partitions' layouts merged), ``subband.gds``
     - pin shapes against the LEF's pins, in name, layer and edge
   * - LEF abstract
     - ``txdfe.lef``, ``subband.lef``
     - pins against the netlist's ports
   * - Liberty
     - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - loads, and its pins match the LEF's
   * - netlist
     - ``<level>.v``
     - (the reference of the other checks)
   * - SPEF
     - ``<level>.spef``
     - every loaded net of the netlist annotated
   * - SDC
     - ``<level>_func.sdc``, ``<level>_scan_shift.sdc``
     - reads on the netlist with no warning, every object matched
   * - timing from the views alone
     - the top's netlist, SPEF and SDC with the partition's Liberty
     - worst setup and hold within 25 ps of the sign-off run's

Every check passed on both levels, and ``make check-handoff-negative`` caught
each damaged view (5 of 5 for the partition, 7 of 7 for the top). The top timed
from its views alone gave the sign-off's worst setup slack (+6.2 ps) exactly and
its worst hold slack 1.8 ps lower (+8.5 ps against +10.3 ps).

The main figures, the partition's and then the top's: setup at SS +3.6 and
+6.2 ps, hold at FF +10.4 and +10.3 ps, static drop 0.41% and 1.08%, power
60.0 and 367.5 mW, 0 DRC and router violations, LVS clean. The full table is in
the README and in :doc:`../runs/release-1.0`.

Open items
----------

``signoff/pending`` is empty at this commit. The known weaknesses, none of which a
sign-off check fails on, are:

- The SRAM macros have typical-only timing and power views, so every SRAM figure
  is an estimate; the static drop rests on the macros' view power (32.8 mW a
  partition), twice the specification's estimate.
- The bump plan (a 50 um grid of 16 um pads a rail) is an assumption until the
  chip confirms it.
- One mutant of the top (bit 1 of the half-subframe number) shows only 1.47
  million cycles after ``sym_sync``; the bench's ``+halves=2`` option catches it
  but is left out of the sign-off runs for time.
- The partition's ``smp_first`` output and the queue of due times behind it
  drive nothing in the block, so a mutant there cannot be caught by the block's
  testbench.
- The SLVT check of ``make signoff`` read the placed netlists in this run (8.6%
  and 8.9%); the routed shares are 9.2% in the partition and 24.2% in the top,
  close to the 25% ceiling. Later runs read the routed netlists.
