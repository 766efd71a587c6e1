txdfe 03: clock trunk, routing and GDS of the top
=================================================

The top was taken from its placement on the RTL freeze outline (637.416 um by
318.6 um, :doc:`subband-09-outline`) through the clock tree, global and detailed
routing, the routed repair, the final reports, the GDS with the six partitions
merged in, and a picture. The tree is built by a script of the top's own
(``flow/txdfe/cts.tcl``): the trunk of ``flow/txdfe/clock_trunk.tcl``, trees on
the region nets, and a balance of every tap against the partitions' register
latency. Timing is that of the top alone, with the partitions as their routed
views, at the slow (SS) and the fast (FF) corner.

Trunk
-----

Three things on the first trunk had to change before the levels lined up.

The global repair buffered the trunk nets. The nets made by hand were signal
nets, so ``repair_design`` put 2,391 slew buffers on long nets, among them
RVT buffers between the trunk stages. The reference register of the port
budgets, behind the hub, then stood at 477 ps at the fast corner against a mean
of about 290 ps, and the hold repair padded every input path by up to 90 ps, which
took setup to -309 ps. Every trunk cell and net is now a clock net held from the
repair (``set_dont_touch``).

Each column stage drove 70 fF, the next 200 um of trunk and the 160 um branch
to the north-row tap, with an 89 ps edge. A repeater now stands midway between
two column stages, and each north-row tap has a driver of its own beside its
column stage. A hop of about 100 um takes 33 ps on the extracted wires.

The three estimates of the trunk disagreed. Balanced on the placement's
estimate, the far column came 150 ps later on the global routes; balanced on the
global routes, it came 70 ps earlier on the extracted wires, since the global
routes price the 0.16 um trunk wires as if they were of the least width. The
taps are now balanced on the global routes after the tree and again on the
extracted wires in the routed repair (``flow/txdfe/eco.tcl``), which adds or
removes chain buffers and routes the top afresh (about 10 s):

.. code-block:: text

   aim 456.0 ps at the slow corner, partition latency 163.2 ps
   u_subband0      501.7 ps,  8 delay buffers (0 added, 3 removed),    449.2 ps
   u_subband3      531.8 ps, 11 delay buffers (0 added, 4 removed),    460.8 ps
   hub             407.3 ps,  4 delay buffers (3 added, 0 removed),    460.6 ps
   west            557.6 ps, 18 delay buffers (0 added, 6 removed),    445.2 ps
   gate0           431.6 ps,  0 delay buffers (1 added, 1 removed),    431.7 ps
   top registers' mean 447.5 ps
   hub             461.8 ps,  3 delay buffers (0 added, 1 removed),    443.1 ps
   west            445.2 ps, 18 delay buffers (0 added, 0 removed),    445.2 ps

The clock gate in ``u_coef_synth`` gets a tap of its own, so that its 1,406
registers can be delayed apart from the rest of the hub. They set no aim: their
tree starts behind the gate, 55 ps after the rest of the hub, and every other
tap waiting for them took the partitions' registers past 650 ps.

The whole sign-off run of :doc:`txdfe-05-signoff` found the west end's port
registers 42 ps before the mean arrival of the top's registers at the slow
corner and 56 ps at the fast corner, over its 33.9 ps, and the symbol inputs
11.9 ps short of setup for the same reason: the port budgets count from the
top's own mean, which the late registers behind the clock gate drew up. A second
pass now brings every top tap but the clock gate's to the mean of the top's
registers. The top's registers then span 25 ps at the slow corner (428 ps to 453
ps) instead of 40 ps, and 11 ps at the fast corner instead of 30 ps.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - balanced on the placement
     - on the global routes
     - again on the extracted wires
     - and the top's taps to its mean
   * - partition clock pins, extracted (ps)
     - 
     - 295 to 370
     - 287 to 298
     - 287 to 297
   * - partitions' register means, extracted (ps)
     - 
     - 458 to 534
     - 450 to 462
     - 450 to 461
   * - top registers, extracted (ps)
     - 
     - 380 to 564, mean 428
     - 443 to 483, mean 461
     - 428 to 453, mean 438
   * - setup WNS at the final stage (ps)
     - -309 (trunk buffered)
     - -61.0
     - 5.7
     - 5.7

Global route
------------

The global route was judged before detailed routing. After the repair no gcell
edge was short of tracks; 4 edges at the hub's entry were over the adjusted
capacity by one track each and had free tracks left. The band's cuts use at most
34% of the M4 and M6 tracks, at the hub's entry (``7_groute_first.band.txt``):

.. code-block:: text

   cut                  x_um     M2/720    M4/540    M6/405
   column 0            96.39        36        58        42   M4 and M6 11%
   station b east     411.30       125       152        87   M4 and M6 25%
   column 2           501.61        84       113        69   M4 and M6 19%
   hub entry          597.00       181       206       118   M4 and M6 34%

Setup at the end of global routing was +4.1 ps and hold +9.5 ps, so the top was
routed. The route after the second balance on the extracted wires leaves 35
edges over the adjusted capacity, all with free tracks, and no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - after the tree
     - global route
     - final
   * - setup WNS, slow (ps)
     - 13.9, ideal clocks
     - -24.3
     - 4.1
     - 5.7
   * - setup WNS, fast (ps)
     - 
     - 133.8
     - 111.3
     - 171.0
   * - hold WNS, slow and fast (ps)
     - 22.7, ideal clocks
     - -18.9 and 9.5
     - 25.6 and 9.5
     - 22.7 and 6.5
   * - TNS, setup and hold (ps)
     - 0, 0
     - -294.6, -43.3
     - 0, 0
     - 0, 0
   * - cells, standard-cell area (um2), SLVT share
     - 17,905, 2,718, 9.7%
     - 
     - 
     - 21,837, 3,057, 16.2%
   * - utilization with the partitions
     - 82.9%
     - 
     - 
     - 83.1%
   * - router violations, wiring faults
     - 
     - 
     - 
     - 0, 0

The chains hold 81 buffers at the end. The top goes from its placement to the GDS in 2 minutes on 8 threads. The GDS
merge now reads the partition's own GDS into the partition's cell: kit cells that
the GDS holds again are left as read from the kit, and its vias are renamed
(``subband_VIA_...``), since the DEF reader names vias alike whatever their size.
The top's GDS has 283 cells and the partition's cell 710,126 instances.

The flow's own clock report (``10_final.clock.txt``) counts the partitions' clock
pins as sinks and so reads a skew of 196 ps; ``10_final.levels.txt`` adds the
partitions' register latency and is the one to read, and the flat timing of
:doc:`txdfe-04-flat` measures both levels together.

What failed or was not checked
------------------------------

The gate report at the final stage listed 18 unconstrained endpoints, all input
ports that drive nothing once the repair had taken their buffers away. Eleven of
them (``ahb_htrans[0]``, ``ahb_hwdata[22]`` to ``[31]``) are not read by the RTL
and the other seven are the allowed ``ahb_hburst`` and ``ahb_hprot``. The gate
report now lists such ports as unread inputs apart from the unconstrained
endpoints, and the sign-off's structure check judges them.
