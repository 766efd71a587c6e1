subband 07: first routed partition
==================================

The partition went from placement to a routed, filled database, a GDS and its
views for the top, through the new stages of the level makefile. Each stage
saves its database and is redone only when the content of its inputs changes.
The run below is the last one, on the RTL of commit ``8c57287`` (Booth slices in
the FIR's products), from synthesis. Timing is at the slow corner (SS) and the
fast corner (FF), both loaded in every stage after placement, with the SRAMs'
typical views at both.

.. list-table::
   :header-rows: 1

   * - stage
     - target
     - what it does
     - time (s)
   * - clock tree
     - ``cts``
     - the tree, SRAM clock buffers and later port clocks (:doc:`subband-06-clock-tree`),
       then setup and hold repair and legalization
     - 31
   * - global route
     - ``groute``
     - global route on M2 to M6, repair on its wires, the changed nets routed again,
       antenna repair
     - 17
   * - detailed route
     - ``route``
     - detailed route, antenna check, fillers and decaps in every gap, the router's
       check again
     - 11
   * - routed repair
     - ``eco``
     - the level's own edits (``flow/LEVEL/eco.tcl``, none yet), then repair on
       extracted wires, rerouted and kept only where it gains
     - 13
   * - final reports
     - ``final``
     - DEF, netlist and SPEF; timing at both corners on the SPEF, clock report,
       the router's check, wiring and the gate report
     - 11
   * - GDS
     - ``gds``
     - the routed DEF merged with the cells' layouts in KLayout
     - 11
   * - views
     - ``views``
     - abstract and one Liberty model a corner, each in a session of its own, from
       the final database and its SPEF
     - 17

Synthesis to placement took 48 s, so the partition goes from RTL to GDS and
views in under three minutes on 8 threads, in under 1.5 GB.

Layer adjustments
-----------------

The global router first kept back 30% of M2 and 25% of M3 to M6. Its demand was
18% on M2, 32% on M3, 27% on M4, 24% on M5 and 20% on M6, with the tightest spot
beside the history SRAMs' pins, where the FIR's array meets them. Two other
settings were tried on the same tree:

.. list-table::
   :header-rows: 1

   * - kept back on M2, M3, M4, M5, M6
     - edges over the adjusted capacity
     - tightest spot against what detailed routing can fill
     - router violations
   * - 0.3, 0.25, 0.25, 0.25, 0.25
     - 4 (all with free tracks)
     - 107%
     - 0
   * - 0.3, 0.15, 0.25, 0.15, 0.25
     - 1
     - 116%
     - 0
   * - 0.15 on all
     - 1
     - 116%
     - 0

Every one routed without a violation in about the same time, so the first,
which leaves the detailed router most room at the tightest spot, was kept. M7
stays free, and no signal wire lies above M6.

Margins
-------

With a hold margin of 5 ps from the tree on and none for setup, the routed
partition closed at +4.0 ps setup and +8.4 ps hold (the router's timer). A sign-off run of
the timing, layout and deck checks on that layout read +2.3 ps and +8.4 ps. A
setup margin of 5 ps on the same tree gave +7.3 ps setup but took hold down to
6.4 ps. The flow now repairs hold to 8 ps after the tree, setup to 5 ps from
global routing on, and hold to 6 ps again on the routed wires, since flat timing
across both levels has read hold inside a block 4 to 6 ps worse than alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after placement
     - final
   * - cells, SLVT share
     - 50,429
     - 53,618, 12.6%
   * - standard-cell area (um2)
     - 7,878.9
     - 8,223.8
   * - utilization (cells, taps and SRAMs over the core)
     - 65.7%
     - 67.2%
   * - setup WNS, slow and fast (ps)
     - 5.9, ideal clock
     - 9.0 and 90.2
   * - hold WNS, slow and fast (ps)
     - 21.0, ideal clock
     - 11.9 and 8.9
   * - TNS, setup and hold
     - 0
     - 0
   * - clock insertion, slow and fast (ps)
     - 
     - 225.6 and 130.0
   * - skew of the sinks' mid arrivals, slow and fast (ps)
     - 
     - 38.1 and 21.1
   * - port registers, farthest from the mean arrival (ps)
     - 
     - 29.5 (slow), against 33.9
   * - clock pin slew, slow (ps)
     - 
     - 52.9
   * - global route overflow, router violations, wiring faults
     - 
     - 0, 0, 0
   * - wire length (um)
     - 
     - 316,882

The tree has 336 buffers, the hold repair 2,906 cells (1,910 after the tree, 847
on the global routes, 149 on the routed wires). The latest sinks are the
registers with later port clocks, so the skew counts them; the tree alone
spreads its sinks by about 25 ps at the slow corner.

The partition's views now come from the final database with its SPEF and the
tree built. The slow model's clock tree path is 193 ps, and ``sym_ready`` leaves
270 ps after the clock at the least load (122 ps before the tree). The top,
placed on these views in a scratch build, met setup by 13.7 ps, since its timer
takes the model's clock tree path as latency ahead of the partition's pin under
ideal clocks.

What failed or was not checked
------------------------------

Utilization is 67.2%, over the 62% of the final partition, and already 65.7% at
placement with this RTL. A trial with the die 8.7 um wider (191.81 um by 135 um),
on the netlist of that hour, ended at 63.3%. With this netlist, 62% needs a core
of about 26,050 um2, for example a die of 198.2 um by 135 um, which moves the
top's columns. The outline is left as it is until it is fixed at RTL freeze.

The gate report lists ``sym_tag[0]`` to ``sym_tag[2]`` as unconstrained. The
skid station takes the subband index in with the word, but nothing reads those
three bits, so synthesis removes their registers and the ports drive nothing.

The sign-off command's own run on this layout is :doc:`subband-08-signoff`.
