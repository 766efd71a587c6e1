txdfe verification
==================

The top-level testbench ``txdfe_tb`` drives one ``txdfe`` through its ports only.
It was written from :doc:`specification` and :doc:`interface`, and compares the
output sample by sample with the reference model, whose cases and their
procedure are described in the document "Test cases". The simulator builds the
bench once and runs it once for each run below, from the project root, with the
clock period added as ``+period_ns``.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``txdfe_tb``
     - clocks, resets, the case flow, the port checks and the runs
   * - ``ahb_master``
     - AHB-Lite master with a request queue. It drives an address phase only on
       an ``hclk`` edge at which ``ahb_hready`` is high and holds it while
       ``ahb_hready`` is low, goes idle when ``hresetn`` falls and abandons its
       transfers, and drives a transfer posted while ``hresetn`` is low on the
       first edge after the release. It puts a transfer to another slave ahead
       of 12% of its transfers, but never ahead of the first after a reset or
       of one whose address phase a test has timed. It checks the two-cycle
       ERROR response and unknown values in a data phase.
   * - ``ahb_bus``
     - the bus model. It decodes each address phase from ``ahb_hsel`` and
       ``ahb_htrans``, holds the owner of the data phase in a register that
       ``hresetn`` clears, and drives the master's ``HREADY``, ``HRESP`` and
       ``HRDATA`` and the slave's ``ahb_hready`` from that owner: the slave's
       ``ahb_hreadyout`` in its own data phases, another slave with 0 to 3 wait
       states drawn from the run's seed, and otherwise the default slave, which
       is always ready with OKAY. It also checks the slave's ``ahb_hreadyout``
       and ``ahb_hresp`` outside the slave's data phases.
   * - ``symbol_source``
     - sends symbol words in file order or from one queue per subband, and can
       pass from the first to the second during a run. It offers a start word
       only while its ``sym_free`` bit is set unless the word is marked early,
       and holds every word until ``sym_ready`` takes it.
   * - ``sample_checker``
     - output grid, ``smp_mark``, bit-exact comparison in the case's windows, and
       the count of valid samples for the throughput figure

``clk`` runs at the period given by ``+period_ns`` (0.678 ns). ``hclk`` runs at
2.002 ns. The ratio of the two periods is 1,001/339, so the phase between the
clocks moves by 2 ps a cycle and the crossings are taken at every phase in 2 ps
steps. The run's ``+seed`` places the first ``hclk`` edge and draws the reset
phases and the sweep offsets. Runs with ``+verilator+rand+reset+2`` start every
register and memory of the design from random values.

Every run begins with both resets at their minimum length, ``rst_n`` low over 16
rising ``clk`` edges and ``hresetn`` low over 8 rising ``hclk`` edges, each released
at a random phase. The first transfer of a run leaves two ``hclk`` edges after
the release of ``hresetn``, since the slave refuses an address phase that it
samples in its own reset. Inputs change 1 ps after the clock edge, so that a
flop on a gated clock, whose edge comes a delta later, samples the value from
before the edge in every simulator. A reset changes at least 10 ps away from either
``clk`` edge, where its order against the checks would be free.

Case flow
---------

A case runs as its procedure states: reset, wait for the twiddles in
``STATUS``, the setup writes, ``SYNTH`` polled to 0, ``CTRL`` = 1 and one
``sym_sync`` pulse. The bench then sends the symbol words as fast as
``sym_free`` and ``sym_ready`` allow (an early start word of the case waits for
``sym_ready`` alone), issues each timed register write after its
sample or cycle, pulses ``sym_sync`` again where the case asks for it, and stops after
the last checked sample. ``ERROR[5:0]`` must then equal the case's late flags,
every other ``ERROR`` bit must be clear, and the flags must clear when written
back.

If the dut samples ``sym_sync`` at edge *e*, the top's output register must be
loaded with sample *n* at edge *e* + 99,313 + 3\ *n*, with ``smp_mark`` at sample
0. The bench finds edge *e* by sampling ``sym_sync`` itself, as the dut does.
``+last=N`` stops a case at sample *N*, before its own last sample. The
comparison then covers every window up to *N*, and only the case's own late
flags may be set.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - output grid
     - ``smp_valid`` at every expected edge after the first sample and at no
       other, and never before ``T_OUT`` or without a ``sym_sync``
   * - marker
     - ``smp_mark`` at the samples in the case's marks, clear elsewhere
   * - data
     - ``smp_i`` and ``smp_q`` equal to the model in every window, and zero while
       ``smp_valid`` is low
   * - unknown values
     - no X or Z on ``sym_ready``, ``sym_free``, ``smp_valid``, ``smp_mark``,
       ``ahb_hreadyout`` or ``ahb_hresp`` once the first reset has ended, nor on
       ``smp_i`` and ``smp_q`` with ``smp_valid``
   * - symbol port in reset
     - ``sym_ready`` and ``sym_free`` low at every ``clk`` edge while ``rst_n`` is
       low, with a word offered throughout
   * - output in reset
     - ``smp_valid`` and ``smp_mark`` low from the second ``clk`` edge of ``rst_n``
   * - ``sym_free`` after a start word
     - bit *k* clear for the 32 edges after the edge that takes a start word for
       subband *k*
   * - disabled partitions
     - ``sym_free[k]`` never set, and no word for subband *k* taken, while
       partition *k* has not been enabled since the last ``rst_n``
   * - AHB-Lite
     - ERROR in two cycles, at most 256 wait states, and no X in a data phase.
       The slave's ``ahb_hreadyout`` high while ``hresetn`` is low, looked at
       1 ps after the assertion, after each ``hclk`` edge and after each change.
       ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY at every ``hclk`` edge at
       which the slave owns no data phase, from the release of ``hresetn`` on
   * - watchdog
     - a cycle limit derived from the case length, and a stop after 40 failures

Runs
----

Each run is one entry of the bench's plusargs. The gate-level simulations and the
mutants repeat every run, so the checks are gathered into three runs, and each
pays the 99,313 cycles of ``T_OUT`` once. ``workload`` stops its case at sample
3,000 by default. ``+last=N`` sets another last sample, and ``+last=-1`` runs the
whole case. ``+halves=N`` keeps the timing of the ``regs`` case running for N more
half subframes and reads ``TIME`` after each boundary. The cycles are counted from
time 0 and include the resets, the twiddle load, the filter synthesis and
``T_OUT``.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it checks
     - design review
   * - ``+test=workload``
     - Six subbands at 30.72 Msps (30 kHz of 1,024 points and 60 kHz of 512
       points) with filters at their longest and every slot filled. Bit-exact
       from sample 0 to 3,000, where the run stops. ``FIGURE output_msps`` is
       counted over those 3,001 samples as valid samples per ``clk`` cycle times
       1,474.56.
     - R2-1
   * - ``+test=align +verilator+rand+reset+2``
     - From a random start, the resets of the table below in traffic, then the
       whole ``align`` case: the first symbols of six subbands at 15, 30 and 60
       kHz, the end of the first 15 kHz symbol and a second half subframe
       started by a second ``sym_sync``, with filters changed and withdrawn in
       play, late and early symbols, a partition stopped and enabled again, a
       saturated FIR and ``hresetn`` swept while the case plays. The checks of
       the case are listed in the second table below.
     - DR-1 to DR-5, R2-1 to R2-5, PF-1, PF-2
   * - ``+test=regs +verilator+rand+reset+2``
     - Reset value of every register. ``hresetn`` alone from an idle bus,
       three times: a write of ``FILTER0`` driven in the first ``hclk`` cycle
       after the release, with reads of ``FILTER0`` and ``ID`` behind it (the
       write must get ERROR and leave ``FILTER0`` as it was, the reads OKAY
       with the right data); a read of ``FILTER0`` in that cycle after a read of
       ``ID`` (ERROR, never OKAY with the data of the read before the reset);
       the write one cycle later (OKAY, with its effect). The bench fails when
       an address phase is not sampled on the planned edge. ``hresetn`` then
       falls in the wait states of a write, and both resets are released
       together with the same write in the first cycle, which must get ERROR;
       the reads behind it may get ERROR while the ``clk`` side is not yet
       alive, and ``FILTER0`` must read its reset value once the registers
       answer. Writable bits, distinct values in all six
       partitions against aliasing (written while the twiddle table loads, so
       that forwarded writes meet the synthesizer's writes on the ``cw_`` bus),
       ``MODE`` written while enabled, read-only
       registers, ten unmapped addresses (read 0, write ignored), byte and
       halfword transfers answered ERROR with no effect, back-to-back transfers
       with an ERROR among them, the write-one-to-clear ``ERROR`` with words of
       subband index 6 and 7, ``SYNTH`` and ``STATUS``, and ``CTRL.run`` without
       ``sym_sync``. After a ``MODE`` enable ``sym_free`` must rise within 400
       cycles, before any strobe, and never for an unsupported spacing and size
       nor for a partition that has no bank. In a running partition, a symbol
       cut short by a new start word and a word with no symbol open must flag a
       protocol error, beside an enabled unsupported mode that must flag a
       configuration error, while partition 4 runs its filter with no bank.
       Partition 4 then gets its first filter while the timing runs, and its
       ``sym_free`` must rise within 2,000 cycles.
       Partition 5 is then enabled after its first slot has begun and filled
       with a symbol for slot 5 of the other parity and one for slot 0. A third
       symbol (slot 4, other parity) follows at once with its start word twice,
       so that the second copy reaches the partition as its ready falls and
       waits in the partition's skid entry while the input holds. A second
       ``sym_sync`` brings slot 0 within 300 cycles, where the first symbol must
       be late and free its buffer, and the third symbol must then be taken and
       flag a protocol error. At slot 0 after a third ``sym_sync`` the third
       symbol belongs to the previous half subframe and must be flagged late.
       The sequence runs twice, the second time with the second ``sym_sync`` one
       cycle later, so that the word stays in the skid entry for an odd and an
       even number of cycles.
       Partitions 0 and 1 are then enabled at 60 kHz with 256 points (partition
       1 with a new filter), ``sym_sync`` restarts the count, and partition 0
       takes symbols for slots 3 and 4, so that both its buffers wait. 200
       cycles later a word of subband 0 with its start bit clear must be taken
       within 16 cycles and set ``ERROR[6]`` within 64, and a symbol of
       partition 1 must then be taken whole within 600 cycles.
       A start word for a disabled partition must hold the input.
       After an ``rst_n`` reset, which clears every bank, the run plays the
       ``first_filter`` case. Partition 4 is enabled with no bank and gets its
       first filter 55,000 cycles after ``sym_sync``, while partitions 0 and 2
       play their first symbols. The sum is compared bit-exact from sample 8,000
       to 10,999, around the start of partition 4's first symbol at 9,024.
       ``TIME`` must then read half subframe 0 and a cycle between the bench's
       counts from the ``sym_sync`` edge at the start and end of the read.
     - DR-3, DR-4, DR-5, PF-1 to PF-3

The ``align`` run applies the resets in this order before it plays its case.
Traffic here means the setup writes of the case without the wait for ``SYNTH``,
``sym_sync`` and the symbol words, which flow once the first partition in file
order has its bank, and the run waits for 300 of them before each reset.

.. list-table::
   :header-rows: 1

   * - phase
     - what it checks
   * - ``rst_n`` in traffic
     - ``rst_n`` alone at 16 cycles in the middle of a symbol and of a stream of
       register reads, then its start swept over one register write in steps of
       one ``clk`` cycle. Each time no word may be taken, reads in the reset must
       get ERROR, a read whose address phase is the first ``hclk`` edge after the
       reset must get ERROR or the right data, reads must get OKAY again within
       64 ``hclk`` cycles, and every register must be back at its reset value.
   * - both resets in traffic
     - Both resets together at their minimum lengths in traffic, then their
       start swept over one register write, with a read driven in the first
       ``hclk`` cycle after ``hresetn``, which the slave samples in its own reset
       and must answer with ERROR. In every other step ``rst_n`` is held past
       the end of ``hresetn``, so that the transfers behind the read meet a
       ``clk`` side still in reset.
   * - ``hresetn`` while the case plays
     - After sample 100,000, clear of the case's timed writes, ``hresetn`` alone
       at 8 cycles, its start swept in half ``hclk`` cycles over one register
       write, with two reads of ``FILTER0`` driven from the first cycle after
       each reset. The first must get ERROR, the second OKAY with the old or the
       new value, and the same value 64 cycles later. The case around it stays
       bit-exact.

The case then runs as its procedure states. It is compared from sample 0 to
84,999, from 86,000 to 105,999, from 174,616 to 177,615 and from 244,260 to
247,259. The bench sends its
words in file order until the symbol of the early start word is in, and from
one queue per subband after that.

.. list-table::
   :header-rows: 1

   * - samples
     - what the ``align`` case checks
   * - 0, 35,328, 245,760
     - Every enabled subband starts a symbol at each of the three samples,
       which the bench confirms from the case's modes and tags, and each lies
       inside a compared window with ``smp_mark`` at 0 and 245,760. A second
       ``sym_sync`` exactly one half subframe after the first (the bench
       confirms that it falls at cycle 737,280) restarts the half-subframe
       numbering, and the symbols of the second half subframe are tagged with
       parity 0. The output thus stays aligned across the restart, and each
       partition's NCO phase starts again from the new subframe mark, which the
       odd offsets of the case make visible. The NCO word of partition 1,
       written after sample 150,000, takes effect at that mark.
   * - before sample 0
     - Partition 3 sends its slot 2 start word at once after the last word of
       its previous symbol, with no buffer empty, so that the next word waits
       in the partition's skid entry. The input must be held for at least
       1,000 cycles.
   * - 20,000 to 52,864
     - Partition 2 gets a second filter while it plays, written into the bank
       that is not in use, and plays from that bank with its own length
       register from the slot start at 52,864. Partition 0 gets a filter after
       sample 28,000 and a second one after 31,000 while the first swap is
       pending, which the synthesizer must withdraw, and the second must be
       swapped in at 52,864.
   * - 44,096 and 52,864
     - In partitions 1 and 3 a symbol tagged for a slot that has passed is
       discarded at the slot start at 44,096, zeros play in that slot, and the
       next symbol plays in its own slot from 52,864. ``ERROR`` flags exactly
       those partitions and clears when written back.
   * - 38,000 to 175,616
     - Partition 4 gets a second filter while it plays, in use from sample
       70,400, and is stopped by ``MODE`` at sample 85,000 in the middle of its
       symbol, with a symbol for slot 5 waiting in its other buffer. It is
       enabled again at 87,000 and must stay silent from cleared history and
       interpolator. The stop must discard the waiting symbol without a late
       flag, and the symbol for slot 5 that is sent after the restart must play
       in its slot from 175,616.
   * - 70,400 to 105,472
     - Partition 5, with five unscaled transform stages, plays a full-scale
       symbol that saturates its transform and its FIR.
   * - after the split
     - No word may be held more than 64 cycles by ``sym_ready``, and some start
       word must wait on ``sym_free`` for at least 1,000 cycles while other
       subbands go on, or the case did not exercise the flow control. No
       configuration error (dropped coefficient write) may be flagged.

The design review names some checks by the runs that held them before they
were gathered into ``align`` and ``regs``.

.. list-table::
   :header-rows: 1

   * - former run
     - now
   * - ``mix_free``
     - ``align``, after the split into one queue per subband
   * - ``late_filter``
     - ``align``, partitions 0, 2, 3 and 4, and ``regs``, whose ``first_filter``
       case gives a partition with no bank its first filter in play
   * - ``late_symbol``
     - ``align``, partitions 1 and 3
   * - ``reset_clk``, ``reset_both``
     - ``align``, before its case
   * - ``reset_hclk``
     - ``align``, while its case plays, with the saturated FIR in partition 5

Rules the bench assumes
-----------------------

The specification leaves these points open. The bench holds the design to the
rule given.

.. list-table::
   :header-rows: 1

   * - question
     - rule of the bench
   * - edge at which the top's output register holds sample 0
     - edge *e* + ``T_OUT`` when ``sym_sync`` is sampled at edge *e*
   * - settling time after ``rst_n`` during which the slave may answer ERROR
     - at most 64 ``hclk`` cycles from the release
   * - a transfer whose address phase falls just after ``rst_n`` goes low
     - ERROR from 3 ``hclk`` cycles after the fall, and before that ERROR or a
       correct OKAY
   * - a transfer in flight when ``rst_n`` falls
     - ERROR or OKAY, never lost, and a write must not land after the reset
   * - ``MODE`` written while enabled, with enable still set
     - the register keeps its value, as the write does not take effect
   * - ``STATUS`` bit 25 while the twiddles are computed after reset
     - not checked
   * - edge at which ``sym_free[k]`` falls after a start word
     - the edge that takes the start word
   * - outputs in reset
     - ``smp_valid`` low from the second ``clk`` edge with ``rst_n`` low
   * - order of the symbol words
     - file order, as the procedure states, except in ``align`` after its
       early symbol, where each subband has its own queue
   * - a symbol in a buffer when ``MODE`` stops its partition
     - discarded without a late flag
   * - a partition enabled again after a stop
     - plays the symbols of later slots from cleared history and interpolator
   * - ``sym_free`` of an enabled partition with no bank
     - low
   * - the sample from which a partition stopped by ``MODE`` is silent
     - within 1,000 samples of the sample that releases the write
   * - a symbol that plays when a later ``sym_sync`` restarts the count
     - not checked, since only the READY buffers are judged at the slot 0 that
       follows

Results
-------

The table gives the last run of every entry against the RTL, as the sign-off
command ran them four at a time on a shared machine (load average 3 to 4),
and the same runs in the four-state simulator, which starts every register
unknown. Times are the simulator's wall-clock seconds, whose sum is the sign-off
figure ``rtl_simulation_s``, and vary by half or more with the load.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - seconds
     - two-state
     - four-state
   * - ``workload``
     - 151,976
     - 2.9
     - pass, ``FIGURE output_msps 491.520000``
     - pass
   * - ``align``
     - 911,894
     - 20.4
     - pass, 21 of 21 first accesses after ``rst_n`` in the first ``hclk``
       cycle, all ERROR, first accesses after both resets 10 OKAY and 10 ERROR,
       the early start word held the input for 72,136 cycles, a start word
       waited 525,825 cycles on ``sym_free`` and no word stalled after the split
     - pass
   * - ``regs``
     - 175,430
     - 3.6
     - pass, 3,000 samples of ``first_filter`` compared, ``TIME`` read 132,345
       cycles after ``sym_sync`` in a read that spanned 132,333 to 132,357
     - pass
   * - all three
     - 1,239,300
     - 26.9
     -
     -

The nine runs that held these checks before took 2,157,996 cycles and 44 to 52
s on the same machine, since each of them paid ``T_OUT`` and most of them the
filter synthesis as well. ``align`` must reach the second half-subframe boundary
(737,280 cycles plus ``T_OUT``) and so takes most of the cycles. Its resets add
41,000 cycles ahead of its case, because their traffic starts without waiting
for the filters. ``regs`` pays ``T_OUT`` for its ``first_filter`` case, which
with the reset and the filter synthesis before it adds 145,000 cycles and
about 3 s. The three runs stay within the 40 s that the sign-off command
advises for the whole bench.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage of the RTL over the three
runs (``signoff run signoff/txdfe.toml --only coverage``) and draws mutants of the
RTL that the runs must catch (``--only mutants``). The last runs on the RTL gave
these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - required
   * - lines
     - 99.69 % (1,604 of 1,609)
     - 90 %
   * - branches
     - 98.94 % (650 of 657)
     - 90 %
   * - mutants over all modules
     - 28 of 30 caught, and one more set aside by the command as a scan-mode
       change
     - 26 of 30
   * - mutants in control logic
     - 19 of 20 caught
     - 14 of 20

Seven branches are not reached. The first six cannot be reached by any input
at the specified clocks and reset lengths. The last one needs a longer run.

.. list-table::
   :header-rows: 1

   * - place
     - reason
   * - ``sb_timing``, ``else if (strobe)`` under the output tick
     - ``Y_PHASE`` is 0, so a strobe always makes an output tick and the branch
       below it is never taken
   * - ``coef_synth``, ``if (!wr_valid)`` in WITHDRAW, LENGTH and SWAP, the
       waiting arm
     - the three states are entered only with the write buffer empty, so their
       write always leaves in the first cycle
   * - ``reg_bank``, a request while not ``alive``
     - the AHB-Lite slave drops its request within about 9 ns of the fall of
       ``rst_n``, before a ``clk`` reset of 16 cycles (10.8 ns) ends
   * - ``reg_bank``, ACCESS held by a pending forward
     - a forwarded write leaves the arbiter within 8 ``clk`` cycles, and the next
       request needs four synchronizer stages, about 16 ``clk`` cycles at 500 MHz
       on ``hclk``
   * - ``timing_gen``, the strobe at the wrap of the count
     - needs 737,284 cycles without a ``sym_sync``. ``align`` is the only run
       that long, and it restarts the count at exactly that cycle. ``regs``
       with ``+halves=1`` reaches it.

Three mutants survive. One needs a run far longer than the budget allows, and
the other two are equivalent.

Bit 1 of the half-subframe number reaches no port but ``TIME``. Every
``sym_sync`` clears the number, the strobes carry only bit 0 as
``tim_subframe``, and the symbol tags carry only the parity, so the bit first
shows 1,474,556 cycles after a ``sym_sync``. ``regs`` with ``+halves=2`` reads
``TIME`` after the second boundary and catches the mutant, applied by hand to a
copy of ``timing_gen``, with ``TIME reads half subframe 0 cycle 1009, expected
half subframe 2 cycle 999 to 1021``. That run takes 1,518,654 cycles and 27 s,
more than the three runs together, because the simulator spends about as long
on a cycle with every partition idle as on one in play. The sign-off command's
runs therefore leave ``+halves`` out, and from release 3.0.1 ``make signoff``
plays ``regs`` with ``+halves=4`` as a step of its own (section "The long run
of TIME" below).

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``timing_gen``, bit 1 of the half-subframe number stuck at 0
     - caught only by ``regs`` with ``+halves=2`` or more, which the sign-off
       command does not play; ``make check-time-mutant`` shows it caught from
       release 3.0.1
   * - ``fir_schedule``, the load of ``phase`` on every cycle without
       ``x_valid`` instead of with it
     - equivalent, because the sample count changes only after ``x_valid`` and
       ``phase`` is read only in the cycle after it
   * - ``nco``, ``mix_valid[2]`` stuck at 1
     - equivalent in releases 1.0 and 1.1, because the extra loads of ``out_q``
       all take the Q products of the sample that ``out_q`` already holds; not
       in 2.0, see below

The partition's own run draws its mutants from the partition's modules alone.
Three survived its draw in :doc:`../runs/subband-10-signoff`, and the run of
release 1.0 (:doc:`../runs/release-1.0`) drew two more control mutants that
survived, in ``ifft_butterfly`` and ``sb_timing``. One was a gap in
``regs``: the cut-short symbol and the stray word that follows it set the same
sticky ``ERROR`` bit, so a mutant that never flags a stray word passed. ``regs``
now clears the flag after the cut symbol and sends the stray word alone, and
fails on that mutant, applied by hand to a copy of ``sb_input``, with
``register 00c read 00000000, expected 00000040``. Three are equivalent. The
fifth changes only the partition's ``smp_first`` output, which the top leaves
open, so no testbench of the block can see it. That output, and the queue of due
times behind it, serve nothing in the block; this is a known weakness of the
frozen RTL, whose cells a partition-level bench would need to cover.

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``sb_input``, ``!sym_tag[3]`` of the stray flag stuck at 0
     - caught by ``regs`` since the stray word is sent on its own
   * - ``fir_schedule``, the ``rst || !run`` clear of ``write_pending``,
       ``move_pending`` and ``boundary_pending`` stuck at 0
     - equivalent. While ``run`` is low the clear owns both history macros for
       132 cycles, ``run`` returns only at the end of a full clear, and a move
       that issues after it carries only zeros from a cleared ``assembly`` and
       ``boundary``. A probe in a copy of the RTL showed the stale flags held
       for thousands of cycles in ``regs`` and ``align``, with the bench passing
       on the mutant
   * - ``sincos``, bit 0 of ``rb_low_s8`` stuck at 0 in ``rb_sum``
     - equivalent in every instance. The other addends have 0 in bit 0, so the
       bit makes no carry and changes only ``rb_sum[0]``, and ``ca_s9`` reads
       only ``rb_sum[30:14]``. The command's proof of it took about 18.5 s of
       its 20 s of CPU time in two runs, as its log's times show, so a busy run
       can leave it undecided and list it as a survivor
   * - ``ifft_butterfly``, the ``!phase[0]`` load of ``cosine`` stuck at 1, so
       that it loads in every cycle
     - equivalent. While the transform is busy the twiddle table is read only in
       odd cycles and never written, because its load ends before the first
       transform can start, so the odd-cycle load takes the word that the even
       cycle took. An idle transform can leave a different ``cosine``, but the
       even load at the end of busy cycle 0 replaces it, and the six stages to
       the result words are refilled before the first write in cycle 14
   * - ``sb_timing``, bit 1 of ``due_write + 3'd1`` inverted
     - not equivalent at the partition, where ``smp_first`` pulses are lost or
       added. The top leaves ``smp_first`` open and ``first`` feeds nothing
       else, so no port of ``txdfe`` shows the mutant and the top testbench
       cannot catch it

Release 1.1
-----------

Release 1.1 adds ``ERROR[19]``, the clipped-sum flag. Its testbench and model were
a patch in ``eco/`` on a copy of the tree; release 2.0 folds them into ``tb/``,
``model/`` and ``rtl/``, and both levels' bench runs include the clip run.
The end check of every case now also requires bit 19 to read 0, since no
committed case clips (a model test holds every case to that), and a fourth run
exercises the flag.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it checks
     - design review
   * - ``+test=clip +verilator+rand+reset+2``
     - Six equal partitions (60 kHz, 256 points, no scaling, a filter of DC gain
       1, NCO at 240 kHz) play a constant level, so the sum is a rotating
       carrier whose samples are multiples of 6 and reach a rail only when
       clipped. At level 6,000 and ``SUM_SHIFT`` 0: ``ERROR`` reads 0 before the
       first clip and the synthesizer reads idle before and after it; the first
       burst sets bit 19, a write of 0 keeps it and a write of 1 clears it; a
       burst of I high, Q high, I low and Q low alone each sets it; a clear is
       swept across the edge that takes the last clipped sample in, and the bit
       must read 1 wherever the clear meets a clip; at ``SUM_SHIFT`` 1 nothing
       flags for a whole turn. At level 5,461 the peaks sit at ±32,766 and the
       bit must stay clear for five quarter turns.
     - EC-3

The clear sweep predicts the ``clk`` edge at which a register write takes effect
from the ports: the request rises on the ``hclk`` edge after the address phase,
passes the two flops of the synchronizer, is copied at the next ``clk`` edge and
written at the edge after, and a sample seen at the port at edge *E* reaches
``ERROR`` at edge *E*. The rule held exactly on the RTL.

One run of the sign-off command's bench groups on the patched design gave:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - seconds
     - result
   * - ``workload``
     - 151,976
     - 2.7
     - pass, ``FIGURE output_msps 491.520000``
   * - ``align``
     - 911,894
     - 18.2
     - pass
   * - ``regs``
     - 175,625
     - 3.6
     - pass
   * - ``clip``
     - 141,203
     - 2.4
     - pass, 3,718 clipped samples in 14 bursts
   * - all four
     -
     - 24.5
     -

Lines were covered at 99.69% (1,608 of 1,613) and branches at 99.09% (651 of
657). The branch added since 1.0 (the waiting arm of the synthesizer's
withdrawal) is reached only at the first ``clk`` edge of the clip run's random
start, before the reset acts. Mutants: 28 of 30 caught in all modules (one set
aside as a scan-mode change) and 19 of 20 in control logic. The survivors are
the three of the table above (``nco`` ``mix_valid[2]``, ``timing_gen``
``number[1]``, ``fir_schedule`` ``x_valid``). The two mutants drawn in ``sum6``
and ``reg_bank`` were caught by ``clip``.

Eight wrong variants of the new logic were built in a scratch copy and run on
``clip``: clear winning over set, the flag from I only, the compare ahead of
``SUM_SHIFT``, bit 19 left off the read, the flag taken only while the
synthesizer is busy (a stand-in for a gated clock), an upper threshold of
32,765 and a lower one of -32,764 all failed. An upper threshold of 32,766
passed. This is a known weakness of the run: because every sum is a multiple of
6, no sample reaches exactly 32,767 or -32,768, so a threshold wrong in its
lowest bits is not seen. The clip run also checks the rails, the multiples and
the exact peaks rather than comparing each sample with the model.

Release 2.0
-----------

Release 2.0 is judged on power over the span of each case's checked output
samples. A fifth run plays the partial-load case of the document "Test cases"
through the workload test, beside the full load of ``workload``.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it checks
     - design review
   * - ``+test=workload +case=partial +last=20792``
     - Three subbands, one at each rate (30 kHz of 256 points at 7.68 Msps, 15
       kHz of 1,024 points at 15.36 Msps and 60 kHz of 512 points at 30.72
       Msps), with filters at half their longest length, and partitions 1, 3
       and 5 never enabled, so their ``sym_free`` must stay low. Bit-exact from
       sample 17,792 to 20,792, where the run stops. Partition 0 cannot play
       slot 0 at 7.68 Msps, so the checked samples start at the first sample
       of its slot 1, and all three subbands play in them.
     - CG-1, CG-2

The power window of a case runs from the ``clk`` edge that loads its first
checked sample into the output register (``smp_valid`` of ``sum6``) to the edge
that loads its last one. ``scripts/power_window CASE`` builds the bench with a
probe bound into ``txdfe`` (``sim/power_window.sv``), plays the case through the
workload test (``--last N`` passes ``+last=N``) and prints ``from_ns`` and
``to_ns``. It fails when the bench fails, when the bench plays another range
than the case's windows and the test's cut give, or when the probe does not see
both samples. The first rising ``clk`` edge comes at 0.339 ns, so edge *k* lies at
(*k* + 0.5) × 0.678 ns.

.. list-table::
   :header-rows: 1

   * - case
     - checked samples
     - edges
     - ``from_ns``
     - ``to_ns``
     - cycles
   * - ``workload``
     - 0 to 3,000
     - 142,949 to 151,949
     - 96,919.761
     - 103,021.761
     - 9,000
   * - ``partial``
     - 17,792 to 20,792
     - 168,970 to 177,970
     - 114,561.999
     - 120,663.999
     - 9,000

The ``workload`` run ends 27 edges after its last window edge (151,976 cycles)
and the ``partial`` run 26 (177,996 cycles).

One run of the sign-off command's bench group on the RTL, four runs at a time,
gave these simulator wall times:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - seconds
     - result
   * - ``workload``
     - 151,976
     - 3.0
     - pass, ``FIGURE output_msps 491.520000``
   * - ``align``
     - 911,894
     - 16.8
     - pass
   * - ``regs``
     - 175,625
     - 3.4
     - pass
   * - ``clip``
     - 141,203
     - 2.5
     - pass
   * - ``workload``, ``partial``
     - 177,996
     - 3.1
     - pass, ``FIGURE output_msps 491.520000``
   * - all five
     -
     - 29.5
     -

The sixth run, ``+test=workload +case=rewrite +last=4999``, was added after the
surviving mutants of the top's draw (below). On the gated RTL the simulator is
slower: one run of the bench group on an idle machine, six runs at a time, took
38.5 s (``align``), 4.3 s (``clip``), 6.0 s (``regs``), 7.1 s (``partial``),
4.3 s (``rewrite``) and 6.7 s (``workload``), 67 s in all, against 29.5 s for
five runs of the ungated RTL above. ``align`` alone went from 16.8 s to 38.5 s.
The profile (run record "Testbench run time on the gated RTL") shows no extra
scheduling pass. Each of the 638 gates clocks a trigger of its own, about 620 in
all against 121 in release 1.1, and the simulator evaluates every trigger about
four times per clock or bench event. The model that the sign-off command makes
from the kit's Liberty also costs a table lookup per gate. With the project's
model of the gate under the configurations' ``[sim] models`` the six runs took
45 to 56 s (64 to 78 s with the command's model, on the same shared machine),
but the command's help scopes that key to delay lines, oscillators and the
project's own cells, so the trial was not kept. The bench stays over its budget
of 40 s for all runs together. The sign-off command notes this and
passes, and its gate-level and mutant runs take longer; it is listed as a miss
in the release notes.

Clock gates
^^^^^^^^^^^

The bench is release 1.1's and was not changed for the gates: every run must
give the same outputs in every cycle with the gates as without them. Its runs
pass on the gated RTL, and the sign-off command's gate-level runs pass on the
synthesized and the final netlists of both levels, from three random starts and
from all ones. The short filters of ``clip`` (3 tap cycles) and ``align`` show at
once an operand held in front of a free accumulator (CG-3); with the
accumulator's gate held open, the FIR unit bench gives 10,227 errors. The
``align`` run stops partition 4 after sample 85,000 and enables it after 87,000,
so the history clear and the NCO's phase must run while it is disabled (CG-4).
The four-state reset run covers the gates' enables in reset, and the scan shift
simulation shifts every chain through the gates with ``scan_en`` on their test
enable. Equivalence proves each routed netlist equal to the RTL with every gate
as an enable. The gating check (``make check-gating-subband`` and
``check-gating-txdfe``) holds the netlists to the specification's clock gate
table.

A gate's enable held on is invisible to a functional run, and so is much of the
logic that feeds only enables. The mutant draw of release 2.0 left these
survivors in the partition, each analysed and none changed in the design:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - analysis
   * - ``fir_schedule``: the ``rst || !run`` clear of ``write_pending``,
       ``move_pending`` and ``boundary_pending`` stuck at 0
     - Equivalent at the ports. The history clear starts in the first cycle
       that ``run`` is low and owns both history macros for 132 cycles, and
       ``run`` returns only after a full clear. The stale write and move that
       issue after it carry only zeros, since the clear zeroes ``assembly`` and
       reloads ``boundary`` from zeroed words; a move that waits on
       ``far_left`` is overwritten by the next ``start``. It adds a few SRAM
       accesses of zero words. Release 1.0 lists the same mutant.
   * - ``sb_timing``: bit 1 of the constant in ``count_phase == 2'd2`` of
       ``phase_next`` inverted
     - Equivalent. ``phase_next`` is read only against ``x_phase``, which is 2
       at every rate, and neither the mutated values (0 and 3) nor the
       original ones (1 and 0) equal 2. A formal equivalence check of the two
       modules, with the clock gate as a black box, proved every register,
       output and gate enable equal.
   * - ``fir_mac``: the reset of ``tap_delay`` stuck at 0
     - Logic that only gates clocks. ``tap_delay`` drives only the enables of
       the five operand and accumulator gates, each ORed with ``rst``, and
       zeros fill it within six reset cycles because ``tap`` is reset
       upstream. A k-induction proof on z3 showed the enables equal in every
       cycle for any reset of six cycles or more (it fails at five); the
       specification's minimum is 16.
   * - ``sb_timing``: bit 1 of ``due_write + 3'd1`` inverted
     - Visible only at the partition's ``smp_first``, whose pulses are lost or
       moved from the second played slot on. The top leaves ``smp_first``
       open, so no port of ``txdfe`` shows it and the top testbench cannot
       catch it. The known weakness of release 1.0.

The top's draw of release 2.0 left three survivors. Two were gaps in the runs,
and a sixth run, ``+test=workload +case=rewrite +last=4999``, now catches both
(the case is described in the document "Test cases"); it takes about 2.5 s.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - analysis
   * - ``fir_coef``: ``!we`` stuck at 1 in ``ce && !we`` of ``arrive``
     - Logic that opens clock gates where nothing reads. The gates of
       ``read_at_macro`` and ``read_at_array`` then also open after each write
       of a queued coefficient word, and load the word that the write replaces.
       The schedule writes only in a cycle without a coefficient read, and
       every word that a tap cycle takes from ``read_at_array`` arrives in the
       cycle of its own move, so it replaces a stale word before that word can
       be used; lanes past the last word get a zero coefficient from
       ``pair_count``. A proof with abc pdr on ``fir_schedule``, over every
       rate, lengths clamped as in ``fir_bank`` and coefficient words in any
       cycle, with the gates modelled as a latch and an AND, showed that no tap
       cycle selects a stale word through an unmasked lane; without the mask
       the same check fails within 12 cycles.
   * - ``sb_regs``: ``len0[5]`` stuck at 1 (partition 3)
     - A gap. Bank 0 then always runs at the longest length that the rate
       allows, so a shorter filter in bank 0 also takes the words after it.
       ``align`` catches it in partitions 0, 2 and 4, whose second filters go
       to bank 0, but every other case gave partition 3 one filter, in bank 1.
       ``rewrite`` writes bank 0 of every partition over a longer filter and
       fails from output sample 0 with the mutant in any partition.
   * - ``nco``: ``mix_valid[2]`` stuck at 1 (partition 1)
     - A gap. In 2.0 ``mix_valid[2]`` also enables the gate of ``out_q``, and
       the mixer's product registers stop with the subband and keep the last
       sample's products, which ``out_q`` takes again in the first cycle of a
       restart; the partition sends them in the three samples before the first
       new one. ``align`` stops and enables only partition 4. ``rewrite`` stops
       and enables the other five and fails at samples 3,017 to 3,019 with the
       mutant in partition 1.


Releases 2.1 and 2.2
--------------------

Release 2.1 changes no function, so the bench is release 2.0's, held equal to
the locked copy, and passes unchanged on the RTL and on both levels' final
netlists. ``ID`` reads 0x7D5E0601 through the revision wrapper's tie cells, which
the simulator takes from their models in ``sim/cells``. The four-state run
elaborates the wrapper with those models and checks ``ID`` after each reset
order. The partition's mutant draw caught 28 of 30 (one proved equivalent, one
set aside by the command's rule for an SRAM's idle pins) and 18 of 20, the top's
29 of 30 and 20 of 20. Every survivor is one of 2.0's and is analysed above. The
spare cells are added in the layout only, so no simulation on RTL sees them; the
gate-level runs of the final netlists carry them with tied inputs, and the
equivalence proof of each routed netlist (``make equiv-subband``,
``equiv-txdfe``) passes with them present.

Release 2.2's bench, model and case generator are changed by the patch, and the
patched copy's own document "txdfe verification" describes its new case
``reset_shift`` and the changed reset checks. The sign-off of ``txdfe_eco2`` runs
the seven runs of the patched bench on the patched RTL, on its synthesis onto
the spare kinds and on the ECO's final netlist. The figures are in the run
record "Release 2.2", and the case's failure on the unpatched RTL in the run
record "txdfe_eco2-01".

Release 2.2: the patched bench
------------------------------

Release 2.2 resets ``SUM_SHIFT`` to 3, and ``ID`` reads 0x7D5E0602. The bench
expects 3 among the ``regs`` run's reset values and in the register check after
every reset of ``align``, and 0x7D5E0602 in every read of ``ID``, including the
first access after each reset. The four-state reset run reads ``ID`` as
0x7D5E0602 too. The writes of ``SUM_SHIFT`` in ``regs`` and ``clip`` stay as
they were.

The release's RTL, bench, model and cases are a patched copy under the build
folder. The bench reads its cases from the folder that ``+cases`` names
(``tests/cases`` by default), and the ECO's design file passes the copy's
folder to every run. Every committed case writes ``SUM_SHIFT`` at setup, so
their outputs do not change. The patched generator writes one more case into
the copy, which a seventh run plays.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it checks
     - design review
   * - ``+test=workload +case=reset_shift +last=2999``
     - Six subbands at 30.72 Msps that never write ``SUM_SHIFT``, each a
       carrier at the largest level for which six parts cannot clip at the
       reset value, in phase every 256 samples. Bit-exact from sample 0 to
       2,999, and ``ERROR[19]`` must stay clear. With any other reset value
       the samples differ from sample 0 on, so the run fails.
     - MO-1, MO-5

Release 3.0
-----------

Release 3.0 checks every partition's marks at the hub and flags partition *k*
in ``ERROR[20+k]`` (see the specification's section "Alignment check"). ``ID``
reads 0x7D5E0603. The bench is release 2.2's patched bench, now in ``tb/``, and
every check that it made stays. Every read of ``ID`` expects 0x7D5E0603, in the
four-state reset run as well.

Alignment flags in every run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The bench follows the arming rule from the register writes and ``sym_sync``
pulses that it makes itself. A ``sym_sync`` sampled at edge *S* with
``CTRL.run`` set starts the reference, whose marks lie at *S* + 99,310 +
737,280\ *j*. A write of 0 to ``CTRL.run`` stops it until the next ``sym_sync``.
A write to ``MODE``\ *k*, taken or not, keeps partition *k* disarmed up to the
first mark that comes more than 64 cycles after the write's transfer ends, which
covers the forward over the ``cw_`` bus with margin. A disabled partition stays
disarmed, and ``rst_n`` clears the whole state. At the end of every case, before
``ERROR`` is read, the bench prints for each partition the edge from which it is
armed, and it fails when no partition has been armed for at least 16 cycles.
``ERROR[25:20]`` must read 0 there, as the case end check already required of
bits 31:20. The ``clip`` run reads the whole of ``ERROR`` at each of its checks.

The table gives the arming in the runs of the results below. Edges count from
time 0 of the run.

.. list-table::
   :header-rows: 1

   * - run
     - last ``sym_sync`` edge
     - armed from edge
     - last edge
     - armed at the end
   * - ``workload``
     - 43,636
     - 142,946
     - 151,976
     - all six
   * - ``align``
     - 808,013 (the second, 737,280 after the first)
     - 907,323
     - 911,894
     - all six, partition 4 again after its ``MODE`` writes at samples 85,000
       and 87,000
   * - ``regs``
     - 43,267 (``first_filter``)
     - 142,577
     - 175,625
     - 0, 1, 2 and 4; 3 and 5 disabled
   * - ``clip``
     - 5,248, then 146,722 after ``CTRL.run`` was cleared and set
     - 104,558, then 246,032
     - 328,762
     - 0 to 4, partition 2 at its new spacing; 5 disabled
   * - ``partial``
     - 16,281
     - 115,591
     - 177,996
     - 0, 2 and 4; 1, 3 and 5 never enabled
   * - ``rewrite``
     - 5,249
     - 104,559
     - 119,584
     - partition 4 only; the other five were written after sample 3,000 and
       are armed again from 841,839, past the end
   * - ``reset_shift``
     - 7,139
     - 106,449
     - 115,473
     - all six

Stopped timing, a new spacing and thresholds in ``clip``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``clip`` now stops and restarts the timing and closes the weakness of its
thresholds. After the clear sweep, with every check armed and before the first
samples of slot 1 (output sample 9,024) reach the hub, it clears ``CTRL.run``,
and ``STATUS[24]`` must read 0. The partitions play on, so the rest of the run
sees the same output, and the first samples of slot 1 of all six partitions
reach the hub while the reference stands still (AL-1). Partition 2 has also
played slots 2 and 3 at 60 kHz.

After the run's former checks, ``MODE`` of partition 2 is cleared and written
with 30 kHz of 256 points, partition 5 is disabled, ``NCO`` is set to 0 in
partitions 0 to 4, and the new symbols are sent once the stopped count has
passed its last slot start. ``CTRL.run`` is then set and ``sym_sync`` pulsed a
whole number of output samples after the first (141,474 cycles). The sample
checker moves to the new grid and takes the old count's samples up to the new
sample 0, on the same grid and without a mark.

In the first three 60 kHz slots of the new half subframe, partitions 0, 1, 3 and
4 play constant levels, which the unscaled transform, the filter of DC gain 1
and NCO 0 pass unchanged, and partition 2 plays a symbol of zeros. Each slot is
watched from 3,000 cycles after its start to 3,000 cycles before the next,
because the symmetric filter moves toward the next level half its length ahead.
``ERROR[19]`` is cleared at the start of the window and read at its end.

.. list-table::
   :header-rows: 1

   * - slot
     - parts in I
     - parts in Q
     - output in the window
     - ``ERROR[19]``
   * - 0
     - 8,192, 8,192, 8,191, 8,192 (32,767)
     - four of -8,192 (-32,768)
     - I 32,767, Q -32,768
     - must stay 0
   * - 1
     - four of 8,192 (32,768)
     - four of -8,192 (-32,768)
     - I 32,767, Q -32,768
     - must be set
   * - 2
     - as in slot 0 (32,767)
     - three of -8,192 and -8,193 (-32,769)
     - I 32,767, Q -32,768
     - must be set

The output is the same in the three slots, so only the flag tells the sum at a
threshold from one beyond it. The run ends 3,000 cycles after the fourth 60 kHz
slot start, 79,680 cycles after the new reference mark, and reads ``ERROR`` as
0 with partitions 0 to 4 armed. It takes 328,762 cycles against 141,203 before.

The bench assumes two rules that the specification leaves open:

.. list-table::
   :header-rows: 1

   * - question
     - rule of the bench
   * - output while ``CTRL.run`` is clear
     - unchanged, since the partitions play on
   * - output samples after a ``sym_sync`` that comes a whole number of
       samples after the previous one, before the new sample 0
     - on the same grid, with no ``smp_mark``

Forced faults
^^^^^^^^^^^^^

A correct design never sets ``ERROR[25:20]``. A partition's marks come from its
own count, which the same strobe restarts as the reference, and its samples
travel in the same stations as its flags. A fault forced at the partition's
output port is therefore the only way to reach the bits, and the sign-off
command's bench may not reach into the design. ``tests/align/align_force.sv`` is
a second top-level module, built with the bench only for two runs that the
sign-off configuration does not list. It forces partition 2 (``+force_partition``)
at its port, between falling edges, for one output sample:

.. list-table::
   :header-rows: 1

   * - plusargs
     - forced fault
     - the bench expects
   * - ``+test=force_first``
     - ``smp_first`` high in the partition's output sample 100, which is a slot
       start at no spacing
     - ``ERROR`` reads exactly bit 22 after sample 3,000
   * - ``+test=force_mark``
     - ``smp_mark`` low in output sample 0 and high in sample 1, one output
       sample late
     - the same, and ``smp_mark`` at output samples 0 and 1, since the block's
       mark is the OR of the six (AL-3); every other mark check stays

Each run plays the ``workload`` case to sample 3,000. The bit is then cleared by
a write of 1, must read 0, and must still read 0 one half subframe (737,280
cycles) later, after the next reference mark. ``tests/align/align.mk`` holds the
targets:

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``check-align-forced``
     - both runs on the RTL of ``designs/txdfe.json``; with ``ALIGN_NETLIST=1``
       on the routed top (``build/txdfe/10_final.v``) with the partitions from
       their RTL
   * - ``check-align-forced-negative``
     - both runs without the forcing module, and the late mark forced on
       partition 3 where partition 2 is expected; each must end with BENCH
       FAIL
   * - ``check-align-mutant``
     - the mutant below, on a copy of the RTL

The netlist runs take the kit's combinational cell models and its ``dff.v``.
The kit's other sequential models rest on UDP tables, which the simulator does
not run as registers: with them the netlist lost the twiddle load and put its
first output sample one cycle early. ``tests/align/seq_cells.v`` gives the scan
flip-flops, the flip-flop with set and reset and the clock gates in their place,
with the kit models' functions.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - seconds
     - result
   * - ``force_first``, RTL
     - 889,320
     - 54
     - pass, bit 22 set, cleared and not set again
   * - ``force_mark``, RTL
     - 889,320
     - 53
     - pass, marks at output samples 0 and 1
   * - both, without the forcing module
     - 152,020
     - 8 to 10
     - BENCH FAIL, as they must: ``ERROR reads 00000000 ... expected 00400000``,
       and for ``force_mark`` also ``output sample 1 smp_mark 0, expected 1``
   * - ``force_mark`` on partition 3
     - 152,020
     - 10
     - BENCH FAIL, as it must: ``ERROR reads 00800000``
   * - ``force_mark``, release 2.1's routed top
     - 152,020
     - 11
     - BENCH FAIL, as it must on a top without the check; the 3,001 samples
       and both marks matched

The runs on release 3.0's routed top belong to its run record.

The partition's ``smp_first`` mutant
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The mutant of ``sb_timing`` that inverts bit 1 of the constant in
``due_write + 3'd1`` steps the write pointer of the queue of due first samples
by 3. The queue has four entries, read in order 0, 1, 2 and 3, while the writes
go to 0, 3, 2 and 1, and a read waits until the count equals its entry. Entry 1
is written only by the fourth played slot after the pointers are cleared (by
reset, a stop of the partition or a strobe that moves its count), and until
then holds the value that reset loaded. The first pulse of slot 0 is right, and
the pulses after it wait for entry 1. An entry of the same partition and
spacing holds one of its own slot starts, so a stale one fires on the grid and
only drops pulses, which is no error. The reset value fires a few hundred
cycles before a reference mark, almost a half subframe after the first pulse.
Only ``align`` runs that long, and there it falls after the restart, while the
check is disarmed.

``clip`` catches it because partition 2 plays slots 0 to 3 at 60 kHz, which
leaves entry 1 holding the count of slot 3. At 30 kHz after the restart, the
first pulse of slot 0 is right, and the next one comes from entry 1 at 79,680
cycles after the reference mark, a 60 kHz slot start that is none at 30 kHz.
``make check-align-mutant`` applies the edit to a copy of ``rtl/`` (and fails if
it changes other than that one line), builds the bench on it and plays
``clip``:

.. code-block:: text

   BENCH FAIL: register 00c read 00400000, expected 00000000 (mask ffffffff) (edge 328762, time 222901000)
   caught by +test=clip +verilator+rand+reset+2 +verilator+seed+5 +seed=5

The other six runs pass with the mutant.

Weaknesses of the runs
^^^^^^^^^^^^^^^^^^^^^^

The clip thresholds at exactly 32,767 and -32,768 are now tested in ``clip``
(above). Bit 1 of the half-subframe number reaches no port but ``TIME``, and
first shows 1,474,556 cycles after a ``sym_sync``. In release 3.0 no run read
it, so the ``timing_gen`` mutant of that bit was a listed survivor; release
3.0.1 reads it in a long run outside the command's bench (below).

The bits of ``ERROR[25:20]`` are set only by a forced fault, which no sign-off
run makes. The sign-off command's coverage therefore sees no set of a flag,
and its mutants that only keep a flag from being set survive; the forced runs
cover both outside it.

Results
^^^^^^^

One run of the sign-off command's bench group on the RTL, four runs at a time
on a shared machine (load average about 3.5):

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - seconds
     - result
   * - ``workload``
     - 151,976
     - 7.9
     - pass, ``FIGURE output_msps 491.520000``
   * - ``align``
     - 911,894
     - 48.3
     - pass
   * - ``regs``
     - 175,625
     - 7.6
     - pass
   * - ``clip``
     - 328,762
     - 12.9
     - pass
   * - ``workload``, ``partial``
     - 177,996
     - 10.9
     - pass
   * - ``workload``, ``rewrite``
     - 119,584
     - 5.4
     - pass
   * - ``workload``, ``reset_shift``
     - 115,473
     - 5.7
     - pass
   * - all seven
     -
     - 98.7
     -

An earlier run of the same cycles at a lower load took 82.6 s, with ``clip`` at
11.3 s, where release 2.2's seven runs had taken 77.2 s and ``clip`` 5.9 s. The
bench stays over its budget of 40 s. The partition's sign-off runs the same
seven runs through ``txdfe_tb.dut.u_subband0`` to ``u_subband5``, and they pass
there too. In the release run the seven runs took 79 s in the top's sign-off
(``align`` 39.1 s) and 84 s in the partition's, and both forced runs passed on
the routed top (run record "Release 3.0").
Release 3.0.1
-------------

Release 3.0.1 changes the model, the bench, the project's checks and the
documents, and leaves the RTL, the constraints and the layouts of release 3.0
as they are. Every check that the bench made in 3.0 stays.

Arming after a ``MODE`` write
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In 3.0 the model armed a check 3,000 cycles after a ``MODE`` write, and the RTL
arms it at the first reference mark at least 16 cycles after the forward has
left the register bank, so the earliest arming that the RTL allows had never
been exercised. The specification now gives both bounds, counted in ``clk``
cycles from the ``hclk`` edge at which the slave raises its request (section
"Arming after a ``MODE`` write"): a reference mark in cycles 4 to 19 is never
checked, one from cycle 28 always is, and one in cycles 20 to 27 may be either.
The model takes the same rule and returns the bits that must be set apart from
those that may be set; it uses the cycle of the forward where it is given one.

The bench's test ``mode`` (``+mode=`` names the case) plays ``partial`` to the
first reference mark after ``sym_sync`` and issues one ``MODE`` write against
it. To put the mark in an exact cycle of the write's count, the bench delays
``sym_sync`` by up to 31 cycles until an ``hclk`` edge falls inside the right
``clk`` cycle at least 60 ps from both of its edges, posts the write two and a
half ``hclk`` cycles before that edge, and fails when the transfer lands in
another cycle. In a run of the RTL, ``tests/align/align_force.sv`` reports the
cycles in which ``reg_bank`` takes the write and its forward leaves the buffer,
and the bench judges the mark exactly from them (checked from F + 16) and fails
when they lie outside the specification's bounds. On a netlist it judges by the
bounds. ``mode_force`` is the same run with the partition's mark forced one
output sample late at that reference mark.

.. list-table::
   :header-rows: 1

   * - case
     - write
     - mark in cycle
     - taken, forward (RTL)
     - the mark
   * - ``enable_late``
     - ``MODE3`` = 0x12, enabling
     - 29, just after the latest bound
     - 3, 4
     - checked
   * - ``enable_early``
     - ``MODE3`` = 0x12, enabling
     - 19, just before the earliest bound
     - 3, 4
     - not checked
   * - ``enable_taken``
     - ``MODE3`` = 0x12, enabling
     - 4, the cycle after the write is taken
     - 3, 4
     - not checked
   * - ``disable_taken``
     - ``MODE0`` = 0, disabling
     - 3, the cycle in which the write is taken
     - 3, 4
     - not checked (either by the bounds)

In the release run of 3.0.1 every case put its mark in the planned cycle, and
the RTL took each write in cycle 3 and let its forward leave in cycle 4, so the
earliest arming that the RTL allows (cycle 20) lay one cycle after the mark of
``enable_early``. The netlist runs took the same cycles, since the bench's
stimulus does not depend on the design, and judged ``disable_taken`` by the
bounds, which accept either outcome for a mark in cycle 3.

.. list-table::
   :header-rows: 1

   * - case
     - unforced, RTL
     - forced, RTL
     - forced, routed top
   * - ``enable_late``
     - ``ERROR`` 0, 5.5 s
     - ``ERROR[23]`` alone, 7.7 s
     - ``ERROR[23]`` alone, 7.3 s
   * - ``enable_early``
     - 0, 5.4 s
     - 0, 7.8 s
     - 0, 7.1 s
   * - ``enable_taken``
     - 0, 5.8 s
     - 0, 8.0 s
     - 0, 8.2 s
   * - ``disable_taken``
     - 0, 6.0 s
     - 0, 6.6 s
     - 0, 7.9 s

Each run takes about 115,800 cycles, and the runs go side by side with the
two forced runs of release 3.0, which took 62.8 and 60.2 s on the RTL and 67.4
and 67.5 s on the routed top. In ``make check-align-forced-negative``, which CI
runs (CI at ``3ae7464``), ``mode_force`` of ``enable_late`` without the forcing module
fails, as it must, with ``output sample 1 smp_mark 0, expected
1`` and ``ERROR reads 00000000 after the MODE3 write (late mark forced),
alignment flags expected 001000``.

``make check-align-mode-mutants`` builds the forced bench on two copies of the
RTL, each changed in one line of ``align_check``, and plays the four forced
cases on each:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
     - first failure
   * - ``MODE_SETTLE_CYCLES`` 15 to 14 (``settle_short``)
     - ``enable_early``
     - ``ERROR reads 00800000 after the MODE3 write (late mark forced),
       alignment flags expected 000000``
   * - ``forward_waiting`` left out of ``disarm`` (``forward_kept``)
     - ``enable_taken``
     - the same line

A shorter count arms the check at cycle 19 after a forward in cycle 4, where
``enable_early`` puts its mark. Without ``forward_waiting`` the check runs in
the cycle after the write is taken, the first in which the forward waits and
before ``settle`` is loaded, where ``enable_taken`` puts its mark. The other
three cases pass on each mutant. A count set to 0 or any value below 15 is
caught the same way as 14.

The bench's arming tracker, which prints the arming edge at the end of every
case, now takes the latest bound from the end of the write's transfer (the
request is raised before it) instead of 64 cycles, and no run's arming edges
changed. The model's 71 self-tests include the four cases, the bounds, a known
forward at F + 15 and F + 16, and an ignored write.

The long run of ``TIME``
^^^^^^^^^^^^^^^^^^^^^^^^

``make check-time-long`` plays ``regs`` with ``+halves=4`` on the RTL, which
reads ``TIME`` in half subframes 0 to 4, so bit 21 reads 0, then 1 from half
subframe 2 and 0 again in half subframe 4. The target fails unless the log
shows both changes, and shows its read check failing on a copy of the log
without the last read. The run takes 2,993,408 cycles and took 163 s in the
release run. ``make check-time-mutant`` holds bit 1 of the number in
``timing_gen`` at 0 on a copy of ``rtl/``, as the sign-off command's surviving
mutant does, and the same run then fails at the read after the second boundary
(171 s):

.. code-block:: text

   BENCH FAIL: TIME reads half subframe 0 cycle 1009, expected half subframe 2 cycle 999 to 1021 (edge 1518849, time 1029780000)

Both run in ``make signoff`` only, since together they add about eight minutes.

Cell models
^^^^^^^^^^^

``make check-cell-models`` (``tests/cells``) holds every cell model that a run
takes to the cell's function in the kit's Liberty of its flavour at SS, TT and
FF. Release 3.0's routed netlists place 255 kinds, 102 cells in up to three
flavours: 209 combinational (AND, AO, AOI, BUF, CKINVDC, FA, INV, MAJ, NAND,
NOR, OA, OAI, OR, TIEHI, TIELO, XNOR and XOR), 24 with state (``DFFASRHQNx1``,
``DFFHQNx1``, ``SDFHx1`` to ``SDFHx3`` and eight clock gates) and 22 filler,
decap and tap cells. The 1,299,556 vectors give every input combination, and
every sequence of three steps from each state with the data before the clock
and with the clock first. Four model sets are run: the alignment runs' models
(``build/align/cells.v``, with ``tests/align/seq_cells.v``) in Verilator, the
kit's own models with their UDP tables, which the scan shift runs take, in the
four-state simulator, and ``sim/cells`` in both.

The first run found that ``DFFASRHQNx1`` of ``tests/align/seq_cells.v`` held
``QN`` at 0 when ``SETN`` was released while ``RESETN`` stayed low, where the
cell and the kit's model give 1 (42,864 of the vectors). No run reached this,
because every instance ties ``RESETN`` high. The model now sets ``QN`` on that
edge, and all four sets pass. Each of eight damaged copies fails for its own
reason (listed in ``tests/cells/README.rst``), for example:

.. code-block:: text

   failed as it must: scan_mux: SDFHx1_ASAP7_75t_L: from IQN unknown, CLK D SE SI 0000 0011 1011: QN 1, the Liberty 0
   failed as it must: set_reset: DFFASRHQNx1_ASAP7_75t_L: from IQN 0, CLK D RESETN SETN 0000 0000 0000 0000 0001: QN 0, the Liberty 1

The check takes about a minute and runs in CI and in ``make signoff``. It
applies only 0 and 1, not unknown inputs, and leaves the models' timing out.
``check-icg-model`` stays beside it; its bench sets the enables with
nonblocking assignments in an ``initial`` block, which Verilator runs as
blocking, so its "enables after the clock" ordering is not what runs there,
while the new check orders them in a separate process.

The partition's mutant draw
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The partition's draw caught 29 of 30 at ``8662283`` and 28 of 30 at
``8343cf6``, with mutant 9 (bit 0 of ``rb_low_s8`` stuck at 0 in the
``sincos`` sum) the survivor that differed. That mutant is equivalent (see the
survivor table above). Applied by hand to a copy of ``8343cf6``, the seven runs
of the bench from the command's two starts passed with the unmutated bench's
text in all 84 runs, three repetitions one at a time and three four at a time,
at CPU times 3.8 to 6 times below the command's limit for each run (``align``
49.4 to 65.9 s against 254 s). The bench therefore depends only on its inputs.
The command proves a mutant equivalent under a limit of 20 s of CPU time, and
the proof of mutant 9 took about 18.5 s in two earlier runs of the partition,
while in the release run of 3.0, beside eight jobs, its log ends without a
verdict. The draw is the same in every run, and a mutant whose proof ends in
time is replaced by the next draw. In the release run of 3.0.1 mutant 9 was
proved and replaced by mutant 32, the ``count_phase`` compare of ``sb_timing``,
which the survivor table above shows equivalent, so the count stayed 28 of 30
with survivors 3 and 32. The difference lies in the command's time limit, not
in the project.

Weaknesses that remain
^^^^^^^^^^^^^^^^^^^^^^

The bench's seven runs still take 91 to 92 s in the sign-off against its goal
of 40 s. The ``MODE`` write cases never hold the forward behind synthesizer
traffic, so the arbiter's wait of up to 8 cycles, and with it the latest bound,
rests on the specification's derivation and not on a run; every case saw the
forward in the cycle after the write was taken. The netlist runs judge
``disable_taken`` by the bounds, which accept either outcome. The partition's
``smp_first`` mutant is still caught by ``clip`` alone.

Release 3.1
-----------

Release 3.1 is a new base layout of the top with release 2.1's partition. The
RTL changes only in the revision, so ``ID`` reads 0x7D5E0604, and every read of
``ID`` in the bench (``regs``, each reset of ``align``) and in the four-state
reset run expects that value. The bench gains the two ``MODE`` cases below, the
netlist runs take the forward's cycle from the partition's pins, and the
coupling check (:doc:`integration`, section "Crosstalk on the buses") joins the
project's checks. Every run and check of release 3.0.1 stays.

``MODE`` writes behind the synthesizer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In release 3.0.1 every ``MODE`` write found the write bus idle, so its forward
left in cycle 4 and no run came near the latest arming bound. Two cases now hold
the forward behind a synthesizer write. Before ``sym_sync`` the bench sets
``FILTER1`` to ``LEN`` 8 (64 coefficient pairs). Between ``sym_sync`` and the
``MODE3`` write it writes bit 1 of ``SYNTH``, timed so that one pair of the job
is granted in cycle 4 of the ``MODE`` write. Partition 1 is disabled in
``partial``, so the job and its swap change no output. The synthesizer wins the
tie and the forward takes the next slot, so it leaves in cycle F = 8 whether the
write is taken in cycle 3 or 4. The bench delays ``sym_sync`` until one ``hclk``
edge falls inside the cycle planned for each of the two requests, at least 60 ps
from both ``clk`` edges, and fails when either transfer lands in another cycle.

.. list-table::
   :header-rows: 1

   * - case
     - write
     - mark in cycle
     - forward F
     - the mark
   * - ``enable_wait_checked``
     - ``MODE3`` = 0x12, enabling, behind a ``COEF_DATA`` write to partition 1
       granted in cycle 4
     - 24, F + 16
     - 8
     - checked
   * - ``enable_wait_unchecked``
     - the same
     - 23, F + 15
     - 8
     - not checked

Both marks lie between the bounds, where either outcome is accepted, so the two
cases are judged by the exact F. On the RTL F comes from the probe of
``reg_bank``, as before. On the routed top it is the cycle in which the write
(``cw_valid`` with ``cw_addr`` 0x00) is at the ``cw_`` pins of the partition's
instance, less the fixed stages between the arbiter's grant and those pins. The
pins keep their names through layout, because the partition is a hard macro. The
stages are the hub's write bus register in ``u_cw_arbiter`` and the bus
stations of the bus plan (section Segments):

.. list-table::
   :header-rows: 1

   * - partitions
     - registers from the grant to the pins
     - stages
   * - 0, 3
     - hub, station b, station a
     - 3
   * - 1, 4
     - hub, station b
     - 2
   * - 2, 5
     - hub
     - 1

The synthesizer's pair is found the same way at partition 1's pins, counted
from the job's ``COEF_PTR`` write. On the RTL the bench also requires the pins
less these stages to give the probed forward and the probed grant of the
synthesizer, which confirms the counts. The bench fails when the pair is not
granted in cycle 4 or the forward does not leave in cycle 8, and a forced run
fails when a mark that must be checked was never forced. Every enabling
``MODE`` case on the routed top is now judged by F from the pins.
``disable_taken`` depends on the cycle in which the write is taken, which the
netlist does not show, and is still judged there by the bounds. The unforced
runs of ``make check-align-mode`` build the bench without ``tests/align``, so
they see neither probe nor pins and judge by the bounds, and ``ERROR`` must read
0.

.. list-table::
   :header-rows: 1

   * - case
     - unforced, RTL
     - forced, RTL
     - unforced, routed top
     - forced, routed top
   * - ``enable_late``
     - 0, 5.4 s
     - ``ERROR[23]`` alone, 8.3 s
     - 0, 11.3 s
     - ``ERROR[23]`` alone, 9.2 s
   * - ``enable_early``
     - 0, 5.4 s
     - 0, 8.2 s
     - 0, 8.2 s
     - 0, 8.7 s
   * - ``enable_taken``
     - 0, 6.6 s
     - 0, 7.8 s
     - 0, 9.9 s
     - 0, 7.7 s
   * - ``disable_taken``
     - 0, 6.1 s
     - 0, 6.8 s
     - 0, 8.1 s
     - 0, 9.4 s
   * - ``enable_wait_checked``
     - 0, 5.9 s
     - ``ERROR[23]`` alone, 6.1 s
     - 0, 9.2 s
     - ``ERROR[23]`` alone, 10.6 s
   * - ``enable_wait_unchecked``
     - 0, 6.3 s
     - 0, 8.0 s
     - 0, 11.1 s
     - 0, 8.6 s

In every wait run the ``SYNTH`` write raised its request at the planned edge,
pair 3 left in cycle 187 of the ``SYNTH`` write and cycle 4 of the ``MODE``
write, the ``MODE`` write was taken in cycle 3 (RTL), and its forward left in
cycle 8 and reached partition 3's pins in cycle 11. The forced runs of release
3.0 passed beside them (RTL 69.4 and 63.2 s, routed top 76.2 and 76.0 s). The
routed top of these runs is release 3.0's final netlist. In the release run of
3.1 the same cases passed on release 3.1's routed top (forced 9.2 to 10.6 s,
unforced 10.0 to 10.9 s), where ``enable_wait_checked`` took the forward's
cycle 8 from partition 3's pins in cycle 11 less 3 stages, and ``ERROR`` read
00800000 for the mark at F + 16 and 0 for the mark at F + 15.

Each new check was seen to fail. With the stage count of partitions 0 and 3
set to 2 in a copy of the bench, the forced netlist run of
``enable_wait_checked`` took F as 9 and failed:

.. code-block:: text

   BENCH FAIL: the forward left in cycle 9, not behind the synthesizer's write in cycle 8
   BENCH FAIL: ERROR reads 00800000 after the MODE3 write (late mark forced), alignment flags expected 000000

On a copy of the RTL whose arbiter lets a waiting forward win the tie, both
forced wait cases failed with the forward in cycle 4 and the pair in cycle 8.
In ``make check-align-mode-mutants`` the short settling count is now caught by
``enable_wait_unchecked`` as well as by ``enable_early``. The mutant that drops
the waiting forward from the disarming is still caught only by
``enable_taken``, since both wait marks come well after the wait. The target
now plays the cases of one mutant side by side and the two mutants one after
the other, so that at most six runs go at once. In
``make check-align-forced-negative`` the forced ``enable_late`` without the
forcing module now also reports ``the late mark of partition 3 was never
forced``.

``make check-align-netlist`` now runs the ``MODE`` cases unforced on the routed
top as well as the forced runs.

Weaknesses that remain
^^^^^^^^^^^^^^^^^^^^^^

The bench's seven runs still take about 90 s in the sign-off against its goal
of 40 s. ``disable_taken`` is judged on the routed top by the bounds, which
accept either outcome. The mutant that leaves the waiting forward out of the
disarming is caught by ``enable_taken`` alone, since both wait marks come well
after the wait. The unforced ``MODE`` runs see neither probe nor pins and judge
by the bounds; the forced runs of the same seed confirm the exact cycles. The
partition's ``smp_first`` mutant is still caught by ``clip`` alone, and the cell
model check applies 0 and 1 only. ``make flat-timing`` defines the slow scene
before the fast one on one set of parasitics, and its hold figures at FF read
up to 4.0 ps (1.4 ps on average) below those of a session of the fast corner
alone, as the coupling check times it (8.56 against 10.13 ps on
``u_coef_synth.window_q[12]/SI`` on release 3.0's layouts). The flat hold figure
is therefore the more pessimistic of the two, and it is kept as measured.

Release 3.2
-----------

Release 3.2 changes the AHB-Lite slave and the partition's symbol input, and
``ID`` reads 0x7D5E0605. Every check of release 3.1 stays, and the first access
after ``hresetn`` now expects ERROR, as the interface specifies.

The bus model
^^^^^^^^^^^^^

Both benches take ``ahb_hready`` from a bus model instead of tying it to
``ahb_hreadyout``. In ``txdfe_tb`` it is ``ahb_bus`` (table above), and the
four-state bench carries the same decoding with another slave of two wait
states. With the default slave's HREADY high after reset, an address phase that
the master drives on the first ``hclk`` edge after ``hresetn`` rises is sampled on
the second, where the slave is still in its own reset, as on a bus. Transfers
to another slave go ahead of 12% of the master's transfers in every run, so the
slave also sees its address phases held by another slave's wait states.

New checks
^^^^^^^^^^

Each check below failed on release 3.1's RTL (``949d3d4``) with the new bench,
and passes on release 3.2's. Each also failed on a copy of release 3.2's RTL
with its own fault put back alone, while the other checks passed there.

.. list-table::
   :header-rows: 1

   * - check
     - where
     - first failure on release 3.1's RTL
   * - an address phase in the first ``hclk`` cycle after ``hresetn`` gets ERROR
       and has no effect, the transfers behind it are served, and one in the
       second cycle is served with its effect
     - ``regs`` (``hresetn`` alone and with ``rst_n`` released together);
       ``align``, the first access of every ``hresetn`` step; the four-state
       run, which reads ``ID`` in the first cycle after each ``hresetn``
     - ``write of FILTER0 in the first hclk cycle after hresetn ended with
       code 0, not ERROR``; ``read of FILTER0 in the first hclk cycle after
       hresetn ended OKAY with 7d5e0604``; four-state: ``read in the first hclk
       cycle after hresetn ended with hresp 0``
   * - ``ahb_hreadyout`` high while ``hresetn`` is low, also from an assertion
       in the slave's wait states, and high with OKAY when the slave owns no
       data phase
     - the bus model in every run; ``regs`` asserts ``hresetn`` in a write's
       wait states; the four-state run at every falling ``hclk`` edge
     - ``slave hreadyout 0 hresp 0 with no data phase of its own`` at the
       first ``hclk`` edge after the first release in all seven runs;
       ``slave hreadyout 0 while hresetn is low, asserted in its data phase``
   * - a word with no symbol open is taken at once and flagged while both
       buffers of its partition wait, and the other subbands flow
     - ``regs``
     - ``ERROR reads 00000000 81 cycles after the stray word was taken,
       expected 00000040``; ``1 of partition 1's 256 words taken in 600 cycles
       after the stray word``

On release 3.2's RTL the stray word was taken 2 cycles after it was offered,
``ERROR`` read 0x00000040 34 cycles after that, and partition 1's symbol was
taken in 256 cycles. In ``align`` every first access after
``hresetn`` got ERROR (21 with both resets, 16 with ``hresetn`` alone), and 20 of
the 21 first accesses after ``rst_n`` alone had their address phase in the first
``hclk`` cycle.

Results
^^^^^^^

One run of the sign-off command's bench, coverage and mutant groups on the RTL,
four runs at a time:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - seconds
     - transfers to another slave
   * - ``workload``
     - 151,988
     - 6.9
     - 231
   * - ``align``
     - 911,844
     - 38.8
     - 190
   * - ``regs``
     - 178,424
     - 6.9
     - 110
   * - ``clip``
     - 328,771
     - 11.0
     - 24
   * - ``workload``, ``partial``
     - 177,972
     - 6.9
     - 82
   * - ``workload``, ``rewrite``
     - 119,569
     - 4.4
     - 27
   * - ``workload``, ``reset_shift``
     - 115,470
     - 4.0
     - 29
   * - all seven
     -
     - 79.0
     -

``regs`` gains 2,800 cycles. Lines were covered at 99.71% (1,746 of 1,751) and
branches at 99.10% (658 of 664). Mutants: 29 of 30 caught in all modules and 20
of 20 in control logic; the survivor is ``fir_coef``'s ``!we`` stuck at 1, whose
analysis is given under release 2.0. The partition's bench (the same seven runs
through ``txdfe_tb.dut.u_subband0`` to ``u_subband5``) and the four-state reset
run pass as well.

Weaknesses that remain
^^^^^^^^^^^^^^^^^^^^^^

The seven runs still take about 80 s against the sign-off command's goal of 40
s. The four-state bench carries its own copy of the bus model's decoding, since
its make target builds it from one file. A master that drives an address phase
while ``hresetn`` is still low is outside AHB-Lite, and no bench makes one.
