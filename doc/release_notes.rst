Release notes
=============

Release 3.2.1
-------------

Release 3.2.1 is a new layout of release 3.2's top around 3.2's partition, whose
layout and views are unchanged. The RTL and constraints are 3.2's, and ``ID``
reads 0x7D5E0605.

- Every bus segment meets setup and hold under the coupling estimate, where 3.2
  missed on seven (:doc:`../runs/txdfe-13-every-endpoint`).
- The logic that drives a partition's bus pin is placed in the region of the
  unit that drives the segment (:doc:`floorplan`, section Regions). In 3.2 the
  valid decode for partitions 0 and 3 stood in station a and the write bus
  decode for partitions 2 and 5 in station b.
- The top's pass after the routed repair sets aside an endpoint that it cannot
  mend and repairs the others, and times the partitions with a slow view of
  their own under the estimate, which the partition's flow now writes. The
  top's repair on the global routes closes every endpoint within reach.

Release 3.2
-----------

Release 3.2 mends three faults at the ports of release 3.1 and lays out both
levels again. ``ID`` reads 0x7D5E0605.

- The AHB-Lite slave holds ``ahb_hreadyout`` high from the assertion of
  ``hresetn``. An address phase that it samples while it is in reset, which
  includes a transfer that a master starts in the first ``hclk`` cycle after
  ``hresetn`` rises, gets the two-cycle ERROR response and has no effect. In
  release 3.1 such a transfer ended OKAY without effect, or with the last read's
  data, and ``ahb_hreadyout`` was low through the reset.
- A partition takes every symbol word that is not a start word at once: a word
  with no symbol open is dropped with the protocol error flagged. In release 3.1
  such a word waited for an EMPTY buffer and held the whole symbol input, for up
  to most of a half subframe.
- Both testbenches drive ``ahb_hready`` from a bus model, so the access in the
  first cycle after each reset runs as on a bus; the ``regs`` run checks the
  three faults.
- The flow gate of ``make test`` fails on router violations and open wiring of
  either level's final layout unless ``signoff/pending`` lists them, and on a
  missing or stale layout report (``make check-flow-gate-negative``).
- The partition's write bus and timing port registers stand at their pins.
  Under the coupling estimate the write bus from the hub to partitions 2 and 5
  gains about 28 ps against the same top without them, and the check stays
  open (:doc:`../runs/subband-12-port-registers`, :doc:`../runs/release-3.2`).
- The interface gives the latest cycle at which a symbol's last word can be
  taken for its slot, and closes ten points that it left open or stated
  wrongly.

Release 3.1
-----------

Release 3.1 is a new base layout of the top around release 2.1's partition,
whose RTL, constraints and settings are unchanged. The RTL changes only in the
revision: ``ID`` reads 0x7D5E0604.

- The coupling check (``make check-coupling``, in ``make signoff``) times both
  levels flat with every signal net's coupling counted twice at setup and not at
  all at hold, and the clock nets' once, and holds every bus segment to 0. It is
  an estimate for equal transitions, not a bound (:doc:`integration`). Release
  3.0 missed it on nine segments by up to 90.7 ps; release 3.1 misses it on one,
  the write bus from the hub to partitions 2 and 5, by 22.7 ps, which stays
  open with its cause in the partition's own input path.
- Station b's symbol word leaves through one inverter for each of partitions 2
  and 5, placed in the station, in place of one inverter at the hub's west edge.
  That segment's setup rose from +12.6 to about +70 ps, the steer inputs kept
  their slack, and the global route now ends with no overflow at its first
  route and after its repair.
- The long runs of 13 bus segments take a spacing rule of one free track on M4
  to M7, and a pass after the routed repair times the design on OpenROAD's
  extraction, as the sign-off does, with the estimate on the bus nets, and sizes
  and buffers. The 14 ps between the router's extraction and OpenROAD's was
  traced to where each puts a long wire's coupling. The router's repair margin
  is 15 ps (25 ps in 3.0), derived from the 22 ps that remain on the reset's
  paths into the hub's clock gates.
- The router's own commands now stand in ``tools/layout_steps.tcl`` and the
  layout scripts call them by name. The partition's final DEF is release 2.1's.
- Two ``MODE`` write runs hold the forward behind a synthesizer write, with the
  reference mark at F + 16 (checked) and F + 15 (not), and the routed top's runs
  take F from the partition's pins and judge by it.


Release 3.0.1
-------------

Release 3.0.1 updates the verification of release 3.0 and leaves its layout as
it is. The RTL, constraints and flow are those of ``8343cf6``, both final DEFs
are 3.0's byte for byte, and the GDS, netlists and views of 3.0.1 are 3.0's.

- The specification now bounds the arming of the alignment check after a
  ``MODE`` write (section "Arming after a ``MODE`` write"). Counted in ``clk``
  cycles from the ``hclk`` edge at which the slave raises its request, a
  reference mark in cycles 4 to 19 is never checked, one from cycle 28 always
  is, and between them the order is free. The model takes the same rule, with
  the cycle of the forward where a simulation has seen it, and the constant of
  3,000 cycles is gone.
- Four new runs put a ``MODE`` write against the first reference mark after
  ``sym_sync``: a partition enabled so that the mark falls in cycle 29, 19 or 4
  of the write, and one disabled by a write taken in the mark's own cycle.
  Unforced, each reads ``ERROR[25:20]`` as 0; with a late mark forced at that
  reference mark, only the first sets its bit, on the RTL and on the routed top.
  Two mutants of ``align_check`` (one settling cycle short, the waiting forward
  left out of the disarming) are caught.
- ``TIME[21]`` is read at 0, 1 and 0 in a long run of ``regs``, which catches
  ``timing_gen``'s mutant of that bit.
- Every cell model that a run takes is held to the kit's Liberty functions over
  every cell kind of the routed netlists. The check found that the project's
  model of ``DFFASRHQNx1`` kept its output when ``SETN`` rose with ``RESETN``
  low; the model now follows the cell. No instance reaches that case, because
  each ties ``RESETN`` high.
- The partition's mutant draw differed between two runs because the sign-off
  command's proof of an equivalent mutant ends close to its CPU limit; the bench
  is not the cause.
- The run table now gives the global router's overflow and, in a column of its
  own, the edges without a free track.

It was judged by one run of ``make signoff SIGNOFF_RECORD=1`` in a clean clone,
recorded in :doc:`../runs/release-3.0.1`.

Release 3.0
-----------

Release 3.0 is a new base layout of the top around release 2.1's partition,
which is rebuilt from the same files to the same final DEF. It adds a check
of the six partitions' timing at the hub and spare repeaters along the buses,
and folds in release 2.2.

- Each partition's ``smp_first`` now travels with its samples through the
  stations to the hub (37 wires a sample bus), and the alignment check compares
  every partition's marks and first samples with the top's own timing.
  ``ERROR[20+k]`` flags partition *k*, write-one-to-clear like the other bits.
  Correct hardware never sets it. The rule, its arming and what each reset does
  are in :doc:`specification`, section Alignment check.
- ``SUM_SHIFT`` resets to 3, as in release 2.2, and ``ID`` reads 0x7D5E0603.
  The revision now numbers every release of the top.
- The top carries 20 groups of spare bus repeaters (four ``BUFx3`` SLVT
  buffers, two inverters and a tie pair each) in the band, the hub strip and
  the channels, beside its 15 groups of unit spares. Every repeater and station
  of a partition-to-top bus lies within 60 um of a spare buffer.
- No port, pin, budget or partition changed. The checker adds 57 cells and the
  first flags 18 registers, and the top's routed repair now aims 25 ps above
  zero, the measured gap between the router's extraction and the sign-off's on
  the long bus wires plus 10 ps (:doc:`../runs/txdfe-09-bus-spares`).
- Release 2.2's patch, ECO scripts and configuration left the tree, and the
  testbench is release 2.2's patched bench with the new checks
  (:doc:`verification`, section Release 3.0).

It was built and judged by one run of ``make signoff SIGNOFF_RECORD=1`` in a clean
clone, recorded in :doc:`../runs/release-3.0`.

Release 2.2
-----------

Release 2.2 is a metal-only ECO on release 2.1's routed top. ``SUM_SHIFT`` now
resets to 3, so that the block leaves reset at the shift with the most headroom
and a subband enabled before software sets the shift is scaled down rather than
clipped. ``ID`` reads 0x7D5E0602. Nothing else changed: ports, registers, their
other reset values and every case that writes ``SUM_SHIFT`` behave as in 2.1,
and the partition is 2.1's.

- The change is ``eco/release-2.2.patch`` (register file, specification,
  interface, model, case generator and testbench), applied by make to a copy.
  The testbench's expected reset values follow the patch, and a new case,
  ``reset_shift``, plays six subbands without writing ``SUM_SHIFT`` at the
  largest part that cannot clip at 3 (43,689; largest shifted sum 32,766).
- The layout change is one spare XOR2 (``spare_g12_xor2``, 9.5 um from the
  register) that gives ``sum_shift[1]`` its new data input, and the two revision
  bits moved to the other tie of their abutting pairs. Six nets were routed again
  on M2 to M4 with every other net held. No cell was added, removed, moved or
  resized, and the layers V4 to M9 are 2.1's.
- The changed register's setup slack went from 196.9 to 131.2 ps at SS and its
  hold from 68.4 to 83.8 ps at FF. The block's worst paths are 2.1's.

It was built and judged in the same run as release 2.1, recorded in
:doc:`../runs/release-2.2`.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/txdfe_eco2.toml``
     - ``SIGNOFF PASS txdfe_eco2`` (30 passed), the lock compared: frozen
       check with cells added, removed, moved and resized 0 and 6 nets routed
       again; setup +15.7 ps (SS), hold +8.6 ps (FF)
   * - equivalence
     - the sign-off's check against the patched synthesis; the project's proof
       of the ECO's netlist against the patched RTL
   * - the patched bench
     - seven runs on the patched RTL, its synthesis and the ECO's netlist,
       ``reset_shift`` included
   * - project checks on the ECO's top
     - flat timing, the clock across both levels, scan shift, the four-state
       run, stages, channels, floorplan and SLVT: all passed
   * - ECO checks
     - ``make eco2-check`` passed and ``make eco2-check-negative`` caught 10
       of 10 damaged copies

Known weaknesses: release 2.1's. The bench's seven runs of the patched copy take
69 s in the release run (73 s in the first trial) against the budget of 40 s.

Release 2.1
-----------

Release 2.1 is a new base layout of both levels with spare cells and a revision
field that one via per bit can set, so that a fix after the base masks needs
metal masks only. Function, ports, registers and the testbench are release
2.0's, and ``ID`` still reads 0x7D5E0601.

- Both levels carry groups of 14 spare cells (inverters, NAND2, NOR2, AOI22,
  OAI22, XOR2, a buffer, a scan flip-flop, a clock gate and their tie cells):
  35 groups and 490 cells in a partition (0.90% of its cells), 15 groups and 210
  cells at the top (0.97%). Every unit lies within 36.0 um of a group in a
  partition and 45.1 um at the top (limits 40 and 60 um). Spares are inserted
  after the scan stitch, join no chain and no clock tree, and only leak.
- ``ID[7:0]``, the revision, comes from a pair of tie cells a bit, kept from
  synthesis on and placed abutting in the hub.
- At the top each spare group joins a placement region, because the tree
  builder put the hub's gated trees outside the hub while some registers stood
  outside every region (:doc:`../runs/spares-01-grid`).
- Power at TT, everything but the SRAM macros: 203.35 mW on the full workload
  and 66.14 mW on the partial load (2.0: 204.20 and 66.86).

It was built and judged by one run of ``make signoff SIGNOFF_RECORD=1`` in a clean
clone of ``df082da`` (120 minutes, ``sign-off: 25 passed, 0 failed``, release 2.2
included), then ``make handoff`` and ``make check-handoff-negative`` in the same
clone at ``33a756c``, whose changes after ``df082da`` are the hand-off check's
margin, a make prerequisite of the ECO and documents. It is recorded in
:doc:`../runs/release-2.1`.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/subband.toml``
     - ``SIGNOFF PASS subband`` (28 passed): setup +6.5 ps (SS), hold +9.8 ps
       (FF), static drop 0.37%, utilization 60.6%
   * - ``signoff run signoff/txdfe.toml``
     - ``SIGNOFF PASS txdfe`` (29 passed), the lock compared: setup +15.7 ps
       (SS), hold +8.6 ps (FF), static drop 0.81%
   * - flat timing of both levels
     - functional setup +14.0 ps (SS), hold +3.5 ps (FF); scan shift setup
       +2,613.8 ps
   * - clock across both levels
     - insertion 556.8 ps, skew 56.8 ps at SS
   * - project checks
     - all passed, with the spare groups, the revision pairs, the gating
       coverage of both levels and SLVT 13.3% and 14.1%
   * - hand-off
     - views of the partition, 2.1's top and 2.2's top built and checked; each
       top timed from its views alone gives setup +15.7 ps (sign-off +15.7)
       and hold +7.8 ps (sign-off +8.6); ``make check-handoff-negative``
       caught 5 of 5, 7 of 7 and 7 of 7 damaged views, once the timing check's
       margin went from 25 to 10 ps (at 25 ps a SPEF with every capacitance a
       thousand times too small passed, 22.7 ps off)

Known weaknesses: release 2.0's stand. The bench's six runs took 75 and 77 s
against the budget of 40 s; the cause is measured (:doc:`../runs/bench-01-profile`)
and is the simulator's cost of about 620 gated clocks. Flat hold at FF fell
from 8.8 to 3.5 ps, on a symbol input into the top's steering.

Release 2.0
-----------

Release 2.0 gates the clock of every register bank that holds its value, on a
new base layout of both levels, and folds release 1.1's clipped-sum flag
(``ERROR[19]``) into the RTL, testbench and model. Function, ports, registers,
latency and every port's cycle-by-cycle behaviour are release 1.1's: the
testbench is 1.1's and was not changed. The specification's clock gate table
lists every gate with its banks and enable, and every bank of 8 or more flops
that keeps a hold multiplexer or the free clock, with the reason.

- A partition has 100 gates over 9,156 of its 9,618 registers (1.1: 20 over
  1,596), the top 38 over 3,080 of 3,478 (1.1: one over 1,406). The FIR's
  operands are gated as one chain from the history and coefficient reads to the
  accumulators, each stage opened by the tap-cycle flag delayed to it. A disabled
  partition clocks only its register file, its input and timing units, its port
  registers, the NCO's phase and step with the sine and cosine stages behind
  them, and the FIR history clear.
- Every enable is ORed with its domain's reset, comes from a flop through at most
  a few gates, and every gate has ``scan_en`` on its test enable. Port registers,
  synchronizers and SRAM clocks stay ungated.
- Each gate is placed beside its bank (at most 41 um from its middle). The top
  builds the trees behind its gates first and its region trees in a second pass,
  so that gated and free registers arrive together (:doc:`../runs/txdfe-07-gated-clock`).
- Power at TT, everything but the SRAM macros, over each case's checked samples:
  204.20 mW on the full workload (1.1: 244.65, -16.5%) and 66.86 mW on the
  partial load of three subbands with three partitions disabled (1.1: 163.54,
  -59.1%). A disabled partition draws 3.75 mW of logic (1.1: 22.00).
- The ECO flow of release 1.1 left the tree with its patch and configuration;
  :doc:`eco` describes it as it stands at 85b2acd. Releases 1.0 (02242af) and
  1.1 (85b2acd) build from their commits.

It was built and judged by one run of ``make signoff SIGNOFF_RECORD=1`` and then
``make handoff`` and ``make check-handoff-negative`` in a clean clone of
``ca56f5b``, recorded in :doc:`../runs/release-2.0`.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/subband.toml``
     - ``SIGNOFF PASS subband`` (28 passed): setup +9.1 ps (SS), hold +7.1 ps
       (FF), static drop 0.39%
   * - ``signoff run signoff/txdfe.toml``
     - ``SIGNOFF PASS txdfe`` (29 passed), the lock compared: setup +16.8 ps
       (SS), hold +9.3 ps (FF), static drop 0.72%
   * - flat timing of both levels
     - functional setup +14.7 ps (SS), hold +8.8 ps (FF); scan shift setup
       +2,607.8 ps
   * - clock across both levels
     - insertion 560.1 ps, skew 55.0 ps at SS
   * - project checks
     - all passed, with the gating coverage of both levels and SLVT 12.3% and
       18.4%
   * - hand-off
     - every view built and checked; each check caught its damaged copy

Known weaknesses: release 1.0's and 1.1's stand (the timing generator's
half-subframe mutant, the clip run's thresholds, ``smp_first``). A gate's enable
held on is invisible to every functional run; the surviving mutants of 2.0 are
analysed in :doc:`verification`, and none was removed by changing the design.
One miss: the bench's six runs take 67 s together on the gated RTL, over the
budget of 40 s (``align`` alone went from 16.8 s to 38.5 s; the simulation was
not profiled, and the change is the gated clocks); the sign-off notes it and
passes.

Release 1.1
-----------

Release 1.1 adds the clipped-sum flag, ``ERROR[19]``, and is otherwise release
1.0. The summation sets the flag when a valid output sample was clipped in I or
in Q, meaning that the sum after ``SUM_SHIFT`` lay outside -32,768 to 32,767
before saturation, so that software which sets ``SUM_SHIFT`` from the subbands'
powers can see clipped samples. The bit is write-one-to-clear and resets to 0,
and a clip in the cycle of its clear sets it again. No port, clock, crossing,
reset or partition changed, and the partition and its views are release 1.0's.

The change was made as an ECO on release 1.0's routed top (:doc:`eco`). The RTL,
testbench and model changes are the patch ``eco/release-1.1.patch``. The ECO
added 35 cells (25 gates copied from the patched synthesis, two scan flops and
eight tap buffers), removed the five cells of the old read path of bit 19,
moved and resized no start cell, and routed 133 of the release's nets again;
every clock net but the two leaf nets that took the new registers kept its
wiring.

It was built and judged by one run of ``make signoff SIGNOFF_RECORD=1`` in a
clean clone of ``85b2acd``, which rebuilt release 1.0 byte for byte first,
recorded in :doc:`../runs/release-1.1`.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/txdfe_eco1.toml``
     - ``SIGNOFF PASS txdfe_eco1``: 30 passed, not applicable antenna, rebuilt,
       faults and record
   * - the same run for release 1.0
     - ``SIGNOFF PASS subband`` (28 passed) and ``SIGNOFF PASS txdfe`` (29
       passed), the lock compared
   * - the ECO's own checks
     - new cells in ``hub_south``, new clocks free of clock gates, 201 of 203
       clock nets unchanged; each check caught its damaged copy
   * - flat timing of both levels
     - functional setup +11.2 ps (SS), hold +8.0 ps (FF); scan shift setup
       +2,581.4 ps
   * - clock across both levels
     - insertion 539.0 ps, skew 57.9 ps at SS
   * - project checks on the ECO layout
     - all passed (four-state reset, scan shift, stages, channels, floorplan,
       SLVT 24.2%)

Setup of the top at SS is +11.2 ps and hold at FF +10.3 ps. ``sum6``'s output
registers went from +76.4 to +63.6 ps (I) and from +117.9 to +101.7 ps (Q),
and the new ``sum_clipped`` register has +39.3 ps. Static drop (1.08%) and power
(367.5 mW) are unchanged.

The known weaknesses of release 1.0 stand. The clip run of the patched bench
never puts a sum exactly on 32,767 or -32,768, because its six equal subbands
give multiples of 6, so a threshold wrong in its lowest bits passes the bench.

Release 1.0 remains buildable: ``make gds-txdfe`` (and ``make signoff``) rebuild
its layouts byte for byte from this tree, since the ECO reads them and changes
nothing of the release's RTL, scripts or constraints.

Release 1.0
-----------

Release 1.0 is commit ``02242af``. The block is the full design at its targets:
six hardened ``subband`` partitions with 48 SRAM macros and the top level,
routed to GDS on the outline fixed at RTL freeze (partition 192.78 um by
141.48 um, die 637.416 um by 318.6 um).

The release was built and judged by one run of ``make signoff SIGNOFF_RECORD=1``
and then ``make handoff`` and ``make check-handoff-negative`` in a clean clone of
that commit, recorded in :doc:`../runs/release-1.0`.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/subband.toml``
     - ``SIGNOFF PASS subband``: 27 passed, not applicable lock, frozen, antenna,
       rebuilt, levels, faults and record
   * - ``signoff run signoff/txdfe.toml``
     - ``SIGNOFF PASS txdfe``: 28 passed, not applicable lock, frozen, antenna,
       rebuilt, faults and record
   * - flat timing of both levels, both modes
     - setup +6.2 ps (SS), hold +7.1 ps (FF); scan shift setup +2,583.4 ps
   * - clock across both levels
     - insertion 539.0 ps, skew 57.9 ps at SS (limits 650 and 120 ps)
   * - project checks
     - four-state reset run, scan shift through 28 chains, 6 stages for every
       partition, channels, floorplan and outline of both levels, SLVT share:
       all pass
   * - ``signoff/pending``
     - empty
   * - ``make signoff``
     - ``sign-off: 11 passed, 0 failed``

Hand-off views
--------------

``make handoff`` built the views of each level under ``build/handoff/<level>/``
from the final databases of that run, and checked each one as
:doc:`integration` (section Hand-off views) describes.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - check
   * - GDS
     - ``txdfe.gds`` (with the six partitions' layouts merged), ``subband.gds``
     - pin shapes against the LEF's pins, in name, layer and edge
   * - LEF abstract
     - ``txdfe.lef``, ``subband.lef``
     - pins against the netlist's ports
   * - Liberty
     - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - loads, and its pins match the LEF's
   * - netlist
     - ``<level>.v``
     - (the reference of the other checks)
   * - SPEF
     - ``<level>.spef``
     - every loaded net of the netlist annotated
   * - SDC
     - ``<level>_func.sdc``, ``<level>_scan_shift.sdc``
     - reads on the netlist with no warning, every object matched
   * - timing from the views alone
     - the top's netlist, SPEF and SDC with the partition's Liberty
     - worst setup and hold within 25 ps of the sign-off run's

Every check passed on both levels, and ``make check-handoff-negative`` caught
each damaged view (5 of 5 for the partition, 7 of 7 for the top). The top timed
from its views alone gave the sign-off's worst setup slack (+6.2 ps) exactly and
its worst hold slack 1.8 ps lower (+8.5 ps against +10.3 ps).

The main figures, the partition's and then the top's: setup at SS +3.6 and
+6.2 ps, hold at FF +10.4 and +10.3 ps, static drop 0.41% and 1.08%, power
60.0 and 367.5 mW, 0 DRC and router violations, LVS clean. The full table is in
the README and in :doc:`../runs/release-1.0`.

Open items
----------

``signoff/pending`` is empty at this commit. The known weaknesses, none of which a
sign-off check fails on, are:

- The SRAM macros have typical-only timing and power views, so every SRAM figure
  is an estimate; the static drop rests on the macros' view power (32.8 mW a
  partition), twice the specification's estimate.
- The bump plan (a 50 um grid of 16 um pads a rail) is an assumption until the
  chip confirms it.
- One mutant of the top (bit 1 of the half-subframe number) shows only 1.47
  million cycles after ``sym_sync``; the bench's ``+halves=2`` option catches it
  but is left out of the sign-off runs for time.
- The partition's ``smp_first`` output and the queue of due times behind it
  drive nothing in the block, so a mutant there cannot be caught by the block's
  testbench.
- The SLVT check of ``make signoff`` read the placed netlists in this run (8.6%
  and 8.9%); the routed shares are 9.2% in the partition and 24.2% in the top,
  close to the 25% ceiling. Later runs read the routed netlists.
