Design review
=============

The plan was reviewed before design work against the statement of work alone.
Each finding below has its failing case, the fix taken into the plan or the
specification, and the test or run that covers it. A second set of cases (R2-1 to
R2-5) came from a later reading of the plan, and a third (CR-1 to CR-4) from a
review of the clock and power plan after the first full layout pass. The fourth
(EC-1 to EC-4) is the review of the release 1.1 change, the clipped-sum flag
made as an ECO on the released top; its checks ran at 85b2acd, whose tree holds
the ECO flow (:doc:`eco`). The fifth (CG-1 to CG-4) is the review of release 2.0,
clock gating throughout on a new base layout, and the sixth (MO-1 to MO-5) that
of releases 2.1 and 2.2, spare cells and a revision field in a new base layout,
then a metal-only ECO on its routed top. The seventh (AL-1 to AL-4) is the
review of release 3.0, the first-sample alignment check at the hub on a new top
with the partition reused, and the eighth (XT-1 to XT-5) that of release 3.1,
the coupling estimate on the buses and a new top. PF-1 to PF-3 are faults seen
at the ports of release 3.1 and mended in release 3.2. The last column names the
test or run; its state is given in :doc:`verification` and in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - A long prefix of N/128 samples in every spacing gives a 30 kHz half
       subframe of 736,896 cycles, so subbands drift apart after the first symbol.
     - Extra prefix of N·2^μ/128 samples, 768 cycles in every spacing; every half
       subframe is 737,280 cycles.
     - Model tests of the slot lengths; bench run ``align`` at the end of the
       first 15 kHz symbol and at the second half-subframe boundary.
   * - DR-2
     - high
     - With one ready, a 15 kHz symbol at the head of the input holds it while a
       60 kHz subband misses two symbol deadlines.
     - ``sym_free[5:0]``; the source starts a symbol only while its flag is set;
       ``steer`` clears the flag on a start word and holds it for the station
       round trip.
     - Bench run ``align``: 15 and 60 kHz subbands under ``sym_free``, no gap in
       any subband, with a start word held on a busy partition.
   * - DR-3
     - high
     - History never cleared and no bank valid after reset, so the first outputs
       use random memory.
     - History zeroed whenever the partition is not running; no bank valid at
       reset; symbols taken only after twiddles are loaded and a written bank is
       swapped in.
     - Bench runs ``align`` and ``regs`` from a random start state; ``align``
       programs filters in traffic; ``regs`` gives a partition its first filter
       while the timing runs.
   * - DR-4
     - medium
     - A clock gate closed by its enable during a synchronous reset leaves its
       flops at their power-up state.
     - ``clock_gate`` enabled while its domain's reset is asserted.
     - Four-state reset run (``make check-xprop``); resets at minimum length from
       a random start in ``align`` and ``regs``.
   * - DR-5
     - medium
     - A port takes a word on the edge at which reset clears its station, and an
       AHB transfer waits forever on a ``clk`` domain in reset.
     - ``sym_ready`` and ``sym_free`` low in reset; AHB ERROR response while the
       ``clk`` domain is in reset, and for an address phase that the slave
       samples in its own reset (PF-1).
     - Bench runs ``align`` and ``regs``, with ``ahb_hready`` from the bus
       model: each reset alone and together in mid-transfer, swept over an AHB
       transfer, and an access in the first ``hclk`` cycle after each (ERROR
       after ``hresetn``, ERROR or the right data after ``rst_n`` alone).
   * - DR-6
     - medium
     - One reset synchronizer at the corner cannot release flops 800 um away in
       one cycle.
     - Raw ``rst_n`` distributed; a ``reset_sync`` in each partition and each top
       region; every ready and valid resets low.
     - Crossings check (reset scheme) and timing of each synchronizer's fanout.
   * - DR-7
     - medium
     - A coefficient bus per partition brings about 540 wires to the band's east
       end against about 517 tracks.
     - One shared 40-bit write bus with a valid per partition, about 320 wires; a
       band of about 25 um.
     - Global route of the top: overflow and congestion of the band.
   * - DR-8
     - medium
     - A 1% and 2% IR split with point bumps lets the top alone exceed 3%.
     - Split of 0.75% in the partition and 2.25% in the top; bumps as pad
       footprints at a 50 um pitch; M8 and M9 sized from the power figure.
     - IR drop analysis at both levels.
   * - DR-9
     - medium
     - The outline example did not add up, and 62% of the synthesized area
       becomes 67 to 72% after scan, tree and repair.
     - 62% applies to the final partition; first outline from 1.3 times the
       synthesized area; fixed at RTL freeze from the routed partition.
     - Utilization check on the routed partition.
   * - DR-10
     - medium
     - A stock partition tree with the top trunk gives 715 ps of insertion.
     - Partition tree at most 300 ps, top at most 350 ps; trunk on M6 and M7 with
       a double-width rule and the layer's RC given to the tree builder.
     - Insertion and skew script across both levels.
   * - DR-11
     - medium
     - A ``clk`` register bank at the hub's north end is 805 um from the clock
       root.
     - Only the ``hclk`` slave at the north end; all ``clk`` hub logic in the south
       half; the handshake's held data gets a maximum delay.
     - Insertion script; crossings and maximum-delay check.
   * - DR-12
     - medium
     - Three 64x256 macros do not fit in one column of a 135 um partition.
     - History macros on the east edge; coefficient macro at the east end of the
       north edge facing west, with one more register stage; symbol buffers on
       the west and north-west.
     - Partition placement: macro orientation check and placed timing of the
       coefficient and history reads.
   * - DR-13
     - medium
     - With RVT tree buffers the farthest partition pin is about 660 ps from the
       clock port with derate.
     - LVT tree and trunk buffers of the BUFx12f class on M6 and M7.
     - Insertion script across both levels.
   * - R2-1
     - high
     - Aligning the first output of a symbol ignores the FIR's group delay, which
       depends on length, so subbands can be 57 us apart.
     - Every filter is centred at a fixed history age, a group delay of 512.5
       input samples for every length; the alignment rule places each symbol's
       first prefix sample after that delay.
     - Model tests of the group delay for several lengths; bench runs ``align``
       and ``workload`` by bit-exact comparison.
   * - R2-2
     - medium
     - Nothing aligns symbol timing or NCO phase between the chip's eight
       instances.
     - ``sym_sync`` input starts and restarts the timing; the NCO phase is the
       frequency times the sample count from the subframe mark, on the 15 kHz
       raster.
     - Model test of phase continuity; bench run ``align`` with a second
       ``sym_sync`` one half subframe after the first.
   * - R2-3
     - medium
     - A late symbol shifts a subband by a slot for good.
     - Slot number and half-subframe parity in the first two words' tags; a
       symbol plays only in its slot, a late one is discarded and flagged; the
       ``TIME`` register shows the current position.
     - Bench run ``align``: late symbols discarded and flagged, the next ones
       played in their slots.
   * - R2-4
     - medium
     - A second filter update before the pending swap writes the bank that is
       about to become active.
     - The synthesizer withdraws a pending swap and waits before writing; the
       partition drops coefficient writes while a swap is pending; a partition
       with no symbol playing swaps at the next sample; the length switches with
       the bank.
     - Bench run ``align`` (second update while a swap is pending); FIR unit
       test of withdrawn swaps and dropped writes.
   * - R2-5
     - medium
     - A change of FIR length leaves history samples in the wrong macro.
     - The split between the macros is fixed at age 512 and every filter is
       centred on it.
     - FIR unit test with length changes; model tests.
   * - CR-1
     - high
     - The top's worst static drop (3.6%) lies at the middle of each partition,
       half its width from either edge, at the partition's own supply pin
       offset, so the current runs along the partition's M6 pins rather than
       up through the M7 joins.
     - The joins were all in the layout (442 to 468 a rail a partition). The
       drop analysis of the top feeds a hardened block's current in at the
       middle of each supply pin shape of its abstract, so the abstract now
       gives each M6 supply pin in pieces of one join pitch (10.8 um).
     - Join count per partition in the top's final layout and the sign-off's
       drop of the top before and after, in :doc:`../runs/txdfe-06-clock-power`.
   * - CR-2
     - medium
     - With only a common feed, the west end's port registers and the
       reference register still part at the distribution point, so about 365 ps
       of each clock path is derated in full.
     - The top's registers get a stem of their own from the distribution point,
       split into mirrored west and east arms; the stem's length is set by the
       balance.
     - Common clock path between the west end's port registers and the
       reference register, and setup and hold of the symbol inputs, before and
       after; the sign-off's slack and clocks of the top.
   * - CR-3
     - low
     - The trunk's 0.16 um wire is mispriced by the default layer RC, by about
       14 ps per 100 um.
     - The routed stages extract with the sign-off's extractor, which prices
       the wide wire; the taps are balanced again on those wires and the final
       SPEF comes from it.
     - Insertion and skew across both levels from extracted wires
       (``make check-clock``); the sign-off's clocks at every corner.
   * - CR-4
     - low
     - A goal on die area alone accepts a square top or a turned partition.
     - Die width and height of both levels stand in the limits, and the
       floorplan check holds each level's width and height.
     - The sign-off's goals of both levels; ``make check-floorplan-<level>``,
       seen to fail on a turned outline in :doc:`../runs/checks-02-outline`.
   * - EC-1
     - high
     - The top's placement regions exist only from the placement stage on, and
       legalization pushes a cell that is not a region's own out of it. A new
       compare cell placed near (620, 10) in ``hub_south`` would be moved 20 to
       40 um west into the band, and a start cell resized by repair would move
       too, which breaks the frozen placement.
     - The ECO places each new cell and tap buffer itself, in free sites of
       ``hub_south`` near the pins that it connects, joins every new cell to
       the region and locks all start cells before the legalization, and fails
       if a new cell lies outside the region. Repair only swaps the threshold
       flavour of new cells, which keeps their footprint, so no start cell is
       resized.
     - The sign-off's frozen placement (cells moved 0); ``make eco1-check`` at 85b2acd,
       and its damaged copy with a new cell 40 um west, caught by
       ``make eco1-check-negative``.
   * - EC-2
     - medium
     - Both new flops on one chain give chains of 1,129, 1,129 and 1,131, and
       the floorplan check fails when the shared chains differ by more than
       one.
     - The two flops go into two different ``clk`` chains of the top, each
       beside its nearest flop on that chain (its clock neighbour), for 1,130,
       1,130 and 1,129.
     - ``make check-floorplan-eco1`` and the scan shift simulation of the ECO
       layout (``make check-project-eco1``), at 85b2acd.
   * - EC-3
     - medium
     - A third of the hub's registers sit behind the coefficient synthesizer's
       clock gate. A clipped-sum register on such a leaf is never clocked while
       the synthesizer is idle, so a clip never sets ``ERROR[19]``, and scan
       shift still passes.
     - ``sum_clipped`` takes the leaf net of ``u_sum6``'s ``smp_valid``
       register and ``error_q[19]`` that of ``error_q[18]``. Each new clock pin
       is traced back to the ``clk`` port, and a clock gate on the way fails
       the ECO.
     - The equivalence check against the patched RTL; the bench's clip run
       with the synthesizer idle; the clock trace in ``make eco1-check`` at
       85b2acd, seen to fail on a copy clocked behind the gate.
   * - EC-4
     - low
     - A detailed route on the routed database also moves neighbouring nets
       and the clock trunk, whatever their wire type, and the ECO neither
       balances nor repairs them again, so a shifted clock arrival would go
       unchecked.
     - The touched nets are routed in a scratch session from the DEF in which
       every other net is special wiring, and the result is spliced into the
       edited DEF. Every clock net's wiring is compared with the release's,
       and the taps and the port registers' offsets are reported again.
     - ``make eco1-check`` at 85b2acd (clock nets unchanged but the two leaf
       nets that gained a register, seen to fail on a moved trunk wire); the
       final stage's tap report and the sign-off's clocks of the ECO layout.
   * - CG-1
     - high
     - The partition's sign-off run measures one named instance and the top
       counts every copy at that figure, so a partial load with three
       partitions disabled would be judged on six copies of partition 0.
     - The partial-load figure is the sum of six partition runs, one for each
       instance, and the top's own cells, added by ``scripts/power_sum``, for
       1.1 and 2.0 alike.
     - ``make power-1.1`` and ``make power``: :doc:`../runs/power-01-baseline`
       and :doc:`../runs/release-2.0`.
   * - CG-2
     - medium
     - Power averaged over the whole workload run (samples only in its last
       9,003 of 151,976 cycles) would credit gating of the idle 78% and hide a
       rise in the busy part.
     - Power over the span of each case's checked samples (``[power] from_ns``
       and ``to_ns`` from ``scripts/power_window``), the same windows for both
       releases; targets on everything but the SRAM macros, whose views charge
       every clock edge; full load may not rise, partial load falls by at
       least 40%.
     - The power runs of both releases on both cases, with their windows.
   * - CG-3
     - medium
     - With the FIR's operand registers gated and its accumulators free, a held
       last product is added again in every cycle until the capture. A short
       filter shows it at once, the full workload never.
     - The operands are gated as one chain from the history and coefficient
       reads through the operand, pre-add, slice, column, step and accumulator
       registers, each stage enabled by the tap-cycle flag delayed to it; the
       specification's clock gate table names the accumulator banks.
     - Bench runs ``clip`` (3 tap cycles) and ``align`` on the RTL and the
       netlists; the FIR unit bench (``make check-fir``), which gives 10,227
       errors with the accumulator's gate held open.
   * - CG-4
     - medium
     - A disabled partition must keep clocking the NCO's phase and step and the
       FIR history clear; gated with the subband, the clear never ends and a
       partition enabled again waits on ``sym_free`` or resumes out of phase.
     - The NCO's phase and step, the sine and cosine stages behind them, and the
       history clear stay clocked in a disabled partition; the clock gate table
       and the specification say so.
     - Bench run ``align`` (partition 4 stopped after sample 85,000 and enabled
       after 87,000) on the RTL and the netlists.
   * - MO-1
     - medium
     - Bounding the sum at six times 32,767 misses that a partition's output is
       17 bits: the NCO's rotation of a full-scale sample reaches about 46,341,
       six parts reach 278,040, and that clips even at a shift of 3. A
       full-scale case would fail the generator's own check or the bench.
     - The reason for the reset value 3 is that the sum clips only above about
       262,140, against 65,535 at 1, so six parts of up to 43,689 pass.
       ``ERROR[19]`` can still be set at the reset value. The new case
       ``reset_shift`` states its largest part (43,689) and largest shifted sum
       (32,766) from the model.
     - Release 2.2's bench run ``reset_shift`` on the patched RTL and the ECO
       netlist (the sign-off of ``txdfe_eco2``); the specification's
       ``SUM_SHIFT`` paragraph in the patch; the case fails on the unpatched
       RTL (:doc:`../runs/txdfe_eco2-01-bench`).
   * - MO-2
     - medium
     - A register's synthesized name carries a suffix that encodes its reset
       value, so ``sum_shift[1]`` is renamed by the patched synthesis. Pairing
       by exact name would see one register added and one removed and hang the
       bit on a spare flip-flop with a tied clock and no chain.
     - Registers are paired by their RTL names without the suffix. The changed
       register keeps its instance, clock and chain, and only its D cone is
       patched. The ECO's cones stage fails on a register added or removed.
     - ``make eco2-check-negative`` (the cones stage on a renamed and on an
       unnamed changed register); the ``[frozen]`` check of ``txdfe_eco2``
       with cells added, removed, moved and resized 0; equivalence of the ECO
       netlist with the patched RTL; scan shift on the ECO'd top.
   * - MO-3
     - medium
     - The flow takes every flip-flop, clock gate and tie as live. The gate
       reports call on a spare gate's output net, which has none; the scan
       stitch chains every scan flip-flop present, and the floorplan check fails
       an unchained one; the leaf search beside the SRAMs takes a spare's tie
       cell for a leaf buffer.
     - Spares carry the prefix ``spare_`` and are inserted after the scan
       stitch. Every script and check that walks flip-flops, gates or ties
       skips the prefix and counts spares apart; a spare in use stops the flow
       and fails the checks. At the top every group joins a placement region,
       since the tree builder otherwise put the hub's gated trees outside the
       hub.
     - The final stage and project checks of both 2.1 levels; ``make
       check-spares-negative`` (a spare driving a load and a spare flip-flop on
       the clock must fail the floorplan, chain and gating checks);
       :doc:`../runs/spares-01-grid`.
   * - MO-4
     - low
     - The placement stage's tie repair deletes each tie cell that drives a
       net and places a new one beside its load, skipping only dont_touch
       cells. A revision bit's connected tie would move to the read logic
       while its partner stays, so the one-via change becomes a long route.
       The four-state run has a model only for the clock gate.
     - The wrapper's cells and nets are dont_touch from synthesis on; each pair
       is placed abutting by the top's placement stage and checked on the
       routed top; the four-state run has models of both tie cells.
     - The floorplan check of the routed top (8 abutting pairs, seen to fail on
       a copy with two bits swapped); ``make check-xprop``;
       :doc:`../runs/txdfe-08-revision-ties`; the 2.2 ECO's rerouted revision
       nets.
   * - MO-5
     - low
     - Release 1.1's ECO copies only the RTL, bench and model, and its design
       file reads cases from the tree, so a case made by the patched model has
       no home. The bench, already over its 40 s, gains a run.
     - The patch extends the case generator, make writes the case into the
       patched copy (``make eco2-src``), and the ECO's design file reads its
       cases there. The record gives the bench's time against 40 s.
     - ``make bench-test-eco2`` and the sign-off of ``txdfe_eco2``;
       :doc:`../runs/txdfe_eco2-01-bench` (seven runs, 73.4 s).
   * - AL-1
     - high
     - Clearing ``CTRL.run`` stops the reference count, while each partition's
       own count, marks and first samples run on. Six subbands started at
       cycle 0 and ``CTRL`` cleared at cycle 1,000,000 (count frozen at
       262,720): partition 0 at 60 kHz brings ``smp_first`` to the hub at
       1,021,486, where the frozen reference has no slot start, so every
       enabled partition's bit would be set.
     - Every check is disarmed while the timing is stopped, and armed again
       at the first reference mark after the next start.
     - Bench run ``clip``, which clears ``CTRL.run`` in traffic with every
       check armed, lets the first samples of slot 1 of all six partitions
       reach the hub while the reference stands, then sets ``CTRL.run``
       again, pulses ``sym_sync`` and reads ``ERROR[25:20]`` as 0 with the
       checks armed again; the model's self-test of the same case.
   * - AL-2
     - high
     - Arming each check at the second reference mark after a start, restart
       or ``MODE`` write (for the 99,300-cycle lag of the samples) leaves the
       first symbols after every start unchecked. Armed at S + 836,590, no
       bench run would ever arm (``workload`` ends at 151,976 cycles), and a
       forced run would need about 1.62 million cycles.
     - Armed at the first reference mark after the event, and after a
       ``MODE`` write at the first mark that the forwarded write has
       certainly reached (the forward has left the register bank plus 15
       settling cycles). The arming mark is itself checked.
     - Every traffic run of the bench reads ``ERROR[25:20]`` as 0 at its end
       with the check armed from S + 99,310, the arming edge of each run given
       in :doc:`verification`; the forced runs on the RTL and on the routed
       top (``make check-align-forced`` and ``check-align-netlist``), each of
       about 889,000 cycles. From release 3.0.1 the specification bounds the
       arming after a ``MODE`` write (cycles 20 and 28 after the slave's
       request), and four ``MODE`` write runs put the first reference mark at
       cycle 29, 19 and 4 of an enabling write and in the cycle of a
       disabling write, unforced (``check-align-mode``) and with a late mark
       forced on the RTL and the routed top; the ``align_check`` mutants of
       the settling count and of the waiting forward are caught
       (``check-align-mode-mutants``).
   * - AL-3
     - low
     - The block's ``smp_mark`` is the OR of the six partitions' marks, so a
       mark forced one output sample late on one partition puts an extra
       output mark on sample 1 of that half subframe, and the bench's check
       of the marks against the case fails there.
     - The forced-mark run expects that extra output mark and keeps every
       other check of the marks.
     - The run ``force_mark`` of ``make check-align-forced`` (only the forced
       partition's bit set, cleared by a write of 1, not set again in the
       next half subframe, output marks at samples 0 and 1);
       ``check-align-forced-negative``, in which the unforced runs and a fault
       on another partition fail.
   * - AL-4
     - low
     - The specification defined the revision as 0x01 on release 2.1's base,
       stepped for each metal-only change of that base. A new base with a new
       function reading 0x03 would read as 2.1 with two metal fixes.
     - The revision numbers every release of the top, base layout or metal
       change, and the specification's rule is restated; 3.0 reads
       0x7D5E0603, set at synthesis.
     - Every read of ``ID`` in the bench (``regs`` and each reset of
       ``align``) and in the four-state reset run; the specification's
       Identification section.
   * - XT-1
     - high
     - The timer's coupling factor applies to a whole SPEF, and each level's
       final SPEF holds its clock tree. The timing strobe from the hub to
       partitions 2 and 5 has 37.9 ps of flat setup slack, and its launch and
       capture clock paths share only the feed, about 300 ps on each side. A
       minimum-spaced M4 wire has 9.29e-5 of coupling per side against 3.84e-5
       to ground, so factors of 2 and 0 put 1.7 and 0.3 times its capacitance
       on the clock leaves, and a 5% shift each way takes about 30 ps before any
       data wire counts.
     - The check writes a late and an early copy of each level's SPEF in which
       every coupling becomes grounded capacitance on both of its nets, by each
       net's factor: 2 and 0 for signal nets, 1 for clock nets. Insertion and
       skew come from the unscaled files.
     - ``make check-coupling`` on release 3.0's layouts (the failing input) and
       on release 3.1's, and ``make check-coupling-negative``.
   * - XT-2
     - medium
     - The 14 ps between the routed repair's timing and the final stage's on the
       symbol bus lies between the router's own extractor and OpenROAD's, not in
       the selection of nets that are priced: both use the same rules file.
       Exact pricing would leave the gap and the 25 ps margin, and a change to
       the shared repair script would move the partition's layout.
     - The gap is traced per net on the 100 worst paths; a top-only pass after
       the routed repair times on OpenROAD's extraction and resizes; the
       partition's commands run unchanged and its DEF's sha256 is recorded.
     - The correlation table before and after in :doc:`../runs/txdfe-11-extraction`;
       the partition's final DEF in the release record.
   * - XT-3
     - medium
     - The forward's cycle F is probed only on the RTL. On the routed top a mark
       in cycles 20 to 27 is judged by the bounds' free window, and a forward
       held behind synthesizer writes puts the F + 15 mark in that window, so
       the netlist run cannot fail.
     - On the routed top F is taken from the partition's ``cw_valid`` and
       ``cw_addr`` pins less the write bus's fixed stages, and the run is judged
       by the exact F.
     - ``enable_wait_checked`` and ``enable_wait_unchecked`` in
       ``make check-align-mode``, ``check-align-forced`` and
       ``check-align-netlist``; a copy of the bench with one stage too few
       fails.
   * - XT-4
     - medium
     - Neighbouring bits' repeaters stand at different places, so a fresh edge
       can run beside the slow end of a neighbour's stage. With unequal
       transitions the switch factor ranges beyond 0 to 2, so factors of 2 and 0
       are no bound, and notes that called them one would mislead the chip
       team.
     - The check is called an estimate for equal transitions throughout, and
       unequal transitions are listed among what it leaves out.
     - :doc:`integration`, section on the coupling estimate, and the check's
       own description in ``flow/common/coupling.mk``.
   * - XT-5
     - low
     - The four-state reset run's bench expects ``ID`` 0x7D5E0603 and failed
       this way at release 2.2; the interface's ``ID`` row and the model's
       document also state it.
     - The revision change names every place that states ``ID``: the RTL's
       value, the top's bench, the four-state bench, the model, the
       specification, the interface and the model's document.
     - The four-state reset run and the ``regs`` run, which read 0x7D5E0604.
   * - PF-1
     - high
     - ``hresetn`` low for 8 ``hclk`` cycles, then a NONSEQ write of ``FILTER0``
       driven in the first cycle after the release. The slave samples it on
       the edge at which its own reset ends, drops it and answers OKAY, so the
       write is lost; a read in that place ends OKAY with the data of the last
       read before the reset.
     - An address phase that the slave samples in its own reset gets ERROR and
       has no effect. On the edge that ends the reset, the only one that an
       AHB-Lite master can reach, the response has both its cycles. Every later
       address phase is served.
     - Bench run ``regs`` (the write, a read, both resets released together,
       and the write one cycle later, which must land); ``align``, whose first
       access after ``hresetn`` must get ERROR in every step; the four-state
       reset run, whose read in the first cycle after ``hresetn`` must get ERROR
       with no unknown value. All fail on release 3.1's RTL.
   * - PF-2
     - medium
     - ``ahb_hreadyout`` is low from the first ``hclk`` edge of ``hresetn`` until
       the second edge after its release, where the AMBA AHB protocol
       specification (section Reset) asks every slave to hold HREADYOUT high.
       A bench that ties ``ahb_hready`` to ``ahb_hreadyout`` then stretches the
       first address phase past the slave's reset and cannot show PF-1.
     - ``ahb_hreadyout`` is high from the assertion of ``hresetn``. Both benches
       drive ``ahb_hready`` from a bus model, as an interconnect does.
     - The bus model's checks in every bench run, among them ``hresetn`` in a
       write's wait states in ``regs`` and swept over a write in ``align``; the
       four-state reset run at every falling ``hclk`` edge of ``hresetn``. All
       fail on release 3.1's RTL.
   * - PF-3
     - high
     - Subbands 0 and 1 at 60 kHz with 256 points, both buffers of subband 0
       holding symbols for slots 3 and 4, then a word of subband 0 with its start
       bit clear. The partition's ready waits for an EMPTY buffer whatever the
       word, so the word stays in the top's stations and holds the whole symbol
       input until one of those buffers has played, which can take most of a
       half subframe (155,000 cycles in the ``regs`` case). Subband 1's symbol
       waits and is late, and ``ERROR[6]`` is set only when the hold ends.
     - A word that is not a start word needs no buffer and is taken at once: a
       body word of the open symbol, or a stray word, which is dropped with
       the protocol error flagged. Only a start word waits for a buffer.
     - Bench run ``regs``: the stray word taken within 16 cycles, ``ERROR[6]``
       within 64 and subband 1's 256 words within 600; fails on release 3.1's
       RTL.
