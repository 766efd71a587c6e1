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
9,156 of a partition's 9,618 registers and 3,080 of the top's 3,478.

![routed top level of release 2.0: six partitions in two rows, the band along the south edge and the hub at the east end](doc/txdfe.png)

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

The block is **signed off**. The current release is **2.0**, commit
`ca56f5b`: clock gating throughout, on a new base layout of both levels. From a
clean clone of it, with the locked limits beside it, `make signoff
SIGNOFF_RECORD=1` gave `SIGNOFF PASS subband` and `SIGNOFF PASS txdfe`, with
every project check passing (`sign-off: 14 passed, 0 failed`, 67 minutes); `make handoff` then built and checked
the views of both levels (run record [runs/release-2.0.rst](runs/release-2.0.rst),
release notes [doc/release_notes.rst](doc/release_notes.rst)).
[signoff/pending](signoff/pending) is empty. The figures below are from that run
and the checks of the same layouts, whose final DEFs were byte for byte those of
the working tree at that commit, unless another run is named; commits after it
change records and documents only.

Release 2.0 puts 95.2% of a partition's registers and 88.6% of the top's behind
clock gates (1.1: 16.7% and 40.5%). With the same bench, windows and method as
release 1.1, the logic power (everything but the SRAM macros) at TT is 204.20 mW
on the full workload, 16.5% below 1.1's 244.65 mW, and 66.86 mW on the partial
load of three subbands with three partitions disabled, 59.1% below 1.1's
163.54 mW. Nothing is open against a target. One goal of the bench is missed: its
six runs take 64 to 78 s together on the gated RTL, over the 40 s that the command
asks for (it notes it and passes). The profile in
[runs/bench-01-profile.rst](runs/bench-01-profile.rst) puts the cause on the
simulator's handling of about 620 gated clocks and on the table-lookup latch that
the command makes from the kit's Liberty; a faster model of the gate was measured
(45 to 56 s) but not kept, because it needs a configuration key outside its stated use. The test weaknesses of releases
1.0 and 1.1 stand (the timing generator's half-subframe mutant, the clip run's
thresholds, the partition's unused `smp_first`), and a gate's enable held on is
invisible to any functional run; [doc/verification.rst](doc/verification.rst)
analyses every surviving mutant.

The outline is the one fixed at RTL freeze: a partition of 192.78 um by
141.48 um and a die of 637.416 um by 318.6 um (203,080.7 um2, 2.0:1).

| target | limit | measured | run |
|---|---|---|---|
| main clock setup, SS with 5% OCV, partition | 678 ps | +9.1 ps (TT +61.3, FF +89.2) | release-2.0, sign-off of subband |
| main clock setup, SS with 5% OCV, top | 678 ps | +16.8 ps (TT +129.0, FF +184.7), a symbol input | release-2.0, sign-off of txdfe |
| hold, partition and top | 8 ps uncertainty | partition +20.7 / +12.2 / +7.1 ps, top +32.0 / +16.6 / +9.3 ps (SS / TT / FF) | release-2.0 |
| setup and hold, both levels flat with parasitics, every mode | 678 ps and 5 ns | functional: setup +14.7 ps (SS), +195.0 ps (FF); hold +25.7 ps (SS), +8.8 ps (FF). Scan shift: setup +2,607.8 ps, hold +9.5 ps | release-2.0, `make flat-timing` |
| clock insertion across both levels | 650 ps | 560.1 ps (SS), 354.8 ps (FF) | release-2.0, `make check-clock` |
| clock skew across both levels | 120 ps | 55.0 ps (SS), 42.4 ps (FF) | release-2.0, `make check-clock` |
| port registers from the mean clock arrival | 33.9 ps | partition 21.8 ps, top 9.7 ps, worst over SS, TT and FF | release-2.0, sign-off clocks |
| clock gating throughout | no unlisted bank of 8 or more flops holding through a multiplexer | none at either level; 9,156 of 9,618 partition registers and 3,080 of 3,478 top registers behind gates | release-2.0, `make check-gating-subband`, `check-gating-txdfe` |
| logic power at TT, full workload | not above 1.1's 244.65 mW | 204.20 mW (-16.5%); with SRAM 404.26 mW (1.1: 442.91) | release-2.0, `make power` |
| logic power at TT, partial load | at least 40% below 1.1's 163.54 mW | 66.86 mW (-59.1%); with SRAM 264.23 mW (1.1: 360.52) | release-2.0, `make power` |
| static IR drop | 0.75% partition, 2.25% top | 0.39% partition, 0.72% top | release-2.0 |
| outline | 192.78 x 141.48 um, 637.416 x 318.6 um | as drawn, 203,080.7 um2 die, 2.0:1 | release-2.0, sign-off goals and `check-floorplan` |
| partition utilization | 62% routed | 60.6% | release-2.0 |
| channels between partitions | 10 um | 9.828 and 9.72 um | release-2.0, `check-channels` |
| routing layers | M1 to M6 partition, M7 top | as set; 0 router violations | release-2.0 |
| SLVT share | 25% of cells | 12.3% partition, 18.4% top | release-2.0, `check-slvt` |
| partition-to-output latency | at most 8 cycles, equal | 6 cycles for all six, routed netlists | release-2.0, `check-stages` |
| scan shift at 200 MHz | every chain | 28 chains: 2,404 in a partition's four, 1,132, 1,132, 1,132 and 70 at the top | release-2.0, `check-scan` |
| first symbols of mixed spacings at the sum | same cycle | bit-exact at samples 0, 35,328 and 245,760, also on the final netlists (gate simulation) | release-2.0, bench run `align` |
| output rate (`bench_output_msps`) | at least 491.52 | 491.52 | release-2.0, bench run `workload` |
| coverage | 90% lines and branches | top 99.7% lines, 99.1% branches; partition 99.8% and 99.8% | release-2.0 |
| mutants | 85% of 30, 70% of 20 | top 96.7% and 100%; partition 96.7% and 90% | release-2.0 |
| DRC and LVS | clean | 0 violations, LVS clean, both levels | release-2.0 |
| cells | 144,000 partition, 96,000 top after synthesis | 45,604 and 15,001 after synthesis; 53,943 placed in a partition and 21,566 at the top | release-2.0 |

## Releases

| release | commit | content | how to build |
|---|---|---|---|
| 2.0 | `ca56f5b` | clock gating throughout, new base layout of both levels, the clipped-sum flag in the RTL | `make signoff` in this tree |
| 1.1 | `85b2acd` | `ERROR[19]` (clipped sum) as an ECO on 1.0's routed top | `git checkout 85b2acd && make signoff` (rebuilds 1.0, then the ECO); `make release-1.1-build` does it in `build/r11` for `make power-1.1` |
| 1.0 | `02242af` | first signed-off release | `git checkout 02242af && make signoff` |

## Use

The test command, which CI runs, is

    make test

It runs the reference model's self-tests, the FIR's unit bench, the sign-off
command's lock, design, bench, coverage and mutant checks, the gating check's
negative test, both levels at full size from synthesis through detailed routing
with the floorplan, SLVT and early sign-off checks and the flow gate, the gating
coverage of both synthesized netlists against the specification's clock gate
table, the equivalence proofs of both routed netlists, flat timing and the clock
across both levels, and the project's own checks (four-state reset run, scan
shift through every chain, stage count, channels). `make help` lists the stage
targets of each level (`synth` to `final`, `gds`, `views`). From a clean clone of commit `a9755e9`, with an empty `HOME`, `.ci/run` took
26 minutes and ended `12 passed, 0 failed`; the later commits change the
`release-1.1-build` target and records only.

    make signoff

builds both levels to GDS with the partition's views, runs the sign-off command
on the partition and then on the top, and then the project's own checks on the
routed layouts (flat timing and the clock across both levels, scan shift through
every chain, four-state reset run, stage count, channels, SLVT share, floorplan
and outline, gating coverage). It fails if any step fails or cannot run, or if
[signoff/pending](signoff/pending) lists an open item. `SIGNOFF_RECORD=1`
writes the runs' figures to [runs/signoff.csv](runs/signoff.csv), against which
a later run is compared.

    make power

measures both cases of the power targets on the built layouts: six partition
runs, one for each instance, and one top run for each case, over the case's
checked samples ([doc/checks.rst](doc/checks.rst)); `make power-1.1` measures
release 1.1's layouts the same way.

    make handoff

then builds each level's views for chip integration under `build/handoff/`
(GDS, LEF, Liberty at three corners, netlist, SPEF and an SDC for each mode) and
checks each view as the receiving team would; `make check-handoff-negative`
shows each check failing on a damaged copy.

The project needs the installed sign-off command `signoff` (only its
`SIGNOFF PASS` is a sign-off), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD and OpenSTA, KLayout, Verilator, ImageMagick, Python 3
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
| doc/ | specification, interface, microarchitecture, floorplan, bus plan, integration, verification, checks, model, ECO flow of 1.1, design review, release notes |
