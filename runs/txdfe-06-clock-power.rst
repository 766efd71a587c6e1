txdfe 06: clock trunk, static drop and raw reset of the top
===========================================================

The first whole sign-off of the top (:doc:`txdfe-05-signoff`) missed setup on the
symbol inputs, the port registers' distance from the mean arrival at the typical
and fast corners, and the static drop; flat timing (:doc:`txdfe-04-flat`) missed
the raw reset into ``u_subband2``. Each was traced to its cause and fixed at it.
The figures after are from commit 32f9eb1: ``make final-txdfe``, then
``signoff run signoff/txdfe.toml --only slack,clocks,ir`` and ``make flat-timing
check-clock``.

Static drop
-----------

The worst nodes stood at the middle of each partition with the peaks at the
partition's own M6 pair offset. The joins were all in the layout: the top's final
DEF has 442 to 468 arrays of M6-to-M7 vias a rail over each partition (the straps
cross 26 supply pins of each rail, 17 or 18 times each). They were unseen by the
analysis in one sense. It connects a hardened block's current to the centre of
each of its supply pin shapes, and the abstract gave each M6 supply pin as one
shape across the partition's whole width, so all of a partition's current entered
at its middle column and ran along the pins to the joins. The abstract now gives
each supply pin in pieces of 10.8 um, the pitch of the top's M7 straps
(``SUPPLY_PIN_SEGMENT``). The geometry is unchanged. Re-running the analysis's own
script on the same layout with only the abstract changed gave 0.95% (VDD) and
0.86% (VSS), so no strap was resized.

.. list-table::
   :header-rows: 1

   * - figure
     - before (txdfe-05)
     - after
   * - M6-to-M7 joins over each partition, VDD / VSS
     - 442 to 468 / 442 to 468
     - 442 to 468 / 442 to 468
   * - static drop, VDD / VSS (limit 2.25%)
     - 3.63% / 3.03%
     - 0.82% / 0.71%

The drop rests on each partition's power from its own run, whose SRAM share is
the macros' views' figure (32.8 mW a partition in :doc:`subband-09-outline`),
twice the specification's estimate of 16.5 mW.

Clock trunk
-----------

The linear trunk hung the west end's registers behind the root, so their clock
path parted from the reference register's there and about 480 ps of each was
derated in full, and 81 BUFx2 delay buffers balanced the near taps, which scale
unlike the trunk's wire. The trunk is now built as the floorplan describes: a feed
of BUFx12f stages from the corner to a distribution point under column 1, mirrored
west and east branches to columns 0 and 2 and a branch of column 1's own that runs
out and back to the same length, and a stem for the top's registers from the point
to a split into mirrored west and east arms, the east arm ending at the middle of
the hub's registers. Taps are balanced with the trunk's own BUFx12f only (34 added
stages). The routed balance and the final SPEF use the sign-off's extractor, which
gives the 0.16 um trunk wire about three times the resistance that the router's
own extraction gave it (trunk nets of the old layout: 1,742 against 716 and 3,579
against 1,038 in the SPEF's units).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - common clock path of the west end's port registers and the top's other
       registers (ps at SS, late)
     - the root only, about 25
     - feed and stem to the split, 187
   * - west end's port registers from the sign-off's mean, SS / TT / FF (ps, limit 33.9)
     - 42.2 / 49.8 / 55.9
     - 5.8 / 5.0 / 5.0
   * - the top's registers at SS (ps, sign-off)
     - mean 480, 84.6 skew
     - 459.4 to 489.8, mean 474.1
   * - symbol inputs, setup at SS / hold at FF (ps, sign-off)
     - -11.9 / not reported
     - +27.0 / +20.2
   * - longest chain of hold pads on a symbol input, hold buffers in the top
     - 4, 1,458 (commit 2fbdd08)
     - 4, 1,342
   * - worst setup at SS, hold at SS / TT / FF (ps, sign-off)
     - -11.9, 28.6 / 18.0 / 9.3
     - +6.2, 33.2 / 18.8 / 10.3
   * - insertion and skew across both levels, SS (ps, limits 650 and 120)
     - 519.0, 52.3
     - 539.0, 57.9
   * - insertion and skew across both levels, FF (ps)
     - 292.2, 29.4
     - 332.9, 40.0

The sign-off's checks of the run, with the pending rows of the old layout still
in place:

.. code-block:: text

   FAIL  slack   42 of 43 items passed
           fail pending/setup/func/SS: nothing fails under the pending row txdfe:slack:setup/func/SS: remove the row
   FAIL  clocks  16 of 17 items passed
           fail pending/port_skew/func/*/clk: nothing fails under the pending row ...: remove the row
   FAIL  ir      2 of 3 items passed
           fail pending/*: nothing fails under the pending row txdfe:ir: remove the row
   figures: period_ns=0.678 setup_slack_ns=0.006185 hold_slack_ns=0.010303

The three rows were removed. The west end still takes seven added stages and the
stations eight and nine, because the hub's tree of 2,800 registers is deeper than
theirs; the stages are the trunk's own cells, and the balance holds within 6 ps at
all three corners.

Raw reset
---------

The bound of one period on ``rst_n`` is now shared between the levels: 150 ps from
a partition's ``rst_n`` pin to its reset synchronizer in the partition's
constraints, and 528 ps from the block's pin to each partition's pin in the top's,
beside the 678 ps that still bounds the whole path and the top's own
synchronizers. The top's repair had met only the whole bound, with a ~0 ps
requirement at the partition's pin from its view.

.. list-table::
   :header-rows: 1

   * - path at SS
     - before (txdfe-04, flat)
     - after
   * - ``rst_n`` to ``u_subband2``'s pin (limit 528 ps, sign-off)
     - 571.3
     - 373.6, slack +193.2
   * - inside the partition (limit 150 ps, partition flow)
     - 117.5
     - 114.0
   * - whole path to ``u_subband2``'s synchronizer (limit 678 ps, flat)
     - 688.8, slack -2.3
     - 482.8, slack +204.5

Flat timing after
-----------------

.. code-block:: text

   func slow setup wns 6.2 ps tns 0.0 ps hold wns 30.3 ps tns 0.0 ps
   func fast setup wns 199.2 ps tns 0.0 ps hold wns 7.1 ps tns 0.0 ps
   scan_shift slow setup wns 2583.4 ps tns 0.0 ps hold wns 30.3 ps tns 0.0 ps
   scan_shift fast setup wns 2755.8 ps tns 0.0 ps hold wns 7.1 ps tns 0.0 ps
   slow insertion 539.0 ps skew 57.9 ps sinks 60879
   fast insertion 332.9 ps skew 40.0 ps sinks 60879

The row ``txdfe.flat_timing`` was removed from ``signoff/pending``. Not run on
this layout: the top's whole sign-off, which also needs the partition's own whole
run.
