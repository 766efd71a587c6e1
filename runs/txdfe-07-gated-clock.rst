Top clock tree with 38 clock gates
==================================

Release 2.0 puts 3,080 of the top's 3,478 registers behind 38 clock gates (1.1:
1,406 behind one). The first layout of the gated top kept release 1.0's rule for
its one gate: a tap of its own from the trunk net that feeds the gate's region.
The runs below each took the top from the clock tree stage to the final stage on
the same placement (about 2 minutes); figures are the routed final stage's at SS
unless marked as estimates on the global routes.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - clock structure
     - top registers (ps)
     - setup WNS
     - hold WNS
     - outcome
   * - a tap for every gate from the region's trunk net
     - gate groups 437 to 707 (estimate)
     - -62.4 at the tree stage
     - 0.3
     - 33 taps on the east arm's last net (147 fF, 153 ps edge), each tap
       about 200 ps
   * - taps shared by four gates, fed from the trunk net
     - 581.4 to 600.9, mean 590.6
     - -7.1
     - 1.5
     - balanced, but every top register about 115 ps later than release 1.0
   * - a tap per gate, fed by a buffer for every six
     - 571.2 to 593.6, mean 580.2
     - -34.8 (sign-off)
     - -14.3 (sign-off, FF)
     - symbol inputs fail: 5 hold pads of about 180 ps at SS on their paths
   * - gates left on the region nets, one tree pass
     - 421.9 to 601.0, mean 540.8
     - 14.0
     - 11.6
     - free registers 60 to 130 ps ahead of the gated ones in each region; the
       output port registers 116 ps from the mean
   * - taps shared by four gates driving the gates directly, sine and cosine
       pipeline on a gate of its own
     - 511.6 to 603.8, mean 542.4
     - 0.2
     - 1.0
     - flat insertion 650.3 ps, over 650; the coefficient bus word 108 um from
       its gate
   * - gates left on the region nets, trees behind the gates built first and
       the region trees in a second pass
     - 463.4 to 483.0, mean 472.9
     - 9.9
     - 8.3
     - taken
   * - the same, with gates moved to their banks and the gated partition's views
     - 477.7 to 506.6, mean 489.6
     - 16.6
     - 9.3
     - final layout of 2.0

Cause and fix
-------------

A gate with a tap of its own stands a tap, the gate itself (38 to 56 ps at SS)
and the tree behind it after the trunk net, while the region's free registers
stand only the region's tree after it. Balancing every tap to the latest group
then moved the whole top, and with it the partitions' taps, about 100 ps later
than in release 1.0. The symbol inputs' budget counts from the mean register,
whose late and early derates grow with its latency, and their hold pads at FF grew
with it, so their setup failed by up to 35 ps. The taps also loaded the east
arm's last net, which feeds the hub.

The tree builder counts the time behind a gate as that sink's insertion delay,
but only for a tree that already stands when it builds the tree above. In one pass
over the region nets and the nets behind the gates it built both at once and
balanced neither against the other. ``flow/txdfe/cts.tcl`` now builds the trees
behind the gates first and the region trees and ``hclk`` in a second pass, with
the gates left as sinks of their regions. The trunk, the region taps and their
balance across both levels are as in release 1.0, and the top's mean register
arrival is within 16 ps of release 1.0's (474.2 ps).

Two smaller changes went with it. The synthesizer's sine and cosine pipeline has
a gate of its own on the datapath's enable, so that no tree spans all 1,406
registers of the datapath. Global placement had left a few gates far from their
banks (the coefficient bus word's 108 um, the sine and cosine pipeline's 65 um),
pulled towards their enables. The placement stage moves each of the partition's
gates to the middle of its bank, and each of the top's that stands more than
50 um away; moving all of the top's lengthened the reset term of every enable
(-52 ps at global route). Farthest gate from its bank's middle: 40.9 um in the
partition, 41.1 um at the top (``reports/10_final.gates.txt``).
