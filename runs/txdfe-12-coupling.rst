The new top's buses under the coupling estimate
===============================================

Release 3.0's layouts fail the coupling check on 9 of the 43 bus segments, by up
to 90.7 ps (:doc:`coupling-01-release-3.0`). The new top with station b's drivers
(:doc:`txdfe-10-station-b`, routed repair margin 25 ps, no rule on the buses)
failed on 14, by up to 52.9 ps. This record follows the attempts to close them.
Every figure under the estimate is from ``make check-coupling`` on the layout
named (flat, SS, functional mode) unless the flow's own view is named. The flow's
view is the pass of ``flow/txdfe/eco_signoff.tcl``, which times the top alone
with the estimate on the top's bus nets; the check also scales the partition's
own nets.

.. list-table:: Segments that fail under the estimate on the new top before any fix (ps)
   :header-rows: 1

   * - segment
     - setup
     - setup, estimate
   * - cw station b to p1 p4
     - 30.4
     - -52.9
   * - sym station a to station b
     - 53.4
     - -50.0
   * - smp p2 p5 to hub
     - 37.5
     - -49.8
   * - cw hub to p2 p5
     - 33.3
     - -47.9
   * - sts station b to hub
     - 76.6
     - -45.4
   * - sym station b to p2 p5
     - 66.5
     - -32.9
   * - smp station a to station b
     - 128.0
     - -18.8
   * - tim station b to station a
     - 129.4
     - -14.7
   * - smp and first, station b to hub, p0 p3
     - 125.4
     - -11.3
   * - sts p2 p5 to hub
     - 129.1
     - -9.4
   * - cw hub to station b
     - 111.4
     - -9.1
   * - tim hub to station b
     - 134.4
     - -5.9
   * - sym station a to p1 p4
     - 76.7
     - -5.5

Attempts
--------

**A spacing rule at global route.** ``flow/txdfe/bus_rules.tcl`` creates a
rule of one free track beside the wire (the layer's pitch added to its spacing)
and finds the nets of chosen segments on the timing paths between the segment's
ends. On every net of 12 segments (2,380 nets) the first global route ended 439
tracks over the adjusted capacity, 196 of the hot gcells in the band east of
station b. On the runs of over 40 um (half the perimeter of the pins) of the 13
failing segments, on M4 to M7 only (1,217 nets), it ended 1 track over, and 12
after the repair's reroute. The nets detoured round each other, the global
route's first timing fell to -50.4 ps, and its repair strung up to 27 buffers on
a path (-353.9 ps after it, -201.4 ps in the final stage). Not kept.

**The rule before detailed routing.** The same rule on 1,410 nets is applied in
the route stage, after the global route stage's repair, and the design is
global-routed again under it (1 track over the adjusted capacity, at the top of
the band at x = 245.7 um). With the routed repair at 25 ps the final stage read
+20.1 ps, and under the estimate sym station a to station b came from -50.0 to
+13.9 ps and sym station b to p2 p5 to +7.1 ps, but 9 segments still failed, by
up to 52.8 ps. Their worst paths ran through ``BUFx2`` repeaters that the repairs
had left small, because the segment had over 100 ps of plain slack: at 9 to
17 fF they switched in 105 to 138 ps, and doubling their coupling cost most of
the 155 ps that station b to hub, p0 p3 lost under the estimate. Kept.

**The estimate in the routed repair.** The top's pass after the router's repair
(:doc:`txdfe-11-extraction`) now lists the nets on every segment's timing paths,
writes a copy of OpenROAD's SPEF with the estimate on those nets alone
(``scripts/coupling_spef --nets``, every other net as extracted) and reads it at
the slow corner before it sizes. With the router's repair margin at 15 ps and
sizing only, the flow's view went from -53.2 to -3.6 ps in three rounds. Flat,
every segment met except two that end in a partition:

.. code-block:: text

   cw     hub to p2 p5                    41.0     -30.5     105.3      91.4
   cw     station b to p1 p4              47.8     -19.3     131.4     117.7

Both had met in the flow's view (-3.6 and +3.2 ps). The rest lies inside the
partition, whose write bus inputs pass two hold buffers and an input buffer
(``BUFx2``) that drives 21 fF of the partition's own wire to the port register.
Under the estimate that input's slew rises to 121 ps and the register's setup
time to 57.7 ps, 22 to 27 ps more than the flow can see through the partition's
timing view. Kept, and buffering tried next.

**Buffering in the pass.** The flow's view of the worst path of cw hub to p2 p5
ran through 11 repeaters, all already ``BUFx12f`` SLVT, so sizing could give no
more. With buffering allowed:

.. list-table:: The pass's rounds, flow's view with the estimate (ps)
   :header-rows: 1

   * - pass
     - round 1
     - 2
     - 3
     - 4
     - final stage, plain
   * - sizing, margin 30 ps
     - -17.5
     - -5.2
     - -3.1
     - -3.1
     - +7.2
   * - sizing and buffering, margin 30 ps
     - -17.5
     - -5.2
     - -3.1
     - -7.7
     - +6.9
   * - sizing and buffering, margin 5 ps
     - -17.5
     - -0.4
     - +4.2
     - -0.7
     - -0.7 (round 4)

The fourth round with buffering took the plain timing below zero, so the pass
stops after three rounds (``SIGNOFF_PASS_ROUNDS``). That layout is the release's
top: cw station b to p1 p4 rose to +15.1 ps flat under the estimate, and cw hub
to p2 p5 to -22.7 ps, the only segment that misses. Kept.

**Only M4 to M7 for the rule's nets.** The global router had laid up to 195 um
of a segment's run on M2. The router's own per-net layer range (M4 to M7 on the
1,410 nets) lowered the flow's view of cw hub to p2 p5 from +4.2 to -7.1 ps and
of cw station b to p1 p4 from +33.3 to +6.7 ps, and the final stage from +7.2 to
+5.3 ps: the detours to the upper layers and the vias cost more than the thinner
layer. Not kept.

Result
------

.. list-table:: The release's top against the trial without rules (flat, ps)
   :header-rows: 1

   * - figure
     - station b's drivers, margin 25 ps
     - rules and the pass
   * - segments failing under the estimate
     - 14
     - 1
   * - worst segment under the estimate
     - -52.9 (cw station b to p1 p4)
     - -22.7 (cw hub to p2 p5)
   * - worst setup under the estimate outside the buses
     - -62.4
     - -77.0 (``u_reg_bank.fwd_valid`` to ``u_cw_arbiter.cw_data[6]``)
   * - worst hold under the estimate, FF
     - +0.8 (inside a partition)
     - +0.8 (inside a partition)
   * - final stage, setup SS / hold FF
     - +11.8 / +10.4
     - +7.2 / +10.2
   * - SLVT share of the top's cells
     - not kept
     - 22.5%
   * - global route over the adjusted capacity: first route / after its repair
     - 0 / 0
     - 0 / 0
   * - global route again under the rule (route stage)
     - none
     - 1 track on 1 edge
   * - after the pass's reroutes (final report)
     - 0
     - 3 edges, each with free tracks
   * - router violations
     - 0
     - 0

The write bus from the hub to partitions 2 and 5 stays listed in
``signoff/pending`` with -22.7 ps. The three attempts that reached it (the
spacing rule, sizing and then buffering on the estimate, the upper layers) each
moved it, and what remains is the partition's own input path, which the reused
partition keeps. The rule's global route leaves one edge one track over its
adjusted capacity, at the top of the band at x = 245.7 um where six nets meet
in a gcell of nine tracks, and the pass's incremental routes leave up to three;
each has free tracks and the detailed router ends with no violation.

Not checked here
----------------

Hold under the estimate was not a target of the pass; the check's hold figures
(+30.0 ps and more on the buses on this layout) come from the release run as well. The outside-bus
figure is reported and not held to 0. The SLVT share, flat timing in both modes
and the sign-off are in :doc:`release-3.1`.
