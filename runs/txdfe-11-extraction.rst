Routed repair against the sign-off extraction
=============================================

The top's routed repair times its rounds on the router's own extraction, while
the final stage and the sign-off time OpenROAD's extraction with the platform's
rules. On release 3.0's routed top the repair's last report gave +26.3 ps of
setup slack and the final stage +12.6 ps, both at the symbol word from station b
to partition 2, and the top carried a routed repair margin of 25 ps to cover the
gap. This run traces the gap per net on the 100 worst setup paths, fixes it with
a pass of the top's own that repairs on OpenROAD's extraction, and measures the
same difference on the partition.

Both extractions were taken from release 3.0's ``10_final.odb``, the database
from which the final stage wrote the DEF that OpenROAD extracted and the netlist
that the sign-off reads. ``9_eco.odb`` holds the same design: the router's
extraction of either gives the same SPEF byte for byte. The router's extraction
was written as SPEF and timed with the final stage's SPEF in one sta session, one
scene each, at SS in functional mode, with the constraints read once both were
in. The sign-off scene gives +12.6 ps, as the final stage and the level's sta
timing do. The 100 worst setup paths are those of the sign-off scene, and each
was timed again in the router's scene through the same pins and edges.

Correlation on release 3.0's top
--------------------------------

Differences are the router's extraction less OpenROAD's, so a negative data path
difference means that the router's extraction makes the path faster.

.. list-table::
   :header-rows: 1

   * - 100 worst setup paths (slack +12.6 to +37.7 ps)
     - mean (ps)
     - range (ps)
   * - slack
     - +3.9
     - -6.8 to +22.0
   * - data path delay
     - -4.3
     - -23.7 to +5.3
   * - launch clock arrival
     - -19.7
     - -22.1 to -17.1
   * - capture clock arrival (required time)
     - -20.1
     - -28.3 to -16.6

The worst path gains 17.8 ps in the router's extraction: its data path is 19.5 ps
faster, and the clock reaches both registers about 22 ps sooner. Over the 849
nets of the paths the total resistance differs by 1.2% and the total capacitance
by 1.0%, so the totals do not explain the delays. The nets with the largest
difference are long single runs:

.. list-table::
   :header-rows: 1

   * - net
     - R (ohm), OpenROAD / router
     - C (fF), OpenROAD / router
     - coupling in OpenROAD's C (fF)
     - wire delay (ps), OpenROAD / router
     - driver delay (ps), OpenROAD / router
   * - ``net7473``
     - 2,054 / 2,047
     - 26.1 / 23.5
     - 18.1
     - 37.4 / 22.3
     - 21.7 / 24.1
   * - ``net7746``
     - 2,018 / 2,010
     - 33.2 / 31.2
     - 27.4
     - 38.0 / 26.0
     - 19.6 / 21.0
   * - ``net7714``
     - 2,078 / 2,070
     - 29.6 / 28.5
     - 22.3
     - 42.8 / 27.7
     - 24.7 / 30.8
   * - ``net7501`` (14 paths)
     - 2,314 / 2,304
     - 29.8 / 28.1
     - 22.5
     - 40.0 / 32.5
     - 23.7 / 25.0
   * - ``net7472`` (14 paths)
     - 2,091 / 2,081
     - 30.7 / 28.5
     - 20.3
     - 32.9 / 26.4
     - 19.6 / 20.0

Cause
-----

OpenROAD's extractor writes each straight wire as one resistor. It puts half of
the wire's ground capacitance on each end and all of its coupling capacitance on
the end away from the driver. ``net7473`` is a 144 um run on M7 in the hub. It is
one 1,801 ohm resistor with 3.8 fF to ground at each end and 18.1 fF of coupling
on its far node. The router's extraction cuts the same wire into pieces of at
most 50 ohm (45 resistors for the net) and spreads the capacitance along it. In
the band and the hub two thirds or more of a long wire's capacitance is coupling.
The sign-off's wire delay on such a run is then about R times the sum of half
the ground and all the coupling capacitance, some 0.85 RC, against about 0.5 RC
in the router's (37.4 against 22.3 ps on ``net7473``). Across the whole SPEF, 7,654 resistors are over
200 ohm. On their far nodes they carry 13.27 pF of coupling, against 0.03 pF on
their near nodes, while their ground capacitance is split 7.74 and 7.76 pF. The
router also gives the long bus wires 4 to 10% less capacitance, with less of it
as coupling. It gives the clock trunk's wide wires about a quarter of OpenROAD's
resistance and nearly twice its capacitance (``clk_trunk_drive_u_subband2_0_net``:
581 against 2,236 ohm, 32.3 against 17.7 fF). That moves launch and capture
together, and on the slack the two cancel to within -7.7 to +4.9 ps.

The via resistance is not the cause. The database carries the platform's values
(17.2 ohm for V1 to V3, 11.8 ohm for V4 and V5, 8.2 ohm for V6 and V7), which are
the values that the final stage sets for OpenROAD, and the router's extraction
follows them. With every via at 0 ohm it gives +29.05 ps, and with ten times
the values -188.42 ps. Apart from wide wires, the router's resistance of a net is
within a few per cent of OpenROAD's (1.7% lower at the median).

Diagnostic copies of the sign-off SPEF split the gap between these causes. Each
copy is timed against the sign-off SPEF in the same way. In one copy every
coupling is grounded on its own node, which changes nothing. In another, half of
each coupling is moved to the near end of the resistor that it hangs on. A third
scales each net's resistors and capacitors to the router's totals.

.. list-table::
   :header-rows: 1

   * - timed against OpenROAD's SPEF
     - worst slack (ps)
     - worst path, slack / data path (ps)
     - 100 paths mean, slack / data path (ps)
   * - OpenROAD's SPEF, couplings grounded on their node
     - +12.6
     - +0.0 / +0.0
     - +0.0 / +0.0
   * - half of each coupling moved to the near end
     - +16.0
     - +7.9 / -11.7
     - +3.2 / -3.7
   * - each net scaled to the router's totals
     - +12.7
     - +6.2 / -6.7
     - +0.1 / -0.2
   * - both
     - +24.4
     - +16.1 / -17.9
     - +3.5 / -3.7
   * - the router's extraction
     - +27.3
     - +17.8 / -19.5
     - +3.9 / -4.3

On the worst path's data path, moving the coupling accounts for 11.7 of the
19.5 ps and the router's values for 6.7 ps. Together they give 17.9 ps. What remains between the
last two rows is at most 3.3 ps on a path (0.3 ps on average), from the pieces
into which the router cuts each wire.

The router's extraction cannot be given the sign-off's values, because none of
its settings puts the coupling on a wire's far end. With the resistance limit
raised so that it also writes one resistor per wire, it splits the capacitance
evenly. Its other settings did not come closer either:

.. list-table::
   :header-rows: 1

   * - router's extraction of release 3.0's top
     - worst setup slack (ps)
   * - as the flow runs it
     - +26.27
   * - one resistor for each wire (resistance limit 1 Mohm)
     - +22.39
   * - resistance from the technology LEF
     - +19.84
   * - neighbours searched over 8 tracks
     - +26.27
   * - context of 4 layers
     - +26.57
   * - each of its four older engines
     - +24.95 or +26.27
   * - OpenROAD's SPEF, read into the same session
     - +12.60

Fix
---

The top gets a pass of its own after the routed repair
(``flow/txdfe/eco_signoff.tcl``, sourced by ``flow/common/eco.tcl`` where a level
has one). It extracts the routed design with OpenROAD's extractor, as the final
stage does, reads the SPEF at both corners and reports it. Where setup is under
the margin it resizes cells on those wires, routes the changed nets again and
extracts again, for up to three rounds. In this first form only cells were
resized, so that every wire kept its extracted values until the next extraction
and the clock tree its balance. The release's form also times the bus nets with
the coupling estimate and may buffer (:doc:`txdfe-12-coupling`). The partition has no such file, so its repair runs the same
commands in the same order.

The pass was run on release 3.0's routed design (``8_route.odb``), with the top's
margin at the partition's 5 ps. The router's repair reached +6.8 ps on its own
extraction. The pass read -2.8 ps on OpenROAD's and resized four cells in one
round to reach +5.6 ps:

.. code-block:: text

   9_eco_signoff0.timing.txt   setup wns -2.8 ps tns -2.8 ps
   9_eco_signoff1.timing.txt   setup wns 5.6 ps tns 0.0 ps
   10_final.timing.txt         setup wns 5.6 ps tns 0.0 ps
                               hold wns 10.1 ps tns 0.0 ps

The repair's last report and the final stage now time the same extraction of the
same wires. The two SPEF files differ only in the names of the fillers, which the
final DEF adds, and they agree on every one of the 100 worst paths:

.. list-table::
   :header-rows: 1

   * - 100 worst setup paths, repair's last report less final stage
     - before (margin 25 ps)
     - after (margin 5 ps)
   * - worst setup slack, repair / final (ps)
     - +26.3 / +12.6
     - +5.6 / +5.6
   * - slack difference, mean and range (ps)
     - +3.9, -6.8 to +22.0
     - 0.0, 0.0 to 0.0
   * - data path difference, mean and range (ps)
     - -4.3, -23.7 to +5.3
     - 0.0, 0.0 to 0.0
   * - clock arrival difference, launch / capture, mean (ps)
     - -19.7 / -20.1
     - 0.0 / 0.0

On release 3.0's top no difference remained for the margin to cover, so a
margin of 5 ps sufficed there. The new top did not allow it (next section). The
router's extraction still differs as before on the new design (+2.7 ps mean, up to
+25.4 ps on ``u_subband2/sym_data[19]``), but no decision of the final pass rests
on it.

.. list-table::
   :header-rows: 1

   * - release 3.0's top
     - margin 25 ps, no pass
     - margin 5 ps with the pass
   * - final stage, setup SS / hold FF (ps)
     - +12.6 / +10.1
     - +5.6 / +10.1
   * - flat timing, func setup SS / hold FF (ps)
     - +11.4 / +8.6
     - +4.5 / +8.6
   * - symbol word, station b to p2 p5, setup / hold (ps)
     - +12.6 / +91.6
     - +5.6 / +91.6
   * - router violations, global route edges over capacity
     - 0, 9
     - 0, 1
   * - routed repair stage, wall time on 4 threads
     - 72 s
     - 92 s

The run without the pass is a rebuild of release 3.0's routed repair and final
stage from its ``8_route.odb``, and gives the same final DEF (``930a4308…``) and
SPEF as release 3.0.

Partition
---------

Release 2.1's routed partition was measured in the same way, on its
``10_final.odb`` and final SPEF. On the partition the router's extraction is the
more pessimistic of the two. Coupling is less than half of the capacitance of
its longest nets on these paths, and the router gives the 388 nets 7% more
capacitance than OpenROAD's extractor does.

.. list-table::
   :header-rows: 1

   * - partition, 100 worst setup paths (slack +5.7 to +20.7 ps)
     - mean (ps)
     - range (ps)
   * - slack, router's extraction less OpenROAD's
     - -1.5
     - -5.4 to +0.7
   * - data path delay
     - +1.3
     - -0.7 to +4.3
   * - launch / capture clock arrival
     - +3.9 / +3.7
     - +3.5 to +6.3 / +2.6 to +4.7

The worst slack is +3.97 ps on the router's extraction against +5.73 ps on
OpenROAD's. The largest optimistic difference, +0.7 ps, is within the
partition's 5 ps margin, so the partition needs no pass of its own. With the new
line in ``flow/common/eco.tcl`` its routed repair gives the same database
(``9_eco.odb`` ``260f4653…``) and the same final DEF (``a0e06674…``) as
release 2.1.

On the new top
--------------

Release 3.1's top (station b's drivers, :doc:`txdfe-10-station-b`) was built with
the pass and the partition's 5 ps margin for the router's repair as well. The
router's repair reached +6.8 ps on its own extraction, and the pass read
-15.3 ps on OpenROAD's, on the reset's release from ``u_reset_hub.stage2`` into
the enable of the hub's clock gates (``u_cw_arbiter.u_word_gate``,
``u_coef_synth.u_sincos_gate``): a chain of 20 buffers whose long wires the two
extractors price 22 ps apart, and which no resizing shortens. Resizing alone
stopped there:

.. code-block:: text

   9_eco_signoff0.timing.txt   setup wns -15.3 ps tns -45.5 ps
   9_eco_signoff1.timing.txt   setup wns -10.6 ps tns -21.8 ps
   9_eco_signoff2.timing.txt   setup wns -5.6 ps tns -10.9 ps
   9_eco_signoff3.timing.txt   setup wns -5.3 ps tns -10.6 ps

With buffering allowed in the pass the same path ended at -12.5 ps. The
difference that remains between the two extractions on the top's own paths is
therefore up to 22 ps on the reset's chain, and the pass recovers about 10 ps of
it. The router's repair margin of the top was set from that to 15 ps (10 ps above
the partition's), and the pass aims at the partition's 5 ps
(``SIGNOFF_PASS_MARGIN``) on OpenROAD's extraction. With the release's settings
(:doc:`txdfe-12-coupling`) the router's repair reached +13.6 ps on its own
extraction, OpenROAD's read +7.5 ps after it, and the final stage read the same
figures as the pass's last report, since both time one extraction of the same
wires.

.. list-table::
   :header-rows: 1

   * - release 3.1 top, routed repair margin
     - router's repair, own extraction (ps)
     - pass, OpenROAD's extraction, first / last (ps)
     - final stage (ps)
   * - 5 ps, sizing
     - +6.8
     - -15.3 / -5.3
     - -5.3
   * - 5 ps, sizing and buffering
     - +6.8
     - -15.3 / -12.5
     - -12.5
   * - 15 ps, sizing (with the bus rules)
     - +13.6
     - +7.5 / +7.5
     - +7.5

Not checked
-----------

The pass repairs setup
only, and hold is left to the router's repair. Hold did not move in this run
(+10.1 ps at FF in the final stage, +8.6 ps flat). Paths were compared at SS in
functional mode only. The diagnostic copies of the SPEF serve only to split the
gap between its causes, and none of them is an extraction. In the router's own
session the partition read +7.96 ps on its final SPEF, against +7.0 ps in its
final stage, because that session read the constraints while the router's
extraction was loaded and the port budgets count from the mean clock arrival on
the wires at hand. The sta figures above read the constraints once with both
extractions loaded.
