Every bus endpoint worked through, and the decodes placed with their units
==========================================================================

Release 3.2's top failed the coupling check (``make check-coupling``, flat, setup
at SS) on 7 of the 43 bus segments. Six had met in release 3.1 and missed by 0.5
to 1.9 ps; cw hub to p2 p5 missed by 12.5 ps. This record follows the runs that
closed all seven. Each was a top layout from release 3.2's partition, whose DEF
(``70614f86…``) and views stayed byte for byte the same throughout.

The pass stopped on the worst endpoint
--------------------------------------

The top's pass after the routed repair (``flow/txdfe/eco_signoff.tcl``) times the
bus nets with the estimate and repairs to a margin of 5 ps. Its repair works from
the worst endpoint, and when it cannot mend that one it stops and leaves every
other endpoint as routing gave it. Release 3.2's third round began and ended at
-11.0 ps on ``u_subband2/cw_data[24]`` with 23 endpoints under the margin, and
changed no cell.

The router's own option for closing the other endpoints changed nothing in the
pass: the final DEF came out byte for byte the same. Each round now sets aside
the endpoint on which the repair stopped, by a setup false path for that round's
later repairs, and repairs again, until every other endpoint meets the margin;
the false paths are taken back before the round's routing. The ends set aside go
to ``reports/9_eco_set_aside<round>.txt``. A trial that eased a set-aside end by
a path margin instead of a false path, so that later repairs could not make it
worse, took sym steer to p0 p3 to -15.5 ps in the pass's view by the third round
and was not kept.

With the loop alone, four of the six small misses closed. Two that start or end
inside a partition did not, because the pass saw a partition through its plain
timing view while the check puts the estimate on the partition's own nets too.
The partition's flow now also writes ``subband_slow_estimate.lib`` from its
final SPEF with the check's estimate (clock nets as extracted), and the pass
reads it at the slow corner. On release 3.2's top it moved the pass's view of
``u_subband0/sym_valid`` from +4.0 to +0.6 ps and of ``sts p2 p5 to hub`` by 8 ps,
as much as the check sees there.

The decodes stood in the wrong region
-------------------------------------

sym steer to p0 p3 stayed at -1.3 ps through both. Its worst path left the
steering register at x = 29 um, ran east to the valid decode (``AND2`` and
``AND3``) at x = 188 um, and came back west to partition 0's pin at x = 20 um,
about 330 um of wire:

.. code-block:: text

   625.8 v u_steer.u_port.g_skid.main_data[32]$_DFFE_PP_/QN
   738.8 v _16546_/Y (AND2x4_ASAP7_75t_SL)     at 188.0, 19.7 um, region station_a
   761.1 v _16547_/Y (AND3x2_ASAP7_75t_SL)     at 188.5, 19.7 um, region station_a
   871.3 v rebuffer2724/Y (BUFx12f_ASAP7_75t_SL)   34.3 fF, 47.4 ps of wire after it
   956.3 v u_subband0/sym_valid

Both gates were members of station a's region, so no repair could move them. The
region rounds of ``flow/txdfe/regions.tcl`` let a partition join a region by the
loads of its outputs like any cell without a unit name; partitions 0 and 3 joined
station a, and the logic that drives their pins followed them there. The write
bus decode for partitions 2 and 5 stood in station b in the same way, which is
the part of cw hub to p2 p5 that no earlier attempt reached.

A partition pin of a bus segment now stands in the region of the unit that drives
the segment (510 pins); other partition pins keep the old rule. The new
placement brought two faults of the flow to light, both mended in the same
commit: a trunk cell landed on a tap, which stopped the clock tree stage's
placement check, so a
trunk cell now takes the nearest site that no fixed cell holds; and the repair
on the global routes stopped on an endpoint it could not mend (``scan_out[5]``)
and left 103 endpoints of the top's own logic down to -56 ps, so the top's
global route stage now has the repair close every endpoint within reach (5 left,
the worst at -26.7 ps, all closed by the routed repair and the pass).

Not kept
--------

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - the router's option for closing the other endpoints, in the pass
     - final DEF unchanged
   * - the pass takes a path's cells out of a third unit's region before it sets
       an end aside, kept where the end gains
     - the gates moved 0.6 um; sym steer to p0 p3 -31.5 ps in the pass's view
       after routing, top setup +6.6 ps
   * - logic joins a region only once every cell that it drives has one
     - top setup -236.4 ps (hub)
   * - the same rule for the band's regions only
     - top setup -170.1 ps
   * - partitions join no region, and their pins count for none
     - top setup -411.6 ps, the synthesizer's logic placed anew
   * - partition pins in their segment's region, repair on the global routes as
       before
     - top setup -32.1 ps, ``u_coef_synth.step_q``, behind an 80 ps skew
       between gated and free leaves that the global route repair never reached

Result
------

The coupling figures of the last column are the release run's
(:doc:`release-3.2.1`), whose final DEFs equal the working-tree build of
``d3e855b``; the top's final stage figures are the flow's own, from the
working-tree builds named (the sign-off read +12.1 / +8.7 ps on the release).

.. list-table:: Segments under the coupling estimate, setup at SS (ps)
   :header-rows: 1

   * - segment
     - release 3.2
     - pass loop (working tree)
     - and the estimate's view (``b0a0c5e``)
     - and the pin regions (``d3e855b``)
   * - cw hub to p2 p5
     - -12.5
     - -12.3
     - -9.2
     - +4.7
   * - sym steer to p0 p3
     - -1.3
     - -1.3
     - -1.3
     - +36.6
   * - tim hub to p2 p5
     - -1.3
     - +11.2
     - +34.0
     - +61.0
   * - smp station a to station b
     - -0.5
     - +17.6
     - +17.5
     - +25.1
   * - smp station b to hub, p1 p4
     - -1.3
     - +10.9
     - +12.9
     - +17.8
   * - sts station b to hub
     - -1.9
     - +7.0
     - +5.0
     - +8.3
   * - sts p2 p5 to hub
     - -1.5
     - -1.9
     - +12.3
     - +9.8
   * - segments that miss
     - 7
     - 3
     - 2
     - 0
   * - top final stage, setup SS / hold FF
     - +12.6 / +10.1
     - +12.4 / +10.1
     - +12.1 / +10.1
     - +11.7 / +8.6

Every other segment meets too; the least setup slack under the estimate is
+4.6 ps (cw station b to p1 p4) and the least hold slack +31.9 ps (smp p1 p4 to
station b). The ends that the release build's pass set aside were the top's
``scan_out[1]``, ``scan_out[5]`` and ``scan_out[9]`` in every round, whose
partition scan outputs read up to 19 ps late in functional mode under the
estimate's view; plain, and in the sign-off, they meet.

Not checked here: the pass's set-aside ends are not timed by the repairs that
follow in the same round, so a repair could make one worse until the next round
or the final stage times it; the pass's repairs also time hold at the slow corner
with the partition's view under the estimate, which is optimistic for hold. The
final stage and the sign-off time both with the plain views.
