txdfe 01: placement with the partition's own views
==================================================

The top went from synthesis through floorplan, grid, scan swap, global
placement, scan stitch, repair and legalization, with the partitions as black
boxes timed by the views of the placed partition (:doc:`subband-05-fir14`). The
scan stitch now gives the ``hclk`` registers chain 27 alone and joins the
partitions' ``scan_out`` pins to ``scan_out`` 0 to 23. Timing is placed timing at
the slow corner with the 5% derates, the uncertainty and ideal clocks.

Repair cells pushed out of the regions
--------------------------------------

The first placement missed by 165 ps, inside ``u_coef_synth``'s sine pipeline,
although the repair had ended at +3.4 ps. Legalization had moved cells by up to
98 um:

.. code-block:: text

   u_coef_synth.u_sincos.tb_s6[6]   SDFHx1   577.58  95.31  hub_south
   _20672_                          INVx2    578.61  95.04  hub_south
   _20673_                          INVx1    566.41 162.00  -
   rebuffer2525                     BUFx2    566.14 162.00  -
   _20831_                          AO32x1   574.40  94.77  hub_south
   ...
   slack (VIOLATED)                                         -165.27

An inclusive region keeps out every cell that is not its own. The buffers and
the cells that the repair adds or resizes belong to no region, so legalization
pushed those in the hub out to the nearest free rows, here the row channel 67 um
above. The placement now joins every such cell to the region in which the repair
left it before legalizing (2,600 cells). The miss fell to 2.2 ps, and a second
round of setup repair on the legal placement closed it.

Logic placed by its neighbours
------------------------------

A clean rebuild with a revised partition missed by 25 ps on the ready of
partition 0 into the steering logic. The path ran from the west end to station a
and back:

.. code-block:: text

   u_subband0/sym_ready                      152.47
   rebuffer2513   BUFx12f    30.40 167.94  -
   _19219_        OR5x1      30.40  24.03  west
   _19221_        AND4x2    133.65  22.95  -
   _19222_        OA211x2   177.98  22.68  station_a
   rebuffer2603   BUFx6f     57.19  21.60  -
   _19611_        OR2x6      29.00  21.06  west
   skid_data[8]/D                    642.11  slack -25.24

``_19222_`` has no unit name. It joined station a because, in the first rounds,
station a's registers were the only region members among its neighbours. Logic
without a unit name now joins the region of the cells that it drives, round by
round back from the registers, so that a cone stands with its capturing
register. On the same netlist the miss became +9.1 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - views of the placed partition, regions as before
     - -165.3
     - -6,099.5
     - 29.0
   * - repair cells join their region
     - -2.2
     - -2.2
     - 23.5
   * - second repair round on the legal placement
     - 13.1
     - 0.0
     - 24.6
   * - chain 27's ports timed from ``hclk``
     - 23.5
     - 0.0
     - 23.3
   * - clean rebuild, revised partition RTL
     - -25.2
     - -1,899.6
     - 25.3
   * - logic joins the region of its loads
     - 9.1
     - 0.0
     - 23.1
   * - clean rebuild, revised sine pipeline (last)
     - -1.8
     - -1.8
     - 19.2

The last run, ``make flow-ci`` from synthesis, took 3 minutes 52 seconds for both
levels with 4 threads. Its top has 14,490 cells after synthesis and 17,705 in
2,613 um2 after placement, 10.3% SLVT, and fills 82.2% of its core with the
partitions. The regions are used from 4.0% (hub north) to 32.8% (station b). Its
one miss is in the sine pipeline again, with no wire of note:

.. code-block:: text

   u_coef_synth.u_sincos.t2b_s2[4]/QN       75.89
   ... 18 gates, FAx1 chain ...
   u_coef_synth.u_sincos.p2b_low_s3[18]/D  617.02  slack -1.84

That stage forms a 12-bit by 8-bit product in one cycle. The repair closes it in
some placements and not in others (a setup margin of 5 ps gave -9.0 ps, 10 ps
gave +8.9 ps, a density of 0.8 gave -4.5 ps), so it is left to the pipeline and
not to the flow. Every bus segment meets, the least being the symbol word to
partitions 0 and 3 at 16.0 ps.

Checks
------

``check_floorplan`` passes on the top: utilization 82.2% (limit 85%), five regions
within 70%, six partitions in R0, 239 pins on their edges and layers, 3,183 scan
flops on chains of 1,037, 1,038, 1,038 and 70, and the six partitions on chains 0
to 23. The flow's own report finds no name in either mode's constraints that
matches nothing, no unconstrained endpoint, no illegal macro and no unconnected
supply pin. The early sign-off run on the placed DEF gave ``SIGNOFF PARTIAL``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
   PASS  sdc          21 of 21 items passed
   PASS  exceptions   3 of 3 items passed

Before chain 27's ports were timed from ``hclk``, the run noted ``scan_in[27]`` and
``scan_out[27]`` as timed by a maximum delay alone, the ``clk`` to ``hclk`` bound.
A first way of naming the other 27 ports, ``get_ports -regexp``, was read by the
router's timer and not by the sign-off command (``sdc`` and ``constrained``
failed), so the constraints now set all 28 from ``clk`` and then chain 27's from
``hclk``, which takes the place of the first.

Not yet checked: the clock tree, hold with a real tree, global and detailed
routing with the real partition views, and flat timing.
