txdfe microarchitecture
=======================

This document gives the units inside each level and the signals between them. The
function and numerics are in :doc:`specification`; the ports of both levels are in
:doc:`interface`.

Partition
---------

The partition ``subband`` registers every input at its boundary and drives every
output from a register. Its logic is reset by the synchronous ``rst`` of its own
``reset_sync``. It contains four groups:

.. list-table::
   :header-rows: 1

   * - group
     - modules
   * - symbol path
     - ``symbol_path`` with ``sb_input``, ``symbol_buffer``, ``ifft`` and ``cp_insert``
   * - filter
     - ``fir``, with the history and coefficient macros
   * - output
     - ``interp``, ``nco`` with ``sincos``
   * - control
     - ``sb_regs``, ``sb_timing``

Run state
^^^^^^^^^

``sb_timing`` holds ``run`` and ``ticking``. ``run`` is set as soon as ``MODE``
enables a supported combination and the FIR reports its history zeroed, and is
cleared at once when ``MODE`` clears enable. ``μ`` and the size are taken from
``MODE`` when ``run`` is set and held while it stays set. ``ticking`` is ``run`` once
the partition has seen a strobe since reset. Sample ticks come only while
``ticking`` is set, and the FIR, the interpolator and the NCO take ``ticking`` as their
run input, so the FIR zeros its history and takes a swap at once until the
first strobe. The symbol path takes ``run``: while it is clear every buffer is
EMPTY. The partition takes symbols (``accept``) while ``run`` is set, the twiddles
are loaded and a bank has been swapped in, so symbols for the first slots can be
loaded before the first strobe.

Ticks and latencies
^^^^^^^^^^^^^^^^^^^

All latencies are fixed, so the alignment rule holds by construction.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - timing
   * - ``x_tick``
     - ``sb_timing``
     - every ``S`` cycles while ``ticking``, at E(S) + i·S cycles after the strobe
       for subband sample i
   * - ``x_valid``
     - ``symbol_path``
     - exactly ``CP_LAT`` = 4 cycles after ``x_tick``
   * - ``z_valid``
     - ``fir``
     - exactly ``FIR_LAT`` = S + 32 cycles after ``x_valid``
   * - ``y_tick``
     - ``sb_timing``
     - every third cycle after the first strobe, with the phase ``u``
   * - ``smp_valid``
     - ``subband``
     - a fixed number of cycles after ``y_tick``

``sb_timing`` derives E(S) from ``T_ALIGN`` and these latencies.

Signals between the groups
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``run``, ``ticking``, ``mu``, ``nsize``, ``rate``
     - ``sb_timing``
     - all
     - run state, held spacing and size; ``rate`` is 0, 1, 2 for S = 48, 96, 192
   * - ``accept``
     - ``subband``
     - ``symbol_path``
     - symbols may be taken
   * - ``x_tick``, ``slot_first``, ``slot_num[4:0]``, ``slot_parity``
     - ``sb_timing``
     - ``symbol_path``
     - sample tick; this tick is the first sample of slot ``slot_num`` of a half
       subframe of parity ``slot_parity``
   * - ``scale[9:0]``
     - ``sb_regs``
     - ``symbol_path``
     - IFFT stage scaling, sampled at each transform start
   * - ``tw_we``, ``tw_addr[7:0]``, ``tw_data[31:0]``
     - ``sb_regs``
     - ``symbol_path``
     - twiddle write
   * - ``x_valid``, ``x_i``, ``x_q``, ``x_first``, ``x_play``
     - ``symbol_path``
     - ``fir``
     - sample; first sample of a slot; the slot plays a symbol
   * - ``played``
     - ``symbol_path``
     - ``sb_timing``
     - with ``x_valid`` and ``x_first``: this slot plays a symbol
   * - ``free``, ``late``, ``error``
     - ``symbol_path``
     - ``subband``
     - status: free buffer, late symbol discarded, protocol error
   * - ``coef_we``, ``coef_word[4:0]``, ``coef_data[255:0]``
     - ``sb_regs``
     - ``fir``
     - one assembled word for the idle bank
   * - ``len0[5:0]``, ``len1[5:0]``
     - ``sb_regs``
     - ``fir``
     - bank lengths in words
   * - ``swap_req``, ``swap_cancel``
     - ``sb_regs``
     - ``fir``
     - one-cycle pulses from ``BANK_CTRL``
   * - ``bank``, ``pending``, ``bank_ok``, ``coef_drop``
     - ``fir``
     - ``subband``
     - bank status; ``coef_drop`` pulses when a word is dropped
   * - ``hist_done``
     - ``fir``
     - ``sb_timing``
     - history zeroed since ``run`` was last clear
   * - ``z_valid``, ``z_i``, ``z_q``
     - ``fir``
     - ``interp``
     - filtered sample
   * - ``y_tick``, ``u[5:0]``
     - ``sb_timing``
     - ``interp``
     - output tick and phase
   * - ``y_valid``, ``y_i``, ``y_q``
     - ``interp``
     - ``nco``
     - interpolated sample
   * - ``nco_freq[14:0]``
     - ``sb_regs``
     - ``nco``
     - frequency, taken at each subframe mark
   * - ``mark``, ``subframe_mark``, ``first``
     - ``sb_timing``
     - ``subband``
     - output flags, aligned with the ``nco`` output

Top
---

The top's ``clk`` logic is in two regions, the band's west end (``steer`` and the
first symbol station) and the hub's south half (everything else in ``clk``), each
with its own ``reset_sync``. The ``hclk`` logic (``ahb_slave``) is at the hub's north
end with its own ``reset_sync``.

Regions and resets
^^^^^^^^^^^^^^^^^^

Each region takes its synchronous ``rst`` from its own ``reset_sync``, and every
valid, ready, strobe and pulse register resets low. Payload registers have no
reset.

.. list-table::
   :header-rows: 1

   * - region
     - synchronizer
     - contents
   * - band west end and station A
     - ``u_reset_west``
     - ``u_steer``, every ``u_sta_a_*`` station
   * - station B and hub south half
     - ``u_reset_hub``
     - every ``u_sta_b_*`` and ``u_hub_*`` station, ``u_sum6``, ``u_timing_gen``,
       ``u_reg_bank``, ``u_coef_synth``, ``u_cw_arbiter``
   * - hub north end
     - ``u_reset_ahb``
     - ``u_ahb_slave``

Stations
^^^^^^^^

Every register between a partition and the hub is a ``bus_station``. A plain
station is one register stage. A skid station, used on the symbol bus, holds a
main register and a skid register and drives its ready from a register, so it
passes one word a cycle and never combines a ready across a segment. Its upstream
ready is low while it is in reset.

The stations stand at two places in the band, and the hub holds the delay
registers that replace stations a near partition does not need. The instance
prefix gives the place, so the floorplan finds each station by its name.

.. list-table::
   :header-rows: 1

   * - prefix
     - place
     - reaches
   * - ``u_steer``
     - band west end, by the symbol pins
     - partitions 0 and 3 on the symbol bus and ``sts_free``
   * - ``u_sta_a_``
     - band, between partition columns 0 and 1
     - partitions 0 and 3, and 1 and 4 on the symbol bus
   * - ``u_sta_b_``
     - band, between partition columns 1 and 2
     - partitions 1 and 4, and 2 and 5 on the symbol bus
   * - ``u_hub_``, hub units
     - hub south half
     - partitions 2 and 5

Each band segment is at most about 210 um long with the first outline (183 um
partitions and 10 um channels).

Bus plan and latency
^^^^^^^^^^^^^^^^^^^^

The sample bus carries ``smp_valid``, ``smp_mark`` and the 17-bit I and Q of each
partition (36 bits, ``smp_first`` stays at the partition). It has two registers
before the hub input register of ``sum6`` for every partition.

.. list-table:: Registers from the partition's ``smp_`` register to ``sum6``
   :header-rows: 1

   * - partition
     - first
     - second
   * - 0, 3
     - ``u_sta_a_smp0``, ``u_sta_a_smp3``
     - ``u_sta_b_smp0``, ``u_sta_b_smp3``
   * - 1, 4
     - ``u_sta_b_smp1``, ``u_sta_b_smp4``
     - ``u_hub_smp1``, ``u_hub_smp4``
   * - 2, 5
     - ``u_hub_smp2_0``, ``u_hub_smp5_0``
     - ``u_hub_smp2_1``, ``u_hub_smp5_1``

The timing strobe leaves ``u_timing_gen`` and passes two more registers to every
partition: ``u_sta_b_tim03`` and ``u_sta_a_tim03`` for partitions 0 and 3,
``u_hub_tim`` and ``u_sta_b_tim14`` for 1 and 4, ``u_hub_tim`` and ``u_hub_tim25``
for 2 and 5. ``sym_sync`` is registered in ``u_steer`` and passes ``u_sta_a_event``
and ``u_sta_b_event`` to ``u_timing_gen``, together with the bad-index pulse.

.. list-table:: Cycle figures as built
   :header-rows: 1

   * - figure
     - cycles
     - registers
   * - partition ``smp_`` register to top ``smp_`` register
     - 6
     - two stations or delays, hub input, pair sums, four and two sums, output
   * - ``sym_sync`` sampled to ``tim_strobe`` sampled at every partition
     - 6
     - port, A, B, strobe register, two stations or delays, partition input
   * - ``T_OUT``: ``sym_sync`` sampled to top ``smp_mark``
     - 99,312
     - 6 + ``T_ALIGN`` + 6
   * - word accepted at ``sym_ready`` to partition input register
     - 1, 2, 3
     - for partitions 0 and 3, 1 and 4, 2 and 5, without stalls
   * - partition ``sts_free`` register to ``sym_free``
     - 2, 3, 4
     - for partitions 0 and 3, 1 and 4, 2 and 5

The status of a partition (``sts_loaded``, ``sts_bank``, ``sts_pending``,
``sts_bank_ok`` and the three pulses) goes through the same places as its samples
and ends in a ``u_hub_sts`` register, so partition 0 takes 3 cycles to the hub and
partition 2 takes 1. ``sts_free`` goes west through ``u_sta_b_free`` and
``u_sta_a_free`` into a register in ``steer``.

The write bus leaves ``u_cw_arbiter`` in the hub. Partitions 2 and 5 take it from
there, 1 and 4 from ``u_sta_b_cw`` and 0 and 3 from ``u_sta_a_cw``. Each station
carries the valids of the partitions behind it only.

The symbol bus leaves ``steer`` with one valid per partition and the 40-bit word.
Partitions 0 and 3 take it from ``steer``, 1 and 4 from the skid station
``u_sta_a_sym`` and 2 and 5 from ``u_sta_b_sym``. A word for a partition whose ready
is low stays in the station that holds it, and the input stops once the skid
registers behind it are full.

Steering
^^^^^^^^

``steer`` takes the input into a skid station at the port, so ``sym_ready`` is a
register gated low by the region reset. The word in its main register is decoded
by ``sym_tag[2:0]`` into the six valids. Index 6 or 7 is taken at once and dropped,
and pulses ``bad_index`` toward ``ERROR[18]``.

A start word for subband ``k`` that is taken at the port clears ``sym_free[k]`` on
the same edge and loads a hold count of 31. The flag stays clear while the count
runs down and then follows ``sts_free`` of that partition, so it is clear for at
least ``FREE_HOLD_CYCLES`` = 32 cycles. For partition 2 the
start word needs 3 cycles to its input register and its new status 4 cycles back,
so the status that the flag follows afterwards is correct when the partition
updates ``sts_free`` within 25 cycles of its input register.

Common timing
^^^^^^^^^^^^^

``timing_gen`` counts from the ``sym_sync`` that reaches it from ``u_sta_b_event``,
3 cycles after the port sampled it, so it loads the count with 3. It raises
``tim_strobe`` on that edge and then every 737,280 cycles, on the edge at which the
count reaches 3. ``TIME`` reads the count and the half-subframe number as they
stand in the cycle of the register access, so it gives the cycle counted from the
port's sampling edge. Clearing ``CTRL.run`` clears ``running`` and holds the count.

Summation
^^^^^^^^^

``sum6`` has four stages, each with at most one two-input add per output bit.

.. list-table::
   :header-rows: 1

   * - stage
     - register
   * - hub input
     - a partition's I and Q, zero while its valid is low
   * - pair sums
     - partitions 0+1, 2+3, 4+5, 18 bits
   * - four and two
     - (0+1)+(2+3), and (4+5) plus the rounding constant, 19 bits
   * - output
     - the 20-bit sum, shifted by ``SUM_SHIFT``, saturated, and zero with
       ``smp_valid`` low

Coefficient synthesizer
^^^^^^^^^^^^^^^^^^^^^^^

``coef_synth`` is a sequencer on ``clk`` and an arithmetic datapath behind a
``clock_gate``. The gate is enabled in reset, while a job or the twiddle table is
in progress and while any result is still in the pipeline. A single ``sincos``
serves the twiddles, the sines and the window cosines.

After reset the sequencer waits ``SETTLE_CYCLES`` = 64 cycles, so that every
partition is out of reset, and then issues one twiddle phase 64·k every 8 cycles.
Each result is written to all six partitions at once as ``TWIDDLE_DATA``. The table
is complete about 2,100 cycles after reset, and no ``SYNTH`` request is served
before.

A job starts by taking the lowest set bit of the pending ``SYNTH`` requests and
the ``FILTER`` register of that partition. ``LEN`` 0 is taken as 1 and a value over
32 as 32. The writes to the partition then follow in this order:

#. ``BANK_CTRL`` withdraw, only if ``sts_pending`` was set at the start, followed by
   64 cycles of waiting after the write has left;
#. ``LEN0`` or ``LEN1`` of the bank that ``sts_bank`` shows idle;
#. ``COEF_PTR`` = 0;
#. ``M``/2 ``COEF_DATA`` pairs;
#. ``BANK_CTRL`` swap request, after which ``SYNTH`` reads 0 for that partition
   unless it was requested again, and the sequencer waits another 64 cycles so
   that a new job for the same partition sees its status.

A coefficient is issued every 20 cycles, so a job writes its swap request about
20·``M`` + 30 cycles after it read ``FILTER``, and about 70 cycles later when it
withdraws a pending swap first. Both are inside the 1,000 + 24·``M`` that the
specification allows. The two phases (2j+1)·BW and (2j+1)·``inc`` are accumulated,
not multiplied, and ``inc`` = floor(2^18/``LEN``) comes from a 32-entry table.

.. list-table:: Datapath of one coefficient, L = ``SINCOS_LAT``
   :header-rows: 1

   * - cycle from the sine issue
     - registered at its end
   * - 0, 1
     - sine phase, then window phase, into ``sincos``
   * - L, L + 1
     - sine, then the window (32768 + cos) >> 1
   * - L + 2, L + 3, L + 4
     - four 16 x 4 products, two partial sums, ``pr`` = (w·s) >> 15
   * - L + 5, L + 6, L + 7
     - ``pr`` x 41722 as three shifted pairs, two sums, ``num``
   * - L + 8
     - floor(\|num\| / 2^15) and the sign
   * - L + 9 to L + 25
     - serial division by 2j+1, one quotient bit a cycle
   * - L + 26
     - (quotient + 1) >> 1 with the sign of ``num``

The last step equals sign(num)·((floor(\|num\|/(2j+1)) + 32768) >> 16) because
floor(floor(a/b)/c) = floor(a/(bc)) for positive integers, so a 16-bit quotient
suffices. The magnitude is at most 20,861, so the clamp never acts.

Write bus
^^^^^^^^^

``cw_arbiter`` owns the write bus register in the hub. It grants one write every
``CW_SPACING`` = 4 cycles. When the synthesizer and a register forward wait in the
same cycle the synthesizer is granted, and the forward takes the next slot. Either
write therefore waits at most 7 cycles, less than the 8-cycle twiddle period.

``reg_bank`` forwards a write to ``MODE``, ``NCO`` or ``SCALE`` through a one-entry
buffer. The register access that would fill a full buffer waits, so the AHB-Lite
transfer takes more wait states instead of losing the write.

Register handshake
^^^^^^^^^^^^^^^^^^

The AHB-Lite slave registers the address and the write flag in the address phase
and the write data in the first data phase cycle in which it raises ``req``. These
registers and ``req`` form the held request. ``reg_bank`` samples ``req`` through a
``sync_2ff``, copies the held request into its own registers on the edge after it
sees ``req`` high, makes the access on the next edge and sets ``ack`` with the read
data in ``rdata``. The slave samples ``ack`` through a ``sync_2ff``, loads
``ahb_hrdata`` from ``rdata``, completes the transfer and drops ``req``, and
``reg_bank`` drops ``ack`` when it sees ``req`` low. A new request waits until the
slave sees ``ack`` low.

.. list-table:: Crossings
   :header-rows: 1

   * - from
     - to
     - held for
   * - ``u_ahb_slave`` ``req_addr``, ``req_write``, ``req_wdata``
     - ``u_reg_bank`` request copy
     - at least 2 ``clk`` cycles before the copy, until ``ack`` returns
   * - ``u_reg_bank`` ``rdata``
     - ``u_ahb_slave`` ``ahb_hrdata``
     - at least 2 ``hclk`` cycles before the load, until the next access
   * - ``req``, ``ack``, ``alive``
     - ``sync_2ff``
     - levels

``alive`` is a ``clk`` register that resets low and is set when ``reg_bank`` has
seen ``req`` low after reset. A request that was raised before a ``clk`` reset is
therefore never served after it. The slave answers with the two-cycle ERROR
response while it sees ``alive`` low and ends a waiting transfer the same way when
``alive`` falls. It sees ``alive`` again within 3 ``hclk`` cycles after ``rst_n``
rises. ``ahb_hreadyout`` is low while the slave's own reset
is asserted, so no address phase is taken then. The held request has no reset, so
a write that ``reg_bank`` saw before an ``hresetn`` reset completes with the value
that was written.
