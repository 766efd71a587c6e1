txdfe floorplan
===============

The block is a 2:1 rectangle, long side east-west. Six copies of one hardened
partition (``subband``) stand in two rows of three, all in orientation R0, with
``u_subband0`` to ``u_subband2`` in the north row and ``u_subband3`` to
``u_subband5`` in the south row, west to east. A top-level band about 25 um high
runs under the south row along the whole south edge, and the hub, a top-level
column about 30 um wide, stands at the east end over the full height. Channels
between partitions are plain and at most 10 um wide.

Partition outline
-----------------

The first outline follows from the planned cell area. Synthesis gives the cell
area, scan flops add 11 to 13% of it and the clock tree and repairs another 8 to
24%, so the synthesized area is grown by 1.3 before the SRAMs are added and the
sum is divided by the utilization of the final partition:

.. code-block:: text

   (5,800 um2 x 1.3 + 7,828 um2) / 0.62 = 24,790 um2, about 183 um x 135 um

The outline is fixed at RTL freeze from the cell area of the first routed
partition at 62%. The first synthesis gave 5,815 um2 of cells (42,621 cells), close
to the plan. After the scan swap and placement repair the cells took 6,701 um2, and
the partition filled 60.8% of its core with taps and SRAMs, before the clock tree
and hold repair.

With ``FIR_MULTS`` at 14, synthesis gives 44,982 cells in 6,190 um2, and after
placement the cells take 7,110 um2 and fill 62.5% of the core, over the target
before the clock tree and hold repair are counted.

At RTL freeze the routed partition of the first outline (183.06 um by 135 um)
took about 16,150 um2 of its 24,031 um2 core in cells, taps and SRAMs, 67.2%. The
outline was therefore grown in both directions by the same share, so that the
top stays a 2:1 rectangle, to the next row and site:

.. code-block:: text

   core for 60.8%:  16,150 um2 / 0.608                      = 26,560 um2
   die:             183.06 x 1.053 = 192.78 um (3,570 sites), 135.0 x 1.048 = 141.48 um (524 rows)
   core:            190.62 um x 139.32 um                   = 26,557 um2

The routed partition on this outline fills 60.8% of its core (16,137 um2), under
the 62% of the final partition.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 192.78 um x 141.48 um (3,570 sites by 524 rows)
   * - core
     - 1.08 um inside the die on every side, 190.62 um x 139.32 um
   * - rows
     - ``asap7sc7p5t``, 0.054 um x 0.270 um
   * - routing
     - M2 to M6 for signals, M1 to M6 for the grid; M7 is left to the top
   * - SRAM area
     - 7,828 um2 (four 16.72 x 42.0, three 33.25 x 46.8, one 8.36 x 42.0)

The core stands 1.08 um (four rows) inside the die, so that the M1 and M2 rails and
the M5 straps end short of the edge and only the M6 straps reach it as supply pins.
The margin also keeps the M5 signal pins on the south edge clear of the M5 straps.

Macros
------

The macros stand on the partition's edges with their pin edges toward the logic.
Their pins are on M4 along one short edge, so no macro is turned by 90 degrees
(M4 runs east-west). Every macro origin lies on a multiple of 2.16 um in y, the
least common multiple of the row height and the M4 pitch, so that every pin lies
on an M4 track. The script finds each macro by its master and instance name.

.. list-table::
   :header-rows: 1

   * - macros
     - found by
     - place
     - orientation, pins
   * - three symbol buffers
     - ``fakeram_256x64``, first three by name
     - west edge, stacked from the south
     - MY, east
   * - fourth symbol buffer
     - ``fakeram_256x64``, last by name
     - north edge, 14 um east of the west column
     - MY, east
   * - twiddles
     - ``fakeram7_256x32``
     - north edge, 14 um east of the fourth buffer
     - MY, east
   * - filter history (two)
     - ``fakeram7_64x256``, name ``*hist*``
     - east edge, stacked from the south
     - R0, west
   * - coefficients
     - ``fakeram7_64x256``, name ``*coef*``
     - north edge, 14 um west of the history column
     - R0, west

A 64x256 macro is 46.8 um high, so the history and coefficient macros take 140.4
um and do not fit one column in 139.32 um of core. The history macros therefore
take the east edge beside the multiplier array, and the coefficient macro stands
on the north edge west of them with its pins toward the array. Its read path has
one more register stage, which its read schedule of 18 in 48 cycles allows. The
14 um channel east of it joins the logic above the history column (about 33 um by
36 um) to the rest of the core.

The three symbol buffers stacked on the west edge reach 128.4 um. The fourth
buffer and the twiddle macro on the north edge each keep a 14 um channel of logic
on their west side, because the pins of the macro to the west of them face that
channel. Channels of 14 um are the narrowest whose rows still take a tap.

Every macro has a keep-out of 2.16 um on each side, in which the rows are cut, so
no cell stands against a macro. Taps stand every 24 um along each row, within the
kit's 30 um. Rows left without a tap are removed.

Pins
----

Every port is on the south edge, on M5 tracks, between the halos of the two macros
that stand on that edge. The 141 ports are spread evenly, 0.97 um apart, in the
order of the band's buses, west to east:

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - pins
     - x from the west edge (um)
   * - symbol bus
     - ``sym_valid``, ``sym_tag``, ``sym_data``, ``sym_ready``
     - 42
     - 20.46 to 60.06
   * - coefficient write bus
     - ``cw_valid``, ``cw_addr``, ``cw_data``
     - 41
     - 61.07 to 99.71
   * - clock, reset and scan
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 11
     - 100.67 to 110.36
   * - timing and status
     - ``tim_strobe``, ``tim_subframe``, ``sts_*``
     - 10
     - 111.32 to 120.01
   * - samples
     - ``smp_valid``, ``smp_first``, ``smp_mark``, ``smp_i``, ``smp_q``
     - 37
     - 120.97 to 155.77

The symbol bus comes along the band from its west end, so its pins are furthest
west. The sample output goes east to the hub, beside the interpolator and NCO.
``clk`` lands 100.67 um from the west edge, near the middle of the edge, which
keeps the partition's own tree short in both directions.

The write bus and timing port registers (``cw_valid_q``, ``cw_addr_q``,
``cw_data_q``, ``strobe_q``, ``subframe_q``) are placed in two inclusive regions
5.4 um deep along the south edge, over their pins' span and 2 um beyond it.
Left to the placer, they stood among their loads in ``sb_regs`` up to 60 um
north, and the input buffer's wire to them carried most of the write bus
segment's coupling (:doc:`../runs/subband-12-port-registers`). Their outputs
cross the partition on a path with a whole cycle.

Port budgets
------------

Every partition input is registered at the boundary, and every output comes from
a register. The top's side of each port path is one band station and at most one
band segment. A port budget therefore splits the period between the top's station,
segment and skew and the partition's own short path from pin to register.

.. code-block:: text

   top side:        station clock to output      60 ps
                    band segment, 225 um        137 ps (130 ps, 5% derate)
                    north row crossing on M7     80 ps (135 um of the south row)
                    skew across the levels      120 ps (specification's bound)
                    sum                         397 ps, budget 450 ps
   partition side:  678 - 20 (uncertainty) - 450 = 208 ps from pin to register

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay (ns, min and max)
     - output delay (ns, min and max)
   * - ``sym_*``, ``cw_*``, ``tim_*``
     - func
     - 0, 0.450
     - 0, 0.450
   * - ``scan_in``, ``scan_out``
     - func
     - 0, 0.200
     - 0, 0.200
   * - ``smp_*``, ``sts_*``
     - func
     - 
     - 0, 0.450
   * - every port
     - scan_shift
     - 0, 2.0
     - 0, 2.0

The scan ports carry no data in functional mode, and a chain's first and last
flops may stand anywhere in the partition, so there they get 200 ps, which leaves
458 ps inside. Delays count from the mean clock arrival at the partition's
registers. Every
input is driven by a BUFx4 and every output loads 5 fF, the top's repeater and
its wire. ``rst_n`` only clears the partition's ``reset_sync`` and is bounded by a
maximum delay of one period instead of a budget.

Bus plan
--------

The buses between the partitions and the top, with their stations, layers,
repeaters and track budget, are given in :doc:`busplan`. Their latency from every
partition's ``smp_`` register to the block's ``smp_`` register is 6 cycles.

Clock plan
----------

``clk`` enters at the southwest corner. Its trunk runs east along the band to the
south half of the hub, with a tap to each partition's clock pin on the south
edge. The north row's clock pins are reached on M7 over the south row. The
insertion delay from the ``clk`` port to any register or macro clock pin is at
most 650 ps, and the skew between any two such pins across both levels is at most
120 ps. Of the 650 ps, a partition's own tree takes at most 300 ps and the top at
most 350 ps to any partition pin or top register.

Inside a partition, the tree is built from its south-edge pin with LVT buffers of
the BUFx12f class, with the clock wire RC of M5 (19 ohm/um) given to the tree
builder in place of the platform's 51 ohm/um estimate.

Clock gates
^^^^^^^^^^^

Release 2.0 has 100 clock gates in a partition and 38 at the top (the
specification's clock gate table). Placement moves each of the partition's gates
to the middle of the registers behind it, and each of the top's that global
placement left more than 50 um away (``GATE_BANK_DISTANCE``), since the placer
pulls a gate towards its enable. Moving all of the top's lengthened the reset
term of every enable and cost 52 ps at global route. The final stage reports each
gate's distance from its bank (``reports/10_final.gates.txt``).

Each gate hangs on the free tree as a sink, and the tree behind it is built with
its bank. The tree builder counts the time behind a gate as that sink's insertion
delay, so the gated and free branches end at the same arrival, but only for a
tree that already stands when it builds the tree above it. The partition's single
tree pass meets that; the top builds the trees behind its gates first and then
the region trees and ``hclk`` in a second pass. The SRAM clock pins keep their
own buffers on the free tree: the leaf buffer that feeds one is traced back to the
clock pin, and one behind a gate is never used. Hold is repaired at FF on the
final tree, and the final stage reports the hold paths under 50 ps of slack by
the kind of branch that launches and captures them (``reports/10_final.branches.txt``).

Power plan
----------

A partition has M1 and M2 rails on every row and straps on M5 and M6, with its
supply pins on M6. The top joins them from M7 straps, fed by its M8 and M9 mesh.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54 (a pair every row pair)
   * - M5
     - vertical straps, VDD and VSS 0.072 um apart
     - 0.12
     - 2.7
   * - M6
     - horizontal straps and supply pins, VDD and VSS 0.096 um apart
     - 0.288
     - 5.4

The SRAM rails are M4 stripes across each macro, and the M5 straps that cross a
macro land on them by vias. The statement's 3% static drop per rail is shared out
as 0.75% inside a partition and 2.25% in the top, because the two drops add. With
SRAM power taken as 1.5 mW for each 256x64 or 256x32 and 3 mW for each 64x256,
a partition's SRAMs draw 16.5 mW (an estimate), and its logic and clock about 30
to 50 mW.

The M5 pitch is set by the partition's share of the drop. Most of the drop is in
the M1 and M2 rails between two M5 straps, where it grows with the square of the
distance between them. On the first placement, with every input toggling at 0.2 a
cycle (233 mW, about four times the plan), the worst drop was 45.2 mV with M5
straps every 5.4 um and 16.1 mV every 2.7 um. Scaled to 60 mW that is 1.8% and
0.66% of the supply, so the straps stand every 2.7 um. They take about 14% of the
M5 tracks. The drop with the testbench's workload at the typical corner is for the
sign-off run to measure.

Scan
----

A partition has 4 scan chains. After the floorplan every plain flip-flop is
swapped for its scan twin of the same edge, drive and threshold (ASAP7's SDFH has
only QN, so each chain inverts at every stage). The flops of ``reset_sync`` have
an asynchronous set and stay off the chains. After the first global placement the
flops are cut into four vertical strips of equal count, one chain each, and each
strip is walked up and down in an even number of columns, so that every chain
starts and ends near its ports on the south edge.

Top level
---------

The top's die is 637.416 um by 318.6 um (11,804 sites by 1,180 rows), 2.0:1.
Its core stands four rows inside the die, as in the partition. The six partitions
are placed as fixed blocks, all R0, the west column and the north row flush with
the die's west and north edges. The band under the south row and the hub east of
the partitions hold the top's own logic, which synthesis of the top alone (the
partitions as black boxes) gives as 14,490 cells, 3,195 of them registers, in
2,095 um2. That is less than half of the 32,000-cell estimate, so the band and
the hub are sized by the buses and the clock trunk, not by area.

Outline
^^^^^^^

The partition columns stand on a 0.432 um grid, a common multiple of the site
width (0.054 um) and the M5 pitch (0.048 um), so that every partition pin lies on
one of the top's M5 tracks. The column pitch is the largest such step within a
partition and a 10 um channel.

.. code-block:: text

   column pitch:  floor((192.78 + 10) / 0.432) x 0.432   = 202.608 um, channel 9.828 um
   width:         3 x 192.78 + 2 x 9.828 + 9.42 + 30.0  = 637.416 um
   height:        25.92 (band) + 141.48 + 9.72 + 141.48 = 318.6 um

The band height is a multiple of 2.16 um (rows and M4 tracks) and is set by the
track budget in :doc:`busplan`. The channel between the rows (9.72 um) follows
from the north row standing flush with the north edge. The channel east of the
partitions (9.42 um) leaves the hub its 30 um. Every channel is under 10 um.

.. list-table::
   :header-rows: 1

   * - instance
     - origin (um)
     - instance
     - origin (um)
   * - ``u_subband0``
     - 0, 177.12
     - ``u_subband3``
     - 0, 25.92
   * - ``u_subband1``
     - 202.608, 177.12
     - ``u_subband4``
     - 202.608, 25.92
   * - ``u_subband2``
     - 405.216, 177.12
     - ``u_subband5``
     - 405.216, 25.92

Each partition has a keep-out of 1.08 um (four rows), in which the rows are cut.
The band keeps 23.76 um of rows and each column channel 7.67 um.

Regions
^^^^^^^

The top's logic is placed in five inclusive regions. A register joins its region
by its unit's instance name. Logic that synthesis leaves without a unit name
joins the region of the cells that it drives, round by round back from the
registers, where these all lie in one region, so that a cone of logic stands with
the register that takes its result. Nets of more than 16 pins are not followed,
so the clock, the resets, the scan enable and the broadcast buses join nothing,
and logic that drives two regions (the band's repeaters) stays free. Ten rounds
settle it.

A partition pin of a bus segment (:doc:`busplan`) counts as standing in the
region of the unit that drives the segment, 510 pins in all, so the logic that
drives it stands with that unit. The valid decode of the symbol bus for
partitions 0 and 3 thus stands at the west end with the steering registers, and
the write bus decode for partitions 2 and 5 at the hub. A partition's pins off
the bus plan count as standing in the region that the partition itself joins by
the loads of its outputs.

An inclusive region keeps out every cell that is not its own. Buffers and sized
cells that the placement's repair leaves inside a region therefore join it
before legalization; left out, they were pushed to the nearest free rows, up to
100 um away.

.. list-table::
   :header-rows: 1

   * - region
     - box (um)
     - units
     - used at placement
   * - west end
     - 1.08 to 31.08, 1.08 to 24.84
     - ``u_steer``, ``u_reset_west``
     - 20.1%
   * - station a
     - 187.69 to 207.69, 1.08 to 24.84
     - ``u_sta_a_*``
     - 29.4%
   * - station b
     - 390.30 to 410.30, 1.08 to 24.84
     - ``u_sta_b_*``
     - 38.5%
   * - hub south
     - 599.08 to 636.34, 1.08 to 177.12
     - ``u_hub_*``, ``u_sum6``, ``u_timing_gen``, ``u_reg_bank``,
       ``u_align_check``, ``u_coef_synth``, ``u_cw_arbiter``, ``u_reset_hub``
     - 35.1%
   * - hub north
     - 599.08 to 636.34, 277.52 to 317.52
     - ``u_ahb_slave``, ``u_reset_ahb``
     - 4.5%

The hub regions take the channel east of the partitions as well as the 30 um hub.
With the hub alone, the logic without a unit name settled in that channel and
crowded the hub's west edge, where global routing ran short by 135 tracks. The
south hub region reaches up to the north row, so that ``u_subband2``'s buses can
enter it from the row channel. Utilization counts every cell whose centre lies in
the region against the region's rows, and is held below 70%.

Every unit with registers must be named here. The alignment check of release 3.0
was not at first, and its registers joined the hub by their loads, but its two
clock gates, whose clock nets have more than 16 pins, stood in no region. The
tree builder then put the hub's trees outside the hub, as it did for the spare
flip-flops (see section Spare cells). Clock pin slew reached 136 ps, the top's
registers spread over 94 ps, and the taps' balance put three or four stages
ahead of every partition, to an insertion of 619 ps across both levels. Named, the
unit leaves the clock pin slew at 44 ps and the insertion at 554 ps.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - place
   * - west
     - ``clk``, ``rst_n``
     - M4
     - 2.16 and 3.12 um from the southwest corner
   * - west
     - ``sym_*`` (49)
     - M4
     - evenly from 4.3 to 24.8 um, within the band
   * - east
     - ``smp_*`` (34)
     - M4
     - from 2.16 um up, 0.48 um apart, beside ``sum6``
   * - north
     - ``ahb_*``, ``hclk``, ``hresetn`` (95)
     - M5
     - across the hub, 0.31 um apart
   * - south
     - ``scan_in``, ``scan_out`` 0 to 23
     - M5
     - beside each partition's own scan pins, the south row's 0.24 um west of
       them and the north row's 0.24 um east
   * - south
     - ``scan_en``
     - M5
     - middle of the edge
   * - south
     - ``scan_in[24]``
     - M5
     - 20 um from the southwest corner, at the band's west end
   * - south
     - ``scan_out[24]``, ``scan_in``, ``scan_out`` 25 to 27
     - M5
     - under the hub, 2.4 um apart

The partitions cover the west and north edges everywhere but in the band and over
the hub, so the symbol input fits the band's 23.8 um of the west edge, and the
AHB-Lite pins the hub's 30 um of the north edge.

Scan
^^^^

The top's own chains are ``scan_in`` and ``scan_out`` 24 to 27. The ``hclk``
registers (``u_ahb_slave``) take chain 27 alone, so that every chain keeps to one
clock. The ``clk`` registers are cut into three strips of equal count from west
to east, chains 24 to 26, each walked up and down in columns as in the partition,
so chain 24 starts at the band's west end. The chains of partition p are ``scan_in``
and ``scan_out`` 4p to 4p + 3: the RTL joins each ``scan_in`` to the partition's
pin, and the stitch joins the partition's ``scan_out`` pins to the ports. The
reset and handshake synchronizers stay off the chains.

.. list-table::
   :header-rows: 1

   * - chain
     - registers
     - flops at placement
   * - 24 to 26
     - ``clk``, west to east
     - 1,129 each
   * - 27
     - ``hclk``
     - 70
   * - 0 to 23
     - inside partitions 0 to 5
     - 2,392 or 2,393

Power grid
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch of a pair (um)
   * - M1, M2
     - rails on the top's rows
     - 0.018
     - 0.54
   * - M5, M6
     - straps in the band, the hub and the channels, as in the partition
     - 0.12, 0.288
     - 5.4
   * - M7
     - straps over the whole die, joined to the partitions' M6 supply pins
     - 0.544
     - 10.8
   * - M8, M9
     - mesh over the whole die; the M9 straps are the supply pins
     - 1.6
     - 10.8

The M7 straps take the widest width of M7's width table and stand under the M9
straps. They cross every M6 supply pin of a partition (a pair every 5.4 um), and
leave seven in eight M7 tracks over the partitions to the north row's buses and
the clock taps. Vias between M6 and M7 and between M7 and M8 stand 0.078 um apart
and between M8 and M9 0.114 um apart, so that the arrays keep the deck's cut
spacing.

The static drop limit per rail is 3%, 2.25% of it in the top. The top's analysis
feeds M9 at the unit's bumps. The bumps are an assumption of this plan: one rail's
bumps stand on a square grid of 50 um, the other rail's grid is offset by 25 um in
both directions, both are centred on the die, and each bump is its 16 um square
pad on the M9 straps of its rail beneath it. The die then has 72 bumps a rail.

The M8 and M9 straps are sized from the first power figure, which is an estimate
until the partitions are routed. M9 and M8 have about 0.4 ohm a square in
sign-off, and a mesh of equal straps acts as a sheet of 0.4 x pitch / width per
square in each direction.

.. code-block:: text

   partition:     16.5 mW SRAM + 50 mW logic and clock = 66.5 mW / 24,713 um2 = 2.7 W/mm2
   current:       2.7 W/mm2 / 0.7 V = 3.85 A/mm2, 9.6 mA a bump (2,500 um2 a rail)
   mesh:          0.4 x 10.8 / 1.6 = 2.7 ohm a square in each direction
   drop:          3.2 mV from a 16 um pad to the edge of its 50 um cell, 0.46% of 0.7 V

The drop is that of a numerical solution of one bump's 50 um cell, with the pad
held at the supply and a uniform load.

.. list-table::
   :header-rows: 1

   * - M8 and M9 strap width (um), pair every 10.8 um
     - drop in the mesh
   * - 0.544
     - 1.35%
   * - 1.0
     - 0.74%
   * - 1.6
     - 0.46%
   * - 2.0
     - 0.37%

At 1.6 um the mesh takes a fifth of the top's 2.25%, which leaves the rest to the
M7 straps, the vias down to the partitions' pins and the band's own grid, and
allows the power figure to double. The sign-off analysis of the top, with the
bumps as its sources, covers the estimate.

The top's analysis takes each partition's power from the partition's own run and
feeds it in at the middle of each supply pin shape of the partition's abstract.
The abstract therefore gives each M6 supply pin in pieces of 10.8 um, the pitch
of the M7 straps, so that the current enters at the joins as the partition's
cells draw it. With whole straps as pin shapes all of it entered at each
partition's middle column, and the top read 3.6% instead of 0.8%. The drop rests
on the SRAM power of the macros' views, 32.8 mW a partition, not on the
specification's estimate of 16.5 mW, so it is the higher of the two figures.

Clock trunk
^^^^^^^^^^^

``clk`` enters at the southwest corner and drives a root buffer there. A feed of
LVT BUFx12f stages, one every 150 um or so, runs east along the band on M6 and M7
to the distribution point, which stands under column 1's clock pins. Columns 0
and 2 stand 202.6 um either side of it, so the partitions' tree has two branches
that are mirror images, west to column 0 and east to column 2, each a driver at
the point, a repeater halfway and a column stage under the column's pins. Column
1 has a branch of its own of the same cells and length, whose repeater stands
as far east as the east branch's, so that its wire runs out and back. Each column
stage feeds a driver for the tap under its south-row pin and a driver for the tap
in the row channel under its north-row pin, which is reached on M7 over the south
row, so that both taps stand one driver behind the stage.

The top's registers hang on a stem of their own from the point. It ends at the
split, which stands midway between the west end and the middle of the hub's
registers along the band, and splits into a west and an east arm of equal length
with repeaters every 150 um or so. The west arm ends at the west end's tap and the
east arm at the hub's driver, which stands at the middle of the hub's registers
because they stand over the hub's whole height. Each station's tap hangs on the
arm repeater nearest it. The west end's port registers and the reference
register of the port budgets, one of the top's registers near their mean, share
the feed and the stem, so that only the arms and the trees below them are
derated in full. The clock gates stay sinks of their regions' nets. The tree
builder builds the trees behind the gates, then the trees on the region nets, and
leaves the trunk as it is. A tap of its own for every gate, which release 1.0 gave
its one gate, put 33 taps on the east arm's last net and moved every top register
about 100 ps later (:doc:`../runs/txdfe-07-gated-clock`). The trunk and taps take a rule of 0.16 um width and 0.064 um spacing on M6
and M7, because M6's and M7's width table has no width between 0.032 and
0.16 um. Every cell and net of the trunk is held from the repair, which otherwise
buffered the trunk nets as long signal nets.

The taps are then balanced, with the trunk's own BUFx12f cells only, so that every
branch keeps the trunk's mix of wire and cell delay and a balance made at the slow
corner holds at the others. A partition's registers are taken at its clock pin
plus the middle of the early and late clock tree paths of its routed timing view
(162 ps at the slow corner), the top's registers behind a tap at their mean
arrival. The top's taps are brought to the latest of them and the partitions'
taps to the latest partition, one stage at a time while a tap misses by more than
half a stage. The stem then brings the top's mean to the partitions' mean, or
the partitions' taps bring theirs to the top's. The registers behind a gate
count in their region's group. The balance is made
on global routes after the tree is built and again on the routed wires, twice if
the first pass changed anything. The routed wires are extracted as the sign-off
extracts them, because the router's own extraction gave the 0.16 um trunk wire
about a third of that resistance and put the far taps 40 ps early. The final
layout of release 2.0 holds 30 added stages: six ahead of the west end, eight and
seven ahead of the stations, one at the hub, two in the stem and two at each of
partitions 3 to 5. The west end and the stations need theirs because the hub's
trees, behind its gates, are deeper than their own.

.. list-table::
   :header-rows: 1

   * - pin
     - final, extracted, slow (ps)
     - final, extracted, fast (ps)
     - pin
     - final, extracted, slow (ps)
     - final, extracted, fast (ps)
   * - ``u_subband3/clk``
     - 299.5
     - 196.7
     - ``u_subband0/clk``
     - 303.5
     - 205.4
   * - ``u_subband4/clk``
     - 306.8
     - 202.4
     - ``u_subband1/clk``
     - 309.4
     - 210.2
   * - ``u_subband5/clk``
     - 303.9
     - 200.5
     - ``u_subband2/clk``
     - 305.3
     - 206.9

Arrivals are the middle of early and late. In release 2.0 the top's registers,
3,080 of them behind gates, are clocked 477.7 ps to 506.6 ps after the port at
the slow corner and 308.8 ps to 327.7 ps at the fast one, and the partitions'
registers at their mean 486.6 ps to 496.5 ps and 314.5 ps to 327.9 ps. The flat
timing of both levels measures the insertion and the skew against the limits of
650 ps and 120 ps: 560.1 ps and 55.0 ps at the slow corner, 354.8 ps and 42.4 ps
at the fast one (:doc:`../runs/release-2.0`; release 1.0: 539.0 ps and 57.9 ps).

Partition views
^^^^^^^^^^^^^^^

The top reads the partition through views written from the partition's final
database, with its SPEF and its built tree: an abstract that blocks every layer up to M6 over
the whole outline and keeps the M5 signal pins on the south edge and the M6
supply pins, and one timing model for each corner (slow, typical and fast). Each
model is written in a session with that corner's libraries alone, because with
several loaded every model takes the slow corner's clock-to-output. The models
are written from the functional constraints without their boundary drivers, which
would count the clock port's driver into every arc, and with the scan enable left
free, so that the shift paths through the ports have arcs too. Their derates stay
in, so that the partition's side of each port path is derated as in the partition
itself.

A fourth model, ``subband_slow_estimate.lib``, is written the same way at the
slow corner from a copy of the final SPEF with the coupling estimate of the
coupling check (:doc:`integration`, section "Crosstalk on the buses"): every
signal net's coupling counted twice, the clock nets' once. Only the top's pass
after the routed repair reads it, for the bus segments (:doc:`busplan`, section
"Coupling estimate"). It is no hand-off view.

Placement
^^^^^^^^^

The top went from synthesis through floorplan, grid, scan swap, global placement,
scan stitch, repair and legalization with the partition's views. The setup repair
runs a second time on the legal placement, because legalization took back a few
ps of the first. Placed timing is at the slow corner with the 5% derates, the
uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, channels
     - 637.416 x 318.6 um; 9.828, 9.72 and 9.42 um
   * - band, hub
     - 25.92 um; 30.0 um, hub regions 37.26 um with the channel
   * - top cells after synthesis, after placement
     - 14,720; 17,905 in 2,718 um2, SLVT 9.7% of the cells
   * - utilization, partitions included
     - 82.9%
   * - region utilization
     - 4.0% to 32.5% (table above)
   * - placed setup WNS and TNS, hold WNS
     - +13.9 ps and 0, +22.7 ps
   * - least bus segment slack
     - 39.0 ps, coefficient writes from the hub to partitions 2 and 5 (:doc:`busplan`)

Routing
^^^^^^^

After the tree the top is repaired on global routes, routed on M2 to M7, repaired
on the extracted wires and filled. Timing is the sign-off's of the top alone,
with the partitions as their views, at the slow (SS), typical (TT) and fast (FF)
corners, in release 1.0 (:doc:`../runs/release-1.0`).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, SLVT share
     - 21,682 placed, 24.2% SLVT
   * - standard-cell area, utilization with the partitions
     - 3,096 um2, 83.1%
   * - setup WNS, SS, TT and FF
     - +6.2 ps, +132.6 ps and +186.2 ps
   * - hold WNS, SS, TT and FF
     - +33.2 ps, +18.8 ps and +10.3 ps
   * - router violations, DRC violations, LVS
     - 0, 0, clean
   * - partition clock pins, SS
     - 298 ps to 316 ps
   * - top registers, SS
     - 459 ps to 490 ps, mean 474 ps; partitions' registers 460 ps to 478 ps at their mean

Spare cells
-----------

Both levels carry groups of spare cells, so that a late fix needs new metal
masks only. A group holds 14 RVT cells: two inverters, two NAND2, two NOR2, an
AOI22, an OAI22, an XOR2, a buffer, a scan flip-flop (SDFH), a clock gate (ICG),
a tie-high and a tie-low cell. The group's own tie cells hold every input of its
other cells, the NAND2 inputs high and all others low, which is the value at
which an unused input leaves a NAND2 or a NOR2 to its other input. The clock pins
of the flip-flop and the clock gate are held low as well, so that neither stands
on a clock net or is a sink of the tree. Every output is left open. Each instance
and net of a group carries the prefix ``spare_`` and the group's number
(``spare_g12_nand2_1``, ``spare_g12_high``). The cells and their nets are
dont_touch, except the flip-flop and the clock gate, because the tree builder
stops on a dont_touch register.

The groups are inserted in the placement stage, after the scan stitch, so that
no spare joins a chain, and before legalization. The core is cut into the whole
number of tiles nearest the level's pitch, and every tile whose rows cover at
least a quarter of it gets one group. Its cells stand side by side in one row, at
the free place nearest the middle of the tile's rows. Rows under a placement
blockage or in a plain channel between two partitions are not counted, since the
channels carry only the top's wires, clock taps and repair buffers.

.. list-table::
   :header-rows: 1

   * - level
     - pitch
     - tiles
     - groups, spare cells
     - share of the level's cells
     - farthest unit cell from a group
   * - ``subband``
     - 24 um
     - 8 by 6, 23.8 by 23.2 um
     - 35, 490
     - 0.90% of 54,148
     - 36.0 um (``u_symbol_path``), limit 40 um
   * - ``txdfe``
     - 60 um
     - 11 by 5, 57.8 by 63.3 um
     - 15, 210
     - 0.97% of 21,610
     - 46.7 um (``u_coef_synth``), limit 60 um

The partition's pitch gives about 1% of its cells in spares, and it leaves every
cell within about one pitch of a group. The 40 um limit therefore holds with
room beside the SRAMs on the edges, whose tiles have too few rows for a group of
their own. The top's logic stands only in the band and the hub, so its tiles put
ten groups along the band, about 58 um apart, and five up the hub, about 63 um
apart. A repeater in a channel, which belongs to no unit, can stand up to 191 um
from a group. The distance is taken from a cell's centre to the middle of its
nearest group, along x plus y, over the cells named with each unit, and the final
stage reports it by unit (``reports/10_final.spares.txt``). The floorplan check
holds every unit to its level's limit (``SPARE_DISTANCE_MAX``).

At the top a group joins the placement region around its middle, and a group
outside every region gets a region of its own, three rows high. The tree builder
keeps its new buffers in their registers' region only while every register of
the level stands in one. With the band's spare flip-flops outside the regions it
put the trees behind the hub's clock gates outside the hub, and the 839 registers
behind the gate of ``u_coef_synth.u_sincos`` saw 297 ps of slew and 104 ps of
skew.

From placement to the final stage, every stage checks that each group is whole,
that the number of groups is the one that placement inserted and that no spare
is in use, and it stops otherwise (``reports/<stage>.spares.txt``). A spare is in
use once an output drives a load or an input hangs on anything but its group's
tie cells. The scan stitch and the chain checks, the clock gate placement and
reports, the clock tree's search for leaf buffers beside the SRAMs, the clock
reports and the floorplan, channel and gating checks leave spares out and count
them apart.

Spare bus repeaters
^^^^^^^^^^^^^^^^^^^

From release 3.0 the top also carries groups of spare repeaters for the
partition-to-top buses, so that a metal-only fix on a bus segment finds a buffer
of the bus's own size nearby. A group holds four BUFx3 SLVT buffers, two INVx2
SLVT inverters, a tie-high and a tie-low cell, 2.05 um side by side in one row.
The buffers and the first inverter are held low and the second inverter high, so
that each tie cell holds an input. The groups are numbered on from the units'
groups and named like them (``spare_g20_buf_3``, ``spare_g20_high``), are
inserted in the same step after the scan stitch, and are dont_touch.

The buffer is the repair's own repeater of the buses. In the routed top of
release 2.1 the placement and routing repair had added 2,073 buffers on the nets
of the partitions' bus pins, and 775 of them drive more than 60 um of net. Of
those, 244 are BUFx3 SLVT and 126 BUFx3 RVT, ahead of BUFx6f SLVT (87) and
BUFx12f SLVT (62). A metal-only fix cannot change a cell's threshold, so the
spare takes the repair's flavour as well as its size.

The repeaters are put in by the repair after placement, after the clock tree, on
the global routes and on the routed wires, wherever the router takes each bus,
and their places change from run to run. The groups are therefore placed
along the strips that the bus routes can take, not at the repeaters of one run.
The strips are found from the partition placements and pins:

* the band, from the core's west edge to the partitions' east edge, under the
  south row
* each channel between two partitions that starts below the lower edge of the
  partitions' highest bus pin, which takes the three row channels and the two
  column channels of the south row (the north row's pins face the row channel,
  so its column channels carry no bus)
* the hub beside the partitions, from the core's south edge up to that pin, which
  holds the hub's stations and the channel east of the partitions

Each strip takes its groups on its middle line, evenly spaced, so many that no
point of the strip lies farther than 60 um less the group's width from a
group's middle. A strip of length L and width W therefore takes
ceil(L / (2 (60 - 2.05 - W / 2))) groups. Each group stands at the free place on
the row sites nearest its point, clear of taps and other spares, and joins the
placement region around it or gets one of its own, as the units' groups do.

.. list-table:: Groups of spare bus repeaters
   :header-rows: 1

   * - strip
     - length and width (um)
     - groups each
     - spacing (um)
   * - band
     - 596.9 by 24.8
     - 7
     - 85.3
   * - hub
     - 176.0 by 38.3
     - 3
     - 58.7
   * - row channels (three)
     - 192.8 by 9.7
     - 2
     - 96.4
   * - south column channels (two)
     - 141.5 by 9.8
     - 2
     - 70.7

The top has 20 such groups, 160 cells and 11.1 um2, 0.7% of its cells. A
bus's repeaters and stations are found by query. The stations are the cells of
the ``bus_station`` instances (``u_sta_*`` and ``u_hub_*``), and the repeaters
are the buffers and inverters on every net that reaches a partition's bus pin
(``sym_``, ``cw_``, ``tim_``, ``smp_`` or ``sts_``) or a data pin of a station
register through buffers and inverters only. The distance is taken from a
cell's centre to the centre of the nearest spare BUFx3 of a bus repeaters'
group, along x plus y. Every stage from placement on reports it for each bus
(``reports/<stage>.spares.txt``), and the floorplan check prints the table and
fails where a repeater or station stands over 60 um away
(``SPARE_BUS_DISTANCE_MAX``). The floorplan check's negative test moves the
groups' buffers to the die's corner and must fail.

.. list-table:: Bus repeaters and stations against the spare buffers, top of release 3.0
   :header-rows: 1

   * - stage
     - repeaters
     - station cells
     - farthest from a spare BUFx3
   * - placement
     - 3,213
     - 826
     - 53.5 um (a ``cw`` repeater), limit 60 um
   * - final
     - 5,304
     - 826
     - 53.5 um (the same repeater), limit 60 um

In release 2.1 a repeater in the row channel stood 190 um from the nearest spare
group, and no group held a buffer of the bus's size.

Revision tie pairs
^^^^^^^^^^^^^^^^^^

Each bit of the revision field has a tie-high and a tie-low cell under
``u_reg_bank.u_revision``, one of which drives the ``ID`` read logic. After
global placement the two cells of a bit are placed abutting in one row, at the
free place nearest the middle of the connected cell's loads, and fixed, so that
legalization keeps them together and a change of one via or wire sets the bit.
The floorplan check holds the placed and the routed top to eight abutting pairs.
