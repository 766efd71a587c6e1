txdfe integration notes
=======================

txdfe is one hard block of the radio unit's ASIC, the f-OFDM transmit synthesizer
of one antenna path, and the chip carries eight of them. Each block takes
frequency-domain subcarriers at its west edge, sends one 16-bit I/Q sample every
third ``clk`` cycle out of its east edge, and is configured over AHB-Lite at its
north edge. ``clk`` enters at the southwest corner. The function behind the ports
is given in :doc:`specification` and the ports and registers in :doc:`interface`.
These notes give what the chip must provide around the block.

Figures that rest on a run are those of the run records named beside them. The
current release, its sign-off state and its open items are given in the
repository's README and in :doc:`release_notes`.

Outline and pins
----------------

The block is a rectangle of 637.416 um by 318.6 um (203,081 um2), long side
east-west, drawn in R0 with its origin at the southwest corner. Its pins and
supply straps follow the preferred directions of their layers, so it may be
mirrored but never turned by 90 degrees. A mirrored placement moves the clock
corner and the edges named below with it.

Every signal pin is a 0.084 um by 0.024 um shape on the die edge. Positions are
the pin centres in um from the southwest corner.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - layer
     - ports, in order from the corner
     - position (um)
   * - west
     - M4
     - ``clk``, ``rst_n``
     - y 2.172, 3.132
   * - west
     - M4
     - ``sym_valid``, ``sym_ready``, ``sym_sync``, ``sym_free[0:5]``,
       ``sym_tag[0:7]``, ``sym_data[0:31]``, 0.38 um to 0.43 um apart
     - y 4.524 to 24.636
   * - east
     - M4
     - ``smp_valid``, ``smp_mark``, ``smp_i[0:15]``, ``smp_q[0:15]``, 0.48 um apart
     - y 2.172 to 18.012
   * - north
     - M5
     - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_hburst``, ``ahb_hprot``, ``ahb_hready``, ``ahb_haddr``,
       ``ahb_hwdata``, ``hclk``, ``hresetn``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hrdata``, 0.29 um to 0.34 um apart
     - x 608.076 to 636.780
   * - south
     - M5
     - ``scan_in`` and ``scan_out`` 0 to 23, in groups of four under each
       partition's own scan pins (partitions 0 and 3 at x 103.4 to 110.6, 1 and 4
       at 306.0 to 313.2, 2 and 5 at 508.6 to 515.8)
     - x 103.356 to 515.820
   * - south
     - M5
     - ``scan_in[24]``
     - x 19.980
   * - south
     - M5
     - ``scan_en``
     - x 318.732
   * - south
     - M5
     - ``scan_out[24]``, ``scan_in[25]``, ``scan_out[25]`` to ``scan_out[27]``,
       2.4 um apart
     - x 609.420 to 623.820
   * - over the block
     - M9
     - ``VDD`` and ``VSS``, 59 vertical straps each, 1.6 um wide, one pair every
       10.8 um; ``VSS`` centres at x 3.78 to 630.18 and ``VDD`` at 9.18 to 635.58
     - y 1.07 to 317.53

The symbol input fits the 24 um of the west edge below the first row of
partitions, and the AHB-Lite pins the 30 um of the north edge over the hub.

Layers over the block
^^^^^^^^^^^^^^^^^^^^^

The block uses every metal layer over its whole outline. M1 to M7 carry its
signals, clock and grid, and M8 and M9 its supply mesh, whose M9 straps are its
supply pins. The chip must route nothing over the block on M1 to M9 and reaches
it only at the edge pins above and through bumps on the M9 straps.

Clock
-----

``clk`` drives one LVT BUFx12f at the southwest corner, which starts the block's
own clock trunk. The block's timing assumes that a BUFx4 drives each input, so
the clock generator must give ``clk`` a transition at the pin no slower than that
driver into the pin's load, and its jitter must fit within the uncertainty that
the constraints reserve (20 ps for setup, 8 ps for hold).

.. list-table:: The clock at the pins
   :header-rows: 1

   * - figure
     - ``clk``
     - ``hclk``
   * - frequency
     - 1,474.56 MHz (678 ps)
     - 500 MHz, asynchronous to ``clk``
   * - load at the pin, buffer input and wire
     - 3.5 fF to 4.1 fF
     - 5.8 fF to 6.3 fF
   * - transition at the pin from a BUFx4, SS and FF
     - 26 ps and 12 ps
     - 34 ps and 16 ps
   * - insertion to the latest register, SS and FF, limit 650 ps (run release 2.1)
     - 556.8 ps and 346.7 ps
     -
   * - skew across both levels, SS and FF, limit 120 ps (run release 2.1)
     - 56.8 ps and 38.7 ps
     -
   * - mean arrival at the top's registers, SS (run release 2.1)
     - 493.0 ps
     -

In scan shift both clocks run at 200 MHz from the tester.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's own registers,
not from the clock pin. In the constraints each delay is referred to the register
nearest that mean, so the block acts at its boundary as if every register were
clocked at the mean arrival, 474.1 ps after ``clk`` at SS in the sign-off's timing
(run txdfe 06). An input delay is the time that the chip's launch and wire may
take after that edge, and an output delay the time that the chip's wire and
capture need before the next one. The minimum delays are zero, so the chip must
hold every input until the edge at the mean arrival and may see an output change
right after it. The chip's interface registers are therefore balanced to the
block's mean arrival, not to its clock pin.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input delay, min and max (ps)
     - output delay, min and max (ps)
   * - ``sym_valid``, ``sym_data``, ``sym_tag``, ``sym_sync``
     - west
     - ``clk``
     - 0, 270
     -
   * - ``sym_ready``, ``sym_free``
     - west
     - ``clk``
     -
     - 0, 270
   * - ``smp_valid``, ``smp_mark``, ``smp_i``, ``smp_q``
     - east
     - ``clk``
     -
     - 0, 300
   * - ``ahb_*`` inputs
     - north
     - ``hclk``
     - 0, 1,000
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - north
     - ``hclk``
     -
     - 0, 1,000
   * - ``scan_in``, ``scan_out`` 0 to 26, functional mode
     - south
     - ``clk``
     - 0, 200
     - 0, 200
   * - ``scan_in[27]``, ``scan_out[27]``, functional mode
     - south
     - ``hclk``
     - 0, 200
     - 0, 200
   * - every port, scan shift (5,000 ps)
     -
     - ``clk`` or ``hclk``
     - 0, 2,000
     - 0, 2,000

Every input is timed as driven by a BUFx4_ASAP7_75t_R and every output as loaded
with 5 fF. ``rst_n`` and ``hresetn`` have no budget. Each is bounded by one period
of its clock from the pin to every reset synchronizer, and has no hold check.
``scan_en`` is held constant in each mode and is not timed.

The symbol interface is a valid and ready handshake with ``sym_ready`` from a
register, and ``sym_free`` gates whole symbols (see :doc:`interface`). The
partitions' own budgets, against which the top's buses are planned, are given in
:doc:`busplan`, section Port budgets.

Eight blocks on one chip
------------------------

The eight blocks share ``clk``, and their outputs are aligned only if all eight
sample the same ``sym_sync`` pulse on the same ``clk`` edge. Each block's
``sym_sync`` has the symbol input budget against its own mean arrival, so the
chip distributes the pulse from one source through the same number of registers
to every block, with the last register beside each block's west edge and clocked
at that block's mean arrival. The sample marked ``smp_mark`` then leaves all eight
blocks in the same cycle, ``T_OUT`` = 99,313 cycles after the pulse is sampled.

The blocks need not leave reset in the same cycle, because nothing is played
before the first timing strobe. After ``rst_n`` each block broadcasts its twiddle
table to its partitions (about 2,100 cycles, ``STATUS`` bits 5:0). The chip then
programs every block (``MODE``, ``NCO``, ``FILTER``, ``SCALE``, ``SYNTH``), sets
``CTRL.run`` in all eight and sends one ``sym_sync`` pulse. A later pulse restarts
the count and the half-subframe number at 0, which leaves the timing unchanged
only at the start of an even half subframe, a multiple of 1,474,560 cycles after
the first. The chip sends later pulses there or not at all. The symbol source
counts its slots and parity from the same first pulse.

The NCO phase of an output sample counts from the last subframe mark, which
every block derives from the same pulse. Blocks with the same ``NCO`` setting
therefore have the same phase in every sample, and a new setting written to all
eight before a subframe mark takes effect in all of them at that mark.

Resets
------

Both resets are active low, asserted asynchronously and released through a
reset synchronizer in each partition and top region. The logic behind them has
synchronous resets, so the clock must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - release
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - each region on the second rising ``clk`` edge after ``rst_n`` rises;
       regions may leave reset a cycle apart
   * - ``hresetn``
     - ``hclk``
     - 8 ``hclk`` cycles
     - the AHB-Lite slave on the second rising ``hclk`` edge after
       ``hresetn`` rises

Either reset may be asserted alone. While ``rst_n`` is low the AHB-Lite slave
answers every transfer with ERROR, and ``sym_ready`` and ``sym_free`` are low
until the stations behind them are out of reset. ``ahb_hreadyout`` is high while
``hresetn`` is low and until the slave leaves its reset. A transfer that the
master starts in the first ``hclk`` cycle after ``hresetn`` rises is refused with
the two-cycle ERROR response, so the chip's master must leave one idle ``hclk``
cycle after ``hresetn`` rises before its first transfer to the block, or repeat a
transfer that is refused then. What each reset clears is given in
:doc:`specification`, section Resets.

Alignment flags
---------------

``ERROR[20+k]`` is set when partition *k*'s marks or first samples reach the
hub off the top's own timing, which would misalign its samples at the sum. Correct hardware never sets it. The check of a partition
starts 99,310 ``clk`` cycles after the ``sym_sync`` pulse that starts or
restarts the timing, and after a write of its ``MODE`` at the next half
subframe's mark. It stays off while ``CTRL.run`` is clear and while the
partition is disabled, so software may stop, reconfigure and restart the block
without clearing the bits first. A set bit is cleared by writing 1 to it. The
rule is given in :doc:`specification`, section Alignment check.

Scan
----

The block has 28 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains are
shifted with ``scan_en`` high and both clocks at 200 MHz, and ``scan_en`` is tied
low in functional mode. Every scan flop is an SDFH with only an inverted output,
so a chain with an odd number of inverting stages returns its data inverted. The
reset and clock-crossing synchronizers are on no chain.

.. list-table::
   :header-rows: 1

   * - chains
     - registers
     - clock
     - flops per chain
   * - 4p to 4p + 3, partition p = 0 to 5
     - ``u_subband``\ p
     - ``clk``
     - 2,392 or 2,393
   * - 24 to 26
     - the top, west to east
     - ``clk``
     - 1,129
   * - 27
     - the AHB-Lite slave
     - ``hclk``
     - 70

The longest chain takes 2,393 shifts, 12.0 us at 200 MHz.

Power
-----

The block draws 403.4 mW at the typical corner while it computes the
testbench's sustained workload, six subbands at 30.72 Msps, of which 200.0 mW in
the SRAM macros (run release 2.1; release 2.0: 404.3 mW, release 1.1: 442.9 mW),
about 580 mA on each rail at 0.7 V. With three subbands at 7.68 to 30.72 Msps and
three partitions disabled it draws 263.5 mW, of which 197.4 mW in the SRAM
macros. The spare cells only leak, 0.4 uW in all. The SRAM share
is the macros' model figure, charged on every clock edge whatever the chip
enable, and an estimate. Eight blocks draw about 3.2 W at full load, 4.6 A a
rail. The sign-off's own power check, averaged over the whole workload run with
its setup and idle time, gives 307.5 mW.

The static drop analysis assumes bumps on the M9 straps. Each rail's bumps stand
on a square grid of 50 um, the other rail's grid is offset by 25 um in both
directions, both grids are centred on the block, and each bump is a 16 um square
pad. This gives 72 bumps a rail, about 7.3 mA a bump. The chip's bump plan must
match this grid or the drop must be analysed again.

.. list-table:: Static drop per rail, 3% in all
   :header-rows: 1

   * - level
     - share
     - measured
   * - partition, from its M6 supply pins to its cells
     - 0.75%
     - 0.35% on VDD and 0.37% on VSS (run release 2.1)
   * - top, from the bump pads to the partitions' pins and its own cells
     - 2.25%
     - 0.79% on VDD and 0.81% on VSS (run release 2.1)
   * - the chip, above the bump pads
     - none
     -

The analysis holds the bump pads at the supply, so the whole 3% is used inside
the block. The drop of the package, the bumps and any redistribution above M9
must come out of the chip's own supply budget.

Latency and output timing
-------------------------

Each partition's ``smp_`` register reaches the block's ``smp_`` output register in
6 cycles, the same for all six, within the bound of 8. The stages are two band
stations or hub delays, the hub input register and the three registers of the
summation. Every ``smp_`` pin is driven from a register of the summation, and
``smp_valid`` is high every third cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - cycles
   * - partition ``smp_`` register to the block's ``smp_`` register
     - 6
   * - ``sym_sync`` sampled to the timing strobe at every partition
     - 7
   * - ``sym_sync`` sampled to ``smp_mark`` at the east edge (``T_OUT``)
     - 99,313

Crosstalk on the buses
----------------------

The buses between the partitions and the top run side by side for one column
pitch or more, and every bit of a segment is launched by the same clock edge.
The sign-off timing counts each coupling capacitance once, as a load to ground,
so a wire whose neighbours switch the other way in the same cycle is slower than
timed at setup, and one whose neighbours switch with it is faster than timed at
hold. The coupling check measures this on every bus segment with an estimate.

The estimate
^^^^^^^^^^^^

The check times both levels flat in functional mode as ``make flat-timing``
does, with the constraints' clock uncertainties and derates and the partition's
SRAM derate, from copies of each level's final SPEF. In each copy every
coupling capacitance is turned into grounded capacitance on each of its two
nets, times that net's factor:

.. list-table::
   :header-rows: 1

   * - net
     - setup, at SS (late copy)
     - hold, at FF (early copy)
   * - signal net
     - 2
     - 0
   * - clock net
     - 1
     - 1

The same sessions on the unscaled files give the slack without the estimate.
Factors of 2 and 0 are the usual estimate for neighbours that switch in the same
window with equal transitions, in the opposite and in the same direction, which
is the case of the bits of one bus segment. The check is therefore an estimate
for equal transitions throughout and not a bound.

Clock nets keep their coupling once. Each level's SPEF holds its clock tree, and
the launch and capture branches of a bus path share only the feed, so factors of
2 and 0 on the clock leaves would shift the two branches against each other by
about 30 ps (:doc:`design_review`, XT-1) whatever the bus wires do. The timer's
own coupling factor applies to a whole SPEF and cannot spare the clock, which is
why the check writes copies of its own. The clock's insertion and skew come from
the unscaled files (``make check-clock``), and the check fails if the clock
latency under the estimate differs from that of the unscaled files.

A clock net is a net driven by a pin that the timer places on the network of
``clk`` or ``hclk`` under the functional constraints, or a net driven by a port
whose loads are on that network (``clk`` inside each partition). They are found
on the netlists before any parasitics are read.

Criterion
^^^^^^^^^

Every segment of every partition-to-top bus of :doc:`busplan`, from the
launching register to the capturing register with the partition's ports
included, in both directions, must have a setup slack and a hold slack of at
least 0 under the estimate. Away from the buses a doubled coupling without
timing windows overstates the effect, so the worst slack under the estimate
outside the buses (the partitions' own paths, the hub, the synthesizer) is
reported and not held to 0.

The check fails on a missing or unparsed SPEF line, a coupling that only one of
its two nets lists, a clock net without parasitics, a missing report or segment,
and a parasitic annotation or clock latency under the estimate that differs from
the unscaled files'. A segment with negative slack fails it unless
``signoff/pending`` lists ``txdfe.coupling``.

What the estimate leaves out
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Timing windows. Every neighbour is taken to switch in the victim's window.
  Neighbours that switch earlier, later or not at all, including the wires of
  the next stage of the same path, make the estimate pessimistic.
* Unequal transitions. Repeaters of neighbouring bits stand at different places,
  so a fresh edge can run beside the slow end of a neighbour's stage, and the
  switch factor can then lie outside 0 to 2. The estimate can be optimistic
  there.
* Noise glitches on quiet nets. A net that holds its value while its neighbours
  switch sees a glitch, which is not analysed.
* The clock nets' own coupling. The clock tree keeps its coupling once, so its
  neighbours' effect on insertion and skew is not counted.
* The partition's own nets beyond its port paths. The partition's internal
  paths are timed with the same factors, but only the paths through its bus
  ports are held to the criterion.

Running the check
^^^^^^^^^^^^^^^^^

``make check-coupling`` runs the check on ``build/txdfe`` and ``build/subband``
and prints the table of every segment, and ``make coupling-timing`` writes and
prints the same reports without the verdict on slack. Both read the final
databases as they stand and build nothing. The clock net listing takes under a
minute and each of the four timing sessions 5 to 6.5 minutes and up to 5.7 GB,
two at a time with two threads each, about 12.5 minutes in all. ``make check-coupling-negative`` runs the check on
damaged copies, each of which must fail.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``COUPLING_DIR``
     - ``build/txdfe/coupling``
     - reports, logs and the scaled SPEF copies
   * - ``COUPLING_TOP_NETLIST``, ``COUPLING_TOP_SPEF``
     - ``build/txdfe/10_final.v``, ``.spef``
     - the top's files, for another layout
   * - ``COUPLING_PARTITION_NETLIST``, ``COUPLING_PARTITION_SPEF``
     - ``build/subband/10_final.v``, ``.spef``
     - the partition's files
   * - ``COUPLING_THREADS``
     - 2
     - threads of each timing session
   * - ``COUPLING_FAILING_DIR``
     - none
     - reports of layouts that miss, on which ``check-coupling-negative``
       expects the verdict to fail on slack

The reports in ``COUPLING_DIR`` are one summary a session (``setup_plain.txt``,
``setup_estimate.txt``, ``hold_plain.txt``, ``hold_estimate.txt``) and, under
``reports/``, each session's segment table, the worst path of every segment with
its nets, and the clock latency. The bus plan's table gives the slack of every
segment under the estimate (:doc:`busplan`, section "Coupling estimate"), and a
segment that misses is listed with the release's open items.

Spare cells and metal changes
-----------------------------

Both levels carry groups of spare cells for changes in metal only: 35 groups in
each partition and 15 at the top, each with two inverters, two NAND2, two NOR2,
an AOI22, an OAI22, an XOR2, a buffer, a scan flip-flop, a clock gate and its own
tie cells, all RVT. Every unit lies within 40 um of a group in a partition and
60 um at the top. Spare instances and nets carry the prefix ``spare_``; their
inputs are tied, their outputs open, and they stand on no scan chain and no clock
tree, so a test program and a power analysis of the chip can leave them out. The
grid and distances are in :doc:`floorplan`, section Spare cells.

The top also carries groups of spare repeaters along the partition-to-top
buses, in the band, the hub strip and the channels between partitions: four ``BUFx3`` buffers of the repair's SLVT flavour (the size that
repair puts on the buses' long wires), two inverters and a tie pair a group.
Every repeater and station of a bus lies within 60 um (x plus y) of a spare
buffer, so that a metal-only fix of a bus segment has a buffer at hand
(:doc:`floorplan`).

``ID[7:0]`` is the revision, driven from a pair of abutting tie cells a bit, so
that one via or wire sets it. It steps by one with every release of the top,
whether a new base layout, whose value is set at synthesis, or a metal change,
so a part's ``ID`` tells software which release it is (values in
:doc:`interface`, Register map). The ECO flows of releases 1.1 and 2.2 are
described in :doc:`eco`.

Hand-off views
--------------

``make handoff`` writes the views of each level to ``build/handoff/<level>/``,
the partition first, since the top's timing models hold the partition's. It
brings each level's layout up to date through its GDS stage, then copies the
final database (``10_final``) beside the views and runs the flow's own view
scripts on that copy. With ``HANDOFF_SOURCE`` set to another folder, the final
databases and GDS in ``HANDOFF_SOURCE/<level>/`` are read as they stand and
nothing of the flow is built.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
   * - layout
     - ``<level>.gds``
     - the GDS stage, which merges the routed DEF with the cells' layouts; the
       top's holds the six partitions' own layouts, and the SRAM macros, which
       have no layout in the kit, stand as empty cells
   * - abstract
     - ``<level>.lef``
     - the final database, with every layer that the level uses blocked over
       its whole outline; the partition's supply pins are written in pieces of
       10.8 um
   * - timing models
     - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - the final database and its SPEF, one session a corner, with the
       functional constraints less their boundary drivers and with ``scan_en``
       left free, so that the shift paths through the ports have arcs too; the
       top's model of each corner holds the partition's model of that corner
   * - netlist
     - ``<level>.v``
     - the final database with every port, less the taps, fillers and decaps
   * - parasitics
     - ``<level>.spef``
     - the final stage's extraction, one for every corner
   * - constraints
     - ``<level>_func.sdc``, ``<level>_scan_shift.sdc``
     - each mode's constraints read on the final database with its parasitics
       at the slow and fast corners, then written out with propagated clocks
       and every reference pin and derate resolved, so that they read in any
       timer without the sign-off's procedures

Checks of the views
^^^^^^^^^^^^^^^^^^^

``make handoff`` ends with ``scripts/check_handoff`` on each level, which reads
the views as the receiving team does, in sta and in the KLayout Python module.
Each check prints one line that begins with ``pass:`` or ``FAIL:`` and gives its
figures, and the lines are kept in ``check.txt`` beside the views. A view that
cannot be read, a tool that stops and a missing sign-off figure each fail their
check, and any failure fails the target.

.. list-table::
   :header-rows: 1

   * - check
     - holds
   * - ``pins netlist``
     - the LEF's signal pins are the netlist's ports, in name and direction
   * - ``pins gds``
     - the LEF's pins are the GDS's pin shapes in name, layer and edge, with
       the layers read through the layer map of the kit's KLayout technology;
       every pin label lies on a pin shape of its own net
   * - ``liberty slow``, ``typical``, ``fast``
     - the model loads, and its pins are the LEF's signal pins in name and
       direction
   * - ``spef``
     - read on the netlist, the SPEF annotates every net that has a load,
       none of them in part, and reads without a warning
   * - ``sdc func``, ``sdc scan_shift``
     - read on the netlist, the constraints give no warning, every object
       query finds an object, and a clock is defined
   * - ``timing`` (top only)
     - the top, timed from its netlist, SPEF and functional constraints with
       the partition's slow and fast models and the SRAM models, gives a worst
       setup slack at the slow corner and a worst hold slack at the fast corner
       each within 10 ps of the sign-off run's ``setup/func/SS`` and
       ``hold/func/FF`` in ``build/signoff/txdfe/report.json``

The views carry one set of parasitics for every corner and the port budgets as
the final stage resolves them at two corners. The sign-off extracts its own
parasitics at each corner and resolves the budgets itself, so the final stage
takes its parasitics from the sign-off's extractor. On the layout of run txdfe
05, before it did, the sign-off's worst setup slack stood 17.6 ps under the
final stage's (-11.9 ps against 5.7 ps). On release
2.1's layouts the views gave the sign-off's worst slacks within 0.0 ps (setup)
and 0.8 ps (hold), and a copy with every SPEF capacitance a thousand times too
small moved them by 22.4 ps and 22.7 ps. The margin of 10 ps leaves room for the
partition's model, which stands in for the partition's netlist in both timings,
and catches that copy. A figure outside it means that a view differs from what
was signed off or that the sign-off run is of another layout.

``make check-handoff-negative`` builds and checks the views, then runs each
check on a copy of its view damaged as below, and passes only when every check
fails on its damaged copy. The copies and their logs are kept in
``build/handoff/<level>/negative/``.

.. list-table::
   :header-rows: 1

   * - check
     - damage
   * - ``pins netlist``
     - the first signal pin of the LEF renamed
   * - ``pins gds``
     - the first pin label of the GDS moved to the opposite edge
   * - ``liberty slow``
     - the slow model cut off halfway
   * - ``spef``
     - the first net that has a load left out of the SPEF
   * - ``sdc func``
     - the port of the first input delay renamed
   * - ``timing``
     - the SPEF's capacitance unit written as FF instead of PF, and a copy of
       the sign-off report without ``hold/func/FF``

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - bump plan
     - the 50 um grid of 16 um pads is an assumption until the chip confirms it
   * - SRAM figures
     - every SRAM timing and power figure rests on a typical-only model and is an
       estimate
   * - ``scan_en``
     - held constant in both modes; no capture at speed is constrained, so the
       tester must let ``scan_en`` settle between shift and capture
