txdfe checks
============

Both levels are signed off by the sign-off command, which checks function,
timing, layout and the decks at each level on its own. Some targets of the
specification lie outside what it measures, because they span both levels, need
a simulation that it does not run, or are the project's own floorplan rules.
The project's own checks hold those targets. They read what the flow has built
(by default ``build/<level>/``) and never start a stage of it, so they run after
the stages that they read. A missing input, a line that they cannot read or a
crash fails them.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - make target
     - holds
     - reads
   * - ``check-xprop``
     - no control output is unknown after each reset, in a four-state
       simulation of the RTL that starts with every register and memory unknown;
       with ``ahb_hready`` from a bus model, ``ahb_hreadyout`` is high at every
       falling ``hclk`` edge of ``hresetn`` and a read in the first ``hclk``
       cycle after ``hresetn`` ends with ERROR and no unknown value
     - the RTL with the cell models of ``sim/cells``,
       ``tests/xprop/txdfe_xprop_tb.sv``
   * - ``check-scan-subband``, ``check-scan-txdfe``
     - every scan chain shifts a pattern from ``scan_in[i]`` to ``scan_out[i]``
       in exactly its length, with the polarity that its inverting stages give
     - the level's netlist after the scan stitch (``5_place.v``) and, for the
       top, the partition's
   * - ``check-stages-txdfe``
     - the same number of register stages from every partition's ``smp_``
       output register to the top's ``smp_`` output register, within the
       specification's bound
     - the synthesized and the placed netlists of both levels
   * - ``check-channels-txdfe``
     - every channel between two partitions within the specification's width
     - the top's DEF (``5_place.def``)
   * - ``check-project``
     - runs the checks above in turn, then fails if any failed
     -
   * - ``final-timing-<level>``
     - setup and hold of the level alone in both modes at the slow and the fast
       corner, timed in sta as the sign-off times them, for the flow gate
     - the level's final netlist and SPEF, the partition's views at the top
   * - ``scripts/flow_gate``
     - no negative slack in those reports, matched constraints, legal macros,
       connected supply pins, no router violation and no net with open wiring,
       unless ``signoff/pending`` lists the item (``LEVEL.setup``,
       ``LEVEL.hold``, ``LEVEL.unmatched_sdc``, ``LEVEL.unconstrained``,
       ``LEVEL.illegal_macros``, ``LEVEL.supply_pins``, ``LEVEL.router_drc``,
       ``LEVEL.open_nets``); a report that is missing, unreadable or older
       than the database that the final stage started from fails
     - the final stage's reports (``10_final.sta_func.txt``,
       ``10_final.sta_scan_shift.txt``, ``10_final.gate.txt``,
       ``10_final.layout.txt``)
   * - ``check-flow-gate-negative``
     - the gate passes copies of both levels' final reports as built, passes
       router violations that ``signoff/pending`` lists, and fails on router
       violations, open wiring, a missing layout report or count, an unparsed
       line and a report older than its database
     - copies of the final stage's reports, with an empty stand-in of the
       database that carries its date
   * - ``check-gating-subband``, ``check-gating-txdfe``
     - every bank of 8 or more flops that still holds through a multiplexer
       from its own output, on the free clock or behind a gate, has a row in
       the specification's clock gate table; prints each unit's flops, flops
       behind a gate and holding flops
     - the level's synthesized netlist (``1_synth.v``), the kit's Liberty
       functions, the partition's slow view at the top, and the table in
       ``doc/specification.rst``
   * - ``check-gating-negative``
     - the gating check passes a small hand-made netlist (``tests/gating/``)
       and fails on each damaged copy: the listed bank renamed, an
       accumulator's addend tied low so that it holds, the netlist cut short,
       a table row that cannot be read
     - ``tests/gating/``
   * - ``check-icg-model``
     - the clock gate's simulation model (``sim/cells``), which the FIR unit
       bench, the four-state run and the testbench's RTL runs take, gives
       the cell's output after every sequence of three input steps, with the
       enables changing after the clock as they do from a flip-flop; damaged
       copies (latch open while ``CLK`` is high, ``SE`` ignored, no latch) and
       a statetable that can't be read must fail
     - the kit's Liberty statetable and ``state_function`` of
       ``ICGx1_ASAP7_75t_R``, ``tests/icg/icg_model_tb.sv``
   * - ``check-cell-models``
     - every cell kind of both routed netlists, in each set of models that a
       run takes (the alignment runs' ``build/align/cells.v``, the kit's own
       models that the scan shift runs take, ``sim/cells``), gives the
       function of the kit's Liberty at SS, TT and FF for every input
       combination, and for cells with state after every sequence of three
       input steps; eight damaged copies (models, a missing model, a
       statetable and a function that can't be read) must fail
     - ``build/txdfe/10_final.v``, ``build/subband/10_final.v``, the kit's
       Liberty and Verilog, ``scripts/cell_models``, ``tests/cells``
   * - ``check-time-long``, ``check-time-mutant``
     - ``regs`` with ``+halves=4`` reads ``TIME[21]`` at 0, 1 and 0; on a copy
       of the RTL whose ``timing_gen`` holds that bit at 0 the run fails on a
       ``TIME`` read
     - the RTL, ``tests/time``
   * - ``check-coupling``, ``check-coupling-negative``
     - every bus segment of the bus plan meets setup at SS and hold at FF,
       timed flat with every signal net's coupling counted twice (setup) or not
       at all (hold) and the clock nets' once; the check fails on damaged SPEF
       copies and reports (:doc:`integration`, section "Crosstalk on the
       buses")
     - both levels' final netlists and SPEF, ``scripts/coupling_spef``,
       ``scripts/coupling_timing.tcl``

Partition utilization and each level's outline are held by the floorplan check
(``check-floorplan-subband``, ``check-floorplan-txdfe``), which CI runs on the
placed layouts and ``make signoff`` on the routed ones. From release 2.1 it also
holds the spare groups: every group whole, none in use but those that an ECO
lists (``eco/spares_used.txt`` of the ECO's build), and every unit within the
level's distance of a group. At the top it requires the eight revision tie pairs
to abut in one row. ``check-floorplan-negative-<level>`` runs it on damaged
copies of the checked layout (a spare output driving a net, a spare flip-flop's
clock on ``clk``, at the top a revision pair pulled apart), and
``check-scan-negative-<level>`` runs the chain walk on a netlist in which a spare
flip-flop joins a chain; each must fail. ``check-spares-negative`` runs all four,
and shows that a spare listed as used by an ECO passes while another fails.

Release 1.1's top was held to the same checks on its own layout by targets that
stand at 85b2acd with its ECO flow (:doc:`eco`), and release 2.2's top by the
``-eco2`` targets and the ECO's own checks that stand at df082da and 1d119e2.

From release 3.0 the top's floorplan check also measures every repeater and
station of a partition-to-top bus (the ``u_sta_*`` and ``u_hub_*`` stations and
the buffers that repair put on their nets to and from partition pins) to its
nearest spare bus buffer, prints a table a bus, and fails over 60 um (x plus
y) or when the layout has no bus spare group. Its negative test moves the
spare bus buffers to the die's corner and must see it fail.

``check-align-forced`` forces one partition's ``smp_first`` off the slot grid,
or its ``smp_mark`` one output sample late, at the partition's output port, in
the testbench's runs ``force_first`` and ``force_mark`` on the RTL, and with
``ALIGN_NETLIST=1`` (``check-align-netlist``) on the routed top with the
partitions as RTL. From release 3.0.1 it also plays the four ``MODE`` write
cases (``mode_force``) with a late mark forced at the first reference mark, and
``check-align-mode`` plays them without a fault on the bench alone. The netlist
run takes the project's own models of the kit's sequential cells
(``tests/align/seq_cells.v``), because the simulator does not run the kit's
table-based models as registers; from release 3.0.1 ``check-cell-models`` holds
them to the cells' Liberty functions.
``check-align-forced-negative`` runs the same tests without the forcing, the
first ``MODE`` case without its forced mark, and the fault on another
partition, and each must fail. ``check-align-mode-mutants`` builds the forced
bench on two copies of the RTL whose ``align_check`` settles one cycle short or
leaves the waiting forward out of its disarming, and passes only when a forced
``MODE`` case fails on each.
``check-align-mutant`` builds the bench on a copy of the RTL in which
``sb_timing``'s queue pointer steps by 3, which changes only ``smp_first``, and
passes only when a run of the bench fails (see :doc:`verification`).

The gating check decides a hold from the logic, not from names: a flop holds
when its next state, as a function of its own output and of the other inputs of
its cone (cut at flops, ports and macros), depends on the output, is positive
unate in it, and equals it for some input. Random patterns find the cases, and
binary decision diagrams over the part of the cone that the output reaches prove
that none exists; a cone too large to decide fails the check. An adder's bit is
binate in its output, so accumulators and counters are not counted, and the
table names them instead.

Power
-----

``make power`` measures the power of both cases of the bench's workload test,
``workload`` (six subbands at 30.72 Msps) and ``partial`` (three subbands, three
partitions disabled), with the sign-off command's power check at TT on the final
netlists and their parasitics. ``scripts/power_config`` writes each run's
configuration from the level's sign-off configuration: the case's run, its window
and, for the partition, the measured instance. The window spans the case's checked
output samples (``scripts/power_window`` finds the ``clk`` edges that load the
first and the last into the output register). Release 3.2's bench, with its
AHB-Lite bus model, plays both cases 14 and -24 cycles from where the earlier
benches played them, so its windows differ by as much from those of release
1.1 and earlier runs. Each
case takes six partition runs, one for each instance, and one run of the top, and
``scripts/power_sum`` adds the partitions and the top's own cells and shows the
SRAM macros apart. ``make power-1.1`` does the same on release 1.1's layouts.

``CHECK_STAGE`` names the stage whose netlist the scan and stage checks read
(``5_place`` until the flow routes), and ``CHECK_DEF`` the DEF of the channel
and floorplan checks. ``BUILD_DIR``, ``PARTITION_BUILD_DIR`` and ``CHECKS_DIR``
move the inputs and the reports, which otherwise go to ``build/<level>/checks/``.

Four-state reset run
^^^^^^^^^^^^^^^^^^^^

The testbench drives every input to a known idle value and starts the design
unknown. Each run asserts the resets at their minimum lengths, between clock
edges, in one of three orders:

.. list-table::
   :header-rows: 1

   * - run
     - order
   * - ``both``
     - ``rst_n`` and ``hresetn`` together
   * - ``clk_first``
     - ``rst_n``, then ``hresetn`` 200 ``clk`` cycles later
   * - ``hclk_first``
     - ``hresetn``, then ``rst_n`` 100 ``hclk`` cycles later

From the release of ``rst_n`` on, ``sym_ready``, ``sym_free``, ``smp_valid`` and
``smp_mark`` must be known at every falling ``clk`` edge, and ``smp_i`` and
``smp_q`` whenever ``smp_valid`` is high. From the release of ``hresetn`` on,
``ahb_hreadyout`` and ``ahb_hresp`` must be known at every falling ``hclk`` edge.
While ``rst_n`` is low, ``sym_ready`` and ``sym_free`` must be 0. The run then
reads ``ID`` during the twiddle broadcast, which must return its reset value
with OKAY, and ``STATUS`` 3,000 cycles later. ``ahb_hrdata`` must be known in
an OKAY data phase. SRAM contents stay unknown until written, and only data
outputs may carry them.

Nothing is played before the first strobe, so ``smp_valid`` stays low in these
runs and the check of ``smp_i`` and ``smp_q`` under ``smp_valid`` is not
exercised.

Scan shift
^^^^^^^^^^

``scripts/netlist_walk chains`` traces each chain through the netlist from its
``scan_in`` port, along ``SI`` and ``QN`` of the scan flops, through any buffers
and inverters and through each partition's own netlist, to its ``scan_out``
port. It fails if a chain forks, ends elsewhere or passes a flop twice, or if a
scan flop is on no chain. Each SDFH flop inverts, since it has only ``QN``, so a
chain inverts when its flops and inverters together are odd in number.

The simulator then runs the netlist with the kit's cell models, unknown at the
start, with ``scan_en`` high and every clock at the scan clock. Each chain is
shifted zeros for its whole length, then a single one at a cycle of its own
(three cycles apart from chain to chain, so that crossed chains show), zeros
again and an alternating pattern. At every shift after the chain's length the
output must equal the input of that many shifts before, inverted where the
trace says so, and the single one must arrive after exactly the chain's length.
The kit ships RVT models only, so the check makes a copy of them for each
threshold flavour in its report folder.

Register stages
^^^^^^^^^^^^^^^

``scripts/netlist_walk stages`` first checks that each ``smp_`` output of the
partition is driven by a register through buffers and inverters alone, and
finds the registers that drive the top's ``smp_`` outputs the same way. It then
walks forward from every ``smp_`` pin of each partition instance through the
top's logic, counting one stage at each register that the walk enters by a data
pin. Clock pins and the scan pins ``SI`` and ``SE`` are not followed, and the
walk stops at macros. Every pin that the top reads must reach the output
register, and all of them at one count. The counts of the six partitions must
be equal and within the bound.

Channels
^^^^^^^^

``scripts/check_channels.tcl`` takes every two partitions that face each other
with no third between them, and measures the gap between them. The top's cells
that stand in a channel are counted and reported, and allowed, since the clock
taps of the north row stand in the channel between the rows.

Results
-------

On the routed layouts of both levels at commit 02242af, as ``make signoff`` runs
them (``CHECK_STAGE=10_final``, ``CHECK_DEF`` the final DEF), with SRAM figures
from their typical views:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - limit
   * - four-state reset run
     - no unknown control output in the three runs (``both``, ``clk_first``,
       ``hclk_first``); ``ID`` read as 0x7D5E0603
     - none unknown
   * - partition chains
     - 4 chains of 2,392, 2,393, 2,393 and 2,393 flops, three inverting
     - shift in exactly their length
   * - top chains
     - 24 partition chains as above; top chains of 1,129, 1,129 and 1,129
       (inverting) and 70
     - shift in exactly their length
   * - register stages
     - 6 for every partition, synthesized and routed
     - equal, at most 8
   * - channels
     - 9.828 um between columns, 9.720 um between the rows
     - 10 um
   * - outline
     - 192.78 by 141.48 um and 637.416 by 318.6 um
     - as fixed at RTL freeze
   * - partition utilization
     - 60.8% routed
     - 62% routed

FIR unit bench
--------------

``make check-fir`` builds the FIR alone with its coefficient and history macros
and compares every output with the filter formula of the specification, sample
by sample, with a reference held in the bench. The main run covers all three
rates, lengths 0 to 63 (those over the limit are clamped), random and
saturating coefficient banks, exact rounding ties, swaps while the partition is
stopped, at slot starts and on samples of an idle slot, withdrawn swaps, words
dropped while a swap is pending, and the history zeroed when the run state falls
and rises (17,025 results). The ``+sweep`` run takes every length from 0 to 32
and 40 and 63 at every rate and checks that every word move ends before the
next sample (58,771 results). The bench failed, as it must, with the result
captured one cycle early or late, with the first tap flagged one cycle early and
with a wrong Booth digit decode.
