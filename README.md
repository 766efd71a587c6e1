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
302,762 cells as routed.

![routed top level: six partitions in two rows, the band along the south edge and the hub at the east end](doc/txdfe.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the floorplan and
clock and power plans in [doc/floorplan.rst](doc/floorplan.rst), the bus plan
in [doc/busplan.rst](doc/busplan.rst), and the verification plan in
[doc/verification.rst](doc/verification.rst).

## Status

The design is **not signed off**. Both levels are routed to GDS at full size on
the outline fixed at RTL freeze, and each has had one whole run of the sign-off
command; neither gave `SIGNOFF PASS`. What fails stands in
[signoff/pending](signoff/pending) with its figure and is summarized below. The
RTL is frozen: a partition of 192.78 um by 141.48 um and a die of 637.416 um by
318.6 um (203,084 um2, 2.0:1).

| target | limit | measured | run |
|---|---|---|---|
| main clock setup, SS with 5% OCV, partition | 678 ps | +2.6 ps (sign-off) | runs/subband-09-outline |
| main clock setup, SS, top | 678 ps | -11.9 ps (whole sign-off run), -19.8 ps after the second balance pass (timing rerun), on the symbol input paths into the steering | runs/txdfe-05-signoff |
| main clock setup and hold, both levels flat with parasitics | 678 ps, 8 ps | -3.3 ps setup (SS, `sym_valid` into the steering), +3.4 ps hold (FF) after the second balance pass | runs/txdfe-04-flat |
| hold at FF | 8 ps uncertainty | +7.9 ps partition, +9.3 ps top (sign-off, margin over the uncertainty) | runs/subband-09-outline, runs/txdfe-05-signoff |
| scan shift at 200 MHz | 5 ns | met, +2,574 ps setup, +8.3 ps hold (flat) | runs/txdfe-04-flat |
| clock insertion across both levels | 650 ps | 519 ps (SS) | runs/txdfe-04-flat |
| clock skew across both levels | 120 ps | 52.3 ps (SS) | runs/txdfe-04-flat |
| port registers from the mean clock arrival, top | 33.9 ps | met at SS, 35.4 ps (TT) and 44.8 ps (FF) after the second balance pass, steering registers | runs/txdfe-05-signoff |
| static IR drop | 0.75% partition, 2.25% top | 0.35% partition, 3.63% top (VDD) | runs/subband-09-outline, runs/txdfe-05-signoff |
| partition utilization | 62% | 60.8% routed | runs/subband-09-outline |
| channels between partitions | 10 um | 9.828, 9.72 and 9.42 um | runs/subband-09-outline |
| routing layers | M1 to M6 partition, M7 top | as set, 0 router violations | runs/txdfe-03-route |
| SLVT share | 25% of cells | 12.6% partition | runs/subband-07-route |
| partition-to-output latency | at most 8 cycles, equal | 6 cycles for all six, in the netlists | runs/checks-01-first-runs |
| first symbols of mixed spacings at the sum | same cycle | bit-exact at samples 0, 35,328 and 245,760 | bench run `align` |
| output rate (`bench_output_msps`) | at least 491.52 | 491.52 | bench run `workload` |
| coverage | 90% lines and branches | 99.7% lines, 98.9% branches | doc/verification.rst |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | doc/verification.rst |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS clean, both levels | runs/subband-09-outline, runs/txdfe-05-signoff |
| synthesized cells | 144,000 partition, 96,000 top | 48,106 partition, 14,490 top | runs/subband-09-outline |

Figures are from commit `d4f82a5` (layout) and `534a4c2` (bench), with the runs
named. Open at the top: the symbol input paths into the steering (-19.8 ps),
the steering registers' clock against the mean arrival at TT and FF, and the
top's IR drop, because the M7 straps that feed the partitions are too sparse.
The reset's crossing at the partitions' pins and eleven unread AHB-Lite input
bits are now listed in the configuration, and passed a rerun of those checks;
the whole top run has not been repeated on the final layout. The partition's own
run failed only on mutants and gate simulation, which ran while the bench
changed, and on its missing figure record.
Known weaknesses of the tests are listed in doc/verification.rst.

## Use

The test command, which CI runs, is

    make test

It runs the reference model's self-tests, the FIR's unit bench, the sign-off
command's lock, design, bench and mutant checks, both levels at full size from
synthesis through detailed routing with the floorplan, SLVT and early sign-off
checks and the flow gate, the equivalence proofs of both routed netlists, flat
timing and the clock across both levels, and the project's own checks (four-state
reset run, scan shift through every chain, stage count, channels). `make help`
lists the stage targets of each level (`synth` to `final`, `gds`, `views`).
From a clean clone of commit `2fbdd08` the test command took 33 minutes and
ended `9 passed, 0 failed`, with the same flat timing figures as the runs above.
`signoff run signoff/subband.toml` and then `signoff run signoff/txdfe.toml` are
the sign-off, outside CI.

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
| flow/ | floorplan, grid, scan, placement, clock tree, routing and report scripts by level |
| tools/ | tool-specific make includes, synthesis script, equivalence job and the tool table |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| designs/ | design descriptions for the sign-off command |
| runs/ | the run table and run records |
| doc/ | specification, interface, microarchitecture, floorplan, bus plan, verification, checks, model, design review |
