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

![routed top level of release 1.0: six partitions in two rows, the band along the south edge and the hub at the east end; release 1.1 adds 35 cells in the hub](doc/txdfe.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the floorplan and
clock and power plans in [doc/floorplan.rst](doc/floorplan.rst), the bus plan
and port budgets in [doc/busplan.rst](doc/busplan.rst), the integration notes
for the chip in [doc/integration.rst](doc/integration.rst), the verification
plan in [doc/verification.rst](doc/verification.rst) and the release notes in
[doc/release_notes.rst](doc/release_notes.rst).

## Status

The block is **signed off**. The current release is **1.1**, commit `85b2acd`,
which adds the clipped-sum flag `ERROR[19]` as an ECO on release 1.0's routed
top ([doc/eco.rst](doc/eco.rst)). From a clean clone of it, with the locked
limits beside it, `make signoff` rebuilt release 1.0 byte for byte, then the
ECO, and gave `SIGNOFF PASS subband` (28 checks passed), `SIGNOFF PASS txdfe`
(29) and `SIGNOFF PASS txdfe_eco1` (30), with the project's own checks passing
on both top layouts (`sign-off: 19 passed, 0 failed`, 102 minutes); `make
handoff` then built and checked the views of both levels and of 1.1's top (run
record [runs/release-1.1.rst](runs/release-1.1.rst), release notes
[doc/release_notes.rst](doc/release_notes.rst)). [signoff/pending](signoff/pending)
is empty. The figures below are from that run unless another run is named.
Commits after `85b2acd` change the ECO's make targets for CI (the GDS step is
`eco1-gds`, and the patched model's tests read a copy of `tests/`), the run
records and the documents, not the design, its layouts or the sign-off
configurations; the ECO's final DEF of CI's run at `35c4de6` is byte for byte
that of the sign-off run.

The ECO added 35 cells (25 copied gates, two scan flops and eight tap buffers),
removed five, moved and resized none, and routed 133 of the release's nets
again. Every clock net kept its wiring but the two leaf nets that took the new
registers. `sum6`'s output registers went from +76.4 to +63.6 ps (I) and from
+117.9 to +101.7 ps (Q) at SS, and the new `sum_clipped` register has +39.3 ps.

Release 1.0 is commit `02242af` ([runs/release-1.0.rst](runs/release-1.0.rst)).
This tree still builds it: its RTL, scripts and constraints are unchanged, and
`make gds-subband gds-txdfe` (or `make signoff`) gives its final DEFs byte for
byte; release 1.1's sources are the patch `eco/release-1.1.patch`, which
`make eco1` applies to a copy under `build/eco1/src`.

Nothing is open against a target. Two test goals are open. A mutant of the
timing generator (bit 1 of the half-subframe number stuck at 0) shows only in
`TIME`, 1.47 million cycles after `sym_sync`; the bench's `+halves=2` option
catches it, but at 27 s a run it is left out of the sign-off's runs, where the
mutant survives. The clip run of the 1.1 bench never puts a sum exactly on
32,767 or -32,768, so a clip threshold wrong in its lowest bits would pass it.
These and the other known weaknesses of the tests are listed in
[doc/verification.rst](doc/verification.rst) and in the release notes.

The outline is the one fixed at RTL freeze: a partition of 192.78 um by
141.48 um and a die of 637.416 um by 318.6 um (203,080.7 um2, 2.0:1).

| target | limit | measured | run |
|---|---|---|---|
| main clock setup, SS with 5% OCV, partition | 678 ps | +3.6 ps (TT +61.0, FF +89.1) | release-1.1, sign-off of subband |
| main clock setup, SS with 5% OCV, top | 678 ps | 1.1: +11.2 ps (TT +130.9, FF +184.3); 1.0: +6.2 ps; symbol inputs +27.0 ps (1.0) | release-1.1, sign-off of txdfe_eco1 and txdfe |
| hold, partition and top | 8 ps uncertainty | partition +23.8 / +17.9 / +10.4 ps, top 1.1 +31.9 / +18.8 / +10.3 ps (SS / TT / FF) | release-1.1 |
| setup and hold, both levels flat with parasitics, every mode | 678 ps and 5 ns | 1.1 functional: setup +11.2 ps (SS), +200.1 ps (FF); hold +30.3 ps (SS), +8.0 ps (FF). Scan shift: setup +2,581.4 ps, hold +8.5 ps. 1.0: setup +6.2 ps, hold +7.1 ps | release-1.1, `make flat-timing-eco1` and `flat-timing` |
| clock insertion across both levels | 650 ps | 539.0 ps (SS), 333.0 ps (FF) | release-1.1, `make check-clock-eco1` |
| clock skew across both levels | 120 ps | 57.9 ps (SS), 40.3 ps (FF) | release-1.1, `make check-clock-eco1` |
| port registers from the mean clock arrival, top | 33.9 ps | 14.3 ps worst over SS, TT and FF (1.0: 14.7 ps; west end within 5.8 ps) | release-1.1; txdfe-06 |
| raw reset, one period shared 150 ps partition and 528 ps top | 678 ps | 482.8 ps flat to `u_subband2`'s synchronizer, 373.6 ps of it to its pin | txdfe-06 |
| static IR drop | 0.75% partition, 2.25% top | 0.41% partition, 1.08% top (VDD; VSS 0.95%) | release-1.1 |
| outline | 192.78 x 141.48 um, 637.416 x 318.6 um | as drawn, 203,080.7 um2 die, 2.0:1 | release-1.1, sign-off goals and `check-floorplan` |
| partition utilization | 62% routed | 60.8% | release-1.1 |
| channels between partitions | 10 um | 9.828 and 9.72 um | release-1.1, `check-channels` |
| routing layers | M1 to M6 partition, M7 top | as set; 0 router violations | release-1.1 |
| SLVT share | 25% of cells | 9.2% partition, 24.2% top | release-1.1, `check-slvt` |
| partition-to-output latency | at most 8 cycles, equal | 6 cycles for all six, routed netlists | release-1.1, `check-stages` |
| scan shift at 200 MHz | every chain | 28 chains, 2,392 to 2,393 in a partition, 1,130, 1,130, 1,129 and 70 in the 1.1 top | release-1.1, `check-scan` |
| ECO: start cells moved, cells added, nets routed again | 0, 30 to 60, at most 133 | 0, 35, 133 | release-1.1, sign-off goals of txdfe_eco1 |
| first symbols of mixed spacings at the sum | same cycle | bit-exact at samples 0, 35,328 and 245,760, also on the final netlists (gate simulation) | release-1.1, bench run `align` |
| output rate (`bench_output_msps`) | at least 491.52 | 491.52 | release-1.1, bench run `workload` |
| coverage | 90% lines and branches | 1.1 top 99.7% lines, 99.1% branches; partition 99.8% and 99.8% | release-1.1 |
| mutants | 85% of 30, 70% of 20 | 1.1 top 93.3% and 95%; partition 93.3% and 90% | release-1.1 |
| DRC and LVS | clean | 0 violations, LVS clean, both levels and the 1.1 top | release-1.1 |
| power at TT on the workload | (estimate 2 W/mm2) | 367.5 mW, of which 360 mW in the six partitions (60.0 mW each) | release-1.1 |
| cells | 144,000 partition, 96,000 top after synthesis | 48,098 and 14,686 (1.0: 14,595) after synthesis; 302,728 logic cells in both levels as routed (1.0: 302,637) | release-1.1 |

## Use

The test command, which CI runs, is

    make test

It runs the reference model's self-tests, the FIR's unit bench, the sign-off
command's lock, design, bench, coverage and mutant checks, both levels at full
size from synthesis through detailed routing with the floorplan, SLVT and early
sign-off checks and the flow gate, the equivalence proofs of both routed
netlists, flat timing and the clock across both levels, and the project's own
checks (four-state reset run, scan shift through every chain, stage count,
channels). For release 1.1 it then runs the patched model's self-tests, the
patched bench on the patched RTL (lock, design and bench; its coverage and
mutants run in `make signoff` only, to keep CI near 30 minutes), the ECO on the
routed top with its own checks and their damaged copies, and the equivalence
proof of the ECO's netlist against the patched RTL. `make help` lists the stage
targets of each level (`synth` to `final`, `gds`, `views`). From a clean clone
of commit `35c4de6`, with an empty `HOME`, `.ci/run` took 29 minutes and ended
`14 passed, 0 failed`; its ECO gave the same final DEF as the sign-off run.

    make signoff

builds both levels to GDS with the partition's views, runs the sign-off command
on the partition and then on the top, and then the project's own checks on the
routed layouts (flat timing and the clock across both levels, scan shift through
every chain, four-state reset run, stage count, channels, SLVT share, floorplan
and outline). It then builds release 1.1 (`make eco1`: the patched sources,
their synthesis and the ECO on the release's top), runs the ECO's own checks,
the sign-off command on `signoff/txdfe_eco1.toml` and the same project checks
on the ECO layout. It fails if any step fails or cannot run, or if
[signoff/pending](signoff/pending) lists an open item. `SIGNOFF_RECORD=1` writes
the runs' figures to [runs/signoff.csv](runs/signoff.csv), against which a later
run is compared.

    make handoff

then builds each level's views for chip integration under `build/handoff/`
(GDS, LEF, Liberty at three corners, netlist, SPEF and an SDC for each mode),
and those of release 1.1's top beside release 1.0's (`build/handoff/txdfe_eco1`,
with the partition's views of 1.0), and checks each view as the receiving team
would; `make check-handoff-negative` shows each check failing on a damaged copy.

The project needs the installed sign-off command `signoff` (only its
`SIGNOFF PASS` is a sign-off), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD and OpenSTA, KLayout, Verilator, ImageMagick, Python 3
with NumPy, z3 (the ECO proves reused nets with it), and the synthesis, layout, simulation and equivalence tools listed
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
| flow/ | floorplan, grid, scan, placement, clock tree, routing, extraction, report and hand-off scripts by level; the release 1.1 ECO in `flow/txdfe/eco1` |
| eco/ | the release 1.1 patch of RTL, testbench and model |
| tools/ | tool-specific make includes, synthesis script, equivalence job and the tool table |
| scripts/ | the project's own checks and the hand-off checks |
| signoff/ | sign-off configurations (`txdfe_eco1.toml` for release 1.1), locked limits and the pending list |
| designs/ | design descriptions for the sign-off command |
| runs/ | the run table, run records and the sign-off figures |
| doc/ | specification, interface, microarchitecture, floorplan, bus plan, integration, verification, checks, model, ECO flow, design review, release notes |
