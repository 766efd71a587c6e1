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
   * - ``mark``, ``first``, ``smp_tick``
     - ``sb_timing``
     - ``subband``
     - output flags and the output register's load, aligned with the ``nco``
       output
   * - ``phase_restart``
     - ``sb_timing``
     - ``nco``
     - the subframe mark, at which the phase restarts and a new frequency is
       taken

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
       ``u_align_check``, ``u_reg_bank``, ``u_coef_synth``, ``u_cw_arbiter``
   * - hub north end
     - ``u_reset_ahb``
     - ``u_ahb_slave``

Stations
^^^^^^^^

Every register between a partition and the hub is a ``bus_station``. A plain
station is one register stage. A skid station, used on the symbol bus, holds a
main register and a skid register and drives its ready from a register, so it
passes one word a cycle and never combines a ready across a segment. Its upstream
ready is low while it is in reset. The sample, symbol and write bus stations
clock their payload only while one of their valids offers a word, or while the
skid register is full, and otherwise keep the last word, so only the valid
qualifies the payload. The timing, status, free and event stations carry a few
bits and are clocked in every cycle.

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

The sample bus carries ``smp_valid``, ``smp_mark``, ``smp_first`` and the 17-bit I
and Q of each partition (37 bits). The three flags are bits 0 to 2 and are
clocked in every cycle. The payload is clocked only with ``smp_valid``, so
``smp_first`` must be a flag, or a held word would repeat it. The bus has two
registers before the hub input register of ``sum6`` for every partition, and
``smp_first`` reaches that register in the same cycle as its sample.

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
     - 7
     - port, A, B, hub, strobe register, two stations or delays, partition input
   * - ``T_OUT``: ``sym_sync`` sampled to top ``smp_mark``
     - 99,313
     - 7 + ``T_ALIGN`` + 6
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
the same edge and sets a start register, which loads a hold count of 30 on the
next edge. The count loads one edge late, and one lower, because the enable of its
gate must come from registers. The flag stays clear while the start register or
the count is set and then follows ``sts_free`` of that partition, so it is clear
for at least ``FREE_HOLD_CYCLES`` = 32 cycles. For partition 2 the
start word needs 3 cycles to its input register and its new status 4 cycles back,
so the status that the flag follows afterwards is correct when the partition
updates ``sts_free`` within 25 cycles of its input register.

Common timing
^^^^^^^^^^^^^

``timing_gen`` registers the ``sym_sync`` that reaches it from ``u_sta_b_event`` in
the hub, 4 cycles after the port sampled it, so it loads the count with 4. It
raises ``tim_strobe`` on that edge and then every 737,280 cycles, on the edge at
which the count reaches 4. ``TIME`` reads the count and the half-subframe number as they
stand in the cycle of the register access, so it gives the cycle counted from the
port's sampling edge. Clearing ``CTRL.run`` clears ``running`` and holds the count.

The register ``count_end`` is set exactly while the count holds its last value,
737,279. It returns the count to 0 and steps the half-subframe number, so the
gates of the count and of the number take their enables from registers.

Summation
^^^^^^^^^

``sum6`` has four stages, each with at most one two-input add per output bit.

.. list-table::
   :header-rows: 1

   * - stage
     - register
   * - hub input
     - a partition's I and Q, loaded only with its valid
   * - pair sums
     - partitions 0+1, 2+3, 4+5, 18 bits, a partition without a valid taken as
       zero
   * - four and two
     - (0+1)+(2+3), and (4+5) plus the rounding constant, 19 bits
   * - output
     - the 20-bit sum, shifted by ``SUM_SHIFT``, saturated, and zero with
       ``smp_valid`` low

An input register keeps its partition's last sample while the valid is low, so
the zero for that partition is applied after the register, at the pair-sum adder,
from the registered valid.

The hub input register also holds ``mark_q`` (the mark with its valid) and
``first_q`` (``smp_first`` as it arrives, without the valid) for each partition,
and passes both to ``align_check``.

Alignment check
^^^^^^^^^^^^^^^

``align_check`` (``u_align_check``) compares ``mark_q`` and ``first_q`` of every
partition with a reference taken from ``timing_gen`` and sends a one-cycle pulse
per partition to ``reg_bank``, which sets ``ERROR[25:20]`` with it. The unit is
in the hub's south half on ``u_reset_hub``.

``timing_gen``'s count equals the number of cycles since the port sampled
``sym_sync``, because it is loaded with 4 when ``sync_hub`` holds the pulse. The
reference mark is therefore the cycle in which the count holds ``T_HUB`` = 99,310
while the timing runs. ``reference`` is set on the edge at which the count steps
from 99,309 to 99,310 and cleared on every other edge of the count, a restart
included, so the check reads a register and not a 20-bit compare. ``timing_gen``
gives its ``sync_hub`` register to the unit as ``restart``.

The slot count ``slot_left`` is loaded with 27,071 at the reference mark and with
26,303 at every later 60 kHz slot start, and counts down to 0 in the cycle before
the next start. ``slot_start`` is set in each start cycle and ``slot_index`` counts
the 60 kHz slots modulo 4, which is all that the three spacings need. A partition's
slot starts are the cycles with ``slot_start`` set and, for μ = 1, an even index, or
for μ = 0 an index of 0. The count is loaded again at every reference mark, where
slot 27 ends, so it cannot drift from one half subframe to the next. These registers
are clocked by ``u_reference_gate`` with the enable of the count's own gate, so they
step with the count and stand still while it stands.

.. list-table:: Registers
   :header-rows: 1

   * - register
     - flops
     - clock
     - content
   * - ``reference``
     - 1
     - ``u_reference_gate``
     - the reference mark
   * - ``slot_start``
     - 1
     - ``u_reference_gate``
     - a 60 kHz slot start
   * - ``slot_left``
     - 15
     - ``u_reference_gate``
     - cycles to the next slot start, less one
   * - ``slot_index``
     - 2
     - ``u_reference_gate``
     - 60 kHz slot index modulo 4
   * - ``settle[k]``
     - 6 x 4
     - ``u_settle_gate``
     - settling time after a ``MODE``\ *k* forward
   * - ``armed``
     - 6
     - free
     - the check of each partition is armed
   * - ``align_error``
     - 6
     - free
     - error pulses to ``reg_bank``

The check of partition *k* runs in a cycle when it is not disarmed and either
``armed[k]`` or ``reference`` is set, and ``armed[k]`` takes that value on the
next edge. A reference mark at which nothing disarms the check is thus checked
itself. It is disarmed while ``CTRL.run`` is clear, ``running`` is clear or
``restart`` is set, while ``MODE``\ *k* has its enable clear, in the cycle of
every write access to ``MODE``\ *k*, taken or ignored, while that write's forward
waits in the buffer of ``reg_bank`` (``fwd_valid`` with ``fwd_mask[k]`` and
address 0), and while ``settle[k]`` is not zero. ``reg_bank`` supplies the enable,
μ and write pulse of each ``MODE`` register. The pulse of partition *k* is
registered from a cycle in which the check runs and ``mark_q[k]`` differs from
``reference``, or ``first_q[k]`` is set outside that partition's slot starts.

A forward leaves the buffer in a cycle F in which ``fwd_valid`` and ``fwd_ready``
are set. ``settle[k]`` is loaded with 15 in every cycle in which the forward
waits, so it holds 15 in cycle F + 1 and keeps the check disarmed through cycle
F + 15. The bound that it must cover follows from the registers of the write bus
and of the partition. A write that clears the enable stops ``sb_timing``, which
empties the queue of due first samples, and the last ``first`` under the old
mode is loaded on the edge at which ``run`` falls. It then takes the partition's
``smp_`` register and three more registers to ``first_q``. The table gives the
cycle in which each register first holds the new state.

.. list-table:: ``MODE`` forward to the last ``first_q`` of the old mode, from cycle F
   :header-rows: 1

   * - register
     - partitions 0, 3
     - partitions 1, 4
     - partitions 2, 5
   * - ``u_cw_arbiter`` ``cw_valid``
     - F + 1
     - F + 1
     - F + 1
   * - ``u_sta_b_cw``, ``u_sta_a_cw``
     - F + 2, F + 3
     - F + 2
     -
   * - partition ``cw_valid_q``
     - F + 4
     - F + 3
     - F + 2
   * - ``sb_regs`` ``mode_enable``
     - F + 5
     - F + 4
     - F + 3
   * - ``sb_timing`` ``run``, and the last ``first`` of the old mode
     - F + 6
     - F + 5
     - F + 4
   * - the last ``first_q`` of the old mode
     - F + 10
     - F + 9
     - F + 8

The bound is therefore 10 cycles after F, and the count of 15 leaves 5 cycles of
margin. The margin costs nothing in operation, since a check is only armed at a
reference mark. A write that sets the enable needs no bound of its own, because
the partition's first samples then come from slots that it plays under the new
mode, and a write of the enable while it is set is ignored by both sides.

``u_settle_gate`` opens while ``fwd_valid`` is set or any ``settle[k]`` is not
zero. ``armed`` and ``align_error`` stay on the free clock. The pulses load in
every cycle, and the six armed bits would need the whole disarm condition as an
enable.

Coefficient synthesizer
^^^^^^^^^^^^^^^^^^^^^^^

``coef_synth`` is a sequencer on ``clk`` and an arithmetic datapath behind two
clock gates with the same enable. ``u_sincos_gate`` clocks the ``sincos`` pipeline
and ``u_datapath_gate`` the rest, so that neither tree spans all 1,400 registers.
The enable is on in reset, while a job or the twiddle table is in progress and
while any result is still in the pipeline. A single ``sincos`` serves the
twiddles, the sines and the window cosines.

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

``cw_arbiter`` owns the write bus register in the hub, whose word is clocked only
in a slot that grants a write. It grants one write every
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
rises. The held request has no reset, so a write that ``reg_bank`` saw before an
``hresetn`` reset completes with the value that was written.

``ahb_hreadyout`` is ``ready_q`` or the slave's reset, so it is high from the
assertion of ``hresetn``, as AHB asks of every slave in reset. An address phase
that the slave samples while its reset is asserted raises no ``req`` and starts
the ERROR response. The reset ends on the second rising ``hclk`` edge after
``hresetn`` rises, and a master that starts its first transfer in the cycle after
``hresetn`` rises presents it on that edge, so that transfer gets the whole
two-cycle ERROR response. On an earlier edge of the reset, which a master in
reset does not use, the held ``ahb_hreadyout`` hides the response's first cycle.

Revision field
^^^^^^^^^^^^^^

``ID`` bits 7:0 come from ``revision_ties`` (``u_reg_bank.u_revision``), whose
parameter ``VALUE`` is the revision. For every bit the wrapper instantiates a
``TIEHIx1_ASAP7_75t_R`` (``g_bit[i].u_high``) and a ``TIELOx1_ASAP7_75t_R``
(``g_bit[i].u_low``) and connects the one that ``VALUE`` selects, while the
other's output stays open. The read multiplexer of ``rdata`` takes the connected
tie's net as data, so no constant of the revision is folded into the read logic,
and moving a bit's net to the partner tie changes the value read. The wrapper's
cells and nets are ``dont_touch`` from synthesis on (``DONT_TOUCH_INSTANCES`` in
the top's settings). Without that, synthesis drops every open partner, and the
placement's tie repair removes each connected tie and places a new one beside its
load. The tie cells have simulation models in ``sim/cells`` beside the clock
gate's, for the four-state run.

Symbol path
-----------

``symbol_path`` takes the subcarriers of a symbol from the symbol bus, writes them
into one of two buffers, transforms the buffer in place and plays it with its
cyclic prefix in the slot that its tag names. It contains ``sb_input``,
``symbol_buffer`` with the four 256x64 macros, ``ifft`` with the twiddle macro and
``ifft_butterfly``, and ``cp_insert``. Its ports are those listed in the table of
signals between the groups, with ``clk`` and ``rst``. ``free``, ``late``,
``error`` and the ``x_`` outputs come from registers, and ``sym_ready`` is decoded
from registers (see Symbol input). ``late`` and ``error`` are one-cycle pulses,
and ``x_i`` and ``x_q`` are zero whenever ``x_play`` is low. ``rate`` is not used,
because ``x_tick`` alone paces the output.

Buffers
^^^^^^^

Location ``n`` of a buffer (0 to N-1) is held in word ``w`` = ``n``/2, in bits 31:0
for even ``n`` and bits 63:32 for odd ``n``, with I in the upper 16 bits of each
half. Even words are in the buffer's ``u_even`` macro and odd words in ``u_odd``,
at address ``w``/2 (rounded down). Before the transform location ``n`` holds bin
``n``, and after it the body sample ``bitrev_K(n)``.

.. list-table:: Macros
   :header-rows: 1

   * - instance
     - contents
   * - ``u_buffer.g_buffer[b].u_even``
     - even words of buffer ``b``
   * - ``u_buffer.g_buffer[b].u_odd``
     - odd words of buffer ``b``
   * - ``u_ifft.u_twiddle``
     - T[k] at address k, C[k] in bits 15:0 and S[k] in bits 31:16

The state of each buffer is held one-hot in ``symbol_buffer`` and selects the one
unit that drives the buffer's two macros.

.. list-table:: Buffer owner
   :header-rows: 1

   * - state
     - owner
     - left by
   * - EMPTY
     - none
     - a start word from ``sb_input``
   * - FILLING
     - ``sb_input``, writes only
     - the N-th word
   * - TRANSFORM
     - ``ifft``
     - the transform's ``done`` pulse, one cycle after its last write request
   * - READY
     - ``cp_insert``, reads only
     - a slot start that plays or discards it
   * - PLAYING
     - ``cp_insert``, reads only
     - the stop pulse after its last sample is read

Every event is a one-cycle pulse and the state changes at the following edge.
``cp_insert`` raises its start, stop and discard pulses one cycle after the tick,
so the read of that tick still finds the buffer in its own hands. The read data of
each macro is registered in ``symbol_buffer`` in the cycle after the read and held
until the macro is read again. A unit sees the registered word of the macro of its
buffer that was read last. While ``run`` is low every buffer is EMPTY, the
transform is stopped and the output pipeline is cleared. The twiddle count is kept.

Symbol input
^^^^^^^^^^^^

Only a start word needs a buffer, so ``sym_ready`` is high for every other word
while ``accept`` is high. A body word of the open symbol is written, and a word
with no symbol open is dropped and pulses ``error``. A start word is taken while
the register ``room`` is set, which looks one cycle ahead. ``room`` is set for the
next cycle when ``accept`` is high and, after the current cycle's word, a buffer
is still FILLING or one is EMPTY, so a closing word that leaves no such buffer
clears it in time. ``sym_ready`` is decoded from ``room``, ``accept`` and the
word that the partition's input skid station offers (``word_valid`` and the start
bit of ``word_tag``), all registers. A start word that finds ``room`` clear stays
in the station, and the partition's port ``sym_ready`` falls behind it (see
Boundary and reset). ``sym_valid`` is the partition's own valid from the
steering, so the subband index bits of ``sym_tag`` are not checked.

A start word takes the lowest-numbered EMPTY buffer and starts the word count. The
even bin of each pair is held in a register and written together with the odd bin,
because the macros have no write mask. The first word sets the slot bits 3:0 of the
buffer's tag and clears the rest, and the second word sets the parity and slot bit
4.

Inverse FFT
^^^^^^^^^^^

A transform starts when the IFFT is idle, a buffer is in TRANSFORM and all 256
twiddle entries have been written. ``ifft`` counts the writes on ``tw_we`` itself
after reset and ignores any after the 256th. It samples ``nsize`` and ``scale`` at
the start, and stage ``s`` uses bit ``s`` of the sampled scale.

Butterflies are done in pairs that share two words, so every word is read once and
written back whole in each stage. In a stage of span ``h``, let ``q`` = log2(h) - 1,
or 0 when ``h`` = 1. Pair ``p`` (0 to N/4-1) reads word X, which is ``p`` with a zero
inserted at bit ``q``, and word Y, which is X with bit ``q`` set. For ``h`` of 2 or
more the lower halves of X and Y form the first butterfly and the upper halves the
second, with ``i`` and ``i`` + 1. For ``h`` = 1 each word holds one butterfly. The
first butterfly's angle is ``t`` = (p·2^(10-log2 h)) mod 512 and the second's is 2^(9-log2 h)
more, both 0 in the last stage.

.. list-table:: Schedule of pair p, in cycles from the start of its stage
   :header-rows: 1

   * - cycle
     - step
   * - 4p + 1, 4p + 2
     - X and Y are read
   * - 4p + 3, 4p + 5
     - the twiddle table is read for the first and the second butterfly
   * - 4p + 5, 4p + 7
     - sum and difference of the first and the second butterfly
   * - 4p + 6 to 4p + 11
     - products of the first butterfly, ``pr`` and ``pq`` in alternate cycles
   * - 4p + 15, 4p + 16
     - X and Y are written back

Reads fall in cycles 1 and 2 modulo 4 and writes in cycles 3 and 0, so they never
meet on a macro. A stage lasts N + 12 cycles, which lets its last write land before
the next stage reads. The transform takes K·(N + 12) cycles, and a symbol's buffer
is READY K·(N + 12) + 3 cycles after its last word is taken.

.. list-table:: Last word to READY
   :header-rows: 1

   * - N
     - cycles
   * - 256
     - 2,147
   * - 512
     - 4,719
   * - 1,024
     - 10,363

Two 17 x 16 multipliers serve both products of a butterfly, ``pr`` in one cycle
and ``pq`` in the next. For ``t`` of 256 or more, where W(t) = (-S, C), the table's
columns are swapped and ``pr`` is negated exactly before rounding, that is
``pr`` = -(v.i·S + v.q·C) and ``pq`` = v.i·C - v.q·S. The result equals the
specification's for every table entry with S[k] above -32768, which a table of
SIN16 values always has. Each product is formed as two 17 x 8 partial products in
one stage and summed with its partner in the next. Rounding and saturation take one
stage each.

Cyclic prefix
^^^^^^^^^^^^^

At a tick with ``slot_first``, ``cp_insert`` compares the tag of every READY buffer
with ``slot_num`` and ``slot_parity`` and plays, keeps or discards it. It then reads
one sample a tick, from body position N - cp for the first and on modulo N, until
body position N-1 has been read after the wrap. The first position is 119N/128 in
every slot but slot 0, where it is (119 - 2^μ)N/128.

.. list-table:: Sample pipeline, from the tick in cycle c
   :header-rows: 1

   * - cycle
     - step
   * - c
     - slot decision, location ``bitrev_K(n)`` registered
   * - c + 1
     - macro read
   * - c + 2
     - read data registered
   * - c + 3
     - half selected into the ``x_`` registers
   * - c + 4
     - ``x_valid``, ``CP_LAT`` = 4

.. list-table:: Cases settled in the symbol path
   :header-rows: 1

   * - case
     - outcome
   * - word transferred in the first cycle in which ``run`` is low
     - dropped without a flag
   * - start word while a buffer is FILLING
     - that buffer restarts with the new symbol, ``error`` pulses
   * - two READY buffers tagged with the current slot
     - the lower-numbered plays, the other is discarded with ``late`` at the next
       slot start
   * - slot start while a buffer is still PLAYING
     - that buffer is released without a flag
   * - twiddle write after the 256th
     - ignored

Subband FIR
-----------

``fir`` runs one computation for each input sample. When ``x_valid`` brings sample
``k``, the unit reads the history and the active bank and streams ``P`` =
``FIR_PAIRS`` taps a cycle through the pairs, so that tap cycle ``t`` handles taps
``j`` = P·t to P·t + P − 1. A computation takes ceil(M/P) tap cycles, at most ``S``,
and the next one starts ``S`` cycles later. Each pair adds its near sample
x[k−512+j] and far sample x[k−513−j] and multiplies the 17-bit sum by c[j]. The
I and Q products are formed in slices, summed over the pairs and added into two
accumulators.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``fir_bank``
     - ``bank``, ``pending``, ``bank_ok``, ``coef_drop``, the swap point and the
       length limit
   * - ``fir_schedule``
     - sample count, step machine, macro controls, history clear, output timing
   * - ``fir_history``
     - assembly word, newer and older macros with their read registers, boundary
       word, near and far windows
   * - ``fir_coef``
     - write queue, coefficient macro with two read registers, current word,
       coefficient window and zero mask
   * - ``fir_shift``
     - lane selector of the three windows
   * - ``fir_mac``
     - operand registers, pre-adders, coefficient digits, product slices, column
       sums, tap cycle sums, accumulators, result

History
^^^^^^^

Samples are counted from 0 when ``run`` rises. Sample ``n`` is lane ``n`` mod 8 (I in
bits 31:16) of group ``n``/8, and a group lives at address (group mod 64) of a
macro. While sample ``k`` = 8q + r is computed, the storage holds:

.. list-table::
   :header-rows: 1

   * - storage
     - contents
   * - assembly register
     - group q as far as it has arrived, x[k] included
   * - newer macro
     - groups q−63 to q−1, and at address q mod 64 the assembly word of an earlier
       sample of group q (group q−64 until the first such write)
   * - boundary register
     - group q−64, the first word of the near stream and, for r > 0, of the far
       stream
   * - older macro
     - groups q−128 to q−65

The newer and older macros are written only in slots that the reads leave free:

.. list-table::
   :header-rows: 1

   * - sample
     - access
     - purpose
   * - every sample
     - newer[q mod 64] ← assembly register
     - keeps group q in the macro, where the near stream finds it at LEN = 32
   * - r = 7
     - older[q mod 64] ← boundary register
     - group q−64 moves to the older half
   * - r = 7, after the older write
     - boundary register ← newer[(q+1) mod 64]
     - group q−63 is the boundary word of the next eight samples

At LEN = 32 the older write waits for the last far read, which takes group q−128
from the same address. Every move is finished before the next ``x_valid``. The
design relies neither on the read data of a write cycle nor on ``rd_out`` holding
while ``ce_in`` is low.

Windows
^^^^^^^

Each of the three streams (near samples, far samples, coefficients) has a current
word in a register and takes its following word straight from the macro's read
register. A stream moves into its next word when its lane position plus P reaches
the word size (8 samples or 16 coefficients), and the read of that word is issued
so that it arrives in that cycle. ``fir_shift`` picks P consecutive lanes out of the
two words in log2 stages. The far stream runs down through its words, so its lanes
are taken in reverse order. At r = 0 the boundary word holds none of the far
samples, so the far stream starts at lane position 8 and takes its first tap cycle
from the read register alone.

The current words are loaded from the boundary register and from coefficient word
0 in the cycle before the first tap cycle (``prime``), and from the read registers
only in the tap cycles that move their stream into the next word (``near_move``,
``far_move`` and ``coef_move``). When a computation takes all ``S``
cycles, that cycle is also the previous computation's last tap cycle, which may
still read the newer read register. The boundary word is therefore held in its
own register and fetched during the previous computations. The coefficient stream
always ends on a word boundary and needs no such register.

Schedule
^^^^^^^^

A history read issued in cycle ``c`` arrives in its read register in cycle c + 3
(control register, macro, read register). The coefficient macro stands at the far
end of the north edge, and its read data passes a second register near the array,
so its reads arrive in c + 4. The step machine runs four cycles ahead of the
windows. Its flags (``prime``, ``first``, the three word moves and the tap-cycle
flag ``tap``) pass a four-stage line that is clocked in every cycle. The lane
positions and the pair count pass four position registers beside it, each of
which loads only when a step reaches it. With ``x_valid`` in cycle X:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - X
     - sample written into the assembly register, swap point, bank and length taken
   * - X + 1
     - read of coefficient word 0 issued, step machine loaded
   * - X + 2 + t
     - step t, coefficient read for tap cycle t issued
   * - X + 3 + t
     - history reads for tap cycle t issued
   * - X + 5
     - current words loaded
   * - X + 6 + t
     - tap cycle t, lanes selected and registered
   * - X + 7 + t to X + 11 + t
     - pre-add, product slices, column sums, tap cycle sum, accumulation
   * - X + S + 11
     - ``z_i`` and ``z_q`` loaded
   * - X + S + 32
     - ``z_valid``

The accumulator keeps a computation's final value until the first tap of the next
computation reaches it, 11 cycles after the next ``x_valid``. The result is taken in
that cycle whatever the length, by ``capture``, a register loaded in the cycle
before, and is held until ``z_valid``. A sample whose successor does not arrive,
because ``run`` fell, gives no output.

In the densest case (``FIR_MULTS`` = 14, S = 48, M = 336) each history macro is
read in 42 of the 48 cycles, the newer one also takes the assembly write and at
r = 7 the boundary read, and the older one the boundary write. The coefficient
macro is read in at most one cycle of two, plus the read of word 0.

Arithmetic
^^^^^^^^^^

A tap cycle passes six register stages in ``fir_mac``. Each stage is clocked only
in the cycle in which a tap cycle reaches it, the operands on ``tap`` and the later
stages on ``tap`` delayed to them (``tap_delay[0]`` to ``tap_delay[4]``). A stage
therefore never holds an operand in front of a stage that still loads, and the
accumulators, which load through their adder, never add a held product again.

.. list-table::
   :header-rows: 1

   * - stage
     - registered at its end
   * - operands
     - the P near, far and coefficient lanes of the windows
   * - pre-add
     - the 17-bit sums of near and far sample, and the coefficient digits, once
       for I and once for Q
   * - slices
     - four 21-bit slices of each product
   * - columns
     - four column sums over the pairs, 24 bits each
   * - tap cycle
     - the sum of the four columns, 36 bits
   * - accumulation
     - the two 42-bit accumulators

The coefficient is recoded into eight radix-4 digits d[k] = c[2k−1] + c[2k] −
2·c[2k+1] (with c[−1] = 0), each from −2 to 2 and held as three bits: select the
sum, select twice the sum, and negate. Slice s of a product is the 17-bit sum
times d[2s] + 4·d[2s+1]. It adds two selected rows, each inverted where its digit
is negative, and the two ones that complete the negation. The digits are
registered twice, for the I and for the Q slices, because a single copy would
drive 36 row bits.

Column s adds slice s of every pair, and the tap cycle sum adds the four columns
shifted by 0, 4, 8 and 12 bits. The first tap cycle of a computation adds its sum
to 2^14 in place of the old accumulator value, which is the rounding constant of
round_15, so the result needs only saturation. When bits 41 to 30 are equal the
result is bits 30 to 15, otherwise the limit of the sign.

Pairs past tap M − 1 get a zero coefficient, and so does every pair before the
first swap, so ``z`` is 0 while ``bank_ok`` is low. After the last tap cycle the
pipeline stops, and it stays unclocked until the next computation's first tap
cycle.

Banks
^^^^^

The length in use is LEN of the active bank, limited to 32 words and to
3·P·2^rate words (P·S taps), and is taken at each ``x_valid``, so LEN = 0 gives
z = 0. ``swap_req`` sets ``pending`` and ``swap_cancel`` clears it (the withdrawal wins
when both come in one cycle). A pending swap is taken at an ``x_valid`` with
``x_first`` or without ``x_play``, and in the next cycle while ``run`` is low. The
sample that takes it is computed with the new bank and its length.

A coefficient word that arrives while no swap is pending is copied into the queue
register, together with the idle bank and ``coef_word``, and written in the next
cycle in which the coefficient macro is not read. A word that arrives while a swap
is pending is dropped and ``coef_drop`` pulses. The queue empties within three
cycles, well inside the 32-cycle spacing of the words.

History clear
^^^^^^^^^^^^^

When ``run`` falls the clear opens every lane of the assembly register and zeros
it, and the register then holds zero, because a sample is taken as zero while
``run`` is low. The clear writes it into the 64 newer words, reads newer words into
the boundary register, and writes that register into the 64 older words, 132
cycles in all. ``clear_done`` and ``clear_zero`` are registers that say the count
has reached its end and that it is zero, so the counter's gate opens only while
the clear runs and once after ``run`` rises, to return the count to zero.
``hist_done`` rises in the cycle after the clear and stays high until ``run``
falls. ``run`` falling stops a computation in progress. After reset ``hist_done``
is high 133 cycles after ``rst`` falls.

Macro timing
^^^^^^^^^^^^

The macros' Liberty is a typical view only, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - Liberty
     - with 10% derate
   * - clock to ``rd_out``
     - 218 ps
     - 240 ps
   * - setup of ``addr_in``, ``ce_in``, ``we_in``, ``wd_in``
     - 50 ps
     - 55 ps

Every macro input is driven from a register and every ``rd_out`` goes straight into
a register, so a macro path has the rest of the 678 ps cycle for wire.

Trial synthesis
^^^^^^^^^^^^^^^

The unit alone was synthesized at SS 0.63 V with the RVT, LVT and SLVT libraries,
678 ps, 20 ps uncertainty and 100 ps on the ports, with every register kept as
written, like the partition's synthesis. The figures rest on the synthesis
estimate of the layout and on the typical macro views.

.. list-table::
   :header-rows: 1

   * - ``FIR_MULTS``
     - cells
     - registers
     - worst path
   * - 4
     - 13,742
     - 3,828
     - met
   * - 12
     - 23,947
     - 5,148
     - met
   * - 14
     - 26,357
     - 5,478
     - met

Because a mixed build stops where it meets the clock, the margin was measured
with LVT cells alone. The unit with ``FIR_MULTS`` = 14 was built for 450 ps and
timed at 600 ps with 20 ps uncertainty and the 5% derates. Every register group
met 600 ps, the worst by these slacks:

.. list-table::
   :header-rows: 1

   * - registers
     - slack at 600 ps
   * - ``u_history`` current words
     - 62 ps
   * - ``u_mac`` tap cycle sums
     - 65 ps
   * - ``u_mac`` slices
     - 76 ps
   * - ``u_mac`` column sums
     - 83 ps
   * - ``u_schedule`` older macro controls
     - 88 ps
   * - ``u_mac`` accumulators
     - 96 ps
   * - all others
     - 99 ps or more

Partition control and output
----------------------------

This section covers the partition's boundary, its control units ``sb_regs`` and
``sb_timing``, and its output units ``interp`` and ``nco`` with ``sincos``, together
with the common wrappers ``reset_sync``, ``sync_2ff`` and ``clock_gate``.

Boundary and reset
^^^^^^^^^^^^^^^^^^

``reset_sync`` holds two flops that the raw ``rst_n`` sets at once and that release
``rst`` on the second rising edge after ``rst_n`` rises. They have no scan bypass,
because ``rst_n`` is a primary input that sets ``rst`` directly in test as well,
and the synchronous resets behind it act through the functional data path, so
they do not disturb a shift. The two flops stay off the scan chains. ``sync_2ff``
is a plain two-flop synchronizer whose flops are named ``stage1`` and ``stage2``.
``clock_gate`` instantiates the kit's ``ICGx1_ASAP7_75t_R``; its pins are ``CLK``,
``ENA``, ``SE`` and ``GCLK``. The simulation model of that cell is in
``sim/cells``. It is a latch that is open while ``CLK`` is low, followed by an AND
with ``CLK``, so that the RTL simulates with the same cell that synthesis keeps.

The ``cw_`` and ``tim_`` inputs are registered as they are. The symbol input goes
through a skid station of two entries, because a word is transferred in the
cycle in which the port itself sees ``sym_valid`` and ``sym_ready``. The port's
``sym_ready`` is a register that is set when the skid entry is free and the
symbol path's own ready was high in the cycle before, so a partition that does
not take words holds the input, and the one word that can arrive as the symbol
path's ready falls waits in the skid entry. The station is emptied while ``run``
is clear, with the buffers.

.. list-table:: Output registers
   :header-rows: 1

   * - port
     - loaded from
   * - ``sym_ready``
     - the skid station
   * - ``smp_valid``, ``smp_mark``, ``smp_first``
     - ``sb_timing`` flags, aligned with the mixer output
   * - ``smp_i``, ``smp_q``
     - mixer output while ``smp_valid`` is loaded, else zero
   * - ``sts_free``
     - ``free`` and ``accept``
   * - ``sts_loaded``, ``sts_bank``, ``sts_pending``, ``sts_bank_ok``
     - ``sb_regs`` and ``fir`` status
   * - ``sts_late``, ``sts_error``
     - ``symbol_path`` pulses
   * - ``sts_cfg_error``
     - ``coef_drop`` or the unsupported-mode pulse of ``sb_regs``

``scan_out`` is tied low until the chains are stitched.

Write bus decoding
^^^^^^^^^^^^^^^^^^

``sb_regs`` decodes the registered ``cw_`` bus.

.. list-table::
   :header-rows: 1

   * - register
     - action
   * - MODE
     - taken while enable is clear, or when the write clears enable; a taken
       write that sets enable with an unsupported pair of μ and size pulses the
       configuration error
   * - NCO, SCALE, LEN0, LEN1
     - taken as written; SCALE resets to 0x3FF, the others to 0
   * - BANK_CTRL
     - bit 0 pulses ``swap_req`` and bit 1 pulses ``swap_cancel`` for one cycle
   * - COEF_PTR
     - sets the pair index
   * - COEF_DATA
     - stores the pair in its 32-bit lane (index modulo 8) of the word register and
       steps the index; a pair with index 7 modulo 8 gives ``coef_we`` in the next
       cycle with ``coef_word`` = index / 8
   * - TWIDDLE_DATA
     - writes entry ``tw_addr`` = k for k counted from 0 after reset, in the cycle
       after the bus register; after the 256th write ``loaded`` is set and further
       writes are ignored

The word register has a clock gate for each lane, so it loads only on the pair
that belongs to it.

Cycle reference
^^^^^^^^^^^^^^^

Cycle 0 is the cycle in which the boundary register holds ``tim_strobe``, and
``smp_mark`` is in the ``smp_`` register in cycle ``T_ALIGN``, so ``T_ALIGN`` counts
the clock edges from the one that samples the strobe to the one that loads the
mark, as the other figures of the timing table do. ``sb_timing`` counts the half
subframe in ``count``, which equals the cycle number and wraps at 737,280. Every
strobe restarts it, and between strobes it runs free, toggling the half-subframe
parity at each wrap. A strobe sets the parity from ``tim_subframe``. All outputs of
``sb_timing`` are registers loaded in the cycle before their event.

Sample ticks and slots
^^^^^^^^^^^^^^^^^^^^^^

``x_tick`` for subband sample x[i] of a half subframe comes in cycle E(S) + i·S.
The ticks follow ``count`` directly. A tick is due when ``count`` agrees with the
tick of x[0] modulo 3 and modulo S/3, which are ``count`` modulo 3 and its low bits.
``tick_due`` is registered a cycle ahead from the next value of ``count`` and
drives ``x_tick``. A register holds the position in the subband half subframe, ``count`` − E(S)
modulo 737,280, and slot starts are found by comparing it with the end of the
current slot. The tick of x[0] starts slot 0 with the parity of the half subframe
in which it falls.

When ``ticking`` rises, and in the cycle after a strobe that moved ``count``, the
slot is found by stepping from slot 0 over one slot end a cycle, with no ticks in
the meantime (at most 29 cycles). Ticks then continue from the current position,
so a partition that is enabled in the middle of a half subframe plays from the
next slot on. A slot that would start during those cycles is not played. Once the
slot is found, the slot registers load only on a tick.

Output ticks and flags
^^^^^^^^^^^^^^^^^^^^^^

``y_tick`` comes every third cycle from the first strobe on. Output sample n of a
half subframe has its tick in cycle Y0 + 3n with Y0 = ``T_ALIGN`` − 11 = 99,289,
because its ``smp_`` register holds it 11 cycles later. A counter of n modulo 64,
preset by every strobe so that it reads 0 at n = 0, gives
u = ((n + R/2) mod R)·64/R for the rate held since ``run`` rose.

``smp_tick`` loads ``smp_valid`` every third cycle from the first ``smp_mark`` on,
and ``mark`` loads ``smp_mark`` in cycle ``T_ALIGN`` − 1 of every half subframe. For
``first``, the first output sample of a slot lies a fixed number of cycles after
the slot's first subband sample, T_ALIGN − 1 − E(S) cycles after its ``x_tick``.
When the symbol path reports a played slot (``x_valid`` with ``x_first`` and
``played``), ``sb_timing`` queues the ``count`` at which that sample is due and
raises ``first`` when ``count`` reaches it. The queue holds four entries, since
the delay is less than four of the shortest slots, and is emptied while
``ticking`` is clear and after a strobe that moved ``count``. An entry
(``g_due[k].entry``) is clocked only when a played slot is queued into it.

Alignment and E(S)
^^^^^^^^^^^^^^^^^^

Output n needs z[m − 1] to z[m + 2] with m + 2 = 514 + floor((n + R/2)/R), so the
first output that uses z[j] is n_j = (j − 514)·R − R/2, whose tick is in cycle
Y0 + 3n_j = Y0 + j·S − 1,543.5·R. x[j] is ticked in cycle E + j·S, ``x_valid``
follows ``CP_LAT`` = 4 cycles later and ``z_valid`` ``FIR_LAT`` = S + 32 cycles
after that, so z[j] enters the interpolator window at the end of cycle
E + j·S + S + 36. The differences that a ``y_tick`` reads are loaded two cycles
after the window moves, so z[j] must enter three to five cycles before the tick
of n_j: early enough for the tick of n_j, and late enough that the tick of
n_j − 1 still reads the differences of the previous window. Taking the middle
one, four cycles before, gives

.. code-block:: text

   E(S) = Y0 − 1,546.5·R − 40 = T_ALIGN − 11 − 1,546.5·R − 40

The condition does not depend on j, so it holds for every sample. The package
function ``sample_offset`` returns these values.

.. list-table::
   :header-rows: 1

   * - S
     - R
     - E(S)
   * - 48
     - 16
     - 74,505
   * - 96
     - 32
     - 49,761
   * - 192
     - 64
     - 273

Interpolator
^^^^^^^^^^^^

``interp`` keeps the four newest z samples of I and Q in a window that moves on
``z_valid`` and is cleared while ``run`` (the partition's ``ticking``) is clear.
Two stages behind the window form d1, d2 and d3 once for each window: the first
forms x1 − x2, x3 − x0 and 2·x0 − x3, the second the three differences and a copy
of x1. Both are loaded in the two cycles after the window moves, so they take
no part in the latency of a sample.

A ``y_tick`` while ``ticking`` is set starts the three Horner steps, which take two
stages each. A tick while ``ticking`` is clear starts nothing, so the stages of a
disabled partition are not clocked. The first stage of a step multiplies the
running sum by u in two slices of three bits, u[2:0] and u[5:3], and the second
adds the two products, the shifted addend and the rounding constant. The last stage also saturates. ``y_valid``
comes ``INTERP_LAT`` = 6 cycles after each tick that started the steps, and y stays
in its register until the next sample.

NCO
^^^

The phase register holds the 15 bits k·n' modulo 2^15, so θ = {phase, 0}. It
steps on ``y_tick`` and is loaded with 0 on ``phase_restart``, which also takes the
frequency register into the step. Both registers are clocked only on these
ticks. ``phase_loaded``, registered from the same condition, marks the cycle in
which a new angle reaches ``sincos`` and is its angle valid. The phase of a sample
must reach ``sincos`` one cycle plus ``SINCOS_LAT`` before its ``y_valid``, which is
``SINCOS_LAT`` + 1 − ``INTERP_LAT`` = 6 cycles before its ``y_tick``, that is with
the tick two samples earlier. ``phase_restart`` therefore comes in cycle Y0 − 6 of
each even half subframe. The phase runs from the first strobe whether or not the
partition is enabled, so its value is right from any point at which the
partition starts.

The mixer uses two multipliers for the four products. In the ``y_valid`` cycle
they form y.i·C and y.q·S, in the next cycle y.i·S and y.q·C, each product in four
slices of four bits of the sine or cosine. The sine and cosine are chosen by a
register of the NCO's own, not by ``y_valid``. One cycle later the slices of each
product are summed, and one cycle after that the pair is summed, rounded and
loaded into ``out_i`` and then ``out_q``. Both hold the sample in the fourth cycle
after ``y_valid`` (``NCO_LAT`` = 4), in which the ``smp_`` register takes them.
``out_i`` holds from the third to the fifth cycle after ``y_valid`` and ``out_q``
from the fourth to the sixth, so ``NCO_LAT`` can only be 4 or 5 with this order.
``out_i`` and ``out_q`` have a gate each, open for their own sample and in the
first cycle after ``ticking`` falls (``run_fall``, from ``run_last``). They are
cleared once in that cycle and then hold zero while ``ticking`` is clear.

Sine and cosine
^^^^^^^^^^^^^^^

``sincos`` evaluates P(x) and P(16384 − x) side by side and takes one angle a cycle.
(16384 − x)² >> 14 is formed as 16384 − 2x + (x² >> 14), so one square serves
both. The square is formed from three 7 x 7 products of the halves of x and summed
in the next stage. Every other product is cut into slices of at most five bits of
one operand in one stage and summed with its constant in the next. The constant
of a coefficient step takes in the part of the product that comes from the
coefficient's fixed leading bits (2048·t2 and 16384·t2), and the second
coefficient is held negated, so every term is positive. The coefficients that
stay within a range keep only their varying bits.

.. list-table:: Stages of ``sincos``
   :header-rows: 1

   * - stage
     - registered at its end
   * - 0
     - the angle
   * - 1, 2
     - the parts of x², then t2a = x² >> 14
   * - 3
     - both first coefficients and t2b
   * - 4, 5
     - second coefficient products, then the second coefficients
   * - 6, 7
     - third coefficient products, then the third coefficients
   * - 8, 9
     - final products, then the rounded and clamped P(x) and P(16384 − x)
   * - 10
     - sine and cosine of the quadrant

The angle presented in cycle c gives its sine and cosine in cycle
c + ``SINCOS_LAT`` with ``SINCOS_LAT`` = 11.

With the parameter ``GATED`` at its default of 0, as in the coefficient
synthesizer, every stage runs on the unit's clock and the unit has no reset. The
NCO's instance sets ``GATED``, and stage k is then clocked only in the cycle in
which the angle valid (``theta_valid``), delayed to that stage, reaches it, because
its input changes in no other cycle. Reset sets that valid line, so the stages
loaded by the reset edges pass their values on down the pipeline.

Signals of the control and output groups
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Besides the signals between the groups listed above, these connect the units.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``mode_enable``, ``mode_mu``, ``mode_size``, ``mode_supported``
     - ``sb_regs``
     - ``sb_timing``
     - the MODE register and whether its pair is supported
   * - ``phase_restart``
     - ``sb_timing``
     - ``nco``
     - with ``y_tick``: the tick is the subframe mark's phase step
   * - ``smp_tick``
     - ``sb_timing``
     - ``subband``
     - loads ``smp_valid``

The subframe mark reaches the NCO as ``phase_restart``, so ``sb_timing`` gives no
separate ``subframe_mark``. ``fir``, ``interp`` and ``nco`` take ``ticking`` as their
``run`` input.

Latencies
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - figure
     - cycles
   * - ``SINCOS_LAT``, angle to sine and cosine
     - 11
   * - ``INTERP_LAT``, ``y_tick`` to ``y_valid``
     - 6
   * - ``NCO_LAT``, ``y_valid`` to the mixer output
     - 4
   * - ``TICK_TO_OUTPUT``, ``y_tick`` to the ``smp_`` register
     - 11

``SINCOS_LAT`` + 1 − ``INTERP_LAT`` must be a multiple of 3, because the phase of a
sample is stepped on the ``y_tick`` of an earlier sample (see NCO).

Clock gating
------------

The banks that hold their value are behind ``clock_gate`` wrappers, each opened by
the event that loads it. The txdfe specification, section "Clock gate table",
lists every gate with its banks, flops and enable.

In the symbol path an accepted word, the read of a macro and the sample tick open
the registers that they load, and the IFFT's registers are clocked only while a
transform is busy, each in its own phase of the pair. The FIR's tap pipeline is
gated as one chain. ``tap`` opens the operand registers, and ``tap`` delayed to
each later stage opens the pre-add, slice, column, tap cycle sum and accumulator
registers in turn, so no held operand is added again and a short filter's
pipeline stays closed between computations. The FIR's read, current and assembly
registers open on macro reads, word moves and samples. ``y_tick`` opens the NCO's
phase and, while ``ticking`` is set, the interpolator's first stage. The later
stages, the mixer and the NCO's ``sincos`` follow their own valids. In the top the
valids open the station payloads and the stages of ``sum6``, a granted write opens
the write bus word, and the register bank's accesses open its registers. The
alignment check's slot count follows the gate of the common count, and its
settling counts open while a register forward waits or a count runs.

A partition whose subband is disabled clocks only its register file, its input
and timing units, its port registers, the NCO's phase and step with the
``sincos`` stages behind them, and the FIR history clear for its 132 cycles after
``run`` falls. The phase runs on every ``y_tick`` from the first strobe, so a
subband enabled again resumes in phase, and ``run`` cannot rise before the clear
is done.

An enable comes from flops at most a few gates deep, because a gate's clock pin
is reached earlier than its flops'. Where a bank's condition is known a cycle
ahead it is computed then and registered, as ``capture``, ``clear_done`` and
``clear_zero`` in the FIR, the read arrival flags of the macros, ``tick_due`` in
``sb_timing``, the IFFT's stage end and read and write windows, ``count_end`` in
``timing_gen`` and the start registers of ``steer``.
