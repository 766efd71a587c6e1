Coupling 01: release 3.0's buses under the coupling estimate
============================================================

The coupling check (``make check-coupling``, :doc:`../doc/integration`, section
Crosstalk on the buses) was run on release 3.0's final layouts, to learn what
the new top of release 3.1 must recover. The four input variables named copies
of both levels' final netlists and SPEF:

.. code-block:: text

   make check-coupling COUPLING_DIR=<folder> \
     COUPLING_TOP_NETLIST=<3.0>/txdfe/10_final.v COUPLING_TOP_SPEF=<3.0>/txdfe/10_final.spef \
     COUPLING_PARTITION_NETLIST=<3.0>/subband/10_final.v COUPLING_PARTITION_SPEF=<3.0>/subband/10_final.spef

The timer traced 335 clock nets at the top and 485 in the partition. The top's
SPEF holds 229,885 couplings of 11,058.8 fF in all, 199.8 fF of it on clock
nets, and the partition's 607,830 of 11,978.8 fF, 706.3 fF on clock nets. Every
coupling is listed by both of its nets with the same value, which the scaler
checks.

Segments
--------

Slack in ps, setup at SS and hold at FF, functional mode, without and with the
estimate. Each figure is the worst path of the segment from its launching to its
capturing register, in both directions through the partitions' ports.

.. list-table::
   :header-rows: 1

   * - bus
     - segment
     - setup
     - setup, estimate
     - hold
     - hold, estimate
   * - sym
     - steer to p0 p3
     - 17.4
     - -62.6
     - 81.6
     - 73.2
   * - sym
     - steer to station a
     - 107.7
     - 71.9
     - 64.9
     - 55.1
   * - sym
     - station a to p1 p4
     - 50.9
     - 8.4
     - 78.9
     - 69.1
   * - sym
     - station a to station b
     - 125.1
     - 30.1
     - 74.1
     - 52.8
   * - sym
     - station b to p2 p5
     - 11.4
     - -78.0
     - 92.5
     - 75.1
   * - ready
     - p0 p3 to steer
     - 124.9
     - 113.2
     - 45.5
     - 41.9
   * - ready
     - p1 p4 to station a
     - 124.3
     - 68.5
     - 62.4
     - 50.5
   * - ready
     - p2 p5 to station b
     - 122.7
     - 73.4
     - 67.5
     - 55.7
   * - cw
     - hub to p2 p5
     - 25.2
     - -90.7
     - 122.1
     - 98.6
   * - cw
     - hub to station b
     - 103.7
     - 13.4
     - 83.1
     - 49.0
   * - cw
     - station b to p1 p4
     - 30.0
     - -52.0
     - 154.2
     - 124.7
   * - cw
     - station b to station a
     - 95.6
     - -23.6
     - 75.8
     - 50.1
   * - cw
     - station a to p0 p3
     - 70.5
     - 9.3
     - 102.0
     - 78.5
   * - tim
     - hub to station b
     - 152.0
     - 24.9
     - 173.4
     - 100.3
   * - tim
     - station b to station a
     - 180.7
     - 77.9
     - 130.2
     - 94.4
   * - tim
     - station a to p0 p3
     - 72.7
     - 21.8
     - 90.5
     - 76.9
   * - tim
     - station b to p1 p4
     - 96.9
     - 29.9
     - 143.1
     - 113.1
   * - tim
     - hub to p2 p5
     - 198.5
     - 160.8
     - 100.1
     - 78.6
   * - smp
     - p0 p3 to station a
     - 172.9
     - 109.9
     - 55.9
     - 45.4
   * - smp
     - station a to station b
     - 146.7
     - 15.1
     - 86.5
     - 59.4
   * - smp
     - station b to hub, p0 p3
     - 73.5
     - 3.6
     - 112.0
     - 84.0
   * - smp
     - p1 p4 to station b
     - 192.0
     - 94.4
     - 41.1
     - 23.7
   * - smp
     - station b to hub, p1 p4
     - 80.3
     - -6.0
     - 82.8
     - 66.4
   * - smp
     - p2 p5 to hub
     - 148.8
     - 24.2
     - 81.0
     - 50.1
   * - first
     - p0 p3 to station a
     - 203.5
     - 137.6
     - 63.3
     - 46.6
   * - first
     - station a to station b
     - 228.9
     - 141.1
     - 114.6
     - 72.0
   * - first
     - station b to hub, p0 p3
     - 73.5
     - 21.5
     - 181.8
     - 127.6
   * - first
     - p1 p4 to station b
     - 195.6
     - 123.2
     - 50.5
     - 23.7
   * - first
     - station b to hub, p1 p4
     - 80.3
     - -6.0
     - 174.8
     - 132.4
   * - first
     - p2 p5 to hub
     - 273.3
     - 228.3
     - 85.0
     - 56.8
   * - sts
     - p0 p3 to station a
     - 172.0
     - 88.6
     - 57.3
     - 44.7
   * - sts
     - station a to station b
     - 149.5
     - 13.4
     - 88.3
     - 66.2
   * - sts
     - station b to hub
     - 67.3
     - -41.7
     - 157.4
     - 105.8
   * - sts
     - p1 p4 to station b
     - 186.5
     - 87.9
     - 52.4
     - 23.4
   * - sts
     - p2 p5 to hub
     - 128.7
     - 43.0
     - 83.1
     - 62.5
   * - free
     - p0 p3 to steer
     - 258.3
     - 243.5
     - 69.7
     - 50.4
   * - free
     - p1 p4 to station a
     - 187.1
     - 154.0
     - 105.4
     - 76.0
   * - free
     - p2 p5 to station b
     - 174.0
     - 102.1
     - 94.9
     - 66.4
   * - free
     - station b to station a
     - 265.5
     - 247.6
     - 102.4
     - 93.0
   * - free
     - station a to steer
     - 297.5
     - 247.0
     - 54.0
     - 52.7
   * - event
     - steer to station a
     - 293.5
     - 264.8
     - 100.1
     - 89.2
   * - event
     - station a to station b
     - 208.3
     - 101.0
     - 102.0
     - 72.6
   * - event
     - station b to hub
     - 54.6
     - -20.1
     - 162.3
     - 121.4

Nine segments miss setup under the estimate. Eight of them start at station b
or in the hub, and the ninth is the symbol word from the west end to partitions
0 and 3. Every segment meets hold, by 23.4 ps at the least (status from
partitions 1 and 4 to station b). The estimate takes 11.7 ps (the ready wire
from partitions 0 and 3) to 136.1 ps (status from station a to station b) from a
segment's setup slack, 74.7 ps at the median, and 1.3 ps to 73.1 ps from its
hold slack, 23.5 ps at the median. What release 3.1's top must recover:

.. list-table::
   :header-rows: 1

   * - segment
     - setup without, with the estimate (ps)
     - to recover (ps)
   * - cw, hub to p2 p5
     - 25.2, -90.7
     - 90.7
   * - sym, station b to p2 p5
     - 11.4, -78.0
     - 78.0
   * - sym, steer to p0 p3
     - 17.4, -62.6
     - 62.6
   * - cw, station b to p1 p4
     - 30.0, -52.0
     - 52.0
   * - sts, station b to hub
     - 67.3, -41.7
     - 41.7
   * - cw, station b to station a
     - 95.6, -23.6
     - 23.6
   * - event, station b to hub
     - 54.6, -20.1
     - 20.1
   * - smp and first, station b to hub, p1 p4
     - 80.3, -6.0
     - 6.0

Three more keep less than 10 ps: smp from station b to the hub for partitions 0
and 3 (3.6 ps), sym from station a to partitions 1 and 4 (8.4 ps) and cw from
station a to partitions 0 and 3 (9.3 ps).

The worst path
--------------

The coefficient write bus runs from the hub's arbiter to partition 2 through
eight buffers and an inverter. Its clock is the same in both runs, and the data
path takes 115.5 ps more under the estimate, most of it on four long nets
(capacitance in fF, arrival in ps, ``reports/setup_*_paths.txt``):

.. code-block:: text

   cw hub to p2 p5                                   plain            estimate
                                                 cap   arrival     cap   arrival
   u_cw_arbiter.cw_data[1]$_DFF_P_/CLK                   511.2             511.2
   load_slew5768/Y           (net5740)          17.2     705.5    28.0     731.6
   rebuffer1111/Y            (net1111)          20.5     766.0    35.5     818.6
   rebuffer1919/Y            (net1919)          11.7     829.3    20.2     911.5
   rebuffer1922/Y            (net1922)           8.2     865.8    13.4     961.3
   rebuffer1920/Y            (net1920)          14.9     906.4    14.9    1006.3
   u_subband2/cw_data_q[1]$_DFF_P_/D                    1057.5            1173.0
   data required                                        1082.7            1082.3
   slack                                                  25.2             -90.7

``net1920`` has almost no coupling (0.04 fF of 14.2 fF), so a wire without
close neighbours loses nothing under the estimate. The least hold slack of a
segment under the estimate:

.. code-block:: text

   sts p1 p4 to station b (hold, FF)                 plain    estimate
   u_subband4/sts_bank_ok$_DFF_P_/CLK                266.0       266.0
   u_sta_b_sts4.g_plain.g_data.data_q[3]$_DFF_P_/D   386.7       357.9
   data required                                     334.3       334.5
   slack                                              52.4        23.4

The nets of the failing paths and their neighbours were read from the top's
SPEF. On each path coupling is most of the wire capacitance of the top's nets,
and the largest share stands on two or three long nets. The neighbours are
named as in the netlist, and most of them are repeater nets.

.. list-table::
   :header-rows: 1

   * - segment
     - top nets of the path: capacitance, coupling (fF)
     - nets with most coupling: capacitance, coupling, largest neighbours (fF)
   * - cw, hub to p2 p5
     - 78.7, 46.4
     - ``net1111`` 19.3, 15.0 (``net1919`` 3.2, ``net7503`` 1.8);
       ``net5740`` 16.5, 10.8 (``net1096`` 1.5)
   * - sym, station b to p2 p5
     - 92.1, 60.8
     - ``net7746`` 33.2, 27.5 (``net7734`` 9.8, ``net7714`` 3.3);
       ``net1013`` 16.8, 12.6 (``net5798`` 2.4, ``net1766`` 2.3)
   * - sym, steer to p0 p3
     - 62.4, 26.6
     - ``net2511`` 11.3, 8.1 (``net244`` 2.6, ``net1654`` 1.7);
       ``net244`` 11.5, 7.6 (``net2511`` 2.6, ``net1654`` 1.7)
   * - cw, station b to p1 p4
     - 69.1, 38.3
     - ``net1367`` 18.0, 14.1 (``net7076`` 4.2, ``net6179`` 2.3);
       ``net2328`` 17.8, 13.7 (``net6575`` 1.9)
   * - sts, station b to hub
     - 67.3, 47.7
     - ``net65`` 11.3, 9.1 (``net2663`` 1.3);
       ``net6429`` 11.1, 7.3 (``net6270`` 3.4, ``net6281`` 2.2)
   * - cw, station b to station a
     - 37.7, 25.9
     - ``net238`` 10.9, 8.2 (``net6804`` 3.7, ``net933`` 2.3);
       ``net237`` 9.5, 6.5 (``net1265`` 3.9)
   * - event, station b to hub
     - 144.1, 79.8
     - ``net7501`` 29.8, 22.5 (``net7714`` 5.9, ``net7473`` 3.9);
       ``net7472`` 30.7, 20.3 (``net7714`` 5.1, ``net7473`` 4.5)
   * - smp, station b to hub, p1 p4
     - 50.7, 20.2
     - ``net5653`` 7.7, 4.5 (``net2010`` 1.0); ``net7429`` 6.0, 3.5 (``net1126`` 1.4)

Some neighbours are nets of the same path (``net1111`` and ``net1919``,
``net2511`` and ``net244``), whose edges follow each other rather than coincide,
so the estimate overstates those paths. ``net7714`` lies beside both the symbol
word to partitions 2 and 5 and the event wire to the hub.

Outside the buses
-----------------

.. list-table::
   :header-rows: 1

   * - worst path outside the buses
     - without the estimate (ps)
     - with the estimate (ps)
   * - setup, anywhere
     - 14.0, inside a partition (``u_ifft.u_butterfly``)
     - -86.4, ``u_reg_bank.fwd_valid`` to ``u_reg_bank.filter[9]``
   * - setup, inside a partition
     - 14.0
     - -9.5, ``u_subband0/word_data[18]`` to the symbol buffer's SRAM ``wd_in[50]``
   * - hold, anywhere
     - 10.1, ``u_coef_synth.window_q[13]`` to ``window_q[12]/SI``
     - 0.8, inside a partition
   * - hold, inside a partition
     - 10.9
     - 0.8, ``u_subband0/u_symbol_path.u_input.held[24]`` to the symbol buffer's
       SRAM ``wd_in[24]``

These are listed and not held to 0. Under the estimate the whole design has a
setup TNS of -10,799.2 ps at SS, and its worst hold slack at FF is 0.8 ps.

The clock
---------

The clock latency reports of the plain and the estimate sessions are the same
at each corner (``clk`` 412.1 ps to 554.1 ps at SS, 265.1 ps to 358.3 ps at FF),
so every net of the clock networks kept its coupling once. The parasitic
annotation is the same in all four sessions (3,122 unannotated drivers, none in
part, as in ``make flat-timing``). A copy of both SPEF files written with factor
1 on every net, outside the check, timed exactly as the plain files: the same
setup WNS (11.4 ps), the same segment table and the same path of every segment.

The plain setup figures are those of ``make flat-timing`` on the same layouts.
The plain hold figures are up to 4.0 ps higher (1.4 ps on average) than its fast
corner, because ``make flat-timing`` defines the slow scene before the fast one
on one set of parasitics, and the fast scene's delays then differ from a session
of the fast corner alone. A session of both scenes with the fast one first gives
the fast-only figures (``u_coef_synth.window_q[12]/SI`` at 10.13 ps against
8.56 ps). The check times each corner in a session of its own.

Bad inputs
----------

On these layouts ``make check-coupling`` lists the nine segments with ``FAIL:``
and exits with an error. Run from a copy of the tree whose ``signoff/pending``
lists ``txdfe.coupling``, it prints ``pending: txdfe.coupling`` and passes.
``make check-coupling-negative`` passed, with each damaged input failing for its
own reason:

.. code-block:: text

   failed as it must: cut: coupling_spef: FAIL: .../cut.spef: line 174369: unparsed capacitance '*18556:6'
   failed as it must: unpaired: coupling_spef: FAIL: .../unpaired.spef: 1 couplings stand on one net only, such as *164489:A *18556:6
   failed as it must: extra_clock_net: coupling_spef: FAIL: .../10_final.spef: 1 clock nets have no *D_NET, such as no_such_clock_net
   failed as it must: missing_segment: FAIL: segment sym station b to p2 p5 has no slack in hold_estimate
   failed as it must: missing_report: FAIL: no report .../missing_report/setup_estimate.txt
   failed as it must: failing_layouts: FAIL: segment sym steer to p0 p3 setup -62.6 ps under the estimate

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - clock nets, on the netlists
     - 43 s
     - 3.3 GB
   * - SPEF copies, top and partition
     - 4.0 s and 9.0 s
     - 73 MB and 131 MB
   * - setup and hold on the plain files
     - 377 s and 382 s
     - 5.7 GB and 5.7 GB
   * - setup and hold on the copies
     - 307 s and 326 s
     - 5.0 GB and 5.1 GB
   * - ``make check-coupling``, two sessions at a time, two threads each
     - 12 min 30 s
     -

In a trial session with timestamps, most of the time went to reading the six
partition SPEF instances (about 1 minute), the constraints' port budget
procedure, which times every register's clock pin (about 2.5 minutes), and the
first full timing (about 1.5 minutes). The copies lose their coupling lines, so
their sessions are shorter and smaller.

Not checked
-----------

The check was not run on release 3.1's layouts, which did not exist yet, nor in
scan shift mode. The estimate was not compared with a timer that computes
crosstalk delay, since none is installed. Which bus each neighbour net belongs
to was not traced.
