Runs
====

Each row is a run that decided something; its record is the file named in the
first column. Slack is in ps at the slow corner (SS, 0.63 V, 100 C) with the 5%
derates and the clock uncertainty, with ideal clocks before the clock tree. From
the clock tree on, hold is the worse of the slow and the fast corner (FF). Area
is the standard-cell area without taps, in um2.

The two routing figures come from the first global route of the global route
stage, before the repair on its wires. The global router's capacity on a gcell
edge is the layer's tracks less the share that the flow keeps back for detailed
routing. Overflow is the router's total overflow, the tracks by which demand
exceeds that capacity summed over all edges, and is zero when no edge is over
it. An edge over the capacity can still have free tracks, so the edges without
a free track, whose demand takes every track of the layer, are counted apart.
For an ECO both figures are those of the global route of the ECO's own nets.
Where the log is gone, a figure noted at the time is kept or marked not
recorded. The early rows noted edges without a free track, and later rows a
count of edges over the capacity (edges over) from a route that was not noted.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - edges without a free track
     - DRC
     - area
   * - :doc:`subband-01-placement`
     - subband
     - placement, before timing repair
     - -74.9
     - -1,990.2
     - 9.3
     - not routed
     - not routed
     - not routed
     - 6,705.0
   * - :doc:`subband-01-placement`
     - subband
     - placement, with timing repair
     - 11.7
     - 0.0
     - 20.6
     - not routed
     - not routed
     - not routed
     - 6,700.6
   * - :doc:`subband-02-slvt`
     - subband
     - synthesis, default leakage price
     - 
     - 
     - 
     - 
     - 
     - 
     - 5,614 (19.0% SLVT)
   * - :doc:`subband-03-pins`
     - subband
     - placement, floorplan check
     - 11.7
     - 0.0
     - 20.6
     - not routed
     - not routed
     - not routed
     - 6,700.6
   * - :doc:`subband-04-grid`
     - subband
     - placement, drop analysis
     - 11.7
     - 0.0
     - 20.6
     - not routed
     - not routed
     - not routed
     - 6,700.6
   * - :doc:`subband-05-fir14`
     - subband
     - placement, 14 filter multipliers
     - 10.1
     - 0.0
     - 23.2
     - not routed
     - not routed
     - not routed
     - 7,109.7
   * - :doc:`txdfe-01-placement`
     - txdfe
     - placement, before the region fixes
     - -165.3
     - -6,099.5
     - 29.0
     - not routed
     - not routed
     - not routed
     - 2,586.3
   * - :doc:`txdfe-01-placement`
     - txdfe
     - placement, with the partition's own views
     - -1.8
     - -1.8
     - 19.2
     - not routed
     - not routed
     - not routed
     - 2,612.7
   * - :doc:`txdfe-02-checks`
     - txdfe
     - floorplan check and flow gate on bad inputs
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`subband-06-clock-tree`
     - subband
     - detailed route and routed repair, SRAM clock buffers
     - -9.8
     - -144.6
     - 9.1
     - not recorded
     - 0
     - 0
     - 7,375.4
   * - :doc:`subband-06-clock-tree`
     - subband
     - detailed route and routed repair, later port clocks
     - 3.2
     - 0.0
     - 4.0
     - not recorded
     - 0
     - 0
     - 7,402.1
   * - :doc:`subband-07-route`
     - subband
     - final, GDS and views
     - 9.0
     - 0.0
     - 8.9
     - 4 edges over
     - 0
     - 0
     - 8,223.8
   * - :doc:`equiv-01`
     - subband
     - placement, proved equal to the RTL
     - 5.9
     - 0.0
     - 21.0
     - not routed
     - not routed
     - not routed
     - 7,878.9
   * - :doc:`equiv-01`
     - txdfe
     - placement, proved equal to the RTL
     - 32.9
     - 0.0
     - 21.6
     - not routed
     - not routed
     - not routed
     - 2,721.0
   * - :doc:`subband-08-signoff`
     - subband
     - whole sign-off run: FAIL on structure and record
     - 10.0
     - 0.0
     - 11.8
     - not recorded
     - 0
     - 0
     - 8,224.1
   * - :doc:`subband-09-outline`
     - subband
     - final on the RTL freeze outline, GDS and views
     - 1.2
     - 0.0
     - 6.7
     - not recorded
     - 0
     - 0
     - 8,216.5
   * - :doc:`subband-09-outline`
     - subband
     - whole sign-off run: FAIL on mutants, gatesim (bench changing) and record
     - 2.6
     - 0.0
     - 7.9
     - not recorded
     - 0
     - 0
     - 8,216.8
   * - :doc:`txdfe-03-route`
     - txdfe
     - final, taps balanced on global routes only
     - -61.0
     - -663.8
     - 9.5
     - not recorded
     - 0
     - 0
     - 3,077.7
   * - :doc:`txdfe-03-route`
     - txdfe
     - final, taps balanced again on the extracted wires, GDS
     - 5.7
     - 0.0
     - 6.5
     - 4
     - 0
     - 0
     - 3,057.3
   * - :doc:`txdfe-04-flat`
     - both
     - flat timing of both levels, functional mode, before the second balance pass
     - 7.4
     - 0.0
     - 7.8
     - not recorded
     - 0
     - 0
     - 
   * - :doc:`txdfe-04-flat`
     - both
     - flat timing of both levels, functional mode, final layout
     - -3.3
     - -9.8
     - 3.4
     - not recorded
     - 0
     - 0
     - 
   * - :doc:`txdfe-05-signoff`
     - txdfe
     - whole sign-off run: FAIL on structure, crossings, slack, clocks, drop, levels and record
     - -11.9
     - -394.1
     - 9.3
     - not recorded
     - 0
     - 0
     - 3,079.1
   * - :doc:`txdfe-05-signoff`
     - txdfe
     - timing, structure and crossings after the second balance pass: FAIL on slack and clocks
     - -19.8
     - -241.7
     - 9.4
     - not recorded
     - 0
     - 0
     - 3,057.3
   * - :doc:`txdfe-06-clock-power`
     - txdfe
     - sign-off's slack, clocks and drop on the new trunk and the partition's pieced supply pins: all items pass
     - 6.2
     - 0.0
     - 10.3
     - 12 edges over
     - not recorded
     - 0
     - 
   * - :doc:`txdfe-06-clock-power`
     - both
     - flat timing of both levels, both modes, final layout
     - 6.2
     - 0.0
     - 7.1
     - 12 edges over
     - not recorded
     - 0
     - 
   * - :doc:`checks-02-outline`
     - both
     - floorplan check of the outline, and a turned partition outline that fails it
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`subband-10-signoff`
     - subband
     - whole sign-off run on the settled bench: every check passes; stale pending rows fail three
     - 3.6
     - 0.0
     - 10.4
     - not recorded
     - not recorded
     - 0
     - 8,230.1
   * - :doc:`release-1.0`
     - subband
     - make signoff from a clean clone: SIGNOFF PASS
     - 3.6
     - 0.0
     - 10.4
     - 0
     - 0
     - 0
     - 8,230.1
   * - :doc:`release-1.0`
     - txdfe
     - make signoff from a clean clone: SIGNOFF PASS; flat timing and project checks pass
     - 6.2
     - 0.0
     - 10.3
     - not recorded
     - not recorded
     - 0
     - 3,096
   * - :doc:`checks-03-flow-gate`
     - both
     - the flow gate reads sta's timing of the final netlists instead of the router's timer
     - 6.2
     - 0.0
     - 8.5
     - 
     - 
     - 0
     - 
   * - :doc:`txdfe_eco1-01-trial`
     - txdfe_eco1
     - release 1.1 ECO, trial sign-off: frozen, equiv, slack, clocks, drc and lvs pass; parasitics, power and ir fail on the new register's bracketed name
     - 11.2
     - 0.0
     - 10.3
     - 0 (the ECO's 147 nets)
     - 0
     - 0
     - 3,099.3
   * - :doc:`release-1.1`
     - txdfe_eco1
     - release 1.1 signed off: the ECO on release 1.0's top, with 1.0 rebuilt byte for byte and signed off again
     - 11.2
     - 0.0
     - 10.3
     - 0 (the ECO's 147 nets)
     - 0
     - 0
     - 3,099.3
   * - :doc:`power-01-baseline`
     - both
     - release 1.1's layouts: power of both cases by instance, gating coverage of both netlists (fails, as expected, with no gate table)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`subband-11-gated`
     - subband
     - release 2.0 partition, 100 gates, first layout
     - 5.3
     - 0.0
     - 7.9
     - not recorded
     - not recorded
     - 0
     - 
   * - :doc:`subband-11-gated`
     - subband
     - the same with each gate moved to its bank; sign-off passes but for the figures recorded for 1.1
     - 9.1
     - 0.0
     - 7.1
     - 8 edges over
     - not recorded
     - 0
     - 8,165.3
   * - :doc:`txdfe-07-gated-clock`
     - txdfe
     - 38 gates, a tap for each gate fed by a buffer for every six: symbol inputs fail
     - -34.8
     - -638.2
     - -14.3
     - not recorded
     - not recorded
     - 0
     - 
   * - :doc:`txdfe-07-gated-clock`
     - txdfe
     - gates on the region nets, trees behind them built first, gates at their banks; sign-off passes but for the figures recorded for 1.1
     - 16.8
     - 0.0
     - 9.3
     - 3 edges over
     - not recorded
     - 0
     - 3,077.9
   * - :doc:`release-2.0`
     - both
     - release 2.0 signed off from a clean clone of ca56f5b (partition / top)
     - 9.1 / 16.8
     - 0.0
     - 7.1 / 9.3
     - 8 / 3 edges over
     - not recorded
     - 0
     - 8,165.3 / 3,077.9
   * - :doc:`txdfe-08-revision-ties`
     - txdfe
     - revision tie pairs kept from synthesis on, through the final stage
     - 3.4
     - 0.0
     - 10.2
     - 2 edges over
     - not recorded
     - 0
     - 3,078.0
   * - :doc:`txdfe_eco2-01-bench`
     - txdfe
     - release 2.2 patch on RTL: model and seven bench runs pass (73.4 s), the new case fails on the unpatched RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`bench-01-profile`
     - both
     - the bench's six runs on the RTL, 64 to 78 s, profiled; 45 to 56 s with the project's clock gate model in a trial, not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`spares-01-grid`
     - subband
     - 35 spare groups, final stage; sign-off slack check
     - 6.5
     - 0.0
     - 9.8
     - 6
     - 0
     - 0 (router)
     - 8,181.4
   * - :doc:`spares-01-grid`
     - txdfe
     - 15 spare groups, the band's outside every region, final stage
     - -1.8
     - -1.8
     - 4.5
     - 8 edges over
     - not recorded
     - 0 (router)
     - 3,201.3
   * - :doc:`spares-01-grid`
     - txdfe
     - every spare group in a region, final stage; sign-off slack check
     - 5.2
     - 0.0
     - 7.6
     - 1 edge over
     - not recorded
     - 0 (router)
     - 3,085.3
   * - :doc:`txdfe_eco2-02-layout`
     - txdfe_eco2
     - release 2.2 on release 2.1's top: one spare XOR2 and two revision bits, six nets routed again on M2 to M4; frozen, equiv and rtl pass
     - 15.7
     - 0.0
     - 8.6
     - 0 (the ECO's six nets)
     - 0
     - 0 (router)
     - 3,033.4
   * - :doc:`release-2.1`
     - both
     - release 2.1 signed off from a clean clone of df082da (partition / top)
     - 6.5 / 15.7
     - 0.0
     - 9.8 / 8.6
     - 6 / not recorded (3 edges over)
     - 0 / not recorded
     - 0
     - 8,181.4 / 3,033.4
   * - :doc:`release-2.2`
     - txdfe_eco2
     - release 2.2, the ECO on 2.1's top, signed off in the same run
     - 15.7
     - 0.0
     - 8.6
     - 0 (the ECO's six nets)
     - 0
     - 0 (router)
     - 3,033.4
   * - :doc:`release-2.2`
     - both
     - repeat of the release run at 1d119e2 after CI's failure, figures compared
     - 6.5 / 15.7
     - 0.0
     - 9.8 / 8.6
     - 6 / not recorded (3 edges over)
     - 0 / not recorded
     - 0
     - 8,181.4 / 3,033.4
   * - :doc:`txdfe-09-bus-spares`
     - txdfe
     - final, release 3.0 with bus spares, routed setup margin 5 ps
     - -2.8
     - -2.8
     - 10.1
     - 5
     - 0
     - 0
     - 3,177.3
   * - :doc:`txdfe-09-bus-spares`
     - txdfe
     - final, routed setup margin 25 ps
     - 12.6
     - 0.0
     - 10.1
     - 5
     - 0
     - 0
     - 3,178.9
   * - :doc:`release-3.0`
     - both
     - release 3.0, ``make signoff SIGNOFF_RECORD=1`` at 8343cf6, partition 2.1's
     - 6.5 / 12.6
     - 0.0
     - 9.8 / 10.1
     - 6 / 5
     - 0 / 0
     - 0
     - 8,184.8 / 3,185.2
   * - :doc:`release-3.0.1`
     - both
     - release 3.0.1, ``make signoff SIGNOFF_RECORD=1`` at 3ae7464, 3.0's final
       DEFs rebuilt
     - 6.5 / 12.6
     - 0.0
     - 9.8 / 10.1
     - 6 / 5
     - 0 / 0
     - 0
     - 8,184.8 / 3,185.2
   * - :doc:`coupling-01-release-3.0`
     - both
     - coupling check on release 3.0's final layouts, worst bus segment under the
       estimate (plain 11.4 ps)
     - -90.7
     - 
     - 22.9
     - 6 / 5
     - 0 / 0
     - 0
     - 8,184.8 / 3,185.2
   * - :doc:`txdfe-10-station-b`
     - txdfe
     - final, station b's drivers split, routed margin 25 ps
     - 11.8
     - 0.0
     - 10.4
     - 0
     - 0
     - 0
     - 3,168.6
   * - :doc:`txdfe-11-extraction`
     - txdfe
     - final, pass on OpenROAD's extraction, routed margin 5 ps, sizing
     - -5.3
     - -10.6
     - 10.4
     - 0
     - 0
     - 0
     - not recorded
   * - :doc:`txdfe-12-coupling`
     - txdfe
     - final, spacing rule at global route on 1,217 nets
     - -201.4
     - -11,458.0
     - 10.2
     - 1
     - 0
     - 0
     - not recorded
   * - :doc:`txdfe-12-coupling`
     - txdfe
     - final, spacing rule before detailed routing (1,410 nets), margin 25 ps
     - 20.1
     - 0.0
     - 10.1
     - 0 (1 under the rule)
     - 0
     - 0
     - 3,168.1
   * - :doc:`txdfe-12-coupling`
     - txdfe
     - final, and the pass sizing on the estimate, margin 15 ps
     - 7.6
     - 0.0
     - 10.1
     - 0 (1 under the rule)
     - 0
     - 0
     - 3,172.1
   * - :doc:`txdfe-12-coupling`
     - txdfe
     - final, the pass sizing and buffering, three rounds (the release's
       settings); flat worst bus segment under the estimate -22.7 ps
     - 7.2
     - 0.0
     - 10.2
     - 0 (1 under the rule)
     - 0
     - 0
     - 3,295.6
   * - :doc:`txdfe-12-coupling`
     - txdfe
     - final, the rule's nets kept to M4 to M7
     - 5.3
     - 0.0
     - 10.2
     - 0 (2 under the rule)
     - 0
     - 0
     - 3,170.5
   * - :doc:`release-3.1`
     - both
     - release 3.1, ``make signoff SIGNOFF_RECORD=1`` at d5e30bf, partition 2.1's;
       SIGNOFF PASS at both levels, ``signoff-pending`` fails on
       ``txdfe.coupling`` (cw hub to p2 p5 -22.7 ps under the estimate)
     - 6.5 / 7.3
     - 0.0
     - 9.8 / 10.2
     - 6 / 0
     - 0 / 0
     - 0
     - 8,184.8 / 3,302.0
   * - :doc:`bench-02-port-faults`
     - txdfe
     - bench of release 3.1's RTL with the bus model: 0 of 7 runs pass; the
       mended RTL: 7 of 7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`subband-12-port-registers`
     - both
     - final, first layout of the mended RTL (bec9bdf); flat worst bus segment
       under the estimate -40.6 ps, 9 segments failing
     - 11.5 / 8.2
     - 0.0
     - 10.9 / 10.3
     - not recorded
     - not recorded
     - 0
     - 8,206.2 / 3,198.1
   * - :doc:`subband-12-port-registers`
     - both
     - final, write bus and timing port registers at the partition's pins
       (0ecc1f0); flat worst bus segment under the estimate -12.5 ps, 7
       segments failing
     - 5.7 / 12.6
     - 0.0
     - 7.4 / 10.2
     - 6 / 1
     - 0 / 0
     - 0
     - 8,221.8 / 3,183.4
   * - :doc:`subband-12-port-registers`
     - both
     - final, trial of a 40 ps hold budget on the partition's write bus and
       timing inputs (functional mode only), not kept; flat worst bus segment
       under the estimate -6.4 ps, 1 segment failing; partition scan shift hold
       -16.1 ps
     - 5.2 / 8.9
     - 0.0
     - 8.1 / 6.7
     - 12 / 3
     - 0 / 0
     - 0
     - 8,218.0 / 3,185.3
   * - :doc:`release-3.2`
     - both
     - release 3.2, ``make signoff SIGNOFF_RECORD=1`` at a52f8ba; SIGNOFF PASS
       at both levels, ``signoff-pending`` fails on ``txdfe.coupling`` (7
       segments, cw hub to p2 p5 -12.5 ps under the estimate)
     - 5.3 / 12.6
     - 0.0
     - 6.3 / 10.1
     - 6 / 1
     - 0 / 0
     - 0
     - 8,225.2 / 3,189.7
   * - :doc:`txdfe-13-every-endpoint`
     - txdfe
     - final, the pass after the routed repair working through every endpoint,
       with the partition's view under the estimate (b0a0c5e); 2 segments
       failing, cw hub to p2 p5 -9.2 ps and sym steer to p0 p3 -1.3 ps under
       the estimate
     - 12.1
     - 0.0
     - 10.1
     - 1
     - 0
     - 0
     - not recorded
   * - :doc:`txdfe-13-every-endpoint`
     - txdfe
     - final, partition pins in the region of their segment's unit, repair on
       the global routes as before; not kept
     - -32.1
     - -107.6
     - 9.5
     - 1
     - 0
     - not recorded
     - not recorded
   * - :doc:`txdfe-13-every-endpoint`
     - txdfe
     - final, and every endpoint within reach closed on the global routes
       (d3e855b); all 43 segments meet under the estimate
     - 11.7
     - 0.0
     - 8.6
     - 1
     - 0
     - 0
     - 3,180.8
   * - :doc:`release-3.2.1`
     - both
     - release 3.2.1, ``make signoff SIGNOFF_RECORD=1`` at 8c1a72a; SIGNOFF PASS
       at both levels and every project check passed (``sign-off: 24 passed, 0
       failed``): signed off; every bus segment meets under the estimate
     - 5.3 / 12.1
     - 0.0
     - 6.3 / 8.7
     - 6 / 1
     - 0 / 0
     - 0
     - 8,225.2 / 3,187.2
