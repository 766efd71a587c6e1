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

![routed top level of release 3.2.1: six partitions in two rows, the band along the south edge and the hub at the east end](doc/txdfe.png)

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

The current release is **3.2.1**, a new layout of release 3.2's top around 3.2's
partition. It closes the coupling check: every one of the 43 bus segments now
meets setup and hold under the coupling estimate, where 3.2 missed on seven.
The valid decode of the symbol bus for partitions 0 and 3 and the write bus
decode for partitions 2 and 5 had been placed in a station's region, 160 um or
more from their registers. A partition's bus pin now counts as standing in the
region of the unit that drives its segment, so the logic behind it stands with
that unit ([doc/floorplan.rst](doc/floorplan.rst), section Regions). The top's
pass after the routed repair works through every endpoint that misses, not only
the worst, and times the partitions with a slow view of their own under the
estimate, and the top's repair on the global routes closes every endpoint
within reach
([runs/txdfe-13-every-endpoint.rst](runs/txdfe-13-every-endpoint.rst)). The RTL,
the constraints and the partition's layout and views are 3.2's, and `ID` reads
0x7D5E0605. Release 3.2 mended three faults at the ports of release 3.1
([doc/release_notes.rst](doc/release_notes.rst)).

The release is **signed off**. From a clean clone of `8c1a72a`, with the locked
limits beside it (lock compared) and an empty `HOME`, `make signoff
SIGNOFF_RECORD=1` gave `SIGNOFF PASS subband` (28 passed) and `SIGNOFF PASS
txdfe` (29 passed), and every project check passed, the coupling check among
them, with [signoff/pending](signoff/pending) empty: `sign-off: 24 passed, 0
failed`. The final DEFs are `70614f86…` (partition, 3.2's) and `1fe9f198…`
(top), byte for byte those of the working-tree builds of the two layout commits.
The run record is [runs/release-3.2.1.rst](runs/release-3.2.1.rst). The figures
below are from that run unless another run is named. `make power`, `make
handoff` and `make check-handoff-negative` then passed in the same clone (top
from its views: setup +12.1 ps, hold +7.9 ps; 5 of 5 and 7 of 7 damaged views
caught). The commits after `8c1a72a` change records and documents only.

Listed, not closed:

- Partition hold at FF is +6.3 ps, on `sym_valid` into the input station's
  `skid_full`; flat hold at FF is +7.8 ps. Top hold at FF is +8.7 ps (3.2:
  +10.1 ps).
- The router's repair margin of the top is 15 ps, not the partition's 5 ps
  ([runs/txdfe-11-extraction.rst](runs/txdfe-11-extraction.rst)).
- In the top's last pass an endpoint that is set aside is not timed by the rest
  of that round's repairs, which could make it worse unseen until the next
  round or the final stage times it again. The pass also times hold at the slow
  corner with the partitions' view under the estimate, which is optimistic for
  hold; the final stage and the sign-off time hold with the plain views.
- An address phase sampled on an earlier edge of the slave's reset, which an
  AHB-Lite master in reset cannot present, gets a one-cycle ERROR; no run makes
  it.
- The bench's seven runs take about 80 s against the command's goal of 40 s;
  the routed top judges `disable_taken` by the bounds; the partition's
  `smp_first` mutant is caught by `clip` alone; the cell model check applies 0
  and 1 only ([doc/verification.rst](doc/verification.rst)). Three mutants of
  the partition's RTL survived the release run (`fir_schedule` write_pending
  reset, `sb_timing` phase_next compare, and the control draw's `fir_mac`
  `tap_delay` reset), and one at the top (`fir_coef` arrive); the draws pass
  their limits.
- `.ci/run` runs the test command without the coupling check, which takes about
  13 minutes more; `make signoff` runs it. It took 47.8 minutes alone on the
  machine, over the 30 minutes that CI aims at and the 45 asked (3.2's flow:
  35.5 minutes, shared).

| target | limit | measured | run |
|---|---|---|---|
| main clock setup, SS with 5% OCV, partition | 678 ps | +5.3 ps (TT +62.9, FF +91.4), `sym_valid` into the input station | release-3.2.1, sign-off of subband |
| main clock setup, SS with 5% OCV, top | 678 ps | +12.1 ps (TT +107.3, FF +157.4), `sym_valid` into the steering port's skid | release-3.2.1, sign-off of txdfe |
| hold, partition and top | 8 ps uncertainty | partition +21.5 / +12.7 / +6.3 ps, top +33.6 / +20.1 / +8.7 ps (SS / TT / FF) | release-3.2.1 |
| setup and hold, both levels flat with parasitics, every mode | 678 ps and 5 ns | functional: setup +8.6 ps (SS), +178.8 ps (FF); hold +24.1 ps (SS), +7.8 ps (FF). Scan shift: setup +2,607.4 ps, hold +10.2 ps (FF) | release-3.2.1, `make flat-timing` |
| clock insertion across both levels | 650 ps | 564.4 ps (SS), 356.7 ps (FF) | release-3.2.1, `make check-clock` |
| clock skew across both levels | 120 ps | 64.3 ps (SS), 51.0 ps (FF) | release-3.2.1, `make check-clock` |
| port registers from the mean clock arrival | 33.9 ps | partition 23.7 ps, top 10.0 ps, worst over SS, TT and FF | release-3.2.1, sign-off clocks |
| partition-to-output latency | at most 8 cycles, equal | 6 cycles for all six; `smp_first` reaches the hub input register in 3, with its sample | release-3.2.1, `check-stages` |
| first symbols of mixed spacings at the sum | same cycle | bit-exact at samples 0, 35,328 and 245,760, also on both netlists (gate simulation); alignment flags 0 with the check armed in every traffic run | release-3.2.1, bench run `align` |
| alignment check | a partition off the top's timing is flagged, and only that one | `smp_first` forced off the slot grid and `smp_mark` forced one sample late on partition 2, on the RTL and on the routed top: only `ERROR[22]` set, cleared by a write of 1, not set again in the next half subframe; the unforced runs fail | release-3.2.1, `check-align-forced`, `check-align-netlist` |
| alignment check after a `MODE` write | a mark from cycle 28 of the write always checked, one in cycles 4 to 19 never | the six `MODE` cases forced and unforced on the RTL and the routed top, and the two arming mutants caught | release-3.2.1, `check-align-forced`, `check-align-mode`, `check-align-mode-mutants`, `check-align-netlist` |
| access in the first cycle after each reset | served, or refused with ERROR | after `hresetn`: ERROR with no effect, the next transfer served; `ahb_hreadyout` high through `hresetn`; a stray symbol word taken in 2 cycles with `ERROR[6]` set | release-3.2.1, bench runs `regs` and `align`, `check-xprop` |
| `TIME[21]` | read through both changes | read at 0, 1 and 0 over 2,993,408 cycles; its `timing_gen` mutant fails on the read after the second boundary | release-3.2.1, `check-time-long`, `check-time-mutant` |
| cell models of the netlist runs | equal to the kit's cells | 253 kinds of both routed netlists, 1,287,561 vectors at SS, TT and FF: all model sets equal; damaged copies fail | release-3.2.1, `check-cell-models` |
| bus segments under the coupling estimate | setup and hold at least 0 on every segment | 43 of 43 meet; least setup 4.6 ps (cw station b to p1 p4), least hold 31.9 ps (smp p1 p4 to station b) | release-3.2.1, `check-coupling` |
| clock gating throughout | no unlisted bank of 8 or more flops holding through a multiplexer | none at either level; 9,156 of 9,618 partition registers and 3,137 of 3,565 top registers behind gates | release-3.2.1, `make check-gating-subband`, `check-gating-txdfe` |
| spare cells | about 1% of cells; every unit within 40 um of a group in a partition, 60 um at the top | 490 in 35 groups, farthest unit cell 35.5 um; 210 in 15 groups at the top, 47.6 um | release-3.2.1, `check-floorplan` |
| spare bus repeaters | every repeater and station of a bus within 60 um (x plus y) of a spare buffer | 160 cells in 20 groups, 6,219 repeaters and station cells, farthest 53.2 um | release-3.2.1, `check-floorplan-txdfe` |
| logic power at TT, full workload | not above 1.1's 244.65 mW | 204.03 mW (3.2: 203.70), of it the top's own cells 6.75 mW; with SRAM 402.28 mW | `make power` on 3.2.1's layouts |
| logic power at TT, partial load | at least 40% below 1.1's 163.54 mW | 66.83 mW (-59.1%; 3.2: 66.49); with SRAM 263.77 mW | `make power` on 3.2.1's layouts |
| static IR drop | 0.75% partition, 2.25% top | 0.37% partition, 0.76% top | release-3.2.1 |
| outline | 192.78 x 141.48 um, 637.416 x 318.6 um | as drawn, 203,080.7 um2 die, 2.0:1 | release-3.2.1, sign-off goals and `check-floorplan` |
| partition utilization | 62% routed | 60.8% | release-3.2.1 |
| channels between partitions | 10 um | 9.828 and 9.72 um | release-3.2.1, `check-channels` |
| routing layers | M1 to M6 partition, M7 top | as set; 0 router violations, no open wiring, gated in CI | release-3.2.1 |
| SLVT share | 25% of cells | 8.3% partition, 19.3% top | release-3.2.1, `check-slvt` |
| scan shift at 200 MHz | every chain | 28 chains: 2,404 in each of a partition's four; 1,159, 1,160, 1,160 and 74 at the top | release-3.2.1, `check-scan` |
| output rate (`bench_output_msps`) | at least 491.52 | 491.52 | release-3.2.1, bench run `workload` |
| coverage | 90% lines and branches | top 99.7% lines, 99.1% branches; partition 99.8% and 99.8% | release-3.2.1 |
| mutants | 85% of 30, 70% of 20 | top 96.7% and 100%; partition 93.3% and 95% (28 of 30 and 19 of 20) | release-3.2.1 |
| DRC and LVS | clean | 0 violations, LVS clean, both levels | release-3.2.1 |
| cells | 144,000 partition, 96,000 top after synthesis | 46,003 and 15,221 after synthesis; 54,559 in a partition's final layout and 22,616 at the top, spares included | release-3.2.1 |

The outline is the one fixed at RTL freeze: a partition of 192.78 um by
141.48 um and a die of 637.416 um by 318.6 um (203,080.7 um2, 2.0:1).

## Releases

| release | commit | content | how to build |
|---|---|---|---|
| 3.2.1 | `8c1a72a` | partition bus pins in the region of their segment's unit, the top's last pass working through every missing endpoint with the partitions timed under the coupling estimate, the top's global route repair closing every endpoint within reach; new layout of the top, 3.2's partition, RTL and `ID`; signed off | `make signoff` in this tree |
| 3.2 | `a52f8ba` | AHB-Lite slave refuses an address phase in its reset and holds `ahb_hreadyout` high in reset, a partition takes non-start symbol words at once, the testbenches' bus model, the flow gate on router violations and open wiring, write bus port registers at the partition's pins, `ID` 0x7D5E0605; new base layout of both levels; not signed off (seven bus segments open under the coupling estimate) | `git checkout a52f8ba && make signoff` |
| 3.1 | `d5e30bf` | the coupling check on every bus, station b's drivers at the station, a spacing rule on the buses' long runs and a repair pass on the sign-off's extraction with the estimate, the router's own commands in tools/, `ID` 0x7D5E0604; new base layout of the top, 2.1's partition; not signed off (one bus segment open under the estimate) | `git checkout d5e30bf && make signoff` |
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
checks and the flow gate (negative slack, unmatched constraints, macros, supply
pins, router violations and open wiring, unless listed as pending) with its
negative test, the gating coverage of both synthesized netlists
against the specification's clock gate table, the spare and chain checks on
damaged copies, the equivalence proofs of both routed netlists, flat timing and
the clock across both levels, the project's own checks (four-state reset run,
scan shift through every chain, stage count, channels), every cell model of the
netlist runs against the kit's Liberty, and the alignment check's forced faults
and `MODE` write runs on the RTL, the same runs unforced (the forced
expectations must then fail) and the partition's `smp_first` mutant caught by
the bench. `make help` lists the
stage targets of each level (`synth` to `final`, `gds`, `views`). From a clean
clone of commit `530e29f` (flow and RTL as at `8c1a72a`), with an empty `HOME`
and nothing else running, `.ci/run` took 47 minutes 46 seconds and ended `20
passed, 0 failed`, over the 45 minutes asked.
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
