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
9,156 of a partition's 9,618 registers and 3,080 of the top's 3,478. Both levels
carry spare cell groups (35 in a partition, 15 at the top), and the revision
field of `ID` is set by one via a bit, so that a fix after the base masks needs
metal masks only.

![routed top level of release 2.1: six partitions in two rows, the band along the south edge and the hub at the east end](doc/txdfe.png)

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

The block is **signed off**. The current release is **2.2**, a metal-only ECO on
the base layout of release **2.1**. Release 2.1 adds spare cell groups to both
levels and drives the revision field of `ID` from tie pairs; release 2.2 changes
the reset value of `SUM_SHIFT` from 1 to 3 and the revision from 0x01 to 0x02
with one spare XOR2 and six rerouted nets, no cell added, removed, moved or
resized. From a clean clone of `1d119e2`, with the locked limits beside it
(lock compared), `make signoff` gave `SIGNOFF PASS subband` (29 passed),
`SIGNOFF PASS txdfe` (30) and `SIGNOFF PASS txdfe_eco2` (31), with every project
check passing (`sign-off: 25 passed, 0 failed`, 110 minutes), and each level's
`record` check found its figures within those that the release run wrote into
[runs/signoff.csv](runs/signoff.csv). `make handoff` and `make
check-handoff-negative` then passed in the same clone (views of the partition,
2.1's top and 2.2's top; 5 of 5, 7 of 7 and 7 of 7 damaged views caught). The
release run, `make signoff SIGNOFF_RECORD=1` in a clean clone of `df082da`, had
given the same verdicts and final DEFs byte for byte equal to these (run records
[runs/release-2.1.rst](runs/release-2.1.rst) and
[runs/release-2.2.rst](runs/release-2.2.rst), release notes
[doc/release_notes.rst](doc/release_notes.rst)). [signoff/pending](signoff/pending)
is empty. The figures below are from the release run at `df082da` and the checks
of the same layouts, unless another run is named. The commits after `df082da`
change the hand-off check's margin, a make prerequisite of the ECO for CI, the
documents' hunk of release 2.2's patch, records and documents; none changes a
layout.

Spares take 0.90% of a partition's cells and 0.97% of the top's, and every unit
lies within 36.0 um of a group in a partition (limit 40) and 45.1 um at the top
(limit 60). They only leak (0.4 uW over the block), and the logic power at TT
(everything but the SRAM macros) is 203.35 mW on the full workload and 66.14 mW
on the partial load (2.0: 204.20 and 66.86; 1.1: 244.65 and 163.54). Nothing is
open against a target. One goal of the bench is missed: its six runs took 75 s
(partition's configuration) and 77 s (top's) together in the release run, and
release 2.2's seven took 69 s, over the 40 s that the command asks for (it notes
it and passes). The profile in
[runs/bench-01-profile.rst](runs/bench-01-profile.rst) puts the cause on the
simulator's handling of about 620 gated clocks and on the table-lookup latch that
the command makes from the kit's Liberty; a faster model of the gate was measured
(45 to 56 s) but not kept, because it needs a configuration key outside its stated
use. The test weaknesses of releases 1.0 and 1.1 stand (the timing generator's
half-subframe mutant, the clip run's thresholds, the partition's unused
`smp_first`), and a gate's enable held on is invisible to any functional run;
[doc/verification.rst](doc/verification.rst) analyses every surviving mutant.

The outline is the one fixed at RTL freeze: a partition of 192.78 um by
141.48 um and a die of 637.416 um by 318.6 um (203,080.7 um2, 2.0:1).

| target | limit | measured | run |
|---|---|---|---|
| main clock setup, SS with 5% OCV, partition | 678 ps | +6.5 ps (TT +63.3, FF +91.5), a symbol input | release-2.1, sign-off of subband |
| main clock setup, SS with 5% OCV, top | 678 ps | +15.7 ps (TT +129.1, FF +187.0), the synthesizer's sine and cosine pipeline; the same on 2.2 | release-2.1 and 2.2, sign-off of txdfe and txdfe_eco2 |
| hold, partition and top | 8 ps uncertainty | partition +24.2 / +16.1 / +9.8 ps, top +24.0 / +13.6 / +8.6 ps (SS / TT / FF); the same on 2.2 | release-2.1 and 2.2 |
| setup and hold, both levels flat with parasitics, every mode | 678 ps and 5 ns | functional: setup +14.0 ps (SS), +205.3 ps (FF); hold +24.0 ps (SS), +3.5 ps (FF). Scan shift: setup +2,613.8 ps, hold +6.2 ps; the same on 2.2 | release-2.1 and 2.2, `make flat-timing`, `flat-timing-eco2` |
| clock insertion across both levels | 650 ps | 556.8 ps (SS), 346.7 ps (FF); the same on 2.2 | release-2.1 and 2.2, `make check-clock`, `check-clock-eco2` |
| clock skew across both levels | 120 ps | 56.8 ps (SS), 38.7 ps (FF); the same on 2.2 | release-2.1 and 2.2, `make check-clock`, `check-clock-eco2` |
| port registers from the mean clock arrival | 33.9 ps | partition 17.9 ps, top 10.2 ps, worst over SS, TT and FF | release-2.1, sign-off clocks |
| clock gating throughout | no unlisted bank of 8 or more flops holding through a multiplexer | none at either level; 9,156 of 9,618 partition registers and 3,080 of 3,478 top registers behind gates | release-2.1, `make check-gating-subband`, `check-gating-txdfe` |
| spare cells | about 1% of cells; every unit within 40 um of a group in a partition, 60 um at the top | 490 in 35 groups (0.90%), farthest unit cell 36.0 um; 210 in 15 groups (0.97%), 45.1 um | release-2.1, `check-floorplan` |
| metal-only ECO on 2.1's routed top | no cell added, removed, moved or resized | 0, 0, 0, 0; 6 nets routed again, layers V4 to M9 unchanged; one spare XOR2 used | release-2.2, sign-off of txdfe_eco2 (frozen) |
| logic power at TT, full workload | not above 1.1's 244.65 mW | 203.35 mW (2.0: 204.20); with SRAM 403.38 mW; spares 0.4 uW | `make power` on 2.1's layouts |
| logic power at TT, partial load | at least 40% below 1.1's 163.54 mW | 66.14 mW (-59.6%; 2.0: 66.86); with SRAM 263.51 mW | `make power` on 2.1's layouts |
| static IR drop | 0.75% partition, 2.25% top | 0.37% partition, 0.81% top | release-2.1 |
| outline | 192.78 x 141.48 um, 637.416 x 318.6 um | as drawn, 203,080.7 um2 die, 2.0:1 | release-2.1, sign-off goals and `check-floorplan` |
| partition utilization | 62% routed | 60.6% | release-2.1 |
| channels between partitions | 10 um | 9.828 and 9.72 um | release-2.1, `check-channels` |
| routing layers | M1 to M6 partition, M7 top | as set; 0 router violations | release-2.1 and 2.2 |
| SLVT share | 25% of cells | 13.3% partition, 14.1% top | release-2.1 and 2.2, `check-slvt` |
| partition-to-output latency | at most 8 cycles, equal | 6 cycles for all six, routed netlists | release-2.1 and 2.2, `check-stages` |
| scan shift at 200 MHz | every chain | 28 chains: 2,404 in a partition's four, 1,132, 1,132, 1,132 and 70 at the top | release-2.1 and 2.2, `check-scan` |
| first symbols of mixed spacings at the sum | same cycle | bit-exact at samples 0, 35,328 and 245,760, also on the final netlists (gate simulation) | release-2.1 and 2.2, bench run `align` |
| output rate (`bench_output_msps`) | at least 491.52 | 491.52 | release-2.1 and 2.2, bench run `workload` |
| coverage | 90% lines and branches | top 99.7% lines, 99.1% branches; partition 99.8% and 99.8% | release-2.1 |
| mutants | 85% of 30, 70% of 20 | top 96.7% and 100%; partition 93.3% and 90% | release-2.1 |
| DRC and LVS | clean | 0 violations, LVS clean, both levels and the ECO's top | release-2.1 and 2.2 |
| cells | 144,000 partition, 96,000 top after synthesis | 45,604 and 14,825 after synthesis; 54,148 in a partition's final layout and 21,610 at the top, spares included | release-2.1 |

## Releases

| release | commit | content | how to build |
|---|---|---|---|
| 2.2 | `df082da` | `SUM_SHIFT` resets to 3 and `ID` reads 0x7D5E0602, a metal-only ECO on 2.1's routed top (`eco/release-2.2.patch`, `make eco2`) | `make signoff` in this tree (builds 2.1, then the ECO) |
| 2.1 | `df082da` | spare cell groups in both levels and the revision field's tie pairs, new base layout of both levels | `make signoff-build` in this tree |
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
scan shift through every chain, stage count, channels), and release 2.2: the
patched model and bench, the ECO with its own checks and their damaged copies,
and the proof of the ECO's netlist against the patched RTL. `make help` lists the
stage targets of each level (`synth` to `final`, `gds`, `views`). From a clean
clone of commit `1d119e2`, with an empty `HOME`, `.ci/run` took 35 minutes and
ended `19 passed, 0 failed`. CI had failed at `677d4fe` in the patched model and
bench, the ECO's checks and its proof, because release 2.2's patch no longer
applied to the verification plan after that document gained a section;
`1d119e2` rebases the hunk.

    make signoff

builds both levels of release 2.1 to GDS with the partition's views, runs the
sign-off command on the partition and then on the top, and then the project's own
checks on the routed layouts (flat timing and the clock across both levels, scan
shift through every chain, four-state reset run, stage count, channels, SLVT
share, floorplan and outline with the spare groups and revision pairs, gating
coverage). It then applies release 2.2's patch to a copy, runs the ECO on 2.1's
routed top with its own checks and proof, signs off `txdfe_eco2` and runs the
same project checks on the ECO's layout. It fails if any step fails or cannot run, or if
[signoff/pending](signoff/pending) lists an open item. `SIGNOFF_RECORD=1`
writes the runs' figures to [runs/signoff.csv](runs/signoff.csv), against which
a later run is compared.

    make power

measures both cases of the power targets on the built layouts: six partition
runs, one for each instance, and one top run for each case, over the case's
checked samples ([doc/checks.rst](doc/checks.rst)); `make power-1.1` measures
release 1.1's layouts the same way. The two cases were measured on release 2.1's
layouts only; the sign-off of `txdfe_eco2` gives the top's workload power as for
2.1 (307.46 mW).

    make handoff

then builds the views of the partition, release 2.1's top and release 2.2's top
for chip integration under `build/handoff/`
(GDS, LEF, Liberty at three corners, netlist, SPEF and an SDC for each mode) and
checks each view as the receiving team would; `make check-handoff-negative`
shows each check failing on a damaged copy.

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
| tests/ | testbench cases (generated by `model/gen_cases.py`), the FIR unit bench, scan and four-state benches, the gating check's test netlist |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, extraction, report, power and hand-off scripts by level |
| tools/ | tool-specific make includes, synthesis script, equivalence job and the tool table |
| scripts/ | the project's own checks, the power scripts and the hand-off checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| designs/ | design descriptions for the sign-off command |
| runs/ | the run table, run records and the sign-off figures |
| eco/ | release 2.2's patch of the RTL, testbench, model, case generator and documents |
| doc/ | specification, interface, microarchitecture, floorplan, bus plan, integration, verification, checks, model, ECO flows of 1.1 and 2.2, design review, release notes |
