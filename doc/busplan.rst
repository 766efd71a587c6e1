txdfe bus plan
==============

Every partition exchanges its buses with the top in the band, the 25.92 um strip
of top-level rows under the south row. The south row's pins face the band, and
the north row's pins face the 9.72 um channel between the rows, from which their
wires cross the south-row partition below on M7. Partitions route only M1 to M6,
so M7 over them belongs to the top, and no partition carries a feedthrough or a
station. Between the partitions and the hub the buses stop at registers in three
places in the band (its west end, station a and station b) and in the hub. The outline, regions and pins are given in
:doc:`floorplan`, section Top level.

Stations
--------

A station is a placement region that holds the ``bus_station`` instances of its
prefix, with the logic that synthesis leaves between them. Stations a and b stand
under the channels between the partition columns, so each sits beside the pins of
the two columns that it serves.

.. list-table::
   :header-rows: 1

   * - station
     - units
     - region (um)
     - serves
   * - west end
     - ``u_steer`` (its port register is the symbol bus's first station),
       ``u_reset_west``
     - x 1.08 to 31.08, band
     - symbol bus and ``sts_free`` of partitions 0 and 3
   * - a
     - ``u_sta_a_*``
     - x 177.87 to 197.87, band
     - partitions 0 and 3; symbol bus of 1 and 4
   * - b
     - ``u_sta_b_*``, and from release 3.1 the symbol word's drivers
       ``u_sta_b_drive_*``
     - x 370.54 to 390.54, band
     - partitions 1 and 4; symbol bus of 2 and 5
   * - hub
     - ``u_hub_*``, ``u_sum6``, ``u_timing_gen``, ``u_reg_bank``,
       ``u_coef_synth``, ``u_cw_arbiter``, ``u_reset_hub``
     - x 569.48 to 607.18, y 1.08 to 170.64
     - partitions 2 and 5, and the far end of every bus

Station a is centred on the channel between columns 0 and 1 (x 187.87 um) and
station b on the channel between columns 1 and 2 (x 380.54 um), one column pitch
(192.67 um) apart. The hub region starts at the channel east of the partitions.
The longest east-west band segment is therefore one column pitch, and a north-row
pin adds the 145 um from the row channel down to the middle of the band.

.. code-block:: text

   station a:  (183.06 + 192.672) / 2         = 187.87 um
   station b:  187.87 + 192.672               = 380.54 um
   hub entry:  385.344 + 183.06 + 1.08 (halo) = 569.48 um
   north-row drop: 170.64 - 25.92 / 2         = 157.7 um, of which 145 over the south row

Every path from a partition's ``smp_`` register to the top's ``smp_`` register has
6 registers, whichever column the partition stands in: two band or hub stations,
then the input register, two summation stages and the output register of
``sum6``.

Layers and repeaters
--------------------

Wires run east-west in the band on M4 and M6, M2 takes hops within a station or
the hub, and the vertical layers (M3, M5 and M7) join the pins. A south-row pin
is on M5 at the partition's south edge and is reached straight up from the band.
A north-row pin is on M5 at the edge of the row channel. Its wire climbs to M7 in
the channel and runs down over the south row. The clock trunk and ``rst_n`` run
east-west on M6, and the trunk's taps to the north row on M7.

Repeaters follow from the repeated-wire delays of the slow corner with the 5%
late derate, from a chain of equal stages on the kit's wire values:

.. list-table::
   :header-rows: 1

   * - layer
     - repeater
     - stage
     - delay per 100 um (ps)
   * - M4
     - BUFx6f
     - 150 um
     - 76
   * - M6
     - BUFx6f
     - 150 um
     - 61
   * - M7
     - BUFx6f
     - 150 um
     - 55
   * - M6, 0.16 um trunk rule
     - BUFx12f LVT
     - 150 um
     - 33

A segment of one column pitch with one repeater takes about 140 ps on M6 and 160
ps on M4. This leaves over 400 ps of the 658 ps after uncertainty for clock to
output, setup and skew, so no segment needs a second station. A segment of over
150 um gets one repeater, which the placement's repair puts in for slew. A
segment into a partition input must also meet the partition's port budget: 450 ps
from the top's mean clock arrival (see :doc:`floorplan`, section Port budgets).

Track budget
------------

The band is widest in use at its east end, where every hub-bound bus has joined.
Counted from the RTL, the wires that cross into the hub through the band are:

.. list-table::
   :header-rows: 1

   * - bus
     - wires
   * - samples, 37 bits from each of six partitions
     - 222
   * - status, 7 bits from each of six partitions
     - 42
   * - write bus, shared 40 bits and 6 valids
     - 46
   * - timing strobes to stations and to partitions 2 and 5
     - 6
   * - ``sym_sync`` and bad-index events
     - 2
   * - ``rst_n``, ``scan_en``
     - 2
   * - sum
     - 320

The 25.92 um band offers these tracks. The band's M6 straps (a VDD and VSS pair
every 5.4 um, 0.288 um wide) take 10 straps of about 6 tracks each, and the
router keeps 25% of every layer free.

.. code-block:: text

   M4: 25.92 / 0.048 = 540 tracks, x 0.75             = 405
   M6: 25.92 / 0.064 = 405 tracks, less 60 for straps = 345, x 0.75 = 259
   M4 and M6 after straps and adjustment                = 664
   320 hub-bound wires / 664                            = 48%, within 60%

The first global route of the top (preliminary partition view, first placement)
counts the nets that cross each cut through the band, by layer:

.. list-table:: Band use at global route (estimate, preliminary partition view)
   :header-rows: 1

   * - cut
     - x (um)
     - M2
     - M4
     - M6
     - M4 and M6 of 945 tracks
   * - column 0
     - 91.5
     - 26
     - 44
     - 30
     - 8%
   * - west of station a
     - 176.9
     - 81
     - 105
     - 52
     - 17%
   * - east of station a
     - 198.9
     - 177
     - 160
     - 76
     - 25%
   * - column 1
     - 284.2
     - 74
     - 91
     - 52
     - 15%
   * - west of station b
     - 369.5
     - 176
     - 194
     - 105
     - 32%
   * - east of station b
     - 391.5
     - 107
     - 149
     - 94
     - 26%
   * - column 2
     - 476.9
     - 81
     - 102
     - 58
     - 17%
   * - hub entry
     - 567.4
     - 177
     - 177
     - 100
     - 29%

At the hub entry the router puts 277 wires on M4 and M6, 42% of the 664 usable
tracks, and 177 on M2. The cuts beside the stations also carry the stations' own
wiring to the pins of the next column. Global routing left 5 gcell edges over
their adjusted capacity by one track each, all with free tracks.

Segments
--------

Each row is one segment of one bus, for the partitions named (the worse of the
two). The length runs from the centre of one station or pin group to the next,
with the planned partition pin groups (symbol bus 20 to 57 um, write bus 58 to 94
um, timing and status 105 to 113 um, samples 114 to 146 um from the partition's
west edge). The placed slack is that of the top's placement after its setup
repair, with ideal clocks and estimated wires, and with the partition timed by
its own slow-corner view of its routed layout, so it is an estimate. The flat
slack is that of both levels routed and extracted and timed as one netlist, with
the built trees of both, the worse of the slow and the fast corner in functional
mode (``make flat-timing``).

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 18 8 10 10 12

   * - bus
     - segment
     - length (um)
     - layers
     - repeaters
     - placed setup (ps)
     - placed hold (ps)
     - flat setup and hold (ps)
   * - symbol
     - steer to p3, p0
     - 36, 181
     - M4; M7 for p0
     - 0, 1
     - 33.5
     - 209.7
     - 69.7 and 79.8
   * - symbol
     - steer to station a
     - 172
     - M4, M6
     - 1
     - 126.3
     - 187.8
     - 121.7 and 72.1
   * - symbol
     - station a to p4, p1
     - 57, 202
     - M4; M7 for p1
     - 0, 1
     - 24.1
     - 230.6
     - 46.0 and 67.8
   * - symbol
     - station a to station b
     - 193
     - M4, M6
     - 1
     - 39.9
     - 214.4
     - 126.6 and 84.7
   * - symbol
     - station b to p5, p2
     - 57, 202
     - M4; M7 for p2
     - 0, 1
     - 36.9
     - 221.1
     - 40.3 and 84.0
   * - ready
     - p3, p0 to steer
     - 36, 181
     - M4; M7 for p0
     - 0, 1
     - 203.5
     - 219.6
     - 93.6 and 69.7
   * - ready
     - p4, p1 to station a
     - 57, 202
     - M4; M7 for p1
     - 0, 1
     - 140.1
     - 215.0
     - 161.8 and 71.0
   * - ready
     - p5, p2 to station b
     - 57, 202
     - M4; M7 for p2
     - 0, 1
     - 115.2
     - 187.6
     - 136.7 and 53.9
   * - write
     - hub to p5, p2
     - 127, 272
     - M4, M6; M7 for p2
     - 1, 2
     - 39.0
     - 329.1
     - 49.2 and 133.8
   * - write
     - hub to station b
     - 195
     - M4, M6
     - 1
     - 120.6
     - 195.1
     - 115.8 and 92.1
   * - write
     - station b to p4, p1
     - 125, 270
     - M4; M7 for p1
     - 1, 2
     - 49.6
     - 311.5
     - 44.7 and 140.4
   * - write
     - station b to station a
     - 193
     - M4, M6
     - 1
     - 210.7
     - 193.3
     - 174.4 and 68.1
   * - write
     - station a to p3, p0
     - 125, 270
     - M4; M7 for p0
     - 1, 2
     - 82.4
     - 266.5
     - 94.6 and 98.9
   * - timing
     - hub to station b
     - 195
     - M6
     - 1
     - 135.1
     - 389.7
     - 99.6 and 181.1
   * - timing
     - station b to station a
     - 193
     - M6
     - 1
     - 257.5
     - 274.1
     - 194.1 and 124.8
   * - timing
     - station a to p3, p0
     - 96, 241
     - M6; M7 for p0
     - 0, 1
     - 115.2
     - 264.7
     - 61.0 and 101.2
   * - timing
     - station b to p4, p1
     - 96, 241
     - M6; M7 for p1
     - 0, 1
     - 155.7
     - 270.3
     - 114.7 and 106.2
   * - timing
     - hub to p5, p2
     - 98, 243
     - M6; M7 for p2
     - 0, 1
     - 152.3
     - 274.4
     - 37.9 and 82.1
   * - samples
     - p3, p0 to station a
     - 71, 216
     - M4; M7 for p0
     - 0, 1
     - 222.3
     - 124.4
     - 166.6 and 51.1
   * - samples
     - station a to station b
     - 193
     - M4, M6
     - 1
     - 211.6
     - 279.2
     - 158.9 and 73.8
   * - samples
     - station b to hub, for p3 and p0
     - 195
     - M4, M6
     - 1
     - 137.0
     - 283.8
     - 109.5 and 87.5
   * - samples
     - p4, p1 to station b
     - 71, 216
     - M4; M7 for p1
     - 0, 1
     - 227.9
     - 125.1
     - 185.3 and 22.9
   * - samples
     - station b to hub, for p4 and p1
     - 195
     - M4, M6
     - 1
     - 240.0
     - 279.9
     - 111.5 and 69.2
   * - samples
     - p5, p2 to hub
     - 68, 213
     - M4; M7 for p2
     - 0, 1
     - 280.4
     - 124.6
     - 150.7 and 86.5
   * - status
     - p3, p0 to station a
     - 91, 236
     - M4; M7 for p0
     - 0, 1
     - 214.1
     - 151.7
     - 145.1 and 56.5
   * - status
     - station a to station b
     - 193
     - M4, M6
     - 1
     - 248.8
     - 291.5
     - 161.9 and 108.2
   * - status
     - station b to hub
     - 195
     - M4, M6
     - 1
     - 115.7
     - 330.7
     - 79.6 and 127.2
   * - status
     - p4, p1 to station b
     - 91, 236
     - M4; M7 for p1
     - 0, 1
     - 228.3
     - 145.5
     - 209.0 and 47.1
   * - status
     - p5, p2 to hub
     - 88, 233
     - M4; M7 for p2
     - 0, 1
     - 267.0
     - 146.8
     - 98.6 and 83.6
   * - free
     - p3, p0 to steer
     - 102, 247
     - M6; M7 for p0
     - 0, 1
     - 181.6
     - 212.4
     - 224.3 and 71.6
   * - free
     - p4, p1 to station a
     - 96, 241
     - M6; M7 for p1
     - 0, 1
     - 174.4
     - 283.9
     - 135.4 and 111.8
   * - free
     - p5, p2 to station b
     - 96, 241
     - M6; M7 for p2
     - 0, 1
     - 188.8
     - 247.4
     - 221.0 and 117.8
   * - free
     - station b to station a
     - 193
     - M6
     - 1
     - 248.4
     - 298.5
     - 172.5 and 137.7
   * - free
     - station a to steer
     - 172
     - M6
     - 1
     - 305.6
     - 215.2
     - 305.6 and 64.7
   * - events
     - steer to station a
     - 172
     - M6
     - 1
     - 286.9
     - 173.1
     - 266.5 and 111.5
   * - events
     - station a to station b
     - 193
     - M6
     - 1
     - 260.0
     - 280.9
     - 240.1 and 90.0
   * - events
     - station b to hub
     - 195
     - M6
     - 1
     - 151.3
     - 324.2
     - 88.0 and 177.6

Every segment meets, placed and flat. At placement the least slack is on the
symbol word from the west end to partitions 0 and 3 (33.5 ps), whose port budget
in the partition leaves the top 450 ps. Flat, on the final layouts of
:doc:`../runs/txdfe-06-clock-power`, the least setup slack is on the timing
strobes from the hub to partitions 2 and 5 (37.9 ps) and the least hold slack on
the samples from partitions 1 and 4 to station b (22.9 ps). The ready of
partitions 0 and 3 into the steering logic met only once the logic without a
unit name was placed with the registers that it drives. While it followed all
its neighbours, part of that logic stood in station a, and the path ran 150 um
there and back and missed by 25 ps.

On the final layouts of release 3.0 (run record "Release 3.0", with the spare
bus repeaters in the band and the channels), every segment meets flat. The
least setup slack is on the symbol word from station b to partitions 2 and 5
(11.4 ps), whose route runs from the band to the hub's west edge and up the east
channel, then on the symbol word from the west end to partitions 0 and 3
(17.4 ps). The least hold slack is on the samples from partitions 1 and 4 to
station b (41.4 ps). The record gives every segment.

Coupling estimate
^^^^^^^^^^^^^^^^^

Every segment is also timed flat with the coupling estimate of
``make check-coupling`` (:doc:`integration`, section "Crosstalk on the buses"):
each coupling counted twice at setup and not at all at hold on signal nets. In
release 3.0 nine segments missed under it, by up to 90.7 ps
(:doc:`../runs/coupling-01-release-3.0`). The top's routing closes most of them
(:doc:`../runs/txdfe-12-coupling`):

- Station b's symbol word leaves through one inverter for each of partitions 2
  and 5, placed in the station (``flow/txdfe/station_drivers.tcl``), so no cell
  of that segment stands at the hub.
- The runs of over 40 um on the 13 segments that missed on the first build take
  a spacing rule of one free track beside the wire on M4 to M7
  (``bus_spacing``, ``flow/txdfe/bus_rules.tcl``), applied before detailed
  routing. M2 and M3 keep their spacing for the pins in the stations.
- The logic that drives a partition pin of a segment is placed in the region of
  the unit that drives the segment (``flow/txdfe/regions.tcl``, and
  :doc:`floorplan`, section Regions). The steering logic's valid decode for
  partitions 0 and 3 thus stands at the west end, and the write bus decode for
  partitions 2 and 5 at the hub.
- The pass after the routed repair times every bus net with the estimate at the
  slow corner, and the partitions with a slow view of their own under the
  estimate (``subband_slow_estimate.lib``, written from the partition's final
  SPEF like the other views), so that a segment that starts or ends inside a
  partition is judged as the check judges it. It sizes and buffers the
  repeaters. An endpoint that its repair cannot mend is set aside for the rest
  of that round's repairs, so that every other endpoint is brought to the pass's
  margin of 5 ps (``flow/txdfe/eco_signoff.tcl``).
- In the partition, the write bus and timing port registers stand at their pins
  (:doc:`../runs/subband-12-port-registers`).

Every segment meets the estimate (:doc:`../runs/txdfe-13-every-endpoint`). The
least setup slack under it is on the write bus from station b to partitions 1
and 4 and from the hub to partitions 2 and 5. The table gives each segment's
slack without and with the estimate, the layers of its worst estimated setup
path and how many of that path's top-level nets take the rule, as
``scripts/segment_layers`` wrote it from the coupling check and final DEF of the
release run.

.. list-table:: Segments under the coupling estimate, release 3.2.1 (flat, setup at SS, hold at FF)
   :header-rows: 1

   * - bus
     - segment
     - setup (ps)
     - setup, estimate (ps)
     - hold (ps)
     - hold, estimate (ps)
     - layers of the worst path (um)
     - nets under the spacing rule
   * - sym
     - steer to p0 p3
     - 81.4
     - 36.6
     - 70.8
     - 67.9
     - M2 21, M5 11, M7 142
     - 0 of 5
   * - sym
     - steer to station a
     - 77.1
     - 18.1
     - 56.4
     - 56.3
     - M2 10, M3 11, M4 36, M5 6, M6 169
     - 0 of 13
   * - sym
     - station a to p1 p4
     - 108.7
     - 37.6
     - 61.5
     - 55.9
     - M2 29, M3 97, M4 42, M5 61
     - 2 of 6
   * - sym
     - station a to station b
     - 118.7
     - 11.1
     - 58.1
     - 47.4
     - M2 90, M3 10, M4 97, M6 12
     - 0 of 8
   * - sym
     - station b to p2 p5
     - 93.2
     - 6.6
     - 75.1
     - 70.8
     - M3 113, M5 12, M6 45, M7 37
     - 2 of 4
   * - ready
     - p0 p3 to steer
     - 143.5
     - 110.8
     - 80.3
     - 71.1
     - M2 12, M3 10, M4 39, M5 15, M6 9, M7 155
     - 0 of 9
   * - ready
     - p1 p4 to station a
     - 112.4
     - 53.5
     - 62.7
     - 56.6
     - M2 38, M3 34, M4 35, M5 69, M6 49, M7 75
     - 0 of 9
   * - ready
     - p2 p5 to station b
     - 120.0
     - 97.3
     - 53.2
     - 40.7
     - M2 11, M3 42, M4 30, M5 108, M6 57, M7 26
     - 0 of 12
   * - cw
     - hub to p2 p5
     - 55.3
     - 4.7
     - 116.4
     - 103.7
     - M2 12, M3 29, M4 52, M5 130, M6 82, M7 19
     - 3 of 11
   * - cw
     - hub to station b
     - 110.4
     - 22.6
     - 119.4
     - 99.3
     - M2 166, M3 46, M4 24, M5 107, M6 12
     - 5 of 9
   * - cw
     - station b to p1 p4
     - 47.6
     - 4.6
     - 108.6
     - 98.9
     - M2 106, M3 42, M4 140, M5 71, M6 23, M7 44
     - 3 of 13
   * - cw
     - station b to station a
     - 102.6
     - 6.2
     - 61.0
     - 51.2
     - M2 102, M4 73, M6 36
     - 0 of 7
   * - cw
     - station a to p0 p3
     - 90.2
     - 21.0
     - 101.7
     - 87.1
     - M2 85, M3 10, M4 41, M7 143
     - 0 of 8
   * - tim
     - hub to station b
     - 104.5
     - 6.6
     - 186.3
     - 117.5
     - M2 73, M3 49, M4 115, M5 75, M6 18, M7 28
     - 3 of 10
   * - tim
     - station b to station a
     - 180.0
     - 86.0
     - 142.1
     - 93.4
     - M2 157, M3 6, M4 59
     - 4 of 6
   * - tim
     - station a to p0 p3
     - 168.1
     - 138.6
     - 101.1
     - 85.6
     - M2 71, M3 12, M4 10, M7 145
     - 0 of 5
   * - tim
     - station b to p1 p4
     - 124.7
     - 83.5
     - 122.2
     - 103.2
     - M2 35, M3 11, M4 43, M7 143
     - 0 of 7
   * - tim
     - hub to p2 p5
     - 112.5
     - 61.0
     - 130.4
     - 112.8
     - M2 62, M3 16, M4 26, M5 7, M7 143
     - 0 of 8
   * - smp
     - p0 p3 to station a
     - 146.5
     - 69.7
     - 56.2
     - 43.2
     - M3 90, M4 31, M5 68, M6 42
     - 0 of 5
   * - smp
     - station a to station b
     - 150.5
     - 25.1
     - 97.7
     - 57.7
     - M2 140, M4 35, M6 21
     - 1 of 7
   * - smp
     - station b to hub, p0 p3
     - 79.3
     - 7.1
     - 93.2
     - 75.1
     - M2 162, M3 11, M4 7, M6 35
     - 2 of 7
   * - smp
     - p1 p4 to station b
     - 156.1
     - 29.0
     - 44.6
     - 31.9
     - M2 60, M3 40, M4 15, M5 47, M7 75
     - 0 of 4
   * - smp
     - station b to hub, p1 p4
     - 120.0
     - 17.8
     - 61.4
     - 49.7
     - M2 152, M3 78, M4 42, M5 12
     - 0 of 11
   * - smp
     - p2 p5 to hub
     - 78.5
     - 7.6
     - 62.8
     - 50.7
     - M2 24, M3 147, M4 12, M5 25, M6 74, M7 34
     - 3 of 14
   * - first
     - p0 p3 to station a
     - 259.1
     - 211.5
     - 58.7
     - 54.1
     - M3 87, M4 10, M5 10, M6 71, M7 62
     - 0 of 4
   * - first
     - station a to station b
     - 208.5
     - 132.8
     - 115.8
     - 77.3
     - M2 158, M4 45
     - 4 of 6
   * - first
     - station b to hub, p0 p3
     - 79.3
     - 17.2
     - 183.6
     - 146.9
     - M2 17, M3 51, M4 77, M5 74, M6 126, M7 110
     - 5 of 16
   * - first
     - p1 p4 to station b
     - 260.4
     - 221.9
     - 59.7
     - 41.8
     - M2 13, M3 73, M4 63, M5 5, M6 6, M7 78
     - 0 of 4
   * - first
     - station b to hub, p1 p4
     - 125.8
     - 17.8
     - 163.0
     - 102.0
     - M2 152, M3 78, M4 42, M5 12
     - 0 of 11
   * - first
     - p2 p5 to hub
     - 283.2
     - 244.9
     - 77.4
     - 50.7
     - M2 56, M3 19, M4 15
     - 1 of 6
   * - sts
     - p0 p3 to station a
     - 205.3
     - 128.2
     - 61.9
     - 48.8
     - M2 18, M3 66, M4 65, M5 54, M6 7, M7 34
     - 0 of 4
   * - sts
     - station a to station b
     - 166.9
     - 41.9
     - 103.0
     - 60.0
     - M2 100, M4 76, M6 26
     - 0 of 6
   * - sts
     - station b to hub
     - 59.7
     - 8.3
     - 154.4
     - 114.6
     - M2 30, M3 10, M4 43, M5 65, M6 167, M7 156
     - 6 of 14
   * - sts
     - p1 p4 to station b
     - 176.8
     - 69.4
     - 55.1
     - 33.9
     - M2 30, M3 34, M4 27, M5 73, M6 29, M7 50
     - 0 of 5
   * - sts
     - p2 p5 to hub
     - 87.3
     - 9.8
     - 68.5
     - 48.7
     - M2 10, M3 22, M4 59, M5 158, M6 48, M7 41
     - 2 of 13
   * - free
     - p0 p3 to steer
     - 213.0
     - 192.5
     - 80.8
     - 63.6
     - M2 46, M3 9, M5 9, M6 52, M7 144
     - 0 of 6
   * - free
     - p1 p4 to station a
     - 217.8
     - 138.0
     - 111.5
     - 62.6
     - M2 53, M4 22, M6 56
     - 0 of 4
   * - free
     - p2 p5 to station b
     - 162.3
     - 86.3
     - 93.3
     - 46.4
     - M2 35, M3 9, M4 36, M5 150, M6 52
     - 0 of 6
   * - free
     - station b to station a
     - 199.1
     - 150.9
     - 125.5
     - 108.7
     - M2 73, M4 64, M6 75
     - 0 of 7
   * - free
     - station a to steer
     - 295.1
     - 284.8
     - 76.6
     - 70.2
     - M2 73, M4 22, M6 64
     - 0 of 4
   * - event
     - steer to station a
     - 293.2
     - 270.2
     - 86.6
     - 80.3
     - M2 80, M4 95
     - 0 of 4
   * - event
     - station a to station b
     - 207.3
     - 138.1
     - 110.0
     - 83.6
     - M2 88, M4 128
     - 0 of 7
   * - event
     - station b to hub
     - 116.0
     - 78.7
     - 124.3
     - 104.4
     - M2 22, M4 47, M5 19, M6 135, M7 134
     - 0 of 9

No partition carries a feedthrough. Every bus reaches the north row over the
south row on M7, which the partitions leave free.

``rst_n`` is no bus but runs the length of the band to every partition and to
``u_reset_hub``, under a maximum delay of one period, of which 528 ps are the
top's up to each partition's pin and 150 ps the partition's own. Routed and timed
flat, it reaches the reset synchronizer of ``u_subband2`` in 482.8 ps at the slow
corner, 373.6 ps of them up to the partition's pin.

First-sample wire
^^^^^^^^^^^^^^^^^

From release 3.0 each sample bus carries the partition's ``smp_first`` to the
hub, for the alignment check. It is the third flag of every sample station (bit
2, beside ``smp_valid`` in bit 0 and ``smp_mark`` in bit 1, with ``smp_i`` in
bits 19 to 3 and ``smp_q`` in bits 36 to 20), so it passes the same stations as
its samples and reaches the hub input register (``u_sum6``) in the same cycle.
It takes the layers and repeaters of its bus. Every station of a sample bus is
one register wider (37 bits), and no station, stage or partition pin is added.

The bus plan's segment report names the wire's own segments under ``first``, from
the partition's ``smp_first`` pin and then from flag 2 of each station. The
final slack is that of the top alone, routed and extracted, with the partition
timed by its views. The flat slack is that of both levels timed as one netlist,
the worse of the slow and the fast corner in functional mode. Both come from the
routed top of release 3.0's sign-off (run record "Release 3.0").

.. list-table:: Slack of the ``smp_first`` wires, setup and hold (ps)
   :header-rows: 1

   * - segment
     - final, top alone
     - flat
   * - p3, p0 to station a
     - 201.7 and 63.8
     - 203.5 and 63.9
   * - station a to station b
     - 228.9 and 114.6
     - 228.9 and 112.0
   * - station b to hub, for p3 and p0
     - 73.4 and 181.9
     - 73.5 and 180.3
   * - p4, p1 to station b
     - 193.8 and 50.8
     - 195.6 and 49.7
   * - station b to hub, for p4 and p1
     - 80.3 and 174.8
     - 80.3 and 172.8
   * - p5, p2 to hub
     - 271.3 and 85.5
     - 273.3 and 81.6

From station b into the hub the ``smp_first`` wire carries the sample bus's
worst setup path (73.5 ps and 80.3 ps flat, the same as the bus's own rows).
Every other segment of the wire has more setup slack than its bus.

Port budgets
------------

A partition's port budget leaves the top 450 ps of the cycle for its station,
segment and skew, and the partition the rest for its path from pin to register
(see :doc:`floorplan`, section Port budgets). The table gives, for each port group,
its input and output delays in the partition's own constraints and the worst
slack of its paths in two timings. The first is the partition alone, with its
final netlist and SPEF and its own constraints. The second is the same paths
through the pins of each instance, with both levels' final netlists and SPEF
timed flat under the top's constraints, so the top's real side takes the place of
the budget. ``make port-budgets`` measures both at SS and FF in each mode
(``scripts/port_budgets.tcl``) and fails if a group has no path. These figures
are from the final layouts of both levels of :doc:`../runs/txdfe-06-clock-power`.
Each cell gives setup slack at SS and hold slack at the worse of SS and FF, in ps.

.. list-table:: Port budgets in functional mode, 678 ps
   :header-rows: 1
   :widths: 8 10 10 12 10 10 10 10 10 10

   * - group
     - input delay, min and max
     - output delay, min and max
     - partition alone
     - ``u_subband0``
     - ``u_subband1``
     - ``u_subband2``
     - ``u_subband3``
     - ``u_subband4``
     - ``u_subband5``
   * - ``sym_``
     - 0, 450
     - 0, 450
     - 6.5 / 13.6
     - 71.3 / 122.2
     - 46.0 / 116.5
     - 40.3 / 98.2
     - 69.7 / 69.7
     - 168.6 / 67.8
     - 134.2 / 53.9
   * - ``cw_``
     - 0, 450
     -
     - 3.4 / 13.8
     - 94.6 / 133.3
     - 44.7 / 172.5
     - 49.2 / 133.8
     - 139.8 / 98.9
     - 70.4 / 140.4
     - 79.2 / 153.6
   * - ``tim_``
     - 0, 450
     -
     - 30.9 / 20.2
     - 61.0 / 187.9
     - 114.7 / 161.2
     - 37.9 / 218.8
     - 241.2 / 101.2
     - 192.6 / 106.2
     - 295.5 / 82.1
   * - ``smp_``
     -
     - 0, 450
     - 58.1 / 40.1
     - 166.6 / 84.6
     - 185.3 / 64.0
     - 150.7 / 86.5
     - 314.7 / 51.1
     - 328.7 / 22.9
     - 214.1 / 90.6
   * - ``sts_``
     -
     - 0, 450
     - 54.2 / 48.0
     - 145.1 / 121.0
     - 135.4 / 95.0
     - 221.0 / 83.6
     - 317.8 / 56.5
     - 239.3 / 47.1
     - 98.6 / 105.5
   * - ``scan_``
     - 0, 200
     - 0, 200
     - 154.1 / 19.5
     - 69.1 / 48.4
     - 83.1 / 52.7
     - 80.4 / 54.1
     - 93.2 / 20.3
     - 77.5 / 21.3
     - 61.4 / 13.6

Every group meets its budget in the partition and in all six placements. The
partition's own paths from the write bus and symbol pins take nearly all of their
share (3.4 ps and 6.5 ps in hand). Flat, every path keeps at least 37.9 ps of
setup slack (the timing strobe into ``u_subband2``), and the least slack of every
input group is at a north-row partition, whose pins are reached over the south
row on M7. In scan shift every port has 2,000 ps each way against the 5,000 ps
period, and the least slack is 2,583.4 ps for setup and 13.6 ps for hold, both
on the scan ports of ``u_subband5``.
