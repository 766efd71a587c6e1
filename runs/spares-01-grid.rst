Spare groups in both levels
===========================

Release 2.1 inserts spare groups in the placement stage of both levels, after the
scan stitch (:doc:`../doc/floorplan`, section Spare cells). Both levels were
taken from release 2.0's synthesized partition through the final stage and GDS,
the top synthesized again on the partition's new views. The figures are the
flow's final reports at SS and FF and, where marked, the sign-off command's
slack check (``--only slack``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - layout
     - top registers, SS (ps)
     - setup WNS
     - hold WNS
     - outcome
   * - partition, 35 groups on tiles of 23.8 by 23.2 um
     -
     - 7.0; 6.5 (sign-off)
     - 10.0; 9.8 (sign-off, FF)
     - taken
   * - top, 15 groups, the band's groups outside every region
     - 508.5 to 637.7, mean 569.8
     - -1.8
     - 4.5
     - slow insertion 686.5 ps, over 650
   * - top, the same netlist without spares
     - 469.7 to 488.0, mean 477.9
     - 15.3
     - 8.8
     - reference only
   * - top, every group in a region, its own where none stands
     - 474.7 to 502.5, mean 485.1
     - 5.3; 5.2 (sign-off)
     - 7.6; 7.6 (sign-off, FF)
     - taken

Cause and fix
-------------

With the spares in, the top's first tree pass built the trees behind its clock
gates with their buffers outside the hub: every buffer of the 839-register tree
behind ``u_coef_synth.u_sincos_gate`` stood west of the hub, in the band or in
the row channel, with 2,372 um of wire against 1,084 um without spares, 297 ps of
slew at a register and 104 ps of skew (the tree builder's own summary gave a
latency of 224.4 to 328.5 ps for that tree).

The placement of that bank was the same within a few tenths of a micron in both
runs. Trial runs of the tree pass alone on the placed top showed the cause. The
tree is as without spares once the spare registers and clock gates are taken out,
or once they all join a region, and stays as bad with their clock pins open, with
their timing disabled, with only those of the hub removed, or with a single spare
register left outside the regions. The tree builder keeps its new buffers in
their registers' region only while every register of the level stands in one.
The band's groups stood between the regions, and one group straddled the west
region's edge, so that half its cells joined by location and half did not. Each
group now joins the region around its middle, whole, and a group outside every
region gets a region of its own, three rows high. The partition has no regions
and is unchanged by this.

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - partition setup, sign-off
     - +9.1 ps
     - +6.5 ps
   * - partition hold at FF, sign-off
     - +7.1 ps
     - +9.8 ps
   * - top setup, sign-off
     - +16.8 ps
     - +5.2 ps
   * - top hold at FF, sign-off
     - +9.3 ps
     - +7.6 ps
   * - flat timing, func, setup at SS and hold at FF
     - +14.7 ps, +8.8 ps
     - +5.2 ps, +8.3 ps
   * - insertion and skew across both levels, SS
     - 560.1 ps, 55.0 ps
     - 559.9 ps, 58.5 ps
   * - partition utilization
     - 60.6%
     - 60.6%
   * - SLVT share, partition and top
     - 12.3%, 18.4%
     - 13.3%, 15.9%

The top's worst setup path runs from ``u_reset_hub.stage2`` to
``u_timing_gen.sync_hub`` through the hub's reset fanout, which the placement's
repair buffered differently. The same path had 40.3 ps in the run without spares,
and no spare cell stands on it.

Not run
-------

The whole sign-off, power and the hand-off views were not run. The top of this
tree has no revision tie pairs until their wrapper is merged, so its floorplan
check fails on that item alone, and its floorplan negative target with it. In a
copy of the tree with the wrapper merged, the top was synthesized again and taken
to the final stage: the eight pairs stood abutting and fixed beside their loads
in the hub, the routed top passed every item of the floorplan check, and the copy
with two bits' tie-low cells swapped failed it. That top's final reports gave
+15.7 ps of setup and +8.6 ps of hold.
