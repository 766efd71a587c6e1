# txdfe

txdfe is the f-OFDM transmit synthesizer of one antenna path of a 5G radio unit,
in ASAP7 at 1,474.56 MHz. Frequency-domain subcarriers for six subbands enter at
the west edge and are steered to six hardened `subband` partitions. Each
partition runs a memory-based inverse FFT with cyclic prefix, a symmetric
windowed-sinc FIR with 14 multipliers, a polyphase interpolator to 491.52 Msps
and an NCO. The top sums the six streams, aligned to a common symbol timing, and
sends one 16-bit I/Q sample every third cycle out of the east edge. The top also
computes the filter coefficients and twiddles and holds the AHB-Lite register
file. Each partition holds eight SRAM macros, 48 in the block. Nearly every
register bank sits behind a clock gate that opens only when the bank loads:
9,156 of a partition's 9,618 registers and 3,137 of the top's 3,565. Both levels
carry spare cell groups (35 in a partition, 15 at the top, and 20 groups of
spare repeaters along the top's buses), and the revision field of `ID` is set by
one via a bit, so that a fix after the base masks needs metal masks only. The
hub checks every partition's marks and first samples against the top's own
timing and flags a partition that slips in `ERROR[25:20]`.

![routed top level of release 3.1: six partitions in two rows, the band along the south edge and the hub at the east end](doc/txdfe.png)

The specification, with its clock gate table, is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the floorplan and clock and power plans
in [doc/floorplan.rst](doc/floorplan.rst), the bus plan and port budgets in
[doc/busplan.rst](doc/busplan.rst), the integration notes for the chip in
[doc/integration.rst](doc/integration.rst), the verification plan in
[doc/verification.rst](doc/verification.rst), the project's own checks and the
power method in [doc/checks.rst](doc/checks.rst) and the release notes in
[doc/release_notes.rst](doc/release_notes.rst).

## Status

The current release is **3.1**, a new base layout of the top around release
2.1's partition. It measures crosstalk on every partition-to-top bus with a
coupling estimate (`make check-coupling`: every signal net's coupling counted
twice at setup and not at all at hold, the clock nets' once), and closes all but
one bus segment under it in the top's routing: station b's symbol word leaves
through one inverter for each of partitions 2 and 5 placed at the station, the
long runs of 13 segments take a spacing rule of one free track on M4 to M7, and
a pass after the routed repair times the design on the sign-off's extraction
with the estimate on the bus nets and sizes and buffers. The router's own
commands stand in [tools/layout_steps.tcl](tools/layout_steps.tcl), `ID` reads
0x7D5E0604, and two new `MODE` write runs hold the forward behind a synthesizer
write and are judged by its exact cycle on the routed top as well. The RTL
changes only in the revision; the constraints and the partition are unchanged.

Both levels **pass the sign-off command**, but the release is **not signed
off**: one project check stays open. From a clean clone of `d5e30bf`, with the
locked limits beside it (lock compared) and an empty `HOME`, `make signoff
SIGNOFF_RECORD=1` gave `SIGNOFF PASS subband` (28 passed) and `SIGNOFF PASS
txdfe` (29 passed), and every project check passed except `signoff-pending`,
which fails because [signoff/pending](signoff/pending) lists `txdfe.coupling`.
The partition's final DEF is 2.1's byte for byte (sha256 `a0e06674…`); the
top's is `71b0db53…`. The run record is
[runs/release-3.1.rst](runs/release-3.1.rst). `make handoff` and `make
check-handoff-negative` then passed in the same clone (top from its views: setup
+7.3 ps, hold +8.8 ps; 5 of 5 and 7 of 7 damaged views caught). The figures below
are from that run unless another run is named; the commits after `d5e30bf` change records,
documents and the README.

Open against a target:

- The coupling check: the write bus from the hub to partitions 2 and 5 misses
  setup by 22.7 ps under the estimate (slack -22.7 ps); every other segment meets setup and
  hold under it. Three attempts moved it (the spacing rule, sizing and then
  buffering on the estimate, the upper layers only) and what remains lies in
  the partition's own input path, two hold buffers and a small input buffer
  into 21 fF of its wire, which the reused partition keeps
  ([runs/txdfe-12-coupling.rst](runs/txdfe-12-coupling.rst)). The estimate is
  one for equal transitions, not a bound ([doc/integration.rst](doc/integration.rst)).

Listed, not closed:

- The global route of the top ends with no overflow over the router's adjusted
  capacity at its first route and after its repair (release 3.0: 5 and 3
  tracks). The spacing rule's route before detailed routing leaves 1 track over
  on 1 edge and the pass's reroutes up to 3 edges, each with free tracks; the
  detailed router ends with 0 violations.
- The router's repair margin of the top is 15 ps (3.0: 25 ps), not the
  partition's 5 ps: the router's extraction still reads the reset's paths into
  the hub's clock gates up to 22 ps faster than the sign-off's, and resizing
  recovers about 10 ps of it ([runs/txdfe-11-extraction.rst](runs/txdfe-11-extraction.rst)).
- Flat hold at FF is +2.2 ps on the symbol input `sym_tag[1]` into `u_steer`;
  `make flat-timing` times both corners in one session, and a session of the
  fast corner alone reads 6.1 ps there. The top's SLVT share rose to 22.5% with
  the pass's repairs.
- The bench's seven runs take about 90 s against the command's goal of 40 s;
  the routed top judges `disable_taken` by the bounds; the partition's
  `smp_first` mutant is caught by `clip` alone; the cell model check applies 0
  and 1 only ([doc/verification.rst](doc/verification.rst)).
- `.ci/run` took 47 minutes, over the 45 asked, and runs the test command
  without the coupling check, which takes about 12.5 minutes more; `make
  signoff` runs it.

| target | limit | measured | run |
|---|---|---|---|
| main clock setup, SS with 5% OCV, partition | 678 ps | +6.5 ps (TT +63.3, FF +91.5), a symbol input; 2.1's layout | release-3.1, sign-off of subband |
| main clock setup, SS with 5% OCV, top | 678 ps | +7.3 ps (TT +133.2, FF +188.1), the reset's release into a hub clock gate's enable | release-3.1, sign-off of txdfe |
| hold, partition and top | 8 ps uncertainty | partition +24.2 / +16.1 / +9.8 ps, top +32.9 / +18.6 / +10.2 ps (SS / TT / FF) | release-3.1 |
| setup and hold, both levels flat with parasitics, every mode | 678 ps and 5 ns | functional: setup +7.3 ps (SS), +200.2 ps (FF); hold +24.1 ps (SS), +2.2 ps (FF). Scan shift: setup +2,614.7 ps, hold +6.8 ps (FF) | release-3.1, `make flat-timing` |
| clock insertion across both levels | 650 ps | 548.0 ps (SS), 340.2 ps (FF) | release-3.1, `make check-clock` |
| clock skew across both levels | 120 ps | 56.8 ps (SS), 38.7 ps (FF) | release-3.1, `make check-clock` |
| port registers from the mean clock arrival | 33.9 ps | partition 17.9 ps, top 12.5 ps, worst over SS, TT and FF | release-3.1, sign-off clocks |
| partition-to-output latency | at most 8 cycles, equal | 6 cycles for all six; `smp_first` reaches the hub input register in 3, with its sample | release-3.1, `check-stages` |
| first symbols of mixed spacings at the sum | same cycle | bit-exact at samples 0, 35,328 and 245,760, also on both netlists (gate simulation); alignment flags 0 with the check armed in every traffic run | release-3.1, bench run `align` |
| alignment check | a partition off the top's timing is flagged, and only that one | `smp_first` forced off the slot grid and `smp_mark` forced one sample late on partition 2, on the RTL and on the routed top: only `ERROR[22]` set, cleared by a write of 1, not set again in the next half subframe; the unforced runs fail | release-3.1, `check-align-forced`, `check-align-netlist` |
| alignment check after a `MODE` write | a mark from cycle 28 of the write always checked, one in cycles 4 to 19 never | late mark forced at cycle 29 of an enabling write: `ERROR[23]` alone; at cycles 19 and 4, and in the cycle a disabling write is taken: `ERROR` 0; with the forward held behind a synthesizer write to cycle F = 8, a mark at F + 16 checked (`ERROR[23]` alone) and one at F + 15 not, F taken on the routed top from the partition's `cw_` pins; unforced all 0; on the RTL and the routed top; mutants of the settling count and of the waiting forward caught | release-3.1, `check-align-forced`, `check-align-mode`, `check-align-mode-mutants`, `check-align-netlist` |
| `TIME[21]` | read through both changes | read at 0, 1 and 0 over 2,993,408 cycles; its `timing_gen` mutant fails on the read after the second boundary | release-3.1, `check-time-long`, `check-time-mutant` |
| cell models of the netlist runs | equal to the kit's cells | 259 kinds of both routed netlists, 1,155,001 vectors at SS, TT and FF: all model sets equal; 8 damaged copies fail | release-3.1, `check-cell-models` |
| bus segments under the coupling estimate | setup and hold at least 0 on every segment | 42 of 43 meet; cw hub to p2 p5 setup -22.7 ps (open); worst hold under the estimate +30.0 ps | release-3.1, `check-coupling` |
| clock gating throughout | no unlisted bank of 8 or more flops holding through a multiplexer | none at either level; 9,156 of 9,618 partition registers and 3,137 of 3,565 top registers behind gates | release-3.1, `make check-gating-subband`, `check-gating-txdfe` |
| spare cells | about 1% of cells; every unit within 40 um of a group in a partition, 60 um at the top | 490 in 35 groups (0.90%), farthest unit cell 36.0 um; 210 in 15 groups at the top (0.90%), 51.9 um | release-3.1, `check-floorplan` |
| spare bus repeaters | every repeater and station of a bus within 60 um (x plus y) of a spare buffer | 160 cells in 20 groups (0.69% of the top's cells), 6,232 repeaters and station cells, farthest 53.4 um | release-3.1, `check-floorplan-txdfe` |
| logic power at TT, full workload | not above 1.1's 244.65 mW | 203.63 mW (3.0: 203.59), of it the top's own cells 6.53 mW; with SRAM 403.66 mW | `make power` on 3.1's layouts |
| logic power at TT, partial load | at least 40% below 1.1's 163.54 mW | 66.32 mW (-59.4%; 3.0: 66.31); with SRAM 263.69 mW | `make power` on 3.1's layouts |
| static IR drop | 0.75% partition, 2.25% top | 0.37% partition, 0.92% top | release-3.1 |
| outline | 192.78 x 141.48 um, 637.416 x 318.6 um | as drawn, 203,080.7 um2 die, 2.0:1 | release-3.1, sign-off goals and `check-floorplan` |
| partition utilization | 62% routed | 60.6% | release-3.1 |
| channels between partitions | 10 um | 9.828 and 9.72 um | release-3.1, `check-channels` |
| routing layers | M1 to M6 partition, M7 top | as set; 0 router violations | release-3.1 |
| SLVT share | 25% of cells | 13.3% partition, 22.5% top | release-3.1, `check-slvt` |
| scan shift at 200 MHz | every chain | 28 chains: 2,404 in a partition's four; 1,159, 1,160, 1,160 and 74 at the top | release-3.1, `check-scan` |
| output rate (`bench_output_msps`) | at least 491.52 | 491.52 | release-3.1, bench run `workload` |
| coverage | 90% lines and branches | top 99.7% lines, 99.1% branches; partition 99.8% and 99.8% | release-3.1 |
| mutants | 85% of 30, 70% of 20 | top 96.7% and 100%; partition 93.3% and 95% (28 of 30, every survivor equivalent or gating-only) | release-3.1 |
| DRC and LVS | clean | 0 violations, LVS clean, both levels | release-3.1 |
| cells | 144,000 partition, 96,000 top after synthesis | 45,604 and 15,193 after synthesis; 54,148 in a partition's final layout and 23,212 at the top, spares included | release-3.1 |

The outline is the one fixed at RTL freeze: a partition of 192.78 um by
141.48 um and a die of 637.416 um by 318.6 um (203,080.7 um2, 2.0:1).

## Releases

| release | commit | content | how to build |
|---|---|---|---|
| 3.1 | `d5e30bf` | the coupling check on every bus, station b's drivers at the station, a spacing rule on the buses' long runs and a repair pass on the sign-off's extraction with the estimate, the router's own commands in tools/, `ID` 0x7D5E0604; new base layout of the top, 2.1's partition; not signed off (one bus segment open under the estimate) | `make signoff` in this tree |
| 3.0.1 | `3ae7464` | verification update of 3.0: arming bounds after a `MODE` write and their runs, the long `TIME` run, the cell model check, the run table's overflow; 3.0's layouts | `git checkout 1e0ca5d && make signoff` (rebuilds 3.0's layouts) |
| 3.0 | `8343cf6` | the alignment check at the hub (`ERROR[25:20]`), `smp_first` carried to it, spare repeaters along the buses, 2.2 folded in; new base layout of the top, 2.1's partition | `git checkout 8343cf6 && make signoff`, or 3.0.1's commit (the same layouts) |
| 2.2 | `df082da` | `SUM_SHIFT` resets to 3 and `ID` reads 0x7D5E0602, a metal-only ECO on 2.1's routed top | `git checkout 1d119e2 && make signoff` (builds 2.1, then the ECO) |
| 2.1 | `df082da` | spare cell groups in both levels and the revision field's tie pairs, new base layout of both levels | `git checkout 1d119e2 && make signoff-build` |
| 2.0 | `ca56f5b` | clock gating throughout, new base layout of both levels, the clipped-sum flag in the RTL | `git checkout ca56f5b && make signoff` |
| 1.1 | `85b2acd` | `ERROR[19]` (clipped sum) as an ECO on 1.0's routed top | `git checkout 85b2acd && make signoff` (rebuilds 1.0, then the ECO); `make release-1.1-build` does it in `build/r11` for `make power-1.1` |
| 1.0 | `02242af` | first signed-off release | `git checkout 02242af && make signoff` |

## Use

The test command, which CI runs, is

    make test

It runs the reference model's self-tests, the FIR's unit bench, the clock gate
model against the cell, the sign-off command's lock, design, bench, coverage and
mutant checks, the gating check's negative test, both levels at full size from
synthesis through detailed routing with the floorplan, SLVT and early sign-off
checks and the flow gate, the gating coverage of both synthesized netlists
against the specification's clock gate table, the spare and chain checks on
damaged copies, the equivalence proofs of both routed netlists, flat timing and
the clock across both levels, the project's own checks (four-state reset run,
scan shift through every chain, stage count, channels), every cell model of the
netlist runs against the kit's Liberty, and the alignment check's forced faults
and `MODE` write runs on the RTL, the same runs unforced (the forced
expectations must then fail) and the partition's `smp_first` mutant caught by
the bench. `make help` lists the
stage targets of each level (`synth` to `final`, `gds`, `views`). From a clean
clone of commit `8bbab2c` (flow and RTL as at `d5e30bf`), with an empty `HOME`
and the machine to itself, `.ci/run` took 47
minutes and ended `19 passed, 0 failed`; that is over the 45 minutes asked and
stays listed (3.0.1: 40 minutes). The flow's new routing rule and repair pass
and the two new `MODE` cases add to it; a run beside the release run took 52
minutes.
Release 2.2's ECO steps left the test command with the ECO.

    make signoff

builds both levels to GDS with the partition's views, runs the sign-off command
on the partition and then on the top, and then the project's own checks on the
routed layouts (flat timing and the clock across both levels, scan shift through
every chain, four-state reset run, stage count, channels, SLVT share, floorplan
and outline with the spare groups, bus spares and revision pairs, gating
coverage, the cell models, the alignment check's forced faults and `MODE`
write runs on the RTL and the routed top with the check's two arming mutants,
the long `TIME` run with its mutant, and the coupling check on every bus
segment with its negative test). It fails if
any step fails or cannot run, or if [signoff/pending](signoff/pending) lists an
open item. `SIGNOFF_RECORD=1` writes the runs' figures to
[runs/signoff.csv](runs/signoff.csv), against which a later run is compared.

    make power

measures both cases of the power targets on the built layouts: six partition
runs, one for each instance, and one top run for each case, over the case's
checked samples ([doc/checks.rst](doc/checks.rst)); `make power-1.1` measures
release 1.1's layouts the same way.

    make handoff

then builds the views of the partition and the top for chip integration under
`build/handoff/` (GDS, LEF, Liberty at three corners, netlist, SPEF and an SDC
for each mode) and checks each view as the receiving team would; `make
check-handoff-negative` shows each check failing on a damaged copy.

The project needs the installed sign-off command `signoff` (only its
`SIGNOFF PASS` is a sign-off), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD and OpenSTA, KLayout, Verilator, ImageMagick, Z3, Python 3
with NumPy, and the synthesis, layout, simulation and equivalence tools listed
with their versions and steps in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `txdfe_pkg.sv` holds `FIR_MULTS` |
| sim/ | simulation models of the SRAM macros, the clock-gate cell and the two tie cells, and the power window's probe |
| tb/ | the top-level testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/ | testbench cases (generated by `model/gen_cases.py`), the FIR unit bench, scan and four-state benches, the gating check's test netlist, the alignment check's forced faults and `MODE` write runs, the long `TIME` run, the cell model check's bench |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, extraction, report, power and hand-off scripts by level |
| tools/ | tool-specific make includes, synthesis script, equivalence job and the tool table |
| scripts/ | the project's own checks, the power scripts and the hand-off checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| designs/ | design descriptions for the sign-off command |
| runs/ | the run table, run records and the sign-off figures |
| doc/ | specification, interface, microarchitecture, floorplan, bus plan, integration, verification, checks, model, ECO flows of 1.1 and 2.2 (as built at their commits), design review, release notes |
