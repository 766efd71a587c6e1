# txdfe

txdfe is the f-OFDM transmit synthesizer of one antenna path of a 5G radio unit,
in ASAP7 at 1,474.56 MHz. Frequency-domain subcarriers for six subbands enter at
the west edge and are steered to six hardened `subband` partitions. Each
partition runs a memory-based inverse FFT with cyclic prefix, a symmetric
windowed-sinc FIR with 14 multipliers, a polyphase interpolator to 491.52 Msps
and an NCO. The top sums the six streams, aligned to a common symbol timing, and
sends one 16-bit I/Q sample every third cycle out of the east edge. The top also
computes the filter coefficients and twiddles and holds the AHB-Lite register
file. Each partition holds eight SRAM macros, 48 in the block, and the block has
302,637 logic cells as routed, with the partitions' 53,962 placed cells each and
the top's 21,682 counting taps and fill.

![routed top level: six partitions in two rows, the band along the south edge and the hub at the east end](doc/txdfe.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the floorplan and
clock and power plans in [doc/floorplan.rst](doc/floorplan.rst), the bus plan
and port budgets in [doc/busplan.rst](doc/busplan.rst), the integration notes
for the chip in [doc/integration.rst](doc/integration.rst), the verification
plan in [doc/verification.rst](doc/verification.rst) and the release notes in
[doc/release_notes.rst](doc/release_notes.rst).

## Status

Both levels are **signed off**. Release 1.0 is commit `02242af`: from a clean
clone of it, `make signoff` gave `SIGNOFF PASS subband` (27 checks passed) and
`SIGNOFF PASS txdfe` (28 passed), and the project's own checks all passed; `make
handoff` then built and checked every hand-off view (run record
[runs/release-1.0.rst](runs/release-1.0.rst), release notes
[doc/release_notes.rst](doc/release_notes.rst)). [signoff/pending](signoff/pending)
is empty. The figures below are from that run unless another run is named; the
layouts are byte for byte those of [runs/txdfe-06-clock-power.rst](runs/txdfe-06-clock-power.rst).
Nothing is open against a target. One test goal is open: a mutant of the
timing generator (bit 1 of the half-subframe number stuck at 0) shows only in
`TIME`, 1.47 million cycles after `sym_sync`; the bench's `+halves=2` option
catches it, but at 27 s a run it is left out of the sign-off's runs, where the
mutant survives. This and the other known weaknesses of the tests are listed in
[doc/verification.rst](doc/verification.rst) and in the release notes. Commits
after the release change the flow gate of CI (it now reads sta's timing of the
final netlists, [runs/checks-03-flow-gate.rst](runs/checks-03-flow-gate.rst)), the SLVT
check of `make signoff`, which now reads the routed netlists,
and the documents, not the design or its layouts.

The outline is the one fixed at RTL freeze: a partition of 192.78 um by
141.48 um and a die of 637.416 um by 318.6 um (203,080.7 um2, 2.0:1).

| target | limit | measured | run |
|---|---|---|---|
| main clock setup, SS with 5% OCV, partition | 678 ps | +3.6 ps (TT +61.0, FF +89.1) | release-1.0, sign-off of subband |
| main clock setup, SS with 5% OCV, top | 678 ps | +6.2 ps (TT +132.6, FF +186.2); symbol inputs +27.0 ps | release-1.0, sign-off of txdfe |
| hold, partition and top | 8 ps uncertainty | partition +23.8 / +17.9 / +10.4 ps, top +33.2 / +18.8 / +10.3 ps (SS / TT / FF) | release-1.0 |
| setup and hold, both levels flat with parasitics, every mode | 678 ps and 5 ns | functional: setup +6.2 ps (SS), +199.2 ps (FF); hold +30.3 ps (SS), +7.1 ps (FF). Scan shift: setup +2,583.4 ps, hold +7.1 ps | release-1.0, `make flat-timing` |
| clock insertion across both levels | 650 ps | 539.0 ps (SS), 332.9 ps (FF) | release-1.0, `make check-clock` |
| clock skew across both levels | 120 ps | 57.9 ps (SS), 40.0 ps (FF) | release-1.0, `make check-clock` |
| port registers from the mean clock arrival, top | 33.9 ps | 14.7 ps worst over SS, TT and FF (west end within 5.8 ps) | release-1.0; txdfe-06 |
| raw reset, one period shared 150 ps partition and 528 ps top | 678 ps | 482.8 ps flat to `u_subband2`'s synchronizer, 373.6 ps of it to its pin | txdfe-06 |
| static IR drop | 0.75% partition, 2.25% top | 0.41% partition, 1.08% top (VDD; VSS 0.95%) | release-1.0 |
| outline | 192.78 x 141.48 um, 637.416 x 318.6 um | as drawn, 203,080.7 um2 die, 2.0:1 | release-1.0, sign-off goals and `check-floorplan` |
| partition utilization | 62% routed | 60.8% | release-1.0 |
| channels between partitions | 10 um | 9.828 and 9.72 um | release-1.0, `check-channels-txdfe` |
| routing layers | M1 to M6 partition, M7 top | as set; 0 router violations | release-1.0 |
| SLVT share | 25% of cells | 9.2% partition, 24.2% top | release-1.0, `check-slvt` |
| partition-to-output latency | at most 8 cycles, equal | 6 cycles for all six, routed netlists | release-1.0, `check-stages-txdfe` |
| scan shift at 200 MHz | every chain | 28 chains, 2,392 to 2,393 in a partition, 1,129 and 70 in the top | release-1.0, `check-scan-*` |
| first symbols of mixed spacings at the sum | same cycle | bit-exact at samples 0, 35,328 and 245,760, also on the final netlists (gate simulation) | release-1.0, bench run `align` |
| output rate (`bench_output_msps`) | at least 491.52 | 491.52 | release-1.0, bench run `workload` |
| coverage | 90% lines and branches | 99.7% lines, 98.9% branches (top); 99.8% and 99.8% (partition) | release-1.0 |
| mutants | 85% of 30, 70% of 20 | top 93.3% and 95%; partition 93.3% and 90% | release-1.0 |
| DRC and LVS | clean | 0 violations, LVS clean, both levels | release-1.0 |
| power at TT on the workload | (estimate 2 W/mm2) | 367.5 mW, of which 360 mW in the six partitions (60.0 mW each) | release-1.0 |
| cells | 144,000 partition, 96,000 top after synthesis | 48,098 and 14,595 after synthesis; 302,637 logic cells in both levels as routed | release-1.0 |

## Use

The test command, which CI runs, is

    make test

It runs the reference model's self-tests, the FIR's unit bench, the sign-off
command's lock, design, bench, coverage and mutant checks, both levels at full
size from synthesis through detailed routing with the floorplan, SLVT and early
sign-off checks and the flow gate, the equivalence proofs of both routed
netlists, flat timing and the clock across both levels, and the project's own
checks (four-state reset run, scan shift through every chain, stage count,
channels). `make help` lists the stage targets of each level (`synth` to
`final`, `gds`, `views`). From a clean clone of commit `6948c98`, with an empty
`HOME`, `.ci/run` took 28 minutes and ended `9 passed, 0 failed`.

    make signoff

builds both levels to GDS with the partition's views, runs the sign-off command
on the partition and then on the top, and then the project's own checks on the
routed layouts (flat timing and the clock across both levels, scan shift through
every chain, four-state reset run, stage count, channels, SLVT share, floorplan
and outline). It fails if any step fails or cannot run, or if
[signoff/pending](signoff/pending) lists an open item. `SIGNOFF_RECORD=1` writes
the runs' figures to [runs/signoff.csv](runs/signoff.csv), against which a later
run is compared.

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
| sim/ | simulation models of the SRAM macros and the clock-gate cell |
| tb/ | the top-level testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/ | testbench cases (generated by `model/gen_cases.py`), the FIR unit bench, scan and four-state benches |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, extraction, report and hand-off scripts by level |
| tools/ | tool-specific make includes, synthesis script, equivalence job and the tool table |
| scripts/ | the project's own checks and the hand-off checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| designs/ | design descriptions for the sign-off command |
| runs/ | the run table, run records and the sign-off figures |
| doc/ | specification, interface, microarchitecture, floorplan, bus plan, integration, verification, checks, model, design review, release notes |
