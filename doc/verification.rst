txdfe verification
==================

The top-level testbench ``txdfe_tb`` drives one ``txdfe`` through its ports only.
It was written from :doc:`specification` and :doc:`interface`, and compares the
output sample by sample with the reference model, whose cases and their
procedure are described in the document "Test cases" (``tests/cases``). The
simulator builds the bench once and runs it once per run below, from the
project root, with the clock period added as ``+period_ns``.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``txdfe_tb``
     - clocks, resets, the case flow, the port checks and the runs
   * - ``ahb_master``
     - AHB-Lite master with a request queue; issues transfers back to back and
       checks the protocol of the slave's answers
   * - ``symbol_source``
     - sends symbol words in file order, or from one queue per subband; offers a
       start word only while its ``sym_free`` bit is set and holds every word
       until ``sym_ready`` takes it
   * - ``sample_checker``
     - output grid, ``smp_mark``, bit-exact comparison in the case's windows, and
       the count of valid samples for the throughput figure

``clk`` runs at the period given by ``+period_ns`` (0.678 ns). ``hclk`` runs at
2.002 ns, whose ratio to 0.678 ns is 1,001/339, so the phase between the clocks
moves by 2 ps a cycle and the crossings are taken at every phase. The run's
``+seed`` places the first ``hclk`` edge and draws the reset phases and sweep
offsets. Runs with ``+verilator+rand+reset+2`` start every register and memory of
the design from random values.

Every run begins with both resets at their minimum length: ``rst_n`` low over 16
rising ``clk`` edges and ``hresetn`` low over 8 rising ``hclk`` edges, each released
at a random phase.

Case flow
---------

A case runs as its procedure states: reset, wait for the twiddles in
``STATUS``, the setup writes, ``SYNTH`` polled to 0, ``CTRL`` = 1 and one
``sym_sync`` pulse. The bench then sends the symbol words as fast as
``sym_free`` and ``sym_ready`` allow, issues each timed register write after its
sample, pulses ``sym_sync`` again where the case asks for it, and stops after
the last checked sample. ``ERROR[5:0]`` must then equal the case's late flags,
every other ``ERROR`` bit must be clear, and the flags must clear when written
back.

If the dut samples ``sym_sync`` at edge *e*, the top's output register must be
loaded with sample *n* at edge *e* + 99,313 + 3\ *n*, with ``smp_mark`` at sample
0. ``+last=N`` stops a case at sample *N*, before its own last sample. The
comparison then covers every window up to *N* and the late flags at that point,
which for the shortened runs below are the case's own.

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
     - ERROR in two cycles, an idle slave ready with OKAY, at most 256 wait
       states, no X in a data phase
   * - watchdog
     - a cycle limit derived from the case length; the run also stops after 40
       failures

Runs
----

Each run is one entry of the bench's plusargs. The cycles are counted from
time 0 and include the reset, the twiddle load, the filter synthesis and
``T_OUT``. The figures in the last columns are given under Results.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it checks
     - design review
   * - ``+test=workload +last=3000``
     - six subbands at 30.72 Msps (30 kHz of 1,024 points and 60 kHz of 512
       points, 576 taps), every slot filled; bit-exact from sample 0 to 3,000;
       prints ``FIGURE output_msps`` over those 3,001 samples, that is valid
       samples per ``clk`` cycle times 1,474.56
     - R2-1
   * - ``+test=align``
     - first symbols of six subbands at 15, 30 and 60 kHz, with filters of 32 to
       576 taps, in slot 0; bit-exact around sample 0, around the end of the
       first 15 kHz symbol (sample 35,328) and around the second half-subframe
       boundary (sample 245,760), with ``smp_mark`` there; the bench also confirms
       from the case's modes and tags that every enabled subband starts a symbol
       at each of the three samples and that each lies inside a compared window
     - DR-1, R2-1
   * - ``+test=mix_free +last=20000``
     - 15 and 60 kHz subbands with every slot filled, sent from one queue per
       subband so that a start word waiting on its ``sym_free`` bit holds back no
       other subband; no late flag, no word held more than 64 cycles by
       ``sym_ready``, and a start word must have waited on ``sym_free`` for at
       least 1,000 cycles so that the case did exercise the flow control
     - DR-2
   * - ``+test=late_filter +last=56000``
     - a filter requested while symbols play, and a second request for the same
       partition while the first swap is pending, which the synthesizer must
       withdraw; a partition first programmed in traffic; three partitions
       disabled; bit-exact through the swaps at samples 44,096 and 52,864, and no
       configuration error flag (no dropped coefficient write)
     - DR-3, R2-4
   * - ``+test=late_symbol +last=40000``
     - symbols tagged for a slot that has passed are discarded, zeros play in
       their place, and ``ERROR`` flags exactly those partitions, then clears on
       write-back
     - R2-3
   * - ``+test=regs``
     - reset value of every register, writable bits, distinct values in all six
       partitions against aliasing, read-only registers, ten unmapped addresses
       (read 0, write ignored), byte and halfword transfers answered ERROR with
       no effect, back-to-back transfers with an ERROR among them, the
       write-one-to-clear ``ERROR`` (subband index 6 and 7 taken and flagged),
       ``SYNTH`` requests and ``STATUS``, ``CTRL.run`` without ``sym_sync``, and a
       start word for a disabled partition that must hold the input
     - DR-5
   * - ``+test=reset_clk +case=late_symbol +last=600``
     - ``rst_n`` alone at 16 cycles from a random start, in the middle of a symbol
       and of a stream of register reads: no word taken, reads ERROR, the first
       access after the reset ERROR or correct, OKAY within 64 ``hclk`` cycles,
       every register at its reset value; then its start swept over the cycles of
       one register write, one ``clk`` cycle a step, each ending with the
       register at its reset value; then the case again, bit-exact
     - DR-4, DR-5
   * - ``+test=reset_hclk +case=late_symbol +last=600``
     - ``hresetn`` alone at 8 cycles while the case runs, its start swept in half
       ``hclk`` cycles over one register write, with a read issued in the first
       cycle after each reset: OKAY with the old or the new value, and the same
       value 64 cycles later; the case output stays bit-exact throughout
     - DR-5
   * - ``+test=reset_both +case=workload +last=600``
     - both resets together at their minimum lengths from a random start, in
       traffic, then their start swept over one register write with a read in
       the first ``hclk`` cycle after ``hresetn``; then the six-subband case
       again, bit-exact
     - DR-3, DR-4, DR-5
   * - ``+test=sync``
     - a second ``sym_sync`` at the first half-subframe boundary restarts the
       half-subframe number and the subframe mark; bit-exact around both
       boundaries
     - R2-2

Rules the bench assumes
-----------------------

The specification leaves these open. The bench holds the design to the rule
given.

.. list-table::
   :header-rows: 1

   * - question
     - rule of the bench
   * - settling time after ``rst_n`` during which the slave may answer ERROR
     - at most 64 ``hclk`` cycles
   * - a transfer whose address phase falls just after ``rst_n`` goes low
     - ERROR required from 3 ``hclk`` cycles after the fall; before that ERROR or
       a correct OKAY
   * - an access in the first ``hclk`` cycle after ``hresetn`` alone ends
     - OKAY with the correct data; the slave may add wait states
   * - a transfer in flight when ``rst_n`` falls
     - ERROR or OKAY, never lost; a write must not land after the reset
   * - ``MODE`` written while enabled, with enable still set
     - the register keeps its value (the write does not take effect)
   * - ``STATUS`` bit 25 while the twiddles are computed after reset
     - not checked
   * - edge at which ``sym_free[k]`` falls after a start word
     - the edge that takes the start word
   * - outputs in reset
     - ``smp_valid`` low from the second ``clk`` edge with ``rst_n`` low
   * - symbol words from a source that knows the partitions
     - in ``mix_free`` each subband has its own queue; the other runs send in
       file order as the procedure states

Results
-------

The results are those of the last run against the RTL, on one core. They are
recorded in the run records.
